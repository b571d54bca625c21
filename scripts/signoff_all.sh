#!/usr/bin/env bash
# Full build and sign-off of both levels
set -u
cd "$(dirname "$0")/.."

# two runs side by side, one for each grade
jobs=${SIGNOFF_JOBS:-6}

# After a change that moves the figures, SIGNOFF_RECORD=1 writes each run's figures to runs/signoff.csv, which
# is then committed, and the record check holds later runs to them.
record=()
[[ ${SIGNOFF_RECORD:-0} == 1 ]] && record=(--record)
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
  signoff run "$config" -j "$jobs" "${record[@]}" 2>&1 | tee "$log"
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

# build and sign off the partition first, since the top reads its views and report; SIGNOFF_FROM=top starts
# from the top on the engine that an earlier run in this build folder signed off
if [[ ${SIGNOFF_FROM:-engine} != top ]]; then
  step ctr_engine-build make ctr_engine-synth ctr_engine-finish ctr_engine-views ctr_engine-def grade-150-designs
  signoff_grades ctr_engine
  step ctr_engine-clock-slew make ctr_engine-clock-slew
  step ctr_engine-floorplan make ctr_engine-check ENGINE_CHECKED=build/ctr_engine/results/ihp-sg13g2/ctr_engine/base/6_final.odb
  step ctr_engine-census make ctr_engine-census
fi

# then the top on the partition's views
step davos_ctr-build make davos_ctr-synth davos_ctr-finish davos_ctr-def
signoff_grades davos_ctr
step davos_ctr-clock-slew-137 make davos_ctr-clock-slew
step davos_ctr-clock-slew-150 make davos_ctr-clock-slew-150
step davos_ctr-census make davos_ctr-census

# own checks of what the sign-off tool does not judge, at each grade where the period counts
step flat-timing-137 make davos_ctr-flat-timing
step flat-timing-150 make davos_ctr-flat-timing-150
step clock-tree make davos_ctr-clock
step scan-flush make davos_ctr-scan-flush
step four-state make davos_ctr-fourstate
step top-density make davos_ctr-density
step top-antenna make davos_ctr-antenna
step cut-drc make davos_ctr-cut-drc
step cut-drc-test make davos_ctr-cut-drc-test
step cfg-reset-reach-137 make davos_ctr-cfg-reset-reach
step cfg-reset-reach-150 make davos_ctr-cfg-reset-reach-150
step reset-skew-137 make davos_ctr-reset-skew
step reset-skew-150 make davos_ctr-reset-skew-150
step reset-skew-test make davos_ctr-reset-skew-test
step reset-bypass make davos_ctr-reset-bypass
step reset-bypass-test make davos_ctr-reset-bypass-test
step bist-result make davos_ctr-bist-result
step bist-result-test make davos_ctr-bist-result-test
step read-cone make davos_ctr-read-cone
step read-cone-test make davos_ctr-read-cone-test

# gate-level sweep of the reg_rst_n fall at both grades and corners, judged by the rule from edge C
step reset-sdf make reset-sdf

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
