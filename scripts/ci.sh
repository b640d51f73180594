#!/usr/bin/env bash
# the landing checks: sign-off's function and constraint checks, the slice flow through global
# placement, and the project's own floorplan, scan and reset checks
set -uo pipefail
cd "$(dirname "$0")/.."
[ -e build ] || mkdir build
mkdir -p build/ci
log=build/ci

passed=0
failed=0
names=()
results=()

record() {
  names+=("$1")
  results+=("$2")
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (see $log/$1.log)"
  fi
}

verdict() {
  # a signoff run passes here when its last line is PARTIAL, OPEN or PASS and it exited 0
  local status=$1 file=$2
  [ "$status" -eq 0 ] && tail -n 1 "$file" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# function checks of both levels, beside the flow
(
  signoff run signoff/lsq_top.toml --only lock,design,bench,coverage,mutants --out $log/top_function -j 5 \
    > $log/top_function.log 2>&1
  echo $? > $log/top_function.status
) &
function_job=$!

# slice flow through global placement, then the top's synthesis and floorplan on the committed slice views
make slice-gp NUM_CORES=8 > $log/slice_flow.log 2>&1
record slice_flow $?
make top-floorplan NUM_CORES=4 > $log/top_flow.log 2>&1
record top_flow $?

signoff run signoff/lsq_slice.toml --only lock,design,bench,coverage --out $log/slice_function -j 4 \
  > $log/slice_function.log 2>&1
verdict $? $log/slice_function.log
record slice_function $?

signoff run signoff/lsq_slice.toml --early build/flow/lsq_slice/results/asap7/lsq_slice/base/3_3_place_gp.odb \
  --out $log/slice_early -j 4 > $log/slice_early.log 2>&1
verdict $? $log/slice_early.log
record slice_early $?

signoff run signoff/lsq_top.toml --early build/flow/lsq_top/synth.v --out $log/top_early -j 4 \
  > $log/top_early.log 2>&1
verdict $? $log/top_early.log
record top_early $?

make check-ci > $log/floorplan_targets.log 2>&1
record floorplan_targets $?

make check-cases > $log/floorplan_targets_bad_input.log 2>&1
record floorplan_targets_bad_input $?

make check-reset-x > $log/reset_x.log 2>&1
record reset_x $?

make check-cases-reset_x_missing_reset > $log/reset_x_bad_input.log 2>&1
record reset_x_bad_input $?

wait $function_job
cat $log/top_function.log
verdict "$(cat $log/top_function.status)" $log/top_function.log
record top_function $?

echo
for index in "${!names[@]}"; do
  echo "${names[$index]}: $([ "${results[$index]}" -eq 0 ] && echo pass || echo fail)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
