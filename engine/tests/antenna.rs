mod common;

use common::*;

fn worst(ratios: &[GateRatio], inst: &str) -> f64 {
    ratios.iter().filter(|r| r.inst == inst).map(|r| r.cumulative / r.limit).fold(0.0, f64::max)
}

#[test]
fn model_sees_both_violations_on_the_unedited_snapshot() {
    let snap = Snapshot::parse(&snapshot_text("antenna.part"));
    for (net, gate) in [("ant_fix", "u_g1"), ("ant_bad", "u_g2")] {
        let ratios = antenna_ratios(&snap, net);
        let metal3 = ratios.iter().find(|r| r.inst == gate && r.layer == "Metal3").expect("no Metal3 ratio");
        assert!(metal3.cumulative > metal3.limit, "{net}: cumulative Metal3 ratio {:.1} is not over {}", metal3.cumulative, metal3.limit);
        let metal2 = ratios.iter().find(|r| r.inst == gate && r.layer == "Metal2").unwrap();
        assert!(metal2.cumulative < metal2.limit, "{net}: Metal2 already violates, the case is mis-built");
    }
    assert!(worst(&antenna_ratios(&snap, "ok_net"), "u_g3") < 1.0);
}

#[test]
fn antenna_command_lists_the_two_gates_only() {
    let dir = scratch_dir("antenna_list");
    let path = write_snapshot(&dir, &snapshot_text("antenna.part"));
    let run = engine(&["antenna", path.to_str().unwrap()]);
    assert_eq!(run.code, Some(0), "antenna failed:\n{}", run.stderr);
    let lines: Vec<&str> = run.stdout.lines().collect();
    let has = |net: &str, gate: &str| lines.iter().any(|l| l.contains(net) && l.contains(gate));
    assert!(has("ant_fix", "u_g1"), "u_g1 on ant_fix not listed:\n{}", run.stdout);
    assert!(has("ant_bad", "u_g2"), "u_g2 on ant_bad not listed:\n{}", run.stdout);
    assert!(!run.stdout.contains("ok_net"), "ok_net listed although it is clean:\n{}", run.stdout);
}

#[test]
fn plan_clears_the_fixable_gate() {
    let plan = cached_plan("antenna.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let fixes: Vec<&Change> = changes
        .changes
        .iter()
        .filter(|c| c.net() == "ant_fix" && matches!(c, Change::Jumper { .. } | Change::Diode { .. }))
        .collect();
    assert!(!fixes.is_empty(), "no jumper or diode for ant_fix");

    for fix in &fixes {
        if let Change::Diode { master, x, y, remove, name, .. } = fix {
            assert_eq!(master, "sg13g2_antennanp");
            let diode = Inst { name: name.clone(), master: master.clone(), x: *x, y: *y, orient: "N".into(), kind: "diode".into() };
            let footprint = snap.inst_box(&diode);
            let freed: Vec<Rect> = remove.iter().map(|r| snap.inst_box(&snap.insts[r])).collect();
            assert!(union_area(&freed) >= footprint.area(), "diode footprint is larger than the cells it replaces");
            for box_ in &freed {
                assert!(box_.y1 == footprint.y1, "diode replaces a cell in another row");
            }
            let gate_pin = snap.place(&snap.insts["u_g1"], &snap.pins["sg13g2_buf_1"].iter().find(|p| p.pin == "A").unwrap().rect);
            assert!(footprint.distance(&gate_pin) <= 30.0 * snap.dbu as f64, "diode more than 30 um from the gate pin");
        }
    }

    let after = apply_changes(&snap, &changes);
    let ratios = antenna_ratios(&after, "ant_fix");
    let over: Vec<String> = ratios
        .iter()
        .filter(|r| r.cumulative > r.limit)
        .map(|r| format!("{}/{} {}: {:.1} against {:.1}", r.inst, r.pin, r.layer, r.cumulative, r.limit))
        .collect();
    assert!(over.is_empty(), "ant_fix still violates after the plan:\n{}", over.join("\n"));
    assert_no_problems("antenna edits against other nets", &spacing_violations(&after, &["ant_fix"]));
}

#[test]
fn unfixable_gate_is_reported_with_ratio_and_reason() {
    let plan = cached_plan("antenna.part");
    let changes = parse_changes(&plan.changes_text);
    assert!(
        !changes.changes.iter().any(|c| c.net() == "ant_bad" && matches!(c, Change::Jumper { .. } | Change::Diode { .. })),
        "ant_bad got a jumper or diode although neither fits"
    );

    let antennas = &plan.report["antennas"];
    let entry = entries(antennas)
        .into_iter()
        .find(|e| mentions(e, "ant_bad"))
        .unwrap_or_else(|| panic!("no antennas entry for ant_bad in report.json"));
    assert!(numbers_in(entry).iter().any(|v| *v > 200.0), "ant_bad entry carries no ratio over the limit: {entry}");
    assert!(reason_in(entry).is_some(), "ant_bad entry has no reason: {entry}");
}

#[test]
fn plan_leaves_no_new_violation_on_any_net() {
    // via swaps and stubs add metal, so every net is checked again after the whole plan
    let plan = cached_plan("antenna.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let mut over = Vec::new();
    for (net, (usage, _)) in &snap.nets {
        if usage != "signal" || net == "ant_bad" {
            continue;
        }
        for ratio in antenna_ratios(&after, net).into_iter().filter(|r| r.cumulative > r.limit) {
            over.push(format!("{net} {}/{} {}: {:.1} against {:.1}", ratio.inst, ratio.pin, ratio.layer, ratio.cumulative, ratio.limit));
        }
    }
    assert!(over.is_empty(), "violations after the plan:\n{}", over.join("\n"));
}
