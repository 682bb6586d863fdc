#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh [DATABASE] | --netlist NETLIST"
work=build/scan_check
mkdir -p "$work"

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

for tool in openroad iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
memories="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -r "$file" ] || fail "cannot read $file"
done

# netlist from the database, or as given
if [ "${1:-}" = "--netlist" ]; then
    [ $# -eq 2 ] || fail "$usage"
    netlist="$2"
    [ -r "$netlist" ] || fail "cannot read $netlist"
    name="$(basename "$netlist" .v)"
else
    [ $# -le 1 ] || fail "$usage"
    database="${1:-build/bte/6_final.odb}"
    [ -r "$database" ] || fail "cannot read $database"
    name="$(basename "$database" .odb)"
    netlist="$work/$name.v"
    rm -f "$netlist"
    SCAN_DATABASE="$database" SCAN_NETLIST="$netlist" \
        openroad -no_init -exit -threads 2 scripts/scan_shift/write_netlist.tcl > "$work/$name.write.log" 2>&1 \
        || fail "openroad could not write the netlist, see $work/$name.write.log"
    [ -s "$netlist" ] || fail "openroad wrote no netlist, see $work/$name.write.log"
fi
echo "scan_shift: netlist $netlist"

# chain lengths by tracing the netlist
# The kit's flop model has no clock-to-output delay, so the simulation copy uses a wrapper that adds one.
failures=()
arguments="$work/$name.args"
simulation="$work/${name}_sim.v"
rm -f "$arguments" "$simulation"
python3 scripts/scan_shift/trace.py "$netlist" "$arguments" "$work/$name.trace.log" "$simulation"
status=$?
[ "$status" -eq 0 ] || failures+=("trace")
[ -s "$arguments" ] && [ -s "$simulation" ] || fail "${failures[*]:-trace}, no chain to simulate"

# compile and shift
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/$name.vvp" \
    -y "$memories" -Y .v \
    tb/scan_shift_tb.sv "$simulation" "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" > "$work/$name.compile.log" 2>&1
status=$?
if [ "$status" -ne 0 ]; then
    grep -v 'sorry: ifnone' "$work/$name.compile.log" | head -20
    fail "${failures[*]:+${failures[*]}, }iverilog stopped with status $status, see $work/$name.compile.log"
fi
mapfile -t plusargs < "$arguments"
timeout 900 vvp -n "$work/$name.vvp" "${plusargs[@]}" > "$work/$name.sim.log" 2>&1
status=$?
grep '^scan shift: ' "$work/$name.sim.log"
if [ "$status" -ne 0 ]; then
    failures+=("vvp stopped with status $status")
elif ! grep -q '^scan shift: simulation pass$' "$work/$name.sim.log"; then
    failures+=("simulation of chain $(grep -o '^scan shift: chain [0-9]* FAIL' "$work/$name.sim.log" | awk '{print $4}' | paste -sd ' ')")
fi

if [ ${#failures[@]} -gt 0 ]; then
    echo "scan_shift: FAIL $(printf '%s, ' "${failures[@]}" | sed 's/, $//')"
    exit 1
fi
echo "scan_shift: PASS"
