mod common;

use std::collections::HashSet;

use common::*;

struct Case {
    part: &'static str,
    net: &'static str,
    wire_layer: &'static str,
    bridge_layer: &'static str,
    bridge_cut: &'static str,
}

const TOP: Case = Case { part: "jumper_metal5.part", net: "jb_top", wire_layer: "Metal5", bridge_layer: "TopMetal1", bridge_cut: "TopVia1" };
const LOW: Case = Case { part: "jumper_metal2.part", net: "jb_low", wire_layer: "Metal2", bridge_layer: "Metal3", bridge_cut: "Via2" };

const GATE: (&str, &str) = ("u_g1", "A");
const REACH: i64 = 5000;

type Jumper = PlannedJumper;

fn microns(dbu: i64) -> f64 {
    dbu as f64 / 1000.0
}

fn premise_problems(case: &Case) -> Vec<String> {
    let snap = Snapshot::parse(&snapshot_text(case.part));
    let ratios = antenna_ratios(&snap, case.net);
    let mut problems = Vec::new();

    let on_wire = ratios.iter().find(|r| r.inst == GATE.0 && r.layer == case.wire_layer);
    match on_wire {
        Some(r) if r.cumulative > r.limit => {}
        Some(r) => problems.push(format!("cumulative {} ratio {:.1} is not over {}", case.wire_layer, r.cumulative, r.limit)),
        None => problems.push(format!("the gate has no {} ratio", case.wire_layer)),
    }
    let others: Vec<GateRatio> = ratios.iter().filter(|r| r.layer != case.wire_layer).cloned().collect();
    let also = over_limit(&others);
    if !also.is_empty() {
        problems.push(format!("other layers violate as well: {also:?}"));
    }

    let parts = partials(&ratios, GATE.0);
    let largest = parts.iter().max_by(|a, b| a.1.total_cmp(&b.1)).map(|p| p.0.clone());
    if largest.as_deref() != Some(case.wire_layer) {
        problems.push(format!("the largest partial ratio is not on {}: {parts:?}", case.wire_layer));
    }

    // no diode site
    problems.extend(spare_cell_problems(&snap));
    problems
}

fn jumper_of(plan: &Plan, case: &Case) -> Jumper {
    planned_jumper(plan, case.net)
}

fn cut_wire(snap: &Snapshot, case: &Case, jumper: &Jumper) -> Rect {
    snap.wires
        .iter()
        .find(|(n, l, r)| n == case.net && *l == jumper.cut_layer && r.contains(&jumper.cut))
        .map(|w| w.2)
        .unwrap_or_else(|| panic!("cut {:?} lies within no {} wire of {}: {}", jumper.cut, jumper.cut_layer, case.net, jumper.line))
}

fn layer_problems(snap: &Snapshot, case: &Case, jumper: &Jumper) -> Vec<String> {
    let mut problems = Vec::new();
    if jumper.cut_layer != case.wire_layer {
        problems.push(format!("the cut is on {}, not on {}", jumper.cut_layer, case.wire_layer));
    }
    let bridges = jumper.rects.iter().filter(|(layer, _)| layer == case.bridge_layer).count();
    if bridges != 1 || jumper.rects.len() != 1 {
        problems.push(format!("the jumper adds {} rectangles, {bridges} of them on {}, where one bridge is expected", jumper.rects.len(), case.bridge_layer));
    }
    if jumper.vias.len() != 2 {
        problems.push(format!("the bridge has {} vias, not two", jumper.vias.len()));
    }
    for (via, _, _) in &jumper.vias {
        let cut = snap.viadefs.get(via).map(|d| d.cut.as_str()).unwrap_or("none");
        if cut != case.bridge_cut {
            problems.push(format!("bridge via {via} has cut layer {cut}, not {}", case.bridge_cut));
        }
    }
    problems.into_iter().map(|p| format!("{p}: {}", jumper.line)).collect()
}

fn bridge(case: &Case, jumper: &Jumper) -> Rect {
    jumper
        .rects
        .iter()
        .find(|(layer, _)| layer == case.bridge_layer)
        .map(|r| r.1)
        .unwrap_or_else(|| panic!("no {} bridge: {}", case.bridge_layer, jumper.line))
}

