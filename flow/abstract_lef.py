#!/usr/bin/env python3
"""Covers a partition's own routing layers in its abstract and keeps the rest as drawn."""

import re
import sys
from pathlib import Path

COVERED = ("Metal1", "Metal2", "Metal3", "Metal4")


def main(source, target):
    text = Path(source).read_text()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    head, obstructions = text.split("\n  OBS\n", 1)
    body, tail = obstructions.split("\n  END\n", 1)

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
    Path(target).write_text(head + "\n  OBS\n" + "\n".join(cover + kept) + "\n  END\n" + tail)

    metal5 = sum(1 for line in kept if "RECT" in line or "POLYGON" in line)
    print(f"{target}: Metal1 to Metal4 covered, {metal5} shapes kept above")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
