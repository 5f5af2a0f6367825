use crate::antenna::{pieces, placed_pin_pieces, ratios, violations, Piece, Ratio};
use crate::check::Checker;
use crate::geom::{snap_down, snap_nearest, snap_up, subtract, Rect};
use crate::layout::{Item, Kind, Layout};
use crate::snapshot::{InstKind, LayerKind, NetUse, Snapshot};
use crate::timing::Timing;
use serde_json::{json, Value};
use std::collections::HashSet;

// pin capacitance of the kit's antenna diode, charged to the net's budget
const DIODE_CAP: f64 = 1.1;
const JUMPER_FIRST_BUDGET: f64 = 10.0;
const DIODE_REACH_UM: i64 = 30;
const JUMPER_REACH_UM: i64 = 5;

#[derive(Clone, Debug)]
pub enum Token {
    Rect(usize, Rect),
    Via(usize, i64, i64),
}

pub enum Fix {
    Jumper { cut: (usize, Rect), add: Vec<Token> },
    Diode { gate: (usize, String), name: String, master: usize, x: i64, y: i64, orient: String, remove: Vec<usize>, add: Vec<Token> },
}

pub struct Outcome {
    pub net: usize,
    pub before: Vec<Ratio>,
    pub fix: Option<Fix>,
    pub reason: Option<String>,
}

/// nets that the reroute stage never moves
fn protected(snap: &Snapshot, net: usize) -> bool {
    let n = &snap.nets[net];
    n.dont_touch || n.shielded || n.net_use == NetUse::Clock
}

fn token_shapes(snap: &Snapshot, tokens: &[Token]) -> Vec<(usize, Rect)> {
    let mut out = Vec::new();
    for t in tokens {
        match t {
            Token::Rect(l, r) => out.push((*l, *r)),
            Token::Via(def, x, y) => {
                for (l, r) in &snap.viadefs[*def].rects {
                    out.push((*l, r.translate(*x, *y)));
                }
            }
        }
    }
    out
}

fn token_text(snap: &Snapshot, t: &Token) -> String {
    match t {
        Token::Rect(l, r) => format!("{}:{},{},{},{}", snap.layers[*l].name, r.x1, r.y1, r.x2, r.y2),
        Token::Via(def, x, y) => format!("@{}:{},{}", snap.viadefs[*def].name, x, y),
    }
}

fn single_cut_vias(snap: &Snapshot, below: usize) -> Option<(usize, Vec<usize>)> {
    let cut = (0..snap.layers.len()).find(|&l| snap.layers[l].cut.map(|c| c.below == below).unwrap_or(false))?;
    let mut defs: Vec<usize> = (0..snap.viadefs.len()).filter(|&d| snap.viadefs[d].cut == cut && snap.viadefs[d].cuts == 1).collect();
    defs.sort_by(|a, b| snap.viadefs[*a].name.cmp(&snap.viadefs[*b].name));
    Some((cut, defs))
}

fn clears(snap: &Snapshot, pieces: &[Piece]) -> Result<(), String> {
    let left: Vec<Ratio> = ratios(snap, pieces).into_iter().filter(|r| r.violates()).collect();
    match left.first() {
        None => Ok(()),
        Some(r) => Err(format!(
            "{} ratio {:.1} against {:.1} remains",
            snap.layers[r.layer].name,
            r.value(),
            r.limit
        )),
    }
}

fn added_cap(snap: &Snapshot, shapes: &[(usize, Rect)]) -> f64 {
    let um = snap.dbu as f64;
    let mut c = 0.0;
    for (l, r) in shapes {
        if let Some(rc) = snap.layers[*l].rc {
            c += rc.c_area * r.area() as f64 / (um * um) + rc.c_fringe * 2.0 * (r.width().max(r.height()) as f64 / um);
        }
    }
    c
}

