#![allow(dead_code)]

use std::collections::{BTreeMap, HashMap, HashSet};
use std::fs;
use std::path::{Path, PathBuf};
use std::process::Command;
use std::sync::{Mutex, OnceLock};

use serde_json::Value;
use sha2::{Digest, Sha256};

// case files

pub fn snapshots_dir() -> PathBuf {
    Path::new(env!("CARGO_MANIFEST_DIR")).join("../tests/cases/snapshots")
}

pub fn read_case_file(name: &str) -> String {
    let path = snapshots_dir().join(name);
    fs::read_to_string(&path).unwrap_or_else(|e| panic!("cannot read {}: {e}", path.display()))
}

/// The shared technology section followed by one case.
pub fn snapshot_text(part: &str) -> String {
    let mut text = read_case_file("tech.snap");
    if !text.ends_with('\n') {
        text.push('\n');
    }
    text.push_str(&read_case_file(part));
    text
}

pub fn scratch_dir(name: &str) -> PathBuf {
    let dir = Path::new(env!("CARGO_TARGET_TMPDIR")).join("burnish-tests").join(name);
    if dir.exists() {
        fs::remove_dir_all(&dir).unwrap();
    }
    fs::create_dir_all(&dir).unwrap();
    dir
}

pub fn write_snapshot(dir: &Path, text: &str) -> PathBuf {
    let path = dir.join("snapshot.txt");
    fs::write(&path, text).unwrap();
    path
}

// engine runs

pub struct Run {
    pub code: Option<i32>,
    pub stdout: String,
    pub stderr: String,
}

pub fn engine(args: &[&str]) -> Run {
    let output = Command::new(env!("CARGO_BIN_EXE_burnish-engine"))
        .args(args)
        .output()
        .expect("cannot start burnish-engine");
    Run {
        code: output.status.code(),
        stdout: String::from_utf8_lossy(&output.stdout).into_owned(),
        stderr: String::from_utf8_lossy(&output.stderr).into_owned(),
    }
}

pub struct Plan {
    pub dir: PathBuf,
    pub snapshot_path: PathBuf,
    pub snapshot_text: String,
    pub changes_text: String,
    pub fill_text: String,
    pub report_text: String,
    pub report_txt: String,
    pub report: Value,
}

pub fn plan_text(name: &str, text: &str) -> Plan {
    plan_with_rounds(name, text, &[])
}

/// A plan with one feedback file per round, each holding the given records.
pub fn plan_with_rounds(name: &str, text: &str, rounds: &[&[&str]]) -> Plan {
    let dir = scratch_dir(name);
    let snapshot_path = write_snapshot(&dir, text);
    let digest = expected_digest(text);

    // the spec leaves open whether plan creates OUT, so it is made here
    let out = dir.join("out");
    fs::create_dir_all(&out).unwrap();
    let mut args = vec!["plan".to_string(), snapshot_path.display().to_string(), out.display().to_string()];
    for (index, records) in rounds.iter().enumerate() {
        let path = dir.join(format!("feedback_{}.txt", index + 1));
        let mut feedback = format!("burnish-feedback 1\ndigest {digest}\nround {}\n", index + 1);
        for record in *records {
            feedback.push_str(record);
            feedback.push('\n');
        }
        fs::write(&path, feedback).unwrap();
        args.push("--feedback".into());
        args.push(path.display().to_string());
    }

    let run = engine(&args.iter().map(|a| a.as_str()).collect::<Vec<_>>());
    assert_eq!(run.code, Some(0), "plan of {name} failed\nstdout:\n{}\nstderr:\n{}", run.stdout, run.stderr);
    let read = |file: &str| {
        fs::read_to_string(out.join(file))
            .unwrap_or_else(|e| panic!("plan of {name} wrote no {file}: {e}"))
    };
    let report_text = read("report.json");
    let report = serde_json::from_str(&report_text)
        .unwrap_or_else(|e| panic!("report.json of {name} does not parse: {e}"));
    Plan {
        dir: out.clone(),
        snapshot_path,
        snapshot_text: text.to_string(),
        changes_text: read("changes.txt"),
        fill_text: read("fill.def"),
        report_txt: read("report.txt"),
        report_text,
        report,
    }
}

pub fn plan_part(part: &str) -> Plan {
    let name = part.trim_end_matches(".part");
    plan_text(name, &snapshot_text(part))
}

/// One plan per case and test binary, shared by the tests that only read it.
pub fn cached_plan(part: &str) -> std::sync::Arc<Plan> {
    static CACHE: OnceLock<Mutex<HashMap<String, std::sync::Arc<Plan>>>> = OnceLock::new();
    let cache = CACHE.get_or_init(|| Mutex::new(HashMap::new()));
    let mut map = cache.lock().unwrap_or_else(|poisoned| poisoned.into_inner());
    if let Some(plan) = map.get(part) {
        return plan.clone();
    }
    let plan = std::sync::Arc::new(plan_part(part));
    map.insert(part.to_string(), plan.clone());
    plan
}

// geometry

#[derive(Clone, Copy, Debug, PartialEq, Eq, Hash, PartialOrd, Ord)]
pub struct Rect {
    pub x1: i64,
    pub y1: i64,
    pub x2: i64,
    pub y2: i64,
}

impl Rect {
    pub fn new(x1: i64, y1: i64, x2: i64, y2: i64) -> Rect {
        Rect { x1: x1.min(x2), y1: y1.min(y2), x2: x1.max(x2), y2: y1.max(y2) }
    }
    pub fn width(&self) -> i64 {
        self.x2 - self.x1
    }
    pub fn height(&self) -> i64 {
        self.y2 - self.y1
    }
    pub fn area(&self) -> i128 {
        self.width() as i128 * self.height() as i128
    }
    pub fn bloat(&self, d: i64) -> Rect {
        Rect { x1: self.x1 - d, y1: self.y1 - d, x2: self.x2 + d, y2: self.y2 + d }
    }
    pub fn shift(&self, dx: i64, dy: i64) -> Rect {
        Rect { x1: self.x1 + dx, y1: self.y1 + dy, x2: self.x2 + dx, y2: self.y2 + dy }
    }
    /// Intersection with positive area.
    pub fn overlap(&self, other: &Rect) -> Option<Rect> {
        let r = Rect {
            x1: self.x1.max(other.x1),
            y1: self.y1.max(other.y1),
            x2: self.x2.min(other.x2),
            y2: self.y2.min(other.y2),
        };
        (r.x1 < r.x2 && r.y1 < r.y2).then_some(r)
    }
    /// True when the rectangles overlap or share an edge or corner.
    pub fn touches(&self, other: &Rect) -> bool {
        self.x1 <= other.x2 && other.x1 <= self.x2 && self.y1 <= other.y2 && other.y1 <= self.y2
    }
    pub fn contains(&self, other: &Rect) -> bool {
        self.x1 <= other.x1 && self.y1 <= other.y1 && self.x2 >= other.x2 && self.y2 >= other.y2
    }
    pub fn gaps(&self, other: &Rect) -> (i64, i64) {
        let dx = (other.x1 - self.x2).max(self.x1 - other.x2).max(0);
        let dy = (other.y1 - self.y2).max(self.y1 - other.y2).max(0);
        (dx, dy)
    }
    /// Euclidean edge-to-edge distance, zero when touching or overlapping.
    pub fn distance(&self, other: &Rect) -> f64 {
        let (dx, dy) = self.gaps(other);
        ((dx * dx + dy * dy) as f64).sqrt()
    }
    /// Length over which the two rectangles face each other, zero for diagonal neighbours.
    pub fn parallel_run(&self, other: &Rect) -> i64 {
        let (dx, dy) = self.gaps(other);
        if dx > 0 && dy == 0 {
            self.y2.min(other.y2) - self.y1.max(other.y1)
        } else if dy > 0 && dx == 0 {
            self.x2.min(other.x2) - self.x1.max(other.x1)
        } else {
            0
        }
    }
    /// Pieces of self left after removing cut.
    pub fn subtract(&self, cut: &Rect) -> Vec<Rect> {
        let Some(hole) = self.overlap(cut) else { return vec![*self] };
        let mut pieces = Vec::new();
        if self.y1 < hole.y1 {
            pieces.push(Rect::new(self.x1, self.y1, self.x2, hole.y1));
        }
        if hole.y2 < self.y2 {
            pieces.push(Rect::new(self.x1, hole.y2, self.x2, self.y2));
        }
        if self.x1 < hole.x1 {
            pieces.push(Rect::new(self.x1, hole.y1, hole.x1, hole.y2));
        }
        if hole.x2 < self.x2 {
            pieces.push(Rect::new(hole.x2, hole.y1, self.x2, hole.y2));
        }
        pieces
    }
}

