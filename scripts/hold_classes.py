#!/usr/bin/env python3
# ============================================================================
# hold_classes.py : worst hold slack by path class
# ============================================================================
"""Prints the worst hold slack at one corner by path class.

Reads the sign-off timer's endpoint list (timing/MODE/CORNER/sta.tsv of a
'signoff run' output folder) and sorts each hold endpoint into one class:

  input port     from an input port to a register or macro
  output port    from a register or macro to an output port
  macro pins     from or to a memory macro's pins
  register       from a register to a register (clock gates included)

A file without hold endpoints, or a class without any, fails (exit 1).
"""

import argparse
import re
import sys

CLASSES = ("input port", "output port", "macro pins", "register")


def is_macro(pin, pattern):
    return re.search(pattern, pin) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tsv", help="sta.tsv of one mode and corner")
    parser.add_argument("--label", default="")
    parser.add_argument("--macro-pins", default=r"\.u_macro/",
                        help="pattern of macro pin names (the memory wrappers' instances)")
    args = parser.parse_args()

    ports = set()
    ends = []
    try:
        with open(args.tsv) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                    if fields[-1].startswith("ports:"):
                        ports.add(fields[-1].split(":", 1)[1])
                elif fields[0] == "slack" and fields[1] == "min" and len(fields) >= 7:
                    ends.append((fields[3] == "1", float(fields[4]), fields[5], fields[6]))
    except OSError as error:
        print(f"hold_classes: FAIL, {error}", file=sys.stderr)
        return 1
    if not ends:
        print(f"hold_classes: FAIL, no hold endpoints in {args.tsv}", file=sys.stderr)
        return 1

    worst = {name: None for name in CLASSES}
    count = {name: 0 for name in CLASSES}
    for is_port, slack, end, start in ends:
        if is_port:
            kind = "output port"
        elif start in ports:
            kind = "input port"
        elif is_macro(end, args.macro_pins) or is_macro(start, args.macro_pins):
            kind = "macro pins"
        else:
            kind = "register"
        count[kind] += 1
        if worst[kind] is None or slack < worst[kind][0]:
            worst[kind] = (slack, start, end)

    missing = [name for name in CLASSES if worst[name] is None]
    if missing:
        print(f"hold_classes: FAIL, no endpoints of class {', '.join(missing)}", file=sys.stderr)
        return 1
    for name in CLASSES:
        slack, start, end = worst[name]
        print(f"{args.label}\t{name}\t{count[name]}\t{slack * 1000:+.1f}\t{start}\t{end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
