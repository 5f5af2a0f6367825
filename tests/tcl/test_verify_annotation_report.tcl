set test_name verify_annotation_report
source [file join [file dirname [info script]] common.tcl]

# the reader of report_parasitic_annotation takes the tool's layout and stops
# on anything else
set dir [test_dir]
set pins [dict create u1/Y n1 u2/X n2 u3/A n2 u4/A n2]
set good "Found 1 unannotated drivers.\n u1/Y\nFound 1 partially unannotated drivers.\n u2/X\n  u3/A\n  u4/A\n"
write_file [file join $dir good.txt] $good
set records [burnish::annotation_records [file join $dir good.txt] $pins]
set expected [list "parasitics 1 1" "parasitic n1 unannotated u1/Y" "parasitic n2 partial u2/X u3/A,u4/A"]
if {$records ne $expected} {
    fail "records of a well-formed report: $records"
}

set broken [dict create \
    unknown_line "$good\nWarning: 3 nets have no driver.\n" \
    count_mismatch [string map {"Found 1 unannotated" "Found 2 unannotated"} $good] \
    no_partial_section "Found 1 unannotated drivers.\n u1/Y\n" \
    partial_without_load "Found 0 unannotated drivers.\nFound 1 partially unannotated drivers.\n u2/X\n" \
    empty ""]
dict for {name text} $broken {
    write_file [file join $dir $name.txt] $text
    if {![catch {burnish::annotation_records [file join $dir $name.txt] $pins} message]} {
        fail "the $name report was read as [list $message]"
    }
}
pass
