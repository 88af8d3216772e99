# ============================================================================
# drop_port.py : turn output ports of a netlist's top into wires
# ============================================================================

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"drop_port: no module {top}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        sys.exit(f"drop_port: module {top} has no end")

    # Port list
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_port: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top}({', '.join(kept)});"

    # Declarations, in the top module alone
    body = text[header.end():body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body, count=1)
        if count == 0:
            sys.exit(f"drop_port: {port} is not an output of {top}")

    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
