mod common;

use std::collections::HashMap;
use std::fs;
use std::sync::{Arc, OnceLock};

use serde_json::Value;

use common::*;

const UM: i64 = 1000;
const CLOCK_OWN: i64 = 3 * UM;
const BAND_OWN: i64 = 2 * UM;
const OWN_REACH: i64 = 10 * UM;
const FRINGE: i64 = 2520;
const FAST_SCALE: f64 = 0.88 / 1.12;

// capture-hold budgets of the cases, in ps, from their clock_path records
// and the 5 ps guard

// clock_hold_band: hold 5.002 - 5 and setup 5000 - 5 on a path of one net,
// and the same hold on clk_a of clock_hold_unlimited
const BAND_HOLD: f64 = 0.002;
const BAND_SETUP: f64 = 4995.0;

// clock_hold_share: u_ff's hold record leaves 2 ps over weights 200, 50 and
// 2, u_ff2's 0.5 ps over 200 and 50, and each net keeps its least share
const SHARE_BUDGETS: [(&str, f64); 3] = [
    ("clk_root", 0.5 * 200.0 / 250.0),
    ("clk_mid", 0.5 * 50.0 / 250.0),
    ("clk_leaf", 2.0 * 2.0 / 252.0),
];

// clock_hold_fast: 7.0 - 5 on a path of one net
const FAST_HOLD: f64 = 2.0;

// Charging clk at the slow drive, or at the fast drive without the 0.88 / 1.12
// scale, caps the fill at 0.54 or 0.79 of the fast case's budget. A plan that
// charges as the budget says uses more than this share of it, because the
// case offers over twice the budget in shapes of 0.004 to 0.1 ps each.
const FAST_USE: f64 = 0.85;

// snapshot figures that the common model leaves out

struct Clock {
    drive_slow: f64,
    drive_fast: f64,
    wire_r: f64,
}

fn words(text: &str, kind: &str) -> Vec<Vec<String>> {
    text.lines()
        .map(|line| line.split(' ').map(String::from).collect::<Vec<_>>())
        .filter(|w| w[0] == kind)
        .collect()
}

fn number(word: &str) -> f64 {
    word.parse().unwrap_or_else(|_| panic!("not a number: {word}"))
}

fn clock(text: &str, snap: &Snapshot, net: &str) -> Clock {
    let drives: HashMap<(String, String), (f64, f64)> =
        words(text, "drive").into_iter().map(|w| ((w[1].clone(), w[2].clone()), (number(&w[3]), number(&w[4])))).collect();
    let drivers: Vec<(f64, f64)> = snap
        .iterms
        .iter()
        .filter(|(n, _, _)| n == net)
        .filter_map(|(_, inst, pin)| drives.get(&(snap.insts[inst].master.clone(), pin.clone())).copied())
        .collect();
    assert_eq!(drivers.len(), 1, "{net} should have exactly one driver with a drive record");
    let timing = snap.net_timing.get(net).unwrap_or_else(|| panic!("{net} has no net_timing record"));
    Clock { drive_slow: drivers[0].0, drive_fast: drivers[0].1, wire_r: timing[4] }
}

fn coupling(text: &str) -> HashMap<String, (f64, f64)> {
    words(text, "rc").into_iter().map(|w| (w[1].clone(), (number(&w[5]), number(&w[6])))).collect()
}

fn slow_delay(clock: &Clock, added: f64) -> f64 {
    clock.drive_slow * added + clock.wire_r * added / 2.0 / 1000.0
}

fn fast_delay(clock: &Clock, added: f64) -> f64 {
    let scaled = added * FAST_SCALE;
    clock.drive_fast * scaled + clock.wire_r * scaled / 2.0 / 1000.0
}

// fill charge

