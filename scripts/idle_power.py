#!/usr/bin/env python3
# ===========================================================================
# idle_power.py: idle to workload ratio of standard-cell power
# ===========================================================================
# Exits with 1 when the ratio at SS is above the limit and with 2 when a
# figure could not be measured. The commands that it runs come from the
# environment, as the Makefile sets them.

import argparse
import gzip
import os
import re
import shlex
import subprocess
import sys
import time
import traceback
from pathlib import Path

LIMIT = 0.15

# Testbench runs and the figures that bound their measurement windows
RUNS = {
    "workload": ("traffic_from_ns", "traffic_to_ns"),
    "idle": ("idle_from_ns", "idle_to_ns"),
}

# Cell library corners, with the supply in V and temperature in C that the
# headers of their Liberty files must give. The targets are given at SS, so
# only the ratio there is held to the limit.
CORNERS = {
    "SS": (0.63, 100.0),
    "TT": (0.7, 25.0),
}
HELD = "SS"

# Five groups at three Vt
LIBRARIES = 15

SCOPE = "idle_power_top.bench.dut"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
PARTS = ("internal", "switching", "leakage", "total")

# Rows of the summary, by group of the power report
ROWS = {
    "Sequential": "Sequential",
    "Combinational": "Combinational",
    "Clock": "Clock",
    "cells": "standard cells",
    "Macro": "macros",
}


class Unmeasured(Exception):
    pass


def command(name):
    text = os.environ.get(name, "").strip()
    if not text:
        raise Unmeasured(f"{name} names no command")
    return shlex.split(text)


def start(arguments, log, environment=None):
    out = log.open("w")
    out.write(" ".join(arguments) + "\n")
    out.flush()
    process = subprocess.Popen(arguments, stdout=out, stderr=subprocess.STDOUT,
                               env={**os.environ, **(environment or {})})
    out.close()
    return process


def finish(process, log):
    status = process.wait()
    if status != 0:
        raise Unmeasured(f"{process.args[0]} ended with status {status} (see {log})")


def run(arguments, log, environment=None):
    started = time.time()
    finish(start(arguments, log, environment), log)
    return time.time() - started


def figure(text, name, log):
    values = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
    if len(values) != 1:
        raise Unmeasured(f"{log} prints FIGURE {name} {len(values)} times")
    return int(values[0])


def port_bits(netlist):
    """Bit names of the netlist's ports, from its declarations."""
    bits = set()
    for match in re.finditer(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", netlist.read_text(), re.M):
        high, low, name = match.groups()
        if high is None:
            bits.add(name)
        else:
            bits.update(f"{name}[{i}]" for i in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
    if not bits:
        raise Unmeasured(f"{netlist} declares no ports")
    return bits


def trim_saif(source, target, ports, window_ps):
    """Keeps only the ports among the design's own nets, because the reader
    spends minutes failing to find the others, and checks the duration."""
    lines = source.read_text().splitlines()
    duration = [line for line in lines if line.startswith("(DURATION ")]
    timescale = [line for line in lines if line.startswith("(TIMESCALE ")]
    if len(duration) != 1 or timescale != ["(TIMESCALE 1 ps)"]:
        raise Unmeasured(f"{source} has no single duration in ps")
    if int(duration[0].split()[1].rstrip(")")) != window_ps:
        raise Unmeasured(f"{source} lasts {duration[0]}, not the window of {window_ps} ps")

    kept = []
    inside = False
    found = 0
    for number, line in enumerate(lines):
        if line == "(NET" and lines[number - 1] == "(INSTANCE dut":
            inside = True
        elif inside and line == ")":
            inside = False
        elif inside:
            name = line[1:].split(" (")[0].replace("\\", "")
            if name not in ports:
                continue
            found += 1
        kept.append(line)
    if found != len(ports):
        raise Unmeasured(f"{source} holds {found} of the {len(ports)} port bits")
    target.write_text("\n".join(kept) + "\n")


def conditions(library):
    """Nominal supply and temperature from the header of a Liberty file."""
    found = {}
    with (gzip.open if library.suffix == ".gz" else open)(library, "rt") as text:
        for line in text:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-+\d.eE]+)\s*;", line)
            if match:
                found[match[1]] = float(match[2])
            if len(found) == 2 or re.match(r"\s*cell\s*\(", line):
                break
    if len(found) != 2:
        raise Unmeasured(f"{library} gives no nominal supply and temperature before its first cell")
    return found["voltage"], found["temperature"]


