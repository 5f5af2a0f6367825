mod common;

use common::*;

fn check_fill(part: &str) {
    let plan = cached_plan(part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let after = apply_changes(&snap, &changes);
    let fill = parse_fill_def(&plan.fill_text);

    assert_eq!(fill.declared, Some(fill.shapes.len()), "FILLS count differs from the entries");
    assert_eq!(fill.die, snap.die, "DIEAREA differs from the snapshot's die");
    assert_eq!(fill.units, Some(snap.dbu), "UNITS DISTANCE MICRONS differs from the snapshot");
    assert!(!fill.shapes.is_empty(), "{part}: no fill at all");
    assert_no_problems(&format!("{part} fill"), &fill_violations(&after, &fill));
}

#[test]
fn floors_fill_is_legal() {
    check_fill("floors.part");
}

#[test]
fn block_fill_keeps_out_of_macro_pins_blockages_and_protected_nets() {
    check_fill("block.part");
}

#[test]
fn block_fill_reaches_metal5_over_the_sram() {
    // the SRAM's LEF obstructs Metal1 to Metal4 only, and Metal5 is free nowhere else
    let plan = cached_plan("block.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let sram = snap.inst_box(&snap.insts["u_sram"]);
    let fill = parse_fill_def(&plan.fill_text);
    let over = fill.shapes.iter().filter(|(l, r)| l == "Metal5" && sram.contains(r)).count();
    assert!(over > 0, "no Metal5 fill over the SRAM");
}

#[test]
fn timing_fill_is_legal() {
    check_fill("timing.part");
}

#[test]
fn vias_fill_is_legal_against_swapped_vias() {
    check_fill("vias.part");
}

#[test]
fn antenna_fill_is_legal_against_jumpers_and_diodes() {
    check_fill("antenna.part");
}

#[test]
fn keepout_clock_fill_is_legal() {
    check_fill("keepout_clock.part");
}

#[test]
fn keepout_protected_fill_is_legal() {
    check_fill("keepout_protected.part");
}

#[test]
fn keepout_macro_fill_is_legal() {
    check_fill("keepout_macro.part");
}

#[test]
fn keepout_halo_fill_is_legal() {
    check_fill("keepout_halo.part");
}
