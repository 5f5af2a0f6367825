mod common;

use std::collections::HashSet;

use common::*;

const MARGIN: f64 = 0.98;

#[derive(Clone, Debug)]
struct Ratio {
    inst: String,
    pin: String,
    layer: String,
    value: f64,
    limit: f64,
}

impl Ratio {
    fn key(&self) -> (String, String, String) {
        (self.inst.clone(), self.pin.clone(), self.layer.clone())
    }

    fn show(&self) -> String {
        format!("{}/{} {} at {:.2} against {:.0}", self.inst, self.pin, self.layer, self.value, self.limit)
    }
}

struct Piece {
    layer: String,
    rect: Rect,
    gate: f64,
    diff: f64,
    pin: Option<(String, String)>,
}

fn pieces(snap: &Snapshot, net: &str) -> Vec<Piece> {
    let mut found = Vec::new();
    for (owner, layer, rect) in &snap.wires {
        if owner == net {
            found.push(Piece { layer: layer.clone(), rect: *rect, gate: 0.0, diff: 0.0, pin: None });
        }
    }
    for (owner, via, x, y) in &snap.vias {
        if owner == net {
            for (layer, rect) in snap.via_shapes(via, *x, *y) {
                found.push(Piece { layer, rect, gate: 0.0, diff: 0.0, pin: None });
            }
        }
    }
    for (owner, inst, pin) in &snap.iterms {
        if owner != net {
            continue;
        }
        let instance = &snap.insts[inst];
        let (gate, diff) = snap.pin_antenna.get(&(instance.master.clone(), pin.clone())).copied().unwrap_or((0.0, 0.0));
        let shapes = snap.pins[&instance.master].iter().filter(|p| &p.pin == pin);
        for (index, shape) in shapes.enumerate() {
            let (gate, diff) = if index == 0 { (gate, diff) } else { (0.0, 0.0) };
            found.push(Piece {
                layer: shape.layer.clone(),
                rect: snap.place(instance, &shape.rect),
                gate,
                diff,
                pin: Some((inst.clone(), pin.clone())),
            });
        }
    }
    found
}

fn joined(snap: &Snapshot, a: &Piece, b: &Piece) -> bool {
    if a.layer == b.layer {
        return a.rect.touches(&b.rect);
    }
    let through = |cut: &Piece, metal: &Piece| {
        snap.cut_layers
            .get(&cut.layer)
            .map_or(false, |(below, above, _)| (below == &metal.layer || above == &metal.layer) && cut.rect.overlap(&metal.rect).is_some())
    };
    through(a, b) || through(b, a)
}

/// Ratios of every gate pin of the net by the LEF model of Antenna repair.
/// On each layer, in process order, the metal reached from the gate through
/// that layer and those below it counts, less the area that lies on the
/// net's pin shapes. Cumulative ratios add the routing layers' partial ratios
/// and are judged against antenna_cum_area, or antenna_cum_diff once an
/// output or diode pin is reached. Cut layers get their partial ratio against
/// antenna_area or antenna_diff.
fn ratios(snap: &Snapshot, net: &str) -> Vec<Ratio> {
    let pieces = pieces(snap, net);
    let dbu2 = (snap.dbu * snap.dbu) as f64;
    let mut layers: Vec<(i64, String)> = snap.layer_order.iter().map(|(name, order)| (*order, name.clone())).collect();
    layers.sort();

    let gates: Vec<(String, String)> = pieces.iter().filter(|p| p.gate > 0.0).filter_map(|p| p.pin.clone()).collect();
    let mut found = Vec::new();
    for gate_pin in gates {
        let mut cumulative = 0.0;
        for (order, layer) in &layers {
            let usable: Vec<usize> = (0..pieces.len()).filter(|&i| snap.layer_order[&pieces[i].layer] <= *order).collect();
            let mut reached: HashSet<usize> = usable.iter().copied().filter(|&i| pieces[i].pin.as_ref() == Some(&gate_pin)).collect();
            let mut frontier: Vec<usize> = reached.iter().copied().collect();
            while let Some(i) = frontier.pop() {
                for &j in &usable {
                    if !reached.contains(&j) && joined(snap, &pieces[i], &pieces[j]) {
                        reached.insert(j);
                        frontier.push(j);
                    }
                }
            }

            let metal: Vec<Rect> = reached.iter().filter(|&&i| &pieces[i].layer == layer && pieces[i].pin.is_none()).map(|&i| pieces[i].rect).collect();
            if metal.is_empty() {
                continue;
            }
            let pins: Vec<Rect> = pieces.iter().filter(|p| &p.layer == layer && p.pin.is_some()).map(|p| p.rect).collect();
            let mut both = metal.clone();
            both.extend(pins.iter().copied());
            let area = (union_area(&both) - union_area(&pins)) as f64 / dbu2;
            let gate: f64 = reached.iter().map(|&i| pieces[i].gate).sum();
            let diff: f64 = reached.iter().map(|&i| pieces[i].diff).sum();
            let partial = area / gate;

            let (value, limit) = if snap.layer_type[layer] == "routing" {
                cumulative += partial;
                let limit = if diff > 0.0 { pwl(&snap.antenna_cum_diff[layer], diff) } else { snap.antenna_cum_area[layer] };
                (cumulative, limit)
            } else {
                let limit = if diff > 0.0 { pwl(&snap.antenna_diff[layer], diff) } else { snap.antenna_area[layer] };
                (partial, limit)
            };
            found.push(Ratio { inst: gate_pin.0.clone(), pin: gate_pin.1.clone(), layer: layer.clone(), value, limit });
        }
    }
    found
}


