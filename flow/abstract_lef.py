#!/usr/bin/env python3
"""Covers a partition's own routing layers and its supply layer in its abstract and keeps the rest as drawn.

usage: abstract_lef.py SOURCE TARGET [LAYER:Y0:Y1 ...]
           [--antenna PORTS REPORT TECH_LEF CELL_LEF...]

TopMetal1 holds the partition's supply straps, so the top keeps its own
straps on that layer off the partition. Each LAYER:Y0:Y1 covers LAYER too,
all but the band from Y0 to Y1 um across the whole partition, where the top
may route.

With --antenna, each signal pin states its antenna figures: PORTS is the
port list of flow/port_list.tcl, REPORT the inputs' antenna report that
flow/abstract.tcl writes. The top's check_antennas leaves out a macro pin's
inner wire, while the kit's deck counts it, so each input's gate area is
the smallest gate behind it scaled by (ratio - inner) / ratio, inner being
the largest cumulative ratio of the partition's own wire at a layer where
no diode inside protects the gate; the routed wire at the top then meets
the check's limit where routed and inner wire together meet the deck's.
The deck counts a diode or driver only where it is joined at or below
the layer judged. An input states no diffusion, since the top cannot tell
at which layer the partition's own diodes join its wire; another pin
states its driver's diffusion only where the partition's wire to it stays
at or below the pin's layer.
"""

import re
import sys
from pathlib import Path

import block_lef

COVERED = ("Metal1", "Metal2", "Metal3", "Metal4", "TopMetal1")


def read_report(text):
    # each input's gate pins, with the largest unprotected cumulative ratio
    inner = {}
    port = None
    gate = None
    layer = None
    for line in text.splitlines():
        words = line.split()
        if line.startswith("port "):
            port = line[5:]
            inner[port] = {}
        elif words[:1] == ["Pin:"]:
            gate = words[1].replace("\\", "")
            inner[port][gate] = 0.0
        elif words[:1] == ["Layer:"]:
            layer = words[1]
            ratio = None
        elif line.strip().startswith("Cumulative area ratio:"):
            ratio = float(words[-1])
        elif line.strip().endswith("(Cumulative area)") and ratio is not None:
            required = float(words[2])
            if layer.startswith("Metal") and required <= LIMIT:
                inner[port][gate] = max(inner[port][gate], ratio)
            ratio = None
    return inner


def read_limit(tech):
    ratios = set()
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", tech, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            found = re.findall(r"ANTENNACUMAREARATIO\s+(\S+) ;", body)
            if len(found) != 1:
                raise SystemExit(f"abstract_lef: routing layer {name} has no single ANTENNACUMAREARATIO")
            ratios.add(float(found[0]))
    if len(ratios) != 1:
        raise SystemExit(f"abstract_lef: the routing layers give {sorted(ratios)} as cumulative ratios")
    return ratios.pop()


LIMIT = 200.0


