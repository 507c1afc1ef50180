#!/usr/bin/env python3
# ==============================================================================
# metal_map.py    Functional patch mapped onto spare cells
# ==============================================================================
"""Maps a functional patch of eco/func_diff.py onto the free spare cells of
a layout, so that the change needs new metal and vias only.

Usage: metal_map.py registers --lib LIB --layout LAYOUT.v --new NEW.v
                              --out PAIRED.v --table REGISTERS.tsv
       metal_map.py module    COMMON --module PATCH.v --subsets SUBSETS.txt
       metal_map.py assign    COMMON --mapped-dir DIR --def LAYOUT.def
                              --cell-lef CELLS.lef [--flops rewire|spare]
                              --out METAL.tsv --report METAL.txt --pairs PAIRS.tsv
                              --frozen-except EXCEPT.toml
COMMON is --lib LIB ... --lef MACRO.lef ... --layout LAYOUT.v --new PAIRED.v
          --patch PATCH.tsv --registers REGISTERS.tsv --ports PORTS.tsv
DIR holds one mapping of the module for each line of SUBSETS.txt, written
as mapped_NAME.v.
"""

import argparse
import os
import re
import sys


sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import func_diff  # noqa: E402
import spare_plan  # noqa: E402
from func_diff import CONSTANT, Design, Netlist  # noqa: E402

KINDS = {master: kind for kind, master in spare_plan.GROUP}
LOGIC_KINDS = [master for master in KINDS if KINDS[master] != "flop"]
FLOP = next(master for master, kind in KINDS.items() if kind == "flop")
INVERTER = next(master for master, kind in KINDS.items() if kind == "inv")
TIE_FANOUT = spare_plan.TIE_FANOUT
NET_PREFIX = "eco_metal_net"
SPARE = re.compile(r"^spare_([gh]\d+)_([a-z0-9]+?)(\d*)$")

# Kinds that each mapping of the patch may use. A logic group holds one cell
# of every kind, so a patch of many like gates spreads over fewer groups,
# and lies closer to its loads, when some gates take other forms. Synthesis
# maps nothing without an inverter, a buffer and a two-input NAND or NOR.
SUBSETS = {
    "all": [kind for kind in KINDS.values() if kind != "flop"],
    "aoi": ["a21oi", "nor2", "inv", "buf4"],
    "oai": ["o21ai", "nand2", "inv", "buf4"],
    "mux": ["mux2", "nand2", "inv", "buf4"],
    "nand": ["nand2", "inv", "buf4"],
    "nor": ["nor2", "inv", "buf4"],
}

# A constant 1 is shared by loads this close to its inverter
SHARE_UM = 100.0


def fail(message):
    sys.exit(f"FAIL metal_map: {message}")


# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

def read_cells(args):
    cells = {}
    for path in args.lef or []:
        func_diff.read_macro_lef(path, cells)
    for path in args.lib:
        func_diff.read_liberty(path, cells)
    func_diff.compiled_cells(cells)
    return cells


def register_base(name):
    return name.split("$", 1)[0]


def registers_of(netlist, cells):
    return {name for name, (master, _) in netlist.instances.items()
            if cells[master].sequential and cells[master].outputs and "gcp" not in master
            and not master.startswith("RM_IHPSG13_")}


def constant_value(design, net):
    """0 or 1 where a literal or a tie cell gives the net, else None."""
    if net in CONSTANT:
        return int(CONSTANT[net])
    source = design.driver.get(net)
    if source is None or source[0] == "=":
        return None
    master, _ = design.netlist.instances[source[0]]
    function = design.cells[master].outputs.get(source[1])
    return int(function) if function in ("0", "1") else None


# ------------------------------------------------------------------------------
# Register pairs
# ------------------------------------------------------------------------------

def command_registers(args):
    """A register that synthesis names anew for another kind (a reset taken
    away, say) stands for the layout register of the same base name. The
    new netlist is written again with the layout's name, so that the patch
    compares the two."""
    cells = read_cells(args)
    layout = Netlist(args.layout)
    new = Netlist(args.new)
    layout_registers = registers_of(layout, cells)
    new_registers = registers_of(new, cells)
    added = sorted(new_registers - layout_registers)
    dropped = sorted(layout_registers - new_registers)
    by_base = {}
    for name in dropped:
        by_base.setdefault(register_base(name), []).append(name)

    text = open(args.new).read()
    rows = []
    for name in added:
        candidates = by_base.get(register_base(name), [])
        if len(candidates) != 1:
            fail(f"register {name} of the new netlist stands for {len(candidates)} layout registers")
        old = candidates[0]
        declaration = re.compile(r"(?<=\s)\\?%s(?=\s*\()" % re.escape(name))
        found = len(declaration.findall(text))
        if found != 1:
            fail(f"register {name} is declared {found} times in {args.new}")
        text = declaration.sub(lambda match: "\\" + old, text)
        rows.append((name, old, new.instances[name][0], layout.instances[old][0]))
    with open(args.out, "w") as out:
        out.write(text)
    with open(args.table, "w") as table:
        table.write("# new register, layout register it stands for, their masters\n")
        for row in rows:
            table.write("register\t" + "\t".join(row) + "\n")
    paired = {old for _, old, _, _ in rows}
    for name in dropped:
        if name not in paired and not SPARE.match(name):
            print(f"metal_map: layout register {name} has no register in the new netlist")
    print(f"metal_map: {len(rows)} registers stand for layout registers of another name")