struct SingleVia {
    via: String,
    x: i64,
    y: i64,
}

fn single_vias(snap: &Snapshot, net: &str) -> Vec<SingleVia> {
    snap.vias
        .iter()
        .filter(|(owner, via, _, _)| owner == net && snap.viadefs[via].cuts == 1)
        .map(|(_, via, x, y)| SingleVia { via: via.clone(), x: *x, y: *y })
        .collect()
}

fn candidates(snap: &Snapshot, via: &str) -> Vec<String> {
    let cut = &snap.viadefs[via].cut;
    let mut names: Vec<String> = snap.viadefs.iter().filter(|(_, def)| &def.cut == cut && def.cuts == 2).map(|(name, _)| name.clone()).collect();
    names.sort();
    names
}

fn with_via(snap: &Snapshot, net: &str, via: &SingleVia, new: &str) -> Snapshot {
    let mut changed = snap.clone();
    let found = changed
        .vias
        .iter_mut()
        .find(|(owner, name, x, y)| owner == net && name == &via.via && *x == via.x && *y == via.y)
        .expect("via not in the snapshot");
    found.1 = new.to_string();
    changed
}

/// Each ratio that a candidate raises, with its new value.
fn raised(before: &[Ratio], after: &[Ratio]) -> Vec<Ratio> {
    after
        .iter()
        .filter(|new| before.iter().find(|old| old.key() == new.key()).map_or(true, |old| new.value > old.value + 1e-9))
        .cloned()
        .collect()
}

/// True when every candidate of the via raises a ratio of a gate of the net.
fn raising(snap: &Snapshot, net: &str, via: &SingleVia) -> bool {
    let before = ratios(snap, net);
    candidates(snap, &via.via).iter().all(|new| !raised(&before, &ratios(&with_via(snap, net, via, new), net)).is_empty())
}

/// Ratios past 98% of a limit that the gate met on the unedited snapshot.
fn past_margin(start: &[Ratio], now: &[Ratio]) -> Vec<Ratio> {
    now.iter()
        .filter(|r| start.iter().any(|s| s.key() == r.key() && s.value <= s.limit))
        .filter(|r| r.value > MARGIN * r.limit + 1e-9)
        .cloned()
        .collect()
}

/// The least rise of the gate's Metal3 cumulative ratio over the candidates of the via.
fn least_rise(snap: &Snapshot, net: &str, via: &SingleVia, gate: &str) -> f64 {
    let metal3 = |rs: &[Ratio]| rs.iter().find(|r| r.inst == gate && r.layer == "Metal3").map(|r| r.value).expect("no Metal3 ratio");
    let before = metal3(&ratios(snap, net));
    candidates(snap, &via.via).iter().map(|new| metal3(&ratios(&with_via(snap, net, via, new), net)) - before).fold(f64::INFINITY, f64::min)
}

