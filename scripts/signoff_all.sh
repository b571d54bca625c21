#!/usr/bin/env bash
# Full build and sign-off of both levels
set -u
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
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

# build and sign off the partition first, since the top reads its views and report
step ctr_engine-build make ctr_engine-synth ctr_engine-finish ctr_engine-views ctr_engine-def
step ctr_engine-signoff signoff_level signoff/ctr_engine.toml
step ctr_engine-clock-slew make ctr_engine-clock-slew
step ctr_engine-floorplan make ctr_engine-check ENGINE_CHECKED=build/ctr_engine/results/ihp-sg13g2/ctr_engine/base/6_final.odb
step ctr_engine-census make ctr_engine-census

# then the top on the partition's views
step davos_ctr-build make davos_ctr-synth davos_ctr-finish davos_ctr-def
step davos_ctr-signoff signoff_level signoff/davos_ctr.toml
step davos_ctr-clock-slew make davos_ctr-clock-slew
step davos_ctr-census make davos_ctr-census

# own checks of what the sign-off tool does not judge
step flat-timing make davos_ctr-flat-timing
step clock-tree make davos_ctr-clock
step scan-flush make davos_ctr-scan-flush
step four-state make davos_ctr-fourstate
step top-density make davos_ctr-density
step top-antenna make davos_ctr-antenna
step reset-reach make davos_ctr-reset-reach

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
