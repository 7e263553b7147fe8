#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import shutil
import statistics
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
GENERATOR = "model/gen_vectors.py"
TEST = "+test=workload"
VECTORS = ["workload.stream0.hex", "workload.stream1.hex", "workload.expect.hex", "workload.passes.hex"]
LINES = {
    "partitions": re.compile(r"PARTITIONS (\d+)"),
    "window": re.compile(r"steady window: cycles (\d+) to (\d+), (\d+) blocks"),
    "figure": re.compile(r"FIGURE blocks_per_cycle (\d+\.\d+)"),
    "cycles": re.compile(r"FIGURE cycles (\d+)"),
}
PREFIXES = ("PARTITIONS", "steady window", "FIGURE")


def fail(text):
    print(f"THROUGHPUT FAIL: {text}")
    sys.exit(1)


# VECTORS
def write_vectors(seeds, out, jobs, minutes):
    # Each seed gets a folder that the bench runs in, because the bench reads tests/cases from its working directory.
    def write(seed):
        folder = out / f"seed{seed}"
        shutil.rmtree(folder, ignore_errors=True)
        argv = [sys.executable, str(ROOT / GENERATOR), "--out", str(folder / "tests" / "cases"),
                "--workload-seed", str(seed)]
        try:
            done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=minutes * 60)
        except subprocess.TimeoutExpired:
            return f"seed {seed}: the generator took over {minutes} minutes"
        if done.returncode:
            lines = (done.stdout + done.stderr).strip().splitlines() or ["no output"]
            return f"seed {seed}: the generator failed: {lines[-1]}"
        return None

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        errors = [error for error in pool.map(write, seeds) if error]
    if errors:
        fail("; ".join(errors))


# BUILD
def sources(design):
    files = list(design["files"])
    for macro in design.get("macros") or []:
        if macro["model"] not in files:
            files.append(macro["model"])
    files += design["bench"]["files"]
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


def build(design, files, out, jobs, minutes):
    if not shutil.which("verilator"):
        fail("verilator is not on the PATH")
    folders = sorted({str(pathlib.Path(path).parent) for path in files})
    argv = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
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


# RUNS
def parse(output):
    found = {key: [] for key in LINES}
    trouble = []
    for line in output.splitlines():
        if not line.startswith(PREFIXES):
            continue
        for key, pattern in LINES.items():
            match = pattern.fullmatch(line.strip())
            if match:
                found[key].append(match)
                break
        else:
            trouble.append(f"unparsed line '{line.strip()}'")
    for key, matches in found.items():
        if len(matches) != 1:
            trouble.append(f"{len(matches)} {key} lines")
    if trouble:
        return None, trouble
    start, end, blocks = (int(value) for value in found["window"][0].groups())
    figure = float(found["figure"][0][1])
    # The bench prints the figure to four places, so it must agree with its own window to that.
    if end <= start or abs(blocks / (end - start) - figure) > 0.00006:
        return None, [f"figure {figure} disagrees with the window {start} to {end}, {blocks} blocks"]
    return {"partitions": int(found["partitions"][0][1]), "start": start, "end": end, "blocks": blocks,
            "figure": figure, "cycles": int(found["cycles"][0][1])}, []


def run(program, seed, folder, period, out, minutes):
    missing = [name for name in VECTORS if not (folder / "tests" / "cases" / name).is_file()]
    if missing:
        return None, f"missing vectors {', '.join(missing)} in {folder}", 0.0
    log = out / f"run.seed{seed}.log"
    argv = [str(program), TEST, f"+period_ns={period}", "+verilator+seed+1", "+verilator+error+limit+1000"]
    start = time.monotonic()
    try:
        done = subprocess.run(argv, cwd=folder, capture_output=True, text=True, timeout=minutes * 60)
    except subprocess.TimeoutExpired:
        return None, f"no verdict after {minutes} minutes", minutes * 60.0
    seconds = time.monotonic() - start
    output = done.stdout + done.stderr
    log.write_text(output)
    figures, trouble = parse(output)
    errors = re.findall(r"^.*%(?:Error|Fatal|Warning).*$", output, re.M)
    if done.returncode:
        trouble.insert(0, f"exit code {done.returncode}")
    if "BENCH PASS" not in output or "BENCH FAIL" in output:
        trouble.insert(0, "the bench did not pass")
    if errors:
        trouble.append(errors[0].strip())
    if trouble:
        return None, f"{'; '.join(trouble)} ({log})", seconds
    return figures, None, seconds


def main():
    parser = argparse.ArgumentParser(description="Measures the workload run's blocks per cycle over several seeds.")
    parser.add_argument("--design", default="designs/hsr_top.json")
    parser.add_argument("--out", default="build/throughput")
    parser.add_argument("--seeds", nargs="+", type=int, default=list(range(1, 9)))
    parser.add_argument("--vectors", help="folder of seedN/tests/cases folders to run instead of writing them")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minutes", type=float, default=10)
    args = parser.parse_args()

    design_path = ROOT / args.design
    if not design_path.is_file():
        fail(f"no design file {args.design}")
    design = json.loads(design_path.read_text())
    if TEST not in design["bench"]["plusargs"]:
        fail(f"the bench of {args.design} has no run {TEST}")
    period = design["clocks"][0]["period_ns"]

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    if args.vectors:
        vectors = ROOT / args.vectors
    else:
        vectors = out
        write_vectors(args.seeds, out, args.jobs, args.minutes)

    files = sources(design)
    program = build(design, [cell_models(files, out), *files], out, args.jobs, 30)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda seed: run(program, seed, vectors / f"seed{seed}", period, out, args.minutes),
                                args.seeds))

    # PER SEED
    print(f"{'seed':>4}  {'blocks/cycle':>12}  {'window (cycles)':>17}  {'blocks':>6}  {'cycles':>6}  {'time':>7}")
    failures = []
    for seed, (figures, trouble, seconds) in zip(args.seeds, results):
        if figures:
            window = f"{figures['start']} to {figures['end']}"
            print(f"{seed:>4}  {figures['figure']:>12.4f}  {window:>17}  {figures['blocks']:>6}  "
                  f"{figures['cycles']:>6}  {seconds:>5.1f} s")
        else:
            print(f"{seed:>4}  FAIL, {trouble}")
            failures.append(seed)
    if failures:
        fail(f"no figure for seed {', '.join(str(seed) for seed in failures)}")

    # SPREAD
    partitions = {figures["partitions"] for figures, _, _ in results}
    if len(partitions) != 1:
        fail(f"the runs read different partition counts {sorted(partitions)}")
    values = [figures["figure"] for figures, _, _ in results]
    print(f"PARTITIONS {partitions.pop()}, {len(values)} seeds: blocks per cycle min {min(values):.4f}, "
          f"mean {statistics.mean(values):.4f}, max {max(values):.4f}")


if __name__ == "__main__":
    main()
