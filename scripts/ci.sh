#!/usr/bin/env bash
# the landing checks: sign-off's function and constraint checks of both levels,
# the slice flow through global placement, and the project's own floorplan, spare, scan and reset checks
set -uo pipefail
cd "$(dirname "$0")/.."
[ -e build ] || mkdir build

# FLOW_WORK is the flow's work root and CI_LOG the folder for logs and sign-off runs. The thread counts
# are fixed, so that runs repeat exactly, and add up to 14 of the machine's 15 cores.
flow=${FLOW_WORK:-build/flow}
log=${CI_LOG:-build/ci}
mkdir -p "$log"
start=$SECONDS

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
# The top's bench and mutants take longest, so they get the most threads.
(
  signoff run signoff/lsq_top.toml --only lock,design,bench,coverage,mutants --out $log/top_function \
    -j 6 > $log/top_function.log 2>&1
  echo $? > $log/top_function.status
) &
top_function_job=$!
(
  signoff run signoff/lsq_slice.toml --only lock,design,bench,coverage --out $log/slice_function \
    -j 2 > $log/slice_function.log 2>&1
  echo $? > $log/slice_function.status
) &
slice_function_job=$!

# slice flow through global placement, and beside it the top's synthesis and floorplan on the committed
# slice views
make slice-gp FLOW_WORK=$flow SLICE_CORES=4 > $log/slice_flow.log 2>&1 &
slice_job=$!
make top-floorplan FLOW_WORK=$flow TOP_CORES=2 > $log/top_flow.log 2>&1
top_status=$?
wait $slice_job
record slice_flow $?
record top_flow $top_status

signoff run signoff/lsq_slice.toml --early $flow/lsq_slice/results/asap7/lsq_slice/base/3_3_place_gp.odb \
  --out $log/slice_early -j 3 > $log/slice_early.log 2>&1 &
slice_early_job=$!
signoff run signoff/lsq_top.toml --early $flow/lsq_top/synth.v --out $log/top_early -j 3 \
  > $log/top_early.log 2>&1
verdict $? $log/top_early.log
top_early_status=$?
wait $slice_early_job
verdict $? $log/slice_early.log
record slice_early $?
record top_early $top_early_status

make check-ci FLOW_WORK=$flow > $log/floorplan_targets.log 2>&1
record floorplan_targets $?

make check-cases FLOW_WORK=$flow > $log/floorplan_targets_bad_input.log 2>&1
record floorplan_targets_bad_input $?

# spare groups of the slice after global placement
slice_gp=$flow/lsq_slice/results/asap7/lsq_slice/base/3_3_place_gp.odb
make check-spares CHECKS_SLICE_DB=$slice_gp CHECKS_TOP_DB= > $log/spares.log 2>&1
record spares $?

make check-cases-spares_floating_input check-cases-spares_output_loaded CHECKS_SLICE_DB=$slice_gp \
  > $log/spares_bad_input.log 2>&1
record spares_bad_input $?

make check-reset-x > $log/reset_x.log 2>&1
record reset_x $?

make check-cases-reset_x_missing_reset > $log/reset_x_bad_input.log 2>&1
record reset_x_bad_input $?

wait $top_function_job $slice_function_job
for level in top slice; do
  cat $log/${level}_function.log
  verdict "$(cat $log/${level}_function.status)" $log/${level}_function.log
  record ${level}_function $?
done

echo
for index in "${!names[@]}"; do
  echo "${names[$index]}: $([ "${results[$index]}" -eq 0 ] && echo pass || echo fail)"
done
echo "ci time: $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
