#!/usr/bin/env python3
# ===========================================================================
# metal_fix_plan.py: rewiring of the release 2.1 fix onto spares
# ===========================================================================
"""Plan the metal-only fix of release 2.1 on the final netlist and DEF of
release 2.0, and write it as a list of pin connections for the layout stage.

The counter clear gives every counter flop of lane k the lane reset OR the
decoded clear. The lane reset reaches those flops through a buffer tree of
both polarities, and each gate that reads it feeds counter flops only or
other flops only. Where a branch of the tree feeds counter gates alone, its
driver is moved to the new net of its input's polarity. Where a net feeds
both, the smaller group of pins moves: counter pins to the new net, or the
other pins to a net of the old reset with the same polarity, after which
the branch is moved as a whole. The ID revision bit ANDs the read data
register's next state with the qualified ID read term that the set bits of
ID[31:16] share.
"""

import argparse
import collections
import gzip
import math
import re
import sys

# ---------------------------------------------------------------------------
# Netlist, LEF and DEF
# ---------------------------------------------------------------------------
KEYWORDS = {'module', 'input', 'output', 'wire', 'assign', 'inout', 'endmodule', 'reg'}


def read_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def read_directions(lef_paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[(macro, re.sub(r'\[\d+\]$', '', pin))] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path, directions):
    """Cells with their pins, and each net's driver and loads."""
    text = read_text(path)
    cells = {}
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells[name] = (master, pins)
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, bus in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                sys.exit(f'metal_fix_plan: no direction for {master}/{pin}')
            nets = [bus]
            if bus.startswith('{'):
                nets = [net.strip() for net in bus.strip('{}').split(',')]
            for net in nets:
                if not net or net.startswith(("1'b", "'")):
                    continue
                if direction == 'OUTPUT':
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return cells, driver, loads


def database_name(name):
    """Database spelling of a netlist name: an escaped identifier keeps its
    brackets escaped, a bus bit keeps them plain."""
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


def read_places(path):
    """Master, place in um and fixed state of every component."""
    places = {}
    inside = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = 1000
    for line in read_text(path).splitlines():
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = int(line.split()[3])
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = pattern.match(line)
            if match:
                name, master, state, x, y = match.groups()
                places[name] = (master, int(x) / units, int(y) / units, state == 'FIXED')
    return places


# ---------------------------------------------------------------------------
# Design queries
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, cells, driver, loads, places):
        self.cells = cells
        self.driver = driver
        self.loads = loads
        self.places = places
        self.cones = {}

    def master(self, cell):
        return self.cells[cell][0]

    def place(self, cell):
        entry = self.places.get(database_name(cell))
        if entry is None:
            sys.exit(f'metal_fix_plan: {cell} is not placed in the DEF')
        return entry[1], entry[2]

    def register(self, pattern):
        """The one flop whose name matches the pattern."""
        found = [name for name, (master, _) in self.cells.items()
                 if master.startswith('SDF') and re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f'metal_fix_plan: {len(found)} flops match {pattern}')
        return found[0]

    def is_repeater(self, cell):
        master = self.master(cell)
        return master.startswith(('BUF', 'INV', 'HB'))

    def is_sequential(self, cell):
        return self.master(cell).startswith(('SDF', 'DFF', 'ICG', 'fakeram'))

    def output(self, cell):
        _, pins = self.cells[cell]
        outputs = [net for pin, net in pins.items() if self.driver.get(net) == (cell, pin)]
        if len(outputs) != 1:
            sys.exit(f'metal_fix_plan: {cell} has {len(outputs)} driven outputs')
        return outputs[0]

    def cone_registers(self, cell):
        """Flop pins that the output of a gate reaches through logic."""
        if cell in self.cones:
            return self.cones[cell]
        reached = set()
        for load, pin in self.loads.get(self.output(cell), []):
            if self.is_sequential(load):
                reached.add((load, pin))
            else:
                reached |= self.cone_registers(load)
        self.cones[cell] = reached
        return reached

    def fan_in(self, net, depth):
        nets = {net}
        source = self.driver.get(net)
        if depth == 0 or source is None or self.is_sequential(source[0]):
            return nets
        master, pins = self.cells[source[0]]
        for pin, other in pins.items():
            if pin != source[1]:
                nets |= self.fan_in(other, depth - 1)
        return nets


# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------
class Spares:
    def __init__(self, design):
        self.design = design
        self.groups = collections.defaultdict(dict)
        for name, (master, x, y, fixed) in design.places.items():
            match = re.fullmatch(r'(spare_\d+_\d+)_(\w+)', name)
            if match and fixed:
                self.groups[match.group(1)][match.group(2)] = (name, master, x, y)
        self.used = {}
        if not self.groups:
            sys.exit('metal_fix_plan: the DEF has no fixed spare groups')

    def origin(self, group):
        cells = self.groups[group].values()
        return min(c[2] for c in cells), min(c[3] for c in cells)

    def take(self, kind, near, purpose, strong=True):
        """The nearest unused spare of a kind (nand, nor, inv, buf), a
        buffer of the strongest size unless any will do."""
        best = None
        for group in sorted(self.groups):
            for slot, (name, master, x, y) in sorted(self.groups[group].items()):
                if not re.fullmatch(kind + r'\d', slot) or name in self.used:
                    continue
                if kind == 'buf' and strong and not master.startswith('BUFx4'):
                    continue
                distance = math.hypot(x - near[0], y - near[1])
                if best is None or distance < best[0]:
                    best = (distance, name, master, x, y)
        if best is None:
            sys.exit(f'metal_fix_plan: no spare {kind} left for {purpose}')
        self.used[best[1]] = (best[2], best[3], best[4], purpose)
        return best[1]


# ---------------------------------------------------------------------------
# Lane reset trees
# ---------------------------------------------------------------------------
COUNTERS = ('blocks_n', 'gearbox_n', 'lockloss_n', 'hits_n')


class ResetTree:
    """The buffer tree of one lane's reset, each net with its polarity
    (1 where it carries the complement) and its load pins."""

    def __init__(self, design, lane, root):
        self.design = design
        self.lane = lane
        self.root = root
        self.polarity = {root: 1}
        self.children = collections.defaultdict(list)
        self.leaves = collections.defaultdict(list)
        self.driver = {}
        counter = re.compile(r'\\u_lane\[%d\]\.u_control\.(%s)\[\d+\]\$.*' % (lane, '|'.join(COUNTERS)))
        queue = [root]
        while queue:
            net = queue.pop(0)
            for cell, pin in design.loads.get(net, []):
                if design.is_repeater(cell):
                    child = design.output(cell)
                    self.polarity[child] = self.polarity[net] ^ design.master(cell).startswith('INV')
                    self.children[net].append(child)
                    self.driver[child] = cell
                    queue.append(child)
                    continue
                if design.is_sequential(cell):
                    kind = 'other'
                else:
                    kinds = {'counter' if counter.fullmatch(flop) and flop_pin == 'D' else 'other'
                             for flop, flop_pin in design.cone_registers(cell)}
                    if len(kinds) != 1:
                        sys.exit(f'metal_fix_plan: lane {lane} reset pin {cell}/{pin} feeds counters and other flops')
                    kind = kinds.pop()
                self.leaves[net].append((cell, pin, kind))

    def counter_pins(self):
        count = sum(1 for pins in self.leaves.values() for _, _, kind in pins if kind == 'counter')
        return count


