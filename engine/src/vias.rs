use crate::antenna::{net_pin_pieces, ratios, via_pieces, wire_pieces, Piece, Ratio};
use crate::check::{covered_without, Checker};
use crate::feedback::Feedback;
use crate::geom::{union_area, Rect};
use crate::layout::{Item, Kind, Layout};
use crate::repair::{fixed_pieces, Fix, Outcome};
use crate::snapshot::{LayerKind, Net, NetUse, Snapshot};
use crate::timing::Timing;
use serde_json::{json, Map, Value};
use std::collections::{BTreeMap, HashMap};

const SUFFIXES: [&str; 8] = ["DC1B", "DC1T", "DC1L", "DC1R", "DC2B", "DC2T", "DC2L", "DC2R"];

/// every reason a via can be left single for, in report order; the first six are those of protected nets
pub const REASONS: [&str; 11] = [
    "special",
    "dont_touch",
    "shielded",
    "clock net",
    "power net",
    "ground net",
    "no cut record",
    "no two-cut via",
    "timing budget",
    "antenna ratio",
    "no candidate fits",
];

// Antenna repair's model and check_antennas differ by up to a few tenths of a ratio point.
const ANTENNA_MARGIN: f64 = 0.02;

pub struct Swap {
    pub via: usize,
    pub new: usize,
}

pub struct Blocked {
    pub via: usize,
    pub reason: &'static str,
    pub reasons: Vec<(String, String, String)>,
}

pub struct ViaResult {
    pub swaps: Vec<Swap>,
    pub blocked: Vec<Blocked>,
    pub counts: Vec<(usize, usize, usize)>,
    pub enclosure_checked: Vec<(usize, bool)>,
}

/// why a net's vias are not tried, or None for a net that takes swaps
fn protection(net: &Net) -> Option<&'static str> {
    if net.special {
        Some("special")
    } else if net.dont_touch {
        Some("dont_touch")
    } else if net.shielded {
        Some("shielded")
    } else {
        match net.net_use {
            NetUse::Clock => Some("clock net"),
            NetUse::Power => Some("power net"),
            NetUse::Ground => Some("ground net"),
            NetUse::Signal => None,
        }
    }
}

/// the reason that ended the attempt on a via, from its refused candidates
fn attempt_reason(reasons: &[(String, String, String)]) -> &'static str {
    if reasons.iter().any(|r| r.1 == "timing budget") {
        "timing budget"
    } else if reasons.iter().any(|r| r.1 == "antenna ratio") {
        "antenna ratio"
    } else if reasons.iter().any(|r| r.1 == "no two-cut via") {
        "no two-cut via"
    } else {
        "no candidate fits"
    }
}

/// the two-cut candidates of each cut layer, in a fixed order
fn candidates(snap: &Snapshot, cut: usize) -> Vec<usize> {
    let mut out = Vec::new();
    for suffix in SUFFIXES {
        for (i, def) in snap.viadefs.iter().enumerate() {
            if def.cut == cut && def.cuts == 2 && def.name.ends_with(&format!("_{}", suffix)) {
                out.push(i);
            }
        }
    }
    out
}

type RatioKey = (usize, String, usize, bool);

/// a net's metal as the antenna model sees it, with the swaps taken so far
struct NetAntenna {
    fixed: Vec<Piece>,
    vias: BTreeMap<usize, Vec<Piece>>,
    ratios: HashMap<RatioKey, (f64, f64)>,
    gated: bool,
    smallest_gate: f64,
    metal: Metal,
}

/// summed areas of a net's pieces outside its pins, in um2, by kind of layer
#[derive(Clone, Copy, Default)]
struct Metal {
    routing: f64,
    cut: f64,
}

impl Metal {
    fn of(snap: &Snapshot, pieces: &[Piece]) -> Metal {
        let um2 = (snap.dbu * snap.dbu) as f64;
        let mut metal = Metal::default();
        for piece in pieces.iter().filter(|p| p.pin.is_none()) {
            match snap.layers[piece.layer].kind {
                LayerKind::Routing => metal.routing += piece.rect.area() as f64 / um2,
                LayerKind::Cut => metal.cut += piece.rect.area() as f64 / um2,
            }
        }
        metal
    }
}

