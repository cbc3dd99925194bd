# ===========================================================================
# census.py: cells and registers of a netlist by unit and kind
# ===========================================================================
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat synthesized netlist with hierarchical instance names")
parser.add_argument("--kinds", type=int, default=12, help="cell kinds listed, largest first")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# Instances
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\].$]+)\s*\(", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

cells = collections.Counter()
kinds = collections.Counter()
registers = collections.Counter()
lanes = set()

for master, name in instance.findall(text):
    if master in keywords:
        continue
    name = name.lstrip("\\")
    lane = re.match(r"u_lane\[(\d+)\]\.(u_\w+)\.", name)
    shared = re.match(r"u_shared\.(u_\w+)\.", name)
    if lane:
        lanes.add(lane.group(1))
        unit = "lane " + lane.group(2)
    elif shared:
        unit = "shared " + shared.group(1)
    else:
        unit = "top"
    cells[unit] += 1

    # Kind without threshold flavour and drive strength
    kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
    kind = re.sub(r"x\d+(p\d+)?$|xp\d+$", "", kind)
    kinds[kind] += 1

    # Registers by the load enable and synchronous clear of the source
    if master.startswith(("DFF", "SDF")):
        tag = re.search(r"\$_(\w+?)_", name)
        tag = tag.group(1) if tag else ""
        if master.startswith("DFFASR"):
            form = "asynchronous"
        elif tag.startswith("SDFFE") or tag.startswith("SDFFCE"):
            form = "clear and enable"
        elif tag.startswith("SDFF"):
            form = "clear"
        elif tag.startswith("DFFE"):
            form = "enable"
        else:
            form = "plain"
        registers[(unit, form)] += 1

if not cells:
    sys.exit("census: no cell instances found in " + arguments.netlist)

lane_count = max(len(lanes), 1)
forms = ["plain", "enable", "clear", "clear and enable", "asynchronous"]
units = sorted(cells, key=lambda unit: (not unit.startswith("lane"), unit == "top", unit))

# Cells and registers by unit
print(f"{'unit':24s} {'cells':>8s} {'per lane':>9s} " + " ".join(f"{form:>17s}" for form in forms))
for unit in units:
    per_lane = f"{cells[unit] / lane_count:9.0f}" if unit.startswith("lane") else " " * 9
    print(f"{unit:24s} {cells[unit]:8d} {per_lane} " + " ".join(f"{registers[(unit, form)]:17d}" for form in forms))
totals = [sum(registers[(unit, form)] for unit in units) for form in forms]
print(f"{'total':24s} {sum(cells.values()):8d} {'':9s} " + " ".join(f"{total:17d}" for total in totals))
print(f"lanes {lane_count}, registers {sum(totals)}")
print()

# Largest cell kinds
print(f"{'kind':24s} {'cells':>8s}")
for kind, count in kinds.most_common(arguments.kinds):
    print(f"{kind:24s} {count:8d}")
