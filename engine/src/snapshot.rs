use crate::geom::{is_orient, placed_size, transform, Rect};
use crate::InputError;
use sha2::{Digest, Sha256};
use std::collections::HashMap;

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum LayerKind {
    Routing,
    Cut,
}

#[derive(Clone, Debug)]
#[allow(dead_code)]
pub struct Layer {
    pub name: String,
    pub kind: LayerKind,
    pub order: i64,
    pub routing: Option<Routing>,
    pub spacing: Option<SpacingTable>,
    pub eol: Option<(i64, i64)>,
    pub cut: Option<CutRule>,
    pub adjacent_cuts: Option<(i64, i64, i64)>,
    pub enclosure: Option<[i64; 4]>,
    pub antenna_cum_area: Option<f64>,
    pub antenna_cum_diff: Option<Vec<(f64, f64)>>,
    pub antenna_area: Option<f64>,
    pub antenna_diff: Option<Vec<(f64, f64)>>,
    pub thickness: Option<i64>,
    pub fill: Option<FillRule>,
    pub density_block: Option<(f64, f64)>,
    pub density_window: Option<DensityWindow>,
    pub rc: Option<Rc>,
    pub via_resistance: Option<f64>,
}

#[derive(Clone, Copy, Debug)]
#[allow(dead_code)]
pub struct Routing {
    pub horizontal: bool,
    pub pitch: i64,
    pub width: i64,
    pub area: i64,
}

#[derive(Clone, Debug, Default)]
pub struct SpacingTable {
    pub prl: Vec<i64>,
    pub rows: Vec<(i64, Vec<i64>)>,
}

impl SpacingTable {
    pub fn spacing(&self, width: i64, prl: i64) -> i64 {
        let mut row = 0;
        for (i, (w, _)) in self.rows.iter().enumerate() {
            if width > *w || (i == 0 && width >= *w) {
                row = i;
            }
        }
        let mut column = 0;
        for (j, p) in self.prl.iter().enumerate() {
            if prl > *p || (j == 0 && prl >= *p) {
                column = j;
            }
        }
        self.rows.get(row).and_then(|(_, s)| s.get(column).copied()).unwrap_or(0)
    }

    pub fn max_spacing(&self) -> i64 {
        self.rows.iter().flat_map(|(_, s)| s.iter().copied()).max().unwrap_or(0)
    }
}

#[derive(Clone, Copy, Debug)]
pub struct CutRule {
    pub below: usize,
    pub above: usize,
    pub spacing: i64,
}

#[derive(Clone, Copy, Debug)]
pub struct FillRule {
    pub min: i64,
    pub max: i64,
    pub space_metal: i64,
    pub space_fill: i64,
}

#[derive(Clone, Copy, Debug)]
pub struct DensityWindow {
    pub size: i64,
    pub step: i64,
    pub min_pct: f64,
    pub max_pct: f64,
}

#[derive(Clone, Copy, Debug)]
#[allow(dead_code)]
pub struct Rc {
    pub r_sq: f64,
    pub c_area: f64,
    pub c_fringe: f64,
    pub c_couple: f64,
    pub s_ref: i64,
}