/// the lowest antenna limit of any routing layer and of any cut layer
fn lowest_limits(snap: &Snapshot) -> (f64, f64) {
    let mut limits = (f64::INFINITY, f64::INFINITY);
    for layer in &snap.layers {
        let tables = [&layer.antenna_cum_diff, &layer.antenna_diff];
        let lowest = [layer.antenna_cum_area, layer.antenna_area]
            .into_iter()
            .flatten()
            .chain(tables.into_iter().flatten().flat_map(|t| t.iter().map(|p| p.1)))
            .fold(f64::INFINITY, f64::min);
        match layer.kind {
            LayerKind::Routing => limits.0 = limits.0.min(lowest),
            LayerKind::Cut => limits.1 = limits.1.min(lowest),
        }
    }
    limits
}

fn ratio_map(found: Vec<Ratio>) -> HashMap<RatioKey, (f64, f64)> {
    found.into_iter().map(|r| ((r.inst, r.pin.clone(), r.layer, r.cumulative_check), (r.value(), r.limit))).collect()
}

impl NetAntenna {
    fn new(snap: &Snapshot, net: usize, fix: Option<&Fix>) -> Self {
        let mut fixed = wire_pieces(snap, net);
        fixed.extend(net_pin_pieces(snap, net));
        if let Some(fix) = fix {
            fixed_pieces(snap, fix, &mut fixed);
        }
        let vias: BTreeMap<usize, Vec<Piece>> = snap.net_vias[net].iter().map(|&v| (v, via_pieces(snap, v))).collect();
        let gated = fixed.iter().any(|p| p.gate > 0.0);
        let smallest_gate = fixed.iter().map(|p| p.gate).filter(|&g| g > 0.0).fold(f64::INFINITY, f64::min);
        let mut metal = Metal::of(snap, &fixed);
        for pieces in vias.values() {
            let more = Metal::of(snap, pieces);
            metal.routing += more.routing;
            metal.cut += more.cut;
        }
        let mut state = NetAntenna { fixed, vias, ratios: HashMap::new(), gated, smallest_gate, metal };
        if gated {
            state.ratios = ratio_map(ratios(snap, &state.trial(usize::MAX, &[])));
        }
        state
    }

    fn trial(&self, via: usize, shapes: &[(usize, Rect)]) -> Vec<Piece> {
        let mut out = self.fixed.clone();
        for (&v, pieces) in &self.vias {
            if v != via {
                out.extend(pieces.iter().cloned());
            }
        }
        out.extend(shapes.iter().map(|&(layer, rect)| Piece::metal(layer, rect)));
        out
    }

    fn metal_after(&self, snap: &Snapshot, via: usize, shapes: &[(usize, Rect)]) -> Metal {
        let pieces: Vec<Piece> = shapes.iter().map(|&(layer, rect)| Piece::metal(layer, rect)).collect();
        let (added, removed) = (Metal::of(snap, &pieces), self.vias.get(&via).map(|p| Metal::of(snap, p)).unwrap_or_default());
        Metal { routing: self.metal.routing + added.routing - removed.routing, cut: self.metal.cut + added.cut - removed.cut }
    }

    /// ratios after swapping a via, or the first gate that the swap takes past a limit; None where every
    /// ratio stays below the margin in any case
    fn judge(&self, snap: &Snapshot, via: usize, shapes: &[(usize, Rect)], lowest: (f64, f64)) -> Result<Option<HashMap<RatioKey, (f64, f64)>>, String> {
        if !self.gated {
            return Ok(None);
        }

        // No ratio can exceed all of the net's metal over its smallest gate, whatever the swap joins, so a net
        // well inside the lowest limits needs no recount. Its ratios are then dropped, since all lie below the margin.
        let metal = self.metal_after(snap, via, shapes);
        let keep = 1.0 - ANTENNA_MARGIN;
        if metal.routing / self.smallest_gate <= keep * lowest.0 && metal.cut / self.smallest_gate <= keep * lowest.1 {
            return Ok(None);
        }

        let after = ratio_map(ratios(snap, &self.trial(via, shapes)));
        let mut keys: Vec<&RatioKey> = after.keys().collect();
        keys.sort();
        for key in keys {
            let (value, limit) = after[key];
            let before = self.ratios.get(key).map(|r| r.0).unwrap_or(0.0);
            // a ratio that does not rise is never refused, so a gate over its limit keeps the swaps that leave it alone
            let raised = value > before + 1e-9 * before.abs().max(1.0);
            if raised && value > limit * (1.0 - ANTENNA_MARGIN) {
                let gate = snap.insts.get(key.0).map(|i| i.name.as_str()).unwrap_or("diode");
                return Err(format!("{}/{} on {} {:.2} against {:.2}", gate, key.1, snap.layers[key.2].name, value, limit));
            }
        }
        Ok(Some(after))
    }

