use crate::geom::{subtract, union_area, Rect};
use crate::joints::{maximal_rectangles, thin_joints};
use crate::layout::{Item, Kind, Layout};
use crate::snapshot::{LayerKind, Snapshot, SpacingTable};
use std::collections::HashSet;

#[derive(Clone, Debug)]
pub struct Violation {
    pub rule: String,
    pub neighbour: String,
}

pub fn describe(snap: &Snapshot, layer: usize, item: &Item) -> String {
    let owner = match (item.kind, item.net) {
        (Kind::Obs, _) => format!("obstruction of {}", snap.insts[item.source].name),
        (Kind::Pin, Some(net)) => format!("pin of {} on net {}", snap.insts[item.source].name, snap.nets[net].name),
        (Kind::Pin, None) => format!("pin of {}", snap.insts[item.source].name),
        (Kind::Fill, _) => "fill".to_string(),
        (kind, Some(net)) => format!("{} of net {}", kind_name(kind), snap.nets[net].name),
        (kind, None) => kind_name(kind).to_string(),
    };
    let r = item.rect;
    format!("{} on {} at {} {} {} {}", owner, snap.layers[layer].name, r.x1, r.y1, r.x2, r.y2)
}

fn kind_name(kind: Kind) -> &'static str {
    match kind {
        Kind::Wire => "wire",
        Kind::Via => "via",
        Kind::Swire => "special wire",
        Kind::Bterm => "block pin",
        Kind::Pin => "pin",
        Kind::Obs => "obstruction",
        Kind::Added => "planned edit",
        Kind::Fill => "fill",
        Kind::Removed => "removed shape",
    }
}

fn width(r: &Rect) -> i64 {
    r.width().min(r.height())
}

/// does the same-net metal on a layer, with extra shapes, cover a rectangle
pub fn covered(layout: &Layout, layer: usize, net: usize, extra: &[Rect], target: &Rect) -> bool {
    covered_without(layout, layer, net, extra, target, &[])
}

/// as covered, with the listed (layer, item) shapes left out, such as those of a via being replaced
pub fn covered_without(layout: &Layout, layer: usize, net: usize, extra: &[Rect], target: &Rect, skip: &[(usize, usize)]) -> bool {
    let mut pieces: Vec<Rect> = extra.to_vec();
    for index in layout.layers[layer].query(target) {
        let item = &layout.layers[layer].items[index];
        if item.net == Some(net) && !skip.contains(&(layer, index)) {
            pieces.push(item.rect);
        }
    }
    union_area(&pieces, target) == target.area()
}

/// the gap between two shapes of one net that lies under the spacing table's distance and that `pieces` of the
/// net's metal leave open; metal that fills the whole gap joins the two into one shape, a gap left partly open is
/// a notch, and a corner gap counts only where it is wholly open
fn open_gap(rect: &Rect, other: &Rect, table: &SpacingTable, pieces: &[Rect]) -> Option<Rect> {
    let (dx, dy) = rect.gaps(other);
    let prl = if dx > 0 && dy > 0 { 0 } else { rect.parallel_run(other).max(0) };
    let required = table.spacing(width(rect).max(width(other)), prl);
    if !rect.closer_than(other, required) {
        return None;
    }
    let gap = rect.between(other);
    let filled = union_area(pieces, &gap);
    let open = if dx > 0 && dy > 0 { filled == 0 } else { filled < gap.area() };
    open.then_some(gap)
}

pub struct Checker<'a> {
    pub snap: &'a Snapshot,
    pub ignore: HashSet<(usize, usize)>,
}

impl<'a> Checker<'a> {
    pub fn new(snap: &'a Snapshot) -> Self {
        Checker { snap, ignore: HashSet::new() }
    }

    /// first rule that the new shapes of `net` break against other nets, fill and cuts
    pub fn check(&self, layout: &Layout, net: usize, shapes: &[(usize, Rect)], skip: &[(usize, usize)]) -> Option<Violation> {
        self.check_cut(layout, net, shapes, skip, &[])
    }

