use crate::feedback::{net_scales, Feedback};
use crate::geom::{snap_down, snap_up, union_area, Rect};
use crate::layout::{entry, envelope, inst_layers, is_macro, Entry, Kind, LayerShapes, Layout};
use crate::snapshot::{FillRule, InstKind, NetUse, Snapshot};
use crate::timing::Timing;
use crate::windows::deck_windows;
use minilp::{ComparisonOp, OptimizationDirection, Problem};
use rstar::RTree;
use std::collections::BTreeMap;

const TIERS: usize = 4;
const TIER_COST: [f64; TIERS] = [1.0, 4.0, 16.0, 64.0];
// the clock band, used only where the rest of a layer cannot meet a floor
const BAND: usize = 3;
// nets below this setup budget (ps) count as critical for the tiers
const CRITICAL_BUDGET: f64 = 20.0;
// fill beside a wire is charged out to this distance (um), past the extractor's reach of ten pitches
const COUPLING_REACH: i64 = 10;
// packing windows are this many fill pitches on a side
const PACK_SPAN: i64 = 5;
// fringe band of a wire toward fill on other layers (nm), the widest spacing of the kit's extraction table
const FRINGE_REACH_NM: i64 = 2520;
// a plane two or more layers away raises a wire by under a quarter of what the adjacent layer does
const FAR_LAYER_SHARE: f64 = 0.25;
// least weight of a fringe side however close its neighbour, because OpenRCX still adds about half the
// open-side figure under a bus wire at minimum spacing
const FRINGE_FLOOR: f64 = 0.5;

#[derive(Clone, Debug)]
pub struct Candidate {
    pub rect: Rect,
    pub tile: usize,
    pub tier: usize,
    pub cost: f64,
    pub loads: Vec<(usize, f64)>,
}

#[derive(Clone, Debug)]
pub struct WindowResult {
    pub layer: usize,
    pub rect: Rect,
    pub before: f64,
    pub edits: f64,
    pub after: f64,
    pub min: f64,
    pub max: f64,
    pub planned_min: f64,
    pub reason: Option<String>,
}

#[derive(Clone, Debug)]
pub struct LayerResult {
    pub layer: usize,
    pub before: f64,
    pub after: f64,
    pub min: Option<f64>,
    pub max: Option<f64>,
    pub edits: f64,
    pub shapes: usize,
    pub dropped: usize,
    pub clock_band: f64,
    pub reason: Option<String>,
}

#[derive(Default)]
pub struct FillResult {
    pub shapes: Vec<(usize, Rect)>,
    pub windows: Vec<WindowResult>,
    pub layers: Vec<LayerResult>,
}

/// tile edges: the die and every window edge of every layer
pub fn tiles(snap: &Snapshot) -> Vec<Rect> {
    let die = snap.die;
    let mut xs = vec![die.x1, die.x2];
    let mut ys = vec![die.y1, die.y2];
    for layer in &snap.layers {
        if let Some(w) = layer.density_window {
            for r in deck_windows(&die, w.size, w.step) {
                xs.push(r.x1);
                xs.push(r.x2);
                ys.push(r.y1);
                ys.push(r.y2);
            }
        }
    }
    xs.sort_unstable();
    xs.dedup();
    ys.sort_unstable();
    ys.dedup();
    let mut out = Vec::new();
    for i in 0..xs.len() - 1 {
        for j in 0..ys.len() - 1 {
            out.push(Rect::new(xs[i], ys[j], xs[i + 1], ys[j + 1]));
        }
    }
    out
}

/// fill-free zones of one layer, each already grown by its margin
fn blockers(snap: &Snapshot, layout: &Layout, feedback: &Feedback, layer: usize, rule: &FillRule, band: bool) -> Vec<Rect> {
    let um = snap.dbu;
    let mut out: Vec<Rect> = Vec::new();
    let neighbours = snap.neighbours(layer);

    // metal of every net and instance
    // the shapes of swapped vias stay in, because apply checks fill against the block as exported
    for item in &layout.layers[layer].items {
        out.push(item.rect.grow(rule.space_metal));
    }

    // instances with metal of their own on this layer
    for (i, inst) in snap.insts.iter().enumerate() {
        if !inst_layers(snap, i).contains(&layer) {
            continue;
        }

        // a filler cell holds only its rails, so the space between them takes fill
        if inst.kind == InstKind::Filler {
            let master = &snap.masters[inst.master];
            for pin in master.pins.iter().filter(|pin| pin.layer == layer) {
                out.push(snap.inst_shape(inst, &pin.rect).grow(rule.space_metal));
            }
            for (_, rect) in master.obs.iter().filter(|(obs_layer, _)| *obs_layer == layer) {
                out.push(snap.inst_shape(inst, rect).grow(rule.space_metal));
            }
            continue;
        }
        out.push(inst.bbox.grow(rule.space_metal));
    }

    // macro pin corridors
    for (i, inst) in snap.insts.iter().enumerate() {
        if !is_macro(snap, i) {
            continue;
        }
        let corridor = 5 * um;
        let b = inst.bbox;
        let master = &snap.masters[inst.master];
        let mut edges = [false; 4];
        for pin in &master.pins {
            let r = snap.inst_shape(inst, &pin.rect);
            let distances = [r.x1 - b.x1, r.y1 - b.y1, b.x2 - r.x2, b.y2 - r.y2];
            let nearest = (0..4).min_by_key(|&k| distances[k]).unwrap();
            edges[nearest] = true;
        }
        let strips = [
            Rect::new(b.x1 - corridor, b.y1, b.x1, b.y2),
            Rect::new(b.x1, b.y1 - corridor, b.x2, b.y1),
            Rect::new(b.x2, b.y1, b.x2 + corridor, b.y2),
            Rect::new(b.x1, b.y2, b.x2, b.y2 + corridor),
        ];
        for k in 0..4 {
            if edges[k] {
                out.push(strips[k].grow(rule.space_metal));
            }
        }
    }

    // block pins
    for b in &snap.bterms {
        if b.layer == layer {
            out.push(b.rect.grow((2 * um).max(rule.space_metal)));
        }
    }

    // a net whose budget feedback has scaled it to a quarter or less failed verify twice, so the coupling model
    // does not hold for it and it keeps fill beyond the extraction's reach; a net already over its slew or
    // capacitance limit at the start has no room that halving could take from, so one failure is enough
    let scale = net_scales(snap.nets.len(), &feedback.net_factors);
    let no_room = |net: usize| snap.nets[net].timing.as_ref().is_some_and(|t| t.slew_slack <= 0.0 || t.cap_slack <= 0.0);

    // protected and clock nets, on their layers and the ones above and below
    let margin_of = |net: usize| -> Option<i64> {
        let n = &snap.nets[net];
        if scale[net] <= 0.25 || (scale[net] < 1.0 && no_room(net)) {
            Some(5 * um)
        } else if n.net_use == NetUse::Clock && !band {
            Some(3 * um)
        } else if n.dont_touch || n.shielded || n.net_use == NetUse::Clock {
            Some(2 * um)
        } else {
            None
        }
    };
    // a neighbour layer keeps half the margin, and the fill-to-metal space does not apply there
    for l in std::iter::once(layer).chain(neighbours.iter().copied()) {
        for item in &layout.layers[l].items {
            let Some(margin) = item.net.and_then(margin_of) else { continue };
            let grown = if l == layer { item.rect.grow(margin.max(rule.space_metal)) } else { item.rect.grow(margin / 2) };
            out.push(grown);
        }
    }

    // declared blockages and rejected areas
    for (l, rect) in &snap.blockages {
        if l.is_none() || *l == Some(layer) {
            out.push(*rect);
        }
    }
    for (l, rect) in &feedback.reject_fills {
        if *l == layer {
            out.push(*rect);
        }
    }
    out
}

