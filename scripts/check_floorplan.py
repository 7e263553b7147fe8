#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys

import odb

# TARGETS
MACRO_COLUMNS = 6
MACROS_PER_COLUMN = 2
COLUMN_HEIGHT_UM = 67.2
TRACK_STEP_UM = 0.048  # macros rise by less than one M4 pitch to put their pins on tracks
PAIR_ORIENTS = ["MY", "R0"] * 3
PAIR_CONTENTS = [("depth",), ("committed", "pending"), ("queue",)]
UTILIZATION_SLACK_PCT = 2.0
PLACED_GROWTH_PCT = 10.0
CLOCK_SPAN_UM = 2.0
WEST_PORTS = ["blk_valid", "blk_data*", "blk_credit", "part_id*", "rst_n", "ring_rst_n", "ring_in_*",
              "ring_out_*", "test_mode", "scan_en", "scan_in*", "scan_out*", "part_ready", "tile_done"]
EAST_PORTS = ["req_valid", "req_data*", "req_ready", "kill_valid", "kill_data*"]
CLOCK_PORTS = ["clk", "ring_clk"]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5"]
SUPPLY_PIN_LAYER = "M5"
CHAIN_CLOCKS = ["clk", "ring_clk"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")

failures = []


def fail(message):
    failures.append(message)
    print(f"CHECK FAIL: {message}")


def read_config(path):
    settings = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0].rstrip()
        if not line.strip() or line.startswith(("\t", " ")):
            continue
        match = re.match(r"^(?:export\s+|override\s+)*([A-Z0-9_]+)\s*[?:]?=\s*(.*)$", line)
        if not match:
            sys.exit(f"check_floorplan.py: {path}:{number}: unparsed line: {line}")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def setting(settings, name):
    if name not in settings:
        sys.exit(f"check_floorplan.py: {name} missing from the configuration")
    return settings[name]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--floorplan-odb")
    args = parser.parse_args()

    settings = read_config(args.config)
    for path in [args.odb] + ([args.floorplan_odb] if args.floorplan_odb else []):
        if not pathlib.Path(path).is_file():
            sys.exit(f"check_floorplan.py: missing {path}")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    check_settings(settings)
    check_utilization(settings, args, block, core, unit)
    check_macros(settings, macros, core, unit)
    check_keepouts(settings, insts, macros, unit)
    check_pins(block, die, unit)
    check_chains(block)

    if failures:
        print(f"CHECK RESULT: {len(failures)} failures")
        sys.exit(1)
    print("CHECK RESULT: pass")