def plan_lane(tree):
    """Moves that give the counter pins of one lane the new nets.

    Returns the pins moved to the new nets, as (cell, pin, polarity, from
    net), the branches split, each as (net, driver, driver input, other
    pins), the names of the nets that take the other pins of a split
    branch, and a function that finds a net of the old reset above a net."""
    design = tree.design
    parent = {child: net for net, children in tree.children.items() for child in children}
    pure = {}
    to_new = []
    split = []
    taken = collections.defaultdict(list)

    def visit(net):
        for child in tree.children[net]:
            visit(child)
        counter_pins = [(cell, pin) for cell, pin, kind in tree.leaves[net] if kind == 'counter']
        other_pins = [(cell, pin) for cell, pin, kind in tree.leaves[net] if kind == 'other']
        other_pins += taken[net]
        for child in tree.children[net]:
            (counter_pins if pure[child] else other_pins).append((tree.driver[child], 'A'))
        if not other_pins:
            pure[net] = bool(counter_pins) and net != tree.root
            return
        if not counter_pins:
            pure[net] = False
            return
        if net != tree.root and len(other_pins) < len(counter_pins):
            # The other pins take a copy of the branch's driver from a spare,
            # on the same input, and the branch moves as a whole
            driver = tree.driver[net]
            source = parent[net]
            split.append((net, driver, source, other_pins))
            taken[source].append((driver, 'copy'))
            pure[net] = True
        else:
            to_new.extend((cell, pin, tree.polarity[net], net) for cell, pin in counter_pins)
            pure[net] = False

    visit(tree.root)

    # Pure branches under nets that keep the old reset
    for net, is_pure in pure.items():
        if is_pure:
            continue
        for child in tree.children[net]:
            move = (tree.driver[child], 'A', tree.polarity[net], net)
            if pure[child] and move not in to_new:
                to_new.append(move)

    # Nets of the old reset after the change, each with the one above it: a
    # split branch's copy hangs where its driver was, and the branches and
    # pins that it takes hang below the copy
    keep = {net: f'metal_fix_lane{tree.lane}_keep{index}' for index, (net, _, _, _) in enumerate(split)}
    above = {}
    polarity = dict(tree.polarity)
    for net, driver, source, others in split:
        above[keep[net]] = source
        polarity[keep[net]] = tree.polarity[net]
        for cell, pin in others:
            if pin == 'A' and design.is_repeater(cell) and design.output(cell) in tree.polarity:
                above[design.output(cell)] = keep[net]
    for net in tree.polarity:
        if net != tree.root:
            above.setdefault(net, parent[net])
    old_reset = {net for net, is_pure in pure.items() if not is_pure} | set(keep.values())

    def ancestor(net, wanted):
        """The nearest net of the old reset above with the polarity, other
        than the root."""
        net = above.get(net)
        while net is not None and net != tree.root:
            if polarity[net] == wanted and net in old_reset:
                return net
            net = above.get(net)
        return None

    return to_new, split, keep, ancestor


