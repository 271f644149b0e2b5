#!/usr/bin/env python3
"""Bad input of the tile's utilization ceiling: a copy of a routed tile DEF
with its top rows removed, so that the core is smaller and the utilization
lands at 60.5%, over the ceiling of 58% but within five points of it.

usage: shrunk_core.py ROUTED_DEF OUTPUT_DEF LEF...
"""

import math
import re
import sys

TARGET = 0.605

ROW = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) ")


def master_areas(lefs):
    """Area in um2 of each LEF macro, spacers (fill and decap) as None."""
    areas = {}
    for lef in lefs:
        name = None
        spacer = False
        size = None
        with open(lef) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name, spacer, size = words[1], False, None
                elif name and words[0] == "CLASS":
                    spacer = "SPACER" in words
                elif name and words[0] == "SIZE":
                    size = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    areas[name] = None if spacer else size
                    name = None
    return areas


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, output, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    areas = master_areas(lefs)

    with open(source) as file:
        lines = file.readlines()

    units = None
    rows = []
    cell_area = 0.0
    unknown = set()
    in_components = False
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            match = ROW.match(line)
            if not match:
                sys.exit(f"shrunk_core: unread row in {source}: {line.strip()}")
            y, columns, step = (int(value) for value in match.groups())
            rows.append((y, index, columns * step))
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = COMPONENT.match(line)
            if match:
                area = areas.get(match.group(2), 0.0)
                if area == 0.0:
                    unknown.add(match.group(2))
                elif area is not None:
                    cell_area += area

    if units is None or not rows or cell_area == 0.0:
        sys.exit(f"shrunk_core: no units, rows or cells in {source}")
    if unknown:
        sys.exit(f"shrunk_core: no LEF size for {', '.join(sorted(unknown)[:5])}")
    if len({width for *_, width in rows}) != 1:
        sys.exit(f"shrunk_core: the rows of {source} differ in width")

    # The core is the rows' bounding box.
    rows.sort()
    pitch = (rows[1][0] - rows[0][0]) / units
    width = rows[0][2] / units
    core_area = width * pitch * len(rows)
    utilization = cell_area / core_area
    kept = math.ceil(cell_area / (TARGET * width * pitch))
    if kept >= len(rows):
        sys.exit(f"shrunk_core: the tile is at {utilization:.3f} already, no rows to remove")
    removed = {index for _, index, _ in rows[kept:]}

    with open(output, "w") as file:
        file.writelines(line for index, line in enumerate(lines) if index not in removed)
    print(f"shrunk_core: {len(rows)} rows to {kept}, utilization {utilization:.3f} to "
          f"{cell_area / (width * pitch * kept):.3f} (cells, taps and macros by LEF size)")


if __name__ == "__main__":
    main()
