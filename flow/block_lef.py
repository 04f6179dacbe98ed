#!/usr/bin/env python3
"""Abstract of the whole block for chip integration.

usage: block_lef.py SHAPES PORTS TECH_LEF SIGNOFF_TOML TARGET CELL_LEF...

SHAPES is OpenROAD's abstract of the final database with every shape as
drawn. The target keeps its pins and covers each layer that the block uses
over the whole die, less each pin with the layer's wide-metal spacing.

PORTS lists each port's net with its cell pins and wire shapes, as
flow/block_lef.tcl writes it. Each signal pin of the target states the
gate and diffusion area of those cell pins, as the CELL_LEF files give
them, on the pin's own layer, and the area of the block's wire on each
layer of its net.
"""

import re
import sys
import tomllib
from pathlib import Path

UNITS = 1000
SUPPLY_LAYER = "TopMetal2"


def to_units(value):
    return round(float(value) * UNITS)


def microns(value):
    return f"{value / UNITS:.3f}"


def read_tech(text):
    # routing layers with the largest spacing of each, and the cut layers
    # between them, in stack order
    layers = []
    for name, body in re.findall(r"\nLAYER (\S+)\s*\n(.*?)\nEND \1", text, re.S):
        kind = re.search(r"TYPE\s+(\w+)", body).group(1)
        if kind == "ROUTING":
            table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
            if table:
                rows = re.findall(r"WIDTH\s+[\d.]+((?:\s+[\d.]+)+)", table.group(1))
                spacing = max(float(value) for row in rows for value in row.split())
            else:
                spacing = float(re.search(r"\n\s*SPACING\s+([\d.]+)", body).group(1))
            layers.append((name, kind, to_units(spacing)))
        elif kind == "CUT":
            layers.append((name, kind, 0))
    return layers


