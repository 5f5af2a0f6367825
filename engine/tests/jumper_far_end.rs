mod common;

use common::*;

const FAR: &str = "jumper_far.part";
const ROOM: &str = "jumper_far_room.part";
const BRANCH: &str = "jumper_far_branch.part";
const OVER: &str = "jumper_far_over.part";
const OPEN: &str = "jumper_far_open.part";

const NET: &str = "jf_net";
const GATE: &str = "u_g1";
const REACH: i64 = 5000;

type Jumper = PlannedJumper;

fn case(part: &str) -> Snapshot {
    Snapshot::parse(&snapshot_text(part))
}

/// Ratios of every gate of the net as the specification counts them. The shared model counts a gate's own pin
/// shapes as Metal1 area, which the specification leaves out, so their share is taken back out of each cumulative
/// ratio. No gate here reaches another pin through Metal1. The pin of u_g1 adds 0.72, more than the margins of
/// these cases.
fn spec_ratios(snap: &Snapshot) -> Vec<GateRatio> {
    let pieces = net_pieces(snap, NET);
    let dbu2 = (snap.dbu * snap.dbu) as f64;
    let mut ratios = antenna_ratios(snap, NET);
    for ratio in ratios.iter_mut() {
        let terminal = format!("{}/{}", ratio.inst, ratio.pin);
        let shapes: Vec<Rect> = pieces.iter().filter(|p| p.0 == "Metal1" && p.2.as_deref() == Some(terminal.as_str())).map(|p| p.1).collect();
        let master = &snap.insts[&ratio.inst].master;
        let gate = snap.pin_antenna[&(master.clone(), ratio.pin.clone())].0;
        ratio.cumulative -= union_area(&shapes) as f64 / dbu2 / gate;
    }
    ratios
}

fn metal2_ratio(snap: &Snapshot) -> GateRatio {
    spec_ratios(snap)
        .into_iter()
        .find(|r| r.inst == GATE && r.layer == "Metal2")
        .unwrap_or_else(|| panic!("{GATE} has no Metal2 ratio"))
}

/// the Metal2 wire under the gate's Via1
fn trunk(snap: &Snapshot) -> Rect {
    let pin: Vec<Rect> = net_pieces(snap, NET).into_iter().filter(|p| p.2.as_deref() == Some("u_g1/A")).map(|p| p.1).collect();
    let pad = snap
        .vias
        .iter()
        .filter(|(net, via, _, _)| net == NET && snap.viadefs[via].cut == "Via1")
        .map(|(_, via, x, y)| snap.via_shapes(via, *x, *y))
        .find(|shapes| shapes.iter().any(|(layer, rect)| layer == "Metal1" && pin.iter().any(|p| p.overlap(rect).is_some())))
        .and_then(|shapes| shapes.into_iter().find(|(layer, _)| layer == "Metal2"))
        .expect("no Via1 on the gate's pin")
        .1;
    snap.wires
        .iter()
        .find(|(net, layer, rect)| net == NET && layer == "Metal2" && rect.touches(&pad))
        .map(|w| w.2)
        .expect("no Metal2 wire under the gate's Via1")
}

/// Metal2 pads on the trunk of the net's vias through one cut layer, from the gate up
fn trunk_pads(snap: &Snapshot, cut: &str) -> Vec<Rect> {
    let wire = trunk(snap);
    let mut pads: Vec<Rect> = snap
        .vias
        .iter()
        .filter(|(net, via, _, _)| net == NET && snap.viadefs[via].cut == cut)
        .flat_map(|(_, via, x, y)| snap.via_shapes(via, *x, *y))
        .filter(|(layer, pad)| layer == "Metal2" && pad.touches(&wire))
        .map(|(_, pad)| pad)
        .collect();
    pads.sort_by_key(|pad| pad.y1);
    pads
}

fn entry_pad(snap: &Snapshot) -> Rect {
    let pads = trunk_pads(snap, "Via1");
    assert_eq!(pads.len(), 1, "the trunk should have one Via1, the gate's, found {pads:?}");
    pads[0]
}

