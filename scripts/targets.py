#!/usr/bin/env python3
"""Hold the databases of both levels to the targets that the sign-off command does not measure."""
import argparse
import json
import pathlib
import re
import sys

HOLD_LIMIT_PCT = 10.0
SLVT_LIMIT_PCT = 35.0
CHANNEL_LIMIT_UM = 12.0
IR_LIMIT_PCT = 3.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
ITEMS = ("hold", "slvt", "channel", "utilization", "ir")


def fail(message):
    sys.stdout.flush()
    print(f"targets.py: {message}")
    sys.exit(1)


def need_file(path):
    if not pathlib.Path(path).is_file():
        fail(f"missing {path}")
    return path


def read_block(path):
    try:
        import odb
    except ImportError:
        fail("no odb module: run under openroad -python")
    database = odb.dbDatabase.create()
    odb.read_db(database, need_file(path))
    chip = database.getChip()
    if chip is None:
        fail(f"{path} holds no design")
    return chip.getBlock()


# CELL FIGURES
# Standard cells leave out taps, fill and decap, as the cell counts of the sign-off command do.
def cell_figures(block, hold_pattern):
    to_um2 = block.getDbUnitsPerMicron() ** 2
    figures = {"cells": 0, "slvt": 0, "cell_area": 0.0, "hold_area": 0.0, "hold_cells": 0, "macro_area": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / to_um2
        if master.isBlock():
            figures["macro_area"] += area
            continue
        if PHYSICAL.match(master.getName()):
            continue
        figures["cells"] += 1
        figures["cell_area"] += area
        if master.getName().endswith("_SL"):
            figures["slvt"] += 1
        if re.search(hold_pattern, inst.getName()):
            figures["hold_area"] += area
            figures["hold_cells"] += 1
    if figures["cells"] == 0:
        fail(f"{block.getName()} has no standard cell")
    core = block.getCoreArea()
    figures["core_area"] = core.dx() * core.dy() / to_um2
    if figures["core_area"] <= 0:
        fail(f"{block.getName()} has no core area")
    return figures


# CHANNELS
# Neighbouring partitions of one row face each other across a channel. The spine between the rows is
# reported apart.
def channels(block):
    unit = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == "hsr_part":
            if not inst.isPlaced():
                fail(f"{inst.getName()} is not placed")
            box = inst.getBBox()
            boxes.append((inst.getName().replace("\\", ""), box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit))
    if len(boxes) < 2:
        fail(f"{len(boxes)} hsr_part instances in the top")
    rows = {}
    for box in boxes:
        rows.setdefault(round(box[2], 2), []).append(box)
    found = []
    for row in sorted(rows):
        members = sorted(rows[row], key=lambda box: box[1])
        for left, right in zip(members, members[1:]):
            found.append((left[0], right[0], right[1] - left[3]))
    if not found:
        fail("no two partitions share a row")
    lower, upper = sorted(rows)[0], sorted(rows)[-1]
    spine = min(box[2] for box in rows[upper]) - max(box[4] for box in rows[lower]) if lower != upper else None
    return found, spine, len(boxes)


# IR DROP
# A sign-off report gives each supply net as an item of its ir check. A flow log gives the lines that
# analyze_power_grid prints.
def ir_drops(path):
    text = pathlib.Path(need_file(path)).read_text()
    drops = {}
    if path.endswith(".json"):
        try:
            report = json.loads(text)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
        check = report.get("checks", {}).get("ir")
        if not check:
            fail(f"{path} has no ir check")
        for item in check.get("items", []):
            match = re.search(r"(\d+(?:\.\d+)?)\s*%", item.get("text", ""))
            if not match:
                fail(f"{path}: unparsed ir item {item}")
            # Items are named drop/NET.
            drops[item["name"].split("/")[-1]] = float(match.group(1))
    else:
        # Only the IR report blocks count; the EM analysis after each names the net too.
        for net, block in re.findall(r"#+ IR report #+\s*Net\s*:\s*(\S+)(.*?)#{5,}", text, re.S):
            match = re.search(r"Percentage drop\s*:\s*(\S+)\s*%", block)
            if not match:
                fail(f"{path}: no percentage drop for {net}")
            drops[net] = float(match.group(1))
    if not drops:
        fail(f"{path} gives no drop for any supply net")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-odb", help="the partition's database")
    parser.add_argument("--top-odb", help="the top's database")
    parser.add_argument("--part-ir", help="the partition's report.json or flow log with the IR report")
    parser.add_argument("--top-ir", help="the top's report.json or flow log with the IR report")
    parser.add_argument("--hold-pattern", default=r"(^|/)hold\d+$", help="names of the hold repair cells")
    parser.add_argument("--only", default=",".join(ITEMS), help="targets to check, comma-separated")
    options = parser.parse_args()

    wanted = options.only.split(",")
    for item in wanted:
        if item not in ITEMS:
            fail(f"unknown target {item}")
    needs_part = {"hold", "slvt", "utilization"} & set(wanted)
    needs_top = {"hold", "slvt", "channel", "utilization"} & set(wanted)
    if needs_part and not options.part_odb:
        fail("--part-odb is needed for " + ", ".join(sorted(needs_part)))
    if needs_top and not options.top_odb:
        fail("--top-odb is needed for " + ", ".join(sorted(needs_top)))
    if "ir" in wanted and not (options.part_ir and options.top_ir):
        fail("--part-ir and --top-ir are needed for ir")

    rows = []
    failed = False

    def row(target, level, figure, limit, passed):
        nonlocal failed
        failed |= passed is False
        status = {True: "PASS", False: "FAIL", None: "-"}[passed]
        rows.append((target, level, figure, limit, status))

    part = cell_figures(read_block(options.part_odb), options.hold_pattern) if needs_part else None
    top_block = read_block(options.top_odb) if needs_top else None
    top = cell_figures(top_block, options.hold_pattern) if top_block else None
    copies = sum(inst.getMaster().getName() == "hsr_part" for inst in top_block.getInsts()) if top_block else 0
    if "channel" in wanted:
        found, spine, copies = channels(top_block)
        for left, right, width in found:
            row("channel", f"{left} | {right}", f"{width:.2f} um", f"<= {CHANNEL_LIMIT_UM:g} um",
                width <= CHANNEL_LIMIT_UM)
        if spine is not None:
            row("spine", "hsr_top", f"{spine:.2f} um", "", None)

    # Unit figures count every copy of the partition with the top.
    levels = [("hsr_part", part), ("hsr_top", top)]
    if part and top and copies:
        unit = {key: part[key] * copies + top[key] for key in ("cells", "slvt", "cell_area", "hold_area")}
        levels.append((f"unit ({copies} partitions)", unit))
    for name, figures in levels:
        if not figures:
            continue
        if "hold" in wanted:
            share = 100.0 * figures["hold_area"] / figures["cell_area"]
            row("hold buffer area", name, f"{share:.2f}% ({figures['hold_area']:.1f} um2)",
                f"< {HOLD_LIMIT_PCT:g}%", share < HOLD_LIMIT_PCT)
        if "slvt" in wanted:
            share = 100.0 * figures["slvt"] / figures["cells"]
            row("SLVT cells", name, f"{share:.2f}% ({figures['slvt']} of {figures['cells']})",
                f"<= {SLVT_LIMIT_PCT:g}%", share <= SLVT_LIMIT_PCT)
        if "utilization" in wanted and "core_area" in figures:
            share = 100.0 * (figures["cell_area"] + figures["macro_area"]) / figures["core_area"]
            row("utilization", name, f"{share:.2f}%", "", None)

    # The two levels' drops add on each rail.
    if "ir" in wanted:
        part_drops = ir_drops(options.part_ir)
        top_drops = ir_drops(options.top_ir)
        if set(part_drops) != set(top_drops):
            fail(f"supply nets differ: hsr_part {sorted(part_drops)}, hsr_top {sorted(top_drops)}")
        for net in sorted(part_drops):
            total = part_drops[net] + top_drops[net]
            row("static IR drop", net, f"{total:.2f}% ({part_drops[net]:.2f} + {top_drops[net]:.2f})",
                f"<= {IR_LIMIT_PCT:g}%", total <= IR_LIMIT_PCT)

    widths = [max(len(str(entry[column])) for entry in rows + [("target", "level", "figure", "limit", "status")])
              for column in range(5)]
    for entry in [("target", "level", "figure", "limit", "status")] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(entry, widths)))
    if failed:
        fail("TARGETS FAIL")
    print("targets.py: TARGETS PASS")


main()
