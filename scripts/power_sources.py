# Supply sources of the top

# Rewrites the sources.VDD and sources.VSS lines of signoff/davos_ctr.toml from the taps that the floorplan wrote
# (supply_taps.txt), so that sign-off feeds the grid exactly where the layout has its taps. Run it after the
# floorplan changes, and commit the configuration. With --check it only compares them.

import re
import sys

arguments = [argument for argument in sys.argv[1:] if argument != "--check"]
check_only = "--check" in sys.argv[1:]
taps_path = arguments[0]
config_path = arguments[1] if len(arguments) > 1 else "signoff/davos_ctr.toml"

# read the taps
taps = {"VDD": [], "VSS": []}
with open(taps_path) as handle:
    header = handle.readline().split()
    if header[:4] != ["net", "layer", "x_um", "y_um"]:
        sys.exit(f"power_sources.py: {taps_path} has no tap table")
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        net, layer, x, y = fields
        taps[net].append(f'["{layer}", {float(x):.2f}, {float(y):.2f}]')
for net, points in taps.items():
    if len(points) != 6:
        sys.exit(f"power_sources.py: {net} has {len(points)} taps, not 6")

# replace the two lines
text = open(config_path).read()
for net, points in taps.items():
    line = f"sources.{net} = [{', '.join(points)}]"
    text, count = re.subn(rf"^sources\.{net} = .*$", line, text, flags=re.M)
    if count != 1:
        sys.exit(f"power_sources.py: no single sources.{net} line in {config_path}")
# With --check, fail where the configuration differs from the layout's taps
if check_only:
    if text != open(config_path).read():
        sys.exit(f"power_sources.py: FAIL, the sources in {config_path} differ from {taps_path}; run it without --check")
    print(f"power_sources.py: PASS, {config_path} has the taps of {taps_path}")
else:
    open(config_path, "w").write(text)
    print(f"power_sources.py: {config_path} takes its sources from {taps_path}")