fn far_pad(snap: &Snapshot) -> Rect {
    *trunk_pads(snap, "Via2").last().expect("no Via2 on the trunk")
}

/// the snapshot with the trunk cut and no bridge, which is what the gate sees on Metal2
fn without(snap: &Snapshot, hole: Rect) -> Snapshot {
    let trial = Change::Jumper { id: "trial".into(), net: NET.into(), cut: ("Metal2".into(), hole), add: vec![] };
    apply_changes(snap, &ChangeList { digest: String::new(), changes: vec![trial] })
}

/// the gate's Metal2 ratio with the trunk cut 0.28 um short of a via pad
fn cut_below(snap: &Snapshot, pad: &Rect) -> GateRatio {
    let wire = trunk(snap);
    metal2_ratio(&without(snap, Rect::new(wire.x1, pad.y1 - 500, wire.x2, pad.y1 - 280)))
}

/// stretches of Metal3 over the trunk within reach of a pad that other nets' Metal3 and its spacing leave free
fn free_metal3(snap: &Snapshot, pad: &Rect) -> Vec<(i64, i64)> {
    let wire = trunk(snap);
    let low = (pad.y1 - REACH).max(wire.y1);
    let high = (pad.y2 + REACH).min(wire.y2);
    let space = snap.spacing["Metal3"].lookup(snap.routing_width["Metal3"], wire.width());
    let mut taken: Vec<(i64, i64)> = snap
        .shapes()
        .into_iter()
        .filter(|s| s.layer == "Metal3" && s.owner != NET)
        .map(|s| s.rect.bloat(space))
        .filter(|r| r.x1 < wire.x2 && r.x2 > wire.x1)
        .map(|r| (r.y1, r.y2))
        .collect();
    taken.sort();

    let mut free = Vec::new();
    let mut at = low;
    for (start, end) in taken {
        if start > at {
            free.push((at, start.min(high)));
        }
        at = at.max(end);
        if at >= high {
            break;
        }
    }
    if at < high {
        free.push((at, high));
    }
    free.retain(|(start, end)| end > start);
    free
}


fn jumper_of(plan: &Plan) -> Jumper {
    planned_jumper(plan, NET)
}

fn jumper_shapes(snap: &Snapshot, jumper: &Jumper) -> Vec<(String, Rect)> {
    let mut shapes = jumper.rects.clone();
    for (via, x, y) in &jumper.vias {
        shapes.extend(snap.via_shapes(via, *x, *y));
    }
    shapes
}

/// a Metal2 cut across the trunk, bridged on Metal3 by one wire and two Via2 vias, one each side
fn shape_problems(snap: &Snapshot, jumper: &Jumper) -> Vec<String> {
    let wire = trunk(snap);
    let cut = jumper.cut;
    let mut problems = Vec::new();
    if jumper.cut_layer != "Metal2" {
        problems.push(format!("the cut is on {}, not on Metal2", jumper.cut_layer));
    }
    if !(cut.x1 <= wire.x1 && cut.x2 >= wire.x2 && cut.y1 > wire.y1 && cut.y2 < wire.y2) {
        problems.push(format!("the cut {cut:?} does not lie across the trunk {wire:?} short of both ends"));
    }
    if jumper.rects.len() != 1 || jumper.rects[0].0 != "Metal3" {
        problems.push(format!("the jumper adds {:?}, where one Metal3 bridge is expected", jumper.rects));
    }
    let cuts: Vec<&str> = jumper.vias.iter().map(|(via, _, _)| snap.viadefs[via].cut.as_str()).collect();
    if cuts != ["Via2", "Via2"] {
        problems.push(format!("the bridge vias have the cut layers {cuts:?}, not two Via2"));
    }
    let below = jumper.vias.iter().filter(|(_, _, y)| *y < cut.y1).count();
    let above = jumper.vias.iter().filter(|(_, _, y)| *y > cut.y2).count();
    if below != 1 || above != 1 {
        problems.push("the bridge vias do not stand one on each side of the cut".into());
    }
    problems.into_iter().map(|p| format!("{p}: {}", jumper.line)).collect()
}

