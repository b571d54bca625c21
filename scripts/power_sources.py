# Supply sources of the top

# Rewrites the sources.VDD and sources.VSS lines of signoff/davos_ctr.common.toml from the taps that the floorplan wrote
# (supply_taps.txt), so that sign-off feeds the grid exactly where the layout has its taps. Run it after the
# floorplan changes, and commit the configuration. With --check it only compares them.

import re
import sys

arguments = [argument for argument in sys.argv[1:] if argument != "--check"]
check_only = "--check" in sys.argv[1:]
taps_path = arguments[0]
config_path = arguments[1] if len(arguments) > 1 else "signoff/davos_ctr.common.toml"

# read the taps: one line a pin, and a tap of the outer strap has two pins
taps = {"VDD": {}, "VSS": {}}
with open(taps_path) as handle:
    header = handle.readline().split()
    if header[:5] != ["net", "tap", "layer", "x_um", "y_um"]:
        sys.exit(f"power_sources.py: {taps_path} has no tap table")
    for number, line in enumerate(handle, start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or fields[0] not in taps:
            sys.exit(f"power_sources.py: {taps_path} line {number} is not a tap: {line.strip()}")
        net, tap, layer, x, y = fields
        taps[net].setdefault(tap, []).append(f'["{layer}", {float(x):.2f}, {float(y):.2f}]')
for net, sites in taps.items():
    if len(sites) != 6:
        sys.exit(f"power_sources.py: {net} has {len(sites)} taps, not 6")
points = {net: [point for site in sites.values() for point in site] for net, sites in taps.items()}

# replace the two lines
text = open(config_path).read()
for net, net_points in points.items():
    line = f"sources.{net} = [{', '.join(net_points)}]"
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
