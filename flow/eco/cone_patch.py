#!/usr/bin/env python3
"""Functional patch of an ECO: the changed registers' fan-in cones of a new
netlist, copied into a routed database up to the nets that it already has.

No tool designs a functional patch, so this one is mechanical
(specification, Engineering changes):

1. Both flat netlists (the database's final netlist and the new synthesis)
   are simulated on the same random values of every register (by name),
   input port and macro output, with the AHB-Lite address phase biased
   toward the decoded addresses. Each net gets a signature of its values.
2. The registers to patch are those whose data input differs between the
   two, and those named by --force (the ID bits, whose value the old logic
   may already give but which must be read from their own tie cells).
3. Each such cone of the new netlist is walked from the register's data
   input back: a net that depends on no tie cell named by --ties and whose
   signature equals a net of the database is taken from the database; any
   other net is copied, with its driver, and the walk goes on through the
   driver's inputs. Constant nets are never matched, so a copied cone gets
   tie cells of its own.
4. The patch is written as a Tcl script on the database's own objects
   (odb): new nets and cells (prefix eco_), the new cells' connections, and
   the patched registers' data pins moved to the copied cones. The stage
   sweeps what then drives nothing. Equivalence of the result with the new
   synthesis is proved by sign-off, which also proves the matching.

  cone_patch.py --db DB.v --new NEW.v --lib L.lib[.gz] ... --out patch.tcl
"""

import argparse
import gzip
import random
import re
import sys

import numpy as np

