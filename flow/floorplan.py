#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import tomllib

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_X = 0.48  # Metal2 and Metal4 tracks, from flow/make_tracks.tcl
TRACK_Y = 0.42  # Metal3 and Metal5 tracks
PIN_LENGTH = 0.72  # pins are drawn inside the die, touching its edge
PIN_WIDTH = 0.20
SRAM_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Lower SRAM first. Each pattern stands for the flattened hierarchical name.
SRAM_PAIRS = {
    "shape": ("u_shape_lib*u_shape_lo*u_sram", "u_shape_lib*u_shape_hi*u_sram"),
    "history01": ("u_channel0*u_history*u_ram*u_sram", "u_channel1*u_history*u_ram*u_sram"),
    "history23": ("u_channel2*u_history*u_ram*u_sram", "u_channel3*u_history*u_ram*u_sram"),
}


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def sram_size(lef_path):
    text = pathlib.Path(lef_path).read_text()
    macro = re.search(rf"MACRO {SRAM_MASTER}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not macro:
        raise SystemExit(f"floorplan.py: no SIZE for {SRAM_MASTER} in {lef_path}")
    return float(macro.group(1)), float(macro.group(2))


class Outline:
    def __init__(self, settings):
        self.width = snap(settings["width"], SITE_WIDTH)
        self.height = snap(settings["width"] / settings["aspect"], ROW_HEIGHT)
        self.notch_x = snap(self.width * (1 - settings["notch"]), SITE_WIDTH)
        self.notch_y = snap(self.height * (1 - settings["notch"]), ROW_HEIGHT)
        self.margin_x = snap_up(settings["margin"], SITE_WIDTH)
        self.margin_y = snap_up(settings["margin"], ROW_HEIGHT)

        # core edges
        self.core_left = self.margin_x
        self.core_bottom = self.margin_y
        self.core_right = round(self.width - self.margin_x, 3)
        self.core_top = round(self.height - self.margin_y, 3)
        self.core_notch_x = round(self.notch_x - self.margin_x, 3)
        self.core_notch_y = round(self.notch_y - self.margin_y, 3)

    def die_polygon(self):
        w, h, nx, ny = self.width, self.height, self.notch_x, self.notch_y
        return [(0, 0), (w, 0), (w, ny), (nx, ny), (nx, h), (0, h)]

    def core_polygon(self):
        return [
            (self.core_left, self.core_bottom),
            (self.core_right, self.core_bottom),
            (self.core_right, self.core_notch_y),
            (self.core_notch_x, self.core_notch_y),
            (self.core_notch_x, self.core_top),
            (self.core_left, self.core_top),
        ]

    def lower_arm(self):
        return (self.core_left, self.core_bottom, self.core_right, self.core_notch_y)

    def upper_arm(self):
        return (self.core_left, self.core_notch_y, self.core_notch_x, self.core_top)

    def core_area(self):
        return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in (self.lower_arm(), self.upper_arm()))


def supply_straps(pdn_path):
    text = pathlib.Path(pdn_path).read_text()
    stripe = re.search(r"add_pdn_stripe -grid core -layer TopMetal1 -width ([\d.]+) -pitch ([\d.]+) -spacing ([\d.]+) -offset ([\d.]+)", text)
    if not stripe:
        raise SystemExit(f"floorplan.py: no TopMetal1 stripe of the core grid in {pdn_path}")
    width, pitch, spacing, offset = (float(value) for value in stripe.groups())
    return width, pitch, spacing, offset


def holds_both_straps(outline, straps, x0, x1):
    width, pitch, spacing, offset = straps
    for first in (offset, offset + width + spacing):
        start = outline.core_left + first
        k = math.ceil((x0 - start) / pitch)
        if start + k * pitch + width > x1:
            return False
    return True


def strip_gap(outline, settings, straps, edge, direction):
    # The strip between a pair and the edge that closes its channel must hold
    # a TopMetal1 strap of each supply, or pdngen cannot reach the rails in it
    # (PDN-0179 at a width of 2760 um). The gap grows a site at a time until
    # it does.
    gap = snap_up(settings["pair_gap"], SITE_WIDTH)
    halo = settings["halo"] + 1.0
    while True:
        if direction > 0:
            x0, x1 = edge + halo, edge + gap - halo
        else:
            x0, x1 = edge - gap + halo, edge - halo
        if holds_both_straps(outline, straps, x0, x1):
            return gap
        gap = round(gap + SITE_WIDTH, 3)
        if gap > settings["pair_gap"] + straps[1]:
            raise SystemExit("floorplan.py: no gap holds a strap of each supply")


