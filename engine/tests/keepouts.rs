mod common;

use std::sync::{Arc, OnceLock};

use common::*;

const UM: i64 = 1000;

struct NetMargins {
    part: &'static str,
    nets: &'static [&'static str],
    layer: &'static str,
    own: i64,
    adjacent: i64,
}

const CLOCK: NetMargins = NetMargins { part: "keepout_clock.part", nets: &["clk"], layer: "Metal3", own: 3 * UM, adjacent: 3 * UM / 2 };

const PROTECTED: NetMargins =
    NetMargins { part: "keepout_protected.part", nets: &["dt_net", "sh_net"], layer: "Metal3", own: 2 * UM, adjacent: UM };

fn layers_beside(snap: &Snapshot, layer: &str) -> Vec<String> {
    snap.neighbour_layers(layer).into_iter().filter(|l| l != layer).collect()
}

fn nearest(rect: &Rect, shapes: &[Rect]) -> f64 {
    shapes.iter().map(|s| rect.distance(s)).fold(f64::INFINITY, f64::min)
}

/// Area of the die farther than the margin from every shape, an upper bound
/// on the fill that a layer without metal of its own can take.
fn area_beyond(die: &Rect, shapes: &[Rect], margin: i64) -> i128 {
    let kept: Vec<Rect> = shapes.iter().filter_map(|s| s.bloat(margin).overlap(die)).collect();
    die.area() - union_area(&kept)
}

fn floor_area(snap: &Snapshot, layer: &str) -> f64 {
    let (floor, _) = snap.density_block[layer];
    floor / 100.0 * snap.die().area() as f64 - metal_area(snap, &[], layer, &snap.die())
}

fn check_net_margins(case: &NetMargins) {
    check_plan_margins(&cached_plan(case.part), case);
}

fn check_plan_margins(plan: &Plan, case: &NetMargins) {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text);

    let mut problems = Vec::new();
    for net in case.nets {
        problems.extend(net_margin_violations(&snap, &fill.shapes, net, case.own, case.adjacent));
    }
    assert_no_problems(&format!("{} fill inside a net margin", case.part), &problems);

    for layer in snap.neighbour_layers(case.layer) {
        let count = fill.shapes.iter().filter(|(l, _)| *l == layer).count();
        assert!(count > 0, "{}: no {layer} fill, so the margins there were never tested", case.part);
    }
}

// Each case leaves less than the floor free beyond the own-layer margin on the
// layers above and below, so the planner must use the band between the two
// margins. A planner that kept the full margin there misses the floor.
fn check_band_above_and_below(case: &NetMargins) {
    check_plan_band(&cached_plan(case.part), case);
}

fn check_plan_band(plan: &Plan, case: &NetMargins) {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text);
    let die = snap.die();

    for layer in layers_beside(&snap, case.layer) {
        let wires: Vec<Rect> = case
            .nets
            .iter()
            .flat_map(|net| routed_metal(&snap, net))
            .filter(|(l, _)| l == case.layer)
            .map(|(_, r)| r)
            .collect();

        let needed = floor_area(&snap, &layer);
        let beyond = area_beyond(&die, &wires, case.own) as f64;
        assert!(beyond < needed, "{}: {layer} has {beyond} DBU2 beyond {} DBU of the wires, the floor needs only {needed}", case.part, case.own);

        let (floor, _) = snap.density_block[&layer];
        let density = density_percent(&snap, &fill.shapes, &layer, &die);
        assert!(density >= floor, "{}: {layer} at {density:.2}% is under its {floor}% floor", case.part);

        let in_band = fill
            .shapes
            .iter()
            .filter(|(l, _)| *l == layer)
            .filter(|(_, r)| {
                let distance = nearest(r, &wires);
                distance >= case.adjacent as f64 && distance < case.own as f64
            })
            .count();
        assert!(in_band > 0, "{}: no {layer} fill between {} and {} DBU of the wires", case.part, case.adjacent, case.own);
    }
}

#[test]
fn clock_keeps_fill_3um_away_on_its_layer_and_1_5um_above_and_below() {
    check_net_margins(&CLOCK);
}

#[test]
fn clock_lets_fill_between_1_5um_and_3um_above_and_below() {
    check_band_above_and_below(&CLOCK);
}

#[test]
fn dont_touch_and_shielded_keep_fill_2um_away_on_their_layer_and_1um_above_and_below() {
    check_net_margins(&PROTECTED);
}

#[test]
fn dont_touch_and_shielded_let_fill_between_1um_and_2um_above_and_below() {
    check_band_above_and_below(&PROTECTED);
}

