#!/usr/bin/env python3
"""Four-state simulation of pimc_top in Icarus, on the RTL as elaborated by Yosys."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.dont_write_bytecode = True
from scan_shift import CheckError, kit_cells  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "four_state_tb.sv")
MODELS = os.path.join(ROOT, "rtl", "models")
THREADS = 4


def blackbox_stubs(cells, models):
    """Empty views of the kit cells and SRAM macros, so that Yosys keeps them as instances."""
    lines = []
    for name in sorted(cells):
        cell = cells[name]
        ports = [f"input {pin}" for pin in cell.inputs] + [f"output {pin}" for pin in cell.outputs]
        lines += ["(* blackbox *)", f"module {name} ({', '.join(ports)});", "endmodule"]
    for path in models:
        text = open(path).read()
        header = text[text.index("module"):text.index(");") + 2]
        lines += ["(* blackbox *)", header, "endmodule"]
    return "\n".join(lines) + "\n"


def elaborate(design, work, rtl=None):
    sources = [os.path.join(ROOT, path) for path in design["files"]]
    if rtl:
        sources = [os.path.join(os.path.abspath(rtl), os.path.relpath(path, os.path.join(ROOT, "rtl")))
                   if path.startswith(os.path.join(ROOT, "rtl") + os.sep) else path for path in sources]
        missing = [path for path in sources if not os.path.exists(path)]
        if missing:
            raise CheckError(f"{len(missing)} RTL files missing under {rtl}, first {missing[0]}")
    text = "\n".join(open(path).read() for path in sources)
    kit_names = set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", text))
    cells = kit_cells(kit_names)
    models = [os.path.join(MODELS, f"{macro}.sv") for macro in design["macros"]
              if os.path.exists(os.path.join(MODELS, f"{macro}.sv"))]

    stubs = os.path.join(work, "blackboxes.sv")
    with open(stubs, "w") as handle:
        handle.write(blackbox_stubs(cells, models))
    kit_models = os.path.join(work, "kit_cells.v")
    with open(kit_models, "w") as handle:
        for name in sorted(cells):
            handle.write(cells[name].verilog())

    netlist = os.path.join(work, "pimc_top_elaborated.v")
    script = (f"read_slang -j {THREADS} --keep-hierarchy {stubs} {' '.join(sources)} --top {design['top']}; "
              f"hierarchy -check -top {design['top']}; proc; check -assert; "
              f"write_verilog -noattr {netlist}")
    log = os.path.join(work, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        raise CheckError(f"yosys could not elaborate the RTL, see {log}\n{result.stderr[-2000:]}")
    modules = sum(1 for line in open(netlist) if line.startswith("module "))
    return netlist, kit_models, models, modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="simulate this elaborated netlist instead of elaborating the RTL")
    parser.add_argument("--work", help="folder for generated files (default build/scan/four_state)")
    parser.add_argument("--rtl", help="take the design's files from this copy of rtl/ (the B1 patched RTL)")
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.work or os.path.join(ROOT, "build", "scan", "four_state"))
    os.makedirs(work, exist_ok=True)
    design = json.load(open(os.path.join(ROOT, "design.json")))
    try:
        elaborated, kit_models, models, modules = elaborate(design, work, args.rtl)
        print(f"four_state: Yosys elaborated {design['top']} into {modules} modules "
              f"in {time.time() - started:.0f} s")
        if args.netlist:
            elaborated = os.path.abspath(args.netlist)
            if not os.path.exists(elaborated):
                raise CheckError(f"{args.netlist} not found")
            print(f"four_state: simulating {args.netlist} in its place")

        binary = os.path.join(work, "four_state.vvp")
        command = ["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", BENCH, elaborated, kit_models]
        command += models
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise CheckError(f"iverilog failed\n{result.stdout}{result.stderr}")
        compiled = time.time()
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, cwd=work)
        output = result.stdout + result.stderr
        lines = output.splitlines()
        for line in lines:
            if line.startswith("four_state_tb:"):
                print(line)

        # Icarus reports a failed immediate assertion as ERROR with the source line, and goes on.
        assertions = []
        for number, line in enumerate(lines[:-1]):
            if line.startswith("ERROR:"):
                place = line.split()[1].rstrip(":")
                found = re.search(r"Time:\s*(\d+)\s+Scope:\s*(\S+)", lines[number + 1])
                when = f", {found.group(1)} ps, in {found.group(2)}" if found else ""
                assertions.append(f"{os.path.basename(place)}{when}")
        for assertion in assertions[:10]:
            print(f"four_state: assertion failed at {assertion}")
        print(f"four_state: Icarus ran in {time.time() - compiled:.0f} s, {len(assertions)} assertion failures")
        if result.returncode != 0 or "four_state_tb: PASS" not in output:
            raise CheckError(f"the simulation did not pass (vvp exit status {result.returncode})")
        if assertions:
            raise CheckError(f"{len(assertions)} assertions of the RTL failed")
    except CheckError as error:
        print(f"four_state FAIL: {error}")
        print(f"four_state: FAIL ({time.time() - started:.0f} s)")
        return 1
    print(f"four_state: PASS ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