#[derive(Clone, Debug)]
pub struct ViaDef {
    pub name: String,
    pub cut: usize,
    pub cuts: i64,
    pub rects: Vec<(usize, Rect)>,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum InstKind {
    Cell,
    Filler,
    Decap,
    Tap,
    Diode,
    Macro,
}

#[derive(Clone, Debug)]
#[allow(dead_code)]
pub struct Inst {
    pub name: String,
    pub master: usize,
    pub x: i64,
    pub y: i64,
    pub orient: String,
    pub status: String,
    pub kind: InstKind,
    pub bbox: Rect,
    pub line: usize,
}

#[derive(Clone, Copy, Debug, PartialEq, Eq)]
pub enum NetUse {
    Signal,
    Clock,
    Power,
    Ground,
}

#[derive(Clone, Debug)]
pub struct Net {
    pub name: String,
    pub net_use: NetUse,
    pub dont_touch: bool,
    pub shielded: bool,
    pub special: bool,
    pub timing: Option<NetTiming>,
}

#[derive(Clone, Copy, Debug)]
#[allow(dead_code)]
pub struct NetTiming {
    pub setup: f64,
    pub hold: f64,
    pub slew_slack: f64,
    pub cap_slack: f64,
    pub wire_r: f64,
    pub wire_c: f64,
}

#[derive(Clone, Debug)]
#[allow(dead_code)]
pub struct Row {
    pub name: String,
    pub site: String,
    pub x: i64,
    pub y: i64,
    pub orient: String,
    pub count: i64,
    pub step: i64,
}

#[derive(Clone, Debug)]
#[allow(dead_code)]
pub struct Master {
    pub name: String,
    pub class: String,
    pub width: i64,
    pub height: i64,
    pub pins: Vec<Pin>,
    pub obs: Vec<(usize, Rect)>,
    pub density: Vec<(usize, f64)>,
    pub antenna: HashMap<String, (f64, f64)>,
    pub drive: HashMap<String, (f64, f64)>,
}

#[derive(Clone, Debug)]
#[allow(dead_code)]
pub struct Pin {
    pub name: String,
    pub direction: String,
    pub pin_use: String,
    pub layer: usize,
    pub rect: Rect,
}

#[derive(Clone, Debug)]
pub struct Shape {
    pub net: usize,
    pub layer: usize,
    pub rect: Rect,
}

#[derive(Clone, Debug)]
pub struct Via {
    pub net: usize,
    pub def: usize,
    pub x: i64,
    pub y: i64,
}

#[derive(Clone, Debug)]
pub struct Iterm {
    pub net: usize,
    pub inst: usize,
    pub pin: String,
}

#[derive(Clone, Debug)]
#[allow(dead_code)]
pub struct Bterm {
    pub net: usize,
    pub pin: String,
    pub layer: usize,
    pub rect: Rect,
}

#[derive(Clone, Debug)]
#[allow(dead_code)]
pub struct Path {
    pub endpoint: String,
    pub setup: bool,
    pub slack: f64,
    pub nets: Vec<usize>,
}

#[derive(Clone, Debug)]
#[allow(dead_code)]
pub struct ClockPath {
    pub sink: String,
    pub setup: bool,
    pub slack: f64,
    pub nets: Vec<usize>,
}

#[derive(Debug, Default)]
#[allow(dead_code)]
pub struct Snapshot {
    pub file: String,
    pub digest: String,
    pub design: String,
    pub dbu: i64,
    pub grid: i64,
    pub die: Rect,
    pub rows: Vec<Row>,
    pub layers: Vec<Layer>,
    pub layer_index: HashMap<String, usize>,
    pub viadefs: Vec<ViaDef>,
    pub viadef_index: HashMap<String, usize>,
    pub lef_rules: Vec<(String, String, String)>,
    pub sites: Vec<(String, i64, i64)>,
    pub masters: Vec<Master>,
    pub master_index: HashMap<String, usize>,
    pub insts: Vec<Inst>,
    pub inst_index: HashMap<String, usize>,
    pub nets: Vec<Net>,
    pub net_index: HashMap<String, usize>,
    pub iterms: Vec<Iterm>,
    pub bterms: Vec<Bterm>,
    pub wires: Vec<Shape>,
    pub vias: Vec<Via>,
    pub swires: Vec<Shape>,
    pub blockages: Vec<(Option<usize>, Rect)>,
    pub placement_blockages: Vec<Rect>,
    pub halos: Vec<(usize, [i64; 4])>,
    pub corners: Vec<(String, String)>,
    pub guard: Option<f64>,
    pub paths: Vec<Path>,
    pub clock_paths: Vec<ClockPath>,
    pub net_wires: Vec<Vec<usize>>,
    pub net_vias: Vec<Vec<usize>>,
    pub net_iterms: Vec<Vec<usize>>,
}

impl Default for Rect {
    fn default() -> Self {
        Rect::new(0, 0, 0, 0)
    }
}

struct Line<'a> {
    number: usize,
    words: Vec<&'a str>,
}

struct Reader<'a> {
    file: &'a str,
}

impl<'a> Reader<'a> {
    fn error(&self, line: usize, message: impl Into<String>) -> InputError {
        InputError::at(self.file, line, message)
    }

    fn count(&self, line: &Line, expected: usize) -> Result<(), InputError> {
        if line.words.len() != expected {
            return Err(self.error(
                line.number,
                format!("{} takes {} words, found {}", line.words[0], expected, line.words.len()),
            ));
        }
        Ok(())
    }

    fn at_least(&self, line: &Line, expected: usize) -> Result<(), InputError> {
        if line.words.len() < expected {
            return Err(self.error(
                line.number,
                format!("{} takes at least {} words, found {}", line.words[0], expected, line.words.len()),
            ));
        }
        Ok(())
    }

    fn int(&self, line: &Line, index: usize) -> Result<i64, InputError> {
        let word = line.words[index];
        word.parse::<i64>()
            .map_err(|_| self.error(line.number, format!("'{}' is not an integer", word)))
    }

    fn real(&self, line: &Line, index: usize) -> Result<f64, InputError> {
        let word = line.words[index];
        match word.parse::<f64>() {
            Ok(v) if v.is_finite() => Ok(v),
            _ => Err(self.error(line.number, format!("'{}' is not a number", word))),
        }
    }

    fn rect(&self, line: &Line, index: usize) -> Result<Rect, InputError> {
        let r = Rect::new(
            self.int(line, index)?,
            self.int(line, index + 1)?,
            self.int(line, index + 2)?,
            self.int(line, index + 3)?,
        );
        if !r.is_valid() {
            return Err(self.error(line.number, "rectangle must have x1 < x2 and y1 < y2"));
        }
        Ok(r)
    }

    fn pwl(&self, line: &Line, from: usize) -> Result<Vec<(f64, f64)>, InputError> {
        let n = line.words.len() - from;
        if n == 0 || n % 2 != 0 {
            return Err(self.error(line.number, "piecewise table needs pairs of numbers"));
        }
        let mut table = Vec::new();
        for k in 0..n / 2 {
            table.push((self.real(line, from + 2 * k)?, self.real(line, from + 2 * k + 1)?));
        }
        for k in 1..table.len() {
            if table[k].0 < table[k - 1].0 {
                return Err(self.error(line.number, "piecewise table must rise in diffusion area"));
            }
        }
        Ok(table)
    }
}

