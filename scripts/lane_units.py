#!/usr/bin/env python3
# Cells and flops of the flat synthesized lane by unit. Logic cells carry no RTL name, so a logic
# cell is counted with the unit whose flops, gates, macro pins or ports it feeds, or as shared.
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "rd_out"}
UNITS = ("sorter", "run merge", "queue", "BIST", "rest")


def unit_of(name):
    if name.startswith("u_sorter."):
        return "sorter"
    if name.startswith("u_merge."):
        return "run merge"
    if name.startswith("u_bist.") or name.startswith("bist_"):
        return "BIST"
    if re.match(r"(queue_|presenting|last_pop|out_valid|out_data|out_last)", name):
        return "queue"
    return "rest"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lane_units.py NETLIST")
    text = open(sys.argv[1]).read()
    body = text[text.index("module sfc_lane"):]
    instances = re.findall(r"^\s+(\w+)\s+(\\?\S+)\s+\((.*?)\);", body, re.S | re.M)
    if not instances:
        sys.exit("no cells in " + sys.argv[1])

    # nets each cell reads and drives
    driver = {}
    readers = {}
    cells = {}
    for master, name, pins in instances:
        if master in ("wire", "input", "output", "module"):
            continue
        name = name.lstrip("\\")
        cells[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                readers.setdefault(net, []).append(name)

    def sequential(master):
        return master.startswith(("DFF", "ICG", "fakeram"))

    # units reached by each cell's output, through logic only
    reached = {}
    outputs = {name: [] for name in cells}
    for net, name in driver.items():
        outputs[name].append(net)
    ports = set(re.findall(r"^\s+output\s+(?:\[[^]]*\]\s+)?(\w+);", body, re.M))

    def reach(name):
        if name in reached:
            return reached[name]
        reached[name] = set()
        found = set()
        for net in outputs[name]:
            base = re.sub(r"\[\d+\]$", "", net.lstrip("\\"))
            if base in ports:
                found.add(unit_of(base))
            for reader in readers.get(net, []):
                if sequential(cells[reader]):
                    found.add("rest" if cells[reader].startswith("fakeram") else unit_of(reader))
                else:
                    found |= reach(reader)
        reached[name] = found
        return found

    sys.setrecursionlimit(100000)
    counts = Counter()
    flops = Counter()
    for name, master in cells.items():
        if master.startswith("fakeram"):
            continue
        if sequential(master):
            unit = unit_of(name)
            if master.startswith("DFF"):
                flops[unit] += 1
        else:
            units = reach(name)
            unit = units.pop() if len(units) == 1 else "shared"
        counts[unit] += 1

    print(f"{'unit':10s} {'cells':>7s} {'flops':>7s}")
    for unit in UNITS + ("shared",):
        print(f"{unit:10s} {counts[unit]:7d} {flops[unit]:7d}")
    print(f"{'all':10s} {sum(counts.values()):7d} {sum(flops.values()):7d}")


if __name__ == "__main__":
    main()
