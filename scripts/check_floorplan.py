#!/usr/bin/env python3
# ==============================================================================
#  check_floorplan.py : floorplan, lane slot and scan checks
# ==============================================================================
"""Check the floorplan and placed databases against the flow's settings.

Usage: check_floorplan.py FLOW_DIR [--placed ODB] [--floorplan ODB]

Reads FLOW_DIR/2_floorplan.odb, FLOW_DIR/3_place.odb, FLOW_DIR/scan_chains.tsv
and flow/settings.tcl. Prints one line per check and a summary, and exits
non-zero if any check fails or cannot run.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import Results, rerun_in_openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")

SRAMS = {"fakeram7_256x32": "lmap", "fakeram_256x128": "above", "fakeram7_256x34": "leaf"}
SIDES = [
    (re.compile(r"^src_"), "north"),
    (re.compile(r"^lmap_"), "west"),
    (re.compile(r"^dec_"), "east"),
    (re.compile(r"^(ring_|scan_|clk$|rst_n$)"), "south"),
]
PIN_LAYERS = {"M4", "M5", "M6"}
SYNC_DEPTH = 32
REPEATER_DEPTH = 1000


# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------
# ------------------------------------------------------------------------------
#  Settings
# ------------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text)
            if not match:
                raise ValueError(f"{path}:{number}: cannot parse '{text}'")
            value = match.group(2)
            try:
                settings[match.group(1)] = int(value)
            except ValueError:
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


# ------------------------------------------------------------------------------
#  Database helpers
# ------------------------------------------------------------------------------
def load_block(odb, path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    return db, db.getChip().getBlock()


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return first.xMin() < second.xMax() and first.xMax() > second.xMin() and \
        first.yMin() < second.yMax() and first.yMax() > second.yMin()


def plain_name(name):
    name = name.replace("\\", "")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def natural_key(name):
    return [int(token) if token.isdigit() else token for token in re.findall(r"[0-9]+|[^0-9]+", name)]


def is_sequential(master):
    return master.isBlock() or re.match(r"^(SDF|DFF|ICG|DHL|DLL)", master.getName()) is not None


def is_flop(master):
    return not master.isBlock() and re.match(r"^(SDF|DFF)", master.getName()) is not None


def iterm(inst, pin):
    for candidate in inst.getITerms():
        if candidate.getMTerm().getName() == pin:
            return candidate
    return None


def driver_iterm(net):
    if net is None:
        return None
    for candidate in net.getITerms():
        if candidate.isOutputSignal():
            return candidate
    return None


def is_repeater(inst):
    return re.match(r"^(BUF|HB|INV|CKINV)", inst.getMaster().getName()) is not None


def source_inst(net):
    """The cell behind any buffers and inverters that drive the net."""
    for _ in range(REPEATER_DEPTH):
        driver = driver_iterm(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if not is_repeater(inst):
            return inst
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def source_port(net):
    """The port behind any buffers and inverters that drive the net."""
    for _ in range(REPEATER_DEPTH):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_iterm(net)
        if driver is None or not is_repeater(driver.getInst()):
            return None
        inputs = [pin for pin in driver.getInst().getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def sink_pins(net):
    """Input pins that the net reaches through buffers and inverters."""
    pins = []
    if net is None:
        return pins
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        if is_repeater(term.getInst()):
            for output in term.getInst().getITerms():
                if output.isOutputSignal():
                    pins.extend(sink_pins(output.getNet()))
        else:
            pins.append(term)
    return pins


def reaches_lane_pins(term, lane, depth):
    net = term.getNet()
    if net is None:
        return False
    for bterm in net.getBTerms():
        match = re.fullmatch(r"src_[cy]_rdata\[(\d+)\]", bterm.getName())
        if match and int(match.group(1)) // 10 == lane:
            return True
    if depth == 0:
        return False
    for candidate in net.getITerms():
        if not candidate.isOutputSignal():
            continue
        inst = candidate.getInst()
        if is_sequential(inst.getMaster()):
            continue
        for pin in inst.getITerms():
            if pin.isInputSignal() and reaches_lane_pins(pin, lane, depth - 1):
                return True
    return False


def clock_source(term):
    for _ in range(SYNC_DEPTH):
        net = term.getNet()
        if net is None:
            return ""
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_iterm(net)
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            term = iterm(inst, "CLK")
        elif re.match(r"^(BUF|HB|INV|CKINV)", master):
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            if len(inputs) != 1:
                return ""
            term = inputs[0]
        else:
            return ""
    return ""


def macro_columns(block):
    """West column's east edge and east column's west edge, from the SRAMs."""
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    west, east = [], []
    for inst in block.getInsts():
        if inst.getMaster().getName() in SRAMS:
            box = rect(inst.getBBox())
            (west if (box.xMin() + box.xMax()) / 2 < centre else east).append(box)
    if not west or not east:
        raise RuntimeError("SRAM columns not found")
    return max(box.xMax() for box in west), min(box.xMin() for box in east)


MIRROR = {
    "R0": {},
    "MY": {"west": "east", "east": "west"},
    "MX": {"north": "south", "south": "north"},
    "R180": {"west": "east", "east": "west", "north": "south", "south": "north"},
}


def pin_edge(inst):
    """Edges of the placed SRAM that hold its signal pins."""
    master = inst.getMaster()
    orient = inst.getOrient()
    if orient not in MIRROR:
        return {f"unsupported orientation {orient}"}
    edges = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if shape.xMin() <= 0:
                    edge = "west"
                elif shape.xMax() >= master.getWidth():
                    edge = "east"
                elif shape.yMin() <= 0:
                    edge = "south"
                elif shape.yMax() >= master.getHeight():
                    edge = "north"
                else:
                    edge = "inside"
                edges.add(MIRROR[orient].get(edge, edge))
    return edges


# ------------------------------------------------------------------------------
#  Checks on the floorplan database
# ------------------------------------------------------------------------------
def check_floorplan(results, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_width = (core.xMax() - core.xMin()) / dbu
    core_height = (core.yMax() - core.yMin()) / dbu

    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.getType() not in ("CORE_WELLTAP", "ENDCAP"):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    target = 100.0 * settings["core_utilization"]
    # Half a row-grid step on each side moves the utilization by under 0.7
    # points and the aspect by under 0.008.
    results.add("utilization at floorplan", abs(utilization - target) <= 1.0,
                f"{utilization:.1f}% (target {target:.0f} +/- 1.0)")

    aspect = core_width / core_height
    results.add("core aspect", abs(aspect - settings["core_aspect"]) <= 0.01,
                f"{core_width:.2f} x {core_height:.2f} um, {aspect:.3f} (target {settings['core_aspect']} +/- 0.01)")


# ------------------------------------------------------------------------------
#  Checks on the placed database
# ------------------------------------------------------------------------------
def check_macros(results, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(settings["macro_halo"] * dbu)
    grid = block.getDb().getTech().getManufacturingGrid() or 1
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() in SRAMS]
    results.add("SRAMs found by master", len(srams) == 6, f"{len(srams)} of 6")

    problems = []
    boxes = {inst.getName(): rect(inst.getBBox()) for inst in srams}
    centre = (core.xMin() + core.xMax()) / 2
    for inst in srams:
        name = inst.getName()
        box = boxes[name]
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        if box.xMin() % grid or box.yMin() % grid:
            problems.append(f"{name} off the manufacturing grid")
        # Flush with the core edge, or paired across the channel with one that is
        west = (box.xMin() + box.xMax()) / 2 < centre
        channel = round(settings["sram_channel"] * dbu)
        paired = any(other != name and abs(other_box.yMin() - box.yMin()) <= grid and
                     (other_box.xMax() + channel == box.xMin() or box.xMax() + channel == other_box.xMin())
                     for other, other_box in boxes.items())
        flush_side = box.xMin() == core.xMin() if west else box.xMax() == core.xMax()
        flush_end = box.yMin() == core.yMin() or box.yMax() == core.yMax()
        if not (flush_side or paired) or not flush_end:
            problems.append(f"{name} not flush with the core edge")
        edges = pin_edge(inst)
        if len(edges) != 1 or "inside" in edges:
            problems.append(f"{name} pins on {sorted(edges)}")
            continue
        edge = edges.pop()
        if edge == "east":
            front = odb.Rect(box.xMax(), box.yMin(), box.xMax() + 2 * halo, box.yMax())
            at_core = box.xMax() >= core.xMax()
        elif edge == "west":
            front = odb.Rect(box.xMin() - 2 * halo, box.yMin(), box.xMin(), box.yMax())
            at_core = box.xMin() <= core.xMin()
        else:
            problems.append(f"{name} pins face {edge}")
            continue
        blocked = [other for other, other_box in boxes.items() if other != name and overlap(other_box, front)]
        if at_core or blocked:
            problems.append(f"{name} pins face {edge} into {'the core edge' if at_core else blocked}")
    results.add("SRAM placement and pin edges", not problems and len(srams) == 6,
                "; ".join(problems) if problems else "flush, on grid, pins face the core or a channel")

    # Keep-outs: a halo on every SRAM and no standard cell inside it
    problems = []
    for inst in srams:
        box = boxes[inst.getName()]
        inst_halo = inst.getHalo()
        # A halo box holds the left, bottom, right and top widths.
        if inst_halo is None or min(inst_halo.xMin(), inst_halo.yMin(), inst_halo.xMax(), inst_halo.yMax()) < halo:
            problems.append(f"{inst.getName()} lacks a {settings['macro_halo']} um halo")
    keepouts = [odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
                for box in boxes.values()]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = rect(inst.getBBox())
        for keepout in keepouts:
            if overlap(box, keepout):
                intruders += 1
                break
    if intruders:
        problems.append(f"{intruders} cells inside SRAM keep-outs")
    if intruders and settings.get("global_only"):
        # Global placement is not legalized yet; detailed placement clears the halos.
        problems.remove(f"{intruders} cells inside SRAM keep-outs")
        results.note("SRAM keep-outs", f"{intruders} unlegalized cells inside the halos, judged after detailed placement")
        results.add("SRAM halos", not problems, "; ".join(problems) if problems else "halos set on every SRAM")
    else:
        results.add("SRAM keep-outs", not problems, "; ".join(problems) if problems else "halos set, no cell inside")

    # Soft blockages in both channels
    west_ux, east_lx = macro_columns(block)
    soft = [rect(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    channels = 0
    for side in (lambda b: b.xMax() < centre, lambda b: b.xMin() > centre):
        if any(side(box) and box.yMin() <= core.yMin() + halo and
               (box.xMax() - box.xMin()) >= round((settings["sram_channel"] - 0.5) * dbu) for box in soft):
            channels += 1
    results.add("channel soft blockages", channels == 2, f"{channels} of 2 channels covered")


def check_supplies(results, block, settings):
    unconnected = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                unconnected.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    pinless = [net.getName() for net in block.getNets()
               if net.getSigType() in ("POWER", "GROUND") and not net.getBTerms()]
    problems = []
    if unconnected:
        problems.append(f"{len(unconnected)} supply pins unconnected, first {unconnected[:3]}")
    if pinless:
        problems.append(f"supply nets without block pins: {pinless}")
    results.add("supply connections", not problems,
                "; ".join(problems) if problems else "every supply pin on VDD or VSS, both with block pins")


def check_flavours(results, block, settings):
    logic = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        name = master.getName()
        if name.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        logic += 1
        if name.endswith("_ASAP7_75t_SL"):
            slvt += 1
    share = 100.0 * slvt / logic if logic else 100.0
    results.add("SLVT share", logic > 0 and share <= settings["slvt_share_max"],
                f"{slvt} of {logic} cells, {share:.1f}% (at most {settings['slvt_share_max']:g}%)")


def check_pins(results, block, settings):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    wrong = []
    layers = set()
    lane_problems = []
    west_ux, east_lx = macro_columns(block)
    lane_lx = west_ux + round(settings["macro_halo"] * dbu)
    lane_ux = east_lx - round(settings["macro_halo"] * dbu)
    lane_width = (lane_ux - lane_lx) / settings["lane_count"]
    previous_x = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = rect(pins[0].getBBox())
        for shape in pins[0].getBoxes():
            layers.add(shape.getTechLayer().getName())
        if box.yMax() >= die.yMax():
            side = "north"
        elif box.yMin() <= die.yMin():
            side = "south"
        elif box.xMin() <= die.xMin():
            side = "west"
        elif box.xMax() >= die.xMax():
            side = "east"
        else:
            side = "inside"
        expected = next((want for pattern, want in SIDES if pattern.search(name)), None)
        if expected is None:
            wrong.append(f"{name} has no side rule")
        elif side != expected:
            wrong.append(f"{name} on {side}, wants {expected}")
        match = re.fullmatch(r"src_([cy])_rdata\[(\d+)\]", name)
        if match:
            lane = int(match.group(2)) // 10
            centre = (box.xMin() + box.xMax()) / 2
            if not lane_lx + lane * lane_width <= centre <= lane_lx + (lane + 1) * lane_width:
                lane_problems.append(f"{name} outside lane {lane}")
    results.add("pin sides by prefix", not wrong, "; ".join(wrong[:5]) if wrong else "every pin on its interface's edge")
    results.add("source pins over their lane", not lane_problems,
                "; ".join(lane_problems[:5]) if lane_problems else "src_*_rdata[10i+9:10i] above lane i")
    results.add("pin layers", layers <= PIN_LAYERS, f"{sorted(layers)}")


NORTH_OUTPUT = re.compile(r"^src_[cy]_(re|addr\[\d+\])$")
PORT_BUFFER = re.compile(r"^output\d+$")
NORTH_REACH_UM = 30.0


def check_north(results, block, settings):
    """Each fetch request output's register is fixed beside its pin, and
    reaches the port buffer through the inverter on its QN alone."""
    dbu = block.getDbUnitsPerMicron()
    problems = []
    worst = 0.0
    ports = 0
    for bterm in block.getBTerms():
        if not NORTH_OUTPUT.match(bterm.getName()):
            continue
        ports += 1
        pins = list(bterm.getBPins())
        if not pins:
            problems.append(f"{bterm.getName()} unplaced")
            continue
        box = pins[0].getBBox()
        pin_x, pin_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        net = bterm.getNet()
        between = []
        register = None
        for _ in range(REPEATER_DEPTH):
            driver = driver_iterm(net)
            if driver is None:
                break
            inst = driver.getInst()
            if is_flop(inst.getMaster()):
                register = inst
                break
            if not is_repeater(inst):
                break
            if not PORT_BUFFER.match(inst.getName()):
                between.append(inst.getMaster().getName())
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            net = inputs[0].getNet() if inputs else None
        if register is None:
            problems.append(f"{bterm.getName()} not driven by a register through repeaters")
            continue
        allowed = [name for name in between if not name.startswith("INV")]
        inverters = len(between) - len(allowed)
        if settings["global_only"]:
            allowed = [name for name in allowed if not name.startswith("BUF")]
        if allowed or inverters > 1:
            problems.append(f"{bterm.getName()} passes {', '.join(between)}")
        if register.getPlacementStatus() != "FIRM":
            problems.append(f"{register.getName()} is {register.getPlacementStatus()}, not FIRM")
        location = register.getBBox()
        distance = (abs((location.xMin() + location.xMax()) / 2 - pin_x)
                    + abs((location.yMin() + location.yMax()) / 2 - pin_y)) / dbu
        worst = max(worst, distance)
        if distance > NORTH_REACH_UM:
            problems.append(f"{register.getName()} {distance:.1f} um from {bterm.getName()}")
    results.add("north output registers", ports == 21 and not problems,
                "; ".join(problems[:5]) if problems else
                f"{ports} of 21 fixed within {worst:.1f} um of their pins, through one inverter at most")


def lane_slots(block, settings):
    """Each lane register of a database and the slot that the floorplan's rule
    gives it: {name: (x, y, orient)} in database units, and the count by lane.
    The rule ranks a lane's registers by whether their D input reaches the
    lane's pins, so it holds on the netlist that the slots were assigned on:
    buffers inserted later on a D path would change the ranks."""
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_lx, core_ly = core.xMin() / dbu, core.yMin() / dbu
    core_uy = core.yMax() / dbu
    west_ux, east_lx = macro_columns(block)
    lane_lx = west_ux / dbu + settings["macro_halo"]
    lane_ux = east_lx / dbu - settings["macro_halo"]
    count = settings["lane_count"]
    lane_width = (lane_ux - lane_lx) / count
    per_row = int(math.floor((lane_width - 2 * settings["lane_edge_gap"]) / settings["lane_slot_pitch"] + 1e-9))
    top_row = int(round((core_uy - core_ly) / settings["row_height"])) - 1 - settings["lane_top_free_rows"]
    orients = {}
    for row in block.getRows():
        orients[row.getOrigin()[1]] = row.getOrient()

    lanes = {lane: [] for lane in range(count)}
    for inst in block.getInsts():
        if not is_flop(inst.getMaster()):
            continue
        match = re.search(r"g_lane\[(\d+)\]\.(.*)$", plain_name(inst.getName()))
        if not match:
            continue
        lane, rest = int(match.group(1)), match.group(2)
        if lane >= count:
            raise ValueError(f"{inst.getName()} in lane {lane} of {count}")
        d_pin = iterm(inst, "D")
        if d_pin is not None and reaches_lane_pins(d_pin, lane, settings["lane_capture_depth"]):
            group = 0
        elif "u_pred_lane" in rest:
            group = 1
        elif "u_satd_lane" in rest:
            group = 2
        else:
            group = 3
        lanes[lane].append((group, natural_key(rest), inst))

    slots = {}
    for lane, registers in lanes.items():
        column_lx = lane_lx + lane * lane_width
        first_x = core_lx + math.ceil((column_lx + settings["lane_edge_gap"] - core_lx) / settings["site_width"] - 1e-9) \
            * settings["site_width"]
        for rank, (_, _, inst) in enumerate(sorted(registers, key=lambda entry: (entry[0], entry[1]))):
            row = top_row - (rank // per_row) * settings["lane_row_step"]
            x = round((first_x + (rank % per_row) * settings["lane_slot_pitch"]) * dbu)
            y = round((core_ly + row * settings["row_height"]) * dbu)
            slots[inst.getName()] = (x, y, orients.get(y))
    return slots, [len(lanes[lane]) for lane in range(count)], per_row


def check_lanes(results, block, settings, reference=None):
    """Every lane register in its slot and fixed. The slots are those of the
    reference database (the floorplan, where they are assigned) when one is
    given, else those of this database's own netlist."""
    dbu = block.getDbUnitsPerMicron()
    slots, counts, per_row = lane_slots(reference if reference is not None else block, settings)
    empty = [lane for lane, number in enumerate(counts) if not number]
    results.add("lane registers found", not empty and slots,
                f"per lane: {' '.join(str(number) for number in counts)}" + (f"; empty lanes {empty}" if empty else ""))

    misplaced, loose, missing = [], [], []
    for name, (x, y, orient) in sorted(slots.items()):
        inst = block.findInst(name)
        if inst is None:
            missing.append(name)
            continue
        location = inst.getLocation()
        if abs(location[0] - x) > 1 or abs(location[1] - y) > 1 or inst.getOrient() != orient:
            misplaced.append(f"{name} at ({location[0] / dbu:.3f}, {location[1] / dbu:.3f}) "
                             f"{inst.getOrient()}, slot ({x / dbu:.3f}, {y / dbu:.3f}) {orient}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            loose.append(name)
    source = "the floorplan's slots" if reference is not None else "slots from this netlist"
    bad = misplaced + [f"{name} missing" for name in missing]
    results.add("lane registers in their slots", not bad,
                f"{len(bad)} off {source}: " + "; ".join(bad[:3]) if bad
                else f"{len(slots)} registers in {source}, {per_row} slots a row")
    results.add("lane registers fixed", not loose,
                f"{len(loose)} not FIRM: " + "; ".join(loose[:3]) if loose else "all FIRM")


def check_scan(results, block, settings, order_path):
    chains = settings["scan_chains"]
    ring_chain = settings["scan_ring_chain"]
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    results.add("flops scan-replaced", not plain and scan_flops,
                f"{len(scan_flops)} SDFH" + (f", {len(plain)} DFFHQN left" if plain else ""))

    bad_se = [name for name, inst in scan_flops.items() if source_port(iterm(inst, "SE").getNet()) != "scan_en"]
    results.add("SE pins on scan_en", not bad_se,
                f"{len(bad_se)} not fed from scan_en, e.g. {bad_se[0]}" if bad_se else f"{len(scan_flops)} SE pins")

    domain = {name: clock_source(iterm(inst, "CLK")) for name, inst in scan_flops.items()}
    seen = {}
    problems = []
    lengths = []
    for chain in range(chains):
        port_in = block.findBTerm(f"scan_in[{chain}]")
        port_out = block.findBTerm(f"scan_out[{chain}]")
        if port_in is None or port_out is None or port_in.getNet() is None:
            problems.append(f"chain {chain} ports missing")
            continue
        net = port_in.getNet()
        members = []
        while True:
            loads = [term for term in sink_pins(net) if term.getMTerm().getName() == "SI"]
            if len(loads) > 1:
                problems.append(f"chain {chain} forks at {net.getName()}")
                break
            if not loads:
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                problems.append(f"{inst.getName()} on chains {seen[inst.getName()]} and {chain}")
                break
            seen[inst.getName()] = chain
            members.append(inst)
            net = iterm(inst, "QN").getNet()
            if net is None:
                problems.append(f"chain {chain} breaks at {inst.getName()}")
                break
        if not members:
            problems.append(f"chain {chain} empty")
            continue
        if source_inst(port_out.getNet()) is None or source_inst(port_out.getNet()).getName() != members[-1].getName():
            problems.append(f"chain {chain} does not end on scan_out[{chain}]")
        clocks = {domain[inst.getName()] for inst in members}
        want = {"ring_clk"} if chain == ring_chain else {"clk"}
        if clocks != want:
            problems.append(f"chain {chain} clocks {sorted(clocks)}, wants {sorted(want)}")
        # A synchronizer's first stage must shift straight into the flop it feeds.
        for position, inst in enumerate(members):
            source = source_inst(iterm(inst, "D").getNet())
            if source is None or source.getName() not in domain or domain[source.getName()] == domain[inst.getName()]:
                continue
            following = members[position + 1] if position + 1 < len(members) else None
            feeds = {pin.getInst().getName() for pin in sink_pins(iterm(inst, "QN").getNet())}
            if following is None:
                problems.append(f"chain {chain} ends on synchronizer first stage {inst.getName()}")
            elif feeds != {following.getName()}:
                problems.append(f"synchronizer first stage {inst.getName()} reaches {sorted(feeds)[:3]}")
        lengths.append(len(members))
    unchained = [name for name in scan_flops if name not in seen]
    if unchained:
        problems.append(f"{len(unchained)} SDFH on no chain, e.g. {unchained[0]}")
    results.add("scan chains stitched", not problems and len(lengths) == chains,
                "; ".join(problems[:4]) if problems else
                f"{chains} chains, lengths {min(lengths)} to {max(lengths)}, every SDFH on one")

    if not os.path.isfile(order_path):
        results.add("scan order file", False, f"{order_path} missing")
        return
    listed = {}
    with open(order_path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit():
                results.add("scan order file", False, f"{order_path}:{number} unparsed")
                return
            listed[fields[3]] = int(fields[0])
    agree = listed == {name: chain for name, chain in seen.items()}
    results.add("scan order file", agree, f"{len(listed)} entries" + ("" if agree else ", differs from the netlist"))


def check_layers(results, block, settings):
    tech = block.getDb().getTech()
    top = tech.findLayer(settings["signal_layer_max"])
    if top is None:
        results.add("routing layers", False, f"no layer {settings['signal_layer_max']}")
        return
    limit = top.getRoutingLevel()
    high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        # The Python binding has no shape iterator: walk the wire's encoding,
        # whose paths name their layer and whose vias name their top layer.
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        step = decoder.next()
        while step != odb.dbWireDecoder.END_DECODE:
            layer = None
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                        odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                layer = decoder.getLayer()
            elif step == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif step == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                high.add(layer.getName())
            step = decoder.next()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                if shape.getTechLayer().getRoutingLevel() > limit:
                    high.add(shape.getTechLayer().getName())
    max_layer = block.getMaxRoutingLayer() if hasattr(block, "getMaxRoutingLayer") else -1
    setting_ok = max_layer <= limit
    results.add("signal layers M1-M7", not high and setting_ok,
                f"signal shapes above {top.getName()}: {sorted(high)}" if high else
                f"no signal shape above {top.getName()}, block limit level {max_layer if max_layer > 0 else 'unset'}")


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow_dir")
    parser.add_argument("--placed", help="placed database (default FLOW_DIR/3_place.odb)")
    parser.add_argument("--floorplan", help="floorplan database (default FLOW_DIR/2_floorplan.odb)")
    parser.add_argument("--chains", help="chain order (default FLOW_DIR/scan_chains.tsv)")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is from global placement, not legalized yet")
    args = parser.parse_args()

    global odb
    try:
        import odb
    except ImportError:
        # Plain Python has no odb: run again inside OpenROAD.
        return rerun_in_openroad(__file__, sys.argv[1:], RuntimeError)

    results = Results()
    placed_path = args.placed or os.path.join(args.flow_dir, "3_place.odb")
    floorplan_path = args.floorplan or os.path.join(args.flow_dir, "2_floorplan.odb")
    order_path = args.chains or os.path.join(args.flow_dir, "scan_chains.tsv")

    try:
        settings = read_settings(SETTINGS)
        settings["global_only"] = args.global_placement
    except (OSError, ValueError) as error:
        results.add("settings", False, str(error))
        return results.summary()

    floorplan_block = None
    for label, path, checks in (
        ("floorplan database", floorplan_path, [check_floorplan]),
        ("placed database", placed_path, [check_macros, check_supplies, check_flavours, check_pins, check_north, check_lanes, check_layers]),
    ):
        if not os.path.isfile(path):
            results.add(label, False, f"{path} missing")
            continue
        try:
            _, block = load_block(odb, path)
        except Exception as error:  # a database that cannot be read fails the check
            results.add(label, False, f"{path}: {error}")
            continue
        results.add(label, True, path)
        if label == "floorplan database":
            floorplan_block = block
        for check in checks:
            try:
                if check is check_lanes:
                    check(results, block, settings, floorplan_block)
                else:
                    check(results, block, settings)
            except Exception as error:
                results.add(check.__name__, False, f"could not run: {error!r}")
        if label == "placed database":
            try:
                check_scan(results, block, settings, order_path)
            except Exception as error:
                results.add("check_scan", False, f"could not run: {error!r}")

    return results.summary()


if __name__ == "__main__":
    sys.exit(main())
