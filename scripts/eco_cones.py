#!/usr/bin/env python3
# ===========================================================================
# eco_cones.py: logic that a functional ECO brings into the layout
# ===========================================================================
"""Compare the netlist of the patched RTL with the final netlist of the
layout and write the edits that make the layout do what the patched netlist
does, as a Tcl file for the layout ECO stage.

A register is a target when only the patched netlist has it, when its data
input reads a register that only the patched netlist has, or when the two
netlists give its data input other values on the same random values of
every register, macro output and input port (1,024 patterns at once).
Random patterns can miss a change behind a rare condition, so the first two
rules carry the ECO, and the sign-off equivalence check proves the result.
Any other compared point that differs (a macro input, a clock gate enable,
an output port) stops the script.

Each target's fan-in cone is copied from the patched netlist, cell by cell,
back to register and macro outputs and input ports, which the layout
already has. Nothing in between is shared with the layout's logic, so the
copy is exact by construction. Old gates that fed only a target's data input
are left for the layout stage to sweep.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1

# Scan ports have no function in the netlist of the RTL
HELD_PORTS = {"scan_en": 0, "scan_mode": 0}
SKIPPED_OUTPUTS = re.compile(r"^scan_out\[")

# Pins that carry a clock or scan data, not compared
CLOCK_PINS = {"CLK", "clk", "GCLK"}
SCAN_PINS = {"SI", "SE"}


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.gate = False
        self.macro = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        macro_lib = "fakeram" in path
        cell = None
        pin = None
        direction = None
        for line in text.splitlines():
            line = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell.macro = macro_lib
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                direction = None
                continue
            if re.match(r"(ff|latch)\s*\(", line):
                cell.sequential = True
            if line.startswith("clock_gating_integrated_cell"):
                cell.gate = True
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin is not None:
                direction = match.group(1)
                if direction == "input" and pin not in cell.inputs:
                    cell.inputs.append(pin)
                elif direction == "output" and pin not in cell.outputs:
                    cell.outputs[pin] = None
                continue
            match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
            if match and pin is not None and direction == "output":
                cell.outputs[pin] = match.group(1)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s~&|^()]+", expression):
        raise ValueError(f"function not understood: {text}")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return [], lambda values: value
    code = compile(expression, "<function>", "eval")
    return names, lambda values: eval(code, {}, values) & MASK


# ---------------------------------------------------------------------------
# Flat Verilog netlist
# ---------------------------------------------------------------------------
IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


def split_connection(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        inner = expression[1:-1]
        return [net_name(part) for part in re.findall(r"\\\S+|[^,\s]+", inner)]
    return [net_name(expression)]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self._statements(body):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "wire", "inout"):
                self._declare(keyword, statement)
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[net_name(left)] = net_name(right)
            else:
                self._instance(statement)

    @staticmethod
    def _statements(body):
        # Escaped names may hold ';' only in theory, so a plain split serves
        start = 0
        for match in re.finditer(r";", body):
            yield body[start:match.start()]
            start = match.end()

    def _declare(self, keyword, statement):
        match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
        names = [net_name(part) for part in re.findall(r"\\\S+|[^,\s]+", match.group(5))]
        for name in names:
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                bits = [f"{name}[{index}]" for index in range(max(high, low), min(high, low) - 1, -1)]
            else:
                bits = [name]
            if keyword == "input":
                self.inputs.extend(bits)
            elif keyword == "output":
                self.outputs.extend(bits)

    def _instance(self, statement):
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"statement not understood: {statement[:120]}")
        instance = Instance(net_name(match.group(2)), match.group(1))
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
            instance.pins[pin] = split_connection(expression)
        self.instances[instance.name] = instance


# ---------------------------------------------------------------------------
# Simulation by random patterns
# ---------------------------------------------------------------------------
def pattern(key):
    return random.Random(key).getrandbits(WIDTH)


def constant(name):
    match = re.fullmatch(r"\d*'[bh]([01])", name)
    if match:
        return MASK if match.group(1) == "1" else 0
    return None


class Simulation:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.functions = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        for name in netlist.inputs:
            self.values[name] = HELD_PORTS.get(name.split("[")[0], pattern("port " + name))
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise ValueError(f"no Liberty view of {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin in cell.outputs:
                    for index, bit in enumerate(reversed(bits)):
                        self.driver[bit] = (instance, pin, index)
                        if cell.sequential or cell.gate or cell.macro:
                            self.values[bit] = pattern(f"state {instance.name} {pin} {index}")
                else:
                    for bit in bits:
                        self.loads[bit].append((instance, pin))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master].outputs[pin]
            if text is None:
                raise ValueError(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(text)
        return self.functions[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            fixed = constant(current)
            if fixed is not None:
                self.values[current] = fixed
                stack.pop()
                continue
            if current in self.netlist.aliases:
                source = self.netlist.aliases[current]
                if source in self.values:
                    self.values[current] = self.values[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            if current not in self.driver:
                raise ValueError(f"net {current} has no driver")
            instance, pin, _ = self.driver[current]
            names, evaluate = self.function(instance.master, pin)
            missing = [instance.pins[name][0] for name in names
                       if instance.pins[name][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = evaluate({name: self.values[instance.pins[name][0]] for name in names})
            stack.pop()
        return self.values[net]


# ---------------------------------------------------------------------------
# Comparison points
# ---------------------------------------------------------------------------
def points(simulation):
    """Value of each compared input, keyed by instance, pin and bit."""
    netlist = simulation.netlist
    result = {}
    for instance in netlist.instances.values():
        cell = simulation.cells[instance.master]
        if not (cell.sequential or cell.gate or cell.macro):
            continue
        for pin, bits in instance.pins.items():
            if pin in cell.outputs or pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            for index, bit in enumerate(reversed(bits)):
                result[(instance.name, pin, index)] = simulation.value(bit)
    for name in netlist.outputs:
        if not SKIPPED_OUTPUTS.match(name):
            result[("port", name, 0)] = simulation.value(name)
    return result


# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="final netlist of the layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--scan-twin", action="append", default=[], metavar="FLOP=TWIN",
                        help="scan flop that takes the place of a plain flop")
    parser.add_argument("--prefix", default="eco_", help="name prefix of added cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    args = parser.parse_args()

    twins = dict(item.split("=", 1) for item in args.scan_twin)
    cells = read_liberty(args.lib)
    patched = Simulation(Netlist(args.patched), cells)
    layout = Simulation(Netlist(args.layout), cells)

    patched_points = points(patched)
    layout_points = points(layout)
    new_registers = {name for name, instance in patched.netlist.instances.items()
                     if name not in layout.netlist.instances
                     and cells[instance.master].sequential and not cells[instance.master].gate}

    # Register outputs and other starting points of each compared input
    def sources(net, seen):
        stack = [net]
        found = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            current = patched.netlist.aliases.get(current, current)
            if current not in patched.driver:
                continue
            instance = patched.driver[current][0]
            cell = cells[instance.master]
            if cell.sequential or cell.gate or cell.macro:
                found.add(instance.name)
                continue
            for pin in cell.inputs:
                stack.extend(instance.pins.get(pin, [])[:1])
        return found

    targets = []
    unsupported = []
    for key, value in sorted(patched_points.items()):
        name, pin, index = key
        instance = patched.netlist.instances.get(name)
        is_register = instance is not None and cells[instance.master].sequential \
            and not cells[instance.master].gate
        net = instance.pins[pin][::-1][index] if instance is not None else name
        reads_new = bool(sources(net, set()) & new_registers)
        differs = key not in layout_points or layout_points[key] != value
        if not (reads_new or differs):
            continue
        if is_register and pin == "D":
            targets.append(name)
        else:
            unsupported.append(key)
    removed = [key for key in layout_points if key not in patched_points
               and key[0] in patched.netlist.instances]
    if unsupported or removed:
        for key in unsupported + removed:
            print(f"eco_cones: changed point that is not a register input: {key}", file=sys.stderr)
        return 1

    added_registers = sorted(name for name in targets if name in new_registers)
    changed_registers = sorted(name for name in targets if name not in new_registers)
    missing = new_registers - set(added_registers)
    if missing:
        print(f"eco_cones: new registers that no compared input reaches: {sorted(missing)}", file=sys.stderr)
        return 1

    # Copy each target's cone back to outputs of registers, macros and gates,
    # and to input ports
    register_outputs = {name: f"{args.prefix}register_{index + 1}"
                        for index, name in enumerate(added_registers)}
    added_cells = {}
    net_refs = {}
    counter = [0]

    def reference(net):
        net = patched.netlist.aliases.get(net, net)
        if net in net_refs:
            return net_refs[net]
        fixed = constant(net)
        if fixed is not None:
            net_refs[net] = ("const", "1" if fixed else "0")
            return net_refs[net]
        if net in patched.netlist.inputs:
            net_refs[net] = ("port", net)
            return net_refs[net]
        if net not in patched.driver:
            raise ValueError(f"net {net} has no driver")
        instance, pin, index = patched.driver[net]
        cell = cells[instance.master]
        if cell.sequential or cell.gate or cell.macro:
            if instance.name in new_registers:
                net_refs[net] = ("new", register_outputs[instance.name])
            else:
                layout_instance = layout.netlist.instances[instance.name]
                net_refs[net] = ("layout", layout_instance.pins[pin][::-1][index])
            return net_refs[net]
        counter[0] += 1
        new_net = f"{args.prefix}net_{counter[0]}"
        net_refs[net] = ("new", new_net)
        new_cell = {"name": f"{args.prefix}cell_{counter[0]}", "master": instance.master,
                    "pins": {pin: ("new", new_net)}}
        added_cells[new_cell["name"]] = new_cell
        for input_pin in cell.inputs:
            if input_pin in instance.pins:
                new_cell["pins"][input_pin] = reference(instance.pins[input_pin][0])
        return net_refs[net]

    sys.setrecursionlimit(100000)
    data_inputs = {}
    for name in targets:
        instance = patched.netlist.instances[name]
        data_inputs[name] = reference(instance.pins["D"][0])

    # Clock of each added register, as registers of the layout on the same net
    clock_peers = {}
    for name in added_registers:
        instance = patched.netlist.instances[name]
        clock = instance.pins["CLK"][0]
        peers = [peer.name for peer, pin in patched.loads[clock]
                 if pin == "CLK" and peer.name in layout.netlist.instances]
        if not peers:
            print(f"eco_cones: no register of the layout shares the clock of {name}", file=sys.stderr)
            return 1
        clock_peers[name] = peers

    # Tcl edits
    def ref_text(ref):
        return f"{{{ref[0]} {tcl_word(ref[1])}}}"

    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/eco_cones.py: edits of the functional ECO\n")
        handle.write(f"# patched netlist {args.patched}, layout netlist {args.layout}\n")
        handle.write("set eco_changed_registers {\n")
        for name in changed_registers:
            handle.write(f"  {{{tcl_word(name)} {ref_text(data_inputs[name])}}}\n")
        handle.write("}\n")
        handle.write("set eco_added_registers {\n")
        for name in added_registers:
            master = patched.netlist.instances[name].master
            if master not in twins:
                print(f"eco_cones: {master} of {name} has no scan twin", file=sys.stderr)
                return 1
            peers = " ".join(tcl_word(peer) for peer in clock_peers[name])
            output = register_outputs[name]
            handle.write(f"  {{{tcl_word(name)} {twins[master]} {ref_text(data_inputs[name])} "
                         f"{tcl_word(output)} {{{peers}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_added_cells {\n")
        for cell in added_cells.values():
            pins = " ".join(f"{pin} {ref_text(ref)}" for pin, ref in sorted(cell["pins"].items()))
            handle.write(f"  {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\n")

    print(f"eco_cones: {len(patched_points)} points compared, {len(changed_registers)} registers changed, "
          f"{len(added_registers)} added, {len(added_cells)} cells added")
    for name in changed_registers:
        print(f"  changed {name}")
    for name in added_registers:
        print(f"  added   {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
