#!/usr/bin/env python3
# ============================================================================
# eco_round_table.py : figures of B0's ECO rounds by the sign-off timer
# ============================================================================
"""Writes the table of B0's timing ECO rounds.

Each round is given as LABEL=FOLDER, where FOLDER holds

  signoff/         the output of 'signoff run ... --only slack,electrical
                   --out FOLDER/signoff' on the round's layout
  changes.json     the round's instance changes (scripts/eco_changes.py);
                   absent for round 0, the start
  eqcheck.txt      the output of tools/eqcheck.sh on the round's netlist;
                   absent for round 0

From the sign-off timer's endpoint list (timing/func/SS/sta.tsv and
timing/func/FF/sta.tsv) it takes each clock's worst and total negative
setup slack at SS and worst hold slack at FF in the functional mode. An
endpoint belongs to the clock of its register, of its output port's
delay, or else of its path's start. A file or figure that is missing, or an
endpoint with negative slack whose clock is not found, fails the table
(exit 1). The table is printed as reStructuredText.
"""

import json
import os
import sys

CLOCKS = ("clk_core", "clk_noc")


def instance_of(pin):
    """Instance name of a pin name such as a/b$_DFF_P_/D (the last part is the pin)."""
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def read_tsv(path):
    """Returns (slacks, sink clocks by instance, port clocks) of one sta.tsv."""
    slacks = []
    sinks = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                slacks.append((fields[1], fields[2], fields[3] == "1", float(fields[4]),
                               fields[5], fields[6]))
            elif fields[0] == "sink" and len(fields) >= 3:
                inst = instance_of(fields[2])
                if inst:
                    sinks[inst] = fields[1]
            elif fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                clock = None
                for index, field in enumerate(fields):
                    if field == "-clock" and index + 1 < len(fields):
                        clock = fields[index + 1].split(":", 1)[-1]
                port = fields[-1].split(":", 1)[-1] if fields[-1].startswith("ports:") else None
                if clock and port:
                    ports[port] = clock
    if not slacks:
        raise ValueError(f"{path}: no endpoint slacks")
    return slacks, sinks, ports


def clock_of(end, start, is_port, sinks, ports):
    if is_port:
        return ports.get(end)
    clock = sinks.get(instance_of(end))
    if clock:
        return clock
    if start in ports:
        return ports[start]
    return sinks.get(instance_of(start))


def clock_figures(path, side):
    """Worst and total negative slack in ps, and failing ends, per clock."""
    slacks, sinks, ports = read_tsv(path)
    result = {clock: {"worst": None, "total": 0.0, "failing": 0} for clock in CLOCKS}
    unresolved = 0
    for delay, role, is_port, slack, end, start in slacks:
        if delay != side:
            continue
        clock = clock_of(end, start, is_port, sinks, ports)
        if clock not in result:
            if slack < 0:
                raise ValueError(f"{path}: failing endpoint {end} without a clock")
            unresolved += 1
            continue
        entry = result[clock]
        ps = slack * 1000.0
        if entry["worst"] is None or ps < entry["worst"]:
            entry["worst"] = ps
        if ps < 0:
            entry["total"] += ps
            entry["failing"] += 1
    for clock, entry in result.items():
        if entry["worst"] is None:
            raise ValueError(f"{path}: no {side} endpoint of {clock}")
    return result, unresolved


def eqcheck_result(path):
    with open(path) as handle:
        text = handle.read()
    if "eqcheck: PASS" in text:
        return "pass"
    return "FAIL"


def main():
    rows = []
    try:
        for argument in sys.argv[1:]:
            label, folder = argument.split("=", 1)
            report = os.path.join(folder, "signoff", "report.json")
            with open(report) as handle:
                figures = json.load(handle)["figures"]
            setup, _ = clock_figures(os.path.join(folder, "signoff", "timing", "func", "SS", "sta.tsv"), "max")
            hold, _ = clock_figures(os.path.join(folder, "signoff", "timing", "func", "FF", "sta.tsv"), "min")
            changes_path = os.path.join(folder, "changes.json")
            if os.path.exists(changes_path):
                with open(changes_path) as handle:
                    changes = json.load(handle)
                change_text = (f"{changes['resized']}/{changes['re_vt']}/{changes['added']}/"
                               f"{changes['moved']}/{changes['removed']} "
                               f"({changes['size_pct']:.2f}%, {changes['place_pct']:.3f}%)")
                equiv = eqcheck_result(os.path.join(folder, "eqcheck.txt"))
            else:
                change_text = "start"
                equiv = "start"
            for key in ("hold_slack_func_FF_ns", "setup_slack_func_SS_ns"):
                if key not in figures:
                    raise ValueError(f"{report}: no figure {key}")
            rows.append((label,
                         f"{setup['clk_core']['worst']:+.1f} / {setup['clk_core']['total']:.1f}",
                         f"{setup['clk_noc']['worst']:+.1f} / {setup['clk_noc']['total']:.1f}",
                         f"{hold['clk_core']['worst']:+.1f} / {hold['clk_noc']['worst']:+.1f}",
                         change_text, equiv))
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_round_table: FAIL, {error}", file=sys.stderr)
        return 1
    if not rows:
        print("eco_round_table: FAIL, no rounds given", file=sys.stderr)
        return 1

    head = ("Round", "clk_core setup SS: WNS / TNS (ps)", "clk_noc setup SS: WNS / TNS (ps)",
            "hold FF: clk_core / clk_noc (ps)",
            "resized/re-Vt/added/moved/removed (shares)", "eqcheck")
    widths = [max(len(head[i]), *(len(row[i]) for row in rows)) for i in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
