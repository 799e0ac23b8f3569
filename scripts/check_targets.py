#!/usr/bin/env python3
"""Checks the specification's targets that the sign-off command does not measure."""

import argparse
import hashlib
import json
import math
import os
import re
import statistics
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter, defaultdict

from check_floorplan import DUMP, Design, area, distance, grow, matches, read_settings

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Limits
SLVT_LIMIT = 25.0
CHANNEL_LIMIT = 12.0
SPARE_SHARE = 3.0
IR_TOTAL = 3.0
CLUSTER_GATES = 30
CLUSTER_REACH = 10.0

# A spare flop within this reach of a flop on an ungated leaf can join that leaf in a metal-only
# change. The B1 cluster rule uses the same distance.
LEAF_REACH = 10.0

# A tile whose free rows are below about twice the footprint of one spare set (one flop and ten
# gates, 2.4 x 1.6 um) holds too little logic to need spares of its own, so it is exempt.
EXEMPT_AREA = 10.0

LANE_MASTER = "pimc_lane"
TX_SRAM_MASTER = "fakeram7_256x32"
SPARE_FLOP = "SDFHx1"

LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
TIE_TYPES = {"CORE_TIEHIGH", "CORE_TIELOW"}
KIND_NAMES = {"BLOCK": "macros", "CORE_WELLTAP": "taps", "CORE_SPACER": "fill", "ENDCAP_PRE": "end caps",
              "ENDCAP_POST": "end caps", "CORE": "cells", "CORE_TIELOW": "tie cells", "CORE_TIEHIGH": "tie cells"}
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CLOCK_GATE = re.compile(r"ICG")
SPARE_TIE_NET = re.compile(r"spare_.+_tie_\w+")
REPEATER = re.compile(r"(BUF|INV|HB|CKINV|CKBUF)")

SLACK_FORMAT = """\
The report of b1_patch_slack is plain text, one line per timed endpoint of the
patch stage (update register to truncate stage):

    slack <endpoint> <picoseconds>

for example 'slack u_lattice/truncate_q[2]$_SDFF_PN0_/D 723.3'. Blank lines and
lines that begin with # are skipped. Any other line is an error, and so is a
report without a slack line. In OpenROAD the lines can be written as follows:

    set_cmd_units -time ps
    foreach path [find_timing_paths -from $update_flops -to $truncate_d_pins \
        -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
      puts $out [format "slack %s %.1f" [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
"""

IR_FORMAT = """\
Each rail's drop comes from the drop/NET items of the ir check in a sign-off
run's report.json, and is held to ir_drop_pct of the level's limits file. With
reports of both levels, the worst drops of each rail are added and held to 3%.
A report without an ir result, or whose run read a database that has changed
since, does not pass.
"""


class CannotRun(Exception):
    pass


class Verdict:
    """Item lines as they come, then one PASS or FAIL line for the key."""

    def __init__(self, key):
        self.key = key
        self.failures = []

    def note(self, level, text):
        print(f"note  {level}: {text}")

    def judge(self, level, ok, text):
        print(f"{'pass' if ok else 'fail'}  {level}: {text}")
        if not ok:
            self.failures.append(f"{level}: {text}")
        return ok

    def finish(self):
        if not self.failures:
            print(f"PASS {self.key}")
            return 0
        more = f" (and {len(self.failures) - 1} more)" if len(self.failures) > 1 else ""
        print(f"FAIL {self.key}: {self.failures[0]}{more}")
        return 1


# Database access

READ_DB = "read_db {%s}\n"
BLOCK_NAME = """
set out [open $::env(DUMP_FILE) a]
puts $out "block\\t[[ord::get_db_block] getName]"
close $out
"""


def run_openroad(script_text, environment=None):
    with tempfile.TemporaryDirectory() as scratch:
        script = os.path.join(scratch, "run.tcl")
        with open(script, "w") as handle:
            handle.write(script_text)
        result = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", script],
                                env=dict(os.environ, **(environment or {})), capture_output=True, text=True)
        return result


def load(database):
    if not os.path.isfile(database):
        raise CannotRun(f"{database} does not exist")
    with tempfile.TemporaryDirectory() as scratch:
        facts = os.path.join(scratch, "facts.tsv")
        result = run_openroad(READ_DB % os.path.abspath(database) + DUMP + BLOCK_NAME, {"DUMP_FILE": facts})
        if result.returncode != 0 or not os.path.exists(facts):
            raise CannotRun(f"openroad could not read {database}: {(result.stdout + result.stderr).strip()[-300:]}")
        lines = open(facts).read().splitlines()
    known = ("die", "core", "row", "inst", "port", "supply", "block")
    for number, line in enumerate(lines, 1):
        if line.split("\t", 1)[0] not in known:
            raise CannotRun(f"line {number} of the dump of {database} is not understood: {line[:80]}")
    try:
        design = Design(lines)
    except (ValueError, KeyError) as error:
        raise CannotRun(f"the dump of {database} could not be parsed ({error})")
    design.name = next((line.split("\t")[1] for line in lines if line.startswith("block\t")), None)
    design.path = database
    if not design.name or not design.insts or not hasattr(design, "core"):
        raise CannotRun(f"{database} holds no placed design")
    return design


def level_settings(design, config=None):
    path = config or os.path.join(ROOT, "flow", design.name, "config.mk")
    if not os.path.isfile(path):
        raise CannotRun(f"no flow settings for {design.name} ({path})")
    return read_settings(path)


def cell_name(master):
    """INVx1 for INVx1_ASAP7_75t_SL."""
    return master.split("_ASAP7")[0]


def vt_of(master):
    match = re.fullmatch(r".+_ASAP7_75t_(SL|L|R)", master)
    return VT_NAMES[match.group(1)] if match else None


def kinds(counts):
    return ", ".join(f"{count} {KIND_NAMES.get(kind, kind)} ({kind})" for kind, count in sorted(counts.items()))