fn common_multiple(a: i64, b: i64) -> i64 {
    let (mut x, mut y) = (a, b);
    while y != 0 {
        (x, y) = (y, x % y);
    }
    a / x * b
}

/// largest empty rectangle inside `area` that avoids every obstacle, sides at least `min`,
/// judged and returned at no more than `max` a side from its lower left corner
fn largest_empty(area: &Rect, obstacles: &[Rect], min: i64, max: i64) -> Option<Rect> {
    let clip = |x: i64, y: i64, w: i64, h: i64| Rect::new(x, y, x + w.min(max), y + h.min(max));
    if obstacles.is_empty() {
        return Some(clip(area.x1, area.y1, area.width(), area.height()));
    }
    if obstacles.iter().any(|o| o.contains(area)) {
        return None;
    }

    // grid of the obstacle edges
    let mut xs = vec![area.x1, area.x2];
    let mut ys = vec![area.y1, area.y2];
    for o in obstacles {
        for x in [o.x1, o.x2] {
            if x > area.x1 && x < area.x2 {
                xs.push(x);
            }
        }
        for y in [o.y1, o.y2] {
            if y > area.y1 && y < area.y2 {
                ys.push(y);
            }
        }
    }
    xs.sort_unstable();
    xs.dedup();
    ys.sort_unstable();
    ys.dedup();
    let columns = xs.len() - 1;
    let rows = ys.len() - 1;
    let mut blocked = vec![false; columns * rows];
    for o in obstacles {
        let i1 = xs.partition_point(|&x| x <= o.x1).saturating_sub(1);
        let i2 = xs.partition_point(|&x| x < o.x2).min(columns);
        let j1 = ys.partition_point(|&y| y <= o.y1).saturating_sub(1);
        let j2 = ys.partition_point(|&y| y < o.y2).min(rows);
        for j in j1..j2 {
            for i in i1..i2 {
                blocked[j * columns + i] = true;
            }
        }
    }

    // each row top closes a histogram of free heights, and the stack yields every maximal rectangle
    let mut bottom = vec![0usize; columns];
    let mut best: Option<Rect> = None;
    let mut best_area = 0;
    let mut stack: Vec<(usize, i64)> = Vec::with_capacity(columns + 1);
    for j in 0..rows {
        for i in 0..columns {
            if blocked[j * columns + i] {
                bottom[i] = j + 1;
            }
        }
        let top = ys[j + 1];
        stack.clear();
        for i in 0..=columns {
            let h = if i < columns && bottom[i] <= j { top - ys[bottom[i]] } else { 0 };
            let mut start = i;
            while let Some(&(left, height)) = stack.last() {
                if height < h {
                    break;
                }
                stack.pop();
                let w = xs[i] - xs[left];
                if w >= min && height >= min && w.min(max) * height.min(max) > best_area {
                    best_area = w.min(max) * height.min(max);
                    best = Some(clip(xs[left], top - height, w, height));
                }
                start = left;
            }
            if h > 0 {
                stack.push((start, h));
            }
        }
    }
    best
}

/// pack fill shapes into one window interior, largest first
fn pack(interior: &Rect, mut obstacles: Vec<Rect>, rule: &FillRule, grid: i64) -> Vec<Rect> {
    // obstacle edges go out to the grid so that every shape found lies on it
    for o in obstacles.iter_mut() {
        *o = Rect::new(snap_down(o.x1, grid), snap_down(o.y1, grid), snap_up(o.x2, grid), snap_up(o.y2, grid));
    }
    let mut out = Vec::new();
    while let Some(r) = largest_empty(interior, &obstacles, rule.min, rule.max) {
        out.push(r);
        obstacles.push(r.grow(snap_up(rule.space_fill, grid)));
    }
    out
}

/// metal of each master on a layer outside its own pins, in DBU squared
pub fn hidden_metal(snap: &Snapshot, layer: usize) -> Vec<f64> {
    snap.masters
        .iter()
        .map(|master| {
            let fraction = master.density.iter().filter(|(l, _)| *l == layer).map(|(_, f)| *f).sum::<f64>();
            if fraction <= 0.0 {
                return 0.0;
            }
            let outline = Rect::new(0, 0, master.width, master.height);
            let pins: Vec<Rect> = master.pins.iter().filter(|p| p.layer == layer).map(|p| p.rect).collect();
            (fraction * outline.area() as f64 - union_area(&pins, &outline) as f64).max(0.0)
        })
        .collect()
}