const DESIGN_KINDS: [&str; 12] =
    ["design", "units", "die", "row", "inst", "net", "iterm", "bterm", "wire", "via", "swire", "blockage"];

pub fn read(path: &str) -> Result<Snapshot, InputError> {
    let text = std::fs::read(path).map_err(|e| InputError::file(path, format!("cannot read: {}", e)))?;
    let text = String::from_utf8(text).map_err(|_| InputError::file(path, "not ASCII text"))?;
    parse(path, &text)
}

pub fn parse(file: &str, text: &str) -> Result<Snapshot, InputError> {
    let reader = Reader { file };
    let mut lines: Vec<Line> = Vec::new();
    let mut hasher = Sha256::new();
    let mut first = true;
    for (index, raw) in text.split('\n').enumerate() {
        let number = index + 1;
        if raw.is_empty() || raw.starts_with('#') {
            continue;
        }
        if !raw.is_ascii() {
            return Err(reader.error(number, "non-ASCII character"));
        }
        let words: Vec<&str> = raw.split(' ').collect();
        if words.iter().any(|w| w.is_empty()) || raw.contains('\t') || raw.contains('\r') {
            return Err(reader.error(number, "words must be separated by single spaces"));
        }
        if first {
            if words != ["burnish-snapshot", "1"] {
                return Err(reader.error(number, "first line must be 'burnish-snapshot 1'"));
            }
            first = false;
            continue;
        }
        if DESIGN_KINDS.contains(&words[0]) {
            hasher.update(raw.as_bytes());
            hasher.update(b"\n");
        }
        lines.push(Line { number, words });
    }
    if first {
        return Err(InputError::file(file, "empty file, expected 'burnish-snapshot 1'"));
    }

    let mut snap = Snapshot { file: file.to_string(), ..Default::default() };
    snap.digest = hasher.finalize().iter().map(|b| format!("{:02x}", b)).collect();

    // names first, so records may refer forward
    for line in &lines {
        match line.words[0] {
            "layer" => {
                reader.count(line, 4)?;
                let kind = match line.words[2] {
                    "routing" => LayerKind::Routing,
                    "cut" => LayerKind::Cut,
                    other => return Err(reader.error(line.number, format!("unknown layer type '{}'", other))),
                };
                let name = line.words[1].to_string();
                if snap.layer_index.contains_key(&name) {
                    return Err(reader.error(line.number, format!("layer '{}' declared twice", name)));
                }
                let order = reader.int(line, 3)?;
                snap.layer_index.insert(name.clone(), snap.layers.len());
                snap.layers.push(Layer {
                    name,
                    kind,
                    order,
                    routing: None,
                    spacing: None,
                    eol: None,
                    cut: None,
                    adjacent_cuts: None,
                    enclosure: None,
                    antenna_cum_area: None,
                    antenna_cum_diff: None,
                    antenna_area: None,
                    antenna_diff: None,
                    thickness: None,
                    fill: None,
                    density_block: None,
                    density_window: None,
                    rc: None,
                    via_resistance: None,
                });
            }
            "master" => {
                reader.count(line, 5)?;
                let name = line.words[1].to_string();
                if snap.master_index.contains_key(&name) {
                    return Err(reader.error(line.number, format!("master '{}' declared twice", name)));
                }
                if !["core", "filler", "decap", "tap", "diode", "block"].contains(&line.words[2]) {
                    return Err(reader.error(line.number, format!("unknown master class '{}'", line.words[2])));
                }
                let width = reader.int(line, 3)?;
                let height = reader.int(line, 4)?;
                if width <= 0 || height <= 0 {
                    return Err(reader.error(line.number, "master size must be positive"));
                }
                snap.master_index.insert(name.clone(), snap.masters.len());
                snap.masters.push(Master {
                    name,
                    class: line.words[2].to_string(),
                    width,
                    height,
                    pins: Vec::new(),
                    obs: Vec::new(),
                    density: Vec::new(),
                    antenna: HashMap::new(),
                    drive: HashMap::new(),
                });
            }
            "net" => {
                reader.count(line, 4)?;
                let name = line.words[1].to_string();
                if snap.net_index.contains_key(&name) {
                    return Err(reader.error(line.number, format!("net '{}' declared twice", name)));
                }
                let net_use = match line.words[2] {
                    "signal" => NetUse::Signal,
                    "clock" => NetUse::Clock,
                    "power" => NetUse::Power,
                    "ground" => NetUse::Ground,
                    other => return Err(reader.error(line.number, format!("unknown net use '{}'", other))),
                };
                let mut net = Net {
                    name: name.clone(),
                    net_use,
                    dont_touch: false,
                    shielded: false,
                    special: false,
                    timing: None,
                };
                if line.words[3] != "-" {
                    for flag in line.words[3].split(',') {
                        match flag {
                            "dont_touch" => net.dont_touch = true,
                            "shielded" => net.shielded = true,
                            "special" => net.special = true,
                            other => return Err(reader.error(line.number, format!("unknown net flag '{}'", other))),
                        }
                    }
                }
                snap.net_index.insert(name, snap.nets.len());
                snap.nets.push(net);
            }
            _ => {}
        }
    }

    // via definitions need cut layers
    for line in &lines {
        if line.words[0] == "viadef" {
            reader.count(line, 4)?;
            let name = line.words[1].to_string();
            if snap.viadef_index.contains_key(&name) {
                return Err(reader.error(line.number, format!("viadef '{}' declared twice", name)));
            }
            let cut = layer_of(&snap, &reader, line, 2, Some(LayerKind::Cut))?;
            let cuts = reader.int(line, 3)?;
            if cuts < 1 {
                return Err(reader.error(line.number, "a via has at least one cut"));
            }
            snap.viadef_index.insert(name.clone(), snap.viadefs.len());
            snap.viadefs.push(ViaDef { name, cut, cuts, rects: Vec::new() });
        }
    }

    let mut seen_design = false;
    let mut seen_units = false;
    let mut seen_die = false;
    for line in &lines {
        let n = line.number;
        match line.words[0] {
            "layer" | "master" | "net" | "viadef" => {}
            "design" => {
                reader.count(line, 2)?;
                if seen_design {
                    return Err(reader.error(n, "design given twice"));
                }
                seen_design = true;
                snap.design = line.words[1].to_string();
            }
            "units" => {
                reader.count(line, 2)?;
                if seen_units {
                    return Err(reader.error(n, "units given twice"));
                }
                seen_units = true;
                snap.dbu = reader.int(line, 1)?;
                if snap.dbu <= 0 {
                    return Err(reader.error(n, "units must be positive"));
                }
            }
            "grid" => {
                reader.count(line, 2)?;
                if snap.grid != 0 {
                    return Err(reader.error(n, "grid given twice"));
                }
                snap.grid = reader.int(line, 1)?;
                if snap.grid <= 0 {
                    return Err(reader.error(n, "grid must be a positive number of DBU"));
                }
            }
            "die" => {
                reader.count(line, 5)?;
                if seen_die {
                    return Err(reader.error(n, "die given twice"));
                }
                seen_die = true;
                snap.die = reader.rect(line, 1)?;
            }
            "row" => {
                reader.count(line, 8)?;
                let orient = line.words[5];
                if !is_orient(orient) {
                    return Err(reader.error(n, format!("unknown orientation '{}'", orient)));
                }
                snap.rows.push(Row {
                    name: line.words[1].to_string(),
                    site: line.words[2].to_string(),
                    x: reader.int(line, 3)?,
                    y: reader.int(line, 4)?,
                    orient: orient.to_string(),
                    count: reader.int(line, 6)?,
                    step: reader.int(line, 7)?,
                });
            }
            "inst" => {
                reader.count(line, 8)?;
                let name = line.words[1].to_string();
                if snap.inst_index.contains_key(&name) {
                    return Err(reader.error(n, format!("instance '{}' declared twice", name)));
                }
                let master = *snap
                    .master_index
                    .get(line.words[2])
                    .ok_or_else(|| reader.error(n, format!("unknown master '{}'", line.words[2])))?;
                let orient = line.words[5];
                if !is_orient(orient) {
                    return Err(reader.error(n, format!("unknown orientation '{}'", orient)));
                }
                let kind = match line.words[7] {
                    "cell" => InstKind::Cell,
                    "filler" => InstKind::Filler,
                    "decap" => InstKind::Decap,
                    "tap" => InstKind::Tap,
                    "diode" => InstKind::Diode,
                    "macro" => InstKind::Macro,
                    other => return Err(reader.error(n, format!("unknown instance kind '{}'", other))),
                };
                let x = reader.int(line, 3)?;
                let y = reader.int(line, 4)?;
                let m = &snap.masters[master];
                let (w, h) = placed_size(orient, m.width, m.height);
                snap.inst_index.insert(name.clone(), snap.insts.len());
                snap.insts.push(Inst {
                    name,
                    master,
                    x,
                    y,
                    orient: orient.to_string(),
                    status: line.words[6].to_string(),
                    kind,
                    bbox: Rect::new(x, y, x + w, y + h),
                    line: n,
                });
            }
            "iterm" => {
                reader.count(line, 4)?;
                let net = net_of(&snap, &reader, line, 1)?;
                let inst = *snap
                    .inst_index
                    .get(line.words[2])
                    .ok_or_else(|| reader.error(n, format!("unknown instance '{}'", line.words[2])))?;
                snap.iterms.push(Iterm { net, inst, pin: line.words[3].to_string() });
            }
            "bterm" => {
                reader.count(line, 8)?;
                let net = net_of(&snap, &reader, line, 1)?;
                let layer = layer_of(&snap, &reader, line, 3, Some(LayerKind::Routing))?;
                let rect = reader.rect(line, 4)?;
                snap.bterms.push(Bterm { net, pin: line.words[2].to_string(), layer, rect });
            }
            "wire" => {
                reader.count(line, 7)?;
                let net = net_of(&snap, &reader, line, 1)?;
                let layer = layer_of(&snap, &reader, line, 2, Some(LayerKind::Routing))?;
                let rect = reader.rect(line, 3)?;
                snap.wires.push(Shape { net, layer, rect });
            }
            "via" => {
                reader.count(line, 5)?;
                let net = net_of(&snap, &reader, line, 1)?;
                let def = *snap
                    .viadef_index
                    .get(line.words[2])
                    .ok_or_else(|| reader.error(n, format!("unknown viadef '{}'", line.words[2])))?;
                snap.vias.push(Via { net, def, x: reader.int(line, 3)?, y: reader.int(line, 4)? });
            }
            "swire" => {
                reader.count(line, 7)?;
                let net = net_of(&snap, &reader, line, 1)?;
                let layer = layer_of(&snap, &reader, line, 2, None)?;
                let rect = reader.rect(line, 3)?;
                snap.swires.push(Shape { net, layer, rect });
            }
            "blockage" => {
                reader.count(line, 6)?;
                if line.words[1] == "placement" {
                    snap.placement_blockages.push(reader.rect(line, 2)?);
                    continue;
                }
                let layer = if line.words[1] == "*" { None } else { Some(layer_of(&snap, &reader, line, 1, None)?) };
                snap.blockages.push((layer, reader.rect(line, 2)?));
            }
            "routing" => {
                reader.count(line, 6)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Routing))?;
                let horizontal = match line.words[2] {
                    "H" => true,
                    "V" => false,
                    other => return Err(reader.error(n, format!("direction must be H or V, found '{}'", other))),
                };
                let routing = Routing {
                    horizontal,
                    pitch: reader.int(line, 3)?,
                    width: reader.int(line, 4)?,
                    area: reader.int(line, 5)?,
                };
                snap.layers[layer].routing = Some(routing);
            }
            "spacing" => {
                reader.at_least(line, 4)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Routing))?;
                if line.words[2] != "PRL" {
                    return Err(reader.error(n, format!("expected the keyword PRL, found '{}'", line.words[2])));
                }
                let mut prl = Vec::new();
                for k in 3..line.words.len() {
                    prl.push(reader.int(line, k)?);
                }
                let table = snap.layers[layer].spacing.get_or_insert_with(SpacingTable::default);
                if !table.prl.is_empty() {
                    return Err(reader.error(n, "spacing table given twice"));
                }
                table.prl = prl;
            }
            "spacing_row" => {
                reader.at_least(line, 4)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Routing))?;
                let width = reader.int(line, 2)?;
                let mut values = Vec::new();
                for k in 3..line.words.len() {
                    values.push(reader.int(line, k)?);
                }
                let table = snap.layers[layer].spacing.get_or_insert_with(SpacingTable::default);
                table.rows.push((width, values));
            }
            "eol" => {
                reader.count(line, 4)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Routing))?;
                snap.layers[layer].eol = Some((reader.int(line, 2)?, reader.int(line, 3)?));
            }
            "cut" => {
                reader.count(line, 5)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Cut))?;
                let below = layer_of(&snap, &reader, line, 2, Some(LayerKind::Routing))?;
                let above = layer_of(&snap, &reader, line, 3, Some(LayerKind::Routing))?;
                snap.layers[layer].cut = Some(CutRule { below, above, spacing: reader.int(line, 4)? });
            }
            "adjacent_cuts" => {
                reader.count(line, 5)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Cut))?;
                snap.layers[layer].adjacent_cuts =
                    Some((reader.int(line, 2)?, reader.int(line, 3)?, reader.int(line, 4)?));
            }
            "enclosure" => {
                reader.count(line, 6)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Cut))?;
                let values =
                    [reader.int(line, 2)?, reader.int(line, 3)?, reader.int(line, 4)?, reader.int(line, 5)?];
                if values.iter().any(|v| *v < 0) {
                    return Err(reader.error(n, "enclosure figures must not be negative"));
                }
                snap.layers[layer].enclosure = Some(values);
            }
            "viarect" => {
                reader.count(line, 7)?;
                let def = *snap
                    .viadef_index
                    .get(line.words[1])
                    .ok_or_else(|| reader.error(n, format!("unknown viadef '{}'", line.words[1])))?;
                let layer = layer_of(&snap, &reader, line, 2, None)?;
                let rect = reader.rect(line, 3)?;
                snap.viadefs[def].rects.push((layer, rect));
            }
            "antenna_cum_area" => {
                reader.count(line, 3)?;
                let layer = layer_of(&snap, &reader, line, 1, None)?;
                snap.layers[layer].antenna_cum_area = Some(reader.real(line, 2)?);
            }
            "antenna_cum_diff" => {
                reader.at_least(line, 4)?;
                let layer = layer_of(&snap, &reader, line, 1, None)?;
                snap.layers[layer].antenna_cum_diff = Some(reader.pwl(line, 2)?);
            }
            "antenna_area" => {
                reader.count(line, 3)?;
                let layer = layer_of(&snap, &reader, line, 1, None)?;
                snap.layers[layer].antenna_area = Some(reader.real(line, 2)?);
            }
            "antenna_diff" => {
                reader.at_least(line, 4)?;
                let layer = layer_of(&snap, &reader, line, 1, None)?;
                snap.layers[layer].antenna_diff = Some(reader.pwl(line, 2)?);
            }
            "thickness" => {
                reader.count(line, 3)?;
                let layer = layer_of(&snap, &reader, line, 1, None)?;
                snap.layers[layer].thickness = Some(reader.int(line, 2)?);
            }
            "fill_rule" => {
                reader.count(line, 6)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Routing))?;
                let rule = FillRule {
                    min: reader.int(line, 2)?,
                    max: reader.int(line, 3)?,
                    space_metal: reader.int(line, 4)?,
                    space_fill: reader.int(line, 5)?,
                };
                if rule.min <= 0 || rule.max < rule.min || rule.space_metal < 0 || rule.space_fill < 0 {
                    return Err(reader.error(n, "fill rule needs 0 < MIN <= MAX and spacings >= 0"));
                }
                snap.layers[layer].fill = Some(rule);
            }
            "density_block" => {
                reader.count(line, 4)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Routing))?;
                let limits = (reader.real(line, 2)?, reader.real(line, 3)?);
                check_pct(&reader, n, limits)?;
                snap.layers[layer].density_block = Some(limits);
            }
            "density_window" => {
                reader.count(line, 6)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Routing))?;
                let window = DensityWindow {
                    size: reader.int(line, 2)?,
                    step: reader.int(line, 3)?,
                    min_pct: reader.real(line, 4)?,
                    max_pct: reader.real(line, 5)?,
                };
                if window.size <= 0 || window.step <= 0 || window.step > window.size {
                    return Err(reader.error(n, "density window needs 0 < STEP <= SIZE"));
                }
                check_pct(&reader, n, (window.min_pct, window.max_pct))?;
                snap.layers[layer].density_window = Some(window);
            }
            "rc" => {
                reader.count(line, 7)?;
                let layer = layer_of(&snap, &reader, line, 1, None)?;
                snap.layers[layer].rc = Some(Rc {
                    r_sq: reader.real(line, 2)?,
                    c_area: reader.real(line, 3)?,
                    c_fringe: reader.real(line, 4)?,
                    c_couple: reader.real(line, 5)?,
                    s_ref: reader.int(line, 6)?,
                });
            }
            "via_resistance" => {
                reader.count(line, 3)?;
                let layer = layer_of(&snap, &reader, line, 1, Some(LayerKind::Cut))?;
                snap.layers[layer].via_resistance = Some(reader.real(line, 2)?);
            }
            "lef_rule" => {
                reader.at_least(line, 4)?;
                snap.lef_rules.push((
                    line.words[1].to_string(),
                    line.words[2].to_string(),
                    line.words[3..].join(" "),
                ));
            }
            "site" => {
                reader.count(line, 4)?;
                snap.sites.push((line.words[1].to_string(), reader.int(line, 2)?, reader.int(line, 3)?));
            }
            "pin" => {
                reader.count(line, 10)?;
                let master = master_of(&snap, &reader, line, 1)?;
                let layer = layer_of(&snap, &reader, line, 5, None)?;
                let rect = reader.rect(line, 6)?;
                snap.masters[master].pins.push(Pin {
                    name: line.words[2].to_string(),
                    direction: line.words[3].to_string(),
                    pin_use: line.words[4].to_string(),
                    layer,
                    rect,
                });
            }
            "pin_antenna" => {
                reader.count(line, 5)?;
                let master = master_of(&snap, &reader, line, 1)?;
                let areas = (reader.real(line, 3)?, reader.real(line, 4)?);
                snap.masters[master].antenna.insert(line.words[2].to_string(), areas);
            }
            "obs" => {
                reader.count(line, 7)?;
                let master = master_of(&snap, &reader, line, 1)?;
                let layer = layer_of(&snap, &reader, line, 2, None)?;
                let rect = reader.rect(line, 3)?;
                snap.masters[master].obs.push((layer, rect));
            }
            "master_density" => {
                reader.count(line, 4)?;
                let master = master_of(&snap, &reader, line, 1)?;
                let layer = layer_of(&snap, &reader, line, 2, Some(LayerKind::Routing))?;
                let fraction = reader.real(line, 3)?;
                if !(0.0..=1.0).contains(&fraction) {
                    return Err(reader.error(n, "density fraction must lie between 0 and 1"));
                }
                snap.masters[master].density.push((layer, fraction));
            }
            "drive" => {
                reader.count(line, 5)?;
                let master = master_of(&snap, &reader, line, 1)?;
                let r = (reader.real(line, 3)?, reader.real(line, 4)?);
                snap.masters[master].drive.insert(line.words[2].to_string(), r);
            }
            "halo" => {
                reader.count(line, 6)?;
                let inst = *snap
                    .inst_index
                    .get(line.words[1])
                    .ok_or_else(|| reader.error(n, format!("unknown instance '{}'", line.words[1])))?;
                snap.halos.push((
                    inst,
                    [reader.int(line, 2)?, reader.int(line, 3)?, reader.int(line, 4)?, reader.int(line, 5)?],
                ));
            }
            "timing_corner" => {
                reader.count(line, 3)?;
                if !["slow", "fast"].contains(&line.words[2]) {
                    return Err(reader.error(n, format!("corner role must be slow or fast, found '{}'", line.words[2])));
                }
                snap.corners.push((line.words[1].to_string(), line.words[2].to_string()));
            }
            "guard" => {
                reader.count(line, 2)?;
                if snap.guard.is_some() {
                    return Err(reader.error(n, "guard given twice"));
                }
                snap.guard = Some(reader.real(line, 1)?);
            }
            "net_timing" => {
                reader.count(line, 8)?;
                let net = net_of(&snap, &reader, line, 1)?;
                snap.nets[net].timing = Some(NetTiming {
                    setup: reader.real(line, 2)?,
                    hold: reader.real(line, 3)?,
                    slew_slack: reader.real(line, 4)?,
                    cap_slack: reader.real(line, 5)?,
                    wire_r: reader.real(line, 6)?,
                    wire_c: reader.real(line, 7)?,
                });
            }
            "path" => {
                reader.at_least(line, 5)?;
                let setup = match line.words[2] {
                    "setup" => true,
                    "hold" => false,
                    other => return Err(reader.error(n, format!("path check must be setup or hold, found '{}'", other))),
                };
                let slack = reader.real(line, 3)?;
                let mut nets = Vec::new();
                for k in 4..line.words.len() {
                    nets.push(net_of(&snap, &reader, line, k)?);
                }
                snap.paths.push(Path { endpoint: line.words[1].to_string(), setup, slack, nets });
            }
            "clock_path" => {
                reader.at_least(line, 5)?;
                let setup = match line.words[2] {
                    "setup" => true,
                    "hold" => false,
                    other => return Err(reader.error(n, format!("clock_path check must be hold or setup, found '{}'", other))),
                };
                let slack = reader.real(line, 3)?;
                let mut nets = Vec::new();
                for k in 4..line.words.len() {
                    let net = net_of(&snap, &reader, line, k)?;
                    if snap.nets[net].net_use != NetUse::Clock {
                        return Err(reader.error(n, format!("clock_path net '{}' is not a clock net", line.words[k])));
                    }
                    nets.push(net);
                }
                snap.clock_paths.push(ClockPath { sink: line.words[1].to_string(), setup, slack, nets });
            }
            other => return Err(reader.error(n, format!("unknown record '{}'", other))),
        }
    }

    // whole-file checks
    let last = text.split('\n').count();
    if !seen_design || !seen_units || !seen_die {
        return Err(reader.error(last, "snapshot lacks its design, units or die record"));
    }
    if snap.grid == 0 {
        return Err(InputError::file(file, "snapshot lacks its grid record (manufacturing grid in DBU)"));
    }
    for layer in &snap.layers {
        if layer.kind == LayerKind::Routing && layer.routing.is_none() {
            return Err(InputError::file(file, format!("routing layer '{}' has no routing record", layer.name)));
        }
        if let Some(table) = &layer.spacing {
            if table.prl.is_empty() || table.rows.iter().any(|(_, s)| s.len() != table.prl.len()) {
                return Err(InputError::file(
                    file,
                    format!("spacing table of '{}' does not match its parallel-run lengths", layer.name),
                ));
            }
        }
    }
    for def in &snap.viadefs {
        if def.rects.is_empty() {
            return Err(InputError::file(file, format!("viadef '{}' has no shapes", def.name)));
        }
    }

    // per-net indexes
    snap.net_wires = vec![Vec::new(); snap.nets.len()];
    snap.net_vias = vec![Vec::new(); snap.nets.len()];
    snap.net_iterms = vec![Vec::new(); snap.nets.len()];
    for (i, w) in snap.wires.iter().enumerate() {
        snap.net_wires[w.net].push(i);
    }
    for (i, v) in snap.vias.iter().enumerate() {
        snap.net_vias[v.net].push(i);
    }
    for (i, t) in snap.iterms.iter().enumerate() {
        snap.net_iterms[t.net].push(i);
    }
    Ok(snap)
}

