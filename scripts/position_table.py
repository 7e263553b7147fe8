#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
# The specification's clock budgets, nominal, in ps.
SKEW_LIMIT = 100.0
SPREAD_LIMIT = 35.0
PIN_SPREAD_LIMIT = 5.0
GROUPS = (("inputs", "top to partition"), ("outputs", "partition to top"), ("ring", "ring"))


def fail(message):
    print(f"position_table.py: {message}")
    sys.exit(1)


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text} is not a number")


def pairs(words, where):
    if len(words) % 2:
        fail(f"{where}: odd field count in {' '.join(words)}")
    return {words[i]: number(words[i + 1], where) for i in range(0, len(words), 2)}


# FLAT REPORTS
def read_flat(path):
    if not path.is_file():
        fail(f"missing {path}")
    flat = {"boundary": {}, "clock": {}, "top": {}, "design": {}}
    ended = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{count}"
        words = line.split()
        if not words:
            continue
        if words[0] == "flat_timing":
            flat["header"] = line
        elif words[0] == "design":
            flat["slack"] = pairs(words[1:], where)
        elif words[:2] == ["boundary", "position"]:
            flat["boundary"][int(words[2])] = pairs(words[3:], where)
        elif words[:2] == ["clock", "position"]:
            flat["clock"][(int(words[2]), words[3])] = pairs(words[4:], where)
        elif words[:2] == ["clock", "top"]:
            flat["top"][words[2]] = pairs(words[3:], where)
        elif words[:2] == ["clock", "design"]:
            flat["design"][words[2]] = pairs(words[3:], where)
        elif words[0] in ("verdict", "no"):
            flat.setdefault("notes", []).append(line)
        elif words[0] == "end":
            ended = True
        else:
            fail(f"{where}: unparsed line: {line}")
    if not ended:
        fail(f"{path} has no end line, so its run did not finish")
    for key in ("header", "slack"):
        if key not in flat:
            fail(f"{path} has no {key} line")
    if not flat["boundary"] or not flat["clock"] or "clk" not in flat["design"]:
        fail(f"{path} lacks the boundary or clock lines")
    if "parasitics spef" not in flat["header"]:
        fail(f"{path} was timed without parasitics")
    return flat


# PARTITION CLOCK REPORTS
def read_part_clock(path):
    if not path.is_file():
        fail(f"missing {path}")
    latency = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:3] == ["latency", "clk", "all"]:
            latency = pairs(words[3:], str(path))
    if latency is None:
        fail(f"{path} has no 'latency clk all' line")
    return latency


# TOP CLOCK REPORTS
# The clock report across both levels gives the skew with the derates on the unshared tree only, crediting the
# trunk that both ends of a path share, as the specification's skew budget counts it.
def read_top_clock(path):
    if not path.is_file():
        fail(f"missing {path}")
    skew = common = None
    ended = False
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[:2] == ["skew", "clk"]:
            skew = pairs(words[2:], f"{path}:{count}")
        elif words[:2] == ["common", "clk"] and len(words) == 5 and words[3] == "pessimism":
            common = number(words[4], f"{path}:{count}")
        elif words == ["end"]:
            ended = True
    if not ended:
        fail(f"{path} has no end line, so its run did not finish")
    if skew is None or "derated" not in skew:
        fail(f"{path} has no 'skew clk' line with a derated figure")
    if common is None:
        fail(f"{path} has no 'common clk' line")
    return {"skew": skew["derated"], "common": common}


# PORT BUDGETS
def read_budgets(path):
    if not path.is_file():
        fail(f"missing {path}")
    pattern = re.compile(r"set_(input|output)_delay ([0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) .*"
                         r"\[get_ports \{([^}]+)\}\]")
    budgets = {}
    for line in path.read_text().splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        found = pattern.match(line)
        if not found:
            fail(f"{path}: unparsed line: {line}")
        direction, value, clock, kind, port = found.groups()
        group = re.sub(r"\[\d+\]$", "", port)
        key = (direction, clock, group)
        budgets.setdefault(key, {})[kind] = round(float(value) * 1000)
    if not budgets:
        fail(f"{path} sets no port delay")
    return budgets


