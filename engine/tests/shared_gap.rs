mod common;

use common::*;

const GATES: [(&str, &str); 2] = [("ant_west", "u_gw"), ("ant_east", "u_ge")];

fn pin_x(snap: &Snapshot, inst: &str) -> i64 {
    let inst = &snap.insts[inst];
    let pin = snap.pins[&inst.master].iter().find(|p| p.pin == "A").expect("gate master has no pin A");
    snap.place(inst, &pin.rect).x1
}

#[test]
fn both_gates_violate_and_share_one_diode_gap() {
    let snap = Snapshot::parse(&snapshot_text("shared_gap.part"));
    for (net, gate) in GATES {
        let metal3 = antenna_ratios(&snap, net).into_iter().find(|r| r.inst == gate && r.layer == "Metal3").expect("no Metal3 ratio");
        assert!(metal3.cumulative > metal3.limit, "{net}: Metal3 ratio {:.1} is not over {}", metal3.cumulative, metal3.limit);
    }

    // fillers within 30 um of either gate, in its own row or the next, outside the placement blockages
    let row_height = 3780;
    let reach = 30000;
    let blocked: Vec<Rect> = snap.blockages.iter().filter(|(layer, _)| layer == "placement").map(|(_, r)| *r).collect();
    let mut sites = 0;
    for inst in snap.insts.values().filter(|i| i.kind == "filler") {
        let cell = snap.inst_box(inst);
        let near = GATES.iter().any(|(_, gate)| {
            let g = &snap.insts[*gate];
            (cell.y1 - g.y).abs() <= row_height && (cell.x1 - pin_x(&snap, gate)).abs() <= reach + cell.width()
        });
        if near && !blocked.iter().any(|b| b.overlap(&cell).is_some()) {
            sites += cell.width();
        }
    }
    let diode = snap.masters["sg13g2_antennanp"].width;
    assert!(sites >= diode && sites < 2 * diode, "free filler width {sites} near the gates does not hold exactly one diode of width {diode}");
}

#[test]
fn one_gate_takes_the_gap_and_the_other_goes_to_the_reroute_stage() {
    let plan = cached_plan("shared_gap.part");
    let list = parse_changes(&plan.changes_text);

    let mut diodes = Vec::new();
    let mut others = Vec::new();
    for (net, _) in GATES {
        let fixes: Vec<&Change> = list.changes.iter().filter(|c| c.net() == net).collect();
        if fixes.iter().any(|c| matches!(c, Change::Diode { .. })) {
            diodes.push(net);
        } else if fixes.iter().any(|c| matches!(c, Change::Jumper { .. } | Change::Reroute { .. })) {
            others.push(net);
        }
    }
    assert_eq!(diodes.len(), 1, "diodes on {diodes:?}, expected one of the two nets:\n{}", plan.changes_text);
    assert_eq!(others.len(), 1, "neither a jumper nor a reroute record for the gate that lost the gap:\n{}", plan.changes_text);

    let mut taken = std::collections::HashSet::new();
    for change in &list.changes {
        if let Change::Diode { remove, .. } = change {
            for inst in remove {
                assert!(taken.insert(inst.clone()), "{inst} is removed by two diodes");
            }
        }
    }
}

#[test]
fn the_diode_clears_its_gate() {
    let plan = cached_plan("shared_gap.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let list = parse_changes(&plan.changes_text);
    let after = apply_changes(&snap, &list);
    for (net, gate) in GATES {
        if !list.changes.iter().any(|c| c.net() == net && matches!(c, Change::Diode { .. })) {
            continue;
        }
        let over: Vec<String> = antenna_ratios(&after, net)
            .into_iter()
            .filter(|r| r.inst == gate && r.cumulative > r.limit)
            .map(|r| format!("{} {:.1} against {:.1}", r.layer, r.cumulative, r.limit))
            .collect();
        assert!(over.is_empty(), "{net} still violates after its diode: {}", over.join(", "));
    }
}
