mod common;

use std::collections::HashMap;

use common::*;

const CANDIDATES: [&str; 8] = ["DC1B", "DC1T", "DC1L", "DC1R", "DC2B", "DC2T", "DC2L", "DC2R"];
const NET: &str = "e_via";
const ORIGIN: (i64, i64) = (20000, 20000);

#[derive(Clone, Copy, Debug)]
struct EndOfLine {
    space: i64,
    within: i64,
}

fn eol_rules(text: &str) -> HashMap<String, EndOfLine> {
    let mut rules = HashMap::new();
    for line in text.lines() {
        let words: Vec<&str> = line.split_whitespace().collect();
        if words.first() == Some(&"eol") {
            assert_eq!(words.len(), 4, "eol word count: {line}");
            let rule = EndOfLine { space: words[2].parse().unwrap(), within: words[3].parse().unwrap() };
            rules.insert(words[1].to_string(), rule);
        }
    }
    rules
}

fn control_text() -> String {
    let text: String = snapshot_text("eol.part").lines().filter(|l| !l.starts_with("eol ")).map(|l| format!("{l}\n")).collect();
    assert!(eol_rules(&text).is_empty());
    text
}

struct LineEnd {
    neighbour: String,
    text: String,
}

fn texts(faults: &[LineEnd]) -> Vec<String> {
    faults.iter().map(|f| f.text.clone()).collect()
}

fn with_via(snap: &Snapshot, net: &str, x: i64, y: i64, new: &str) -> Snapshot {
    let mut after = snap.clone();
    let via = after.vias.iter_mut().find(|(n, _, vx, vy)| n == net && *vx == x && *vy == y).expect("no via at the origin");
    via.1 = new.to_string();
    after
}

/// Line ends of the via's metal that another net's shape faces closer than
/// the layer's end-of-line space. An edge is a line end when it is shorter
/// than WITHIN and the net's other metal does not carry on past it.
fn line_end_faults(snap: &Snapshot, rules: &HashMap<String, EndOfLine>, net: &str, x: i64, y: i64) -> Vec<LineEnd> {
    let (_, via, _, _) = snap.vias.iter().find(|(n, _, vx, vy)| n == net && *vx == x && *vy == y).expect("no via at the origin");
    let shapes = snap.shapes();
    let mut faults = Vec::new();

    for (layer, rect) in snap.via_shapes(via, x, y) {
        let Some(rule) = rules.get(&layer) else { continue };
        let own: Vec<Rect> = snap
            .wires
            .iter()
            .filter(|(n, l, _)| n == net && *l == layer)
            .map(|(_, _, r)| *r)
            .chain(
                snap.vias
                    .iter()
                    .filter(|(n, _, vx, vy)| n == net && (*vx, *vy) != (x, y))
                    .flat_map(|(_, v, vx, vy)| snap.via_shapes(v, *vx, *vy))
                    .filter(|(l, _)| *l == layer)
                    .map(|(_, r)| r),
            )
            .collect();

        // edge name, length, strip ahead of the edge, one unit deep and eol space deep
        let edges = [
            ("north", rect.width(), Rect::new(rect.x1, rect.y2, rect.x2, rect.y2 + 1), Rect::new(rect.x1, rect.y2, rect.x2, rect.y2 + rule.space)),
            ("south", rect.width(), Rect::new(rect.x1, rect.y1 - 1, rect.x2, rect.y1), Rect::new(rect.x1, rect.y1 - rule.space, rect.x2, rect.y1)),
            ("east", rect.height(), Rect::new(rect.x2, rect.y1, rect.x2 + 1, rect.y2), Rect::new(rect.x2, rect.y1, rect.x2 + rule.space, rect.y2)),
            ("west", rect.height(), Rect::new(rect.x1 - 1, rect.y1, rect.x1, rect.y2), Rect::new(rect.x1 - rule.space, rect.y1, rect.x1, rect.y2)),
        ];
        for (side, length, probe, ahead) in edges {
            if length >= rule.within {
                continue;
            }
            let carried: Vec<Rect> = own.iter().filter_map(|r| r.overlap(&probe)).collect();
            if union_area(&carried) == probe.area() {
                continue;
            }
            for shape in shapes.iter().filter(|s| s.layer == layer && s.owner != net) {
                if shape.rect.overlap(&ahead).is_some() {
                    let (dx, dy) = rect.gaps(&shape.rect);
                    let text = format!(
                        "{via} {layer} {rect:?} {side} end ({length} wide) is {} from {} {} {:?}, eol space {}",
                        dx.max(dy),
                        shape.owner,
                        shape.kind,
                        shape.rect,
                        rule.space
                    );
                    faults.push(LineEnd { neighbour: shape.owner.clone(), text });
                }
            }
        }
    }
    faults
}

fn via_swaps(changes: &ChangeList) -> Vec<(String, i64, i64, String, String)> {
    changes
        .changes
        .iter()
        .filter_map(|c| match c {
            Change::ViaSwap { net, x, y, old, new, .. } => Some((net.clone(), *x, *y, old.clone(), new.clone())),
            _ => None,
        })
        .collect()
}

