mod common;

use common::*;

const KEYS: [&str; 8] = ["format", "digest", "lef_rules", "windows", "layers", "antennas", "vias", "timing"];

#[test]
fn report_has_every_key() {
    let plan = cached_plan("block.part");
    let report = plan.report.as_object().expect("report.json is not an object");
    let missing: Vec<&&str> = KEYS.iter().filter(|k| !report.contains_key(**k)).collect();
    assert!(missing.is_empty(), "report.json lacks {missing:?}");
    assert_eq!(report["format"].as_str(), Some("burnish-report 1"));
    assert!(!plan.report_txt.trim().is_empty(), "report.txt is empty");
}

#[test]
fn report_lists_every_lef_rule_left_unapplied() {
    let plan = cached_plan("block.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    for (_, rule) in &snap.lef_rules {
        assert!(strings_in(&plan.report["lef_rules"]).iter().any(|s| s.contains(rule.as_str())), "lef_rules does not list {rule}");
    }
}

#[test]
fn every_window_and_layer_has_a_density_entry() {
    let plan = cached_plan("block.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let windows = read_expected_windows("windows_860x820.expected");
    let entries_of = entries(&plan.report["windows"]);
    let mut missing = Vec::new();
    for layer in snap.density_window.keys() {
        for window in &windows {
            if !entries_of.iter().any(|e| mentions(e, layer) && has_box(e, window, snap.dbu)) {
                missing.push(format!("{layer} {window:?}"));
            }
        }
    }
    assert!(missing.is_empty(), "windows without an entry:\n{}", missing.join("\n"));

    let layers = entries(&plan.report["layers"]);
    for layer in snap.density_block.keys() {
        assert!(layers.iter().any(|e| mentions(e, layer)), "layers has no entry for {layer}");
    }
}

#[test]
fn every_window_left_outside_its_limits_has_a_reason() {
    let plan = cached_plan("block.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let fill = parse_fill_def(&plan.fill_text);
    let windows = read_expected_windows("windows_860x820.expected");
    let entries_of = entries(&plan.report["windows"]);

    let mut outside = 0;
    let mut silent = Vec::new();
    for (layer, (_, _, floor, ceiling)) in &snap.density_window {
        for window in &windows {
            let density = density_percent(&after, &fill.shapes, layer, window);
            if density >= *floor && density <= *ceiling {
                continue;
            }
            outside += 1;
            let entry = entries_of.iter().find(|e| mentions(e, layer) && has_box(e, window, snap.dbu));
            if entry.and_then(|e| reason_in(e)).is_none() {
                silent.push(format!("{layer} {window:?} at {density:.2}%"));
            }
        }
    }
    // Metal5 is blocked outside the SRAM column, so its windows cannot reach 25%
    assert!(outside >= windows.len(), "expected every Metal5 window to stay under its floor, found {outside} outside");
    assert!(silent.is_empty(), "windows outside their limits without a reason:\n{}", silent.join("\n"));
}
