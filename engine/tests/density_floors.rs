mod common;

use common::*;

fn layer_density(snap: &Snapshot, fill: &[(String, Rect)], layer: &str) -> f64 {
    density_percent(snap, fill, layer, &snap.die())
}

#[test]
fn snapshot_starts_under_every_whole_block_floor() {
    let snap = Snapshot::parse(&snapshot_text("floors.part"));
    assert_eq!(snap.density_block.len(), 7, "density_block records of the seven routing layers");
    for (layer, (floor, _)) in &snap.density_block {
        let before = layer_density(&snap, &[], layer);
        assert!(before < *floor, "{layer} starts at {before:.2}%, not under its {floor}% floor");
    }
}

#[test]
fn fill_lifts_every_layer_into_its_whole_block_limits() {
    let plan = cached_plan("floors.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let after = apply_changes(&snap, &changes);
    let fill = parse_fill_def(&plan.fill_text);

    let mut misses = Vec::new();
    for (layer, (floor, ceiling)) in &snap.density_block {
        let density = layer_density(&after, &fill.shapes, layer);
        if density < *floor || density > *ceiling {
            misses.push(format!("{layer}: {density:.2}% against {floor}% to {ceiling}%"));
        }
    }
    assert!(misses.is_empty(), "whole-block density outside its limits:\n{}", misses.join("\n"));
}

#[test]
fn top_metal_layers_get_fill() {
    let plan = cached_plan("floors.part");
    let fill = parse_fill_def(&plan.fill_text);
    for layer in ["TopMetal1", "TopMetal2"] {
        let count = fill.shapes.iter().filter(|(l, _)| l == layer).count();
        assert!(count > 0, "no fill on {layer}, whose only limit is the whole-block floor");
    }
}

#[test]
fn block_windows_and_layers_meet_limits_where_fill_can_reach() {
    let plan = cached_plan("block.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let fill = parse_fill_def(&plan.fill_text);
    let windows = read_expected_windows("windows_860x820.expected");
    assert_eq!(windows.len(), 3);

    // Metal5 is blocked on purpose outside the SRAM column and is checked by the report test
    let mut misses = Vec::new();
    for (layer, (_, _, floor, ceiling)) in snap.density_window.iter().filter(|(l, _)| l.as_str() != "Metal5") {
        for window in &windows {
            let density = density_percent(&after, &fill.shapes, layer, window);
            if density < *floor || density > *ceiling {
                misses.push(format!("{layer} window {window:?}: {density:.2}% against {floor}% to {ceiling}%"));
            }
        }
    }
    for (layer, (floor, ceiling)) in snap.density_block.iter().filter(|(l, _)| l.as_str() != "Metal5") {
        let density = layer_density(&after, &fill.shapes, layer);
        if density < *floor || density > *ceiling {
            misses.push(format!("{layer} whole block: {density:.2}% against {floor}% to {ceiling}%"));
        }
    }
    assert!(misses.is_empty(), "density outside limits:\n{}", misses.join("\n"));
}
