#!/usr/bin/env bash
# the landing checks, in order; every step runs, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

# the main line: rtl/ and the flow, as the respin configuration reads them
config=signoff/turtledove_hdr_respin.toml
threads=${THREADS:-8}
source scripts/steps.sh

signoff_verdict() {
    local log=$1
    shift
    signoff run "$config" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build/ci

step "sign-off: lock, design, bench, coverage, mutants" signoff_verdict build/ci/function.log --only lock,design,bench,coverage,mutants
step "flow through global placement" make ci-flow THREADS="$threads"
step "warnings of the flow have a disposition" make check-warnings STAGES=ci
step "warning check rejects bad logs" make check-warnings-selftest
step "output queue index stays within its entries" make prove-output-queue
step "equivalence of the placed netlist" make equivalence THREADS="$threads"
step "sign-off early on the placed design" signoff_verdict build/ci/early.log --early build/turtledove_hdr/global_place.def
step "floorplan and scan targets" make check-floorplan
step "floorplan check rejects bad layouts" make check-floorplan-selftest

summary