/// the bus wires that a jumper shape touches, and new spacing violations of the net
fn clearance_problems(snap: &Snapshot, jumper: &Jumper) -> Vec<String> {
    let mut problems = Vec::new();
    for (layer, shape) in jumper_shapes(snap, jumper) {
        for (owner, wire_layer, wire) in snap.wires.iter().filter(|(owner, _, _)| owner.starts_with("bus_")) {
            if *wire_layer == layer && shape.touches(wire) {
                problems.push(format!("{layer} {shape:?} of the jumper touches {owner} {wire:?}"));
            }
        }
    }
    let after = apply_changes(snap, &alone(jumper));
    let before = spacing_violations(snap, &[NET]);
    problems.extend(spacing_violations(&after, &[NET]).into_iter().filter(|p| !before.contains(p)));
    problems
}

/// the jumper as the only change
fn alone(jumper: &Jumper) -> ChangeList {
    let add = jumper
        .rects
        .iter()
        .map(|(layer, rect)| Token::Rect(layer.clone(), *rect))
        .chain(jumper.vias.iter().map(|(via, x, y)| Token::Via(via.clone(), *x, *y)))
        .collect();
    let change = Change::Jumper { id: "j".into(), net: NET.into(), cut: (jumper.cut_layer.clone(), jumper.cut), add };
    ChangeList { digest: String::new(), changes: vec![change] }
}

/// ratios over their limits and terminals cut off from the gate once the whole plan is applied
fn replay_problems(plan: &Plan) -> Vec<String> {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let mut problems = over_limit(&spec_ratios(&after));

    let pieces = net_pieces(&after, NET);
    let reached = joined_to(&after, &pieces, &format!("{GATE}/A"));
    for (piece, joined) in pieces.iter().zip(&reached) {
        if let (Some(terminal), false) = (&piece.2, joined) {
            problems.push(format!("{terminal} is cut off from the gate after the plan"));
        }
    }
    problems.dedup();
    problems
}

fn report_fix_problems(plan: &Plan, fix: &str) -> Vec<String> {
    let found: Vec<&serde_json::Value> = entries(&plan.report["antennas"]).into_iter().filter(|e| mentions(e, NET)).collect();
    if found.is_empty() {
        return vec![format!("no antennas entry for {NET} in report.json")];
    }
    let mut problems = Vec::new();
    for entry in found {
        if !mentions(entry, fix) {
            problems.push(format!("the entry does not name {fix} as its fix: {entry}"));
        }
        if let Some(reason) = reason_in(entry) {
            problems.push(format!("the entry is left open ({reason}): {entry}"));
        }
    }
    problems
}

#[test]
fn far_case_is_just_over_and_crowded_by_the_gate() {
    let snap = case(FAR);
    let mut problems = Vec::new();

    // just over on Metal2 alone
    let ratio = metal2_ratio(&snap);
    if !(ratio.cumulative > ratio.limit && ratio.cumulative < ratio.limit + 1.0) {
        problems.push(format!("Metal2 ratio {:.2} against {} is not just over its limit", ratio.cumulative, ratio.limit));
    }
    let others: Vec<GateRatio> = spec_ratios(&snap).into_iter().filter(|r| r.layer != "Metal2").collect();
    problems.extend(over_limit(&others).into_iter().map(|p| format!("another layer violates as well: {p}")));

    // the engine's own listing agrees
    let dir = scratch_dir("jumper_far_listing");
    let run = engine(&["antenna", write_snapshot(&dir, &snapshot_text(FAR)).to_str().unwrap()]);
    assert_eq!(run.code, Some(0), "antenna failed:\n{}", run.stderr);
    let listed: Vec<&str> = run.stdout.lines().filter(|l| l.split(' ').nth(1) == Some(NET)).collect();
    let expected = format!("violation {NET} {GATE} A Metal2 cumulative {0:.2} {0:.2} {1:.2}", ratio.cumulative, ratio.limit);
    if listed != [expected.as_str()] {
        problems.push(format!("antenna lists {listed:?}, where {expected:?} is expected"));
    }

    // no bridge and no diode by the gate
    let free = free_metal3(&snap, &entry_pad(&snap));
    if !free.is_empty() {
        problems.push(format!("Metal3 over the trunk within 5 um of the gate's Via1 is free at {free:?}"));
    }
    problems.extend(spare_cell_problems(&snap));

    // a cut beside the far Via2 clears it
    let left = cut_below(&snap, &far_pad(&snap));
    if left.cumulative > left.limit {
        problems.push(format!("a cut 0.28 um short of the far Via2 leaves {:.2} against {}", left.cumulative, left.limit));
    }
    assert_no_problems("premise of the far-end case", &problems);
}

