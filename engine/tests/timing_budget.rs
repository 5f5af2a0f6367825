mod common;

use common::*;

const NEAR: i64 = 3000;

// Fill within 3 um beside a wire, or overlapping it from the layer above or
// below, adds capacitance by the spec's model at any distance, so with a zero
// budget none may be there. Farther fill is not charged by this test.
fn charged_fill(snap: &Snapshot, fill: &FillDef, net: &str) -> Vec<String> {
    let mut found = Vec::new();
    for (owner, layer, wire) in &snap.wires {
        if owner != net {
            continue;
        }
        for (fill_layer, rect) in &fill.shapes {
            if fill_layer == layer {
                let (dx, dy) = wire.gaps(rect);
                if rect.parallel_run(wire) > 0 && dx.max(dy) < NEAR {
                    found.push(format!("{layer} fill {rect:?} beside {net} wire {wire:?}"));
                }
            } else if snap.neighbour_layers(layer).contains(fill_layer) && rect.overlap(wire).is_some() {
                found.push(format!("{fill_layer} fill {rect:?} over {net} wire {layer} {wire:?}"));
            }
        }
    }
    found
}

#[test]
fn zero_budget_nets_get_no_fill_coupling() {
    let plan = cached_plan("timing.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text);
    let mut found = charged_fill(&snap, &fill, "crit_a");
    found.extend(charged_fill(&snap, &fill, "crit_b"));
    assert_no_problems("fill charged to zero-budget nets", &found);
}

#[test]
fn denied_metal_is_placed_beside_untimed_wires_instead() {
    let plan = cached_plan("timing.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let fill = parse_fill_def(&plan.fill_text);
    let untimed: Vec<&String> = snap.nets.keys().filter(|n| n.starts_with("nf_v")).collect();
    let beside = untimed.iter().map(|net| charged_fill(&snap, &fill, net).len()).sum::<usize>();
    assert!(beside > 0, "no Metal2 fill within 3 um of an untimed feedthrough");
}

#[test]
fn die_still_meets_its_floors() {
    // the 100 um die is under one deck window, so the whole-block floor is the binding limit
    let plan = cached_plan("timing.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let fill = parse_fill_def(&plan.fill_text);
    let mut misses = Vec::new();
    for (layer, (floor, ceiling)) in &snap.density_block {
        let density = density_percent(&after, &fill.shapes, layer, &snap.die());
        if density < *floor || density > *ceiling {
            misses.push(format!("{layer}: {density:.2}% against {floor}% to {ceiling}%"));
        }
    }
    assert!(misses.is_empty(), "density outside limits:\n{}", misses.join("\n"));
}

#[test]
fn no_edit_on_a_zero_budget_net_adds_metal() {
    let plan = cached_plan("timing.part");
    let changes = parse_changes(&plan.changes_text);
    for change in &changes.changes {
        if let Change::Jumper { net, .. } | Change::Diode { net, .. } = change {
            assert!(net != "crit_a" && net != "crit_b", "antenna edit on a zero-budget net with no violation: {change:?}");
        }
    }
}