    fn take(&mut self, snap: &Snapshot, via: usize, shapes: &[(usize, Rect)], after: Option<HashMap<RatioKey, (f64, f64)>>) {
        self.metal = self.metal_after(snap, via, shapes);
        self.vias.insert(via, shapes.iter().map(|&(layer, rect)| Piece::metal(layer, rect)).collect());
        self.ratios = after.unwrap_or_default();
    }
}

pub fn plan(
    snap: &Snapshot,
    layout: &mut Layout,
    feedback: &Feedback,
    timing: &mut Timing,
    checker: &Checker,
    outcomes: &[Outcome],
) -> ViaResult {
    let mut result = ViaResult { swaps: Vec::new(), blocked: Vec::new(), counts: Vec::new(), enclosure_checked: Vec::new() };
    let cut_layers: Vec<usize> = (0..snap.layers.len()).filter(|&l| snap.layers[l].cut.is_some()).collect();
    let mut counts: Vec<(usize, usize, usize)> = vec![(0, 0, 0); snap.layers.len()];

    // items of each via, to skip the via being replaced
    let mut via_items: Vec<Vec<(usize, usize)>> = vec![Vec::new(); snap.vias.len()];
    for (l, layer) in layout.layers.iter().enumerate() {
        for (i, item) in layer.items.iter().enumerate() {
            if item.kind == Kind::Via {
                via_items[item.source].push((l, i));
            }
        }
    }

    let mut pending: Vec<usize> = Vec::new();
    let mut listed = vec![false; snap.layers.len()];
    for (v, via) in snap.vias.iter().enumerate() {
        let def = &snap.viadefs[via.def];
        if def.cuts != 1 {
            continue;
        }
        listed[def.cut] = true;
        if let Some(reason) = protection(&snap.nets[via.net]) {
            result.blocked.push(Blocked { via: v, reason, reasons: Vec::new() });
            continue;
        }
        counts[def.cut].0 += 1;
        if snap.layers[def.cut].cut.is_some() {
            pending.push(v);
        } else {
            result.blocked.push(Blocked { via: v, reason: "no cut record", reasons: Vec::new() });
        }
    }

    let fixes: HashMap<usize, &Fix> = outcomes.iter().filter_map(|o| o.fix.as_ref().map(|f| (o.net, f))).collect();
    let mut antennas: HashMap<usize, NetAntenna> = HashMap::new();
    let lowest = lowest_limits(snap);

    // vias left single are tried again while a pass still doubles some, because a
    // later swap of a neighbour can take away the pad that blocked them
    loop {
        let before = result.swaps.len();
        let mut left: Vec<Blocked> = Vec::new();
        for &v in &pending {
            let via = &snap.vias[v];
            let def = &snap.viadefs[via.def];
            let (legal, mut reasons) = attempt(snap, layout, feedback, checker, v, &via_items[v]);

            // least added metal first, among the candidates that keep the net's gates within their limits
            let mut chosen = None;
            for (added, candidate, shapes) in legal {
                let state = antennas.entry(via.net).or_insert_with(|| NetAntenna::new(snap, via.net, fixes.get(&via.net).copied()));
                match state.judge(snap, v, &shapes, lowest) {
                    Ok(after) => {
                        chosen = Some((added, candidate, shapes, after));
                        break;
                    }
                    Err(gate) => reasons.push((snap.viadefs[candidate].name.clone(), "antenna ratio".into(), gate)),
                }
            }

            match chosen {
                Some((added, candidate, shapes, after)) => {
                    let um2 = (snap.dbu * snap.dbu) as f64;
                    let below = snap.layers[snap.layers[def.cut].cut.unwrap().below].rc.map(|rc| rc.c_area).unwrap_or(0.0);
                    let added_c = added as f64 / um2 * below * 2.0;
                    let delta_r = -snap.layers[def.cut].via_resistance.unwrap_or(0.0) / 2.0;
                    if timing.charge_swap(via.net, added_c, delta_r) {
                        for &(l, index) in &via_items[v] {
                            layout.layers[l].remove(index);
                        }
                        antennas.get_mut(&via.net).unwrap().take(snap, v, &shapes, after);
                        for (l, r) in shapes {
                            layout.layers[l].add(Item { rect: r, net: Some(via.net), kind: Kind::Added, source: v });
                        }
                        counts[def.cut].1 += 1;
                        result.swaps.push(Swap { via: v, new: candidate });
                    } else {
                        reasons.push((snap.viadefs[candidate].name.clone(), "timing budget".into(), format!("net {}", snap.nets[via.net].name)));
                        left.push(Blocked { via: v, reason: "timing budget", reasons });
                    }
                }
                None => left.push(Blocked { via: v, reason: attempt_reason(&reasons), reasons }),
            }
        }

        // ratios only rise as the net takes swaps, so a via refused for one is not tried again
        let (timed, rules): (Vec<Blocked>, Vec<Blocked>) = left.into_iter().partition(|b| matches!(b.reason, "timing budget" | "antenna ratio"));
        result.blocked.extend(timed);
        if result.swaps.len() == before {
            result.blocked.extend(rules);
            break;
        }
        pending = rules.iter().map(|b| b.via).collect();
    }
    result.swaps.sort_by_key(|s| s.via);
    result.blocked.sort_by_key(|b| b.via);

    for (cut, &(single, doubled, _)) in counts.iter().enumerate() {
        if listed[cut] {
            result.counts.push((cut, single, doubled));
        }
    }
    for &cut in &cut_layers {
        result.enclosure_checked.push((cut, snap.layers[cut].enclosure.is_some()));
    }
    result
}

