#!/usr/bin/env python3
"""Flops of the lane RTL by register, with and without a synchronous reset, as Yosys infers them.

With --netlist, the RTL's register bits are instead compared with the flops of a synthesized lane
netlist. Every bit that the netlist lacks must match an entry of the --dropped file, and every
netlist flop must name an RTL register bit; otherwise the check fails.
"""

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


# Flop list against a netlist

# The flow's reading of the RTL (ORFS synth_preamble.tcl with the lane's slang front end), then
# the lane's canonicalization, which gives each flop the name that synthesis will give it. The
# coarse pass that follows is synthesis's own up to the gate mapping; it shows how a dropped bit
# goes.
FLOW_READ = """yosys -import
yosys read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top pimc_lane {sources}
yosys setattr -unset init
yosys hierarchy -top pimc_lane
set ::env(SYNTH_KEEP_REGISTERS) 1
source {canonicalize}
yosys write_json {rtl_json}
yosys synth -top pimc_lane -run :fine
yosys write_json {coarse_json}
"""

NETLIST_FLOP = re.compile(r"\s*((?:DFF|SDF)\w*)\s+(\S+)\s*\(")
DROPPED_KINDS = ("unused", "constant", "copy")


def module_path(name):
    """Instance path of a uniquified module, pimc_basis$pimc_lane.u_basis -> 'u_basis.'"""
    name = name.lstrip("\\")
    return name.split("$pimc_lane.", 1)[1] + "." if "$pimc_lane." in name else ""


def bit_names(module):
    """Every named bit of a module: {bit: [(hidden, not a register name, name), ...]}"""
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        width = len(net["bits"])
        register = net.get("attributes", {}).get("register_name")
        for index, bit in enumerate(net["bits"]):
            label = name if width == 1 and offset == 0 else f"{name}[{index + offset}]"
            names[bit].append((net.get("hide_name", 0), 0 if register else 1, label))
    return names


def flow_elaborate(sources, work):
    os.makedirs(work, exist_ok=True)
    stubs = os.path.join(work, "stubs.sv")
    with open(stubs, "w") as handle:
        handle.write(STUBS)
    rtl_json = os.path.join(work, "rtl_registers.json")
    coarse_json = os.path.join(work, "rtl_coarse.json")
    script = os.path.join(work, "flow_read.tcl")
    with open(script, "w") as handle:
        handle.write(FLOW_READ.format(sources=" ".join([stubs] + sources), rtl_json=rtl_json,
                                      coarse_json=coarse_json,
                                      canonicalize=os.path.join(ROOT, "flow", "scripts", "synth_canonicalize.tcl")))
    log = os.path.join(work, "yosys_flow_read.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-c", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"yosys failed, see {log}\n{result.stderr[-2000:]}")
    return json.load(open(rtl_json))["modules"], json.load(open(coarse_json))["modules"]


def by_path(modules):
    return {module_path(name): module for name, module in modules.items()
            if not module.get("attributes", {}).get("blackbox")}


def register_bits(modules):
    """RTL flop bits: {primary name with its path: (path, every name of the bit in its module)}"""
    registers = {}
    for path, module in by_path(modules).items():
        names = bit_names(module)
        for cell in module["cells"].values():
            if cell["type"].startswith("$") and "ff" in cell["type"]:
                for bit in cell["connections"]["Q"]:
                    labels = [label for _, _, label in sorted(names[bit])]
                    registers[path + labels[0]] = (path, labels)
    return registers


def netlist_flops(path):
    """Flop instances of a hierarchical netlist, by path and register bit: the name that synthesis
    gives a flop is its register bit's, with the cell type after a $ and, on a turned flop, .turned
    after that."""
    flops = {}
    module = ""
    for line in open(path):
        match = re.match(r"module\s+(\S+)", line)
        if match:
            module = module_path(match.group(1))
            continue
        match = NETLIST_FLOP.match(line)
        if match:
            name = re.sub(r"\$_[A-Z0-9_]+_(\.turned)?$", "", match.group(2).lstrip("\\"))
            flops[module + name] = match.group(1)
    return flops


def synthesis_view(coarse, path, labels):
    """How the coarse pass leaves a register bit: removed, constant, merged, or a flop whose next
    state another bit shares"""
    module = coarse.get(path)
    if module is None:
        return "removed"
    names = bit_names(module)
    by_label = {label: bit for bit, entries in names.items() for _, _, label in entries}
    bit = next((by_label[label] for label in labels if label in by_label), None)
    if bit is None:
        return "removed"
    if isinstance(bit, str):
        return f"constant {bit}"
    others = sorted(label for label, other in by_label.items()
                    if other == bit and label not in labels and not label.startswith("$"))
    if others:
        return f"merged with {path}{others[0]}"
    data = {}
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and "ff" in cell["type"]:
            for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
                data[q] = d
    if bit not in data:
        read = any(bit in bits for cell in module["cells"].values()
                   for port, bits in cell["connections"].items()
                   if cell.get("port_directions", {}).get(port, "input") == "input")
        return "logic" if read else "unread"
    twins = sorted(sorted(names[q])[0][2] for q, d in data.items() if q != bit and d == data[bit])
    return f"same next state as {path}{twins[0]}" if twins else "still a flop"


