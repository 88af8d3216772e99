# ============================================================================
# sdc_no_drivers.py : one SDC file without its input driving cells
# ============================================================================

import re
import sys

SOURCE = re.compile(r"^\s*source\s+(constraints/\S+)\s*$")


def lines_of(path):
    with open(path) as sdc:
        for line in sdc:
            included = SOURCE.match(line)
            if included:
                yield from lines_of(included.group(1))
            elif not line.lstrip().startswith("set_driving_cell"):
                yield line


sys.stdout.writelines(lines_of(sys.argv[1]))