    /// as check, for an edit that also cuts the `holes` out of the net's own metal
    pub fn check_cut(
        &self,
        layout: &Layout,
        net: usize,
        shapes: &[(usize, Rect)],
        skip: &[(usize, usize)],
        holes: &[(usize, Rect)],
    ) -> Option<Violation> {
        if let Some(v) = self.off_grid(shapes, holes) {
            return Some(v);
        }
        if let Some(v) = self.check_shapes(layout, net, shapes, skip) {
            return Some(v);
        }
        let mut layers: Vec<usize> = shapes.iter().chain(holes).map(|(l, _)| *l).filter(|&l| self.snap.layers[l].kind == LayerKind::Routing).collect();
        layers.sort_unstable();
        layers.dedup();
        for layer in layers {
            if let Some(v) = self.non_sufficient(layout, net, layer, shapes, skip, holes) {
                return Some(v);
            }
        }
        None
    }

    /// a hole counts as well, since its edges become edges of the metal left around it
    fn off_grid(&self, shapes: &[(usize, Rect)], holes: &[(usize, Rect)]) -> Option<Violation> {
        let grid = self.snap.grid;
        let (layer, r) = shapes.iter().chain(holes).find(|(_, r)| !r.on_grid(grid))?;
        Some(Violation {
            rule: "off grid".into(),
            neighbour: format!("edge of {} {} {} {} {} off the {} DBU grid", self.snap.layers[*layer].name, r.x1, r.y1, r.x2, r.y2, grid),
        })
    }

    fn check_shapes(&self, layout: &Layout, net: usize, shapes: &[(usize, Rect)], skip: &[(usize, usize)]) -> Option<Violation> {
        let snap = self.snap;
        let skipped = |layer: usize, index: usize| self.ignore.contains(&(layer, index)) || skip.contains(&(layer, index));
        for &(layer, rect) in shapes {
            let info = &snap.layers[layer];
            match info.kind {
                LayerKind::Routing => {
                    let table = info.spacing.clone().unwrap_or_default();
                    let reach = table.max_spacing().max(info.eol.map(|e| e.0).unwrap_or(0)).max(1);
                    let fill_space = info.fill.map(|f| f.space_metal).unwrap_or(0);
                    let mut own: Vec<usize> = Vec::new();
                    let mut replaced: Vec<Rect> = Vec::new();
                    for index in layout.layers[layer].query(&rect.grow(reach.max(fill_space))) {
                        let item = &layout.layers[layer].items[index];
                        let same = item.net == Some(net) && item.kind != Kind::Fill;
                        if skipped(layer, index) {
                            if same {
                                replaced.push(item.rect);
                            }
                            continue;
                        }
                        if same {
                            own.push(index);
                            continue;
                        }
                        let found = |rule: &str| Some(Violation { rule: rule.to_string(), neighbour: describe(snap, layer, item) });
                        if rect.touches(&item.rect) {
                            return found("short");
                        }
                        if item.kind == Kind::Fill {
                            if rect.closer_than(&item.rect, fill_space) {
                                return found("fill-to-metal spacing");
                            }
                            continue;
                        }
                        let (dx, dy) = rect.gaps(&item.rect);
                        let prl = if dx > 0 && dy > 0 { 0 } else { rect.parallel_run(&item.rect).max(0) };
                        let required = table.spacing(width(&rect).max(width(&item.rect)), prl);
                        if rect.closer_than(&item.rect, required) {
                            return found("spacing");
                        }
                    }
                    if let Some(v) = self.own_spacing(layout, layer, &rect, shapes, &table, &own, &replaced) {
                        return Some(v);
                    }
                    if let Some((space, within)) = info.eol {
                        if let Some(v) = self.end_of_line(layout, net, layer, &rect, space, within, &skipped) {
                            return Some(v);
                        }
                    }
                }
                LayerKind::Cut => {
                    if let Some(v) = self.cut_rules(layout, layer, &rect, shapes, &skipped) {
                        return Some(v);
                    }
                }
            }
        }
        None
    }

