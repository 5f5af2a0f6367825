mod common;

use common::*;

#[test]
fn column_reader_keeps_two_word_headings_whole() {
    let found = columns("cut          single  doubled  left single  protected");
    let names: Vec<&str> = found.iter().map(|(name, _, _)| name.as_str()).collect();
    assert_eq!(names, ["cut", "single", "doubled", "left single", "protected"]);
    assert_eq!(found[3].2, "cut          single  doubled  left single".len());
}

#[test]
fn checker_flags_a_number_past_its_heading() {
    let good = "vias by cut layer\ncut    single\nVia1       12\nVia2        3\n";
    assert!(alignment_problems(good, "vias by cut layer").is_empty());
    let long = "vias by cut layer\ncut    single\nVia1      12 \n";
    assert!(!alignment_problems(long, "vias by cut layer").is_empty());
    let short = "vias by cut layer\ncut    single\nVia1     12\n";
    assert!(!alignment_problems(short, "vias by cut layer").is_empty());
}

#[test]
fn density_and_via_tables_are_aligned_under_their_headings() {
    let mut problems = Vec::new();
    for part in ["via_reasons.part", "block.part"] {
        let plan = cached_plan(part);
        for title in ["density by layer (percent)", "vias by cut layer", "vias left single by reason"] {
            problems.extend(alignment_problems(&plan.report_txt, title).into_iter().map(|p| format!("{part}: {p}")));
        }
    }
    assert_no_problems("report.txt tables", &problems);
}