/// Area of the union of rectangles, by a sweep over x.
pub fn union_area(rects: &[Rect]) -> i128 {
    let mut xs: Vec<i64> = rects.iter().flat_map(|r| [r.x1, r.x2]).collect();
    xs.sort_unstable();
    xs.dedup();
    let mut sorted: Vec<&Rect> = rects.iter().filter(|r| r.x1 < r.x2 && r.y1 < r.y2).collect();
    sorted.sort_by_key(|r| r.x1);
    let mut total: i128 = 0;
    let mut active: Vec<&Rect> = Vec::new();
    let mut next = 0;
    for pair in xs.windows(2) {
        let (left, right) = (pair[0], pair[1]);
        while next < sorted.len() && sorted[next].x1 <= left {
            active.push(sorted[next]);
            next += 1;
        }
        active.retain(|r| r.x2 > left);
        let mut spans: Vec<(i64, i64)> = active.iter().map(|r| (r.y1, r.y2)).collect();
        spans.sort_unstable();
        let mut covered: i64 = 0;
        let mut current: Option<(i64, i64)> = None;
        for (low, high) in spans {
            match current {
                Some((a, b)) if low <= b => current = Some((a, b.max(high))),
                Some((a, b)) => {
                    covered += b - a;
                    current = Some((low, high));
                }
                None => current = Some((low, high)),
            }
        }
        if let Some((a, b)) = current {
            covered += b - a;
        }
        total += covered as i128 * (right - left) as i128;
    }
    total
}

/// Bucket index of rectangles for neighbour queries.
pub struct Grid {
    cell: i64,
    buckets: HashMap<(i64, i64), Vec<usize>>,
}

impl Grid {
    pub fn new(cell: i64) -> Grid {
        Grid { cell, buckets: HashMap::new() }
    }
    fn span(&self, r: &Rect) -> (i64, i64, i64, i64) {
        (r.x1.div_euclid(self.cell), r.y1.div_euclid(self.cell), r.x2.div_euclid(self.cell), r.y2.div_euclid(self.cell))
    }
    pub fn insert(&mut self, index: usize, r: &Rect) {
        let (a, b, c, d) = self.span(r);
        for i in a..=c {
            for j in b..=d {
                self.buckets.entry((i, j)).or_default().push(index);
            }
        }
    }
    pub fn query(&self, r: &Rect) -> Vec<usize> {
        let (a, b, c, d) = self.span(r);
        let mut seen = HashSet::new();
        let mut found = Vec::new();
        for i in a..=c {
            for j in b..=d {
                if let Some(list) = self.buckets.get(&(i, j)) {
                    for &k in list {
                        if seen.insert(k) {
                            found.push(k);
                        }
                    }
                }
            }
        }
        found
    }
}

// snapshot model

#[derive(Clone, Debug)]
pub struct Inst {
    pub name: String,
    pub master: String,
    pub x: i64,
    pub y: i64,
    pub orient: String,
    pub kind: String,
}

#[derive(Clone, Debug)]
pub struct Master {
    pub class: String,
    pub width: i64,
    pub height: i64,
}

#[derive(Clone, Debug)]
pub struct MasterPin {
    pub pin: String,
    pub direction: String,
    pub usage: String,
    pub layer: String,
    pub rect: Rect,
}

#[derive(Clone, Debug)]
pub struct ViaDef {
    pub cut: String,
    pub cuts: usize,
    pub shapes: Vec<(String, Rect)>,
}

#[derive(Clone, Debug)]
pub struct SpacingTable {
    pub prl: Vec<i64>,
    pub rows: Vec<(i64, Vec<i64>)>,
}

impl SpacingTable {
    pub fn lookup(&self, width: i64, run: i64) -> i64 {
        let mut column = 0;
        for (i, &length) in self.prl.iter().enumerate() {
            if run >= length {
                column = i;
            }
        }
        let mut value = 0;
        for (row_width, values) in &self.rows {
            if width >= *row_width {
                value = values[column.min(values.len() - 1)];
            }
        }
        value
    }
}

#[derive(Clone, Debug, Default)]
pub struct Snapshot {
    pub dbu: i64,
    pub die: Option<Rect>,
    pub layer_order: HashMap<String, i64>,
    pub layer_type: HashMap<String, String>,
    pub routing_width: HashMap<String, i64>,
    pub spacing: HashMap<String, SpacingTable>,
    pub cut_layers: HashMap<String, (String, String, i64)>,
    pub viadefs: HashMap<String, ViaDef>,
    pub fill_rules: HashMap<String, (i64, i64, i64, i64)>,
    pub density_block: BTreeMap<String, (f64, f64)>,
    pub density_window: BTreeMap<String, (i64, i64, f64, f64)>,
    pub antenna_cum_area: HashMap<String, f64>,
    pub antenna_cum_diff: HashMap<String, Vec<(f64, f64)>>,
    pub antenna_area: HashMap<String, f64>,
    pub antenna_diff: HashMap<String, Vec<(f64, f64)>>,
    pub lef_rules: Vec<(String, String)>,
    pub masters: HashMap<String, Master>,
    pub pins: HashMap<String, Vec<MasterPin>>,
    pub pin_antenna: HashMap<(String, String), (f64, f64)>,
    pub obs: HashMap<String, Vec<(String, Rect)>>,
    pub master_density: HashMap<(String, String), f64>,
    pub insts: BTreeMap<String, Inst>,
    pub nets: BTreeMap<String, (String, Vec<String>)>,
    pub iterms: Vec<(String, String, String)>,
    pub bterms: Vec<(String, String, String, Rect)>,
    pub wires: Vec<(String, String, Rect)>,
    pub vias: Vec<(String, String, i64, i64)>,
    pub swires: Vec<(String, String, Rect)>,
    pub blockages: Vec<(String, Rect)>,
    pub guard: f64,
    pub net_timing: HashMap<String, Vec<f64>>,
    pub paths: Vec<(String, String, f64, Vec<String>)>,
}

fn int(word: &str) -> i64 {
    word.parse().unwrap_or_else(|_| panic!("not an integer: {word}"))
}

fn real(word: &str) -> f64 {
    word.parse().unwrap_or_else(|_| panic!("not a number: {word}"))
}

fn rect_at(words: &[&str], at: usize) -> Rect {
    Rect::new(int(words[at]), int(words[at + 1]), int(words[at + 2]), int(words[at + 3]))
}

fn pairs(words: &[&str]) -> Vec<(f64, f64)> {
    words.chunks(2).map(|pair| (real(pair[0]), real(pair[1]))).collect()
}

pub const DESIGN_RECORDS: [&str; 12] =
    ["design", "units", "die", "row", "inst", "net", "iterm", "bterm", "wire", "via", "swire", "blockage"];

