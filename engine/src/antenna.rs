use crate::geom::{transform, union_area, Rect};
use crate::snapshot::{LayerKind, Snapshot};
use std::collections::HashMap;

#[derive(Clone, Debug)]
pub struct Piece {
    pub layer: usize,
    pub rect: Rect,
    pub gate: f64,
    pub diff: f64,
    /// instance and pin of a pin shape, which joins but adds no wire area
    pub pin: Option<(usize, String)>,
}

#[derive(Clone, Debug)]
pub struct Ratio {
    pub inst: usize,
    pub pin: String,
    pub layer: usize,
    pub partial: f64,
    pub cumulative: f64,
    pub limit: f64,
    pub cumulative_check: bool,
}

impl Ratio {
    pub fn value(&self) -> f64 {
        if self.cumulative_check {
            self.cumulative
        } else {
            self.partial
        }
    }

    pub fn violates(&self) -> bool {
        self.value() > self.limit
    }
}

pub fn pwl(table: &[(f64, f64)], x: f64) -> f64 {
    if table.is_empty() {
        return f64::INFINITY;
    }
    if x <= table[0].0 {
        return table[0].1;
    }
    for k in 1..table.len() {
        let (x0, y0) = table[k - 1];
        let (x1, y1) = table[k];
        if x <= x1 {
            if x1 == x0 {
                return y1;
            }
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0);
        }
    }
    table[table.len() - 1].1
}

/// wire, via and pin pieces of one net
impl Piece {
    /// wire or via metal, with no gate or diffusion of its own
    pub fn metal(layer: usize, rect: Rect) -> Piece {
        Piece { layer, rect, gate: 0.0, diff: 0.0, pin: None }
    }
}

pub fn pieces(snap: &Snapshot, net: usize) -> Vec<Piece> {
    let mut out = wire_pieces(snap, net);
    for &v in &snap.net_vias[net] {
        out.extend(via_pieces(snap, v));
    }
    out.extend(net_pin_pieces(snap, net));
    out
}

pub fn wire_pieces(snap: &Snapshot, net: usize) -> Vec<Piece> {
    snap.net_wires[net].iter().map(|&w| Piece::metal(snap.wires[w].layer, snap.wires[w].rect)).collect()
}

pub fn via_pieces(snap: &Snapshot, via: usize) -> Vec<Piece> {
    snap.via_shapes(&snap.vias[via]).into_iter().map(|(layer, rect)| Piece::metal(layer, rect)).collect()
}

pub fn net_pin_pieces(snap: &Snapshot, net: usize) -> Vec<Piece> {
    snap.net_iterms[net].iter().flat_map(|&i| pin_pieces(snap, snap.iterms[i].inst, &snap.iterms[i].pin)).collect()
}

pub fn pin_pieces(snap: &Snapshot, inst: usize, pin: &str) -> Vec<Piece> {
    let instance = &snap.insts[inst];
    let master = &snap.masters[instance.master];
    let (gate, diff) = master.antenna.get(pin).copied().unwrap_or((0.0, 0.0));
    let mut out = Vec::new();
    let mut first = true;
    for shape in master.pins.iter().filter(|p| p.name == pin) {
        let (g, d) = if first { (gate, diff) } else { (0.0, 0.0) };
        first = false;
        out.push(Piece { layer: shape.layer, rect: snap.inst_shape(instance, &shape.rect), gate: g, diff: d, pin: Some((inst, pin.to_string())) });
    }
    out
}

/// pin pieces of an instance that is not in the snapshot yet
pub fn placed_pin_pieces(snap: &Snapshot, master: usize, pin: &str, x: i64, y: i64, orient: &str, inst: usize) -> Vec<Piece> {
    let m = &snap.masters[master];
    let (gate, diff) = m.antenna.get(pin).copied().unwrap_or((0.0, 0.0));
    let mut out = Vec::new();
    let mut first = true;
    for shape in m.pins.iter().filter(|p| p.name == pin) {
        let (g, d) = if first { (gate, diff) } else { (0.0, 0.0) };
        first = false;
        out.push(Piece { layer: shape.layer, rect: transform(&shape.rect, orient, x, y, m.width, m.height), gate: g, diff: d, pin: Some((inst, pin.to_string())) });
    }
    out
}

