#!/bin/bash
# usage: noise.sh ODB SDC SIGNOFF_CONFIG OUT [-D NAME=VALUE]...
set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: noise.sh ODB SDC SIGNOFF_CONFIG OUT [-D NAME=VALUE]..." >&2
    exit 2
fi
for file in "$1" "$2" "$3"; do
    [ -f "$file" ] || { echo "noise: no file $file" >&2; exit 2; }
done
odb=$(realpath "$1")
sdc=$(realpath "$2")
config=$3
out=$(realpath -m "$4")
shift 4
defines=("$@")
here=$(dirname "$(realpath "$0")")
root=$(realpath "$here/../..")
python=${PYTHON_EXE:-/usr/bin/python3}
threads=${JUDGE_THREADS:-3}
reruns=3
nets=20
mkdir -p "$out"
rm -f "$out/tns.txt" "$out/wns.txt" "$out/noise.txt"
cd "$root"

fail() {
    echo "noise: $1" >&2
    echo "noise_failed $1" > "$out/noise.txt"
    exit 1
}

tns() {
    "$python" "$here/tns.py" --odb "$1" --sdc "$sdc" --signoff "$config" --out "$2" \
        --threads "$threads" "${defines[@]}" > "$2.log" 2>&1 || fail "timing of $1 failed; see $2.log"
    grep -h '^setup_wns_ns ' "$2.log" >> "$out/wns.txt"
    sed -n 's/^setup_tns_ns //p' "$2.log"
}

# reference: the routed block as it is
reference=$(tns "$odb" "$out/reference")
echo "noise: reference setup TNS $reference ns"

for run in $(seq 1 $reruns); do
    folder="$out/run$run"
    rm -rf "$folder"
    mkdir -p "$folder"

    # export, an empty plan and apply
    cat > "$folder/apply.tcl" <<TCL
lappend auto_path [file join $root tcl]
package require burnish
burnish::load_block -odb $odb -sdc $sdc
burnish::extract -dir $folder/rcx
burnish::export -out $folder/snapshot.txt
set digest [burnish::snapshot_digest $folder/snapshot.txt]
set block [ord::get_db_block]
set die [\$block getDieArea]
set changes [open $folder/changes.txt w]
puts \$changes "burnish-changes 1"
puts \$changes "digest \$digest"
close \$changes
set fill [open $folder/fill.def w]
puts \$fill "# burnish-fill 1 digest \$digest"
puts \$fill "VERSION 5.8 ;"
puts \$fill "DESIGN [\$block getName] ;"
puts \$fill "UNITS DISTANCE MICRONS [\$block getDbUnitsPerMicron] ;"
puts \$fill "DIEAREA ( [\$die xMin] [\$die yMin] ) ( [\$die xMax] [\$die yMax] ) ;"
puts \$fill "FILLS 0 ;"
puts \$fill "END FILLS"
puts \$fill "END DESIGN"
close \$fill
burnish::apply -changes $folder/changes.txt -fill $folder/fill.def -out_odb $folder/applied.odb
puts "noise: applied"
TCL
    openroad -no_init -exit "$folder/apply.tcl" > "$folder/apply.log" 2>&1 || true
    grep -q "^noise: applied" "$folder/apply.log" || fail "export or apply failed in run $run; see $folder/apply.log"

    # incremental route of a fixed set of unchanged nets
    cat > "$folder/route.tcl" <<TCL
read_db $folder/applied.odb
set block [ord::get_db_block]
set names {}
foreach net [\$block getNets] {
    if {[\$net isSpecial] || [\$net getSigType] ne "SIGNAL" || [\$net getWire] eq "NULL"} continue
    lappend names [\$net getName]
}
set names [lrange [lsort \$names] 0 [expr {$nets - 1}]]
set listing [open $folder/nets.txt w]
puts \$listing [join \$names \n]
close \$listing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
foreach name \$names { odb::dbWire_destroy [[\$block findNet \$name] getWire] }
global_route -end_incremental
detailed_route
write_db $folder/routed.odb
write_def $folder/routed.def
puts "noise: routed"
TCL
    openroad -no_init -threads "$threads" -exit "$folder/route.tcl" > "$folder/route.log" 2>&1 || true
    grep -q "^noise: routed" "$folder/route.log" || fail "incremental route failed in run $run; see $folder/route.log"

    value=$(tns "$folder/routed.odb" "$folder/timing")
    echo "noise: run $run setup TNS $value ns"
    echo "$value" >> "$out/tns.txt"
done

"$python" - "$reference" "$out/tns.txt" "$out/wns.txt" > "$out/noise.txt" <<'PY'
import sys
reference = float(sys.argv[1])
values = [float(line) for line in open(sys.argv[2]) if line.strip()]
slacks = [line.split()[1] for line in open(sys.argv[3]) if line.strip()]
if len(values) != 3:
    sys.exit(f"expected three reruns, found {len(values)}")
change = max(abs(value - reference) for value in values) * 1000
spread = (max(values) - min(values)) * 1000
print(f"reference_tns_ns {reference:.6f}")
for index, value in enumerate(values, 1):
    print(f"rerun{index}_tns_ns {value:.6f}")
print(f"spread_tns_ps {spread:.3f}")
print("setup_wns_ns " + " ".join(slacks))
print(f"noise_tns_ps {change:.3f}")
PY
cat "$out/noise.txt"