fn check_pct(reader: &Reader, line: usize, (min, max): (f64, f64)) -> Result<(), InputError> {
    if !(0.0..=100.0).contains(&min) || !(0.0..=100.0).contains(&max) || min > max {
        return Err(reader.error(line, "density limits must satisfy 0 <= MIN <= MAX <= 100"));
    }
    Ok(())
}

fn layer_of(snap: &Snapshot, reader: &Reader, line: &Line, index: usize, kind: Option<LayerKind>) -> Result<usize, InputError> {
    let name = line.words[index];
    let layer = *snap
        .layer_index
        .get(name)
        .ok_or_else(|| reader.error(line.number, format!("unknown layer '{}'", name)))?;
    if let Some(kind) = kind {
        if snap.layers[layer].kind != kind {
            let expected = if kind == LayerKind::Routing { "routing" } else { "cut" };
            return Err(reader.error(line.number, format!("layer '{}' is not a {} layer", name, expected)));
        }
    }
    Ok(layer)
}

fn net_of(snap: &Snapshot, reader: &Reader, line: &Line, index: usize) -> Result<usize, InputError> {
    let name = line.words[index];
    snap.net_index
        .get(name)
        .copied()
        .ok_or_else(|| reader.error(line.number, format!("unknown net '{}'", name)))
}

