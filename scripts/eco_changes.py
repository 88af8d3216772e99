#!/usr/bin/env python3
# ============================================================================
# eco_changes.py : instance changes of one ECO round, against its limits
# ============================================================================
"""Counts what one ECO round changed in the placed instances.

The round's start and end layouts are read from their DEF files. Each
instance of the end is matched with the instance of the same name in the
start and counted as

  resized   its cell changed to another function or drive strength
  re-Vt     its cell changed only in threshold voltage (_L, _R, _SL)
  moved     its place or orientation changed
  added     it is not in the start
  removed   it is not in the end (counted from the start)

Filler and decap cells are left out on both sides, since the final stage
lays them anew; tap cells and macros count. Shares are of the start's
instances. A round passes if resized and re-Vt instances together are at
most --max-size-pct of them, and added, moved and removed instances
together at most --max-place-pct; every macro must keep its cell, place,
orientation and status. With --macros-only, as between the final layouts
of two revisions, only the macros are judged. Exit 0 on a pass, 1 on a limit exceeded, 2 on a
file that cannot be read.
"""

import argparse
import json
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*);\s*$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
VT = re.compile(r"^(.*_ASAP7_75t_)(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP)")


def read_components(path):
    """Returns {name: (master, status, x, y, orient)} of a DEF's COMPONENTS."""
    components = {}
    declared = None
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            text = pending.strip()
            pending = ""
            match = COMPONENT.match(text)
            if not match:
                raise ValueError(f"{path}: component line not read: {text[:120]}")
            name, master = match.group(1), match.group(2)
            placement = PLACEMENT.search(match.group(3))
            if placement:
                status, x, y, orient = placement.groups()
            elif "UNPLACED" in match.group(3):
                status, x, y, orient = "UNPLACED", "0", "0", "-"
            else:
                raise ValueError(f"{path}: placement of {name} not read: {text[:120]}")
            components[name] = (master, status, int(x), int(y), orient)
    if declared is None:
        raise ValueError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise ValueError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def split_vt(master):
    """Returns (cell without its threshold suffix, threshold) or (master, None)."""
    match = VT.match(master)
    if match:
        return match.group(1), match.group(2)
    return master, None


def count_changes(start, end, macro_pattern):
    """Counts the changes from start to end; returns a dict of counts and lists."""
    start = {k: v for k, v in start.items() if not PHYSICAL.match(v[0])}
    end = {k: v for k, v in end.items() if not PHYSICAL.match(v[0])}
    result = {"instances": len(start), "resized": [], "re_vt": [], "moved": [],
              "added": sorted(set(end) - set(start)),
              "removed": sorted(set(start) - set(end)), "macros_changed": []}
    for name in sorted(set(start) & set(end)):
        master0, status0, x0, y0, orient0 = start[name]
        master1, status1, x1, y1, orient1 = end[name]
        if re.match(macro_pattern, master0) or re.match(macro_pattern, master1):
            if start[name] != end[name]:
                result["macros_changed"].append(name)
        if master0 != master1:
            base0, vt0 = split_vt(master0)
            base1, vt1 = split_vt(master1)
            if base0 == base1 and vt0 != vt1:
                result["re_vt"].append(name)
            else:
                result["resized"].append(name)
        if (x0, y0, orient0) != (x1, y1, orient1):
            result["moved"].append(name)
    for name in result["removed"]:
        if re.match(macro_pattern, start[name][0]):
            result["macros_changed"].append(name)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF at the round's start")
    parser.add_argument("end", help="DEF at the round's end")
    parser.add_argument("--max-size-pct", type=float, default=5.0)
    parser.add_argument("--max-place-pct", type=float, default=2.0)
    parser.add_argument("--macros", default=r"fakeram", help="pattern of macro cells")
    parser.add_argument("--macros-only", action="store_true",
                        help="judge only the macros (final layouts of two revisions)")
    parser.add_argument("--json", help="file for the counts")
    args = parser.parse_args()

    try:
        counts = count_changes(read_components(args.start), read_components(args.end), args.macros)
    except (OSError, ValueError) as error:
        print(f"eco_changes: FAIL, {error}")
        return 2

    total = counts["instances"]
    if total == 0:
        print("eco_changes: FAIL, the start has no instances")
        return 2
    share = {key: 100.0 * len(counts[key]) / total
             for key in ("resized", "re_vt", "moved", "added", "removed")}
    size_pct = share["resized"] + share["re_vt"]
    place_pct = share["added"] + share["moved"] + share["removed"]

    print(f"eco_changes: {args.start} -> {args.end}")
    print(f"instances at the start (filler and decap left out): {total}")
    for key, label in (("resized", "resized"), ("re_vt", "re-Vt"), ("added", "added"),
                       ("moved", "moved"), ("removed", "removed")):
        print(f"  {label:8s} {len(counts[key]):7d}  {share[key]:6.3f}%")
    print(f"resized and re-Vt: {size_pct:.3f}% (limit {args.max_size_pct}%)")
    print(f"added, moved and removed: {place_pct:.3f}% (limit {args.max_place_pct}%)")
    print(f"macros changed: {len(counts['macros_changed'])}"
          + (f" ({', '.join(counts['macros_changed'][:5])})" if counts["macros_changed"] else ""))

    failed = []
    if args.macros_only:
        print("only the macros are judged")
    if size_pct > args.max_size_pct and not args.macros_only:
        failed.append("resized and re-Vt over the limit")
    if place_pct > args.max_place_pct and not args.macros_only:
        failed.append("added, moved and removed over the limit")
    if counts["macros_changed"]:
        failed.append("a macro changed")

    if args.json:
        summary = {key: len(value) if isinstance(value, list) else value
                   for key, value in counts.items()}
        summary.update(size_pct=size_pct, place_pct=place_pct, passed=not failed,
                       start=args.start, end=args.end)
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=2)

    if failed:
        print("eco_changes: FAIL, " + "; ".join(failed))
        return 1
    print("eco_changes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
