mod common;

use std::collections::HashMap;
use std::sync::{Arc, OnceLock};

use common::*;

const UM: i64 = 1000;
const OWN: i64 = 5 * UM;
const BESIDE: i64 = 5 * UM / 2;
const LAYER: &str = "Metal3";
const NO_LIMIT: f64 = 1000000.0;

const ENDS: &str = "keepout_over_limit.part";
const ENDS_NET: &str = "over_net";
const ENDS_ONCE: &str = "net_budget over_net 0.5";

const ROWS: &str = "keepout_rows.part";
const ROWS_NET: &str = "rows_net";
const ROWS_HALF: &str = "net_budget rows_net 0.5";
const ROWS_QUARTER: &str = "net_budget rows_net 0.25";

// snapshot variants

/// The case with the slew and capacitance slack of the net's record replaced.
fn with_slacks(part: &str, net: &str, slew: f64, cap: f64) -> String {
    let prefix = format!("net_timing {net} ");
    let mut found = 0;
    let lines: Vec<String> = snapshot_text(part)
        .lines()
        .map(|line| match line.strip_prefix(&prefix) {
            Some(rest) => {
                found += 1;
                let mut fields: Vec<String> = rest.split(' ').map(str::to_string).collect();
                fields[2] = format!("{slew:.4}");
                fields[3] = format!("{cap:.4}");
                format!("{prefix}{}", fields.join(" "))
            }
            None => line.to_string(),
        })
        .collect();
    assert_eq!(found, 1, "{part} should hold one net_timing record of {net}");
    lines.join("\n") + "\n"
}

// margins

fn wires_on(snap: &Snapshot, net: &str, layer: &str) -> Vec<Rect> {
    routed_metal(snap, net).into_iter().filter(|(l, _)| l == layer).map(|(_, r)| r).collect()
}

/// Margin that a shape of the net on `metal` keeps on `layer`, if any.
fn margin(snap: &Snapshot, metal: &str, layer: &str) -> Option<i64> {
    if metal == layer {
        Some(OWN)
    } else if snap.neighbour_layers(metal).iter().any(|l| l == layer) {
        Some(BESIDE)
    } else {
        None
    }
}

/// Least distance from the fill of each layer to the net, with the margin
/// that the nearest shape of the net sets there.
fn nearest_fill(snap: &Snapshot, fill: &[(String, Rect)], net: &str) -> HashMap<String, (f64, i64)> {
    let mut nearest: HashMap<String, (f64, i64)> = HashMap::new();
    for (metal, shape) in routed_metal(snap, net) {
        for (layer, rect) in fill {
            let Some(margin) = margin(snap, &metal, layer) else { continue };
            let distance = rect.distance(&shape);
            let entry = nearest.entry(layer.clone()).or_insert((f64::INFINITY, margin));
            if distance < entry.0 {
                *entry = (distance, margin);
            }
        }
    }
    nearest
}

/// Fill inside a margin, or a layer of the three without fill, on which the
/// margin would go untested.
fn keepout_problems(plan: &Plan, net: &str) -> Vec<String> {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let mut problems = net_margin_violations(&snap, &fill, net, OWN, BESIDE);
    for layer in snap.neighbour_layers(LAYER) {
        if !fill.iter().any(|(l, _)| *l == layer) {
            problems.push(format!("no {layer} fill, so the margin there is not tested"));
        }
    }
    problems
}

fn fill_within(plan: &Plan, net: &str, layer: &str, distance: i64) -> Vec<Rect> {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let wires = wires_on(&snap, net, layer);
    parse_fill_def(&plan.fill_text)
        .shapes
        .into_iter()
        .filter(|(l, _)| l == layer)
        .map(|(_, r)| r)
        .filter(|r| wires.iter().any(|w| r.distance(w) < distance as f64))
        .collect()
}

// free area

fn point_distance(rect: &Rect, x: i64, y: i64) -> f64 {
    let dx = (rect.x1 - x).max(x - rect.x2).max(0);
    let dy = (rect.y1 - y).max(y - rect.y2).max(0);
    ((dx * dx + dy * dy) as f64).sqrt()
}

/// Area of the die at the margin or farther from every shape, counted at the
/// middle of each 100 DBU square, so round corners are seen as such.
fn area_beyond(die: &Rect, shapes: &[Rect], margin: i64) -> f64 {
    let step = 100;
    let mut count = 0u64;
    for y in (die.y1 + step / 2..die.y2).step_by(step as usize) {
        for x in (die.x1 + step / 2..die.x2).step_by(step as usize) {
            if shapes.iter().all(|s| point_distance(s, x, y) >= margin as f64) {
                count += 1;
            }
        }
    }
    count as f64 * (step * step) as f64
}

