mod common;

use std::collections::HashMap;

use common::*;
use serde_json::Value;

const NET: &str = "slew_net";
const VIA: (&str, i64, i64) = ("Via1_YX", 10570, 39485);
const SLOW_SCALE: f64 = 1.12;

fn with_slew_slack(slack: f64) -> String {
    let text = snapshot_text("swap_slew.part");
    let prefix = format!("net_timing {NET} ");
    let mut found = 0;
    let lines: Vec<String> = text
        .lines()
        .map(|line| match line.strip_prefix(&prefix) {
            Some(rest) => {
                found += 1;
                let mut fields: Vec<String> = rest.split(' ').map(str::to_string).collect();
                fields[2] = format!("{slack:.4}");
                format!("{prefix}{}", fields.join(" "))
            }
            None => line.to_string(),
        })
        .collect();
    assert_eq!(found, 1, "swap_slew.part should hold one net_timing record of {NET}");
    lines.join("\n") + "\n"
}

fn plan_with_slack(name: &str, slack: f64) -> Plan {
    plan_text(name, &with_slew_slack(slack))
}

fn swaps(plan: &Plan) -> Vec<Change> {
    parse_changes(&plan.changes_text)
        .changes
        .into_iter()
        .filter(|c| matches!(c, Change::ViaSwap { net, .. } if net == NET))
        .collect()
}

fn left_single(plan: &Plan) -> Vec<Value> {
    plan.report["vias"]["left_single"]
        .as_array()
        .expect("vias.left_single is not a list")
        .iter()
        .filter(|entry| entry["net"].as_str() == Some(NET))
        .cloned()
        .collect()
}

fn refusal_problems(plan: &Plan, slack: f64) -> Vec<String> {
    let mut problems = Vec::new();
    let taken = swaps(plan);
    if !taken.is_empty() {
        problems.push(format!("with a slew slack of {slack:.4} ps the plan still swaps {taken:?}"));
    }

    let entries = left_single(plan);
    if entries.len() != 1 {
        problems.push(format!("{NET} should have one via left single, the report gives {entries:?}"));
        return problems;
    }
    let entry = &entries[0];
    let at = (entry["via"].as_str(), entry["x"].as_i64(), entry["y"].as_i64());
    if at != (Some(VIA.0), Some(VIA.1), Some(VIA.2)) {
        problems.push(format!("the entry names another via: {entry}"));
    }
    if entry["reason"].as_str() != Some("timing budget") {
        problems.push(format!("a candidate of the via fits, so only the net's budget can leave it single: {entry}"));
    }
    problems
}

fn swap_problems(plan: &Plan, slack: f64) -> Vec<String> {
    let taken = swaps(plan);
    let mut problems = Vec::new();
    match taken.as_slice() {
        [Change::ViaSwap { x, y, old, .. }] if (old.as_str(), *x, *y) == VIA => {}
        _ => problems.push(format!("with {slack:.4} ps of slew slack {NET} should get one swap of its {} at ({}, {}), the plan gives {taken:?}", VIA.0, VIA.1, VIA.2)),
    }
    if !left_single(plan).is_empty() {
        problems.push(format!("with {slack:.4} ps of slew slack the via is still listed as left single"));
    }
    problems
}

// coefficients and pads

struct Coefficients {
    c_area: HashMap<String, f64>,
    c_fringe: HashMap<String, f64>,
    r_drive: f64,
    r_wire: f64,
}

fn coefficients(snap: &Snapshot, text: &str) -> Coefficients {
    let mut c_area = HashMap::new();
    let mut c_fringe = HashMap::new();
    let mut r_drive = None;
    for line in text.lines() {
        let w: Vec<&str> = line.split(' ').collect();
        let number = |i: usize| w[i].parse::<f64>().unwrap_or_else(|_| panic!("not a number in {line:?}"));
        match w[0] {
            "rc" => {
                c_area.insert(w[1].to_string(), number(3));
                c_fringe.insert(w[1].to_string(), number(4));
            }
            "drive" if w[1] == "sg13g2_buf_1" && w[2] == "X" => r_drive = Some(number(3)),
            _ => {}
        }
    }
    Coefficients {
        c_area,
        c_fringe,
        r_drive: r_drive.expect("no drive record for sg13g2_buf_1 X"),
        r_wire: snap.net_timing[NET][4],
    }
}

fn net_metal(snap: &Snapshot, layer: &str) -> Vec<Rect> {
    snap.shapes()
        .into_iter()
        .filter(|s| s.owner == NET && s.layer == layer && matches!(s.kind, "wire" | "via" | "pin" | "bterm"))
        .map(|s| s.rect)
        .collect()
}

