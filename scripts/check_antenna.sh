#!/bin/bash
# Strict antenna check

# Run a stricter copy of the kit's antenna deck on a GDS. The kit's deck takes a net as protected when any diode
# joins it, even one that only a higher metal reaches, so it passes most of the antennas at a hardened block's
# pins. This copy counts a net's area on each layer only where no diode joins it at that layer, and allows a
# cumulative ratio up to 220 against the rule's 200. Any marker fails, and so does a run that writes no report.
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: check_antenna.sh GDS TOP_CELL REPORT_DIR" >&2
    exit 2
fi
gds=$1
top=$2
out=$3
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_THREADS:-4}
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"
if [ ! -r "$gds" ]; then
    echo "ANTENNA: FAIL, no layout $gds"
    exit 1
fi

# write the strict deck
echo "ANTENNA: writing $out/strict.drc"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s/ant_b_ratio = drc_rules\['Ant_b'\].to_f/ant_b_ratio = 220.0/" \
    -e "s|^ *script_dir = .*|  script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
for pattern in '"d" => diode' 'area(d) > 0.16 ? 0 :' 'ant_b_ratio = 220.0'; do
    if ! grep -qF "$pattern" "$out/strict.drc"; then
        echo "ANTENNA: FAIL, the kit's deck has changed and the strict copy lacks: $pattern"
        exit 1
    fi
done

# run it
echo "ANTENNA: checking $top in $gds with $threads threads"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1 || {
    echo "ANTENNA: FAIL, the deck stopped; see $out/antenna.log"
    exit 1
}
if [ ! -s "$out/antenna.lyrdb" ]; then
    echo "ANTENNA: FAIL, no report $out/antenna.lyrdb"
    exit 1
fi

# count the markers by rule
status=0
python3 - "$out/antenna.lyrdb" "$out/antenna.txt" <<'PYTHON' || status=$?
import collections
import sys
import xml.etree.ElementTree as tree

report, summary = sys.argv[1:3]
counts = collections.Counter()
for item in tree.parse(report).getroot().iter("item"):
    counts[item.findtext("category", "").strip("'")] += 1
with open(summary, "w") as out:
    out.write(f"markers {sum(counts.values())}\n")
    for rule, count in sorted(counts.items()):
        out.write(f"{rule} {count}\n")
for rule, count in sorted(counts.items()):
    print(f"ANTENNA: {rule} {count}")
print(f"ANTENNA: {sum(counts.values())} markers")
sys.exit(1 if counts else 0)
PYTHON
if [ $status -ne 0 ]; then
    echo "ANTENNA: FAIL"
    exit 1
fi
echo "ANTENNA: PASS"
