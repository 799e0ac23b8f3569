#!/usr/bin/env python3
"""Holds a placed database and its flow settings to the floorplan, scan and spare targets."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict
from fnmatch import fnmatchcase

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DUMP = r"""
set block [ord::get_db_block]
set out [open $::env(DUMP_FILE) w]
set dbu [$block getDbUnitsPerMicron]
proc box {b} {
  global dbu
  return [format "%.4f %.4f %.4f %.4f" [expr {double([$b xMin]) / $dbu}] [expr {double([$b yMin]) / $dbu}] \
    [expr {double([$b xMax]) / $dbu}] [expr {double([$b yMax]) / $dbu}]]
}
proc net_name {term} {
  set net [$term getNet]
  if {$net eq "NULL"} { return "-" }
  return [$net getName]
}
puts $out "die\t[box [$block getDieArea]]"
puts $out "core\t[box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "row\t[box [$row getBBox]]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[net_name $iterm]"
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    lappend pins "[[$iterm getMTerm] getName]:$direction=[net_name $iterm]"
  }
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[$inst getOrient]\t[$inst getPlacementStatus]\t[box [$inst getBBox]]\t[join $pins { }]"
}
foreach bterm [$block getBTerms] {
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
      lappend boxes [box $shape]
    }
  }
  puts $out "port\t[$bterm getName]\t[$bterm getSigType]\t[net_name $bterm]\t[join [lsort -unique $layers] ,]\t[lindex $boxes 0]"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      lappend layers [[$wire getTechLayer] getName]
    }
  }
  puts $out "supply\t[$net getName]\t[join [lsort -unique $layers] ,]"
}
close $out
"""


def read_settings(path):
    """Reads plain 'export NAME = value' lines of an ORFS config.mk."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def dump_database(database, settings_path):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "dump.tcl")
        facts = os.path.join(scratch, "facts.tsv")
        with open(script, "w") as handle:
            handle.write(f"read_db {{{os.path.abspath(database)}}}\n" + DUMP)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=dict(os.environ, DUMP_FILE=facts),
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(facts):
            sys.exit(f"check_floorplan: openroad could not read {database}\n{result.stdout}{result.stderr}")
        return open(facts).read().splitlines()


class Design:
    def __init__(self, lines):
        self.rows = []
        self.insts = {}
        self.ports = {}
        self.supplies = {}
        for line in lines:
            kind, *fields = line.split("\t")
            if kind in ("die", "core"):
                setattr(self, kind, tuple(map(float, fields[0].split())))
            elif kind == "row":
                self.rows.append(tuple(map(float, fields[0].split())))
            elif kind == "inst":
                name, master, mtype, orient, status, box, pins = fields
                connections = {}
                for pin in pins.split():
                    term, net = pin.split("=", 1)
                    connections[term.split(":")[0]] = (term.split(":")[1] if ":" in term else "supply", net)
                self.insts[name] = dict(master=master, type=mtype, orient=orient, status=status,
                                        box=tuple(map(float, box.split())), pins=connections)
            elif kind == "port":
                name, sigtype, net, layers, box = fields
                self.ports[name] = dict(type=sigtype, net=net, layers=layers.split(",") if layers else [],
                                        box=tuple(map(float, box.split())) if box else None)
            elif kind == "supply":
                self.supplies[fields[0]] = fields[1].split(",") if fields[1] else []
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, inst in self.insts.items():
            for term, (direction, net) in inst["pins"].items():
                if net == "-" or direction == "supply":
                    continue
                if direction == "out":
                    self.drivers[net] = (name, term)
                else:
                    self.loads[net].append((name, term))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


def matches(name, patterns):
    return any(fnmatchcase(name, pattern) for pattern in patterns)