impl Snapshot {
    pub fn parse(text: &str) -> Snapshot {
        let mut snap = Snapshot { dbu: 1000, ..Default::default() };
        for line in text.lines().skip(1) {
            let words: Vec<&str> = line.split(' ').filter(|w| !w.is_empty()).collect();
            if words.is_empty() || words[0].starts_with('#') {
                continue;
            }
            let w = &words;
            match w[0] {
                "units" => snap.dbu = int(w[1]),
                "die" => snap.die = Some(rect_at(w, 1)),
                "layer" => {
                    snap.layer_type.insert(w[1].into(), w[2].into());
                    snap.layer_order.insert(w[1].into(), int(w[3]));
                }
                "routing" => {
                    snap.routing_width.insert(w[1].into(), int(w[4]));
                }
                "spacing" => {
                    let table = snap.spacing.entry(w[1].into()).or_insert(SpacingTable { prl: vec![], rows: vec![] });
                    table.prl = w[3..].iter().map(|v| int(v)).collect();
                }
                "spacing_row" => {
                    let table = snap.spacing.entry(w[1].into()).or_insert(SpacingTable { prl: vec![0], rows: vec![] });
                    table.rows.push((int(w[2]), w[3..].iter().map(|v| int(v)).collect()));
                }
                "cut" => {
                    snap.cut_layers.insert(w[1].into(), (w[2].into(), w[3].into(), int(w[4])));
                }
                "viadef" => {
                    snap.viadefs.insert(w[1].into(), ViaDef { cut: w[2].into(), cuts: int(w[3]) as usize, shapes: vec![] });
                }
                "viarect" => {
                    let def = snap.viadefs.get_mut(w[1]).expect("viarect before viadef");
                    def.shapes.push((w[2].into(), rect_at(w, 3)));
                }
                "fill_rule" => {
                    snap.fill_rules.insert(w[1].into(), (int(w[2]), int(w[3]), int(w[4]), int(w[5])));
                }
                "density_block" => {
                    snap.density_block.insert(w[1].into(), (real(w[2]), real(w[3])));
                }
                "density_window" => {
                    snap.density_window.insert(w[1].into(), (int(w[2]), int(w[3]), real(w[4]), real(w[5])));
                }
                "antenna_cum_area" => {
                    snap.antenna_cum_area.insert(w[1].into(), real(w[2]));
                }
                "antenna_cum_diff" => {
                    snap.antenna_cum_diff.insert(w[1].into(), pairs(&w[2..]));
                }
                "antenna_area" => {
                    snap.antenna_area.insert(w[1].into(), real(w[2]));
                }
                "antenna_diff" => {
                    snap.antenna_diff.insert(w[1].into(), pairs(&w[2..]));
                }
                "lef_rule" => snap.lef_rules.push((w[1].into(), w[2].into())),
                "master" => {
                    snap.masters.insert(w[1].into(), Master { class: w[2].into(), width: int(w[3]), height: int(w[4]) });
                }
                "pin" => snap.pins.entry(w[1].into()).or_default().push(MasterPin {
                    pin: w[2].into(),
                    direction: w[3].into(),
                    usage: w[4].into(),
                    layer: w[5].into(),
                    rect: rect_at(w, 6),
                }),
                "pin_antenna" => {
                    snap.pin_antenna.insert((w[1].into(), w[2].into()), (real(w[3]), real(w[4])));
                }
                "obs" => snap.obs.entry(w[1].into()).or_default().push((w[2].into(), rect_at(w, 3))),
                "master_density" => {
                    snap.master_density.insert((w[1].into(), w[2].into()), real(w[3]));
                }
                "inst" => {
                    snap.insts.insert(
                        w[1].into(),
                        Inst {
                            name: w[1].into(),
                            master: w[2].into(),
                            x: int(w[3]),
                            y: int(w[4]),
                            orient: w[5].into(),
                            kind: w[7].into(),
                        },
                    );
                }
                "net" => {
                    let flags = if w[3] == "-" { vec![] } else { w[3].split(',').map(String::from).collect() };
                    snap.nets.insert(w[1].into(), (w[2].into(), flags));
                }
                "iterm" => snap.iterms.push((w[1].into(), w[2].into(), w[3].into())),
                "bterm" => snap.bterms.push((w[1].into(), w[2].into(), w[3].into(), rect_at(w, 4))),
                "wire" => snap.wires.push((w[1].into(), w[2].into(), rect_at(w, 3))),
                "via" => snap.vias.push((w[1].into(), w[2].into(), int(w[3]), int(w[4]))),
                "swire" => snap.swires.push((w[1].into(), w[2].into(), rect_at(w, 3))),
                "blockage" => snap.blockages.push((w[1].into(), rect_at(w, 2))),
                "guard" => snap.guard = real(w[1]),
                "net_timing" => {
                    snap.net_timing.insert(w[1].into(), w[2..].iter().map(|v| real(v)).collect());
                }
                "path" => snap.paths.push((w[1].into(), w[2].into(), real(w[3]), w[4..].iter().map(|s| s.to_string()).collect())),
                _ => {}
            }
        }
        snap
    }

    pub fn die(&self) -> Rect {
        self.die.expect("snapshot without die")
    }

    pub fn routing_layers(&self) -> Vec<String> {
        let mut layers: Vec<(i64, String)> = self
            .layer_type
            .iter()
            .filter(|(_, kind)| kind.as_str() == "routing")
            .map(|(name, _)| (self.layer_order[name], name.clone()))
            .collect();
        layers.sort();
        layers.into_iter().map(|(_, name)| name).collect()
    }

    /// Routing layers directly below and above a routing layer.
    pub fn neighbour_layers(&self, layer: &str) -> Vec<String> {
        let layers = self.routing_layers();
        let index = layers.iter().position(|l| l == layer).expect("unknown routing layer");
        let mut around = vec![layers[index].clone()];
        if index > 0 {
            around.push(layers[index - 1].clone());
        }
        if index + 1 < layers.len() {
            around.push(layers[index + 1].clone());
        }
        around
    }

    pub fn inst_box(&self, inst: &Inst) -> Rect {
        let master = &self.masters[&inst.master];
        Rect::new(inst.x, inst.y, inst.x + master.width, inst.y + master.height)
    }

    pub fn place(&self, inst: &Inst, r: &Rect) -> Rect {
        let master = &self.masters[&inst.master];
        let (w, h) = (master.width, master.height);
        match inst.orient.as_str() {
            "N" | "R0" => r.shift(inst.x, inst.y),
            "FS" | "MX" => Rect::new(inst.x + r.x1, inst.y + h - r.y2, inst.x + r.x2, inst.y + h - r.y1),
            "FN" | "MY" => Rect::new(inst.x + w - r.x2, inst.y + r.y1, inst.x + w - r.x1, inst.y + r.y2),
            "S" | "R180" => Rect::new(inst.x + w - r.x2, inst.y + h - r.y2, inst.x + w - r.x1, inst.y + h - r.y1),
            other => panic!("orientation {other} not handled by the test model"),
        }
    }

    pub fn via_shapes(&self, via: &str, x: i64, y: i64) -> Vec<(String, Rect)> {
        let def = self.viadefs.get(via).unwrap_or_else(|| panic!("via {via} has no viadef"));
        def.shapes.iter().map(|(layer, r)| (layer.clone(), r.shift(x, y))).collect()
    }

    pub fn net_of_iterm(&self, inst: &str, pin: &str) -> Option<String> {
        self.iterms.iter().find(|(_, i, p)| i == inst && p == pin).map(|(n, _, _)| n.clone())
    }

