#!/usr/bin/env python3
# Clock edges in the idle window

import argparse
import collections
import fnmatch
import json
import re
import sys

# Gates that may stay open while the block is idle, as (name pattern, reason) pairs
EXPECTED_OPEN = []

ROOTS = ("clk_orx", "clk_dfe", "hclk")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*$")
RTL_FLOP = re.compile(r"^\$(dff|dffe|adff|adffe|aldff|aldffe|sdff|sdffe|sdffce|dffsr|dffsre)$")
RTL_LATCH = re.compile(r"^\$(dlatch|adlatch|dlatchsr)$")
CELL_FLOP = re.compile(r"^(SDF[HL]|DFF[HL]|DFFASR)")
CELL_LATCH = re.compile(r"^(DHL|DLL)")
CELL_BUFFER = re.compile(r"^(BUF|HB\d)")
CELL_INVERTER = re.compile(r"^(INV|CKINV)")
MACRO_CLOCKS = {
    "fakeram_256x128": ("clk",),
    "fakeram_256x64": ("clk",),
    "fakeregfile_128x64": ("rclk", "wclk"),
}


def fail(message):
    print(f"idle_edges: FAIL {message}")
    sys.exit(1)


def sim_path(elements):
    return ".".join(e if PLAIN_NAME.match(e) else "\\" + e + " " for e in elements)


class Design:
    def __init__(self, path, top, partitions):
        try:
            modules = json.load(open(path))["modules"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read {path}: {error}")
        if top not in modules:
            fail(f"{path} holds no module {top}")
        self.module = modules[top]
        self.partitions = partitions
        self.ports = {}
        for name, port in self.module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input":
                    self.ports[bit] = name
        self.names = {}
        self.registers = {}
        for name, net in self.module["netnames"].items():
            attributes = net.get("attributes", {})
            elements = attributes["hdlname"].split(" ") if "hdlname" in attributes else [name]
            public = not net.get("hide_name", 0) and "$" not in name
            bits = net["bits"]
            offset = int(net.get("offset", 0))
            upto = int(net.get("upto", 0))
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                if len(bits) == 1:
                    path = list(elements)
                else:
                    position = offset + (len(bits) - 1 - index if upto else index)
                    path = elements[:-1] + [f"{elements[-1]}[{position}]"]
                rank = (not public, len(path), len(".".join(path)))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, path, public)

                if public:
                    self.registers.setdefault(bit, []).append(path)
        self.drivers = {}
        for name, cell in self.module["cells"].items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = (name, cell, pin)

    def register_name(self, bit, variable):
        """The name of a register bit where it is declared, the deepest of its names otherwise."""
        paths = self.registers.get(bit, [])
        if variable:
            variable = re.sub(r"(\[\d+\])+$", "", variable)
            own = [p for p in paths if ".".join(p) == variable or ".".join(p).startswith(variable + "[")]
            if own:
                return own[0]
        return max(paths, key=lambda p: (len(p), -len(".".join(p))), default=None)

    def path(self, bit):
        if bit not in self.names:
            return None
        return self.names[bit][1]

    def public(self, bit):
        return bit in self.names and self.names[bit][2]

    def cell_path(self, name, cell):
        attributes = cell.get("attributes", {})
        if "hdlname" in attributes:
            return attributes["hdlname"].split(" ")
        return [name]

    def level(self, elements):
        return elements[0] if elements and elements[0] in self.partitions else "top"


def trace(design, bit):
    """Walk a clock pin's net back to its port: the net to count, its inversion, the root and the gates."""
    counted = None
    inverted = False
    counted_inverted = False
    gates = []
    seen = set()
    while True:
        if bit in seen:
            return None, f"loop at net {bit}"
        seen.add(bit)
        if counted is None and design.public(bit):
            counted = bit
            counted_inverted = inverted
        if bit in design.ports:
            if counted is None:
                return None, f"no named net on the way to {design.ports[bit]}"
            return (counted, counted_inverted, design.ports[bit], gates), None
        if bit not in design.drivers:
            name = ".".join(design.path(bit) or [str(bit)])
            return None, f"net {name} has no driver"
        name, cell, pin = design.drivers[bit]
        kind = cell["type"]
        if kind.startswith("ICG"):
            gates.append(".".join(design.cell_path(name, cell)))
            bit = cell["connections"]["CLK"][0]
        elif CELL_BUFFER.match(kind) or kind in ("$pos", "$buf"):
            bit = cell["connections"]["A"][0]
        elif CELL_INVERTER.match(kind) or kind in ("$not", "$logic_not"):
            inverted = not inverted
            bit = cell["connections"]["A"][0]
        else:
            return None, f"clock net {'.'.join(design.path(bit) or [str(bit)])} is driven by {kind} {name}"


