#!/usr/bin/env python3
# ===========================================================================
# scan_sim.py: scan shift simulation through every chain
# ===========================================================================
# Exits with 1 when a chain fails and with 2 when something could not be
# checked. SCAN_SIMULATE holds the simulator command with the bench and the
# cell models, and the netlist and plusargs are added here.

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import traceback
from collections import defaultdict
from pathlib import Path

CHAINS = 12

# Bits seen at the end of the longest chain after it has been filled twice
MARGIN = 256

# Spare registers keep their clock, SE and SI tied until a fix uses them
SPARE = "spare_"

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S)
DIRECTIONS = ("input", "output", "inout")


class Unchecked(Exception):
    """Something the check needs could not be read or run."""


class Broken(Exception):
    """A chain that is not one clean path from scan_in to scan_out."""


# ---------------------------------------------------------------------------
# Verilog reading
# ---------------------------------------------------------------------------
def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        statement.append(token)
        if token == ";" or token == "endmodule":
            yield statement
            statement = []


def bus_bits(statement):
    """Bit names of one port or wire declaration."""
    words = [t for t in statement[1:-1] if t not in ("logic", "wire", "reg", ",")]
    bits = []
    if words and words[0] == "[":
        high, low = int(words[1]), int(words[3])
        names = words[5:]
        for name in names:
            bits += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
    else:
        bits = words
    return bits


class Model:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.body = ""
        self.kind = "other"
        self.output = None
        self.input = None
        self.scan_input = None
        self.inverts = 0
        self.register = False
        self.asynchronous = False


def read_models(paths, classify):
    """Port directions of every cell model, and the function of the cells
    that are buffers, inverters or registers."""
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            model = Model(match.group(1))
            model.body = match.group(2)
            direction = None
            for token in tokens(model.body):
                if token in DIRECTIONS:
                    direction = token
                elif token in (";", ")"):
                    direction = None
                elif direction and re.fullmatch(r"[A-Za-z_]\w*", token) and token not in ("logic", "wire", "reg"):
                    model.direction[token] = direction
            if classify:
                describe(model)
            models[model.name] = model
    return models


def describe(model):
    inputs = [p for p, d in model.direction.items() if d == "input"]
    outputs = [p for p, d in model.direction.items() if d == "output"]
    body = model.body
    if len(inputs) == 1 and len(outputs) == 1:
        assign = re.search(rf"assign\s+{outputs[0]}\s*=\s*(~?)\s*{inputs[0]}\s*;", body)
        if assign:
            model.kind = "inverter" if assign.group(1) else "buffer"
            model.input, model.output = inputs[0], outputs[0]
            return

    edges = re.search(r"always\s*@\s*\(([^)]*)\)", body)
    if not edges:
        return
    model.register = True
    model.asynchronous = "," in edges.group(1) or " or " in edges.group(1)

    # A scan register loads the true arm of a select between two inputs
    load = re.search(r"(\w+)\s*<=\s*(~?)\s*\(?\s*(\w+)\s*\?\s*(\w+)\s*:\s*(\w+)\s*\)?\s*;", body)
    if model.asynchronous or not load or len(outputs) != 1:
        return
    state, load_inverts, select, scan_input, data = load.groups()
    output = re.search(rf"assign\s+{outputs[0]}\s*=\s*(~?)\s*{state}\s*;", body)
    if not output or {select, scan_input, data} - set(inputs):
        return
    model.kind = "scan"
    model.output = outputs[0]
    model.scan_input = scan_input
    model.inverts = (len(load_inverts) + len(output.group(1))) % 2


class Netlist:
    def __init__(self):
        self.inputs = set()
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)


def read_netlist(path, models):
    netlist = Netlist()
    modules = 0
    for statement in statements(Path(path).read_text()):
        head = statement[0]
        if head == "module":
            modules += 1
            if modules > 1:
                raise Unchecked(f"{path} holds more than one module")
        elif head in ("endmodule", "wire", "output"):
            continue
        elif head == "input":
            netlist.inputs.update(bus_bits(statement))
        elif head == "assign":
            if len(statement) != 5 or statement[2] != "=":
                raise Unchecked(f"cannot read: {' '.join(statement)}")
            netlist.aliases[statement[1]] = statement[3]
        else:
            read_instance(netlist, statement, models)
    if modules != 1:
        raise Unchecked(f"{path} holds no module")
    return netlist