    /// Every drawn shape with its owner, on routing and cut layers.
    pub fn shapes(&self) -> Vec<Shape> {
        let mut shapes = Vec::new();
        for (net, layer, rect) in &self.wires {
            shapes.push(Shape { layer: layer.clone(), rect: *rect, owner: net.clone(), kind: "wire" });
        }
        for (net, via, x, y) in &self.vias {
            for (layer, rect) in self.via_shapes(via, *x, *y) {
                shapes.push(Shape { layer, rect, owner: net.clone(), kind: "via" });
            }
        }
        for (net, layer, rect) in &self.swires {
            shapes.push(Shape { layer: layer.clone(), rect: *rect, owner: net.clone(), kind: "swire" });
        }
        for (net, _, layer, rect) in &self.bterms {
            shapes.push(Shape { layer: layer.clone(), rect: *rect, owner: net.clone(), kind: "bterm" });
        }
        for inst in self.insts.values() {
            for pin in self.pins.get(&inst.master).into_iter().flatten() {
                let owner = self.net_of_iterm(&inst.name, &pin.pin).unwrap_or_else(|| format!("{}/{}", inst.name, pin.pin));
                shapes.push(Shape { layer: pin.layer.clone(), rect: self.place(inst, &pin.rect), owner, kind: "pin" });
            }
            for (layer, rect) in self.obs.get(&inst.master).into_iter().flatten() {
                shapes.push(Shape { layer: layer.clone(), rect: self.place(inst, rect), owner: format!("{}/obs", inst.name), kind: "obs" });
            }
        }
        shapes
    }

    pub fn design_record_lines<'a>(text: &'a str) -> Vec<&'a str> {
        text.lines()
            .skip(1)
            .filter(|line| line.split(' ').next().map_or(false, |kind| DESIGN_RECORDS.contains(&kind)))
            .collect()
    }
}

#[derive(Clone, Debug)]
pub struct Shape {
    pub layer: String,
    pub rect: Rect,
    pub owner: String,
    pub kind: &'static str,
}

/// SHA-256 of the design records, each line with its newline.
pub fn expected_digest(text: &str) -> String {
    let mut hasher = Sha256::new();
    for line in Snapshot::design_record_lines(text) {
        hasher.update(line.as_bytes());
        hasher.update(b"\n");
    }
    hasher.finalize().iter().map(|b| format!("{b:02x}")).collect()
}

// fill DEF

pub struct FillDef {
    pub digest: String,
    pub design: String,
    pub die: Option<Rect>,
    pub units: Option<i64>,
    pub declared: Option<usize>,
    pub shapes: Vec<(String, Rect)>,
}

pub fn parse_fill_def(text: &str) -> FillDef {
    let first = text.lines().next().unwrap_or("");
    let head: Vec<&str> = first.split_whitespace().collect();
    assert!(
        head.len() == 5 && head[0] == "#" && head[1] == "burnish-fill" && head[2] == "1" && head[3] == "digest",
        "fill DEF first line is not '# burnish-fill 1 digest HEX': {first:?}"
    );
    let body: String = text.lines().filter(|l| !l.trim_start().starts_with('#')).collect::<Vec<_>>().join("\n");
    let tokens: Vec<&str> = body.split_whitespace().collect();
    let mut def = FillDef { digest: head[4].to_string(), design: String::new(), die: None, units: None, declared: None, shapes: vec![] };
    let mut i = 0;
    let mut in_fills = false;
    let mut layer = String::new();
    while i < tokens.len() {
        match tokens[i] {
            "DESIGN" if !in_fills => {
                def.design = tokens[i + 1].to_string();
                i += 2;
            }
            "UNITS" if !in_fills => {
                def.units = Some(int(tokens[i + 3]));
                i += 4;
            }
            "DIEAREA" if !in_fills => {
                def.die = Some(Rect::new(int(tokens[i + 2]), int(tokens[i + 3]), int(tokens[i + 6]), int(tokens[i + 7])));
                i += 9;
            }
            "FILLS" if !in_fills => {
                def.declared = Some(int(tokens[i + 1]) as usize);
                in_fills = true;
                i += 3;
            }
            "END" => {
                if tokens.get(i + 1) == Some(&"FILLS") {
                    in_fills = false;
                }
                i += 2;
            }
            "LAYER" if in_fills => {
                layer = tokens[i + 1].to_string();
                i += 2;
            }
            "RECT" if in_fills => {
                assert!(tokens[i + 1] == "(" && tokens[i + 4] == ")" && tokens[i + 5] == "(" && tokens[i + 8] == ")", "bad RECT near token {i}");
                let r = Rect { x1: int(tokens[i + 2]), y1: int(tokens[i + 3]), x2: int(tokens[i + 6]), y2: int(tokens[i + 7]) };
                assert!(r.x1 < r.x2 && r.y1 < r.y2, "fill RECT not ordered lower-left to upper-right: {r:?}");
                def.shapes.push((layer.clone(), r));
                i += 9;
            }
            _ => i += 1,
        }
    }
    def
}

// change list

#[derive(Clone, Debug)]
pub enum Token {
    Rect(String, Rect),
    Via(String, i64, i64),
}

pub fn parse_token(token: &str) -> Token {
    if let Some(rest) = token.strip_prefix('@') {
        let (via, at) = rest.split_once(':').unwrap_or_else(|| panic!("bad via token {token}"));
        let (x, y) = at.split_once(',').unwrap_or_else(|| panic!("bad via token {token}"));
        Token::Via(via.to_string(), int(x), int(y))
    } else {
        let (layer, at) = token.split_once(':').unwrap_or_else(|| panic!("bad rectangle token {token}"));
        let v: Vec<i64> = at.split(',').map(int).collect();
        assert_eq!(v.len(), 4, "bad rectangle token {token}");
        assert!(v[0] < v[2] && v[1] < v[3], "rectangle token not ordered: {token}");
        Token::Rect(layer.to_string(), Rect { x1: v[0], y1: v[1], x2: v[2], y2: v[3] })
    }
}

#[derive(Clone, Debug)]
pub enum Change {
    ViaSwap { id: String, net: String, x: i64, y: i64, old: String, new: String },
    Jumper { id: String, net: String, cut: (String, Rect), add: Vec<Token> },
    Diode { id: String, net: String, inst: String, pin: String, name: String, master: String, x: i64, y: i64, orient: String, remove: Vec<String>, add: Vec<Token> },
    Reroute { id: String, net: String },
    Rewire { id: String, net: String },
}

impl Change {
    pub fn net(&self) -> &str {
        match self {
            Change::ViaSwap { net, .. }
            | Change::Jumper { net, .. }
            | Change::Diode { net, .. }
            | Change::Reroute { net, .. }
            | Change::Rewire { net, .. } => net,
        }
    }
}

pub struct ChangeList {
    pub digest: String,
    pub changes: Vec<Change>,
}

pub fn parse_changes(text: &str) -> ChangeList {
    let mut lines = text.lines();
    assert_eq!(lines.next(), Some("burnish-changes 1"), "change list first line");
    let digest_line = lines.next().expect("change list without digest line");
    let digest = digest_line.strip_prefix("digest ").unwrap_or_else(|| panic!("second line is not 'digest HEX': {digest_line}"));
    let mut changes = Vec::new();
    let mut ids = HashSet::new();
    for line in lines {
        let w: Vec<&str> = line.split(' ').filter(|s| !s.is_empty()).collect();
        if w.is_empty() || w[0].starts_with('#') {
            continue;
        }
        assert!(w.len() >= 3, "short change record: {line}");
        assert!(ids.insert(w[1].to_string()), "change id {} used twice", w[1]);
        let change = match w[0] {
            "via_swap" => {
                assert_eq!(w.len(), 7, "via_swap word count: {line}");
                Change::ViaSwap { id: w[1].into(), net: w[2].into(), x: int(w[3]), y: int(w[4]), old: w[5].into(), new: w[6].into() }
            }
            "jumper" => {
                let Token::Rect(layer, rect) = parse_token(w[3]) else { panic!("jumper CUT is not a rectangle: {line}") };
                Change::Jumper { id: w[1].into(), net: w[2].into(), cut: (layer, rect), add: w[4..].iter().map(|t| parse_token(t)).collect() }
            }
            "diode" => {
                assert!(w.len() >= 11, "diode word count: {line}");
                let remove = if w[10] == "-" { vec![] } else { w[10].split(',').map(String::from).collect() };
                Change::Diode {
                    id: w[1].into(),
                    net: w[2].into(),
                    inst: w[3].into(),
                    pin: w[4].into(),
                    name: w[5].into(),
                    master: w[6].into(),
                    x: int(w[7]),
                    y: int(w[8]),
                    orient: w[9].into(),
                    remove,
                    add: w[11..].iter().map(|t| parse_token(t)).collect(),
                }
            }
            "reroute" => Change::Reroute { id: w[1].into(), net: w[2].into() },
            "rewire" => Change::Rewire { id: w[1].into(), net: w[2].into() },
            other => panic!("unknown change record {other}: {line}"),
        };
        changes.push(change);
    }
    ChangeList { digest: digest.to_string(), changes }
}

