#!/usr/bin/env bash
# Carrier path unit test
#
# Builds the carrier path testbench in Verilator, checks that the committed
# cases match their generator, runs every case, and then runs one case with
# a corrupted expected symbol to see that the testbench catches it.

set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${CARRIER_TEST_BUILD:-/var/cache/davos_ctr/carrier/test}
CASES="mixed acquire timed"
RTL="ctr_pkg ctr_sincos ctr_derotator ctr_slicer ctr_phase_detector ctr_carrier_loop
     ctr_pl_descrambler ctr_pilot_estimate ctr_frame_tracker ctr_engine_stats ctr_carrier_path"

passed=0
failed=0
cd "$ROOT"
mkdir -p "$BUILD"

# Check the case files against the generator
echo "checking case files"
if python3 tests/carrier/gen_carrier_cases.py --check; then
  passed=$((passed + 1))
else
  echo "FAIL case files differ from the generator"
  failed=$((failed + 1))
fi

# Build the testbench
echo "building testbench"
sources=""
for unit in $RTL; do
  sources="$sources rtl/$unit.sv"
done
if ! verilator --binary --timing -j 4 -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-fatal \
     --top-module carrier_path_tb -Mdir "$BUILD/obj" -o carrier_path_tb \
     $sources tests/carrier/carrier_path_tb.sv > "$BUILD/build.log" 2>&1; then
  tail -20 "$BUILD/build.log"
  echo "FAIL testbench did not build"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run every case
for name in $CASES; do
  echo "running case $name"
  "$BUILD/obj/carrier_path_tb" +case="tests/cases/carrier/$name" > "$BUILD/$name.log" 2>&1
  grep -E "^(case|word|ERROR|CASE)" "$BUILD/$name.log" | head -20
  if grep -q "^CASE PASS" "$BUILD/$name.log" && ! grep -q -E "ERROR|Assertion failed|%Error" "$BUILD/$name.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL case $name"
    failed=$((failed + 1))
  fi
done

# Corrupt one expected symbol and expect the testbench to fail
echo "running case mixed with one corrupted symbol"
bad="$BUILD/corrupt"
rm -rf "$bad"
cp -r tests/cases/carrier/mixed "$bad"
python3 - "$bad/symbols.hex" <<'PY'
import sys
path = sys.argv[1]
lines = open(path).read().splitlines(True)
index = next(k for k, line in enumerate(lines) if not line.startswith("//")) + 1000
lines[index] = f"{int(lines[index], 16) ^ 0x1:06x}\n"
open(path, "w").writelines(lines)
PY
"$BUILD/obj/carrier_path_tb" +case="$bad" > "$BUILD/corrupt.log" 2>&1
if grep -q "^CASE FAIL" "$BUILD/corrupt.log"; then
  echo "corrupted case failed as it must"
  passed=$((passed + 1))
else
  echo "FAIL corrupted case was not caught"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