    /// a thin joint of the net's own metal that the edit adds on a routing layer
    fn non_sufficient(
        &self,
        layout: &Layout,
        net: usize,
        layer: usize,
        shapes: &[(usize, Rect)],
        skip: &[(usize, usize)],
        holes: &[(usize, Rect)],
    ) -> Option<Violation> {
        let snap = self.snap;
        let width = snap.layers[layer].routing.map(|r| r.width).unwrap_or(0);
        if width <= 0 {
            return None;
        }
        let added: Vec<Rect> = shapes.iter().filter(|(l, _)| *l == layer).map(|(_, r)| *r).collect();
        let cut: Vec<Rect> = holes.iter().filter(|(l, _)| *l == layer).map(|(_, r)| *r).collect();
        let items = &layout.layers[layer].items;
        let dropped = |index: usize| self.ignore.contains(&(layer, index)) || skip.contains(&(layer, index));
        let replaced: Vec<Rect> = skip
            .iter()
            .chain(self.ignore.iter())
            .filter(|(l, index)| *l == layer && items[*index].net == Some(net) && items[*index].kind != Kind::Fill)
            .map(|(_, index)| items[*index].rect)
            .collect();
        let Some(changed) = added.iter().chain(&replaced).chain(&cut).copied().reduce(|a, b| a.union(&b)) else {
            return None;
        };
        let examined = changed.grow(snap.dbu);
        // clipping more than a width outside the examined box leaves every joint inside it as it is
        let window = examined.grow(2 * width);

        let mut before: Vec<Rect> = Vec::new();
        let mut kept: Vec<Rect> = Vec::new();
        let mut pins: Vec<Rect> = Vec::new();
        for index in layout.layers[layer].query(&window) {
            let item = &items[index];
            if item.net != Some(net) || item.kind == Kind::Fill {
                continue;
            }
            let Some(rect) = item.rect.intersection(&window) else {
                continue;
            };
            before.push(rect);
            if matches!(item.kind, Kind::Pin | Kind::Bterm) {
                pins.push(rect);
            }
            if !dropped(index) {
                kept.push(rect);
            }
        }
        let mut after: Vec<Rect> = Vec::new();
        for rect in kept {
            let mut parts = vec![rect];
            for hole in &cut {
                parts = parts.iter().flat_map(|p| subtract(p, hole)).collect();
            }
            after.extend(parts);
        }
        after.extend(added.iter().filter_map(|r| r.intersection(&window)));

        // a swap whose pads lie wholly on metal that stays leaves the union as it was
        let same = added.iter().all(|r| union_area(&before, r) == r.area())
            && replaced.iter().chain(&cut).all(|r| union_area(&after, r) == r.area());
        if same {
            return None;
        }

        let old = thin_joints(&maximal_rectangles(&before), &pins, width);
        let new = thin_joints(&maximal_rectangles(&after), &pins, width);
        let joint = new.into_iter().find(|j| j.touches(&examined) && !old.contains(j))?;
        Some(Violation {
            rule: "non-sufficient metal".into(),
            neighbour: format!("joint of net {} on {} at {} {} {} {}", snap.nets[net].name, snap.layers[layer].name, joint.x1, joint.y1, joint.x2, joint.y2),
        })
    }