/// The snapshot with every via swap, jumper and diode of the list applied.
pub fn apply_changes(snap: &Snapshot, list: &ChangeList) -> Snapshot {
    let mut after = snap.clone();
    for change in &list.changes {
        match change {
            Change::ViaSwap { net, x, y, old, new, .. } => {
                let via = after
                    .vias
                    .iter_mut()
                    .find(|(n, v, vx, vy)| n == net && v == old && vx == x && vy == y)
                    .unwrap_or_else(|| panic!("via_swap names a via that is not there: {net} {old} at {x} {y}"));
                assert!(snap.viadefs.contains_key(new), "via_swap to unknown definition {new}");
                via.1 = new.clone();
            }
            Change::Jumper { net, cut, add, .. } => {
                let (layer, hole) = cut;
                let inside = after.wires.iter().any(|(n, l, r)| n == net && l == layer && r.contains(hole));
                assert!(inside, "jumper cut {layer}:{hole:?} does not lie within a wire of {net}");
                let mut wires = Vec::new();
                for (n, l, r) in after.wires.drain(..) {
                    if &n == net && &l == layer {
                        for piece in r.subtract(hole) {
                            wires.push((n.clone(), l.clone(), piece));
                        }
                    } else {
                        wires.push((n, l, r));
                    }
                }
                after.wires = wires;
                add_tokens(&mut after, net, add);
            }
            Change::Diode { net, name, master, x, y, orient, remove, add, .. } => {
                for gone in remove {
                    let inst = after.insts.remove(gone).unwrap_or_else(|| panic!("diode removes {gone}, which is not there"));
                    assert!(inst.kind == "filler" || inst.kind == "decap", "diode removes {gone} of kind {}", inst.kind);
                }
                assert!(!after.insts.contains_key(name), "diode name {name} already used");
                after.insts.insert(
                    name.clone(),
                    Inst { name: name.clone(), master: master.clone(), x: *x, y: *y, orient: orient.clone(), kind: "diode".into() },
                );
                let signal_pin = after.pins[master]
                    .iter()
                    .find(|p| p.usage == "signal")
                    .map(|p| p.pin.clone())
                    .expect("diode master without a signal pin");
                after.iterms.push((net.clone(), name.clone(), signal_pin));
                add_tokens(&mut after, net, add);
            }
            Change::Reroute { .. } | Change::Rewire { .. } => {}
        }
    }
    after
}

fn add_tokens(snap: &mut Snapshot, net: &str, tokens: &[Token]) {
    for token in tokens {
        match token {
            Token::Rect(layer, rect) => snap.wires.push((net.to_string(), layer.clone(), *rect)),
            Token::Via(via, x, y) => {
                assert!(snap.viadefs.contains_key(via), "change adds unknown via {via}");
                snap.vias.push((net.to_string(), via.clone(), *x, *y));
            }
        }
    }
}

// spacing of drawn metal

/// Pairs of shapes of different owners on one routing layer closer than the
/// spacing table allows, limited to shapes of the given nets.
pub fn spacing_violations(snap: &Snapshot, nets: &[&str]) -> Vec<String> {
    let shapes: Vec<Shape> = snap.shapes().into_iter().filter(|s| snap.layer_type.get(&s.layer).map(|t| t == "routing").unwrap_or(false)).collect();
    let mut problems = Vec::new();
    for a in shapes.iter().filter(|s| nets.contains(&s.owner.as_str())) {
        for b in shapes.iter().filter(|s| s.layer == a.layer && s.owner != a.owner) {
            let table = &snap.spacing[&a.layer];
            let width = a.rect.width().min(a.rect.height()).max(b.rect.width().min(b.rect.height()));
            let required = table.lookup(width, a.rect.parallel_run(&b.rect));
            if a.rect.touches(&b.rect) || a.rect.distance(&b.rect) < required as f64 {
                problems.push(format!("{} {} {:?} against {} {} {:?} (needs {required})", a.owner, a.layer, a.rect, b.owner, b.kind, b.rect));
            }
        }
    }
    problems
}

// fill legality

/// Every way in which the fill breaks the kit's fill rules or a keep-out.
pub fn fill_violations(snap: &Snapshot, fill: &FillDef) -> Vec<String> {
    let die = snap.die();
    let mut problems = Vec::new();
    let shapes = snap.shapes();

    let mut by_layer: HashMap<&str, (Vec<&Shape>, Grid)> = HashMap::new();
    for shape in &shapes {
        let entry = by_layer.entry(shape.layer.as_str()).or_insert_with(|| (Vec::new(), Grid::new(10_000)));
        entry.1.insert(entry.0.len(), &shape.rect);
        entry.0.push(shape);
    }

    let mut fills: HashMap<&str, (Vec<Rect>, Grid)> = HashMap::new();
    for (layer, rect) in &fill.shapes {
        let entry = fills.entry(layer.as_str()).or_insert_with(|| (Vec::new(), Grid::new(10_000)));
        entry.1.insert(entry.0.len(), rect);
        entry.0.push(*rect);
    }

    // keep-out rectangles per layer
    let mut keepouts: HashMap<String, Vec<(Rect, String)>> = HashMap::new();
    for (net, _, layer, rect) in &snap.bterms {
        keepouts.entry(layer.clone()).or_default().push((rect.bloat(2 * snap.dbu), format!("block pin of {net}")));
    }
    for (net, (usage, flags)) in &snap.nets {
        let protected = flags.iter().find(|f| *f == "dont_touch" || *f == "shielded");
        let (own, adjacent, label) = if usage == "clock" {
            (3 * snap.dbu, 3 * snap.dbu / 2, "clock".to_string())
        } else if let Some(flag) = protected {
            (2 * snap.dbu, snap.dbu, flag.clone())
        } else {
            continue;
        };
        for shape in shapes.iter().filter(|s| &s.owner == net && (s.kind == "wire" || s.kind == "via")) {
            if snap.layer_type.get(&shape.layer).map(|t| t != "routing").unwrap_or(true) {
                continue;
            }
            for layer in snap.neighbour_layers(&shape.layer) {
                let margin = if layer == shape.layer { own } else { adjacent };
                keepouts.entry(layer).or_default().push((shape.rect.bloat(margin), format!("{label} net {net}")));
            }
        }
    }
    for (layer, rect) in &snap.blockages {
        if layer == "*" {
            for routing in snap.routing_layers() {
                keepouts.entry(routing).or_default().push((*rect, "blockage *".into()));
            }
        } else {
            keepouts.entry(layer.clone()).or_default().push((*rect, format!("blockage {layer}")));
        }
    }
    for inst in snap.insts.values() {
        let class = snap.masters[&inst.master].class.as_str();
        if class == "filler" || class == "block" {
            continue;
        }
        let mut layers: HashSet<String> = snap.pins.get(&inst.master).into_iter().flatten().map(|p| p.layer.clone()).collect();
        layers.extend(snap.obs.get(&inst.master).into_iter().flatten().map(|(l, _)| l.clone()));
        layers.extend(snap.master_density.iter().filter(|((m, _), f)| m == &inst.master && **f > 0.0).map(|((_, l), _)| l.clone()));
        for layer in layers {
            keepouts.entry(layer).or_default().push((snap.inst_box(inst), format!("cell {}", inst.name)));
        }
    }
    for inst in snap.insts.values().filter(|i| snap.masters[&i.master].class == "block") {
        let footprint = snap.inst_box(inst);
        let obstructed: HashSet<&String> = snap.obs.get(&inst.master).into_iter().flatten().map(|(l, _)| l).collect();
        for layer in obstructed {
            keepouts.entry(layer.clone()).or_default().push((footprint, format!("macro {} footprint", inst.name)));
        }
        // pin corridors lie outside each edge that carries signal pins, on the pin layers
        for pin in snap.pins.get(&inst.master).into_iter().flatten().filter(|p| p.usage == "signal" || p.usage == "clock") {
            let placed = snap.place(inst, &pin.rect);
            let corridor = 5 * snap.dbu;
            let band = if placed.y1 <= footprint.y1 {
                Rect::new(footprint.x1, footprint.y1 - corridor, footprint.x2, footprint.y1)
            } else if placed.y2 >= footprint.y2 {
                Rect::new(footprint.x1, footprint.y2, footprint.x2, footprint.y2 + corridor)
            } else if placed.x1 <= footprint.x1 {
                Rect::new(footprint.x1 - corridor, footprint.y1, footprint.x1, footprint.y2)
            } else if placed.x2 >= footprint.x2 {
                Rect::new(footprint.x2, footprint.y1, footprint.x2 + corridor, footprint.y2)
            } else {
                continue;
            };
            keepouts.entry(pin.layer.clone()).or_default().push((band, format!("pin corridor of {}", inst.name)));
        }
    }

    for (layer, (rects, grid)) in &fills {
        let Some(&(min, max, space_metal, space_fill)) = snap.fill_rules.get(*layer) else {
            problems.push(format!("fill on {layer}, which has no fill rule"));
            continue;
        };
        let table = snap.spacing.get(*layer);
        for (index, rect) in rects.iter().enumerate() {
            let side = |v: i64| v >= min && v <= max;
            if !side(rect.width()) || !side(rect.height()) {
                problems.push(format!("{layer} fill {rect:?} has a side outside {min} to {max}"));
            }
            if !die.contains(rect) {
                problems.push(format!("{layer} fill {rect:?} leaves the die"));
            }
            for other in grid.query(&rect.bloat(space_fill)) {
                if other <= index {
                    continue;
                }
                let neighbour = &rects[other];
                if rect.touches(neighbour) || rect.distance(neighbour) < space_fill as f64 {
                    problems.push(format!("{layer} fill {rect:?} within {space_fill} of fill {neighbour:?}"));
                }
            }
            if let Some((metal, metal_grid)) = by_layer.get(*layer) {
                for other in metal_grid.query(&rect.bloat(space_metal.max(700))) {
                    let shape = metal[other];
                    let width = rect.width().min(rect.height()).max(shape.rect.width().min(shape.rect.height()));
                    let table_space = table.map(|t| t.lookup(width, rect.parallel_run(&shape.rect))).unwrap_or(0);
                    let required = space_metal.max(table_space);
                    if rect.touches(&shape.rect) || rect.distance(&shape.rect) < required as f64 {
                        problems.push(format!("{layer} fill {rect:?} within {required} of {} {} {:?}", shape.owner, shape.kind, shape.rect));
                    }
                }
            }
            for (zone, why) in keepouts.get(*layer).into_iter().flatten() {
                if rect.overlap(zone).is_some() {
                    problems.push(format!("{layer} fill {rect:?} inside the keep-out of {why} {zone:?}"));
                }
            }
        }
    }
    problems
}

