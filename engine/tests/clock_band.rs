mod common;

use std::sync::{Arc, OnceLock};

use serde_json::Value;

use common::*;

const UM: i64 = 1000;
const CLOCK_OWN: i64 = 3 * UM;
const CLOCK_ADJACENT: i64 = 3 * UM / 2;
const BAND_OWN: i64 = 2 * UM;
const BAND_ADJACENT: i64 = UM;
const FAILED_OWN: i64 = 5 * UM;
const FAILED_ADJACENT: i64 = 5 * UM / 2;
const PIN_MARGIN: i64 = 2 * UM;
const CHARGE_REACH: i64 = 10 * UM;

// report.json gives three decimals and report.txt two. The text figure may be
// rounded from the three-decimal one (26.0054 shows as 26.00), so it can be
// off by 0.0055 against the exact density.
const JSON_TOLERANCE: f64 = 0.001;
const TEXT_TOLERANCE: f64 = 0.0056;

// Metal3 may end this far above its planned floor. Taking the whole band of
// the open case would put it more than three times as far above.
const FLOOR_TOLERANCE: f64 = 1.0;

const TABLE_TITLE: &str = "density by layer (percent)";
const TABLE_COLUMNS: [&str; 8] = ["layer", "before", "edits", "after", "min", "max", "shapes", "band"];

// snapshot geometry

fn routed_shapes(snap: &Snapshot, nets: &[&str]) -> Vec<(String, Rect)> {
    snap.shapes()
        .into_iter()
        .filter(|s| nets.contains(&s.owner.as_str()) && (s.kind == "wire" || s.kind == "via"))
        .filter(|s| snap.layer_type.get(&s.layer).map_or(false, |t| t == "routing"))
        .map(|s| (s.layer, s.rect))
        .collect()
}

fn clock_nets(snap: &Snapshot) -> Vec<&str> {
    snap.nets.iter().filter(|(_, (usage, _))| usage == "clock").map(|(name, _)| name.as_str()).collect()
}

fn wires_on(snap: &Snapshot, nets: &[&str], layer: &str) -> Vec<Rect> {
    routed_shapes(snap, nets).into_iter().filter(|(l, _)| l == layer).map(|(_, r)| r).collect()
}

/// Distance from a shape to the nearest of the given shapes on its own layer,
/// and to the nearest on the layers directly above and below.
fn nearest(snap: &Snapshot, layer: &str, rect: &Rect, shapes: &[(String, Rect)]) -> (f64, f64) {
    let around = snap.neighbour_layers(layer);
    let mut own = f64::INFINITY;
    let mut adjacent = f64::INFINITY;
    for (other_layer, shape) in shapes {
        if other_layer == layer {
            own = own.min(rect.distance(shape));
        } else if around.contains(other_layer) {
            adjacent = adjacent.min(rect.distance(shape));
        }
    }
    (own, adjacent)
}

fn inside_margin(snap: &Snapshot, fill: &[(String, Rect)], shapes: &[(String, Rect)], own: i64, adjacent: i64) -> Vec<String> {
    fill.iter()
        .filter_map(|(layer, rect)| {
            let (near_own, near_adjacent) = nearest(snap, layer, rect, shapes);
            (near_own < own as f64 || near_adjacent < adjacent as f64).then(|| {
                format!("{layer} fill {rect:?} is {near_own:.0} DBU from the net on its layer and {near_adjacent:.0} DBU above or below")
            })
        })
        .collect()
}

/// Fill inside the full clock margins, which only the open band allows.
fn band_fill(snap: &Snapshot, fill: &[(String, Rect)]) -> Vec<(String, Rect)> {
    let clocks = routed_shapes(snap, &clock_nets(snap));
    fill.iter()
        .filter(|(layer, rect)| {
            let (own, adjacent) = nearest(snap, layer, rect, &clocks);
            own < CLOCK_OWN as f64 || adjacent < CLOCK_ADJACENT as f64
        })
        .cloned()
        .collect()
}

fn percent_of_die(snap: &Snapshot, fill: &[(String, Rect)], layer: &str) -> f64 {
    let area: i128 = fill.iter().filter(|(l, _)| l == layer).map(|(_, r)| r.area()).sum();
    100.0 * area as f64 / snap.die().area() as f64
}

/// Rows of the die farther than the margin from every wire, for wires that
/// cross the whole die.
fn free_rows(die: &Rect, wires: &[Rect], margin: i64) -> Vec<(i64, i64)> {
    let mut blocked: Vec<(i64, i64)> = wires
        .iter()
        .map(|w| {
            assert!(w.x1 <= die.x1 && w.x2 >= die.x2, "wire {w:?} does not cross the die");
            (w.y1 - margin, w.y2 + margin)
        })
        .collect();
    blocked.sort();
    let mut rows = Vec::new();
    let mut y = die.y1;
    for (low, high) in blocked {
        if low > y {
            rows.push((y, low.min(die.y2)));
        }
        y = y.max(high);
    }
    rows.push((y, die.y2));
    rows.retain(|(low, high)| high > low);
    rows
}

