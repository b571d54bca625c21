#!/usr/bin/env python3
# Makes the bad copy for the frame dispatch proof: the counts restart on the clear of the same cycle, while the
# transfer that they add stays registered, the case that the speed-grade review raised (V1).
import sys

path = sys.argv[1]
with open(path) as f:
    text = f.read()
old = "      if (clear_q)\n        count_now[g] = '0;"
if text.count(old) != 1:
    sys.exit(f"unregister_clear.py: {path} has no single registered clear in count_now")
with open(path, "w") as f:
    f.write(text.replace(old, "      if (clear_counts)\n        count_now[g] = '0;"))
print(f"unregister_clear.py: {path} now clears its counts on clear_counts")