def read_cells(paths):
    # gate area by oxide model, and diffusion area, of each cell pin
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"\nMACRO (\S+)\n(.*?)\nEND \1(?=\s)", text, re.S):
            for pin, pin_body in re.findall(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", body, re.S):
                model = "OXIDE1"
                gate = {}
                diffusion = 0.0
                # A pin that states its gate on several layers has one gate,
                # seen from each of them, so the largest figure is taken.
                for word, value in re.findall(r"(ANTENNAMODEL|ANTENNAGATEAREA|ANTENNADIFFAREA)\s+(\S+)", pin_body):
                    if word == "ANTENNAMODEL":
                        model = value
                    elif word == "ANTENNAGATEAREA":
                        gate[model] = max(gate.get(model, 0.0), float(value))
                    else:
                        diffusion = max(diffusion, float(value))
                cells[macro, pin] = (gate, diffusion)
    return cells


def read_ports(text):
    lines = [line.split() for line in text.splitlines()]
    if lines[0] != ["units", str(UNITS)]:
        raise SystemExit(f"block_lef: the port list is not in {UNITS} units a micron")
    ports = {}
    for words in lines[1:]:
        if words[0] == "port":
            port = {"cells": [], "shapes": {}}
            ports[words[1]] = port
        elif words[0] == "cell":
            port["cells"].append(tuple(words[1:4]))
        elif words[0] == "shape":
            port["shapes"].setdefault(words[1], []).append(tuple(int(value) for value in words[2:6]))
    return ports


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        top = None
        for low, high in sorted((y0, y1) for x0, y0, x1, y1 in boxes if x0 <= left and x1 >= right):
            if top is None or low > top:
                area += (high - low) * (right - left)
                top = high
            elif high > top:
                area += (high - top) * (right - left)
                top = high
    return area


def figure(value):
    return f"{value:.6f}".rstrip("0").rstrip(".")


def antenna_lines(name, pin, port, cells, stack, failures):
    layer = pin["shapes"][0][0]
    gate = {}
    diffusion = 0.0
    for instance, master, terminal in port["cells"]:
        cell_gate, cell_diffusion = cells.get((master, terminal), ({}, 0.0))
        if not cell_gate and not cell_diffusion:
            failures.append(f"{name}: {master} {terminal} ({instance}) has no antenna figure in the cell LEF files")
        for model, area in cell_gate.items():
            gate[model] = gate.get(model, 0.0) + area
        diffusion += cell_diffusion
    known = {stack_layer for stack_layer, _, _ in stack}
    for wire_layer in port["shapes"]:
        if wire_layer not in known:
            failures.append(f"{name} has wire on {wire_layer}, which the kit's LEF has not")

    # wire by layer, then diffusion, then gates by model
    lines = []
    for kind, statement in (("ROUTING", "ANTENNAPARTIALMETALAREA"), ("CUT", "ANTENNAPARTIALCUTAREA")):
        for stack_layer, stack_kind, _ in stack:
            area = union_area(port["shapes"].get(stack_layer, []))
            if stack_kind == kind and area > 0:
                lines.append(f"    {statement} {figure(area / UNITS / UNITS)} LAYER {stack_layer} ;")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {figure(diffusion)} LAYER {layer} ;")
    for model, area in sorted(gate.items()):
        lines += [f"    ANTENNAMODEL {model} ;", f"      ANTENNAGATEAREA {figure(area)} LAYER {layer} ;"]
    return lines


def box_of(words):
    if words[0] == "RECT":
        return tuple(to_units(value) for value in words[1:5])
    xs = [to_units(value) for value in words[1::2] if value != ";"]
    ys = [to_units(value) for value in words[2::2] if value != ";"]
    return (min(xs), min(ys), max(xs), max(ys))


def read_abstract(text):
    width, height = [to_units(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()]
    head = text[:text.index("\n  PIN ")]
    pins = {}
    obstructions = {}
    block = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if line.startswith("  PIN "):
            block = {"text": [line], "use": "SIGNAL", "shapes": []}
            pins[words[1]] = block
            continue
        if line.startswith("  OBS"):
            block = None
            layer = None
            obstructions = {}
            continue
        if line.startswith("  END ") and block is not None:
            block["text"].append(line)
            block = None
            continue
        if block is not None:
            block["text"].append(line)
            if words[0] == "USE":
                block["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                block["shapes"].append((layer, box_of(words)))
            continue
        if words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[0] in ("RECT", "POLYGON") and layer is not None:
            obstructions[layer].append(box_of(words))
    return width, height, head, pins, obstructions


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(width, height, holes):
    # the die less the holes, as slabs between the holes' x edges; slabs with
    # the same free spans are merged
    edges = sorted({0, width, *[x for hole in holes for x in (hole[0], hole[2])]})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in holes if x0 < right and x1 > left)
        free = []
        bottom = 0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            free.append((bottom, height))
        if slabs and slabs[-1][2] == free and slabs[-1][1] == left:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, free])
    return [(left, low, right, high) for left, right, free in slabs for low, high in free]


def edge_of(box, width, height):
    sides = [name for name, touches in (("west", box[0] == 0), ("east", box[2] == width),
                                        ("south", box[1] == 0), ("north", box[3] == height)) if touches]
    return sides[0] if len(sides) == 1 else None


