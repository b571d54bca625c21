#!/bin/sh
# Timing path test: simulate the RTL and compare it with the model
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${TIMING_WORK:-/var/cache/davos_ctr/timing/sim}
mkdir -p "$work"

echo "building the testbench in $work"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_timing_path -Mdir "$work/obj" -o tb_timing_path \
  "$root/rtl/ctr_pkg.sv" "$root/rtl/ctr_farrow.sv" "$root/rtl/ctr_gardner.sv" \
  "$root/rtl/ctr_timing_loop.sv" "$root/rtl/ctr_timing_path.sv" \
  "$here/tb_timing_path.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

echo "simulating"
"$work/obj/tb_timing_path" +case="$root/tests/cases/timing/timing_case.txt" +log="$work/timing.log"

echo "comparing with the model"
python3 "$here/check_timing.py" "$root/tests/cases/timing/timing_case.txt" "$work/timing.log"

echo "checking loop pull-in on the model"
python3 "$here/test_timing_lock.py"
