// The checks of the other tests are run here on hand-made faults, so that a
// checker which can never fail is caught. None of these runs the engine.
mod common;

use common::*;

fn fill_def(shapes: &[(&str, Rect)]) -> FillDef {
    FillDef {
        digest: String::new(),
        design: String::new(),
        die: None,
        units: None,
        declared: Some(shapes.len()),
        shapes: shapes.iter().map(|(l, r)| (l.to_string(), *r)).collect(),
    }
}

fn flags(part: &str, shapes: &[(&str, Rect)]) -> Vec<String> {
    let snap = Snapshot::parse(&snapshot_text(part));
    fill_violations(&snap, &fill_def(shapes))
}

fn expect_flag(part: &str, shape: (&str, Rect), words: &str) {
    let problems = flags(part, &[shape]);
    assert!(problems.iter().any(|p| p.contains(words)), "{shape:?} not flagged for {words:?}: {problems:?}");
}

#[test]
fn clean_fill_passes() {
    let problems = flags("floors.part", &[("Metal4", Rect::new(100000, 100000, 105000, 105000)), ("Metal4", Rect::new(105420, 100000, 110420, 105000))]);
    assert!(problems.is_empty(), "{problems:?}");
}

#[test]
fn fill_sides_are_checked() {
    expect_flag("floors.part", ("Metal4", Rect::new(100000, 100000, 106000, 104000)), "side outside");
    expect_flag("floors.part", ("Metal4", Rect::new(100000, 100000, 100800, 104000)), "side outside");
    expect_flag("floors.part", ("TopMetal1", Rect::new(120000, 100000, 124000, 110000)), "side outside");
    expect_flag("floors.part", ("TopMetal2", Rect::new(120000, 100000, 131000, 110000)), "side outside");
}

#[test]
fn fill_to_fill_space_is_checked() {
    let problems = flags("floors.part", &[("Metal4", Rect::new(100000, 100000, 105000, 105000)), ("Metal4", Rect::new(105300, 100000, 110300, 105000))]);
    assert!(problems.iter().any(|p| p.contains("of fill")), "{problems:?}");
}

#[test]
fn fill_to_metal_space_is_checked() {
    // rst_n runs on Metal2 at x 82.4 um to 82.6 um
    expect_flag("floors.part", ("Metal2", Rect::new(82900, 5000, 86000, 9000)), "rst_n");
    // TopMetal1 stripe at x 89.2 um, 3 um kept
    expect_flag("floors.part", ("TopMetal1", Rect::new(93000, 100000, 100000, 107000)), "VSS");
}

#[test]
fn keep_outs_are_checked() {
    // Metal4 blockage at 600 um to 680 um, 200 um to 300 um
    expect_flag("block.part", ("Metal4", Rect::new(650000, 250000, 655000, 255000)), "blockage Metal4");
    expect_flag("block.part", ("Metal1", Rect::new(780000, 650000, 785000, 655000)), "blockage *");
    // SRAM footprint on its obstructed Metal2, and the corridor under its pin edge
    expect_flag("block.part", ("Metal2", Rect::new(300000, 600000, 305000, 605000)), "macro u_sram footprint");
    expect_flag("block.part", ("Metal2", Rect::new(300000, 552000, 305000, 557000)), "pin corridor");
    // clock on Metal3 at y 300 um, 3 um kept there and 1.5 um on Metal4
    expect_flag("block.part", ("Metal3", Rect::new(100000, 302500, 105000, 304500)), "clock net clk");
    expect_flag("block.part", ("Metal4", Rect::new(100000, 300500, 105000, 301500)), "clock net clk");
    // dont_touch Metal4 at x 700 um and the shielded Metal5 at y 400 um
    expect_flag("block.part", ("Metal3", Rect::new(700500, 500000, 705500, 505000)), "dont_touch");
    expect_flag("block.part", ("TopMetal1", Rect::new(600000, 395000, 610000, 401500)), "shielded");
    // block pin of rst_n at the south edge
    expect_flag("block.part", ("Metal2", Rect::new(123500, 1000, 124500, 2000)), "block pin");
    expect_flag("block.part", ("Metal2", Rect::new(-500, 1000, 1500, 3000)), "leaves the die");
    // a standard cell keeps Metal1 fill off its whole footprint, a filler only off its rails
    expect_flag("floors.part", ("Metal1", Rect::new(81000, 26800, 82500, 28300)), "cell u_ff");

}