#[test]
fn far_jumper_cuts_within_5um_of_the_far_via2() {
    let plan = cached_plan(FAR);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let jumper = jumper_of(&plan);
    let mut problems = shape_problems(&snap, &jumper);

    let far = far_pad(&snap);
    let distance = jumper.cut.distance(&far);
    if distance > REACH as f64 {
        problems.push(format!("the cut {:?} lies {:.3} um from the far Via2 pad {far:?}: {}", jumper.cut, distance / 1000.0, jumper.line));
    }
    let entry = entry_pad(&snap);
    if jumper.cut.distance(&entry) <= REACH as f64 {
        problems.push(format!("the cut {:?} lies beside the gate's Via1 {entry:?}, under the bus: {}", jumper.cut, jumper.line));
    }
    assert_no_problems("cut of the far-end jumper", &problems);
}

#[test]
fn far_jumper_stays_clear_of_the_bus() {
    let plan = cached_plan(FAR);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let jumper = jumper_of(&plan);
    assert_no_problems("far-end jumper against the bus", &clearance_problems(&snap, &jumper));
}

#[test]
fn far_jumper_clears_the_gate_and_keeps_the_net_whole() {
    let plan = cached_plan(FAR);
    let mut problems = replay_problems(&plan);
    problems.extend(report_fix_problems(&plan, "jumper"));
    assert_no_problems("jf_net after the plan of the far-end case", &problems);
}

#[test]
fn room_by_the_gate_keeps_the_jumper_beside_the_gate() {
    let snap = case(ROOM);
    let entry = entry_pad(&snap);
    let free = free_metal3(&snap, &entry);
    assert!(free.iter().any(|(start, end)| end - start >= 1000), "no free Metal3 of 1 um over the trunk within 5 um of the gate's Via1: {free:?}");
    let left = cut_below(&snap, &far_pad(&snap));
    assert!(left.cumulative <= left.limit, "a cut below the far Via2 leaves {:.2} against {}, so it is no rival", left.cumulative, left.limit);

    let plan = cached_plan(ROOM);
    let jumper = jumper_of(&plan);
    let mut problems = shape_problems(&snap, &jumper);
    let distance = jumper.cut.distance(&entry);
    if distance > REACH as f64 {
        problems.push(format!("the cut {:?} lies {:.3} um from the gate's Via1 pad {entry:?}: {}", jumper.cut, distance / 1000.0, jumper.line));
    }
    let far = far_pad(&snap);
    if jumper.cut.distance(&far) <= REACH as f64 {
        problems.push(format!("the cut {:?} lies beside the far Via2 {far:?}, though the gate's Via1 has room: {}", jumper.cut, jumper.line));
    }
    problems.extend(clearance_problems(&snap, &jumper));
    problems.extend(replay_problems(&plan));
    assert_no_problems("jumper of the case with room by the gate", &problems);
}