/// layers on which a jumper may clear the net's violations, by the worst ratio left if the layer's whole partial
/// ratio left every gate, then the higher layer first
fn jumper_layers(snap: &Snapshot, base: &[Piece], violations: &[Ratio]) -> Vec<usize> {
    let all = ratios(snap, base);
    let partial = |v: &Ratio, layer: usize| {
        all.iter().find(|r| r.inst == v.inst && r.pin == v.pin && r.layer == layer).map(|r| r.partial).unwrap_or(0.0)
    };
    let order = |layer: usize| snap.layers[layer].order;

    let mut layers: Vec<usize> = Vec::new();
    for v in violations {
        layers.push(v.layer);
        if v.cumulative_check {
            layers.extend(
                all.iter()
                    .filter(|r| r.inst == v.inst && r.pin == v.pin && r.partial > 0.0)
                    .filter(|r| snap.layers[r.layer].kind == LayerKind::Routing && order(r.layer) < order(v.layer))
                    .map(|r| r.layer),
            );
        }
    }
    layers.sort_unstable();
    layers.dedup();

    rank_layers(layers, violations, partial, order)
}

fn rank_layers(layers: Vec<usize>, violations: &[Ratio], partial: impl Fn(&Ratio, usize) -> f64, order: impl Fn(usize) -> i64) -> Vec<usize> {
    let figure = |layer: usize| {
        violations
            .iter()
            .map(|v| {
                let taken = if (v.cumulative_check && order(layer) <= order(v.layer)) || layer == v.layer { partial(v, layer) } else { 0.0 };
                (v.value() - taken) / v.limit
            })
            .fold(f64::NEG_INFINITY, f64::max)
    };
    let mut ranked: Vec<(f64, usize)> = layers.into_iter().map(|l| (figure(l), l)).collect();
    ranked.sort_by(|a, b| a.0.total_cmp(&b.0).then(order(b.1).cmp(&order(a.1))));
    ranked.into_iter().map(|(_, l)| l).collect()
}

fn try_jumper(snap: &Snapshot, layout: &Layout, checker: &Checker, net: usize, base: &[Piece], violations: &[Ratio]) -> Result<Fix, String> {
    let mut reasons = Vec::new();
    for layer in jumper_layers(snap, base, violations) {
        match try_jumper_on(snap, layout, checker, net, base, violations, layer) {
            Ok(fix) => return Ok(fix),
            Err(e) => reasons.push(format!("on {}: {}", snap.layers[layer].name, e)),
        }
    }
    Err(reasons.join(", "))
}

