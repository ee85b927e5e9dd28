#!/usr/bin/env bash
# the whole sign-off of the level, then the project's own checks; every step runs
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/turtledove_hdr.toml
threads=${THREADS:-8}
source scripts/steps.sh

# Only SIGNOFF PASS is signed off. RECORD=1 renews runs/signoff.csv, which a
# later run is held to. OPEN leaves the pending items open, so it
# is reported but does not stop the own checks that follow.
whole_signoff() {
    mkdir -p build/signoff
    local record=()
    if [ "${RECORD:-0}" = 1 ]; then
        record=(--record)
    fi
    signoff run "$config" -j "$threads" "${record[@]}" 2>&1 | tee build/signoff/whole.log
    grep -q '^SIGNOFF PASS' build/signoff/whole.log
}

step "release layout and hand-off set, with the power measurement" make handoff THREADS="$threads"
step "warnings of every stage have a disposition" make check-release-warnings
step "warning check rejects bad logs" make check-release-warnings-selftest
step "output queue index stays within its entries" make prove-output-queue
step "index proof rejects a late wrap" make prove-output-queue-selftest
step "whole sign-off" whole_signoff
step "hand-off views read back" make check-views
step "view check rejects a moved pin" make check-views-selftest
step "cells by unit and layout step" make count-cells
step "scan shift through every chain" make scan-shift
step "scan shift rejects a cut chain" make scan-shift-selftest
step "no unknown control output after reset" make reset-xcheck
step "reset check rejects a missing reset" make reset-xcheck-selftest
step "no SRAM access with an unknown pin from power-up" make sram-xcheck
step "SRAM check rejects a missing enable reset" make sram-xcheck-selftest
step "no previous-code word left unwritten reaches an output" make prev-code-check
step "previous-code check rejects a window without its top-row rule" make prev-code-check-selftest
step "equivalence rejects a changed gate" make equivalence-selftest
step "floorplan and scan targets" make check-floorplan
step "keep-out, TopMetal2 and clock tree" make -k measure-keepout measure-tm2-spacing measure-clock-tree
step "decaps and their capacitance" make measure-decaps
step "measurements reject bad layouts" make measurements-selftest
step "metal-only ECO changes only metal and vias" make compare-gds
step "GDS comparison rejects bad layouts" make compare-gds-selftest

summary
