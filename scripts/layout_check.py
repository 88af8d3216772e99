#!/usr/bin/env python3
# ============================================================================
# layout_check.py : routed layout's violations and slack against the pending list
# ============================================================================
import argparse
import fnmatch
import re
import sys

SLACK_LINE = re.compile(r"^(setup|hold) (clk_\w+): worst (-?[0-9.]+) ps, total (-?[0-9.]+) ps, (\d+) ends failing$")
PERIOD_LINE = re.compile(r"period of clk_core (-?[0-9.]+) ps")
CLOCKS = ("clk_core", "clk_noc")


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def route_violations(lines):
    counts = [int(m.group(1)) for m in (re.search(r"Number of violations = (\d+)\.", line) for line in lines) if m]
    return counts[-1] if counts else None


def final_slacks(lines, heading):
    if heading not in lines:
        return None
    start = len(lines) - 1 - lines[::-1].index(heading)
    slacks = {}
    for line in lines[start + 1:]:
        match = SLACK_LINE.match(line)
        if not match:
            break
        kind, clock, worst, _total, ends = match.groups()
        slacks[(kind, clock)] = (float(worst), int(ends))
    return slacks


def pending_rows(path):
    rows = set()
    for line in read_lines(path):
        if line.strip() and not line.startswith("#"):
            rows.add(line.split()[0])
    return rows


# A row NAME:slack, where NAME may hold *, lists the design's slack. A row
# of one slack item is not taken, since the log does not name the items.
def slack_listed(rows, design):
    for row in rows:
        fields = row.split(":")
        if len(fields) == 2 and fnmatch.fnmatchcase(design, fields[0]) and fnmatch.fnmatchcase("slack", fields[1]):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--route-log")
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--design", default="ojai_vmw")
    parser.add_argument("--period", type=float)
    args = parser.parse_args()

    faults = []

    # B0's rounds route only the nets that they change, so their log's
    # marker count after the last route check stands for the whole layout.
    violations = None
    if args.route_log:
        violations = route_violations(read_lines(args.route_log))
        if violations is None:
            faults.append("no violation count in the detailed route log")
        elif violations > 0:
            faults.append(f"detailed route ended with {violations} violations")

    eco_lines = read_lines(args.eco_log)
    markers = [line for line in eco_lines if line.startswith("router markers left:")]
    if not markers:
        faults.append("no router marker count in the repair log")
    elif int(markers[-1].split(":")[1]) != 0:
        faults.append(markers[-1])

    if args.period is not None:
        periods = [float(m.group(1)) for m in (PERIOD_LINE.search(line) for line in eco_lines) if m]
        if not periods:
            faults.append("no period of clk_core in the repair log")
        for period in sorted(set(periods)):
            if abs(period - args.period) > 0.05:
                faults.append(f"timed at a clk_core period of {period:.1f} ps, not {args.period:.1f} ps")
        if periods:
            print(f"period of clk_core: {periods[-1]:.1f} ps")

    slacks = final_slacks(eco_lines, "eco result:")
    listed = slack_listed(pending_rows(args.pending), args.design)
    if slacks is None:
        faults.append("no 'eco result:' timing in the repair log")
    else:
        for kind in ("setup", "hold"):
            for clock in CLOCKS:
                if (kind, clock) not in slacks:
                    faults.append(f"no {kind} slack of {clock}")
                    continue
                worst, ends = slacks[(kind, clock)]
                print(f"{kind} {clock}: worst {worst:.1f} ps, {ends} ends failing")
                if worst < 0 and not listed:
                    faults.append(f"{kind} {clock} misses by {-worst:.1f} ps and {args.pending} lists no {args.design}:slack")

    if violations is not None:
        print(f"router violations: {violations}")
    if markers:
        print(markers[-1])
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("PASS layout check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