def single(values, option):
    if len(values) != 1:
        raise CannotRun(f"give {option} once")
    return values[0]


def database_stage(design):
    return os.path.basename(design.path)


# slvt_share

def check_slvt_share(arguments, verdict):
    for database in arguments.database:
        design = load(database)
        level = design.name
        counted = [inst for inst in design.insts.values() if inst["type"] in LOGIC_TYPES]
        left_out = Counter(inst["type"] for inst in design.insts.values() if inst["type"] not in LOGIC_TYPES)
        verdict.note(level, f"{database_stage(design)}, {len(design.insts)} instances")
        verdict.note(level, f"counted: {len(counted)} standard cells of logic (LEF class CORE, tie cells and "
                            f"spares included)")
        verdict.note(level, "not counted: " + (kinds(left_out) or "nothing"))
        unknown = [inst["master"] for inst in counted if vt_of(inst["master"]) is None]
        if unknown:
            raise CannotRun(f"{len(unknown)} cells of {level} have no ASAP7 Vt suffix, for example {unknown[0]}")
        if not counted:
            raise CannotRun(f"{level} has no standard cells")
        flavours = Counter(vt_of(inst["master"]) for inst in counted)
        for flavour in ("SLVT", "LVT", "RVT"):
            verdict.note(level, f"{flavour} {flavours[flavour]} ({100 * flavours[flavour] / len(counted):.2f}%)")
        share = 100 * flavours["SLVT"] / len(counted)
        verdict.judge(level, share <= SLVT_LIMIT,
                      f"SLVT {flavours['SLVT']} of {len(counted)} cells ({share:.2f}%), at most {SLVT_LIMIT:g}%")


# utilization

def utilization(design):
    macros = sum(area(inst["box"]) for inst in design.insts.values() if inst["type"] == "BLOCK")
    taps = sum(area(inst["box"]) for inst in design.insts.values() if inst["type"] == "CORE_WELLTAP")
    cells = sum(area(inst["box"]) for inst in design.insts.values()
                if inst["type"] not in ("BLOCK", "CORE_WELLTAP", "CORE_SPACER"))
    return cells, taps, macros, area(design.core)


def check_utilization(arguments, verdict):
    design = load(single(arguments.database, "--database"))
    settings = level_settings(design, arguments.config)
    level = design.name
    if "CORE_UTILIZATION_TARGET" not in settings or "CORE_UTILIZATION_TOLERANCE" not in settings:
        raise CannotRun(f"the flow settings of {level} state no CORE_UTILIZATION_TARGET and _TOLERANCE; "
                        "the target applies to the lane partition only")
    target = float(settings["CORE_UTILIZATION_TARGET"])
    tolerance = float(settings["CORE_UTILIZATION_TOLERANCE"])
    cells, taps, macros, core = utilization(design)
    figure = 100 * (cells + taps + macros) / core
    verdict.note(level, f"{database_stage(design)}; cells, taps and macros over the core, fill not counted")
    if database_stage(design) != "6_final.odb":
        verdict.note(level, "the figure is not final, because this is not the final database")
    verdict.note(level, f"cells {cells:.1f} um2, taps {taps:.1f} um2, macros {macros:.1f} um2, core {core:.1f} um2")
    verdict.judge(level, abs(figure - target) <= tolerance,
                  f"utilization {figure:.2f}%, target {target:g}% +/- {tolerance:g} (the flow's tolerance)")


# channel_width

def check_channel_width(arguments, verdict):
    design = load(single(arguments.database, "--database"))
    level = design.name
    macros = {name: inst for name, inst in design.insts.items() if inst["type"] == "BLOCK"}
    lanes = sorted(((name, inst["box"]) for name, inst in macros.items() if inst["master"] == LANE_MASTER),
                   key=lambda entry: entry[1][0])
    if len(lanes) < 2:
        raise CannotRun(f"{level} holds {len(lanes)} {LANE_MASTER} macros; channels are judged on the top level")
    verdict.note(level, f"{database_stage(design)}, {len(lanes)} lanes, edge to edge of the macro outlines")
    top_edge = design.core[3]
    for name, box in lanes:
        verdict.note(level, f"{name} x {box[0]:.3f} to {box[2]:.3f}, y {box[1]:.3f} to {box[3]:.3f}")
    verdict.judge(level, all(top_edge - box[3] < 0.1 for _, box in lanes),
                  f"every lane lies against the north core edge (y {top_edge:.3f})")
    for (west_name, west), (east_name, east) in zip(lanes, lanes[1:]):
        width = east[0] - west[2]
        if not (west[1] < east[3] and east[1] < west[3]):
            verdict.judge(level, False, f"{west_name} and {east_name} are not side by side in one row")
            continue
        inside = [name for name, inst in macros.items()
                  if name not in (west_name, east_name) and inst["box"][0] < east[0] and inst["box"][2] > west[2]
                  and inst["box"][1] < max(west[3], east[3]) and inst["box"][3] > min(west[1], east[1])]
        if inside:
            verdict.judge(level, False, f"channel {west_name} to {east_name} holds the macro {inside[0]}")
            continue
        verdict.judge(level, 0 < width <= CHANNEL_LIMIT,
                      f"channel {west_name} to {east_name} {width:.3f} um, at most {CHANNEL_LIMIT:g} um")
    srams = [inst["box"] for inst in macros.values() if inst["master"] == TX_SRAM_MASTER]
    if not srams:
        raise CannotRun(f"{level} holds no {TX_SRAM_MASTER} macros for the TX SRAM row")
    row_east = max(box[2] for box in srams)
    row_west = min(box[0] for box in srams)
    first = lanes[0]
    if row_east <= first[1][0]:
        verdict.note(level, f"TX SRAM row x {row_west:.3f} to {row_east:.3f}, gap to {first[0]} "
                            f"{first[1][0] - row_east:.3f} um (reported, not judged: the limit is between partitions)")
    else:
        verdict.judge(level, False,
                      f"the TX SRAM row ends at x {row_east:.3f}, east of {first[0]} at {first[1][0]:.3f}")