def check(design, settings, limits, failures, notes):
    core = design.core
    macros = {n: i for n, i in design.insts.items() if i["type"] == "BLOCK"}
    cells = {n: i for n, i in design.insts.items() if i["type"] != "BLOCK"}
    fill = {"CORE_SPACER"}

    # Utilization: cells, taps and macros over the core
    used = sum(area(i["box"]) for i in cells.values() if i["type"] not in fill)
    used += sum(area(i["box"]) for i in macros.values())
    utilization = 100 * used / area(core)
    if "CORE_UTILIZATION_TARGET" in settings:
        target = float(settings["CORE_UTILIZATION_TARGET"])
        tolerance = float(settings.get("CORE_UTILIZATION_TOLERANCE", 2))
        notes.append(f"utilization {utilization:.1f}% (target {target:g} +/- {tolerance:g})")
        if abs(utilization - target) > tolerance:
            failures.append(f"utilization {utilization:.1f}% is outside {target:g} +/- {tolerance:g}")
    else:
        notes.append(f"utilization {utilization:.1f}% (no target at this level)")

    # Vt mix: SLVT at most 25% of the cells
    logic = [i for i in cells.values() if i["type"] not in fill]
    slvt = sum(1 for i in logic if i["master"].endswith("_ASAP7_75t_SL"))
    notes.append(f"SLVT {slvt} of {len(logic)} cells ({100 * slvt / len(logic):.1f}%)")
    if slvt > 0.25 * len(logic):
        failures.append(f"SLVT is {100 * slvt / len(logic):.1f}% of cells, over 25%")

    # Macros: orientation, inside the core, flush with an edge or a flush neighbour, keep-outs
    orientation = settings.get("MACRO_ORIENTATION", "R0").split()
    halo = float(settings.get("MACRO_HALO", 0))
    for name, macro in macros.items():
        if macro["orient"] not in orientation:
            failures.append(f"macro {name} is {macro['orient']}, not {' or '.join(orientation)}")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            failures.append(f"macro {name} is {macro['status']}, not fixed")
        box = macro["box"]
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            failures.append(f"macro {name} lies outside the core")
    flush = {n for n, m in macros.items()
             if min(abs(m["box"][0] - core[0]), abs(m["box"][1] - core[1]),
                    abs(core[2] - m["box"][2]), abs(core[3] - m["box"][3])) <= 0.05}
    # A stacked macro may stand the stacking gap away from a flush neighbour
    stack_gap = float(settings.get("MACRO_STACK_GAP", 0)) + 0.05
    grew = True
    while grew:
        grew = False
        for name, macro in macros.items():
            if name not in flush and any(distance(macro["box"], macros[f]["box"]) <= stack_gap for f in flush):
                flush.add(name)
                grew = True
    for name in sorted(set(macros) - flush):
        failures.append(f"macro {name} leaves a gap to the core edge")
    for name, cell in cells.items():
        if cell["type"] in fill:
            continue
        for macro_name, macro in macros.items():
            if overlaps(cell["box"], grow(macro["box"], halo - 1e-3)):
                failures.append(f"{name} lies inside the {halo:g} um keep-out of {macro_name}")

    # Pin sides
    die = design.die
    for side, edge in (("SOUTH", 1), ("NORTH", 3), ("WEST", 0), ("EAST", 2)):
        for pattern in settings.get(f"PINS_{side}", "").split():
            found = [p for p in design.ports if fnmatchcase(p, pattern)]
            if not found:
                failures.append(f"no port matches {pattern} (PINS_{side})")
            for port in found:
                box = design.ports[port]["box"]
                if box is None:
                    failures.append(f"port {port} has no pin shape")
                    continue
                edge_value = die[edge]
                touching = abs(box[edge] - edge_value) < 1e-3
                if not touching:
                    failures.append(f"port {port} is not on the {side.lower()} edge")
    clock_port = design.ports.get("clk")
    if clock_port and clock_port["box"]:
        middle = (die[0] + die[2]) / 2
        centre = (clock_port["box"][0] + clock_port["box"][2]) / 2
        if abs(centre - middle) > float(settings.get("CLOCK_PIN_TOLERANCE", 2)):
            failures.append(f"clk is {centre - middle:+.2f} um from the middle of the south edge")

    # Layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    for key, expected in (("MAX_ROUTING_LAYER", top_layer), ("SUPPLY_PIN_LAYER", supply_layer)):
        if settings.get(key) != expected:
            failures.append(f"{key} is {settings.get(key)}, the specification's limit is {expected}")
    layer_order = [f"M{i}" for i in range(1, 10)]

    def above(layer, limit):
        return layer in layer_order and layer_order.index(layer) > layer_order.index(limit)

    for port, info in design.ports.items():
        if info["type"] in ("POWER", "GROUND"):
            if info["layers"] and set(info["layers"]) != {supply_layer}:
                failures.append(f"supply port {port} is on {','.join(info['layers'])}, not {supply_layer}")
        elif any(above(layer, top_layer) for layer in info["layers"]):
            failures.append(f"port {port} is on {','.join(info['layers'])}, above {top_layer}")
    for net, layers in design.supplies.items():
        if any(above(layer, supply_layer) for layer in layers):
            failures.append(f"supply net {net} has wires on {','.join(layers)}, above {supply_layer}")
        if supply_layer not in layers:
            failures.append(f"supply net {net} has no wires on {supply_layer}")

    check_chains(design, settings, failures, notes)
    check_spares(design, settings, failures, notes)