fn size_problems(snap: &Snapshot, case: &Case, jumper: &Jumper) -> Vec<String> {
    let rect = bridge(case, jumper);
    let width = snap.routing_width[case.bridge_layer];
    let short = rect.width().min(rect.height());
    let long = rect.width().max(rect.height());
    let shown = format!("the {} bridge is {:.3} um by {:.3} um", case.bridge_layer, microns(rect.width()), microns(rect.height()));
    let mut problems = Vec::new();
    if short != width {
        problems.push(format!("{shown}, and its shorter side is not the layer width of {:.3} um", microns(width)));
    }
    if long < width {
        problems.push(format!("{shown}, shorter than the layer width of {:.3} um", microns(width)));
    }
    problems
}

fn extent(rect: &Rect) -> String {
    format!("x {:.3} to {:.3} um, y {:.3} to {:.3} um", microns(rect.x1), microns(rect.x2), microns(rect.y1), microns(rect.y2))
}

struct Pad {
    via: String,
    x: i64,
    y: i64,
    rect: Rect,
}

fn bridge_layer_pads(snap: &Snapshot, case: &Case, jumper: &Jumper) -> Vec<Pad> {
    let mut pads = Vec::new();
    for (via, x, y) in &jumper.vias {
        for (layer, rect) in snap.via_shapes(via, *x, *y) {
            if layer == case.bridge_layer {
                pads.push(Pad { via: via.clone(), x: *x, y: *y, rect });
            }
        }
    }
    pads
}

/// a pad whose shorter side is under the layer width is no legal shape alone
fn narrow(pad: &Rect, width: i64) -> bool {
    pad.width().min(pad.height()) < width
}

fn narrow_pads<'a>(snap: &Snapshot, case: &Case, pads: &'a [Pad]) -> Vec<&'a Pad> {
    let width = snap.routing_width[case.bridge_layer];
    pads.iter().filter(|pad| narrow(&pad.rect, width)).collect()
}

fn pad_problems(snap: &Snapshot, case: &Case, jumper: &Jumper) -> Vec<String> {
    let rect = bridge(case, jumper);
    let pads = bridge_layer_pads(snap, case, jumper);
    let mut problems = Vec::new();
    for (via, x, y) in &jumper.vias {
        if !pads.iter().any(|pad| &pad.via == via && pad.x == *x && pad.y == *y) {
            problems.push(format!("{via} at ({x}, {y}) has no {} pad", case.bridge_layer));
        }
    }
    for pad in narrow_pads(snap, case, &pads).into_iter().filter(|pad| !rect.contains(&pad.rect)) {
        let (via, x, y) = (&pad.via, pad.x, pad.y);
        problems.push(format!("the {} pad of {via} at ({x}, {y}) is narrower than the layer and covers {}, outside the bridge at {}", case.bridge_layer, extent(&pad.rect), extent(&rect)));
    }
    problems.into_iter().map(|p| format!("{p}: {}", jumper.line)).collect()
}

fn shown_pads(pads: &[&Pad]) -> Vec<String> {
    pads.iter().map(|pad| format!("{} at ({}, {}) covering {}", pad.via, pad.x, pad.y, extent(&pad.rect))).collect()
}

fn placement_problems(snap: &Snapshot, case: &Case, jumper: &Jumper, grid: i64) -> Vec<String> {
    let rect = bridge(case, jumper);
    let wire = cut_wire(snap, case, jumper);
    let mut problems = Vec::new();

    // vias and their shapes
    for (via, x, y) in &jumper.vias {
        if x.rem_euclid(grid) != 0 || y.rem_euclid(grid) != 0 {
            problems.push(format!("{via} at ({x}, {y}) is off the {grid} DBU grid"));
        }
        for (layer, shape) in snap.via_shapes(via, *x, *y) {
            if off_grid(&shape, grid) {
                problems.push(format!("{via} at ({x}, {y}) has its {layer} shape {shape:?} off the grid"));
            }
            if layer == case.bridge_cut && !rect.contains(&shape) {
                problems.push(format!("the cut of {via} at ({x}, {y}) is not inside the bridge {rect:?}"));
            }
        }
    }
    if off_grid(&rect, grid) {
        problems.push(format!("the bridge {rect:?} is off the grid"));
    }

    // one via on each side of the cut
    let along_x = wire.width() > wire.height();
    let (low, high) = if along_x { (jumper.cut.x1, jumper.cut.x2) } else { (jumper.cut.y1, jumper.cut.y2) };
    let at = |x: i64, y: i64| if along_x { x } else { y };
    let before = jumper.vias.iter().filter(|(_, x, y)| at(*x, *y) < low).count();
    let after = jumper.vias.iter().filter(|(_, x, y)| at(*x, *y) > high).count();
    if before != 1 || after != 1 {
        problems.push(format!("the bridge vias do not stand one on each side of the cut {:?}", jumper.cut));
    }
    problems.into_iter().map(|p| format!("{p}: {}", jumper.line)).collect()
}

