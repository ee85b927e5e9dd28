#!/usr/bin/env bash
# the whole sign-off of release 1.3, rebuilt from its release trees, of the
# respin of rtl/ by the flow on the main line and of the 4K derivative, each
# followed by the project's own checks on the same layout; every step runs
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# the sign-off command's jobs, apart from the layout's fixed thread count
jobs=${JOBS:-$threads}
source scripts/steps.sh

# Only SIGNOFF PASS is signed off. RECORD=1 renews the configuration's rows of
# runs/signoff.csv, which a later run is held to.
whole_signoff() {
    local config=$1 out=$2
    mkdir -p "$out"
    local record=()
    if [ "${RECORD:-0}" = 1 ]; then
        record=(--record)
    fi
    signoff run "$config" -j "$jobs" --out "$out" "${record[@]}" 2>&1 | tee "$out.log"
    grep -q '^SIGNOFF PASS' "$out.log"
}

# checks of one layout: release, respin or 4k
layout_checks() {
    local checked=$1
    step "$checked: hand-off views read back" make check-views CHECKED="$checked"
    step "$checked: view check rejects a moved pin" make check-views-selftest CHECKED="$checked"
    step "$checked: cells by unit and layout step" make count-cells CHECKED="$checked"
    step "$checked: scan shift through every chain" make scan-shift CHECKED="$checked"
    step "$checked: scan shift rejects a cut chain" make scan-shift-selftest CHECKED="$checked"
    step "$checked: no unknown control output after reset" make reset-xcheck CHECKED="$checked"
    step "$checked: reset check rejects a missing reset" make reset-xcheck-selftest CHECKED="$checked"
    step "$checked: no SRAM access with an unknown pin from power-up" make sram-xcheck CHECKED="$checked"
    step "$checked: SRAM check rejects a missing enable reset" make sram-xcheck-selftest CHECKED="$checked"
    step "$checked: no previous-code word left unwritten reaches an output" make prev-code-check CHECKED="$checked"
    step "$checked: previous-code check rejects a window without its top-row rule" \
        make prev-code-check-selftest CHECKED="$checked"
    step "$checked: keep-out, TopMetal2 and clock tree" \
        make -k measure-keepout measure-tm2-spacing measure-clock-tree CHECKED="$checked"
    step "$checked: decaps and their capacitance" make measure-decaps CHECKED="$checked"
    step "$checked: measurements reject bad layouts" make measurements-selftest CHECKED="$checked"
    step "$checked: shift-mode power and static drop" make measure-shift-power CHECKED="$checked"
    step "$checked: shift power rejects a drop over its limit and a wrong window" \
        make measure-shift-power-selftest CHECKED="$checked"
}

# release 1.3 from its release trees
step "release: layout rebuilt from the release trees, hand-off set and power" make handoff CHECKED=release
step "release: warnings of every stage have a disposition" make check-release-warnings
step "release: warning check rejects bad logs" make check-release-warnings-selftest
step "release: start checksum rejects a changed start layout" make release-checksum-selftest
step "release: whole sign-off" whole_signoff signoff/turtledove_hdr.toml build/signoff/turtledove_hdr
layout_checks release
step "release: metal-only ECO changes only metal and vias" make compare-gds
step "release: GDS comparison rejects bad layouts" make compare-gds-selftest

# the main line's own checks
step "output queue index stays within its entries" make prove-output-queue
step "index proof rejects a late wrap" make prove-output-queue-selftest
step "every delay write of the row cache four edges after its issue" make row-cache-write-delay
step "write delay check rejects a write one edge early" make row-cache-write-delay-selftest
step "write delay proved on the row cache" make row-cache-write-delay-proof
step "write delay proof fails on a write one edge early" make row-cache-write-delay-proof-selftest
step "equivalence rejects a changed gate" make equivalence-selftest
step "rtl/ at its defaults equals release 1.3's RTL after synthesis" make equivalence-release
step "that equivalence rejects a wider frame limit" make equivalence-release-selftest
step "floorplan and scan targets" make check-floorplan

# the respin of rtl/ by the flow on the main line
step "respin: layout, hand-off set and power" make handoff CHECKED=respin THREADS="$threads"
step "respin: warnings of every stage have a disposition" make check-respin-warnings
step "respin: warning check rejects bad logs" make check-respin-warnings-selftest
step "respin: whole sign-off" whole_signoff signoff/turtledove_hdr_respin.toml build/signoff/turtledove_hdr_respin
layout_checks respin

# the 4K derivative, rtl/ with its parameters laid out by the same flow
step "4k: layout, hand-off set and power" make handoff CHECKED=4k THREADS="$threads"
step "4k: warnings of every stage have a disposition" make check-4k-warnings
step "4k: warning check rejects bad logs and a class of the 1080p part alone" make check-4k-warnings-selftest
step "4k: whole sign-off" whole_signoff signoff/turtledove_hdr_4k.toml build/signoff/turtledove_hdr_4k
layout_checks 4k
step "4k: every delay write of the row cache four edges after its issue" make row-cache-write-delay CHECKED=4k
step "4k: write delay check rejects a write one edge early" make row-cache-write-delay-selftest CHECKED=4k
step "4k: outline, utilization, floorplan and scan targets" make check-floorplan-4k
step "4k: floorplan check rejects bad layouts" make check-floorplan-4k-selftest

summary
