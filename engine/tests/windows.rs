mod common;

use common::*;

fn engine_windows(part: &str, layer: &str) -> Vec<(String, Rect)> {
    let dir = scratch_dir(&format!("windows_{}_{layer}", part.trim_end_matches(".part")));
    let path = write_snapshot(&dir, &snapshot_text(part));
    let run = engine(&["windows", path.to_str().unwrap(), layer]);
    assert_eq!(run.code, Some(0), "windows {part} {layer} failed:\n{}", run.stderr);
    run.stdout
        .lines()
        .filter(|l| !l.trim().is_empty())
        .map(|line| {
            let w: Vec<&str> = line.split(' ').collect();
            assert!(w.len() == 6 && w[0] == "window", "line is not 'window LAYER X1 Y1 X2 Y2': {line:?}");
            let v: Vec<i64> = w[2..].iter().map(|s| s.parse().unwrap_or_else(|_| panic!("bad number in {line:?}"))).collect();
            (w[1].to_string(), Rect { x1: v[0], y1: v[1], x2: v[2], y2: v[3] })
        })
        .collect()
}

fn check_against_deck(part: &str, expected_file: &str) {
    let mut expected = read_expected_windows(expected_file);
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"] {
        let printed = engine_windows(part, layer);
        assert!(printed.iter().all(|(l, _)| l == layer), "windows of {layer} name another layer");
        let boxes: Vec<Rect> = printed.iter().map(|(_, r)| *r).collect();

        let mut in_order = boxes.clone();
        in_order.sort_by_key(|r| (r.x1, r.y1));
        assert_eq!(boxes, in_order, "{layer} windows are not sorted by X1, then Y1");

        let mut got = boxes.clone();
        got.sort();
        expected.sort();
        assert_eq!(got, expected, "{part} {layer}: engine windows differ from the deck's own list in {expected_file}");
    }
}

#[test]
fn die_1258_by_1258_matches_deck() {
    check_against_deck("windows_1258x1258.part", "windows_1258x1258.expected");
}

#[test]
fn die_1650_by_930_matches_deck() {
    check_against_deck("windows_1650x930.part", "windows_1650x930.expected");
}

#[test]
fn die_860_by_820_matches_deck() {
    check_against_deck("windows_860x820.part", "windows_860x820.expected");
}

#[test]
fn die_800_by_800_has_no_window() {
    check_against_deck("windows_800x800.part", "windows_800x800.expected");
}

#[test]
fn die_620_by_450_has_no_window() {
    check_against_deck("windows_620x450.part", "windows_620x450.expected");
}

#[test]
fn block_snapshot_uses_the_same_windows() {
    check_against_deck("block.part", "windows_860x820.expected");
}

#[test]
fn top_metal_has_no_window() {
    for layer in ["TopMetal1", "TopMetal2"] {
        assert!(engine_windows("windows_1258x1258.part", layer).is_empty(), "{layer} printed windows");
    }
}