def read_registers(path):
    pairs = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[0] != "register":
            fail(f"unparsed register line: {line.strip()}")
        pairs[fields[2]] = fields[1]
    return pairs


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.nets = []
        self.endpoints = []
        self.removed = []
        for line in open(path):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "cell" and len(fields) == 3:
                self.cells[fields[1]] = fields[2]
                self.pins[fields[1]] = {}
            elif kind == "net" and len(fields) == 2:
                self.nets.append(fields[1])
            elif kind == "connect" and len(fields) == 4:
                self.pins[fields[1]][fields[2]] = fields[3]
            elif kind == "endpoint" and len(fields) == 4:
                self.endpoints.append(tuple(fields[1:]))
            elif kind == "remove" and len(fields) == 3:
                self.removed.append(fields[1])
            else:
                fail(f"unparsed patch line: {line.strip()}")


class Change:
    """The patch read against the layout and the new netlist."""

    def __init__(self, args):
        self.cells = read_cells(args)
        self.patch = Patch(args.patch)
        self.layout = Design(Netlist(args.layout), self.cells, "layout")
        self.new = Design(Netlist(args.new), self.cells, "new")
        self.pairs = read_registers(args.registers)
        self.declared = set(self.patch.nets)
        self.notes = []

        for name, master in self.patch.cells.items():
            if master not in self.cells:
                fail(f"patch cell {name} is a {master}, which no library holds")
            if self.cells[master].sequential:
                fail(f"patch cell {name} is a register ({master}); registers come only from register pairs")
        for name in self.patch.removed:
            if name not in self.layout.netlist.instances:
                fail(f"patch removes {name}, which the layout lacks")
        clashes = [net for net in self.patch.nets if net in self.layout.driver or net in self.layout.loads]
        if clashes:
            self.notes.append(f"{len(clashes)} net names of the patch are layout nets too (such as {clashes[0]}); "
                              "the patch's own are meant wherever it declares them")

        # Nets that the patch reads from the layout, and constants among them
        self.constants = {}
        for name, pins in self.patch.pins.items():
            for pin, net in pins.items():
                if pin in self.cells[self.patch.cells[name]].outputs or net in self.declared:
                    continue
                if net not in CONSTANT and net not in self.layout.driver and net not in self.layout.netlist.inputs:
                    fail(f"patch cell {name} reads net {net}, which nothing drives in the layout")
                value = constant_value(self.layout, net)
                if value is not None:
                    self.constants[net] = value

        # Endpoints by what they take: a patch net, a layout net or a constant.
        # A constant of the new netlist is taken from there, because the
        # patch matches constants by simulation and can name a layout net that
        # was 1 on every sample.
        self.endpoint_kind = {}
        for inst, pin, net in self.patch.endpoints:
            if inst != "port" and inst not in self.layout.netlist.instances:
                fail(f"endpoint {inst}/{pin} is not in the layout")
            value = None
            if inst in self.new.netlist.instances:
                new_net = self.new.netlist.instances[inst][1].get(pin)
                if new_net is not None:
                    value = constant_value(self.new, new_net)
            if value is not None:
                if constant_value(self.layout, net) != value:
                    self.notes.append(f"{inst}/{pin} takes constant {value}, which the patch gave as net {net}")
                self.endpoint_kind[(inst, pin)] = ("constant", value)
            elif net in self.declared:
                self.endpoint_kind[(inst, pin)] = ("patch", net)
            elif constant_value(self.layout, net) is not None:
                self.endpoint_kind[(inst, pin)] = ("constant", constant_value(self.layout, net))
            else:
                self.endpoint_kind[(inst, pin)] = ("layout", net)

        # Endpoints on registers that synthesis made of another kind
        self.flops = {}
        for inst, pin, _ in self.patch.endpoints:
            if inst in self.pairs:
                if pin not in ("D", "RESET_B"):
                    fail(f"endpoint {inst}/{pin} of a replaced register is neither D nor RESET_B")
                self.flops.setdefault(inst, {})[pin] = self.endpoint_kind[(inst, pin)]
        for old in self.pairs:
            if old not in self.flops:
                self.notes.append(f"register {old} is only named anew, and keeps its cell")

    def outputs(self):
        """Patch nets that endpoints take, in patch order."""
        taken = {value for kind, value in self.endpoint_kind.values() if kind == "patch"}
        return [net for net in self.patch.nets if net in taken]

    def inputs(self):
        found = []
        for name, pins in self.patch.pins.items():
            cell = self.cells[self.patch.cells[name]]
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None:
                    fail(f"input {pin} of patch cell {name} is open")
                if net not in self.declared and net not in self.constants and net not in found:
                    found.append(net)
        return found