def check_corner(text, corner, log):
    libraries = re.findall(r"^cell library (\S+)$", text, re.M)
    if len(libraries) != LIBRARIES:
        raise Unmeasured(f"{log} reads {len(libraries)} cell libraries, not {LIBRARIES}")
    supply, temperature = CORNERS[corner]
    for library in libraries:
        read = conditions(Path(library))
        if read != (supply, temperature):
            raise Unmeasured(f"{library} is at {read[0]:g} V and {read[1]:g} C, "
                             f"not {corner} at {supply:g} V and {temperature:g} C")


def power(log, corner):
    """Rows of the power report by group, in W: internal, switching,
    leakage and total."""
    text = log.read_text()
    check_corner(text, corner, log)
    unannotated = re.findall(r"^unannotated\s+(\d+)$", text, re.M)
    if len(unannotated) != 1:
        raise Unmeasured(f"{log} has no activity annotation count")
    if int(unannotated[0]):
        raise Unmeasured(f"{log}: {unannotated[0]} pins have no activity from the SAIF")
    rows = {}
    for group in GROUPS:
        found = re.findall(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if len(found) != 1:
            raise Unmeasured(f"{log} has {len(found)} rows for {group}")
        try:
            rows[group] = [float(value) for value in found[0]]
        except ValueError:
            raise Unmeasured(f"{log}: cannot read the {group} row") from None
    for part, name in enumerate(PARTS):
        if any(row[part] < 0 for row in rows.values()) or \
                rows["Macro"][part] + rows["Pad"][part] > rows["Total"][part]:
            raise Unmeasured(f"{log}: the groups do not fit the total {name} power")

    # Tie cells fall in no group, so the cells take the total less the macros
    rows["cells"] = [total - macro - pad for total, macro, pad in zip(rows["Total"], rows["Macro"], rows["Pad"])]
    return rows


def activity(name, netlist, folder):
    start_name, end_name = RUNS[name]
    simulate = command("POWER_SIMULATE")

    # Whole run, for the testbench verdict and the window
    full_log = folder / f"{name}_full.log"
    seconds = run(simulate + [str(netlist), f"+test={name}"], full_log)
    text = full_log.read_text()
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise Unmeasured(f"the {name} run did not pass at gate level (see {full_log})")
    start_ns = figure(text, start_name, full_log)
    end_ns = figure(text, end_name, full_log)
    if end_ns <= start_ns:
        raise Unmeasured(f"the {name} window {start_ns} to {end_ns} ns is empty")
    print(f"{name}: gate-level run passed in {seconds:.0f} s, window {start_ns} to {end_ns} ns")

    # The window again, with activity
    raw = folder / f"{name}_raw.saif"
    window_log = folder / f"{name}_window.log"
    options = [word.format(saif=raw, scope=SCOPE, start_ps=start_ns * 1000) for word in command("POWER_ACTIVITY")]
    seconds = run(simulate + options + [str(netlist), f"+test={name}", f"+window_end_ps={end_ns * 1000}"], window_log)
    text = window_log.read_text()
    if figure(text, start_name, window_log) != start_ns or "BENCH FAIL" in text:
        raise Unmeasured(f"the {name} run with activity differs from the whole run (see {window_log})")
    if f"idle_power_top: window closed at {end_ns * 1000} ps" not in text:
        raise Unmeasured(f"the {name} run with activity did not end at the window (see {window_log})")
    saif = folder / f"{name}.saif"
    trim_saif(raw, saif, port_bits(netlist), (end_ns - start_ns) * 1000)
    print(f"{name}: activity of {end_ns - start_ns} ns in {seconds:.0f} s")
    return saif, (start_ns, end_ns)


def summary(corner, results):
    """Split of each window's power at one corner, and the ratio."""
    supply, temperature = CORNERS[corner]
    print()
    print(f"{corner}, {supply:g} V, {temperature:g} C, {'held to the limit' if corner == HELD else 'for information'}")
    print(f"{'run':<9}  {'group':<15}" + "".join(f"  {part + ' mW':>12}" for part in PARTS))
    for name in RUNS:
        rows = results[corner, name]
        for group, label in ROWS.items():
            print(f"{name:<9}  {label:<15}" + "".join(f"  {value * 1e3:>12.4f}" for value in rows[group]))
    workload = results[corner, "workload"]["cells"][3]
    if workload <= 0:
        raise Unmeasured(f"the workload draws no standard-cell power at {corner}")
    ratio = results[corner, "idle"]["cells"][3] / workload
    print(f"{corner} ratio: idle is {ratio * 100:.2f}% of the workload's standard-cell power")
    return ratio


def main():
    parser = argparse.ArgumentParser(description="Idle to workload ratio of standard-cell power")
    parser.add_argument("layout", type=Path, help="DEF of the placed or routed design")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--spef", type=Path, help="extracted wires of the layout, else they are estimated")
    options = parser.parse_args()
    options.folder.mkdir(parents=True, exist_ok=True)

    results = {}
    try:
        if not options.layout.is_file():
            raise Unmeasured(f"{options.layout} is no file")
        if options.spef and not options.spef.is_file():
            raise Unmeasured(f"{options.spef} is no file")
        run(command("POWER_NETLIST"), options.folder / "netlist.log",
            {"NETLIST_DEF": str(options.layout), "NETLIST_DIR": str(options.folder)})
        netlist = options.folder / "inkster_fhi.v"
        windows = {name: activity(name, netlist, options.folder) for name in RUNS}

        # The power reports take minutes each on one thread, so all four run
        # side by side
        started = time.time()
        reports = {}
        for corner in CORNERS:
            for name, (saif, _) in windows.items():
                log = options.folder / f"{name}_{corner.lower()}_report.log"
                reports[corner, name] = (start(command("POWER_REPORT"), log, {
                    "POWER_DEF": str(options.layout),
                    "POWER_SPEF": str(options.spef or ""),
                    "POWER_CORNER": corner.lower(),
                    "POWER_SAIF": str(saif),
                    "POWER_SCOPE": SCOPE.replace(".", "/")}), log)
        try:
            for key, (process, log) in reports.items():
                finish(process, log)
                results[key] = power(log, key[0])
        finally:
            for process, _ in reports.values():
                if process.poll() is None:
                    process.kill()
        print(f"power reports in {time.time() - started:.0f} s")

        print()
        wires = f"extracted ({options.spef})" if options.spef else "estimated from the placement"
        print(f"layout {options.layout}, wires {wires}")
        print("windows: " + ", ".join(f"{name} {start_ns} to {end_ns} ns"
                                      for name, (_, (start_ns, end_ns)) in windows.items()))
        print("macros: typical views at both corners, outside the ratio")
        ratios = {corner: summary(corner, results) for corner in CORNERS}
    except (OSError, Unmeasured) as error:
        print(f"IDLE POWER FAIL  not measured: {error}")
        return 2

    verdict = "PASS" if ratios[HELD] <= LIMIT else "FAIL"
    print()
    print(f"IDLE POWER {verdict}  idle is {ratios[HELD] * 100:.2f}% of the workload's standard-cell power "
          f"at {HELD}, limit {LIMIT * 100:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # A crash is a figure not measured, never a missed target
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"IDLE POWER FAIL  not measured: {error!r}")
        sys.exit(2)