fn try_jumper_on(snap: &Snapshot, layout: &Layout, checker: &Checker, net: usize, base: &[Piece], violations: &[Ratio], layer: usize) -> Result<Fix, String> {
    if snap.layers[layer].kind != LayerKind::Routing {
        return Err("violation on a cut layer".into());
    }
    let (cut_layer, defs) = single_cut_vias(snap, layer).ok_or("no layer above for a bridge")?;
    let above = snap.layers[cut_layer].cut.unwrap().above;
    let below_cut = (0..snap.layers.len()).find(|&l| snap.layers[l].cut.map(|c| c.above == layer).unwrap_or(false));
    let routing = snap.layers[layer].routing.unwrap();
    let bridge_width = snap.layers[above].routing.unwrap().width;
    let table = snap.layers[layer].spacing.clone().unwrap_or_default();
    let reach = JUMPER_REACH_UM * snap.dbu;

    let gate_rects: Vec<Rect> = base
        .iter()
        .filter(|p| p.pin.as_ref().is_some_and(|(inst, pin)| violations.iter().any(|v| v.inst == *inst && v.pin == *pin)))
        .map(|p| p.rect)
        .collect();
    // entry points onto the layer, nearest a violating gate first
    let entry_points = |on: &dyn Fn(&Piece) -> bool| {
        let mut points: Vec<(i64, i64, i64)> = base
            .iter()
            .filter(|p| on(p))
            .map(|p| {
                let (cx, cy) = ((p.rect.x1 + p.rect.x2) / 2, (p.rect.y1 + p.rect.y2) / 2);
                (gate_rects.iter().map(|g| p.rect.distance(g)).min().unwrap_or(0), cx, cy)
            })
            .collect();
        points.sort();
        points.dedup();
        points
    };
    let mut entries = entry_points(&|p: &Piece| Some(p.layer) == below_cut || (p.layer == layer && p.pin.is_some()));

    // A wire's far end, where it leaves for the layer above, comes last. Cutting it there takes only a few microns
    // off the gate's side, which clears a ratio just over its limit where the metal near the gate is crowded.
    for point in entry_points(&|p: &Piece| p.layer == cut_layer) {
        if !entries.contains(&point) {
            entries.push(point);
        }
    }

    let mut last = String::from("no wire on the violating layer next to an entry via");
    for &(_, cx, cy) in &entries {
        for (w, wire) in base.iter().enumerate() {
            if wire.layer != layer || wire.pin.is_some() || !wire.rect.contains_point(cx, cy) {
                continue;
            }
            if !snap.net_wires[net].iter().any(|&s| snap.wires[s].layer == layer && snap.wires[s].rect == wire.rect) {
                continue;
            }
            let horizontal = wire.rect.width() >= wire.rect.height();
            for &def in &defs {
                let pad = snap.viadefs[def].rects.iter().find(|(l, _)| *l == layer).map(|(_, r)| *r).unwrap();
                let (pad_low, pad_high) = if horizontal { (pad.x1, pad.x2) } else { (pad.y1, pad.y2) };
                // A via pad on the bridge's layer that is narrower than that layer's width (TopVia1 on TopMetal1) is
                // no legal shape alone, so the bridge runs over it to its far edge.
                let top = snap.viadefs[def].rects.iter().find(|(l, _)| *l == above).map(|(_, r)| *r).unwrap_or(pad);
                let (end_low, end_high) = if top.width().min(top.height()) < bridge_width {
                    let (top_low, top_high) = if horizontal { (top.x1, top.x2) } else { (top.y1, top.y2) };
                    (pad_low.min(top_low), pad_high.max(top_high))
                } else {
                    (pad_low, pad_high)
                };
                let gap = table.spacing(routing.width, reach).max(routing.width);
                let span = snap_up((pad_high - pad_low + gap + snap.dbu / 100).max(bridge_width - (end_high - end_low)), snap.grid);
                for direction in [1i64, -1] {
                    let mut offset = 0;
                    while offset <= reach {
                        let along = if horizontal { cx } else { cy };
                        let a = snap_nearest(along + direction * offset, snap.grid);
                        let b = a + direction * span;
                        offset += routing.pitch;
                        let (lo, hi) = (a.min(b), a.max(b));
                        let hole_lo = lo + pad_high;
                        let hole_hi = hi + pad_low;
                        if hole_hi - hole_lo < gap {
                            continue;
                        }
                        let (wl, wh) = if horizontal { (wire.rect.x1, wire.rect.x2) } else { (wire.rect.y1, wire.rect.y2) };
                        if lo + pad_low < wl || hi + pad_high > wh {
                            continue;
                        }
                        let (hole, bridge, via_a, via_b) = if horizontal {
                            let y = snap_nearest((wire.rect.y1 + wire.rect.y2) / 2, snap.grid);
                            (
                                Rect::new(hole_lo, wire.rect.y1, hole_hi, wire.rect.y2),
                                Rect::new(lo + end_low, y - bridge_width / 2, hi + end_high, y - bridge_width / 2 + bridge_width).snap_outward(snap.grid),
                                (lo, y),
                                (hi, y),
                            )
                        } else {
                            let x = snap_nearest((wire.rect.x1 + wire.rect.x2) / 2, snap.grid);
                            (
                                Rect::new(wire.rect.x1, hole_lo, wire.rect.x2, hole_hi),
                                Rect::new(x - bridge_width / 2, lo + end_low, x - bridge_width / 2 + bridge_width, hi + end_high).snap_outward(snap.grid),
                                (x, lo),
                                (x, hi),
                            )
                        };
                        // nothing else of the net may land in the hole
                        if base.iter().enumerate().any(|(k, p)| k != w && p.rect.overlaps(&hole) && (p.layer == layer || Some(p.layer) == below_cut || p.layer == cut_layer)) {
                            continue;
                        }
                        let add = vec![Token::Via(def, via_a.0, via_a.1), Token::Rect(above, bridge), Token::Via(def, via_b.0, via_b.1)];
                        let mut trial: Vec<Piece> = Vec::new();
                        for (k, p) in base.iter().enumerate() {
                            if k == w {
                                for piece in subtract(&p.rect, &hole) {
                                    trial.push(Piece { rect: piece, ..p.clone() });
                                }
                            } else {
                                trial.push(p.clone());
                            }
                        }
                        let shapes = token_shapes(snap, &add);
                        for (l, r) in &shapes {
                            trial.push(Piece::metal(*l, *r));
                        }
                        if let Err(e) = clears(snap, &trial) {
                            last = format!("jumper leaves {}", e);
                            continue;
                        }
                        if let Some(v) = checker.check_cut(layout, net, &shapes, &[], &[(layer, hole)]) {
                            last = format!("jumper blocked by {} against {}", v.rule, v.neighbour);
                            continue;
                        }
                        if let Some(v) = checker.min_area(layout, net, above, &bridge, &[]) {
                            last = format!("jumper bridge fails {}", v.rule);
                            continue;
                        }
                        return Ok(Fix::Jumper { cut: (layer, hole), add });
                    }
                }
            }
        }
    }
    Err(last)
}

