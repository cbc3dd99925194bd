#!/usr/bin/env python3
# ===========================================================================
# check_views.py: Liberty arcs and written SDCs against the timer
# ===========================================================================

import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys

LIMIT_PS = 5.0

# Port groups with the clock of their arcs
PORT_GROUPS = [
    ("rx_data",   "in",  "clk_core"),
    ("rx_valid",  "in",  "clk_core"),
    ("cfg_req",   "in",  "clk_cfg"),
    ("cfg_write", "in",  "clk_cfg"),
    ("cfg_addr",  "in",  "clk_cfg"),
    ("cfg_wdata", "in",  "clk_cfg"),
    ("ref_sync",  "in",  "clk_ref"),
    ("tx_data",   "out", "clk_core"),
    ("tx_valid",  "out", "clk_core"),
    ("tx_phase",  "out", "clk_core"),
    ("cfg_ack",   "out", "clk_cfg"),
    ("cfg_rdata", "out", "clk_cfg"),
]

CHECKS = {"in": ("setup", "hold"), "out": ("late", "early")}

# Worse is larger for every check but the earliest output
WORSE = {"setup": max, "hold": max, "late": max, "early": min}


class Unchecked(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_groups(tokens):
    """Nested groups as (kind, args, attributes, children)."""
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value = []
            position += 2
            while tokens[position] != ";":
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1][2][name] = " ".join(value)
            position += 1
        elif following == "(":
            args = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = (name, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1][2].setdefault(name, []).append(args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise Unchecked(f"unparsed Liberty token '{token}' before '{following}'")
    if len(stack) != 1:
        raise Unchecked("Liberty groups are not closed")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


def read_templates(library):
    templates = {}
    for kind, args, attributes, children in library[3]:
        if kind != "lu_table_template":
            continue
        variables = []
        for number in (1, 2):
            variable = attributes.get(f"variable_{number}")
            if variable is None:
                continue
            index = attributes.get(f"index_{number}")
            if index is None:
                raise Unchecked(f"template {args[0]} has no index_{number}")
            variables.append((variable, numbers(" ".join(index[0]))))
        templates[args[0]] = variables
    return templates


def read_table(group, templates, pin):
    kind, args, attributes, children = group
    if "values" not in attributes:
        raise Unchecked(f"{pin} {kind} has no values")
    values = numbers(" ".join(attributes["values"][0]))
    template = args[0] if args else "scalar"
    variables = [] if template == "scalar" else templates.get(template)
    if variables is None:
        raise Unchecked(f"{pin} {kind} names an unknown template {template}")
    size = 1
    for variable, index in variables:
        size *= len(index)
    if len(values) != size:
        raise Unchecked(f"{pin} {kind} holds {len(values)} values for {size} table points")
    return variables, values


def interpolate(index, value):
    """Segment and weight for value, extrapolated past the ends."""
    if len(index) == 1:
        return 0, 0.0
    segment = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return segment, (value - index[segment]) / (index[segment + 1] - index[segment])


def lookup(table, point):
    variables, values = table
    if not variables:
        return values[0]
    for variable, index in variables:
        if variable not in point:
            raise Unchecked(f"table variable {variable} has no figure from the timer")
    if len(variables) == 1:
        (variable, index), = variables
        row, weight = interpolate(index, point[variable])
        if len(index) == 1:
            return values[0]
        return values[row] + weight * (values[row + 1] - values[row])
    (first, index_1), (second, index_2) = variables
    row, weight_1 = interpolate(index_1, point[first])
    column, weight_2 = interpolate(index_2, point[second])
    width = len(index_2)

    def at(i, j):
        return values[min(i, len(index_1) - 1) * width + min(j, width - 1)]
    low = at(row, column) + weight_2 * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + weight_2 * (at(row + 1, column + 1) - at(row + 1, column))
    return low + weight_1 * (high - low)


def port_pins(library_group):
    cell = [group for group in library_group[3] if group[0] == "cell"]
    if len(cell) != 1:
        raise Unchecked(f"the Liberty holds {len(cell)} cells, not one")
    pins = {}
    for kind, args, attributes, children in cell[0][3]:
        if kind == "pin":
            pins[args[0]] = (kind, args, attributes, children)
        elif kind == "bus":
            for child in children:
                if child[0] == "pin":
                    pins[child[1][0]] = child
    return pins


def liberty_arcs(path):
    """Tables by pin, check and data edge, with the pin's related clock, and
    the capacitance of each output pin."""
    with open(path) as handle:
        root = parse_groups(tokenize(handle.read()))
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise Unchecked(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]
    if library[2].get("time_unit") != "1ps" or library[2].get("capacitive_load_unit") != [["1", "fF"]]:
        raise Unchecked(f"{path} is not in ps and fF")
    templates = read_templates(library)
    arcs = {}
    pin_caps = {}
    outputs = {name for name, direction, clock in PORT_GROUPS if direction == "out"}
    for pin, group in port_pins(library).items():
        base = pin.split("[")[0]
        if base not in {name for name, direction, clock in PORT_GROUPS}:
            continue
        if base in outputs:
            if "capacitance" not in group[2]:
                raise Unchecked(f"output pin {pin} has no capacitance")
            pin_caps[pin] = numbers(group[2]["capacitance"])[0]
        for timing in [child for child in group[3] if child[0] == "timing"]:
            attributes = timing[2]
            timing_type = attributes.get("timing_type")
            related = attributes.get("related_pin")
            tables = {child[0]: read_table(child, templates, pin) for child in timing[3]}
            if timing_type in ("setup_rising", "hold_rising"):
                check = timing_type.split("_")[0]
                kinds = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif timing_type == "rising_edge":
                # The early arc carries an sdf_cond, the late one none
                check = "early" if "sdf_cond" in attributes else "late"
                kinds = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                raise Unchecked(f"{pin} has an arc of type {timing_type} from {related}")
            for edge, kind in kinds.items():
                if kind not in tables:
                    raise Unchecked(f"{pin} {timing_type} arc has no {kind}")
                key = (pin, check, edge)
                if key in arcs:
                    raise Unchecked(f"{pin} has two {check} arcs for a {edge} edge")
                arcs[key] = (related, tables[kind])
    return arcs, pin_caps


# ---------------------------------------------------------------------------
# Timer
# ---------------------------------------------------------------------------
def run_timer(timer, environment, log_path):
    command = shlex.split(timer) + ["scripts/check_views.tcl"]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env={**os.environ, **environment},
                                    stdout=log, stderr=subprocess.STDOUT, timeout=3600)
        except subprocess.TimeoutExpired:
            return "a time-out"
    return result.returncode


