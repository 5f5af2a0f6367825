mod common;

use common::*;

fn digest_of(name: &str, text: &str) -> String {
    let dir = scratch_dir(name);
    let path = write_snapshot(&dir, text);
    let run = engine(&["digest", path.to_str().unwrap()]);
    assert_eq!(run.code, Some(0), "digest failed:\n{}", run.stderr);
    let printed = run.stdout.trim().to_lowercase();
    assert!(printed.len() == 64 && printed.chars().all(|c| c.is_ascii_hexdigit()), "digest is not 64 hex digits: {printed:?}");
    printed
}

fn replace_line(text: &str, old: &str, new: &str) -> String {
    assert_eq!(text.lines().filter(|l| *l == old).count(), 1, "line {old:?} must occur once");
    text.lines().map(|l| if l == old { new } else { l }).collect::<Vec<_>>().join("\n") + "\n"
}

#[test]
fn digest_is_sha256_of_the_design_records() {
    let text = snapshot_text("floors.part");
    assert_eq!(digest_of("digest_sha", &text), expected_digest(&text));
}

#[test]
fn digest_is_stable_for_the_same_file() {
    let text = snapshot_text("floors.part");
    assert_eq!(digest_of("digest_first", &text), digest_of("digest_second", &text));
}

#[test]
fn moving_a_wire_changes_the_digest() {
    let text = snapshot_text("floors.part");
    let moved = replace_line(&text, "wire rst_n Metal2 82400 0 82600 28645", "wire rst_n Metal2 82880 0 83080 28645");
    assert_ne!(digest_of("digest_base", &text), digest_of("digest_moved_wire", &moved));
}

#[test]
fn moving_an_instance_changes_the_digest() {
    let text = snapshot_text("floors.part");
    let moved = replace_line(&text, "inst fill_4 sg13g2_fill_2 60480 22680 N PLACED filler", "inst fill_4 sg13g2_fill_2 59520 22680 N PLACED filler");
    assert_ne!(digest_of("digest_base_inst", &text), digest_of("digest_moved_inst", &moved));
}

#[test]
fn timing_and_rule_records_leave_the_digest_alone() {
    let text = snapshot_text("floors.part");
    let retimed = replace_line(&text, "net_timing n_a 412.0 95.0 260.0 41.0 410.5 6.8", "net_timing n_a 12.0 95.0 260.0 41.0 410.5 7.9");
    let retimed = replace_line(&retimed, "path u_ff/D setup 412.0 n_a n_b", "path u_ff/D setup 12.0 n_a n_b");
    let reruled = replace_line(&retimed, "rc Metal2 0.103 0.0181 0.0447 0.075 210", "rc Metal2 0.110 0.0181 0.0447 0.080 210");
    assert_eq!(digest_of("digest_base_timing", &text), digest_of("digest_retimed", &reruled));
}

#[test]
fn plan_outputs_carry_the_digest() {
    let plan = cached_plan("floors.part");
    let digest = expected_digest(&plan.snapshot_text);
    assert_eq!(parse_changes(&plan.changes_text).digest.to_lowercase(), digest, "changes.txt digest line");
    assert_eq!(parse_fill_def(&plan.fill_text).digest.to_lowercase(), digest, "fill.def first line");
    assert_eq!(plan.report["digest"].as_str().map(|s| s.to_lowercase()), Some(digest), "report.json digest");
}