fn metal3_of(rs: &[Ratio], gate: &str) -> Ratio {
    rs.iter().find(|r| r.inst == gate && r.layer == "Metal3").cloned().expect("no Metal3 ratio")
}

fn swapped(changes: &ChangeList, wanted: &str) -> HashSet<(i64, i64, String)> {
    changes
        .changes
        .iter()
        .filter_map(|c| match c {
            Change::ViaSwap { net, x, y, old, .. } if net == wanted => Some((*x, *y, old.clone())),
            _ => None,
        })
        .collect()
}

fn left_single_reason(plan: &Plan, net: &str, via: &SingleVia) -> Option<String> {
    plan.report["vias"]["left_single"]
        .as_array()
        .expect("vias.left_single is not a list")
        .iter()
        .find(|e| e["net"] == net && e["x"] == via.x && e["y"] == via.y && e["via"] == via.via.as_str())
        .map(|e| e["reason"].as_str().unwrap_or("").to_string())
}

fn after_plan(plan: &Plan) -> (Snapshot, Snapshot, ChangeList) {
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let after = apply_changes(&snap, &changes);
    (snap, after, changes)
}

#[test]
fn room_case_puts_the_tight_gate_just_under_its_margin() {
    let snap = Snapshot::parse(&snapshot_text("swap_antenna_room.part"));
    let tight = metal3_of(&ratios(&snap, "tight_net"), "u_t1");
    assert!(tight.value > 0.95 * tight.limit && tight.value < MARGIN * tight.limit, "tight gate: {}", tight.show());
    let room = MARGIN * tight.limit - tight.value;

    // every raising via fits on its own, but not all of them together
    let rises: Vec<f64> = single_vias(&snap, "tight_net")
        .iter()
        .filter(|v| raising(&snap, "tight_net", v))
        .map(|v| least_rise(&snap, "tight_net", v, "u_t1"))
        .collect();
    assert!(rises.len() >= 10, "only {} vias raise the tight gate", rises.len());
    assert!(rises.iter().all(|r| *r < room), "a single swap already takes the tight gate past the margin: {rises:?}, room {room:.2}");
    assert!(rises.iter().sum::<f64>() > room, "every swap fits in the room of {room:.2}: {rises:?}");

    let roomy = metal3_of(&ratios(&snap, "roomy_net"), "u_r1");
    assert!(roomy.value < 0.6 * roomy.limit, "roomy gate: {}", roomy.show());
}

#[test]
fn tight_gate_stays_within_the_margin() {
    let plan = cached_plan("swap_antenna_room.part");
    let (snap, after, _) = after_plan(&plan);
    for net in ["tight_net", "roomy_net"] {
        let over = past_margin(&ratios(&snap, net), &ratios(&after, net));
        assert!(over.is_empty(), "{net} after the plan:\n{}", over.iter().map(Ratio::show).collect::<Vec<_>>().join("\n"));
    }
}

#[test]
fn tight_net_stops_and_lists_the_rest_with_antenna_ratio() {
    let plan = cached_plan("swap_antenna_room.part");
    let (snap, _, changes) = after_plan(&plan);
    let done = swapped(&changes, "tight_net");
    let raisers: Vec<SingleVia> = single_vias(&snap, "tight_net").into_iter().filter(|v| raising(&snap, "tight_net", v)).collect();
    let (taken, refused): (Vec<&SingleVia>, Vec<&SingleVia>) = raisers.iter().partition(|v| done.contains(&(v.x, v.y, v.via.clone())));
    assert!(!taken.is_empty(), "the tight net takes no swap that raises its gate, although each fits on its own");
    assert!(!refused.is_empty(), "every raising via of the tight net was doubled");

    let mut problems = Vec::new();
    for via in &refused {
        match left_single_reason(&plan, "tight_net", via) {
            Some(reason) if reason == "antenna ratio" => {}
            Some(reason) => problems.push(format!("{} at ({}, {}) left single with {reason:?}", via.via, via.x, via.y)),
            None => problems.push(format!("{} at ({}, {}) is neither doubled nor listed", via.via, via.x, via.y)),
        }
    }
    assert_no_problems("raising vias of the tight net left single", &problems);
}

