#!/usr/bin/env bash
# Four-state reset check
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "${1:?scratch folder}"
work=$(realpath "$1")
netlist=${2:-}
design=${FOURSTATE_DESIGN:-design.json}
top_layout=${FOURSTATE_TOP_NETLIST:-}
engine_layout=${FOURSTATE_ENGINE_NETLIST:-}
threads=4
cd "$repo"

# read the minimum reset lengths
# The interface document gives them in its table of minimum reset lengths. Without it the check falls back to
# 16 clk cycles, 4 reg_clk cycles and one tck period.
read -r rst_cycles reg_rst_cycles reg_rst_core_cycles trst_periods source < <(python3 - doc/interface.rst <<'EOF'
import re, sys
try:
    text = open(sys.argv[1]).read()
except OSError:
    text = ""
text = text[text.find("Minimum reset lengths"):] if "Minimum reset lengths" in text else ""
def low_time(port):
    match = re.search(r"\*\s+-\s+``" + port + r"``\s*\n\s+-\s+([^\n]*)", text)
    return match.group(1) if match else ""
core = re.search(r"(\d+)\s+``clk``\s+cycles", low_time("rst_n"))
port = low_time("reg_rst_n")
port_reg = re.search(r"(\d+)\s+``reg_clk``\s+cycles", port)
port_core = re.search(r"(\d+)\s+``clk``\s+cycles", port)
tap = re.search(r"(\d+)\s+``tck``\s+period", low_time("trst_n"))
if core and port_reg and tap:
    print(core.group(1), port_reg.group(1), port_core.group(1) if port_core else 0, tap.group(1), "document")
else:
    print(16, 4, 0, 1, "default")
EOF
)
if [ "$source" = document ]; then
    echo "fourstate: reset lengths from the interface document"
else
    echo "fourstate: no reset lengths in doc/interface.rst, using the defaults"
fi
echo "fourstate: rst_n $rst_cycles clk, reg_rst_n $reg_rst_cycles reg_clk and $reg_rst_core_cycles clk, trst_n $trst_periods tck"
plusargs=(+rst_cycles=$rst_cycles +reg_rst_cycles=$reg_rst_cycles +reg_rst_core_cycles=$reg_rst_core_cycles
          +trst_periods=$trst_periods)