#[test]
fn density_counts_fill_and_cells() {
    let snap = Snapshot::parse(&snapshot_text("floors.part"));
    let die = snap.die();
    let before = density_percent(&snap, &[], "Metal4", &die);
    let fill = vec![("Metal4".to_string(), Rect::new(100000, 100000, 105000, 105000))];
    let after = density_percent(&snap, &fill, "Metal4", &die);
    assert!((after - before - 100.0 * 25.0 / 40000.0).abs() < 1e-9);

    // one filler of 0.96 um x 3.78 um at 11.6% inside a 10 um box, no drawn metal there
    let region = Rect::new(60000, 22000, 70000, 32000);
    let metal = metal_area(&snap, &[], "Metal1", &region);
    let cells = 0.116 * 960.0 * 3780.0 + 0.473 * 1920.0 * 3780.0;
    assert!(metal >= cells, "instance metal not counted: {metal} < {cells}");
}

#[test]
fn union_area_counts_overlap_once() {
    let rects = [Rect::new(0, 0, 10, 10), Rect::new(5, 5, 15, 15), Rect::new(20, 0, 30, 10)];
    assert_eq!(union_area(&rects), 100 + 100 - 25 + 100);
}

#[test]
fn spacing_check_finds_a_short() {
    let snap = Snapshot::parse(&snapshot_text("vias.part"));
    assert!(spacing_violations(&snap, &["v_boxed", "v_free"]).is_empty(), "the unedited case must be clean");
    let list = ChangeList {
        digest: String::new(),
        changes: vec![Change::ViaSwap { id: "s1".into(), net: "v_boxed".into(), x: 25000, y: 10000, old: "Via2_YX".into(), new: "Via2_DC1B".into() }],
    };
    let after = apply_changes(&snap, &list);
    assert!(spacing_violations(&after, &["v_boxed"]).iter().any(|p| p.contains("nb_north")));
}

#[test]
fn antenna_model_clears_after_a_jumper() {
    let snap = Snapshot::parse(&snapshot_text("antenna.part"));
    // cut the Metal3 of ant_fix 1 um from its Via2 and bridge it on Metal4
    let list = ChangeList {
        digest: String::new(),
        changes: vec![Change::Jumper {
            id: "j1".into(),
            net: "ant_fix".into(),
            cut: ("Metal3".into(), Rect::new(11000, 173235, 11600, 173435)),
            add: vec![
                Token::Rect("Metal4".into(), Rect::new(10450, 173235, 12250, 173435)),
                Token::Via("Via3_XY".into(), 10600, 173335),
                Token::Via("Via3_XY".into(), 12100, 173335),
            ],
        }],
    };
    let after = apply_changes(&snap, &list);
    let over: Vec<GateRatio> = antenna_ratios(&after, "ant_fix").into_iter().filter(|r| r.cumulative > r.limit).collect();
    assert!(over.is_empty(), "{over:?}");
}

#[test]
fn digest_model_follows_design_records() {
    let text = snapshot_text("floors.part");
    let moved = text.replace("wire rst_n Metal2 82400 0 82600 28645", "wire rst_n Metal2 82880 0 83080 28645");
    let retimed = text.replace("guard 5", "guard 7");
    assert_ne!(expected_digest(&text), expected_digest(&moved));
    assert_eq!(expected_digest(&text), expected_digest(&retimed));
}

#[test]
fn fill_def_without_its_header_is_refused() {
    let result = std::panic::catch_unwind(|| parse_fill_def("VERSION 5.8 ;\nFILLS 0 ;\nEND FILLS\n"));
    assert!(result.is_err());
}

#[test]
fn report_helpers_find_boxes_and_reasons() {
    let entry: serde_json::Value = serde_json::json!({"layer": "Metal2", "box": [0, 20000, 800000, 820000], "after": 21.0, "reason": "blocked"});
    assert!(has_box(&entry, &Rect::new(0, 20000, 800000, 820000), 1000));
    assert!(!has_box(&entry, &Rect::new(60000, 20000, 860000, 820000), 1000));
    assert_eq!(reason_in(&entry).as_deref(), Some("blocked"));
    assert!(reason_in(&serde_json::json!({"reason": ""})).is_none());
}
