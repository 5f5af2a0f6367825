mod common;

use std::collections::HashMap;

use common::*;

const NET: &str = "fb_net";
const FACTOR: f64 = 0.1;
const REACH: i64 = 10_000;

struct Coefficients {
    c_area: HashMap<String, f64>,
    c_couple: HashMap<String, (f64, f64)>,
    drive: HashMap<(String, String), (f64, f64)>,
}

fn coefficients(text: &str) -> Coefficients {
    let mut found = Coefficients { c_area: HashMap::new(), c_couple: HashMap::new(), drive: HashMap::new() };
    for line in text.lines() {
        let w: Vec<&str> = line.split(' ').collect();
        let number = |i: usize| w[i].parse::<f64>().unwrap_or_else(|_| panic!("not a number in {line:?}"));
        match w[0] {
            "rc" => {
                found.c_area.insert(w[1].into(), number(3));
                found.c_couple.insert(w[1].into(), (number(5), number(6)));
            }
            "drive" => {
                found.drive.insert((w[1].into(), w[2].into()), (number(3), number(4)));
            }
            _ => {}
        }
    }
    found
}

/// Capacitance in fF that the fill adds to one net by the coupling model of
/// the timing budget: C_COUPLE * S_REF / s per micron of run beside a shape
/// of the net within 10 um, each part of a side's run charged once at its
/// smallest spacing, and the larger C_AREA per square micron of overlap with
/// the net on the layers above and below.
fn fill_capacitance(snap: &Snapshot, rc: &Coefficients, fill: &[(String, Rect)], net: &str) -> f64 {
    let um = snap.dbu as f64;
    let metal: Vec<(String, Rect)> = snap
        .shapes()
        .into_iter()
        .filter(|s| s.owner == net && (s.kind == "wire" || s.kind == "via"))
        .filter(|s| snap.layer_type.get(&s.layer).map(|t| t == "routing").unwrap_or(false))
        .map(|s| (s.layer, s.rect))
        .collect();

    let mut total = 0.0;
    for (layer, shape) in fill {
        let (c_couple, s_ref) = rc.c_couple[layer];

        // beside, per side of the fill shape
        let mut sides: [Vec<(i64, i64, i64)>; 4] = Default::default();
        for (_, wire) in metal.iter().filter(|(l, _)| l == layer) {
            let (dx, dy) = shape.gaps(wire);
            assert!(dx > 0 || dy > 0, "fill {shape:?} touches {net} {wire:?} on {layer}");
            if dx > 0 && dy > 0 || dx.max(dy) > REACH {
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
        for runs in &sides {
            let mut cuts: Vec<i64> = runs.iter().flat_map(|&(a, b, _)| [a, b]).collect();
            cuts.sort_unstable();
            cuts.dedup();
            for pair in cuts.windows(2) {
                let nearest = runs.iter().filter(|&&(a, b, _)| a <= pair[0] && b >= pair[1]).map(|&(_, _, s)| s).min();
                if let Some(spacing) = nearest {
                    total += c_couple * s_ref / spacing as f64 * (pair[1] - pair[0]) as f64 / um;
                }
            }
        }

        // over and under
        for other in snap.neighbour_layers(layer).into_iter().filter(|l| l != layer) {
            let overlaps: Vec<Rect> = metal.iter().filter(|(l, _)| *l == other).filter_map(|(_, r)| r.overlap(shape)).collect();
            let area = union_area(&overlaps) as f64 / (um * um);
            total += area * rc.c_area[layer].max(rc.c_area[&other]);
        }
    }
    total
}

struct Limits {
    slew: f64,
    cap: f64,
    wire_r: f64,
}

/// The scaled delay budget must stay far above what the fill adds, so that only
/// the slew or capacitance room can explain a decrease.
fn check_delay_budget_is_loose(snap: &Snapshot, rc: &Coefficients, plain: f64) {
    let (r_slow, _) = rc.drive[&("sg13g2_buf_1".to_string(), "X".to_string())];
    let record = &snap.net_timing[NET];
    let budget = record[0].min(record[1]) - snap.guard;
    assert!(r_slow * plain < FACTOR * budget / 10.0, "the scaled delay budget of {NET} binds the fill as well");
}

fn limits(snap: &Snapshot, net: &str) -> Limits {
    let record = &snap.net_timing[net];
    Limits { slew: record[2], cap: record[3], wire_r: record[4] }
}

/// Fill capacitance on fb_net without feedback and with a net_budget record.
fn capacitance_before_and_after(part: &str, factor: f64) -> (Snapshot, Coefficients, f64, f64) {
    let text = snapshot_text(part);
    let name = part.trim_end_matches(".part");
    let plain = plan_text(&format!("{name}_plain_{factor}"), &text);
    let record = format!("net_budget {NET} {factor}");
    let scaled = plan_with_rounds(&format!("{name}_scaled_{factor}"), &text, &[&[record.as_str()]]);

    let snap = Snapshot::parse(&text);
    let rc = coefficients(&text);
    let charge = |plan: &Plan| {
        let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
        let fill = parse_fill_def(&plan.fill_text);
        assert_no_problems(&format!("fill of {}", plan.dir.display()), &fill_violations(&after, &fill));
        fill_capacitance(&after, &rc, &fill.shapes, NET)
    };
    let before = charge(&plain);
    let after = charge(&scaled);
    eprintln!("{name}: fill adds {before:.4} fF to {NET} without feedback and {after:.4} fF with net_budget {factor}");
    (snap, rc, before, after)
}

#[test]
fn net_budget_scales_the_slew_room() {
    let (snap, rc, plain, scaled) = capacitance_before_and_after("feedback_slew.part", FACTOR);
    let room = limits(&snap, NET);
    assert!(room.cap >= 1000000.0, "fb_net of the slew case has a capacitance limit");
    assert!(plain > 0.0, "without feedback the plan puts no fill near fb_net, so the case shows nothing");
    check_delay_budget_is_loose(&snap, &rc, plain);
    assert!(scaled < plain, "net_budget {FACTOR} left the fill capacitance on fb_net at {scaled:.4} fF against {plain:.4} fF without it");

    // no slew model is given, so the slew change is taken as at least the
    // fast-corner delay change of the budget model, which a ramp's slew exceeds
    let (_, r_fast) = rc.drive[&("sg13g2_buf_1".to_string(), "X".to_string())];
    let change = r_fast * scaled + room.wire_r * scaled / 2.0 / 1000.0;
    assert!(
        change <= FACTOR * room.slew + 1e-9,
        "fill on fb_net adds {scaled:.4} fF, a delay change of {change:.3} ps against a scaled slew room of {:.3} ps",
        FACTOR * room.slew
    );
}

#[test]
fn net_budget_scales_the_capacitance_room() {
    let (snap, rc, plain, scaled) = capacitance_before_and_after("feedback_cap.part", FACTOR);
    let room = limits(&snap, NET);
    assert!(room.slew >= 1000000.0, "fb_net of the capacitance case has a slew limit");
    assert!(plain > 0.0, "without feedback the plan puts no fill near fb_net, so the case shows nothing");
    check_delay_budget_is_loose(&snap, &rc, plain);
    assert!(scaled < plain, "net_budget {FACTOR} left the fill capacitance on fb_net at {scaled:.4} fF against {plain:.4} fF without it");
    assert!(
        scaled <= FACTOR * room.cap + 1e-9,
        "fill on fb_net adds {scaled:.4} fF against a scaled capacitance room of {:.4} fF",
        FACTOR * room.cap
    );
}

#[test]
fn net_budget_of_one_leaves_the_fill_alone() {
    // a factor of 1 must change nothing, or the decreases above could come from a second run alone
    let (_, _, plain, scaled) = capacitance_before_and_after("feedback_slew.part", 1.0);
    assert!(plain > 0.0, "without feedback the plan puts no fill near fb_net");
    assert!(scaled == plain, "net_budget 1 moved the fill capacitance on fb_net from {plain:.4} fF to {scaled:.4} fF");
}

#[test]
fn coupling_model_on_hand_made_fill() {
    let text = snapshot_text("feedback_cap.part");
    let snap = Snapshot::parse(&text);
    let rc = coefficients(&text);
    let shape = |layer: &str, x1, y1, x2, y2| (layer.to_string(), Rect::new(x1, y1, x2, y2));

    // 5 um beside the Metal2 wire at 1 um: 0.075 * 0.21 / 1 * 5
    let beside = fill_capacitance(&snap, &rc, &[shape("Metal2", 11670, 10000, 16670, 15000)], NET);
    assert!((beside - 0.07875).abs() < 1e-9, "beside: {beside}");

    // the wire and the via pad both face this shape, and the 0.2 um where they overlap is charged once, at the pad
    let pad = fill_capacitance(&snap, &rc, &[shape("Metal2", 10915, 6000, 15915, 11000)], NET);
    let expected = 0.075 * 0.21 / 0.2 * 0.2 + 0.075 * 0.21 / 0.245 * 4.4;
    assert!((pad - expected).abs() < 1e-9, "beside the pad: {pad} against {expected}");

    // beyond 10 um, and diagonal, nothing
    let far = fill_capacitance(&snap, &rc, &[shape("Metal2", -5000, 10000, 400, 15000), shape("Metal2", 12000, 40000, 17000, 45000)], NET);
    assert_eq!(far, 0.0, "far or diagonal fill was charged");

    // Metal3 across the wire: 0.2 um x 5 um at the larger C_AREA, Metal2's 0.0181
    let over = fill_capacitance(&snap, &rc, &[shape("Metal3", 8000, 20000, 13000, 25000)], NET);
    assert!((over - 0.0181).abs() < 1e-9, "over: {over}");

    // a shape that hugs the wire breaks the scaled capacitance room, so the bound can fail
    let hug = fill_capacitance(&snap, &rc, &[shape("Metal2", 10890, 20000, 15890, 25000)], NET);
    assert!(hug > FACTOR * limits(&snap, NET).cap, "hugging fill {hug} fF within the scaled room");
}
