#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
passed=0
failed=0

step() {
    local name="$1"
    shift
    echo "ci: $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED"
    fi
}

# sources
step signoff-sources signoff run signoff/bte.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-sources

# flow through global placement
step place make place THREADS="$threads"

# constraints and placement against the limits
step signoff-early signoff run signoff/bte.toml --early build/bte/4_place.odb -j "$threads"

# floorplan and scan targets
step floorplan-check openroad -exit -no_init scripts/check_floorplan.tcl

# scan chains and the state after reset
step scan-shift scripts/scan_shift.sh build/bte/4_place.odb
step four-state scripts/four_state.sh

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
