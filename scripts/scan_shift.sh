#!/bin/bash
# usage: scripts/scan_shift.sh slice|top [SED]
# The databases default to the flow's placed ones, and SLICE_DB and TOP_DB override them, as SCAN_WORK
# does the work folder. With a sed script, the level's netlist is edited by it before the run.
set -u

level=${1:-}
edit=${2:-}
case $level in
    slice) design=lsq_slice ;;
    top) design=lsq_top ;;
    *) echo "FAIL scan_shift: name the level, slice or top"; exit 2 ;;
esac
slice_db=${SLICE_DB:-build/flow/lsq_slice/results/asap7/lsq_slice/base/3_place.odb}
top_db=${TOP_DB:-build/flow/lsq_top/results/asap7/lsq_top/base/3_place.odb}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
work=${SCAN_WORK:-build/checks/scan_$level}
if [ -n "$edit" ]; then
    work=build/checks/cases/$(basename "$(dirname "$edit")")
fi
mkdir -p "$work"

# netlists and chain tables
if ! DB=$slice_db OUT=$work openroad -threads 1 -no_init -exit scripts/scan_netlist.tcl > "$work/lsq_slice_netlist.log" 2>&1; then
    echo "FAIL scan_shift: no slice netlist from $slice_db, see $work/lsq_slice_netlist.log"
    grep -m 5 -E 'FAIL|ERROR|Error' "$work/lsq_slice_netlist.log"
    exit 2
fi
if [ "$level" = top ] && ! DB=$top_db OUT=$work SLICE_CHAINS=$work/lsq_slice_chains.txt \
        openroad -threads 1 -no_init -exit scripts/scan_netlist.tcl > "$work/lsq_top_netlist.log" 2>&1; then
    echo "FAIL scan_shift: no top netlist from $top_db, see $work/lsq_top_netlist.log"
    grep -m 5 -E 'FAIL|ERROR|Error' "$work/lsq_top_netlist.log"
    exit 2
fi
grep -h '^scan netlist' "$work"/*_netlist.log

# The platform's models hold RVT cells only. The LVT and SLVT cells have the same function, so they are
# renamed to their RVT twins in the copy that is simulated.
netlists=$work/sim_lsq_slice.v
sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$work/lsq_slice.v" > "$work/sim_lsq_slice.v"
if [ "$level" = top ]; then
    sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$work/lsq_top.v" > "$work/sim_lsq_top.v"
    netlists="$netlists $work/sim_lsq_top.v"
fi
if [ -n "$edit" ]; then
    cp "$work/sim_$design.v" "$work/unedited_$design.v"
    if ! sed -i -f "$edit" "$work/sim_$design.v" || cmp -s "$work/sim_$design.v" "$work/unedited_$design.v"; then
        echo "FAIL scan_shift: $edit changed nothing in the $level netlist"
        exit 2
    fi
fi

# compile
chains=$(wc -l < "$work/${design}_chains.txt")
top_define=
if [ "$level" = top ]; then
    top_define=-DTOP
fi
if ! iverilog -g2012 -o "$work/bench.vvp" -s scan_shift_bench $top_define \
        -Pscan_shift_bench.CHAINS="$chains" -Pscan_shift_bench.TABLE="\"$work/${design}_chains.txt\"" \
        scripts/scan_shift_bench.sv $netlists \
        models/fakeram_256x64.sv models/fakeram7_64x21.sv models/fakeregfile_64x64.sv \
        "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        "$cells/empty.v" > "$work/compile.log" 2>&1; then
    echo "FAIL scan_shift: Icarus did not compile the $level netlist, see $work/compile.log"
    grep -v sorry "$work/compile.log" | grep -m 10 -i error
    exit 2
fi

# shift
timeout 3600 vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^(FAIL|scan_shift)' "$work/run.log" | head -50
if [ $status -eq 124 ]; then
    echo "FAIL scan_shift: the simulation ran past 3600 s"
    exit 2
elif [ $status -ne 0 ]; then
    echo "FAIL scan_shift: the simulation stopped with status $status, see $work/run.log"
    exit 2
fi
if grep -q '^FAIL' "$work/run.log" || ! grep -q '^scan_shift:' "$work/run.log"; then
    exit 1
fi
echo "PASS scan_shift: every $level chain delivers"
