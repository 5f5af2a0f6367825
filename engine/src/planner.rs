use crate::check::Checker;
use crate::feedback::Feedback;
use crate::fill;
use crate::layout::Layout;
use crate::vias;
use crate::repair;
use crate::report;
use crate::snapshot::Snapshot;
use crate::timing::Timing;
use crate::InputError;
use serde_json::json;

pub fn threads() -> usize {
    std::thread::available_parallelism().map(|n| n.get()).unwrap_or(1).min(4)
}

pub fn plan(snap: &Snapshot, feedback: &Feedback) -> Result<Vec<(String, String)>, InputError> {
    let mut layout = Layout::build(snap);
    let mut timing = Timing::new(snap, &feedback.net_factors);
    let checker = Checker::new(snap);

    let outcomes = repair::plan(snap, &mut layout, &checker, &mut timing);
    let via_result = vias::plan(snap, &mut layout, feedback, &mut timing, &checker, &outcomes);

    let fill = fill::plan(snap, &layout, feedback, &mut timing, threads());

    let mut changes = String::new();
    changes.push_str("burnish-changes 1\n");
    changes.push_str(&format!("digest {}\n", snap.digest));
    repair::changes(snap, &outcomes, &mut changes);
    vias::changes(snap, &via_result, &mut changes);

    let cut_back: Vec<&str> = timing
        .nets
        .iter()
        .enumerate()
        .filter(|(_, b)| b.cut_back)
        .map(|(i, _)| snap.nets[i].name.as_str())
        .collect();
    let charged: Vec<usize> =
        (0..snap.nets.len()).filter(|&n| timing.nets[n].setup.is_finite() && (timing.nets[n].used_setup != 0.0 || timing.nets[n].used_hold != 0.0)).collect();
    let budget: f64 = (0..snap.nets.len()).filter(|&n| timing.nets[n].setup.is_finite()).map(|n| timing.nets[n].setup).sum();
    let used: f64 = charged.iter().map(|&n| timing.nets[n].used_setup.max(0.0)).sum();
    let timing_section = json!([{
        "round": feedback.rounds.iter().max().map(|r| r + 1).unwrap_or(1),
        "guard": timing.guard,
        "budget": report::round(budget, 3),
        "budget_used": report::round(used, 3),
        "nets_charged": charged.len(),
        "worst_delay": report::round(charged.iter().map(|&n| timing.nets[n].used_setup).fold(0.0, f64::max), 4),
        "cut_back": cut_back,
    }]);
    let sections = report::Sections { antennas: repair::section(snap, &outcomes), vias: vias::section(snap, &via_result), timing: timing_section };
    let json_report = report::build(snap, &fill, sections);
    let text = report::text(snap, &json_report);
    let mut json_text = serde_json::to_string_pretty(&json_report).map_err(|e| InputError::usage(e.to_string()))?;
    json_text.push('\n');

    Ok(vec![
        ("changes.txt".to_string(), changes),
        ("fill.def".to_string(), fill::write_def(snap, &fill.shapes)),
        ("report.json".to_string(), json_text),
        ("report.txt".to_string(), text),
    ])
}