def read_instance(netlist, statement, models):
    cell, name = statement[0], statement[1]
    model = models.get(cell)
    if model is None:
        raise Unchecked(f"cell {cell} of {name} has no model")
    pins = {}
    body = statement[3:-2]
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if body[index] != "." or body[index + 2] != "(":
            raise Unchecked(f"cannot read the pins of {name}")
        pin = body[index + 1]
        if body[index + 3] == ")":
            pins[pin] = None
            index += 4
        elif body[index + 4] == ")":
            pins[pin] = body[index + 3]
            index += 5
        elif body[index + 3] == "{":
            # Bus pins of the macros, most significant bit first
            close = body.index("}", index)
            nets = [t for t in body[index + 4:close] if t != ","]
            for bit, net in enumerate(reversed(nets)):
                pins[f"{pin}[{bit}]"] = net
            index = close + 2
        else:
            raise Unchecked(f"cannot read pin {pin} of {name}")
    netlist.cells[name] = model
    netlist.pins[name] = pins
    for pin, net in pins.items():
        if net is None:
            continue
        if model.direction.get(pin.split("[")[0]) == "output":
            netlist.drivers[net].append((name, pin))
        else:
            netlist.loads[net].append((name, pin))


# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
def trace(netlist, chain):
    """Scan registers from scan_in to scan_out, and the count of inversions,
    followed back from the output through buffers and inverters."""
    net = f"scan_out[{chain}]"
    registers = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise Broken(f"the path loops through net {net}")
        seen.add(net)
        if net in netlist.inputs:
            if net != f"scan_in[{chain}]":
                raise Broken(f"the path starts at input {net}")
            break
        if net in netlist.aliases:
            net = netlist.aliases[net]
            if "'" in net:
                raise Broken(f"the path ends at the constant {net}")
            continue
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise Broken(f"net {net} has {len(drivers)} drivers")
        name, pin = drivers[0]
        model = netlist.cells[name]
        if model.kind in ("buffer", "inverter"):
            inversions += model.kind == "inverter"
            net = netlist.pins[name].get(model.input)
        elif model.kind == "scan" and pin == model.output:
            registers.append(name)
            inversions += model.inverts
            net = netlist.pins[name].get(model.scan_input)
        else:
            raise Broken(f"the path reaches {model.name} {name} at pin {pin}")
        if net is None:
            raise Broken(f"an input of {name} is open")
    registers.reverse()
    return registers, inversions % 2


def scan_loads(netlist, net):
    """Scan inputs fed by a net through buffers and inverters."""
    found = []
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        queue += [lhs for lhs, rhs in netlist.aliases.items() if rhs == net]
        for name, pin in netlist.loads.get(net, []):
            model = netlist.cells[name]
            if model.kind in ("buffer", "inverter"):
                queue.append(netlist.pins[name].get(model.output))
            elif model.kind == "scan" and pin == model.scan_input:
                found.append(name)
    return found


def check_forks(netlist, chain, registers):
    """Every link of the chain feeds exactly the next scan input."""
    sources = [f"scan_in[{chain}]"]
    sources += [netlist.pins[name][netlist.cells[name].output] for name in registers[:-1]]
    for source, following in zip(sources, registers):
        fed = scan_loads(netlist, source)
        if fed != [following]:
            others = sorted(set(fed) - {following})
            raise Broken(f"{source} feeds {len(fed)} scan inputs ({', '.join(others[:3])} besides {following})")


# ---------------------------------------------------------------------------
# Stream and comparison
# ---------------------------------------------------------------------------
def stream_bits(chain, length):
    """0011 repeated, then a single one at a place of the chain's own, then
    bits drawn from a generator seeded with the chain number."""
    draw = random.Random(chain)
    bits = []
    for t in range(length):
        if t < 64:
            bits.append(1 if t % 4 >= 2 else 0)
        elif t < 128:
            bits.append(1 if t == 72 + 4 * chain else 0)
        else:
            bits.append(draw.getrandbits(1))
    return bits


def simulate(netlist_path, folder, cycles):
    command = os.environ.get("SCAN_SIMULATE", "").strip()
    if not command:
        raise Unchecked("SCAN_SIMULATE names no simulator command")
    streams = [stream_bits(chain, cycles) for chain in range(CHAINS)]
    stream_file = folder / "stream.txt"
    samples_file = folder / "samples.txt"
    with stream_file.open("w") as out:
        for t in range(cycles):
            out.write("".join(str(streams[chain][t]) for chain in reversed(range(CHAINS))) + "\n")
    if samples_file.exists():
        samples_file.unlink()

    arguments = shlex.split(command) + [str(netlist_path), f"+stream={stream_file}", f"+samples={samples_file}"]
    with (folder / "sim.log").open("w") as log:
        log.write(" ".join(arguments) + "\n")
        log.flush()
        status = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Unchecked(f"the simulation ended with status {status} (see {folder / 'sim.log'})")
    if not samples_file.exists():
        raise Unchecked(f"the simulation wrote no {samples_file}")
    lines = samples_file.read_text().split()
    if len(lines) != cycles or any(not re.fullmatch(r"[01xXzZ]{12}", line) for line in lines):
        raise Unchecked(f"{samples_file} holds {len(lines)} readable lines, not {cycles}")

    # Line n is scan_out after the (n+1)th rising edge, as 12 characters with chain 11 first
    outputs = [[line[CHAINS - 1 - chain].lower() for line in lines] for chain in range(CHAINS)]
    return streams, outputs