def prepare(arguments):
    design = Design(arguments.json, arguments.top, arguments.partitions.split())
    print(f"idle_edges: reading {arguments.json}")
    sinks = []
    icgs = []
    memories = {}

    # collect registers, macro clock pins and gates
    for name, cell in design.module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        elements = design.cell_path(name, cell)
        if RTL_FLOP.match(kind) or RTL_LATCH.match(kind):
            pin = "CLK" if RTL_FLOP.match(kind) else "EN"
            polarity = cell["parameters"].get("CLK_POLARITY" if pin == "CLK" else "EN_POLARITY", "1")
            rising = int(polarity, 2) == 1
            variable = name[len("$driver$"):] if name.startswith("$driver$") else None
            for index, bit in enumerate(connections["Q"]):
                path = design.register_name(bit, variable) or elements + [f"Q[{index}]"]
                sinks.append({"kind": "flop", "elements": path, "pin": pin, "bit": connections[pin][0],
                              "rising": rising})
        elif kind == "$memwr_v2":
            memory = cell["parameters"]["MEMID"].lstrip("\\")
            clock = (connections["CLK"][0], int(cell["parameters"]["CLK_POLARITY"], 2) == 1)
            if int(cell["parameters"]["CLK_ENABLE"], 2) != 1:
                fail(f"memory {memory} has a write port without a clock")
            if memories.setdefault(memory, clock) != clock:
                fail(f"memory {memory} is written on two clocks")
        elif CELL_FLOP.match(kind) or CELL_LATCH.match(kind):
            rising = not re.match(r"^(SDFL|DFFL|DLL)", kind)
            sinks.append({"kind": "flop", "elements": elements, "pin": "CLK", "bit": connections["CLK"][0],
                          "rising": rising})
        elif kind in MACRO_CLOCKS:
            for pin in MACRO_CLOCKS[kind]:
                sinks.append({"kind": "macro", "elements": elements + [pin], "pin": pin,
                              "bit": connections[pin][0], "rising": True})
        elif kind.startswith("ICG"):
            icgs.append({"elements": elements, "clock": connections["CLK"][0], "gated": connections["GCLK"][0]})
        elif kind.startswith("fake") or (not kind.startswith("$") and "CLK" in connections):
            fail(f"{'.'.join(elements)} is a {kind}, whose clock pins are not known")

    # count each word of a register array as its bits
    for memory, (bit, rising) in sorted(memories.items()):
        entry = design.module["memories"].get(memory) or fail(f"memory {memory} is not declared")
        elements = entry.get("attributes", {}).get("hdlname", memory).split(" ")
        start = int(entry.get("start_offset", 0))
        for word in range(start, start + int(entry["size"])):
            for position in range(int(entry["width"])):
                path = elements[:-1] + [f"{elements[-1]}[{word}][{position}]"]
                sinks.append({"kind": "flop", "elements": path, "pin": "CLK", "bit": bit, "rising": rising})
    if not sinks:
        fail("no register or macro clock pin found")
    if arguments.partitions and not any(design.level(s["elements"]) != "top" for s in sinks):
        fail(f"no register inside the partitions {arguments.partitions}")

    # trace every clock pin to its port
    nets = {}
    problems = []

    def count_net(bit):
        if bit not in nets:
            nets[bit] = len(nets)
        return nets[bit]

    for sink in sinks:
        result, problem = trace(design, sink["bit"])
        if problem:
            problems.append(f"{'.'.join(sink['elements'])}: {problem}")
            continue
        counted, inverted, root, gates = result
        sink["net"] = count_net(counted)
        sink["edge"] = "rise" if sink["rising"] != inverted else "fall"
        sink["root"] = root
        sink["gates"] = gates
        sink["level"] = design.level(sink["elements"])
        del sink["bit"]
    for icg in icgs:
        result, problem = trace(design, icg["clock"])
        name = ".".join(icg["elements"])
        if problem:
            problems.append(f"{name}: {problem}")
            continue
        counted, inverted, root, gates = result
        if not design.public(icg["gated"]):
            problems.append(f"{name}: its output net has no name to count")
            continue
        icg["net"] = count_net(icg["gated"])
        icg["root"] = root
        icg["upstream"] = gates
        icg["name"] = name
        icg["level"] = design.level(icg["elements"])
        del icg["clock"], icg["gated"]
    for root in ROOTS:
        bits = [bit for bit, name in design.ports.items() if name == root]
        if not bits:
            problems.append(f"the design has no clock port {root}")
        else:
            count_net(bits[0])
    if problems:
        for problem in problems[:20]:
            print(f"idle_edges: {problem}")
        fail(f"{len(problems)} clock pins could not be traced to a clock port")
    unknown_roots = {s["root"] for s in sinks} - set(ROOTS)
    if unknown_roots:
        fail(f"clock pins are driven from the ports {', '.join(sorted(unknown_roots))}")

    # write the structure and the monitor
    net_paths = [None] * len(nets)
    for bit, index in nets.items():
        net_paths[index] = design.path(bit)
    structure = {"nets": [".".join(p) for p in net_paths], "sinks": sinks, "gates": icgs,
                 "partitions": design.partitions}
    json.dump(structure, open(arguments.structure, "w"), indent=0)
    with open(arguments.monitor, "w") as monitor:
        monitor.write(monitor_source(net_paths, icgs, arguments.scope))
    flops = sum(1 for s in sinks if s["kind"] == "flop")
    macros = sum(1 for s in sinks if s["kind"] == "macro")
    print(f"idle_edges: {flops} registers, {macros} macro clock pins and {len(icgs)} clock gates "
          f"on {len(nets)} clock nets")


