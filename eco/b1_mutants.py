#!/usr/bin/env python3
"""Mutants of the code that B1 changes, each run through the bench against the model's B1 mode.

Each mutant rewrites one expression of the patched RTL (eco/b1.patch) in a copy, the bench is
built on that copy with Verilator, and every case of tests/gen_cases.py runs until one fails. A
mutant is killed when a case fails; the check passes only if every mutant is killed. A pattern
that is not found exactly once stops the check, so a patch that changes shape cannot leave a
mutant untried. --add-noop adds a mutant that changes nothing, which must survive, so that the
check is seen to fail.

    python3 eco/b1_mutants.py --rtl build/b1/rtl --cases build/b1/cases --work build/b1/mutants
"""

import argparse
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))
import gen_cases  # noqa: E402

PERIOD_NS = "1.017"
STANDIN = "tb/kit_cells.sv"

# name, file, text in the patched RTL, its replacement, what the mutant breaks
MUTANTS = [
    ("round_i_none", "pimc_lattice.sv",
     "{update_i[34:13], update_i[12] | (|update_i[11:0])}", "{update_i[34:13], update_i[12]}",
     "I truncates as in A0"),
    ("round_q_none", "pimc_lattice.sv",
     "{update_q[34:13], update_q[12] | (|update_q[11:0])}", "{update_q[34:13], update_q[12]}",
     "Q truncates as in A0"),
    ("round_i_and", "pimc_lattice.sv",
     "update_i[12] | (|update_i[11:0])", "update_i[12] & (|update_i[11:0])",
     "I's dropped bits ANDed into the LSB"),
    ("round_q_and", "pimc_lattice.sv",
     "update_q[12] | (|update_q[11:0])", "update_q[12] & (|update_q[11:0])",
     "Q's dropped bits ANDed into the LSB"),
    ("clip_never", "pimc_lane.sv",
     "assign output_clip = out_valid & clip;", "assign output_clip = 1'b0;",
     "the clip event never fires"),
    ("clip_on_valid", "pimc_lane.sv",
     "assign output_clip = out_valid & clip;", "assign output_clip = out_valid;",
     "every output sample counts as clipped"),
    ("flag_unwired", "pimc_ring_node.sv",
     "assign flag_events = {output_clip, weight_sat, coef_sat, floor_hit};",
     "assign flag_events = {1'b0, weight_sat, coef_sat, floor_hit};",
     "the status word never sees the clip"),
    ("flag_not_cleared", "pimc_ring_node.sv",
     "sticky <= (status_word ? 4'b0000 : sticky) | flag_events;",
     "sticky <= (status_word ? (sticky & 4'b1000) : sticky) | flag_events;",
     "the clip flag is not cleared on read"),
    ("flag_not_sticky", "pimc_ring_node.sv",
     "sticky <= (status_word ? 4'b0000 : sticky) | flag_events;",
     "sticky <= (status_word ? 4'b0000 : (sticky & 4'b0111)) | flag_events;",
     "the clip flag is not held between reads"),
]
NOOP = ("noop", "pimc_lane.sv", "assign output_clip = out_valid & clip;",
        "assign output_clip = clip & out_valid;", "changes nothing; must survive")


def design_files():
    design = json.loads((ROOT / "design.json").read_text())
    return design["files"], design["bench"]["files"]


def build(rtl, mdir, jobs, log):
    rtl_files, bench_files = design_files()
    models = sorted(str(p) for p in (rtl / "models").glob("*.sv"))
    sources = [str(ROOT / STANDIN)] + models
    sources += [str(rtl / Path(f).relative_to("rtl")) for f in rtl_files]
    sources += [str(ROOT / f) for f in bench_files]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(jobs),
               "--top-module", "pimc_tb", "-Mdir", str(mdir)] + sources
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode == 0 and (mdir / "Vpimc_tb").exists()


def run_cases(binary, cases, logs):
    """Returns the first case that fails, or None when every case passes."""
    for name in gen_cases.CASES:
        log = logs / f"{name}.log"
        with open(log, "w") as out:
            result = subprocess.run([str(binary), f"+test={name}", f"+cases={cases}",
                                     f"+period_ns={PERIOD_NS}"], stdout=out,
                                    stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
        passed = any(line.startswith("BENCH PASS") for line in log.read_text().splitlines())
        if result.returncode != 0 or not passed:
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rtl", type=Path, required=True, help="the patched RTL")
    parser.add_argument("--cases", type=Path, required=True, help="the model's B1 cases")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--add-noop", action="store_true",
                        help="add a mutant that changes nothing (the check must then fail)")
    args = parser.parse_args()

    rtl, cases = args.rtl.resolve(), args.cases.resolve()
    for path in (rtl, cases):
        if not path.is_dir():
            print(f"b1_mutants: {path} does not exist")
            return 1
    if not gen_cases.CASES:
        print("b1_mutants: no case names from tests/gen_cases.py")
        return 1
    mutants = MUTANTS + ([NOOP] if args.add_noop else [])
    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)
    work = args.work.resolve()

    survived, lines = 0, []
    for name, file, text, replacement, what in mutants:
        started = time.time()
        source = (rtl / file).read_text()
        count = source.count(text)
        if count != 1:
            print(f"b1_mutants: {name}: the pattern occurs {count} times in {file}, not once")
            return 1
        copy = work / name / "rtl"
        shutil.copytree(rtl, copy)
        (copy / file).write_text(source.replace(text, replacement))
        logs = work / name / "logs"
        logs.mkdir()
        if not build(copy, work / name / "obj", args.jobs, logs / "build.log"):
            print(f"b1_mutants: {name}: the bench did not build ({logs / 'build.log'})")
            return 1
        killer = run_cases(work / name / "obj" / "Vpimc_tb", cases, logs)
        seconds = time.time() - started
        if killer:
            line = f"killed    {name:<18} by case {killer:<10} {seconds:5.0f} s  {what}"
        else:
            survived += 1
            line = f"SURVIVED  {name:<18} every case passes {seconds:5.0f} s  {what}"
        print(f"b1_mutants: {line}", flush=True)
        lines.append(line)
        shutil.rmtree(work / name / "obj")

    (work / "report.txt").write_text("\n".join(lines) + "\n")
    killed = len(mutants) - survived
    verdict = "PASS" if survived == 0 else "FAIL"
    print(f"b1_mutants: {killed} of {len(mutants)} mutants of the changed code killed")
    print(f"b1_mutants: {verdict}")
    return 0 if survived == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
