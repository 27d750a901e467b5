import argparse
import re
import sys


def fail(message):
    print(f"FAIL handoff_lef: {message}")
    sys.exit(1)


def read_die(def_path):
    with open(def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return points


def used_layers(def_path):
    with open(def_path) as handle:
        text = handle.read()
    try:
        wiring = text[text.index("\nSPECIALNETS"):text.index("\nEND NETS")]
        pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    except ValueError:
        fail(f"no PINS, SPECIALNETS or NETS section in {def_path}")
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", wiring))
    layers |= set(re.findall(r"\+ LAYER (\w+)", pins))
    if not layers:
        fail(f"no routed layer found in {def_path}")
    return layers


def notch_of(points):
    """The notch is the part of the bounding box outside the polygon: for an
    L with its notch in the north-east, the box above and right of the inner
    corner."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        fail(f"the die is not an L ({len(points)} points)")
    inner = (xs[1], ys[1])
    if inner not in points:
        fail("no inner corner found")
    return inner[0], inner[1], xs[2], ys[2]


# The outline comes from the final DEF's DIEAREA. A pin or obstruction that
# reaches into the notch is an error, because the chip places the ADC there.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        points = read_die(args.def_path)
    except (OSError, AttributeError) as error:
        fail(f"no DIEAREA read from {args.def_path}: {error}")
    nx0, ny0, nx1, ny1 = notch_of(points)
    try:
        with open(args.lef) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(str(error))

    # Occupied layers over the L
    # write_abstract_lef -bloat_occupied_layers covers each used layer with the
    # die's bounding box, notch included, so each such rectangle is replaced by
    # the two arms of the L. Any other shape in the notch stays an error.
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    arms = [(box[0], box[1], box[2], ny0), (box[0], ny0, nx0, box[3])]
    clipped = []
    in_obs = False
    for line in lines:
        if line.strip() == "OBS":
            in_obs = True
        elif line.strip() == "END":
            in_obs = False
        match = re.match(r"(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if in_obs and match and all(abs(float(value) - edge) < 1e-3 for value, edge in zip(match.groups()[1:], box)):
            for arm in arms:
                clipped.append(f"{match.group(1)}RECT  {arm[0]:.3f} {arm[1]:.3f} {arm[2]:.3f} {arm[3]:.3f} ;")
        else:
            clipped.append(line)
    lines = clipped

    # Layers the block leaves free
    # The polygon die puts obstructions over the notch on every layer of the
    # kit, TopMetal2 and the masterslice layers too, and the bloat turns each
    # into a cover of the whole block. A layer with no wire, strap or pin of
    # the block loses its cover, so that TopMetal2 stays free for the chip.
    used = used_layers(args.def_path)
    kept = []
    dropped = []
    layer = None
    in_obs = False
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
        elif stripped == "END":
            in_obs = False
            layer = None
        match = re.match(r"LAYER (\S+) ;", stripped)
        if in_obs and match:
            layer = match.group(1)
            (dropped if layer not in used else []).append(layer)
        if in_obs and layer is not None and layer not in used:
            continue
        kept.append(line)
    lines = kept
    print(f"FIGURE lef_obstruction_layers {' '.join(sorted(used))}")
    print(f"FIGURE lef_layers_left_free {' '.join(dropped) or 'none'}")

    # Shapes in the notch
    intruders = 0
    for line in lines:
        match = re.match(r"\s*RECT\s+(?:MASK \d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if not match:
            continue
        x0, y0, x1, y1 = map(float, match.groups())
        if x1 > nx0 + 1e-3 and y1 > ny0 + 1e-3 and x0 < nx1 and y0 < ny1:
            intruders += 1
            print(f"    shape in the notch: {line.strip()}")
    if intruders:
        fail(f"{intruders} shapes reach into the notch")

    # OVERLAP outline
    polygon = " ".join(f"{x:.3f} {y:.3f}" for x, y in points)
    out = []
    inserted = False
    for line in lines:
        out.append(line)
        if not inserted and line.strip() == "OBS":
            out.append("      LAYER OVERLAP ;")
            out.append(f"        POLYGON {polygon} ;")
            inserted = True
    if not inserted:
        fail("the abstract has no OBS section")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"FIGURE lef_outline {polygon}")


if __name__ == "__main__":
    main()
