use crate::geom::Rect;
use crate::snapshot::{InstKind, Snapshot};
use rstar::primitives::{GeomWithData, Rectangle};
use rstar::{RTree, AABB};
use std::collections::HashMap;

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum Kind {
    Wire,
    Via,
    Swire,
    Bterm,
    Pin,
    Obs,
    Added,
    Fill,
    Removed,
}

#[derive(Clone, Copy, Debug)]
pub struct Item {
    pub rect: Rect,
    pub net: Option<usize>,
    pub kind: Kind,
    /// index of the wire, via, instance or change that owns the shape
    pub source: usize,
}

pub type Entry = GeomWithData<Rectangle<[i64; 2]>, u32>;

pub fn entry(rect: &Rect, index: usize) -> Entry {
    GeomWithData::new(Rectangle::from_corners([rect.x1, rect.y1], [rect.x2, rect.y2]), index as u32)
}

pub fn envelope(rect: &Rect) -> AABB<[i64; 2]> {
    AABB::from_corners([rect.x1, rect.y1], [rect.x2, rect.y2])
}

#[derive(Default)]
pub struct LayerShapes {
    pub items: Vec<Item>,
    pub tree: RTree<Entry>,
}

impl LayerShapes {
    pub fn rebuild(&mut self) {
        let entries: Vec<Entry> = self.items.iter().enumerate().map(|(i, item)| entry(&item.rect, i)).collect();
        self.tree = RTree::bulk_load(entries);
    }

    pub fn add(&mut self, item: Item) {
        self.tree.insert(entry(&item.rect, self.items.len()));
        self.items.push(item);
    }

    /// take a shape out of every later query, keeping the indices of the others
    pub fn remove(&mut self, index: usize) {
        let item = &mut self.items[index];
        if item.kind != Kind::Removed {
            self.tree.remove(&entry(&item.rect, index));
            item.kind = Kind::Removed;
        }
    }

    /// items whose closed box meets the query box, in index order
    pub fn query(&self, rect: &Rect) -> Vec<usize> {
        let mut found: Vec<usize> =
            self.tree.locate_in_envelope_intersecting(&envelope(rect)).map(|e| e.data as usize).collect();
        found.sort_unstable();
        found
    }
}

pub struct Layout {
    pub layers: Vec<LayerShapes>,
}

impl Layout {
    pub fn build(snap: &Snapshot) -> Layout {
        let mut layers: Vec<LayerShapes> = (0..snap.layers.len()).map(|_| LayerShapes::default()).collect();
        for (i, w) in snap.wires.iter().enumerate() {
            layers[w.layer].items.push(Item { rect: w.rect, net: Some(w.net), kind: Kind::Wire, source: i });
        }
        for (i, v) in snap.vias.iter().enumerate() {
            for (layer, rect) in snap.via_shapes(v) {
                layers[layer].items.push(Item { rect, net: Some(v.net), kind: Kind::Via, source: i });
            }
        }
        for (i, w) in snap.swires.iter().enumerate() {
            layers[w.layer].items.push(Item { rect: w.rect, net: Some(w.net), kind: Kind::Swire, source: i });
        }
        for (i, b) in snap.bterms.iter().enumerate() {
            layers[b.layer].items.push(Item { rect: b.rect, net: Some(b.net), kind: Kind::Bterm, source: i });
        }
        let mut pin_nets: HashMap<(usize, &str), usize> = HashMap::new();
        for iterm in &snap.iterms {
            pin_nets.insert((iterm.inst, iterm.pin.as_str()), iterm.net);
        }
        for (i, inst) in snap.insts.iter().enumerate() {
            let master = &snap.masters[inst.master];
            for pin in &master.pins {
                let rect = snap.inst_shape(inst, &pin.rect);
                let net = pin_nets.get(&(i, pin.name.as_str())).copied();
                layers[pin.layer].items.push(Item { rect, net, kind: Kind::Pin, source: i });
            }
            for (layer, r) in &master.obs {
                let rect = snap.inst_shape(inst, r);
                layers[*layer].items.push(Item { rect, net: None, kind: Kind::Obs, source: i });
            }
        }
        for layer in layers.iter_mut() {
            layer.rebuild();
        }
        Layout { layers }
    }
}

/// layers on which an instance carries metal of its own
pub fn inst_layers(snap: &Snapshot, inst: usize) -> Vec<usize> {
    let master = &snap.masters[snap.insts[inst].master];
    let mut layers: Vec<usize> = Vec::new();
    for (layer, fraction) in &master.density {
        if *fraction > 0.0 {
            layers.push(*layer);
        }
    }
    for (layer, _) in &master.obs {
        layers.push(*layer);
    }
    for pin in &master.pins {
        layers.push(pin.layer);
    }
    layers.sort_unstable();
    layers.dedup();
    layers
}

pub fn is_macro(snap: &Snapshot, inst: usize) -> bool {
    snap.insts[inst].kind == InstKind::Macro
}