/// wires beside a fill shape on its own layer within `reach`: net, run and gap in DBU
/// where shapes of one net overlap on a side, each part of the run is taken at its nearest gap
fn beside(shapes: &LayerShapes, fill: &Rect, reach: i64, chargeable: &dyn Fn(Option<usize>) -> Option<usize>) -> Vec<(usize, i64, i64)> {
    let mut found: Vec<(usize, u8, i64, i64, i64)> = Vec::new();
    let rows = Rect::new(fill.x1 - reach, fill.y1, fill.x2 + reach, fill.y2);
    let columns = Rect::new(fill.x1, fill.y1 - reach, fill.x2, fill.y2 + reach);
    for index in shapes.query(&rows) {
        let item = &shapes.items[index];
        let Some(net) = chargeable(item.net) else { continue };
        let r = item.rect;
        let (lo, hi) = (r.y1.max(fill.y1), r.y2.min(fill.y2));
        if lo >= hi {
            continue;
        }
        if r.x1 >= fill.x2 {
            found.push((net, 0, r.x1 - fill.x2, lo, hi));
        } else if r.x2 <= fill.x1 {
            found.push((net, 1, fill.x1 - r.x2, lo, hi));
        }
    }
    for index in shapes.query(&columns) {
        let item = &shapes.items[index];
        let Some(net) = chargeable(item.net) else { continue };
        let r = item.rect;
        let (lo, hi) = (r.x1.max(fill.x1), r.x2.min(fill.x2));
        if lo >= hi {
            continue;
        }
        if r.y1 >= fill.y2 {
            found.push((net, 2, r.y1 - fill.y2, lo, hi));
        } else if r.y2 <= fill.y1 {
            found.push((net, 3, fill.y1 - r.y2, lo, hi));
        }
    }
    found.sort_unstable();

    let mut out = Vec::new();
    let mut covered: Vec<(i64, i64)> = Vec::new();
    for (k, &(net, side, gap, lo, hi)) in found.iter().enumerate() {
        if k == 0 || (found[k - 1].0, found[k - 1].1) != (net, side) {
            covered.clear();
        }
        let run = cover(&mut covered, lo, hi);
        if run > 0 {
            out.push((net, run, gap));
        }
    }
    out
}

/// one long side of a wire shape that a fill shape on another layer reaches, along the shape's axis
struct FringeSide {
    horizontal: bool,
    high: bool,
    edge: i64,
    lo: i64,
    hi: i64,
}

/// sides of `wire` whose fringe band of width `reach` the fill meets, each with the span of the wire it faces
fn fringe_sides(wire: &Rect, fill: &Rect, reach: i64) -> Vec<FringeSide> {
    let horizontal = wire.width() >= wire.height();
    let (lo, hi, c0, c1, f0, f1) = if horizontal {
        (wire.x1.max(fill.x1), wire.x2.min(fill.x2), wire.y1, wire.y2, fill.y1, fill.y2)
    } else {
        (wire.y1.max(fill.y1), wire.y2.min(fill.y2), wire.x1, wire.x2, fill.x1, fill.x2)
    };
    let mut out = Vec::new();
    if lo >= hi {
        return out;
    }
    if f0 < c1 && f1 > c0 - reach {
        out.push(FringeSide { horizontal, high: false, edge: c0, lo, hi });
    }
    if f1 > c0 && f0 < c1 + reach {
        out.push(FringeSide { horizontal, high: true, edge: c1, lo, hi });
    }
    out
}

/// parts of [lo, hi] not yet in a sorted list of disjoint intervals, which then takes them in
fn fresh(covered: &mut Vec<(i64, i64)>, lo: i64, hi: i64) -> Vec<(i64, i64)> {
    let mut out = Vec::new();
    let mut at = lo;
    for &(a, b) in covered.iter() {
        if b <= at || a >= hi {
            continue;
        }
        if a > at {
            out.push((at, a));
        }
        at = at.max(b);
    }
    if at < hi {
        out.push((at, hi));
    }
    cover(covered, lo, hi);
    out
}

/// length of [lo, hi] along a side in DBU, each part weighted by d / reach, at least the floor, with d
/// the distance from the side to the nearest other metal on the wire's layer within reach
fn open_length(shapes: &LayerShapes, wire: usize, side: &FringeSide, lo: i64, hi: i64, reach: i64) -> f64 {
    let rect = shapes.items[wire].rect;
    let (c0, c1) = if side.horizontal { (rect.y1, rect.y2) } else { (rect.x1, rect.x2) };
    let band = match (side.horizontal, side.high) {
        (true, true) => Rect::new(lo, c1, hi, c1 + reach),
        (true, false) => Rect::new(lo, c0 - reach, hi, c0),
        (false, true) => Rect::new(c1, lo, c1 + reach, hi),
        (false, false) => Rect::new(c0 - reach, lo, c0, hi),
    };
    let mut near: Vec<(i64, i64, i64)> = Vec::new();
    for index in shapes.query(&band) {
        if index == wire {
            continue;
        }
        let r = shapes.items[index].rect;
        let (a0, a1, r0, r1) = if side.horizontal { (r.x1, r.x2, r.y1, r.y2) } else { (r.y1, r.y2, r.x1, r.x2) };
        if r0 < c1 && r1 > c0 {
            continue;
        }
        let d = if side.high { r0 - c1 } else { c0 - r1 };
        let (a, b) = (a0.max(lo), a1.min(hi));
        if d >= 0 && d < reach && a < b {
            near.push((a, b, d));
        }
    }
    let mut cuts: Vec<i64> = near.iter().flat_map(|&(a, b, _)| [a, b]).chain([lo, hi]).collect();
    cuts.sort_unstable();
    cuts.dedup();
    let mut total = 0.0;
    for pair in cuts.windows(2) {
        let d = near.iter().filter(|&&(a, b, _)| a <= pair[0] && b >= pair[1]).map(|&(_, _, d)| d).min().unwrap_or(reach);
        total += (pair[1] - pair[0]) as f64 * (d as f64 / reach as f64).max(FRINGE_FLOOR);
    }
    total
}

/// add an interval to a sorted list of disjoint ones, and return the length that was not yet in it
fn cover(covered: &mut Vec<(i64, i64)>, lo: i64, hi: i64) -> i64 {
    let mut inside = 0;
    let (mut start, mut end) = (lo, hi);
    let mut kept = Vec::with_capacity(covered.len() + 1);
    for &(a, b) in covered.iter() {
        if b < start || a > end {
            kept.push((a, b));
            continue;
        }
        inside += b.min(hi) - a.max(lo);
        start = start.min(a);
        end = end.max(b);
    }
    kept.push((start, end));
    kept.sort_unstable();
    *covered = kept;
    hi - lo - inside
}

