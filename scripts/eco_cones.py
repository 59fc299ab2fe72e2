#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists and the routed database's netlist.

Synthesis of the patched RTL restructures logic far from the change, so the cones are compared by
function, not by structure. Every net of both flat netlists gets a signature: its value under a few
thousand random assignments of the cone leaves (register outputs, macro outputs, ports and clock
gate outputs, named alike in both netlists). An endpoint (a register, clock gate or macro input, or
an output port) whose signature changed takes its cone from the new netlist. The walk back through
that cone stops at any net whose signature an existing net of the frozen netlist already has and
whose driver the routed database still holds, so only logic that is really new is added. A random
signature can match by chance; the equivalence proof of the final netlist against the new one
catches that.

The result is a Tcl file of calls to the layout script's own procedures, and a JSON record.
"""
import argparse
import gzip
import json
import random
import re
import sys
from collections import defaultdict

SEGMENT = 2048
BIASES = (0.5, 0.1, 0.9, 0.02, 0.98, 0.3, 0.7, 0.5)
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1
CELL_RE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[\w\[\]\.$]+)\s*\(", re.S)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return REGISTER_SUFFIX.sub("", name.replace("\\", ""))


def read_liberty(paths):
    """Pin directions and output functions of every cell."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"dir": {}, "func": {}}
                    continue
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    cells[cell]["dir"][pin] = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    cells[cell]["func"][pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    return names, compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        header_end = text.index(";")
        body = text[header_end + 1:]
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output"):
                rest = words[1]
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
                names = width.group(3) if width else rest
                for name in names.split(","):
                    name = clean(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = words[0]
                    else:
                        self.ports[name] = words[0]
                continue
            if words[0] in ("wire", "endmodule", "assign", "module"):
                continue
            match = CELL_RE.match(statement)
            if not match:
                continue
            master, name = match.group(1), clean(match.group(2))
            if master not in library:
                sys.exit(f"eco_cones: {path}: no Liberty cell {master} ({name})")
            pins = {}
            for pin, net in PIN_RE.findall(statement[match.end():]):
                if net.startswith("{"):
                    bits = [clean(b) for b in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = clean(net)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = library[master]["dir"].get(pin.split("[")[0])
                if direction is None:
                    sys.exit(f"eco_cones: {path}: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        sys.exit(f"eco_cones: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        self.library = library

    def master(self, name):
        return self.cells[name][0]

    def kind(self, name):
        if name == "":
            return "port"
        master = self.master(name)
        if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", master):
            return "register"
        if master.startswith("fake"):
            return "macro"
        if master.startswith("ICG"):
            return "gate"
        return "logic"

    def inputs(self, name):
        master, pins = self.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items())
                if self.library[master]["dir"][pin.split("[")[0]] != "output"]

    def leaf(self, net):
        """Stable name of the object that drives a net where a cone stops, or None inside logic."""
        if net not in self.driver:
            return ("undriven", net)
        cell, pin = self.driver[net]
        kind = self.kind(cell)
        if kind == "port":
            return ("port", pin)
        if kind == "register":
            return ("register", register_key(cell), pin)
        if kind in ("macro", "gate"):
            return (kind, cell, pin)
        return None


def leaf_signature(leaf):
    """Random values of a leaf, in segments of different densities of ones, so that wide compares
    and long conjunctions are also seen true."""
    generator = random.Random("|".join(leaf))
    value = 0
    for index, bias in enumerate(BIASES):
        if bias == 0.5:
            bits = generator.getrandbits(SEGMENT)
        else:
            bits = 0
            for bit in range(SEGMENT):
                if generator.random() < bias:
                    bits |= 1 << bit
        value |= bits << (index * SEGMENT)
    return value


class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.value = {}
        self.programs = {}

    def program(self, master, pin):
        key = (master, pin)
        if key not in self.programs:
            text = self.netlist.library[master]["func"].get(pin)
            if text is None:
                sys.exit(f"eco_cones: {master} pin {pin} has no function")
            self.programs[key] = compile_function(text)
        return self.programs[key]

    def of(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            leaf = self.netlist.leaf(top)
            if leaf is not None:
                self.value[top] = leaf_signature(leaf)
                stack.pop()
                continue
            cell, out_pin = self.netlist.driver[top]
            inputs = self.netlist.inputs(cell)
            pending = [n for _, n in inputs if n not in self.value]
            if pending:
                stack.extend(pending)
                continue
            names, code = self.program(self.netlist.master(cell), out_pin)
            scope = {"MASK": MASK}
            pins = dict(inputs)
            for name in names:
                scope[name] = self.value[pins[name]]
            self.value[top] = eval(code, {"__builtins__": {}}, scope) & MASK
            stack.pop()
        return self.value[net]


class Rectifier:
    """Values of the frozen netlist after a net is replaced, by simulation of its fan-out."""

    def __init__(self, netlist, signatures):
        self.netlist = netlist
        self.signatures = signatures
        self.value = dict(signatures.value)
        self.level = {}

    def net_level(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.level:
                stack.pop()
                continue
            if self.netlist.leaf(top) is not None:
                self.level[top] = 0
                stack.pop()
                continue
            cell, _ = self.netlist.driver[top]
            inputs = [n for _, n in self.netlist.inputs(cell)]
            pending = [n for n in inputs if n not in self.level]
            if pending:
                stack.extend(pending)
                continue
            self.level[top] = 1 + max((self.level[n] for n in inputs), default=0)
            stack.pop()
        return self.level[net]

    def simulate(self, net, value):
        """Values of X's fan-out with X forced to value, up to the endpoints."""
        import heapq
        changed = {net: value}
        heap = []
        seen = set()
        for cell, _ in self.netlist.loads.get(net, []):
            if cell and self.netlist.kind(cell) == "logic" and cell not in seen:
                seen.add(cell)
                out = [n for p, n in self.netlist.cells[cell][1].items()
                       if self.netlist.library[self.netlist.master(cell)]["dir"][p.split("[")[0]] == "output"]
                heapq.heappush(heap, (self.net_level(out[0]), cell))
        while heap:
            _, cell = heapq.heappop(heap)
            master, pins = self.netlist.cells[cell]
            inputs = dict(self.netlist.inputs(cell))
            for pin, out_net in pins.items():
                if self.netlist.library[master]["dir"][pin.split("[")[0]] != "output":
                    continue
                names, code = self.signatures.program(master, pin)
                scope = {"MASK": MASK}
                for name in names:
                    source = inputs[name]
                    scope[name] = changed.get(source, self.value.get(source))
                result = eval(code, {"__builtins__": {}}, scope) & MASK
                if result == self.value.get(out_net):
                    changed.pop(out_net, None)
                    continue
                changed[out_net] = result
                for load, _ in self.netlist.loads.get(out_net, []):
                    if load and self.netlist.kind(load) == "logic" and load not in seen:
                        seen.add(load)
                        outs = [n for p, n in self.netlist.cells[load][1].items()
                                if self.netlist.library[self.netlist.master(load)]["dir"][p.split("[")[0]] == "output"]
                        heapq.heappush(heap, (self.net_level(outs[0]), load))
        return changed


class Support:
    """The leaves of a net's cone."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.netlist.leaf(top)
            if leaf is not None:
                self.memo[top] = frozenset(["|".join(leaf)])
                stack.pop()
                continue
            inputs = [n for _, n in self.netlist.inputs(self.netlist.driver[top][0])]
            pending = [n for n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            self.memo[top] = frozenset().union(*(self.memo[n] for n in inputs))
            stack.pop()
        return self.memo[net]


def fanout_nets(netlist, net):
    """Every net that a net reaches through logic cells."""
    reached = {net}
    stack = [net]
    while stack:
        top = stack.pop()
        for cell, _ in netlist.loads.get(top, []):
            if not cell or netlist.kind(cell) != "logic":
                continue
            for pin, out in netlist.cells[cell][1].items():
                if netlist.library[netlist.master(cell)]["dir"][pin.split("[")[0]] == "output" and out not in reached:
                    reached.add(out)
                    stack.append(out)
    return reached


def endpoints(netlist):
    result = {}
    for name, (master, pins) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind not in ("register", "macro", "gate"):
            continue
        key = register_key(name) if kind == "register" else name
        for pin, net in netlist.inputs(name):
            result[(key, pin)] = (name, net)
    for port, kind in netlist.ports.items():
        if kind == "output":
            result[("", port)] = ("", port)
    return result


def read_def_locations(path):
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return locations


def tcl_word(text):
    if "{" in text or "}" in text:
        sys.exit(f"eco_cones: name {text} holds a brace")
    return "{" + text + "}"


def db_name(name):
    """Instance names in the database escape their brackets, as the DEF reader leaves them."""
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="frozen synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--final", required=True, help="netlist of the frozen routed database")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the frozen routed database")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--points", required=True,
                        help="the equivalence checker's report of the two synthesized netlists, for the points that "
                             "differ and the nets that mend them")
    parser.add_argument("--exact", help="registers whose cones are copied whole, with no net of the frozen netlist "
                        "inside, as the equivalence check of a first patch found them wrong")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    final = Netlist(args.final, library)
    locations = read_def_locations(args.def_file)
    old_signature = Signatures(old)
    new_signature = Signatures(new)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    old_registers = {register_key(n): n for n in old.cells if old.kind(n) == "register"}
    new_registers = {register_key(n): n for n in new.cells if new.kind(n) == "register"}
    final_registers = {register_key(n): n for n in final.cells if final.kind(n) == "register"}
    for kind in ("macro", "gate"):
        old_set = {n for n in old.cells if old.kind(n) == kind}
        new_set = {n for n in new.cells if new.kind(n) == kind}
        if old_set != new_set:
            sys.exit(f"eco_cones: {kind}s differ: added {sorted(new_set - old_set)[:5]}, "
                     f"removed {sorted(old_set - new_set)[:5]}")
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    missing = [k for k in old_registers if k not in final_registers]
    if missing:
        sys.exit(f"eco_cones: registers of the frozen netlist missing from the database: {missing[:5]}")

    # every net of the frozen netlist gets its value
    for net in old.driver:
        old_signature.of(net)

    def db_leaf_net(leaf):
        kind = leaf[0]
        if kind == "port":
            net = leaf[1]
            loads = final.loads.get(net, [])
            if len(loads) == 1 and loads[0][0] and final.kind(loads[0][0]) == "logic" \
                    and final.master(loads[0][0]).startswith("BUF"):
                buffer_cell = loads[0][0]
                return final.cells[buffer_cell][1]["Y"]
            return net
        if kind == "register":
            if leaf[1] in added:
                return None
            return final.cells[final_registers[leaf[1]]][1][leaf[2]]
        if kind in ("macro", "gate"):
            return final.cells[leaf[1]][1][leaf[2]]
        sys.exit(f"eco_cones: leaf {leaf} has no place in the database")

    # The equivalence checker compares the two netlists register by register, and names every point
    # that differs where both sides have the register, and the nets whose change mends them. Random
    # patterns can miss a difference that only a rare state shows, so its points count as changed too.
    with open(args.points) as handle:
        report = json.load(handle)
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis:
        sys.exit(f"eco_cones: {args.points} holds no list of differing points")
    if diagnosis.get("undecided"):
        # The list only adds to what the patterns find; the sign-off's proof of the final netlist
        # against the new one is the check.
        print(f"eco_cones: note: the checker left {diagnosis['undecided']} points undecided")
    pin_names = {"data": "D"}
    checker_changed = set()
    for point in diagnosis["failing"]:
        name, _, kind = point["golden"].rpartition(":")
        if kind not in pin_names:
            sys.exit(f"eco_cones: differing point {point['golden']} is of a kind this script does not place")
        key = (register_key(name), pin_names[kind])
        if key not in new_ends:
            sys.exit(f"eco_cones: differing point {point['golden']} is no endpoint of the new netlist")
        checker_changed.add(key)
    suspects = []
    for suspect in diagnosis.get("suspects", []):
        golden = re.match(r"the golden's (\S+)$", suspect.get("should_be", ""))
        if not (golden and suspect.get("proved")):
            continue
        suspects.append((golden.group(1), suspect["net"]))

    changed = []
    for key, (cell, net) in sorted(new_ends.items()):
        if key[0] in added:
            changed.append(key)
            continue
        if key not in old_ends:
            sys.exit(f"eco_cones: endpoint {key} is new on an old object")
        if old_signature.of(old_ends[key][1]) != new_signature.of(net) or key in checker_changed:
            changed.append(key)

    # The database is what the patch edits, and R12's repair sized, copied and rebuilt cells since
    # synthesis, so values are taken from its own netlist from here on.
    final_signature = Signatures(final)
    for net in final.driver:
        final_signature.of(net)
    final_ends = endpoints(final)

    # substitutions first: a changed endpoint that one replaced net repairs keeps its old cone
    rectifier = Rectifier(final, final_signature)
    candidates = [key for key in changed if key[0] not in added]
    unchanged_ends = {net: key for key, (_, net) in final_ends.items() if key not in changed}
    pending = set(candidates)
    substitutions = []
    dirty = set()

    # The checker's own substitutions come first: each is proved to mend every point it names.
    for x_net, y_net in suspects:
        if x_net not in old.driver or y_net not in new.driver or old.kind(old.driver[x_net][0]) != "logic" \
                or old.driver[x_net][0] not in final.cells:
            continue
        cell, pin = old.driver[x_net]
        db_net = final.cells[cell][1][pin]
        changed_values = rectifier.simulate(db_net, new_signature.of(y_net))
        spoiled = [unchanged_ends[n] for n in changed_values if n in unchanged_ends]
        if spoiled:
            sys.exit(f"eco_cones: the checker's substitution of {x_net} spoils {spoiled[:3]}")
        rectifier.value.update(changed_values)
        dirty.update(fanout_nets(final, db_net))
        substitutions.append((x_net, y_net))
        pending -= checker_changed
        pending -= {key for key in candidates
                    if key in final_ends
                    and rectifier.value[final_ends[key][1]] == new_signature.of(new_ends[key][1])}
    print(f"eco_cones: {len(substitutions)} substitutions repair {len(candidates) - len(pending)} of "
          f"{len(candidates)} changed endpoints of old registers")
    rewired_keys = [key for key in changed if key[0] in added or key in pending]

    # nets of the database by their values after the substitutions
    known = {}
    for net, (cell, pin) in final.driver.items():
        if cell == "" or final.kind(cell) != "logic" or net in dirty:
            continue
        known.setdefault(rectifier.value.get(net, final_signature.of(net)), (net, net))

    # Registers that a first patch got wrong take their cones whole.
    exact = set()
    if args.exact:
        with open(args.exact) as handle:
            exact = {register_key(line.strip()) for line in handle if line.strip() and not line.startswith("#")}
        unknown = exact - set(new_registers)
        if unknown:
            sys.exit(f"eco_cones: {args.exact} names registers that the new netlist lacks: {sorted(unknown)[:3]}")
        for key in sorted(exact):
            if (key, "D") not in rewired_keys:
                rewired_keys.append((key, "D"))
                if (key, "D") not in changed:
                    changed.append((key, "D"))
    exact_nets = set()
    for key in exact:
        stack = [new_ends[(key, "D")][1]]
        while stack:
            top = stack.pop()
            if top in exact_nets or new.leaf(top) is not None:
                continue
            exact_nets.add(top)
            stack.extend(n for _, n in new.inputs(new.driver[top][0]))

    old_support = Support(final)
    new_support = Support(new)

    # walk each changed endpoint's cone, reusing what the database already computes
    source = {}          # new-netlist net -> ("db", db_net) | ("new", None) | ("register", key)
    cells = []
    seen_cells = set()
    stack = [new_ends[key][1] for key in rewired_keys] + [y for _, y in substitutions]
    while stack:
        net = stack.pop()
        if net in source:
            continue
        leaf = new.leaf(net)
        if leaf is not None:
            if leaf[0] == "register" and leaf[1] in added:
                source[net] = ("register", leaf[1])
            else:
                source[net] = ("db", db_leaf_net(leaf))
            continue
        signature = new_signature.of(net)
        # A frozen net stands for a new one only with the same leaves: two cones that differ in a
        # rare state alone read alike under random patterns, but then mostly differ in their leaves.
        if signature in known and net not in exact_nets \
                and old_support.of(known[signature][1]) == new_support.of(net):
            source[net] = ("db", known[signature][0])
            continue
        source[net] = ("new", None)
        cell, _ = new.driver[net]
        if cell not in seen_cells:
            seen_cells.add(cell)
            cells.append(cell)
            stack.extend(n for _, n in new.inputs(cell))

    # Placement targets: the mean of the placed objects that each new cell connects to, relaxed over
    # the new nets. An endpoint counts four times, since the cone's last cells drive its pin. The
    # driver of a net with many loads says little about where the net runs, so it does not count.
    def db_net_location(db_net):
        points = []
        driver = final.driver.get(db_net)
        if driver and driver[0] and driver[0] in locations and len(final.loads.get(db_net, [])) <= 8:
            points.append(locations[driver[0]])
        return points

    position = {}
    neighbours = defaultdict(list)
    fixed_points = defaultdict(list)
    new_nets = set()
    for cell in cells:
        for pin, net in new.cells[cell][1].items():
            kind = source.get(net, ("new", None))
            if kind[0] == "db":
                fixed_points[cell] += db_net_location(kind[1])
            else:
                new_nets.add(net)
    for key in rewired_keys:
        cell_name = new_ends[key][0]
        target = None
        if key[0] in added:
            continue
        if key[0]:
            db_cell = final_registers.get(key[0], key[0])
            target = locations.get(db_cell.replace("\\", ""))
        net = new_ends[key][1]
        driver = new.driver.get(net)
        if driver and driver[0] in seen_cells and target:
            fixed_points[driver[0]] += [target] * 4
    for net in new_nets:
        members = [c for c, _ in new.loads.get(net, []) if c in seen_cells]
        driver = new.driver.get(net)
        if driver and driver[0] in seen_cells:
            members.append(driver[0])
        for a in members:
            for b in members:
                if a != b:
                    neighbours[a].append(b)
    all_points = [p for points in fixed_points.values() for p in points]
    centre = (sum(p[0] for p in all_points) // max(1, len(all_points)),
              sum(p[1] for p in all_points) // max(1, len(all_points))) if all_points else (0, 0)
    for cell in cells:
        points = fixed_points[cell]
        position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
            if points else centre
    for _ in range(30):
        for cell in cells:
            points = list(fixed_points[cell]) + [position[n] for n in neighbours[cell]]
            if points:
                position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Tcl for the layout script
    net_names = {}

    def net_ref(net):
        kind = source.get(net)
        if kind is None or kind[0] == "new":
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
            return ("new", net_names[net])
        if kind[0] == "register":
            return ("register", db_name(new_registers[kind[1]]))
        return ("db", kind[1])

    lines = ["# generated by scripts/eco_cones.py from the frozen and the patched synthesized netlists", ""]
    for key in added:
        name = new_registers[key]
        master, pins = new.cells[name]
        lines.append(f"eco_register {tcl_word(db_name(name))} {master}")
    for cell in cells:
        master, pins = new.cells[cell]
        x, y = position[cell]
        lines.append(f"eco_cell {tcl_word(db_name('eco_' + cell))} {master} {int(x)} {int(y)}")
    for cell in cells:
        master, pins = new.cells[cell]
        for pin, net in sorted(pins.items()):
            kind, name = net_ref(net)
            lines.append(f"eco_connect {tcl_word(db_name('eco_' + cell))} {pin} {kind} {tcl_word(name)}")
    for x_net, y_net in substitutions:
        cell, pin = old.driver[x_net]
        kind, name = net_ref(y_net)
        lines.append(f"eco_substitute {tcl_word(final.cells[cell][1][pin])} {kind} {tcl_word(name)}")
    for key in rewired_keys:
        cell_name, net = new_ends[key]
        kind, name = net_ref(net) if net not in new.ports else ("db", net)
        if new.leaf(net) is not None and source.get(net) is None:
            kind, name = net_ref(net)
        if key[0] in added:
            lines.append(f"eco_connect {tcl_word(db_name(cell_name))} {key[1]} {kind} {tcl_word(name)}")
        elif key[0] == "":
            lines.append(f"eco_output {tcl_word(key[1])} {kind} {tcl_word(name)}")
        else:
            db_cell = final_registers.get(key[0], key[0])
            lines.append(f"eco_rewire {tcl_word(db_cell)} {key[1]} {kind} {tcl_word(name)}")
    for key in removed:
        lines.append(f"eco_remove_register {tcl_word(final_registers[key])}")
    # clock and scan of new registers: a member of the same clock group in the database
    for key in added:
        name = new_registers[key]
        clock_net = new.cells[name][1].get("CLK")
        group = [c for c, pin in new.loads.get(clock_net, []) if pin == "CLK" and new.kind(c) == "register"
                 and register_key(c) in final_registers]
        if not group:
            sys.exit(f"eco_cones: new register {name} shares its clock with no register of the database")
        members = " ".join(tcl_word(final_registers[register_key(c)]) for c in sorted(group))
        lines.append(f"eco_clock_group {tcl_word(db_name(name))} {{{members}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    functions = defaultdict(int)
    for cell in cells:
        functions[re.sub(r"x\d.*$", "", new.master(cell))] += 1
    record = {
        "endpoints_changed": len(changed),
        "substitutions": len(substitutions),
        "endpoints_rewired": len(rewired_keys),
        "endpoints": [list(k) for k in changed],
        "cells_new": len(cells),
        "registers_added": [new_registers[k] for k in added],
        "registers_removed": [final_registers[k] for k in removed],
        "cells_by_function": dict(sorted(functions.items(), key=lambda item: -item[1])),
    }
    with open(args.json, "w") as handle:
        json.dump(record, handle, indent=1)
    print(f"eco_cones: {len(changed)} endpoints changed, {len(cells)} new logic cells, "
          f"{len(added)} registers added, {len(removed)} removed")


if __name__ == "__main__":
    main()