def place_pairs(outline, settings, straps, sram_width, sram_height):
    channel = settings["channel"]
    placements = {}

    # Each pair stands a gap away from the die edge or the notch at the end of
    # its channel, so that the channel opens at both ends. With one end closed,
    # global routing of run 011 took the channel's nets over the SRAMs and
    # through the notch.

    # South pairs: lower SRAM on the core's south edge, upper one a channel above
    # with its lower edge on a row boundary.
    south_lower_y = outline.core_bottom
    south_upper_y = snap_up(south_lower_y + sram_height + channel, ROW_HEIGHT)
    gap = strip_gap(outline, settings, straps, outline.core_left, 1)
    placements["shape"] = (round(outline.core_left + gap, 3), south_lower_y, south_upper_y)
    gap = strip_gap(outline, settings, straps, outline.core_right, -1)
    history01_x = round(snap(outline.core_right - sram_width - gap, SITE_WIDTH), 3)
    placements["history01"] = (history01_x, south_lower_y, south_upper_y)

    # North pair: upper SRAM on the core's north edge, a gap west of the notch.
    north_upper_y = round(outline.core_top - sram_height, 3)
    north_lower_y = snap(north_upper_y - channel - sram_height, ROW_HEIGHT)
    gap = strip_gap(outline, settings, straps, outline.core_notch_x, -1)
    history23_x = round(snap(outline.core_notch_x - sram_width - gap, SITE_WIDTH), 3)
    placements["history23"] = (history23_x, north_lower_y, north_upper_y)
    return placements


def pin_rows(outline, settings, pairs, sram_width):
    pitch_x = settings["pin_pitch_tracks"] * TRACK_X
    pitch_y = settings["pin_pitch_tracks"] * TRACK_Y
    clearance = settings["corner_clearance"]
    pins = []

    def along_x(names, start_x, y, step):
        x = snap(start_x, TRACK_X)
        for name in names:
            pins.append((name, "Metal2", x, y))
            x = round(x + step, 3)

    def along_y(names, x, start_y, step):
        y = snap(start_y, TRACK_Y)
        for name in names:
            pins.append((name, "Metal3", x, y))
            y = round(y + step, 3)

    def bus(name, width):
        return [f"{name}[{bit}]" for bit in range(width)]

    # notch south edge, eastwards from the inner corner
    south_notch = ["clk_servo", "servo_valid[0]"] + bus("servo_sample0", 8)
    south_notch += ["servo_valid[1]"] + bus("servo_sample1", 8)
    along_x(south_notch, outline.notch_x + clearance, outline.notch_y - PIN_LENGTH / 2, pitch_x)

    # notch west edge, northwards from the inner corner
    west_notch = ["rst_servo_n", "servo_valid[2]"] + bus("servo_sample2", 8)
    west_notch += ["servo_valid[3]"] + bus("servo_sample3", 8)
    along_y(west_notch, outline.notch_x - PIN_LENGTH / 2, outline.notch_y + clearance, pitch_y)

    # west edge, centred on the elbow
    fabric = ["fab_out_ready", "fab_out_valid"] + bus("fab_out_data", 64)
    fabric += ["rst_fabric_n", "clk_fabric"]
    fabric += bus("fab_in_data", 64) + ["fab_in_valid", "fab_in_ready"]
    fabric_start = outline.notch_y - (len(fabric) - 1) * pitch_y / 2
    along_y(fabric, PIN_LENGTH / 2, fabric_start, pitch_y)

    # south edge, centred between the shape pair and the history pair
    test = ["test_mode", "scan_enable"]
    for chain in range(8):
        test += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    gap_centre = (pairs["shape"][0] + sram_width + pairs["history01"][0]) / 2
    along_x(test, gap_centre - (len(test) - 1) * pitch_x / 2, PIN_LENGTH / 2, pitch_x)
    return pins


def coordinates(points):
    return " ".join(f"{x:g} {y:g}" for x, y in points)