#[test]
fn via2_nearest_the_gate_is_tried_first() {
    let snap = case(BRANCH);
    let pads = trunk_pads(&snap, "Via2");
    assert_eq!(pads.len(), 2, "the trunk should carry two Via2, found {pads:?}");
    let (middle, far) = (pads[0], pads[1]);

    // either via would do
    for (name, pad) in [("middle", middle), ("far", far)] {
        let left = cut_below(&snap, &pad);
        assert!(left.cumulative <= left.limit, "a cut below the {name} Via2 leaves {:.2} against {}", left.cumulative, left.limit);
    }
    assert!(free_metal3(&snap, &entry_pad(&snap)).is_empty(), "Metal3 over the trunk is free within 5 um of the gate's Via1");

    let plan = cached_plan(BRANCH);
    let jumper = jumper_of(&plan);
    let mut problems = shape_problems(&snap, &jumper);
    let distance = jumper.cut.distance(&middle);
    if distance > REACH as f64 {
        problems.push(format!("the cut {:?} lies {:.3} um from the middle Via2 pad {middle:?}, nearest the gate: {}", jumper.cut, distance / 1000.0, jumper.line));
    }
    problems.extend(clearance_problems(&snap, &jumper));
    problems.extend(replay_problems(&plan));
    assert_no_problems("jumper of the branch case", &problems);
}

#[test]
fn ratio_past_a_far_cut_falls_back_to_the_diode() {
    let snap = case(OVER);
    let ratio = metal2_ratio(&snap);
    assert!(ratio.cumulative > ratio.limit, "Metal2 ratio {:.2} is not over {}", ratio.cumulative, ratio.limit);

    // nothing within 5 um of the far Via2 is enough, and the bus crowds the gate
    let far = far_pad(&snap);
    let wire = trunk(&snap);
    let left = metal2_ratio(&without(&snap, Rect::new(wire.x1, far.y1 - REACH - 1000, wire.x2, wire.y2)));
    let shown = format!("{:.2} against {}", left.cumulative, left.limit);
    assert!(left.cumulative > left.limit, "the trunk cut 6 um short of the far Via2 is at {shown}, so a far cut could clear it");
    let free = free_metal3(&snap, &entry_pad(&snap));
    assert!(free.is_empty(), "Metal3 over the trunk within 5 um of the gate's Via1 is free at {free:?}");

    // a setup budget under 10 ps has the jumper tried before the diode
    let budget = snap.net_timing[NET][0] - snap.guard;
    assert!(budget < 10.0, "setup budget of {NET} is {budget} ps, so the diode would be tried first");

    let plan = cached_plan(OVER);
    let own = net_fixes(&plan, NET);
    assert!(own.len() == 1 && own[0].starts_with("diode "), "expected one diode and no other fix for {NET}:\n{}", plan.changes_text);
    let mut problems = replay_problems(&plan);
    problems.extend(report_fix_problems(&plan, "diode"));
    assert_no_problems("jf_net after the plan of the case past a far cut", &problems);
}

#[test]
fn ratio_past_a_far_cut_without_a_diode_goes_to_reroute() {
    let snap = case(OPEN);
    assert_no_problems("fillers of the open case", &spare_cell_problems(&snap));

    let plan = cached_plan(OPEN);
    let own = net_fixes(&plan, NET);
    assert_eq!(own.len(), 1, "expected one reroute and no other fix for {NET}:\n{}", plan.changes_text);
    let words: Vec<&str> = own[0].split(' ').collect();
    assert!(words[0] == "reroute" && words.get(3) == Some(&"Metal3"), "expected a reroute from Metal3 up: {}", own[0]);

    let found: Vec<&serde_json::Value> = entries(&plan.report["antennas"]).into_iter().filter(|e| mentions(e, NET)).collect();
    assert!(!found.is_empty(), "no antennas entry for {NET} in report.json");
    for entry in found {
        let reason = reason_in(entry).unwrap_or_else(|| panic!("the entry gives no reason: {entry}"));
        assert!(reason.contains("on Metal2: "), "the reason does not give the jumper's try on Metal2: {reason}");
    }
}
