#!/usr/bin/env python3
"""Covers a partition's own routing layers and its supply layer in its abstract and keeps the rest as drawn.

usage: abstract_lef.py SOURCE TARGET [LAYER:Y0:Y1 ...]

TopMetal1 holds the partition's supply straps, so the top keeps its own
straps on that layer off the partition. Each LAYER:Y0:Y1 covers LAYER too,
all but the band from Y0 to Y1 um across the whole partition, where the top
may route.
"""

import re
import sys
from pathlib import Path

COVERED = ("Metal1", "Metal2", "Metal3", "Metal4", "TopMetal1")


def main(source, target, bands):
    text = Path(source).read_text()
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
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
