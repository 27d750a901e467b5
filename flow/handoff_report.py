#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

MACRO = "tbs_top"
MODELS = {
    ("func", "slow"): "tbs_top_slow.lib",
    ("func", "fast"): "tbs_top_fast.lib",
    ("shift", "slow"): "tbs_top_shift_slow.lib",
    ("shift", "fast"): "tbs_top_shift_fast.lib",
}
VIEWS = ["tbs_top.gds", "tbs_top.lef", "tbs_top.v", "tbs_top.spef", "tbs_top_func.sdc",
         "tbs_top_shift.sdc", "tbs_top_scan_chains.txt", *MODELS.values()]

problems = []


def fail(message):
    print(f"FAIL handoff_report: {message}")
    problems.append(message)


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(str(error))
        return ""


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule, *(line(row) for row in rows), rule, ""])


def bus_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bus_label(base, bits):
    return f"{base}[{max(bits)}:{min(bits)}]" if bits and len(bits) > 1 else (f"{base}[{bits[0]}]" if bits else base)


# PINS

def lef_pins(text):
    body = re.search(rf"^MACRO {MACRO}\s*$(.*?)^END {MACRO}\s*$", text, re.S | re.M)
    if not body:
        fail(f"the LEF has no macro {MACRO}")
        return {}, (0.0, 0.0), []
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body.group(1))
    outline = re.search(r"LAYER OVERLAP ;\s*POLYGON ([\d.\s]+);", body.group(1))
    if not size or not outline:
        fail("the LEF has no SIZE or no OVERLAP polygon")
        return {}, (0.0, 0.0), []
    values = [float(value) for value in outline.group(1).split()]
    polygon = list(zip(values[0::2], values[1::2]))
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        rects = []
        layer = None
        for line in block.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if match:
                rects.append((layer, *map(float, match.groups())))
        if not direction or not use or not rects:
            fail(f"pin {name} has no DIRECTION, USE or shape in the LEF")
            continue
        pins[name] = (direction.group(1).lower(), use.group(1).lower(), rects)
    return pins, tuple(map(float, size.groups())), polygon


def notch_corner(polygon, width, height):
    inner = [(x, y) for x, y in polygon if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        fail("the LEF outline is not an L")
        return width, height
    return inner[0]


def side_of(rect, width, notch):
    layer, x0, y0, x1, y1 = rect
    notch_x, notch_y = notch
    if x0 == 0:
        return "west", y0, y1
    if y0 == 0:
        return "south", x0, x1
    if y1 == notch_y and x0 >= notch_x:
        return "notch, south edge", x0, x1
    if x1 == notch_x and y0 >= notch_y:
        return "notch, west edge", y0, y1
    if x1 == width:
        return "east", y0, y1
    return "inside", x0, x1


def pin_table(pins, width, notch):
    groups = collections.OrderedDict()
    for name in sorted(pins, key=lambda item: (bus_key(item)[0], bus_key(item)[1] or 0)):
        direction, use, rects = pins[name]
        if use in ("power", "ground"):
            continue
        base, bit = bus_key(name)
        side, low, high = side_of(rects[0], width, notch)
        key = (base, direction, side, rects[0][0])
        entry = groups.setdefault(key, [[], low, high])
        if bit is not None:
            entry[0].append(bit)
        entry[1] = min(entry[1], low)
        entry[2] = max(entry[2], high)
    rows = []
    for (base, direction, side, layer), (bits, low, high) in groups.items():
        axis = "y" if side in ("west", "notch, west edge", "east") else "x"
        rows.append([bus_label(base, sorted(bits)), direction, side, layer, f"{axis} {low:.2f} to {high:.2f}"])
    order = {"notch, south edge": 0, "notch, west edge": 1, "west": 2, "south": 3}
    rows.sort(key=lambda row: (order.get(row[2], 9), float(row[4].split()[1])))
    return table(["Pin", "Direction", "Side", "Layer", "Position (um)"], rows)


def supply_table(pins):
    rows = []
    for name in ("VDD", "VSS"):
        if name not in pins:
            fail(f"no supply pin {name} in the LEF")
            continue
        rects = pins[name][2]
        layers = sorted({rect[0] for rect in rects})
        widths = sorted({round(rect[3] - rect[1], 3) for rect in rects})
        xs = sorted(rect[1] for rect in rects)
        pitches = sorted({round(b - a, 2) for a, b in zip(xs, xs[1:])})
        tops = sorted({round(rect[4], 2) for rect in rects})
        rows.append([name, " ".join(layers), len(rects), " ".join(f"{w:g}" for w in widths),
                     " ".join(f"{p:g}" for p in pitches), f"{xs[0]:.2f}", " / ".join(f"{t:g}" for t in tops)])
    return table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)", "Top ends y (um)"], rows)


# CLOCKS

def liberty_facts(text, name):
    facts = {}
    for clock in ("clk_servo", "clk_fabric"):
        pin = re.search(rf'pin\("{clock}"\)\s*\{{(.*?)\n    \}}', text, re.S)
        if not pin:
            fail(f"{name} has no clock pin {clock}")
            continue
        body = pin.group(1)
        arrival = re.search(r"tbs_register_arrival : ([-\d.]+);", body)
        paths = dict(re.findall(r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)', body))
        if not arrival or set(paths) != {"min", "max"}:
            fail(f"{name} has no register arrival or no clock tree paths on {clock}")
            continue
        facts[clock] = (float(arrival.group(1)), float(paths["min"]), float(paths["max"]))
    conditions = re.search(r"nom_temperature\s*:\s*([-\d.]+);\s*nom_voltage\s*:\s*([-\d.]+);", text)
    if not conditions:
        fail(f"{name} has no nominal conditions")
    return facts, conditions.groups() if conditions else ("?", "?")


def arc_counts(text):
    counts = collections.Counter()
    for name, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, re.S):
        base = bus_key(name)[0]
        for kind in re.findall(r"timing_type : (\w+);", body):
            counts[(base, kind)] += 1
    return counts


