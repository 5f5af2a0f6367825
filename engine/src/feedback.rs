use crate::geom::Rect;
use crate::snapshot::{LayerKind, Snapshot};
use crate::InputError;

#[derive(Default, Debug)]
pub struct Feedback {
    pub rounds: Vec<i64>,
    pub net_factors: Vec<(usize, f64)>,
    pub window_targets: Vec<(usize, Rect, f64)>,
    pub layer_targets: Vec<(usize, f64)>,
    pub reject_vias: Vec<(usize, i64, i64, String)>,
    pub reject_fills: Vec<(usize, Rect)>,
}

/// product of every `net_budget` factor given to each net, 1 where none is given
pub fn net_scales(count: usize, factors: &[(usize, f64)]) -> Vec<f64> {
    let mut scale = vec![1.0f64; count];
    for &(net, factor) in factors {
        scale[net] *= factor;
    }
    scale
}

pub fn read(files: &[String], snap: &Snapshot) -> Result<Feedback, InputError> {
    let mut feedback = Feedback::default();
    for file in files {
        let bytes = std::fs::read(file).map_err(|e| InputError::file(file, format!("cannot read: {}", e)))?;
        let text = String::from_utf8(bytes).map_err(|_| InputError::file(file, "not ASCII text"))?;
        parse(file, &text, snap, &mut feedback)?;
    }
    Ok(feedback)
}

fn parse(file: &str, text: &str, snap: &Snapshot, feedback: &mut Feedback) -> Result<(), InputError> {
    let mut header = 0;
    for (index, raw) in text.split('\n').enumerate() {
        let n = index + 1;
        if raw.is_empty() || raw.starts_with('#') {
            continue;
        }
        let error = |message: String| InputError::at(file, n, message);
        let words: Vec<&str> = raw.split(' ').collect();
        if words.iter().any(|w| w.is_empty()) || !raw.is_ascii() || raw.contains('\t') || raw.contains('\r') {
            return Err(error("words must be separated by single spaces".into()));
        }
        if header == 0 {
            if words != ["burnish-feedback", "1"] {
                return Err(error("first line must be 'burnish-feedback 1'".into()));
            }
            header = 1;
            continue;
        }
        if header == 1 {
            if words.len() != 2 || words[0] != "digest" {
                return Err(error("second line must be 'digest HEX'".into()));
            }
            if words[1] != snap.digest {
                return Err(error(format!("feedback digest {} does not match the snapshot {}", words[1], snap.digest)));
            }
            header = 2;
            continue;
        }
        let count = |expected: usize| -> Result<(), InputError> {
            if words.len() != expected {
                return Err(InputError::at(
                    file,
                    n,
                    format!("{} takes {} words, found {}", words[0], expected, words.len()),
                ));
            }
            Ok(())
        };
        let int = |k: usize| -> Result<i64, InputError> {
            words[k].parse::<i64>().map_err(|_| InputError::at(file, n, format!("'{}' is not an integer", words[k])))
        };
        let real = |k: usize| -> Result<f64, InputError> {
            match words[k].parse::<f64>() {
                Ok(v) if v.is_finite() => Ok(v),
                _ => Err(InputError::at(file, n, format!("'{}' is not a number", words[k]))),
            }
        };
        let net = |k: usize| -> Result<usize, InputError> {
            snap.net_index.get(words[k]).copied().ok_or_else(|| InputError::at(file, n, format!("unknown net '{}'", words[k])))
        };
        let layer = |k: usize| -> Result<usize, InputError> {
            match snap.layer_index.get(words[k]) {
                Some(&l) if snap.layers[l].kind == LayerKind::Routing => Ok(l),
                _ => Err(InputError::at(file, n, format!("unknown routing layer '{}'", words[k]))),
            }
        };
        let rect = |k: usize| -> Result<Rect, InputError> {
            let r = Rect::new(int(k)?, int(k + 1)?, int(k + 2)?, int(k + 3)?);
            if !r.is_valid() {
                return Err(InputError::at(file, n, "rectangle must have x1 < x2 and y1 < y2"));
            }
            Ok(r)
        };
        let pct = |k: usize| -> Result<f64, InputError> {
            let v = real(k)?;
            if !(0.0..=100.0).contains(&v) {
                return Err(InputError::at(file, n, "percentage must lie between 0 and 100"));
            }
            Ok(v)
        };
        match words[0] {
            "round" => {
                count(2)?;
                feedback.rounds.push(int(1)?);
            }
            "net_budget" => {
                count(3)?;
                let factor = real(2)?;
                if !(0.0..=1.0).contains(&factor) {
                    return Err(error("budget factor must lie between 0 and 1".into()));
                }
                feedback.net_factors.push((net(1)?, factor));
            }
            "window_target" => {
                count(7)?;
                feedback.window_targets.push((layer(1)?, rect(2)?, pct(6)?));
            }
            "layer_target" => {
                count(3)?;
                feedback.layer_targets.push((layer(1)?, pct(2)?));
            }
            "reject_via" => {
                count(5)?;
                if !snap.viadef_index.contains_key(words[4]) {
                    return Err(error(format!("unknown viadef '{}'", words[4])));
                }
                feedback.reject_vias.push((net(1)?, int(2)?, int(3)?, words[4].to_string()));
            }
            "reject_fill" => {
                count(6)?;
                feedback.reject_fills.push((layer(1)?, rect(2)?));
            }
            other => return Err(error(format!("unknown record '{}'", other))),
        }
    }
    if header < 2 {
        return Err(InputError::file(file, "feedback lacks its header lines"));
    }
    Ok(())
}
