#!/usr/bin/env python3
# ============================================================================
# case.py : one scan flop with its scan input tied low
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The chain through the first scan flop of the netlist is cut at its SI.
flop = re.search(r"\bSDFH\w+\s+\\?\S+\s*\(.*?\);", text, re.DOTALL)
if not flop:
    sys.exit("case: no scan flop in the netlist")
changed, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", flop.group())
if count != 1:
    sys.exit("case: the first scan flop has no SI connection")
with open(target, "w") as handle:
    handle.write(text[:flop.start()] + changed + text[flop.end():])
print(f"case: SI tied low on {flop.group().split()[1]}")