#[allow(clippy::too_many_arguments)]
fn try_diode(
    snap: &Snapshot,
    layout: &Layout,
    checker: &Checker,
    net: usize,
    base: &[Piece],
    violation: &Ratio,
    used: &HashSet<usize>,
    serial: usize,
) -> Result<Fix, String> {
    let diode = (0..snap.masters.len())
        .filter(|&m| snap.masters[m].class == "diode")
        .min_by_key(|&m| (snap.masters[m].name != "sg13g2_antennanp", snap.masters[m].name.clone()))
        .ok_or("the snapshot has no diode master")?;
    let master = &snap.masters[diode];
    let signal = master.pins.iter().find(|p| p.pin_use.eq_ignore_ascii_case("signal")).map(|p| p.name.clone()).ok_or("diode master has no signal pin")?;
    let metal1 = snap.routing_layers()[0];
    let (_, defs) = single_cut_vias(snap, metal1).ok_or("no via above Metal1")?;
    let metal2 = snap.layers[snap.layers[snap.viadefs[defs[0]].cut].cut.unwrap().above].clone();
    let metal2_index = snap.layer_index[&metal2.name];
    let width = metal2.routing.unwrap().width;

    let gate = &snap.insts[violation.inst];
    let gate_rect = base.iter().find(|p| p.pin.as_ref() == Some(&(violation.inst, violation.pin.clone()))).map(|p| p.rect).unwrap();
    let row_height = snap.sites.first().map(|s| s.2).unwrap_or(gate.bbox.height());
    let reach = DIODE_REACH_UM * snap.dbu;

    // runs of abutting fillers and decaps near the gate
    let mut spare: Vec<usize> = (0..snap.insts.len())
        .filter(|&i| {
            let inst = &snap.insts[i];
            matches!(inst.kind, InstKind::Filler | InstKind::Decap)
                && !used.contains(&i)
                && (inst.y - gate.y).abs() <= row_height
                && inst.bbox.distance(&gate_rect) <= reach
        })
        .collect();
    spare.sort_by_key(|&i| (snap.insts[i].y, snap.insts[i].x));
    let mut options: Vec<(i64, Vec<usize>)> = Vec::new();
    for start in 0..spare.len() {
        let mut run = vec![spare[start]];
        let mut end = snap.insts[spare[start]].bbox.x2;
        let mut k = start + 1;
        while end - snap.insts[spare[start]].x < master.width && k < spare.len() {
            let next = &snap.insts[spare[k]];
            if next.y != snap.insts[spare[start]].y || next.x != end {
                break;
            }
            run.push(spare[k]);
            end = next.bbox.x2;
            k += 1;
        }
        let first = &snap.insts[spare[start]];
        if end - first.x >= master.width && run.iter().filter(|&&i| snap.insts[i].kind == InstKind::Decap).count() <= 1 {
            let footprint = Rect::new(first.x, first.y, first.x + master.width, first.y + master.height);
            if footprint.distance(&gate_rect) <= reach && !snap.placement_blockages.iter().any(|b| b.overlaps(&footprint)) {
                options.push((footprint.distance(&gate_rect), run));
            }
        }
    }
    options.sort();
    if options.is_empty() {
        return Err(format!("no free filler gap of {} sites within {} um of the gate", master.width / snap.sites.first().map(|s| s.1).unwrap_or(1).max(1), DIODE_REACH_UM));
    }

    let targets: Vec<Rect> = base.iter().filter(|p| p.layer == metal2_index && p.pin.is_none()).map(|p| p.rect).collect();
    if targets.is_empty() {
        return Err("the net has no Metal2 for a diode stub".into());
    }
    let name = format!("burnish_diode_{}", serial);
    let mut last = String::new();
    for (_, run) in options {
        let first = &snap.insts[run[0]];
        let orient = first.orient.clone();
        let pins = placed_pin_pieces(snap, diode, &signal, first.x, first.y, &orient, usize::MAX);
        let mut pin_rects: Vec<Rect> = pins.iter().filter(|p| p.layer == metal1).map(|p| p.rect).collect();
        pin_rects.sort_by_key(|r| std::cmp::Reverse(r.area()));
        for &def in &defs {
            // the via's Metal1 pad must lie inside one pin rectangle, since a pad that overhangs a thin bar of the
            // pin leaves a notch against the pin's other rectangles
            let Some((vx, vy)) = pin_rects.iter().find_map(|pin| {
                let (vx, vy) = (snap_down((pin.x1 + pin.x2) / 2, snap.grid), snap_down((pin.y1 + pin.y2) / 2, snap.grid));
                let pads = token_shapes(snap, &[Token::Via(def, vx, vy)]);
                pads.iter().filter(|(l, _)| *l == metal1).all(|(_, pad)| pin.contains(pad)).then_some((vx, vy))
            }) else {
                last = format!("no pin rectangle of {} holds the pad of {}", master.name, snap.viadefs[def].name);
                continue;
            };
            let mut ordered = targets.clone();
            ordered.sort_by_key(|t| (t.distance(&Rect::new(vx, vy, vx, vy)), *t));
            for target in ordered.iter().take(3) {
                // a stub that lands on the middle of an odd-width wire moves to the grid, keeping the layer's width
                let tx = snap_nearest(land(vx, target.x1, target.x2, width), snap.grid);
                let ty = snap_nearest(land(vy, target.y1, target.y2, width), snap.grid);
                for vertical_first in [true, false] {
                    let h = width / 2;
                    let mut add = vec![Token::Via(def, vx, vy)];
                    let corner = if vertical_first { (vx, ty) } else { (tx, vy) };
                    let segments = [((vx, vy), corner), (corner, (tx, ty))];
                    for ((x1, y1), (x2, y2)) in segments {
                        if x1 == x2 && y1 == y2 {
                            continue;
                        }
                        add.push(Token::Rect(metal2_index, Rect::new(x1.min(x2) - h, y1.min(y2) - h, x1.max(x2) + h, y1.max(y2) + h)));
                    }
                    let shapes = token_shapes(snap, &add);
                    let mut trial: Vec<Piece> = base.to_vec();
                    trial.extend(pins.iter().cloned());
                    for (l, r) in &shapes {
                        trial.push(Piece::metal(*l, *r));
                    }
                    if let Err(e) = clears(snap, &trial) {
                        last = format!("diode leaves {}", e);
                        continue;
                    }
                    let mut checked: Vec<(usize, Rect)> = shapes.clone();
                    checked.extend(pins.iter().map(|p| (p.layer, p.rect)));
                    let skip: Vec<(usize, usize)> = run
                        .iter()
                        .flat_map(|&i| {
                            layout.layers[metal1].items.iter().enumerate().filter(move |(_, it)| it.kind == Kind::Pin && it.source == i).map(move |(k, _)| (metal1, k))
                        })
                        .collect();
                    if let Some(v) = checker.check(layout, net, &checked, &skip) {
                        last = format!("diode stub blocked by {} against {}", v.rule, v.neighbour);
                        continue;
                    }
                    return Ok(Fix::Diode {
                        gate: (violation.inst, violation.pin.clone()),
                        name,
                        master: diode,
                        x: first.x,
                        y: first.y,
                        orient,
                        remove: run.clone(),
                        add,
                    });
                }
            }
        }
    }
    Err(last)
}