fn entry_problems(snap: &Snapshot, case: &Case, jumper: &Jumper) -> Vec<String> {
    let wire = cut_wire(snap, case, jumper);
    let cut = jumper.cut;
    let mut problems = Vec::new();
    let across = if wire.width() > wire.height() {
        cut.y1 <= wire.y1 && cut.y2 >= wire.y2 && cut.x1 > wire.x1 && cut.x2 < wire.x2
    } else {
        cut.x1 <= wire.x1 && cut.x2 >= wire.x2 && cut.y1 > wire.y1 && cut.y2 < wire.y2
    };
    if !across {
        problems.push(format!("the cut {cut:?} does not lie across {wire:?} short of both ends"));
    }

    let mut entries = Vec::new();
    for (net, via, x, y) in &snap.vias {
        let rises = snap.cut_layers.get(&snap.viadefs[via].cut).map_or(false, |(_, above, _)| above == case.wire_layer);
        if net != case.net || !rises {
            continue;
        }
        for (layer, pad) in snap.via_shapes(via, *x, *y) {
            if layer == case.wire_layer && pad.touches(&wire) {
                entries.push((via.clone(), pad));
            }
        }
    }
    match entries.as_slice() {
        [(via, pad)] => {
            let distance = cut.distance(pad);
            if distance > REACH as f64 {
                problems.push(format!("the cut {cut:?} lies {:.3} um from the {via} pad {pad:?}", distance / 1000.0));
            }
        }
        _ => problems.push(format!("the case should have one via into {} on the cut wire, found {entries:?}", case.wire_layer)),
    }
    problems.into_iter().map(|p| format!("{p}: {}", jumper.line)).collect()
}

/// instance pins and block pins that the net's shapes join to the gate
fn terminals_reached(snap: &Snapshot, net: &str) -> HashSet<String> {
    let pieces = net_pieces(snap, net);
    let reached = joined_to(snap, &pieces, &format!("{}/{}", GATE.0, GATE.1));
    pieces.iter().zip(&reached).filter(|(p, r)| **r && p.2.is_some()).map(|(p, _)| p.2.clone().unwrap()).collect()
}

