#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

STATEMENT = re.compile(r"[^;\\]*(?:\\\S*\s?[^;\\]*)*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
PIN = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
PORT = re.compile(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*);", re.S)
ASSIGN = re.compile(r"\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.S)
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
KIT_MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule", re.S | re.M)
KIT_PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive", re.S | re.M)
KIT_PORTS = re.compile(r"^\s*(input|output)\s+([^;]*);", re.M)
MODULE_NAME = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if not text:
        return None
    if text.startswith("\\"):
        name, select = re.match(r"(\S+)(.*)", text[1:], re.S).groups()
        if not SIMPLE.fullmatch(name):
            name = "\\" + name
        select = re.sub(r"\s+", "", select)
        return f"{name} {select}" if select else name
    return re.sub(r"\s+", "", text)


# CELL LIBRARY
def read_library(paths):
    modules = {}
    primitives = {}
    headers = []
    for path in paths:
        with open(path) as source:
            text = source.read()
        found = re.match(r"(//[^\n]*\n)+", text)
        if found and found.group(0) not in headers:
            headers.append(found.group(0))
        for found in KIT_PRIMITIVE.finditer(text):
            primitives.setdefault(found.group(1), found.group(0))
        for found in KIT_MODULE.finditer(text):
            modules.setdefault(found.group(1), found.group(0))
    return "\n".join(headers), modules, primitives


def module_ports(text):
    ports = {}
    for direction, names in KIT_PORTS.findall(text):
        for name in names.split(","):
            ports[name.strip()] = direction
    return ports


def classify(modules):
    buffers = {}
    for name, text in modules.items():
        ports = module_ports(text)
        inputs = [port for port, direction in ports.items() if direction == "input"]
        outputs = [port for port, direction in ports.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        body = text.split("// Function", 1)[-1].split("// Timing", 1)[0]
        gates = re.findall(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", body, re.M)
        statements = [line for line in body.splitlines() if line.strip()]
        if len(gates) == 1 and len(statements) == 1 and gates[0][1:] == (outputs[0], inputs[0]):
            buffers[name] = (inputs[0], outputs[0], gates[0][0] == "not")
    return buffers


def kit_name(cell):
    return VT_SUFFIX.sub("_ASAP7_75t_R", cell)


# NETLIST
class Netlist:
    def __init__(self, path, top, scan_cell, buffers):
        self.top = top
        self.ports = []
        self.cells = Counter()
        self.pinless = set()
        self.flops = []
        self.buffers = []
        self.gates = []
        self.alias = {}
        self.read(path, scan_cell, buffers)

    def read(self, path, scan_cell, buffers):
        with open(path) as source:
            text = source.read()
        if "/*" in text or "//" in text:
            text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
            text = re.sub(r"(?<!\\)//[^\n]*", " ", text)
        defined = MODULE_NAME.findall(text)
        if self.top not in defined:
            raise TraceError(f"{path} has no module {self.top}")
        if len(defined) > 1:
            raise TraceError(f"{path} holds modules {', '.join(defined)}; the trace needs a flat netlist")

        for found in STATEMENT.finditer(text):
            statement = found.group(0)
            word = statement.split(None, 1)[0]
            if word == "endmodule":
                statement = statement.split(None, 1)[1]
                word = statement.split(None, 1)[0]
            if word in ("wire", "module", "reg", "supply0", "supply1"):
                continue
            if word in ("input", "output", "inout"):
                self.add_port(statement)
                continue
            if word == "assign":
                self.add_assign(statement)
                continue
            found = INSTANCE.match(statement)
            if not found:
                raise TraceError(f"cannot read the statement: {statement.strip()[:120]}")
            cell, name, body = found.groups()
            self.cells[cell] += 1
            if not body.strip():
                self.pinless.add(cell)
                continue
            base = kit_name(cell)
            if base == scan_cell:
                pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
                self.flops.append((net_name(name), pins.get("CLK"), pins.get("SI"), pins.get("QN")))
            elif base in buffers:
                pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
                pin_in, pin_out, inverting = buffers[base]
                self.buffers.append((net_name(name), pins.get(pin_in), pins.get(pin_out), inverting))
            elif ".GCLK" in body:
                pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
                self.gates.append((net_name(name), pins.get("CLK"), pins.get("GCLK")))

    def add_port(self, statement):
        found = PORT.match(statement)
        direction, msb, lsb, names = found.groups()
        for name in names.split(","):
            self.ports.append((net_name(name), direction, None if msb is None else (int(msb), int(lsb))))

    def add_assign(self, statement):
        found = ASSIGN.match(statement)
        if not found:
            raise TraceError(f"cannot read the statement: {statement.strip()[:120]}")
        self.alias[net_name(found.group(1))] = net_name(found.group(2))

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def port(self, name):
        for port_name, direction, bits in self.ports:
            if port_name == name:
                return direction, bits
        raise TraceError(f"the netlist has no port {name}")

    def port_bits(self, name):
        direction, bits = self.port(name)
        if bits is None:
            return [name]
        low, high = min(bits), max(bits)
        return [f"{name}[{index}]" for index in range(low, high + 1)]


# TRACE
class Tracer:
    def __init__(self, netlist, scan_out):
        self.netlist = netlist
        root = netlist.root
        self.loads = defaultdict(list)
        self.drivers = {}
        for index, (name, clock, scan_input, output) in enumerate(netlist.flops):
            if scan_input is not None:
                self.loads[root(scan_input)].append(("flop", index))
        for index, (name, net_in, net_out, inverting) in enumerate(netlist.buffers):
            if net_in is not None and net_out is not None:
                self.loads[root(net_in)].append(("buffer", index))
                self.drivers[root(net_out)] = ("buffer", index)
        for index, (name, clock, gated) in enumerate(netlist.gates):
            if clock is not None and gated is not None:
                self.drivers[root(gated)] = ("gate", index)
        self.outputs = {root(bit): position for position, bit in enumerate(scan_out)}
        self.clock_roots = {}
        self.on_chain = {}

    def next_stops(self, net):
        stops = []
        stack = [(self.netlist.root(net), False, 0)]
        seen = set()
        while stack:
            net, inverted, depth = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                stops.append(("out", self.outputs[net], inverted, depth))
            for kind, index in self.loads.get(net, ()):
                if kind == "flop":
                    stops.append(("flop", index, inverted, depth))
                else:
                    name, net_in, net_out, inverting = self.netlist.buffers[index]
                    stack.append((self.netlist.root(net_out), inverted ^ inverting, depth + 1))
        return stops

    def clock_of(self, net):
        net = self.netlist.root(net)
        path = []
        while net not in self.clock_roots:
            path.append(net)
            driver = self.drivers.get(net)
            if driver is None:
                self.clock_roots[net] = net
                break
            kind, index = driver
            if kind == "buffer":
                net = self.netlist.root(self.netlist.buffers[index][1])
            else:
                net = self.netlist.root(self.netlist.gates[index][1])
            if net in path:
                raise TraceError(f"the clock net {net} runs in a loop")
        result = self.clock_roots[net]
        for step in path:
            self.clock_roots[step] = result
        return result

    def trace(self, chain, scan_in_bit):
        flops = self.netlist.flops
        net = scan_in_bit
        length = 0
        inverters = 0
        link_cells = 0
        clocks = Counter()
        last = f"port {scan_in_bit}"
        while True:
            stops = self.next_stops(net)
            if not stops:
                raise TraceError(f"chain {chain} stops after {last}: net {net} reaches no SI pin and no scan output")
            if len(stops) > 1:
                names = ", ".join(f"scan_out[{index}]" if kind == "out" else flops[index][0]
                                  for kind, index, _, _ in stops[:4])
                raise TraceError(f"chain {chain} forks after {last}: net {net} reaches {names}")
            kind, index, inverted, depth = stops[0]
            inverters += inverted
            link_cells += depth
            if kind == "out":
                if index != chain:
                    raise TraceError(f"chain {chain} from {scan_in_bit} ends at scan_out[{index}]")
                return {"chain": chain, "length": length, "inverted": (length + inverters) % 2 == 1,
                        "link_cells": link_cells, "inverting_links": inverters, "clocks": clocks}
            name, clock, scan_input, output = flops[index]
            if index in self.on_chain:
                raise TraceError(f"chain {chain} reaches {name} again, which is on chain {self.on_chain[index]}")
            if output is None:
                raise TraceError(f"chain {chain} stops at {name}, whose QN is open")
            self.on_chain[index] = chain
            clocks[self.clock_of(clock) if clock else "(open)"] += 1
            length += 1
            last = name
            net = output


# MODELS
def write_models(cache, header, modules, primitives, cells, pinless, own_models, output_delay):
    missing = []
    parts = []
    for cell in sorted(cells):
        if cell in own_models:
            continue
        base = kit_name(cell)
        text = modules.get(cell) or modules.get(base)
        if text is None:
            if cell in pinless:
                parts.append(f"module {cell};\nendmodule\n")
                continue
            missing.append(cell)
            continue
        text = re.sub(r"^module\s+\w+", f"module {cell}", text, count=1)
        # Flops get a clock-to-output delay of one time step. Behind the clock
        # tree and the clock gates a flop sees its edge a few delta cycles late,
        # and with no delay it would take its neighbour's new value.
        if "altos_dff" in text:
            text = re.sub(r"^(\s*buf)\s*\((\s*Q\w*\s*,)", rf"\1 #{output_delay} (\2", text, flags=re.M)
        parts.append(f"`celldefine\n{text}\n`endcelldefine\n")
    if missing:
        raise TraceError("no model for " + ", ".join(missing))

    used = set()
    for part in parts:
        used.update(name for name in primitives if re.search(rf"\b{name}\b", part))
    text = (header + "\n`timescale 1ns/10ps\n\n"
            + "\n".join(primitives[name] + "\n" for name in sorted(used))
            + "\n" + "\n".join(parts))
    digest = hashlib.sha256(text.encode()).hexdigest()[:12]
    os.makedirs(cache, exist_ok=True)
    path = os.path.abspath(os.path.join(cache, f"asap7_cells_{digest}.v"))
    if not os.path.exists(path):
        with open(path + ".part", "w") as out:
            out.write(text)
        os.replace(path + ".part", path)
    return path


# TESTBENCH
def sv_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_testbench(path, netlist, chains, clocks, hold_high, scan_enable, scan_in, scan_out, extra, period):
    count = len(chains)
    lengths = [chain["length"] for chain in chains]
    inverted = [int(chain["inverted"]) for chain in chains]
    cycles = max(lengths) + extra
    labels = []
    for chain in chains:
        domain = max(chain["clocks"], key=chain["clocks"].get) if chain["clocks"] else "none"
        parity = "inverting" if chain["inverted"] else "true"
        labels.append(f'"{domain:<8} {chain["length"]:>6} flops  {parity:<9}"')

    connections = []
    for name, direction, bits in netlist.ports:
        if name == scan_in:
            value = "scan_in"
        elif name == scan_out:
            value = "scan_out"
        elif name in clocks:
            value = "clocks"
        elif name in hold_high or name == scan_enable:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")

    text = f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam real HALF_PERIOD = {period / 2};
  localparam int LENGTH [CHAINS] = {sv_list(lengths)};
  localparam bit INVERTED [CHAINS] = {sv_list(inverted)};
  localparam string LABEL [CHAINS] = {sv_list(labels)};
  localparam int SHOWN = 5;

  logic clocks = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  bit sent [CHAINS][CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  bit [31:0] state [CHAINS];

  {netlist.top} dut (
{(","+chr(10)).join(connections)}
  );

  // XORSHIFT32 PER CHAIN
  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain]) begin
        logic expected;
        logic observed;
        expected = sent[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
        observed = scan_out[chain];
        checked[chain]++;
        if (observed !== expected) begin
          if ($isunknown(observed))
            unknown[chain]++;
          else
            wrong[chain]++;
          if (wrong[chain] + unknown[chain] <= SHOWN)
            $display("chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, observed, expected);
        end
      end
    end
  endtask

  initial begin
    int seed;
    bit failed;

    seed = 1;
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;

    // SHIFT
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      compare(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_PERIOD) clocks = 1'b1;
      #(HALF_PERIOD) clocks = 1'b0;
    end
    compare(CYCLES);

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit pass;
      pass = checked[chain] > 0 && wrong[chain] == 0 && unknown[chain] == 0;
      $display("chain %2d  %s %6d bits checked %6d wrong %6d unknown  %s", chain, LABEL[chain],
               checked[chain], wrong[chain], unknown[chain], pass ? "PASS" : "FAIL");
      failed |= !pass;
    end
    if (failed) begin
      $error("scan shift failed");
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
"""
    with open(path, "w") as out:
        out.write(text)


# REPORT
def report(chains, scan_in_bits, flop_count, clock_ports, limit):
    lines = [f"{'chain':<6} {'scan in':<14} {'clock':<10} {'flops':>7} {'link cells':>11} "
             f"{'inverting links':>15}  parity"]
    for chain in chains:
        clocks = ", ".join(sorted(chain["clocks"])) or "none"
        lines.append(f"{chain['chain']:<6} {scan_in_bits[chain['chain']]:<14} {clocks:<10} {chain['length']:>7} "
                     f"{chain['link_cells']:>11} {chain['inverting_links']:>15}  "
                     f"{'inverting' if chain['inverted'] else 'true'}")
    problems = []
    for chain in chains:
        if len(chain["clocks"]) != 1:
            problems.append(f"chain {chain['chain']} has flops on {len(chain['clocks'])} clocks")
        if chain["length"] == 0:
            problems.append(f"chain {chain['chain']} has no flops")
        for clock in sorted(set(chain["clocks"]) - set(clock_ports)):
            problems.append(f"chain {chain['chain']} has flops clocked from {clock}, which is no clock input")

    by_clock = defaultdict(list)
    for chain in chains:
        if len(chain["clocks"]) == 1:
            by_clock[next(iter(chain["clocks"]))].append(chain["length"])
    for clock, lengths in sorted(by_clock.items()):
        spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
        lines.append(f"{clock}: {len(lengths)} chains, {sum(lengths)} flops, shortest {min(lengths)}, "
                     f"longest {max(lengths)}, spread {100 * spread:.1f}%")
        if len(lengths) > 1 and spread > limit:
            problems.append(f"the {clock} chains differ by {100 * spread:.1f}%, more than {100 * limit:.0f}%")

    stitched = sum(chain["length"] for chain in chains)
    lines.append(f"scan flops: {flop_count}, on chains: {stitched}")
    if stitched != flop_count:
        problems.append(f"scan flops on no chain: {flop_count - stitched}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift testbench.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the testbench, file list and chain report")
    parser.add_argument("--cache", required=True, help="folder for the cell models made from the kit")
    parser.add_argument("--cell-library", nargs="+", required=True, help="the kit's cell models (RVT)")
    parser.add_argument("--models", nargs="*", default=[], help="the project's own models of macros and cells")
    parser.add_argument("--top", default="muleta_dpd")
    parser.add_argument("--scan-cell", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clocks", nargs="+", default=["clk", "axi_clk"])
    parser.add_argument("--hold-high", nargs="*", default=["rst_n", "axi_rst_n"])
    parser.add_argument("--extra", type=int, default=64, help="bits shifted beyond the longest chain")
    parser.add_argument("--period", type=float, default=2.0, help="shift clock period in ns")
    parser.add_argument("--output-delay", default="0.01", help="clock-to-output delay of the flops in ns")
    parser.add_argument("--balance", type=float, default=0.10, help="largest spread of chain lengths on a clock")
    parser.add_argument("--flip-parity", type=int, nargs="*", default=[],
                        help="chains whose expected parity is inverted, to see the check fail")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        if not os.path.isfile(args.netlist):
            raise TraceError(f"no netlist at {args.netlist}")
        header, modules, primitives = read_library(args.cell_library)
        own_models = set()
        for path in args.models:
            with open(path) as source:
                own_models.update(MODULE_NAME.findall(source.read()))
        buffers = classify(modules)

        netlist = Netlist(args.netlist, args.top, args.scan_cell, buffers)
        scan_in_bits = netlist.port_bits(args.scan_in)
        scan_out_bits = netlist.port_bits(args.scan_out)
        if len(scan_in_bits) != len(scan_out_bits):
            raise TraceError(f"{len(scan_in_bits)} scan inputs against {len(scan_out_bits)} scan outputs")
        for name in args.clocks + args.hold_high + [args.scan_enable]:
            netlist.port(name)

        tracer = Tracer(netlist, scan_out_bits)
        chains = [tracer.trace(chain, bit) for chain, bit in enumerate(scan_in_bits)]
        lines, problems = report(chains, scan_in_bits, len(netlist.flops), args.clocks, args.balance)
        for chain in args.flip_parity:
            chains[chain]["inverted"] = not chains[chain]["inverted"]
            lines.append(f"chain {chain} is expected with the wrong parity")
        with open(os.path.join(args.out, "chains.txt"), "w") as out:
            out.write("".join(line + "\n" for line in [f"netlist {os.path.abspath(args.netlist)}"] + lines + problems))
        print("\n".join(lines))
        if problems:
            raise TraceError("; ".join(problems))

        models = write_models(args.cache, header, modules, primitives, netlist.cells, netlist.pinless,
                              own_models, args.output_delay)
        testbench = os.path.join(args.out, "scan_shift_tb.sv")
        write_testbench(testbench, netlist, chains, args.clocks, args.hold_high, args.scan_enable,
                        args.scan_in, args.scan_out, args.extra, args.period)
        files = [models] + [os.path.abspath(path) for path in args.models] + \
                [os.path.abspath(args.netlist), os.path.abspath(testbench)]
        with open(os.path.join(args.out, "files.f"), "w") as out:
            out.write("".join(path + "\n" for path in files))
    except (TraceError, OSError) as error:
        print(f"error: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
