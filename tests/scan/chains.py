#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out."""

import argparse
import json
import re
import sys

from netlist import Design, NetlistError, read_modules

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
SPARE = re.compile(r"(^|/)spare_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SIM_LINE = re.compile(r"SCAN chain (\d+) length (?P<length>\d+) parity (?P<parity>-?\d+) "
                      r"compared (?P<compared>\d+) mismatches (?P<mismatches>\d+) unknown (?P<unknown>\d+)")

# cycles shifted beyond the longest chain
PATTERN_MARGIN = 256
TILES = 8


def chain_ports(design, name):
    module = design.top
    return module.bits(name) if name in module.directions else []


def follow(design, net):
    """Stages reached from a net through buffers and inverters."""
    reached = []
    stack = [(design.find(net), 0)]
    visited = set()
    while stack:
        current, parity = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in design.net_loads(current):
            cell, pins = design.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(("flop", instance, parity))
            elif BUFFER.match(cell) and pin == "A" and "Y" in pins:
                stack.append((design.find(pins["Y"]), parity))
            elif INVERTER.match(cell) and pin == "A" and "Y" in pins:
                stack.append((design.find(pins["Y"]), parity ^ 1))
        for port, port_net in design.output_nets:
            if port_net == current:
                reached.append(("port", port, parity))
    return reached


def trace(design, scan_in, scan_outs):
    flops = []
    parity = 0
    net = scan_in
    seen = set()
    while True:
        reached = follow(design, net)
        ends = [r for r in reached if r[0] == "port" and r[1] in scan_outs]
        stages = [r for r in reached if r[0] == "flop"]
        if len(stages) + len(ends) != 1:
            names = ", ".join(r[1] for r in stages + ends) or "nothing"
            return flops, parity, f"after {len(flops)} flops the chain reaches {names}"
        kind, name, path_parity = (stages + ends)[0]
        parity ^= path_parity
        if kind == "port":
            return flops, parity, name
        if name in seen:
            return flops, parity, f"loop at {name}"
        seen.add(name)
        flops.append(name)
        cell, pins = design.cells[name]
        if "QN" not in pins:
            return flops, parity, f"{name} drives nothing"
        parity ^= 1
        net = pins["QN"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", default="fp_top")
    parser.add_argument("--json")
    parser.add_argument("--plusargs", help="write the bench's +cycles here")
    parser.add_argument("--compare", help="simulation log to hold against the netlist")
    args = parser.parse_args()

    try:
        design = Design(read_modules(args.netlists), args.top)
    except (NetlistError, OSError) as error:
        sys.exit(f"netlist: {error}")

    outputs = chain_ports(design, "scan_out")
    inputs = chain_ports(design, "scan_in")
    if not inputs or len(inputs) != len(outputs):
        sys.exit(f"netlist: scan_in has {len(inputs)} bits and scan_out {len(outputs)}")
    design.output_nets = [(port, design.find(port)) for port in outputs]

    chains = []
    chain_flops = {}
    chained = set()
    for index, scan_in in enumerate(sorted(inputs, key=lambda b: int(b.split("[")[1][:-1]) if "[" in b else 0)):
        expected_out = scan_in.replace("scan_in", "scan_out")
        flops, parity, end = trace(design, scan_in, outputs)
        chained.update(flops)
        chain_flops[index] = flops
        tiles = sorted({f.split("/")[0] for f in flops if f.startswith("u_tile_")})
        # Chain t passes tile t alone and first, and the fabric chain no tile.
        wanted_tiles = [f"u_tile_{index}"] if index < TILES else []
        in_tile = [f.startswith("u_tile_") for f in flops]
        tile_first = in_tile == sorted(in_tile, reverse=True)
        chains.append({
            "chain": index,
            "scan_in": scan_in,
            "scan_out": end,
            "length": len(flops),
            "parity": parity,
            "tiles": tiles,
            "intact": end == expected_out,
            "tiles_as_specified": (tiles == wanted_tiles and tile_first) or args.top != "fp_top",
        })

    flops = {name for name, (cell, _) in design.cells.items() if FLOP.match(cell)}
    # Spare flops stay off the chains (specification, Spare cells).
    spares = {name for name in flops if SPARE.search(name)}
    flops -= spares
    scan_flops = {name for name in flops if SCAN_FLOP.match(design.cells[name][0])}
    summary = {
        "chains": chains,
        "flops": len(flops),
        "spare_flops": len(spares),
        "scan_flops": len(scan_flops),
        "off_chain": sorted(flops - chained)[:20],
        "off_chain_count": len(flops - chained),
        "chain_flops": chain_flops,
    }

    for chain in chains:
        state = "ends at" if chain["intact"] else "BROKEN:"
        tiles = " ".join(chain["tiles"]) or "-"
        if not chain["tiles_as_specified"]:
            tiles += " (WRONG TILES)"
        print(f"chain {chain['chain']}: {chain['length']} flops, "
              f"{'inverting' if chain['parity'] else 'non-inverting'}, "
              f"tiles {tiles}, {state} {chain['scan_out']}")
    print(f"flops {summary['flops']}, scan flops {summary['scan_flops']}, "
          f"off every chain {summary['off_chain_count']}, spare flops {summary['spare_flops']}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=1)

    if args.plusargs:
        longest = max(c["length"] for c in chains)
        with open(args.plusargs, "w") as handle:
            handle.write(f"+cycles={longest + PATTERN_MARGIN}\n")

    failed = bool(summary["off_chain_count"]) or any(
        not (c["intact"] and c["tiles_as_specified"]) for c in chains)
    if args.compare:
        failed |= not compare(chains, args.compare)
    if failed:
        sys.exit(1)


def compare(chains, log):
    try:
        with open(log) as handle:
            text = handle.read()
    except OSError as error:
        print(f"simulation log: {error}")
        return False
    results = {}
    for match in SIM_LINE.finditer(text):
        results[int(match.group(1))] = {k: int(v) for k, v in match.groupdict().items() if k != "chain"}
    good = True
    for chain in chains:
        index = chain["chain"]
        if index not in results:
            print(f"chain {index}: no result in {log}")
            good = False
            continue
        sim = results[index]
        problems = []
        if sim["length"] == 0:
            problems.append("no known bit came out")
        elif sim["length"] != chain["length"]:
            problems.append(f"length {sim['length']}, netlist {chain['length']}")
        if sim["length"] and sim["parity"] != chain["parity"]:
            problems.append(f"{'inverse' if sim['parity'] else 'pattern'} came out, netlist predicts the "
                            f"{'inverse' if chain['parity'] else 'pattern'}")
        if sim["mismatches"]:
            problems.append(f"{sim['mismatches']} of {sim['compared']} bits corrupted")
        if sim["unknown"]:
            problems.append(f"{sim['unknown']} bits X or Z")
        if sim["length"] and sim["compared"] < PATTERN_MARGIN // 2:
            problems.append(f"only {sim['compared']} bits compared")
        shown = "the pattern's inverse" if sim["parity"] == 1 else "the pattern"
        if problems:
            good = False
            print(f"chain {index}: FAIL, " + "; ".join(problems))
        else:
            print(f"chain {index}: {sim['length']} flops shifted, {sim['compared']} bits arrived as {shown}")
    return good


if __name__ == "__main__":
    main()