#[test]
fn every_candidate_is_blocked_by_end_of_line_spacing_alone() {
    let text = snapshot_text("eol.part");
    let rules = eol_rules(&text);
    assert!(rules.contains_key("Metal2") && rules.contains_key("Metal3"), "eol case lost its eol records");
    let snap = Snapshot::parse(&text);
    let (x, y) = ORIGIN;

    assert_no_problems("single via before the plan", &texts(&line_end_faults(&snap, &rules, NET, x, y)));
    assert_no_problems("single via before the plan", &spacing_violations(&snap, &[NET]));

    for candidate in CANDIDATES {
        let after = with_via(&snap, NET, x, y, &format!("Via2_{candidate}"));
        assert_no_problems(&format!("Via2_{candidate} by the spacing table"), &spacing_violations(&after, &[NET]));
        assert!(!line_end_faults(&after, &rules, NET, x, y).is_empty(), "Via2_{candidate} forms no line end under the eol rule");
    }
}

#[test]
fn no_swap_forms_a_line_end_under_the_eol_rule() {
    let plan = cached_plan("eol.part");
    let rules = eol_rules(&plan.snapshot_text);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);

    for (net, x, y, old, new) in via_swaps(&changes) {
        let after = with_via(&snap, &net, x, y, &new);
        assert_no_problems(&format!("via_swap of {net} at {x} {y} from {old} to {new}"), &texts(&line_end_faults(&after, &rules, &net, x, y)));
    }

    let swapped: Vec<_> = via_swaps(&changes).into_iter().filter(|(n, ..)| n == NET).collect();
    assert!(swapped.is_empty(), "{NET} was swapped although every candidate breaks the eol rule: {swapped:?}");
}

#[test]
fn left_single_via_names_the_eol_rule_for_every_candidate() {
    let plan = cached_plan("eol.part");
    let rules = eol_rules(&plan.snapshot_text);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let (x, y) = ORIGIN;

    let vias = &plan.report["vias"];
    assert!(!vias.is_null(), "report.json has no vias key");
    let entry = find_object(vias, &|map| map.values().any(|v| v.as_str() == Some(NET))).unwrap_or_else(|| panic!("no entry for {NET} under vias"));

    for candidate in CANDIDATES {
        let full = format!("Via2_{candidate}");
        let holder = find_object(entry, &|map| map.iter().any(|(k, v)| k == &full || v.as_str() == Some(full.as_str())))
            .unwrap_or_else(|| panic!("{NET} entry does not list candidate {full}"));
        let texts: Vec<String> = strings_in(holder).iter().map(|s| s.to_lowercase()).collect();
        let eol_named = texts.iter().any(|s| s.contains("end-of-line") || s.contains("end of line") || s.contains("eol"));
        assert!(eol_named, "{full}: the end-of-line rule is not given, entry {holder}");

        let after = with_via(&snap, NET, x, y, &full);
        let blockers: Vec<String> = line_end_faults(&after, &rules, NET, x, y).into_iter().map(|f| f.neighbour).collect();
        assert!(texts.iter().any(|s| blockers.iter().any(|b| s.contains(b.as_str()))), "{full}: none of {blockers:?} is named, entry {holder}");
    }
}

#[test]
fn without_the_eol_record_the_same_via_is_doubled() {
    let plan = plan_text("eol_control", &control_text());
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let (x, y) = ORIGIN;

    let swapped: Vec<_> = via_swaps(&changes).into_iter().filter(|(n, ..)| n == NET).collect();
    assert_eq!(swapped.len(), 1, "{NET} should get exactly one via_swap without the eol records, got {swapped:?}");
    let (_, sx, sy, old, new) = &swapped[0];
    assert_eq!((*sx, *sy, old.as_str()), (x, y, "Via2_YX"));
    let names: Vec<String> = CANDIDATES.iter().map(|c| format!("Via2_{c}")).collect();
    assert!(names.contains(new), "{new} is not one of the eight Via2 two-cut definitions");

    // the same swap judged under the eol records of the eol case
    let after = with_via(&snap, NET, x, y, new);
    assert_no_problems("control swap by the spacing table", &spacing_violations(&after, &[NET]));
    let rules = eol_rules(&snapshot_text("eol.part"));
    assert!(!line_end_faults(&after, &rules, NET, x, y).is_empty(), "control swap to {new} would pass the eol rule, so the case does not isolate it");
}

fn find_object<'a>(value: &'a serde_json::Value, wanted: &dyn Fn(&serde_json::Map<String, serde_json::Value>) -> bool) -> Option<&'a serde_json::Value> {
    match value {
        serde_json::Value::Object(map) if wanted(map) => Some(value),
        serde_json::Value::Object(map) => map.values().find_map(|v| find_object(v, wanted)),
        serde_json::Value::Array(items) => items.iter().find_map(|v| find_object(v, wanted)),
        _ => None,
    }
}
