#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db

design_db.run_in_openroad(__file__)

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
SRAM_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
LOCKUP_MASTER = "sg13g2_dllrq_1"
UTILIZATION_LIMIT = 60.0  # placed design, before the tree and repair
UTILIZATION_TARGET = 54.0  # final design
UTILIZATION_BAND = 1.0
EDGE_TOLERANCE = 0.5  # um, a pin touches an edge
CORNER_REACH = 25.0  # um from the inner corner for clk_servo and rst_servo_n
SERVO_REACH = 150.0  # um from the inner corner for every servo pin
VALID_REACH = 10.0  # um from servo_valid[N] to the nearest servo_sampleN pin
CHAIN_COUNT = 8
CHAIN_SPREAD = 1.10
SYNC_MODULES = ("tbs_sync2", "tbs_reset_sync")

# Lower SRAM first, by hierarchical name.
SRAM_PAIRS = {
    "shape": (("u_shape_lib", "u_shape_lo", "u_sram"), ("u_shape_lib", "u_shape_hi", "u_sram")),
    "history01": (("u_channel0", "u_history", "u_ram", "u_sram"), ("u_channel1", "u_history", "u_ram", "u_sram")),
    "history23": (("u_channel2", "u_history", "u_ram", "u_sram"), ("u_channel3", "u_history", "u_ram", "u_sram")),
}


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, problems, summary):
        if problems:
            self.failed.append(name)
            print(f"FAIL {name}: {summary}")
            for problem in problems[:10]:
                print(f"    {problem}")
            if len(problems) > 10:
                print(f"    ... and {len(problems) - 10} more")
        else:
            print(f"PASS {name}: {summary}")

    def stop(self, name, message):
        self.failed.append(name)
        print(f"FAIL {name}: {message}")


