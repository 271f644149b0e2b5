#!/usr/bin/env python3
"""Writes a level's [frozen] settings for sign-off from an ECO's layouts.

Compares the components of the start layout (release 1.2's final DEF) with
those of the ECO's final DEF and writes signoff/NAME.release.toml: the start,
what is kept, and the cells excepted, each kind with its reason. Only these
may be excepted: spare cells (by their prefix), and at the top the cells that
the patch swept. Fill and decap cells that the ECO displaced are counted and
printed, not excepted.
A start cell of any other kind that moved, changed size or went away is not
excepted: the script fails on it, as sign-off would.

  frozen_except.py LEVEL START.def FINAL.def OUT.toml [--files KEY=PATH ...]
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);?\s*$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE_PREFIX = "spare_"

KEEP = {
    "tile": ["ports", "pins", "pin_order", "outline", "placement", "logic"],
    "top": ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"],
}


def components(path):
    """name -> (master, status, x, y, orient) of every component of a DEF"""
    cells = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = COMPONENT.match(pending.strip())
            pending = ""
            if not match:
                sys.exit(f"frozen_except: unread component line in {path}: {line.strip()}")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            if place:
                status, x, y, orient = place.groups()
                cells[name] = (master, status, int(x), int(y), orient)
            else:
                cells[name] = (master, "UNPLACED", 0, 0, "")
    if not inside:
        sys.exit(f"frozen_except: no COMPONENTS in {path}")
    return cells


def toml_list(names, indent="  "):
    return "[\n" + "".join(f'{indent}"{n}",\n' for n in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(KEEP))
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("out")
    parser.add_argument("--start-path", help="the start as the configuration names it")
    parser.add_argument("--design", help="the design description of this variant")
    parser.add_argument("--files", nargs="*", default=[], help="KEY=PATH of the [files] table")
    parser.add_argument("--keep", nargs="*", help="what is kept, in place of the level's ECO list")
    parser.add_argument("--what", default="release 1.3", help="the layout judged, for the header")
    parser.add_argument("--metal-only", action="store_true",
                        help="a change of wires alone: nothing is excepted, and any cell that differs fails")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)

    displaced = []
    removed = []
    faults = []
    for name, (master, _, x, y, orient) in sorted(start.items()):
        if name.startswith(SPARE_PREFIX) and not args.metal_only:
            faults.append(f"{name}: a spare in the start layout")
            continue
        now = final.get(name)
        same = now is not None and now[0] == master and now[2:] == (x, y, orient)
        if same:
            continue
        if args.metal_only:
            what = "removed" if now is None else f"now {now[0]} at {now[2]} {now[3]} {now[4]}"
            faults.append(f"{name} ({master} at {x} {y} {orient}): {what}")
        elif FILL.match(master):
            displaced.append(name)
        elif now is None and args.level == "top":
            removed.append(name)
        else:
            what = "removed" if now is None else f"now {now[0]} at {now[2]} {now[3]} {now[4]}"
            faults.append(f"{name} ({master} at {x} {y} {orient}): {what}")
    spares = sorted(n for n in final if n.startswith(SPARE_PREFIX))
    added = sorted(n for n in final if n not in start and not FILL.match(final[n][0]))
    if args.metal_only:
        faults += [f"{n}: added" for n in sorted(set(final) - set(start))]

    print(f"frozen_except: {args.level}: {len(spares)} spares, {len(added)} cells added "
          f"({sum(1 for n in added if not n.startswith(SPARE_PREFIX))} not spares), {len(removed)} removed, "
          f"{len(displaced)} fill and decap cells displaced")
    if faults:
        for fault in faults[:20]:
            print(f"frozen_except: FAIL {fault}")
        sys.exit(f"frozen_except: {len(faults)} start cells changed that no exception may cover")

    reasons = [
        f"{SPARE_PREFIX}*: the spare cells that release 1.3 adds (specification, Spare cells)",
    ]
    if removed:
        reasons.append(f"{len(removed)} cells swept by the patch: gates of the old response logic that drive "
                       "nothing once the copied cones drive the response flops")
    # Fill and decap cells are not listed: the placement item does not count
    # them (sign-off fails a listed name that matches no change), and the
    # base_layers item of a metal-only change, which does, excepts nothing.
    except_names = [f"{SPARE_PREFIX}*"] + removed
    if args.metal_only:
        except_names = []
        reasons = ["a change of the metal layers alone: every cell of the start stays, so nothing is excepted"]
    with open(args.out, "w") as out:
        out.write(f"# Layout and [frozen] of {args.what}, {args.level}: written by flow/eco/frozen_except.py\n"
                  f"# from the start layout and the changed one; do not edit by hand.\n")
        if args.design:
            out.write(f'design = "{args.design}"\n')
        if args.files:
            out.write("\n[files]\n")
            for item in args.files:
                key, path = item.split("=", 1)
                out.write(f'{key} = "{path}"\n')
        out.write("\n[frozen]\n")
        out.write(f'start = "{args.start_path or args.start}"\n')
        out.write(f"keep = {toml_list(args.keep or KEEP[args.level])}\n")
        out.write(f"except = {toml_list(except_names)}\n")
        out.write('reason = """' + "; ".join(reasons) + '"""\n')


if __name__ == "__main__":
    main()