def main(shapes_path, ports_path, tech_path, signoff_path, target, *cell_paths):
    width, height, head, pins, obstructions = read_abstract(Path(shapes_path).read_text())
    ports = read_ports(Path(ports_path).read_text())
    cells = read_cells(cell_paths)
    stack = read_tech(Path(tech_path).read_text())
    sources = tomllib.loads(Path(signoff_path).read_text())["power"]["sources"]
    failures = []

    # signal pins on the die's edges, supply pins on TopMetal2
    edges = {}
    holes = {}
    spacing = {name: clearance for name, kind, clearance in stack}
    for name, pin in pins.items():
        if not pin["shapes"]:
            failures.append(f"{name} has no shape")
        supply = pin["use"] in ("POWER", "GROUND")
        for layer, box in pin["shapes"]:
            if layer not in spacing:
                failures.append(f"{name} lies on {layer}, which the kit's LEF has not")
                continue
            if supply:
                if layer != SUPPLY_LAYER:
                    failures.append(f"supply pin {name} has a shape on {layer}")
                    continue
                # A strap's hole runs on to both edges of the die along the
                # strap, so that the chip can join it at either end.
                if box[2] - box[0] >= box[3] - box[1]:
                    hole = (0, box[1] - spacing[layer], width, box[3] + spacing[layer])
                else:
                    hole = (box[0] - spacing[layer], 0, box[2] + spacing[layer], height)
                others = [shape for shape in obstructions.get(layer, [])
                          if overlaps(shape, hole) and not any(shape == own for _, own in pin["shapes"])]
                if others:
                    failures.append(f"supply pin {name} cannot reach the die's edges on {layer}: "
                                    f"{len(others)} other shapes in its way")
            else:
                side = edge_of(box, width, height)
                if side is None:
                    failures.append(f"{name} at {', '.join(microns(value) for value in box)} is not on one edge of the die")
                    continue
                edges.setdefault(side, []).append(name)
                hole = tuple(value + sign * spacing[layer] for value, sign in zip(box, (-1, -1, 1, 1)))
            holes.setdefault(layer, []).append(
                (max(0, hole[0]), max(0, hole[1]), min(width, hole[2]), min(height, hole[3])))

    # every supply tap of the drop analysis on a strap of its net
    for net, taps in sources.items():
        straps = [box for layer, box in pins.get(net, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER]
        for layer, x, y in taps:
            x, y = to_units(x), to_units(y)
            if layer != SUPPLY_LAYER or not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in straps):
                failures.append(f"the {net} tap at {microns(x)} {microns(y)} on {layer} lies on no {net} pin")

    # layers in use, with the cut layers between them
    used = [index for index, (name, kind, _) in enumerate(stack)
            if kind == "ROUTING" and (obstructions.get(name) or name in holes)]
    if not used:
        failures.append("no routing layer has a shape")

    # antenna figures of the signal pins
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        if name not in ports:
            failures.append(f"{name} has no net in the port list")
            continue
        position = pin["text"].index("    PORT")
        pin["text"][position:position] = antenna_lines(name, pin, ports[name], cells, stack, failures)
    if failures:
        raise SystemExit("block_lef: " + "\n  ".join(failures))
    covered = stack[used[0]:used[-1] + 1]

    cover = []
    for index, (name, kind, _) in enumerate(covered):
        if kind == "ROUTING":
            layer_holes = holes.get(name, [])
        else:
            layer_holes = holes.get(covered[index - 1][0], []) + holes.get(covered[index + 1][0], [])
        cover.append(f"    LAYER {name} ;")
        cover += [f"      RECT {' '.join(microns(value) for value in box)} ;" for box in subtract(width, height, layer_holes)]

    pin_text = ["\n".join(pin["text"]) for pin in pins.values()]
    name = re.search(r"MACRO\s+(\S+)", head).group(1)
    Path(target).write_text(head + "\n" + "\n".join(pin_text) + "\n  OBS\n" + "\n".join(cover)
                            + f"\n  END\nEND {name}\nEND LIBRARY\n")
    sides = ", ".join(f"{len(edges[side])} {side}" for side in ("north", "south", "east", "west") if side in edges)
    supply = ", ".join(f"{net} {sum(1 for layer, _ in pins[net]['shapes'])} straps" for net in sources)
    print(f"{target}: signal pins {sides}; {supply} on {SUPPLY_LAYER}; "
          f"obstructions on {' '.join(name for name, _, _ in covered)}")


if __name__ == "__main__":
    if len(sys.argv) < 7:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
