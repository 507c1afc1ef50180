#!/usr/bin/env python3
# ==============================================================================
# func_diff.py    Functional patch from a new netlist onto a layout
# ==============================================================================
"""Finds the endpoints whose logic differs between the layout netlist and a
newly synthesized netlist, and writes the patch that gives the layout the
new logic: new cells copied from the new netlist down to nets that the
layout already carries, endpoints moved to them, and the layout cells that
no load is left on.

Nets are matched by simulation signatures: flops, memories and ports are
the shared inputs, scan_en is 0, and every other input is drawn at random.
Equal signatures only propose a match; the equivalence proof of the patched
netlist decides.

New cells and nets are named PREFIX_N and PREFIX_net_N. A name that the
layout netlist already holds is refused, so each change needs a prefix of
its own.

Usage: func_diff.py --lib LIB ... --lef LEF ... --layout LAYOUT.v
                    --new NEW.v --prefix PREFIX --patch OUT.tsv --report OUT.txt
"""

import argparse
import re
import sys

import numpy as np

WORDS = 16
SEED = 12
HELD_LOW = {"scan_en"}


def fail(message):
    sys.exit(f"FAIL func_diff: {message}")


# ------------------------------------------------------------------------------
# Liberty and LEF
# ------------------------------------------------------------------------------