def centroid(design, cells):
    points = [design.place(cell) for cell in cells]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--id-value', type=lambda text: int(text, 0), required=True,
                        help='ID of the release 2.0 part, whose set bits in [31:16] find the read term')
    parser.add_argument('--out', required=True, help='Tcl list of connections')
    parser.add_argument('--report', required=True)
    parser.add_argument('--used-spares', required=True, help='names of the spares used, one a line')
    args = parser.parse_args()

    directions = read_directions(args.lef)
    cells, driver, loads = read_netlist(args.netlist, directions)
    design = Design(cells, driver, loads, read_places(args.def_path))
    spares = Spares(design)
    connects = []
    report = []

    def connect(cell, pin, net, why):
        connects.append((database_name(cell), pin, database_name(net)))
        x, y = design.place(cell) if database_name(cell) in design.places else spares.used[cell][1:3]
        report.append(f'  {database_name(cell)}/{pin} at {x:.1f} {y:.1f} -> {database_name(net)}  ({why})')

    # Clear decode
    # clear = program_request & !request_address[4] & request_data[4], from
    # the flops' inverted outputs: a NOR2 gives request and data bit 4, and
    # a NAND2 with the inverted address bit gives the clear's complement.
    request = design.register(r'\\u_shared\.u_settings\.program_request\$.*')
    address = design.register(r'\\u_shared\.u_cdc\.request_address\[4\]\$.*')
    data = design.register(r'\\u_shared\.u_cdc\.request_data\[4\]\$.*')
    request_n, address_n, data_n = (design.cells[flop][1]['QN'] for flop in (request, address, data))
    near = centroid(design, [request, address, data])
    report.append('Clear decode')
    nor = spares.take('nor', near, 'request and COMMAND bit 4')
    connect(nor, 'A', request_n, 'program_request, inverted')
    connect(nor, 'B', data_n, 'request_data[4], inverted')
    connect(nor, 'Y', 'metal_fix_clear_request', 'program_request & request_data[4]')
    nand = spares.take('nand', design_place(spares, nor), 'clear, inverted')
    connect(nand, 'A', 'metal_fix_clear_request', 'request and bit 4')
    connect(nand, 'B', address_n, 'request_address[4], inverted')
    connect(nand, 'Y', 'metal_fix_clear_decode_n', 'clear, inverted')
    decode = design_place(spares, nand)
    clear_users = collections.defaultdict(list)

    def clear_n(cell):
        """The clear's complement on the side of the die where a lane gate lies."""
        side = 'left' if design_place(spares, cell)[0] < decode[0] else 'right'
        clear_users[side].append(cell)
        return f'metal_fix_clear_n_{side}'

    # Lane counter resets
    lanes = sorted(int(re.search(r'lane_rst\[(\d+)\]', name).group(1)) for name in cells
                   if re.fullmatch(r'\\u_shared\.u_clocks\.lane_rst\[\d+\]\$.*', name))
    if not lanes:
        sys.exit('metal_fix_plan: no lane reset flops')
    summary = []
    for lane in lanes:
        flop = design.register(r'\\u_shared\.u_clocks\.lane_rst\[%d\]\$.*' % lane)
        tree = ResetTree(design, lane, design.cells[flop][1]['QN'])
        to_new, split, keep, ancestor = plan_lane(tree)
        moved_others = sum(1 for _, _, _, others in split for _, pin in others if pin != 'copy')
        report.append(f'Lane {lane}: {tree.counter_pins()} counter reset pins, {len(to_new)} pins to the '
                      f'new nets, {len(split)} branches split with {moved_others} other pins on copies')

        # Split branches: a spare of the driver's kind on the same input
        # drives the other pins, which keep the old reset
        for net, driver, source, others in split:
            kind = 'inv' if design.master(driver).startswith('INV') else 'buf'
            cells = [cell for cell, pin in others if pin != 'copy'] or [driver]
            copy = spares.take(kind, centroid(design, cells), f'lane {lane} copy of {database_name(driver)}',
                               strong=False)
            connect(copy, 'A', keep.get(source, source), f'input of {database_name(driver)}')
            connect(copy, 'Y', keep[net], f'old reset for the other pins of {database_name(net)}')
            for cell, pin in others:
                if pin != 'copy':
                    connect(cell, pin, keep[net], f'keeps the old reset, off {database_name(net)}')

        # Each moved pin takes the new reset from one gate on the nearest net
        # of the old reset above it with the other polarity, so that the
        # reset path gains no stage: reset | clear as NAND(reset_n, clear_n),
        # and its complement as NOR(reset, clear)
        lane_clear = set()
        groups = collections.defaultdict(list)
        for cell, pin, polarity, old in to_new:
            source = ancestor(old, 1 - polarity) if old != tree.root else None
            if source is None:
                sys.exit(f'metal_fix_plan: lane {lane} has no reset net of polarity {1 - polarity} above {old}')
            groups[(polarity, source)].append((cell, pin, old))
        for index, ((polarity, source), targets) in enumerate(sorted(groups.items())):
            place = centroid(design, [cell for cell, _, _ in targets])
            new_net = f'metal_fix_lane{lane}_reset{index}' + ('_n' if polarity else '')
            if polarity == 0:
                gate = spares.take('nand', place, f'lane {lane} reset or clear')
                connect(gate, 'A', source, f'lane {lane} reset, inverted')
                connect(gate, 'B', clear_n(gate), 'clear, inverted')
            else:
                clear = f'metal_fix_lane{lane}_clear'
                if clear not in lane_clear:
                    inverter = spares.take('inv', place, f'lane {lane} clear')
                    connect(inverter, 'A', clear_n(inverter), 'clear, inverted')
                    connect(inverter, 'Y', clear, f'lane {lane} clear')
                    lane_clear.add(clear)
                gate = spares.take('nor', place, f'lane {lane} reset or clear, inverted')
                connect(gate, 'A', source, f'lane {lane} reset')
                connect(gate, 'B', clear, f'lane {lane} clear')
            connect(gate, 'Y', new_net, f'lane {lane} reset or clear' + (', inverted' if polarity else ''))
            for cell, pin, old in targets:
                what = 'counter branch' if design.is_repeater(cell) else 'counter reset'
                connect(cell, pin, new_net, f'{what}, off {database_name(old)}')
        summary.append((lane, tree.counter_pins(), len(to_new), len(split), moved_others))

    # The buffer next to the decode drives the nearer side of the die and a
    # second buffer, placed part of the way towards the far side, that
    # drives the other
    sides = sorted(clear_users, key=lambda side: math.dist(decode, centroid_of(spares, clear_users[side])))
    first = spares.take('buf', decode, f'clear to the lanes on the {sides[0]}')
    connect(first, 'A', 'metal_fix_clear_decode_n', 'clear, inverted')
    connect(first, 'Y', f'metal_fix_clear_n_{sides[0]}', f'clear, inverted, to the lanes on the {sides[0]}')
    for side in sides[1:]:
        target = centroid_of(spares, clear_users[side])
        point = (decode[0] + 0.4 * (target[0] - decode[0]), decode[1] + 0.4 * (target[1] - decode[1]))
        buffer = spares.take('buf', point, f'clear to the lanes on the {side}')
        connect(buffer, 'A', f'metal_fix_clear_n_{sides[0]}', 'clear, inverted')
        connect(buffer, 'Y', f'metal_fix_clear_n_{side}', f'clear, inverted, to the lanes on the {side}')

    # ID revision bit
    # The qualified ID read term is the one net that reaches the read data
    # register's next state of every set bit of ID[31:16] and of no clear
    # one. It is low exactly when the register takes the ID read, so bit 0's
    # next state ANDed with it gives the complement of a 1.
    report.append('ID revision bit')
    read_data = {bit: design.register(r'\\u_shared\.u_regs\.cfg_rdata_n\[%d\]\$.*' % bit) for bit in range(32)}
    next_state = {bit: design.cells[flop][1]['D'] for bit, flop in read_data.items()}
    set_bits = [bit for bit in range(16, 32) if args.id_value >> bit & 1]
    clear_bits = [bit for bit in range(16, 32) if not args.id_value >> bit & 1]
    shared = set.intersection(*[design.fan_in(next_state[bit], 2) for bit in set_bits])
    for bit in clear_bits:
        shared -= design.fan_in(next_state[bit], 2)
    if len(shared) != 1:
        sys.exit(f'metal_fix_plan: {len(shared)} candidates for the ID read term: {sorted(shared)}')
    read_term_n = shared.pop()
    place = design.place(read_data[0])
    gate = spares.take('nand', place, 'ID bit 0 next state, inverted')
    connect(gate, 'A', next_state[0], 'old next state of cfg_rdata_n[0]')
    connect(gate, 'B', read_term_n, 'qualified ID read, inverted')
    connect(gate, 'Y', 'metal_fix_id_next_n', 'ID bit 0 next state, inverted')
    inverter = spares.take('inv', design_place(spares, gate), 'ID bit 0 next state')
    connect(inverter, 'A', 'metal_fix_id_next_n', 'ID bit 0 next state, inverted')
    connect(inverter, 'Y', 'metal_fix_id_next', 'ID bit 0 next state')
    connect(read_data[0], 'D', 'metal_fix_id_next', 'cfg_rdata_n[0] takes the new next state')

    # Connections and report
    with open(args.out, 'w') as handle:
        handle.write('# Generated by scripts/metal_fix_plan.py from the release 2.0 final netlist and DEF\n')
        handle.write('set metal_fix_spares {\n')
        for name in sorted(spares.used):
            handle.write(f'  {{{name}}}\n')
        handle.write('}\n')
        handle.write('set metal_fix_connects {\n')
        for cell, pin, net in connects:
            handle.write(f'  {{{{{cell}}} {pin} {{{net}}}}}\n')
        handle.write('}\n')
    with open(args.used_spares, 'w') as handle:
        handle.write(''.join(f'{name}\n' for name in sorted(spares.used)))
    with open(args.report, 'w') as handle:
        handle.write('# Generated by scripts/metal_fix_plan.py\n')
        handle.write('Spares used\n')
        for name, (master, x, y, purpose) in sorted(spares.used.items()):
            handle.write(f'  {name:22s} {master:22s} {x:8.3f} {y:8.3f}  {purpose}\n')
        handle.write('Lanes (lane, counter reset pins, pins to the new nets, branches split, other pins on copies)\n')
        for row in summary:
            handle.write('  %d %4d %4d %4d %4d\n' % row)
        handle.write('Connections\n')
        handle.write('\n'.join(report) + '\n')
    print(f'metal_fix_plan: {len(spares.used)} spares, {len(connects)} connections, written to {args.out}')


def centroid_of(spares, names):
    points = [design_place(spares, name) for name in names]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def design_place(spares, name):
    master, x, y, _ = spares.used[name]
    return x, y


if __name__ == '__main__':
    main()
