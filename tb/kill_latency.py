#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKER = "tb/hsr_kill_latency.sv"
SUMMARY = re.compile(r"KILL LATENCY (PASS|FAIL): (\d+) uncontended masks, worst (\d+) cycles, shortest (\d+) "
                     r"\(limit (\d+)\), (\d+) contended masks, worst (\d+) cycles")


def fail(text):
    print(f"KILL LATENCY CHECK FAIL: {text}")
    sys.exit(1)


def sources(design, rtl):
    # The bench sources of the design, with rtl/ swapped for the given folder, and the checker last.
    def moved(path):
        return f"{rtl}/{path[4:]}" if path.startswith("rtl/") else path

    files = [moved(path) for path in design["files"]]
    for macro in design.get("macros") or []:
        model = moved(macro["model"])
        if model not in files:
            files.append(model)
    files += [moved(path) for path in design["bench"]["files"]] + [CHECKER]
    missing = [path for path in files if not (ROOT / path).is_file()]
    if missing:
        fail(f"missing sources: {', '.join(missing)}")
    return files


def cell_models(files, out):
    # The RTL instantiates only the kit's clock-gating cell, modelled as a latch that is open while the clock is low.
    cells = sorted({name for path in files for name in re.findall(r"\b(\w+_ASAP7_75t_\w+)\b", (ROOT / path).read_text())})
    others = [name for name in cells if not name.startswith("ICG")]
    if others:
        fail(f"no model for the kit cells {', '.join(others)}")
    target = out / "cells.sv"
    target.write_text("".join(
        f"module {name} (output logic GCLK, input logic CLK, input logic ENA, input logic SE);\n"
        "  logic open_enable;\n"
        "  always_latch if (!CLK) open_enable = ENA | SE;\n"
        "  assign GCLK = CLK & open_enable;\n"
        "endmodule\n" for name in cells))
    return str(target)


def build(design, files, out, minutes):
    if not shutil.which("verilator"):
        fail("verilator is not on the PATH")
    folders = sorted({str(pathlib.Path(path).parent) for path in files})
    argv = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "1",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
            "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
            "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
            *(f"-I{folder}" for folder in folders), *files]
    (out / "build.cmd").write_text(shlex.join(argv) + "\n")
    try:
        done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        fail(f"the build took over {minutes} minutes")
    (out / "build.log").write_text(done.stdout + done.stderr)
    program = out / "obj" / "bench"
    if done.returncode or not program.is_file():
        error = re.search(r"^%Error.*", done.stdout + done.stderr, re.M)
        fail(f"the build failed: {error[0] if error else 'see ' + str(out / 'build.log')}")
    return program


def run(program, name, plusargs, period, out, minutes):
    log = out / f"run.{name}.log"
    argv = [str(program), *shlex.split(plusargs), f"+period_ns={period}", "+verilator+seed+1",
            "+verilator+error+limit+1000"]
    start = time.monotonic()
    try:
        done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        return f"FAIL, no verdict after {minutes} minutes", None
    seconds = time.monotonic() - start
    output = done.stdout + done.stderr
    log.write_text(output)
    found = SUMMARY.search(output)
    errors = re.findall(r"^.*%(?:Error|Fatal).*$", output, re.M)
    trouble = []
    if done.returncode:
        trouble.append(f"exit code {done.returncode}")
    if "BENCH PASS" not in output or "BENCH FAIL" in output:
        trouble.append("the bench did not pass")
    if not found:
        trouble.append("no KILL LATENCY verdict")
    if errors:
        trouble.append(errors[0].strip())
    verdict = "FAIL, " + "; ".join(trouble) if trouble or found[1] != "PASS" else "PASS"
    shown = log.relative_to(ROOT) if log.is_relative_to(ROOT) else log
    return f"{verdict} ({seconds:.1f} s, {shown})", found


def main():
    parser = argparse.ArgumentParser(description="Runs the bench of a design with the kill-mask latency check bound in.")
    parser.add_argument("--design", default="designs/hsr_top.json")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/")
    parser.add_argument("--out", default="build/kill_latency")
    parser.add_argument("--runs", nargs="*", help="names such as test=order; every run of the bench by default")
    parser.add_argument("--minutes", type=float, default=10)
    args = parser.parse_args()

    design_path = ROOT / args.design
    if not design_path.is_file():
        fail(f"no design file {args.design}")
    design = json.loads(design_path.read_text())
    period = design["clocks"][0]["period_ns"]
    runs = {plusargs.strip("+").replace(" +", ",").replace(" ", ","): plusargs for plusargs in design["bench"]["plusargs"]}
    if args.runs:
        unknown = [name for name in args.runs if name not in runs]
        if unknown:
            fail(f"unknown runs {', '.join(unknown)}; the bench has {', '.join(runs)}")
        runs = {name: runs[name] for name in args.runs}

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    files = sources(design, args.rtl)
    program = build(design, [cell_models(files, out), *files], out, 30)

    passed = True
    for name, plusargs in runs.items():
        verdict, found = run(program, name, plusargs, period, out, args.minutes)
        passed = passed and verdict.startswith("PASS")
        figures = (f"{found[2]} uncontended masks, {found[4]} to {found[3]} cycles, {found[6]} contended (worst {found[7]})"
                   if found else "no figures")
        print(f"{name:20} {figures:70} {verdict}")
    print("KILL LATENCY CHECK PASS" if passed else "KILL LATENCY CHECK FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