/// Fill area that the deck's whole-block floor asks for beyond the drawn metal.
fn floor_need(snap: &Snapshot, layer: &str) -> f64 {
    let (floor, _) = snap.density_block[layer];
    floor / 100.0 * snap.die().area() as f64 - metal_area(snap, &[], layer, &snap.die())
}

/// The rows of a layer, bottom to top, beyond the margins of the net and
/// outside the blockages. Every wire and blockage must span the die.
fn free_rows(snap: &Snapshot, net: &str, layer: &str) -> Vec<(i64, i64)> {
    let die = snap.die();
    let spans = |r: &Rect| r.x1 <= die.x1 && r.x2 >= die.x2;
    let mut taken = Vec::new();
    for (metal, rect) in routed_metal(snap, net) {
        assert!(spans(&rect), "{net} {metal} {rect:?} does not span the die");
        if let Some(margin) = margin(snap, &metal, layer) {
            taken.push((rect.y1 - margin, rect.y2 + margin));
        }
    }
    for (blocked, rect) in snap.blockages.iter().filter(|(l, _)| l == layer || l == "*") {
        assert!(spans(rect), "blockage {blocked} {rect:?} does not span the die");
        taken.push((rect.y1, rect.y2));
    }
    taken.sort();

    let mut rows = Vec::new();
    let mut low = die.y1;
    for (bottom, top) in taken {
        if bottom > low {
            rows.push((low, bottom));
        }
        low = low.max(top);
    }
    if low < die.y2 {
        rows.push((low, die.y2));
    }
    rows
}

// rows case

// Each row is exactly as high as the smallest fill shape, so fill in it
// touches both margins, and the rows hold less than the floor needs.
fn rows_premise(snap: &Snapshot) -> Vec<String> {
    let mut problems = Vec::new();
    for (layer, count) in [("Metal3", 1), ("Metal2", 2), ("Metal4", 2)] {
        let rows = free_rows(snap, ROWS_NET, layer);
        let (minimum, ..) = snap.fill_rules[layer];
        if rows.len() != count || rows.iter().any(|(low, high)| high - low != minimum) {
            problems.push(format!("{layer} should have {count} rows of {minimum} DBU beyond the margins, it has {rows:?}"));
        }
        let free: i64 = rows.iter().map(|(low, high)| (high - low) * snap.die().width()).sum();
        let need = floor_need(snap, layer);
        if free as f64 >= need {
            problems.push(format!("{layer} rows hold {free} DBU2, the floor needs only {need}"));
        }
    }
    problems
}

fn rows_plan(name: &str, rounds: &[&[&str]]) -> Plan {
    let text = snapshot_text(ROWS);
    assert_no_problems("rows case", &rows_premise(&Snapshot::parse(&text)));
    plan_with_rounds(name, &text, rounds)
}

fn quarter_plan() -> Arc<Plan> {
    static PLAN: OnceLock<Arc<Plan>> = OnceLock::new();
    PLAN.get_or_init(|| Arc::new(rows_plan("failed_rows_quarter", &[&[ROWS_QUARTER]]))).clone()
}

#[test]
fn rows_case_leaves_one_fill_height_between_the_margins() {
    let snap = Snapshot::parse(&snapshot_text(ROWS));
    assert_no_problems("rows case", &rows_premise(&snap));
}

#[test]
fn factor_of_0_25_in_one_record_gives_the_keepout() {
    assert_no_problems("net_budget 0.25", &keepout_problems(&quarter_plan(), ROWS_NET));
}

// Every record scales the budgets by its factor, so two in one file
// multiply. The least-factor rule of Operation is for verify, which writes
// each net once in a round.
#[test]
fn two_records_of_0_5_in_one_file_give_the_keepout() {
    let plan = rows_plan("failed_rows_half_twice", &[&[ROWS_HALF, ROWS_HALF]]);
    assert_no_problems("net_budget 0.5 twice in one file", &keepout_problems(&plan, ROWS_NET));
}

#[test]
fn records_of_0_5_in_two_files_give_the_keepout() {
    let plan = rows_plan("failed_rows_half_two_files", &[&[ROWS_HALF], &[ROWS_HALF]]);
    assert_no_problems("net_budget 0.5 in two files", &keepout_problems(&plan, ROWS_NET));
}

#[test]
fn one_record_of_0_5_leaves_fill_within_5um() {
    let plan = rows_plan("failed_rows_half", &[&[ROWS_HALF]]);
    let near = fill_within(&plan, ROWS_NET, LAYER, OWN);
    assert!(!near.is_empty(), "with net_budget 0.5 once no Metal3 fill lies within 5 um of {ROWS_NET}");
}

