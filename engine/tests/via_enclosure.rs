mod common;

use std::collections::HashMap;

use common::*;

const CANDIDATES: [&str; 8] = ["DC1B", "DC1T", "DC1L", "DC1R", "DC2B", "DC2T", "DC2L", "DC2R"];
const NET: &str = "enc_via";
const ORIGIN: (i64, i64) = (10000, 10000);
const SHORT_STUB: &str = "Metal1 9900 0 10060 ";
const LONG_STUB: &str = "Metal1 9895 0 10055 ";

fn short_text() -> String {
    snapshot_text("via_enclosure.part")
}

// the stub and its pin moved 5 DBU west, so the stub reaches 0.01 um past the cut
fn long_text() -> String {
    let text = short_text();
    assert_eq!(text.matches(SHORT_STUB).count(), 2, "via_enclosure.part no longer has the stub and its pin");
    text.replace(SHORT_STUB, LONG_STUB)
}

fn enclosure_rules(text: &str) -> HashMap<String, [i64; 4]> {
    let mut rules = HashMap::new();
    for line in text.lines() {
        let words: Vec<&str> = line.split_whitespace().collect();
        if words.first() == Some(&"enclosure") {
            assert_eq!(words.len(), 6, "enclosure word count: {line}");
            let figures: Vec<i64> = words[2..].iter().map(|w| w.parse().unwrap()).collect();
            rules.insert(words[1].to_string(), [figures[0], figures[1], figures[2], figures[3]]);
        }
    }
    rules
}

fn covered(pieces: &[Rect], target: &Rect) -> bool {
    let clipped: Vec<Rect> = pieces.iter().filter_map(|r| r.overlap(target)).collect();
    union_area(&clipped) == target.area()
}

/// Cuts of the via at (x, y) that the metal below or above does not enclose
/// as the cut layer's enclosure record asks, in either orientation. Only the
/// via's own shapes and the net's wires and other vias count, because the
/// via that it replaced is gone.
fn enclosure_faults(snap: &Snapshot, rules: &HashMap<String, [i64; 4]>, net: &str, x: i64, y: i64) -> Vec<String> {
    let (_, name, _, _) = snap.vias.iter().find(|(n, _, vx, vy)| n == net && *vx == x && *vy == y).expect("no via at the origin");
    let def = &snap.viadefs[name];
    let (below, above, _) = &snap.cut_layers[&def.cut];
    let rule = rules.get(&def.cut).unwrap_or_else(|| panic!("no enclosure record for {}", def.cut));
    let shapes = snap.via_shapes(name, x, y);
    let mut faults = Vec::new();

    for (_, cut) in shapes.iter().filter(|(layer, _)| *layer == def.cut) {
        for (metal, a, b) in [(below, rule[0], rule[1]), (above, rule[2], rule[3])] {
            let mut pieces: Vec<Rect> = shapes.iter().filter(|(l, _)| l == metal).map(|(_, r)| *r).collect();
            pieces.extend(snap.wires.iter().filter(|(n, l, _)| n == net && l == metal).map(|(_, _, r)| *r));
            for (n, other, vx, vy) in &snap.vias {
                if n == net && !(vx == &x && vy == &y && other == name) {
                    pieces.extend(snap.via_shapes(other, *vx, *vy).into_iter().filter(|(l, _)| l == metal).map(|(_, r)| r));
                }
            }

            let one = Rect::new(cut.x1 - a, cut.y1 - b, cut.x2 + a, cut.y2 + b);
            let other = Rect::new(cut.x1 - b, cut.y1 - a, cut.x2 + b, cut.y2 + a);
            if !covered(&pieces, &one) && !covered(&pieces, &other) {
                faults.push(format!("{name} cut {cut:?} not enclosed by {a} and {b} on {metal}"));
            }
        }
    }
    faults
}

fn with_via(snap: &Snapshot, new: &str) -> Snapshot {
    let mut after = snap.clone();
    let via = after.vias.iter_mut().find(|(n, _, x, y)| n == NET && (*x, *y) == ORIGIN).expect("no via at the origin");
    via.1 = new.to_string();
    after
}

fn swaps(changes: &ChangeList) -> Vec<(String, i64, i64, String)> {
    changes
        .changes
        .iter()
        .filter_map(|c| match c {
            Change::ViaSwap { net, x, y, new, .. } => Some((net.clone(), *x, *y, new.clone())),
            _ => None,
        })
        .collect()
}