pub struct LayerPlan {
    pub candidates: Vec<Candidate>,
    pub existing: Vec<f64>,
    pub input: Vec<f64>,
}

/// metal per tile of one layer: of the input block, and with the plan's edits
fn tile_metal(snap: &Snapshot, layout: &Layout, layer: usize, tiles: &[Rect], edited: bool) -> Vec<f64> {
    let dbu2 = (snap.dbu * snap.dbu) as f64;

    // pins join the drawn shapes in one union and leave the master's density figure, because
    // the cell rails also lie under the followpin special wires and would otherwise count twice
    // a via replaced by a swap is marked removed, and still counts in the input block
    let metal: Vec<Rect> = layout.layers[layer]
        .items
        .iter()
        .filter(|i| match i.kind {
            Kind::Wire | Kind::Via | Kind::Swire | Kind::Bterm | Kind::Pin => true,
            Kind::Added => edited,
            Kind::Removed => !edited,
            _ => false,
        })
        .map(|i| i.rect)
        .collect();
    let mut existing = vec![0.0; tiles.len()];
    let metal_tree: RTree<Entry> = RTree::bulk_load(metal.iter().enumerate().map(|(i, r)| entry(r, i)).collect());
    for (t, tile) in tiles.iter().enumerate() {
        let inside: Vec<Rect> =
            metal_tree.locate_in_envelope_intersecting(&envelope(tile)).map(|e| metal[e.data as usize]).collect();
        existing[t] = union_area(&inside, tile) as f64 / dbu2;
    }
    let hidden = hidden_metal(snap, layer);
    for inst in &snap.insts {
        let area = hidden[inst.master];
        if area <= 0.0 || inst.bbox.area() == 0 {
            continue;
        }
        for (t, tile) in tiles.iter().enumerate() {
            if let Some(r) = inst.bbox.intersection(tile) {
                existing[t] += area * r.area() as f64 / inst.bbox.area() as f64 / dbu2;
            }
        }
    }
    existing
}

/// fill shapes that fit the blocked areas, kept apart from the shapes already found
fn pack_tiles(snap: &Snapshot, tiles: &[Rect], rule: &FillRule, blocked: &[Rect], prior: &[Candidate]) -> Vec<Candidate> {
    let blocked_tree: RTree<Entry> =
        RTree::bulk_load(blocked.iter().enumerate().map(|(i, r)| entry(r, i)).collect());

    // fill corners stay on a 10 nm grid, widened to a multiple of the manufacturing grid where that is coarser
    let grid = common_multiple((snap.dbu / 100).max(1), snap.grid);
    let span = PACK_SPAN * (rule.max + rule.space_fill);
    let low = snap_up((rule.space_fill + 1) / 2, grid);
    let high = snap_up(rule.space_fill - (rule.space_fill + 1) / 2, grid);

    let mut rects: Vec<Rect> = prior.iter().map(|c| c.rect).collect();
    let mut found: RTree<Entry> = RTree::bulk_load(rects.iter().enumerate().map(|(i, r)| entry(r, i)).collect());
    let mut candidates: Vec<Candidate> = Vec::new();

    // the second pass shifts the windows by half a span to reach the space along the first pass's gutters
    for shift in [0, snap_down(span / 2, grid)] {
        let first = rects.len();
        for (t, tile) in tiles.iter().enumerate() {
            let cuts = |from: i64, to: i64| -> Vec<i64> {
                let mut edges = vec![from];
                let mut v = if shift > 0 { from + shift } else { from + span };
                while v < to {
                    edges.push(v);
                    v += span;
                }
                edges.push(to);
                edges
            };
            let xs = cuts(tile.x1, tile.x2);
            let ys = cuts(tile.y1, tile.y2);
            for i in 0..xs.len() - 1 {
                for j in 0..ys.len() - 1 {
                    let interior = Rect::new(
                        snap_up(xs[i] + low, grid),
                        snap_up(ys[j] + low, grid),
                        snap_down(xs[i + 1] - high, grid),
                        snap_down(ys[j + 1] - high, grid),
                    );
                    if interior.width() < rule.min || interior.height() < rule.min {
                        continue;
                    }
                    let mut obstacles: Vec<Rect> = blocked_tree
                        .locate_in_envelope_intersecting(&envelope(&interior))
                        .map(|e| blocked[e.data as usize])
                        .filter(|r| r.overlaps(&interior))
                        .collect();
                    let reach = interior.grow(rule.space_fill);
                    for e in found.locate_in_envelope_intersecting(&envelope(&reach)) {
                        let halo = rects[e.data as usize].grow(rule.space_fill);
                        if halo.overlaps(&interior) {
                            obstacles.push(halo);
                        }
                    }
                    for rect in pack(&interior, obstacles, rule, grid) {
                        rects.push(rect);
                        candidates.push(Candidate { rect, tile: t, tier: 0, cost: 0.0, loads: Vec::new() });
                    }
                }
            }
        }
        for (i, r) in rects.iter().enumerate().skip(first) {
            found.insert(entry(r, i));
        }
    }
    candidates
}

