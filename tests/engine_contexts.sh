#!/usr/bin/env bash
# Engine bench at more contexts

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-${BUILD_DIR:-$root/build}/engine_contexts}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
# ENGINE_RTL names another RTL folder, such as a copy with a fault in it
source_rtl=${ENGINE_RTL:-rtl}
counts=${CONTEXT_COUNTS:-"2 3 4"}
threads=4
cd "$root"
mkdir -p "$work"
work=$(realpath "$work")
began=$SECONDS

# read the runs and sources from the design description
mapfile -t runs < <(python3 -c "import json; [print(p) for p in json.load(open('designs/ctr_engine.json'))['bench']['plusargs']]")
mapfile -t sources < <(python3 -c "import json; [print(f) for f in json.load(open('designs/ctr_engine.json'))['files']]")
period=$(python3 -c "import json; print(json.load(open('designs/ctr_engine.json'))['clocks'][0]['period_ns'])")
if [ "${#runs[@]}" -eq 0 ] || [ "${#sources[@]}" -eq 0 ]; then
    echo "contexts: no runs or sources in designs/ctr_engine.json"
    exit 1
fi

# copy the RTL with another CONTEXTS and build the bench with its probes
build() {
    local contexts=$1
    local dir=$work/contexts$contexts
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$source_rtl" "$dir/rtl"
    sed -i -E "s/(localparam int CONTEXTS = )[0-9]+;/\1$contexts;/" "$dir/rtl/ctr_pkg.sv"
    if ! grep -q "localparam int CONTEXTS = $contexts;" "$dir/rtl/ctr_pkg.sv"; then
        echo "contexts: CONTEXTS could not be set to $contexts in the copy of rtl/ctr_pkg.sv"
        return 1
    fi
    {
        echo "+define+FUNCTIONAL"
        echo "+define+CTR_ENGINE_PROBES"
        for file in "${sources[@]}"; do echo "$dir/rtl/${file#rtl/}"; done
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
        echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "$root/tb/ctr_engine_tb.sv"
    } > "$dir/sources.f"
    echo "contexts: building the engine bench at CONTEXTS = $contexts in $dir"
    if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $threads -Itb \
        --Mdir "$dir/obj" -f "$dir/sources.f" --top-module ctr_engine_tb -o bench > "$dir/build.log" 2>&1; then
        tail -n 30 "$dir/build.log"
        echo "contexts: the bench does not build at CONTEXTS = $contexts"
        return 1
    fi
}

# run one plusargs entry; pass only on a last line of BENCH PASS with no failure or assertion
run() {
    local contexts=$1
    shift
    local dir=$work/contexts$contexts
    local name
    name=$(echo "$*" | tr -d '+' | tr ' =' ',_')
    local log=$dir/$name.log
    local start=$SECONDS
    "$dir/obj/bench" "$@" "+period_ns=$period" > "$log" 2>&1
    local status=$?
    local verdict=FAIL
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        verdict=PASS
    fi
    echo "contexts $contexts, $*: $verdict in $((SECONDS - start)) s; $(grep -m1 '^shadow enable' "$log")"
    if [ $verdict = FAIL ]; then
        grep -E 'BENCH FAIL|%Error|Assertion failed|watchdog' "$log" | head -n 5 | sed 's/^/    /'
        return 1
    fi
}

status=0

# The zero-count rule must fail a run at two contexts that is told to expect prefetch reads.
build 2 || exit 1
if run 2 +test=switch +reads_required > /dev/null; then
    echo "contexts: the switch run at CONTEXTS = 2 passed with reads required, so the zero-count rule is broken"
    status=1
elif grep -q "no prefetch read at 2 contexts" "$work/contexts2/test_switch,reads_required.log"; then
    echo "contexts: at CONTEXTS = 2 with reads required the switch run fails on its zero count, as it must"
else
    echo "contexts: at CONTEXTS = 2 with reads required the switch run failed for another reason"
    status=1
fi

# every run of the bench at each count
for contexts in $counts; do
    if [ "$contexts" != 2 ]; then
        build "$contexts" || { status=1; continue; }
    fi
    for entry in "${runs[@]}"; do
        read -r -a words <<< "$entry"
        run "$contexts" "${words[@]}" || status=1
    done
done

if [ $status -eq 0 ]; then
    echo "contexts: PASS at CONTEXTS = ${counts// /, } in $((SECONDS - began)) s"
else
    echo "contexts: FAIL in $((SECONDS - began)) s"
fi
exit $status
