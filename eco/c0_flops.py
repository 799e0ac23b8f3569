#!/usr/bin/env python3
"""Flops of the lane RTL by register, with and without a synchronous reset, as Yosys infers them."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The two kit cells and the macro stay as black boxes.
STUBS = """\
(* blackbox *) module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module TIELOx1_ASAP7_75t_L (output L); endmodule
(* blackbox *) module fakeram7_64x28 (output [27:0] rd_out, input [5:0] addr_in, input we_in,
  input [27:0] wd_in, input clk, input ce_in); endmodule
"""

RESET_TYPES = ("$sdff", "$sdffe", "$sdffce")
PLAIN_TYPES = ("$dff", "$dffe")
COMBINING_TYPES = ("$not", "$logic_not", "$or", "$logic_or", "$reduce_or", "$reduce_bool", "$and", "$logic_and",
                   "$reduce_and")


def lane_sources(rtl, overlay):
    """The lane's files from rtl, each taken from overlay instead where overlay has it."""
    files = json.load(open(os.path.join(ROOT, "designs", "pimc_lane.json")))["files"]
    sources = []
    for path in files:
        name = os.path.basename(path)
        if overlay and os.path.exists(os.path.join(overlay, name)):
            sources.append(os.path.join(overlay, name))
        else:
            sources.append(os.path.join(rtl, name))
    return sources


def elaborate(sources, work):
    os.makedirs(work, exist_ok=True)
    stubs = os.path.join(work, "stubs.sv")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    netlist = os.path.join(work, "lane_flops.json")
    # Synthesis drops flops that only the assertions read, so those go before the count. It also
    # drops constant bits, which this count keeps, so it lands some 300 flops above synthesis.
    script = (f"read_slang --no-implicit-memories {stubs} {' '.join(sources)} --top pimc_lane; "
              f"hierarchy -top pimc_lane; proc; flatten; chformal -remove; opt_clean; opt_dff; "
              f"opt_clean -purge; write_json {netlist}")
    log = os.path.join(work, "yosys_flops.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {log}\n{result.stderr[-2000:]}")
    return json.load(open(netlist))["modules"]["pimc_lane"]


def register_name(cell, netnames, bit_names):
    """Name of the register a flop cell drives: the netname of its first Q bit."""
    bits = cell["connections"]["Q"]
    name = bit_names.get(bits[0], cell.get("attributes", {}).get("src", "?"))
    # Generate blocks and array elements collapse into one group per register.
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"\.(g_\w+)\[\*\]", r".\1", name)
    return name


def reset_bits(module, bit_names):
    """Bits that carry a local reset: the reset copies and the gates that combine them."""
    drivers = {}
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell
    found = set()

    def carries_reset(bit, depth):
        if re.search(r"(rst|reset)_n$", bit_names.get(bit, "")):
            return True
        cell = drivers.get(bit)
        if depth == 0 or cell is None or cell["type"] not in COMBINING_TYPES:
            return False
        return any(carries_reset(source, depth - 1)
                   for port, direction in cell["port_directions"].items() if direction == "input"
                   for source in cell["connections"][port] if isinstance(source, int))

    for cell in module["cells"].values():
        if cell["type"] in RESET_TYPES:
            bit = cell["connections"]["SRST"][0]
            if carries_reset(bit, 3):
                found.add(bit)
    return found


def count(module):
    """Flops by register: [with a local reset, without]. A flop that loads a constant under some
    other signal (a restart, a sign) is an sdff to Yosys, but it counts as without."""
    netnames = module["netnames"]
    bit_names = {}
    for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for bit in net["bits"]:
            bit_names.setdefault(bit, name)
    resets = reset_bits(module, bit_names)
    groups = defaultdict(lambda: [0, 0])
    for cell in module["cells"].values():
        if cell["type"] in RESET_TYPES or cell["type"] in PLAIN_TYPES:
            width = len(cell["connections"]["Q"])
            reset = cell["type"] in RESET_TYPES and cell["connections"]["SRST"][0] in resets
            groups[register_name(cell, netnames, bit_names)][0 if reset else 1] += width
        elif "ff" in cell["type"] and cell["type"].startswith("$"):
            sys.exit(f"flop type {cell['type']} is not counted")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="copy of rtl/ to read")
    parser.add_argument("--overlay", help="folder whose files replace those of the same name")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "c0", "flops"))
    parser.add_argument("--json", help="write the groups here")
    args = parser.parse_args()

    groups = count(elaborate(lane_sources(args.rtl, args.overlay), args.work))
    reset_total = sum(value[0] for value in groups.values())
    plain_total = sum(value[1] for value in groups.values())
    for name in sorted(groups):
        print(f"{groups[name][0]:6d} {groups[name][1]:6d}  {name}")
    print(f"c0_flops: {reset_total} flops with a synchronous reset, {plain_total} without, "
          f"{reset_total + plain_total} in all")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({name: {"reset": value[0], "plain": value[1]} for name, value in groups.items()},
                      handle, indent=1, sort_keys=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