/// coupling loads of each candidate, and its tier by distance from nets with small budgets
fn charge_loads(snap: &Snapshot, layout: &Layout, timing: &Timing, layer: usize, candidates: &mut [Candidate]) {
    let um = snap.dbu as f64;
    let rc = snap.layers[layer].rc;
    let routing = snap.routing_layers();
    let position = routing.iter().position(|&l| l == layer).unwrap_or(0);
    let chargeable = |net: Option<usize>| net.filter(|&n| matches!(snap.nets[n].net_use, NetUse::Signal | NetUse::Clock));
    let reach = COUPLING_REACH * snap.dbu;
    let fringe = FRINGE_REACH_NM * snap.dbu / 1000;
    for c in candidates.iter_mut() {
        let mut loads: BTreeMap<usize, f64> = BTreeMap::new();
        let mut nearest = i64::MAX;
        for (net, run, gap) in beside(&layout.layers[layer], &c.rect, reach, &chargeable) {
            if let Some(rc) = rc {
                *loads.entry(net).or_insert(0.0) += rc.c_couple * rc.s_ref as f64 / gap.max(1) as f64 * run as f64 / um;
            }
            if timing.small_budget(net, CRITICAL_BUDGET) {
                nearest = nearest.min(gap);
            }
        }
        for (p, &l) in routing.iter().enumerate() {
            if l == layer {
                continue;
            }
            let Some(wire_rc) = snap.layers[l].rc else { continue };
            let adjacent = p.abs_diff(position) == 1;
            let share = if adjacent { 0.5 } else { 0.5 * FAR_LAYER_SHARE };
            let shapes = &layout.layers[l];
            let mut charged: BTreeMap<(usize, bool, bool, i64), Vec<(i64, i64)>> = BTreeMap::new();
            for index in shapes.query(&c.rect.grow(fringe)) {
                let item = &shapes.items[index];
                let Some(net) = chargeable(item.net) else { continue };
                let mut reached = false;
                for side in fringe_sides(&item.rect, &c.rect, fringe) {
                    reached = true;
                    let covered = charged.entry((net, side.horizontal, side.high, side.edge)).or_default();
                    for (lo, hi) in fresh(covered, side.lo, side.hi) {
                        let open = open_length(shapes, index, &side, lo, hi, fringe);
                        *loads.entry(net).or_insert(0.0) += share * wire_rc.c_couple * open / um;
                    }
                }
                if reached && adjacent && timing.small_budget(net, CRITICAL_BUDGET) {
                    nearest = nearest.min(c.rect.distance(&item.rect));
                }
            }
        }
        c.tier = if nearest < snap.dbu {
            2
        } else if nearest < 2 * snap.dbu {
            1
        } else {
            0
        };
        c.loads = loads.into_iter().collect();
        c.cost = c.loads.iter().map(|(_, f)| f).sum();
    }
}

fn sort_candidates(candidates: &mut [Candidate]) {
    candidates.sort_by(|a, b| {
        (a.tile, a.tier)
            .cmp(&(b.tile, b.tier))
            .then(a.cost.partial_cmp(&b.cost).unwrap())
            .then(a.rect.cmp(&b.rect))
    });
}

/// candidates and existing metal per tile of one layer, independent of other layers
pub fn prepare(
    snap: &Snapshot,
    layout: &Layout,
    feedback: &Feedback,
    timing: &Timing,
    layer: usize,
    tiles: &[Rect],
) -> LayerPlan {
    let existing = tile_metal(snap, layout, layer, tiles, true);
    let input = tile_metal(snap, layout, layer, tiles, false);
    let rule = match snap.layers[layer].fill {
        Some(rule) => rule,
        None => return LayerPlan { candidates: Vec::new(), existing, input },
    };

    let blocked = blockers(snap, layout, feedback, layer, &rule, false);
    let mut candidates = pack_tiles(snap, tiles, &rule, &blocked, &[]);
    charge_loads(snap, layout, timing, layer, &mut candidates);
    sort_candidates(&mut candidates);
    LayerPlan { candidates, existing, input }
}

/// the clock band of a layer: shapes between the clock margin and that of a dont_touch net, in a tier of their own
pub fn prepare_band(
    snap: &Snapshot,
    layout: &Layout,
    feedback: &Feedback,
    timing: &Timing,
    layer: usize,
    tiles: &[Rect],
    prior: &[Candidate],
) -> Vec<Candidate> {
    let Some(rule) = snap.layers[layer].fill else { return Vec::new() };
    let blocked = blockers(snap, layout, feedback, layer, &rule, true);
    let mut band = pack_tiles(snap, tiles, &rule, &blocked, prior);
    charge_loads(snap, layout, timing, layer, &mut band);
    for c in band.iter_mut() {
        c.tier = BAND;
    }
    band
}

struct Constraint {
    tiles: Vec<usize>,
    area: f64,
    floor: f64,
    ceiling: f64,
}

/// fill area per tile and tier, in um2
fn solve(constraints: &[Constraint], capacity: &[[f64; TIERS]], existing: &[f64]) -> Vec<[f64; TIERS]> {
    let tiles = capacity.len();
    let mut problem = Problem::new(OptimizationDirection::Minimize);
    let mut vars = Vec::with_capacity(tiles);
    for t in 0..tiles {
        let mut row = Vec::with_capacity(TIERS);
        for k in 0..TIERS {
            row.push(problem.add_var(TIER_COST[k], (0.0, capacity[t][k])));
        }
        vars.push(row);
    }
    let penalty = 1.0e6;
    for c in constraints {
        let metal: f64 = c.tiles.iter().map(|&t| existing[t]).sum();
        let need = c.floor / 100.0 * c.area - metal;
        let room = c.ceiling / 100.0 * c.area - metal;
        let short = problem.add_var(penalty, (0.0, f64::INFINITY));
        let over = problem.add_var(penalty, (0.0, f64::INFINITY));
        let mut ge: Vec<(minilp::Variable, f64)> = vec![(short, 1.0)];
        let mut le: Vec<(minilp::Variable, f64)> = vec![(over, -1.0)];
        for &t in &c.tiles {
            for k in 0..TIERS {
                ge.push((vars[t][k], 1.0));
                le.push((vars[t][k], 1.0));
            }
        }
        problem.add_constraint(&ge[..], ComparisonOp::Ge, need);
        problem.add_constraint(&le[..], ComparisonOp::Le, room);
    }
    match problem.solve() {
        Ok(solution) => vars.iter().map(|row| {
            let mut out = [0.0; TIERS];
            for k in 0..TIERS {
                out[k] = solution[row[k]].max(0.0);
            }
            out
        }).collect(),
        // a failed solve plans nothing here, and the top-up pass below still lifts every floor within the ceilings
        Err(_) => vec![[0.0; TIERS]; tiles],
    }
}

/// whether some constraint stays under its planned floor with this much more metal per tile
fn below_floor(constraints: &[Constraint], existing: &[f64], extra: &[f64]) -> bool {
    constraints.iter().any(|c| {
        let metal: f64 = c.tiles.iter().map(|&t| existing[t] + extra[t]).sum();
        metal < c.floor / 100.0 * c.area - 1e-9
    })
}

