mod common;

use common::*;

const CASE: &str = "antenna_multigate.part";
const NET: &str = "mg_net";
const FIRST: &str = "u_g1";
const RISER_X: (i64, i64) = (129900, 130100);
const RISER_VIAS: [(i64, i64); 2] = [(130000, 5875), (130000, 9245)];
const REACH: i64 = 5000;

// u_g2's Metal1 widened from 0.16 um to 0.28 um, so that no single cut clears it
const SECOND_WIRE: &str = "wire mg_net Metal1 129855 9165 243560 9325";
const SECOND_WIRE_WIDE: &str = "wire mg_net Metal1 129855 9045 243560 9325";

fn wide_text() -> String {
    let text = snapshot_text(CASE);
    assert_eq!(text.lines().filter(|l| *l == SECOND_WIRE).count(), 1, "{CASE} no longer holds {SECOND_WIRE:?}");
    text.replace(SECOND_WIRE, SECOND_WIRE_WIDE)
}

/// Partial ratio of each routing layer for every gate of the net, taken back out of the running sums.
fn partials(ratios: &[GateRatio]) -> Vec<(String, String, f64)> {
    let mut out = Vec::new();
    let mut below: Option<(String, f64)> = None;
    for r in ratios {
        let sum = match &below {
            Some((inst, sum)) if *inst == r.inst => *sum,
            _ => 0.0,
        };
        out.push((r.inst.clone(), r.layer.clone(), r.cumulative - sum));
        below = Some((r.inst.clone(), r.cumulative));
    }
    out
}

fn partial(parts: &[(String, String, f64)], inst: &str, layer: &str) -> f64 {
    parts.iter().find(|(i, l, _)| i == inst && l == layer).map(|p| p.2).unwrap_or(0.0)
}

fn over_limit(ratios: &[GateRatio]) -> Vec<&GateRatio> {
    ratios.iter().filter(|r| r.cumulative > r.limit).collect()
}

/// Jumper layers with their figures, smallest figure first and the higher layer
/// first among equals, from the violations of the given gates only.
fn ranked_layers(snap: &Snapshot, ratios: &[GateRatio], gates: &[&str]) -> Vec<(String, f64)> {
    let parts = partials(ratios);
    let order = |layer: &str| snap.layer_order[layer];
    let violations: Vec<&GateRatio> = over_limit(ratios).into_iter().filter(|v| gates.contains(&v.inst.as_str())).collect();

    let mut layers: Vec<String> = Vec::new();
    for v in &violations {
        layers.push(v.layer.clone());
        for (inst, layer, value) in &parts {
            if *inst == v.inst && *value > 0.0 && order(layer) < order(&v.layer) {
                layers.push(layer.clone());
            }
        }
    }
    layers.sort_by_key(|l| order(l));
    layers.dedup();

    let mut ranked: Vec<(String, f64)> = layers
        .into_iter()
        .map(|layer| {
            let figure = violations
                .iter()
                .map(|v| {
                    let taken = if order(&layer) <= order(&v.layer) { partial(&parts, &v.inst, &layer) } else { 0.0 };
                    (v.cumulative - taken) / v.limit
                })
                .fold(f64::NEG_INFINITY, f64::max);
            (layer, figure)
        })
        .collect();
    ranked.sort_by(|a, b| a.1.total_cmp(&b.1).then(order(&b.0).cmp(&order(&a.0))));
    ranked
}

fn names(ranked: &[(String, f64)]) -> Vec<String> {
    ranked.iter().map(|(l, _)| l.clone()).collect()
}

/// Layers named as "on LAYER:" in a reason, in the order written.
fn layers_in_reason(snap: &Snapshot, reason: &str) -> Vec<String> {
    let mut found: Vec<(usize, String)> = Vec::new();
    for layer in snap.routing_layers() {
        let tag = format!("on {layer}:");
        found.extend(reason.match_indices(&tag).map(|(at, _)| (at, layer.clone())));
    }
    found.sort();
    found.into_iter().map(|(_, l)| l).collect()
}

