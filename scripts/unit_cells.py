#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cell and flop counts of a netlist by unit
# ============================================================================

import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def main(path):
    cells = Counter()
    flops = Counter()
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module"):
                in_module = True
                continue
            if not in_module:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.groups()
            name = name.lstrip("\\")
            unit = re.split(r"[./]", name)[0] if re.match(r"u_", name) else "(top)"
            cells[unit] += 1
            if master.startswith(("DFF", "SDF")):
                flops[unit] += 1
    print(f"{'unit':<12} {'cells':>8} {'flops':>8}")
    for unit, count in sorted(cells.items(), key=lambda item: -item[1]):
        print(f"{unit:<12} {count:>8} {flops[unit]:>8}")
    print(f"{'total':<12} {sum(cells.values()):>8} {sum(flops.values()):>8}")


if __name__ == "__main__":
    main(sys.argv[1])