def path_parts(name):
    return [part for part in re.split(r"[./]", name.replace("\\", "")) if part]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def overlap(first, second):
    """True if two boxes share area, not just an edge."""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gap(first, second):
    dx = max(0.0, second[0] - first[2], first[0] - second[2])
    dy = max(0.0, second[1] - first[3], first[1] - second[3])
    return math.hypot(dx, dy)


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def read_make_variable(path, name):
    value = None
    pattern = re.compile(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#", 1)[0])
            if match:
                value = match.group(1)
    return value


# OUTLINE

class Outline:
    """The L from the plan's settings, checked against the database's die."""

    def __init__(self, settings, block, report):
        self.width = round(round(settings["width"] / SITE_WIDTH) * SITE_WIDTH, 3)
        self.height = round(round(settings["width"] / settings["aspect"] / ROW_HEIGHT) * ROW_HEIGHT, 3)
        self.notch_x = round(round(self.width * (1 - settings["notch"]) / SITE_WIDTH) * SITE_WIDTH, 3)
        self.notch_y = round(round(self.height * (1 - settings["notch"]) / ROW_HEIGHT) * ROW_HEIGHT, 3)
        self.polygon = settings.get("shape", "polygon") == "polygon"
        margin_x = math.ceil(settings["margin"] / SITE_WIDTH - 1e-6) * SITE_WIDTH
        margin_y = math.ceil(settings["margin"] / ROW_HEIGHT - 1e-6) * ROW_HEIGHT
        self.core_l_area = ((self.width - 2 * margin_x) * (self.notch_y - 2 * margin_y)
                            + (self.notch_x - 2 * margin_x) * (self.height - self.notch_y))

        problems = []
        die = box_microns(block, block.getDieArea())
        for label, planned, built in (("width", self.width, die[2] - die[0]), ("height", self.height, die[3] - die[1])):
            if abs(planned - built) > ROW_HEIGHT:
                problems.append(f"die {label} {built:g} um, the plan gives {planned:g} um")
        die_points = self.points(block, block.getDieAreaPolygon())
        if self.polygon:
            corners = [p for p in die_points if p[0] not in (die[0], die[2]) and p[1] not in (die[1], die[3])]
            if len(die_points) != 6 or len(corners) != 1:
                problems.append(f"die is not an L polygon: {die_points}")
            else:
                built_x, built_y = corners[0]
                if abs(built_x - self.notch_x) > ROW_HEIGHT or abs(built_y - self.notch_y) > ROW_HEIGHT:
                    problems.append(f"inner corner at {built_x:g}, {built_y:g}, the plan gives {self.notch_x:g}, {self.notch_y:g}")
                self.notch_x, self.notch_y = built_x, built_y
        self.width, self.height = die[2] - die[0], die[3] - die[1]
        self.notch = (self.notch_x, self.notch_y, self.width, self.height)

        core_points = self.points(block, block.getCoreAreaPolygon())
        if len(core_points) > 4:
            self.core_area = polygon_area(core_points)
        else:
            core = box_microns(block, block.getCoreArea())
            notch_part = (max(core[0], self.notch_x - margin_x), max(core[1], self.notch_y - margin_y), core[2], core[3])
            self.core_area = (core[2] - core[0]) * (core[3] - core[1])
            self.core_area -= max(0, notch_part[2] - notch_part[0]) * max(0, notch_part[3] - notch_part[1])
        if abs(self.core_area - self.core_l_area) > 0.01 * self.core_l_area:
            problems.append(f"L core area {self.core_area:.0f} um2, the plan gives {self.core_l_area:.0f} um2")
        report.item("outline", problems, f"die {self.width:g} x {self.height:g} um, inner corner at "
                    f"{self.notch_x:g}, {self.notch_y:g}, L core area {self.core_area:.0f} um2")

    @staticmethod
    def points(block, polygon):
        if polygon is None:
            return []
        scale = block.getDbUnitsPerMicron()
        points = [(p.getX() / scale, p.getY() / scale) for p in polygon.getPoints()]
        if len(points) > 1 and points[0] == points[-1]:
            points.pop()
        return points

    def inside(self, box):
        """True if a box lies in the L, touching its edges at most."""
        if box[0] < -EDGE_TOLERANCE or box[1] < -EDGE_TOLERANCE:
            return False
        if box[2] > self.width + EDGE_TOLERANCE or box[3] > self.height + EDGE_TOLERANCE:
            return False
        return not overlap(box, self.notch)


# UTILIZATION

def check_utilization(block, outline, report, final):
    cell_area = 0.0
    sram_area = 0.0
    sram_count = 0
    lower_cells = 0.0
    upper_cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            sram_area += area
            sram_count += master.getName() == SRAM_MASTER
        elif master.getType() in ("CORE", "CORE_ANTENNACELL", "CORE_TIEHIGH", "CORE_TIELOW"):
            cell_area += area
            box = box_microns(block, inst.getBBox())
            if (box[1] + box[3]) / 2 >= outline.notch_y:
                upper_cells += area
            else:
                lower_cells += area
    utilization = 100 * (cell_area + sram_area) / outline.core_area
    problems = []
    if sram_count != 6:
        problems.append(f"{sram_count} instances of {SRAM_MASTER}, expected 6")
    if final and abs(utilization - UTILIZATION_TARGET) > UTILIZATION_BAND:
        problems.append(f"{utilization:.1f}% is outside {UTILIZATION_TARGET:g}% +/- {UTILIZATION_BAND:g}")
    if not final and utilization > UTILIZATION_LIMIT:
        problems.append(f"{utilization:.1f}% is above {UTILIZATION_LIMIT:g}%")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    print(f"FIGURE standard_cell_area_um2 {cell_area:.0f}")
    print(f"FIGURE upper_arm_cell_area_um2 {upper_cells:.0f}")
    print(f"FIGURE lower_arm_cell_area_um2 {lower_cells:.0f}")
    report.item("utilization", problems,
                f"{utilization:.1f}% of the L core area ({cell_area:.0f} um2 of cells without fill, decap "
                f"or taps, {sram_area:.0f} um2 of SRAM); the target of 54% applies to the final database")


# NOTCH

def wire_boxes(block, wire):
    boxes = []
    path = design_db.odb.dbWirePath()
    shape = design_db.odb.dbWirePathShape()
    walker = design_db.odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layer = via.getTopLayer().getName() if via else "via"
            else:
                layer = item.getTechLayer().getName()
            boxes.append((box_microns(block, item.getBox()), layer))
    return boxes


def check_notch(block, outline, report):
    problems = []
    for inst in block.getInsts():
        box = box_microns(block, inst.getBBox())
        if overlap(box, outline.notch):
            problems.append(f"cell {inst.getName()} ({inst.getMaster().getName()}) at {box}")
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                box = box_microns(block, pin_box)
                if overlap(box, outline.notch):
                    problems.append(f"pin {bterm.getName()} at {box}")
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                box = box_microns(block, sbox)
                if overlap(box, outline.notch):
                    layer = sbox.getTechLayer().getName() if sbox.getTechLayer() else "via"
                    problems.append(f"{net.getName()} special wire on {layer} at {box}")
                    break
        wire = net.getWire()
        if wire is not None:
            for box, layer in wire_boxes(block, wire):
                if overlap(box, outline.notch):
                    problems.append(f"{net.getName()} wire on {layer} at {box}")
                    break
    if not outline.polygon:
        problems += notch_blockages(block, outline)
    report.item("notch", problems, "no cell, pin, wire or grid shape in the notch"
                + ("" if outline.polygon else ", with placement and routing blockages over it"))


def notch_blockages(block, outline):
    problems = []
    covered = False
    for blockage in block.getBlockages():
        box = box_microns(block, blockage.getBBox().getBox())
        if box[0] <= outline.notch_x and box[1] <= outline.notch_y and box[2] >= outline.width and box[3] >= outline.height:
            covered = covered or (not blockage.isSoft() and blockage.getMaxDensity() == 0)
    if not covered:
        problems.append("no hard placement blockage covers the notch")
    layers = {layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"}
    for obstruction in block.getObstructions():
        box = box_microns(block, obstruction.getBBox().getBox())
        layer = obstruction.getBBox().getTechLayer()
        if layer and box[0] <= outline.notch_x and box[1] <= outline.notch_y and box[2] >= outline.width and box[3] >= outline.height:
            layers.discard(layer.getName())
    for layer in sorted(layers):
        problems.append(f"no routing obstruction on {layer} covers the notch")
    return problems


# SRAM KEEP-OUTS AND ORIENTATION

def find_srams(block):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM_MASTER]


def sram_named(srams, parts):
    """SRAM whose hierarchical name holds the given instance names in order."""
    found = []
    for inst in srams:
        names = path_parts(inst.getName())
        position = 0
        for name in names:
            if position < len(parts) and name == parts[position]:
                position += 1
        if position == len(parts):
            found.append(inst)
    return found


def check_keepouts(block, srams, halo, report):
    problems = []
    boxes = [(inst, box_microns(block, inst.getBBox())) for inst in srams]
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = box_microns(block, inst.getBBox())
        for sram, sram_box in boxes:
            if gap(box, sram_box) < halo - 1e-3:
                problems.append(f"{inst.getName()} is {gap(box, sram_box):.2f} um from {sram.getName()}")
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            distance = gap(boxes[first][1], boxes[second][1])
            if distance < 2 * halo - 1e-3:
                problems.append(f"{boxes[first][0].getName()} and {boxes[second][0].getName()} are {distance:.2f} um apart")
    report.item("keepouts", problems, f"no cell within {halo:g} um of an SRAM")


def check_orientation(block, srams, report):
    problems = []
    for inst in srams:
        if inst.getOrient() not in ("R0", "MX"):
            problems.append(f"{inst.getName()} is {inst.getOrient()}")
    for pair, (lower_parts, upper_parts) in SRAM_PAIRS.items():
        lower = sram_named(srams, lower_parts)
        upper = sram_named(srams, upper_parts)
        if len(lower) != 1 or len(upper) != 1:
            problems.append(f"pair {pair}: found {len(lower)} and {len(upper)} SRAMs by name")
            continue
        lower, upper = lower[0], upper[0]
        lower_box = box_microns(block, lower.getBBox())
        upper_box = box_microns(block, upper.getBBox())
        if lower_box[1] > upper_box[1]:
            lower, upper, lower_box, upper_box = upper, lower, upper_box, lower_box
        if lower.getOrient() != "MX" or upper.getOrient() != "R0":
            problems.append(f"pair {pair}: lower {lower.getName()} is {lower.getOrient()}, "
                            f"upper {upper.getName()} is {upper.getOrient()}")
        if abs(lower_box[0] - upper_box[0]) > 1e-3:
            problems.append(f"pair {pair}: SRAMs not stacked ({lower_box[0]:g} and {upper_box[0]:g})")
        print(f"FIGURE sram_channel_{pair}_um {upper_box[1] - lower_box[3]:.2f}")
    if not srams:
        problems.append(f"no instance of {SRAM_MASTER}")
    report.item("sram_orientation", problems, "lower SRAM of each pair MX, upper R0, none turned by 90 degrees")


# PINS

def pin_rule(name):
    """Edge of the L that a port belongs on."""
    match = re.match(r"servo_(sample|valid)(\d*)(?:\[(\d+)\])?$", name)
    if match:
        index = int(match.group(2)) if match.group(1) == "sample" else int(match.group(3))
        return "notch_south" if index in (0, 1) else "notch_west"
    if name == "clk_servo":
        return "corner"
    if name == "rst_servo_n":
        return "corner"
    if name.startswith("fab_") or name in ("clk_fabric", "rst_fabric_n"):
        return "west"
    if name.startswith("scan_") or name == "test_mode":
        return "south"
    return None


def check_pins(block, outline, report):
    problems = []
    places = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box_microns(block, box) for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        name = bterm.getName()
        if not boxes:
            problems.append(f"{name} has no pin shape")
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        places[name] = box
        rule = pin_rule(name)
        if rule is None:
            problems.append(f"{name} has no edge in the plan")
            continue
        if not outline.inside(box):
            problems.append(f"{name} at {box} lies outside the L")
        edges = pin_edges(box, outline)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        corner_distance = math.hypot(centre[0] - outline.notch_x, centre[1] - outline.notch_y)
        if rule == "corner":
            if not edges & {"notch_south", "notch_west"} or corner_distance > CORNER_REACH:
                problems.append(f"{name} is {corner_distance:.1f} um from the inner corner, on {sorted(edges) or 'no edge'}")
        elif rule not in edges:
            problems.append(f"{name} belongs on the {rule.replace('_', ' ')} edge, found on {sorted(edges) or 'no edge'}")
        elif name.startswith("servo_") and corner_distance > SERVO_REACH:
            problems.append(f"{name} is {corner_distance:.1f} um from the inner corner")
    for index in range(4):
        valid = places.get(f"servo_valid[{index}]")
        samples = [box for name, box in places.items() if name.startswith(f"servo_sample{index}[")]
        if valid is None or not samples:
            problems.append(f"servo_valid[{index}] or servo_sample{index} missing")
        elif min(gap(valid, sample) for sample in samples) > VALID_REACH:
            problems.append(f"servo_valid[{index}] is not beside servo_sample{index}")
    report.item("pins", problems, f"{len(places)} signal pins on their edges of the L")


def pin_edges(box, outline):
    edges = set()
    if box[0] <= EDGE_TOLERANCE:
        edges.add("west")
    if box[1] <= EDGE_TOLERANCE:
        edges.add("south")
    if abs(box[3] - outline.notch_y) <= EDGE_TOLERANCE and box[0] >= outline.notch_x - EDGE_TOLERANCE:
        edges.add("notch_south")
    if abs(box[2] - outline.notch_x) <= EDGE_TOLERANCE and box[1] >= outline.notch_y - EDGE_TOLERANCE:
        edges.add("notch_west")
    return edges


# SCAN CHAINS

def read_chain_file(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 5:
                chains.append({"index": int(fields[1]), "in": fields[2], "out": fields[3],
                               "length": int(fields[4]), "cells": []})
            elif fields[0] in ("flop", "lockup") and len(fields) == 3 and chains:
                chains[-1]["cells"].append((fields[0], fields[1], fields[2]))
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


def sync_instance_names(rtl_folder):
    names = set()
    pattern = re.compile(r"\b(?:%s)\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*[(\[]" % "|".join(SYNC_MODULES))
    for entry in sorted(os.listdir(rtl_folder)):
        if entry.endswith((".sv", ".v")):
            with open(os.path.join(rtl_folder, entry)) as handle:
                text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
            names.update(pattern.findall(text))
    return names


def sync_early_stages(block, classifier, instance_names):
    """Synchronizer registers that feed another stage of the same synchronizer."""
    members = {}
    for inst in block.getInsts():
        if classifier.inst_class(inst) != "register":
            continue
        prefix = []
        for part in path_parts(inst.getName())[:-1]:
            prefix.append(part)
            if re.sub(r"\[\d+\]$", "", part) in instance_names:
                members[inst.getName()] = ".".join(prefix)
                break
    early = set()
    for name, prefix in members.items():
        inst = block.findInst(name)
        frontier = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
        for _ in range(3):
            following = []
            for net in frontier:
                for iterm in net.getITerms():
                    if iterm.isOutputSignal():
                        continue
                    load = iterm.getInst()
                    kind = classifier.inst_class(load)
                    if kind == "register":
                        if (load.getName() != name and iterm.getMTerm().getName() == "D"
                                and members.get(load.getName()) == prefix):
                            early.add(name)
                    elif kind in ("buffer", "inverter", "logic"):
                        output = design_db.first_output(load)
                        if output is not None and output.getNet() is not None:
                            following.append(output.getNet())
            frontier = following
    return early, set(members)


def scan_loads(classifier, net):
    """Scan inputs and lockup latch inputs that a net reaches through buffers, and output ports."""
    pins, ports = design_db.loads_through_buffers(classifier, net)
    loads = []
    for iterm in pins:
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == "SCD" or (inst.getMaster().getName() == LOCKUP_MASTER and pin == "D"):
            loads.append(inst)
    return loads, [port.getName() for port in ports]


def trace_chain(block, classifier, index):
    """Cells from scan_in[index] to scan_out[index] as the netlist connects them."""
    bterm = block.findBTerm(f"scan_in[{index}]")
    if bterm is None or bterm.getNet() is None:
        return None, f"scan_in[{index}] missing or unconnected"
    net = bterm.getNet()
    cells = []
    seen = set()
    while True:
        loads, ports = scan_loads(classifier, net)
        if f"scan_out[{index}]" in ports:
            if loads:
                return cells, f"scan_out[{index}] and {len(loads)} scan inputs share one net"
            return cells, None
        if len(loads) != 1:
            where = cells[-1].getName() if cells else f"scan_in[{index}]"
            return cells, f"{where} feeds {len(loads)} scan inputs and no scan output"
        inst = loads[0]
        if inst.getName() in seen:
            return cells, f"loop at {inst.getName()}"
        seen.add(inst.getName())
        cells.append(inst)
        output = inst.findITerm("Q")
        if output is None or output.getNet() is None:
            return cells, f"{inst.getName()} has no Q net"
        net = output.getNet()


def check_scan(block, classifier, chain_file, rtl_folder, report):
    try:
        chains = read_chain_file(chain_file)
    except (OSError, ValueError) as error:
        report.stop("scan", str(error))
        return
    problems = []
    if [chain["index"] for chain in chains] != list(range(CHAIN_COUNT)):
        problems.append(f"chain file lists chains {[chain['index'] for chain in chains]}, expected 0 to {CHAIN_COUNT - 1}")

    instance_names = sync_instance_names(rtl_folder)
    if not instance_names:
        problems.append(f"no instance of {' or '.join(SYNC_MODULES)} in {rtl_folder}")
    early, synchronizers = sync_early_stages(block, classifier, instance_names)
    if instance_names and not early:
        problems.append("no synchronizer stage found in the netlist")

    scan_flops = {inst.getName() for inst in block.getInsts()
                  if classifier.inst_class(inst) == "register" and inst.findITerm("SCD") is not None}
    enable = block.findBTerm("scan_enable")
    chained = set()
    lengths = []
    lockups = 0
    for chain in chains:
        index = chain["index"]
        cells, error = trace_chain(block, classifier, index)
        if error:
            problems.append(f"chain {index}: {error}")
        cells = cells or []
        traced = [("lockup" if c.getMaster().getName() == LOCKUP_MASTER else "flop", c.getName()) for c in cells]
        listed = [(kind, name) for kind, clock, name in chain["cells"]]
        if traced != listed:
            position = next((n for n, (a, b) in enumerate(zip(traced, listed)) if a != b), min(len(traced), len(listed)))
            problems.append(f"chain {index}: netlist and chain file differ at position {position} "
                            f"({len(traced)} cells traced, {len(listed)} listed)")
        flops = [c for c in cells if c.getMaster().getName() != LOCKUP_MASTER]
        lengths.append(len(flops))
        if chain["length"] != len(flops):
            problems.append(f"chain {index}: file gives length {chain['length']}, netlist has {len(flops)} flops")
        chained.update(c.getName() for c in flops)
        lockups += len(cells) - len(flops)

        # CLOCKS AND LOCKUP LATCHES
        previous = None
        pending_lockup = None
        for cell in cells:
            source = design_db.clock_source(classifier, classifier.clock_pin(cell))
            if source is None or source[1]:
                problems.append(f"chain {index}: clock of {cell.getName()} does not trace to a port without inversion")
                continue
            clock = source[0]
            if cell.getMaster().getName() == LOCKUP_MASTER:
                if previous is None or clock != previous[1]:
                    problems.append(f"chain {index}: lockup {cell.getName()} is not clocked by the flop before it")
                kind, tie = design_db.source_through_buffers(classifier, cell.findITerm("RESET_B").getNet())
                if kind != "pin" or classifier.inst_class(tie.getInst()) != "tie" or "hi" not in tie.getMTerm().getName().lower():
                    problems.append(f"chain {index}: lockup {cell.getName()} reset is not tied high")
                pending_lockup = cell
                continue
            if previous is not None and clock != previous[1] and pending_lockup is None:
                problems.append(f"chain {index}: {previous[0]} ({previous[1]}) to {cell.getName()} ({clock}) has no lockup latch")
            if cell.getName() in early:
                problems.append(f"chain {index}: synchronizer stage {cell.getName()} is in the chain")
            kind, source_pin = design_db.source_through_buffers(classifier, cell.findITerm("D").getNet())
            if kind == "pin" and classifier.inst_class(source_pin.getInst()) == "register":
                other = design_db.clock_source(classifier, classifier.clock_pin(source_pin.getInst()))
                if other is not None and other[0] != clock:
                    problems.append(f"chain {index}: {cell.getName()} captures from {other[0]} directly, a synchronizer first stage")
            kind, enable_source = design_db.source_through_buffers(classifier, cell.findITerm("SCE").getNet())
            if kind != "port" or enable_source.getName() != "scan_enable":
                problems.append(f"chain {index}: scan enable of {cell.getName()} is not the scan_enable port")
            previous = (cell.getName(), clock)
            pending_lockup = None
        if flops and flops[-1].getName() in synchronizers:
            problems.append(f"chain {index} ends on synchronizer stage {flops[-1].getName()}")

    missing = scan_flops - chained
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, for example {sorted(missing)[0]}")
    if enable is None:
        problems.append("no scan_enable port")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths)
        if spread > CHAIN_SPREAD:
            problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * (spread - 1):.1f}%")
    else:
        problems.append("an empty chain")
    print(f"FIGURE scan_chain_lengths {' '.join(str(length) for length in lengths)}")
    print(f"FIGURE scan_lockup_latches {lockups}")
    print(f"FIGURE scan_flops {len(scan_flops)}")
    report.item("scan", problems, f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                f"{lockups} lockup latches, {len(early)} synchronizer stages kept out")