fn master_of(snap: &Snapshot, reader: &Reader, line: &Line, index: usize) -> Result<usize, InputError> {
    let name = line.words[index];
    snap.master_index
        .get(name)
        .copied()
        .ok_or_else(|| reader.error(line.number, format!("unknown master '{}'", name)))
}

impl Snapshot {
    pub fn routing_layers(&self) -> Vec<usize> {
        let mut layers: Vec<usize> =
            (0..self.layers.len()).filter(|&l| self.layers[l].kind == LayerKind::Routing).collect();
        layers.sort_by_key(|&l| self.layers[l].order);
        layers
    }

    /// routing layers directly below and above, by order
    pub fn neighbours(&self, layer: usize) -> Vec<usize> {
        let routing = self.routing_layers();
        let position = routing.iter().position(|&l| l == layer);
        let mut out = Vec::new();
        if let Some(p) = position {
            if p > 0 {
                out.push(routing[p - 1]);
            }
            if p + 1 < routing.len() {
                out.push(routing[p + 1]);
            }
        }
        out
    }

    pub fn via_shapes(&self, via: &Via) -> Vec<(usize, Rect)> {
        self.viadefs[via.def].rects.iter().map(|(l, r)| (*l, r.translate(via.x, via.y))).collect()
    }

    pub fn inst_shape(&self, inst: &Inst, rect: &Rect) -> Rect {
        let m = &self.masters[inst.master];
        transform(rect, &inst.orient, inst.x, inst.y, m.width, m.height)
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn spacing_table_lookup() {
        let table = SpacingTable { prl: vec![0, 1000, 10000], rows: vec![(0, vec![210, 210, 210]), (390, vec![210, 240, 240]), (10000, vec![210, 240, 600])] };
        assert_eq!(table.spacing(200, 5000), 210);
        assert_eq!(table.spacing(400, 5000), 240);
        assert_eq!(table.spacing(400, 500), 210);
        assert_eq!(table.spacing(20000, 20000), 600);
        assert_eq!(table.max_spacing(), 600);
    }

    #[test]
    fn placement_blockage_is_kept_apart() {
        let text = "burnish-snapshot 1\ndesign x\nunits 1000\ngrid 5\ndie 0 0 10 10\nblockage placement 0 0 5 5\nblockage * 1 1 2 2\n";
        let snap = parse("f.snap", text).unwrap();
        assert_eq!(snap.placement_blockages, vec![Rect::new(0, 0, 5, 5)]);
        assert_eq!(snap.blockages.len(), 1);
    }

    #[test]
    fn errors_name_the_line() {
        let error = parse("f.snap", "burnish-snapshot 1\ndesign x\nunits 1000\ngrid 5\ndie 0 0 10 10\nwire n Metal1 0 0 1 1\n").unwrap_err();
        assert_eq!(error.message, "f.snap:6: unknown net 'n'");
        let error = parse("f.snap", "burnish-snapshot 1\ndesign  x\n").unwrap_err();
        assert!(error.message.starts_with("f.snap:2:"));
    }

    #[test]
    fn grid_is_required_and_positive() {
        let base = "burnish-snapshot 1\ndesign x\nunits 1000\ndie 0 0 10 10\n";
        assert_eq!(parse("f.snap", &format!("{base}grid 5\n")).unwrap().grid, 5);
        let error = parse("f.snap", base).unwrap_err();
        assert_eq!(error.message, "f.snap: snapshot lacks its grid record (manufacturing grid in DBU)");
        let error = parse("f.snap", &format!("{base}grid 0\n")).unwrap_err();
        assert_eq!(error.message, "f.snap:5: grid must be a positive number of DBU");
        let error = parse("f.snap", &format!("{base}grid 5\ngrid 5\n")).unwrap_err();
        assert_eq!(error.message, "f.snap:6: grid given twice");
    }

    const CLOCKS: &str = "burnish-snapshot 1\ndesign x\nunits 1000\ngrid 5\ndie 0 0 10 10\nnet clk clock -\nnet clk_leaf clock -\nnet d signal -\n";

    #[test]
    fn clock_path_lists_its_nets_in_order() {
        let text = format!("{}clock_path r1/CLK hold 12.5 clk clk_leaf\nclock_path r1/CLK setup -3 clk clk_leaf\n", CLOCKS);
        let snap = parse("f.snap", &text).unwrap();
        assert_eq!(snap.clock_paths.len(), 2);
        let hold = &snap.clock_paths[0];
        assert_eq!((hold.sink.as_str(), hold.setup, hold.slack, hold.nets.clone()), ("r1/CLK", false, 12.5, vec![0, 1]));
        assert!(snap.clock_paths[1].setup);
    }

    #[test]
    fn clock_path_errors_name_the_line() {
        let cases = [
            ("clock_path r1/CLK hold 12.5", "f.snap:9: clock_path takes at least 5 words, found 4"),
            ("clock_path r1/CLK max 12.5 clk", "f.snap:9: clock_path check must be hold or setup, found 'max'"),
            ("clock_path r1/CLK hold fast clk", "f.snap:9: 'fast' is not a number"),
            ("clock_path r1/CLK hold 1 clk clk_root", "f.snap:9: unknown net 'clk_root'"),
            ("clock_path r1/CLK hold 1 clk d", "f.snap:9: clock_path net 'd' is not a clock net"),
        ];
        for (record, message) in cases {
            let error = parse("f.snap", &format!("{}{}\n", CLOCKS, record)).unwrap_err();
            assert_eq!(error.message, message);
        }
    }
}
