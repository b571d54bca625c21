#!/usr/bin/env bash
# CI sequence
set -uo pipefail
cd "$(dirname "$0")/.."

# keep tool state out of the caller's home
if [ -z "${HOME:-}" ] || [ ! -d "$HOME" ] || [ ! -w "$HOME" ]; then
    export HOME=$(mktemp -d)
fi

# A fresh clone has no build link, so build is then a plain folder.
mkdir -p build/ci/logs
logs=build/ci/logs
threads=4
passed=0
failed=0
summary=()
start_all=$SECONDS

# run one step, log it whole and show its end
step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local began=$SECONDS
    local status=0
    echo
    echo "=== $name: started $(date -u +%H:%M:%S)"
    "$@" > "$log" 2>&1 || status=$?
    local wall=$((SECONDS - began))
    tail -n 25 "$log" | sed 's/^/    /'
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        summary+=("PASS  $name  ${wall} s")
        echo "=== $name: PASS in ${wall} s"
    else
        failed=$((failed + 1))
        summary+=("FAIL  $name  ${wall} s")
        echo "=== $name: FAIL (exit $status) in ${wall} s, log $log"
    fi
}

# pass a sign-off run only on a partial or open verdict with exit 0
signoff_run() {
    local config=$1
    shift
    if [ ! -f "$config" ]; then
        echo "missing: $config, the sign-off configuration of this design"
        return 1
    fi
    local output
    output=$(mktemp)
    local status=0
    signoff run "$config" "$@" > "$output" 2>&1 || status=$?
    cat "$output"
    local verdict
    verdict=$(grep -o '^SIGNOFF [A-Z]*' "$output" | tail -n 1)
    rm -f "$output"
    if [ $status -ne 0 ]; then
        echo "sign-off exit $status"
        return 1
    fi
    case $verdict in
        "SIGNOFF PARTIAL" | "SIGNOFF OPEN") return 0 ;;
        *) echo "verdict '$verdict' is neither SIGNOFF PARTIAL nor SIGNOFF OPEN"; return 1 ;;
    esac
}

# synthesize the top, which needs the engine's views
top_netlist() {
    if ! grep -q '^davos_ctr-synth:' flow/davos_ctr/targets.mk 2>/dev/null; then
        echo "missing: make target davos_ctr-synth in flow/davos_ctr/targets.mk"
        return 1
    fi
    make --no-print-directory ctr_engine-views || { echo "the engine's views could not be built"; return 1; }
    make --no-print-directory davos_ctr-synth || return 1
    local netlist
    netlist=$(make --no-print-directory -s ci-top-netlist)
    if [ ! -f "$netlist" ]; then
        echo "missing: the top's synthesized netlist $netlist"
        return 1
    fi
    echo "top netlist: $netlist"
}

# sign off the top early on its synthesized netlist
top_early() {
    local netlist
    netlist=$(make --no-print-directory -s ci-top-netlist)
    if [ ! -f "$netlist" ]; then
        echo "missing: the top's synthesized netlist $netlist"
        return 1
    fi
    signoff_run signoff/davos_ctr.toml --early "${netlist#$PWD/}" --out build/ci/davos_ctr-early
}

# function checks of both levels
step ctr_engine-function signoff_run signoff/ctr_engine.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/ctr_engine-function -j $threads
step davos_ctr-function signoff_run signoff/davos_ctr.toml \
    --only lock,design,bench,coverage,mutants --out build/ci/davos_ctr-function -j $threads

# the bench of both levels at the 150 MHz grade's period
step grade-150-bench make --no-print-directory grade-150-designs
step ctr_engine-150-bench signoff_run signoff/ctr_engine_150.toml \
    --only lock,design,bench --out build/ci/ctr_engine-150-bench -j $threads
step davos_ctr-150-bench signoff_run signoff/davos_ctr_150.toml \
    --only lock,design,bench --out build/ci/davos_ctr-150-bench -j $threads

# the frame dispatch's registered counts against release 1.3.1's, and a bad copy that must fail
step frame-dispatch-proof make --no-print-directory frame-dispatch-proof

# every engine run at three and four contexts, with the shadow and prefetch probes
step engine-contexts make --no-print-directory ctr_engine-contexts

# synthesis and placement of the engine
step ctr_engine-flow make --no-print-directory ci-engine

# equivalence of the engine's last netlist
step ctr_engine-equivalence make --no-print-directory equivalence-engine

# early sign-off of the placed engine and the synthesized top
step ctr_engine-def make --no-print-directory ctr_engine-def
step ctr_engine-early signoff_run signoff/ctr_engine.toml \
    --early build/ctr_engine/placed.def --out build/ci/ctr_engine-early
step davos_ctr-synth top_netlist
step davos_ctr-early top_early

# four-state reset check
step fourstate make --no-print-directory fourstate

# the RUNBIST result across an rst_n fall, and a copy that reads the cleared fail flags, which must fail
step bist-result make --no-print-directory davos_ctr-bist-result-rtl
step bist-result-check make --no-print-directory davos_ctr-bist-result-test

# the register port's read-data cone on the synthesized top, and a netlist whose completion flop rst_n clears,
# which must fail
step read-cone make --no-print-directory davos_ctr-read-cone-synth
step read-cone-check make --no-print-directory davos_ctr-read-cone-test

# scan flush of the engine's final netlist, built for the top's views above, and of a copy with two links
# exchanged, which must fail
step scan-flush-engine bash tools/scanflush.sh --work build/ci/scan engine swapped

# the strict antenna check on a wire that keeps the rule and on one that breaks it
step antenna-check make --no-print-directory davos_ctr-antenna-test

# the density check across the die outline on fill that reaches the notch edge and on fill that stops short
step density-check make --no-print-directory davos_ctr-density-test

# the kit's decks on cuts where a top meets its partition: a case that keeps its distances, and cases whose fill
# and wire come too close or whose fill lies inside the partition, which must fail
step cut-drc-check make --no-print-directory davos_ctr-cut-drc-test

# the project's own checks on their bad inputs: clock-tree slew, the clock trim's judge, cell census and hand-off views
step clock-slew-check make --no-print-directory clock-slew-test
step clock-trim-check make --no-print-directory davos_ctr-clock-judge-test
step census-check make --no-print-directory census-test
step handoff-check make --no-print-directory handoff-test

echo
echo "=== summary, $((SECONDS - start_all)) s in all"
printf '    %s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
