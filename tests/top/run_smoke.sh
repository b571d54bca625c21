#!/usr/bin/env bash
# Build and run the top-level smoke test with the real engines in Verilator
set -euo pipefail
cd "$(dirname "$0")/../.."

PDK=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
BUILD=${BUILD:-build/top_smoke}
SEED=${SEED:-1}
mkdir -p "$BUILD"

# every RTL file of the design, in the order of design.json
RTL=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

echo "engine_smoke_tb: compiling"
verilator --binary --timing -j 4 --top-module engine_smoke_tb -Mdir "$BUILD" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  "$PDK/sg13g2_stdcell/verilog/sg13g2_udp.v" "$PDK/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$PDK/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$PDK/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$PDK/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$PDK/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $RTL tests/top/engine_smoke_tb.sv > "$BUILD/compile.log" 2>&1 \
  || { grep -E "%Error" "$BUILD/compile.log" | head -20; echo "FAIL engine_smoke_tb: compile"; exit 1; }

echo "engine_smoke_tb: running with seed $SEED"
"$BUILD/Vengine_smoke_tb" +verilator+seed+"$SEED" "$@" | tee "$BUILD/run.log"
grep -q "^PASS engine_smoke_tb" "$BUILD/run.log"
