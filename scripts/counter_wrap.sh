#!/bin/bash
# usage: scripts/counter_wrap.sh [-e SED] [FLUSHES|OPERATIONS|CYCLES|NAME:ADDRESS:PREFIX:KIND]...
# PREFIX names the register's flops up to the bit index, KIND is flush, operation or cycle, and SED edits the
# top netlist before the run. FLUSHES is checked when no counter is named. TOP_DB, SLICE_DB, START and WORK
# override the defaults.
set -u

edit=
if [ "${1:-}" = -e ]; then
    if [ $# -lt 2 ] || [ ! -f "$2" ]; then
        echo "FAIL counter_wrap: -e names no sed script"
        exit 2
    fi
    edit=$2
    shift 2
fi

specs=()
for counter in "${@:-FLUSHES}"; do
    case $counter in
        FLUSHES) specs+=(FLUSHES:0x01C:u_spine/u_counters/flushes:flush) ;;
        OPERATIONS) specs+=(OPERATIONS:0x028:u_spine/u_counters/operations:operation) ;;
        CYCLES) specs+=(CYCLES:0x02C:u_spine/u_counters/cycles:cycle) ;;
        *:0x*:*:flush | *:0x*:*:operation | *:0x*:*:cycle) specs+=("$counter") ;;
        *)
            echo "FAIL counter_wrap: $counter is not FLUSHES, OPERATIONS, CYCLES or NAME:ADDRESS:PREFIX:KIND"
            exit 2
            ;;
    esac
done

top_db=${TOP_DB:-build/flow/lsq_top/final.odb}
slice_db=${SLICE_DB:-build/flow/lsq_slice/final.odb}
start=${START:-0xFFFFFFFC}
limit=3600
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cells=$flow_home/platforms/asap7/verilog/stdcell
reset_stage=u_spine/u_core_reset/data_out
work=${WORK:-build/checks/counter_wrap/$(basename "$(dirname "$top_db")")}
if [ -n "$edit" ]; then
    work=$work/$(basename "$(dirname "$edit")")
fi
if ! [[ $start =~ ^0x[0-9A-Fa-f]{1,8}$ ]]; then
    echo "FAIL counter_wrap: START=$start is not a 32-bit hexadecimal value"
    exit 2
fi
for db in "$slice_db" "$top_db"; do
    if [ ! -f "$db" ]; then
        echo "FAIL counter_wrap: no database $db"
        exit 2
    fi