    /// gaps and notches that a new shape leaves against the metal of its own net
    fn own_spacing(
        &self,
        layout: &Layout,
        layer: usize,
        rect: &Rect,
        shapes: &[(usize, Rect)],
        table: &SpacingTable,
        own: &[usize],
        replaced: &[Rect],
    ) -> Option<Violation> {
        let mut pieces: Vec<Rect> = shapes.iter().filter(|(l, _)| *l == layer).map(|(_, r)| *r).collect();
        pieces.extend(own.iter().map(|&index| layout.layers[layer].items[index].rect));
        for &index in own {
            let other = &layout.layers[layer].items[index].rect;
            if rect.touches(other) {
                continue;
            }
            let Some(gap) = open_gap(rect, other, table, &pieces) else {
                continue;
            };

            // the shape being replaced left the same gap, so the edit adds no violation there
            let kept = replaced.iter().any(|old| old.gaps(other) == rect.gaps(other) && old.between(other).contains(&gap));
            if !kept {
                return Some(Violation { rule: "same-net spacing".into(), neighbour: describe(self.snap, layer, &layout.layers[layer].items[index]) });
            }
        }

        // the edit's own shapes can leave a notch between them, as a via pad wider than the stub above it does
        for other in shapes.iter().filter(|(l, r)| *l == layer && r != rect).map(|(_, r)| r) {
            if !rect.touches(other) && open_gap(rect, other, table, &pieces).is_some() {
                let name = &self.snap.layers[layer].name;
                return Some(Violation {
                    rule: "same-net spacing".into(),
                    neighbour: format!("new shape on {} at {} {} {} {}", name, other.x1, other.y1, other.x2, other.y2),
                });
            }
        }
        None
    }

    fn end_of_line(
        &self,
        layout: &Layout,
        net: usize,
        layer: usize,
        rect: &Rect,
        space: i64,
        within: i64,
        skipped: &dyn Fn(usize, usize) -> bool,
    ) -> Option<Violation> {
        let mut fronts = Vec::new();
        if rect.width() < within {
            fronts.push((Rect::new(rect.x1, rect.y2, rect.x2, rect.y2 + space), Rect::new(rect.x1, rect.y2, rect.x2, rect.y2 + 1)));
            fronts.push((Rect::new(rect.x1, rect.y1 - space, rect.x2, rect.y1), Rect::new(rect.x1, rect.y1 - 1, rect.x2, rect.y1)));
        }
        if rect.height() < within {
            fronts.push((Rect::new(rect.x2, rect.y1, rect.x2 + space, rect.y2), Rect::new(rect.x2, rect.y1, rect.x2 + 1, rect.y2)));
            fronts.push((Rect::new(rect.x1 - space, rect.y1, rect.x1, rect.y2), Rect::new(rect.x1 - 1, rect.y1, rect.x1, rect.y2)));
        }
        for (front, lip) in fronts {
            // an edge that runs on into the net's own metal is no line end
            if covered(layout, layer, net, &[], &lip) {
                continue;
            }
            for index in layout.layers[layer].query(&front) {
                if skipped(layer, index) {
                    continue;
                }
                let item = &layout.layers[layer].items[index];
                if item.net != Some(net) && item.rect.overlaps(&front) {
                    return Some(Violation { rule: "end-of-line spacing".into(), neighbour: describe(self.snap, layer, item) });
                }
            }
        }
        None
    }