def monitor_source(net_paths, icgs, scope):
    lines = ["// Clock edge counters of the idle testbench", "", "module idle_monitor (", "  input logic counting",
             ");", "", f"  localparam int NETS = {len(net_paths)};", "",
             "  int unsigned rise [NETS];", "  int unsigned fall [NETS];", "  string hold_open = \"\";", ""]

    # count both edges of every clock net
    lines.append("  initial begin")
    lines.append("    for (int i = 0; i < NETS; i++) begin")
    lines.append("      rise[i] = 0;")
    lines.append("      fall[i] = 0;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    for index, path in enumerate(net_paths):
        reference = f"{scope}.{sim_path(path)}"
        lines.append(f"  always @(posedge {reference}) if (counting) rise[{index}] <= rise[{index}] + 1;")
        lines.append(f"  always @(negedge {reference}) if (counting) fall[{index}] <= fall[{index}] + 1;")
    lines.append("")

    # hold one gate open on request
    # Icarus stopped on a case over this string in the netlist testbench, so the names are compared one by one.
    lines.append("  initial begin")
    lines.append("    if ($value$plusargs(\"hold_open=%s\", hold_open)) begin")
    for number, icg in enumerate(icgs):
        reference = f"{scope}.{sim_path(icg['elements'])}.ENA"
        keyword = "if" if number == 0 else "end else if"
        lines.append(f"      {keyword} (hold_open == \"{icg['name']}\") begin")
        lines.append(f"        force {reference} = 1'b1;")
    if icgs:
        lines.append("      end else begin")
    lines.append("        $display(\"idle_edges: FAIL no clock gate %s\", hold_open);")
    lines.append("        $fatal(1);")
    if icgs:
        lines.append("      end")
    lines.append("      $display(\"idle_edges: enable of %s held at 1\", hold_open);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  task automatic write_counts(input string file);")
    lines.append("    int handle;")
    lines.append("    handle = $fopen(file, \"w\");")
    lines.append("    for (int i = 0; i < NETS; i++) begin")
    lines.append("      $fdisplay(handle, \"%0d %0d %0d\", i, rise[i], fall[i]);")
    lines.append("    end")
    lines.append("    $fclose(handle);")
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def register_group(name):
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


def judge(arguments):
    try:
        structure = json.load(open(arguments.structure))
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.structure}: {error}")
    nets = structure["nets"]
    counts = {}
    try:
        for number, line in enumerate(open(arguments.counts), 1):
            fields = line.split()
            if len(fields) != 3 or not all(f.isdigit() for f in fields):
                fail(f"{arguments.counts} line {number} is not 'net rise fall': {line.strip()}")
            counts[int(fields[0])] = (int(fields[1]), int(fields[2]))
    except OSError as error:
        fail(f"cannot read {arguments.counts}: {error}")
    missing = [i for i in range(len(nets)) if i not in counts]
    if missing:
        fail(f"{len(missing)} clock nets have no count, the first {nets[missing[0]]}")
    failures = []
    report = open(arguments.report, "w") if arguments.report else None

    def out(text=""):
        print(f"idle_edges: {text}" if text else "idle_edges:")
        if report:
            report.write(text + "\n")

    # check that the clocks ran
    root_edges = {}
    for root in ROOTS:
        index = nets.index(root) if root in nets else None
        root_edges[root] = counts[index][0] if index is not None else 0
        if root_edges[root] == 0:
            failures.append(f"{root} took no edge in the window")
    out("window: " + ", ".join(f"{root} {edges} rising edges" for root, edges in root_edges.items()))

    # count per level and domain
    levels = ["top"] + structure["partitions"]
    table = collections.defaultdict(lambda: [0, 0, 0, 0])
    active = collections.defaultdict(list)
    for sink in structure["sinks"]:
        rise, fall = counts[sink["net"]]
        edges = rise if sink["edge"] == "rise" else fall
        row = table[(sink["level"], sink["root"])]
        column = 0 if sink["kind"] == "flop" else 2
        row[column + 1] += 1
        if edges:
            row[column] += 1
            active[sink["level"]].append((sink, edges))
    out()
    out(f"{'level':10} {'clock':8} {'registers clocked':>18} {'of':>7} {'macro pins clocked':>19} {'of':>4}")
    for level in levels:
        for root in ROOTS:
            if (level, root) in table:
                row = table[(level, root)]
                out(f"{level:10} {root:8} {row[0]:>18} {row[1]:>7} {row[2]:>19} {row[3]:>4}")
    for level in levels:
        flops = sum(table[(level, root)][0] for root in ROOTS if (level, root) in table)
        out(f"{level:10} {'total':8} {flops:>18}")

    # list the clocked registers of each level
    for level in levels:
        entries = active.get(level, [])
        if not entries:
            continue
        flops = [e for e in entries if e[0]["kind"] == "flop"]
        out()
        out(f"{level}: {len(flops)} registers and {len(entries) - len(flops)} macro clock pins take an edge")
        limit = arguments.flop_limit
        each = limit is not None and len(flops) <= limit
        groups = collections.OrderedDict()
        for sink, edges in sorted(entries, key=lambda e: (e[0]["root"], ".".join(e[0]["elements"]))):
            clock = sink["root"] + "".join(f" via {g}" for g in sink["gates"])
            name = ".".join(sink["elements"])
            if report:
                report.write(f"  {name}, {sink['edge']} edge, {edges} edges, {clock}\n")
            key = (name if each else register_group(name), clock)
            groups.setdefault(key, []).append(edges)

        # Group the bits of a register unless the level is within its limit.
        for (name, clock), edges in groups.items():
            size = f" x{len(edges)}" if len(edges) > 1 else ""
            print(f"idle_edges:   {name}{size}, {clock}, {max(edges)} edges")

    # judge the gates
    out()
    gates = structure["gates"]
    if not gates:
        out("no clock gate in the design")
    for gate in sorted(gates, key=lambda g: g["name"]):
        rise = counts[gate["net"]][0]
        expected = [reason for pattern, reason in EXPECTED_OPEN if fnmatch.fnmatch(gate["name"], pattern)]
        clock = gate["root"] + "".join(f" via {g}" for g in gate["upstream"])
        if rise and not expected:
            verdict = "OPEN, must be closed"
            failures.append(f"gate {gate['name']} passed {rise} rising edges")
        elif rise:
            verdict = f"open as expected ({expected[0]})"
        else:
            verdict = "closed"
        out(f"gate {gate['name']} on {clock}: {rise} rising edges, {verdict}")

    # judge the registers of each idle partition
    if arguments.flop_limit is not None:
        for level in structure["partitions"]:
            flops = sum(1 for sink, _ in active.get(level, []) if sink["kind"] == "flop")
            if flops > arguments.flop_limit:
                failures.append(f"{level} clocks {flops} registers, more than {arguments.flop_limit}")
    else:
        out("no limit on the registers of an idle partition")

    out()
    if failures:
        for failure in failures:
            out(f"FAIL {failure}")
        if report:
            report.close()
        sys.exit(1)
    limit = "" if arguments.flop_limit is None else f", no idle partition over {arguments.flop_limit} registers"
    out(f"PASS {len(gates)} clock gates closed{limit}")
    if report:
        report.close()


def list_gates(arguments):
    structure = json.load(open(arguments.structure))

    # Gates fed by a free clock come first, since a gate behind a closed one passes nothing when held open.
    for gate in sorted(structure["gates"], key=lambda g: (len(g["upstream"]), g["name"])):
        if not any(fnmatch.fnmatch(gate["name"], pattern) for pattern, _ in EXPECTED_OPEN):
            print(gate["name"])


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--json", required=True)
    command.add_argument("--top", default="dpdc_top")
    command.add_argument("--partitions", default="u_chan0 u_chan1 u_chan2 u_chan3")
    command.add_argument("--scope", default="idle_tb.u_dut")
    command.add_argument("--structure", required=True)
    command.add_argument("--monitor", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--structure", required=True)
    command.add_argument("--counts", required=True)
    command.add_argument("--report")
    command.add_argument("--flop-limit", type=lambda text: None if text == "none" else int(text), default=32)
    command = commands.add_parser("gates")
    command.add_argument("--structure", required=True)
    arguments = parser.parse_args()
    {"prepare": prepare, "judge": judge, "gates": list_gates}[arguments.command](arguments)


if __name__ == "__main__":
    main()