fn swap_faults(plan: &Plan) -> Vec<String> {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let rules = enclosure_rules(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let after = apply_changes(&snap, &changes);
    swaps(&changes).iter().flat_map(|(net, x, y, _)| enclosure_faults(&after, &rules, net, *x, *y)).collect()
}

fn holder<'a>(value: &'a serde_json::Value, name: &str) -> Option<&'a serde_json::Value> {
    match value {
        serde_json::Value::Object(map) => {
            if map.values().any(|v| v.as_str() == Some(name)) {
                return Some(value);
            }
            map.values().find_map(|v| holder(v, name))
        }
        serde_json::Value::Array(items) => items.iter().find_map(|v| holder(v, name)),
        _ => None,
    }
}

#[test]
fn case_leaves_only_dc2l_clear_of_other_nets() {
    for text in [short_text(), long_text()] {
        let snap = Snapshot::parse(&text);
        for candidate in CANDIDATES {
            let name = format!("Via1_{candidate}");
            let problems = spacing_violations(&with_via(&snap, &name), &[NET]);
            if candidate == "DC2L" {
                assert_no_problems("Via1_DC2L against the neighbours", &problems);
            } else {
                assert!(!problems.is_empty(), "{name} is not blocked by a neighbour");
            }
        }
    }
}

#[test]
fn short_stub_keeps_dc2l_off_the_via() {
    let plan = cached_plan("via_enclosure.part");
    let changes = parse_changes(&plan.changes_text);
    let ours: Vec<_> = swaps(&changes).into_iter().filter(|(net, ..)| net == NET).collect();
    assert!(ours.iter().all(|(.., new)| new != "Via1_DC2L"), "enc_via was swapped to Via1_DC2L over a stub 0.005 um past the cut: {ours:?}");

    if ours.is_empty() {
        let entry = holder(&plan.report["vias"], NET).expect("enc_via left single without a report entry");
        let reason = holder(entry, "Via1_DC2L").expect("the enc_via entry does not list Via1_DC2L");
        let serde_json::Value::Object(map) = reason else { unreachable!() };
        let given: Vec<&str> = map.values().filter_map(|v| v.as_str()).filter(|s| !s.trim().is_empty() && *s != "Via1_DC2L").collect();
        assert!(!given.is_empty(), "no rule given for Via1_DC2L: {reason}");
    }
}

#[test]
fn short_stub_swaps_keep_every_cut_enclosed() {
    assert_no_problems("cut enclosure after the swaps", &swap_faults(&cached_plan("via_enclosure.part")));
}

#[test]
fn long_stub_lets_dc2l_double_the_via() {
    let plan = plan_text("via_enclosure_long", &long_text());
    let changes = parse_changes(&plan.changes_text);
    let ours: Vec<_> = swaps(&changes).into_iter().filter(|(net, ..)| net == NET).collect();
    assert_eq!(ours, vec![(NET.to_string(), ORIGIN.0, ORIGIN.1, "Via1_DC2L".to_string())], "enc_via should be swapped to Via1_DC2L once");

    assert_no_problems("cut enclosure after the swaps", &swap_faults(&plan));
    let after = apply_changes(&Snapshot::parse(&plan.snapshot_text), &changes);
    assert_no_problems("swapped via against its neighbours", &spacing_violations(&after, &[NET]));
}

#[test]
fn checker_flags_a_cut_short_of_its_enclosure() {
    let rules = enclosure_rules(&short_text());
    assert_eq!(rules.get("Via1"), Some(&[10, 50, 5, 50]));

    let short = with_via(&Snapshot::parse(&short_text()), "Via1_DC2L");
    let faults = enclosure_faults(&short, &rules, NET, ORIGIN.0, ORIGIN.1);
    assert_eq!(faults.len(), 1, "{faults:?}");
    assert!(faults[0].contains("x1: 9905") && faults[0].ends_with("on Metal1"), "{faults:?}");

    let long = with_via(&Snapshot::parse(&long_text()), "Via1_DC2L");
    assert_no_problems("Via1_DC2L over the long stub", &enclosure_faults(&long, &rules, NET, ORIGIN.0, ORIGIN.1));

    let single = Snapshot::parse(&short_text());
    assert_no_problems("the unswapped Via1_YX", &enclosure_faults(&single, &rules, NET, ORIGIN.0, ORIGIN.1));
}