# spare_report

def clock_origin(design, net, root):
    """ungated, gated or open, for the path from a clock net back to the root net."""
    seen = set()
    while net not in seen:
        seen.add(net)
        if net == root:
            return "ungated"
        driver = design.drivers.get(net)
        if driver is None:
            return "open"
        master = design.insts[driver[0]]["master"]
        if CLOCK_GATE.match(master):
            return "gated"
        if not REPEATER.match(master):
            return "open"
        inputs = [input_net for _, (direction, input_net) in design.insts[driver[0]]["pins"].items()
                  if direction == "in"]
        if len(inputs) != 1:
            return "open"
        net = inputs[0]
    return "open"


def tile_grid(design, tile):
    core = design.core
    columns = math.ceil((core[2] - core[0]) / tile - 1e-6)
    rows = math.ceil((core[3] - core[1]) / tile - 1e-6)
    for row in range(rows):
        for column in range(columns):
            yield (column, row), (core[0] + column * tile, core[1] + row * tile,
                                  min(core[0] + (column + 1) * tile, core[2]), min(core[1] + (row + 1) * tile, core[3]))


def free_row_area(design, box, blocked):
    """Row area inside a box that no macro or macro halo covers."""
    total = 0.0
    for row in design.rows:
        x0, y0 = max(row[0], box[0]), max(row[1], box[1])
        x1, y1 = min(row[2], box[2]), min(row[3], box[3])
        if x1 <= x0 or y1 <= y0:
            continue
        cuts = sorted((max(b[0], x0), min(b[2], x1)) for b in blocked
                      if b[1] < y1 and b[3] > y0 and b[0] < x1 and b[2] > x0)
        covered, cursor = 0.0, x0
        for start, end in cuts:
            start = max(start, cursor)
            if end > start:
                covered += end - start
                cursor = end
        total += (x1 - x0 - covered) * (y1 - y0)
    return total


