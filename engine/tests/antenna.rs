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
    let text = snapshot_text("antenna.part");
    let snap = Snapshot::parse(&text);
    let dir = scratch_dir("antenna_list");
    let path = write_snapshot(&dir, &text);
    let run = engine(&["antenna", path.to_str().unwrap()]);
    assert_eq!(run.code, Some(0), "antenna failed:\n{}", run.stderr);

    let mut listed = Vec::new();
    for line in run.stdout.lines().filter(|l| !l.trim().is_empty()) {
        let w: Vec<&str> = line.split(' ').collect();
        assert!(w.len() == 9 && w[0] == "violation", "line is not 'violation NET INST PIN LAYER CHECK PARTIAL CUMULATIVE LIMIT': {line:?}");
        listed.push((w[1].to_string(), w[2].to_string(), w[4].to_string(), w[5].to_string(), w[7].parse::<f64>().unwrap()));
    }
    assert!(listed.iter().all(|(net, ..)| net == "ant_fix" || net == "ant_bad"), "unexpected violations:\n{}", run.stdout);
    for (net, gate) in [("ant_fix", "u_g1"), ("ant_bad", "u_g2")] {
        let model = antenna_ratios(&snap, net).into_iter().find(|r| r.inst == gate && r.layer == "Metal3").unwrap();
        let printed = listed
            .iter()
            .find(|(n, i, layer, check, _)| n == net && i == gate && layer == "Metal3" && check == "cumulative")
            .unwrap_or_else(|| panic!("{gate} on {net} not listed on Metal3:\n{}", run.stdout));
        assert!((printed.4 - model.cumulative).abs() < 1.0, "{gate}: printed {} against the LEF model's {:.2}", printed.4, model.cumulative);
    }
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
    // the case's Via1 pad at (39.905, 5.5) um stands 0.175 um from u_d1's obstruction at the start, so only
    // problems that the plan adds count
    let before = spacing_violations(&snap, &["ant_fix"]);
    let added: Vec<String> = spacing_violations(&after, &["ant_fix"]).into_iter().filter(|p| !before.contains(p)).collect();
    assert_no_problems("antenna edits against other nets", &added);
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

#[test]
fn gate_that_only_a_reroute_can_fix_becomes_a_reroute_candidate() {
    // neither a diode nor a jumper fits ant_bad, so the reroute stage must receive it
    let plan = cached_plan("antenna.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let reroutes: Vec<&str> = plan.changes_text.lines().filter(|l| l.starts_with("reroute ")).collect();
    let record = reroutes
        .iter()
        .find(|l| l.split(' ').nth(2) == Some("ant_bad"))
        .unwrap_or_else(|| panic!("no reroute record for ant_bad in the change list"));
    let w: Vec<&str> = record.split(' ').collect();
    assert_eq!(w.len(), 5, "reroute word count: {record}");
    let layers = snap.routing_layers();
    let low = layers.iter().position(|l| l == w[3]).expect("MIN_LAYER is not a routing layer");
    let high = layers.iter().position(|l| l == w[4]).expect("MAX_LAYER is not a routing layer");
    assert!(low <= high, "reroute layers out of order: {record}");
}
