#!/usr/bin/env python3
"""Cells, flops and clock gates of each unit of the top, from the flat synthesized netlist.

Named cells (flops, clock gates) belong to the unit in their name. A register that took the name of a
top-level net belongs to the instance whose output drives that net in rtl/sfc_top.sv. Every unnamed
cell goes to the unit of the nearest named cell that its output reaches, so logic is counted where it
is used. Usage: unit_cells.py NETLIST [TOP_RTL]
"""

import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN"}
UNITS = ["u_front", "u_decoder", "u_in_slice", "u_out_slice", "u_merge4", "u_recompress", "u_outbuf",
         "u_tap", "u_bist_ctrl", "rest"]


def module_outputs(path):
    text = open(path).read()
    return set(re.findall(r"\boutput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text))


def net_owners(top_rtl):
    """top-level net name -> instance whose output port drives it"""
    text = open(top_rtl).read()
    owners = {}
    for match in re.finditer(r"^\s*(sfc_\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\n\s*\);", text, re.S | re.M):
        module, instance, body = match.groups()
        try:
            outputs = module_outputs(f"{top_rtl.rsplit('/', 1)[0]}/{module}.sv")
        except OSError:
            continue
        for port, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            if port in outputs:
                for name in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", expression)):
                    owners.setdefault(name, instance)
    return owners


def parse(netlist):
    cells = []
    current = None
    for line in open(netlist):
        line = line.strip()
        match = re.match(r"^(\S+)\s+(\\\S+|\w+)\s*\($", line)
        if match and not line.startswith(("module", "input", "output", "wire")):
            current = {"type": match.group(1), "name": match.group(2).lstrip("\\"), "pins": {}}
            cells.append(current)
            continue
        if current is not None:
            pin = re.match(r"^\.(\w+)\((.*)\),?$", line)
            if pin:
                current["pins"][pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
            elif line.startswith(");"):
                current = None
    return cells


def unit_of(name, owners):
    base = re.sub(r"\$.*$", "", name)
    first = base.split(".")[0]
    if first.startswith("g_lane_link["):
        return base.split(".")[1]
    if first in UNITS:
        return first
    if first.startswith("u_"):
        return "rest"
    unit = owners.get(re.sub(r"\[.*$", "", first), "rest")
    return unit if unit in UNITS else "rest"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: unit_cells.py NETLIST [TOP_RTL]")
    netlist = sys.argv[1]
    top_rtl = sys.argv[2] if len(sys.argv) > 2 else "rtl/sfc_top.sv"
    owners = net_owners(top_rtl)
    if not owners:
        sys.exit(f"FAIL no instance outputs found in {top_rtl}")
    cells = parse(netlist)
    if not cells:
        sys.exit(f"FAIL no cells in {netlist}")

    driver = {}
    for index, cell in enumerate(cells):
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                driver[net] = index

    # seeds: named cells and everything that is not a plain logic cell
    owner = [None] * len(cells)
    queue = collections.deque()
    for index, cell in enumerate(cells):
        if not cell["name"].startswith("_"):
            owner[index] = unit_of(cell["name"], owners) if "ASAP7" in cell["type"] else "rest"
            queue.append(index)

    # nearest named cell downstream, breadth first
    while queue:
        index = queue.popleft()
        for pin, net in cells[index]["pins"].items():
            if pin in OUTPUT_PINS and "ASAP7" in cells[index]["type"]:
                continue
            source = driver.get(net)
            if source is not None and owner[source] is None:
                owner[source] = owner[index]
                queue.append(source)

    table = {unit: collections.Counter() for unit in UNITS}
    for index, cell in enumerate(cells):
        unit = owner[index] or "rest"
        table[unit]["cells"] += 1
        if cell["type"].startswith(("DFF", "SDF")):
            table[unit]["flops"] += 1
        if cell["type"].startswith("ICG"):
            table[unit]["gates"] += 1

    print(f"{'unit':14s} {'cells':>7s} {'flops':>7s} {'gates':>7s}")
    total = collections.Counter()
    for unit in UNITS:
        row = table[unit]
        total.update(row)
        print(f"{unit:14s} {row['cells']:7d} {row['flops']:7d} {row['gates']:7d}")
    print(f"{'total':14s} {total['cells']:7d} {total['flops']:7d} {total['gates']:7d}")


if __name__ == "__main__":
    main()