#[test]
fn each_refused_via_would_take_the_tight_gate_past_the_margin() {
    // the plan may stop early only where a swap on top of the whole plan crosses the margin
    let plan = cached_plan("swap_antenna_room.part");
    let (snap, after, _) = after_plan(&plan);
    let start = ratios(&snap, "tight_net");
    let mut problems = Vec::new();
    for via in single_vias(&after, "tight_net") {
        if left_single_reason(&plan, "tight_net", &via).as_deref() != Some("antenna ratio") {
            continue;
        }
        let crosses = candidates(&after, &via.via).iter().any(|new| !past_margin(&start, &ratios(&with_via(&after, "tight_net", &via, new), "tight_net")).is_empty());
        if !crosses {
            problems.push(format!("every candidate of {} at ({}, {}) fits within the margin after the plan", via.via, via.x, via.y));
        }
    }
    assert_no_problems("vias refused for the antenna ratio", &problems);
}

#[test]
fn roomy_net_keeps_every_swap() {
    let plan = cached_plan("swap_antenna_room.part");
    let (snap, _, changes) = after_plan(&plan);
    let done = swapped(&changes, "roomy_net");
    let mut problems = Vec::new();
    for via in single_vias(&snap, "roomy_net").iter().filter(|v| raising(&snap, "roomy_net", v)) {
        if !done.contains(&(via.x, via.y, via.via.clone())) {
            let reason = left_single_reason(&plan, "roomy_net", via).unwrap_or_else(|| "not listed".into());
            problems.push(format!("{} at ({}, {}) left single: {reason}", via.via, via.x, via.y));
        }
    }
    assert_no_problems("vias of the roomy net", &problems);
}

#[test]
fn report_counts_the_antenna_reason_by_cut_layer() {
    let plan = cached_plan("swap_antenna_room.part");
    let entries = plan.report["vias"]["left_single"].as_array().expect("vias.left_single is not a list");
    let layers = plan.report["vias"]["layers"].as_array().expect("vias.layers is not a list");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let mut total = 0;
    for layer in layers {
        let cut = layer["cut"].as_str().expect("layer without cut");
        let listed = entries.iter().filter(|e| e["reason"] == "antenna ratio" && snap.viadefs[e["via"].as_str().unwrap()].cut == cut).count() as i64;
        let counted = layer["reasons"]["antenna ratio"].as_i64().unwrap_or(0);
        assert_eq!(counted, listed, "{cut}: reasons count {counted} vias with antenna ratio, left_single lists {listed}");
        total += listed;
    }
    assert!(total > 0, "no via is left single for its antenna ratio");
    assert_eq!(plan.report["vias"]["reasons"]["antenna ratio"].as_i64().unwrap_or(0), total);
}

#[test]
fn over_case_breaks_the_limit_before_any_swap() {
    let snap = Snapshot::parse(&snapshot_text("swap_antenna_over.part"));
    let gate = metal3_of(&ratios(&snap, "over_net"), "u_g2");
    assert!(gate.value > gate.limit, "over gate: {}", gate.show());
    let raisers = single_vias(&snap, "over_net").into_iter().filter(|v| raising(&snap, "over_net", v)).count();
    assert!(raisers >= 3, "only {raisers} vias raise the over gate");
}

#[test]
fn no_swap_raises_a_gate_over_its_limit() {
    let plan = cached_plan("swap_antenna_over.part");
    let (snap, after, changes) = after_plan(&plan);
    assert!(
        !changes.changes.iter().any(|c| c.net() == "over_net" && matches!(c, Change::Jumper { .. } | Change::Diode { .. })),
        "over_net got a jumper or diode, so the case no longer keeps its violation"
    );
    let start = ratios(&snap, "over_net");
    let now = ratios(&after, "over_net");
    let mut problems = Vec::new();
    for old in start.iter().filter(|r| r.value > r.limit) {
        let new = now.iter().find(|r| r.key() == old.key()).expect("ratio lost after the plan");
        if new.value > old.value + 1e-9 {
            problems.push(format!("{} rose from {:.2}", new.show(), old.value));
        }
    }
    assert_no_problems("over_net after the plan", &problems);
}