# kit models
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
mapfile -t macros < <(python3 -c "import json,sys; [print(m) for m in json.load(open(sys.argv[1]))['macros']]" "$design")
memories=("$kit"/sg13g2_sram/verilog/*_core_behavioral_bm_bist*.v)
# The hardened engine is a macro of the top too, but its RTL or netlist comes in below.
for macro in "${macros[@]}"; do
    [ "$macro" = ctr_engine ] && continue
    memories+=("$kit/sg13g2_sram/verilog/$macro.v")
done

# sources of the top, with or without the engine's RTL
echo "fourstate: top sources from $design"
mapfile -t top_files < <(python3 -c "import json,sys; [print(f) for f in json.load(open(sys.argv[1]))['files']]" "$design")
for file in "${top_files[@]}"; do
    [ -f "$file" ] || { echo "fourstate: FAIL, $file of $design is missing"; exit 1; }
done
mapfile -t engine_files < <(python3 -c "import json,sys; [print(f) for f in json.load(open(sys.argv[1]))['files']]" designs/ctr_engine.json)
common=(rtl/ctr_pkg.sv rtl/ctr_sync.sv rtl/ctr_clock_gate.sv)

write_list() {
    local list=$1 bench=$2 engine=$3
    {
        echo "--timescale 1ns/1ps"
        echo "+define+FUNCTIONAL"
        echo "-nospecify"
        printf '%s\n' "${cells[@]}" "${memories[@]}"
        for file in "${top_files[@]}"; do
            if [ "$engine" = rtl ] || [[ " ${common[*]} " == *" $file "* ]] || [[ " ${engine_files[*]} " != *" $file "* ]]; then
                echo "$repo/$file"
            fi
        done
        [ "$engine" = rtl ] || echo "$engine"
        echo "$bench"
    } > "$list"
}

# the top's and the engine's layout netlists alone
write_layout_list() {
    local list=$1 bench=$2
    {
        echo "--timescale 1ns/1ps"
        echo "+define+FUNCTIONAL"
        echo "-nospecify"
        printf '%s\n' "${cells[@]}" "${memories[@]}"
        realpath "$engine_layout"
        realpath "$top_layout"
        echo "$bench"
    } > "$list"
}

# run one configuration, passing on the bench's PASS line and exit 0
simulate() {
    local name=$1 list=$2
    local log=$work/$name.log
    local status=0
    echo "fourstate: $name"
    poppy sim -f "$list" --top tb --seed 1 --threads $threads --build-threads $threads "${plusargs[@]}" \
        > "$log" 2>&1 || status=$?
    grep -E '^(fourstate|X at|PASS|FAIL)|Error|error' "$log" | head -40 | sed 's/^/    /'
    if [ $status -eq 0 ] && grep -q '^PASS fourstate' "$log"; then
        return 0
    fi
    echo "fourstate: $name ended with exit $status (log $log)"
    return 1
}

failed=0

# check that the bench sees an unknown control output
# A scratch copy of the bench forces frm_ready's flop to x for four cycles during traffic and must report an
# unknown output, so that a bench which cannot see one never passes. An x on an input does not serve: in the RTL
# an x on smpN_valid, frm_valid, smpN_ctx, reg_req, tms or, since the symbol lanes have skid registers,
# symN_ready reaches no control output, because the units test them in if statements and case items, which
# take x as false.
python3 - tests/fourstate/fourstate_tb.sv "$work/fourstate_tb_xinput.sv" <<'EOF'
import sys
source, target = sys.argv[1:]
text = open(source).read()
text = text.replace("    smp_valid <= 4'b1111;\n", "    smp_valid <= 4'b1111;\n    repeat (100) @(posedge clk);\n"
                    "    force dut.u_frame_dispatch.frm_ready = 1'bx;\n    repeat (4) @(posedge clk);\n"
                    "    release dut.u_frame_dispatch.frm_ready;\n", 1)
open(target, "w").write(text)
EOF
if cmp -s tests/fourstate/fourstate_tb.sv "$work/fourstate_tb_xinput.sv"; then
    echo "fourstate: FAIL, the x-driven copy of the bench could not be made"
    failed=1
else
    write_list "$work/xinput.f" "$work/fourstate_tb_xinput.sv" rtl
    if simulate xinput "$work/xinput.f" > "$work/xinput.summary" || ! grep -q '^X at' "$work/xinput.log"; then
        cat "$work/xinput.summary"
        echo "fourstate: FAIL, the bench did not report frm_ready forced to x"
        failed=1
    else
        sed -n '1p;/X at/{p;q}' "$work/xinput.summary"
        echo "fourstate: the bench fails with frm_ready forced to x, as it must"
    fi
fi

# check the RTL
write_list "$work/rtl.f" "$repo/tests/fourstate/fourstate_tb.sv" rtl
simulate rtl "$work/rtl.f" || failed=1

# check the synthesized engines inside the RTL top
if [ -n "$netlist" ] && [ -f "$netlist" ]; then
    write_list "$work/netlist.f" "$repo/tests/fourstate/fourstate_tb.sv" "$(realpath "$netlist")"
    simulate netlist "$work/netlist.f" || failed=1
else
    echo "fourstate: no synthesized engine netlist${netlist:+ at $netlist}, gate-level run left out"
fi

# check the top's layout with the engine's layout inside
if [ -n "$top_layout" ]; then
    if [ ! -f "$top_layout" ] || [ ! -f "$engine_layout" ]; then
        echo "fourstate: FAIL, a layout netlist is missing: top '$top_layout', engine '$engine_layout'"
        failed=1
    else
        echo "fourstate: layout netlists $top_layout and $engine_layout"
        write_layout_list "$work/layout.f" "$repo/tests/fourstate/fourstate_tb.sv"
        simulate layout "$work/layout.f" || failed=1
    fi
fi

if [ $failed -ne 0 ]; then
    echo "fourstate: FAIL"
    exit 1
fi
echo "fourstate: PASS"