fn routing_pads(snap: &Snapshot, via: &str) -> Vec<(String, Rect)> {
    snap.via_shapes(via, VIA.1, VIA.2).into_iter().filter(|(layer, _)| snap.layer_type[layer] == "routing").collect()
}

/// Delay change per fF of added capacitance at the slow corner, in ps.
fn delay_per_ff(rc: &Coefficients) -> f64 {
    rc.r_drive + rc.r_wire / 2.0 / 1000.0
}

/// Twice the delay change of a swap that adds C_AREA on the pad area that
/// lies outside the net's metal. This is the budget formula with the plate
/// capacitance of the new metal alone.
fn plate_slew_charge(snap: &Snapshot, rc: &Coefficients, via: &str) -> f64 {
    let um2 = (snap.dbu * snap.dbu) as f64;
    let mut added = 0.0;
    for (layer, pad) in routing_pads(snap, via) {
        let existing = net_metal(snap, &layer);
        let mut with_pad = existing.clone();
        with_pad.push(pad);
        let area = (union_area(&with_pad) - union_area(&existing)) as f64 / um2;
        added += rc.c_area[&layer] * area;
    }
    2.0 * delay_per_ff(rc) * added
}

/// An upper bound on the same charge: the whole of each new pad, plate and
/// fringe on every edge, scaled to the slow corner.
fn full_pad_slew_charge(snap: &Snapshot, rc: &Coefficients, via: &str) -> f64 {
    let um = snap.dbu as f64;
    let mut added = 0.0;
    for (layer, pad) in routing_pads(snap, via) {
        let area = pad.area() as f64 / (um * um);
        let perimeter = 2.0 * ((pad.x2 - pad.x1) + (pad.y2 - pad.y1)) as f64 / um;
        added += rc.c_area[&layer] * area + rc.c_fringe[&layer] * perimeter;
    }
    2.0 * delay_per_ff(rc) * SLOW_SCALE * added
}

fn candidates(snap: &Snapshot) -> Vec<String> {
    let mut found: Vec<String> =
        snap.viadefs.iter().filter(|(_, def)| def.cut == "Via1" && def.cuts == 2).map(|(name, _)| name.clone()).collect();
    found.sort();
    assert_eq!(found.len(), 8, "the technology should give eight two-cut Via1 definitions, it gives {found:?}");
    found
}

/// The plate charge of the least costly candidate and the full-pad charge of
/// the most costly one, so that the bounds hold whichever candidate fits.
fn slew_charge_bounds() -> (f64, f64) {
    let text = with_slew_slack(200.0);
    let snap = Snapshot::parse(&text);
    let rc = coefficients(&snap, &text);
    let names = candidates(&snap);
    let least = names.iter().map(|v| plate_slew_charge(&snap, &rc, v)).fold(f64::INFINITY, f64::min);
    let most = names.iter().map(|v| full_pad_slew_charge(&snap, &rc, v)).fold(0.0, f64::max);
    eprintln!("slew charge of a swap on {NET}: at least {least:.4} ps, at most {most:.4} ps");
    assert!(least > 0.0 && least < most, "the bounds {least} and {most} ps do not make sense");
    (least, most)
}

#[test]
fn net_over_its_slew_limit_takes_no_swap() {
    let slack = -3.0;
    let plan = plan_with_slack("swap_slew_over", slack);
    let record = &Snapshot::parse(&plan.snapshot_text).net_timing[NET];
    assert!(record[0] > 100.0 && record[1] > 100.0 && record[3] > 10.0, "setup, hold or capacitance room of {NET} is tight: {record:?}");
    assert_no_problems("net over its slew limit", &refusal_problems(&plan, slack));
}

#[test]
fn net_with_ample_slew_room_takes_the_swap() {
    let slack = 200.0;
    let plan = plan_with_slack("swap_slew_ample", slack);
    assert_no_problems("net with ample slew room", &swap_problems(&plan, slack));
}

// The spec gives no capacitance model for a via pad, so the exact boundary
// is not known. The room under it is half the plate charge of the cheapest
// candidate, and the room over it is a quarter above the full fringe and
// plate charge of the largest one.
#[test]
fn slew_room_either_side_of_twice_the_swap_delay() {
    let (least, most) = slew_charge_bounds();

    let under = least / 2.0;
    let mut problems = refusal_problems(&plan_with_slack("swap_slew_under", under), under);

    let over = most * 1.25;
    problems.extend(swap_problems(&plan_with_slack("swap_slew_past", over), over));
    assert_no_problems("slew room either side of the swap's charge", &problems);
}
