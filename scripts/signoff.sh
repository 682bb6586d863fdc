#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
out=build/signoff/bte
passed=0
failed=0

step() {
    local name="$1"
    shift
    echo "signoff: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "signoff: $name passed"
    else
        failed=$((failed + 1))
        echo "signoff: $name FAILED"
    fi
}

# the layout, rebuilt from the sources
step flow make gds THREADS="$threads"

# RECORD=1 renews runs/signoff.csv after a change that moves the figures
record=()
[ "${RECORD:-0}" = "1" ] && record=(--record)

# The base's sign-off and its own checks run beside the revision's flow, which needs only the base's final database.
# Each side counts its steps in a file of its own. The base's sign-off gets six threads, so that both sides together
# stay within the machine's cores.
mkdir -p build/signoff
base_log=build/signoff/base_steps.log
base_counts=build/signoff/base_counts
rm -f "$base_counts"
(
    passed=0
    failed=0
    # every group of the sign-off
    step signoff signoff run signoff/bte.toml -j 6 --out "$out" "${record[@]}"
    # targets that the sign-off does not measure
    step scan-shift scripts/scan_shift.sh build/bte/6_final.odb
    step four-state scripts/four_state.sh
    step layout env CHECK_ODB=build/bte/6_final.odb CHECK_SPEF_SLOW="$out/parasitics/slow_1p08V_125C.spef" \
        CHECK_SPEF_FAST="$out/parasitics/fast_1p32V_m40C.spef" \
        openroad -exit -no_init scripts/check_layout.tcl
    echo "$passed $failed" > "$base_counts"
) > "$base_log" 2>&1 &
base_side=$!

# the interface ECO revision, from the base's final database
step revision make revision THREADS="$threads"
step signoff-revision signoff run signoff/bte_eco.toml -j "$threads" --out build/signoff/bte_eco "${record[@]}"
step scan-shift-revision scripts/scan_shift.sh build/bte_eco/6_final.odb
step layout-revision env CHECK_REVISION=eco CHECK_ODB=build/bte_eco/6_final.odb CHECK_WORK=build/layout_check_eco \
    CHECK_SPEF_SLOW=build/signoff/bte_eco/parasitics/slow_1p08V_125C.spef \
    CHECK_SPEF_FAST=build/signoff/bte_eco/parasitics/fast_1p32V_m40C.spef \
    openroad -exit -no_init scripts/check_layout.tcl

wait "$base_side"
cat "$base_log"
if [ -s "$base_counts" ]; then
    read -r base_passed base_failed < "$base_counts"
    passed=$((passed + base_passed))
    failed=$((failed + base_failed))
else
    echo "signoff: the base's sign-off side ended without its counts"
    failed=$((failed + 1))
fi

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