WORDS = 256  # 64 bits a word: 16,384 random vectors
SEQUENTIAL = re.compile(r"^\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """cell -> {'inputs': set, 'outputs': {pin: function or None}, 'seq': bool}"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                m = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if m and depth == 1:
                    cell = m.group(1)
                    cells[cell] = {"inputs": set(), "outputs": {}, "seq": False}
                    cell_depth = depth
                if cell is not None:
                    m = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", stripped)
                    if m and depth == cell_depth + 1:
                        pin = m.group(2)
                        pin_depth = depth
                        cells[cell].setdefault("pins", {})[pin] = {"dir": None, "fn": None}
                    if SEQUENTIAL.search(stripped) and depth == cell_depth + 1:
                        cells[cell]["seq"] = True
                    if pin is not None and depth == pin_depth + 1:
                        m = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                        if m:
                            cells[cell]["pins"][pin]["dir"] = m.group(1)
                        m = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                        if m:
                            cells[cell]["pins"][pin]["fn"] = m.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for name, cell in cells.items():
        for pin, info in cell.pop("pins", {}).items():
            if info["dir"] == "input":
                cell["inputs"].add(pin)
            elif info["dir"] == "output":
                cell["outputs"][pin] = info["fn"]
    return cells


IDENT = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|1'b[01])"


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


class Netlist:
    """a flat netlist: instances with their connections, and the ports"""

    def __init__(self, path):
        self.cells = {}      # instance -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.assigns = []    # (target, source)
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            head = statement.split(None, 1)[0] if statement.split() else ""
            if head in ("input", "output", "inout"):
                self.port(statement)
            elif head in ("wire", "supply0", "supply1", ""):
                continue
            elif head == "assign":
                m = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(.+)$", statement, re.S)
                self.assigns.append((name_of(m.group(1)), name_of(m.group(2))))
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        part = []
        escaped = False
        for ch in body:
            if escaped:
                part.append(ch)
                if ch in " \t\n":
                    escaped = False
                continue
            if ch == "\\":
                escaped = True
                part.append(ch)
                continue
            if ch == ";":
                yield "".join(part).strip()
                part = []
            else:
                part.append(ch)

    def port(self, statement):
        m = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
        direction, msb, lsb, name = m.groups()
        names = [name] if msb is None else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        (self.inputs if direction == "input" else self.outputs).update(names)

    def instance(self, statement):
        m = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not m:
            sys.exit(f"cone_patch: unread statement: {statement[:120]}")
        master, inst, pins = m.group(1), name_of(m.group(2)), m.group(3)
        connections = {}
        for pm in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)", pins, re.S):
            pin, net = pm.group(1), pm.group(2).strip()
            if not net:
                continue
            if net.startswith("{"):
                parts = [name_of(p) for p in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                for index, part in enumerate(parts):
                    connections[f"{pin}[{len(parts) - 1 - index}]"] = part
            else:
                connections[pin] = name_of(net)
        self.cells[inst] = (master, connections)


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    """a register's name without the kind that synthesis appends ($_DFFE_PP_)"""
    return re.sub(r"\$_\w*$", "", plain(name))


class Simulation:
    def __init__(self, netlist, library, sources):
        self.netlist = netlist
        self.library = library
        self.sources = sources
        self.driver = {}     # net -> (inst, pin)
        self.loads = {}      # net -> [(inst, pin)]
        self.values = {}
        self.alias = {}
        for target, source in netlist.assigns:
            self.alias[target] = source
        for inst, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                base = pin.split("[")[0]
                if cell is not None and (pin in cell["outputs"] or base in cell["outputs"]):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.library[master]["outputs"].get(pin)
            if text is None:
                self.compiled[key] = None
            else:
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
                self.compiled[key] = compile(expression, f"{master}.{pin}", "eval")
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result, needs = self.try_value(current)
            if needs:
                stack.extend(needs)
                continue
            self.values[current] = result
            stack.pop()
        return self.values[net]

    def try_value(self, net):
        if net in ("1'b0", "1'b1"):
            return (ONES if net.endswith("1") else ZEROS), None
        if net in self.alias:
            source = self.alias[net]
            if source in self.values:
                return self.values[source], None
            return None, [source]
        if net in self.netlist.inputs:
            return self.sources.port(net), None
        if net not in self.driver:
            return self.sources.free(net), None
        inst, pin = self.driver[net]
        master, pins = self.netlist.cells[inst]
        cell = self.library[master]
        if cell["seq"]:
            state = self.sources.register(register_key(inst))
            function = cell["outputs"].get(pin) or ""
            return (~state if "N" in pin.upper() or function.startswith("!") or "IQN" in function else state), None
        code = self.function(master, pin)
        if code is None:
            return self.sources.free(f"{plain(inst)}/{pin}"), None
        needs = [pins[i] for i in cell["inputs"] if i in pins and pins[i] not in self.values]
        if needs:
            return None, needs
        scope = {i: self.values[pins[i]] for i in cell["inputs"] if i in pins}
        for i in cell["inputs"]:
            scope.setdefault(i, ZEROS)
        scope["ZERO"], scope["ONE"] = ZEROS, ONES
        return eval(code, {}, scope), None


ZEROS = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZEROS


class Sources:
    """the same random values in both designs, by register, port and macro pin"""

    def __init__(self, seed):
        self.seed = seed
        self.cache = {}
        self.biased = self.bus_values()

    def draw(self, key):
        if key not in self.cache:
            generator = np.random.default_rng(abs(hash((self.seed, key))) % (2 ** 63))
            self.cache[key] = generator.integers(0, 2 ** 64, WORDS, dtype=np.uint64)
        return self.cache[key]

    def bus_values(self):
        """the AHB-Lite address phase, biased toward the decoded addresses"""
        count = WORDS * 64
        rng = random.Random(self.seed)
        decoded = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x011, 0x012, 0x013, 0x014, 0x018, 0x0FC, 0x300]
        fields = {"ahb_haddr": [], "ahb_hsize": [], "ahb_htrans": [], "ahb_hsel": [], "ahb_hready": [], "ahb_hwrite": []}
        for _ in range(count):
            if rng.random() < 0.5:
                address = rng.choice(decoded + [0x100 + 0x40 * rng.randrange(8) + 4 * rng.randrange(16)])
            else:
                address = rng.randrange(4096)
            fields["ahb_haddr"].append(address)
            fields["ahb_hsize"].append(2 if rng.random() < 0.75 else rng.randrange(8))
            fields["ahb_htrans"].append(rng.choice([2, 3]) if rng.random() < 0.75 else rng.randrange(4))
            fields["ahb_hsel"].append(1 if rng.random() < 0.9 else 0)
            fields["ahb_hready"].append(1 if rng.random() < 0.9 else 0)
            fields["ahb_hwrite"].append(rng.randrange(2))
        values = {}
        for name, samples in fields.items():
            width = max(samples).bit_length() or 1
            for bit in range(max(width, 12 if name == "ahb_haddr" else width)):
                bits = np.array([(s >> bit) & 1 for s in samples], dtype=np.uint64).reshape(WORDS, 64)
                word = np.zeros(WORDS, dtype=np.uint64)
                for position in range(64):
                    word |= bits[:, position] << np.uint64(position)
                values[f"{name}[{bit}]" if name in ("ahb_haddr", "ahb_hsize", "ahb_htrans") else name] = word
        return values

    def port(self, name):
        if name in self.biased:
            return self.biased[name]
        return self.draw(("port", name))

    def register(self, name):
        return self.draw(("register", name))

    def free(self, key):
        return self.draw(("free", plain(key)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="flat netlist of the database")
    parser.add_argument("--new", required=True, help="flat netlist of the new synthesis")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--force", nargs="*", default=[], help="registers to patch whatever their function (regex)")
    parser.add_argument("--skip", nargs="*", default=[], help="registers that another patch serves (regex)")
    parser.add_argument("--ties", default=r"g_id_bit\[\d+\]\.u_tie/", help="tie cells that a copied cone must keep (regex)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=13)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    db = Netlist(args.db)
    new = Netlist(args.new)
    sources = Sources(args.seed)
    sim_db = Simulation(db, library, sources)
    sim_new = Simulation(new, library, sources)

    def registers(netlist):
        found = {}
        for inst, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell and cell["seq"] and "D" in pins and not master.startswith("ICG"):
                key = register_key(inst)
                if key in found:
                    sys.exit(f"cone_patch: two registers named {key}")
                found[key] = inst
        return found

    db_regs = registers(db)
    new_regs = registers(new)
    missing = sorted(set(new_regs) - set(db_regs))
    if missing:
        sys.exit(f"cone_patch: registers of the new netlist not in the database: {missing[:10]}")

    changed = []
    left = []
    for name, inst in sorted(new_regs.items()):
        d_new = sim_new.value(new.cells[inst][1]["D"])
        d_db = sim_db.value(db.cells[db_regs[name]][1]["D"])
        forced = any(re.search(f, name) for f in args.force)
        if any(re.search(f, name) for f in args.skip):
            if not np.array_equal(d_new, d_db):
                left.append(name)
            continue
        if not np.array_equal(d_new, d_db) or forced:
            changed.append((name, "forced" if np.array_equal(d_new, d_db) else "changed"))
    print(f"cone_patch: {len(new_regs)} registers, {sum(1 for c in changed if c[1] == 'changed')} changed, "
          f"{sum(1 for c in changed if c[1] == 'forced')} forced, {len(left)} changed and left to the stage")

    # signatures of the database's nets, for the cuts; constants, ports'
    # own nets and nets without a driver are left out
    index = {}
    for net in list(sim_db.driver) + [t for t, _ in db.assigns]:
        if net in db.inputs or net in db.outputs:
            continue
        value = sim_db.value(net)
        if not value.any() or (~value == 0).all():
            continue
        key = value.tobytes()
        inst = sim_db.driver.get(net, (None,))[0]
        master = db.cells[inst][0] if inst else ""
        root = not re.match(r"^(BUF|HB|INV)", master)
        if key not in index or (root and not index[key][1]):
            index[key] = (net, root)

    tie_pattern = re.compile(args.ties)
    depends_on_tie = {}

    def tie_dependent(net):
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in depends_on_tie:
                continue
            order.append(current)
            depends_on_tie[current] = None
            driver = sim_new.driver.get(current)
            if driver and not library[new.cells[driver[0]][0]]["seq"]:
                stack.extend(new.cells[driver[0]][1][i] for i in library[new.cells[driver[0]][0]]["inputs"]
                             if i in new.cells[driver[0]][1])
        for current in reversed(order):
            driver = sim_new.driver.get(current)
            result = False
            if driver:
                inst = driver[0]
                master, pins = new.cells[inst]
                if tie_pattern.search(plain(inst)):
                    result = True
                elif not library[master]["seq"]:
                    result = any(depends_on_tie.get(pins[i]) for i in library[master]["inputs"] if i in pins)
            depends_on_tie[current] = result
        return depends_on_tie[net]

    mapping = {}       # new net -> database net, or ("new", name)
    copies = {}        # new instance -> patch instance name
    order = []
    counter = {"net": 0, "cell": 0}

    def resolve(net):
        if net in mapping:
            return mapping[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapping:
                stack.pop()
                continue
            value = sim_new.value(current)
            constant = not value.any() or (~value == 0).all()
            tied = tie_dependent(current)
            if not tied and not constant and value.tobytes() in index:
                mapping[current] = index[value.tobytes()][0]
                stack.pop()
                continue
            driver = sim_new.driver.get(current)
            if current in new.inputs:
                sys.exit(f"cone_patch: port {current} has no net behind its buffer in the database")
            if driver is None:
                sys.exit(f"cone_patch: net {current} of the new netlist has no driver and no match")
            inst, pin = driver
            master, pins = new.cells[inst]
            if library[master]["seq"]:
                sys.exit(f"cone_patch: register output {current} ({inst}) has no match in the database")
            pending = [pins[i] for i in library[master]["inputs"] if i in pins and pins[i] not in mapping]
            if pending:
                stack.extend(pending)
                continue
            counter["net"] += 1
            mapping[current] = ("new", f"eco_net_{counter['net']}")
            if inst not in copies:
                counter["cell"] += 1
                # the ID bits' tie cells keep their names, by which the
                # checks and a metal-only change find them
                copies[inst] = inst if tie_pattern.search(plain(inst)) else f"eco_{counter['cell']}"
                order.append(inst)
            stack.pop()
        return mapping[net]

    targets = []
    for name, why in changed:
        inst = new_regs[name]
        target = resolve(new.cells[inst][1]["D"])
        targets.append((db_regs[name], target, why))

    def net_ref(net):
        value = mapping[net]
        return value[1] if isinstance(value, tuple) else value

    with open(args.out, "w") as out:
        out.write("# Functional patch of the ECO, written by flow/eco/cone_patch.py; do not edit.\n")
        out.write(f"# {len(order)} cells copied from the new netlist, {len(targets)} registers patched.\n")
        out.write("set ::eco_added {}\nset ::eco_patched {}\n")
        nets = sorted({m[1] for m in mapping.values() if isinstance(m, tuple)}, key=lambda n: int(n.rsplit("_", 1)[1]))
        for net in nets:
            out.write(f"eco_net {{{net}}}\n")
        for inst in order:
            master, pins = new.cells[inst]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in library[master]["inputs"] or pin in library[master]["outputs"]:
                    if net in mapping:
                        connections.append(f"{{{pin}}} {{{net_ref(net)}}}")
            out.write(f"eco_cell {{{copies[inst]}}} {master} {{{plain(inst)}}} {{{' '.join(connections)}}}\n")
        for db_inst, target, why in targets:
            ref = target[1] if isinstance(target, tuple) else target
            out.write(f"eco_data {{{db_inst}}} {{{ref}}} {why}\n")

    with open(args.report, "w") as report:
        report.write(f"registers changed and left to the stage: {len(left)}\n")
        for name in left:
            report.write(f"  {name}\n")
        report.write(f"registers patched: {len(targets)}\n")
        for db_inst, target, why in targets:
            report.write(f"  {db_inst} ({why}) <- {target[1] if isinstance(target, tuple) else target}\n")
        matched = sum(1 for m in mapping.values() if not isinstance(m, tuple))
        report.write(f"cells copied: {len(order)}; nets taken from the database: {matched}\n")
        for inst in order:
            report.write(f"  {copies[inst]} {new.cells[inst][0]} (new netlist {plain(inst)})\n")
    print(f"cone_patch: {len(targets)} registers patched, {len(order)} cells copied, "
          f"{sum(1 for m in mapping.values() if not isinstance(m, tuple))} nets taken from the database")


if __name__ == "__main__":
    main()
