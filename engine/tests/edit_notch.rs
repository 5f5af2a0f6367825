mod common;

use common::*;

const SWAP_NET: &str = "notch_net";
const SWAP_AT: (i64, i64) = (10000, 10000);
const RULE: &str = "same-net spacing";
const DIODE_NET: &str = "ant_net";
const GATE: &str = "u_g1";

// notch model

fn across(a: &Rect, b: &Rect) -> Rect {
    Rect::new(a.x2.min(b.x2), a.y2.min(b.y2), a.x1.max(b.x1), a.y1.max(b.y1))
}

/// Pairs among the new shapes of one edit on one layer that neither touch nor
/// keep the spacing-table distance, where the net's metal leaves part of the
/// box between them open.
fn notches(edit: &[Rect], metal: &[Rect], table: &SpacingTable) -> Vec<String> {
    let mut found = Vec::new();
    for (i, a) in edit.iter().enumerate() {
        for b in &edit[i + 1..] {
            if a.touches(b) {
                continue;
            }
            let width = a.width().min(a.height()).max(b.width().min(b.height()));
            let required = table.lookup(width, a.parallel_run(b));
            if a.distance(b) >= required as f64 {
                continue;
            }

            let gap = across(a, b);
            let filled = union_area(&metal.iter().filter_map(|r| r.overlap(&gap)).collect::<Vec<_>>());
            if gap.area() == 0 || filled < gap.area() {
                found.push(format!("{a:?} and {b:?} {:.0} apart against {required}, {filled} of {} DBU2 between them filled", a.distance(b), gap.area()));
            }
        }
    }
    found
}

fn net_metal(snap: &Snapshot, net: &str, layer: &str) -> Vec<Rect> {
    snap.shapes().into_iter().filter(|s| s.owner == net && s.layer == layer).map(|s| s.rect).collect()
}

// swap case

/// The swap case with the shared Via1 two-cut vias replaced by one Via1_DC1B
/// whose Metal2 runs north from the pad and turns east `rise` DBU above the
/// via. Its second cut sits under the east leg.
fn bent_swap(rise: i64) -> String {
    let mut text: String = snapshot_text("notch_swap.part")
        .lines()
        .filter(|line| {
            let words: Vec<&str> = line.split_whitespace().collect();
            !(words.len() > 1 && (words[0] == "viadef" || words[0] == "viarect") && words[1].starts_with("Via1_DC"))
        })
        .map(|line| format!("{line}\n"))
        .collect();
    let top = (rise + 105).max(105);
    for line in [
        "viadef Via1_DC1B Via1 2".to_string(),
        format!("viarect Via1_DC1B Metal1 -145 -105 745 {top}"),
        "viarect Via1_DC1B Via1 -95 -95 95 95".to_string(),
        format!("viarect Via1_DC1B Via1 505 {} 695 {}", rise - 95, rise + 95),
        "viarect Via1_DC1B Metal2 -145 -100 145 100".to_string(),
        format!("viarect Via1_DC1B Metal2 -100 -100 100 {}", rise + 100),
        format!("viarect Via1_DC1B Metal2 -100 {} 900 {}", rise - 100, rise + 100),
    ] {
        text.push_str(&line);
        text.push('\n');
    }
    text
}

fn left_single_candidates(plan: &Plan, net: &str, at: (i64, i64)) -> Option<Vec<(String, String, String)>> {
    let entry = entries(&plan.report["vias"]["left_single"])
        .into_iter()
        .find(|e| e["net"].as_str() == Some(net) && e["x"].as_i64() == Some(at.0) && e["y"].as_i64() == Some(at.1))?;
    Some(
        entries(&entry["candidates"])
            .into_iter()
            .map(|c| {
                let text = |key: &str| c[key].as_str().unwrap_or("").to_string();
                (text("candidate"), text("rule"), text("neighbour"))
            })
            .collect(),
    )
}

fn names_box(text: &str, r: &Rect) -> bool {
    let numbers: Vec<i64> = text.split_whitespace().filter_map(|w| w.parse().ok()).collect();
    numbers.windows(4).any(|w| w == [r.x1, r.y1, r.x2, r.y2])
}

#[test]
fn own_shapes_of_one_edit_keep_the_same_net_spacing() {
    // second leg 145 nm and 205 nm above the pad, level with it, and a full 210 nm above it
    for (rise, refused) in [(345, true), (405, true), (0, false), (410, false)] {
        let text = bent_swap(rise);
        let snap = Snapshot::parse(&text);
        let shapes: Vec<Rect> =
            snap.via_shapes("Via1_DC1B", SWAP_AT.0, SWAP_AT.1).into_iter().filter(|(layer, _)| layer == "Metal2").map(|(_, r)| r).collect();
        let mut metal: Vec<Rect> = snap.wires.iter().filter(|(n, l, _)| n == SWAP_NET && l == "Metal2").map(|(_, _, r)| *r).collect();
        metal.extend(&shapes);
        let found = notches(&shapes, &metal, &snap.spacing["Metal2"]);
        assert_eq!(!found.is_empty(), refused, "rise {rise}: the case does not have the gap it was drawn for: {found:?}");

        let plan = plan_text(&format!("notch_swap_{rise}"), &text);
        let swaps: Vec<String> = parse_changes(&plan.changes_text)
            .changes
            .into_iter()
            .filter_map(|c| match c {
                Change::ViaSwap { net, new, .. } if net == SWAP_NET => Some(new),
                _ => None,
            })
            .collect();
        if !refused {
            assert_eq!(swaps, vec!["Via1_DC1B".to_string()], "rise {rise}: the bent Via1_DC1B should be taken");
            continue;
        }

        assert!(swaps.is_empty(), "rise {rise}: {SWAP_NET} was swapped to {swaps:?} although the new Metal2 leaves a notch: {found:?}");
        let listed = left_single_candidates(&plan, SWAP_NET, SWAP_AT).unwrap_or_else(|| panic!("rise {rise}: the via has no left_single entry"));
        let (_, rule, neighbour) = listed
            .iter()
            .find(|(candidate, ..)| candidate == "Via1_DC1B")
            .unwrap_or_else(|| panic!("rise {rise}: Via1_DC1B is not listed: {listed:?}"));
        assert_eq!(rule, RULE, "rise {rise}: Via1_DC1B refused for another rule, neighbour {neighbour:?}");

        // the shape that blocked it is the pad or the east leg, both of the candidate itself
        let (pad, east) = (shapes[0], shapes[2]);
        assert!(
            neighbour.contains("Metal2") && (names_box(neighbour, &pad) || names_box(neighbour, &east)),
            "rise {rise}: neighbour {neighbour:?} names neither the pad {pad:?} nor the east leg {east:?}"
        );
    }
}

