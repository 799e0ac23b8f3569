#!/usr/bin/env python3
"""XOR of B1's GDS against A0's on the device layers and M1, at either level."""

import argparse
import os
import re
import sys
import time

import klayout.db as kdb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_PROPERTIES = os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyp")

# A metal-only stepping may change the metal from V1 up. Every other layer in either file is held,
# those that the kit's layer list does not name included.
CHANGEABLE = re.compile(r"^(M[2-9]|V[1-9]|Pad)$")
SITE_UM = 0.054


def kit_layers():
    names = {}
    with open(LAYER_PROPERTIES) as handle:
        for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)", handle.read()):
            names[(int(layer), int(datatype))] = name
    if names.get((19, 0)) != "M1" or names.get((20, 0)) != "M2":
        raise SystemExit(f"b1_xor: {LAYER_PROPERTIES} does not give M1 as 19/0 and M2 as 20/0")
    return names


def load(path, cell_name):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"b1_xor: {path} has no cell {cell_name}")
    return layout, cell


def texts_of(layout, cell, index):
    if index is None or not any(next(layout.cell(child).shapes(index).each(kdb.Shapes.STexts), None)
                                for child in [cell.cell_index(), *cell.called_cells()]):
        return set()
    found = set()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = kdb.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def compare(a_path, b_path, cell_name, threads, probe=None):
    names = kit_layers()
    a_layout, a_cell = load(a_path, cell_name)
    b_layout, b_cell = load(b_path, cell_name)
    if abs(a_layout.dbu - b_layout.dbu) > 1e-12:
        raise SystemExit(f"b1_xor: database units differ ({a_layout.dbu} and {b_layout.dbu})")
    store = kdb.DeepShapeStore()
    store.threads = threads

    infos = {(info.layer, info.datatype) for layout in (a_layout, b_layout) for info in layout.layer_infos()}
    rows = []
    for key in sorted(infos):
        name = names.get(key, "")
        if CHANGEABLE.match(name):
            continue
        a_index = a_layout.find_layer(*key)
        b_index = b_layout.find_layer(*key)
        a_region = kdb.Region(a_cell.begin_shapes_rec(a_index), store) if a_index is not None else kdb.Region()
        b_region = kdb.Region(b_cell.begin_shapes_rec(b_index), store) if b_index is not None else kdb.Region()
        difference = (a_region ^ b_region).merged()
        at_probe = (difference & kdb.Region(probe.to_itype(a_layout.dbu))).count() if probe else 0
        a_texts = texts_of(a_layout, a_cell, a_index)
        b_texts = texts_of(b_layout, b_cell, b_index)
        rows.append({"layer": f"{key[0]}/{key[1]}", "name": name or "-", "a": a_region.count(),
                     "b": b_region.count(), "xor": difference.count(),
                     "area": difference.area() * a_layout.dbu ** 2, "texts": len(a_texts ^ b_texts),
                     "at_probe": at_probe,
                     "where": [box.to_dtype(a_layout.dbu) for box in
                               (polygon.bbox() for polygon in difference.each())][:5]})

    # A file without the base layers or M1 compares nothing, which is never a pass.
    held = {row["name"] for row in rows}
    for needed in ("fin", "Gate", "M1"):
        if needed not in held:
            raise SystemExit(f"b1_xor: no {needed} layer in either file")
    if not any(row["a"] for row in rows if row["name"] == "M1"):
        raise SystemExit(f"b1_xor: {a_path} has no M1 shapes under {cell_name}")
    return rows


