mod common;

use common::*;

struct Stub {
    snap: Snapshot,
    after: Snapshot,
    fill: FillDef,
    diode: Inst,
    via: (String, i64, i64),
}

fn diode_stub(part: &str) -> Stub {
    let plan = cached_plan(part);
    let snap = Snapshot::parse(&plan.snapshot_text);
    let changes = parse_changes(&plan.changes_text);
    let diodes: Vec<&Change> = changes.changes.iter().filter(|c| matches!(c, Change::Diode { net, .. } if net == "ant_net")).collect();
    assert_eq!(diodes.len(), 1, "{part}: expected one diode on ant_net\n{}", plan.changes_text);
    let Change::Diode { name, master, x, y, orient, add, .. } = diodes[0] else { unreachable!() };
    assert_eq!(master, "sg13g2_antennanp");

    let via = add
        .iter()
        .find_map(|token| match token {
            Token::Via(via, vx, vy) => Some((via.clone(), *vx, *vy)),
            Token::Rect(..) => None,
        })
        .unwrap_or_else(|| panic!("{part}: the diode stub has no via"));

    let diode = Inst { name: name.clone(), master: master.clone(), x: *x, y: *y, orient: orient.clone(), kind: "diode".into() };
    let after = apply_changes(&snap, &changes);
    let fill = parse_fill_def(&plan.fill_text);
    Stub { snap, after, fill, diode, via }
}

fn check_via_inside_one_pin_rectangle(stub: &Stub) {
    let snap = &stub.snap;
    let pin_rects: Vec<Rect> = snap.pins["sg13g2_antennanp"]
        .iter()
        .filter(|p| p.pin == "A" && p.layer == "Metal1")
        .map(|p| snap.place(&stub.diode, &p.rect))
        .collect();
    assert_eq!(pin_rects.len(), 3, "the diode master should carry three Metal1 rectangles of pin A");

    let (via, x, y) = &stub.via;
    let pads: Vec<Rect> = snap.via_shapes(via, *x, *y).into_iter().filter(|(layer, _)| layer == "Metal1").map(|(_, r)| r).collect();
    assert!(!pads.is_empty(), "first stub via {via} has no Metal1 shape");
    for pad in &pads {
        assert!(
            pin_rects.iter().any(|pin| pin.contains(pad)),
            "Metal1 pad {pad:?} of {via} at ({x}, {y}) lies wholly inside none of the diode's pin rectangles {pin_rects:?}"
        );
    }
}

fn check_legality(stub: &Stub) {
    let ratios = antenna_ratios(&stub.after, "ant_net");
    let over: Vec<String> = ratios
        .iter()
        .filter(|r| r.cumulative > r.limit)
        .map(|r| format!("{}/{} {}: {:.1} against {:.1}", r.inst, r.pin, r.layer, r.cumulative, r.limit))
        .collect();
    assert!(over.is_empty(), "ant_net still violates after the plan:\n{}", over.join("\n"));
    // the case's own Via1 pad at (39.905, 5.5) um stands 0.175 um from u_d1's obstruction before any edit
    let before = spacing_violations(&stub.snap, &["ant_net"]);
    let added: Vec<String> = spacing_violations(&stub.after, &["ant_net"]).into_iter().filter(|p| !before.contains(p)).collect();
    assert_no_problems("stub and diode against other nets", &added);
    assert_no_problems("fill after the diode", &fill_violations(&stub.after, &stub.fill));
}

#[test]
fn r0_diode_stub_via_stands_inside_one_pin_rectangle() {
    let stub = diode_stub("diode_r0.part");
    assert!(matches!(stub.diode.orient.as_str(), "N" | "R0"), "the R0 case placed its diode in {}", stub.diode.orient);
    check_via_inside_one_pin_rectangle(&stub);
}

#[test]
fn mx_diode_stub_via_stands_inside_one_pin_rectangle() {
    let stub = diode_stub("diode_mx.part");
    assert!(matches!(stub.diode.orient.as_str(), "FS" | "MX"), "the MX case placed its diode in {}", stub.diode.orient);
    check_via_inside_one_pin_rectangle(&stub);
}

#[test]
fn r0_diode_plan_is_legal() {
    check_legality(&diode_stub("diode_r0.part"));
}

#[test]
fn mx_diode_plan_is_legal() {
    check_legality(&diode_stub("diode_mx.part"));
}

#[test]
fn checker_rejects_a_pad_over_the_narrow_bar_edge() {
    // a Via1_YX pad centred on the bar's left edge overhangs it and touches no other rectangle wholly
    let mut stub = diode_stub("diode_r0.part");
    let bar = stub.snap.place(&stub.diode, &Rect::new(380, 1130, 630, 2680));
    stub.via = ("Via1_YX".into(), bar.x1, (bar.y1 + bar.y2) / 2);
    let caught = std::panic::catch_unwind(std::panic::AssertUnwindSafe(|| check_via_inside_one_pin_rectangle(&stub)));
    assert!(caught.is_err(), "the pad check passed a pad that overhangs the bar");
}