fn find(parent: &mut [usize], mut i: usize) -> usize {
    while parent[i] != i {
        parent[i] = parent[parent[i]];
        i = parent[i];
    }
    i
}

/// partial and cumulative ratios of every gate on every layer with an antenna rule, in process order
pub fn ratios(snap: &Snapshot, pieces: &[Piece]) -> Vec<Ratio> {
    let n = pieces.len();
    let order = |p: &Piece| snap.layers[p.layer].order;

    // connections, each active from the higher of its two layers
    let mut edges: Vec<(i64, usize, usize)> = Vec::new();
    let mut sorted: Vec<usize> = (0..n).collect();
    sorted.sort_by_key(|&i| pieces[i].rect.x1);
    for a in 0..n {
        let i = sorted[a];
        for &j in &sorted[a + 1..] {
            if pieces[j].rect.x1 > pieces[i].rect.x2 {
                break;
            }
            if !pieces[i].rect.touches(&pieces[j].rect) {
                continue;
            }
            let (li, lj) = (pieces[i].layer, pieces[j].layer);
            let joined = if li == lj {
                true
            } else {
                let joins = |cut: usize, metal: usize, a: &Rect, b: &Rect| {
                    snap.layers[cut].cut.map(|c| c.below == metal || c.above == metal).unwrap_or(false) && a.overlaps(b)
                };
                joins(li, lj, &pieces[i].rect, &pieces[j].rect) || joins(lj, li, &pieces[j].rect, &pieces[i].rect)
            };
            if joined {
                edges.push((order(&pieces[i]).max(order(&pieces[j])), i, j));
            }
        }
    }
    edges.sort();

    let mut layers: Vec<usize> = (0..snap.layers.len())
        .filter(|&l| {
            let info = &snap.layers[l];
            info.antenna_cum_area.is_some() || info.antenna_area.is_some() || info.antenna_cum_diff.is_some() || info.antenna_diff.is_some()
        })
        .collect();
    layers.sort_by_key(|&l| snap.layers[l].order);

    let gates: Vec<usize> = (0..n).filter(|&i| pieces[i].gate > 0.0).collect();
    let mut parent: Vec<usize> = (0..n).collect();
    let mut next_edge = 0;
    let mut cumulative_routing = vec![0.0; gates.len()];
    let mut cumulative_cut = vec![0.0; gates.len()];
    let mut out = Vec::new();
    for layer in layers {
        let level = snap.layers[layer].order;
        while next_edge < edges.len() && edges[next_edge].0 <= level {
            let (_, i, j) = edges[next_edge];
            let (a, b) = (find(&mut parent, i), find(&mut parent, j));
            if a != b {
                parent[a.max(b)] = a.min(b);
            }
            next_edge += 1;
        }
        let roots: Vec<usize> = (0..n).map(|i| if order(&pieces[i]) <= level { find(&mut parent, i) } else { usize::MAX }).collect();
        let info = &snap.layers[layer];

        // area, gate and diffusion of each component that holds a gate
        let mut totals: HashMap<usize, (Vec<Rect>, Vec<Rect>, f64, f64)> = HashMap::new();
        for &gate in &gates {
            totals.entry(roots[gate]).or_insert_with(|| (Vec::new(), Vec::new(), 0.0, 0.0));
        }
        for i in 0..n {
            if let Some(entry) = totals.get_mut(&roots[i]) {
                if pieces[i].layer == layer {
                    if pieces[i].pin.is_none() {
                        entry.0.push(pieces[i].rect);
                    } else {
                        entry.1.push(pieces[i].rect);
                    }
                }
                entry.2 += pieces[i].gate;
                entry.3 += pieces[i].diff;
            }
        }

        // wire area outside the pins, as the router's antenna checker counts it
        let mut areas: HashMap<usize, f64> = HashMap::new();
        for (root, (rects, pins, _, _)) in &totals {
            if !rects.is_empty() {
                let bounds = rects.iter().chain(pins.iter()).fold(rects[0], |a, r| a.union(r));
                let all: Vec<Rect> = rects.iter().chain(pins.iter()).copied().collect();
                let outside = union_area(&all, &bounds) - union_area(pins, &bounds);
                areas.insert(*root, outside as f64 / (snap.dbu * snap.dbu) as f64);
            }
        }

        for (g, &gate) in gates.iter().enumerate() {
            let root = roots[gate];
            let area = match areas.get(&root) {
                Some(a) => *a,
                None => continue,
            };
            let (_, _, gate_area, diff_area) = totals[&root];
            let partial = area / gate_area;
            let cumulative = if info.kind == LayerKind::Routing {
                cumulative_routing[g] += partial;
                cumulative_routing[g]
            } else {
                cumulative_cut[g] += partial;
                cumulative_cut[g]
            };
            let (inst, pin) = pieces[gate].pin.clone().unwrap();
            let cumulative_limit = if diff_area > 0.0 {
                info.antenna_cum_diff.as_ref().map(|t| pwl(t, diff_area)).or(info.antenna_cum_area)
            } else {
                info.antenna_cum_area
            };
            let partial_limit = if diff_area > 0.0 {
                info.antenna_diff.as_ref().map(|t| pwl(t, diff_area)).or(info.antenna_area)
            } else {
                info.antenna_area
            };
            if let Some(limit) = cumulative_limit {
                out.push(Ratio { inst, pin: pin.clone(), layer, partial, cumulative, limit, cumulative_check: true });
            }
            if let Some(limit) = partial_limit {
                out.push(Ratio { inst, pin, layer, partial, cumulative, limit, cumulative_check: false });
            }
        }
    }
    out
}

