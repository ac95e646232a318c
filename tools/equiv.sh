#!/bin/sh
# ----------------------------------------------------------------------
# equiv.sh    One eqcheck run of a netlist against the RTL
# ----------------------------------------------------------------------
# usage: equiv.sh WORK_DIR NETLIST REF_DIR LIBERTY_LIST STAGES_DIR
# Exits with eqcheck's own status, so only 0 is a pass.

set -eu

work_dir=$1
netlist=$2
ref_dir=$3
liberty_list=$4
stages_dir=$5
top=${EQUIV_TOP:-dmc}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
cpus=${EQUIV_CPUS:-0-3}
template=$(dirname "$0")/equiv.yaml.in

command -v eqcheck > /dev/null || { echo "equiv: eqcheck is not on PATH"; exit 5; }

for input in "$netlist" "$ref_dir/ref.v" "$ref_dir/ref.v.boxes" "$liberty_list" "$stages_dir/ladder.txt"; do
    test -s "$input" || { echo "equiv: missing $input"; exit 5; }
done

# Inputs one folder below the run folder
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
cp "$ref_dir/ref.v" "$ref_dir/ref.v.boxes" "$work_dir/in/"
cp -al "$stages_dir" "$work_dir/in/stages" 2>/dev/null || cp -a "$stages_dir" "$work_dir/in/stages"

# The scan outputs are tied low in the RTL and leave through the chain
# gates in the layout, so both sides lose them.
sed -e '/^    scan_out[,)]/d' \
    -e 's/^ output \(\[[0-9]*:[0-9]*\] \)\{0,1\}scan_out;$/ wire \1scan_out;/' \
    "$netlist" > "$work_dir/in/net.v"
if grep -q '^ output.* scan_out;' "$work_dir/in/net.v"; then
    echo "equiv: scan_out is still a port of $work_dir/in/net.v"
    exit 5
fi

liberty=$(sed "s/.*/'&'/" "$liberty_list" | paste -sd, - | sed 's/,/, /g')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" \
    "$template" > "$work_dir/job.yaml"

# No path through a symbolic link is taken
cd "$(readlink -f "$work_dir")"
status=0
taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -o 'Verdict: .*' run.log | tail -1 || tail -5 run.log
exit $status