/// top up every constraint still short of its planned floor, cheapest tier first, within every ceiling
#[allow(clippy::too_many_arguments)]
fn top_up(
    constraints: &[Constraint],
    lp: &LayerPlan,
    by_tile: &[Vec<usize>],
    placed: &mut [bool],
    refused: &mut [bool],
    added: &mut [f64],
    timing: &mut Timing,
    dbu2: f64,
) {
    for c in constraints {
        let metal: f64 = c.tiles.iter().map(|&t| lp.existing[t] + added[t]).sum();
        let mut short = c.floor / 100.0 * c.area - metal;
        if short <= 0.0 {
            continue;
        }
        let mut pool: Vec<usize> = c
            .tiles
            .iter()
            .flat_map(|&t| by_tile[t].iter().copied())
            .filter(|&i| !placed[i] && !refused[i])
            .collect();
        pool.sort_by(|&a, &b| {
            let (ca, cb) = (&lp.candidates[a], &lp.candidates[b]);
            ca.tier.cmp(&cb.tier).then(ca.cost.partial_cmp(&cb.cost).unwrap()).then(a.cmp(&b))
        });
        for i in pool {
            if short <= 0.0 {
                break;
            }
            let cand = &lp.candidates[i];
            let a = cand.rect.area() as f64 / dbu2;
            let fits = constraints.iter().all(|o| {
                !o.tiles.contains(&cand.tile)
                    || o.tiles.iter().map(|&t| lp.existing[t] + added[t]).sum::<f64>() + a <= o.ceiling / 100.0 * o.area
            });
            if !fits {
                continue;
            }
            if timing.charge(&cand.loads) {
                placed[i] = true;
                added[cand.tile] += a;
                short -= a;
            } else {
                refused[i] = true;
            }
        }
    }
}

pub fn plan(snap: &Snapshot, layout: &Layout, feedback: &Feedback, timing: &mut Timing, threads: usize) -> FillResult {
    let tiles = tiles(snap);
    let layers = snap.routing_layers();
    let dbu2 = (snap.dbu * snap.dbu) as f64;
    let die_area = snap.die.area() as f64 / dbu2;

    // per-layer preparation in parallel, results kept in layer order
    let mut prepared: Vec<Option<LayerPlan>> = (0..layers.len()).map(|_| None).collect();
    {
        let next = std::sync::atomic::AtomicUsize::new(0);
        let timing_ref: &Timing = timing;
        let results = std::sync::Mutex::new(Vec::new());
        std::thread::scope(|scope| {
            for _ in 0..threads.max(1) {
                scope.spawn(|| loop {
                    let i = next.fetch_add(1, std::sync::atomic::Ordering::SeqCst);
                    if i >= layers.len() {
                        break;
                    }
                    let plan = prepare(snap, layout, feedback, timing_ref, layers[i], &tiles);
                    results.lock().unwrap().push((i, plan));
                });
            }
        });
        for (i, plan) in results.into_inner().unwrap() {
            prepared[i] = Some(plan);
        }
    }

    let mut result = FillResult::default();
    for (position, &layer) in layers.iter().enumerate() {
        let mut lp = prepared[position].take().unwrap();
        let info = &snap.layers[layer];

        // constraints: deck windows and the whole block, with the planning margin
        let windows: Vec<Rect> = match info.density_window {
            Some(w) => deck_windows(&snap.die, w.size, w.step),
            None => Vec::new(),
        };
        let in_window = |w: &Rect| -> Vec<usize> { (0..tiles.len()).filter(|&t| w.contains(&tiles[t])).collect() };
        let mut constraints = Vec::new();
        let mut window_floor = Vec::new();
        if let Some(dw) = info.density_window {
            for w in &windows {
                let mut floor = (dw.min_pct + 1.0).min(dw.max_pct);
                for (l, r, pct) in &feedback.window_targets {
                    if *l == layer && r == w {
                        floor = floor.max(*pct);
                    }
                }
                window_floor.push(floor);
                constraints.push(Constraint {
                    tiles: in_window(w),
                    area: w.area() as f64 / dbu2,
                    floor,
                    ceiling: (dw.max_pct - 1.0).max(floor),
                });
            }
        }
        if let Some((min, max)) = info.density_block {
            let mut floor = (min + 1.0).min(max);
            for (l, pct) in &feedback.layer_targets {
                if *l == layer {
                    floor = floor.max(*pct);
                }
            }
            constraints.push(Constraint {
                tiles: (0..tiles.len()).collect(),
                area: die_area,
                floor,
                ceiling: (max - 1.0).max(floor),
            });
        }

        let mut capacity = vec![[0.0; TIERS]; tiles.len()];
        for c in &lp.candidates {
            capacity[c.tile][c.tier] += c.rect.area() as f64 / dbu2;
        }

        // the clock band opens only where the rest of the layer cannot meet a planned floor
        let free: Vec<f64> = capacity.iter().map(|row| row.iter().sum()).collect();
        let band_open = info.fill.is_some() && below_floor(&constraints, &lp.existing, &free);
        if band_open {
            let band = prepare_band(snap, layout, feedback, timing, layer, &tiles, &lp.candidates);
            for c in &band {
                capacity[c.tile][c.tier] += c.rect.area() as f64 / dbu2;
            }
            lp.candidates.extend(band);
            sort_candidates(&mut lp.candidates);
        }
        let targets = if info.fill.is_some() && !constraints.is_empty() {
            solve(&constraints, &capacity, &lp.existing)
        } else {
            vec![[0.0; TIERS]; tiles.len()]
        };

        // greedy placement, cheapest tier first, relocating within the tile when a budget refuses
        let mut placed = vec![false; lp.candidates.len()];
        let mut refused = vec![false; lp.candidates.len()];
        let mut added = vec![0.0; tiles.len()];
        let mut by_tile: Vec<Vec<usize>> = vec![Vec::new(); tiles.len()];
        for (i, c) in lp.candidates.iter().enumerate() {
            by_tile[c.tile].push(i);
        }
        for t in 0..tiles.len() {
            let target: f64 = targets[t].iter().sum();
            for &i in &by_tile[t] {
                if added[t] >= target - 1e-9 {
                    break;
                }
                let c = &lp.candidates[i];
                if timing.charge(&c.loads) {
                    placed[i] = true;
                    added[t] += c.rect.area() as f64 / dbu2;
                } else {
                    refused[i] = true;
                }
            }
        }

        top_up(&constraints, &lp, &by_tile, &mut placed, &mut refused, &mut added, timing, dbu2);

        // shapes that budgets refused can leave a floor short where the free area sufficed
        if !band_open && info.fill.is_some() && below_floor(&constraints, &lp.existing, &added) {
            // a band shape keeps its space to every shape that can still be placed
            let open: Vec<Candidate> =
                lp.candidates.iter().zip(&refused).filter(|(_, &r)| !r).map(|(c, _)| c.clone()).collect();
            let band = prepare_band(snap, layout, feedback, timing, layer, &tiles, &open);
            for c in band {
                by_tile[c.tile].push(lp.candidates.len());
                lp.candidates.push(c);
                placed.push(false);
                refused.push(false);
            }
            top_up(&constraints, &lp, &by_tile, &mut placed, &mut refused, &mut added, timing, dbu2);
        }

        for (i, c) in lp.candidates.iter().enumerate() {
            if placed[i] {
                result.shapes.push((layer, c.rect));
            }
        }

        // report figures
        let refused_in = |ts: &[usize]| -> usize {
            ts.iter().flat_map(|&t| by_tile[t].iter()).filter(|&&i| refused[i]).count()
        };
        if let Some(dw) = info.density_window {
            for (k, w) in windows.iter().enumerate() {
                let ts = in_window(w);
                let area = w.area() as f64 / dbu2;
                let before: f64 = ts.iter().map(|&t| lp.input[t]).sum::<f64>() / area * 100.0;
                let edits: f64 = ts.iter().map(|&t| lp.existing[t]).sum::<f64>() / area * 100.0;
                let after: f64 = ts.iter().map(|&t| lp.existing[t] + added[t]).sum::<f64>() / area * 100.0;
                let reason = outside_reason(after, dw.min_pct, dw.max_pct, edits, refused_in(&ts), info.fill.is_some());
                result.windows.push(WindowResult {
                    layer,
                    rect: *w,
                    before,
                    edits,
                    after,
                    min: dw.min_pct,
                    max: dw.max_pct,
                    planned_min: window_floor[k],
                    reason,
                });
            }
        }
        let all: Vec<usize> = (0..tiles.len()).collect();
        let before = lp.input.iter().sum::<f64>() / die_area * 100.0;
        let edits = lp.existing.iter().sum::<f64>() / die_area * 100.0;
        let after = (lp.existing.iter().sum::<f64>() + added.iter().sum::<f64>()) / die_area * 100.0;
        let band: f64 = lp
            .candidates
            .iter()
            .zip(&placed)
            .filter(|(c, &p)| p && c.tier == BAND)
            .map(|(c, _)| c.rect.area() as f64 / dbu2)
            .sum();
        let (min, max) = match info.density_block {
            Some((a, b)) => (Some(a), Some(b)),
            None => (None, None),
        };
        let reason = match (min, max) {
            (Some(a), Some(b)) => outside_reason(after, a, b, edits, refused_in(&all), info.fill.is_some()),
            _ => None,
        };
        result.layers.push(LayerResult {
            layer,
            before,
            edits,
            after,
            min,
            max,
            shapes: placed.iter().filter(|&&p| p).count(),
            dropped: refused.iter().filter(|&&r| r).count(),
            clock_band: band / die_area * 100.0,
            reason,
        });
    }
    result.shapes.sort_by(|a, b| (snap.layers[a.0].order, a.1).cmp(&(snap.layers[b.0].order, b.1)));
    result
}