pub fn plan(snap: &Snapshot, layout: &mut Layout, checker: &Checker, timing: &mut Timing) -> Vec<Outcome> {
    let mut outcomes = Vec::new();
    let mut used: HashSet<usize> = HashSet::new();
    let mut serial = 0;
    let taken: HashSet<&str> = snap.insts.iter().map(|i| i.name.as_str()).collect();
    for found in violations(snap) {
        let net = found.net;
        let base = pieces(snap, net);
        let first = found.ratios[0].clone();
        let jumper_first = timing.nets[net].setup < JUMPER_FIRST_BUDGET;
        let mut reasons = Vec::new();
        let mut chosen = None;
        if snap.nets[net].dont_touch {
            reasons.push("net is dont_touch".to_string());
        } else {
            for attempt in if jumper_first { ["jumper", "diode"] } else { ["diode", "jumper"] } {
                let result = if attempt == "jumper" {
                    try_jumper(snap, layout, checker, net, &base, &found.ratios)
                } else {
                    serial += 1;
                    while taken.contains(format!("burnish_diode_{}", serial).as_str()) {
                        serial += 1;
                    }
                    try_diode(snap, layout, checker, net, &base, &first, &used, serial)
                };
                match result {
                    Ok(fix) => {
                        let (shapes, extra) = match &fix {
                            Fix::Jumper { add, .. } => (token_shapes(snap, add), 0.0),
                            Fix::Diode { add, .. } => (token_shapes(snap, add), DIODE_CAP),
                        };
                        let c = added_cap(snap, &shapes) + extra;
                        if !timing.charge(&[(net, c)]) {
                            reasons.push(format!("{} exceeds the net's timing budget", attempt));
                            continue;
                        }
                        for (l, r) in &shapes {
                            layout.layers[*l].add(Item { rect: *r, net: Some(net), kind: Kind::Added, source: net });
                        }
                        if let Fix::Diode { remove, master, x, y, orient, .. } = &fix {
                            used.extend(remove.iter().copied());
                            let m = &snap.masters[*master];
                            for pin in &m.pins {
                                let rect = crate::geom::transform(&pin.rect, orient, *x, *y, m.width, m.height);
                                let owner = if pin.pin_use.eq_ignore_ascii_case("signal") { Some(net) } else { None };
                                layout.layers[pin.layer].add(Item { rect, net: owner, kind: Kind::Added, source: net });
                            }
                        }
                        chosen = Some(fix);
                        break;
                    }
                    Err(reason) => reasons.push(format!("{}: {}", attempt, reason)),
                }
            }
        }
        if chosen.is_none() && protected(snap, net) {
            reasons.push("no reroute, since the reroute stage never moves a clock, dont_touch or shielded net".to_string());
        }
        let reason = if chosen.is_none() { Some(reasons.join("; ")) } else { None };
        outcomes.push(Outcome { net, before: found.ratios, fix: chosen, reason });
    }
    outcomes
}