pub fn assert_no_problems(what: &str, problems: &[String]) {
    if !problems.is_empty() {
        let shown: Vec<&String> = problems.iter().take(25).collect();
        panic!("{what}: {} problems, first ones:\n{}", problems.len(), shown.iter().map(|s| s.as_str()).collect::<Vec<_>>().join("\n"));
    }
}

// keep-outs

/// Wires and vias of a net on the routing layers.
pub fn routed_metal(snap: &Snapshot, net: &str) -> Vec<(String, Rect)> {
    snap.shapes()
        .into_iter()
        .filter(|s| s.owner == net && (s.kind == "wire" || s.kind == "via"))
        .filter(|s| snap.layer_type.get(&s.layer).map_or(false, |t| t == "routing"))
        .map(|s| (s.layer, s.rect))
        .collect()
}

/// Fill closer to a wire or via of the net than the margin of its layer; a
/// shape on the edge of a margin is outside it.
pub fn net_margin_violations(snap: &Snapshot, fill: &[(String, Rect)], net: &str, own: i64, adjacent: i64) -> Vec<String> {
    let mut problems = Vec::new();
    for (layer, shape) in routed_metal(snap, net) {
        let beside: Vec<String> = snap.neighbour_layers(&layer).into_iter().filter(|l| *l != layer).collect();
        for (fill_layer, rect) in fill {
            let margin = if *fill_layer == layer {
                own
            } else if beside.contains(fill_layer) {
                adjacent
            } else {
                continue;
            };
            let distance = rect.distance(&shape);
            if distance < margin as f64 {
                problems.push(format!("{fill_layer} fill {rect:?} {distance:.0} DBU from {net} {layer} {shape:?}, margin {margin}"));
            }
        }
    }
    problems
}

// density

/// Metal area of a layer inside a region, in DBU squared, as the deck would
/// see it: drawn shapes, instance metal from master_density (drawn shapes
/// over such an instance are taken as part of it), and fill.
pub fn metal_area(snap: &Snapshot, fill: &[(String, Rect)], layer: &str, region: &Rect) -> f64 {
    let drawn: Vec<Rect> = snap
        .shapes()
        .into_iter()
        .filter(|s| s.layer == layer && (s.kind == "wire" || s.kind == "via" || s.kind == "swire" || s.kind == "bterm"))
        .filter_map(|s| s.rect.overlap(region))
        .collect();
    let mut area = union_area(&drawn) as f64;

    let mut covered = Vec::new();
    for inst in snap.insts.values() {
        let Some(fraction) = snap.master_density.get(&(inst.master.clone(), layer.to_string())) else { continue };
        let Some(part) = snap.inst_box(inst).overlap(region) else { continue };
        area += fraction * part.area() as f64;
        for r in &drawn {
            if let Some(common) = r.overlap(&part) {
                covered.push(common);
            }
        }
    }
    area -= union_area(&covered) as f64;

    for (fill_layer, rect) in fill {
        if fill_layer == layer {
            if let Some(part) = rect.overlap(region) {
                area += part.area() as f64;
            }
        }
    }
    area
}

pub fn density_percent(snap: &Snapshot, fill: &[(String, Rect)], layer: &str, region: &Rect) -> f64 {
    let region = region.overlap(&snap.die()).expect("region outside the die");
    100.0 * metal_area(snap, fill, layer, &region) / region.area() as f64
}

pub fn read_expected_windows(name: &str) -> Vec<Rect> {
    read_case_file(name)
        .lines()
        .filter(|l| !l.starts_with('#') && !l.trim().is_empty())
        .map(|l| {
            let v: Vec<i64> = l.split_whitespace().map(int).collect();
            Rect::new(v[0], v[1], v[2], v[3])
        })
        .collect()
}

// antenna model of the technology LEF

pub fn pwl(table: &[(f64, f64)], x: f64) -> f64 {
    if x <= table[0].0 {
        return table[0].1;
    }
    for pair in table.windows(2) {
        let ((x0, y0), (x1, y1)) = (pair[0], pair[1]);
        if x <= x1 {
            return if x1 == x0 { y1 } else { y0 + (y1 - y0) * (x - x0) / (x1 - x0) };
        }
    }
    table[table.len() - 1].1
}

#[derive(Debug, Clone)]
pub struct GateRatio {
    pub inst: String,
    pub pin: String,
    pub layer: String,
    pub cumulative: f64,
    pub limit: f64,
}

