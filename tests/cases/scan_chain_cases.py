#!/usr/bin/env python3
# ===========================================================================
# scan_chain_cases.py: bad netlists for the scan shift simulation
# ===========================================================================
# Makes two copies of a netlist in a folder. In register_skipped.v the scan
# input of the middle register of chain 3 takes the output of the register
# two places before it, so one register drops out of the chain. In
# gate_closed.v the clock gate in front of the first gated register of chain
# 3 has its test enable tied low, so its chains shift only when the gate's
# own enable happens to be 1. gate_closed.chains lists those chains.

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_sim  # noqa: E402

CHAIN = 3


def verilog_name(name):
    if "'" in name or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
        return name
    return f"\\{name} "


def reconnect(text, instance, pin, net):
    """The netlist text with one pin of one instance on another net."""
    found = re.search(rf"^\s*\S+\s+{re.escape(verilog_name(instance).strip())}\s+\(", text, re.M)
    if not found:
        sys.exit(f"instance {instance} not found")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    connection = f".{pin}({verilog_name(net)})"
    changed, count = re.subn(rf"\.{pin}\((?:\\\S+ |[^)]*)\)", lambda _: connection, statement)
    if count != 1:
        sys.exit(f"pin {pin} of {instance} not found")
    return text[:start] + changed + text[end:]


def clock_gate(netlist, register):
    """The clock gate that drives a register through buffers and inverters,
    or None for a register on an ungated clock."""
    net = netlist.pins[register]["CLK"]
    while True:
        drivers = netlist.drivers.get(net, [])
        if not drivers and net in netlist.inputs:
            return None
        if len(drivers) != 1:
            sys.exit(f"clock net {net} has {len(drivers)} drivers")
        name, _ = drivers[0]
        model = netlist.cells[name]
        if model.name.startswith("ICG"):
            return name
        if model.kind not in ("buffer", "inverter"):
            sys.exit(f"clock of {register} reaches {model.name} {name}")
        net = netlist.pins[name][model.input]


def main():
    parser = argparse.ArgumentParser(description="Bad netlists for the scan shift simulation")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--cells", type=Path, nargs="+", required=True)
    parser.add_argument("--models", type=Path, nargs="*", default=[])
    options = parser.parse_args()

    models = scan_sim.read_models(options.cells, True)
    models.update(scan_sim.read_models(options.models, False))
    netlist = scan_sim.read_netlist(options.netlist, models)
    registers, _ = scan_sim.trace(netlist, CHAIN)
    text = options.netlist.read_text()
    options.folder.mkdir(parents=True, exist_ok=True)

    # One register skipped
    middle = len(registers) // 2
    target = registers[middle]
    source = registers[middle - 2]
    source_net = netlist.pins[source][netlist.cells[source].output]
    (options.folder / "register_skipped.v").write_text(reconnect(text, target, "SI", source_net))
    print(f"register_skipped.v: SI of {target} on {source_net}, so {registers[middle - 1]} is skipped")

    # Clock gate closed in shift. Its registers lie in chain 3 and in the
    # chains next to it in the walk, and every one of those must fail.
    gate = next(g for g in (clock_gate(netlist, r) for r in registers) if g)
    behind = [chain for chain in range(scan_sim.CHAINS)
              if gate in {clock_gate(netlist, r) for r in scan_sim.trace(netlist, chain)[0]}]
    (options.folder / "gate_closed.v").write_text(reconnect(text, gate, "SE", "1'b0"))
    (options.folder / "gate_closed.chains").write_text(" ".join(map(str, behind)) + "\n")
    print(f"gate_closed.v: SE of {gate} tied low, chains {' '.join(map(str, behind))} behind it")


if __name__ == "__main__":
    main()