fn transposed(r: &Rect) -> Rect {
    Rect::new(r.y1, r.x1, r.y2, r.x2)
}

/// Columns of the die farther than the margin from every wire, for wires that
/// run the die's full height.
fn free_columns(die: &Rect, wires: &[Rect], margin: i64) -> Vec<(i64, i64)> {
    let wires: Vec<Rect> = wires.iter().map(transposed).collect();
    free_rows(&transposed(die), &wires, margin)
}

fn common_spans(first: &[(i64, i64)], second: &[(i64, i64)]) -> Vec<(i64, i64)> {
    let mut spans = Vec::new();
    for &(a, b) in first {
        for &(c, d) in second {
            let (low, high) = (a.max(c), b.min(d));
            if high > low {
                spans.push((low, high));
            }
        }
    }
    spans
}

/// The fewest equal fill sides that cover a span with the fill space between
/// them, or none when the span is too short for one shape.
fn tile_span(low: i64, high: i64, min_side: i64, max_side: i64, space: i64) -> Vec<(i64, i64)> {
    let length = high - low;
    if length < min_side {
        return vec![];
    }
    let count = (length + space + max_side + space - 1) / (max_side + space);
    let side = (length - (count - 1) * space) / count;
    assert!(side >= min_side && side <= max_side, "side {side} for a span of {length}");
    (0..count).map(|i| (low + i * (side + space), low + i * (side + space) + side)).collect()
}

/// C_COUPLE and S_REF of a layer's rc record.
fn coupling(text: &str, layer: &str) -> (f64, f64) {
    let line = text
        .lines()
        .find(|l| l.split(' ').take(2).eq(["rc", layer]))
        .unwrap_or_else(|| panic!("no rc record for {layer}"));
    let words: Vec<f64> = line.split(' ').skip(2).map(|w| w.parse().unwrap_or_else(|_| panic!("bad rc record: {line}"))).collect();
    (words[3], words[4])
}

/// Pairs of fill shapes on one layer that touch or lie closer than the
/// fill-to-fill space.
fn crowded_fill(snap: &Snapshot, fill: &[(String, Rect)]) -> Vec<String> {
    let mut problems = Vec::new();
    for (index, (layer, rect)) in fill.iter().enumerate() {
        let (_, _, _, space) = fill_rule(snap, layer);
        for (other_layer, other) in &fill[index + 1..] {
            if other_layer == layer && (rect.touches(other) || rect.distance(other) < space as f64) {
                problems.push(format!("{layer} fill {rect:?} within {space} DBU of fill {other:?}"));
            }
        }
    }
    problems
}

fn fill_rule(snap: &Snapshot, layer: &str) -> (i64, i64, i64, i64) {
    snap.fill_rules[layer]
}

/// Upper bound on the fill that rows can take: every row high enough for a
/// fill shape, filled solid.
fn row_area(die: &Rect, rows: &[(i64, i64)], min_side: i64) -> f64 {
    rows.iter().filter(|(low, high)| high - low >= min_side).map(|(low, high)| ((high - low) * die.width()) as f64).sum()
}

/// Lower bound on the band's room on Metal3: whole shapes of the largest
/// side in one line along every band row that has no room for fill outside
/// the full margin.
fn whole_band_area(snap: &Snapshot, wires: &[Rect]) -> f64 {
    let die = snap.die();
    let (min_side, max_side, _, fill_space) = fill_rule(snap, "Metal3");
    let outside_rows: Vec<(i64, i64)> =
        free_rows(&die, wires, CLOCK_OWN).into_iter().filter(|(low, high)| high - low >= min_side).collect();
    let per_row = (die.width() + fill_space) / (max_side + fill_space);
    free_rows(&die, wires, BAND_OWN)
        .iter()
        .filter(|(low, high)| high - low >= min_side && high - low <= max_side)
        .filter(|(low, high)| !outside_rows.iter().any(|(a, b)| a < high && b > low))
        .map(|(low, high)| (per_row * max_side * (high - low)) as f64)
        .sum()
}

fn planned_floor(snap: &Snapshot, layer: &str) -> f64 {
    snap.density_block[layer].0 + 1.0
}

