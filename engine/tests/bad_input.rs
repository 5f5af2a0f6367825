mod common;

use std::fs;

use common::*;

fn replace_line(text: &str, old: &str, new: &str) -> (String, usize) {
    let number = text.lines().position(|l| l == old).unwrap_or_else(|| panic!("line {old:?} not found")) + 1;
    let changed = text.lines().map(|l| if l == old { new } else { l }).collect::<Vec<_>>().join("\n") + "\n";
    (changed, number)
}

fn names_line(message: &str, line: usize) -> bool {
    let digits: Vec<&str> = message.split(|c: char| !c.is_ascii_digit()).filter(|s| !s.is_empty()).collect();
    digits.contains(&line.to_string().as_str())
}

// plans a broken snapshot into an empty OUT, which must stay empty
fn expect_rejected(name: &str, text: &str, line: Option<usize>) {
    let dir = scratch_dir(name);
    let snapshot = write_snapshot(&dir, text);
    let file_name = snapshot.file_name().unwrap().to_str().unwrap().to_string();

    let out = dir.join("out");
    fs::create_dir_all(&out).unwrap();
    let run = engine(&["plan", snapshot.to_str().unwrap(), out.to_str().unwrap()]);
    assert_eq!(run.code, Some(2), "{name}: exit code, stderr:\n{}", run.stderr);
    assert!(run.stderr.starts_with("error:"), "{name}: message does not begin with 'error:': {:?}", run.stderr);
    assert!(run.stderr.contains(&file_name), "{name}: message does not name the file: {:?}", run.stderr);
    if let Some(line) = line {
        assert!(names_line(&run.stderr, line), "{name}: message does not name line {line}: {:?}", run.stderr);
    }
    assert_eq!(fs::read_dir(&out).unwrap().count(), 0, "{name}: files written into OUT");
}

fn base() -> String {
    snapshot_text("floors.part")
}

#[test]
fn unknown_record_kind() {
    let (text, line) = replace_line(&base(), "via rst_n Via1_XY 82500 28500", "viaa rst_n Via1_XY 82500 28500");
    expect_rejected("bad_unknown_record", &text, Some(line));
}

#[test]
fn wrong_word_count() {
    let (text, line) = replace_line(&base(), "wire rst_n Metal2 82400 0 82600 28645", "wire rst_n Metal2 82400 0 82600");
    expect_rejected("bad_word_count", &text, Some(line));
}

#[test]
fn number_that_does_not_parse() {
    let (text, line) = replace_line(&base(), "wire rst_n Metal2 82400 0 82600 28645", "wire rst_n Metal2 82400 0 82600 28645.5");
    expect_rejected("bad_number", &text, Some(line));
}

#[test]
fn inverted_rectangle() {
    let (text, line) = replace_line(&base(), "wire rst_n Metal2 82400 0 82600 28645", "wire rst_n Metal2 82600 0 82400 28645");
    expect_rejected("bad_inverted", &text, Some(line));
}

#[test]
fn zero_width_rectangle() {
    // a Manhattan snapshot cannot carry a diagonal, so a degenerate box stands for it
    let (text, line) = replace_line(&base(), "wire rst_n Metal2 82400 0 82600 28645", "wire rst_n Metal2 82400 0 82400 28645");
    expect_rejected("bad_degenerate", &text, Some(line));
}

#[test]
fn missing_die() {
    let (text, _) = replace_line(&base(), "die 0 0 200000 200000", "# die removed");
    expect_rejected("bad_no_die", &text, None);
}

#[test]
fn via_record_with_unknown_definition() {
    let (text, line) = replace_line(&base(), "via rst_n Via1_XY 82500 28500", "via rst_n Via1_QQ 82500 28500");
    expect_rejected("bad_unknown_via", &text, Some(line));
}

#[test]
fn wrong_format_line() {
    let text = base().replacen("burnish-snapshot 1", "burnish-snapshot 9", 1);
    expect_rejected("bad_version", &text, Some(1));
}

#[test]
fn digest_refuses_a_broken_snapshot_too() {
    let (text, line) = replace_line(&base(), "wire rst_n Metal2 82400 0 82600 28645", "wire rst_n Metal2 82400 0 82600");
    let dir = scratch_dir("bad_digest");
    let snapshot = write_snapshot(&dir, &text);
    let run = engine(&["digest", snapshot.to_str().unwrap()]);
    assert_eq!(run.code, Some(2));
    assert!(run.stderr.starts_with("error:") && names_line(&run.stderr, line), "{:?}", run.stderr);
    assert!(run.stdout.trim().is_empty(), "digest printed something for a broken file");
}
