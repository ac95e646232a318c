#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh    Checks run at every landing
# ----------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Each step logs to its own file and counts as one test
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "    FAILED in $((SECONDS - start)) s; last lines of $log_dir/$name.log:"
        tail -n 40 "$log_dir/$name.log" | sed 's/^/    | /'
    fi
}

# Function: lock, design, bench, coverage and mutants
step function  signoff run signoff/dmc.toml --only lock,design,bench,coverage,mutants --out build/ci/function

# Four-state reset check and its bad input
step reset_x   make reset-x
step reset_bad make reset-x-selftest

# Flow at full size to GDS; a stage fails on any router violation
step flow      make final

# Constraints and taps on the placed layout. On the routed block the same
# constraint audit runs for over an hour, so CI takes it here.
step early     signoff run signoff/dmc.toml --early build/dmc/3_place.def --out build/ci/early

# Layout checks of sign-off on the routed block: placement, macros, supply
# nets, routing and slack, with the pending list applied
step layout    signoff run signoff/dmc.toml --only placement,macros,grid,routing,slack --out build/ci/layout

# Floorplan and scan targets, and the check's own bad input
step floorplan make check-floorplan
step selftest  make check-floorplan-selftest

# Equivalence of the last netlist with the RTL
step equiv     make equiv EQUIV_DB=$PWD/build/dmc/5_3_eco.odb

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
