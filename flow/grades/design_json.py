#!/usr/bin/env python3
"""Writes the design description of a speed grade from the level's own: the
same sources, bench and macros, with the core clock's period and target set
to the grade's (specification, Speed grades).

    flow/grades/design_json.py designs/fp_tile.json designs/fp_tile_g1250.json 0.800

The files it writes are committed; make grade-designs writes them again and
make grade-designs-check fails where a committed one differs."""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: design_json.py SOURCE OUTPUT PERIOD_NS")
    source, output, period = sys.argv[1], sys.argv[2], float(sys.argv[3])
    design = json.load(open(source))
    cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(cores) != 1:
        sys.exit("design_json: %s has %d clk_core entries, not one" % (source, len(cores)))
    cores[0]["period_ns"] = period
    cores[0]["target_ns"] = period
    with open(output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
