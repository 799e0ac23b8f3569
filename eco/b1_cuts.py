#!/usr/bin/env python3
"""B1's V1 cuts against A0's: each new cut must sit inside A0's M1, and M1 must equal A0's."""

import argparse
import collections
import re
import sys

import klayout.db as kdb

M1 = (19, 0)
V1 = (21, 0)


def region(layout, layer, store):
    index = layout.find_layer(*layer)
    if index is None:
        return kdb.Region()
    return kdb.Region(layout.top_cell().begin_shapes_rec(index), store).merged()


# VIA12 cuts and M1 wires of each net's routing in a DEF: {net: [(kind, geometry)]}
def def_items(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"b1_cuts: {path} has no NETS section")
    items = {}
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1].replace("\\/", "/").replace("\\[", "[").replace("\\]", "]")
        found = []
        for statement in re.split(r"\+ ROUTED|\+ FIXED|\bNEW\b", entry)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words or words[0].startswith("+"):
                continue
            layer = words[0]
            points = []
            index = 1
            while index < len(words) and not words[index].startswith("+"):
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                    points.append((x, y))
                    index = words.index(")", index) + 1
                elif words[index] == "RECT":
                    break
                elif re.match(r"^[A-Za-z]", words[index]):
                    if words[index] == "VIA12" or (layer == "M1" and words[index].upper().startswith("VIA1")):
                        found.append(("cut", points[-1]))
                    index += 1
                else:
                    index += 1
            if layer == "M1" and len(points) >= 2:
                found.append(("M1 wire", tuple(points)))
        items[name] = found
    return items


def net_changes(a_def, b_def):
    a_items = def_items(a_def)
    b_items = def_items(b_def)
    a_owner = {(kind, geometry): net for net, found in a_items.items() for kind, geometry in found}
    b_owner = {(kind, geometry): net for net, found in b_items.items() for kind, geometry in found}
    table = collections.defaultdict(collections.Counter)
    for key in set(b_owner) - set(a_owner):
        table[b_owner[key]]["new " + key[0]] += 1
    for key in set(a_owner) - set(b_owner):
        table[a_owner[key]]["removed " + key[0]] += 1
    return table


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


# A copy of the B1 GDS with one V1 cut added 0.5 um above the first new cut, off every M1 shape
# that lies there, which the check must fail.
def make_bad_input(a_gds, b_gds, target):
    a_layout = read(a_gds)
    b_layout = read(b_gds)
    store = kdb.DeepShapeStore()
    new = region(b_layout, V1, store) - region(a_layout, V1, store)
    if new.is_empty():
        raise SystemExit("b1_cuts: the B1 GDS has no new V1 cut to copy")
    box = next(iter(new.each())).bbox()
    moved = box.moved(0, int(round(0.5 / b_layout.dbu)))
    index = b_layout.find_layer(*V1)
    b_layout.top_cell().shapes(index).insert(moved)
    b_layout.write(target)
    print(f"b1_cuts: wrote {target}, with a V1 cut added at {moved.to_dtype(b_layout.dbu)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a-gds", required=True)
    parser.add_argument("--b-gds", required=True)
    parser.add_argument("--report")
    parser.add_argument("--a-def")
    parser.add_argument("--b-def")
    parser.add_argument("--make-bad-input", metavar="PATH")
    arguments = parser.parse_args()
    if arguments.make_bad_input:
        make_bad_input(arguments.a_gds, arguments.b_gds, arguments.make_bad_input)
        return 0
    if not arguments.report:
        parser.error("--report is required")

    a_layout = read(arguments.a_gds)
    b_layout = read(arguments.b_gds)
    store = kdb.DeepShapeStore()
    a_cuts = region(a_layout, V1, store)
    b_cuts = region(b_layout, V1, store)
    a_m1 = region(a_layout, M1, store)
    b_m1 = region(b_layout, M1, store)
    if a_cuts.is_empty() or a_m1.is_empty():
        raise SystemExit(f"b1_cuts: {arguments.a_gds} has no V1 or no M1")

    new = b_cuts - a_cuts
    removed = a_cuts - b_cuts
    outside = new - a_m1
    m1_change = a_m1 ^ b_m1
    dbu = a_layout.dbu
    lines = [f"A0 {arguments.a_gds}", f"B1 {arguments.b_gds}", "",
             f"V1 cuts: A0 {a_cuts.count()}, B1 {b_cuts.count()}, new {new.count()}, removed {removed.count()}",
             f"new cuts outside A0's M1: {outside.count()}",
             f"M1 XOR: {m1_change.count()} shapes, {m1_change.area() * dbu * dbu:.6f} um2", ""]
    lines += [f"new cut {polygon.bbox().to_dtype(dbu)}" for polygon in new.each()]
    lines += [f"removed cut {polygon.bbox().to_dtype(dbu)}" for polygon in removed.each()]
    lines += [f"outside {polygon.bbox().to_dtype(dbu)}" for polygon in outside.each()]
    lines += [f"M1 XOR {polygon.bbox().to_dtype(dbu)}" for polygon in m1_change.each()]
    # Changes under M1 by net, read from the two DEFs: new and removed cuts by place, whatever
    # net holds them, and M1 wires that A0 does not have
    if arguments.a_def and arguments.b_def:
        table = net_changes(arguments.a_def, arguments.b_def)
        kinds = ["new cut", "removed cut", "new M1 wire", "removed M1 wire"]
        lines += ["", f"changes under M1 by net, {len(table)} nets:",
                  f"{'net':<36}" + "".join(f"{kind:>16}" for kind in kinds)]
        for net in sorted(table):
            lines.append(f"{net:<36}" + "".join(f"{table[net][kind]:>16}" for kind in kinds))
        totals = collections.Counter()
        for counts in table.values():
            totals.update(counts)
        lines.append(f"{'total':<36}" + "".join(f"{totals[kind]:>16}" for kind in kinds))
        print(f"b1_cuts: by net, {len(table)} nets: " + ", ".join(f"{totals[kind]} {kind}s" for kind in kinds))
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")

    passed = outside.is_empty() and m1_change.is_empty()
    print(f"b1_cuts: {new.count()} new V1 cuts, {outside.count()} outside A0's M1; {removed.count()} A0 cuts "
          f"removed; M1 XOR {m1_change.count()} shapes; report {arguments.report}")
    print("PASS b1_cuts" if passed else "FAIL b1_cuts")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