# ROUTING LAYERS

def check_layers(block, config_mk, report):
    problems = []
    top = read_make_variable(config_mk, "MAX_ROUTING_LAYER")
    if top != "Metal5":
        problems.append(f"MAX_ROUTING_LAYER is {top or 'not set'} in {config_mk}, expected Metal5")
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                layers = [sbox.getTechLayer()] if sbox.getTechLayer() else []
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layers = [via.getTopLayer(), via.getBottomLayer()] if via else []
                if any(layer and layer.getName() == "TopMetal2" for layer in layers):
                    problems.append(f"{net.getName()} has a grid shape on TopMetal2")
                    break
        wire = net.getWire()
        if wire is not None and not net.getSigType() in ("POWER", "GROUND"):
            for box, layer in wire_boxes(block, wire):
                if layer in ("TopMetal1", "TopMetal2"):
                    problems.append(f"{net.getName()} is routed on {layer}")
                    break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() and box.getTechLayer().getName() == "TopMetal2":
                    problems.append(f"pin {bterm.getName()} is on TopMetal2")
    report.item("layers", problems, "signals up to Metal5, no grid or pin on TopMetal2")


def main():
    parser = argparse.ArgumentParser(description="Placed design against the floorplan and scan targets.")
    parser.add_argument("database", nargs="?", default="build/flow/results/ihp-sg13g2/tbs/base/3_place.odb")
    parser.add_argument("--floorplan", default="flow/floorplan.toml")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", default="build/dft/scan_chains.txt")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--final", action="store_true", help="hold utilization to the final target")
    args = parser.parse_args()

    report = Report()
    try:
        with open(args.floorplan, "rb") as handle:
            settings = tomllib.load(handle)
        for key in ("width", "aspect", "notch", "margin", "halo"):
            if key not in settings:
                raise ValueError(f"{args.floorplan} has no {key}")
        if not os.path.isfile(args.config):
            raise FileNotFoundError(f"{args.config} not found")
        design, block = design_db.open_database(args.database)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL floorplan: {error}")
        design_db.finish(1)
    if not any(inst.isPlaced() and not inst.isFixed() for inst in block.getInsts()):
        print(f"FAIL floorplan: {args.database} has no placed standard cell")
        design_db.finish(1)
    classifier = design_db.Classifier(design)

    outline = Outline(settings, block, report)
    check_utilization(block, outline, report, args.final)
    check_notch(block, outline, report)
    srams = find_srams(block)
    check_keepouts(block, srams, settings["halo"], report)
    check_orientation(block, srams, report)
    check_pins(block, outline, report)
    check_scan(block, classifier, args.chains, args.rtl, report)
    check_layers(block, args.config, report)

    if report.failed:
        print(f"FAIL floorplan: {', '.join(report.failed)}")
        design_db.finish(1)
    print("PASS floorplan")
    design_db.finish(0)


main()