def timer_figures(path):
    slews, loads, clock_slews, figures = {}, {}, {}, {}
    complete = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "end":
                complete = True
            elif fields[0] == "clock_slew" and len(fields) == 3:
                clock_slews[fields[1]] = float(fields[2])
            elif fields[0] == "slew" and len(fields) == 4:
                slews[fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
            elif fields[0] == "load" and len(fields) == 3:
                loads[fields[1]] = float(fields[2])
            elif fields[0] == "figure" and len(fields) == 6:
                group, port, check, edge, value = fields[1:]
                figures[(port, check, edge)] = None if value == "none" else float(value)
            elif fields[0] == "missing" and len(fields) == 2:
                raise Unchecked(f"the netlist has no port {fields[1]}")
            else:
                raise Unchecked(f"unparsed timer line: {line.strip()}")
    if not complete:
        raise Unchecked(f"{path} ends early")
    return slews, loads, clock_slews, figures


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def table_point(port, direction, edge, clock, slews, loads, clock_slews, pin_caps):
    if clock not in clock_slews:
        raise Unchecked(f"no slew at clock port {clock}")
    if direction == "in":
        if port not in slews:
            raise Unchecked(f"no slew at {port}")
        return {"related_pin_transition": clock_slews[clock],
                "constrained_pin_transition": slews[port][edge]}
    if port not in loads:
        raise Unchecked(f"no load at {port}")
    if port not in pin_caps:
        raise Unchecked(f"no capacitance of output pin {port} in the Liberty")
    # The chip's timer drives the port's load and the model pin's own
    # capacitance, which stands for the block's wire up to the port
    return {"input_net_transition": clock_slews[clock],
            "total_output_net_capacitance": loads[port] + pin_caps[port]}


def compare_group(corner, name, direction, clock, check, timer_check, arcs, pin_caps, timer):
    """Table row and problems of one port group and check."""
    slews, loads, clock_slews, figures = timer
    worse = WORSE[check]
    ports = sorted({key[0] for key in figures if key[0] == name or key[0].startswith(name + "[")})
    library_worst = timer_worst = None
    largest = (0.0, "-")
    compared = 0
    problems = []
    for port in ports:
        for edge in ("rise", "fall"):
            figure = figures.get((port, timer_check, edge))
            arc = arcs.get((port, check, edge))
            if arc is None and figure is None:
                continue
            if arc is None:
                problems.append(f"{port} {edge} has a timer figure of {figure:.2f} and no arc")
                continue
            related, table = arc
            if related != clock:
                problems.append(f"{port} {edge} arc is related to {related}, not {clock}")
                continue
            if figure is None:
                problems.append(f"{port} {edge} has an arc and no timed path")
                continue
            value = lookup(table, table_point(port, direction, edge, clock, slews, loads, clock_slews,
                                              pin_caps))
            compared += 1
            library_worst = value if library_worst is None else worse(library_worst, value)
            timer_worst = figure if timer_worst is None else worse(timer_worst, figure)
            if abs(value - figure) > abs(largest[0]):
                largest = (value - figure, f"{port} {edge}")
    if compared == 0:
        problems.append("no arc compared")
        return f"{corner:<4}{name:<11}{check:<7}{'-':>10}{'-':>10}{'-':>8}{0:>6}{'-':>8}  {'-':<22}", problems
    difference = library_worst - timer_worst
    if abs(difference) > LIMIT_PS or abs(largest[0]) > LIMIT_PS:
        problems.append(f"differs by more than {LIMIT_PS:.1f} ps")
    row = (f"{corner:<4}{name:<11}{check:<7}{library_worst:>10.2f}{timer_worst:>10.2f}{difference:>8.2f}"
           f"{compared:>6}{largest[0]:>8.2f}  {largest[1]:<22}")
    return row, problems


def compare_corner(corner, arcs, pin_caps, timer, out):
    misses = 0
    for name, direction, clock in PORT_GROUPS:
        for check in CHECKS[direction]:
            row, problems = compare_group(corner, name, direction, clock, check, check, arcs, pin_caps,
                                          timer)
            out.write(f"{row}{'FAIL' if problems else 'PASS'}\n")
            for problem in problems[:10]:
                out.write(f"      FAIL {name} {check}: {problem}\n")
            if len(problems) > 10:
                out.write(f"      FAIL {name} {check}: {len(problems) - 10} more\n")
            misses += bool(problems)
    return misses


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the timer")
    parser.add_argument("--views", required=True, help="folder of the written views")
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--work", required=True, help="folder for logs and figures")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty that stands in for the corner's written one")
    parser.add_argument("--sdc", action="append", default=[],
                        help="SDC to read back (default: every written mode)")
    arguments = parser.parse_args()

    timer = os.environ.get("VIEWS_TIMER")
    if not timer:
        print("VIEWS FAIL  VIEWS_TIMER names no timer command")
        return 2
    os.makedirs(arguments.work, exist_ok=True)
    views = arguments.views
    libraries = {corner: os.path.join(views, f"inkster_fhi_{corner}.lib") for corner in ("ss", "ff")}
    for override in arguments.lib:
        corner, _, path = override.partition("=")
        if corner not in libraries:
            print(f"VIEWS FAIL  --lib {override} names no corner ss or ff")
            return 2
        libraries[corner] = path
    sdcs = arguments.sdc or [os.path.join(views, f"inkster_fhi_{mode}.sdc")
                             for mode in ("func", "shift", "capture")]
    netlist = os.path.join(views, "inkster_fhi.v")
    model_sdc = os.path.join(views, "func_model.sdc")
    spefs = {corner: os.path.join(views, f"inkster_fhi_{corner}.spef") for corner in ("ss", "ff")}

    needed = [arguments.db, netlist, model_sdc, *libraries.values(), *spefs.values(), *sdcs]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"VIEWS FAIL  missing file {path}")
        return 2

    out = sys.stdout
    misses = 0
    unchecked = 0

    # Liberty arcs at each corner
    out.write(f"Limit {LIMIT_PS:.1f} ps between the Liberty and the timer, figures in ps\n")
    out.write(f"{'':4}{'group':<11}{'check':<7}{'liberty':>10}{'timer':>10}{'diff':>8}{'arcs':>6}"
              f"{'by bit':>8}  {'at':<22}\n")
    for corner in ("ss", "ff"):
        figures_path = os.path.join(arguments.work, f"ports_{corner}.txt")
        log_path = os.path.join(arguments.work, f"ports_{corner}.log")
        if os.path.exists(figures_path):
            os.remove(figures_path)
        ports = " ".join(f"{name}:{direction}:{clock}" for name, direction, clock in PORT_GROUPS)
        status = run_timer(timer, {"VIEWS_STEP": "ports", "VIEWS_CORNER": corner, "VIEWS_DB": arguments.db,
                                   "VIEWS_SPEF": spefs[corner], "VIEWS_SDC": model_sdc,
                                   "VIEWS_FIGURES": figures_path, "VIEWS_PORTS": ports}, log_path)
        try:
            if status != 0:
                raise Unchecked(f"the timer session ended with {status} (see {log_path})")
            if not os.path.isfile(figures_path):
                raise Unchecked(f"the timer session wrote no figures (see {log_path})")
            arcs, pin_caps = liberty_arcs(libraries[corner])
            figures = timer_figures(figures_path)
            misses += compare_corner(corner, arcs, pin_caps, figures, out)
        except Unchecked as reason:
            out.write(f"{corner:<4}FAIL  not checked: {reason}\n")
            unchecked += 1
        out.flush()

    # Written SDCs on the netlist
    for sdc in sdcs:
        log_path = os.path.join(arguments.work, f"sdc_{os.path.basename(sdc)}.log")
        status = run_timer(timer, {"VIEWS_STEP": "sdc", "VIEWS_NETLIST": netlist, "VIEWS_SDC": sdc}, log_path)
        # Messages that bypass the capture of the session land in the log
        verdicts = []
        begun = False
        with open(log_path) as log:
            for line in log:
                line = line.rstrip()
                if line.startswith("SDC BEGIN"):
                    begun = True
                elif line.startswith("SDC "):
                    verdicts.append(line)
                elif begun and re.search(r"warning|error", line, re.I):
                    verdicts.append(f"SDC FAIL {os.path.basename(sdc)}: {line.strip()}")
        for line in verdicts[:20]:
            out.write(line + "\n")
        if len(verdicts) > 20:
            out.write(f"SDC FAIL {os.path.basename(sdc)}: {len(verdicts) - 20} more findings\n")
        passed = [line for line in verdicts if line.startswith("SDC PASS")]
        if status == 0 and passed and len(passed) == len(verdicts):
            continue
        if status not in (0, 1) or not verdicts:
            out.write(f"SDC FAIL {os.path.basename(sdc)}: not checked, the session ended with {status}"
                      f" (see {log_path})\n")
            unchecked += 1
        else:
            misses += 1

    if misses or unchecked:
        out.write(f"VIEWS FAIL  {misses} misses, {unchecked} not checked\n")
        return 1 if not unchecked else 2
    out.write("VIEWS PASS\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