def clock_figures(reports):
    figures = {}
    for path in sorted(pathlib.Path(reports).glob("7_handoff_clocks_*.txt")):
        for line in read(path).splitlines():
            match = re.fullmatch(r"clock (\S+) mode (\S+) corner (\S+) (registers|macros) (\d+) mean ([-\d.]+) min ([-\d.]+) max ([-\d.]+)", line)
            if not match:
                fail(f"unread line in {path}: {line}")
                continue
            clock, mode, corner, kind = match.groups()[:4]
            figures[(clock, mode, corner, kind)] = (int(match.group(5)), *map(float, match.groups()[5:]))
    return figures


def clock_table(figures, models):
    rows = []
    for mode, corner in MODELS:
        for clock in ("clk_servo", "clk_fabric"):
            registers = figures.get((clock, mode, corner, "registers"))
            model = models.get((mode, corner), {}).get(clock)
            if not registers or not model:
                fail(f"no clock figures for {clock} in {mode} at {corner}")
                continue
            count, mean, low, high = registers
            macros = figures.get((clock, mode, corner, "macros"))
            lead = f"{mean - macros[3]:.3f} to {mean - macros[2]:.3f}" if macros else "-"
            rows.append([clock, mode, corner, count, f"{mean:.3f}", f"{low:.3f} to {high:.3f}", f"{high - low:.3f}",
                         lead, f"{model[1]:.3f} / {model[2]:.3f}"])
    return table(["Clock", "Mode", "Corner", "Registers", "Mean (ns)", "Range (ns)", "Spread (ns)",
                  "SRAM lead (ns)", "Model min / max (ns)"], rows)


# SCAN CHAINS

def chain_table(text):
    rows = []
    chain = None
    for line in text.splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 5:
            chain = {"index": fields[1], "in": fields[2], "out": fields[3], "length": int(fields[4]),
                     "flops": 0, "lockups": [], "first": None, "last": None}
            rows.append(chain)
        elif fields[0] in ("flop", "lockup") and len(fields) == 3 and chain is not None:
            if fields[0] == "flop":
                chain["flops"] += 1
                chain["first"] = chain["first"] or fields[1]
                chain["last"] = fields[1]
            else:
                chain["lockups"].append(f"after flop {chain['flops']} ({fields[1]})")
        else:
            fail(f"unread line in the chain file: {line}")
    for chain in rows:
        if chain["flops"] != chain["length"]:
            fail(f"chain {chain['index']} lists {chain['flops']} flops for a length of {chain['length']}")
    return table(["Chain", "Scan in", "Scan out", "Flops", "First / last flop clock", "Lockup latches"],
                 [[c["index"], c["in"], c["out"], c["length"], f"{c['first']} / {c['last']}",
                   "; ".join(c["lockups"]) or "none"] for c in rows])


# Every figure of the integration notes comes from the hand-off views and the
# clock figures that the timing sessions wrote, so that the notes can be
# brought up to date from the next pass.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    handoff = pathlib.Path(args.handoff)

    for view in VIEWS:
        path = handoff / view
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")

    # Standalone SDC
    for mode in ("func", "shift"):
        text = read(handoff / f"tbs_top_{mode}.sdc")
        for number, line in enumerate(text.splitlines(), 1):
            if re.match(r"\s*(source|package require|load)\b", line) or "$::env" in line or "/opt/" in line:
                fail(f"tbs_top_{mode}.sdc line {number} reads a file outside the hand-off: {line.strip()}")
        if len(re.findall(r"^create_clock ", text, re.M)) != 2:
            fail(f"tbs_top_{mode}.sdc does not create both clocks")

    pins, (width, height), polygon = lef_pins(read(handoff / "tbs_top.lef"))
    notch = notch_corner(polygon, width, height)

    models = {}
    conditions = {}
    arcs = {}
    for key, name in MODELS.items():
        text = read(handoff / name)
        models[key], conditions[key] = liberty_facts(text, name)
        arcs[key] = arc_counts(text)
    figures = clock_figures(args.reports)

    sections = [
        ("Outline", f"Bounding box {width:g} x {height:g} um, notch from ({notch[0]:g}, {notch[1]:g}) "
                    f"to the north-east corner.\n"),
        ("Signal pins", pin_table(pins, width, notch)),
        ("Supply pins", supply_table(pins)),
        ("Clock arrival at the registers", clock_table(figures, models)),
        ("Timing models", table(["Model", "Mode", "Corner", "Temperature (C)", "Voltage (V)",
                                 "scan_in checks", "scan_out arcs", "test_mode, scan_enable arcs"],
                                [[name, mode, corner, *conditions[(mode, corner)],
                                  arcs[(mode, corner)][("scan_in", "setup_rising")] + arcs[(mode, corner)][("scan_in", "hold_rising")],
                                  arcs[(mode, corner)][("scan_out", "rising_edge")],
                                  sum(count for (base, _), count in arcs[(mode, corner)].items() if base in ("test_mode", "scan_enable"))]
                                 for (mode, corner), name in MODELS.items()])),
        ("Scan chains", chain_table(read(handoff / "tbs_top_scan_chains.txt"))),
    ]
    text = "\n".join(f"{title}\n{'-' * len(title)}\n\n{body}" for title, body in sections)
    pathlib.Path(args.out).write_text(text)
    print(text)
    if problems:
        print(f"FAIL handoff_report: {len(problems)} problems")
        sys.exit(1)


if __name__ == "__main__":
    main()
