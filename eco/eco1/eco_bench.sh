#!/bin/bash
# Top bench on a patched RTL copy
#
# usage: scripts/eco_bench.sh build [eco|base]
#        scripts/eco_bench.sh run [eco|base] PLUSARGS...
# The eco copy is build/eco1/rtl, made from rtl/ and eco/eco1_rtl.patch; base is rtl/ as released.
set -euo pipefail
cd "$(dirname "$0")/.."
action=$1
variant=${2:-eco}
shift 2 || true

# make the patched copy
if [ "$variant" = eco ] && [ "$action" = build ]; then
    make --no-print-directory -s eco1-rtl
fi
rtl_dir=rtl
if [ "$variant" = eco ]; then rtl_dir=build/eco1/rtl; fi
obj=build/bench_$variant

if [ "$action" = build ]; then
    # SRAM models of the kit, the RTL of design.json from the chosen folder, then the bench
    mkdir -p "$obj"
    models=(/opt/orfs/flow/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
            /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
            /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
            /opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
    # the kit's clock-gate cell as a latch, which Verilator cannot take from the kit's UDP model
    cat > "$obj/cells.sv" <<'CELL'
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
CELL
    sources=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$rtl_dir/#g")
    echo "building the bench on $rtl_dir in $obj"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$obj" --cc --main --exe \
        --prefix Vbench --top-module davos_ctr_tb -o bench --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 -Itb -I"$rtl_dir" -I. \
        "${models[@]}" "$obj/cells.sv" $sources tb/davos_ctr_tb.sv > "$obj/verilator.log" 2>&1 || { tail -30 "$obj/verilator.log"; exit 1; }
    ls -la "$obj"/Vbench___024root__1.cpp
    make -s -C "$obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$obj/make.log" 2>&1 || { tail -30 "$obj/make.log"; exit 1; }
    echo "bench built: $obj/bench"
else
    "$obj/bench" +verilator+seed+1 "$@" +period_ns=7.2727
fi