// diode case

#[test]
fn diode_stub_leaves_no_notch_beside_its_via_pad() {
    let plan = plan_part("notch_diode.part");
    let snap = Snapshot::parse(&plan.snapshot_text);
    let table = &snap.spacing["Metal2"];
    let width = snap.routing_width["Metal2"];

    // the gate needs a diode, and one filler run near it holds exactly one
    let metal3 = antenna_ratios(&snap, DIODE_NET).into_iter().find(|r| r.inst == GATE && r.layer == "Metal3").expect("no Metal3 ratio");
    assert!(metal3.cumulative > metal3.limit, "Metal3 ratio {:.1} is not over {}", metal3.cumulative, metal3.limit);
    let gate = &snap.insts[GATE];
    let row = snap.masters[&gate.master].height;
    let fillers: i64 = snap.insts.values().filter(|i| i.kind == "filler" && (i.y - gate.y).abs() <= row).map(|i| snap.masters[&i.master].width).sum();
    let diode_width = snap.masters["sg13g2_antennanp"].width;
    assert!(fillers >= diode_width && fillers < 2 * diode_width, "filler width {fillers} near the gate does not hold exactly one diode");

    // the planned stub
    let changes = parse_changes(&plan.changes_text);
    let diodes: Vec<&Change> = changes.changes.iter().filter(|c| matches!(c, Change::Diode { net, .. } if net == DIODE_NET)).collect();
    assert_eq!(diodes.len(), 1, "expected one diode on {DIODE_NET}\n{}", plan.changes_text);
    let Change::Diode { add, .. } = diodes[0] else { unreachable!() };
    let (via, vx, vy) = add
        .iter()
        .find_map(|token| match token {
            Token::Via(via, x, y) => Some((via.clone(), *x, *y)),
            Token::Rect(..) => None,
        })
        .expect("the diode stub has no via");
    assert_eq!(via, "Via1_XX", "the stub stands on another via");
    let pads: Vec<Rect> = snap.via_shapes(&via, vx, vy).into_iter().filter(|(layer, _)| layer == "Metal2").map(|(_, r)| r).collect();
    assert_eq!(pads.len(), 1, "Via1_XX should have one Metal2 pad");
    let pad = pads[0];
    assert_eq!((pad.width(), pad.height()), (290, 200), "Via1_XX pad {pad:?}");
    let legs: Vec<Rect> = add
        .iter()
        .filter_map(|token| match token {
            Token::Rect(layer, r) if layer == "Metal2" => Some(*r),
            _ => None,
        })
        .collect();
    assert!(legs.iter().all(|r| r.width().min(r.height()) == width), "a Metal2 leg is not {width} wide: {legs:?}");

    // the net's nearest Metal2 lies beside and above the pad, so the stub must turn
    let (x2, landing) = snap
        .vias
        .iter()
        .filter(|(n, v, ..)| n == DIODE_NET && v == "Via2_YX")
        .map(|(_, v, x, y)| (*x, snap.via_shapes(v, *x, *y).into_iter().find(|(layer, _)| layer == "Metal2").map(|(_, r)| r).unwrap()))
        .min_by(|a, b| a.1.distance(&pad).total_cmp(&b.1.distance(&pad)))
        .expect("the net has no Via2_YX");
    assert!(landing.x1 > pad.x2 && landing.y1 > pad.y2, "the Via2_YX pad {landing:?} is not beside and above the Via1 pad {pad:?}");

    // drawn north first, the stub turns 145 nm above the pad and leaves the pad's 45 nm overhang open
    let north = Rect::new(vx - width / 2, pad.y1, vx + width / 2, landing.y1 + width);
    let east = Rect::new(vx - width / 2, landing.y1, x2 + width / 2, landing.y1 + width);
    assert_eq!((east.y1 - pad.y2, pad.x2 - north.x2), (145, 45), "notch height and overhang of the stub drawn north first");
    let mut drawn = net_metal(&snap, DIODE_NET, "Metal2");
    drawn.extend([pad, north, east]);
    assert!(!notches(&[pad, north, east], &drawn, table).is_empty(), "the notch model passes the stub drawn north first");

    let after = apply_changes(&snap, &changes);
    let mut edit = vec![pad];
    edit.extend(&legs);
    assert_no_problems(
        &format!("gaps among the Metal2 of the diode stub {legs:?} and its pad {pad:?}"),
        &notches(&edit, &net_metal(&after, DIODE_NET, "Metal2"), table),
    );
}
