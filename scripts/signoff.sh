#!/usr/bin/env bash
# the whole sign-off of each part named (release-1.3, release-2.0, 140; all
# three by default), each followed by the project's own checks on the same
# layout; every step runs
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# the sign-off command's jobs, apart from the layout's fixed thread count
jobs=${JOBS:-$threads}
parts=("$@")
if [ ${#parts[@]} -eq 0 ]; then
    parts=(release-1.3 release-2.0 140)
fi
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

# checks of one layout: release or 140 by this make, 4k by release 2.0's own
layout_checks() {
    local checked=$1
    local run=(make CHECKED="$checked")
    if [ "$checked" = 4k ]; then
        run=(make-release-2.0)
    fi
    step "$checked: hand-off views read back" "${run[@]}" check-views
    step "$checked: view check rejects a moved pin" "${run[@]}" check-views-selftest
    step "$checked: cells by unit and layout step" "${run[@]}" count-cells
    step "$checked: scan shift through every chain" "${run[@]}" scan-shift
    step "$checked: scan shift rejects a cut chain" "${run[@]}" scan-shift-selftest
    step "$checked: no unknown control output after reset" "${run[@]}" reset-xcheck
    step "$checked: reset check rejects a missing reset" "${run[@]}" reset-xcheck-selftest
    step "$checked: no SRAM access with an unknown pin from power-up" "${run[@]}" sram-xcheck
    step "$checked: SRAM check rejects a missing enable reset" "${run[@]}" sram-xcheck-selftest
    step "$checked: no previous-code word left unwritten reaches an output" "${run[@]}" prev-code-check
    step "$checked: previous-code check rejects a window without its top-row rule" \
        "${run[@]}" prev-code-check-selftest
    step "$checked: keep-out, TopMetal2 and clock tree" \
        "${run[@]}" -k measure-keepout measure-tm2-spacing measure-clock-tree
    step "$checked: decaps and their capacitance" "${run[@]}" measure-decaps
    step "$checked: measurements reject bad layouts" "${run[@]}" measurements-selftest
    step "$checked: shift-mode power and static drop" "${run[@]}" measure-shift-power
    step "$checked: shift power rejects a drop over its limit and a wrong window" \
        "${run[@]}" measure-shift-power-selftest
}

make-release-2.0() {
    local targets=()
    for target in "$@"; do
        case $target in
            -k) targets+=(-k) ;;
            *) targets+=("release-2.0-$target") ;;
        esac
    done
    make "${targets[@]}"
}

for part in "${parts[@]}"; do
    case $part in
    release-1.3)
        step "release 1.3: layout rebuilt from the release trees, hand-off set and power" make handoff CHECKED=release
        step "release 1.3: warnings of every stage have a disposition" make check-release-warnings
        step "release 1.3: warning check rejects bad logs" make check-release-warnings-selftest
        step "release 1.3: start checksum rejects a changed start layout" make release-checksum-selftest
        step "release 1.3: whole sign-off" whole_signoff signoff/turtledove_hdr.toml build/signoff/turtledove_hdr
        layout_checks release
        step "release: power by group and unit" make power-split CHECKED=release
        step "release: power of each unit against the beats it handles" make power-causes CHECKED=release
        step "release: cells by layout step" make layout-spend CHECKED=release
        step "release: cells by layout step reject a lost cell and an untimed hold cell" \
            make layout-spend-selftest CHECKED=release
        step "release: metal-only ECO changes only metal and vias" make compare-gds
        step "release: GDS comparison rejects bad layouts" make compare-gds-selftest
        ;;
    release-2.0)
        step "release 2.0: layout rebuilt from its tree, hand-off set and power" make release-2.0
        step "release 2.0: checksums reject a changed netlist and layout" make release-2.0-checksum-selftest
        step "release 2.0: warnings of every stage have a disposition" make release-2.0-check-4k-warnings
        step "release 2.0: warning check rejects bad logs" make release-2.0-check-4k-warnings-selftest
        step "release 2.0: whole sign-off" whole_signoff signoff/turtledove_hdr_4k.toml build/signoff/turtledove_hdr_4k
        layout_checks 4k
        step "4k: every delay write of the row cache four edges after its issue" make release-2.0-row-cache-write-delay
        step "4k: write delay check rejects a write one edge early" make release-2.0-row-cache-write-delay-selftest
        step "4k: outline, utilization, floorplan and scan targets" make release-2.0-check-floorplan-4k
        step "4k: floorplan check rejects bad layouts" make release-2.0-check-floorplan-4k-selftest
        step "4k: power by group and unit" make measure-power power-split CHECKED=4k
        step "4k: cells by layout step" make layout-spend CHECKED=4k
        step "4k: cells by layout step reject a lost cell and an untimed hold cell" make layout-spend-selftest CHECKED=4k
        ;;
    140)
        step "output queue index stays within its entries" make prove-output-queue
        step "index proof rejects a late wrap" make prove-output-queue-selftest
        step "every delay write of the row cache four edges after its issue" make row-cache-write-delay
        step "write delay check rejects a write one edge early" make row-cache-write-delay-selftest
        step "write delay proved on the row cache" make row-cache-write-delay-proof
        step "write delay proof fails on a write one edge early" make row-cache-write-delay-proof-selftest
        step "equivalence rejects a changed gate" make equivalence-selftest
        step "floorplan and scan targets" make check-floorplan
        step "140: layout, hand-off set and power" make handoff THREADS="$threads"
        step "140: warnings of every stage have a disposition" make check-140-warnings
        step "140: warning check rejects bad logs" make check-140-warnings-selftest
        step "140: whole sign-off" whole_signoff signoff/turtledove_hdr_140.toml build/signoff/turtledove_hdr_140
        layout_checks 140
        step "140: every SRAM's access within the period" make check-sram-access
        step "140: SRAM access check rejects a 6.5 ns clock" make check-sram-access-selftest
        step "140: pins as in release 3.0" make check-pins
        step "140: pin check rejects a moved pin and a pin on another layer" make check-pins-selftest
        step "140: port timing of the views against release 3.0" make check-port-timing
        step "140: port timing check rejects a missing arc and a later output" make check-port-timing-selftest
        step "140: pix_clk arrival against release 3.0" make check-clock-arrival
        step "140: arrival check rejects a reference 0.2 ns later" make check-clock-arrival-selftest
        step "140: port paths against their budgets" make report-port-paths
        step "140: power by group and unit" make power-split
        step "140: power of each unit against the beats it handles" make power-causes
        step "140: power cause record rejects a window without beats" make power-causes-selftest
        step "140: cells by layout step" make layout-spend THREADS="$threads"
        step "140: cells by layout step reject a lost cell and an untimed hold cell" make layout-spend-selftest THREADS="$threads"
        step "140: metal-only ECO rehearsal changes only metal and signs off in its groups" \
            make eco-rehearsal-140 THREADS="$threads" SIGNOFF_JOBS="$jobs"
        ;;
    *)
        echo "unknown part $part: release-1.3, release-2.0 or 140"
        exit 2
        ;;
    esac
done

summary
