#!/usr/bin/env bash
# RUNBIST result across rst_n
#   tests/bist_result.sh WORK [--netlist TOP.v ENGINE.v] [--expect-fail]
set -uo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)
work=$1
shift
top_netlist=
engine_netlist=
expect_fail=0
while [ $# -gt 0 ]; do
    case $1 in
        --netlist) top_netlist=$(realpath "$2"); engine_netlist=$(realpath "$3"); shift 3 ;;
        --expect-fail) expect_fail=1; shift ;;
        *) echo "bist-result: FAIL, unknown option $1"; exit 1 ;;
    esac
done
threads=4
rm -rf "$work"
mkdir -p "$work"
cd "$repo"

# copy the bench and add the cases to its bist_reset run
cp -r tb "$work/tb"
cp tests/cases/bist_result/result_cases.svh "$work/tb/"
bench=$work/tb/davos_ctr_tb.sv
for anchor in '  `include "bist_cases.svh"' '        run_reset_drains();'; do
    count=$(grep -cxF "$anchor" "$bench")
    if [ "$count" != 1 ]; then
        echo "bist-result: FAIL, the bench has $count lines '$anchor', expected 1"
        exit 1
    fi
done
sed -i -e 's/^  `include "bist_cases.svh"$/&\n  `include "result_cases.svh"/' \
    -e 's/^        run_reset_drains();$/&\n        run_result_resets();/' "$bench"
echo "bist-result: bench copy in $work/tb, cases added to the bist_reset run"

# take the RTL, or a copy whose TAP result reads the live fail flags when a failure must show
mapfile -t rtl < <(python3 -c "import json; [print(f) for f in json.load(open('design.json'))['files']]")
if [ $expect_fail -eq 1 ]; then
    mkdir -p "$work/rtl"
    cp rtl/*.sv "$work/rtl/"
    line='      tap_result[e + 1] = tap_done & bist_result[e];'
    if [ "$(grep -cxF "$line" "$work/rtl/davos_ctr.sv")" != 1 ]; then
        echo "bist-result: FAIL, rtl/davos_ctr.sv has no line '$line' to change"
        exit 1
    fi
    sed -i 's/^      tap_result\[e + 1\] = tap_done & bist_result\[e\];$/      tap_result[e + 1] = tap_done \& (|bist_fail[4*e +: 4]);/' \
        "$work/rtl/davos_ctr.sv"
    echo "bist-result: RTL copy whose RUNBIST result takes the fail flags that rst_n clears"
    rtl=("${rtl[@]/#rtl\//$work/rtl/}")
fi

# list the kit's models, the design and the bench
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
list=$work/files.f
{
    echo "--timescale 1ns/1ps"
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    ls "$kit"/sg13g2_sram/verilog/*_core_behavioral_bm_bist*.v
    for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
    if [ -n "$top_netlist" ]; then
        echo rtl/ctr_pkg.sv
        echo "$engine_netlist"
        echo "$top_netlist"
    else
        printf '%s\n' "${rtl[@]}"
    fi
    echo "+incdir+$work/tb"
    echo "$bench"
} > "$list"
while read -r file; do
    case $file in
        "-v "*) [ -f "${file#-v }" ] || { echo "bist-result: FAIL, ${file#-v } is missing"; exit 1; } ;;
        -*|+*) ;;
        *) [ -f "$file" ] || { echo "bist-result: FAIL, $file is missing"; exit 1; } ;;
    esac
done < "$list"

# run bist_reset, whose seed draws the same cases as the bench's own run
log=$work/bist_reset.log
echo "bist-result: running +test=bist_reset on $([ -n "$top_netlist" ] && echo "$top_netlist" || echo RTL)"
status=0
poppy sim -f "$list" --top davos_ctr_tb --seed 1 --threads $threads --build-threads $threads \
    +test=bist_reset +seed=7 > "$log" 2>&1 || status=$?
grep -E '^(rst_n sweep: |failing run|late end|RUNBIST result across)|BENCH' "$log" | tail -n 30 | sed 's/^/    /'
verdict=$(grep -oE '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
if [ $expect_fail -eq 1 ]; then
    if [ "$verdict" = "BENCH FAIL" ] && grep -q "done without engine 2's fail flag" "$log"; then
        echo "bist-result: the copy's false pass was caught, as it must be"
        exit 0
    fi
    echo "bist-result: FAIL, the copy's false pass was not caught (poppy exit $status, '$verdict', log $log)"
    exit 1
fi
if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && grep -q '^rst_n sweep: .* gave 00000$' "$log"; then
    echo "bist-result: PASS"
    exit 0
fi
echo "bist-result: FAIL (poppy exit $status, '${verdict:-no verdict}', log $log)"
exit 1