def antenna_pins(text, ports_path, report_path, tech_path, cell_paths):
    global LIMIT
    tech = Path(tech_path).read_text()
    LIMIT = read_limit(tech)
    stack = block_lef.read_tech(tech)
    ports = block_lef.read_ports(Path(ports_path).read_text())
    cells = block_lef.read_cells(cell_paths)
    report = read_report(Path(report_path).read_text())
    failures = []
    stated = {"inputs": 0, "others": 0, "undriven": 0}
    smallest_share = 1.0

    def pin_block(match):
        nonlocal smallest_share
        name, body = match.group(1), match.group(0)
        if re.search(r"USE (POWER|GROUND)", body):
            return body
        if name not in ports:
            failures.append(f"{name} has no net in the port list")
            return body
        layer = re.search(r"LAYER (\S+)", body).group(1)
        pin = {"shapes": [(layer, None)]}
        port = ports[name]
        if "DIRECTION INPUT" not in body:
            lines = block_lef.antenna_lines(name, pin, port, cells, stack, failures)
            routing = [stack_layer for stack_layer, kind, _ in stack if kind == "ROUTING"]
            if any(routing.index(wire) > routing.index(layer) for wire in port["shapes"] if wire in routing):
                lines = [line for line in lines if "ANTENNADIFFAREA" not in line]
                stated["undriven"] += 1
            stated["others"] += 1
        else:
            if name not in report or not report[name]:
                failures.append(f"input {name} has no gate in the antenna report")
                return body
            gates = []
            for instance, master, terminal in port["cells"]:
                gate = cells.get((master, terminal), ({}, 0.0))[0]
                if f"{instance}/{terminal}" in report[name] and gate:
                    gates.append(sum(gate.values()))
            if len(gates) != len(report[name]):
                failures.append(f"input {name}: {len(report[name])} gates in the report, {len(gates)} found in the cell LEF files")
                return body
            inner = max(report[name].values())
            share = (LIMIT - inner) / LIMIT
            if share <= 0.1:
                failures.append(f"input {name} leaves {share:.2f} of the ratio to the top's wire")
                return body
            smallest_share = min(smallest_share, share)
            wire = dict(port)
            wire["cells"] = []
            lines = block_lef.antenna_lines(name, pin, wire, cells, stack, failures)
            lines += ["    ANTENNAMODEL OXIDE1 ;",
                      f"      ANTENNAGATEAREA {block_lef.figure(min(gates) * share)} LAYER {layer} ;",
                      f"      ANTENNAMAXAREACAR {block_lef.figure(inner)} LAYER {layer} ;"]
            stated["inputs"] += 1
        return body.replace("\n    PORT\n", "\n" + "\n".join(lines) + "\n    PORT\n", 1)

    text = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", pin_block, text, flags=re.S | re.M)
    missing = set(report) - set(re.findall(r"^  PIN (\S+)", text, re.M))
    if missing:
        failures.append(f"the antenna report names inputs the abstract has not: {sorted(missing)}")
    if failures:
        raise SystemExit("abstract_lef: " + "\n  ".join(failures))
    print(f"antenna figures: {stated['inputs']} inputs (gate areas scaled by {smallest_share:.2f} at least), "
          f"{stated['others']} other pins ({stated['undriven']} without diffusion)")
    return text


def main(source, target, bands, antenna):
    text = Path(source).read_text()
    if antenna:
        text = antenna_pins(text, *antenna[:3], antenna[3:])
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    head, obstructions = text.split("\n  OBS\n", 1)
    body, tail = obstructions.split("\n  END\n", 1)

    open_bands = {}
    for band in bands:
        fields = band.split(":")
        if len(fields) != 3:
            raise SystemExit(f"abstract_lef: cannot read the band {band}")
        open_bands[fields[0]] = (float(fields[1]), float(fields[2]))

    kept = []
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
            if layer not in COVERED:
                kept.append(line)
            continue
        if layer not in COVERED:
            kept.append(line)

    cover = []
    for layer in COVERED:
        cover.append(f"    LAYER {layer} ;")
        cover.append(f"      RECT 0 0 {width} {height} ;")
    for layer, (low, high) in open_bands.items():
        if not 0 < low < high < float(height):
            raise SystemExit(f"abstract_lef: band {layer} {low} to {high} um lies outside the partition")
        cover.append(f"    LAYER {layer} ;")
        cover.append(f"      RECT 0 0 {width} {low:.3f} ;")
        cover.append(f"      RECT 0 {high:.3f} {width} {height} ;")
    Path(target).write_text(head + "\n  OBS\n" + "\n".join(cover + kept) + "\n  END\n" + tail)

    above = sum(1 for line in kept if "RECT" in line or "POLYGON" in line)
    opened = ", ".join(f"{layer} open from {low} to {high} um" for layer, (low, high) in open_bands.items())
    print(f"{target}: Metal1 to Metal4 and TopMetal1 covered{', ' + opened if opened else ''}, {above} shapes kept above")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    antenna = []
    if "--antenna" in arguments:
        antenna = arguments[arguments.index("--antenna") + 1:]
        arguments = arguments[:arguments.index("--antenna")]
        if len(antenna) < 4:
            raise SystemExit(__doc__)
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    main(arguments[0], arguments[1], arguments[2:], antenna)
