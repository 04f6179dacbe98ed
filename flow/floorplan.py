#!/usr/bin/env python3
"""Die, macros and pins of sgm_pair and yerres_sgm from the measured netlist."""

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

PARTITION_UTILIZATION = 0.54
TOP_UTILIZATION = 0.52
ASPECT = 7.0
CHANNEL = 40.0
PIXEL_STRIP = 2 * 3.78
PARTITIONS = 4

# die edge to core, partition and top
PARTITION_MARGIN_X = 4.8
PARTITION_MARGIN_Y = 3.78
TOP_MARGIN_X = 9.6
TOP_MARGIN_Y = 3.78

# Placement adds repair buffers (5.6% of the cell area on the first
# partition run), and the utilization targets bind the placed design.
PLACEMENT_GROWTH = 1.056

# macro keep-outs: the pin edge needs room for the pin escapes
HALO_PIN_EDGE = 7.56
HALO_SIDE = 2.0

BAND_1_WIRES = 260
BAND_2_WIRES = 280
MIN_BAND_1 = 140.0
MIN_BAND_2 = 150.0
BACK_TO_BACK_GAP = ROW_HEIGHT
CORRIDOR = 20.0

# The outline was derived at RTL freeze from the frozen netlist by the
# utilization targets, and stays fixed from then on: a later netlist only
# changes the utilization that the outline gives.
PARTITION_CORE_AT_FREEZE = (1625.76, 1081.08)
TOP_REGION_WIDTH_AT_FREEZE = 1161.12

# Until the top is synthesized, the strip's height is planned with the top
# logic of the specification's estimate: 222,000 um2 of cells and one
# 512x16 and three 512x32 macros.
TOP_CELL_AREA_ESTIMATE = 222000.0
TOP_MACRO_AREA_ESTIMATE = 236.8 * 191.34 + 3 * 416.64 * 191.34


def up(value, step):
    return math.ceil(value / step - 1e-9) * step


def down(value, step):
    return math.floor(value / step + 1e-9) * step


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def strip_height(partition_area, top_area):
    """Core height of the strip that makes the die about 7:1."""
    total = PARTITIONS * partition_area + top_area
    linear = PARTITIONS * CHANNEL
    return (linear + math.sqrt(linear**2 + 4 * ASPECT * total)) / (2 * ASPECT)


def halo_box(x, y, width, height, pins_south):
    south = HALO_PIN_EDGE if pins_south else HALO_SIDE
    north = HALO_SIDE if pins_south else HALO_PIN_EDGE
    return (x - HALO_SIDE, y - south, x + width + HALO_SIDE, y + height + north)


def tcl_macro(pattern_var, x, y, orientation, halo):
    return [
        f"place_macro -macro_name [${pattern_var} getName] "
        f"-location {{{x:.3f} {y:.3f}}} -orientation {orientation}",
        f"${pattern_var} setPlacementStatus FIRM",
        "odb::dbBlockage_create $block {} {} {} {}".format(
            *(f"[ord::microns_to_dbu {value:.3f}]" for value in halo)
        ),
    ]


def pick(macros, master_part, words):
    """Instances of a master, the one whose name holds one of the words first."""
    found = sorted((m for m in macros if master_part in m[1]), key=lambda m: natural_key(m[0]))
    named = [m for m in found if any(word in m[0].lower() for word in words)]
    return named, [m for m in found if m not in named]


def pin_constraint(side, low, high, patterns):
    names = " ".join(patterns)
    return (
        f"set_io_pin_constraint -region {side}:{low:.2f}-{high:.2f} "
        f"-pin_names [lmap port [get_ports {{{names}}}] {{get_name $port}}]"
    )


