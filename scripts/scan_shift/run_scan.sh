#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_scan.sh    Trace, build and run the scan shift bench
# ----------------------------------------------------------------------

# Usage: run_scan.sh NETLIST REPORT CELL_DIR WORK_DIR
netlist=$1
report=$2
cell_dir=$3
work=$4
cpus=${SCAN_CPUS:-8-11}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

# Inputs
for file in "$netlist" "$report" "$here/scan_shift_tb.sv" "$here/trace_chains.py"; do
    [ -s "$file" ] || fail "missing $file"
done
models=$(ls "$root"/tb/models/*.sv 2>/dev/null)
cells=$(ls "$cell_dir"/*.v 2>/dev/null)
[ -n "$models" ] || fail "missing macro models in tb/models"
[ -n "$cells" ] || fail "missing cell models in $cell_dir"
mkdir -p "$work"

# Structure
taskset -c "$cpus" python3 "$here/trace_chains.py" --netlist "$netlist" --report "$report" \
    --header "$work/chains.svh" --order "$work/order.txt" > "$work/trace.log" 2>&1
trace_status=$?
grep -E "MISS|problems|no chain|missing|cannot" "$work/trace.log"
[ -s "$work/chains.svh" ] || fail "chain trace stopped (see $work/trace.log)"

# Build. The model is compiled without optimisation, which takes a fraction
# of the time and still shifts every chain in seconds. A make job server
# from the caller would cap the compile at its own job count.
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL taskset -c "$cpus" verilator --binary --timing -j 4 --build-jobs 4 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --top-module scan_shift_tb -Mdir "$work/obj" -I"$work" -CFLAGS -O0 \
    "$here/scan_shift_tb.sv" "$netlist" $models $cells > "$work/build.log" 2>&1 \
    || { grep "%Error" "$work/build.log" | head -20; fail "bench build failed (see $work/build.log)"; }

# Shift
taskset -c "$cpus" "$work/obj/Vscan_shift_tb" > "$work/sim.log" 2>&1
sim_status=$?
grep -E "^(chain|gate) " "$work/sim.log"
verdict=$(grep -E "^SCAN (PASS|FAIL)$" "$work/sim.log" | tail -1)

if [ $trace_status -ne 0 ] || [ $sim_status -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
    echo "trace exit $trace_status, bench exit $sim_status${verdict:+, $verdict}"
    echo "SCAN FAIL"
    exit 1
fi
echo "SCAN PASS"
