#!/bin/sh
# ----------------------------------------------------------------------
# equiv.sh    One eqcheck run of a netlist against the RTL
# ----------------------------------------------------------------------
# usage: equiv.sh WORK_DIR NETLIST REF_DIR LIBERTY_LIST STAGES_DIR
# Exits with eqcheck's own status, so only 0 is a pass.
#
# With EQUIV_GOLDEN set to a netlist, that netlist is the golden in place
# of the RTL's reference, and STAGES_DIR is '-': no hints. An ECO's proof
# takes two such runs: the RTL against its synthesized netlist, with the
# stages of that synthesis, then that netlist against the layout's.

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

golden=${EQUIV_GOLDEN:-}
drop_port=$(dirname "$0")/../scripts/netlist_drop_port.py

inputs="$netlist $ref_dir/ref.v.boxes $liberty_list"
if [ -n "$golden" ]; then
    test "$stages_dir" = "-" || { echo "equiv: a golden netlist takes no stages"; exit 5; }
    inputs="$inputs $golden"
else
    inputs="$inputs $ref_dir/ref.v $stages_dir/ladder.txt"
fi
for input in $inputs; do
    test -s "$input" || { echo "equiv: missing $input"; exit 5; }
done

# Inputs one folder below the run folder
rm -rf "$work_dir"
mkdir -p "$work_dir/in"
cp "$ref_dir/ref.v.boxes" "$work_dir/in/"

# The scan outputs are tied low in the RTL and leave through the chain
# gates in the layout, so both sides lose them.
python3 "$drop_port" scan_out "$netlist" "$work_dir/in/net.v" || exit 5
if [ -n "$golden" ]; then
    python3 "$drop_port" scan_out "$golden" "$work_dir/in/golden.v" || exit 5
    golden_file=in/golden.v
else
    cp "$ref_dir/ref.v" "$work_dir/in/"
    cp -al "$stages_dir" "$work_dir/in/stages" 2>/dev/null || cp -a "$stages_dir" "$work_dir/in/stages"
    golden_file=in/ref.v
fi

liberty=$(sed "s/.*/'&'/" "$liberty_list" | paste -sd, - | sed 's/,/, /g')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" -e "s|@GOLDEN@|$golden_file|" \
    "$template" > "$work_dir/job.yaml"
if [ -n "$golden" ]; then
    sed -i '/^hints:/d' "$work_dir/job.yaml"
fi

# No path through a symbolic link is taken
cd "$(readlink -f "$work_dir")"
status=0
taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -o 'Verdict: .*' run.log | tail -1 || tail -5 run.log
exit $status