# ------------------------------------------------------------------------------
# Module of the added logic
# ------------------------------------------------------------------------------

def expression(function, pins):
    def name(match):
        token = match.group(0)
        if token not in pins:
            fail(f"function {function} names pin {token}, which the cell lacks")
        return pins[token]
    text = re.sub(r"[A-Za-z_]\w*", name, function)
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


def command_module(args):
    change = Change(args)
    inputs = change.inputs()
    outputs = change.outputs()
    names = {}
    for index, net in enumerate(inputs):
        names[net] = f"in_{index}"
    for index, net in enumerate(outputs):
        names[net] = f"out_{index}"
    for index, net in enumerate(net for net in change.patch.nets if net not in names):
        names[net] = f"n_{index}"
    for net, value in change.constants.items():
        names[net] = f"1'b{value}"

    lines = [f"module metal_patch ({', '.join(names[net] for net in inputs + outputs)});"]
    lines += [f"  input {names[net]};" for net in inputs]
    lines += [f"  output {names[net]};" for net in outputs]
    lines += [f"  wire {names[net]};" for net in change.patch.nets if net not in outputs]
    for name, master in change.patch.cells.items():
        cell = change.cells[master]
        pins = change.patch.pins[name]
        local = {pin: names[net] for pin, net in pins.items() if pin in cell.inputs}
        for pin, function in cell.outputs.items():
            if pin not in pins:
                continue
            if pins[pin] not in change.declared:
                fail(f"patch cell {name} drives layout net {pins[pin]}")
            lines.append(f"  assign {names[pins[pin]]} = {expression(function, local)};  // {name}")
    lines.append("endmodule")
    with open(args.module, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.ports, "w") as out:
        for net in inputs + outputs:
            out.write(f"port\t{names[net]}\t{net}\n")
    by_kind = {kind: master for master, kind in KINDS.items()}
    with open(args.subsets, "w") as out:
        for name, kinds in SUBSETS.items():
            out.write(f"{name} {' '.join(by_kind[kind] for kind in kinds)}\n")
    print(f"metal_map: module of {len(change.patch.cells)} patch cells, {len(inputs)} inputs, {len(outputs)} outputs")


def read_ports(path):
    ports = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3 or fields[0] != "port":
            fail(f"unparsed port line: {line.strip()}")
        ports[fields[1]] = fields[2]
    return ports


# ------------------------------------------------------------------------------
# Layout places
# ------------------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) \w+ ;$")


def read_sizes(path):
    sizes = {}
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
    if not sizes:
        fail(f"no cell size in {path}")
    return sizes