    fn cut_rules(
        &self,
        layout: &Layout,
        layer: usize,
        cut: &Rect,
        shapes: &[(usize, Rect)],
        skipped: &dyn Fn(usize, usize) -> bool,
    ) -> Option<Violation> {
        let snap = self.snap;
        let info = &snap.layers[layer];
        let spacing = info.cut.map(|c| c.spacing).unwrap_or(0);
        let adjacent = info.adjacent_cuts;
        let reach = spacing.max(adjacent.map(|a| a.1).unwrap_or(0)).max(1);
        let own: Vec<Rect> = shapes.iter().filter(|(l, r)| *l == layer && r != cut).map(|(_, r)| *r).collect();
        let mut near: Vec<(Rect, Option<usize>)> = Vec::new();
        for index in layout.layers[layer].query(&cut.grow(reach)) {
            if skipped(layer, index) {
                continue;
            }
            let item = &layout.layers[layer].items[index];
            if cut.overlaps(&item.rect) || cut.closer_than(&item.rect, spacing) {
                return Some(Violation { rule: "cut spacing".into(), neighbour: describe(snap, layer, item) });
            }
            near.push((item.rect, Some(index)));
        }
        if let Some((count, within, space)) = adjacent {
            let mut all: Vec<(Rect, Option<usize>)> = own.iter().map(|r| (*r, None)).collect();
            all.push((*cut, None));
            all.extend(near.iter().copied());
            // the new cut and each cut near it must keep the adjacent-cut rule afterwards
            let mut subjects: Vec<Rect> = vec![*cut];
            for (r, _) in &near {
                if cut.closer_than(r, within) {
                    subjects.push(*r);
                }
            }
            for subject in subjects {
                let mut neighbours: Vec<Rect> = all.iter().map(|(r, _)| *r).filter(|r| *r != subject && subject.closer_than(r, within)).collect();
                if subject != *cut {
                    for index in layout.layers[layer].query(&subject.grow(within)) {
                        if skipped(layer, index) {
                            continue;
                        }
                        let r = layout.layers[layer].items[index].rect;
                        if r != subject && subject.closer_than(&r, within) && !neighbours.contains(&r) {
                            neighbours.push(r);
                        }
                    }
                }
                if neighbours.len() as i64 >= count && neighbours.iter().any(|r| subject.closer_than(r, space)) {
                    let blocker = near
                        .iter()
                        .find(|(r, _)| *r == subject || neighbours.contains(r))
                        .and_then(|(_, i)| *i)
                        .map(|i| describe(snap, layer, &layout.layers[layer].items[i]))
                        .unwrap_or_else(|| format!("cuts on {} near {} {}", info.name, cut.x1, cut.y1));
                    return Some(Violation { rule: "adjacent cuts".into(), neighbour: blocker });
                }
            }
        }
        None
    }

    /// minimum area of a drawn piece together with the net's metal that it touches
    pub fn min_area(&self, layout: &Layout, net: usize, layer: usize, rect: &Rect, extra: &[Rect]) -> Option<Violation> {
        let info = &self.snap.layers[layer];
        let minimum = info.routing.map(|r| r.area).unwrap_or(0);
        if minimum == 0 {
            return None;
        }
        let mut pieces: Vec<Rect> = vec![*rect];
        pieces.extend(extra.iter().filter(|r| r.touches(rect)));
        let bounds = rect.grow(minimum.max(1));
        for index in layout.layers[layer].query(rect) {
            let item = &layout.layers[layer].items[index];
            if item.net == Some(net) && item.kind != Kind::Fill {
                pieces.push(item.rect);
            }
        }
        let mut clip = pieces.iter().fold(bounds, |a, r| a.union(r));
        clip = clip.grow(1);
        if union_area(&pieces, &clip) < minimum {
            return Some(Violation { rule: "minimum area".into(), neighbour: format!("drawn shape on {}", info.name) });
        }
        None
    }
}

#[cfg(test)]
mod tests {
    use super::*;
    use crate::snapshot::parse;

    const SNAP: &str = "burnish-snapshot 1
design t
units 1000
grid 5
die 0 0 20000 20000
net a signal -
net b signal -
wire a Metal2 1000 1000 1200 5000
wire a Metal2 1000 1000 3000 1200
wire b Metal2 5000 5000 6000 5200
layer Metal1 routing 1
layer Via1 cut 2
layer Metal2 routing 3
routing Metal1 H 420 160 90000
spacing Metal1 PRL 0 1000 10000
spacing_row Metal1 0 180 180 180
routing Metal2 V 480 200 144000
spacing Metal2 PRL 0 1000 10000
spacing_row Metal2 0 210 210 210
spacing_row Metal2 390 210 240 240
cut Via1 Metal1 Metal2 220
";

