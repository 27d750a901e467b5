#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db

design_db.run_in_openroad(__file__)

LIMIT = 20


def fail(message):
    print(f"FAIL fanout: {message}")
    design_db.finish(1)


# Loads behind buffers and inverters count at the far side of the tree.
def far_loads(classifier, net, seen):
    count = sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        kind = classifier.inst_class(inst)
        if kind == "unknown":
            fail(f"no Liberty cell for {inst.getMaster().getName()}")
        if kind == "passive":
            continue
        if kind in ("buffer", "inverter"):
            if inst.getName() in seen:
                fail(f"buffer loop through {inst.getName()}")
            seen.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    count += far_loads(classifier, output.getNet(), seen)
            continue
        count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Register fanout through buffers and inverters.")
    parser.add_argument("database", nargs="?", default="build/flow/results/ihp-sg13g2/tbs/base/3_place.odb")
    args = parser.parse_args()
    try:
        design, block = design_db.open_database(args.database)
    except (FileNotFoundError, ValueError) as error:
        fail(str(error))
    if not any(inst.isPlaced() for inst in block.getInsts()):
        fail(f"{args.database} is not placed")
    classifier = design_db.Classifier(design)

    # COUNT
    counts = []
    for inst in block.getInsts():
        if classifier.inst_class(inst) != "register":
            continue
        total = 0
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                total += far_loads(classifier, iterm.getNet(), set())
        counts.append((total, inst.getName(), inst.getMaster().getName()))
    if not counts:
        fail(f"no register found in {args.database}")

    # REPORT
    counts.sort(key=lambda entry: (-entry[0], entry[1]))
    print(f"{len(counts)} registers in {args.database}, loads counted through buffers and inverters")
    print(f"{'loads':>6}  {'master':<18} register")
    for total, name, master in counts[:10]:
        print(f"{total:>6}  {master:<18} {name}")
    over = [entry for entry in counts if entry[0] > LIMIT]
    print(f"FIGURE max_register_fanout {counts[0][0]}")
    if over:
        print(f"FAIL fanout: {len(over)} registers drive more than {LIMIT} loads")
        design_db.finish(1)
    print(f"PASS fanout: no register drives more than {LIMIT} loads")
    design_db.finish(0)


main()