def partition(measured, out):
    macros = measured["macros"]
    lines, others = pick(macros, "256x64", ["line"])
    if len(lines) != 1 or len(others) != 3:
        raise SystemExit(f"floorplan: expected one line buffer and three T2B macros, found {macros}")
    line_buffer = lines[0]
    t2b = others
    macro_width, macro_height = line_buffer[2], line_buffer[3]
    macro_area = sum(m[2] * m[3] for m in macros)

    cell_area = measured["cell_area_um2"] * PLACEMENT_GROWTH
    core_area = (cell_area + macro_area) / PARTITION_UTILIZATION
    top_area = (TOP_CELL_AREA_ESTIMATE + TOP_MACRO_AREA_ESTIMATE) / TOP_UTILIZATION
    stack = 4 * macro_height + MIN_BAND_1 + MIN_BAND_2 + BACK_TO_BACK_GAP
    core_height = up(max(strip_height(core_area, top_area), stack), ROW_HEIGHT)
    west_column = macro_width + HALO_SIDE
    core_width = up(max(core_area / core_height, west_column + 200.0), SITE_WIDTH)
    print(f"partition core from the targets {core_width:.2f} x {core_height:.2f} um; "
          f"at RTL freeze {PARTITION_CORE_AT_FREEZE[0]:.2f} x {PARTITION_CORE_AT_FREEZE[1]:.2f} um")
    core_width, core_height = PARTITION_CORE_AT_FREEZE
    die_width = core_width + 2 * PARTITION_MARGIN_X
    die_height = core_height + 2 * PARTITION_MARGIN_Y

    # bands share the height left by the macros as their wires do
    spare = core_height - 4 * macro_height - BACK_TO_BACK_GAP
    band_1 = down(spare * BAND_1_WIRES / (BAND_1_WIRES + BAND_2_WIRES), ROW_HEIGHT)
    band_1 = max(band_1, MIN_BAND_1)
    band_2 = spare - band_1

    x0, y0 = PARTITION_MARGIN_X, PARTITION_MARGIN_Y
    line_y = y0
    t2b2_y = line_y + macro_height + band_2
    t2b1_y = t2b2_y + macro_height + BACK_TO_BACK_GAP
    t2b0_y = y0 + core_height - macro_height
    band_2_low, band_2_high = line_y + macro_height, t2b2_y
    corridor_low = (band_2_low + band_2_high - CORRIDOR) / 2

    placement = [
        ("line_buffer", line_buffer, line_y, "MX", False),
        ("t2b_2", t2b[2], t2b2_y, "R0", True),
        ("t2b_1", t2b[1], t2b1_y, "MX", False),
        ("t2b_0", t2b[0], t2b0_y, "R0", True),
    ]
    tcl = ["set block [ord::get_db_block]"]
    for label, macro, y, orientation, pins_south in placement:
        tcl.append("")
        tcl.append(f"# {label}, pins {'south' if pins_south else 'north'}")
        tcl.append(f"set {label} [$block findInst {{{macro[0]}}}]")
        tcl += tcl_macro(label, x0, y, orientation, halo_box(x0, y, macro_width, macro_height, pins_south))
    (out / "macros.tcl").write_text("\n".join(tcl) + "\n")

    east_low = x0 + west_column + 20.0
    pins = [
        "# pixel port over the east column",
        pin_constraint("top", east_low, die_width - 20.0, ["pix_*"]),
        "",
        "# chains, clock, reset and test at band 2's height",
        pin_constraint("right", band_2_low + 5.0, band_2_high - 5.0, [
            "res_out_*", "cmd_in_*", "clk", "rst_n", "test_mode", "scan_en", "pair_id*",
            "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]",
            "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
        ]),
        pin_constraint("left", band_2_low + 5.0, band_2_high - 5.0, [
            "res_in_*", "cmd_out_*",
            "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
            "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
        ]),
    ]
    (out / "pins.tcl").write_text("\n".join(pins) + "\n")

    write_sizes(out, die_width, die_height, PARTITION_MARGIN_X, PARTITION_MARGIN_Y)
    print(f"partition cells {measured['cells']} ({measured['flops']} flops as scan flops), "
          f"{measured['cell_area_um2']:.0f} um2; macros {macro_area:.0f} um2")
    print(f"partition core {core_width:.2f} x {core_height:.2f} um "
          f"({core_width * core_height / 1e6:.3f} mm2, "
          f"utilization {(cell_area + macro_area) / (core_width * core_height):.1%} when placed); "
          f"die {die_width:.2f} x {die_height:.2f} um")
    print(f"band 1 {band_1:.2f} um, band 2 {band_2:.2f} um, "
          f"Metal5 corridor y {corridor_low:.2f} to {corridor_low + CORRIDOR:.2f} um")
    for label, macro, y, orientation, _ in placement:
        print(f"  {label:12s} {macro[0]} at ({x0:.2f}, {y:.2f}) {orientation}")


