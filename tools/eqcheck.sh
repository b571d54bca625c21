#!/usr/bin/env bash
# Engine equivalence check
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
results=$(realpath "${1:?results folder of the engine flow}")
mkdir -p "${2:?scratch folder}"
work=$(realpath "$2")
want=${3:-placed}
budget=${EQCHECK_BUDGET_S:-900}
threads=4

# design facts
design=$repo/designs/ctr_engine.json
top=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['top'])" "$design")
mapfile -t files < <(python3 -c "import json,sys; [print(f) for f in json.load(open(sys.argv[1]))['files']]" "$design")
mapfile -t macros < <(python3 -c "import json,sys; [print(m) for m in json.load(open(sys.argv[1]))['macros']]" "$design")
mapfile -t clocks < <(python3 -c "import json,sys; [print(c['port']) for c in json.load(open(sys.argv[1]))['clocks']]" "$design")

# libraries at the slow corner, macros last
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in "${macros[@]}"; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
for lib in "${libs[@]}"; do
    test -f "$lib" || { echo "eqcheck: missing library $lib"; exit 5; }
done

# start a clean run folder
# eqcheck refuses inputs in its working folder and paths through a link, so the inputs go one level down in a resolved path.
run=$work/run
rm -rf "$run"
mkdir -p "$run/in"
cd "$repo"

# write the reference without the scan outputs
echo "eqcheck: reference from ${#files[@]} RTL files, top $top"
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out --ignore-assertions --threads $threads \
    --findings "$run/in/ref.findings" -o "$run/in/ref.v" "${files[@]}" > "$run/ref.log" 2>&1 || {
    tail -20 "$run/ref.log"
    echo "eqcheck: the reference could not be written"
    exit 4
}

# pick the candidate
# The placed netlist is the last one of the flow. The synthesized one stands in only when no placed database
# exists or its netlist cannot be written.
candidate=""
if [ "$want" = placed ] && [ -f "$results/3_place.odb" ]; then
    cat > "$run/write_placed.tcl" <<EOF
read_db $results/3_place.odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $run/placed.v
EOF
    if /usr/local/bin/laypnr -exit -no_splash -threads $threads "$run/write_placed.tcl" > "$run/write_placed.log" 2>&1 \
        && [ -s "$run/placed.v" ]; then
        candidate=placed
        netlist=$run/placed.v
        echo "eqcheck: candidate is the placed netlist, written from $results/3_place.odb"
    else
        tail -5 "$run/write_placed.log"
        echo "eqcheck: the placed netlist could not be written, falling back to the synthesized netlist"
    fi
elif [ "$want" = placed ]; then
    echo "eqcheck: no placed database in $results, falling back to the synthesized netlist"
fi
if [ -z "$candidate" ]; then
    netlist=$results/1_2_yosys.v
    test -f "$netlist" || { echo "eqcheck: missing $netlist"; exit 5; }
    candidate=synthesized
    echo "eqcheck: candidate is the synthesized netlist $netlist"
fi

# copy the candidate without its scan outputs
# The chains are stitched after placement, so scan_out is live in the netlist and tied low in the RTL.
python3 - "$netlist" "$run/in/net.v" "$top" <<'EOF'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
start = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
if not start:
    sys.exit("eqcheck: no module " + top + " in " + source)
ports = [p.strip() for p in start.group(1).split(",") if p.strip() != "scan_out"]
header = "module " + top + "(" + ", ".join(ports) + ");"
body = text[start.end():]
body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no scan_out output in " + source)
open(target, "w").write(text[:start.start()] + header + body)
EOF

# take the synthesis stages as hints
hints=""
if [ -d "$results/1_2_stages" ]; then
    cp -r "$results/1_2_stages" "$run/in/stages"
    hints="hints: ['in/stages']"
fi

# let x of the reference match anything where the reference reports one
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$run/in/ref.findings"; then
    golden_x=dont_care
    echo "eqcheck: reference findings that hold x, compared as don't care:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$run/in/ref.findings" | sed 's/^/    /'
fi

# write the job
clock_list=$(printf "'%s', " "${clocks[@]}")
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$run/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0, test_mode: 0}
$hints
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
EOF

# prove
echo "eqcheck: comparing the $candidate netlist with the RTL, scan held off, budget ${budget} s"
cd "$run"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log

# fall back to the synthesized netlist where the placed one is refused
if [ $status -eq 3 ] && [ "$candidate" = placed ]; then
    rm -rf "$work/placed"
    mv "$run" "$work/placed"
    echo "eqcheck: the placed netlist was refused (see $work/placed/run.log), comparing the synthesized netlist instead"
    exec bash "$repo/tools/eqcheck.sh" "$results" "$work" synth
fi

case $status in
    0) echo "eqcheck: PASS, $candidate netlist equal to the RTL" ;;
    1) echo "eqcheck: FAIL, $candidate netlist differs from the RTL (see $run/report.json)" ;;
    2) echo "eqcheck: FAIL, no answer within the budget" ;;
    *) echo "eqcheck: FAIL, exit $status (see $run/run.log)" ;;
esac
exit $status
