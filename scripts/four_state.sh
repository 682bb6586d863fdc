#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/fourstate
mkdir -p "$build"

fail() {
    echo "four_state: FAIL $*"
    exit 1
}

for tool in iverilog vvp python3 timeout; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# older icarus leaves the delayed nets of the cell timing checks undriven
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "icarus 13 or later is needed, found '$version'"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
)
libraries=()
for model in "${models[@]}"; do
    [ -f "$model" ] || fail "missing model $model"
    libraries+=(-l "$model")
done

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#sources[@]}" -gt 0 ] || fail "no sources in design.json"

# compile
# The sram models take their functional view, without timing checks. The
# assertion in the trainer is left to the verilator bench, and icarus only
# warns that always_comb is sensitive to whole vectors and that the cell
# library has edge paths under ifnone. Any other message fails the run.
status=0
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s four_state_tb -o "$build/four_state.vvp" \
    tb/four_state_tb.sv "${sources[@]}" "${libraries[@]}" > "$build/compile.log" 2>&1 || status=$?
unexpected=$(grep -v -e 'sorry: constant selects in always_\* processes are not fully supported' \
                     -e 'sorry: ifnone with an edge-sensitive path is not supported' "$build/compile.log" || true)
if [ -n "$unexpected" ] || [ "$status" -ne 0 ]; then
    echo "$unexpected"
    fail "compile, see $build/compile.log"
fi

# simulate
status=0
timeout 120 vvp -n "$build/four_state.vvp" "$@" > "$build/simulate.log" 2>&1 || status=$?
cat "$build/simulate.log"
[ "$status" -eq 0 ] || fail "vvp exit $status"
if grep -q '^four_state: FAIL' "$build/simulate.log"; then
    exit 1
fi
grep -qx 'four_state: PASS' "$build/simulate.log" || fail "no verdict"
