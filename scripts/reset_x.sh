#!/bin/bash
# usage: scripts/reset_x.sh [PATCH]
# With a patch, the RTL is copied under build/checks and patched before the run. RESET_X_RTL names
# another RTL folder, and RESET_X_WORK the work folder.
set -u

patch_file=${1:-}
work=${RESET_X_WORK:-build/checks/reset_x}
rtl=${RESET_X_RTL:-rtl}

if [ -n "$patch_file" ]; then
    work=build/checks/cases/$(basename "$(dirname "$patch_file")")
    rm -rf "$work/rtl"
    mkdir -p "$work"
    cp -r "$rtl" "$work/rtl"
    if ! patch --quiet --forward --directory="$work" -p1 < "$patch_file"; then
        echo "FAIL reset_x: $patch_file does not apply to the RTL"
        exit 2
    fi
    rtl=$work/rtl
fi
mkdir -p "$work"

# compile
files="$rtl/lsq_pkg.sv $(ls "$rtl"/*.sv | grep -v '/lsq_pkg.sv$')"
models="models/fakeram_256x64.sv models/fakeram7_64x21.sv models/fakeregfile_64x64.sv models/ICGx1_ASAP7_75t_R.sv"
if ! iverilog -g2012 -o "$work/bench.vvp" -s reset_x_bench $files $models scripts/reset_x_bench.sv \
        > "$work/compile.log" 2>&1; then
    echo "FAIL reset_x: Icarus did not compile the design, see $work/compile.log"
    grep -m 10 -i error "$work/compile.log"
    exit 2
fi

# run
timeout 600 vvp -n "$work/bench.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^(PASS |FAIL )?reset_x' "$work/run.log"
if [ $status -eq 124 ]; then
    echo "FAIL reset_x: the simulation ran past 600 s"
    exit 2
elif [ $status -ne 0 ]; then
    echo "FAIL reset_x: the simulation stopped with status $status, see $work/run.log"
    exit 2
fi
if grep -q '^FAIL reset_x' "$work/run.log" || ! grep -q '^PASS reset_x' "$work/run.log"; then
    exit 1
fi
