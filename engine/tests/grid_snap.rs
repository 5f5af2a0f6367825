mod common;

use std::collections::HashSet;
use std::fs;

use common::*;

/// Every rectangle that the change list adds, each with the change it comes from.
fn added_shapes(snap: &Snapshot, changes: &ChangeList) -> Vec<(String, String, Rect)> {
    let mut found = Vec::new();
    let mut tokens = |id: &str, add: &[Token]| {
        for token in add {
            match token {
                Token::Rect(layer, rect) => found.push((id.to_string(), layer.clone(), *rect)),
                Token::Via(via, x, y) => {
                    for (layer, rect) in snap.via_shapes(via, *x, *y) {
                        found.push((id.to_string(), layer, rect));
                    }
                }
            }
        }
    };
    for change in &changes.changes {
        match change {
            Change::Jumper { id, add, .. } | Change::Diode { id, add, .. } => tokens(id, add),
            Change::ViaSwap { id, new, x, y, .. } => tokens(id, &[Token::Via(new.clone(), *x, *y)]),
            Change::Reroute { .. } | Change::Rewire { .. } => {}
        }
    }
    found
}

fn off_grid_shapes(part: &str) -> (usize, Vec<String>) {
    let plan = cached_plan(part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let grid = grid_of(&plan.snapshot_text);
    let shapes = added_shapes(&snap, &parse_changes(&plan.changes_text));
    let problems = shapes
        .iter()
        .filter(|(_, _, rect)| off_grid(rect, grid))
        .map(|(id, layer, rect)| format!("{id} adds {layer} {rect:?}, off the {grid} DBU grid"))
        .collect();
    (shapes.len(), problems)
}

/// Instance pins that the net's wiring joins to the given pin, over every layer.
fn pins_reached(snap: &Snapshot, net: &str, from: (&str, &str)) -> HashSet<(String, String)> {
    let mut shapes: Vec<(String, Rect, Option<(String, String)>)> = Vec::new();
    for (owner, layer, rect) in &snap.wires {
        if owner == net {
            shapes.push((layer.clone(), *rect, None));
        }
    }
    for (owner, via, x, y) in &snap.vias {
        if owner == net {
            for (layer, rect) in snap.via_shapes(via, *x, *y) {
                shapes.push((layer, rect, None));
            }
        }
    }
    for (owner, inst, pin) in &snap.iterms {
        if owner != net {
            continue;
        }
        let instance = &snap.insts[inst];
        for shape in snap.pins[&instance.master].iter().filter(|p| &p.pin == pin) {
            shapes.push((shape.layer.clone(), snap.place(instance, &shape.rect), Some((inst.clone(), pin.clone()))));
        }
    }

    let joined = |a: usize, b: usize| {
        let ((la, ra, _), (lb, rb, _)) = (&shapes[a], &shapes[b]);
        if la == lb {
            return ra.touches(rb);
        }
        let through = |cut: &str, metal: &str| snap.cut_layers.get(cut).map_or(false, |(below, above, _)| below == metal || above == metal);
        (through(la, lb) || through(lb, la)) && ra.overlap(rb).is_some()
    };

    let start = (from.0.to_string(), from.1.to_string());
    let mut reached: HashSet<usize> = (0..shapes.len()).filter(|&i| shapes[i].2.as_ref() == Some(&start)).collect();
    let mut frontier: Vec<usize> = reached.iter().copied().collect();
    while let Some(i) = frontier.pop() {
        for j in 0..shapes.len() {
            if !reached.contains(&j) && joined(i, j) {
                reached.insert(j);
                frontier.push(j);
            }
        }
    }
    reached.iter().filter_map(|&i| shapes[i].2.clone()).collect()
}

fn tab(snap: &Snapshot) -> Rect {
    snap.wires
        .iter()
        .find(|(net, layer, rect)| net == "ant_net" && layer == "Metal2" && rect.width() > rect.height())
        .map(|(_, _, rect)| *rect)
        .expect("grid_stub has no Metal2 tab")
}

#[test]
fn shared_technology_sets_the_kit_grid() {
    assert_eq!(grid_of(&read_case_file("tech.snap")), 5);
}

#[test]
fn stub_case_puts_the_middle_of_its_tab_off_the_grid() {
    let text = snapshot_text("grid_stub.part");
    let snap = Snapshot::parse(&text);
    let tab = tab(&snap);
    assert_eq!(tab.height() % 2, 1, "the tab is {} DBU wide, an even number", tab.height());
    assert!(tab.height() < snap.routing_width["Metal2"], "the tab is no narrower than a stub, so the stub need not end on its middle");
    assert!(!off_grid(&tab, grid_of(&text)), "the tab itself should lie on the grid");
}

#[test]
fn diode_stub_on_an_odd_tab_lies_on_the_grid() {
    let plan = cached_plan("grid_stub.part");
    let changes = parse_changes(&plan.changes_text);
    assert!(
        changes.changes.iter().any(|c| matches!(c, Change::Diode { net, .. } if net == "ant_net")),
        "no diode on ant_net, so the case shows nothing\n{}",
        plan.changes_text
    );
    let (count, problems) = off_grid_shapes("grid_stub.part");
    assert!(count > 0);
    assert_no_problems("shapes of the stub case", &problems);
}

#[test]
fn diode_stub_on_an_odd_tab_still_connects() {
    let plan = cached_plan("grid_stub.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let after = apply_changes(&snap, &changes);
    let diode = changes
        .changes
        .iter()
        .find_map(|c| match c {
            Change::Diode { net, name, .. } if net == "ant_net" => Some(name.clone()),
            _ => None,
        })
        .expect("no diode on ant_net");

    let reached = pins_reached(&after, "ant_net", ("u_g1", "A"));
    for pin in [(diode.as_str(), "A"), ("u_d1", "X")] {
        assert!(reached.contains(&(pin.0.to_string(), pin.1.to_string())), "{}/{} is cut off from u_g1/A after the plan", pin.0, pin.1);
    }

    let over: Vec<String> = antenna_ratios(&after, "ant_net")
        .iter()
        .filter(|r| r.cumulative > r.limit)
        .map(|r| format!("{}/{} {}: {:.1} against {:.1}", r.inst, r.pin, r.layer, r.cumulative, r.limit))
        .collect();
    assert!(over.is_empty(), "ant_net still violates after the plan:\n{}", over.join("\n"));
}

#[test]
fn via_swaps_lie_on_the_grid() {
    let plan = cached_plan("grid_offgrid.part");
    let changes = parse_changes(&plan.changes_text);
    assert!(
        changes.changes.iter().any(|c| matches!(c, Change::ViaSwap { net, .. } if net == "v_on")),
        "v_on was not doubled, so the case shows nothing\n{}",
        plan.changes_text
    );
    let (_, problems) = off_grid_shapes("grid_offgrid.part");
    assert_no_problems("shapes of the off-grid case", &problems);
}

#[test]
fn off_grid_via_is_left_single_by_the_checker() {
    // every two-cut Via2 has its shapes on the grid relative to its origin, so none fits at (30.002, 20.002) um
    let plan = cached_plan("grid_offgrid.part");
    let changes = parse_changes(&plan.changes_text);
    assert!(!changes.changes.iter().any(|c| c.net() == "v_off"), "v_off was changed although every candidate lies off the grid");

    let entries = plan.report["vias"]["left_single"].as_array().expect("vias.left_single is not a list");
    let entry = entries
        .iter()
        .find(|e| e["net"] == "v_off" && e["x"] == 30002 && e["y"] == 20002)
        .unwrap_or_else(|| panic!("v_off is not listed under vias.left_single"));
    assert_eq!(entry["reason"], "no candidate fits", "v_off entry: {entry}");
    let refused = entry["candidates"].as_array().map(|c| c.len()).unwrap_or(0);
    assert_eq!(refused, 8, "v_off should list all eight Via2 candidates as refused: {entry}");
}

#[test]
fn fill_lies_on_the_grid() {
    let mut problems = Vec::new();
    for part in ["grid_offgrid.part", "grid_stub.part"] {
        let plan = cached_plan(part);
        let grid = grid_of(&plan.snapshot_text);
        let fill = parse_fill_def(&plan.fill_text);
        assert!(!fill.shapes.is_empty(), "{part}: the plan places no fill");
        for (layer, rect) in fill.shapes.iter().filter(|(_, rect)| off_grid(rect, grid)) {
            problems.push(format!("{part}: {layer} fill {rect:?} off the {grid} DBU grid"));
        }
    }
    assert_no_problems("fill shapes", &problems);
}

#[test]
fn fill_beside_off_grid_metal_keeps_its_spacing() {
    let plan = cached_plan("grid_offgrid.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let after = apply_changes(&snap, &parse_changes(&plan.changes_text));
    let fill = parse_fill_def(&plan.fill_text);
    assert_no_problems("fill of the off-grid case", &fill_violations(&after, &fill));
}

#[test]
fn snapshot_without_grid_record_is_refused() {
    let text: String = snapshot_text("grid_stub.part").lines().filter(|line| !line.starts_with("grid ")).map(|line| format!("{line}\n")).collect();
    let dir = scratch_dir("grid_missing");
    let snapshot = write_snapshot(&dir, &text);
    let file_name = snapshot.file_name().unwrap().to_str().unwrap().to_string();
    let out = dir.join("out");
    fs::create_dir_all(&out).unwrap();

    let run = engine(&["plan", snapshot.to_str().unwrap(), out.to_str().unwrap()]);
    assert_eq!(run.code, Some(2), "exit code, stderr:\n{}", run.stderr);
    assert!(run.stderr.starts_with("error:"), "message does not begin with 'error:': {:?}", run.stderr);
    assert!(run.stderr.contains(&file_name), "message does not name the file: {:?}", run.stderr);
    assert!(run.stderr.contains("grid"), "message does not name the grid record: {:?}", run.stderr);
    assert_eq!(fs::read_dir(&out).unwrap().count(), 0, "files written into OUT");
}