fn replay_problems(case: &Case) -> Vec<String> {
    let plan = cached_plan(case.part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    assert!(changes.changes.iter().any(|c| c.net() == case.net && matches!(c, Change::Jumper { .. })), "no jumper for {}", case.net);
    let after = apply_changes(&snap, &changes);

    let mut problems = over_limit(&antenna_ratios(&after, case.net));
    let reached = terminals_reached(&after, case.net);
    for (net, pin, _, _) in &snap.bterms {
        if net == case.net && !reached.contains(&format!("pin {pin}")) {
            problems.push(format!("block pin {pin} is cut off from the gate after the plan"));
        }
    }
    let before = spacing_violations(&snap, &[case.net]);
    problems.extend(spacing_violations(&after, &[case.net]).into_iter().filter(|p| !before.contains(p)));
    problems
}

#[test]
fn metal5_case_carries_the_kit_figures_and_violates() {
    let snap = Snapshot::parse(&snapshot_text(TOP.part));
    assert_eq!(snap.routing_width["TopMetal1"], 1640, "TopMetal1 width of the technology LEF");
    assert_eq!(snap.routing_width["Metal5"], 200, "Metal5 width of the technology LEF");

    // TopVia1EWNS of the technology LEF
    let defs: Vec<&String> = snap.viadefs.iter().filter(|(_, d)| d.cut == "TopVia1").map(|(name, _)| name).collect();
    assert_eq!(defs, ["TopVia1EWNS"], "TopVia1 definitions");
    let def = &snap.viadefs["TopVia1EWNS"];
    let mut shapes = def.shapes.clone();
    shapes.sort();
    let expected = [
        ("Metal5".to_string(), Rect::new(-310, -310, 310, 310)),
        ("TopMetal1".to_string(), Rect::new(-750, -750, 750, 750)),
        ("TopVia1".to_string(), Rect::new(-210, -210, 210, 210)),
    ];
    assert_eq!(shapes, expected, "TopVia1EWNS shapes");

    assert_no_problems("premise of the Metal5 case", &premise_problems(&TOP));
}

#[test]
fn metal5_jumper_bridges_on_topmetal1() {
    let plan = cached_plan(TOP.part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let jumper = jumper_of(&plan, &TOP);
    assert_no_problems("layers of the Metal5 jumper", &layer_problems(&snap, &TOP, &jumper));
}

#[test]
fn topmetal1_bridge_is_the_layer_width_and_no_shorter() {
    let plan = cached_plan(TOP.part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let jumper = jumper_of(&plan, &TOP);
    assert_no_problems("size of the TopMetal1 bridge", &size_problems(&snap, &TOP, &jumper));
}

#[test]
fn topmetal1_bridge_holds_both_vias_on_the_grid() {
    let plan = cached_plan(TOP.part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let jumper = jumper_of(&plan, &TOP);
    let grid = grid_of(&plan.snapshot_text);
    assert_no_problems("vias of the TopMetal1 bridge", &placement_problems(&snap, &TOP, &jumper, grid));
}

#[test]
fn topmetal1_bridge_covers_both_via_pads() {
    let plan = cached_plan(TOP.part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let jumper = jumper_of(&plan, &TOP);
    let mut problems = layer_problems(&snap, &TOP, &jumper);
    if problems.is_empty() {
        // 1.50 um pads on a 1.64 um layer
        let pads = bridge_layer_pads(&snap, &TOP, &jumper);
        let narrow_found = narrow_pads(&snap, &TOP, &pads);
        if narrow_found.len() != 2 {
            problems.push(format!("expected both TopVia1EWNS pads narrower than 1.640 um, found {:?}", shown_pads(&narrow_found)));
        }
        problems.extend(size_problems(&snap, &TOP, &jumper));
        problems.extend(pad_problems(&snap, &TOP, &jumper));
    }
    assert_no_problems("TopVia1 pads of the TopMetal1 bridge", &problems);
}

#[test]
fn metal5_cut_lies_within_5um_of_the_via4() {
    let plan = cached_plan(TOP.part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let jumper = jumper_of(&plan, &TOP);
    assert_no_problems("cut of the Metal5 jumper", &entry_problems(&snap, &TOP, &jumper));
}

#[test]
fn metal5_jumper_clears_the_gate_and_keeps_the_net_whole() {
    assert_no_problems("jb_top after the plan", &replay_problems(&TOP));
}

#[test]
fn metal2_case_violates_on_metal2() {
    let snap = Snapshot::parse(&snapshot_text(LOW.part));
    assert_eq!(snap.routing_width["Metal3"], 200, "Metal3 width of the technology LEF");
    assert_no_problems("premise of the Metal2 case", &premise_problems(&LOW));
}

#[test]
fn metal2_jumper_bridges_on_metal3_at_its_width() {
    let plan = cached_plan(LOW.part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let jumper = jumper_of(&plan, &LOW);
    let grid = grid_of(&plan.snapshot_text);
    let mut problems = layer_problems(&snap, &LOW, &jumper);
    if problems.is_empty() {
        problems.extend(size_problems(&snap, &LOW, &jumper));
        problems.extend(placement_problems(&snap, &LOW, &jumper, grid));
        problems.extend(entry_problems(&snap, &LOW, &jumper));
    }
    assert_no_problems("Metal3 bridge of the Metal2 jumper", &problems);
}

#[test]
fn metal3_bridge_covers_only_narrow_via_pads() {
    let plan = cached_plan(LOW.part);
    let snap = Snapshot::parse(&plan.snapshot_text);

    // Every Via2 of the kit has a Metal3 pad at least 0.20 um across, so this
    // case holds no pad inside the bridge and shows only that a wider pad
    // (Via2_YX, 0.29 um across the bridge) may stand out of it.
    let width = snap.routing_width[LOW.bridge_layer];
    let mut kit_narrow: Vec<String> = Vec::new();
    for (name, def) in snap.viadefs.iter().filter(|(_, d)| d.cut == LOW.bridge_cut) {
        for (layer, rect) in def.shapes.iter().filter(|(layer, rect)| layer == LOW.bridge_layer && narrow(rect, width)) {
            kit_narrow.push(format!("{name} {layer} {rect:?}"));
        }
    }
    assert!(kit_narrow.is_empty(), "Via2 pads narrower than the Metal3 width of {:.3} um: {kit_narrow:?}", microns(width));

    let jumper = jumper_of(&plan, &LOW);
    let mut problems = layer_problems(&snap, &LOW, &jumper);
    if problems.is_empty() {
        problems.extend(size_problems(&snap, &LOW, &jumper));
        problems.extend(pad_problems(&snap, &LOW, &jumper));
    }
    assert_no_problems("Via2 pads of the Metal3 bridge", &problems);
}

#[test]
fn metal2_jumper_clears_the_gate_and_keeps_the_net_whole() {
    assert_no_problems("jb_low after the plan", &replay_problems(&LOW));
}