/// Cumulative metal area ratio of every gate pin of a net on every routing
/// layer, each layer's area being the metal reached from the gate through
/// that layer and the layers below it.
pub fn antenna_ratios(snap: &Snapshot, net: &str) -> Vec<GateRatio> {
    struct Piece {
        layer: String,
        rect: Rect,
        gate: f64,
        diff: f64,
        pin: Option<(String, String)>,
    }
    let mut pieces = Vec::new();
    for (n, layer, rect) in &snap.wires {
        if n == net {
            pieces.push(Piece { layer: layer.clone(), rect: *rect, gate: 0.0, diff: 0.0, pin: None });
        }
    }
    for (n, via, x, y) in &snap.vias {
        if n == net {
            for (layer, rect) in snap.via_shapes(via, *x, *y) {
                pieces.push(Piece { layer, rect, gate: 0.0, diff: 0.0, pin: None });
            }
        }
    }
    for (n, inst, pin) in &snap.iterms {
        if n != net {
            continue;
        }
        let instance = &snap.insts[inst];
        let (gate, diff) = snap.pin_antenna.get(&(instance.master.clone(), pin.clone())).copied().unwrap_or((0.0, 0.0));
        let mut first = true;
        for shape in snap.pins[&instance.master].iter().filter(|p| &p.pin == pin) {
            // the pin's antenna areas are carried once, by its first shape
            let (g, d) = if first { (gate, diff) } else { (0.0, 0.0) };
            first = false;
            pieces.push(Piece {
                layer: shape.layer.clone(),
                rect: snap.place(instance, &shape.rect),
                gate: g,
                diff: d,
                pin: Some((inst.clone(), pin.clone())),
            });
        }
    }

    let order = |layer: &str| snap.layer_order[layer];
    let connected = |a: &Piece, b: &Piece| -> bool {
        if !a.rect.touches(&b.rect) {
            return false;
        }
        if a.layer == b.layer {
            return true;
        }
        let cut_joins = |cut: &Piece, metal: &Piece| {
            snap.cut_layers.get(&cut.layer).map_or(false, |(below, above, _)| (below == &metal.layer || above == &metal.layer) && cut.rect.overlap(&metal.rect).is_some())
        };
        cut_joins(a, b) || cut_joins(b, a)
    };

    let dbu2 = (snap.dbu * snap.dbu) as f64;
    let gates: Vec<(String, String)> = {
        let mut seen = Vec::new();
        for p in &pieces {
            if p.gate > 0.0 {
                seen.push(p.pin.clone().unwrap());
            }
        }
        seen
    };
    let mut results = Vec::new();
    for (inst, pin) in gates {
        let mut cumulative = 0.0;
        for layer in snap.routing_layers() {
            let top = order(&layer);
            let usable: Vec<usize> = (0..pieces.len()).filter(|&i| order(&pieces[i].layer) <= top).collect();
            let mut reached: HashSet<usize> = usable.iter().copied().filter(|&i| pieces[i].pin.as_ref() == Some(&(inst.clone(), pin.clone()))).collect();
            let mut frontier: Vec<usize> = reached.iter().copied().collect();
            while let Some(i) = frontier.pop() {
                for &j in &usable {
                    if !reached.contains(&j) && connected(&pieces[i], &pieces[j]) {
                        reached.insert(j);
                        frontier.push(j);
                    }
                }
            }
            let on_layer: Vec<Rect> = reached.iter().filter(|&&i| pieces[i].layer == layer).map(|&i| pieces[i].rect).collect();
            if on_layer.is_empty() {
                continue;
            }
            let area = union_area(&on_layer) as f64 / dbu2;
            let gate: f64 = reached.iter().map(|&i| pieces[i].gate).sum();
            let diff: f64 = reached.iter().map(|&i| pieces[i].diff).sum();
            cumulative += area / gate;
            let limit = if diff > 0.0 {
                pwl(&snap.antenna_cum_diff[&layer], diff)
            } else {
                snap.antenna_cum_area[&layer]
            };
            results.push(GateRatio { inst: inst.clone(), pin: pin.clone(), layer: layer.clone(), cumulative, limit });
        }
    }
    results
}

// report helpers

/// Every string anywhere inside a JSON value, keys included.
pub fn strings_in(value: &Value) -> Vec<String> {
    let mut found = Vec::new();
    fn walk(value: &Value, found: &mut Vec<String>) {
        match value {
            Value::String(s) => found.push(s.clone()),
            Value::Array(items) => items.iter().for_each(|v| walk(v, found)),
            Value::Object(map) => {
                for (key, v) in map {
                    found.push(key.clone());
                    walk(v, found);
                }
            }
            _ => {}
        }
    }
    walk(value, &mut found);
    found
}

/// Every number anywhere inside a JSON value, in document order.
pub fn numbers_in(value: &Value) -> Vec<f64> {
    let mut found = Vec::new();
    fn walk(value: &Value, found: &mut Vec<f64>) {
        match value {
            Value::Number(n) => found.push(n.as_f64().unwrap()),
            Value::Array(items) => items.iter().for_each(|v| walk(v, found)),
            Value::Object(map) => map.values().for_each(|v| walk(v, found)),
            _ => {}
        }
    }
    walk(value, &mut found);
    found
}

/// The entries of a report section: the array itself, or the values of an object.
pub fn entries(value: &Value) -> Vec<&Value> {
    match value {
        Value::Array(items) => items.iter().collect(),
        Value::Object(map) => map.values().collect(),
        _ => vec![],
    }
}

/// A non-empty string member named like "reason" somewhere inside.
pub fn reason_in(value: &Value) -> Option<String> {
    match value {
        Value::Object(map) => {
            for (key, v) in map {
                if key.to_lowercase().contains("reason") {
                    if let Value::String(s) = v {
                        if !s.trim().is_empty() {
                            return Some(s.clone());
                        }
                    }
                }
                if let Some(found) = reason_in(v) {
                    return Some(found);
                }
            }
            None
        }
        Value::Array(items) => items.iter().find_map(reason_in),
        _ => None,
    }
}

pub fn mentions(value: &Value, text: &str) -> bool {
    strings_in(value).iter().any(|s| s == text)
}

/// True when the four box coordinates appear in a row among the entry's
/// numbers, in DBU or in microns.
pub fn has_box(value: &Value, r: &Rect, dbu: i64) -> bool {
    let numbers = numbers_in(value);
    let wanted_dbu = [r.x1 as f64, r.y1 as f64, r.x2 as f64, r.y2 as f64];
    let wanted_um = wanted_dbu.map(|v| v / dbu as f64);
    numbers.windows(4).any(|w| {
        let same = |target: &[f64; 4]| w.iter().zip(target).all(|(a, b)| (a - b).abs() < 1e-6);
        same(&wanted_dbu) || same(&wanted_um)
    })
}

// report.txt tables

pub const NAME_COLUMNS: [&str; 3] = ["layer", "cut", "reason"];

// the rows of the table whose heading line follows the title, up to the next blank line
pub fn table<'a>(text: &'a str, title: &str) -> Option<(&'a str, Vec<&'a str>)> {
    let lines: Vec<&str> = text.lines().collect();
    let at = lines.iter().position(|line| line.trim_end() == title)?;
    let heading = lines.get(at + 1).copied()?;
    let rows: Vec<&str> = lines[at + 2..].iter().copied().take_while(|line| !line.trim().is_empty()).collect();
    (!rows.is_empty()).then_some((heading, rows))
}

// heading words with their first and last column; a heading of two words
// such as "left single" is one column, since columns are two spaces apart
pub fn columns(heading: &str) -> Vec<(String, usize, usize)> {
    let bytes = heading.as_bytes();
    let mut found = Vec::new();
    let mut at = 0;
    while at < bytes.len() {
        if bytes[at] == b' ' {
            at += 1;
            continue;
        }
        let start = at;
        while at < bytes.len() && !(bytes[at] == b' ' && (at + 1 >= bytes.len() || bytes[at + 1] == b' ')) {
            at += 1;
        }
        found.push((heading[start..at].to_string(), start, at));
    }
    found
}

