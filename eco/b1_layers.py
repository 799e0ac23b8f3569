#!/usr/bin/env python3
"""Streams the A0 and B1 DEFs to GDS and XORs them layer by layer."""

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
VT_TAGS = ("L", "R", "SL")

# Layers that a metal-only change may alter: M2 and up, with their vias from V1, labels and pins
ROUTING = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
M1 = 19


# The .lyt names its LEFs relative to the DEF's folder, so both DEFs are copied next to it.
def technology(work):
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in VT_TAGS]
    lefs.append(os.path.join(PLATFORM, "lef", "fakeram7_64x28.lef"))
    path = os.path.join(work, "klayout.lyt")
    subprocess.run([sys.executable, os.path.join(FLOW_HOME, "util", "generate_klayout_tech.py"),
                    "--template", os.path.join(PLATFORM, "KLayout", "asap7.lyt"), "--output", path,
                    "--lef-files", *lefs, "--reference-dir", work], check=True)
    return path


def stream(def_file, gds_file, tech, log):
    cells = " ".join(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds") for tag in VT_TAGS)
    # The SRAM model ships without a layout, so its cell stays empty in both streams.
    environment = dict(os.environ, GDS_ALLOW_EMPTY="fakeram.*")
    with open(log, "w") as handle:
        result = subprocess.run(["klayout", "-zz", "-rd", "design_name=pimc_lane", "-rd", f"in_def={def_file}",
                                 "-rd", f"in_files={cells}", "-rd", "seal_file=", "-rd", f"out_file={gds_file}",
                                 "-rd", f"tech_file={tech}", "-rd", "layer_map=",
                                 "-r", os.path.join(FLOW_HOME, "util", "def2stream.py")],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise SystemExit(f"streaming {def_file} failed, see {log}")
    # A DEF that misses its LEFs still streams, with dummy cells and without vias.
    with open(log) as handle:
        for line in handle:
            if "not found in LEF" in line or "Cannot determine routing layers" in line:
                raise SystemExit(f"streaming {def_file} lost LEF data: {line.strip()}")


def layer_region(layout, index, store):
    return kdb.Region(layout.top_cell().begin_shapes_rec(index), store)


def compare(a_gds, b_gds, threads):
    a_layout = kdb.Layout()
    a_layout.read(a_gds)
    b_layout = kdb.Layout()
    b_layout.read(b_gds)
    store = kdb.DeepShapeStore()
    store.threads = threads
    rows = []
    infos = {(info.layer, info.datatype) for layout in (a_layout, b_layout) for info in layout.layer_infos()}
    for layer, datatype in sorted(infos):
        if layer == 235:
            continue
        a_index = a_layout.find_layer(layer, datatype)
        b_index = b_layout.find_layer(layer, datatype)
        a_region = layer_region(a_layout, a_index, store) if a_index is not None else kdb.Region()
        b_region = layer_region(b_layout, b_index, store) if b_index is not None else kdb.Region()
        difference = a_region ^ b_region
        texts = 0
        if datatype in (2, 251) or layer == 29:
            a_texts = kdb.Texts(a_layout.top_cell().begin_shapes_rec(a_index)) if a_index is not None else kdb.Texts()
            b_texts = kdb.Texts(b_layout.top_cell().begin_shapes_rec(b_index)) if b_index is not None else kdb.Texts()
            texts = abs(a_texts.count() - b_texts.count())
        group = "M1" if layer == M1 else "metal" if layer in ROUTING else "base"
        rows.append((f"{layer}/{datatype}", group, a_region.count(), b_region.count(),
                     difference.count(), difference.area() * a_layout.dbu ** 2, texts))
    return rows


# A copy of the B1 DEF with one VIA12 pad's worth of M1 added 0.1 um above the first VIA12 of
# the NETS section, which the check must fail.
def make_bad_input(b_def, target):
    if os.path.abspath(target) == os.path.abspath(b_def):
        raise SystemExit("b1_layers: the bad input would overwrite its source")
    landing = re.compile(r"^(\s*NEW M1 \( )(-?\d+) (-?\d+)( \) VIA12)\s*$")
    inside = False
    done = False
    with open(b_def) as source, open(target, "w") as out:
        for line in source:
            out.write(line)
            inside = inside or line.startswith("NETS ")
            match = landing.match(line) if inside and not done else None
            if match:
                x, y = int(match.group(2)), int(match.group(3)) + 100
                out.write(f"{match.group(1)}{x} {y} ) RECT ( -9 -11 9 11 )\n")
                print(f"b1_layers: wrote {target}, with an M1 pad added at ({x}, {y})")
                done = True
    if not done:
        raise SystemExit(f"b1_layers: {b_def} has no VIA12 in its NETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a-def")
    parser.add_argument("--b-def", required=True)
    parser.add_argument("--work")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--make-bad-input", metavar="PATH")
    arguments = parser.parse_args()
    if arguments.make_bad_input:
        make_bad_input(arguments.b_def, arguments.make_bad_input)
        return 0
    if not (arguments.a_def and arguments.work and arguments.report):
        parser.error("--a-def, --work and --report are required")
    os.makedirs(arguments.work, exist_ok=True)

    tech = technology(arguments.work)
    a_def = os.path.join(arguments.work, "a0.def")
    b_def = os.path.join(arguments.work, "b1.def")
    shutil.copyfile(arguments.a_def, a_def)
    shutil.copyfile(arguments.b_def, b_def)
    a_gds = os.path.join(arguments.work, "a0.gds")
    b_gds = os.path.join(arguments.work, "b1.gds")
    stream(a_def, a_gds, tech, os.path.join(arguments.work, "stream_a0.log"))
    stream(b_def, b_gds, tech, os.path.join(arguments.work, "stream_b1.log"))
    rows = compare(a_gds, b_gds, arguments.threads)

    # Layers from V1 up may change; they are listed to show where the change went.
    held = [row for row in rows if row[1] != "metal"]
    failed = [row for row in held if row[4] or row[6]]
    with open(arguments.report, "w") as out:
        out.write(f"A0 {arguments.a_def}\nB1 {arguments.b_def}\n\n")
        out.write(f"{'layer':<8} {'group':<5} {'A0 shapes':>10} {'B1 shapes':>10} {'XOR shapes':>10} "
                  f"{'XOR um2':>10} {'text diff':>9}\n")
        for layer, group, a_count, b_count, xor_count, xor_area, texts in rows:
            out.write(f"{layer:<8} {group:<5} {a_count:>10} {b_count:>10} {xor_count:>10} {xor_area:>10.4f} "
                      f"{texts:>9}\n")
        out.write(f"\n{len(held)} base and M1 layers held, {len(failed)} differ\n")
    print(f"b1_layers: {len(held)} base and M1 layers held, {len(failed)} differ; report {arguments.report}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
