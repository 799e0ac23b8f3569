#!/usr/bin/env python3
"""Proves the logic that B1 changed in a gate netlist against the patched RTL, by exhaustive evaluation.

Each changed point is traced back through gates to scan flops and ports, and its function over
those is compared with the RTL expression for every input combination. A flop stores D, so its
QN is the inverse of the stored value.
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")


def read_functions():
    functions = {}
    for path in sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_*_SS_nldm_*.lib*"))):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bcell\s*\(|\Z)", text, re.S):
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"",
                                   cell.group(2), re.S):
                functions.setdefault(cell.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def python_expression(function):
    text = function.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ")
    if "^" in text:
        raise ValueError(f"unsupported function {function}")
    return re.sub(r"\b([A-Z]\w*)\b", r"pins['\1']", text)


def read_netlist(path):
    text = open(path).read()
    instances = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
    return instances


def name_of(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "L", "H", "CON", "SN", "GCLK"):
                drivers[net] = (name, pin)
    return drivers


class Cone:
    def __init__(self, instances, drivers, functions):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions

    def leaves(self, net, found=None):
        """Flop outputs and ports that the net depends on, as (instance or port, pin)."""
        found = [] if found is None else found
        driver = self.drivers.get(net)
        if driver is None:
            leaf = ("port", net)
        else:
            name, pin = driver
            cell = self.instances[name][0]
            leaf = (name, pin) if cell.startswith(("SDFH", "DFF")) else None
        if leaf is not None:
            if leaf not in found:
                found.append(leaf)
            return found
        for pin, source in self.instances[driver[0]][1].items():
            if pin != driver[1] and pin not in ("VDD", "VSS"):
                self.leaves(source, found)
        return found

    def value(self, net, assignment, memo):
        if net in memo:
            return memo[net]
        driver = self.drivers.get(net)
        if driver is None:
            result = assignment[("port", net)]
        else:
            name, pin = driver
            cell, connections = self.instances[name]
            if cell.startswith(("SDFH", "DFF")):
                result = assignment[(name, pin)]
            else:
                function = self.functions[cell][pin]
                pins = {input_pin: self.value(source, assignment, memo)
                        for input_pin, source in connections.items() if input_pin != pin and re.search(
                            rf"\b{input_pin}\b", function)}
                result = bool(eval(python_expression(function), {}, {"pins": pins}))
        memo[net] = result
        return result


def prove(cone, label, net, expected, named):
    leaves = cone.leaves(net)
    missing = [leaf for leaf in leaves if leaf not in named.values()]
    if missing:
        return f"FAIL {label}: depends on {missing[:3]} outside the RTL expression"
    order = list(named)
    for bits in itertools.product((False, True), repeat=len(order)):
        values = dict(zip(order, bits))
        assignment = {named[key]: values[key] for key in order}
        if cone.value(net, assignment, {}) != bool(expected(values)):
            return f"FAIL {label}: differs at {values}"
    return f"pass {label}: {net} over {len(leaves)} flop and port outputs, {2 ** len(order)} combinations"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--flag-flop", required=True, help="instance of the spare flop that holds the clip flag")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    functions = read_functions()
    instances = read_netlist(arguments.netlist)
    drivers = name_of(instances)
    cone = Cone(instances, drivers, functions)
    results = []

    def qn(flop):
        return (flop, "QN")

    def d_net(flop):
        return instances[flop][1]["D"]

    # Truncate LSB: D = rst & (update[12] | |update[11:0]); every register below stores its value.
    for part in "iq":
        truncate = f"u_lattice/truncate_{part}[0]$_SDFF_PN0_"
        named = {"reset_low": qn("u_lattice/local_rst_n$_DFF_P_")}
        named.update({f"update_low{bit}": qn(f"u_lattice/u_cmul/update_{part}[{bit}]$_SDFF_PN0_")
                      for bit in range(13)})

        def expected(values):
            update = [not values[f"update_low{bit}"] for bit in range(13)]
            return (not values["reset_low"]) and any(update)
        results.append(prove(cone, f"truncate_{part}[0] next state", d_net(truncate), expected, named))

    # Clip flag: the spare flop stores the inverse of sticky[3].
    flag = arguments.flag_flop
    named = {
        "flag": qn(flag),
        "reset_low": qn("u_ring_node/local_rst_n$_DFF_P_"),
        "valid_low": qn("ring_in_valid_q$_SDFF_PN0_"),
        "command1_low": qn("ring_in_data_q[27]$_SDFF_PN0_"),
        "command0_low": qn("ring_in_data_q[26]$_SDFF_PN0_"),
        "out_valid_low": qn("u_lane_out/out_valid$_SDFF_PN0_"),
        "clip_low": qn("u_lane_out/clip$_SDFFE_PN0P_"),
    }

    def event(values):
        return (not values["out_valid_low"]) and (not values["clip_low"])

    def status_word(values):
        return (not values["valid_low"]) and (not values["command1_low"]) and values["command0_low"]

    def flag_next(values):
        sticky = values["flag"]
        following = (not values["reset_low"]) and ((False if status_word(values) else sticky) or event(values))
        return not following
    results.append(prove(cone, "sticky[3] next state (stored inverted)", d_net(flag), flag_next, named))

    results.append(prove(cone, "status[3] = sticky[3] | output_clip", "b1_clip_status",
                         lambda values: values["flag"] or event(values), named))

    with open(arguments.report, "w") as out:
        out.write("\n".join(results) + "\n")
    print("\n".join(results))
    return 1 if any(line.startswith("FAIL") for line in results) else 0


if __name__ == "__main__":
    sys.exit(main())
