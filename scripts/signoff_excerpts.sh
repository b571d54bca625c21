#!/usr/bin/env bash
# Sign-off report excerpts
#   scripts/signoff_excerpts.sh MAKE_SIGNOFF_LOG [NAME=LOG ...] > runs/signoff_excerpts.txt
# The first log is make signoff's own; each further NAME=LOG is a separate signoff run to quote whole.
set -euo pipefail
main_log=$1
shift
logs=build/signoff_logs
for file in "$main_log" "$logs"/ctr_engine-137.log "$logs"/ctr_engine-150.log "$logs"/davos_ctr-137.log \
    "$logs"/davos_ctr-150.log; do
    [ -f "$file" ] || { echo "signoff_excerpts: $file is missing" >&2; exit 1; }
done
commit=$(git rev-parse --short HEAD)

cat <<HEADER
Excerpts of make signoff SIGNOFF_RECORD=1 and the sign-off runs beside it, written by scripts/signoff_excerpts.sh
in the build folder of commit $commit: each check's summary line and the verdict of every sign-off run, open items
cut to 200 characters, make signoff's steps, and the result lines of the project's own checks.
HEADER

# quote one sign-off run
quote_run() {
    echo
    echo "---- sign-off run $1"
    # a run outside the folder that holds the lock names that folder's path: quote it as the lock folder
    grep -aE '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures:)' "$2" | sed -E 's#there is no \.\./[A-Za-z0-9_.-]+/lock#the lock folder was not beside the checkout#' || true
    grep -aE '^        fail' "$2" | cut -c1-200 || true
}

for run in ctr_engine-137 ctr_engine-150 davos_ctr-137 davos_ctr-150; do
    quote_run "$run" "$logs/$run.log"
done

# make signoff's steps
echo
echo "---- make signoff steps"
grep -aE '^== .*: (pass|FAIL)' "$main_log"
grep -aE '^[0-9]+ passed, [0-9]+ failed' "$main_log"

# the own checks' result lines
echo
echo "---- own checks"
grep -aE '^(target:|CLOCK_SLEW: [a-z_]+, mode|CLOCK_SLEW: clk|FLAT: mode|FLAT: .*setup|CFG_RESET: (slow|fast|PASS|FAIL)|RESET_SKEW: [A-Za-z_0-9]+: |RESET_SKEW: the late|RESET_BYPASS: [A-Za-z_0-9]+: all|RESET_BYPASS: 2 ns|RESET_SDF: grade[0-9]+ [a-z]+ period|DENSITY: .*windows across|ANTENNA: [0-9]+ markers|flush: [0-9]+ chains|altered copy|fourstate: (PASS|FAIL)|bist-result: (PASS|FAIL|the copy)|read-data cone: (PASS|FAIL|the case)|CUT DRC: (PASS|FAIL)|cut DRC: the)' \
    "$main_log" | cut -c1-220

# runs beside it
for pair in "$@"; do
    quote_run "${pair%%=*}" "${pair#*=}"
done