# ROUTING LAYERS
def check_settings(settings):
    if setting(settings, "MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0]:
        fail(f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}, not {SIGNAL_LAYERS[0]}")
    if setting(settings, "MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        fail(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not {SIGNAL_LAYERS[-1]}")
    print(f"routing layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")


# UTILIZATION
def utilization(block, core, unit):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return 100.0 * area / (core.dx() * core.dy())


def check_utilization(settings, args, block, core, unit):
    target = float(setting(settings, "HSR_UTILIZATION_TARGET"))
    placed = utilization(block, core, unit)
    print(f"utilization {placed:.1f}% placed (cells, taps and macros over the core), target {target:.0f}% at floorplan")
    if placed > target + PLACED_GROWTH_PCT:
        fail(f"placed utilization {placed:.1f}% is more than {PLACED_GROWTH_PCT:.0f} points over {target:.0f}%")
    if args.floorplan_odb:
        floorplan_db = odb.dbDatabase.create()
        odb.read_db(floorplan_db, args.floorplan_odb)
        floorplan_block = floorplan_db.getChip().getBlock()
        start = utilization(floorplan_block, floorplan_block.getCoreArea(), unit)
        print(f"utilization {start:.1f}% at floorplan")
        if abs(start - target) > UTILIZATION_SLACK_PCT:
            fail(f"floorplan utilization {start:.1f}% is not within {UTILIZATION_SLACK_PCT} points of {target:.0f}%")


# MACROS
def check_macros(settings, macros, core, unit):
    if not macros:
        fail("no macro in the design")
        return
    columns = {}
    for inst in macros:
        box = inst.getBBox()
        columns.setdefault(box.xMin(), []).append(inst)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
    if len(columns) != MACRO_COLUMNS:
        fail(f"macros stand in {len(columns)} columns, not {MACRO_COLUMNS}")
    band = None
    for index, x in enumerate(sorted(columns)):
        column = sorted(columns[x], key=lambda inst: inst.getBBox().yMin())
        names = [inst.getName() for inst in column]
        if len(column) > MACROS_PER_COLUMN:
            fail(f"column {index} holds {len(column)} macros: {names}")
        if not 0 <= column[0].getBBox().yMin() - core.yMin() < TRACK_STEP_UM * unit:
            fail(f"column {index} does not stand on the south core edge")
        height = (column[-1].getBBox().yMax() - column[0].getBBox().yMin()) / unit
        if height > COLUMN_HEIGHT_UM + 1e-6:
            fail(f"column {index} is {height:.1f} um tall")
        for inst in column:
            if index < len(PAIR_ORIENTS) and inst.getOrient() != PAIR_ORIENTS[index]:
                fail(f"{inst.getName()} in column {index} is {inst.getOrient()}, not {PAIR_ORIENTS[index]}")
            if index // 2 < len(PAIR_CONTENTS) and not any(word in inst.getName() for word in PAIR_CONTENTS[index // 2]):
                fail(f"{inst.getName()} stands in pair {index // 2}, which holds {'/'.join(PAIR_CONTENTS[index // 2])}")
        top = column[-1].getBBox().yMax()
        band = top if band is None else max(band, top)
        print(f"column {index}: {' '.join(inst.getOrient() for inst in column)} {names} height {height:.1f} um")
    depth = (core.yMax() - band) / unit
    target = float(setting(settings, "HSR_BAND_DEPTH"))
    print(f"band along the spine edge {depth:.1f} um deep, target {target:.0f} um")
    if depth < target:
        fail(f"band along the spine edge is {depth:.1f} um, less than {target:.0f} um")


# KEEP-OUTS
def check_keepouts(settings, insts, macros, unit):
    halo = [float(value) for value in setting(settings, "MACRO_PLACE_HALO").split()]
    halo_x, halo_y = (round(value * unit) for value in halo)
    boxes = [inst.getBBox() for inst in macros]
    inside = 0
    for inst in insts:
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
            continue
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
            continue
        cell = inst.getBBox()
        for box in boxes:
            if (cell.xMin() < box.xMax() + halo_x and cell.xMax() > box.xMin() - halo_x
                    and cell.yMin() < box.yMax() + halo_y and cell.yMax() > box.yMin() - halo_y):
                inside += 1
                if inside <= 5:
                    fail(f"{inst.getName()} lies inside the keep-out of a macro")
                break
    print(f"keep-out {halo[0]} x {halo[1]} um around every macro: {inside} cells inside")


# PINS
def check_pins(block, die, unit):
    middle = (die.xMin() + die.xMax()) / 2
    span = CLOCK_SPAN_UM * unit
    counts = {"west": 0, "east": 0, "clock": 0}
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            fail(f"port {name} has no pin")
            continue
        for box in pins[0].getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                if layer != SUPPLY_PIN_LAYER:
                    fail(f"supply pin {name} on {layer}, not {SUPPLY_PIN_LAYER}")
                continue
            if layer not in SIGNAL_LAYERS:
                fail(f"port {name} on {layer}")
            if box.yMax() != die.yMax():
                fail(f"port {name} is not on the north (spine) edge")
            centre = (box.xMin() + box.xMax()) / 2
            if name in CLOCK_PORTS:
                counts["clock"] += 1
                if abs(centre - middle) > span:
                    fail(f"clock port {name} is {abs(centre - middle) / unit:.1f} um from the middle")
            elif matches(name, WEST_PORTS):
                counts["west"] += 1
                if centre >= middle:
                    fail(f"port {name} is not on the west half")
            elif matches(name, EAST_PORTS):
                counts["east"] += 1
                if centre <= middle:
                    fail(f"port {name} is not on the east half")
            else:
                fail(f"port {name} belongs to no side")
    print(f"pins on the north edge: {counts['west']} west, {counts['east']} east, {counts['clock']} clocks at the middle")


# SCAN CHAINS
def clock_of(iterm, block):
    """The clock port that reaches a CLK pin through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = [bterm.getName() for bterm in net.getBTerms()]
        if bterms:
            return bterms[0]
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None or not PASS_THROUGH.match(driver.getInst().getMaster().getName()):
            return None
        source = driver.getInst()
        inputs = [term for term in source.getITerms() if term.isInputSignal()
                  and term.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def check_chains(block):
    scan_flops = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    if not scan_flops:
        fail("no scan flop in the design")
        return
    on_chain = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        out = block.findBTerm(f"scan_out[{chain}]")
        if out is None or out.getNet() is None:
            fail(f"scan_out[{chain}] is not connected")
            continue
        net = out.getNet()
        length = 0
        while True:
            if any(bterm.getName() == f"scan_in[{chain}]" for bterm in net.getBTerms()):
                break
            driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
            if driver is None:
                fail(f"chain {chain} breaks at net {net.getName()}")
                break
            inst = driver.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH"):
                if inst.getName() in on_chain:
                    fail(f"chain {chain} passes {inst.getName()} twice")
                    break
                on_chain.add(inst.getName())
                length += 1
                flop_clock = clock_of(inst.findITerm("CLK"), block)
                if flop_clock != clock:
                    fail(f"chain {chain} ({clock}) holds {inst.getName()} on {flop_clock}")
                net = inst.findITerm("SI").getNet()
            elif re.match(r"^(BUF|INV|HB)", master):
                net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
            else:
                fail(f"chain {chain} reaches {inst.getName()} ({master}), which is no scan flop: "
                     "a chain must not end on a synchronizer's first stage")
                break
            if net is None:
                fail(f"chain {chain} breaks at {inst.getName()}")
                break
        print(f"chain {chain} on {clock}: {length} flops")
    missing = set(scan_flops) - on_chain
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")


main()