/// Height of the tallest piece of a row that lies within reach of the wire
/// and outside its clearance.
fn tallest_piece_near(rows: &[(i64, i64)], wire: &Rect, clearance: i64, reach: i64) -> i64 {
    let mut tallest = 0;
    for &(low, high) in rows {
        let below = (low.max(wire.y1 - reach), high.min(wire.y1 - clearance));
        let above = (low.max(wire.y2 + clearance), high.min(wire.y2 + reach));
        tallest = tallest.max(below.1 - below.0).max(above.1 - above.0);
    }
    tallest
}

// report

fn layer_entry<'a>(report: &'a Value, layer: &str) -> &'a Value {
    entries(&report["layers"])
        .into_iter()
        .find(|e| e["layer"].as_str() == Some(layer))
        .unwrap_or_else(|| panic!("report.json has no layers entry for {layer}"))
}

fn figure(entry: &Value, key: &str) -> f64 {
    entry[key].as_f64().unwrap_or_else(|| panic!("no number {key} in {entry}"))
}

fn check_band_report(plan: &Plan) -> Vec<String> {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let band = band_fill(&snap, &fill);
    let mut problems = Vec::new();
    for layer in snap.density_block.keys() {
        let reported = figure(layer_entry(&plan.report, layer), "clock_band");
        let placed = percent_of_die(&snap, &band, layer);
        if (reported - placed).abs() > JSON_TOLERANCE {
            problems.push(format!("{layer}: clock_band {reported} against {placed:.4}% of the die inside the full clock margins"));
        }
    }
    problems
}

fn band_shapes_between(snap: &Snapshot, fill: &[(String, Rect)]) -> usize {
    let clocks = routed_shapes(snap, &clock_nets(snap));
    fill.iter()
        .filter(|(layer, rect)| {
            let (own, adjacent) = nearest(snap, layer, rect, &clocks);
            let own_band = own >= BAND_OWN as f64 && own < CLOCK_OWN as f64;
            let adjacent_band = adjacent >= BAND_ADJACENT as f64 && adjacent < CLOCK_ADJACENT as f64;
            own_band || adjacent_band
        })
        .count()
}

// band closed

#[test]
fn closed_case_leaves_most_of_each_layer_beyond_the_clock_margins() {
    let snap = Snapshot::parse(&snapshot_text("clock_band_closed.part"));
    let die = snap.die();
    let clocks = routed_shapes(&snap, &["clk"]);
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4"] {
        let around = snap.neighbour_layers(layer);
        let kept: Vec<Rect> = clocks
            .iter()
            .filter(|(l, _)| around.contains(l))
            .filter_map(|(l, r)| r.bloat(if l == layer { CLOCK_OWN } else { CLOCK_ADJACENT }).overlap(&die))
            .collect();
        let free = (die.area() - union_area(&kept)) as f64;
        let needed = planned_floor(&snap, layer) / 100.0 * die.area() as f64;
        assert!(free > 2.0 * needed, "{layer}: {free} DBU2 beyond the clock margins against {needed} for the planned floor");
    }
}

#[test]
fn closed_band_keeps_fill_3um_from_the_clock_and_1_5um_above_and_below() {
    let plan = cached_plan("clock_band_closed.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let clocks = routed_shapes(&snap, &["clk"]);
    assert_no_problems("fill inside the clock margins", &inside_margin(&snap, &fill, &clocks, CLOCK_OWN, CLOCK_ADJACENT));
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4"] {
        assert!(fill.iter().any(|(l, _)| l == layer), "no {layer} fill, so its margin was never tested");
    }
}

#[test]
fn closed_band_reports_no_band_fill_on_any_layer() {
    let plan = cached_plan("clock_band_closed.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    for layer in snap.density_block.keys() {
        let band = figure(layer_entry(&plan.report, layer), "clock_band");
        assert_eq!(band, 0.0, "{layer} reports clock_band {band} with every floor met outside the clock margins");
    }
}

// band open

#[test]
fn open_case_needs_the_band_and_holds_far_more_than_the_shortfall() {
    let snap = Snapshot::parse(&snapshot_text("clock_band_open.part"));
    let die = snap.die();
    let (min_side, _, _, _) = fill_rule(&snap, "Metal3");
    let wires = wires_on(&snap, &["clk"], "Metal3");

    let existing = metal_area(&snap, &[], "Metal3", &die);
    let needed = planned_floor(&snap, "Metal3") / 100.0 * die.area() as f64 - existing;
    let outside_rows = free_rows(&die, &wires, CLOCK_OWN);
    let outside = row_area(&die, &outside_rows, min_side);
    assert!(outside < needed, "Metal3 has {outside} DBU2 outside the full clock margin, the planned floor needs only {needed}");

    let band = whole_band_area(&snap, &wires);
    let shortfall = needed - outside;
    assert!(band > 2.0 * shortfall, "the band holds {band} DBU2 of whole shapes, the floor is short of at least {shortfall}");
}

