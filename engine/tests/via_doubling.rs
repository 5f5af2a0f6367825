mod common;

use common::*;

const CANDIDATES: [&str; 8] = ["DC1B", "DC1T", "DC1L", "DC1R", "DC2B", "DC2T", "DC2L", "DC2R"];

fn swaps_of<'a>(changes: &'a ChangeList, wanted: &str) -> Vec<&'a Change> {
    changes.changes.iter().filter(|c| matches!(c, Change::ViaSwap { net, .. } if net == wanted)).collect()
}

#[test]
fn free_via_is_doubled_legally() {
    let plan = cached_plan("vias.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let swaps = swaps_of(&changes, "v_free");
    assert_eq!(swaps.len(), 1, "v_free should get exactly one via_swap, got {swaps:?}");
    let Change::ViaSwap { x, y, old, new, .. } = swaps[0] else { unreachable!() };
    assert_eq!((*x, *y, old.as_str()), (10000, 10000, "Via2_YX"));
    let names: Vec<String> = CANDIDATES.iter().map(|c| format!("Via2_{c}")).collect();
    assert!(names.contains(new), "{new} is not one of the eight Via2 two-cut definitions");

    let after = apply_changes(&snap, &changes);
    assert_no_problems("swapped via against its neighbours", &spacing_violations(&after, &["v_free"]));
}

#[test]
fn boxed_via_is_left_single_with_a_reason_per_candidate() {
    let plan = cached_plan("vias.part");
    let changes = parse_changes(&plan.changes_text);
    assert!(swaps_of(&changes, "v_boxed").is_empty(), "v_boxed was swapped although every candidate shorts a neighbour");

    let vias = &plan.report["vias"];
    assert!(!vias.is_null(), "report.json has no vias key");
    let neighbours = ["nb_north", "nb_south", "nb_east", "nb_west"];

    let mut entry = None;
    fn find<'a>(value: &'a serde_json::Value, found: &mut Option<&'a serde_json::Value>) {
        if let serde_json::Value::Object(map) = value {
            if map.values().any(|v| v.as_str() == Some("v_boxed")) {
                *found = Some(value);
                return;
            }
        }
        match value {
            serde_json::Value::Array(items) => items.iter().for_each(|v| find(v, found)),
            serde_json::Value::Object(map) => map.values().for_each(|v| find(v, found)),
            _ => {}
        }
    }
    find(vias, &mut entry);
    let entry = entry.expect("no entry for v_boxed under vias");

    for candidate in CANDIDATES {
        let full = format!("Via2_{candidate}");
        let mut holder = None;
        fn holder_of<'a>(value: &'a serde_json::Value, name: &str, found: &mut Option<&'a serde_json::Value>) {
            if let serde_json::Value::Object(map) = value {
                if map.iter().any(|(k, v)| k == name || v.as_str() == Some(name)) {
                    *found = Some(value);
                    return;
                }
            }
            match value {
                serde_json::Value::Array(items) => items.iter().for_each(|v| holder_of(v, name, found)),
                serde_json::Value::Object(map) => map.values().for_each(|v| holder_of(v, name, found)),
                _ => {}
            }
        }
        holder_of(entry, &full, &mut holder);
        let holder = holder.unwrap_or_else(|| panic!("v_boxed entry does not list candidate {full}"));
        let texts = strings_in(holder);
        assert!(texts.iter().any(|s| !s.is_empty() && s != &full && s != "v_boxed" && !neighbours.contains(&s.as_str())), "{full}: no rule given");
        assert!(texts.iter().any(|s| neighbours.iter().any(|n| s.contains(n))), "{full}: no blocking neighbour named");
    }
}

#[test]
fn dont_touch_via_is_left_alone() {
    let plan = cached_plan("vias.part");
    let changes = parse_changes(&plan.changes_text);
    assert!(changes.changes.iter().all(|c| c.net() != "v_keep"), "a change touches the dont_touch net v_keep");
}