/// wire and pin pieces of a net as its fix leaves them
pub fn fixed_pieces(snap: &Snapshot, fix: &Fix, pieces: &mut Vec<Piece>) {
    let add = match fix {
        Fix::Jumper { cut: (layer, hole), add } => {
            let mut kept = Vec::with_capacity(pieces.len());
            for piece in pieces.drain(..) {
                if piece.layer == *layer && piece.pin.is_none() && piece.rect.overlaps(hole) {
                    kept.extend(subtract(&piece.rect, hole).into_iter().map(|rect| Piece { rect, ..piece.clone() }));
                } else {
                    kept.push(piece);
                }
            }
            *pieces = kept;
            add
        }
        Fix::Diode { master, x, y, orient, add, .. } => {
            let m = &snap.masters[*master];
            if let Some(signal) = m.pins.iter().find(|p| p.pin_use.eq_ignore_ascii_case("signal")) {
                pieces.extend(placed_pin_pieces(snap, *master, &signal.name, *x, *y, orient, usize::MAX));
            }
            add
        }
    };
    for (layer, rect) in token_shapes(snap, add) {
        pieces.push(Piece::metal(layer, rect));
    }
}

pub fn changes(snap: &Snapshot, outcomes: &[Outcome], out: &mut String) {
    let mut jumpers = 0;
    let mut diodes = 0;
    let mut reroutes = 0;
    for o in outcomes {
        let net = &snap.nets[o.net].name;
        match &o.fix {
            Some(Fix::Jumper { cut, add }) => {
                jumpers += 1;
                let tokens: Vec<String> = add.iter().map(|t| token_text(snap, t)).collect();
                out.push_str(&format!("jumper j{} {} {} {}\n", jumpers, net, token_text(snap, &Token::Rect(cut.0, cut.1)), tokens.join(" ")));
            }
            Some(Fix::Diode { gate, name, master, x, y, orient, remove, add }) => {
                diodes += 1;
                let tokens: Vec<String> = add.iter().map(|t| token_text(snap, t)).collect();
                let removed: Vec<&str> = remove.iter().map(|&i| snap.insts[i].name.as_str()).collect();
                out.push_str(&format!(
                    "diode d{} {} {} {} {} {} {} {} {} {} {}\n",
                    diodes,
                    net,
                    snap.insts[gate.0].name,
                    gate.1,
                    name,
                    snap.masters[*master].name,
                    x,
                    y,
                    orient,
                    removed.join(","),
                    tokens.join(" ")
                ));
            }
            None if protected(snap, o.net) => {}
            None => {
                // no jumper or diode fits, so the net goes to the reroute stage with a layer-jump guide
                let layer = o.before[0].layer;
                let routing = snap.routing_layers();
                let signal_top = snap.wires.iter().map(|w| w.layer).max_by_key(|&l| snap.layers[l].order);
                let above = routing.iter().copied().find(|&l| snap.layers[l].order > snap.layers[layer].order);
                if let (Some(low), Some(high)) = (above, signal_top) {
                    let high = if snap.layers[high].order < snap.layers[low].order { low } else { high };
                    reroutes += 1;
                    out.push_str(&format!("reroute r{} {} {} {}\n", reroutes, net, snap.layers[low].name, snap.layers[high].name));
                }
            }
        }
    }
}