def name_pattern(register):
    """Regex of a register name, where * stands for any text within an index and [a:b] for any index
    from a to b"""
    parts = []
    for part in re.split(r"(\*|\[\d+:\d+\])", register):
        match = re.match(r"\[(\d+):(\d+)\]$", part)
        if part == "*":
            parts.append("[^.]*")
        elif match:
            low, high = sorted(int(value) for value in match.groups())
            parts.append(r"\[(?:" + "|".join(str(value) for value in range(low, high + 1)) + r")\]")
        else:
            parts.append(re.escape(part))
    return re.compile("".join(parts) + "$")


def read_dropped(path):
    """Entries NAME KIND REASON. NAME ends in a bit or a bit range [high:low] unless the register
    has one bit; before that, * stands for any text within an index and [a:b] for an index range."""
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) < 3 or fields[1] not in DROPPED_KINDS:
            sys.exit(f"{path}:{number}: expected NAME KIND REASON with KIND one of {', '.join(DROPPED_KINDS)}")
        name, kind, reason = fields
        match = re.match(r"(.*)\[(\d+)(?::(\d+))?\]$", name)
        if match:
            register = match.group(1)
            high = int(match.group(2))
            low = int(match.group(3)) if match.group(3) is not None else high
            bits = range(min(high, low), max(high, low) + 1)
        else:
            register, bits = name, None
        pattern = name_pattern(register)
        entries.append({"name": name, "kind": kind, "reason": reason, "pattern": pattern, "bits": bits,
                        "matched": []})
    return entries


def explain(entries, bit):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    for entry in entries:
        if entry["bits"] is None:
            if entry["pattern"].match(bit):
                return entry
        elif match and entry["pattern"].match(match.group(1)) and int(match.group(2)) in entry["bits"]:
            return entry
    return None


def compare(args):
    rtl, coarse = flow_elaborate(lane_sources(args.rtl, args.overlay), args.work)
    registers = register_bits(rtl)
    coarse = by_path(coarse)
    flops = netlist_flops(args.netlist)
    entries = read_dropped(args.dropped)
    owner = {path + label: name for name, (path, labels) in registers.items() for label in labels}

    def kept(name):
        path, labels = registers[name]
        return any(path + label in flops for label in labels)

    dropped = sorted(name for name in registers if not kept(name))
    unpaired = sorted(name for name in flops if name not in owner)
    unexplained = []
    for name in dropped:
        entry = explain(entries, name)
        if entry:
            entry["matched"].append(name)
        else:
            unexplained.append(name)

    print(f"c0_flops: {args.netlist}")
    print(f"c0_flops: {len(registers)} RTL register bits, {len(flops)} netlist flops, {len(dropped)} bits dropped, "
          f"{len(unpaired)} netlist flops without an RTL register bit")
    for entry in entries:
        if not entry["matched"]:
            print(f"  note: {entry['name']} matches no dropped bit")
            continue
        views = sorted({re.sub(r" (with|as) \S+$", "", synthesis_view(coarse, *registers[name])) for name in entry["matched"]})
        print(f"  {len(entry['matched']):4d}  {entry['name']:34s} {entry['kind']:9s} (coarse pass: {', '.join(views)}) "
              f"{entry['reason']}")
    for name in unexplained:
        print(f"  unexplained: {name} (coarse pass: {synthesis_view(coarse, *registers[name])})")
    for name in unpaired:
        print(f"  unpaired: netlist flop {name} ({flops[name]}) names no RTL register bit")
    if args.list:
        with open(args.list, "w") as handle:
            for name in sorted(registers):
                handle.write(f"{'kept' if kept(name) else 'dropped':8s} {name}\n")
    if unexplained or unpaired:
        print(f"c0_flops: FAIL, {len(unexplained)} dropped bits unexplained, {len(unpaired)} netlist flops unpaired")
        return 1
    print(f"c0_flops: PASS, every dropped bit explained ({len(dropped)}), every netlist flop paired")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="copy of rtl/ to read")
    parser.add_argument("--overlay", help="folder whose files replace those of the same name")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "c0", "flops"))
    parser.add_argument("--json", help="write the groups here")
    parser.add_argument("--netlist", help="synthesized lane netlist to compare the RTL's flops with")
    parser.add_argument("--dropped", default=os.path.join(ROOT, "eco", "c0_flops_dropped.txt"),
                        help="register bits that synthesis may drop, with the reason")
    parser.add_argument("--list", help="with --netlist, write every RTL register bit, kept or dropped, here")
    args = parser.parse_args()

    if args.netlist:
        return compare(args)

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