def write_make(path, outline, settings):
    if settings["shape"] == "polygon":
        die = coordinates(outline.die_polygon())
        core = coordinates(outline.core_polygon())
    else:
        die = f"0 0 {outline.width:g} {outline.height:g}"
        core = f"{outline.core_left:g} {outline.core_bottom:g} {outline.core_right:g} {outline.core_top:g}"
    lines = [
        "# Written by flow/floorplan.py from flow/floorplan.toml.",
        f"export DIE_AREA = {die}",
        f"export CORE_AREA = {core}",
        f"export TBS_DIE_SHAPE = {settings['shape']}",
        f"export TBS_ARM_SPLIT_Y = {outline.core_notch_y:g}",
        f"export TBS_CORE_L_AREA = {outline.core_area():.1f}",
        f"export TBS_SRAM_HALO = {settings['halo']:g}",
        f"export TBS_SRAM_ROW_HALO = {settings['row_halo']:g}",
        "",
    ]
    path.write_text("\n".join(lines))


def write_tcl(path, outline, settings, pairs, pins, sram_width, sram_height):
    halo = settings["halo"]
    density = round(settings["channel_density"] * 100)
    out = ["# Written by flow/floorplan.py from flow/floorplan.toml.", ""]

    out += [
        "proc tbs_find_sram {pattern} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        f"    if {{[[$inst getMaster] getName] ne \"{SRAM_MASTER}\"}} continue",
        "    if {[string match $pattern [$inst getName]]} { lappend found $inst }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    utl::error FLW 901 \"SRAM $pattern matches [llength $found] instances of the master\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
        "# SRAM PAIRS",
    ]
    for pair, (x, lower_y, upper_y) in pairs.items():
        lower, upper = SRAM_PAIRS[pair]
        out.append(f"# {pair}: channel {upper_y - lower_y - sram_height:.2f} um")
        out.append(f"place_macro -macro_name [[tbs_find_sram {lower}] getName] -location {{{x:g} {lower_y:g}}} -orientation MX -exact")
        out.append(f"place_macro -macro_name [[tbs_find_sram {upper}] getName] -location {{{x:g} {upper_y:g}}} -orientation R0 -exact")
    out.append("")

    # The capture registers, hold buffers and ties of a pair belong in its
    # channel. A density cap keeps the placer from filling it with other logic.
    out.append("# CHANNEL DENSITY CAPS")
    for x, lower_y, upper_y in pairs.values():
        region = f"{x + halo:g} {lower_y + sram_height + halo:g} {x + sram_width - halo:g} {upper_y - halo:g}"
        out.append(f"create_blockage -region {{{region}}} -max_density {density}")
    out.append("")

    if settings["shape"] != "polygon":
        out += [
            "# NOTCH",
            "set tbs_notch_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}",
            "foreach layer $tbs_notch_layers {",
            f"  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] "
            f"[ord::microns_to_dbu {outline.core_notch_x:g}] [ord::microns_to_dbu {outline.core_notch_y:g}] "
            f"[ord::microns_to_dbu {outline.width:g}] [ord::microns_to_dbu {outline.height:g}]",
            "}",
            f"create_blockage -region {{{outline.core_notch_x:g} {outline.core_notch_y:g} {outline.width:g} {outline.height:g}}}",
            "",
        ]

    # Pins are placed FIRM, so that the flow's pin placer leaves them where
    # they are.
    out.append("# PINS")
    for name, layer, x, y in pins:
        size = f"{PIN_WIDTH:g} {PIN_LENGTH:g}" if layer == "Metal2" else f"{PIN_LENGTH:g} {PIN_WIDTH:g}"
        out.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} -pin_size {{{size}}}")
    out.append("")
    path.write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="flow/floorplan.toml")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--pdn", default=str(pathlib.Path(__file__).with_name("pdn.tcl")))
    parser.add_argument("--out", default="build/flow/floorplan")
    args = parser.parse_args()

    settings = tomllib.loads(pathlib.Path(args.config).read_text())
    sram_width, sram_height = sram_size(args.sram_lef)
    outline = Outline(settings)
    straps = supply_straps(args.pdn)
    pairs = place_pairs(outline, settings, straps, sram_width, sram_height)
    pins = pin_rows(outline, settings, pairs, sram_width)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_make(out / "floorplan.mk", outline, settings)
    write_tcl(out / "floorplan.tcl", outline, settings, pairs, pins, sram_width, sram_height)

    print(f"FIGURE die_um {outline.width:g} x {outline.height:g}, notch at {outline.notch_x:g}, {outline.notch_y:g}")
    print(f"FIGURE core_l_area_um2 {outline.core_area():.0f}")
    print(f"FIGURE sram_area_um2 {6 * sram_width * sram_height:.0f}")
    for pair, (x, lower_y, upper_y) in pairs.items():
        print(f"FIGURE pair_{pair} x {x:g} lower {lower_y:g} upper {upper_y:g}")


if __name__ == "__main__":
    main()
