use crate::fill::FillResult;
use crate::geom::Rect;
use crate::snapshot::Snapshot;
use serde_json::{json, Map, Value};

pub fn round(value: f64, digits: i32) -> f64 {
    let scale = 10f64.powi(digits);
    let r = (value * scale).round() / scale;
    if r == 0.0 {
        0.0
    } else {
        r
    }
}

pub fn rect(r: &Rect) -> Value {
    json!([r.x1, r.y1, r.x2, r.y2])
}

pub struct Sections {
    pub antennas: Value,
    pub vias: Value,
    pub timing: Value,
}

pub fn build(snap: &Snapshot, fill: &FillResult, sections: Sections) -> Value {
    let mut top = Map::new();
    top.insert("format".into(), json!("burnish-report 1"));
    top.insert("digest".into(), json!(snap.digest));
    top.insert("design".into(), json!(snap.design));

    let rules: Vec<Value> = snap
        .lef_rules
        .iter()
        .map(|(layer, rule, reason)| json!({"layer": layer, "rule": rule, "reason": reason}))
        .collect();
    top.insert("lef_rules".into(), Value::Array(rules));

    let windows: Vec<Value> = fill
        .windows
        .iter()
        .map(|w| {
            json!({
                "layer": snap.layers[w.layer].name,
                "box": rect(&w.rect),
                "before": round(w.before, 3),
                "edits": round(w.edits, 3),
                "after": round(w.after, 3),
                "min": w.min,
                "max": w.max,
                "planned_min": round(w.planned_min, 3),
                "reason": w.reason,
            })
        })
        .collect();
    top.insert("windows".into(), Value::Array(windows));

    let layers: Vec<Value> = fill
        .layers
        .iter()
        .map(|l| {
            json!({
                "layer": snap.layers[l.layer].name,
                "before": round(l.before, 3),
                "edits": round(l.edits, 3),
                "after": round(l.after, 3),
                "min": l.min,
                "max": l.max,
                "fill_shapes": l.shapes,
                "fill_refused_by_timing": l.dropped,
                "clock_band": round(l.clock_band, 3),
                "reason": l.reason,
            })
        })
        .collect();
    top.insert("layers".into(), Value::Array(layers));
    top.insert("antennas".into(), sections.antennas);
    top.insert("vias".into(), sections.vias);
    top.insert("timing".into(), sections.timing);
    top.insert("rounds".into(), json!([]));
    Value::Object(top)
}

pub fn text(snap: &Snapshot, report: &Value) -> String {
    let mut s = String::new();
    s.push_str(&format!("burnish plan for {} (digest {})\n\n", snap.design, snap.digest));

    s.push_str("density by layer (percent)\n");
    s.push_str(&format!(
        "{:<10} {:>8} {:>8} {:>8} {:>6} {:>6} {:>8} {:>6}\n",
        "layer", "before", "edits", "after", "min", "max", "shapes", "band"
    ));
    for l in report["layers"].as_array().unwrap() {
        s.push_str(&format!(
            "{:<10} {:>8.2} {:>8.2} {:>8.2} {:>6} {:>6} {:>8} {:>6.2}\n",
            l["layer"].as_str().unwrap(),
            l["before"].as_f64().unwrap(),
            l["edits"].as_f64().unwrap(),
            l["after"].as_f64().unwrap(),
            number(&l["min"]),
            number(&l["max"]),
            number(&l["fill_shapes"]),
            l["clock_band"].as_f64().unwrap()
        ));
    }
    let windows = report["windows"].as_array().unwrap();
    let open: Vec<&Value> = windows.iter().filter(|w| !w["reason"].is_null()).collect();
    s.push_str(&format!("\nwindows checked {}, left outside limits {}\n", windows.len(), open.len()));
    for w in open {
        s.push_str(&format!(
            "  {} {} after {:.2}%: {}\n",
            w["layer"].as_str().unwrap(),
            w["box"],
            w["after"].as_f64().unwrap(),
            w["reason"].as_str().unwrap()
        ));
    }
    for l in report["layers"].as_array().unwrap() {
        if let Some(reason) = l["reason"].as_str() {
            s.push_str(&format!("  layer {} left outside limits: {}\n", l["layer"].as_str().unwrap(), reason));
        }
    }

    let antennas = report["antennas"].as_array().map(|a| a.len()).unwrap_or(0);
    let open_antennas: Vec<&Value> = report["antennas"]
        .as_array()
        .map(|a| a.iter().filter(|v| v["fix"].as_str() == Some("none")).collect())
        .unwrap_or_default();
    s.push_str(&format!("\nantenna violations {}, left open {}\n", antennas, open_antennas.len()));
    for a in open_antennas {
        s.push_str(&format!(
            "  {} {}/{} {}: {}\n",
            a["net"].as_str().unwrap_or(""),
            a["inst"].as_str().unwrap_or(""),
            a["pin"].as_str().unwrap_or(""),
            a["layer"].as_str().unwrap_or(""),
            a["reason"].as_str().unwrap_or("")
        ));
    }

    if let Some(counts) = report["vias"]["layers"].as_array() {
        s.push_str("\nvias by cut layer\n");
        s.push_str(&format!("{:<10} {:>8} {:>8} {:>12} {:>10}\n", "cut", "single", "doubled", "left single", "protected"));
        for c in counts {
            s.push_str(&format!(
                "{:<10} {:>8} {:>8} {:>12} {:>10}\n",
                c["cut"].as_str().unwrap_or(""),
                number(&c["single"]),
                number(&c["doubled"]),
                number(&c["left_single"]),
                number(&c["protected"])
            ));
        }

        s.push_str("\nvias left single by reason\n");
        s.push_str(&format!("{:<10} {:<20} {:>8}\n", "cut", "reason", "count"));
        let layers = counts.iter().map(|c| (c["cut"].as_str().unwrap_or(""), &c["reasons"]));
        for (cut, reasons) in layers.chain(std::iter::once(("all", &report["vias"]["reasons"]))) {
            for (reason, count) in reasons.as_object().into_iter().flatten() {
                s.push_str(&format!("{:<10} {:<20} {:>8}\n", cut, reason, number(count)));
            }
        }
    }

    if let Some(rounds) = report["timing"].as_array() {
        for t in rounds {
            s.push_str(&format!(
                "\ntiming: guard {} ps, worst predicted delay change {} ps, nets cut back {}\n",
                number(&t["guard"]),
                number(&t["worst_delay"]),
                t["cut_back"].as_array().map(|a| a.len()).unwrap_or(0)
            ));
        }
    }
    s
}

fn number(v: &Value) -> String {
    match v {
        Value::Null => "-".to_string(),
        other => other.to_string(),
    }
}
