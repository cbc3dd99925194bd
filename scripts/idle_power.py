#!/usr/bin/env python3
# ===========================================================================
# idle_power.py: idle to workload ratio of standard-cell power
# ===========================================================================
# Exits with 1 when the ratio is above the limit and with 2 when a figure
# could not be measured. The commands that it runs come from the
# environment, as the Makefile sets them.

import argparse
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

SCOPE = "idle_power_top.bench.dut"
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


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


def power(log):
    """Group totals of the power report, in W."""
    text = log.read_text()
    unannotated = re.findall(r"^unannotated\s+(\d+)$", text, re.M)
    if len(unannotated) != 1:
        raise Unmeasured(f"{log} has no activity annotation count")
    if int(unannotated[0]):
        raise Unmeasured(f"{log}: {unannotated[0]} pins have no activity from the SAIF")
    totals = {}
    for group in GROUPS:
        rows = re.findall(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if len(rows) != 1:
            raise Unmeasured(f"{log} has {len(rows)} rows for {group}")
        try:
            totals[group] = float(rows[0][3])
        except ValueError:
            raise Unmeasured(f"{log}: cannot read the {group} row") from None
    if any(value < 0 for value in totals.values()) or totals["Macro"] + totals["Pad"] > totals["Total"]:
        raise Unmeasured(f"{log}: the groups do not fit the total")
    return totals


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


def main():
    parser = argparse.ArgumentParser(description="Idle to workload ratio of standard-cell power")
    parser.add_argument("layout", type=Path, help="DEF of the placed or routed design")
    parser.add_argument("folder", type=Path)
    options = parser.parse_args()
    options.folder.mkdir(parents=True, exist_ok=True)

    results = {}
    try:
        if not options.layout.is_file():
            raise Unmeasured(f"{options.layout} is no file")
        run(command("POWER_NETLIST"), options.folder / "netlist.log",
            {"NETLIST_DEF": str(options.layout), "NETLIST_DIR": str(options.folder)})
        netlist = options.folder / "inkster_fhi.v"
        windows = {name: activity(name, netlist, options.folder) for name in RUNS}

        # The power reports take minutes each on one thread, so they run side by side
        started = time.time()
        reports = {}
        for name, (saif, _) in windows.items():
            log = options.folder / f"{name}_report.log"
            reports[name] = (start(command("POWER_REPORT"), log, {
                "POWER_DEF": str(options.folder / "inkster_fhi.def"),
                "POWER_SAIF": str(saif),
                "POWER_SCOPE": SCOPE.replace(".", "/")}), log)
        try:
            for name, (process, log) in reports.items():
                finish(process, log)
                results[name] = power(log), windows[name][1]
        finally:
            for process, _ in reports.values():
                if process.poll() is None:
                    process.kill()
        print(f"power reports in {time.time() - started:.0f} s")
    except (OSError, Unmeasured) as error:
        print(f"IDLE POWER FAIL  not measured: {error}")
        return 2

    print()
    print(f"layout {options.layout}, Liberty TT 0.7 V 25 C, wires estimated from the placement")
    print(f"{'run':<9}  {'window ns':>15}  {'cells mW':>9}  {'macros mW':>9}")
    cells = {}
    for name, (totals, (start_ns, end_ns)) in results.items():
        # Tie cells fall in no group, so the cells take the total less the macros
        cells[name] = totals["Total"] - totals["Macro"] - totals["Pad"]
        print(f"{name:<9}  {start_ns:>7}-{end_ns:<7}  {cells[name] * 1e3:>9.3f}  {totals['Macro'] * 1e3:>9.3f}")
    if cells["workload"] <= 0:
        print("IDLE POWER FAIL  not measured: the workload draws no standard-cell power")
        return 2
    ratio = cells["idle"] / cells["workload"]
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    print()
    print(f"IDLE POWER {verdict}  idle is {ratio * 100:.2f}% of the workload's standard-cell power, limit {LIMIT * 100:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    # A crash is a figure not measured, never a missed target
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"IDLE POWER FAIL  not measured: {error!r}")
        sys.exit(2)
