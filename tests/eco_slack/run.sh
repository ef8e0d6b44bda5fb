#!/bin/sh
# Probe of the ECO's in-session setup figure after the hold swaps.
#
# The func session of the ECO (flow/arklow_mdet/eco.tcl) prints report_worst_slack
# after each round of hold swaps. This script writes a copy of that script that stops
# after the hold swaps and reports the worst setup path of every path group there, in
# the same session, and then again after the routed parasitics are read anew, which
# times the whole design again. It reads BUILD/route.odb and BUILD/route.spef and
# writes nothing into BUILD.
#
# Usage: sh tests/eco_slack/run.sh BUILD OUT   (BUILD as the flow's BUILD_DIR)
set -eu
build=$(cd "$1" && pwd)
mkdir -p "$2"
out=$(cd "$2" && pwd)
root=$(cd "$(dirname "$0")/../.." && pwd)
python3 - "$root" "$out" <<'PY'
import sys
root, out = sys.argv[1], sys.argv[2]
text = open(f"{root}/flow/arklow_mdet/eco.tcl").read()
for old, new in (
        ("set flow_dir [file normalize [file dirname [info script]]/..]",
         f"set flow_dir {root}/flow"),
        ("set reports $build_dir/reports", f"set reports {out}/reports")):
    if old not in text:
        sys.exit(f"eco_slack: line not found in eco.tcl: {old}")
    text = text.replace(old, new)
cut = text.find("# Slew and hold buffers")
if cut < 0:
    sys.exit("eco_slack: the buffer section of eco.tcl was not found")
text = text[:cut] + """
puts "probe: worst setup paths in the same session, after the hold swaps"
report_checks -path_delay max -group_path_count 5 -format end
puts "probe: after the routed parasitics are read anew"
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/route.spef
}
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end
exit
"""
open(f"{out}/probe_eco.tcl", "w").write(text)
PY
cd "$root"
THREADS=${THREADS:-4} BUILD_DIR="$build" ECO_MODE=func QT_QPA_PLATFORM=offscreen \
    openroad -no_init -exit "$out/probe_eco.tcl" > "$out/probe_eco.log" 2>&1
grep -E '^(worst slack max|hold vt swap round|probe:)' "$out/probe_eco.log"
