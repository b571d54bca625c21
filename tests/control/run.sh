#!/usr/bin/env bash
# Engine control test

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/control}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
seeds=${SEEDS:-"1 2 3"}

# collect the engine sources, package first
for unit in ctr_timing_path ctr_carrier_path; do
  if [ ! -f "$root/rtl/$unit.sv" ]; then
    echo "FAIL: rtl/$unit.sv is missing, the engine cannot be built"
    exit 1
  fi
done

mkdir -p "$build"
list="$build/sources.f"
{
  echo "+define+FUNCTIONAL"
  echo "$root/rtl/ctr_pkg.sv"
  for file in "$root"/rtl/*.sv; do
    [ "$(basename "$file")" = ctr_pkg.sv ] || echo "$file"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$root/tests/control/tb_ctr_engine.sv"
} > "$list"

# build the testbench
echo "building the engine testbench in $build"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --Mdir "$build/obj" -f "$list" --top-module tb_ctr_engine -o tb > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  echo "FAIL: build"
  exit 1
}

# run clean traffic on several seeds
status=0
for seed in $seeds; do
  echo "running seed $seed"
  if "$build/obj/tb" "+verilator+seed+$seed" > "$build/seed$seed.log" 2>&1 && grep -q '^PASS' "$build/seed$seed.log"; then
    grep -E '^(bursts|swaps)' "$build/seed$seed.log"
    echo "seed $seed: PASS"
  else
    grep -E 'ERROR|Error|FAIL' "$build/seed$seed.log" | head -20
    echo "seed $seed: FAIL"
    status=1
  fi
done

# check that a corrupted sample is caught
echo "running with one corrupted sample, which must fail"
if "$build/obj/tb" +verilator+seed+1 +bad_sample > "$build/bad_sample.log" 2>&1; then
  echo "FAIL: the corrupted sample went unnoticed"
  status=1
else
  grep -m1 ERROR "$build/bad_sample.log"
  echo "corrupted sample caught"
fi

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
