#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "checks"))
import design_db

design_db.run_in_openroad(__file__)
odb = design_db.odb

SRAM_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
LOCKUP_MASTER = "sg13g2_dllrq_1"


def um(block, value):
    return int(round(value * block.getDbUnitsPerMicron()))


def inner_corner(block):
    die = block.getDieArea()
    for point in block.getDieAreaPolygon().getPoints():
        if point.getX() not in (die.xMin(), die.xMax()) and point.getY() not in (die.yMin(), die.yMax()):
            return point.getX(), point.getY()
    raise SystemExit("bad_inputs: the die has no inner corner")


def movable_cell(block, classifier):
    for inst in block.getInsts():
        if classifier.inst_class(inst) == "logic" and inst.isPlaced() and not inst.isFixed():
            return inst
    raise SystemExit("bad_inputs: no movable logic cell")


def save(design, block, folder, name):
    path = os.path.join(folder, f"{name}.odb")
    odb.write_db(block.getDb(), path)
    print(f"wrote {path}")


# FLOORPLAN FAULTS

def cell_in_notch(design, block, classifier, folder):
    x, y = inner_corner(block)
    inst = movable_cell(block, classifier)
    inst.setLocation(x + um(block, 40), y + um(block, 40))
    return inst.getName()


def cell_by_sram(design, block, classifier, folder):
    sram = next(i for i in block.getInsts() if i.getMaster().getName() == SRAM_MASTER)
    box = sram.getBBox()
    inst = movable_cell(block, classifier)
    inst.setLocation(box.xMin() + um(block, 20), box.yMax())
    return f"{inst.getName()} against {sram.getName()}"


def lower_sram_upright(design, block, classifier, folder):
    srams = [i for i in block.getInsts() if i.getMaster().getName() == SRAM_MASTER and i.getOrient() == "MX"]
    if not srams:
        raise SystemExit("bad_inputs: no MX SRAM")
    sram = srams[0]
    status = sram.getPlacementStatus()
    sram.setPlacementStatus("PLACED")
    sram.setOrient("R0")
    sram.setPlacementStatus(status)
    return sram.getName()


def pin_on_west(design, block, classifier, folder):
    bterm = block.findBTerm("servo_sample0[0]")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    height = box.yMax() - box.yMin()
    y = block.getDieArea().yMax() // 3
    odb.dbBox_destroy(box)
    odb.dbBox_create(bpin, layer, 0, y, max(width, height), y + min(width, height))
    return bterm.getName()


def grid_on_top_metal2(design, block, classifier, folder):
    net = block.findNet("VDD")
    layer = block.getTech().findLayer("TopMetal2")
    swire = odb.dbSWire_create(net, "ROUTED")
    die = block.getDieArea()
    odb.dbSBox_create(swire, layer, die.xMin() + um(block, 20), die.yMin() + um(block, 20),
                      die.xMin() + um(block, 30), die.yMin() + um(block, 200), "STRIPE")
    return "VDD stripe on TopMetal2"


def overfull(design, block, classifier, folder):
    master = block.getDb().findMaster("sg13g2_buf_16")
    area = master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    target = 0.65 * (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    used = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts())
    count = max(0, int((target - used) / area) + 1)
    for index in range(count):
        odb.dbInst_create(block, master, f"bad_filler_{index}")
    return f"{count} extra sg13g2_buf_16"


def lockup_removed(design, block, classifier, folder, chains_in, chains_out):
    latch = next((i for i in block.getInsts() if i.getMaster().getName() == LOCKUP_MASTER), None)
    if latch is None:
        raise SystemExit("bad_inputs: the design has no lockup latch")
    source = latch.findITerm("D").getNet()
    target = latch.findITerm("Q").getNet()
    loads = [iterm for iterm in target.getITerms() if not iterm.isOutputSignal()]
    name = latch.getName()
    odb.dbInst_destroy(latch)
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(source)
    with open(chains_in) as handle, open(chains_out, "w") as out:
        for line in handle:
            if line.split()[-1:] != [name]:
                out.write(line)
    return name


# FANOUT FAULT

def clones_merged(design, block, classifier, folder):
    groups = {}
    for inst in block.getInsts():
        match = re.match(r"(.*)_clone\d+$", inst.getName())
        if match and block.findInst(match.group(1)) is not None:
            groups.setdefault(match.group(1), []).append(inst)
    if groups:
        original_name, clones = max(groups.items(), key=lambda item: len(item[1]))
        original = block.findInst(original_name)
        target = original.findITerm("Q").getNet()
        for clone in clones:
            net = clone.findITerm("Q").getNet()
            loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()] if net else []
            for iterm in loads:
                iterm.disconnect()
                iterm.connect(target)
        return f"{len(clones)} clones of {original_name} merged into it"
    # Without clones, one register takes over the loads of 24 others.
    registers = [i for i in block.getInsts() if classifier.inst_class(i) == "register"]
    target = registers[0].findITerm("Q").getNet()
    for other in registers[1:25]:
        net = other.findITerm("Q").getNet()
        for iterm in [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()] if net else []:
            iterm.disconnect()
            iterm.connect(target)
    return f"loads of 24 registers moved to {registers[0].getName()}"


FAULTS = {
    "cell_in_notch": cell_in_notch,
    "cell_by_sram": cell_by_sram,
    "lower_sram_upright": lower_sram_upright,
    "pin_on_west": pin_on_west,
    "grid_on_top_metal2": grid_on_top_metal2,
    "overfull": overfull,
    "clones_merged": clones_merged,
}


def main():
    parser = argparse.ArgumentParser(description="Writes one faulty copy of a placed database per fault.")
    parser.add_argument("database")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    for fault, make in list(FAULTS.items()) + [("lockup_removed", None)]:
        design, block = design_db.open_database(args.database)
        classifier = design_db.Classifier(design)
        if make is None:
            what = lockup_removed(design, block, classifier, args.out, args.chains,
                                  os.path.join(args.out, "lockup_removed.chains.txt"))
        else:
            what = make(design, block, classifier, args.out)
        print(f"{fault}: {what}")
        save(design, block, args.out, fault)

    # SETTINGS FAULT
    with open(args.config) as handle:
        text = handle.read()
    text, count = re.subn(r"(?m)^(\s*export\s+MAX_ROUTING_LAYER\s*[:?]?=\s*).*$", r"\1TopMetal2", text)
    if count == 0:
        raise SystemExit(f"bad_inputs: no MAX_ROUTING_LAYER in {args.config}")
    with open(os.path.join(args.out, "top_layer.config.mk"), "w") as handle:
        handle.write(text)
    print("top_layer: MAX_ROUTING_LAYER = TopMetal2")
    design_db.finish(0)


main()