#[test]
fn open_band_lifts_metal3_to_its_planned_floor() {
    let plan = cached_plan("clock_band_open.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let floor = planned_floor(&snap, "Metal3");
    let density = density_percent(&snap, &fill, "Metal3", &snap.die());
    assert!(density >= floor - 1e-9, "Metal3 at {density:.3}% is under its planned floor of {floor}%");
}

#[test]
fn open_band_puts_fill_between_2um_and_3um_and_none_nearer() {
    let plan = cached_plan("clock_band_open.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let clocks = routed_shapes(&snap, &["clk"]);
    assert_no_problems("fill inside the open band's margins", &inside_margin(&snap, &fill, &clocks, BAND_OWN, BAND_ADJACENT));

    let metal3: Vec<(String, Rect)> = fill.iter().filter(|(l, _)| l == "Metal3").cloned().collect();
    let count = band_shapes_between(&snap, &metal3);
    assert!(count > 0, "no Metal3 fill between 2 um and 3 um of the clock");
}

#[test]
fn open_band_takes_only_what_the_floor_needs() {
    let plan = cached_plan("clock_band_open.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let die = snap.die();
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let floor = planned_floor(&snap, "Metal3");

    let density = density_percent(&snap, &fill, "Metal3", &die);
    let band = percent_of_die(&snap, &band_fill(&snap, &fill), "Metal3");
    assert!(band > 0.0, "no Metal3 fill in the band");
    assert!(
        density <= floor + FLOOR_TOLERANCE,
        "Metal3 ends at {density:.3}% with {band:.3}% from the band, more than {FLOOR_TOLERANCE} point over its planned floor of {floor}%"
    );

    // the whole band on top of the plan's other fill would overshoot by far
    let wires = wires_on(&snap, &["clk"], "Metal3");
    let whole_band = whole_band_area(&snap, &wires);
    let whole = density - band + 100.0 * whole_band / die.area() as f64;
    assert!(whole > floor + 3.0 * FLOOR_TOLERANCE, "the whole band would give only {whole:.3}%, so the case does not tell it from the shortfall");
}

#[test]
fn open_band_is_reported_as_clock_band() {
    let plan = cached_plan("clock_band_open.part");
    assert_no_problems("clock_band of the open case", &check_band_report(&plan));
    let band = figure(layer_entry(&plan.report, "Metal3"), "clock_band");
    assert!(band > 0.0, "Metal3 reports clock_band {band} with the band open");
}

// band open and still short

#[test]
fn short_case_stays_under_the_floor_with_the_band_open() {
    let snap = Snapshot::parse(&snapshot_text("clock_band_short.part"));
    let die = snap.die();
    let (min_side, _, _, _) = fill_rule(&snap, "Metal3");
    let wires = wires_on(&snap, &["clk"], "Metal3");

    let outside = row_area(&die, &free_rows(&die, &wires, CLOCK_OWN), min_side);
    assert_eq!(outside, 0.0, "Metal3 has room for fill outside the full clock margin");

    let existing = metal_area(&snap, &[], "Metal3", &die);
    let band = row_area(&die, &free_rows(&die, &wires, BAND_OWN), min_side);
    let (floor, _) = snap.density_block["Metal3"];
    let best = 100.0 * (existing + band) / die.area() as f64;
    assert!(best < floor, "Metal3 could reach {best:.2}% with the band open, not under its {floor}% floor");
}

#[test]
fn short_layer_keeps_its_reason_and_uses_the_band() {
    let plan = cached_plan("clock_band_short.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let entry = layer_entry(&plan.report, "Metal3");

    let reason = entry["reason"].as_str().unwrap_or("");
    assert!(reason.contains("fillable area exhausted"), "Metal3 is short of its floor with the reason {:?}", entry["reason"]);

    let clocks = routed_shapes(&snap, &["clk"]);
    assert_no_problems("fill inside the open band's margins", &inside_margin(&snap, &fill, &clocks, BAND_OWN, BAND_ADJACENT));
    let metal3: Vec<(String, Rect)> = fill.iter().filter(|(l, _)| l == "Metal3").cloned().collect();
    assert!(band_shapes_between(&snap, &metal3) > 0, "no Metal3 fill in the band of a layer short of its floor");
    assert!(figure(entry, "clock_band") > 0.0, "Metal3 reports no clock_band");
    assert_no_problems("clock_band of the short case", &check_band_report(&plan));
}

// protected and failed nets beside an open band

fn failed_twice() -> Arc<Plan> {
    static PLAN: OnceLock<Arc<Plan>> = OnceLock::new();
    PLAN.get_or_init(|| {
        let round: &[&str] = &["net_budget failed_net 0.5", "net_budget clk_failed 0.5"];
        Arc::new(plan_with_rounds("clock_band_failed_twice", &snapshot_text("clock_band_protected.part"), &[round, round]))
    })
    .clone()
}

fn check_band_opened(plan: &Plan) {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let metal3: Vec<(String, Rect)> = fill.iter().filter(|(l, _)| l == "Metal3").cloned().collect();
    assert!(band_shapes_between(&snap, &metal3) > 0, "the band did not open on Metal3");
    let floor = planned_floor(&snap, "Metal3");
    let density = density_percent(&snap, &fill, "Metal3", &snap.die());
    assert!(density >= floor - 1e-9, "Metal3 at {density:.3}% is under its planned floor of {floor}%");
    for layer in ["Metal2", "Metal3", "Metal4"] {
        assert!(fill.iter().any(|(l, _)| l == layer), "no {layer} fill, so its margins were never tested");
    }
}

#[test]
fn protected_case_puts_band_rows_inside_each_margin() {
    let snap = Snapshot::parse(&snapshot_text("clock_band_protected.part"));
    let die = snap.die();
    let (min_side, _, fill_to_metal, _) = fill_rule(&snap, "Metal3");
    let clk = wires_on(&snap, &["clk"], "Metal3");
    let rows = free_rows(&die, &clk, BAND_OWN);

    let dont_touch = wires_on(&snap, &["dt_net"], "Metal3");
    let failed = wires_on(&snap, &["failed_net"], "Metal3");
    let failed_clock = wires_on(&snap, &["clk_failed"], "Metal3");
    let cases = [
        ("dt_net", &dont_touch, fill_to_metal, BAND_OWN),
        ("failed_net", &failed, fill_to_metal, FAILED_OWN),
        ("clk_failed", &failed_clock, BAND_OWN, FAILED_OWN),
    ];
    for (net, wires, clearance, reach) in cases {
        assert_eq!(wires.len(), 1, "{net} should be one Metal3 wire");
        let tallest = tallest_piece_near(&rows, &wires[0], clearance, reach);
        assert!(tallest >= min_side, "{net}: the open band leaves at most {tallest} DBU for fill within {reach} DBU of it");
    }
}

#[test]
fn dont_touch_keeps_2um_when_the_band_opens() {
    let plan = cached_plan("clock_band_protected.part");
    check_band_opened(&plan);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let dont_touch = routed_shapes(&snap, &["dt_net"]);
    assert_no_problems("fill inside the dont_touch margins", &inside_margin(&snap, &fill, &dont_touch, 2 * UM, UM));
}

#[test]
fn failed_nets_keep_5um_when_the_band_opens() {
    let plan = failed_twice();
    check_band_opened(&plan);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;

    let mut problems = Vec::new();
    for net in ["failed_net", "clk_failed"] {
        let shapes = routed_shapes(&snap, &[net]);
        problems.extend(inside_margin(&snap, &fill, &shapes, FAILED_OWN, FAILED_ADJACENT).into_iter().map(|p| format!("{net}: {p}")));
    }
    let dont_touch = routed_shapes(&snap, &["dt_net"]);
    problems.extend(inside_margin(&snap, &fill, &dont_touch, 2 * UM, UM).into_iter().map(|p| format!("dt_net: {p}")));
    assert_no_problems("fill inside the margins of nets failed twice", &problems);
}

// band opened by timing refusals

#[test]
fn timing_case_fills_metal2_outside_the_clock_but_not_beyond_the_reach_of_crit() {
    let text = snapshot_text("clock_band_timing.part");
    let snap = Snapshot::parse(&text);
    let die = snap.die();
    let (min_side, max_side, fill_to_metal, fill_space) = fill_rule(&snap, "Metal2");
    let crosses = |w: &Rect| w.y1 <= die.y1 && w.y2 >= die.y2;
    let clock: Vec<Rect> = wires_on(&snap, &["clk"], "Metal2").into_iter().filter(crosses).collect();
    let crit = wires_on(&snap, &["crit"], "Metal2");
    assert_eq!(clock.len(), 7, "the clock should have seven Metal2 wires across the die");
    assert!(crit.len() == 1 && crosses(&crit[0]), "crit should be one Metal2 wire across the die");

    let existing = metal_area(&snap, &[], "Metal2", &die);
    let needed = planned_floor(&snap, "Metal2") / 100.0 * die.area() as f64 - existing;

    // whole shapes beyond the full clock margins
    let clock_shapes = routed_shapes(&snap, &["clk"]);
    let pins: Vec<Rect> = snap.bterms.iter().filter(|(_, _, layer, _)| layer == "Metal2").map(|(_, _, _, r)| r.bloat(PIN_MARGIN)).collect();
    let columns = common_spans(&free_columns(&die, &clock, CLOCK_OWN), &free_columns(&die, &crit, fill_to_metal));
    let mut outside = 0.0;
    for &(left, right) in &columns {
        for (x1, x2) in tile_span(left, right, min_side, max_side, fill_space) {
            for (y1, y2) in tile_span(die.y1, die.y2, min_side, max_side, fill_space) {
                let shape = Rect::new(x1, y1, x2, y2);
                let (own, adjacent) = nearest(&snap, "Metal2", &shape, &clock_shapes);
                let clear = own >= CLOCK_OWN as f64 && adjacent >= CLOCK_ADJACENT as f64;
                if clear && pins.iter().all(|p| shape.overlap(p).is_none()) {
                    outside += shape.area() as f64;
                }
            }
        }
    }
    assert!(outside > needed, "whole Metal2 shapes beyond the full clock margins hold {outside} DBU2, the planned floor needs {needed}");

    // crit has no budget for any shape within reach
    let timing = &snap.net_timing["crit"];
    let (setup, wire_resistance) = (timing[0], timing[4]);
    let budget = (setup - snap.guard).max(0.0);
    assert_eq!(budget, 0.0, "crit has a setup budget of {budget} ps");

    // crit runs the die's full height, so a shape within reach faces it over at least its minimum side
    let (c_couple, s_ref) = coupling(&text, "Metal2");
    let charge = c_couple * s_ref / CHARGE_REACH as f64 * min_side as f64 / snap.dbu as f64;
    let delay = wire_resistance * charge / 2.0 / 1000.0;
    assert!(delay > budget, "a minimum shape at {CHARGE_REACH} DBU from crit adds {charge} fF and {delay} ps");

    // beyond that reach the floor is short without the band
    let beyond = common_spans(&free_columns(&die, &clock, CLOCK_OWN), &free_columns(&die, &crit, CHARGE_REACH));
    let solid = row_area(&transposed(&die), &beyond, min_side);
    assert!(solid < needed, "Metal2 beyond the clock margins and crit's reach holds {solid} DBU2 filled solid, the floor needs only {needed}");
}

#[test]
fn timing_refusals_open_the_band_and_lift_metal2_to_its_floor() {
    let plan = cached_plan("clock_band_timing.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let mut problems = Vec::new();

    let floor = planned_floor(&snap, "Metal2");
    let density = density_percent(&snap, &fill, "Metal2", &snap.die());
    if density < floor - 1e-9 {
        problems.push(format!("Metal2 at {density:.3}% is under its planned floor of {floor}%"));
    }

    let metal2: Vec<(String, Rect)> = fill.iter().filter(|(l, _)| l == "Metal2").cloned().collect();
    if band_shapes_between(&snap, &metal2) == 0 {
        problems.push("no Metal2 fill between 2 um and 3 um of the clock".to_string());
    }
    let band = figure(layer_entry(&plan.report, "Metal2"), "clock_band");
    if !(band > 0.0) {
        problems.push(format!("Metal2 reports clock_band {band}"));
    }
    problems.extend(check_band_report(&plan));

    let clocks = routed_shapes(&snap, &["clk"]);
    problems.extend(inside_margin(&snap, &fill, &clocks, BAND_OWN, BAND_ADJACENT));
    problems.extend(crowded_fill(&snap, &fill));
    assert_no_problems("Metal2 of the timing case", &problems);
}

#[test]
fn timing_case_reports_metal2_fill_refused_by_timing() {
    let plan = cached_plan("clock_band_timing.part");
    let refused = figure(layer_entry(&plan.report, "Metal2"), "fill_refused_by_timing");
    assert!(refused > 0.0, "Metal2 reports fill_refused_by_timing {refused} beside crit");
}

// density columns

fn columns_case() -> Arc<Plan> {
    static PLAN: OnceLock<Arc<Plan>> = OnceLock::new();
    PLAN.get_or_init(|| {
        let part = snapshot_text("report_columns.part");
        let at = part.find("timing_corner").expect("report_columns.part has no timing records");

        // 20 by 12 nets of a 2.29 um Metal3 wire with a Via2_YX at each end
        let mut nets = String::new();
        let mut records = String::new();
        for column in 0..20 {
            for row in 0..12 {
                let (x, y) = (100_000 + column * 5000, 100_000 + row * 4000);
                let net = format!("bus_{column}_{row}");
                nets.push_str(&format!("net {net} signal -\n"));
                records.push_str(&format!("wire {net} Metal3 {} {} {} {}\n", x - 145, y - 100, x + 2145, y + 100));
                records.push_str(&format!("via {net} Via2_YX {x} {y}\n"));
                records.push_str(&format!("via {net} Via2_YX {} {y}\n", x + 2000));
            }
        }
        let text = format!("{}{nets}\n{records}\n{}", &part[..at], &part[at..]);
        Arc::new(plan_text("report_columns", &text))
    })
    .clone()
}

struct Densities {
    before: f64,
    edits: f64,
    after: f64,
}

fn densities(input: &Snapshot, edited: &Snapshot, fill: &[(String, Rect)], layer: &str, region: &Rect) -> Densities {
    Densities {
        before: density_percent(input, &[], layer, region),
        edits: density_percent(edited, &[], layer, region),
        after: density_percent(edited, fill, layer, region),
    }
}

#[test]
fn columns_case_swaps_add_metal2_in_every_window() {
    let plan = columns_case();
    let snap = Snapshot::parse(&plan.snapshot_text);
    let edited = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let swaps = parse_changes(&plan.changes_text).changes.iter().filter(|c| matches!(c, Change::ViaSwap { .. })).count();
    assert!(swaps >= 400, "only {swaps} via swaps");

    let mut regions = read_expected_windows("windows_860x820.expected");
    regions.push(snap.die());
    for region in &regions {
        let figures = densities(&snap, &edited, &[], "Metal2", region);
        let added = figures.edits - figures.before;
        assert!(added > 4.0 * JSON_TOLERANCE, "the swaps add only {added:.5} points of Metal2 in {region:?}");
    }
}

fn column_problems(what: &str, entry: &Value, figures: &Densities) -> Vec<String> {
    let mut problems = Vec::new();
    for (key, expected) in [("before", figures.before), ("edits", figures.edits), ("after", figures.after)] {
        match entry[key].as_f64() {
            Some(value) if (value - expected).abs() <= JSON_TOLERANCE => {}
            Some(value) => problems.push(format!("{what}: {key} {value} against {expected:.4}")),
            None => problems.push(format!("{what}: no number {key}")),
        }
    }
    problems
}

#[test]
fn report_json_gives_before_edits_and_after_for_layers_and_windows() {
    let plan = columns_case();
    let snap = Snapshot::parse(&plan.snapshot_text);
    let edited = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let windows = read_expected_windows("windows_860x820.expected");
    let window_entries = entries(&plan.report["windows"]);

    let mut problems = Vec::new();
    for layer in snap.density_block.keys() {
        let figures = densities(&snap, &edited, &fill, layer, &snap.die());
        problems.extend(column_problems(&format!("{layer} whole block"), layer_entry(&plan.report, layer), &figures));
    }
    for layer in snap.density_window.keys() {
        for window in &windows {
            let Some(entry) = window_entries.iter().find(|e| e["layer"].as_str() == Some(layer) && has_box(e, window, snap.dbu)) else {
                problems.push(format!("{layer} window {window:?} has no entry"));
                continue;
            };
            let figures = densities(&snap, &edited, &fill, layer, window);
            problems.extend(column_problems(&format!("{layer} window {window:?}"), entry, &figures));
        }
    }
    assert_no_problems("density columns of report.json", &problems);
}

fn check_density_table(plan: &Plan) -> Vec<String> {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let edited = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let fill = parse_fill_def(&plan.fill_text).shapes;

    let mut problems = alignment_problems(&plan.report_txt, TABLE_TITLE);
    let Some((heading, _)) = table(&plan.report_txt, TABLE_TITLE) else { return problems };
    let names: Vec<String> = columns(heading.trim_end()).into_iter().map(|(name, _, _)| name).collect();
    if names != TABLE_COLUMNS {
        problems.push(format!("heading {names:?}, not {TABLE_COLUMNS:?}"));
        return problems;
    }

    let rows = table_cells(&plan.report_txt, TABLE_TITLE);
    for layer in snap.density_block.keys() {
        let Some(row) = rows.iter().find(|r| &r["layer"] == layer) else {
            problems.push(format!("no row for {layer}"));
            continue;
        };
        let number = |key: &str| row[key].parse::<f64>().unwrap_or(f64::NAN);
        let figures = densities(&snap, &edited, &fill, layer, &snap.die());
        let (floor, ceiling) = snap.density_block[layer];
        let shapes = fill.iter().filter(|(l, _)| l == layer).count() as f64;
        let band = figure(layer_entry(&plan.report, layer), "clock_band");
        let expected = [
            ("before", figures.before, TEXT_TOLERANCE),
            ("edits", figures.edits, TEXT_TOLERANCE),
            ("after", figures.after, TEXT_TOLERANCE),
            ("min", floor, 0.0),
            ("max", ceiling, 0.0),
            ("shapes", shapes, 0.0),
            ("band", band, TEXT_TOLERANCE),
        ];
        for (key, value, tolerance) in expected {
            let shown = number(key);
            if !((shown - value).abs() <= tolerance) {
                problems.push(format!("{layer}: {key} shows {:?}, expected {value:.4}", row[key]));
            }
        }
    }
    problems
}

#[test]
fn report_txt_density_table_has_the_band_columns_aligned() {
    assert_no_problems("report.txt density table of the columns case", &check_density_table(&columns_case()));
    assert_no_problems("report.txt density table of the open case", &check_density_table(&cached_plan("clock_band_open.part")));
}

// checkers

#[test]
fn checker_finds_free_rows_and_band_fill() {
    let die = Rect::new(0, 0, 20000, 20000);
    let wire = Rect::new(0, 9900, 20000, 10100);
    assert_eq!(free_rows(&die, &[wire], CLOCK_OWN), vec![(0, 6900), (13100, 20000)]);
    assert_eq!(free_rows(&die, &[wire], 10 * UM), vec![]);
    assert_eq!(tallest_piece_near(&free_rows(&die, &[wire], BAND_OWN), &Rect::new(0, 3900, 20000, 4100), 420, BAND_OWN), 1580);

    let mut text = read_case_file("tech.snap");
    text.push_str("design checker\nunits 1000\ndie 0 0 20000 20000\nnet clk clock -\nwire clk Metal3 0 9900 20000 10100\n");
    let snap = Snapshot::parse(&text);
    let cases = [
        ("Metal3", Rect::new(1000, 12600, 5000, 14000), true),
        ("Metal3", Rect::new(1000, 13100, 5000, 15000), false),
        ("Metal2", Rect::new(1000, 11200, 5000, 13000), true),
        ("Metal2", Rect::new(1000, 11600, 5000, 13000), false),
        ("Metal1", Rect::new(1000, 10000, 5000, 13000), false),
    ];
    for (layer, rect, in_band) in cases {
        let fill = vec![(layer.to_string(), rect)];
        assert_eq!(band_fill(&snap, &fill).len() == 1, in_band, "{layer} {rect:?}");
        assert_eq!(band_shapes_between(&snap, &fill) == 1, in_band, "{layer} {rect:?}");
    }
    let near = vec![("Metal3".to_string(), Rect::new(1000, 11900, 5000, 13000))];
    assert_eq!(band_shapes_between(&snap, &near), 0);
    assert_eq!(inside_margin(&snap, &near, &routed_shapes(&snap, &["clk"]), BAND_OWN, BAND_ADJACENT).len(), 1);
}

#[test]
fn checker_finds_free_columns_and_crowded_fill() {
    let die = Rect::new(0, 0, 20000, 20000);
    let wire = Rect::new(9900, 0, 10100, 20000);
    assert_eq!(free_columns(&die, &[wire], CLOCK_OWN), vec![(0, 6900), (13100, 20000)]);
    assert_eq!(common_spans(&[(0, 6900), (13100, 20000)], &[(0, 5000), (8000, 20000)]), vec![(0, 5000), (13100, 20000)]);
    assert_eq!(tile_span(0, 10420, 1000, 5000, 420), vec![(0, 5000), (5420, 10420)]);
    assert_eq!(tile_span(0, 10421, 1000, 5000, 420).len(), 3);
    assert_eq!(tile_span(0, 900, 1000, 5000, 420), vec![]);

    let mut text = read_case_file("tech.snap");
    text.push_str("design checker\nunits 1000\ndie 0 0 20000 20000\n");
    let snap = Snapshot::parse(&text);
    assert_eq!(coupling(&text, "Metal2"), (0.075, 210.0));
    let square = |layer: &str, x: i64| (layer.to_string(), Rect::new(x, 0, x + 2000, 2000));
    assert_eq!(crowded_fill(&snap, &[square("Metal2", 0), square("Metal2", 2420)]).len(), 0);
    assert_eq!(crowded_fill(&snap, &[square("Metal2", 0), square("Metal2", 2419)]).len(), 1);
    assert_eq!(crowded_fill(&snap, &[square("Metal2", 0), square("Metal2", 1000)]).len(), 1);
    assert_eq!(crowded_fill(&snap, &[square("Metal2", 0), square("Metal3", 1000)]).len(), 0);
}

#[test]
fn checker_reads_cells_under_their_headings() {
    let text = "density by layer (percent)\nlayer      before   band\nMetal1       2.77   0.00\nMetal10     12.50   1.25\n";
    let rows = table_cells(text, TABLE_TITLE);
    assert_eq!(rows.len(), 2);
    assert_eq!((rows[1]["layer"].as_str(), rows[1]["before"].as_str(), rows[1]["band"].as_str()), ("Metal10", "12.50", "1.25"));
    let shifted = "density by layer (percent)\nlayer      before   band\nMetal1      2.77     1.25\n";
    assert_eq!(table_cells(shifted, TABLE_TITLE)[0]["band"], "1.2");
}