def read_block_size(lef):
    text = Path(lef).read_text()
    found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(found.group(1)), float(found.group(2))


def read_block_pins(lef, prefix):
    """Centre x of each pin of the block whose name starts with prefix."""
    pins = {}
    for found in re.finditer(r"PIN (\S+)\n(.*?)END \1", Path(lef).read_text(), re.S):
        name, body = found.groups()
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        if name.startswith(prefix) and rect:
            pins[name] = (float(rect.group(1)) + float(rect.group(3))) / 2
    return pins


def top(measured, out, block_lef):
    block_width, block_height = read_block_size(block_lef)
    macros = [m for m in measured["macros"] if "RM_IHPSG13" in m[1]]
    partitions = sorted((m for m in measured["macros"] if m[1] == "sgm_pair"), key=lambda m: natural_key(m[0]))
    ranges, rest = pick(macros, "512x16", ["range"])
    templates, banks = pick(macros, "512x32", ["templ"])
    ranges += rest
    if len(partitions) != PARTITIONS or len(ranges) != 1 or len(templates) != 1 or len(banks) != 2:
        raise SystemExit(f"floorplan: unexpected macros {measured['macros']}")
    macro_area = sum(m[2] * m[3] for m in macros)

    # Two rows along the north edge over the partitions hold the pixel
    # ports' buffers. They come out of the die margins, which are one row
    # each, so that the die keeps its size at RTL freeze.
    core_height = block_height + PIXEL_STRIP
    cell_area = measured["cell_area_um2"] * PLACEMENT_GROWTH
    region_area = (cell_area + macro_area) / TOP_UTILIZATION
    region_width = up(max(region_area / core_height, banks[0][2] * 2 + 60.0), SITE_WIDTH)
    print(f"top-logic region width from the target {region_width:.2f} um; "
          f"at RTL freeze {TOP_REGION_WIDTH_AT_FREEZE:.2f} um")
    region_width = TOP_REGION_WIDTH_AT_FREEZE
    pitch = up(block_width + CHANNEL, SITE_WIDTH)
    # a channel west of u_pair0 too, for the ties and the scan loop-back
    # at its west edge
    x0, y0 = TOP_MARGIN_X + CHANNEL, TOP_MARGIN_Y
    region_x = x0 + PARTITIONS * pitch
    core_width = CHANNEL + PARTITIONS * pitch + region_width
    die_width = core_width + 2 * TOP_MARGIN_X
    die_height = core_height + 2 * TOP_MARGIN_Y

    tcl = ["set block [ord::get_db_block]"]
    for index, block in enumerate(partitions):
        tcl.append("")
        tcl.append(f"# {block[0]}")
        tcl.append(f"set partition [$block findInst {{{block[0]}}}]")
        tcl.append(f"place_macro -macro_name [$partition getName] "
                   f"-location {{{x0 + index * pitch:.3f} {y0:.3f}}} -orientation R0")
        tcl.append("$partition setPlacementStatus FIRM")

    north = [("range_table", ranges[0]), ("template", templates[0])]
    south = [("bank_0", banks[0]), ("bank_1", banks[1])]
    placement = []
    for row, orientation, pins_south, y_of in (
        (north, "R0", True, lambda m: y0 + core_height - m[3]),
        (south, "MX", False, lambda m: y0),
    ):
        gap = (region_width - sum(m[2] for _, m in row)) / (len(row) + 1)
        x = region_x + gap
        for label, macro in row:
            placement.append((label, macro, down(x, SITE_WIDTH), y_of(macro), orientation, pins_south))
            x += macro[2] + gap
    for label, macro, x, y, orientation, pins_south in placement:
        tcl.append("")
        tcl.append(f"# {label}, pins {'south' if pins_south else 'north'}")
        tcl.append(f"set {label} [$block findInst {{{macro[0]}}}]")
        tcl += tcl_macro(label, x, y, orientation, halo_box(x, y, macro[2], macro[3], pins_south))
    (out / "macros.tcl").write_text("\n".join(tcl) + "\n")

    # The banks stand one row above the south edge, too close to it for
    # the stream's wires to pass under them.
    stream_low = max(x + macro[2] for _, macro, x, _, orientation, _ in placement if orientation == "MX")
    stream_low = up(stream_low + HALO_SIDE + 10.0, SITE_WIDTH)
    if die_width - 20.0 - stream_low < 50.0:
        raise SystemExit(f"floorplan: {die_width - 20.0 - stream_low:.2f} um east of the banks for the stream")

    # Each pixel pin stands right above its partition's own pin, so that
    # the wire is a short drop to the partition's edge.
    pins = ["# each pair's pixel port right above its partition's pins"]
    for index in range(PARTITIONS):
        for name, x in sorted(read_block_pins(block_lef, "pix_").items()):
            top_name = name.replace("pix_", f"pix{index}_", 1)
            pins.append(f"place_pin -pin_name {{{top_name}}} -layer Metal2 "
                        f"-location {{{x0 + index * pitch + x:.3f} {die_height:.3f}}} "
                        f"-pin_size {{0.2 0.72}} -force_to_die_boundary")
    pins += [
        "",
        "# stream at the east end of the south edge, east of the banks",
        pin_constraint("bottom", stream_low, die_width - 20.0, ["m_axis_*"]),
        "",
        "# clock, resets, APB, BIST and test on the east edge",
        pin_constraint("right", y0 + 10.0, y0 + core_height - 10.0, [
            "clk", "rst_n", "pclk", "presetn", "paddr*", "psel", "penable", "pwrite", "pwdata*",
            "prdata*", "pready", "pslverr", "bist_*", "test_mode", "scan_en", "scan_in*", "scan_out*",
        ]),
    ]
    (out / "pins.tcl").write_text("\n".join(pins) + "\n")

    write_sizes(out, die_width, die_height, TOP_MARGIN_X, TOP_MARGIN_Y)
    print(f"top cells {measured['cells']} ({measured['flops']} flops as scan flops), "
          f"{measured['cell_area_um2']:.0f} um2; macros {macro_area:.0f} um2")
    print(f"top-logic region {region_width:.2f} x {core_height:.2f} um, utilization "
          f"{(cell_area + macro_area) / (region_width * core_height):.1%} when placed")
    print(f"die {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.2f}:1, "
          f"partition pitch {pitch:.2f} um")
    for label, macro, x, y, orientation, _ in placement:
        print(f"  {label:12s} {macro[0]} at ({x:.2f}, {y:.2f}) {orientation}")


def write_sizes(out, die_width, die_height, margin_x, margin_y):
    (out / "sizes.tcl").write_text(
        f"set ::env(DIE_AREA) {{0 0 {die_width:.3f} {die_height:.3f}}}\n"
        f"set ::env(CORE_AREA) {{{margin_x:.3f} {margin_y:.3f} "
        f"{die_width - margin_x:.3f} {die_height - margin_y:.3f}}}\n"
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["partition", "top"])
    parser.add_argument("measured")
    parser.add_argument("out")
    parser.add_argument("--block-lef")
    args = parser.parse_args()
    measured = json.loads(Path(args.measured).read_text())
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.level == "partition":
        partition(measured, out)
    else:
        top(measured, out, args.block_lef)


if __name__ == "__main__":
    main()
