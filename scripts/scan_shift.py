#!/usr/bin/env python3
"""Scan shift simulation of a stitched pimc_lane or pimc_top netlist."""

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
MODELS = os.path.join(ROOT, "rtl/models")

# Chains of each level by scan port index. The top's ports 0 to 15 carry the lanes' own chains
# through the black-boxed lanes, so at the top they are checked as connections only.
LEVELS = {
    "pimc_lane": {"chains": [0, 1, 2, 3], "lane_ports": [], "lane": None},
    "pimc_top": {"chains": [16, 17, 18, 19], "lane_ports": list(range(16)), "lane": "pimc_lane"},
}
CHAIN_COUNT = 4
SPARE_PREFIX = "spare_"
SHIFT_PERIOD_PS = 5000
MARGIN = 100


class CheckError(Exception):
    pass


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_files(vt_tags):
    files = []
    for vt in sorted(vt_tags):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(KIT_LIBERTY, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no {group} {vt} Liberty file in {KIT_LIBERTY}")
            files.append(found[0])
    return files


LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"\\]+)|\\\s*\n|\s+', re.S)


def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("string", match.group(1).replace("\\\n", " "))
        elif match.group(2) is not None:
            yield ("punct", match.group(2))
        elif match.group(3) is not None:
            yield ("word", match.group(3))


def parse_liberty_group(text):
    """Parses one cell group into nested dicts: {'attrs', 'groups': [(kind, args, group)]}."""
    root = {"attrs": {}, "groups": []}
    stack = [root]
    tokens = list(liberty_tokens(text))
    index = 0
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                break
            stack.pop()
            index += 1
            continue
        if kind == "punct" and value == ";":
            index += 1
            continue
        name = value
        following = tokens[index + 1][1] if index + 1 < len(tokens) else None
        if following == ":":
            stack[-1]["attrs"][name] = tokens[index + 2][1]
            index += 3
            continue
        if following == "(":
            end = index + 2
            args = []
            while tokens[end][1] != ")":
                if tokens[end][1] != ",":
                    args.append(tokens[end][1])
                end += 1
            end += 1
            if end < len(tokens) and tokens[end][1] == "{":
                group = {"attrs": {}, "groups": []}
                stack[-1]["groups"].append((name, args, group))
                stack.append(group)
                end += 1
            index = end
            continue
        index += 1
    return root


def read_liberty(files, wanted):
    """Returns the cell groups of the wanted cells found in the Liberty files."""
    cells = {}
    start = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", re.M)
    for path in files:
        with open_text(path) as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in start.finditer(text)]
        for number, (offset, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            parsed = parse_liberty_group(text[offset:end])
            cell = [g for kind, args, g in parsed["groups"] if kind == "cell"]
            cells[name] = cell[0]
    return cells


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def liberty_expression(text):
    """Converts a Liberty function to a Verilog expression."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3) and not match.group(3).isspace():
            tokens.append(("op", match.group(3)))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else (None, None)

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            term = f"~{primary()}"
        elif kind == "op" and value == "(":
            term = f"({disjunction()})"
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif kind == "name":
            term = value
        elif kind == "const":
            term = f"1'b{value}"
        else:
            raise CheckError(f"cannot read Liberty function '{text}'")
        while peek() == ("op", "'"):
            take()
            term = f"~{term}"
        return term

    def exclusive():
        terms = [primary()]
        while peek() == ("op", "^"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction():
        terms = [exclusive()]
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "(!")):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def disjunction():
        terms = [conjunction()]
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = disjunction()
    if position[0] != len(tokens):
        raise CheckError(f"cannot read Liberty function '{text}'")
    return result


def evaluate(expression, values):
    """Evaluates a Verilog expression from liberty_expression on 0/1 values."""
    python = expression.replace("1'b", "").replace("~", " 1 ^ ")
    for name, value in sorted(values.items(), key=lambda item: -len(item[0])):
        python = re.sub(rf"\b{re.escape(name)}\b", str(value), python)
    return eval(python, {"__builtins__": {}}) & 1


class Cell:
    """Pins and behaviour of one kit cell, from its Liberty group."""

    def __init__(self, name, group):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.ff = None
        self.latch = None
        self.gate = None
        for kind, args, body in group["groups"]:
            if kind == "pin":
                direction = body["attrs"].get("direction")
                if direction == "input":
                    self.inputs.append(args[0])
                elif direction == "output":
                    function = body["attrs"].get("function") or body["attrs"].get("state_function")
                    self.outputs[args[0]] = function
            elif kind in ("ff", "latch"):
                setattr(self, kind, (args, body["attrs"]))
        if group["attrs"].get("clock_gating_integrated_cell"):
            self.gate = group["attrs"]["clock_gating_integrated_cell"]
            roles = {}
            for kind, args, body in group["groups"]:
                for role in ("clock", "enable", "test", "out"):
                    if body["attrs"].get(f"clock_gate_{role}_pin") == "true":
                        roles[role] = args[0]
            if set(roles) != {"clock", "enable", "test", "out"}:
                raise CheckError(f"{name}: clock gate pins not found in the Liberty file")
            self.gate_pins = roles

    @property
    def sequential(self):
        return self.ff is not None or self.latch is not None

    @property
    def scan(self):
        return self.ff is not None and "SI" in self.inputs and "SE" in self.inputs

    def transfer(self):
        """Classifies a one-input cell as 'buffer' or 'inverter', or returns None."""
        if self.sequential or self.gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = next(iter(self.outputs.values()))
        if function is None:
            return None
        expression = liberty_expression(function)
        pin = self.inputs[0]
        low, high = (evaluate(expression, {pin: value}) for value in (0, 1))
        if (low, high) == (0, 1):
            return "buffer"
        if (low, high) == (1, 0):
            return "inverter"
        return None

    def scan_output(self):
        """The scan flop's output pin and whether it inverts SI, from the ff group."""
        args, attrs = self.ff
        state, inverse = args[0], args[1]
        next_state = liberty_expression(attrs["next_state"])
        candidates = []
        for pin, function in self.outputs.items():
            if function is None:
                continue
            expression = liberty_expression(function)
            results = []
            for value in (0, 1):
                stored = evaluate(next_state, {"SE": 1, "SI": value, "D": 1 - value})
                results.append(evaluate(expression, {state: stored, inverse: 1 - stored}))
            if results == [0, 1]:
                candidates.append((pin, False))
            elif results == [1, 0]:
                candidates.append((pin, True))
        if len(candidates) != 1:
            raise CheckError(f"{self.name}: cannot tell the scan output from the Liberty file")
        return candidates[0]

    def verilog(self):
        ports = self.inputs + list(self.outputs)
        lines = [f"module {self.name} ({', '.join(ports)});"]
        lines += [f"  input {pin};" for pin in self.inputs]
        lines += [f"  output {pin};" for pin in self.outputs]
        if self.gate:
            if self.gate != "latch_posedge_precontrol":
                raise CheckError(f"{self.name}: clock gate type {self.gate} is not modelled")
            roles = self.gate_pins
            lines += [
                "  reg state;",
                f"  always @({roles['clock']} or {roles['enable']} or {roles['test']})",
                f"    if (!{roles['clock']})",
                f"      state = {roles['enable']} | {roles['test']};",
                f"  assign {roles['out']} = {roles['clock']} & state;",
            ]
        elif self.ff:
            args, attrs = self.ff
            if "clear" in attrs or "preset" in attrs:
                raise CheckError(f"{self.name}: flops with clear or preset are not modelled")
            clock = attrs["clocked_on"]
            edge = "negedge" if clock.startswith("!") else "posedge"
            lines += [f"  reg {args[0]};",
                      f"  wire {args[1]} = ~{args[0]};",
                      f"  always @({edge} {clock.lstrip('!')})",
                      f"    {args[0]} <= {liberty_expression(attrs['next_state'])};"]
            lines += [f"  assign {pin} = {liberty_expression(function)};"
                      for pin, function in self.outputs.items()]
        elif self.latch:
            args, attrs = self.latch
            if "clear" in attrs or "preset" in attrs:
                raise CheckError(f"{self.name}: latches with clear or preset are not modelled")
            enable = liberty_expression(attrs["enable"])
            data = liberty_expression(attrs["data_in"])
            lines += [f"  reg {args[0]};",
                      f"  wire {args[1]} = ~{args[0]};",
                      "  always @*",
                      f"    if ({enable})",
                      f"      {args[0]} = {data};"]
            lines += [f"  assign {pin} = {liberty_expression(function)};"
                      for pin, function in self.outputs.items()]
        else:
            for pin, function in self.outputs.items():
                if function is None:
                    raise CheckError(f"{self.name}: output {pin} has no function")
                lines.append(f"  assign {pin} = {liberty_expression(function)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def kit_cells(names):
    """Loads the Liberty view of each named kit cell (ASAP7 names end in the Vt tag)."""
    tags = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
    vts = set()
    for name in names:
        match = re.search(r"_ASAP7_75t_(\w+)$", name)
        if not match or match.group(1) not in tags:
            raise CheckError(f"cell {name} is not an ASAP7 standard cell")
        vts.add(tags[match.group(1)])
    groups = read_liberty(liberty_files(vts), set(names))
    missing = sorted(set(names) - set(groups))
    if missing:
        raise CheckError(f"no Liberty view for {', '.join(missing)}")
    return {name: Cell(name, group) for name, group in groups.items()}


# Verilog netlist

NETLIST_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
                           r"|/\*.*?\*/|//[^\n]*|(\S)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def port_bits(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def read_netlist(path):
    """Reads a structural netlist as written by OpenROAD or Yosys."""
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        if match.group(1) is not None:
            tokens.append(("id", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("id", match.group(2)))
        elif match.group(3) is not None:
            tokens.append(("num", match.group(3)))
        elif match.group(4) is not None:
            tokens.append(("punct", match.group(4)))
    modules = {}
    module = None
    statement = []
    for token in tokens:
        if token == ("id", "endmodule"):
            module = None
            statement = []
            continue
        if token != ("punct", ";"):
            statement.append(token)
            continue
        if not statement:
            continue
        statement, finished = [], statement
        head = finished[0][1]
        if head == "module":
            module = Module(finished[1][1])
            modules[module.name] = module
            module.ports = [value for kind, value in finished[2:] if kind == "id"]
        elif module is None:
            raise CheckError(f"{path}: statement outside a module near '{head}'")
        elif head in ("input", "output", "inout", "wire"):
            bounds = None
            rest = finished[1:]
            if rest and rest[0][1] == "[":
                bounds = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, value in rest:
                if kind != "id":
                    continue
                if head != "wire":
                    module.directions[value] = head
                if bounds is not None:
                    module.ranges[value] = bounds
        elif head == "assign":
            equals = finished.index(("punct", "="))
            left = net_bits(module, finished[1:equals])
            right = net_bits(module, finished[equals + 1:])
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns.extend(zip(left, right))
        else:
            read_instance(module, finished, path)
    return modules


def net_bits(module, tokens):
    """Bit nets of a connection expression, most significant first; None for a constant bit."""
    if not tokens:
        return []
    if tokens[0][1] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token[1] == "{":
                depth += 1
            elif token[1] == "}":
                depth -= 1
            if token[1] == "," and depth == 0:
                bits += net_bits(module, part)
                part = []
            else:
                part.append(token)
        return bits + net_bits(module, part)
    if tokens[0][0] == "num":
        literal = tokens[0][1]
        if "'" not in literal:
            return [None]
        width = int(literal.split("'")[0])
        return [None] * width
    name = tokens[0][1]
    if len(tokens) >= 4 and tokens[1][1] == "[":
        if len(tokens) >= 6 and tokens[3][1] == ":":
            return port_bits(name, (int(tokens[2][1]), int(tokens[4][1])))
        return [f"{name}[{tokens[2][1]}]"]
    return port_bits(name, module.ranges.get(name))


def read_instance(module, statement, path):
    cell = statement[0][1]
    position = 1
    if statement[position][1] == "#":
        depth = 0
        while True:
            value = statement[position][1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = statement[position][1]
    body = statement[position + 2:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index][1] == ".":
            pin = body[index + 1][1]
            depth = 0
            end = index + 2
            while True:
                value = body[end][1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = net_bits(module, body[index + 3:end])
            index = end + 1
        else:
            index += 1
    if name in module.instances:
        raise CheckError(f"{path}: instance {name} appears twice")
    module.instances[name] = (cell, pins)


def header_directions(path):
    """Port directions from an ANSI module header, for macros and black boxes."""
    directions = {}
    text = open(path).read()
    header = text[text.index("module"):text.index(");")]
    for line in header.splitlines():
        match = re.match(r"\s*(input|output|inout)\b.*?(\w+)\s*,?\s*(//.*)?$", line)
        if match:
            directions[match.group(2)] = match.group(1)
    return directions


def run_openroad_write(database, netlist):
    script = netlist + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(database)}}}\n"
                     f"write_verilog -remove_cells {{TAPCELL* FILLER*}} {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CheckError(f"openroad could not write a netlist from {database}\n{result.stdout}{result.stderr}")


# Tracing

class Design:
    def __init__(self, module, cells, macro_pins):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in module.directions.items():
            for bit in port_bits(port, module.ranges.get(port)):
                if direction == "input":
                    self.drivers[bit] = ("port", port, bit)
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right, None)
            if right is not None:
                self.loads[right].append(("assign", left, None))
        for name, (cell, pins) in module.instances.items():
            directions = self.pin_directions(cell, macro_pins)
            for pin, bits in pins.items():
                if pin not in directions:
                    raise CheckError(f"instance {name}: {cell} has no pin {pin}")
                width = len(bits)
                for position, net in enumerate(bits):
                    if net is None:
                        continue
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if directions[pin] == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers")
                        self.drivers[net] = ("cell", name, pin_bit)
                    else:
                        self.loads[net].append(("cell", name, pin_bit))

    def pin_directions(self, cell, macro_pins):
        if cell in self.cells:
            kit = self.cells[cell]
            directions = {pin: "input" for pin in kit.inputs}
            directions.update({pin: "output" for pin in kit.outputs})
            return directions
        if cell in macro_pins:
            return macro_pins[cell]
        raise CheckError(f"no view of cell {cell}")

    def pin_net(self, instance, pin):
        """The net on an instance pin: None for a constant, '' when the pin is open."""
        cell, pins = self.module.instances[instance]
        base, _, bit = pin.partition("[")
        bits = pins.get(base)
        if not bits:
            return ""
        if not bit:
            return bits[0]
        return bits[len(bits) - 1 - int(bit.rstrip("]"))]

    def trace_back(self, net, origin=None):
        """Follows a net back through buffers, inverters and scan flops (scan output to SI).

        Returns the flops met, from the far end, the inversions in those flops, the inverters
        between them and the driver where the walk stopped."""
        stages = []
        inversions = 0
        inverters = 0
        seen = set()
        while True:
            if net is None:
                return stages, inversions, inverters, ("constant", origin, None)
            if net == "":
                return stages, inversions, inverters, ("open", origin, None)
            if net in seen:
                return stages, inversions, inverters, ("loop", net, None)
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return stages, inversions, inverters, ("undriven", net, None)
            kind, name, pin = driver
            if kind == "port":
                return stages, inversions, inverters, driver
            if kind == "assign":
                net = name
                continue
            cell = self.module.instances[name][0]
            kit = self.cells.get(cell)
            if kit is None:
                return stages, inversions, inverters, driver
            if kit.scan:
                output, inverting = kit.scan_output()
                if pin != output:
                    return stages, inversions, inverters, driver
                stages.append(name)
                inversions += inverting
                net = self.pin_net(name, "SI")
                origin = f"{name}/SI"
                continue
            transfer = kit.transfer()
            if transfer is None:
                return stages, inversions, inverters, driver
            inverters += transfer == "inverter"
            net = self.pin_net(name, kit.inputs[0])
            origin = f"{name}/{kit.inputs[0]}"


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def describe(end):
    kind, name, pin = end
    if kind == "constant":
        return f"a constant on {name}" if name else "a constant"
    if kind == "open":
        return f"an open pin {name}"
    if kind == "loop":
        return f"a loop at net {name}"
    if kind == "undriven":
        return f"undriven net {name}"
    if kind == "port":
        return f"port {pin}"
    return f"{name}/{pin}"


def trace_chains(design, level, problems, notes):
    spec = LEVELS[level]
    chains = {}
    on_chain = {}
    for port in spec["chains"]:
        out_net = f"scan_out[{port}]"
        if out_net not in design.drivers and out_net not in design.loads:
            problems.append(f"chain {port}: port scan_out[{port}] is missing")
            continue
        stages, inversions, inverters, end = design.trace_back(out_net)
        stages.reverse()
        if end != ("port", "scan_in", f"scan_in[{port}]"):
            problems.append(f"chain {port}: broken, the walk back from scan_out[{port}] stops at "
                            f"{describe(end)} after {len(stages)} flops")
            chains[port] = {"length": None}
            on_chain.update((flop, port) for flop in stages)
            continue
        for flop in stages:
            if flop in on_chain:
                problems.append(f"chain {port}: flop {flop} is on chain {on_chain[flop]} too")
            on_chain[flop] = port
        if inverters % 2:
            problems.append(f"chain {port}: {plural(inverters, 'inverter')} between its flops, so its data "
                            "leaves inverted against what its flops give")
        chains[port] = {"length": len(stages), "inverting": inversions % 2, "inverters": inverters,
                        "first": stages[0] if stages else "-", "last": stages[-1] if stages else "-"}

    # Lane chains pass the top through the lane pins.
    passes = {}
    if spec["lane_ports"]:
        used = set()
        for port in spec["lane_ports"]:
            stages, _, inverters, end = design.trace_back(f"scan_out[{port}]")
            kind, name, pin = end
            if stages or kind != "cell" or design.module.instances[name][0] != spec["lane"] \
                    or not pin.startswith("scan_out["):
                problems.append(f"lane port scan_out[{port}] is reached from {describe(end)}"
                                f"{f' through {len(stages)} flops' if stages else ''}, not from a lane's scan_out")
                continue
            lane_pin = "scan_in" + pin[len("scan_out"):]
            lane_net = design.pin_net(name, lane_pin)
            before, _, inverters_in, start = design.trace_back(lane_net, f"{name}/{lane_pin}")
            if before or start != ("port", "scan_in", f"scan_in[{port}]"):
                problems.append(f"lane port scan_out[{port}] comes from {name}/{pin}, whose {lane_pin} "
                                f"is reached from {describe(start)}, not from scan_in[{port}]")
                continue
            if (name, pin) in used:
                problems.append(f"lane chain {name}/{pin} reaches two top ports")
            used.add((name, pin))
            passes[port] = {"lane": name, "pin": lane_pin.split("[")[1].rstrip("]"),
                            "length": 0, "inverting": 0, "inverters": inverters + inverters_in}
            if (inverters + inverters_in) % 2:
                problems.append(f"lane port scan_out[{port}]: {plural(inverters + inverters_in, 'inverter')} on "
                                "the way through the top, so the lane's data leaves inverted")
        lanes = [n for n, (cell, _) in design.module.instances.items() if cell == spec["lane"]]
        if len(used) != 4 * len(lanes) or len(lanes) != 4:
            problems.append(f"{len(used)} lane chains reach top ports, expected 16 from 4 lanes "
                            f"({len(lanes)} lanes found)")

    # Every scan flop on a chain, spares aside while their output is unused
    spares = 0
    orphans = []
    for name, (cell, pins) in design.module.instances.items():
        kit = design.cells.get(cell)
        if kit is None or not kit.sequential or name in on_chain:
            continue
        if not kit.scan:
            problems.append(f"flop {name} ({cell}) has no scan input")
            continue
        output = kit.scan_output()[0]
        loads = design.loads.get(design.pin_net(name, output), [])
        if name.startswith(SPARE_PREFIX) and not loads:
            spares += 1
            continue
        orphans.append(name)
    if orphans:
        problems.append(f"{len(orphans)} scan flops sit on no chain, for example {', '.join(orphans[:3])}")
    notes.append(f"{len(on_chain)} flops on chains, {spares} unused spare flops off the chains")
    traced = [port for port, chain in chains.items() if chain["length"] is not None]
    if len(traced) != CHAIN_COUNT:
        problems.append(f"{len(traced)} of the level's {CHAIN_COUNT} chains traced")
    return chains, passes


# Simulation

def macro_views(module, level):
    """Pin directions and simulation files of the cells that are not in the kit."""
    views = {}
    files = []
    stubs = []
    for cell in sorted({cell for cell, _ in module.instances.values()}):
        if "_ASAP7_75t_" in cell:
            continue
        model = os.path.join(MODELS, f"{cell}.sv")
        if os.path.exists(model):
            views[cell] = header_directions(model)
            files.append(model)
        elif cell == LEVELS[level]["lane"]:
            views[cell] = header_directions(os.path.join(ROOT, "rtl", f"{cell}.sv"))
            stubs.append(cell)
        else:
            raise CheckError(f"no model or view for cell {cell}")
    return views, files, stubs


def lane_stub(module, cell, directions):
    """A black-box lane whose scan_out follows scan_in, with every other output unknown."""
    widths = {}
    for instance_cell, pins in module.instances.values():
        if instance_cell != cell:
            continue
        for pin, bits in pins.items():
            widths[pin] = max(widths.get(pin, 0), len(bits))
    lines = [f"module {cell} ({', '.join(sorted(widths))});"]
    for pin in sorted(widths):
        range_text = f"[{widths[pin] - 1}:0] " if widths[pin] > 1 else ""
        lines.append(f"  {directions[pin]} {range_text}{pin};")
    for pin in sorted(widths):
        if directions[pin] == "output":
            value = "scan_in" if pin == "scan_out" else f"{{{widths[pin]}{{1'bx}}}}"
            lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def testbench(module, cycles, pattern_file, trace_file):
    lines = ["`timescale 1ps/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.ports:
        bounds = module.ranges.get(port)
        range_text = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        kind = "reg" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {range_text}{port};")
        connections.append(f".{port}({port})")
    scan_bits = module.ranges["scan_in"][0] + 1
    lines += [f"  reg [{scan_bits - 1}:0] pattern [0:{cycles - 1}];",
              "  integer cycle;",
              "  integer trace;",
              f"  {module.name} dut ({', '.join(connections)});",
              "  initial begin"]
    for port in module.ports:
        if module.directions[port] == "input" and port not in ("scan_in",):
            value = {"scan_en": "1'b1", "rst_n": "1'b1"}.get(port, "0")
            lines.append(f"    {port} = {value};")
    lines += [f"    $readmemb(\"{pattern_file}\", pattern);",
              f"    trace = $fopen(\"{trace_file}\", \"w\");",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in = pattern[cycle];",
              "      #100;",
              "      $fwrite(trace, \"%b\\n\", scan_out);",
              f"      #{SHIFT_PERIOD_PS // 2 - 100};",
              "      clk = 1'b1;",
              f"      #{SHIFT_PERIOD_PS // 2};",
              "      clk = 1'b0;",
              "    end",
              "    $fclose(trace);",
              "    $display(\"scan_shift_tb: %0d cycles\", cycle);",
              "    $finish;",
              "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


def observed_shift(sent, seen, start):
    """Describes a chain's output from cycle start on against its input."""
    sent = numpy.array(sent, dtype=numpy.int8)
    seen = numpy.array([int(bit) if bit in "01" else -1 for bit in seen], dtype=numpy.int8)
    unknown = int(numpy.sum(seen[start:] < 0))
    if unknown == len(seen) - start:
        return f"the output is unknown in all {unknown} cycles from cycle {start} on"
    best = None
    for lag in range(len(sent) - MARGIN + 1):
        window = seen[lag:]
        reference = sent[:len(window)]
        for polarity in (0, 1):
            share = float(numpy.mean(window == (reference ^ polarity)))
            if best is None or share > best[2]:
                best = (lag, polarity, share)
    lag, polarity, share = best
    inverted = ", inverted" if polarity else ", not inverted"
    if share == 1.0:
        return f"the output is the input delayed by {lag} cycles{inverted}"
    return (f"{unknown} output bits are unknown from cycle {start} on, and at best {100 * share:.0f}% "
            f"of bits match the input, at a delay of {lag} cycles{inverted}")


def simulate(netlist, module, level, cells, views, files, stubs, expected, work, problems, notes):
    ports = module.ranges["scan_in"][0] + 1
    longest = max(chain["length"] or 0 for chain in expected.values())
    length = longest + MARGIN
    cycles = length + longest
    generator = random.Random(1)
    sent = {port: [generator.getrandbits(1) for _ in range(cycles)] for port in range(ports)}
    pattern_file = os.path.join(work, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(sent[port][cycle]) for port in reversed(range(ports))) + "\n")

    models = os.path.join(work, "cells.v")
    with open(models, "w") as handle:
        for name in sorted(cells):
            handle.write(cells[name].verilog())
        for cell in stubs:
            handle.write(lane_stub(module, cell, views[cell]))
    trace_file = os.path.join(work, "scan_out.txt")
    bench = os.path.join(work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(module, cycles, pattern_file, trace_file))

    binary = os.path.join(work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench, netlist, models] + files
    started = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed\n{result.stdout}{result.stderr}")
    compiled = time.time() - started
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, cwd=work)
    ran = time.time() - started - compiled
    if result.returncode != 0 or f"scan_shift_tb: {cycles} cycles" not in result.stdout:
        raise CheckError(f"the simulation did not finish\n{result.stdout}{result.stderr}")
    notes.append(f"Icarus: {cycles} shift cycles at {SHIFT_PERIOD_PS} ps, compiled in {compiled:.0f} s, "
                 f"ran in {ran:.0f} s")

    lines = open(trace_file).read().split()
    if len(lines) != cycles:
        raise CheckError(f"{trace_file} has {len(lines)} lines, expected {cycles}")
    seen = {port: [line[ports - 1 - port] for line in lines] for port in range(ports)}
    results = {}
    for port, chain in expected.items():
        chain_length = chain["length"]
        if chain_length is None:
            results[port] = None
            notes.append(f"chain {port}, broken in the trace: {observed_shift(sent[port], seen[port], 0)}")
            continue
        mismatches = [cycle for cycle in range(chain_length, cycles)
                      if seen[port][cycle] != str(sent[port][cycle - chain_length] ^ chain["inverting"])]
        results[port] = mismatches
        if not mismatches:
            continue
        first = mismatches[0]
        polarity = "inverting" if chain["inverting"] else "true"
        problems.append(f"chain {port}: {len(mismatches)} of {cycles - chain_length} bits differ from the "
                        f"expected stream (length {chain_length}, {polarity}), "
                        f"first at cycle {first} (got {seen[port][first]}); "
                        f"{observed_shift(sent[port], seen[port], chain_length)}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist (.v) or database (.odb) of the level")
    parser.add_argument("level", choices=sorted(LEVELS), help="the level's module name")
    parser.add_argument("--work", help="folder for generated files (default build/scan/<level>)")
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan", args.level))
    os.makedirs(work, exist_ok=True)
    problems = []
    notes = []
    try:
        netlist = os.path.abspath(args.netlist)
        if not os.path.exists(netlist):
            raise CheckError(f"{args.netlist} not found")
        if netlist.endswith(".odb"):
            written = os.path.join(work, os.path.basename(netlist)[:-4] + ".v")
            run_openroad_write(netlist, written)
            netlist = written
        modules = read_netlist(netlist)
        if args.level not in modules:
            raise CheckError(f"{args.netlist} has no module {args.level}")
        module = modules[args.level]
        lane = LEVELS[args.level]["lane"]
        if lane and lane in modules and modules[lane].instances:
            raise CheckError(f"{lane} has a body in {args.netlist}; the top is checked with black-box lanes")
        for port in ("clk", "rst_n", "scan_en", "scan_in", "scan_out"):
            if port not in module.directions:
                raise CheckError(f"{args.level} has no port {port}")
        spec = LEVELS[args.level]
        width = len(spec["chains"]) + len(spec["lane_ports"])
        for port in ("scan_in", "scan_out"):
            bounds = module.ranges.get(port)
            if bounds is None or sorted(bounds) != [0, width - 1]:
                raise CheckError(f"{args.level} port {port} is not [{width - 1}:0]")

        kit_names = {cell for cell, _ in module.instances.values() if "_ASAP7_75t_" in cell}
        cells = kit_cells(kit_names)
        views, files, stubs = macro_views(module, args.level)
        design = Design(module, cells, views)
        chains, passes = trace_chains(design, args.level, problems, notes)
        for port in sorted(chains):
            chain = chains[port]
            if chain["length"] is None:
                continue
            polarity = "inverting" if chain["inverting"] else "true"
            print(f"scan_shift: chain {port}: {chain['length']} flops ({polarity}), "
                  f"{plural(chain['inverters'], 'inverter')} between them, "
                  f"from {chain['first']} to {chain['last']}")
        if passes:
            inverters = sum(chain["inverters"] for chain in passes.values())
            print(f"scan_shift: {len(passes)} lane chains pass through the top, "
                  f"{plural(inverters, 'inverter')} on them")
        if not any(chain["length"] is not None for chain in chains.values()):
            raise CheckError("no chain could be traced, so nothing was simulated")
        expected = dict(chains)
        expected.update(passes)
        results = simulate(netlist, module, args.level, cells, views, files, stubs, expected, work,
                           problems, notes)
        for port in sorted(chains):
            mismatches = results[port]
            if mismatches is None:
                continue
            status = "as expected" if not mismatches else "NOT as expected"
            print(f"scan_shift: chain {port}: shift out {status}")
        failed_passes = [port for port in passes if results[port]]
        if passes:
            print(f"scan_shift: lane pass-throughs: {len(passes) - len(failed_passes)} of {len(passes)} "
                  "shift as expected")
    except CheckError as error:
        problems.append(str(error))
    for note in notes:
        print(f"scan_shift: {note}")
    for problem in problems:
        print(f"scan_shift FAIL: {problem}")
    verdict = "PASS" if not problems else "FAIL"
    print(f"scan_shift {args.level}: {verdict} ({len(problems)} problems, {time.time() - started:.0f} s)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