/// Instance and block pins of the net that its shapes do not join to the driver.
fn detached_terminals(snap: &Snapshot, net: &str) -> Vec<String> {
    let mut pieces: Vec<(String, Rect, Option<String>)> = Vec::new();
    for shape in snap.shapes() {
        if shape.owner != net {
            continue;
        }
        let label = match shape.kind {
            "pin" => snap.insts.values().find(|i| snap.pins[&i.master].iter().any(|p| snap.place(i, &p.rect) == shape.rect && snap.net_of_iterm(&i.name, &p.pin).as_deref() == Some(net))).map(|i| i.name.clone()),
            "bterm" => Some("block pin".to_string()),
            _ => None,
        };
        pieces.push((shape.layer, shape.rect, label));
    }

    let reached = joined_to(snap, &pieces, "u_d1");
    let mut detached: Vec<String> = pieces.iter().zip(&reached).filter(|(p, r)| p.2.is_some() && !**r).map(|(p, _)| p.2.clone().unwrap()).collect();
    detached.sort();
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

fn jumpers(plan: &Plan) -> Vec<Change> {
    parse_changes(&plan.changes_text).changes.into_iter().filter(|c| c.net() == NET && matches!(c, Change::Jumper { .. })).collect()
}

#[test]
fn case_has_two_gates_over_their_limit() {
    let snap = Snapshot::parse(&snapshot_text(CASE));
    let ratios = antenna_ratios(&snap, NET);
    let over: Vec<(String, String)> = over_limit(&ratios).iter().map(|r| (r.inst.clone(), r.layer.clone())).collect();
    assert_eq!(over, vec![("u_g1".to_string(), "Metal3".to_string()), ("u_g2".to_string(), "Metal3".to_string())], "violations: {over:?}");

    // the gates' own best layers up to Metal3 differ, and the first gate alone puts Metal2 first
    let parts = partials(&ratios);
    let best = |inst: &str| {
        parts
            .iter()
            .filter(|p| p.0 == inst && snap.layer_order[&p.1] <= snap.layer_order["Metal3"])
            .max_by(|a, b| a.2.total_cmp(&b.2))
            .map(|p| p.1.clone())
            .unwrap()
    };
    assert_eq!((best("u_g1"), best("u_g2")), ("Metal2".to_string(), "Metal1".to_string()), "partials: {parts:?}");
    assert_eq!(names(&ranked_layers(&snap, &ratios, &[FIRST]))[0], "Metal2");
    let ranked = ranked_layers(&snap, &ratios, &["u_g1", "u_g2"]);
    assert_eq!(names(&ranked), vec!["Metal1", "Metal2", "Metal3"], "figures: {ranked:?}");

    // the gates share no Metal1, so a Metal1 cut helps one gate only, while Metal2 and Metal3 are shared
    for layer in ["Metal1", "Metal2", "Metal3"] {
        let shared = (partial(&parts, "u_g1", layer) - partial(&parts, "u_g2", layer)).abs() < 1e-9;
        assert_eq!(shared, layer != "Metal1", "{layer} partials: {parts:?}");
    }

    // whole-layer removal on Metal3 clears both gates, so an engine that tries Metal3 first takes it
    for gate in ["u_g1", "u_g2"] {
        let metal3 = ratios.iter().find(|r| r.inst == gate && r.layer == "Metal3").unwrap();
        let left = metal3.cumulative - partial(&parts, gate, "Metal3");
        assert!(left < metal3.limit - 5.0, "{gate} keeps {left:.1} without its Metal3");
    }
}

#[test]
fn layers_are_tried_in_order_of_their_figure() {
    // with u_g2's Metal1 widened, no single cut clears it and the reason lists every layer tried
    let snap = Snapshot::parse(&wide_text());
    let ratios = antenna_ratios(&snap, NET);
    let expected = names(&ranked_layers(&snap, &ratios, &["u_g1", "u_g2"]));
    let first_only = names(&ranked_layers(&snap, &ratios, &[FIRST]));
    assert_ne!(expected, first_only, "the widened case no longer separates the two orders");

    let plan = plan_text("antenna_multigate_wide", &wide_text());
    assert!(jumpers(&plan).is_empty(), "a jumper was planned on the widened case:\n{}", plan.changes_text);
    let reasons: Vec<String> = entries(&plan.report["antennas"]).into_iter().filter(|e| mentions(e, NET)).filter_map(reason_in).collect();
    assert!(!reasons.is_empty(), "no reason given for {NET}");
    for reason in reasons {
        assert_eq!(layers_in_reason(&snap, &reason), expected, "layers tried out of order in {reason:?}");
    }
}

#[test]
fn jumper_cuts_the_shared_metal2_above_both_gates() {
    let plan = cached_plan(CASE);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let found = jumpers(&plan);
    assert_eq!(found.len(), 1, "expected one jumper for {NET}:\n{}", plan.changes_text);
    let Change::Jumper { cut: (layer, hole), add, .. } = &found[0] else { unreachable!() };
    assert_eq!(layer, "Metal2", "Metal1 cannot clear both gates, so the jumper belongs on Metal2, the next layer by figure");

    assert!(hole.x1 <= RISER_X.0 && hole.x2 >= RISER_X.1, "cut {hole:?} does not lie across the riser");
    let top = RISER_VIAS.iter().map(|(_, y)| y + 145).max().unwrap();
    assert!(hole.y1 >= top, "cut {hole:?} leaves a gate's Via1 above it");
    let near = RISER_VIAS.iter().map(|&(x, y)| hole.distance(&Rect::new(x - 95, y - 95, x + 95, y + 95))).fold(f64::INFINITY, f64::min);
    assert!(near <= REACH as f64, "cut {hole:?} lies {near:.0} DBU from the nearest Via1");

    let mut vias = Vec::new();
    for token in add {
        match token {
            Token::Rect(bridge, _) => assert_eq!(bridge, "Metal3", "bridge is not one layer up"),
            Token::Via(via, x, y) => {
                assert_eq!(snap.viadefs[via].cut, "Via2", "bridge via {via} is not a Via2 via");
                vias.push((*x, *y));
            }
        }
    }
    assert_eq!(vias.iter().filter(|(_, y)| *y < hole.y1).count(), 1, "no bridge via below the cut: {vias:?}");
    assert_eq!(vias.iter().filter(|(_, y)| *y > hole.y2).count(), 1, "no bridge via above the cut: {vias:?}");
}

#[test]
fn jumper_clears_both_gates() {
    let plan = cached_plan(CASE);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    assert_eq!(jumpers(&plan).len(), 1, "no jumper for {NET}");
    let after = apply_changes(&snap, &changes);

    let ratios = antenna_ratios(&after, NET);
    let over: Vec<String> = over_limit(&ratios).iter().map(|r| format!("{} {}: {:.1} against {:.1}", r.inst, r.layer, r.cumulative, r.limit)).collect();
    assert!(over.is_empty(), "{NET} still violates after the plan:\n{}", over.join("\n"));

    // the riser leaves both gates, so each keeps its Metal1 and Metal3 and a short stub of Metal2
    let parts = partials(&ratios);
    for gate in ["u_g1", "u_g2"] {
        let metal2 = partial(&parts, gate, "Metal2");
        assert!(metal2 < 10.0, "{gate} keeps a Metal2 partial of {metal2:.1}");
        let metal3 = ratios.iter().find(|r| r.inst == gate && r.layer == "Metal3").unwrap();
        assert!(metal3.cumulative < 160.0, "{gate} is left at {:.1} on Metal3", metal3.cumulative);
    }

    let detached = detached_terminals(&after, NET);
    assert!(detached.is_empty(), "the jumper leaves {NET} open: {detached:?}");

    let before = spacing_violations(&snap, &[NET]);
    let added: Vec<String> = spacing_violations(&after, &[NET]).into_iter().filter(|p| !before.contains(p)).collect();
    assert_no_problems("jumper against other nets", &added);
}

#[test]
fn report_and_antenna_listing_leave_the_net_clean() {
    let plan = cached_plan(CASE);
    let found: Vec<&serde_json::Value> = entries(&plan.report["antennas"]).into_iter().filter(|e| mentions(e, NET)).collect();
    let gates: Vec<&str> = found.iter().filter_map(|e| e["inst"].as_str()).collect();
    assert!(gates.contains(&"u_g1") && gates.contains(&"u_g2"), "report.json does not list both gates: {gates:?}");
    for entry in &found {
        assert!(mentions(entry, "jumper"), "{NET} entry does not name a jumper: {entry}");
        assert!(reason_in(entry).is_none(), "{NET} entry is left open: {entry}");
    }

    let listing = |name: &str, text: &str| -> Vec<String> {
        let dir = scratch_dir(name);
        let path = write_snapshot(&dir, text);
        let run = engine(&["antenna", path.to_str().unwrap()]);
        assert_eq!(run.code, Some(0), "antenna failed:\n{}", run.stderr);
        run.stdout.lines().filter(|l| l.split(' ').nth(1) == Some(NET)).map(String::from).collect()
    };
    let before = listing("antenna_multigate_before", &plan.snapshot_text);
    for gate in ["u_g1", "u_g2"] {
        assert!(before.iter().any(|l| l.split(' ').nth(2) == Some(gate) && l.split(' ').nth(4) == Some("Metal3")), "antenna does not list {gate} on Metal3: {before:?}");
    }

    let snap = Snapshot::parse(&plan.snapshot_text);
    let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let left = listing("antenna_multigate_after", &rewired_text(&plan.snapshot_text, &after));
    assert!(left.is_empty(), "antenna still lists {NET} after the plan:\n{}", left.join("\n"));
}