/// Fill inside a margin, or a layer whose fill does not reach the edge of its margin.
fn edge_problems(snap: &Snapshot, fill: &[(String, Rect)], net: &str) -> Vec<String> {
    let mut problems = net_margin_violations(snap, fill, net, OWN, BESIDE);
    let nearest = nearest_fill(snap, fill, net);
    for layer in snap.neighbour_layers(LAYER) {
        match nearest.get(&layer) {
            None => problems.push(format!("no {layer} fill")),
            Some(&(distance, margin)) if distance != margin as f64 => {
                problems.push(format!("the {layer} fill nearest {net} lies {distance:.0} DBU from it, the margin is {margin}"))
            }
            Some(_) => {}
        }
    }
    problems
}

#[test]
fn fill_touches_the_keepout_edge_on_metal3_and_above_and_below() {
    let plan = quarter_plan();
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    assert_no_problems("fill on the keep-out edge", &edge_problems(&snap, &fill, ROWS_NET));
}

// over-limit case

/// True when a fill shape of the layer lies in line with the end of a
/// horizontal wire, exactly the distance away.
fn faces_an_end(fill: &[(String, Rect)], wires: &[Rect], layer: &str, distance: i64) -> bool {
    fill.iter().filter(|(l, _)| l == layer).any(|(_, r)| {
        wires.iter().any(|w| {
            let (dx, dy) = r.gaps(w);
            dx == distance && dy == 0 && r.y1 < w.y2 && w.y1 < r.y2
        })
    })
}

fn over_limit_plan(name: &str, slew: f64, cap: f64) -> Plan {
    plan_with_rounds(name, &with_slacks(ENDS, ENDS_NET, slew, cap), &[&[ENDS_ONCE]])
}

fn over_slew_plan() -> Arc<Plan> {
    static PLAN: OnceLock<Arc<Plan>> = OnceLock::new();
    PLAN.get_or_init(|| Arc::new(over_limit_plan("failed_over_slew", -2.0, NO_LIMIT))).clone()
}

// Beyond 5 um of the net the die holds less than the Metal3 floor needs, so
// a plan that meets the floor must come closer.
fn within_limit_takes_fill_near(name: &str, slew: f64, cap: f64) {
    let text = with_slacks(ENDS, ENDS_NET, slew, cap);
    let snap = Snapshot::parse(&text);
    let die = snap.die();
    let beyond = area_beyond(&die, &wires_on(&snap, ENDS_NET, LAYER), OWN);
    let need = floor_need(&snap, LAYER);
    assert!(beyond < need, "Metal3 has {beyond} DBU2 beyond 5 um of {ENDS_NET}, the floor needs only {need}");

    let plan = plan_with_rounds(name, &text, &[&[ENDS_ONCE]]);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let (floor, _) = snap.density_block[LAYER];
    let density = density_percent(&snap, &fill, LAYER, &die);
    assert!(density >= floor, "{name}: Metal3 at {density:.2}% is under its {floor}% floor");
    assert!(!fill_within(&plan, ENDS_NET, LAYER, OWN).is_empty(), "{name}: no Metal3 fill within 5 um of {ENDS_NET}");
}

#[test]
fn over_slew_limit_net_failed_once_keeps_fill_5um_away_and_2_5um_above_and_below() {
    assert_no_problems("failed_over_slew: fill inside the margins", &keepout_problems(&over_slew_plan(), ENDS_NET));
}

#[test]
fn over_capacitance_limit_net_failed_once_keeps_fill_5um_away_and_2_5um_above_and_below() {
    let plan = over_limit_plan("failed_over_cap", NO_LIMIT, -0.2);
    assert_no_problems("failed_over_cap: fill inside the margins", &keepout_problems(&plan, ENDS_NET));
}

// The net has no room, so the budget refuses every shape beside its wires
// and the margins show only beyond the ends. There the Metal2 and Metal4
// fill in line with an end must reach the 2.5 um edge, since the floor is far
// out of reach. Metal3 fill in line with an end is charged, and off that line
// a square and a round margin differ, so the Metal3 edge is not checked.
#[test]
fn over_limit_net_keeps_2_5um_exactly_above_and_below_its_ends() {
    let plan = over_slew_plan();
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let wires = wires_on(&snap, ENDS_NET, LAYER);
    let mut problems = net_margin_violations(&snap, &fill, ENDS_NET, OWN, BESIDE);
    for layer in ["Metal2", "Metal4"] {
        if !faces_an_end(&fill, &wires, layer, BESIDE) {
            problems.push(format!("no {layer} fill faces an end of {ENDS_NET} at exactly 2.5 um"));
        }
    }
    assert_no_problems("fill at the ends of the over-limit net", &problems);
}

#[test]
fn net_within_its_slew_limit_failed_once_takes_fill_within_5um() {
    within_limit_takes_fill_near("failed_within_slew", 100.0, NO_LIMIT);
}

#[test]
fn net_within_its_capacitance_limit_failed_once_takes_fill_within_5um() {
    within_limit_takes_fill_near("failed_within_cap", NO_LIMIT, 50.0);
}