def write_report(path, a_path, b_path, cell_name, rows, seconds):
    failed = [row for row in rows if row["xor"] or row["texts"]]
    with open(path, "w") as out:
        out.write(f"A0 {a_path}\nB1 {b_path}\ncell {cell_name}\n\n")
        out.write(f"{'layer':<8} {'name':<9} {'A0 shapes':>10} {'B1 shapes':>10} {'XOR shapes':>10} "
                  f"{'XOR um2':>10} {'texts':>6}\n")
        for row in rows:
            out.write(f"{row['layer']:<8} {row['name']:<9} {row['a']:>10} {row['b']:>10} {row['xor']:>10} "
                      f"{row['area']:>10.4f} {row['texts']:>6}\n")
        for row in failed:
            for box in row["where"]:
                out.write(f"differs  {row['layer']} {row['name']} at {box}\n")
        probed = [f"{row['layer']} {row['name']}" for row in rows if row["at_probe"]]
        if probed:
            out.write(f"at the moved spare: {', '.join(probed)}\n")
        out.write(f"\n{len(rows)} held layers, {len(failed)} differ ({seconds:.0f} s)\n")
    return failed


# Bad input: the B1 file with one spare moved right by a placement site
def spare_from_def(path):
    units = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("END COMPONENTS"):
                break
            if entry or re.match(r"\s*- spare_", line):
                entry += line
                if ";" in line:
                    match = re.match(r"\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
                    entry = ""
                    if match and not match.group(2).startswith("TIE"):
                        return match.group(1), match.group(2), int(match.group(3)) / units, \
                            int(match.group(4)) / units
    raise SystemExit(f"b1_xor: no placed spare in {path}")


def make_bad_input(b_path, def_path, target, cell_name):
    if os.path.abspath(target) == os.path.abspath(b_path):
        raise SystemExit("b1_xor: the bad input would overwrite its source")
    name, master, x, y = spare_from_def(def_path)
    layout, cell = load(b_path, cell_name)
    best = None
    for inst in cell.each_inst():
        if inst.cell.name != master:
            continue
        corner = inst.dbbox().p1
        distance = abs(corner.x - x) + abs(corner.y - y)
        if best is None or distance < best[0]:
            best = (distance, inst)
    if best is None or best[0] > 0.1:
        raise SystemExit(f"b1_xor: no {master} at ({x:.3f}, {y:.3f}) for {name} in {b_path}")
    before = best[1].dbbox()
    best[1].transform(kdb.DTrans(kdb.DVector(SITE_UM, 0)))
    layout.write(target)
    print(f"b1_xor: moved {name} ({master}) at ({x:.3f}, {y:.3f}) by {SITE_UM} um, wrote {target}")
    return before + best[1].dbbox()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a-gds", required=True)
    parser.add_argument("--b-gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--def", dest="def_file", help="DEF of the B1 file, to find a spare for --make-bad-input")
    parser.add_argument("--make-bad-input", metavar="GDS",
                        help="write the B1 file with one spare moved, compare that, and pass only if it fails")
    arguments = parser.parse_args()

    b_path = arguments.b_gds
    probe = None
    if arguments.make_bad_input:
        if not arguments.def_file:
            parser.error("--make-bad-input needs --def")
        probe = make_bad_input(b_path, arguments.def_file, arguments.make_bad_input, arguments.cell)
        b_path = arguments.make_bad_input

    started = time.time()
    rows = compare(arguments.a_gds, b_path, arguments.cell, arguments.threads, probe)
    failed = write_report(arguments.report, arguments.a_gds, b_path, arguments.cell, rows, time.time() - started)
    differing = ", ".join(f"{row['layer']} {row['name']}" for row in failed)
    summary = f"{arguments.cell}: {len(rows)} held layers, {len(failed)} differ" + (f" ({differing})" if failed else "")
    print(f"b1_xor: {summary}; report {arguments.report}")

    # B1 may differ from A0 elsewhere already, so the moved spare must show at its own place, on
    # the layers below M1.
    if arguments.make_bad_input:
        seen = [row for row in rows if row["at_probe"] and row["name"] != "M1"]
        print(f"b1_xor: the moved spare differs on {len(seen)} device layers at {probe}")
        if seen:
            print("b1_xor: the moved spare fails the XOR, as it must")
            return 0
        print("b1_xor: FAIL, the XOR did not see the moved spare")
        return 1
    print("b1_xor: PASS" if not failed else "b1_xor: FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