def flop_driving(design, net):
    """The flop that drives a net directly or through one buffer or inverter."""
    driver = design.drivers.get(net)
    if not driver:
        return None
    inst = design.insts[driver[0]]
    if inst["master"].startswith("SDFH"):
        return driver[0]
    if re.match(r"(BUF|INV|HB)", inst["master"]):
        inputs = [n for t, (d, n) in inst["pins"].items() if d == "in"]
        if inputs:
            upstream = design.drivers.get(inputs[0])
            if upstream and design.insts[upstream[0]]["master"].startswith("SDFH"):
                return upstream[0]
    return None


def follow(design, net, out_net):
    """SI pins and whether the scan_out net are reached from a net, through repeaters."""
    found, reached, pending, visited = [], False, [net], set()
    while pending:
        net = pending.pop()
        if net in visited or net == "-":
            continue
        visited.add(net)
        reached = reached or net == out_net
        for name, term in design.loads.get(net, []):
            inst = design.insts[name]
            if term == "SI":
                found.append(name)
            elif re.match(r"(BUF|INV|HB)", inst["master"]):
                pending.extend(n for t, (d, n) in inst["pins"].items() if d == "out")
    return found, reached


def check_chains(design, settings, failures, notes):
    count = int(settings["SCAN_CHAINS"])
    flops = {n for n, i in design.insts.items() if i["master"].startswith("SDFH")}
    spares = {n for n in flops if n.startswith("spare_")}
    plain = [n for n, i in design.insts.items() if re.match(r"DFF|DHL|DLL", i["master"])]
    if plain:
        failures.append(f"{len(plain)} flops or latches without scan, for example {plain[0]}")
    sync_patterns = settings.get("SYNC_FLOPS", "").split()
    sync = {n for n in flops if matches(n, sync_patterns)}
    first_stages = {n for n in sync if flop_driving(design, design.insts[n]["pins"]["D"][1]) not in sync}

    first_port = int(settings.get("SCAN_FIRST_PORT", 0))
    in_chain = set()
    lengths = []
    for index in range(first_port, first_port + count):
        if f"scan_in[{index}]" not in design.ports or f"scan_out[{index}]" not in design.ports:
            failures.append(f"chain {index} has no scan_in[{index}] or scan_out[{index}] port")
            continue
        net = design.ports.get(f"scan_in[{index}]", {}).get("net", "-")
        out_net = design.ports.get(f"scan_out[{index}]", {}).get("net", "-")
        chain = []
        seen = set()
        reached = False
        while True:
            next_flops, reached = follow(design, net, out_net)
            if len(next_flops) != 1:
                if not reached:
                    failures.append(f"chain {index} breaks after {chain[-1] if chain else 'scan_in'}"
                                    f" ({len(next_flops)} SI pins beyond net {net})")
                break
            flop = next_flops[0]
            if flop in seen:
                failures.append(f"chain {index} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            net = design.insts[flop]["pins"]["QN"][1]
            if follow(design, net, out_net)[1]:
                reached = True
                break
        if chain and not reached:
            failures.append(f"chain {index} does not reach scan_out[{index}]")
        if chain and chain[-1] in first_stages:
            failures.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        for position, flop in enumerate(chain[:-1]):
            if flop in first_stages and chain[position + 1] not in sync:
                failures.append(f"synchronizer first stage {flop} feeds {chain[position + 1]} in chain {index}")
        duplicated = in_chain & set(chain)
        if duplicated:
            failures.append(f"chain {index} shares {len(duplicated)} flops with another chain")
        in_chain |= set(chain)
        lengths.append(len(chain))
    notes.append(f"scan chains {lengths}, {len(first_stages)} synchronizer first stages")
    missing = flops - spares - in_chain
    if missing:
        failures.append(f"{len(missing)} scan flops in no chain, for example {sorted(missing)[0]}")
    if spares & in_chain:
        failures.append(f"{len(spares & in_chain)} spare flops sit on a chain")


def check_spares(design, settings, failures, notes):
    spares = {n: i for n, i in design.insts.items() if n.startswith("spare_") and not n.endswith("_tie")}
    placed = [i for i in design.insts.values() if i["type"] != "CORE_SPACER"]
    share = 100 * len(spares) / len(placed)
    notes.append(f"spares {len(spares)} of {len(placed)} placed instances ({share:.2f}%)")
    if share < 3.0:
        failures.append(f"spares are {share:.2f}% of placed instances, under 3%")

    clock_net = design.ports["clk"]["net"]
    for name, inst in spares.items():
        for term, (direction, net) in inst["pins"].items():
            if direction == "in" and not net.startswith("spare_"):
                failures.append(f"spare {name} input {term} is on {net}, not a spare tie")
            if term == "CLK" and net == clock_net:
                failures.append(f"spare flop {name} is on the clock")

    gate_types = settings["SPARE_GATES"].split()
    flop_type = "SDFHx1"
    tile = float(settings["SPARE_TILE"])
    core = design.core
    columns = math.ceil((core[2] - core[0]) / tile - 1e-6)
    rows = math.ceil((core[3] - core[1]) / tile - 1e-6)
    contents = defaultdict(set)
    for inst in spares.values():
        box = inst["box"]
        x = ((box[0] + box[2]) / 2 - core[0]) // tile
        y = ((box[1] + box[3]) / 2 - core[1]) // tile
        contents[(int(x), int(y))].add(inst["master"].split("_")[0])
    short = []
    for column in range(columns):
        for row in range(rows):
            tile_box = (core[0] + column * tile, core[1] + row * tile,
                        min(core[0] + (column + 1) * tile, core[2]), min(core[1] + (row + 1) * tile, core[3]))
            if not any(overlaps(tile_box, r) for r in design.rows):
                continue
            lacking = set(gate_types + [flop_type]) - contents[(column, row)]
            if lacking:
                short.append(f"tile {column},{row} lacks {' '.join(sorted(lacking))}")
    failures.extend(short)
    notes.append(f"spare tiles {columns} x {rows} of {tile:g} um")

    update = settings.get("SPARE_UPDATE_FLOPS", "").split()
    if update:
        registers = [i["box"] for n, i in design.insts.items()
                     if i["master"].startswith("SDFH") and not n.startswith("spare_") and matches(n, update)]
        cluster = [i for n, i in spares.items() if n.startswith("spare_update")]
        if not registers:
            failures.append(f"no update register flops match {' '.join(update)}")
        elif len(cluster) < 30:
            failures.append(f"update cluster holds {len(cluster)} spare gates, fewer than 30")
        else:
            far = [c for c in cluster if min(distance(c["box"], r) for r in registers) > 10]
            if far:
                failures.append(f"{len(far)} cluster spares lie over 10 um from the update register")
    output = settings.get("SPARE_OUTPUT_FLOPS", "").split()
    if output:
        targets = [i["box"] for n, i in design.insts.items()
                   if i["master"].startswith("SDFH") and not n.startswith("spare_") and matches(n, output)
                   and i["pins"]["CLK"][1] == clock_net]
        flops = [i for n, i in spares.items() if n.startswith("spare_output")]
        if not targets or not flops:
            failures.append("no spare flops beside an ungated output-stage flop")
        elif min(distance(f["box"], t) for f in flops for t in targets) > 10:
            failures.append("output-stage spare flops lie over 10 um from the output stage")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's flow/*/config.mk")
    parser.add_argument("--database", required=True, help="a placed .odb")
    parser.add_argument("--limits", help="the level's limits file (default from DESIGN_NAME)")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    limits_path = arguments.limits or os.path.join(ROOT, "signoff", f"{settings['DESIGN_NAME']}.limits.toml")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    if not os.path.exists(arguments.database):
        sys.exit(f"check_floorplan: {arguments.database} does not exist")
    design = Design(dump_database(arguments.database, arguments.config))

    failures, notes = [], []
    check(design, settings, limits, failures, notes)
    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures[:60]:
        print(f"check_floorplan FAIL: {failure}")
    if len(failures) > 60:
        print(f"check_floorplan FAIL: {len(failures) - 60} more")
    name = settings["DESIGN_NAME"]
    print(f"check_floorplan {name}: {'FAIL' if failures else 'PASS'} ({len(failures)} problems)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