/// Capacitance in fF that fill beside a net's shapes on their own layer adds,
/// C_COUPLE * S_REF / s per micron of run within 10 um, each part of a side
/// of a fill shape charged once at its smallest spacing.
fn own_layer_charge(snap: &Snapshot, rc: &HashMap<String, (f64, f64)>, fill: &[(String, Rect)], net: &str) -> f64 {
    let metal = routed_metal(snap, net);
    let mut total = 0.0;
    for (layer, shape) in fill {
        let mut sides: [Vec<(i64, i64, i64)>; 4] = Default::default();
        for (_, wire) in metal.iter().filter(|(l, _)| l == layer) {
            let (dx, dy) = shape.gaps(wire);
            assert!(dx > 0 || dy > 0, "fill {shape:?} touches {net} {wire:?} on {layer}");
            if dx > 0 && dy > 0 || dx.max(dy) > OWN_REACH {
                continue;
            }
            if dx > 0 {
                let side = if wire.x2 <= shape.x1 { 0 } else { 1 };
                sides[side].push((shape.y1.max(wire.y1), shape.y2.min(wire.y2), dx));
            } else {
                let side = if wire.y2 <= shape.y1 { 2 } else { 3 };
                sides[side].push((shape.x1.max(wire.x1), shape.x2.min(wire.x2), dy));
            }
        }
        let (c_couple, s_ref) = rc[layer];
        for runs in &sides {
            let mut cuts: Vec<i64> = runs.iter().flat_map(|&(a, b, _)| [a, b]).collect();
            cuts.sort_unstable();
            cuts.dedup();
            for pair in cuts.windows(2) {
                let nearest = runs.iter().filter(|&&(a, b, _)| a <= pair[0] && b >= pair[1]).map(|&(_, _, s)| s).min();
                if let Some(spacing) = nearest {
                    total += c_couple * s_ref / spacing as f64 * (pair[1] - pair[0]) as f64 / snap.dbu as f64;
                }
            }
        }
    }
    total
}

/// Least capacitance in fF that fill on other layers adds through the fringe
/// of a net's shapes: the ramp at its floor of one half, for the length of
/// each long side whose 2.52 um band the fill reaches into.
fn fringe_charge_floor(snap: &Snapshot, rc: &HashMap<String, (f64, f64)>, fill: &[(String, Rect)], net: &str) -> f64 {
    let layers = snap.routing_layers();
    let position = |layer: &str| layers.iter().position(|l| l == layer).expect("fill or metal off the routing layers") as i64;
    let mut total = 0.0;
    for (wire_layer, wire) in routed_metal(snap, net) {
        let (c_couple, _) = rc[&wire_layer];
        let bands = if wire.width() >= wire.height() {
            [Rect::new(wire.x1, wire.y1 - FRINGE, wire.x2, wire.y1), Rect::new(wire.x1, wire.y2, wire.x2, wire.y2 + FRINGE)]
        } else {
            [Rect::new(wire.x1 - FRINGE, wire.y1, wire.x1, wire.y2), Rect::new(wire.x2, wire.y1, wire.x2 + FRINGE, wire.y2)]
        };
        for (layer, shape) in fill.iter().filter(|(l, _)| *l != wire_layer) {
            let apart = (position(layer) - position(&wire_layer)).abs();
            let rate = if apart == 1 { c_couple / 4.0 } else { c_couple / 16.0 };
            for band in &bands {
                if let Some(common) = band.overlap(shape) {
                    let span = if wire.width() >= wire.height() { common.width() } else { common.height() };
                    total += rate * span as f64 / snap.dbu as f64;
                }
            }
        }
    }
    total
}

