mod common;

use std::fs;

use common::*;

fn plan_twice(part: &str) {
    let text = snapshot_text(part);
    let name = part.trim_end_matches(".part");
    let first = plan_text(&format!("{name}_first"), &text);
    let second = plan_text(&format!("{name}_second"), &text);
    for file in ["changes.txt", "fill.def", "report.json", "report.txt"] {
        let a = fs::read(first.dir.join(file)).unwrap();
        let b = fs::read(second.dir.join(file)).unwrap();
        assert!(a == b, "{part}: {file} differs between two plans of the same snapshot");
    }
}

#[test]
fn block_plans_are_byte_identical() {
    plan_twice("block.part");
}

#[test]
fn antenna_plans_are_byte_identical() {
    plan_twice("antenna.part");
}