def compare(stream, output, length, inversion):
    """Bits checked and the first mismatch. After the edge n the chain's last
    register holds the bit applied before edge n - length + 1."""
    checked = 0
    for n in range(length - 1, len(output)):
        expected = str(stream[n - length + 1] ^ inversion)
        if output[n] != expected:
            return checked, f"cycle {n + 1} gave {output[n]}, not {expected}"
        checked += 1
    return checked, None


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--cells", type=Path, nargs="+", required=True,
                        help="zero-delay models of the standard cells")
    parser.add_argument("--models", type=Path, nargs="*", default=[],
                        help="models of the clock gate and the macros")
    options = parser.parse_args()
    options.folder.mkdir(parents=True, exist_ok=True)

    try:
        models = read_models(options.cells, True)
        models.update(read_models(options.models, False))
        netlist = read_netlist(options.netlist, models)
    except (OSError, Unchecked) as error:
        print(f"SCAN SIM FAIL  not checked: {error}")
        return 2
    print(f"netlist {options.netlist}: {len(netlist.cells)} cells")

    # Chains by tracing
    chains = {}
    problems = {}
    for chain in range(CHAINS):
        try:
            registers, inversion = trace(netlist, chain)
            if not registers:
                raise Broken("scan_out follows scan_in with no register")
            chains[chain] = (registers, inversion)
            check_forks(netlist, chain, registers)
        except Broken as error:
            problems[chain] = str(error)

    # Registers in no chain or in two
    owner = {}
    failures = []
    for chain, (registers, _) in chains.items():
        for name in registers:
            if name in owner:
                failures.append(f"{name} is in chains {owner[name]} and {chain}")
            owner[name] = chain
    outside = sorted(n for n, m in netlist.cells.items() if m.kind == "scan" and n not in owner)
    spares = [n for n in outside if n.startswith(SPARE)]
    outside = [n for n in outside if not n.startswith(SPARE)]
    print(f"spare scan registers ({SPARE}*) in no chain, exempt as spares for logic fixes in metal: {len(spares)}")
    if outside:
        failures.append(f"scan registers in no chain: {len(outside)} ({', '.join(outside[:5])})")
    plain = sorted(n for n, m in netlist.cells.items() if m.register and m.kind != "scan")
    for name in plain:
        if not netlist.cells[name].asynchronous:
            failures.append(f"register {name} ({netlist.cells[name].name}) has no scan input")
    left_out = [n for n in plain if netlist.cells[n].asynchronous]
    print(f"registers with an asynchronous set or reset, outside the chains: {len(left_out)}")
    for name in left_out:
        print(f"  {name} ({netlist.cells[name].name})")

    # Shift
    # Until every chain has been filled once, a register may still hold its
    # unknown start value, and the simulator takes a clock gate's unknown
    # output as clock edges. The run therefore goes on until bits shifted in
    # after that fill have passed through the longest chain.
    longest = max((len(r) for r, _ in chains.values()), default=0)
    cycles = 2 * longest + MARGIN
    try:
        streams, outputs = simulate(options.netlist, options.folder, cycles)
    except (OSError, Unchecked) as error:
        print(f"SCAN SIM FAIL  not checked: {error}")
        return 2
    print(f"shift of {cycles} cycles at 100 MHz, scan_en and scan_mode high")

    print()
    print(f"{'chain':>5}  {'length':>6}  {'parity':>6}  {'bits':>5}  result")
    failed = 0
    for chain in range(CHAINS):
        if chain not in chains:
            print(f"{chain:>5}  {'-':>6}  {'-':>6}  {'-':>5}  FAIL  not traced: {problems[chain]}")
            failed += 1
            continue
        registers, inversion = chains[chain]
        checked, mismatch = compare(streams[chain], outputs[chain], len(registers), inversion)
        notes = [note for note in (problems.get(chain), mismatch) if note]
        verdict = "FAIL" if notes else "PASS"
        failed += bool(notes)
        parity = "odd" if inversion else "even"
        print(f"{chain:>5}  {len(registers):>6}  {parity:>6}  {checked:>5}  {verdict}  {'; '.join(notes)}".rstrip())
    print()

    for failure in failures:
        print(f"FAIL  {failure}")
    chained = sum(len(r) for r, _ in chains.values())
    if failed or failures:
        print(f"SCAN SIM FAIL  {failed} of {CHAINS} chains failed, {len(failures)} other faults")
        return 1
    print(f"SCAN SIM PASS  {CHAINS} chains, {chained} scan registers, every one but the spares in exactly one chain")
    return 0


if __name__ == "__main__":
    # A crash leaves the chains unchecked, which is not a failed chain
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"SCAN SIM FAIL  not checked: {error!r}")
        sys.exit(2)