def read_places(path, sizes):
    """Centre and master of every component, in microns."""
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"no COMPONENTS section in {path}")
    places = {}
    masters = {}
    for line in text[start:end].splitlines()[2:]:
        line = line.strip()
        if not line:
            continue
        match = COMPONENT.match(line)
        if match is None:
            fail(f"unparsed component: {line}")
        name, master, x, y = match.groups()
        name = unescape(name)
        width, height = sizes.get(master, (0.0, 0.0))
        places[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
        masters[name] = master
    return places, masters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# ------------------------------------------------------------------------------
# Assignment to spares
# ------------------------------------------------------------------------------

class Metal:
    """The metal patch: spares used, nets made and pins moved."""

    def __init__(self, change, places, masters):
        self.change = change
        self.layout = change.layout
        self.places = places
        self.new_nets = []
        self.used = {}
        self.moves = {}
        self.freed = set()
        self.clocks = []
        self.free = {}
        self.ties = {}
        for name, master in masters.items():
            match = SPARE.match(name)
            if match is None:
                continue
            pins = self.layout.netlist.instances.get(name, (master, {}))[1]
            cell = change.cells[master]
            if match.group(2) == "tie":
                net = next((pins.get(pin) for pin in cell.outputs if pins.get(pin)), None)
                if net is not None and cell.outputs[next(iter(cell.outputs))] == "0":
                    self.ties[net] = [name, len(self.layout.loads.get(net, []))]
                continue
            if match.group(1).startswith("h") or any(pins.get(pin) for pin in cell.outputs):
                continue
            self.free.setdefault(master, []).append(name)

    def net(self):
        name = f"{NET_PREFIX}_{len(self.new_nets)}"
        self.new_nets.append(name)
        return name

    def take(self, master, place, purpose):
        best = min(self.free.get(master, []), key=lambda name: (distance(self.places[name], place), name),
                   default=None)
        if best is None:
            fail(f"no free {master} spare left for {purpose}")
        self.free[master].remove(best)
        self.used[best] = (master, purpose, place)
        return best

    def take_named(self, spare, master, purpose):
        if spare not in self.free.get(master, []):
            fail(f"spare {spare} is no free {master}")
        self.free[master].remove(spare)
        self.used[spare] = (master, purpose, self.places[spare])
        return spare

    def move(self, inst, pin, net):
        """Pin of a cell onto net; a spare input leaves its tie net."""
        old = self.current(inst, pin)
        if old == net:
            return
        if old in self.ties:
            self.ties[old][1] -= 1
        if net in self.ties:
            self.ties[net][1] += 1
        self.moves[(inst, pin)] = net

    def current(self, inst, pin):
        if (inst, pin) in self.moves:
            return self.moves[(inst, pin)]
        if inst == "port":
            return pin
        return self.layout.netlist.instances[inst][1].get(pin)

    def place_of_driver(self, net):
        source = self.layout.driver.get(net)
        if source is None or source[0] == "=" or source[0] not in self.places:
            return None
        return self.places[source[0]]

    def constant(self, value, place, purpose):
        """A net that carries the constant near place: a spare tie net with
        room for 0, and the output of a spare inverter on its tie for 1."""
        if value == 0:
            candidates = [(distance(self.places[tie], place), net) for net, (tie, loads) in self.ties.items()
                          if loads < TIE_FANOUT]
            if not candidates:
                fail(f"no spare tie net has room for {purpose}")
            return min(candidates)[1]
        for name, (master, used_for, spot) in self.used.items():
            if used_for.startswith("constant 1") and distance(self.places[name], place) <= SHARE_UM:
                net = self.outputs_of(name)
                if net is not None and self.load_count(net) < TIE_FANOUT:
                    return net
        inverter = self.take(INVERTER, place, f"constant 1 for {purpose}")
        net = self.net()
        self.move(inverter, "Y", net)
        return net

    def outputs_of(self, inst):
        for (name, pin), net in self.moves.items():
            if name == inst and pin in self.change.cells[self.used[inst][0]].outputs:
                return net
        return None

    def load_count(self, net):
        return sum(1 for (inst, pin), target in self.moves.items() if target == net
                   and not (inst in self.used and pin in self.change.cells[self.used[inst][0]].outputs))


def read_mapped(path, cells):
    netlist = Netlist(path)
    for name, (master, _) in netlist.instances.items():
        if master not in LOGIC_KINDS:
            fail(f"mapped cell {name} is a {master}, which is no spare kind")
    return netlist


def check_mapping(change, module_ports, mapped):
    """The mapped netlist against the patch cells on random inputs, with
    the simulation of eco/func_diff.py."""
    patch = Netlist.__new__(Netlist)
    patch.instances = {name: (master, dict(change.patch.pins[name])) for name, master in change.patch.cells.items()}
    by_net = {net: port for port, net in module_ports.items()}
    for name, (master, pins) in patch.instances.items():
        for pin, net in pins.items():
            if net in change.constants:
                pins[pin] = f"1'b{change.constants[net]}"
            elif net in by_net:
                pins[pin] = by_net[net]
    patch.inputs = [port for port in module_ports if port.startswith("in_")]
    patch.outputs = [port for port in module_ports if port.startswith("out_")]
    patch.assigns = []
    reference = Design(patch, change.cells, "patch")
    candidate = Design(mapped, change.cells, "mapped")
    leaves = func_diff.random_leaves()
    reference.simulate(leaves)
    candidate.simulate(leaves)
    for port in patch.outputs:
        reference.visit(port)
        candidate.visit(port)
        if func_diff.signature(reference.values[port]) != func_diff.signature(candidate.values[port]):
            fail(f"mapped output {port} ({module_ports[port]}) differs from the patch")
    return len(patch.outputs)


class Alternative:
    """One mapping of the patch module onto a set of spare kinds."""

    def __init__(self, name, netlist, cells):
        self.name = name
        self.netlist = netlist
        self.aliases = {target: source for target, source in netlist.assigns}
        self.driver = {}
        for cell_name, (master, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if pin in cells[master].outputs:
                    self.driver[net] = cell_name
        self.cells = cells

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def source(self, port):
        """How an output is given: a cell's net, an input, another output or
        a constant."""
        net = self.resolve(port)
        if net in CONSTANT:
            return ("constant", int(CONSTANT[net]))
        if net.startswith("in_") or (net.startswith("out_") and net != port):
            return ("port", net)
        return ("cell", None)

    def cone(self, port):
        found = set()
        stack = [self.resolve(port)]
        while stack:
            net = self.resolve(stack.pop())
            name = self.driver.get(net)
            if name is None or name in found:
                continue
            found.add(name)
            master, pins = self.netlist.instances[name]
            stack.extend(pins[pin] for pin in self.cells[master].inputs if pins.get(pin))
        return found


def read_alternatives(directory, change, module_ports):
    alternatives = {}
    for path in sorted(os.listdir(directory)):
        match = re.match(r"^mapped_(\w+)\.v$", path)
        if match:
            netlist = read_mapped(os.path.join(directory, path), change.cells)
            check_mapping(change, module_ports, netlist)
            alternatives[match.group(1)] = Alternative(match.group(1), netlist, change.cells)
    if "all" not in alternatives:
        fail(f"no mapping onto all spare kinds in {directory}")
    outputs = [port for port in module_ports if port.startswith("out_")]
    reference = {port: alternatives["all"].source(port) for port in outputs}
    for name in list(alternatives):
        if any(alternatives[name].source(port) != reference[port] for port in outputs):
            print(f"metal_map: mapping {name} gives some output otherwise than mapping all, and is left out")
            del alternatives[name]
    return alternatives


class Units:
    """Outputs that share patch logic or mapped cells, which are mapped
    together."""

    def __init__(self, change, module_ports, alternatives):
        outputs = [port for port in module_ports if port.startswith("out_")]
        parent = {port: port for port in outputs}

        def find(port):
            while parent[port] != port:
                parent[port] = parent[parent[port]]
                port = parent[port]
            return port

        def join(ports):
            ports = list(ports)
            for port in ports[1:]:
                parent[find(port)] = find(ports[0])

        # Patch nets behind each output
        driver = {}
        for name, pins in change.patch.pins.items():
            for pin, net in pins.items():
                if pin in change.cells[change.patch.cells[name]].outputs:
                    driver[net] = name
        owners = {}
        for port in outputs:
            stack = [module_ports[port]]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen or net not in driver:
                    continue
                seen.add(net)
                owners.setdefault(net, set()).add(port)
                name = driver[net]
                stack.extend(net for pin, net in change.patch.pins[name].items()
                             if pin in change.cells[change.patch.cells[name]].inputs)
        for ports in owners.values():
            join(ports)

        for alternative in alternatives.values():
            users = {}
            for port in outputs:
                kind, value = alternative.source(port)
                if kind == "port" and value.startswith("out_"):
                    join([port, value])
                for cell in alternative.cone(port):
                    users.setdefault(cell, set()).add(port)
            for ports in users.values():
                join(ports)

        self.members = {}
        for port in outputs:
            self.members.setdefault(find(port), []).append(port)
        self.list = sorted(self.members.values(), key=lambda ports: int(ports[0][4:]))


def hpwl(points):
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Each extra gate of a path weighs like this much wire when mappings are
# compared
CELL_UM = 50.0


def command_assign(args):
    change = Change(args)
    sizes = read_sizes(args.cell_lef)
    places, masters = read_places(args.def_file, sizes)
    module_ports = read_ports(args.ports)
    alternatives = read_alternatives(args.mapped_dir, change, module_ports)
    mapping = alternatives["all"]
    checked = len([port for port in module_ports if port.startswith("out_")])
    metal = Metal(change, places, masters)
    layout = change.layout

    # Endpoints of each patch net, and the layout nets that they leave
    takers = {}
    for (inst, pin), (kind, value) in change.endpoint_kind.items():
        if inst in change.flops and args.flops == "spare":
            continue
        takers.setdefault((kind, value), []).append((inst, pin))
    removed = set(change.patch.removed)

    # Outputs that synthesis left as a plain copy of an input, another output
    # or a constant hand their endpoints on
    driven = []
    for port in sorted(module_ports, key=lambda port: (port[:3], int(port.split("_")[1]))):
        if not port.startswith("out_"):
            continue
        kind, value = mapping.source(port)
        patch_net = module_ports[port]
        if kind == "cell":
            driven.append(port)
            continue
        loads = takers.pop(("patch", patch_net), [])
        if kind == "constant":
            takers.setdefault(("constant", value), []).extend(loads)
        elif value.startswith("in_"):
            takers.setdefault(("layout", module_ports[value]), []).extend(loads)
        else:
            takers.setdefault(("patch", module_ports[mapping.resolve(value)]), []).extend(loads)

    # A patch net takes over a layout net whose loads all move to it and
    # whose driver the patch removes: that driver lets go of the net
    realized = {}
    for port in driven:
        net = module_ports[port]
        loads = takers.get(("patch", net), [])
        best = None
        for old in sorted({metal.current(inst, pin) for inst, pin in loads}):
            driver = layout.driver.get(old)
            if driver is None or driver[0] not in removed or old in layout.netlist.outputs:
                continue
            if not set(layout.loads.get(old, [])) <= set(loads):
                continue
            if best is None or len(layout.loads[old]) > len(layout.loads[best]):
                best = old
        if best is not None:
            realized[net] = best
            metal.freed.add(layout.driver[best])
        else:
            realized[net] = metal.net()

    # Places that each mapped net ties to: the driver of a layout net that it
    # reads, or the loads of a patch net that it gives
    def anchors(alternative, net):
        net = alternative.resolve(net)
        if net.startswith("in_"):
            place = metal.place_of_driver(module_ports[net])
            return [place] if place else []
        for port in driven:
            if alternative.resolve(port) == net:
                return [places[inst] for inst, _ in takers.get(("patch", module_ports[port]), []) if inst in places]
        return []

    def plan(alternative, ports, taken):
        """Greedy places of one unit's cells on free spares, and its cost."""
        names = set()
        for port in ports:
            names |= alternative.cone(port)
        nets = {}
        for name in names:
            master, pins = alternative.netlist.instances[name]
            for pin, net in pins.items():
                net = alternative.resolve(net)
                if net not in CONSTANT:
                    nets.setdefault(net, []).append(name)
        fixed = {net: anchors(alternative, net) for net in nets}
        chosen = {}
        free = {master: [spare for spare in metal.free.get(master, []) if spare not in taken]
                for master in {alternative.netlist.instances[name][0] for name in names}}
        while len(chosen) < len(names):
            spots = {}
            for _ in range(4):
                for name in names:
                    if name in chosen:
                        continue
                    points = []
                    for net, members in nets.items():
                        if name not in members:
                            continue
                        points += fixed[net]
                        points += [places[chosen[other]] if other in chosen else spots[other]
                                   for other in members if other != name and (other in chosen or spots.get(other))]
                    if points:
                        spots[name] = mean(points)
            best = None
            for name in names - set(chosen):
                if name not in spots:
                    continue
                master = alternative.netlist.instances[name][0]
                options = [spare for spare in free[master] if spare not in chosen.values()]
                if not options:
                    return None
                spare = min(options, key=lambda s: (distance(places[s], spots[name]), s))
                key = (distance(places[spare], spots[name]), name)
                if best is None or key < best[0]:
                    best = (key, name, spare)
            if best is None:
                fail(f"mapped cells of {', '.join(ports)} connect no placed cell")
            chosen[best[1]] = best[2]
        cost = CELL_UM * len(names)
        for net, members in nets.items():
            cost += hpwl(fixed[net] + [places[chosen[name]] for name in members])
        return cost, chosen

    # The unit whose best mapping costs most picks its spares first, and each
    # unit takes the mapping that costs it least on the spares still free
    units = Units(change, module_ports, alternatives).list
    taken = set()
    committed = []
    left = [ports for ports in units if any(port in driven for port in ports)]
    while left:
        hardest = None
        for ports in left:
            options = []
            for name, alternative in sorted(alternatives.items()):
                result = plan(alternative, ports, taken)
                if result is not None:
                    options.append((result[0], name, result[1]))
            if not options:
                fail(f"no free spares left for {', '.join(module_ports[port] for port in ports)}")
            cost, name, chosen = min(options, key=lambda option: (option[0], option[1]))
            if hardest is None or cost > hardest[0]:
                hardest = (cost, ports, name, chosen)
        cost, ports, name, chosen = hardest
        left.remove(ports)
        taken |= set(chosen.values())
        committed.append((ports, name, chosen, cost))

    assigned = {}
    for ports, name, chosen, cost in committed:
        alternative = alternatives[name]
        label = ", ".join(module_ports[port] for port in ports)
        port_net = {port: module_ports[port] for port in module_ports if port.startswith("in_")}
        for port in ports:
            if port in driven:
                port_net[alternative.resolve(port)] = realized[module_ports[port]]
        internal = {}
        for cell_name, spare in sorted(chosen.items()):
            master, pins = alternative.netlist.instances[cell_name]
            metal.take_named(spare, master, f"{label} ({name})")
            assigned[(name, cell_name)] = spare
            for pin, net in pins.items():
                net = alternative.resolve(net)
                if net in CONSTANT:
                    if CONSTANT[net] is False:
                        continue
                    target = metal.constant(1, places[spare], f"{spare}/{pin}")
                elif net in port_net:
                    target = port_net[net]
                else:
                    if net not in internal:
                        internal[net] = metal.net()
                    target = internal[net]
                metal.move(spare, pin, target)
    mapped_costs = [(ports, name, cost) for ports, name, _, cost in committed]

    # A register that the new netlist makes of another kind keeps its cell
    # and takes its new D or RESET_B by metal, unless --flops spare asks for
    # a spare flop. That flop joins the register's clock leaf net, and the
    # layout register keeps its clock, inputs and scan path while its other
    # loads move to the spare. SCD and SCE of the spare stay tied.
    flop_rows = []
    for old, pins in sorted(change.flops.items() if args.flops == "spare" else []):
        old_master, old_pins = layout.netlist.instances[old]
        clock = old_pins.get("CLK")
        output = old_pins.get("Q")
        if clock is None or output is None:
            fail(f"register {old} has no clock or no output net")
        if output in layout.netlist.outputs:
            fail(f"register {old} drives port {output}, which a spare flop can't take over")
        scan = [(inst, pin) for inst, pin in layout.loads.get(output, [])
                if inst != "=" and pin == "SCD"]
        functional = [(inst, pin) for inst, pin in layout.loads.get(output, [])
                      if (inst, pin) not in scan]
        points = [metal.places[inst] for inst, _ in functional if inst in metal.places]
        for net in (old_pins.get("D"), clock, old_pins.get("RESET_B")):
            place = metal.place_of_driver(net) if net else None
            if place:
                points.append(place)
        if not points:
            fail(f"register {old} connects no placed cell")
        spot = mean(points)
        spare = metal.take(FLOP, spot, f"register {old}")
        connections = {"CLK": clock}
        for pin in ("D", "RESET_B"):
            kind, value = pins.get(pin, ("layout", old_pins.get(pin)))
            if kind == "constant":
                connections[pin] = ("constant", value)
            elif kind == "patch":
                connections[pin] = realized[value]
            else:
                connections[pin] = value
        for pin, target in connections.items():
            if isinstance(target, tuple):
                if target[1] == 0:
                    continue
                target = metal.constant(1, places[spare], f"{spare}/{pin}")
            metal.move(spare, pin, target)
        if scan:
            scan_net = metal.net()
            metal.move(old, "Q", scan_net)
            for inst, pin in scan:
                metal.move(inst, pin, scan_net)
        else:
            metal.freed.add((old, "Q"))
        metal.move(spare, "Q", output)
        metal.clocks.append(clock)
        flop_rows.append((old, spare, clock, len(functional), len(scan)))

    # Endpoints onto their nets
    for (kind, value), loads in sorted(takers.items(), key=lambda item: str(item[0])):
        if kind == "patch":
            target = realized[value]
        elif kind == "layout":
            target = value
        else:
            target = None
        for inst, pin in loads:
            if inst == "port":
                fail(f"endpoint on port {pin}: a metal patch moves no port")
            net = target
            if net is None:
                net = metal.constant(value, places[inst], f"{inst}/{pin}")
            metal.move(inst, pin, net)

    # Outputs that lose every load let go of their nets, and the cells stay
    # where they are. Besides the cells that the patch removes, this takes
    # cells that the patch leaves without loads but keeps, as it does where
    # one of its own net names is also a layout net's.
    def is_input(inst, pin):
        master = metal.used[inst][0] if inst in metal.used else layout.netlist.instances[inst][0]
        return pin in change.cells[master].inputs

    loaded = {net for (inst, pin), net in metal.moves.items() if is_input(inst, pin)}
    for net, loads in sorted(layout.loads.items()):
        if net in loaded or net in layout.netlist.outputs:
            continue
        if any(load[0] == "=" or metal.current(*load) == net for load in loads):
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "=" or driver in metal.freed or SPARE.match(driver[0]):
            continue
        if metal.current(*driver) != net:
            continue
        metal.freed.add(driver)
        if driver[0] not in removed:
            change.notes.append(f"{driver[0]} loses every load, though the patch does not remove it")
    write_patch(args, metal, change, assigned, flop_rows, checked, realized, mapped_costs)


def write_patch(args, metal, change, assigned, flop_rows, checked, realized, mapped_costs):
    layout = change.layout
    places = metal.places
    lines = [f"# Metal-only patch, written by eco/metal_map.py from {args.patch}"]
    for name in metal.new_nets:
        lines.append(f"net\t{name}")
    for spare, (master, purpose, _) in sorted(metal.used.items()):
        lines.append(f"use\t{spare}\t{master}\t{purpose}")
    for name, pin in sorted(metal.freed):
        lines.append(f"free\t{name}\t{pin}")
    for (inst, pin), net in sorted(metal.moves.items()):
        lines.append(f"pin\t{inst}\t{pin}\t{net}")
    for net in metal.clocks:
        lines.append(f"clock\t{net}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Register of the RTL and the spare flop that now holds it, for the
    # equivalence proof, which would pair the register with the old cell
    with open(args.pairs, "w") as out:
        out.write("# RTL register, cell that holds it\n")
        for old, spare, *_ in flop_rows:
            out.write(f"{register_base(old)}\t{spare}\n")

    # Sign-off's frozen check counts a spare flop on a leaf net as a change
    # of the clock tree. Its configuration includes this list, so that only
    # the flops in use are excepted.
    flops = ", ".join(f'"{spare}"' for spare in sorted(row[1] for row in flop_rows))
    with open(args.frozen_except, "w") as out:
        out.write(f"# Generated by eco/metal_map.py from {args.patch}, do not edit\n")
        out.write("# Spare flops that hold a register of the patch\n")
        out.write("[frozen]\n")
        out.write(f"except = [{flops}]\n")

    # Loads and drivers of each used spare after the patch
    pins_on = {}
    for (inst, pin), net in metal.moves.items():
        pins_on.setdefault(net, []).append((inst, pin))

    def members(net):
        found = []
        for inst, pin in layout.loads.get(net, []) + ([layout.driver[net]] if net in layout.driver else []):
            if inst == "=" or metal.current(inst, pin) != net:
                continue
            found.append((inst, pin))
        for inst, pin in pins_on.get(net, []):
            if (inst, pin) not in found:
                found.append((inst, pin))
        return found

    rows = []
    for spare, (master, purpose, _) in sorted(metal.used.items()):
        cell = change.cells[master]
        loads = []
        drivers = []
        for (inst, pin), net in metal.moves.items():
            if inst != spare:
                continue
            for other, other_pin in members(net):
                if other == spare or other not in places:
                    continue
                other_master = layout.netlist.instances[other][0] if other in layout.netlist.instances else None
                other_cell = change.cells.get(other_master) if other_master else None
                is_output = other_cell is not None and other_pin in other_cell.outputs
                if pin in cell.outputs and not is_output:
                    loads.append(distance(places[spare], places[other]))
                elif pin in cell.inputs and is_output:
                    drivers.append(distance(places[spare], places[other]))
        group = SPARE.match(spare).group(1)
        rows.append((spare, KINDS.get(master, master), group, purpose,
                     max(loads) if loads else 0.0, max(drivers) if drivers else 0.0, len(loads)))

    by_kind = {}
    for spare, kind, *_ in rows:
        by_kind[kind] = by_kind.get(kind, 0) + 1
    with open(args.report, "w") as report:
        report.write(f"Metal-only patch, written by eco/metal_map.py from {args.patch}\n\n")
        report.write(f"patch cells                {len(change.patch.cells)}\n")
        report.write(f"patch endpoints            {len(change.patch.endpoints)}\n")
        report.write(f"patch cells removed        {len(change.patch.removed)} (left in place)\n")
        report.write(f"mapped cells               {len(assigned)}\n")
        report.write(f"outputs checked            {checked} in each mapping (1024 random input vectors)\n")
        report.write(f"spares used                {len(metal.used)}\n")
        for kind in sorted(by_kind):
            report.write(f"  {kind:<8} {by_kind[kind]}\n")
        report.write(f"groups used                {len({row[2] for row in rows})}\n")
        report.write(f"outputs let go             {len(metal.freed)}\n")
        report.write(f"nets made                  {len(metal.new_nets)}\n")
        report.write(f"pins moved                 {len(metal.moves)}\n")
        report.write(f"layout nets taken over     {sum(1 for net in realized.values() if not net.startswith(NET_PREFIX))}\n")
        report.write(f"clock nets opened          {len(metal.clocks)}\n")
        for net in metal.clocks:
            report.write(f"  {net}\n")
        if rows:
            report.write(f"farthest load              {max(row[4] for row in rows):.1f} um\n")
            report.write(f"farthest driver            {max(row[5] for row in rows):.1f} um\n")
        report.write("\nSpares used, with the distance (um, Manhattan) to their farthest load and driver:\n")
        report.write(f"  {'spare':<20} {'kind':<6} {'group':<6} {'load':>8} {'driver':>8} {'loads':>5}  for\n")
        for spare, kind, group, purpose, load, driver, count in rows:
            report.write(f"  {spare:<20} {kind:<6} {group:<6} {load:8.1f} {driver:8.1f} {count:5d}  {purpose}\n")
        report.write("\nMapping of each unit, in the order that took spares, with its cost (um of wire, "
                     f"{CELL_UM:.0f} a cell):\n")
        for ports, name, cost in mapped_costs:
            report.write(f"  {', '.join(ports):<16} {name:<6} {cost:8.1f}\n")
        if flop_rows:
            report.write("\nRegisters replaced by spare flops:\n")
            for old, spare, clock, functional, scan in flop_rows:
                report.write(f"  {old} by {spare} on clock net {clock}, {functional} functional loads "
                             f"on the spare, {scan} scan loads kept\n")
        if change.notes:
            report.write("\nNotes:\n")
            for note in change.notes:
                report.write(f"  {note}\n")
    print(open(args.report).read(), end="")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    registers = commands.add_parser("registers")
    registers.add_argument("--lib", action="append", required=True)
    registers.add_argument("--lef", action="append", default=[])
    registers.add_argument("--layout", required=True)
    registers.add_argument("--new", required=True)
    registers.add_argument("--out", required=True)
    registers.add_argument("--table", required=True)

    def common(sub):
        sub.add_argument("--lib", action="append", required=True)
        sub.add_argument("--lef", action="append", default=[])
        sub.add_argument("--layout", required=True)
        sub.add_argument("--new", required=True)
        sub.add_argument("--patch", required=True)
        sub.add_argument("--registers", required=True)
        sub.add_argument("--ports", required=True)

    module = commands.add_parser("module")
    common(module)
    module.add_argument("--module", required=True)
    module.add_argument("--subsets", required=True)

    assign = commands.add_parser("assign")
    common(assign)
    assign.add_argument("--mapped-dir", required=True)
    assign.add_argument("--def", dest="def_file", required=True)
    assign.add_argument("--cell-lef", required=True)
    assign.add_argument("--flops", choices=("rewire", "spare"), default="rewire")
    assign.add_argument("--out", required=True)
    assign.add_argument("--report", required=True)
    assign.add_argument("--pairs", required=True)
    assign.add_argument("--frozen-except", required=True)

    args = parser.parse_args()
    {"registers": command_registers, "module": command_module, "assign": command_assign}[args.command](args)


if __name__ == "__main__":
    main()