pub struct NetViolations {
    pub net: usize,
    pub ratios: Vec<Ratio>,
}

pub fn violations(snap: &Snapshot) -> Vec<NetViolations> {
    let mut out = Vec::new();
    for net in 0..snap.nets.len() {
        let has_gate = snap.net_iterms[net].iter().any(|&i| {
            let it = &snap.iterms[i];
            snap.masters[snap.insts[it.inst].master].antenna.get(&it.pin).map(|a| a.0 > 0.0).unwrap_or(false)
        });
        if !has_gate || snap.nets[net].special {
            continue;
        }
        let all = ratios(snap, &pieces(snap, net));
        let bad: Vec<Ratio> = all.into_iter().filter(|r| r.violates()).collect();
        if !bad.is_empty() {
            out.push(NetViolations { net, ratios: bad });
        }
    }
    out
}

pub fn listing(snap: &Snapshot) -> String {
    let mut s = String::new();
    for v in violations(snap) {
        for r in &v.ratios {
            s.push_str(&format!(
                "violation {} {} {} {} {} {:.2} {:.2} {:.2}\n",
                snap.nets[v.net].name,
                snap.insts[r.inst].name,
                r.pin,
                snap.layers[r.layer].name,
                if r.cumulative_check { "cumulative" } else { "partial" },
                r.partial,
                r.cumulative,
                r.limit
            ));
        }
    }
    s
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn pwl_follows_the_table() {
        let table = [(0.0, 200.0), (0.159, 200.0), (0.16, 3200.0), (100.0, 2000000.0)];
        assert_eq!(pwl(&table, 0.0), 200.0);
        assert_eq!(pwl(&table, 0.1), 200.0);
        assert!((pwl(&table, 0.16) - 3200.0).abs() < 1e-9);
        assert!(pwl(&table, 50.0) > 3200.0);
        assert_eq!(pwl(&table, 500.0), 2000000.0);
    }

    #[test]
    fn wire_area_under_the_pin_is_not_counted() {
        let text = "burnish-snapshot 1\ndesign t\nunits 1000\ngrid 5\ndie 0 0 10000 10000\nlayer Metal1 routing 1\nrouting Metal1 H 420 160 90000\nantenna_cum_area Metal1 200\n";
        let snap = crate::snapshot::parse("t", text).unwrap();
        let pin = Piece { layer: 0, rect: Rect::new(0, 0, 1000, 1000), gate: 0.5, diff: 0.0, pin: Some((0, "A".into())) };
        let pad = Piece { layer: 0, rect: Rect::new(800, 400, 1200, 600), gate: 0.0, diff: 0.0, pin: None };
        let found = ratios(&snap, &[pin, pad]);
        // 200 by 200 nm of the pad lies outside the pin
        assert!((found[0].partial - 0.04 / 0.5).abs() < 1e-9, "{:?}", found);
    }
}