type Choice = (i64, usize, Vec<(usize, Rect)>);

/// the legal candidates by added metal, and the reason for each one refused
fn attempt(
    snap: &Snapshot,
    layout: &Layout,
    feedback: &Feedback,
    checker: &Checker,
    v: usize,
    own_items: &[(usize, usize)],
) -> (Vec<Choice>, Vec<(String, String, String)>) {
    let via = &snap.vias[v];
    let def = &snap.viadefs[via.def];
    let cut_rule = snap.layers[def.cut].cut.unwrap();
    let mut reasons: Vec<(String, String, String)> = Vec::new();
    let mut legal: Vec<Choice> = Vec::new();
    let options = candidates(snap, def.cut);
    if options.is_empty() {
        reasons.push(("-".into(), "no two-cut via".into(), format!("the snapshot has no two-cut via on {}", snap.layers[def.cut].name)));
    }
    for &candidate in &options {
        let name = &snap.viadefs[candidate].name;
        if feedback.reject_vias.iter().any(|(n, x, y, c)| *n == via.net && *x == via.x && *y == via.y && c == name) {
            reasons.push((name.clone(), "rejected by verify".into(), "feedback reject_via".into()));
            continue;
        }
        let shapes: Vec<(usize, Rect)> = snap.viadefs[candidate].rects.iter().map(|(l, r)| (*l, r.translate(via.x, via.y))).collect();
        if let Some(v) = checker.check(layout, via.net, &shapes, own_items) {
            reasons.push((name.clone(), v.rule, v.neighbour));
            continue;
        }
        if let Some(enclosure) = snap.layers[def.cut].enclosure {
            let mut failed = None;
            for (_, cut) in shapes.iter().filter(|(l, _)| *l == def.cut) {
                for (metal, (a, b)) in [(cut_rule.below, (enclosure[0], enclosure[1])), (cut_rule.above, (enclosure[2], enclosure[3]))] {
                    let extra: Vec<Rect> = shapes.iter().filter(|(l, _)| *l == metal).map(|(_, r)| *r).collect();
                    let one = Rect::new(cut.x1 - a, cut.y1 - b, cut.x2 + a, cut.y2 + b);
                    let other = Rect::new(cut.x1 - b, cut.y1 - a, cut.x2 + b, cut.y2 + a);
                    // the replaced via's own pads go with it, so they cannot enclose the new cuts
                    if !covered_without(layout, metal, via.net, &extra, &one, own_items)
                        && !covered_without(layout, metal, via.net, &extra, &other, own_items)
                    {
                        failed = Some(format!("cut at {} {} on {}", cut.x1, cut.y1, snap.layers[metal].name));
                    }
                }
            }
            if let Some(place) = failed {
                reasons.push((name.clone(), "enclosure".into(), place));
                continue;
            }
        }
        legal.push((added_area(layout, via.net, &shapes), candidate, shapes));
    }
    // stable, so equal metal keeps the candidate order
    legal.sort_by_key(|c| c.0);
    (legal, reasons)
}