pub fn alignment_problems(text: &str, title: &str) -> Vec<String> {
    let Some((heading, rows)) = table(text, title) else {
        return vec![format!("no table \"{title}\" with a heading and rows")];
    };
    let heading = heading.trim_end();
    let mut problems = Vec::new();
    for row in rows {
        let shown = format!("\"{title}\" row \"{row}\"");
        if row.len() != heading.len() {
            problems.push(format!("{shown} is {} characters long, its heading {}", row.len(), heading.len()));
        }
        let bytes = row.as_bytes();
        let blank = |at: usize| at >= bytes.len() || bytes[at] == b' ';
        for (name, start, end) in columns(heading) {
            if NAME_COLUMNS.contains(&name.as_str()) {
                if blank(start) || (start > 0 && !blank(start - 1)) {
                    problems.push(format!("{shown}: the {name} does not begin under its heading"));
                }
                continue;
            }
            if end > bytes.len() || blank(end - 1) || !blank(end) {
                problems.push(format!("{shown}: no number ends under \"{name}\""));
                continue;
            }
            let begin = row[..end].rfind(' ').map(|at| at + 1).unwrap_or(0);
            if row[begin..end].parse::<f64>().is_err() {
                problems.push(format!("{shown}: \"{}\" under \"{name}\" is not a number", &row[begin..end]));
            }
        }
    }
    problems
}

/// The cells of each row by heading: a name read from the start of its
/// column, a number read back from the end of its column.
pub fn table_cells(text: &str, title: &str) -> Vec<HashMap<String, String>> {
    let Some((heading, rows)) = table(text, title) else { return vec![] };
    let heading = heading.trim_end();
    rows.iter()
        .map(|row| {
            columns(heading)
                .into_iter()
                .map(|(name, start, end)| {
                    let cell = if NAME_COLUMNS.contains(&name.as_str()) {
                        row.get(start..).unwrap_or("").split_whitespace().next().unwrap_or("")
                    } else {
                        let end = end.min(row.len());
                        let begin = row[..end].rfind(' ').map(|at| at + 1).unwrap_or(0);
                        &row[begin..end]
                    };
                    (name, cell.to_string())
                })
                .collect()
        })
        .collect()
}

// net connectivity

/// a net's shapes as (layer, rect, terminal), the terminal being "INST/PIN" or "pin NAME"
pub fn net_pieces(snap: &Snapshot, net: &str) -> Vec<(String, Rect, Option<String>)> {
    let mut pieces: Vec<(String, Rect, Option<String>)> = Vec::new();
    for (owner, layer, rect) in &snap.wires {
        if owner == net {
            pieces.push((layer.clone(), *rect, None));
        }
    }
    for (owner, via, x, y) in &snap.vias {
        if owner == net {
            pieces.extend(snap.via_shapes(via, *x, *y).into_iter().map(|(layer, rect)| (layer, rect, None)));
        }
    }
    for (owner, inst, pin) in &snap.iterms {
        if owner == net {
            let instance = &snap.insts[inst];
            for shape in snap.pins[&instance.master].iter().filter(|p| &p.pin == pin) {
                pieces.push((shape.layer.clone(), snap.place(instance, &shape.rect), Some(format!("{inst}/{pin}"))));
            }
        }
    }
    for (owner, pin, layer, rect) in &snap.bterms {
        if owner == net {
            pieces.push((layer.clone(), *rect, Some(format!("pin {pin}"))));
        }
    }
    pieces
}

/// which pieces the shapes join to the piece labelled start, through touching metal and landed cuts
pub fn joined_to(snap: &Snapshot, pieces: &[(String, Rect, Option<String>)], start: &str) -> Vec<bool> {
    let joined = |a: &(String, Rect, Option<String>), b: &(String, Rect, Option<String>)| {
        if a.0 == b.0 {
            return a.1.touches(&b.1);
        }
        let lands = |cut: &(String, Rect, Option<String>), metal: &(String, Rect, Option<String>)| {
            snap.cut_layers.get(&cut.0).is_some_and(|(below, above, _)| (*below == metal.0 || *above == metal.0) && cut.1.overlap(&metal.1).is_some())
        };
        lands(a, b) || lands(b, a)
    };
    let first = pieces.iter().position(|p| p.2.as_deref() == Some(start)).unwrap_or_else(|| panic!("{start} is not on the net"));
    let mut reached = vec![false; pieces.len()];
    reached[first] = true;
    let mut frontier = vec![first];
    while let Some(i) = frontier.pop() {
        for j in 0..pieces.len() {
            if !reached[j] && joined(&pieces[i], &pieces[j]) {
                reached[j] = true;
                frontier.push(j);
            }
        }
    }
    reached
}

// grid and antenna ratios

pub fn grid_of(text: &str) -> i64 {
    let records: Vec<i64> = text
        .lines()
        .filter_map(|line| line.strip_prefix("grid "))
        .map(|value| value.trim().parse().unwrap_or_else(|_| panic!("grid record does not parse: {value}")))
        .collect();
    assert_eq!(records.len(), 1, "the snapshot should carry exactly one grid record, found {records:?}");
    records[0]
}

pub fn off_grid(rect: &Rect, grid: i64) -> bool {
    [rect.x1, rect.y1, rect.x2, rect.y2].iter().any(|v| v.rem_euclid(grid) != 0)
}

pub fn over_limit(ratios: &[GateRatio]) -> Vec<String> {
    ratios
        .iter()
        .filter(|r| r.cumulative > r.limit)
        .map(|r| format!("{}/{} {}: {:.1} against {:.1}", r.inst, r.pin, r.layer, r.cumulative, r.limit))
        .collect()
}

/// partial ratio of each routing layer of a gate, taken back out of its running sum
pub fn partials(ratios: &[GateRatio], gate: &str) -> Vec<(String, f64)> {
    let mut below = 0.0;
    ratios
        .iter()
        .filter(|r| r.inst == gate)
        .map(|r| {
            let partial = r.cumulative - below;
            below = r.cumulative;
            (r.layer.clone(), partial)
        })
        .collect()
}

/// the one jumper that a plan gives a net, which must have no other fix but via swaps
pub struct PlannedJumper {
    pub line: String,
    pub cut_layer: String,
    pub cut: Rect,
    pub rects: Vec<(String, Rect)>,
    pub vias: Vec<(String, i64, i64)>,
}

/// a net's records in the change list other than via swaps
pub fn net_fixes<'a>(plan: &'a Plan, net: &str) -> Vec<&'a str> {
    plan.changes_text.lines().filter(|l| l.split(' ').nth(2) == Some(net) && !l.starts_with("via_swap ")).collect()
}

pub fn planned_jumper(plan: &Plan, net: &str) -> PlannedJumper {
    let own = net_fixes(plan, net);
    assert!(
        own.len() == 1 && own[0].starts_with("jumper "),
        "expected one jumper and no other fix for {}, the change list has:\n{}",
        net,
        plan.changes_text
    );
    let found = parse_changes(&plan.changes_text).changes.into_iter().find(|c| c.net() == net && matches!(c, Change::Jumper { .. }));
    let Some(Change::Jumper { cut: (cut_layer, cut), add, .. }) = found else { unreachable!() };

    let mut rects = Vec::new();
    let mut vias = Vec::new();
    for token in add {
        match token {
            Token::Rect(layer, rect) => rects.push((layer, rect)),
            Token::Via(via, x, y) => vias.push((via, x, y)),
        }
    }
    PlannedJumper { line: own[0].to_string(), cut_layer, cut, rects, vias }
}

/// filler and decap cells on the die, where a diode could be placed
pub fn spare_cell_problems(snap: &Snapshot) -> Vec<String> {
    let spare: Vec<&String> = snap.insts.values().filter(|i| i.kind == "filler" || i.kind == "decap").map(|i| &i.name).collect();
    if spare.is_empty() {
        vec![]
    } else {
        vec![format!("the die holds filler or decap cells: {spare:?}")]
    }
}