done
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.txt "$work"/*.v "$work/bench.vvp"

# netlists, chain tables and the top's shift order
if ! DB=$slice_db OUT=$work openroad -threads 1 -no_init -exit scripts/scan_netlist.tcl > "$work/lsq_slice_netlist.log" 2>&1; then
    echo "FAIL counter_wrap: no slice netlist from $slice_db, see $work/lsq_slice_netlist.log"
    grep -m 5 -E 'FAIL|ERROR|Error' "$work/lsq_slice_netlist.log"
    exit 2
fi
if ! DB=$top_db OUT=$work SLICE_CHAINS=$work/lsq_slice_chains.txt \
        openroad -threads 1 -no_init -exit scripts/scan_netlist.tcl > "$work/lsq_top_netlist.log" 2>&1 ||
        ! DB=$top_db OUT=$work/lsq_top_order.txt SLICE_CHAINS=$work/lsq_slice_chains.txt \
        openroad -threads 1 -no_init -exit scripts/scan_order.tcl > "$work/lsq_top_order.log" 2>&1; then
    echo "FAIL counter_wrap: no top netlist and shift order from $top_db, see $work/lsq_top_*.log"
    grep -h -m 5 -E 'FAIL|ERROR|Error' "$work/lsq_top_netlist.log" "$work/lsq_top_order.log"
    exit 2
fi
if [ ! -f "$work/lsq_top.v" ] || [ ! -f "$work/lsq_slice.v" ]; then
    echo "FAIL counter_wrap: the databases are not lsq_top and lsq_slice, see $work/lsq_top_netlist.log"
    exit 2
fi

# flops set by the load
# A flop listed in flips.txt is loaded with the inverse of the value that the reset left in it: the
# counter bits that are 1 in the start value, and the second stage of the core reset synchronizer, which
# takes the core out of reset.
: > "$work/flips.txt"
: > "$work/counters.txt"
for spec in "${specs[@]}"; do
    IFS=: read -r name address prefix kind <<< "$spec"
    if ! report=$(awk -v prefix="$prefix" -v name="$name" -v start=$((start)) -v flips="$work/flips.txt" '
        substr($4, 1, length(prefix) + 1) == prefix "[" {
            rest = substr($4, length(prefix) + 2)
            if (match(rest, /^[0-9]+\]/) && (RLENGTH == length(rest) || substr(rest, RLENGTH + 1, 1) == "$")) {
                bit = substr(rest, 1, RLENGTH - 1) + 0
                count[bit]++
                place[bit] = $1 " " $2
            }
        }
        END {
            for (bit in count) {
                if (bit + 0 > 31) {
                    printf "FAIL counter_wrap: %s has a flop %s[%d], past bit 31\n", name, prefix, bit
                    bad = 1
                }
            }
            for (bit = 0; bit < 32; bit++) {
                if (count[bit] != 1) {
                    printf "FAIL counter_wrap: %s has %d scan flops for %s[%d]\n", name, count[bit] + 0, prefix, bit
                    bad = 1
                }
            }
            if (bad) {
                exit 1
            }
            for (bit = 0; bit < 32; bit++) {
                if (int(start / 2 ^ bit) % 2 == 1) {
                    print place[bit] >> flips
                }
            }
        }' "$work/lsq_top_order.txt"); then
        echo "$report" | head -5
        echo "FAIL counter_wrap: $name is not a 32-bit register of scan flops in $top_db"
        exit 2
    fi
    echo "$name ${address#0x} $kind ${start#0x}" >> "$work/counters.txt"
done
if ! awk -v stage="$reset_stage" '$4 == stage || index($4, stage "$") == 1 { print $1, $2; found++ }
        END { exit found != 1 }' "$work/lsq_top_order.txt" >> "$work/flips.txt"; then
    echo "FAIL counter_wrap: no single scan flop $reset_stage in $top_db"
    exit 2
fi

# The platform's models hold RVT cells only. The LVT and SLVT cells have the same function, so they are
# renamed to their RVT twins in the copy that is simulated.
sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$work/lsq_slice.v" > "$work/sim_lsq_slice.v"
sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' "$work/lsq_top.v" > "$work/sim_lsq_top.v"
if [ -n "$edit" ]; then
    cp "$work/sim_lsq_top.v" "$work/unedited_lsq_top.v"
    if ! sed -i -f "$edit" "$work/sim_lsq_top.v" || cmp -s "$work/sim_lsq_top.v" "$work/unedited_lsq_top.v"; then
        echo "FAIL counter_wrap: $edit changed nothing in the top netlist"
        exit 2
    fi
fi

# compile
chains=$(wc -l < "$work/lsq_top_chains.txt")
bench=counter_wrap_bench
if ! iverilog -g2012 -o "$work/bench.vvp" -s $bench -P$bench.CHAINS="$chains" \
        -P$bench.TABLE="\"$work/lsq_top_chains.txt\"" -P$bench.FLIPS="\"$work/flips.txt\"" \
        -P$bench.COUNTERS="\"$work/counters.txt\"" \
        scripts/counter_wrap_bench.sv "$work/sim_lsq_slice.v" "$work/sim_lsq_top.v" \
        models/fakeram_256x64.sv models/fakeram7_64x21.sv models/fakeregfile_64x64.sv \
        "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
        "$cells/empty.v" > "$work/compile.log" 2>&1; then
    echo "FAIL counter_wrap: Icarus did not compile the netlists, see $work/compile.log"
    grep -v sorry "$work/compile.log" | grep -m 10 -i error
    exit 2
fi

# load, count and read
timeout $limit vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|counter_wrap)' "$work/run.log" | head -50
if [ $status -eq 124 ]; then
    echo "FAIL counter_wrap: the simulation ran past $limit s"
    exit 2
elif [ $status -eq 0 ] && grep -q '^PASS counter_wrap' "$work/run.log" && ! grep -q '^FAIL' "$work/run.log"; then
    exit 0
elif [ $status -eq 1 ] && grep -q '^FAIL counter_wrap' "$work/run.log"; then
    exit 1
elif [ $status -eq 2 ] && grep -q '^FAIL counter_wrap' "$work/run.log"; then
    exit 2
fi
echo "FAIL counter_wrap: the simulation stopped with status $status, see $work/run.log"
exit 2