def ps(value):
    return "none" if value is None else f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, type=Path, help="folder of the flat and clock reports")
    parser.add_argument("--part-sdc", required=True, type=Path, help="sign-off's effective SDC of the partition")
    parser.add_argument("--published", required=True, type=float, nargs=2, metavar=("SS", "FF"))
    parser.add_argument("--tolerance", required=True, type=float)
    parser.add_argument("--late-derate", required=True, type=float, help="the SDC's late derate on the tree")
    parser.add_argument("--offset", required=True, type=float, help="the top's flops behind the partition pins, ps")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    flat = {(corner, mode): read_flat(args.checks / f"flat_{corner}_{mode}.rpt") for corner in CORNERS for mode in MODES}
    routed = {corner: read_part_clock(args.checks / f"clock_hsr_part_{corner}.rpt") for corner in CORNERS}
    across = {corner: read_top_clock(args.checks / f"clock_hsr_top_{corner}.rpt") for corner in CORNERS}
    budgets = read_budgets(args.part_sdc)
    published = dict(zip(CORNERS, args.published))
    target = {corner: value * args.late_derate for corner, value in published.items()}
    positions = sorted(flat[("slow", "func")]["boundary"])
    for key, report in flat.items():
        if sorted(report["boundary"]) != positions:
            fail(f"flat report {key} has positions {sorted(report['boundary'])}, not {positions}")
    if len(positions) < 2:
        fail(f"only {len(positions)} partition positions")

    # CLOCK BY POSITION
    clock_rows = []
    misses = []
    for position in positions:
        row = [str(position)]
        for corner in CORNERS:
            clock = flat[(corner, "func")]["clock"].get((position, "clk"))
            if clock is None:
                fail(f"no clk line for position {position} at {corner}")
            latency = clock["late_mean"] - clock["pin_late"]
            if corner == "slow" and abs(latency - target[corner]) > args.tolerance:
                misses.append(f"position {position} latency {latency:.1f} ps against {target[corner]:.1f} "
                              f"+/- {args.tolerance:.0f} ps at SS")
            if corner == "slow" and clock["spread"] / args.late_derate > SPREAD_LIMIT:
                misses.append(f"position {position} sink spread {clock['spread'] / args.late_derate:.1f} ps nominal "
                              f"({clock['spread']:.1f} ps derated) against {SPREAD_LIMIT:.0f} ps at SS")
            row += [ps(clock["pin_late"]), ps(latency), ps(clock["spread"]), ps(clock["late_max"])]
        clock_rows.append(row)
    pins = [flat[("slow", "func")]["clock"][(position, "clk")]["pin_late"] for position in positions]
    pin_spread = (max(pins) - min(pins)) / args.late_derate
    if pin_spread > PIN_SPREAD_LIMIT:
        misses.append(f"partition pin spread {pin_spread:.1f} ps nominal ({min(pins):.1f} to {max(pins):.1f} ps "
                      f"derated) against {PIN_SPREAD_LIMIT:.0f} ps at SS")
    clock_header = ["position"]
    for corner in CORNERS.values():
        clock_header += [f"pin {corner}", f"latency {corner}", f"spread {corner}", f"insertion {corner}"]

    # BOUNDARY HOLD BY POSITION
    hold_rows = []
    for position in positions:
        for group, label in GROUPS:
            row = [str(position), label]
            for corner in CORNERS:
                for mode in MODES:
                    value = flat[(corner, mode)]["boundary"][position].get(f"{group}_hold")
                    if value is not None and value < 0:
                        misses.append(f"position {position} {label} hold {value:.1f} ps at {CORNERS[corner]} {mode}")
                    row.append(ps(value))
            hold_rows.append(row)
    hold_header = ["position", "paths"] + [f"{CORNERS[corner]} {mode}" for corner in CORNERS for mode in MODES]

    # WHOLE UNIT
    unit_rows = []
    for corner in CORNERS:
        for mode in MODES:
            report = flat[(corner, mode)]
            design = report["design"]["clk"]
            unit_rows.append([CORNERS[corner], mode, ps(report["slack"]["setup_wns"]), ps(report["slack"]["hold_wns"]),
                              ps(design["insertion"]), ps(design["spread"]), ps(design["skew_derated"]),
                              ps(across[corner]["skew"]) if mode == "func" else "none"])
            for name, value, limit in (("setup", report["slack"]["setup_wns"], 0.0),
                                       ("hold", report["slack"]["hold_wns"], 0.0)):
                if value is None or value < limit:
                    misses.append(f"flat {name} {ps(value)} ps at {CORNERS[corner]} {mode}")
            if corner == "slow" and mode == "func":
                if design["insertion"] > 600:
                    misses.append(f"insertion {design['insertion']:.1f} ps against 600 ps")
                if across[corner]["skew"] > SKEW_LIMIT:
                    misses.append(f"skew {across[corner]['skew']:.1f} ps against {SKEW_LIMIT:.0f} ps at SS")
    unit_header = ["corner", "mode", "setup WNS", "hold WNS", "clk insertion", "clk spread", "skew, no credit",
                   "skew, trunk credited"]
    for row in unit_rows:
        if "inf" in row:
            fail(f"an infinite clock figure at {row[0]} {row[1]}")

    # BUDGETS
    top = flat[("slow", "func")]["top"]["clk"]
    budget_rows = []
    for (direction, clock, group), values in sorted(budgets.items()):
        if "max" not in values or "min" not in values:
            fail(f"{direction} {group} lacks a max or min delay")
        budget_rows.append([group, direction, clock, str(values["max"]), str(values["min"])])
    budget_rows = [row for index, row in enumerate(budget_rows) if row not in budget_rows[:index]]
    budget_header = ["ports", "direction", "clock", "max, ps", "min, ps"]

    # DOCUMENT
    lines = [
        "Partition positions",
        "===================",
        "",
        f"This file is written by ``scripts/position_table.py`` from the flat timing and clock reports of run "
        f"{args.run}. Times are in ps, from the ``clk`` port, on the late arrival with the 5% derate.",
        "",
        "Clock by position",
        "-----------------",
        "",
        f"The published partition latency is {published['slow']:.1f} ps at SS and {published['fast']:.1f} ps at FF "
        f"from the clock pin to the mean sink, with a tolerance of {args.tolerance:.0f} ps, nominal; with the late "
        f"derate that flat timing applies it reads {target['slow']:.1f} ps and {target['fast']:.1f} ps. The routed partition "
        f"alone gives {routed['slow']['mean']:.1f} ps at SS and {routed['fast']['mean']:.1f} ps at FF. The top "
        f"places its own flops {args.offset:.1f} ps behind the partition pins, and its flops' mean arrival at SS is "
        f"{top['late_mean']:.1f} ps, so the pins' balance target is {top['late_mean'] - args.offset:.1f} ps. "
        "Latency is the mean sink arrival inside the copy less its pin's, spread runs over its flops and register "
        "files, and insertion is its latest sink. Spread and the pins' spread are judged nominal, the derated "
        f"figures divided by the late derate, against {SPREAD_LIMIT:.0f} ps and {PIN_SPREAD_LIMIT:.0f} ps.",
        "",
        table(clock_header, clock_rows),
        "",
        "Boundary hold by position",
        "-------------------------",
        "",
        "Worst hold slack of the paths into each copy, out of it and along the ring through it, in flat timing.",
        "",
        table(hold_header, hold_rows),
        "",
        "Whole unit",
        "----------",
        "",
        "Insertion is the latest ``clk`` sink of the unit and spread the late arrivals' range, from flat timing. Skew "
        "with no credit is the latest late arrival less the earliest early one, from flat timing. Skew with the trunk "
        "credited is the clock report's across both levels (``scripts/clock_report.tcl``), which takes the derates "
        "only on the unshared tree, as the specification's skew budget counts them, and is the figure judged; the "
        "trunk shared by every path is worth "
        f"{across['slow']['common']:.1f} ps at SS. The limits are 600 ps and {SKEW_LIMIT:.0f} ps.",
        "",
        table(unit_header, unit_rows),
        "",
        "Partition port budgets",
        "----------------------",
        "",
        "Every position takes the same budgets, counted from the mean register clock of its copy, in ``func``.",
        "",
        table(budget_header, budget_rows),
        "",
        "Misses",
        "------",
        "",
    ]
    lines += [f"* {miss}" for miss in misses] if misses else ["None."]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"position_table.py: {len(positions)} positions, {len(misses)} misses, written to {args.out}")
    for miss in misses:
        print(f"position_table.py: miss: {miss}")
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