fn outside_reason(after: f64, min: f64, max: f64, before: f64, refused: usize, fillable: bool) -> Option<String> {
    if after > max + 1e-9 {
        return Some(if before > max {
            format!("existing metal at {:.2}% is above the ceiling, and fill cannot remove metal", before)
        } else {
            "fill pushed the window over its ceiling".to_string()
        });
    }
    if after < min - 1e-9 {
        if !fillable {
            return Some("the snapshot has no fill rule for this layer".to_string());
        }
        let placed = after - before;
        if refused > 0 {
            return Some(format!(
                "fillable area exhausted: every shape that fits the keep-outs and fill rules adds {:.2}% and {} more were refused by net timing budgets",
                placed, refused
            ));
        }
        return Some(format!("fillable area exhausted: every shape that fits the keep-outs and fill rules adds {:.2}%", placed));
    }
    None
}

pub fn write_def(snap: &Snapshot, shapes: &[(usize, Rect)]) -> String {
    let mut s = String::with_capacity(64 * shapes.len() + 256);
    s.push_str(&format!("# burnish-fill 1 digest {}\n", snap.digest));
    s.push_str("VERSION 5.8 ;\n");
    s.push_str(&format!("DESIGN {} ;\n", snap.design));
    s.push_str(&format!("UNITS DISTANCE MICRONS {} ;\n", snap.dbu));
    let d = snap.die;
    s.push_str(&format!("DIEAREA ( {} {} ) ( {} {} ) ;\n", d.x1, d.y1, d.x2, d.y2));
    s.push_str(&format!("FILLS {} ;\n", shapes.len()));
    for (layer, r) in shapes {
        s.push_str(&format!(
            "- LAYER {} RECT ( {} {} ) ( {} {} ) ;\n",
            snap.layers[*layer].name, r.x1, r.y1, r.x2, r.y2
        ));
    }
    s.push_str("END FILLS\n");
    s.push_str("END DESIGN\n");
    s
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn largest_empty_avoids_obstacles() {
        let area = Rect::new(0, 0, 5000, 5000);
        assert_eq!(largest_empty(&area, &[], 1000, 5000), Some(area));
        let wall = Rect::new(2000, -10, 2400, 5010);
        assert_eq!(largest_empty(&area, &[wall], 1000, 5000), Some(Rect::new(2400, 0, 5000, 5000)));
        let block = Rect::new(-10, -10, 5010, 5010);
        assert_eq!(largest_empty(&area, &[block], 1000, 5000), None);
        let thin = [Rect::new(0, 0, 5000, 4500)];
        assert_eq!(largest_empty(&area, &thin, 1000, 5000), None);
    }

    #[test]
    fn largest_empty_keeps_the_side_limit() {
        let area = Rect::new(0, 0, 20000, 3000);
        let posts = [Rect::new(6000, 0, 6500, 1000), Rect::new(14000, 2000, 14500, 3000)];
        let r = largest_empty(&area, &posts, 1000, 5000).unwrap();
        assert_eq!((r.width(), r.height()), (5000, 3000));
        assert!(posts.iter().all(|p| !p.overlaps(&r)));
    }

    #[test]
    fn pack_fills_a_wide_window_in_limited_shapes() {
        let rule = FillRule { min: 1000, max: 5000, space_metal: 420, space_fill: 420 };
        let area = Rect::new(0, 0, 16000, 11000);
        let shapes = pack(&area, Vec::new(), &rule, 10);
        let total: i64 = shapes.iter().map(|r| r.area()).sum();
        assert!(total >= 5000 * 5000 * 6, "{total}");
        for (i, a) in shapes.iter().enumerate() {
            assert!(area.contains(a));
            assert!(a.width() >= 1000 && a.height() >= 1000 && a.width() <= 5000 && a.height() <= 5000);
            for b in &shapes[i + 1..] {
                let (dx, dy) = a.gaps(b);
                assert!(dx.max(dy) >= 420, "{a:?} {b:?}");
            }
        }
    }

    #[test]
    fn pack_keeps_fill_spacing() {
        let rule = FillRule { min: 1000, max: 5000, space_metal: 420, space_fill: 420 };
        let area = Rect::new(0, 0, 5000, 5000);
        let wall = Rect::new(1500, 1500, 2500, 2500);
        let shapes = pack(&area, vec![wall], &rule, 10);
        assert!(shapes.len() >= 2);
        for (i, a) in shapes.iter().enumerate() {
            assert!(a.width() >= 1000 && a.height() >= 1000 && a.width() <= 5000 && a.height() <= 5000);
            assert!(!a.overlaps(&wall));
            for b in &shapes[i + 1..] {
                let (dx, dy) = a.gaps(b);
                assert!(dx.max(dy) >= 420, "{a:?} {b:?}");
            }
        }
    }

    #[test]
    fn beside_charges_each_run_once_within_reach() {
        use crate::layout::Item;
        let mut shapes = LayerShapes::default();
        let wire = |rect: Rect, net: Option<usize>| Item { rect, net, kind: Kind::Wire, source: 0 };
        let fill = Rect::new(0, 0, 5000, 5000);

        // net 0 runs 1 um above with a via pad on top of its wire, net 1 sits off the corner,
        // net 2 lies 12 um to the right, and a shape without a net lies 2 um below
        shapes.items.push(wire(Rect::new(-2000, 6000, 8000, 6200), Some(0)));
        shapes.items.push(wire(Rect::new(1000, 6000, 1400, 6400), Some(0)));
        shapes.items.push(wire(Rect::new(6000, 6000, 7000, 7000), Some(1)));
        shapes.items.push(wire(Rect::new(17000, 0, 17200, 5000), Some(2)));
        shapes.items.push(wire(Rect::new(0, -2200, 5000, -2000), None));
        shapes.rebuild();

        let any = |net: Option<usize>| net;
        let found = beside(&shapes, &fill, 10_000, &any);
        assert_eq!(found, vec![(0, 5000, 1000)]);
        let far = beside(&shapes, &fill, 12_000, &any);
        assert_eq!(far, vec![(0, 5000, 1000), (2, 5000, 12_000)]);
    }

    #[test]
    fn cover_counts_new_length_only() {
        let mut covered = Vec::new();
        assert_eq!(cover(&mut covered, 0, 10), 10);
        assert_eq!(cover(&mut covered, 20, 30), 10);
        assert_eq!(cover(&mut covered, 5, 25), 10);
        assert_eq!(covered, vec![(0, 30)]);
        assert_eq!(cover(&mut covered, 30, 35), 5);
    }

    #[test]
    fn lp_meets_window_floor_from_cheap_tiles() {
        let constraints = vec![Constraint { tiles: vec![0, 1], area: 100.0, floor: 30.0, ceiling: 70.0 }];
        let capacity = vec![[10.0, 10.0, 10.0, 10.0], [50.0, 0.0, 0.0, 0.0]];
        let existing = vec![5.0, 5.0];
        let x = solve(&constraints, &capacity, &existing);
        let total: f64 = x.iter().flat_map(|r| r.iter()).sum();
        assert!((total - 20.0).abs() < 1e-6);
        assert!(x[0][1] + x[0][2] + x[0][3] < 1e-6);
    }

    #[test]
    fn cell_rails_under_followpins_count_once() {
        let text = "burnish-snapshot 1
design t
units 1000
grid 5
die 0 0 9600 7560
row r0 CoreSite 0 0 N 20 480
row r1 CoreSite 0 3780 FS 20 480
inst f0 fill_4 0 0 N PLACED filler
inst c0 cell_4 1920 0 N PLACED cell
net VDD power special
net VSS ground special
swire VSS Metal1 0 -220 9600 220
swire VDD Metal1 0 3560 9600 4000
layer Metal1 routing 1
routing Metal1 H 420 160 90000
spacing Metal1 PRL 0
spacing_row Metal1 0 180
site CoreSite 480 3780
master fill_4 filler 1920 3780
pin fill_4 VDD inout power Metal1 0 3560 1920 4000
pin fill_4 VSS inout ground Metal1 0 -220 1920 220
master_density fill_4 Metal1 0.116402
master cell_4 core 1920 3780
pin cell_4 VDD inout power Metal1 0 3560 1920 4000
pin cell_4 VSS inout ground Metal1 0 -220 1920 220
pin cell_4 A input signal Metal1 300 1000 600 2000
master_density cell_4 Metal1 0.200000
";
        let snap = crate::snapshot::parse("t", text).unwrap();
        let layout = Layout::build(&snap);
        let timing = Timing::new(&snap, &[]);
        let metal1 = 0;
        let plan = prepare(&snap, &layout, &Feedback::default(), &timing, metal1, &[snap.die]);

        // rails inside the die (the lower one half outside), the pin of c0, and the rest of c0
        let rails = 9600.0 * (220.0 + 440.0);
        let pin = 300.0 * 1000.0;
        let inner = 0.2 * 1920.0 * 3780.0 - 2.0 * 1920.0 * 220.0 - pin;
        let expected = (rails + pin + inner) / 1e6;
        assert!((plan.existing[0] - expected).abs() < 1e-3, "{} against {}", plan.existing[0], expected);
    }
}
