#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys


def fail(message):
    print(f"FAIL readin views: {message}")
    sys.exit(1)


def lef_pins(path, macro):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(str(error))
    body = re.search(rf"^MACRO {macro}\s*$(.*?)^END {macro}\s*$", text, re.S | re.M)
    if not body:
        fail(f"{path} has no macro {macro}")
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", block)
        use = re.search(r"USE (\w+) ;", block)
        if not direction or not use:
            fail(f"pin {name} of {path} has no DIRECTION or USE")
        pins[name] = (direction.group(1).lower(), use.group(1).lower())
    if not pins:
        fail(f"no pin read from {path}")
    return pins


def liberty_pins(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        fail(str(error))
    pins = dict(re.findall(r'\bpin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text))
    if len(pins) != len(re.findall(r'\bpin\("', text)):
        fail(f"a pin of {path} has no direction as its first attribute")
    if not pins:
        fail(f"no pin read from {path}")
    return pins


def write_netlist(path, macro, pins):
    buses = {}
    for name, (direction, use) in pins.items():
        if use in ("power", "ground"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, set()])
        if entry[0] != direction:
            fail(f"bus {base} mixes directions")
        if bit is not None:
            entry[1].add(bit)
    ports = sorted(buses)
    lines = [f"module {macro}_chip ({', '.join(ports)});"]
    for base in ports:
        direction, bits = buses[base]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        if bits and len(bits) != max(bits) - min(bits) + 1:
            fail(f"bus {base} has gaps")
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in ports)
    lines += [f"  {macro} u_block (", connections, "  );", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def clock_periods(design_path, shift_sdc):
    try:
        clocks = json.loads(pathlib.Path(design_path).read_text())["clocks"]
        func = [(clock["port"], float(clock["period_ns"])) for clock in clocks]
        shift = [(name, float(period)) for name, period in
                 re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", pathlib.Path(shift_sdc).read_text(), re.M)]
    except (OSError, KeyError, ValueError) as error:
        fail(f"no clock periods read: {error}")
    if not func or sorted(name for name, _ in func) != sorted(name for name, _ in shift):
        fail(f"the clocks of {design_path} and {shift_sdc} differ")
    return {"func": func, "shift": shift}


# The LEF and every Liberty view must name the same pins with the same
# directions. The ETM lists the supply pins as inputs.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--macro", default="tbs_top")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    pins = lef_pins(args.lef, args.macro)
    supplies = {name for name, (_, use) in pins.items() if use in ("power", "ground")}
    if not supplies:
        fail(f"{args.lef} has no supply pin")
    for lib in args.lib:
        lib_pins = liberty_pins(lib)
        missing = sorted(set(pins) - set(lib_pins))
        extra = sorted(set(lib_pins) - set(pins))
        if missing or extra:
            fail(f"{lib} and the LEF differ: not in the Liberty {missing[:5]}, not in the LEF {extra[:5]}")
        for name, (direction, _) in pins.items():
            if name not in supplies and lib_pins[name] != direction:
                fail(f"{name} is {direction} in the LEF and {lib_pins[name]} in {lib}")
        print(f"FIGURE readin_pins {pathlib.Path(lib).name} {len(lib_pins)} agree with the LEF")
    write_netlist(out / "tbs_chip.v", args.macro, pins)

    periods = clock_periods(args.design, args.shift_sdc)
    lines = [f"set periods({mode}) {{{' '.join(f'{name} {period:g}' for name, period in clocks)}}}"
             for mode, clocks in periods.items()]
    (out / "periods.tcl").write_text("\n".join(lines) + "\n")
    for mode, clocks in periods.items():
        print(f"FIGURE readin_periods {mode} {' '.join(f'{name} {period:g} ns' for name, period in clocks)}")


if __name__ == "__main__":
    main()