/// metal of a via outside the net's existing shapes, in DBU squared
fn added_area(layout: &Layout, net: usize, shapes: &[(usize, Rect)]) -> i64 {
    let mut total = 0;
    for (layer, rect) in shapes {
        let mut own: Vec<Rect> = Vec::new();
        for index in layout.layers[*layer].query(rect) {
            let item = &layout.layers[*layer].items[index];
            if item.net == Some(net) {
                if let Some(r) = item.rect.intersection(rect) {
                    own.push(r);
                }
            }
        }
        total += rect.area() - union_area(&own, rect);
    }
    total
}

pub fn changes(snap: &Snapshot, result: &ViaResult, out: &mut String) {
    for (k, swap) in result.swaps.iter().enumerate() {
        let via = &snap.vias[swap.via];
        out.push_str(&format!(
            "via_swap s{} {} {} {} {} {}\n",
            k + 1,
            snap.nets[via.net].name,
            via.x,
            via.y,
            snap.viadefs[via.def].name,
            snap.viadefs[swap.new].name
        ));
    }
}

/// counts of each reason, in report order, with the reasons that occur only
fn reason_counts(blocked: &[&Blocked]) -> Map<String, Value> {
    let mut out = Map::new();
    for reason in REASONS {
        let count = blocked.iter().filter(|b| b.reason == reason).count();
        if count > 0 {
            out.insert(reason.to_string(), json!(count));
        }
    }
    out
}

pub fn section(snap: &Snapshot, result: &ViaResult) -> Value {
    let layers: Vec<Value> = result
        .counts
        .iter()
        .map(|(cut, single, doubled)| {
            let here: Vec<&Blocked> = result.blocked.iter().filter(|b| snap.viadefs[snap.vias[b.via].def].cut == *cut).collect();
            let protected = here.iter().filter(|b| REASONS[..6].contains(&b.reason)).count();
            json!({
                "cut": snap.layers[*cut].name,
                "single": single,
                "doubled": doubled,
                "left_single": single - doubled,
                "protected": protected,
                "reasons": reason_counts(&here),
            })
        })
        .collect();
    let left: Vec<Value> = result
        .blocked
        .iter()
        .map(|b| {
            let via = &snap.vias[b.via];
            json!({
                "net": snap.nets[via.net].name,
                "via": snap.viadefs[via.def].name,
                "x": via.x,
                "y": via.y,
                "reason": b.reason,
                "candidates": b.reasons.iter().map(|(c, rule, neighbour)| json!({"candidate": c, "rule": rule, "neighbour": neighbour})).collect::<Vec<_>>(),
            })
        })
        .collect();
    let unchecked: Vec<Value> = result
        .enclosure_checked
        .iter()
        .filter(|(_, checked)| !checked)
        .map(|(cut, _)| json!(snap.layers[*cut].name))
        .collect();
    let every: Vec<&Blocked> = result.blocked.iter().collect();
    json!({
        "layers": layers,
        "reasons": reason_counts(&every),
        "left_single": left,
        "enclosure_unchecked": unchecked,
    })
}
