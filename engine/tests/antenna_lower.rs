mod common;

use common::*;

const CASE: &str = "antenna_lower.part";
const NET: &str = "ant_lower";
const GATE: &str = "u_g1";

fn ratio_on<'a>(ratios: &'a [GateRatio], layer: &str) -> &'a GateRatio {
    ratios
        .iter()
        .find(|r| r.inst == GATE && r.layer == layer)
        .unwrap_or_else(|| panic!("no {layer} ratio for {GATE}"))
}

fn cut_wire(snap: &Snapshot, layer: &str, hole: &Rect) -> Snapshot {
    let mut cut = snap.clone();
    cut.wires = Vec::new();
    for (net, wire_layer, rect) in &snap.wires {
        if net == NET && wire_layer == layer {
            cut.wires.extend(rect.subtract(hole).into_iter().map(|piece| (net.clone(), wire_layer.clone(), piece)));
        } else {
            cut.wires.push((net.clone(), wire_layer.clone(), *rect));
        }
    }
    cut
}

/// Instance pins and block pins of the net that its shapes do not join to the gate.
fn detached_terminals(snap: &Snapshot, net: &str) -> Vec<String> {
    let pieces = net_pieces(snap, net);
    let reached = joined_to(snap, &pieces, &format!("{GATE}/A"));
    let mut detached: Vec<String> = pieces.iter().zip(&reached).filter(|(p, r)| p.2.is_some() && !**r).map(|(p, _)| p.2.clone().unwrap()).collect();
    detached.dedup();
    detached
}

/// The case with the net's wire and via records replaced by those of an edited model.
fn rewired_text(text: &str, after: &Snapshot) -> String {
    let mut out = String::new();
    let mut written = false;
    for line in text.lines() {
        let words: Vec<&str> = line.split(' ').collect();
        if (words[0] == "wire" || words[0] == "via") && words.get(1) == Some(&NET) {
            if !written {
                for (_, layer, r) in after.wires.iter().filter(|w| w.0 == NET) {
                    out.push_str(&format!("wire {NET} {layer} {} {} {} {}\n", r.x1, r.y1, r.x2, r.y2));
                }
                for (_, via, x, y) in after.vias.iter().filter(|v| v.0 == NET) {
                    out.push_str(&format!("via {NET} {via} {x} {y}\n"));
                }
                written = true;
            }
            continue;
        }
        out.push_str(line);
        out.push('\n');
    }
    out
}

fn listed_violations(dir_name: &str, text: &str) -> Vec<String> {
    let dir = scratch_dir(dir_name);
    let path = write_snapshot(&dir, text);
    let run = engine(&["antenna", path.to_str().unwrap()]);
    assert_eq!(run.code, Some(0), "antenna failed:\n{}", run.stderr);
    run.stdout.lines().filter(|l| l.split(' ').nth(1) == Some(NET)).map(String::from).collect()
}

#[test]
fn case_violates_on_metal3_through_its_metal2() {
    let snap = Snapshot::parse(&snapshot_text(CASE));
    let ratios = antenna_ratios(&snap, NET);
    let metal2 = ratio_on(&ratios, "Metal2");
    let metal3 = ratio_on(&ratios, "Metal3");
    assert!(metal3.cumulative > metal3.limit, "cumulative Metal3 ratio {:.1} is not over {}", metal3.cumulative, metal3.limit);
    assert!(metal2.cumulative < metal2.limit, "Metal2 already violates ({:.1}), the case is mis-built", metal2.cumulative);

    let lower: Vec<(String, f64)> = partials(&ratios, GATE).into_iter().take_while(|(layer, _)| layer != "Metal3").collect();
    let largest = lower.iter().max_by(|a, b| a.1.total_cmp(&b.1)).unwrap();
    assert_eq!(largest.0, "Metal2", "largest partial below Metal3 is not Metal2's: {lower:?}");

    // a metal3 cut right beside the gate's via still leaves one half of the trunk on the gate
    let trunk = snap.wires.iter().find(|(n, l, _)| n == NET && l == "Metal3").map(|w| w.2).unwrap();
    let (_, _, x, _) = snap.vias.iter().find(|(n, v, _, y)| n == NET && v.starts_with("Via2") && *y > trunk.y1 && *y < trunk.y2).unwrap();
    for hole in [Rect::new(x - 365, trunk.y1, x - 145, trunk.y2), Rect::new(x + 145, trunk.y1, x + 365, trunk.y2)] {
        let cut = antenna_ratios(&cut_wire(&snap, "Metal3", &hole), NET);
        let left = ratio_on(&cut, "Metal3");
        assert!(left.cumulative > left.limit, "a Metal3 cut at {hole:?} clears the gate ({:.1}), the case is mis-built", left.cumulative);
    }
}