def spare_facts(design, settings):
    """Everything that the spare checks and the report need, for one level."""
    facts = {"level": design.name, "stage": database_stage(design)}
    spares = {name: inst for name, inst in design.insts.items()
              if name.startswith("spare_") and inst["type"] not in TIE_TYPES}
    ties = [name for name, inst in design.insts.items() if name.startswith("spare_") and inst["type"] in TIE_TYPES]
    in_use = sorted(name for name, inst in spares.items()
                    if any(direction == "in" and not SPARE_TIE_NET.fullmatch(net)
                           for direction, net in inst["pins"].values()))
    placed = [inst for inst in design.insts.values() if inst["type"] != "CORE_SPACER"]
    unplaced = [name for name, inst in design.insts.items()
                if inst["type"] != "CORE_SPACER" and inst["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    gate_types = settings["SPARE_GATES"].split()
    facts.update(spares=spares, ties=ties, in_use=in_use, placed=len(placed), unplaced=unplaced, gate_types=gate_types,
                 types=Counter(cell_name(inst["master"]) for inst in spares.values()),
                 kinds=Counter(inst["type"] for inst in placed))
    facts["odd"] = sorted({cell_name(inst["master"]) for inst in spares.values()} - set(gate_types) - {SPARE_FLOP})

    # Tiles
    tile = float(settings["SPARE_TILE"])
    halo = float(settings.get("MACRO_HALO", 0))
    blocked = [grow(inst["box"], halo) for inst in design.insts.values() if inst["type"] == "BLOCK"]
    holdings = defaultdict(Counter)
    busy = Counter()
    tile_of = {}
    core = design.core
    for name, inst in spares.items():
        box = inst["box"]
        key = (int(((box[0] + box[2]) / 2 - core[0]) // tile), int(((box[1] + box[3]) / 2 - core[1]) // tile))
        tile_of[name] = key
        holdings[key][cell_name(inst["master"])] += 1
    for name in in_use:
        busy[tile_of[name]] += 1
    tiles = []
    for key, box in tile_grid(design, tile):
        free = free_row_area(design, box, blocked)
        if free <= 0:
            continue
        held = holdings[key]
        lacking = sorted(set(gate_types + [SPARE_FLOP]) - set(held))
        state = "exempt" if free < EXEMPT_AREA else "short" if lacking else "ok"
        tiles.append(dict(key=key, box=box, free=free, held=held, busy=busy[key], lacking=lacking, state=state))
    # Spares in a tile without free rows are not judged, but the report still lists their tile.
    listed = {entry["key"] for entry in tiles}
    stray = [dict(key=key, held=holdings[key], busy=busy[key]) for key in sorted(holdings) if key not in listed]
    facts.update(tile=tile, tiles=tiles, stray=stray, tile_of=tile_of)
    facts["uses"] = {name: spare_use(spares[name]) for name in in_use}

    # Clock leaves
    clock = design.ports.get("clk", {}).get("net")
    if clock is None:
        raise CannotRun(f"{design.name} has no clk port")
    registers = {name: inst for name, inst in design.insts.items()
                 if inst["master"].startswith("SDFH") and name not in spares}
    origins = {name: clock_origin(design, inst["pins"]["CLK"][1], clock) for name, inst in registers.items()}
    facts["on_root"] = sum(1 for inst in registers.values() if inst["pins"]["CLK"][1] == clock)
    facts["origins"] = Counter(origins.values())
    facts["tree"] = facts["on_root"] == 0 and any(origin == "ungated" for origin in origins.values())
    ungated = [registers[name]["box"] for name, origin in origins.items() if origin == "ungated"]
    flops = {name: inst for name, inst in spares.items() if cell_name(inst["master"]) == SPARE_FLOP}
    leaf = []
    for name, inst in flops.items():
        own = clock_origin(design, inst["pins"]["CLK"][1], clock)
        reach = 0.0 if own == "ungated" else min((distance(inst["box"], box) for box in ungated), default=math.inf)
        leaf.append((reach, name, own))
    leaf.sort()
    facts["leaf"] = leaf

    # B1 clusters
    clusters = []
    update = settings.get("SPARE_UPDATE_FLOPS", "").split()
    if update:
        targets = [inst["box"] for name, inst in registers.items() if matches(name, update)]
        members = {name: inst for name, inst in spares.items() if name.startswith("spare_update_")}
        clusters.append(cluster_facts("update register", update, targets, members, "gates", in_use))
    output = settings.get("SPARE_OUTPUT_FLOPS", "").split()
    if output:
        targets = [registers[name]["box"] for name in registers
                   if matches(name, output) and origins[name] == "ungated"]
        members = {name: inst for name, inst in spares.items() if name.startswith("spare_output_")}
        clusters.append(cluster_facts("ungated output-stage flops", output, targets, members, "flops", in_use))
    facts["clusters"] = clusters
    return facts


def cluster_facts(what, patterns, targets, members, unit, in_use):
    reaches = sorted(min((distance(inst["box"], box) for box in targets), default=math.inf)
                     for inst in members.values())
    spread = []
    if members:
        boxes = [inst["box"] for inst in members.values()]
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        spread = sorted(distance(box, outline) for box in targets)
    return dict(what=what, patterns=patterns, targets=len(targets), members=len(members), spread=spread,
                types=Counter(cell_name(inst["master"]) for inst in members.values()), reaches=reaches, unit=unit,
                busy=sum(1 for name in members if name in in_use))


def spare_use(inst):
    """The nets of a spare in use other than its tie net, and what they serve."""
    nets = []
    for pin, (direction, net) in sorted(inst["pins"].items()):
        if direction == "supply" or SPARE_TIE_NET.fullmatch(net) or (net == "-" and direction == "out"):
            continue
        nets.append((pin, "open" if net == "-" else net))
    purposes = []
    for _, net in nets:
        if not net.startswith("b1_"):
            continue
        rounding = re.match(r"b1_round_([iq])_", net)
        if rounding:
            purpose = f"rounding of the {rounding.group(1).upper()} part"
        elif re.match(r"b1_(clip_|not_status)", net):
            purpose = "clip flag"
        else:
            purpose = "unknown b1_* net"
        if purpose not in purposes:
            purposes.append(purpose)
    # b1_* nets come first, since they say what the spare was taken for.
    nets.sort(key=lambda entry: not entry[1].startswith("b1_"))
    return dict(purpose=" and ".join(purposes) or "no b1_* net", nets=nets)


def judge_spares(facts, verdict):
    level = facts["label"]
    spares = facts["spares"]
    verdict.note(level, f"{facts['stage']}; spares are the spare_* instances of flow/scripts/spares.tcl, "
                        f"without their {len(facts['ties'])} tie cells")
    verdict.note(level, f"denominator: every placed instance but fill, {kinds(facts['kinds'])}")
    verdict.note(level, f"{len(facts['in_use'])} spares in use (an input off its tie net)" +
                 (f", for example {facts['in_use'][0]}" if facts["in_use"] else ""))
    verdict.judge(level, not facts["unplaced"],
                  f"{len(facts['unplaced'])} instances unplaced" +
                  (f", for example {facts['unplaced'][0]}" if facts["unplaced"] else ""))
    verdict.note(level, "spares by type: " + ", ".join(f"{kind} {count}"
                                                       for kind, count in sorted(facts["types"].items())))
    verdict.judge(level, not facts["odd"], f"{len(facts['odd'])} spare types outside SPARE_GATES and {SPARE_FLOP}" +
                  (f": {' '.join(facts['odd'])}" if facts["odd"] else ""))
    share = 100 * len(spares) / facts["placed"]
    verdict.judge(level, share >= SPARE_SHARE,
                  f"spares {len(spares)} of {facts['placed']} placed instances ({share:.2f}%), "
                  f"at least {SPARE_SHARE:g}%")

    tiles = facts["tiles"]
    exempt = [tile for tile in tiles if tile["state"] == "exempt"]
    short = [tile for tile in tiles if tile["state"] == "short"]
    verdict.note(level, f"{len(tiles)} tiles of {facts['tile']:g} um with rows, from the core origin; a tile with "
                        f"under {EXEMPT_AREA:g} um2 of free rows is exempt")
    for tile in exempt:
        verdict.note(level, f"tile {tile['key'][0]},{tile['key'][1]} exempt, {tile['free']:.1f} um2 of free rows")
    for tile in short:
        verdict.judge(level, False, f"tile {tile['key'][0]},{tile['key'][1]} ({tile['free']:.0f} um2 of rows) "
                                    f"lacks {' '.join(tile['lacking'])}")
    if not short:
        verdict.judge(level, True,
                      f"{len(tiles) - len(exempt)} tiles each hold a {SPARE_FLOP} and every SPARE_GATES type")

    if not facts["clusters"]:
        verdict.note(level, "no B1 clusters at this level (no SPARE_UPDATE_FLOPS or SPARE_OUTPUT_FLOPS)")
    for cluster in facts["clusters"]:
        reaches = cluster["reaches"]
        needed = CLUSTER_GATES if cluster["unit"] == "gates" else 1
        if not cluster["targets"]:
            verdict.judge(level, False, f"no {cluster['what']} match {' '.join(cluster['patterns'])}")
            continue
        if not reaches:
            verdict.judge(level, False, f"no spare cluster beside the {cluster['what']}")
            continue
        verdict.judge(level, cluster["members"] >= needed and reaches[-1] <= CLUSTER_REACH,
                      f"{cluster['members']} spare {cluster['unit']} beside the {cluster['what']} "
                      f"({cluster['targets']} flops), {reaches[0]:.1f} to {reaches[-1]:.1f} um away "
                      f"(median {statistics.median(reaches):.1f}); at least {needed} within {CLUSTER_REACH:g} um")
        near = sum(1 for value in cluster["spread"] if value <= CLUSTER_REACH)
        verdict.note(level, f"{near} of those {cluster['targets']} flops lie within {CLUSTER_REACH:g} um of the "
                            f"cluster, the farthest {cluster['spread'][-1]:.1f} um")

    if not facts["tree"]:
        verdict.judge(level, False, f"ungated leaf cannot be judged: no clock tree ({facts['on_root']} register "
                                    "clock pins sit on the clk net itself)")
        return
    origins = facts["origins"]
    verdict.note(level, f"register clocks: {origins['ungated']} ungated, {origins['gated']} gated, "
                        f"{origins['open']} not traced to clk")
    near = [entry for entry in facts["leaf"] if entry[0] <= LEAF_REACH]
    if near:
        reach, name, own = near[0]
        where = "on an ungated leaf" if own == "ungated" else f"{reach:.1f} um from a flop on an ungated leaf"
        verdict.judge(level, True, f"{len(near)} spare flops within {LEAF_REACH:g} um of an ungated leaf, "
                                   f"for example {name} {where}")
    else:
        best = facts["leaf"][0] if facts["leaf"] else (math.inf, "none", "")
        verdict.judge(level, False, f"no spare flop within {LEAF_REACH:g} um of an ungated leaf (nearest {best[1]}, "
                                    f"{best[0]:.1f} um)")


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def spare_origin(name):
    if name.startswith("spare_update_"):
        return "update cluster"
    if name.startswith("spare_output_"):
        return "output cluster"
    return "uniform set"


def spare_text(all_facts):
    lines = [".. Written by scripts/check_targets.py spare_report.", "",
             "Spare cells", "===========", "",
             "Spares are the ``spare_*`` cells that ``flow/scripts/spares.tcl`` places for metal-only changes.",
             f"Each tile of rows holds a uniform set of one {SPARE_FLOP} and one gate of each ``SPARE_GATES`` type,",
             "and the B1 clusters sit beside the registers that B1 changes. A spare is in use once an input leaves",
             "its tie net. Tiles are numbered by column and row from the core origin, and distances are edge to",
             "edge. B1 is a metal-only stepping built from spares, and the nets that it adds are named ``b1_*``.", ""]
    for facts in all_facts:
        title = f"{facts['level']} {facts['revision']} ({facts['stage']})"
        share = 100 * len(facts["spares"]) / facts["placed"]
        lines += [title, "-" * len(title), "",
                  f"Read from ``{facts['path']}``. {len(facts['spares'])} spares and {len(facts['ties'])} tie cells "
                  f"among {facts['placed']} placed instances, not counting fill. Spares are {share:.2f}% of them, and "
                  f"{len(facts['in_use'])} are in use.", ""]
        revision = facts["revision"]
        if facts["lanes"] and revision != "A0":
            lines += [f"{revision} changes no top cell, and its top is the A0 top database with the {revision} lane "
                      f"views. This section therefore reads a top database under the label {revision}, and its "
                      "spares are those of A0."]
        if facts["same_as"]:
            lines += [f"It reads the same database as the {facts['same_as']} section."]
        if facts["lanes"]:
            lines += [f"The {facts['lanes']} lanes are macros here, and the spares inside them are counted in the "
                      "lane sections.", ""]
        elif facts["same_as"]:
            lines += [""]
        if revision == "A0" and facts["in_use"]:
            lines += ["Note that the database is labelled A0 but has spares in use.", ""]
        if revision != "A0" and not facts["lanes"] and not facts["in_use"]:
            lines += [f"Note that the database is labelled {revision} but has no spare in use.", ""]
        if revision != "A0" and facts["lanes"] and facts["in_use"]:
            lines += [f"Note that {revision} changes no top cell, but this top has spares in use.", ""]

        # Types
        order = facts["gate_types"] + [SPARE_FLOP] + facts["odd"]
        lines += table(["type", "count"], [(kind, facts["types"][kind]) for kind in order])

        # Tiles
        rows = []
        for tile in facts["tiles"]:
            box = tile["box"]
            state = "lacks " + " ".join(tile["lacking"]) if tile["state"] == "short" else tile["state"]
            rows.append([f"{tile['key'][0]},{tile['key'][1]}", f"{box[0]:.1f}-{box[2]:.1f}",
                         f"{box[1]:.1f}-{box[3]:.1f}", f"{tile['free']:.0f}"] +
                        [tile["held"][kind] for kind in order] + [tile["busy"], state])
        for tile in facts["stray"]:
            rows.append([f"{tile['key'][0]},{tile['key'][1]}", "-", "-", "0"] +
                        [tile["held"][kind] for kind in order] + [tile["busy"], "no free rows"])
        rows.append(["all", "", "", ""] + [facts["types"][kind] for kind in order] + [len(facts["in_use"]), ""])
        lines += [f"Spares of each type by tile of {facts['tile']:g} um:", ""]
        lines += table(["tile", "x (um)", "y (um)", "free rows (um2)"] + order + ["in use", "state"], rows)

        # Clusters and leaves
        if facts["clusters"]:
            rows = [(cluster["what"], cluster["targets"], cluster["members"],
                     " ".join(f"{kind} {count}" for kind, count in sorted(cluster["types"].items())),
                     cluster["busy"],
                     f"{cluster['reaches'][-1]:.1f}" if cluster["reaches"] else "-",
                     f"{sum(1 for value in cluster['spread'] if value <= CLUSTER_REACH)}" if cluster["spread"] else "-",
                     f"{cluster['spread'][-1]:.1f}" if cluster["spread"] else "-") for cluster in facts["clusters"]]
            lines += table(["cluster beside", "flops", "spares", "types", "in use", "farthest spare (um)",
                            f"flops within {CLUSTER_REACH:g} um", "farthest flop (um)"], rows)
            lines += ["A spare's distance is to the nearest of the flops, and a flop's to the outline of the cluster.",
                      ""]
        else:
            lines += ["This level has no B1 cluster.", ""]
        if facts["tree"]:
            near = [entry for entry in facts["leaf"] if entry[0] <= LEAF_REACH]
            lines += [f"{len(near)} of {len(facts['leaf'])} spare flops lie within {LEAF_REACH:g} um of a flop on an "
                      "ungated clock leaf.", ""]
        else:
            lines += ["The database has no clock tree, so the ungated leaves are not known yet.", ""]

        # Spares in use
        uses = facts["uses"]
        if uses:
            purposes = defaultdict(Counter)
            for name, use in uses.items():
                purposes[use["purpose"]][cell_name(facts["spares"][name]["master"])] += 1
            lines += ["Spares in use by purpose:", ""]
            lines += table(["used for", "spares", "types"],
                           [(purpose, sum(kinds.values()), " ".join(f"{kind} {count}"
                                                                    for kind, count in sorted(kinds.items())))
                            for purpose, kinds in sorted(purposes.items())])
            rows = []
            for name in sorted(uses, key=lambda name: (uses[name]["purpose"], name)):
                key = facts["tile_of"][name]
                rows.append((f"``{name}``", cell_name(facts["spares"][name]["master"]), f"{key[0]},{key[1]}",
                             spare_origin(name), uses[name]["purpose"],
                             " ".join(f"``{pin}={net}``" for pin, net in uses[name]["nets"])))
            lines += ["Each spare in use, with the nets on its pins other than its tie net:", ""]
            lines += table(["instance", "type", "tile", "from", "used for", "nets"], rows)
        else:
            lines += ["No spare is in use.", ""]
        free = Counter(facts["types"])
        free.subtract(cell_name(facts["spares"][name]["master"]) for name in facts["in_use"])
        lines += [f"Free: {', '.join(f'{kind} {free[kind]}' for kind in order)}, "
                  f"{len(facts['spares']) - len(facts['in_use'])} in all.", ""]
    return "\n".join(lines)


def check_spare_report(arguments, verdict):
    configs = arguments.config_list or [None] * len(arguments.database)
    if len(configs) != len(arguments.database):
        raise CannotRun("give one --config per --database, or none")
    revisions = arguments.revision or ["A0"] * len(arguments.database)
    if len(revisions) != len(arguments.database):
        raise CannotRun(f"give one --revision per --database, or none ({len(revisions)} for "
                        f"{len(arguments.database)} databases)")
    for revision in revisions:
        if not re.fullmatch(r"[A-Z]\d+", revision):
            raise CannotRun(f"--revision {revision!r} is not a stepping name such as A0 or B1")
    if len(set(zip(map(os.path.realpath, arguments.database), revisions))) < len(revisions):
        raise CannotRun("a database is given twice with the same --revision")

    # A database given under two revisions is read once.
    read = {}
    collected = []
    for database, config, revision in zip(arguments.database, configs, revisions):
        source = (os.path.realpath(database), config)
        if source not in read:
            design = load(database)
            settings = level_settings(design, config)
            for key in ("SPARE_GATES", "SPARE_TILE"):
                if key not in settings:
                    raise CannotRun(f"the flow settings of {design.name} have no {key}")
            facts = spare_facts(design, settings)
            facts["lanes"] = sum(1 for inst in design.insts.values() if inst["master"] == LANE_MASTER)
            path = os.path.abspath(database)
            facts["path"] = os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path
            read[source] = (facts, f"{facts['level']} {revision}")
            same_as = None
        else:
            facts, same_as = read[source]
        facts = dict(facts, revision=revision, label=f"{facts['level']} {revision}", same_as=same_as)
        b1_nets = sum(1 for use in facts["uses"].values() for _, net in use["nets"] if net.startswith("b1_"))
        if revision == "A0" and facts["in_use"]:
            verdict.note(facts["label"], f"labelled A0, but {len(facts['in_use'])} spares are in use "
                                         f"({b1_nets} b1_* pins)")
        if revision != "A0" and not facts["lanes"] and not facts["in_use"]:
            verdict.note(facts["label"], f"labelled {revision}, but no spare of the lane is in use")
        if revision != "A0" and facts["lanes"] and facts["in_use"]:
            verdict.note(facts["label"], f"{revision} changes no top cell, but {len(facts['in_use'])} spares of the "
                                         "top are in use")
        judge_spares(facts, verdict)
        collected.append(facts)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as handle:
            handle.write(spare_text(collected))
        print(f"note  report written to {arguments.report}")


# ir_share

def read_ir(path):
    try:
        report = json.load(open(path))
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"{path} cannot be read ({error})")
    level = report.get("top") or report.get("name")
    check = report.get("checks", {}).get("ir")
    if not level:
        raise CannotRun(f"{path} names no design")
    if check is None:
        skipped = " (ir was not run)" if "ir" in report.get("not_run", []) else ""
        raise CannotRun(f"{path} holds no ir result{skipped}")
    if check.get("status") not in ("pass", "fail"):
        reasons = [item["text"] for item in check.get("items", [])] + check.get("notes", [])
        raise CannotRun(f"the ir check of {path} is '{check.get('status')}': {'; '.join(reasons)[:300]}")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        if item.get("status") == "error":
            raise CannotRun(f"the ir check of {path} could not measure {item['name']}: {item['text']}")
        match = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", item["text"])
        if not match:
            raise CannotRun(f"the ir item {item['name']} of {path} is not understood: {item['text']}")
        drops[item["name"][len("drop/"):]] = (float(match.group(1)), item["text"])
    if not drops:
        raise CannotRun(f"the ir check of {path} has no drop/NET items")
    return level, report, drops


def check_ir_share(arguments, verdict):
    if arguments.limits and len(arguments.report) > 1:
        raise CannotRun("--limits goes with a single --report")
    levels = {}
    for path in arguments.report:
        level, report, drops = read_ir(path)
        limits_path = arguments.limits or os.path.join(ROOT, "signoff", f"{level}.limits.toml")
        try:
            with open(limits_path, "rb") as handle:
                limit = tomllib.load(handle)["limits"]["ir_drop_pct"]
        except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
            raise CannotRun(f"no ir_drop_pct limit for {level} in {limits_path} ({error})")
        verdict.note(level, f"{path}, run {report.get('verdict')}, limit {limit:g}% of the supply from {limits_path}")
        for name, digest in report.get("inputs", {}).items():
            if not name.endswith((".odb", ".def")):
                continue
            full = os.path.join(ROOT, name)
            if not os.path.isfile(full):
                verdict.judge(level, False, f"the database {name} of this run no longer exists")
                continue
            current = hashlib.sha256(open(full, "rb").read()).hexdigest()
            verdict.judge(level, current == digest, f"the run read {name} as it is now" if current == digest else
                          f"{name} has changed since this run")
        for net, (share, text) in sorted(drops.items()):
            verdict.judge(level, share <= limit, f"{net} drop {share:.3f}%, at most {limit:g}% ({text})")
        levels[level] = drops
    if len(levels) > 1:
        for net in sorted(set.intersection(*(set(drops) for drops in levels.values()))):
            total = sum(drops[net][0] for drops in levels.values())
            # The worst drops of the two levels need not lie on one path, so their sum is an upper bound.
            verdict.judge("levels", total <= IR_TOTAL,
                          f"{net} drop {total:.3f}% over {' + '.join(sorted(levels))}, at most {IR_TOTAL:g}% per rail")


# b1_patch_slack

def check_b1_patch_slack(arguments, verdict):
    path = single(arguments.report, "--report")
    if not os.path.isfile(path):
        raise CannotRun(f"{path} does not exist")
    slacks = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"slack\s+(\S+)\s+([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)", text)
        if not match:
            raise CannotRun(f"line {number} of {path} is not understood: {text[:80]}")
        slacks.append((float(match.group(2)), match.group(1)))
    if not slacks:
        raise CannotRun(f"{path} holds no paths")
    slacks.sort()
    negative = [entry for entry in slacks if entry[0] < 0]
    median = statistics.median(slack for slack, _ in slacks)
    verdict.note("patch", f"{path}, {len(slacks)} endpoints, median slack {median:.1f} ps")
    for slack, endpoint in negative:
        verdict.judge("patch", False, f"{endpoint} slack {slack:.1f} ps")
    if not negative:
        verdict.judge("patch", True, f"worst slack {slacks[0][0]:.1f} ps at {slacks[0][1]}, none negative")


# Bad inputs
# Each writes a copy with one fault, so that the check is seen to fail on it. Databases are
# edited in a scratch openroad session and written to the given path, never over the input.

EDIT = """
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set actions [open $::env(ACTIONS)]
set done 0
while {[gets $actions line] >= 0} {
  if {![regexp {^(\\S+) (\\S+)(?: (\\S+))?(?: (\\S+))?$} $line -> action name first second]} {
    error "bad action: $line"
  }
  switch $action {
    lef { read_lef $name; continue }
    destroy {
      set inst [$block findInst $name]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
    }
    swap { set inst [$block findInst $name]; $inst swapMaster [$db findMaster $first] }
    move {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + round($first * $dbu)}] [expr {$y + round($second * $dbu)}]
      $inst setPlacementStatus $status
    }
  }
  incr done
}
close $actions
puts "edited $done instances"
write_db $::env(OUTPUT)
"""


def edit_database(arguments, actions):
    source, target = arguments.database[0], arguments.make_bad_input
    refuse_overwrite(source, target)
    os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as handle:
        handle.write("\n".join(actions) + "\n")
    try:
        result = run_openroad(EDIT, {"INPUT": os.path.abspath(source), "OUTPUT": os.path.abspath(target),
                                     "ACTIONS": handle.name})
    finally:
        os.unlink(handle.name)
    if result.returncode != 0 or not os.path.exists(target):
        sys.exit(f"check_targets: the edit failed\n{result.stdout[-1000:]}{result.stderr[-1000:]}")
    print(next(line for line in result.stdout.splitlines() if line.startswith("edited")))
    print(f"wrote {target}")


def bad_slvt_share(arguments):
    # Swaps as many LVT logic cells as 30% of all cells, in name order, to their SLVT twins.
    # Spares are dont_touch, so they are left alone.
    design = load(arguments.database[0])
    cells = sorted(name for name, inst in design.insts.items() if inst["type"] == "CORE"
                   and inst["master"].endswith("_ASAP7_75t_L") and not name.startswith("spare_"))
    count = math.ceil(0.30 * sum(1 for inst in design.insts.values() if inst["type"] in LOGIC_TYPES))
    actions = [f"lef {PLATFORM}/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
    actions += [f"swap {name} {design.insts[name]['master'][:-1]}SL" for name in cells[:count]]
    print(f"swapping {min(count, len(cells))} cells to SLVT")
    edit_database(arguments, actions)


def bad_utilization(arguments):
    # Removes the largest logic cells until 5% of the core area is gone.
    design = load(arguments.database[0])
    cells = sorted(((area(inst["box"]), name) for name, inst in design.insts.items()
                    if inst["type"] == "CORE" and not name.startswith("spare_")), reverse=True)
    goal = 0.05 * area(design.core)
    removed, actions = 0.0, []
    for size, name in cells:
        if removed >= goal:
            break
        actions.append(f"destroy {name}")
        removed += size
    print(f"removing {len(actions)} cells, {removed:.1f} um2")
    edit_database(arguments, actions)


def bad_channel_width(arguments):
    # Moves the westmost lane 3 um further west, which widens its channel to the next lane.
    design = load(arguments.database[0])
    lanes = sorted((inst["box"][0], name) for name, inst in design.insts.items() if inst["master"] == LANE_MASTER)
    if not lanes:
        sys.exit(f"check_targets: {arguments.database[0]} holds no {LANE_MASTER}")
    print(f"moving {lanes[0][1]} 3 um west")
    edit_database(arguments, [f"move {lanes[0][1]} -3 0"])


def bad_spare_report(arguments):
    # Removes every spare in tile 1,1, the whole update cluster and every third uniform set.
    design = load(arguments.database[0])
    settings = level_settings(design, arguments.config)
    tile = float(settings["SPARE_TILE"])
    core = design.core
    doomed = []
    for name, inst in design.insts.items():
        if not name.startswith("spare_"):
            continue
        box = inst["box"]
        key = (int(((box[0] + box[2]) / 2 - core[0]) // tile), int(((box[1] + box[3]) / 2 - core[1]) // tile))
        uniform = re.match(r"spare_set(\d+)_", name)
        if key == (1, 1) or name.startswith("spare_update_") or (uniform and int(uniform.group(1)) % 3 == 0):
            doomed.append(name)
    print(f"removing {len(doomed)} spares and ties")
    edit_database(arguments, [f"destroy {name}" for name in doomed])


def refuse_overwrite(source, target):
    if os.path.exists(target) and os.path.samefile(source, target):
        sys.exit("check_targets: the bad input would overwrite its source")


def bad_ir_share(arguments):
    # Drops the ir result from a sign-off report, or with --drop writes a made-up one.
    source = arguments.report[0]
    refuse_overwrite(source, arguments.make_bad_input)
    report = json.load(open(source))
    report["checks"].pop("ir", None)
    if arguments.drop is None:
        report["not_run"] = sorted(set(report.get("not_run", [])) | {"ir"})
    else:
        report["not_run"] = [name for name in report.get("not_run", []) if name != "ir"]
        report["checks"]["ir"] = {"status": "pass", "seconds": 0.0, "figures": {}, "notes": ["made up for a test"],
                                  "items": [{"name": f"drop/{net}", "status": "pass",
                                             "text": f"{arguments.drop:.5g} % (made up for a test)"}
                                            for net in ("VDD", "VSS")]}
    with open(arguments.make_bad_input, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"wrote {arguments.make_bad_input}")


def bad_b1_patch_slack(arguments):
    # Copies a slack report with its worst endpoint 5 ps short, or writes one negative line.
    if arguments.report:
        refuse_overwrite(arguments.report[0], arguments.make_bad_input)
    lines = open(arguments.report[0]).read().splitlines() if arguments.report else []
    entries = [re.fullmatch(r"slack\s+(\S+)\s+(\S+)", line.strip()) for line in lines]
    worst = min((float(match.group(2)), index) for index, match in enumerate(entries) if match) \
        if any(entries) else None
    if worst is None:
        lines.append("slack u_lattice/truncate_q[0]$_SDFF_PN0_/D -5.0")
    else:
        lines[worst[1]] = f"slack {entries[worst[1]].group(1)} -5.0"
    with open(arguments.make_bad_input, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.make_bad_input}")


CHECKS = {
    "slvt_share": (check_slvt_share, bad_slvt_share, "SLVT cells at most 25% of the standard cells of each level"),
    "utilization": (check_utilization, bad_utilization, "lane utilization within the flow's tolerance of 53%"),
    "channel_width": (check_channel_width, bad_channel_width,
                      "channels between the top's lanes at most 12 um, and the TX SRAM gap"),
    "spare_report": (check_spare_report, bad_spare_report,
                     "spare share, tiles, B1 clusters and an ungated leaf, and the spare-cell report"),
    "ir_share": (check_ir_share, bad_ir_share, "static IR drop of each level within its share, from report.json"),
    "b1_patch_slack": (check_b1_patch_slack, bad_b1_patch_slack, "no negative setup slack on the B1 patch stage"),
}


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Each check prints one line per item and ends with PASS KEY or FAIL KEY: REASON. It exits 0 on PASS, "
               "1 on FAIL and 2 when it cannot run (a missing file or section, an unread line, no data).")
    commands = parser.add_subparsers(dest="key", required=True)
    for key, (_, _, text) in CHECKS.items():
        command = commands.add_parser(key, help=text.replace("%", "%%"), description=text[0].upper() + text[1:] + ".",
                                      epilog={"b1_patch_slack": SLACK_FORMAT, "ir_share": IR_FORMAT}.get(key),
                                      formatter_class=argparse.RawDescriptionHelpFormatter)
        if key in ("ir_share", "b1_patch_slack"):
            command.add_argument("--report", action="append", required=key == "ir_share", default=[],
                                 help="build/signoff/NAME/report.json (once per level)" if key == "ir_share"
                                 else "the patch stage's slack report")
        else:
            command.add_argument("--database", action="append", required=True,
                                 help="a placed or final .odb" + (", once per level" if key in
                                                                   ("slvt_share", "spare_report") else ""))
            if key in ("utilization", "spare_report"):
                command.add_argument("--config", dest="config_list", metavar="CONFIG", action="append", default=[],
                                     help="the level's flow config.mk (default flow/NAME/config.mk)")
        if key == "spare_report":
            command.add_argument("--report", help="where to write the spare-cell report")
            command.add_argument("--revision", action="append", default=[],
                                 help="the stepping of each --database in turn, such as A0 or B1 (default A0)")
        if key == "ir_share":
            command.add_argument("--limits", help="the level's limits file (default signoff/NAME.limits.toml)")
            command.add_argument("--drop", type=float, help="with --make-bad-input, a made-up drop in percent")
        command.add_argument("--make-bad-input", metavar="PATH",
                             help="write a copy of the input with one fault to PATH, and check nothing")
    arguments = parser.parse_args()
    arguments.config = (getattr(arguments, "config_list", None) or [None])[0]
    check, make_bad, _ = CHECKS[arguments.key]

    verdict = Verdict(arguments.key)
    try:
        if arguments.make_bad_input:
            make_bad(arguments)
            return 0
        check(arguments, verdict)
    except CannotRun as error:
        print(f"FAIL {arguments.key}: cannot run, {error}")
        return 2
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {arguments.key}: cannot run, {type(error).__name__}: {error}")
        return 2
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