def groups(text, keyword):
    """Name and body of each top-level group KEYWORD (NAME) { ... } in text."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        index = match.end()
        while depth:
            close = text.find("}", index)
            opening = text.find("{", index)
            if close < 0:
                fail(f"unbalanced group {keyword} {match.group(1)}")
            if 0 <= opening < close:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = close + 1
        found.append((match.group(1), text[match.end():index - 1], match.start()))
    return found


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(path, cells):
    text = open(path).read()
    for name, body, _ in groups(text, "cell"):
        cell = Cell(name)
        cell.sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
        for pin, pin_body, _ in groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction is None:
                continue
            if direction.group(1) == "input":
                cell.inputs.append(pin)
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    cell.clocks.add(pin)
            elif direction.group(1) == "output":
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                cell.outputs[pin] = function.group(1) if function else None
        if any(function is None or re.search(r"\b(IQ|IQN|int_\w+)\b", function)
               for function in cell.outputs.values()):
            cell.sequential = True
        cells[name] = cell


def read_macro_lef(path, cells):
    text = open(path).read()
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        cell = Cell(macro.group(1))
        cell.sequential = True
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            use = re.search(r"USE\s+(\w+)", pin.group(2))
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if direction and direction.group(1) == "OUTPUT":
                cell.outputs[pin.group(1)] = None
            else:
                cell.inputs.append(pin.group(1))
                if use and use.group(1) == "CLOCK":
                    cell.clocks.add(pin.group(1))
        cells[cell.name] = cell


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
    return compile(expression, text, "eval")


# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){}.,;=\[\]:]|\S")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return re.sub(r"\s+", "", token)


class Netlist:
    """One flat module: instances with their pin nets, ports and assigns."""

    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.wires = []
        self.assigns = []
        statements = self.statements(text)
        for words in statements:
            head = words[0]
            if head in ("module", "endmodule"):
                continue
            if head == "wire":
                self.wires.extend(self.declared(words))
            elif head in ("input", "output", "inout"):
                (self.inputs if head == "input" else self.outputs).extend(self.declared(words))
            elif head == "assign":
                self.assigns.append((net_name(words[1]), net_name(words[3])))
            else:
                self.instance(words)

    @staticmethod
    def statements(text):
        words = []
        for token in TOKEN.findall(text):
            if token == ";":
                if words:
                    yield words
                words = []
            elif token == "endmodule":
                words = []
            else:
                words.append(token)

    @staticmethod
    def declared(words):
        """Bits of a port or wire declaration."""
        width = None
        rest = words[1:]
        if rest[0] == "[":
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        bits = []
        for word in rest:
            if word == ",":
                continue
            name = net_name(word)
            bits.extend([name] if width is None else [f"{name}[{i}]" for i in range(min(width), max(width) + 1)])
        return bits

    def names(self):
        """Every instance and net name of the module, buses also whole."""
        found = set(self.instances) | set(self.inputs) | set(self.outputs) | set(self.wires)
        for _, pins in self.instances.values():
            found.update(net for net in pins.values() if net is not None)
        for target, source in self.assigns:
            found.update((target, source))
        found.update({name.rsplit("[", 1)[0] for name in found if name.endswith("]")})
        return found

    def instance(self, words):
        master, name = words[0], net_name(words[1])
        pins = {}
        index = 2
        while index < len(words):
            if words[index] == "." and index + 2 < len(words):
                pin = words[index + 1]
                depth = 0
                value = []
                index += 2
                while index < len(words):
                    token = words[index]
                    if token == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    if token == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    value.append(token)
                    index += 1
                if value and value[0] == "{":
                    items = [[]]
                    for token in value[1:-1]:
                        if token == ",":
                            items.append([])
                        else:
                            items[-1].append(token)
                    width = len(items)
                    for bit, item in enumerate(items):
                        pins[f"{pin}[{width - 1 - bit}]"] = self.single(name, pin, item)
                else:
                    pins[pin] = self.single(name, pin, value) if value else None
            index += 1
        self.instances[name] = (master, pins)

    @staticmethod
    def single(name, pin, value):
        if len(value) == 4 and value[1] == "[":
            value = ["".join(value)]
        if len(value) != 1:
            fail(f"unparsed connection of {name}/{pin}: {' '.join(value)}")
        return net_name(value[0])


CONSTANT = {"1'b0": False, "1'b1": True}


# ------------------------------------------------------------------------------
# Signatures
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.cells = cells
        self.label = label
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                fail(f"{label}: cell {master} of {name} is in no library")
            cell = cells[master]
            for pin, net in pins.items():
                if net is None or net in CONSTANT:
                    continue
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in netlist.assigns:
            self.driver[target] = ("=", source)
            self.loads.setdefault(source, []).append(("=", target))

    def leaf_key(self, net):
        """Name of the shared input behind a net, or None for logic."""
        if net in self.netlist.inputs:
            return "port:" + net
        source = self.driver.get(net)
        if source is None:
            return "undriven:" + net
        name, pin = source
        if name == "=":
            return None
        master = self.netlist.instances[name][0]
        if self.cells[master].sequential:
            return f"seq:{name}/{pin}"
        return None

    def simulate(self, leaves):
        values = {}
        ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        zeros = np.zeros(WORDS, dtype=np.uint64)
        order = []
        state = {}

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, done = stack.pop()
                if current in values:
                    continue
                if done:
                    evaluate(current)
                    continue
                if state.get(current) == 1:
                    fail(f"{self.label}: combinational loop through {current}")
                state[current] = 1
                stack.append((current, True))
                for source in inputs_of(current):
                    if source not in values:
                        stack.append((source, False))

        def inputs_of(net):
            if net in CONSTANT or self.leaf_key(net) is not None:
                return []
            name, pin = self.driver[net]
            if name == "=":
                return [pin]
            master, pins = self.netlist.instances[name]
            return [pins.get(p) for p in self.cells[master].inputs if pins.get(p) is not None]

        def evaluate(net):
            if net in CONSTANT:
                values[net] = ones if CONSTANT[net] else zeros
                return
            key = self.leaf_key(net)
            if key is not None:
                values[net] = leaves(key)
                return
            name, pin = self.driver[net]
            if name == "=":
                values[net] = values[pin]
                return
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            scope = {"ONE": ones, "ZERO": zeros}
            for input_pin in cell.inputs:
                source = pins.get(input_pin)
                scope[input_pin] = zeros if source is None else values[source]
            values[net] = eval(cell.compiled[pin], {}, scope)

        self.values = values
        self.visit = visit
        return values


def compiled_cells(cells):
    for cell in cells.values():
        cell.compiled = {pin: compile_function(function) for pin, function in cell.outputs.items()
                         if function is not None and not cell.sequential}


def random_leaves():
    drawn = {}

    def leaves(key):
        if key.startswith("port:") and key[5:].split("[")[0] in HELD_LOW:
            return np.zeros(WORDS, dtype=np.uint64)
        if key not in drawn:
            # Each key draws from its own stream, so both designs agree
            stream = np.random.default_rng([SEED, abs(hash_key(key))])
            drawn[key] = stream.integers(0, 2 ** 63, WORDS, dtype=np.uint64) * np.uint64(2) \
                + stream.integers(0, 2, WORDS, dtype=np.uint64)
        return drawn[key]
    return leaves


def hash_key(key):
    value = 0
    for character in key.encode():
        value = (value * 1000003 + character) & 0x7FFFFFFFFFFFFFFF
    return value


def signature(values):
    return values.tobytes()


# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

def endpoints(design):
    """Data inputs of sequential cells and memories, and output ports."""
    found = {}
    for name, (master, pins) in design.netlist.instances.items():
        cell = design.cells[master]
        if not cell.sequential:
            continue
        for pin in cell.inputs:
            if pin in cell.clocks or pin not in pins or pins[pin] is None:
                continue
            found[(name, pin)] = pins[pin]
    for port in design.netlist.outputs:
        found[("port", port)] = port
    return found


def cone(design, nets):
    """Nets in the combinational fan-in of the given nets."""
    found = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in found or net in CONSTANT:
            continue
        found.add(net)
        if design.leaf_key(net) is not None:
            continue
        name, pin = design.driver[net]
        if name == "=":
            stack.append(pin)
            continue
        master, pins = design.netlist.instances[name]
        stack.extend(pins[p] for p in design.cells[master].inputs if pins.get(p))
    return found


def support(design, net, limit=16):
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen or current in CONSTANT:
            continue
        seen.add(current)
        key = design.leaf_key(current)
        if key is not None:
            found.add(key)
        else:
            name, pin = design.driver[current]
            if name == "=":
                stack.append(pin)
                continue
            master, pins = design.netlist.instances[name]
            stack.extend(pins[p] for p in design.cells[master].inputs if pins.get(p))
        if len(found) > limit or len(seen) > 200:
            return None
    return found


def is_buffer(design, net):
    source = design.driver.get(net)
    if source is None or source[0] == "=":
        return False
    master, pins = design.netlist.instances[source[0]]
    cell = design.cells[master]
    return not cell.sequential and cell.outputs.get(source[1]) in ("A", "(A)")


def maximal_xors(design, nets, other_signatures, leaves):
    """XOR nets of the cone whose function the other netlist lacks, with
    their polarity against the plain XOR of their support."""
    xors = {}
    for net in nets:
        if net in CONSTANT or design.leaf_key(net) is not None or is_buffer(design, net):
            continue
        values = design.values[net]
        if signature(values) in other_signatures or signature(~values) in other_signatures:
            continue
        keys = support(design, net)
        if not keys or len(keys) < 2:
            continue
        total = np.zeros(WORDS, dtype=np.uint64)
        for key in keys:
            total ^= leaves(key)
        if (total == values).all():
            xors[net] = False
        elif (total == ~values).all():
            xors[net] = True
    maximal = {}
    for net, polarity in xors.items():
        outputs = []
        for name, pin in design.loads.get(net, []):
            if name == "=":
                continue
            master, pins = design.netlist.instances[name]
            outputs.extend(pins[p] for p in design.cells[master].outputs if pins.get(p))
        if not outputs or not all(output in xors for output in outputs):
            maximal[net] = polarity
    return maximal


def first_endpoints(design, net, depth_limit=4):
    """Sequential inputs and ports that the net reaches over a few gates."""
    found = set()
    frontier = [net]
    seen = {net}
    for depth in range(depth_limit):
        following = []
        for current in frontier:
            if current in design.netlist.outputs:
                found.add(("port", current))
            for name, pin in design.loads.get(current, []):
                if name == "=":
                    following.append(pin)
                    continue
                master, pins = design.netlist.instances[name]
                cell = design.cells[master]
                if cell.sequential:
                    found.add((name, pin))
                    continue
                for output in cell.outputs:
                    target = pins.get(output)
                    if target and target not in seen:
                        seen.add(target)
                        following.append(target)
        frontier = following
    return found


def verify(layout, new, patches, leaves, layout_ends, new_ends):
    """Endpoints that still differ once the patched pins take the new nets."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in layout.netlist.instances.items()}
    for (name, pin), (net, invert) in patches:
        if name == "port":
            continue
        instances[name][1][pin] = ("inv:" if invert else "new:") + net
    patched = Netlist.__new__(Netlist)
    patched.instances = instances
    patched.inputs = layout.netlist.inputs
    patched.outputs = layout.netlist.outputs
    patched.assigns = layout.netlist.assigns
    design = Design(patched, layout.cells, "patched")
    values = design.simulate(leaves)
    for net, invert in {target for _, target in patches}:
        new.visit(net)
        values["new:" + net] = new.values[net]
        values["inv:" + net] = ~new.values[net]
    ports = {pin: ("inv:" if invert else "new:") + net for (name, pin), (net, invert) in patches if name == "port"}
    mismatched = []
    for key, net in new_ends.items():
        if key not in layout_ends:
            continue
        master = new.netlist.instances[key[0]][0] if key[0] != "port" else None
        if master is not None and "gcp" in master:
            continue
        if key[0] == "port":
            ours = ports.get(key[1], layout_ends[key])
        else:
            ours = instances[key[0]][1][key[1]]
        if ours not in values:
            design.visit(ours)
        new.visit(net)
        if signature(values[ours]) != signature(new.values[net]):
            mismatched.append(key)
    return mismatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layout", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    prefix = args.prefix
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", prefix):
        fail(f"prefix '{prefix}' is not a simple Verilog name")

    cells = {}
    for path in args.lef:
        read_macro_lef(path, cells)
    for path in args.lib:
        read_liberty(path, cells)
    compiled_cells(cells)

    layout = Design(Netlist(args.layout), cells, "layout")
    new = Design(Netlist(args.new), cells, "new")
    leaves = random_leaves()
    layout_values = layout.simulate(leaves)
    new_values = new.simulate(leaves)

    # Every net of the layout that carries logic, by signature
    for net in list(layout.driver) + layout.netlist.inputs:
        layout.visit(net)
    by_signature = {}
    for net, values in layout_values.items():
        if net in CONSTANT:
            continue
        by_signature.setdefault(signature(values), []).append(net)

    def rank(net):
        source = layout.driver.get(net)
        if source is None or source[0] == "=":
            return (0, net)
        master, pins = layout.netlist.instances[source[0]]
        cell = cells[master]
        identity = not cell.sequential and list(cell.outputs.values()) in (["A"], ["(A)"])
        return (1 if identity else 0, net)

    # Endpoints of both designs, paired by instance and pin
    layout_ends = endpoints(layout)
    new_ends = endpoints(new)
    changed = []
    gates_new = []
    for key, net in sorted(new_ends.items()):
        master = new.netlist.instances[key[0]][0] if key[0] != "port" else None
        if master is not None and "gcp" in master:
            gates_new.append((key, net))
            continue
        if key not in layout_ends:
            fail(f"endpoint {key[0]}/{key[1]} of the new netlist is not in the layout")
        new.visit(net)
        layout.visit(layout_ends[key])
        if signature(new_values[net]) != signature(layout_values[layout_ends[key]]):
            changed.append(key)

    # Clock gates stay as placed. An enable that synthesis now writes in
    # another form is listed, and the equivalence proof of the patched
    # netlist with the new RTL decides whether the layout's gate serves.
    gates_differing = []
    layout_gate_enables = {}
    for key, net in layout_ends.items():
        master = layout.netlist.instances[key[0]][0] if key[0] != "port" else None
        if master is not None and "gcp" in master and key[1] == "GATE":
            layout.visit(net)
            layout_gate_enables.setdefault(signature(layout_values[net]), []).append(key[0])
    for key, net in gates_new:
        if key[1] != "GATE":
            continue
        new.visit(net)
        if signature(new_values[net]) not in layout_gate_enables:
            gates_differing.append(key[0])

    # New cells: the cone of each changed endpoint down to nets the layout has
    created = {}
    new_nets = {}
    made_nets = []
    connections = []
    inverters = {}
    counter = [0]

    def layout_net_for(net):
        """A layout net with the function of new net, made if need be."""
        if net in CONSTANT:
            return net
        values = new_values[net]
        match = by_signature.get(signature(values))
        if match:
            return min(match, key=rank)
        complement = by_signature.get(signature(~values))
        if complement:
            return inverted(min(complement, key=rank))
        return build(net)

    def inverted(net):
        if net not in inverters:
            name = f"{prefix}_{counter[0]}"
            counter[0] += 1
            output_net = f"{prefix}_net_{len(made_nets)}"
            made_nets.append(output_net)
            created[name] = ("sg13g2_inv_1", {"A": net, "Y": output_net})
            inverters[net] = output_net
        return inverters[net]

    def build(net):
        if net in new_nets:
            return new_nets[net]
        source = new.driver.get(net)
        if source is None or source[0] == "=" or cells[new.netlist.instances[source[0]][0]].sequential:
            fail(f"new net {net} has no layout net and no combinational driver")
        name, pin = source
        master, pins = new.netlist.instances[name]
        cell = cells[master]
        layout_name = f"{prefix}_{counter[0]}"
        counter[0] += 1
        output_net = f"{prefix}_net_{len(made_nets)}"
        made_nets.append(output_net)
        new_nets[net] = output_net
        mapping = {}
        for input_pin in cell.inputs:
            if pins.get(input_pin) is None:
                continue
            new.visit(pins[input_pin])
            mapping[input_pin] = layout_net_for(pins[input_pin])
        mapping[pin] = output_net
        created[layout_name] = (master, mapping)
        return output_net

    # Hash-like changes: nets that are an XOR of flops or ports, carry a
    # function that only one netlist has, and feed no further XOR. Each such
    # net of the layout is paired with the one of the new netlist that
    # reaches the same endpoints first, and its loads take the new function.
    layout_cone = cone(layout, [layout_ends[key] for key in changed])
    new_cone = cone(new, [new_ends[key] for key in changed])
    new_signatures = {signature(values) for values in new_values.values()}
    layout_signatures = set(by_signature)
    old_xors = maximal_xors(layout, layout_cone, new_signatures, leaves)
    new_xors = maximal_xors(new, new_cone, layout_signatures, leaves)
    old_reach = {net: first_endpoints(layout, net) for net in old_xors}
    new_reach = {net: first_endpoints(new, net) for net in new_xors}
    pairs = []
    for net, reach in sorted(old_reach.items()):
        scored = [(len(reach & theirs) / len(reach | theirs), other) for other, theirs in new_reach.items()
                  if reach & theirs]
        if not scored:
            continue
        score, other = max(scored)
        invert = old_xors[net] != new_xors[other]
        pairs.append((net, other, invert, score))

    patches = []
    for net, other, invert, _ in pairs:
        for load in layout.loads.get(net, []):
            if load[0] == "=":
                fail(f"XOR net {net} of the layout feeds an assignment")
            patches.append((load, (other, invert)))

    # The patched layout, simulated again: every endpoint must now match the
    # new netlist, else its whole cone is copied
    fallback = []
    for attempt in range(2):
        mismatched = verify(layout, new, patches, leaves, layout_ends, new_ends)
        if not mismatched:
            break
        fallback.extend(mismatched)
        for key in mismatched:
            patches = [(load, target) for load, target in patches if load != key]
            patches.append((key, (new_ends[key], False)))
    else:
        fail(f"{len(mismatched)} endpoints still differ from the new netlist")

    for load, (net, invert) in patches:
        new.visit(net)
        target = layout_net_for(net)
        if invert:
            target = inverted(target)
        connections.append((load, target))

    # Layout cells left without loads once the endpoints have moved
    loads = {net: list(entries) for net, entries in layout.loads.items()}
    def pin_net(key):
        name, pin = key
        if name == "port":
            return pin
        return layout.netlist.instances[name][1][pin]

    for key, _ in connections:
        old = pin_net(key)
        loads[old] = [entry for entry in loads.get(old, []) if entry != key]
    used = {net for _, (_, mapping) in created.items() for net in mapping.values()}
    used |= {net for _, net in connections}
    removed = []
    queue = [pin_net(key) for key, _ in connections]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used or net in layout.netlist.outputs:
            continue
        source = layout.driver.get(net)
        if source is None or source[0] == "=":
            continue
        name, _ = source
        master, pins = layout.netlist.instances[name]
        cell = cells[master]
        if cell.sequential or name in removed:
            continue
        if any(loads.get(pins.get(out)) for out in cell.outputs):
            continue
        removed.append(name)
        for input_pin in cell.inputs:
            source_net = pins.get(input_pin)
            if source_net is None or source_net in CONSTANT:
                continue
            loads[source_net] = [entry for entry in loads.get(source_net, []) if entry[0] != name]
            queue.append(source_net)

    # A later change must not take over the cells and nets of an earlier one
    taken = layout.netlist.names()
    clashes = sorted(name for name in list(created) + made_nets if name in taken)
    if clashes:
        fail(f"{len(clashes)} new names of prefix {prefix} are in the layout netlist already "
             f"({', '.join(clashes[:4])}{', ...' if len(clashes) > 4 else ''}); give this change a prefix of its own")

    # Patch and report
    with open(args.patch, "w") as patch:
        patch.write("# generated by eco/func_diff.py, do not edit\n")
        for name, (master, mapping) in sorted(created.items(), key=lambda item: int(item[0].split("_")[-1])):
            patch.write(f"cell\t{name}\t{master}\n")
        for net in made_nets:
            patch.write(f"net\t{net}\n")
        for name, (master, mapping) in sorted(created.items(), key=lambda item: int(item[0].split("_")[-1])):
            for pin, net in sorted(mapping.items()):
                patch.write(f"connect\t{name}\t{pin}\t{net}\n")
        for (name, pin), net in connections:
            patch.write(f"endpoint\t{name}\t{pin}\t{net}\n")
        for name in sorted(removed):
            patch.write(f"remove\t{name}\t{layout.netlist.instances[name][0]}\n")

    kinds = {}
    for master, _ in created.values():
        kinds[master] = kinds.get(master, 0) + 1
    with open(args.report, "w") as report:
        report.write("Functional patch, generated by eco/func_diff.py\n\n")
        report.write(f"endpoints compared  {len(new_ends)}\n")
        report.write(f"endpoints changed   {len(changed)}\n")
        report.write(f"cells added         {len(created)}\n")
        report.write(f"cells removed       {len(removed)}\n")
        for master in sorted(kinds):
            report.write(f"  added {master:<22} {kinds[master]}\n")
        report.write(f"XOR nets replaced   {len(pairs)}\n")
        report.write(f"cones copied whole  {len(fallback)}\n")
        report.write(f"gate enables in another form  {len(gates_differing)}\n")
        for name in gates_differing:
            report.write(f"  kept {name}\n")
        report.write("\nXOR nets of the layout and the new netlist, paired by the endpoints they reach first:\n")
        for net, other, invert, score in pairs:
            report.write(f"  {net:<14} {other:<14} {'inverted' if invert else 'same polarity':<14} {score:.2f}\n")
        report.write("\nEndpoints whose cone is copied whole:\n")
        for name, pin in fallback:
            report.write(f"  {name}/{pin}\n")
        report.write("\nChanged endpoints:\n")
        for name, pin in changed:
            report.write(f"  {name}/{pin}\n")
    print(f"func_diff: {len(changed)} endpoints changed, {len(created)} cells added, {len(removed)} removed")


if __name__ == "__main__":
    main()