#[test]
fn plan_bridges_the_metal2_beside_the_gate() {
    let plan = cached_plan(CASE);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let own: Vec<&str> = plan
        .changes_text
        .lines()
        .filter(|l| l.split(' ').nth(2) == Some(NET) && !l.starts_with("via_swap "))
        .collect();
    assert!(own.iter().all(|l| l.starts_with("jumper ")), "{NET} has changes other than a jumper:\n{}", own.join("\n"));
    let jumpers: Vec<&Change> = changes.changes.iter().filter(|c| c.net() == NET && matches!(c, Change::Jumper { .. })).collect();
    assert_eq!(jumpers.len(), 1, "expected one jumper for {NET}, the change list has:\n{}", plan.changes_text);
    let Change::Jumper { cut: (layer, hole), add, .. } = jumpers[0] else { unreachable!() };

    assert_eq!(layer, "Metal2", "jumper does not cut the Metal2: {}", own[0]);
    let wire = snap
        .wires
        .iter()
        .find(|(n, l, r)| n == NET && l == layer && r.overlap(hole).is_some())
        .map(|w| w.2)
        .unwrap_or_else(|| panic!("jumper cut {hole:?} misses the net's Metal2"));
    let across = hole.x1 <= wire.x1 && hole.x2 >= wire.x2 && hole.y1 > wire.y1 && hole.y2 < wire.y2;
    assert!(across, "cut {hole:?} does not lie across {wire:?} short of both ends");

    let mut vias = Vec::new();
    for token in add {
        match token {
            Token::Rect(bridge_layer, _) => assert_eq!(bridge_layer, "Metal3", "bridge is not one layer up: {}", own[0]),
            Token::Via(via, x, y) => {
                assert_eq!(snap.viadefs[via].cut, "Via2", "bridge via {via} is not a Via2 via");
                vias.push((*x, *y));
            }
        }
    }
    assert_eq!(vias.len(), 2, "bridge does not have two vias: {}", own[0]);
    let below = vias.iter().filter(|(_, y)| *y < hole.y1).count();
    let above = vias.iter().filter(|(_, y)| *y > hole.y2).count();
    assert!(below == 1 && above == 1, "bridge vias do not stand on both sides of the cut: {}", own[0]);
}

#[test]
fn jumper_clears_every_ratio_and_keeps_the_net_whole() {
    let plan = cached_plan(CASE);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    assert!(changes.changes.iter().any(|c| c.net() == NET && matches!(c, Change::Jumper { .. })), "no jumper for {NET}");
    let after = apply_changes(&snap, &changes);

    let ratios = antenna_ratios(&after, NET);
    let over = over_limit(&ratios);
    assert!(over.is_empty(), "{NET} still violates after the plan:\n{}", over.join("\n"));
    let metal2 = partials(&ratios, GATE).into_iter().find(|(layer, _)| layer == "Metal2").unwrap();
    assert!(metal2.1 < 20.0, "Metal2 partial is still {:.1}, so the long Metal2 stays on the gate", metal2.1);

    let detached = detached_terminals(&after, NET);
    assert!(detached.is_empty(), "the jumper leaves {NET} open, cut off from the gate: {detached:?}");

    let before = spacing_violations(&snap, &[NET]);
    let added: Vec<String> = spacing_violations(&after, &[NET]).into_iter().filter(|p| !before.contains(p)).collect();
    assert_no_problems("jumper against other nets", &added);
}

#[test]
fn report_and_antenna_listing_leave_the_net_clean() {
    let plan = cached_plan(CASE);
    let found: Vec<&serde_json::Value> = entries(&plan.report["antennas"]).into_iter().filter(|e| mentions(e, NET)).collect();
    assert!(!found.is_empty(), "no antennas entry for {NET} in report.json");
    for entry in &found {
        assert!(mentions(entry, "jumper"), "{NET} entry does not name a jumper as its fix: {entry}");
        assert!(reason_in(entry).is_none(), "{NET} entry is left open: {entry}");
    }

    let before = listed_violations("antenna_lower_before", &plan.snapshot_text);
    assert!(
        before.iter().any(|l| l.split(' ').nth(4) == Some("Metal3") && l.split(' ').nth(5) == Some("cumulative")),
        "antenna does not list {NET} on Metal3 before the plan: {before:?}"
    );

    let snap = Snapshot::parse(&plan.snapshot_text);
    let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let left = listed_violations("antenna_lower_after", &rewired_text(&plan.snapshot_text, &after));
    assert!(left.is_empty(), "antenna still lists {NET} after the plan:\n{}", left.join("\n"));
}
