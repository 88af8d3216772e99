#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain tracing and shift testbench generation
# ============================================================================

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:#~&|^+\-*/!?<>])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^(INV|CKINVDC)x")
CLOCK_GATE = re.compile(r"^ICGx")


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise TraceError(f"netlist: cannot read at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        result.append((kind, value))
    return result


def statements(token_list):
    current = []
    for kind, value in token_list:
        if kind == "symbol" and value == ";":
            yield current
            current = []
        elif kind == "name" and value == "endmodule":
            yield current
            current = []
        else:
            current.append((kind, value))
    if current:
        yield current


def net_terms(items):
    """Net names of one connection, as bit names; constants stay as text."""
    nets = []
    index = 0
    while index < len(items):
        kind, value = items[index]
        if kind == "symbol" and value in "{},":
            index += 1
            continue
        if kind in ("name", "escaped"):
            if index + 3 < len(items) and items[index + 1] == ("symbol", "[") and items[index + 3] == ("symbol", "]"):
                nets.append(f"{value}[{items[index + 2][1]}]")
                index += 4
                continue
            nets.append(value)
        elif kind == "number":
            nets.append("'" + value)
        index += 1
    return nets


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in statements(tokens(text)):
            if not statement:
                continue
            head = statement[0][1]
            if head == "module":
                if self.top is not None:
                    raise TraceError("netlist: more than one module; a flat netlist is needed")
                self.top = statement[1][1]
            elif head in ("input", "output", "inout"):
                self.read_ports(head, statement[1:])
            elif head in ("wire", "supply0", "supply1", "tri"):
                continue
            elif head == "assign":
                self.read_assign(statement[1:])
            else:
                self.read_instance(statement)
        if self.top is None:
            raise TraceError("netlist: no module")
        self.build_loads()

    def read_ports(self, direction, items):
        width = None
        if items and items[0] == ("symbol", "["):
            width = (int(items[1][1]), int(items[3][1]))
            items = items[5:]
        for kind, value in items:
            if kind in ("name", "escaped"):
                self.ports[value] = (direction, width)

    def read_assign(self, items):
        split = items.index(("symbol", "="))
        left = net_terms(items[:split])
        right = net_terms(items[split + 1:])
        if len(left) != 1 or len(right) != 1:
            raise TraceError(f"netlist: assign of {len(left)} to {len(right)} bits is not read")
        self.union(left[0], right[0])

    def read_instance(self, items):
        cell = items[0][1]
        position = 1
        if items[position] == ("symbol", "#"):
            depth = 0
            while True:
                position += 1
                if items[position] == ("symbol", "("):
                    depth += 1
                elif items[position] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = items[position][1]
        pins = {}
        position += 2
        while position < len(items):
            if items[position] == ("symbol", "."):
                pin = items[position + 1][1]
                depth = 0
                start = position + 2
                end = start
                while True:
                    if items[end] == ("symbol", "("):
                        depth += 1
                    elif items[end] == ("symbol", ")"):
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = net_terms(items[start + 1:end])
                position = end + 1
            else:
                position += 1
        self.instances[name] = (cell, pins)

    # Nets joined by assign statements share one representative.
    def find(self, net):
        while self.aliases.get(net, net) != net:
            net = self.aliases[net]
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.aliases[first] = second

    def build_loads(self):
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                if len(nets) != 1 or nets[0].startswith("'"):
                    continue
                self.loads.setdefault(self.find(nets[0]), []).append((name, pin))
        self.port_of_net = {}
        for port, (direction, width) in self.ports.items():
            if direction != "output":
                continue
            for bit in port_bits(port, width):
                self.port_of_net.setdefault(self.find(bit), []).append(bit)

    def pin_net(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets or len(nets) != 1 or nets[0].startswith("'"):
            return None
        return self.find(nets[0])


def port_bits(port, width):
    if width is None:
        return [port]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{port}[{bit}]" for bit in range(low, high + step, step)]


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

def scan_flop(netlist, instance):
    return "SI" in netlist.instances[instance][1]


# The scan data path may pass buffers and inverters that repair inserted;
# each inverter, and each QN output, flips the polarity.
def reach(netlist, start_net, depth_limit=32):
    hits = []
    outputs = []
    queue = [(start_net, 0, 0)]
    seen = {start_net}
    while queue:
        net, parity, depth = queue.pop(0)
        for port in netlist.port_of_net.get(net, []):
            outputs.append((port, parity))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.instances[instance][0]
            if pin == "SI" and scan_flop(netlist, instance):
                hits.append((instance, parity))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and depth < depth_limit:
                output = netlist.pin_net(instance, "Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    flip = 1 if INVERTER.match(cell) else 0
                    queue.append((output, parity ^ flip, depth + 1))
    return hits, outputs


def trace_chain(netlist, chain):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    net = netlist.find(scan_in)
    flops = []
    parity = 0
    visited = set()
    hits, outputs = reach(netlist, net)
    while True:
        if len(hits) > 1:
            raise TraceError(f"chain {chain}: after {len(flops)} flops the scan path splits to "
                             + ", ".join(name for name, _ in hits[:4]))
        ends = [entry for entry in outputs if entry[0].startswith("scan_out[")]
        if hits and ends:
            raise TraceError(f"chain {chain}: {ends[0][0]} taps the chain before {hits[0][0]}")
        if not hits:
            if not ends:
                last = flops[-1] if flops else scan_in
                raise TraceError(f"chain {chain}: the scan path ends after {last} ({len(flops)} flops)")
            if len(ends) > 1 or ends[0][0] != scan_out:
                raise TraceError(f"chain {chain}: ends at {', '.join(port for port, _ in ends)}, not {scan_out}")
            parity ^= ends[0][1]
            break
        instance, flip = hits[0]
        if instance in visited:
            raise TraceError(f"chain {chain}: loops back to {instance}")
        visited.add(instance)
        parity ^= flip
        flops.append(instance)
        hits = []
        outputs = []
        for pin, flip in (("Q", 0), ("QN", 1)):
            output = netlist.pin_net(instance, pin)
            if output is None:
                continue
            more_hits, more_outputs = reach(netlist, output)
            hits += [(name, value ^ flip) for name, value in more_hits]
            outputs += [(port, value ^ flip) for port, value in more_outputs]
    if not flops:
        raise TraceError(f"chain {chain}: {scan_in} reaches {scan_out} through no flop")
    return flops, parity


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(netlist, chains, clocks, holds, seed, period):
    lengths = [len(flops) for flops, _ in chains]
    inversions = [parity for _, parity in chains]
    count = len(chains)
    lines = []
    add = lines.append
    add("// ============================================================================")
    add("// scan_tb.sv : scan shift test of every chain, written by scan_chains.py")
    add("// ============================================================================")
    add("")
    add("module scan_tb;")
    add("")
    add("  timeunit 1ns;")
    add("  timeprecision 1ps;")
    add("")
    add(f"  localparam int Chains = {count};")
    add(f"  localparam int Extra  = 20;")
    add(f"  localparam int Length [Chains] = '{{{', '.join(str(value) for value in lengths)}}};")
    add(f"  localparam bit Invert [Chains] = '{{{', '.join(str(value) for value in inversions)}}};")
    add("")
    for port, (direction, width) in sorted(netlist.ports.items()):
        kind = "logic"
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        add(f"  {kind} {declared}{port};")
    add("")
    add("  // Held inputs")
    add("  initial begin")
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction != "input" or port in clocks or port == "scan_in":
            continue
        add(f"    {port} = {holds.get(port, 0)};")
    add("  end")
    add("")
    add("  // Clocks, in phase")
    add("  logic clock = 1'b0;")
    add("  initial begin")
    add("    forever begin")
    add(f"      #{period / 2};")
    add("      clock = ~clock;")
    add("    end")
    add("  end")
    for port in clocks:
        add(f"  assign {port} = clock;")
    add("")
    add(f"  {netlist.top} dut (")
    connections = [f"    .{port} ({port})" for port in sorted(netlist.ports)]
    add(",\n".join(connections))
    add("  );")
    add("")
    add("  // Patterns: a 32-bit xorshift per chain, chain length + Extra bits")
    add("  bit [31:0] state [Chains];")
    add("  bit        pattern [Chains][$];")
    add("  int        errors = 0;")
    add("  int        compared = 0;")
    add("  int        last_edge = 0;")
    add("")
    add("  function automatic bit next_bit(int chain);")
    add("    state[chain] ^= state[chain] << 13;")
    add("    state[chain] ^= state[chain] >> 17;")
    add("    state[chain] ^= state[chain] << 5;")
    add("    return state[chain][0];")
    add("  endfunction")
    add("")
    add("  initial begin")
    add("    for (int chain = 0; chain < Chains; chain++) begin")
    add(f"      state[chain] = 32'h9e3779b9 ^ ({seed} * 32'h85ebca6b) ^ (chain * 32'hc2b2ae35);")
    add("      if (Length[chain] + Extra > last_edge) begin")
    add("        last_edge = Length[chain] + Extra;")
    add("      end")
    add("    end")
    add("    for (int chain = 0; chain < Chains; chain++) begin")
    add("      if (2 * Length[chain] + Extra > last_edge) begin")
    add("        last_edge = 2 * Length[chain] + Extra;")
    add("      end")
    add("    end")
    add("    scan_in = '0;")
    add("")
    add("    // Edge e has shifted e bits; the output after it is bit e - Length")
    add("    for (int edge_count = 0; edge_count <= last_edge; edge_count++) begin")
    add("      @(negedge clock);")
    add("      for (int chain = 0; chain < Chains; chain++) begin")
    add("        automatic int index = edge_count - Length[chain];")
    add("        if (index >= 0 && index < Length[chain] + Extra) begin")
    add("          compared++;")
    add("          if (scan_out[chain] !== (pattern[chain][index] ^ Invert[chain])) begin")
    add("            errors++;")
    add("            if (errors <= 20) begin")
    add("              $error(\"scan_tb: chain %0d bit %0d: scan_out %b, expected %b after %0d edges\",")
    add("                     chain, index, scan_out[chain], pattern[chain][index] ^ Invert[chain], edge_count);")
    add("            end")
    add("          end")
    add("        end")
    add("      end")
    add("      for (int chain = 0; chain < Chains; chain++) begin")
    add("        automatic bit value = next_bit(chain);")
    add("        if (edge_count < Length[chain] + Extra) begin")
    add("          pattern[chain].push_back(value);")
    add("        end")
    add("        scan_in[chain] = value;")
    add("      end")
    add("    end")
    add("")
    add("    $display(\"scan_tb: %0d chains, %0d bits compared, %0d mismatches\", Chains, compared, errors);")
    add("    if (errors == 0 && compared > 0) begin")
    add("      $display(\"scan_tb: PASS\");")
    add("    end else begin")
    add("      $error(\"scan_tb: FAIL\");")
    add("    end")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Clock gate models
# ----------------------------------------------------------------------------

# Liberty gives the clock gates a state table, which read_liberty skips.
def clock_gate_model(name):
    return f"""module {name} (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable;
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains and write a shift testbench.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--clocks", default="clk_core clk_noc")
    parser.add_argument("--hold", default="test_mode=1 scan_en=1 rst_core_n=1 rst_noc_n=1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--models", help="cell models already written, for the clock gates missing there")
    parser.add_argument("--gate-models", help="file for the clock gate models")
    parser.add_argument("--report", required=True)
    parser.add_argument("--testbench", required=True)
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        for port in ("scan_in", "scan_out"):
            if port not in netlist.ports:
                raise TraceError(f"netlist: no port {port}")
            width = netlist.ports[port][1]
            bits = 1 if width is None else abs(width[0] - width[1]) + 1
            if bits != arguments.chains:
                raise TraceError(f"netlist: {port} has {bits} bits, {arguments.chains} chains expected")
        clocks = arguments.clocks.split()
        for port in clocks:
            if port not in netlist.ports:
                raise TraceError(f"netlist: no clock port {port}")
        holds = dict(entry.split("=") for entry in arguments.hold.split())

        chains = []
        faults = []
        for chain in range(arguments.chains):
            try:
                chains.append(trace_chain(netlist, chain))
            except TraceError as error:
                faults.append(str(error))
                chains.append(([], 0))
        chained = {flop for flops, _ in chains for flop in flops}
        loose = [name for name in netlist.instances if scan_flop(netlist, name) and name not in chained]
        if loose and not faults:
            faults.append(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
    except TraceError as error:
        print(f"scan chains: FAIL {error}")
        return 1

    with open(arguments.report, "w") as report:
        report.write(f"{'chain':>5} {'length':>7} {'inverted':>8}  first and last flop\n")
        for index, (flops, parity) in enumerate(chains):
            if flops:
                report.write(f"{index:>5} {len(flops):>7} {parity:>8}  {flops[0]}  {flops[-1]}\n")
            else:
                report.write(f"{index:>5} {'-':>7} {'-':>8}  not traced\n")
    with open(arguments.report) as report:
        sys.stdout.write(report.read())
    for fault in faults:
        print(f"scan chains: FAIL {fault}")
    if faults:
        return 1

    if arguments.gate_models:
        known = set()
        if arguments.models:
            with open(arguments.models) as models:
                known = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read(), re.MULTILINE))
        gates = sorted({cell for cell, _ in netlist.instances.values() if CLOCK_GATE.match(cell)} - known)
        with open(arguments.gate_models, "w") as handle:
            handle.write("// clock gate models\n")
            for name in gates:
                handle.write(clock_gate_model(name))

    with open(arguments.testbench, "w") as handle:
        handle.write(testbench(netlist, chains, clocks, holds, arguments.seed, arguments.period))
    total = sum(len(flops) for flops, _ in chains)
    print(f"scan chains: {len(chains)} traced, {total} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