pub fn section(snap: &Snapshot, outcomes: &[Outcome]) -> Value {
    let mut out = Vec::new();
    for o in outcomes {
        let fix = match &o.fix {
            Some(Fix::Jumper { .. }) => "jumper",
            Some(Fix::Diode { .. }) => "diode",
            None => "none",
        };
        for r in &o.before {
            out.push(json!({
                "net": snap.nets[o.net].name,
                "inst": snap.insts[r.inst].name,
                "pin": r.pin,
                "layer": snap.layers[r.layer].name,
                "check": if r.cumulative_check { "cumulative" } else { "partial" },
                "partial": crate::report::round(r.partial, 2),
                "cumulative": crate::report::round(r.cumulative, 2),
                "limit": crate::report::round(r.limit, 2),
                "fix": fix,
                "reason": o.reason,
            }));
        }
    }
    Value::Array(out)
}

#[cfg(test)]
mod tests {
    use super::*;

    fn over(inst: usize, cumulative: f64) -> Ratio {
        Ratio { inst, pin: "A".into(), layer: 5, partial: 0.0, cumulative, limit: 200.0, cumulative_check: true }
    }

    #[test]
    fn layers_of_two_gates_are_ranked_by_the_worst_ratio_left() {
        // layer indices are the process orders: Metal1 1, Metal2 3, Metal3 5
        let partials = [[(1, 0.0), (3, 170.0), (5, 80.0)], [(1, 150.0), (3, 30.0), (5, 50.0)]];
        let violations = [over(0, 250.0), over(1, 230.0)];
        let partial = |v: &Ratio, layer: usize| partials[v.inst].iter().find(|p| p.0 == layer).map(|p| p.1).unwrap();
        assert_eq!(rank_layers(vec![1, 3, 5], &violations, partial, |l| l as i64), vec![5, 3, 1]);
        // the first gate alone puts Metal2 first
        assert_eq!(rank_layers(vec![3, 5], &violations[..1], partial, |l| l as i64), vec![3, 5]);
    }

    #[test]
    fn equal_figures_take_the_higher_layer_first() {
        let violations = [over(0, 250.0)];
        assert_eq!(rank_layers(vec![1, 3, 5], &violations, |_, _| 60.0, |l| l as i64), vec![5, 3, 1]);
    }
}

// A stub's centre line on a target span; a target narrower than the stub gets its middle, where the stub overhangs
// both of its sides.
fn land(at: i64, low: i64, high: i64, width: i64) -> i64 {
    if high - low < width {
        (low + high) / 2
    } else {
        at.clamp(low + width / 2, high - width / 2)
    }
}