// Without feedback the net has no room, and only fill beyond its ends, which
// the budget does not charge, can come within 5 um. This shows that the
// over-limit tests see the keep-out and not the budget.
#[test]
fn over_limit_net_without_feedback_takes_fill_within_5um_of_its_ends() {
    let plan = plan_text("failed_over_slew_round_1", &with_slacks(ENDS, ENDS_NET, -2.0, NO_LIMIT));
    let near = fill_within(&plan, ENDS_NET, LAYER, OWN);
    assert!(!near.is_empty(), "no Metal3 fill within 5 um of {ENDS_NET} in the plan without feedback");
}

// checker

#[test]
fn checker_measures_margins_and_free_area_on_hand_made_input() {
    let snap = Snapshot::parse(&snapshot_text(ROWS));
    let cases = [
        ("Metal3", Rect::new(10000, 7200, 15000, 8200), false),
        ("Metal3", Rect::new(10000, 7195, 15000, 8195), true),
        ("Metal2", Rect::new(10000, 15900, 15000, 16900), false),
        ("Metal2", Rect::new(10000, 15895, 15000, 16895), true),
        ("Metal4", Rect::new(10000, 22105, 15000, 23105), true),
        ("Metal1", Rect::new(10000, 2300, 15000, 3300), false),
    ];
    for (layer, rect, flagged) in cases {
        let fill = vec![(layer.to_string(), rect)];
        let problems = net_margin_violations(&snap, &fill, ROWS_NET, OWN, BESIDE);
        assert_eq!(!problems.is_empty(), flagged, "{layer} {rect:?}: {problems:?}");
    }

    let fill = vec![("Metal3".to_string(), Rect::new(10000, 7195, 15000, 8195))];
    let nearest = nearest_fill(&snap, &fill, ROWS_NET);
    assert_eq!(nearest.get("Metal3"), Some(&(4995.0, OWN)));
    assert!(nearest.get("Metal2").is_none(), "Metal2 measured without Metal2 fill");

    let rows = |metal3: (i64, i64), metal4: (i64, i64)| {
        vec![
            ("Metal3".to_string(), Rect::new(10000, metal3.0, 15000, metal3.1)),
            ("Metal2".to_string(), Rect::new(10000, 15900, 15000, 16900)),
            ("Metal4".to_string(), Rect::new(10000, metal4.0, 15000, metal4.1)),
        ]
    };
    assert_no_problems("fill on every edge", &edge_problems(&snap, &rows((7200, 8200), (22100, 23100)), ROWS_NET));
    let short = edge_problems(&snap, &rows((7200, 8200), (22105, 23095)), ROWS_NET);
    assert_eq!(short.len(), 1, "Metal4 fill 5 DBU short of both edges: {short:?}");
    let inside = edge_problems(&snap, &rows((7195, 8195), (22100, 23100)), ROWS_NET);
    assert_eq!(inside.len(), 2, "Metal3 fill 5 DBU inside the margin, crossing it and off its edge: {inside:?}");

    let wire = [Rect::new(6000, 5900, 34000, 6100)];
    let end = |x2: i64, y1: i64, y2: i64| vec![("Metal2".to_string(), Rect::new(210, y1, x2, y2))];
    assert!(faces_an_end(&end(3500, 5630, 8180), &wire, "Metal2", BESIDE));
    assert!(!faces_an_end(&end(3495, 5630, 8180), &wire, "Metal2", BESIDE));
    assert!(!faces_an_end(&end(3500, 210, 5210), &wire, "Metal2", BESIDE));
    assert!(!faces_an_end(&end(3500, 5630, 8180), &wire, "Metal4", BESIDE));

    assert_eq!(free_rows(&snap, ROWS_NET, "Metal3"), vec![(7200, 8200)]);
    assert_eq!(free_rows(&snap, ROWS_NET, "Metal4"), vec![(15900, 16900), (22100, 23100)]);
    let moved = snapshot_text(ROWS).replace("wire rows_net Metal3 0 13200 40000 13400", "wire rows_net Metal3 0 13205 40000 13405");
    let problems = rows_premise(&Snapshot::parse(&moved));
    assert!(problems.len() == 3, "a wire moved up by 5 DBU should change a row on each layer: {problems:?}");

    let die = Rect::new(0, 0, 10000, 10000);
    assert_eq!(area_beyond(&die, &[Rect::new(0, 4900, 10000, 5100)], 1000), 10000.0 * 7800.0);
    let round = die.area() as f64 - (2000.0 * 2200.0 + 2.0 * 1000.0 * 200.0 + std::f64::consts::PI * 1000.0 * 1000.0);
    let sampled = area_beyond(&die, &[Rect::new(4000, 4900, 6000, 5100)], 1000);
    assert!((sampled - round).abs() < 0.002 * round, "short wire: sampled {sampled}, exact {round}");
}
