#!/usr/bin/env bash
# Full build and sign-off of both levels
set -u
cd "$(dirname "$0")/.."

# two runs side by side, one for each grade
jobs=${SIGNOFF_JOBS:-6}
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# accept SIGNOFF PASS only
signoff_level() {
  local config=$1
  local log
  log=$(mktemp)
  signoff run "$config" -j "$jobs" 2>&1 | tee "$log"
  local verdict
  verdict=$(tail -n 1 "$log")
  rm -f "$log"
  [[ $verdict == "SIGNOFF PASS"* ]]
}

# sign off one level at both speed grades side by side, one log each, and count each grade as a step
signoff_grades() {
  local level=$1
  local logs=build/signoff_logs
  mkdir -p "$logs"
  local grade config pids=()
  for grade in 137 150; do
    config=signoff/$level.toml
    [[ $grade == 150 ]] && config=signoff/${level}_150.toml
    ( signoff_level "$config" > "$logs/$level-$grade.log" 2>&1 ) &
    pids+=($!)
  done
  local index=0
  for grade in 137 150; do
    step "$level-signoff-$grade" wait_log "${pids[$index]}" "$logs/$level-$grade.log"
    index=$((index + 1))
  done
}

# wait for a background run and print its log
wait_log() {
  local status=0
  wait "$1" || status=$?
  cat "$2"
  return $status
}

# build and sign off the partition first, since the top reads its views and report
step ctr_engine-build make ctr_engine-synth ctr_engine-finish ctr_engine-views ctr_engine-def grade-150-designs
signoff_grades ctr_engine
step ctr_engine-clock-slew make ctr_engine-clock-slew
step ctr_engine-floorplan make ctr_engine-check ENGINE_CHECKED=build/ctr_engine/results/ihp-sg13g2/ctr_engine/base/6_final.odb
step ctr_engine-census make ctr_engine-census

# then release 1.4's top on the partition's views, which ECO 2 starts from, and its extraction for the reset sweep
step davos_ctr-build make davos_ctr-synth davos_ctr-finish davos_ctr-def
step davos_ctr-parasitics signoff run signoff/davos_ctr.toml --only parasitics -j "$jobs" --out build/signoff/davos_ctr

# ECO 2 on the routed database, and the ECO's top signed off at both grades
step eco2-build make eco2 eco2-designs
signoff_grades davos_ctr_eco2
step davos_ctr-eco2-clock-slew-137 make eco2-clock-slew
step davos_ctr-eco2-clock-slew-150 make eco2-clock-slew-150
step davos_ctr-eco2-census make eco2-census

# own checks of what the sign-off tool does not judge, on the ECO's layout at each grade where the period counts
step flat-timing-137 make eco2-flat-timing
step flat-timing-150 make eco2-flat-timing-150
step clock-tree make eco2-clock
step scan-flush make eco2-scan-flush
step four-state make eco2-fourstate
step top-density make eco2-density
step top-antenna make eco2-antenna
step cfg-reset-reach-137 make eco2-reset-reach
step cfg-reset-reach-150 make eco2-reset-reach-150
step cfg-reset-reach-test make eco2-reset-reach-test

# gate-level sweeps of the reg_rst_n fall: release 1.4 must show a mixed snapshot, the ECO none (release 1.4 has
# one layout for both grades, so its one extraction serves both grades' sweeps)
step reset-sdf-base make reset-sdf-base-fails RESET_SDF_BASE_150=build/signoff/davos_ctr
step reset-sdf-eco2 make reset-sdf-eco2

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
