#!/usr/bin/env bash
# Scan chain flush of both levels
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo"
build=${BUILD_DIR:-$repo/build}
work=$build/scan
threads=4
levels=()
engine_netlist=$build/ctr_engine/results/ihp-sg13g2/ctr_engine/base/6_final.v
engine_report=$build/ctr_engine/reports/ihp-sg13g2/ctr_engine/base/scan_chains.txt
top_results=$build/davos_ctr/results/ihp-sg13g2/davos_ctr/base
top_report=$build/davos_ctr/reports/ihp-sg13g2/davos_ctr/base/scan_chains.txt
top_netlist=
pnr=${PNR_EXE:-/usr/local/bin/laypnr}

usage() {
    echo "usage: $0 [--work DIR] [--engine-netlist FILE] [--engine-report FILE] [--top-netlist FILE] [engine] [top] [swapped]"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --engine-netlist) engine_netlist=$2; shift 2 ;;
        --engine-report) engine_report=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        engine|top|swapped) levels+=("$1"); shift ;;
        *) usage ;;
    esac
done
[ ${#levels[@]} -gt 0 ] || levels=(engine top)
mkdir -p "$work"
work=$(realpath "$work")
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
stdcell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
chains_py=$repo/tests/scan/scan_chains.py

say() {
    echo "scanflush: $*"
}

# Copy a build file to scratch, and refuse one that changes while it is copied, since the flow may be rewriting it.
copy_stable() {
    local source=$1 target=$2 before after
    [ -f "$source" ] || { say "no $source"; return 1; }
    before=$(stat -c %Y.%s "$source")
    cp "$source" "$target" || return 1
    sleep 1
    after=$(stat -c %Y.%s "$source")
    if [ "$before" != "$after" ]; then
        say "$source changed while it was copied, so a build is running"
        return 1
    fi
}

# Write the cell models from Liberty, which leaves out the clock gates.
models() {
    local folder=$work/models
    [ -s "$folder/cells.v" ] && return 0
    mkdir -p "$folder"
    say "cell models from $(basename "$stdcell_lib")"
    yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $stdcell_lib; write_verilog -noattr $folder/cells.v" \
        > "$folder/yosys.log" 2>&1 || { say "cell models failed (log $folder/yosys.log)"; return 1; }
}

# Read netlists into Yosys as JSON, with every cell and memory as a black box.
to_json() {
    local json=$1; shift
    local commands="read_liberty -lib $stdcell_lib;"
    local macro
    for macro in $(cat "$@" | grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' | sort -u); do
        commands+=" read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib;"
    done
    local netlist
    for netlist in "$@"; do
        commands+=" read_verilog $netlist;"
    done
    yosys -q -p "$commands write_json $json" > "${json%.json}.yosys.log" 2>&1 ||
        { say "netlist could not be read (log ${json%.json}.yosys.log)"; return 1; }
}

# Build the bench against the cell and memory models and shift every chain at once.
simulate() {
    local folder=$1 top=$2; shift 2
    local files=("$work/models/cells.v" "$repo/tests/scan/sg13g2_slgcp_1.v")
    local macro
    for macro in $(cat "$@" | grep -o '^ *RM_IHPSG13_[A-Za-z0-9_]*' | sort -u); do
        files+=("$kit/sg13g2_sram/verilog/$macro.v")
    done
    files+=("$kit"/sg13g2_sram/verilog/*_core_behavioral_bm_bist*.v "$@" "$folder/flush_tb.sv")
    say "$top: building the bench with Verilator"
    rm -rf "$folder/obj"
    if ! verilator --binary --timing --top-module flush_tb -Mdir "$folder/obj" --build-jobs $threads --threads 1 \
            -DFUNCTIONAL --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
            -Wno-LATCH -Wno-COMBDLY -Wno-TIMESCALEMOD "${files[@]}" > "$folder/build.log" 2>&1; then
        grep -m 5 '%Error' "$folder/build.log"
        say "$top: the bench did not build (log $folder/build.log)"
        return 1
    fi
    say "$top: shifting"
    "$folder/obj/Vflush_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$folder/sim.log" 2>&1
    local status=$?
    grep '^flush: ' "$folder/sim.log"
    grep -q '^flush: done' "$folder/sim.log" || { say "$top: the simulation stopped early (exit $status, log $folder/sim.log)"; return 1; }
}

# trace, bench, simulate and judge one level
check_level() {
    local top=$1 folder=$2 report=$3; shift 3
    local blocks=()
    while [ $# -gt 0 ] && [ "$1" != -- ]; do blocks+=(--block "$1"); shift; done
    shift
    local netlists=("$@")
    say "$top: tracing the chains in the netlist"
    to_json "$folder/netlist.json" "${netlists[@]}" || return 1
    python3 "$chains_py" trace --json "$folder/netlist.json" --top "$top" --report "$report" "${blocks[@]}" \
        --out "$folder/chains.json" || return 1
    python3 "$chains_py" bench --json "$folder/netlist.json" --top "$top" --chains "$folder/chains.json" \
        --template "$repo/tests/scan/flush_tb.sv.in" --out "$folder/flush_tb.sv" || return 1
    simulate "$folder" "$top" "${netlists[@]}"
    python3 "$chains_py" verdict --chains "$folder/chains.json" --log "$folder/sim.log"
}

# engine netlist and report from one build
engine_ready=0
prepare_engine() {
    local folder=$work/ctr_engine
    rm -rf "$folder"
    mkdir -p "$folder"
    copy_stable "$engine_netlist" "$folder/final.v" || return 1
    copy_stable "$engine_report" "$folder/scan_chains.txt" || return 1
    if [ "$engine_report" -nt "$engine_netlist" ]; then
        say "the stitcher's report is newer than the engine netlist, so a build is running"
        return 1
    fi
    python3 "$chains_py" prepare "$folder/final.v" "$folder/netlist.v" || return 1
    engine_ready=1
}

failed=0
models || failed=1

for level in "${levels[@]}"; do
    case $level in
        engine)
            echo "scanflush: ctr_engine from $engine_netlist"
            if [ $failed -eq 0 ] && prepare_engine; then
                check_level ctr_engine "$work/ctr_engine" "$work/ctr_engine/scan_chains.txt" -- \
                    "$work/ctr_engine/netlist.v" || failed=1
            else
                say "ctr_engine: FAIL, could not be run"
                failed=1
            fi
            ;;
        swapped)
            # Exchange the first links of engine chains 0 and 1 in a scratch copy. The run passes only if exactly
            # those two chains fail, in both the trace and the simulation.
            folder=$work/swapped
            echo "scanflush: ctr_engine with the first links of chains 0 and 1 exchanged, which must fail"
            if ! { [ $engine_ready -eq 1 ] || prepare_engine; } ||
                    ! { [ -f "$work/ctr_engine/netlist.json" ] || to_json "$work/ctr_engine/netlist.json" "$work/ctr_engine/netlist.v"; }; then
                say "swapped: FAIL, no engine netlist"
                failed=1
                continue
            fi
            rm -rf "$folder"
            mkdir -p "$folder"
            python3 "$chains_py" break --json "$work/ctr_engine/netlist.json" --top ctr_engine \
                "$work/ctr_engine/netlist.v" "$folder/swapped.v" || { failed=1; continue; }
            cp "$work/ctr_engine/scan_chains.txt" "$folder/scan_chains.txt"
            # Reword the count, so that a passing run does not close on a count with failures in it.
            check_level ctr_engine "$folder" "$folder/scan_chains.txt" -- "$folder/swapped.v" | tee "$folder/verdict.log" |
                sed -E 's/^([0-9]+) passed, ([0-9]+) failed$/altered copy: \1 chains passed and \2 failed/'
            if [ "${PIPESTATUS[0]}" -ne 0 ] && grep -q '^FAIL chain  0 .*bits differ' "$folder/verdict.log" &&
                    grep -q '^FAIL chain  1 .*bits differ' "$folder/verdict.log" &&
                    grep -q '^2 passed, 2 failed' "$folder/verdict.log"; then
                say "swapped: chains 0 and 1 fail as they must"
            else
                say "swapped: FAIL, the exchanged links were not caught"
                failed=1
            fi
            ;;
        top)
            folder=$work/davos_ctr
            rm -rf "$folder"
            mkdir -p "$folder"
            [ $engine_ready -eq 1 ] || prepare_engine || { say "davos_ctr: FAIL, no engine netlist"; failed=1; continue; }

            # take the final netlist, or else write one from the placed layout
            if [ -n "$top_netlist" ]; then
                source=$top_netlist
            elif [ -f "$top_results/6_final.v" ]; then
                source=$top_results/6_final.v
            elif [ -f "$top_results/3_place.odb" ]; then
                source=$top_results/3_place.odb
            else
                say "davos_ctr: FAIL, the top has neither a final netlist nor a placed layout in $top_results"
                failed=1
                continue
            fi
            echo "scanflush: davos_ctr from $source"
            if [[ $source == *.odb ]]; then
                say "davos_ctr: no final netlist yet, so the placed layout is written out as Verilog"
                copy_stable "$source" "$folder/placed.odb" &&
                    printf 'read_db %s\nwrite_verilog %s\n' "$folder/placed.odb" "$folder/top.v" > "$folder/write.tcl" &&
                    "$pnr" -exit -threads $threads "$folder/write.tcl" > "$folder/write.log" 2>&1 && [ -s "$folder/top.v" ] ||
                    { say "davos_ctr: FAIL, no netlist could be written (log $folder/write.log)"; failed=1; continue; }
            else
                copy_stable "$source" "$folder/top.v" || { say "davos_ctr: FAIL, could not copy $source"; failed=1; continue; }
            fi
            copy_stable "$top_report" "$folder/scan_chains.txt" ||
                { say "davos_ctr: FAIL, no stitcher's report"; failed=1; continue; }
            if [ "$top_report" -nt "$source" ]; then
                say "davos_ctr: FAIL, the stitcher's report is newer than $source, so a build is running"
                failed=1
                continue
            fi
            python3 "$chains_py" prepare "$folder/top.v" "$folder/netlist.v" || { failed=1; continue; }
            check_level davos_ctr "$folder" "$folder/scan_chains.txt" "ctr_engine=$work/ctr_engine/scan_chains.txt" -- \
                "$work/ctr_engine/netlist.v" "$folder/netlist.v" || failed=1
            ;;
    esac
done

if [ $failed -ne 0 ]; then
    echo "scanflush: FAIL"
    exit 1
fi
echo "scanflush: PASS"