/// Least fill capacitance on the net by the timing budget's model.
fn charge_floor(plan: &Plan, net: &str) -> f64 {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let rc = coupling(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    own_layer_charge(&snap, &rc, &fill, net) + fringe_charge_floor(&snap, &rc, &fill, net)
}

/// Fill shapes that the timing budget charges to the net at all.
fn charged_shapes(plan: &Plan, net: &str) -> Vec<String> {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let rc = coupling(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    fill.iter()
        .filter_map(|(layer, rect)| {
            let one = [(layer.clone(), *rect)];
            let charge = own_layer_charge(&snap, &rc, &one, net) + fringe_charge_floor(&snap, &rc, &one, net);
            (charge > 0.0).then(|| format!("{layer} fill {rect:?} adds at least {charge:.5} fF to {net}"))
        })
        .collect()
}

fn band_shapes_beside(plan: &Plan, net: &str, layer: &str) -> usize {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let metal = routed_metal(&snap, net);
    parse_fill_def(&plan.fill_text)
        .shapes
        .iter()
        .filter(|(l, rect)| {
            let nearest = metal.iter().filter(|(m, _)| m == l).map(|(_, wire)| rect.distance(wire)).fold(f64::INFINITY, f64::min);
            l == layer && nearest >= BAND_OWN as f64 && nearest < CLOCK_OWN as f64
        })
        .count()
}

// case variants

fn without_line(text: &str, line: &str) -> String {
    assert!(text.lines().any(|l| l == line), "line {line:?} not found");
    text.lines().filter(|l| *l != line).map(|l| format!("{l}\n")).collect()
}

fn band_without_hold() -> Arc<Plan> {
    static PLAN: OnceLock<Arc<Plan>> = OnceLock::new();
    PLAN.get_or_init(|| {
        let text = without_line(&snapshot_text("clock_hold_band.part"), "clock_path u_ff/CLK hold 5.002 clk");
        Arc::new(plan_text("clock_hold_band_setup_only", &text))
    })
    .clone()
}

fn fast_halved() -> Arc<Plan> {
    static PLAN: OnceLock<Arc<Plan>> = OnceLock::new();
    PLAN.get_or_init(|| Arc::new(plan_with_rounds("clock_hold_fast_halved", &snapshot_text("clock_hold_fast.part"), &[&["net_budget clk 0.5"]])))
        .clone()
}

// density

fn planned_floor(snap: &Snapshot, layer: &str) -> f64 {
    snap.density_block[layer].0 + 1.0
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

/// Area of the rows high enough for a fill shape, filled solid.
fn row_area(die: &Rect, rows: &[(i64, i64)], min_side: i64) -> f64 {
    rows.iter().filter(|(low, high)| high - low >= min_side).map(|(low, high)| ((high - low) * die.width()) as f64).sum()
}

fn metal3_wires(snap: &Snapshot, nets: &[&str]) -> Vec<Rect> {
    snap.wires.iter().filter(|(n, l, _)| nets.contains(&n.as_str()) && l == "Metal3").map(|(_, _, r)| *r).collect()
}

fn metal3_needed(snap: &Snapshot) -> f64 {
    let die = snap.die();
    planned_floor(snap, "Metal3") / 100.0 * die.area() as f64 - metal_area(snap, &[], "Metal3", &die)
}

fn layer_entry<'a>(report: &'a Value, layer: &str) -> &'a Value {
    report["layers"]
        .as_array()
        .expect("report.json has no layers list")
        .iter()
        .find(|e| e["layer"].as_str() == Some(layer))
        .unwrap_or_else(|| panic!("report.json has no layers entry for {layer}"))
}

// capture clock beside the band

#[test]
fn band_case_needs_the_band_on_metal3() {
    let snap = Snapshot::parse(&snapshot_text("clock_hold_band.part"));
    let die = snap.die();
    let (min_side, _, _, _) = snap.fill_rules["Metal3"];
    let wires = metal3_wires(&snap, &["clk"]);
    let needed = metal3_needed(&snap);
    let outside = row_area(&die, &free_rows(&die, &wires, CLOCK_OWN), min_side);
    assert!(outside < needed, "Metal3 has {outside} DBU2 outside the full clock margin, the planned floor needs only {needed}");

    // beyond the reach of clk the floor is out of sight even with the band
    let beyond = row_area(&die, &free_rows(&die, &wires, OWN_REACH), min_side);
    assert!(beyond < 0.8 * needed, "Metal3 holds {beyond} DBU2 beyond 10 um of clk against {needed} needed");
}

#[test]
fn band_case_setup_budget_allows_every_shape_and_hold_allows_none() {
    let text = snapshot_text("clock_hold_band.part");
    let snap = Snapshot::parse(&text);
    let clk = clock(&text, &snap, "clk");
    let (c_couple, s_ref) = coupling(&text)["Metal3"];

    // Per micron of a wire side: six rows of Metal3 fill at 2 um, and the
    // fringe at its full ramp on two adjacent and four distant layers. This
    // bounds all the fill that the 20 sides of 100 um can take.
    let per_um = 6.0 * c_couple * s_ref / BAND_OWN as f64 + 2.0 * c_couple / 2.0 + 4.0 * c_couple / 8.0;
    let everything = per_um * 20.0 * 100.0;
    let delay = slow_delay(&clk, everything);
    assert!(delay < BAND_SETUP, "every fill shape beside clk could cost {delay} ps of setup against {BAND_SETUP} ps");

    // 1 um of run at 10 um on Metal3, and 1 um in the fringe of a layer two away
    let cheapest_own = c_couple * s_ref / OWN_REACH as f64;
    let cheapest_fringe = c_couple / 16.0;
    for (what, added) in [("1 um at 10 um", cheapest_own), ("1 um of fringe", cheapest_fringe)] {
        let delay = fast_delay(&clk, added);
        assert!(delay > BAND_HOLD, "{what} costs {delay} ps at the fast corner, within the {BAND_HOLD} ps capture-hold budget");
    }
}

#[test]
fn setup_budget_alone_lets_band_fill_beside_clk() {
    let plan = band_without_hold();
    let count = band_shapes_beside(&plan, "clk", "Metal3");
    assert!(count > 0, "without the hold record no Metal3 fill lies between 2 um and 3 um of clk");
}

#[test]
fn capture_hold_keeps_fill_off_clk() {
    let plan = cached_plan("clock_hold_band.part");
    assert_no_problems("fill charged to clk with a capture-hold budget of 0.002 ps", &charged_shapes(&plan, "clk"));
}

#[test]
fn band_case_reports_metal3_short_of_its_floor() {
    let plan = cached_plan("clock_hold_band.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let entry = layer_entry(&plan.report, "Metal3");
    let after = entry["after"].as_f64().unwrap_or(f64::NAN);
    let (floor, _) = snap.density_block["Metal3"];
    assert!(after < floor, "Metal3 reaches {after}% with clk closed to fill, over its {floor}% floor");
    assert!(entry["reason"].as_str().map_or(false, |r| !r.is_empty()), "Metal3 at {after}% has no reason: {}", entry["reason"]);
}

// shares along a clock path

#[test]
fn share_case_budgets_follow_the_records() {
    let text = snapshot_text("clock_hold_share.part");
    let snap = Snapshot::parse(&text);
    let mut budgets: HashMap<String, f64> = HashMap::new();
    for record in words(&text, "clock_path").into_iter().filter(|w| w[2] == "hold") {
        let budget = (number(&record[3]) - snap.guard).max(0.0);
        let nets = &record[4..];
        let weight: f64 = nets.iter().map(|n| snap.net_timing[n][5] + 1.0).sum();
        for net in nets {
            let share = budget * (snap.net_timing[net][5] + 1.0) / weight;
            let least = budgets.entry(net.clone()).or_insert(f64::INFINITY);
            *least = least.min(share);
        }
    }
    for (net, expected) in SHARE_BUDGETS {
        assert!((budgets[net] - expected).abs() < 1e-12, "{net}: {} ps from the records, {expected} ps stated", budgets[net]);
    }
    assert_eq!(budgets.len(), SHARE_BUDGETS.len());
}

#[test]
fn each_clock_net_keeps_fill_within_its_capture_hold_share() {
    let plan = cached_plan("clock_hold_share.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let mut problems = Vec::new();
    for (net, budget) in SHARE_BUDGETS {
        let clk = clock(&plan.snapshot_text, &snap, net);
        let added = charge_floor(&plan, net);
        let delay = fast_delay(&clk, added);
        eprintln!("{net}: at least {added:.4} fF of fill, {delay:.4} ps at the fast corner against {budget:.4} ps");
        if delay > budget + 1e-9 {
            problems.push(format!("{net}: fill adds at least {added:.4} fF, {delay:.4} ps at the fast corner, over its {budget:.4} ps share"));
        }
    }
    assert_no_problems("capture-hold shares of clock_hold_share", &problems);
}

#[test]
fn clk_root_keeps_more_than_the_least_share_of_the_path() {
    let plan = cached_plan("clock_hold_share.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let clk = clock(&plan.snapshot_text, &snap, "clk_root");
    let delay = fast_delay(&clk, charge_floor(&plan, "clk_root"));
    let (_, leaf) = SHARE_BUDGETS[2];
    assert!(delay > leaf, "fill beside clk_root costs {delay:.4} ps, no more than clk_leaf's {leaf:.4} ps share");
}

// no hold record

#[test]
fn unlimited_case_is_short_beyond_the_margins_and_the_reach_of_clk_a() {
    let snap = Snapshot::parse(&snapshot_text("clock_hold_unlimited.part"));
    let die = snap.die();
    let (min_side, _, _, _) = snap.fill_rules["Metal3"];
    let needed = metal3_needed(&snap);

    // clk_a reaches 10 um, clk_b keeps 3 um or, with the band open, 2 um
    let clk_a: Vec<Rect> = metal3_wires(&snap, &["clk_a"]).iter().map(|w| w.bloat(OWN_REACH - CLOCK_OWN)).collect();
    let mut wires = metal3_wires(&snap, &["clk_b"]);
    wires.extend(clk_a.iter().map(|w| Rect::new(die.x1, w.y1, die.x2, w.y2)));
    let outside = row_area(&die, &free_rows(&die, &wires, CLOCK_OWN), min_side);
    assert!(outside < needed, "Metal3 holds {outside} DBU2 beyond the clocks, the planned floor needs only {needed}");

    let band_rows: Vec<Rect> = metal3_wires(&snap, &["clk_b"]);
    let band = row_area(&die, &free_rows(&die, &band_rows, BAND_OWN), min_side) - row_area(&die, &free_rows(&die, &band_rows, CLOCK_OWN), min_side);
    assert!(band > 1.25 * (needed - outside), "the band of clk_b holds {band} DBU2 against a shortfall of {}", needed - outside);
}

#[test]
fn clock_without_hold_record_takes_band_fill_and_the_capture_clock_none() {
    let plan = cached_plan("clock_hold_unlimited.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text).shapes;
    let mut problems = charged_shapes(&plan, "clk_a");

    if band_shapes_beside(&plan, "clk_b", "Metal3") == 0 {
        problems.push("no Metal3 fill between 2 um and 3 um of clk_b".to_string());
    }
    let floor = planned_floor(&snap, "Metal3");
    let density = density_percent(&snap, &fill, "Metal3", &snap.die());
    if density < floor - 1e-9 {
        problems.push(format!("Metal3 at {density:.3}% is under its planned floor of {floor}%"));
    }
    assert_no_problems("clock_hold_unlimited", &problems);
}

// fast corner

#[test]
fn fast_case_offers_about_twice_the_budget() {
    let text = without_line(&snapshot_text("clock_hold_fast.part"), "clock_path u_ff/CLK hold 7.0 clk");
    let open = plan_text("clock_hold_fast_setup_only", &text);
    let snap = Snapshot::parse(&text);
    let clk = clock(&text, &snap, "clk");
    let delay = fast_delay(&clk, charge_floor(&open, "clk"));
    assert!(delay > 2.0 * FAST_HOLD, "without the hold record the fill beside clk costs only {delay:.3} ps at the fast corner");
}

#[test]
fn fast_case_charges_clk_at_the_fast_drive_and_scaled_capacitance() {
    let plan = cached_plan("clock_hold_fast.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let clk = clock(&plan.snapshot_text, &snap, "clk");
    let added = charge_floor(&plan, "clk");
    let delay = fast_delay(&clk, added);
    eprintln!("clk: {added:.4} fF of fill, {delay:.4} ps at the fast corner, {:.4} ps at the slow one", slow_delay(&clk, added));
    assert!(delay <= FAST_HOLD + 1e-9, "fill beside clk costs {delay:.4} ps at the fast corner, over its {FAST_HOLD} ps budget");
    assert!(
        delay > FAST_USE * FAST_HOLD,
        "fill beside clk costs only {delay:.4} ps of the {FAST_HOLD} ps budget at the fast corner ({:.4} ps at the slow drive)",
        slow_delay(&clk, added)
    );
}

#[test]
fn net_budget_halves_the_capture_hold_budget() {
    let halved = fast_halved();
    let snap = Snapshot::parse(&halved.snapshot_text);
    let clk = clock(&halved.snapshot_text, &snap, "clk");
    let before = charge_floor(&cached_plan("clock_hold_fast.part"), "clk");
    let after = charge_floor(&halved, "clk");
    let delay = fast_delay(&clk, after);
    assert!(delay <= 0.5 * FAST_HOLD + 1e-9, "with net_budget clk 0.5 the fill beside clk costs {delay:.4} ps, over {} ps", 0.5 * FAST_HOLD);
    assert!(after < before, "net_budget clk 0.5 leaves {after:.4} fF beside clk against {before:.4} fF without it");
}

// malformed records

fn replace_line(text: &str, old: &str, new: &str) -> (String, usize) {
    let number = text.lines().position(|l| l == old).unwrap_or_else(|| panic!("line {old:?} not found")) + 1;
    let changed = text.lines().map(|l| if l == old { new } else { l }).collect::<Vec<_>>().join("\n") + "\n";
    (changed, number)
}

fn names_line(message: &str, line: usize) -> bool {
    message.split(|c: char| !c.is_ascii_digit()).any(|digits| digits == line.to_string())
}

fn expect_rejected(name: &str, new: &str) {
    let (text, line) = replace_line(&snapshot_text("clock_hold_band.part"), "clock_path u_ff/CLK hold 5.002 clk", new);
    let dir = scratch_dir(name);
    let snapshot = write_snapshot(&dir, &text);
    let out = dir.join("out");
    fs::create_dir_all(&out).unwrap();
    let run = engine(&["plan", snapshot.to_str().unwrap(), out.to_str().unwrap()]);
    assert_eq!(run.code, Some(2), "{name}: exit code, stderr:\n{}", run.stderr);
    assert!(run.stderr.starts_with("error:"), "{name}: message does not begin with 'error:': {:?}", run.stderr);
    assert!(run.stderr.contains("snapshot.txt"), "{name}: message does not name the file: {:?}", run.stderr);
    assert!(names_line(&run.stderr, line), "{name}: message does not name line {line}: {:?}", run.stderr);
    assert_eq!(fs::read_dir(&out).unwrap().count(), 0, "{name}: files written into OUT");
}

#[test]
fn well_formed_clock_path_records_are_read() {
    let text = snapshot_text("clock_hold_band.part");
    let dir = scratch_dir("clock_hold_well_formed");
    let snapshot = write_snapshot(&dir, &text);
    let out = dir.join("out");
    fs::create_dir_all(&out).unwrap();
    let run = engine(&["plan", snapshot.to_str().unwrap(), out.to_str().unwrap()]);
    assert_eq!(run.code, Some(0), "plan refused the clock_path records:\n{}", run.stderr);
}

#[test]
fn clock_path_with_another_check_word() {
    expect_rejected("clock_hold_bad_check", "clock_path u_ff/CLK capture 5.002 clk");
}

#[test]
fn clock_path_through_an_unknown_net() {
    expect_rejected("clock_hold_bad_net", "clock_path u_ff/CLK hold 5.002 clk_nowhere");
}

#[test]
fn clock_path_without_nets() {
    expect_rejected("clock_hold_no_nets", "clock_path u_ff/CLK hold 5.002");
}

#[test]
fn clock_path_without_slack() {
    expect_rejected("clock_hold_no_slack", "clock_path u_ff/CLK hold");
}

#[test]
fn clock_path_with_a_slack_that_does_not_parse() {
    expect_rejected("clock_hold_bad_slack", "clock_path u_ff/CLK hold 5.0x2 clk");
}

// checkers

#[test]
fn checker_charges_fill_by_the_budget_model() {
    let mut text = read_case_file("tech.snap");
    text.push_str("design checker\nunits 1000\ndie 0 0 40000 40000\nnet clk clock -\nwire clk Metal3 0 9900 20000 10100\n");
    let snap = Snapshot::parse(&text);
    let rc = coupling(&text);
    let fill = |layer: &str, rect: Rect| vec![(layer.to_string(), rect)];

    // 0.075 fF/um at 210 DBU: 4 um of run at 2.1 um adds 0.03 fF
    let beside = own_layer_charge(&snap, &rc, &fill("Metal3", Rect::new(1000, 12200, 5000, 14000)), "clk");
    assert!((beside - 0.03).abs() < 1e-12, "{beside}");
    let far = own_layer_charge(&snap, &rc, &fill("Metal3", Rect::new(1000, 20101, 5000, 21101)), "clk");
    assert_eq!(far, 0.0);

    // 4 um into the fringe of one side, adjacent and three layers apart
    let over = fringe_charge_floor(&snap, &rc, &fill("Metal2", Rect::new(1000, 10500, 5000, 12000)), "clk");
    assert!((over - 0.075 / 4.0 * 4.0).abs() < 1e-12, "{over}");
    let covering = fringe_charge_floor(&snap, &rc, &fill("Metal4", Rect::new(1000, 9000, 5000, 11000)), "clk");
    assert!((covering - 2.0 * 0.075 / 4.0 * 4.0).abs() < 1e-12, "{covering}");
    let distant = fringe_charge_floor(&snap, &rc, &fill("TopMetal1", Rect::new(1000, 10500, 6000, 15500)), "clk");
    assert!((distant - 0.075 / 16.0 * 5.0).abs() < 1e-12, "{distant}");
    let outside = fringe_charge_floor(&snap, &rc, &fill("Metal2", Rect::new(1000, 12620, 5000, 14000)), "clk");
    assert_eq!(outside, 0.0);

    // 3.1 ps/fF and 120 ohm on 0.088 / 0.112 of 0.1 fF
    let clk = Clock { drive_slow: 5.8, drive_fast: 3.1, wire_r: 120.0 };
    assert!((fast_delay(&clk, 0.112) - (3.1 * 0.088 + 120.0 * 0.088 / 2000.0)).abs() < 1e-12);
    assert!((slow_delay(&clk, 0.1) - (0.58 + 0.006)).abs() < 1e-12);
}