#[test]
fn block_keeps_the_net_margins_on_every_layer() {
    let plan = cached_plan("block.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let fill = parse_fill_def(&plan.fill_text);
    let mut problems = net_margin_violations(&after, &fill.shapes, "clk", 3 * UM, 3 * UM / 2);
    problems.extend(net_margin_violations(&after, &fill.shapes, "dt_net", 2 * UM, UM));
    problems.extend(net_margin_violations(&after, &fill.shapes, "sh_net", 2 * UM, UM));
    assert_no_problems("block fill inside a net margin", &problems);
}

// net failed by verify

const FAILED: NetMargins = NetMargins { part: "keepout_failed.part", nets: &["failed_net"], layer: "Metal3", own: 5 * UM, adjacent: 5 * UM / 2 };

fn failed_twice() -> Arc<Plan> {
    static PLAN: OnceLock<Arc<Plan>> = OnceLock::new();
    PLAN.get_or_init(|| {
        let record = "net_budget failed_net 0.5";
        Arc::new(plan_with_rounds("keepout_failed_twice", &snapshot_text(FAILED.part), &[&[record], &[record]]))
    })
    .clone()
}

#[test]
fn net_failed_twice_keeps_fill_5um_away_on_its_layer_and_2_5um_above_and_below() {
    check_plan_margins(&failed_twice(), &FAILED);
}

#[test]
fn net_failed_twice_lets_fill_between_2_5um_and_5um_above_and_below() {
    check_plan_band(&failed_twice(), &FAILED);
}

// A single round of 0.5 leaves the product above 0.25, so only the
// fill-to-metal space applies and the Metal3 floor pulls fill inside 5 um.
#[test]
fn net_failed_once_takes_fill_within_5um_on_its_layer() {
    let plan = plan_with_rounds("keepout_failed_once", &snapshot_text(FAILED.part), &[&["net_budget failed_net 0.5"]]);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let die = snap.die();
    let wires: Vec<Rect> = routed_metal(&snap, "failed_net").into_iter().filter(|(l, _)| l == FAILED.layer).map(|(_, r)| r).collect();

    let needed = floor_area(&snap, FAILED.layer);
    let beyond = area_beyond(&die, &wires, FAILED.own) as f64;
    assert!(beyond < needed, "Metal3 has {beyond} DBU2 beyond 5 um of failed_net, the floor needs only {needed}");

    let (floor, _) = snap.density_block[FAILED.layer];
    let density = density_percent(&snap, &fill, FAILED.layer, &die);
    assert!(density >= floor, "Metal3 at {density:.2}% is under its {floor}% floor");

    let near = fill.iter().filter(|(l, r)| l == FAILED.layer && nearest(r, &wires) < FAILED.own as f64).count();
    assert!(near > 0, "no Metal3 fill within 5 um of failed_net");
}

// macro

struct Macro {
    snap: Snapshot,
    fill: Vec<(String, Rect)>,
    footprint: Rect,
}

fn macro_case() -> Macro {
    let plan = cached_plan("keepout_macro.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let footprint = snap.inst_box(&snap.insts["u_sram"]);
    Macro { snap, fill, footprint }
}

fn corridor_below(footprint: &Rect, width: i64) -> Rect {
    Rect::new(footprint.x1, footprint.y1 - width, footprint.x2, footprint.y1)
}

#[test]
fn macro_case_has_its_pins_on_the_bottom_edge_only() {
    let case = macro_case();
    let sram = &case.snap.insts["u_sram"];
    for pin in &case.snap.pins[&sram.master] {
        let placed = case.snap.place(sram, &pin.rect);
        assert_eq!(placed.y1, case.footprint.y1, "pin {} of u_sram is not on the bottom edge", pin.pin);
        assert_eq!(pin.layer, "Metal2", "pin {} of u_sram is not on Metal2", pin.pin);
    }
}

#[test]
fn macro_keeps_fill_off_its_footprint_on_every_obstructed_layer() {
    let case = macro_case();
    let master = &case.snap.insts["u_sram"].master;
    let mut obstructed: Vec<String> = case.snap.obs[master].iter().map(|(l, _)| l.clone()).collect();
    obstructed.sort();
    obstructed.dedup();
    assert!(obstructed.len() == 4, "expected the SRAM to obstruct Metal1 to Metal4, found {obstructed:?}");

    let over: Vec<String> = case
        .fill
        .iter()
        .filter(|(l, r)| obstructed.contains(l) && r.overlap(&case.footprint).is_some())
        .map(|(l, r)| format!("{l} fill {r:?} over the SRAM"))
        .collect();
    assert_no_problems("fill over the macro footprint", &over);
}

#[test]
fn macro_footprint_takes_fill_on_a_layer_that_it_does_not_obstruct() {
    // less than the Metal5 floor lies outside the footprint
    let case = macro_case();
    let outside = case.snap.die().area() - case.footprint.area();
    assert!((outside as f64) < floor_area(&case.snap, "Metal5"), "the case no longer forces Metal5 fill over the SRAM");
    let over = case.fill.iter().filter(|(l, r)| l == "Metal5" && r.overlap(&case.footprint).is_some()).count();
    assert!(over > 0, "no Metal5 fill over the SRAM");
}

// The pins are on Metal2, which every reading of the table keeps the corridor on.
#[test]
fn macro_keeps_fill_out_of_the_5um_corridor_along_its_pin_edge() {
    let case = macro_case();
    let corridor = corridor_below(&case.footprint, 5 * UM);
    let inside: Vec<String> = case
        .fill
        .iter()
        .filter(|(l, r)| l == "Metal2" && r.overlap(&corridor).is_some())
        .map(|(l, r)| format!("{l} fill {r:?} inside the corridor {corridor:?}"))
        .collect();
    assert_no_problems("fill in the pin corridor", &inside);
}

#[test]
fn macro_lets_fill_between_5um_and_10um_from_its_pin_edge() {
    let case = macro_case();
    let die = case.snap.die();
    let needed = floor_area(&case.snap, "Metal2");
    let beyond = die.area() - union_area(&[case.footprint, corridor_below(&case.footprint, 10 * UM)]);
    assert!((beyond as f64) < needed, "the case no longer forces Metal2 fill into the band 5 um to 10 um from the pins");

    let (floor, _) = case.snap.density_block["Metal2"];
    let density = density_percent(&case.snap, &case.fill, "Metal2", &die);
    assert!(density >= floor, "Metal2 at {density:.2}% is under its {floor}% floor");

    let band = Rect::new(case.footprint.x1, case.footprint.y1 - 10 * UM, case.footprint.x2, case.footprint.y1 - 5 * UM);
    let in_band = case.fill.iter().filter(|(l, r)| l == "Metal2" && r.overlap(&band).is_some()).count();
    assert!(in_band > 0, "no Metal2 fill between 5 um and 10 um from the pin edge");
}

#[test]
fn macro_halo_takes_fill() {
    let plan = cached_plan("keepout_halo.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let die = snap.die();
    let footprint = snap.inst_box(&snap.insts["u_sram"]);
    let halo = Rect::new(footprint.x1 - 30 * UM, footprint.y1, footprint.x2, footprint.y2);
    assert!(halo.contains(&die), "the halo no longer covers the whole die");
    assert!(floor_area(&snap, "Metal2") > 0.0, "the case no longer needs Metal2 fill");

    let (floor, _) = snap.density_block["Metal2"];
    let density = density_percent(&snap, &fill, "Metal2", &die);
    assert!(density >= floor, "Metal2 at {density:.2}% is under its {floor}% floor");
    let in_halo = fill.iter().filter(|(l, r)| l == "Metal2" && r.overlap(&footprint).is_none()).count();
    assert!(in_halo > 0, "no Metal2 fill in the halo of u_sram");
}

// checker

fn fill(shapes: &[(&str, Rect)]) -> Vec<(String, Rect)> {
    shapes.iter().map(|(l, r)| (l.to_string(), *r)).collect()
}

#[test]
fn checker_flags_fill_inside_each_net_margin() {
    let snap = Snapshot::parse(&snapshot_text("keepout_clock.part"));
    // clock wire at y 11.9 um to 12.1 um
    let cases = [
        ("Metal3", Rect::new(10000, 14500, 15000, 15500), true),
        ("Metal3", Rect::new(10000, 15100, 15000, 16100), false),
        ("Metal4", Rect::new(10000, 13500, 15000, 14500), true),
        ("Metal4", Rect::new(10000, 13600, 15000, 14600), false),
        ("Metal2", Rect::new(10000, 9500, 15000, 10450), true),
        ("Metal5", Rect::new(10000, 12500, 15000, 13500), false),
    ];
    for (layer, rect, flagged) in cases {
        let problems = net_margin_violations(&snap, &fill(&[(layer, rect)]), "clk", 3 * UM, 3 * UM / 2);
        assert_eq!(!problems.is_empty(), flagged, "{layer} {rect:?}: {problems:?}");
    }
}

#[test]
fn checker_counts_the_free_area_beyond_a_margin() {
    let die = Rect::new(0, 0, 10000, 10000);
    let wire = Rect::new(0, 4900, 10000, 5100);
    assert_eq!(area_beyond(&die, &[wire], 1000), 10000 * 7800);
    assert_eq!(area_beyond(&die, &[wire], 6000), 0);
}
