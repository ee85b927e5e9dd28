#!/usr/bin/env bash
# the landing checks, in order; every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

# the main line: the speed grade through global placement, rtl/ at its
# defaults and the 4K derivative under their locked testbenches, and the 4K
# derivative through global placement
config=signoff/turtledove_hdr_140.toml
defaults=signoff/turtledove_hdr_rtl.toml
derivative=signoff/turtledove_hdr_4k_rtl.toml
threads=${THREADS:-8}
source scripts/steps.sh

signoff_verdict() {
    local config=$1 log=$2
    shift 2
    signoff run "$config" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

step "speed grade's testbench and DRAM model are the locked ones with their stated changes" make check-bench-140
step "bench copy check rejects another change" make check-bench-140-selftest
step "sign-off: lock, design, bench, coverage, mutants" \
    signoff_verdict "$config" build/ci/function.log --only lock,design,bench,coverage,mutants --out build/ci/function
step "rtl/ at its defaults: lock, design, locked testbench" \
    signoff_verdict "$defaults" build/ci/function_defaults.log --only lock,design,bench --out build/ci/function_defaults
step "flow through global placement" make ci-flow THREADS="$threads"
step "warnings of the flow have a disposition" make check-warnings STAGES=ci
step "warning check rejects bad logs" make check-warnings-selftest
step "output queue index stays within its entries" make prove-output-queue
step "equivalence of the placed netlist" make equivalence THREADS="$threads"
step "sign-off early on the placed design" \
    signoff_verdict "$config" build/ci/early.log --early build/turtledove_hdr_140/global_place.def --out build/ci/early
step "floorplan and scan targets" make check-floorplan
step "floorplan check rejects bad layouts" make check-floorplan-selftest
step "4K sign-off: lock, design, bench, coverage, mutants" \
    signoff_verdict "$derivative" build/ci/function_4k.log --only lock,design,bench,coverage,mutants --out build/ci/function_4k
step "4K flow through global placement" make ci-flow-4k THREADS="$threads"
step "4K sign-off early on the placed design" \
    signoff_verdict "$derivative" build/ci/early_4k.log --early build/turtledove_hdr_4k/global_place.def --out build/ci/early_4k
step "4K outline, floorplan and scan targets" make check-floorplan-4k
step "4K floorplan check rejects bad layouts" make check-floorplan-4k-selftest

summary