    fn check_in(text: &str, net: &str, shapes: &[Rect], replaced: &[Rect]) -> Option<Violation> {
        let snap = parse("t", text).unwrap();
        let layout = Layout::build(&snap);
        let checker = Checker::new(&snap);
        let id = snap.nets.iter().position(|n| n.name == net).unwrap();
        let metal2 = snap.layers.iter().position(|l| l.name == "Metal2").unwrap();
        let shapes: Vec<(usize, Rect)> = shapes.iter().map(|r| (metal2, *r)).collect();
        let skip: Vec<(usize, usize)> =
            layout.layers[metal2].items.iter().enumerate().filter(|(_, item)| replaced.contains(&item.rect)).map(|(i, _)| (metal2, i)).collect();
        checker.check(&layout, id, &shapes, &skip)
    }

    fn check(net: &str, shapes: &[Rect]) -> Option<Violation> {
        check_in(SNAP, net, shapes, &[])
    }

    #[test]
    fn own_metal_may_overlap() {
        assert!(check("a", &[Rect::new(900, 900, 1300, 1600)]).is_none());
    }

    #[test]
    fn own_metal_keeps_spacing() {
        // a pad 175 off the net's own wire, not joined to it
        let found = check("a", &[Rect::new(1375, 2000, 1675, 2300)]).expect("gap to own wire passed");
        assert_eq!(found.rule, "same-net spacing");
    }

    #[test]
    fn notch_against_own_wire_is_found() {
        // joined to the vertical wire, but leaving a 100 wide slot above the horizontal one
        let found = check("a", &[Rect::new(1000, 1300, 2000, 1500)]).expect("notch passed");
        assert_eq!(found.rule, "same-net spacing");
        // the same shape closing the slot is one solid piece of metal
        assert!(check("a", &[Rect::new(1000, 1100, 2000, 1500)]).is_none());
    }

    #[test]
    fn corner_gap_is_not_rounded_up() {
        // 115 by 175 from the corner of net b is 209.4, under the 210 needed
        let found = check("a", &[Rect::new(4685, 4625, 4885, 4825)]).expect("corner gap passed");
        assert_eq!(found.rule, "spacing");
        assert!(check("a", &[Rect::new(4680, 4625, 4880, 4825)]).is_none());
    }

    #[test]
    fn pad_meeting_own_pad_in_a_thin_overlap_is_refused() {
        // the Metal2 pads of Via1_DC1B and Via2_DC1R as planned for net18888 in run O, moved near the origin
        let text = format!("{SNAP}wire a Metal2 8340 7815 8540 8535\n");
        let found = check_in(&text, "a", &[Rect::new(8365, 8495, 9065, 8705)], &[]).expect("thin joint passed");
        assert_eq!(found.rule, "non-sufficient metal");
        assert_eq!(found.neighbour, "joint of net a on Metal2 at 8365 8495 8540 8535");
        // the same pad lowered to overlap the full width of the other
        assert!(check_in(&text, "a", &[Rect::new(8365, 8325, 9065, 8535)], &[]).is_none());
    }

    #[test]
    fn thin_joint_that_the_replaced_pad_had_is_not_charged() {
        let text = format!("{SNAP}wire a Metal2 8340 7815 8540 8535\nwire a Metal2 8365 8495 9065 8705\n");
        let longer = Rect::new(8365, 8495, 9165, 8705);
        assert!(check_in(&text, "a", &[longer], &[Rect::new(8365, 8495, 9065, 8705)]).is_none());
    }

    #[test]
    fn gap_kept_from_the_replaced_shape_passes() {
        let pad = Rect::new(1375, 2000, 1575, 2300);
        let text = format!("{SNAP}wire a Metal2 {} {} {} {}\n", pad.x1, pad.y1, pad.x2, pad.y2);
        let longer = Rect::new(1375, 2000, 1575, 2700);
        assert!(check_in(&text, "a", &[longer], &[pad]).is_some());
        let wider = Rect::new(1375, 2100, 1775, 2300);
        assert!(check_in(&text, "a", &[wider], &[pad]).is_none());
    }
}
