#!/usr/bin/env python3
"""Chain and TAP register description of sfc_top, traced from the final netlists of both levels."""

import argparse
import json
import os
import re
import sys

CHAINS = 16
SEGMENTS = 4
LANE_MODULE = "sfc_lane"
SPREAD_LIMIT = 0.02
SPARE_PREFIX = "spare_"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.port_order = []
        self.cells = {}
        self.parent = {}
        self.loads = {}
        self.drivers = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, module_name):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    found = None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}' near '{' '.join(tokens[position - 3:position + 3])}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def number():
        token = take()
        if not token.isdigit():
            raise NetlistError(f"{path}: expected a number, found '{token}'")
        return int(token)

    def expression(module):
        token = peek()
        if token == "{":
            take("{")
            parts = []
            while True:
                parts.extend(expression(module))
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return parts
        if token == ")":
            return [None]
        token = take()
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            if re.search(r"[xXzZ]", digits):
                return ["const_x"] * int(width)
            bits = format(int(digits, base), f"0{int(width)}b")[-int(width):]
            return [f"const_{bit}" for bit in bits]
        name = clean(token)
        if peek() == "[":
            take("[")
            high = number()
            if peek() == ":":
                take(":")
                low = number()
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(clean(take()))
        take("(")
        while peek() != ")":
            token = take()
            if token != ",":
                module.port_order.append(clean(token))
        take(")")
        take(";")
        instances = []
        assigns = []
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take("[")
                    high = number()
                    take(":")
                    low = number()
                    take("]")
                    span = (high, low)
                while True:
                    name = clean(take())
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if take() == ";":
                        break
                continue
            if keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of unequal widths")
                assigns.extend(zip(left, right))
                continue
            master = clean(keyword)
            if peek() == "#":
                raise NetlistError(f"{path}: parameterized instance of {master} is not supported")
            name = clean(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            instances.append((name, master, pins))
        if module.name == module_name:
            found = (module, instances, assigns)
    if found is None:
        raise NetlistError(f"{path}: no module {module_name}")
    return found


class Library:
    """Output pins of every cell, from the kit's models and the project's macro and lane modules."""

    def __init__(self, kit_dir, model_paths):
        self.outputs = {}
        self.ranges = {}
        paths = []
        if os.path.isdir(kit_dir):
            paths = [os.path.join(kit_dir, name) for name in sorted(os.listdir(kit_dir))
                     if re.match(r"asap7sc7p5t_\w+\.v$", name)]
        if not paths:
            raise NetlistError(f"no ASAP7 cell models in {kit_dir}")
        for path in paths + model_paths:
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
                outputs = set()
                base = re.sub(r"_ASAP7_75t_R$", "", match.group(1))
                direction = None
                span = None
                for piece in re.split(r"[,;()]", match.group(2)):
                    words = piece.replace("[", " [").split()
                    if not words:
                        continue
                    if words[0] in ("input", "output", "inout"):
                        direction = words[0]
                        span = None
                        words = words[1:]
                    elif words[0] not in ("logic", "reg", "wire") and not words[0].startswith("["):
                        if len(words) != 1 or direction is None:
                            direction = None
                            continue
                    elif words[0] in ("reg", "wire", "logic") and direction is None:
                        continue
                    words = [word for word in words if word not in ("logic", "reg", "wire")]
                    if words and words[0].startswith("["):
                        bounds = re.fullmatch(r"\[(\d+):(\d+)\]", words[0])
                        span = (int(bounds.group(1)), int(bounds.group(2))) if bounds else None
                        words = words[1:]
                    if len(words) != 1 or direction is None:
                        direction = None
                        continue
                    if direction == "output":
                        outputs.add(words[0])
                    if span:
                        self.ranges[(base, words[0])] = span
                self.outputs[base] = outputs

    def base(self, master):
        return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", master)

    def output_pins(self, master):
        base = self.base(master)
        if base not in self.outputs:
            raise NetlistError(f"no model of cell {master}")
        return self.outputs[base]


def build(module, instances, assigns, library, lane=None):
    for left, right in assigns:
        if left is None or right is None:
            continue
        module.parent[module.find(left)] = module.find(right)
    for name, master, pins in instances:
        if master == LANE_MODULE:
            if lane is None:
                raise NetlistError(f"instance {name} of {LANE_MODULE} but no lane netlist")
            outputs = {port for port, direction in lane.ports.items() if direction == "output"}
            connections = {}
            for port, nets in pins.items():
                bits = lane.bits(port)
                if len(bits) != len(nets):
                    raise NetlistError(f"{name}.{port}: {len(nets)} nets on a port of {len(bits)} bits")
                connections.update(zip(bits, nets))
            port_of = lambda bit: re.sub(r"\[\d+\]$", "", bit)
        else:
            outputs = library.output_pins(master)
            connections = {}
            for pin, nets in pins.items():
                span = library.ranges.get((library.base(master), pin))
                if span is None:
                    if len(nets) != 1:
                        raise NetlistError(f"{name}.{pin}: {len(nets)} nets on a one-bit pin")
                    connections[pin] = nets[0]
                    continue
                bits = [f"{pin}[{index}]" for index in range(span[0], span[1] - 1, -1)]
                if len(bits) != len(nets):
                    raise NetlistError(f"{name}.{pin}: {len(nets)} nets on a pin of {len(bits)} bits")
                connections.update(zip(bits, nets))
            port_of = lambda bit: re.sub(r"\[\d+\]$", "", bit)
        resolved = {}
        for pin, net in connections.items():
            if net is None:
                continue
            net = module.find(net)
            resolved[pin] = net
            if port_of(pin) in outputs:
                if net in module.drivers:
                    raise NetlistError(f"net {net} has two drivers")
                module.drivers[net] = (name, pin)
            else:
                module.loads.setdefault(net, []).append((name, pin))
        module.cells[name] = (master, resolved)
    for port, direction in module.ports.items():
        if direction == "input":
            for bit in module.bits(port):
                module.drivers.setdefault(module.find(bit), ("", bit))


# tracing

def kind(library, master):
    if master == LANE_MODULE:
        return "lane"
    base = library.base(master)
    # A DLL is transparent while its clock is low and adds no shift cycle. A high-transparent DHL
    # would, so it is left out and stops the trace as an unexpected cell.
    for prefix, role in (("SDFH", "flop"), ("DLL", "latch"), ("BUF", "buffer"),
                         ("HB", "buffer"), ("INV", "inverter"), ("AND2", "and"), ("ICG", "gate")):
        if base.startswith(prefix):
            return role
    return "other"


def source_port(module, library, net, through_gates):
    """Walks back from a net through buffers, inverters and optionally clock gates to a port."""
    inversions = 0
    for _ in range(64):
        net = module.find(net)
        if net.startswith("const_"):
            return net, inversions
        if net not in module.drivers:
            return None, inversions
        cell, pin = module.drivers[net]
        if cell == "":
            return pin, inversions
        master, pins = module.cells[cell]
        role = kind(library, master)
        if role in ("buffer", "inverter"):
            inversions += role == "inverter"
            net = pins.get("A")
        elif role == "gate" and through_gates:
            net = pins.get("CLK")
        else:
            return f"{cell}.{pin}", inversions
        if net is None:
            return None, inversions
    return None, inversions


class Tracer:
    def __init__(self, top, lane, library):
        self.top = top
        self.lane = lane
        self.library = library

    def scan_outputs(self, module):
        return module.bits("scan_out") if module.ports.get("scan_out") == "output" else []

    def port_reached(self, module, net):
        return [bit for bit in self.scan_outputs(module) if module.find(bit) == net]

    def successors(self, module, net, inversions, seen):
        """Scan elements fed by a net, through buffers, inverters and AND gates with scan_en."""
        found = []
        net = module.find(net)
        if net in seen:
            return found
        seen.add(net)
        for port in self.port_reached(module, net):
            found.append(("port", port, inversions, None))
        for cell, pin in module.loads.get(net, []):
            master, pins = module.cells[cell]
            role = kind(self.library, master)
            if role == "flop" and pin == "SI":
                found.append(("flop", cell, inversions, None))
            elif role == "latch" and pin == "D":
                found.append(("latch", cell, inversions, None))
            elif role == "other" and pin == "SI":
                found.append(("unexpected", cell, inversions, None))
            elif role == "lane" and pin.startswith("scan_in["):
                found.append(("lane", cell, inversions, pin))
            elif role in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                found.extend(self.successors(module, pins["Y"], inversions + (role == "inverter"), seen))
            elif role == "and" and pin in ("A", "B") and "Y" in pins:
                other = pins.get("B" if pin == "A" else "A")
                if other is not None and source_port(module, self.library, other, False)[0] == "scan_en":
                    found.extend(self.successors(module, pins["Y"], inversions, seen))
        return found

    def clock_of(self, module, cell, prefix, lane_cell):
        master, pins = module.cells[cell]
        if "CLK" not in pins:
            raise NetlistError(f"{prefix}{cell} has no clock")
        port, inversions = source_port(module, self.library, pins["CLK"], True)
        if module is self.lane and port is not None and port in self.lane.ports:
            port, more = self.top_port_of_lane_input(lane_cell, port)
            inversions += more
        if port not in ("clk", "jtag_tck"):
            raise NetlistError(f"the clock of {prefix}{cell} comes from {port}, not from clk or jtag_tck")
        if inversions % 2:
            raise NetlistError(f"the clock of {prefix}{cell} is inverted")
        return port

    def top_port_of_lane_input(self, lane_cell, port):
        net = self.top.cells[lane_cell][1].get(port)
        if net is None:
            return None, 0
        return source_port(self.top, self.library, net, True)

    def check_enable(self, module, cell, prefix, lane_cell):
        net = module.cells[cell][1].get("SE")
        port = source_port(module, self.library, net, False)[0] if net else None
        if module is self.lane and port == "scan_en":
            port = self.top_port_of_lane_input(lane_cell, "scan_en")[0]
        if port != "scan_en":
            raise NetlistError(f"SE of {prefix}{cell} is on {port}, not on scan_en")

    def walk(self, module, start_net, prefix, lane_cell, inversions, chain):
        """Follows one segment from a net to an output port or a lane input, collecting its cells."""
        cells = []
        net = start_net
        where = "the scan input"
        visited = set()
        while True:
            found = self.successors(module, net, inversions, set())
            if not found:
                raise NetlistError(f"chain {chain} is broken after {where}: no scan input is fed")
            if len(found) > 1:
                names = ", ".join(prefix + item[1] if item[0] != "port" else item[1] for item in found)
                raise NetlistError(f"{where} on chain {chain} feeds {len(found)} scan inputs ({names}), "
                                   f"so a cell would be on two chains")
            role, name, inversions, pin = found[0]
            if role == "unexpected":
                raise NetlistError(f"chain {chain} reaches {prefix}{name} ({module.cells[name][0]}), "
                                   f"which is not an SDFH scan flop")
            if role in ("port", "lane"):
                return cells, role, name, pin, inversions
            if name in visited:
                raise NetlistError(f"chain {chain} loops at {prefix}{name}")
            visited.add(name)
            clock = self.clock_of(module, name, prefix, lane_cell)
            if role == "flop":
                self.check_enable(module, name, prefix, lane_cell)
                cells.append({"name": prefix + name, "kind": "flop", "clock": clock, "load_inversion": inversions % 2})
                inversions += 1
                net = module.cells[name][1].get("QN")
            else:
                cells.append({"name": prefix + name, "kind": "lockup", "clock": clock})
                net = module.cells[name][1].get("Q")
            where = prefix + name
            if net is None:
                raise NetlistError(f"chain {chain} is broken after {where}: its output is open")

    def chain(self, index):
        lane_cell = f"u_lane{index // SEGMENTS}"
        segment = index % SEGMENTS
        start = self.top.find(f"scan_in[{index}]")
        top_cells, role, name, pin, inversions = self.walk(self.top, start, "", None, 0, index)
        if role != "lane":
            raise NetlistError(f"chain {index} reaches {name} without passing a lane")
        if name != lane_cell or pin != f"scan_in[{segment}]":
            raise NetlistError(f"chain {index} enters {name}.{pin}, not {lane_cell}.scan_in[{segment}]")
        if not top_cells or top_cells[-1]["kind"] != "lockup":
            raise NetlistError(f"chain {index} enters {lane_cell} without a lockup latch")
        lane_cells, role, name, _, inversions = self.walk(self.lane, self.lane.find(pin), lane_cell + ".",
                                                          lane_cell, inversions, index)
        if role != "port" or name != f"scan_out[{segment}]":
            raise NetlistError(f"chain {index} leaves {lane_cell} through {name}, not scan_out[{segment}]")
        top_out = self.top.cells[lane_cell][1].get(name)
        if top_out is None:
            raise NetlistError(f"{lane_cell}.{name} is open")
        tail, role, name, _, inversions = self.walk(self.top, top_out, "", None, inversions, index)
        if tail:
            raise NetlistError(f"chain {index} passes {tail[0]['name']} after {lane_cell}")
        if role != "port" or name != f"scan_out[{index}]":
            raise NetlistError(f"chain {index} ends at {name}, not at scan_out[{index}]")
        return top_cells, lane_cells, inversions % 2


def describe(top, lane, library):
    tracer = Tracer(top, lane, library)
    chains = []
    errors = []
    owner = {}
    for index in range(CHAINS):
        try:
            top_cells, lane_cells, inverting = tracer.chain(index)
        except NetlistError as error:
            errors.append(str(error))
            continue
        cells = top_cells + lane_cells
        flops = [cell for cell in cells if cell["kind"] == "flop"]
        previous = None
        for cell in cells:
            if cell["kind"] == "lockup":
                previous = None if previous is None else dict(previous, lockup=cell)
                continue
            if previous is not None and "lockup" not in previous and previous["clock"] != cell["clock"]:
                errors.append(f"chain {index} passes from {previous['name']} on {previous['clock']} to "
                              f"{cell['name']} on {cell['clock']} without a lockup latch")
            if previous is not None and "lockup" in previous and previous["lockup"]["clock"] != previous["clock"]:
                errors.append(f"lockup latch {previous['lockup']['name']} on chain {index} is clocked by "
                              f"{previous['lockup']['clock']}, not by the launching {previous['clock']}")
            previous = cell
        for cell in flops:
            if cell["name"] in owner:
                errors.append(f"{cell['name']} is on chains {owner[cell['name']]} and {index}")
            owner[cell["name"]] = index
        length = len(flops)
        for position, cell in enumerate(flops):
            cell["position"] = position
            cell["unload_inversion"] = (inverting - cell["load_inversion"]) % 2
        latches = []
        count = 0
        for cell in cells:
            if cell["kind"] == "flop":
                count += 1
            else:
                latches.append({"name": cell["name"], "clock": cell["clock"], "after_position": count - 1})
        chains.append({
            "chain": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": length,
            "inverting": bool(inverting),
            "lane": f"u_lane{index // SEGMENTS}",
            "lane_segment": index % SEGMENTS,
            "top_flops": sum(cell["kind"] == "flop" for cell in top_cells),
            "lane_flops": sum(cell["kind"] == "flop" for cell in lane_cells),
            "lockup_latches": latches,
            "cells": [[cell["position"], cell["name"], cell["clock"], cell["load_inversion"], cell["unload_inversion"]]
                      for cell in flops],
        })

    if not errors:
        on_chains = {name.split(".", 1)[1] for name in owner if name.startswith("u_lane0.")}
        top_flops = {name for name in owner if not name.startswith("u_lane")}
        for module, names, label in ((top, top_flops, ""), (lane, on_chains, "sfc_lane ")):
            for cell, (master, _) in module.cells.items():
                # spare flops are plain flops with tied inputs, left off the chains on purpose
                if cell.startswith(SPARE_PREFIX):
                    continue
                if kind(library, master) == "flop" and cell not in names:
                    errors.append(f"scan flop {label}{cell} is on no chain")
                elif kind(library, master) == "other" and re.match(r"(SDF|DFF)", library.base(master)):
                    errors.append(f"{label}{cell} is a {master}, not an SDFH scan flop")
        for index in range(1, 4):
            lane_set = {name.split(".", 1)[1] for name in owner if name.startswith(f"u_lane{index}.")}
            if lane_set != on_chains:
                errors.append(f"u_lane{index} has other chain cells than u_lane0")
    if chains and len(chains) == CHAINS:
        lengths = [chain["length"] for chain in chains]
        spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")
        if spread > SPREAD_LIMIT:
            longest = max(chains, key=lambda chain: chain["length"])
            shortest = min(chains, key=lambda chain: chain["length"])
            errors.append(f"chain lengths differ by {100 * spread:.2f}% (chain {shortest['chain']} "
                          f"{shortest['length']}, chain {longest['chain']} {longest['length']}), "
                          f"more than {100 * SPREAD_LIMIT:.0f}%")
    return chains, errors


def chain_order(chain):
    """The chain's flops and lockup latches in shift order, top and lane alike."""
    latches = {}
    for latch in chain["lockup_latches"]:
        latches.setdefault(latch["after_position"], []).append(latch["name"])
    order = list(latches.get(-1, []))
    for position, cell in enumerate(chain["cells"]):
        order.append(cell[1])
        order.extend(latches.get(position, []))
    return order


def compare_intended(chains, path, level):
    """The flow's own list of the order it stitched, compared cell by cell with the trace."""
    intended = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            intended.setdefault(int(fields[0]), []).append(fields[2].replace("\\", ""))
    notes = []
    for chain in chains:
        order = chain_order(chain)
        if level == "sfc_lane":
            # the lane's list holds its own segments, flops and latches, named inside the lane
            if chain["lane"] != "u_lane0":
                continue
            key = chain["lane_segment"]
            traced = [name.split(".", 1)[1] for name in order if name.startswith("u_lane0.")]
        else:
            key = chain["chain"]
            traced = [name for name in order if not name.startswith("u_lane")]
        wanted = intended.get(key, [])
        if traced == wanted:
            continue
        first = next((i for i, (a, b) in enumerate(zip(traced, wanted)) if a != b), min(len(traced), len(wanted)))
        notes.append(f"{level} segment {key}: the netlist differs from the flow's list at position {first} "
                     f"({len(traced)} traced, {len(wanted)} listed)")
    return notes


# TAP registers from the interface manual

def rst_tables(lines):
    tables = []
    index = 0
    while index < len(lines):
        if re.match(r"^=+(\s+=+)+\s*$", lines[index]):
            border = lines[index]
            spans = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
            rows = []
            index += 1
            borders = 1
            while index < len(lines) and borders < 3:
                line = lines[index]
                if re.match(r"^=+(\s+=+)+\s*$", line):
                    borders += 1
                elif line.strip():
                    cells = []
                    for number, (start, end) in enumerate(spans):
                        stop = len(line) if number == len(spans) - 1 else spans[number + 1][0]
                        cells.append(line[start:stop].strip())
                    if cells[0] == "" and rows:
                        rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
                    else:
                        rows.append(cells)
                index += 1
            if borders == 3 and rows:
                tables.append({"header": rows[0], "rows": rows[1:], "line": index})
            continue
        index += 1
    return tables


def plain(text):
    return re.sub(r"``([^`]*)``", r"\1", text).strip()


def bit_span(text):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", text.strip())
    if not match:
        raise NetlistError(f"bit range '{text}' in the interface manual is not understood")
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) else high
    return high, low


WORDS = {"one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}


def tap_description(manual):
    with open(manual) as handle:
        text = handle.read()
    start = text.find("\nTest access port\n")
    end = text.find("\nScan\n----", start)
    if start < 0 or end < 0:
        raise NetlistError("no section Test access port in the interface manual")
    section = text[start:end]
    flat = " ".join(section.split())

    def find(pattern, what):
        match = re.search(pattern, flat)
        if not match:
            raise NetlistError(f"the interface manual does not give {what}")
        return match

    ir_length = int(find(r"instruction register is (\d+) bits", "the instruction register length").group(1))
    ir_capture = find(r"instruction register is \d+ bits and captures ``([01]+)``", "the IR capture").group(1)
    reset_count = find(r"(\w+) rising edges of TCK with TMS high reach Test-Logic-Reset", "the TMS reset")
    reset_cycles = WORDS.get(reset_count.group(1).lower())
    reset_instruction = find(r"Test-Logic-Reset selects (\w+)", "the instruction after reset").group(1)
    idcode = find(r"IDCODE captures ``0x([0-9A-Fa-f]+)``\s*\(version (\d+), part number ``0x([0-9A-Fa-f]+)``, "
                  r"manufacturer field (\d+), bit 0 set\)", "the IDCODE value")
    idcode_value = int(idcode.group(1), 16)
    extest = find(r"EXTEST \(([01]+)\) selects (\w+)", "the EXTEST code")
    lsb_first = "shifts least significant bit first" in flat
    no_trst = "without TRST" in flat
    if reset_cycles is None or not lsb_first or not no_trst:
        raise NetlistError("the interface manual's TMS reset, TRST or shift order is not understood")

    tables = rst_tables(section.splitlines())
    instruction_table = next((table for table in tables if table["header"][:2] == ["instruction", "code"]), None)
    if instruction_table is None:
        raise NetlistError("no instruction table in the interface manual")
    instructions = []
    default = None
    lengths = {}
    read_only = set()
    captures = {}
    for name, code, register, length in instruction_table["rows"]:
        length_match = re.match(r"(\d+)(,\s*read only)?(,\s*captures (\w+))?$", length)
        if not length_match:
            raise NetlistError(f"register length '{length}' is not understood")
        entry = {"register": register, "length": int(length_match.group(1))}
        if length_match.group(2):
            read_only.add(register)
        if length_match.group(4):
            captures[register] = length_match.group(4)
        if name == "other codes":
            default = entry
            continue
        if not re.fullmatch(r"[01]{%d}" % ir_length, code):
            raise NetlistError(f"code '{code}' of {name} is not {ir_length} bits")
        instructions.append(dict(name=name, code=code, **entry))
        lengths[register] = entry["length"]
    if default is None:
        raise NetlistError("the instruction table gives no register for other codes")
    if extest.group(1) in {entry["code"] for entry in instructions}:
        raise NetlistError("EXTEST's code is also a listed instruction")

    registers = []
    for title, register in (("BIST_CTRL", "BIST control"), ("BIST_STATUS", "BIST status")):
        heading = section.find(f"\n{title}\n")
        if heading < 0:
            raise NetlistError(f"no {title} section in the interface manual")
        table = next((table for table in rst_tables(section[heading:].splitlines())
                      if table["header"][:2] == ["bits", "field"]), None)
        if table is None:
            raise NetlistError(f"no field table for {title}")
        fields = []
        covered = set()
        for bits, field, meaning in table["rows"]:
            high, low = bit_span(bits)
            span = set(range(low, high + 1))
            if span & covered:
                raise NetlistError(f"{title} field {field} overlaps another")
            covered |= span
            fields.append({"name": field, "msb": high, "lsb": low, "meaning": plain(meaning)})
        if covered != set(range(lengths[register])):
            raise NetlistError(f"{title} fields do not cover its {lengths[register]} bits")
        capture = re.search(rf"{title} captures its (\w+ \w+)", flat)
        registers.append({"name": title, "register": register, "length": lengths[register],
                          "access": "read" if register in read_only else "read-write",
                          "capture": capture.group(1) if capture else "the status fields",
                          "fields": fields})

    version, part, manufacturer = int(idcode.group(2)), int(idcode.group(3), 16), int(idcode.group(4))
    if (idcode_value >> 28 != version or (idcode_value >> 12) & 0xFFFF != part
            or (idcode_value >> 1) & 0x7FF != manufacturer or idcode_value & 1 != 1):
        raise NetlistError("the IDCODE value does not hold the version, part number and manufacturer given")
    registers.insert(0, {"name": "IDCODE", "register": "identification", "length": 32, "access": "read",
                         "capture": f"0x{idcode_value:08X}",
                         "fields": [{"name": "version", "msb": 31, "lsb": 28, "value": version},
                                    {"name": "part_number", "msb": 27, "lsb": 12, "value": f"0x{part:04X}"},
                                    {"name": "manufacturer", "msb": 11, "lsb": 1, "value": manufacturer},
                                    {"name": "one", "msb": 0, "lsb": 0, "value": 1}]})
    if "bypass" not in captures:
        raise NetlistError("the instruction table gives no capture value of the bypass register")
    registers.append({"name": "BYPASS", "register": "bypass", "length": 1, "access": "read",
                      "capture": captures["bypass"],
                      "fields": [{"name": "bypass", "msb": 0, "lsb": 0}]})
    if lengths.get("identification") != 32 or lengths.get("bypass") != 1:
        raise NetlistError("IDCODE or BYPASS length differs from 32 and 1")

    return {
        "instruction_register": {"length": ir_length, "capture": ir_capture},
        "reset": {"trst": False, "tms_high_cycles": reset_cycles, "instruction": reset_instruction},
        "shift_order": "lsb first",
        "instructions": instructions + [{"name": "EXTEST", "code": extest.group(1), "register": default["register"],
                                         "length": default["length"]}],
        "other_codes": {"register": default["register"], "length": default["length"]},
        "registers": registers,
    }


# facts of the RTL

def rtl_text(path):
    try:
        with open(path) as handle:
            return re.sub(r"//.*", "", handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")


def rtl_search(text, pattern, what, path):
    match = re.search(pattern, text, re.S)
    if not match:
        raise NetlistError(f"{path} does not show {what}")
    return match


def check_tap_rtl(tap, rtl_dir):
    """The manual's TAP figures against the TAP's RTL; returns the mismatches."""
    path = os.path.join(rtl_dir, "sfc_tap.sv")
    text = rtl_text(path)
    errors = []
    codes = {entry["name"]: entry["code"] for entry in tap["instructions"]}
    for name in ("IDCODE", "BIST_CTRL", "BIST_STATUS"):
        match = rtl_search(text, rf"localparam\s+logic\s+\[3:0\]\s+IR_{name}\s*=\s*4'b([01]+)", f"IR_{name}", path)
        if match.group(1) != codes.get(name):
            errors.append(f"{name} is {match.group(1)} in the RTL and {codes.get(name)} in the manual")
    idcode = int(rtl_search(text, r"localparam\s+logic\s+\[31:0\]\s+IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)",
                            "the IDCODE value", path).group(1).replace("_", ""), 16)
    registers = {register["name"]: register for register in tap["registers"]}
    if f"0x{idcode:08X}" != registers["IDCODE"]["capture"]:
        errors.append(f"IDCODE is 0x{idcode:08X} in the RTL and {registers['IDCODE']['capture']} in the manual")
    capture = rtl_search(text, r"CAPTURE_IR\)\s*begin\s*ir_shift\s*<=\s*\d+'b([01]+)", "the IR capture", path).group(1)
    if capture != tap["instruction_register"]["capture"]:
        errors.append(f"the IR captures {capture} in the RTL and {tap['instruction_register']['capture']} in the manual")
    history = int(rtl_search(text, r"logic\s+\[(\d+):0\]\s+tms_history", "the TMS history", path).group(1)) + 1
    if history + 1 != tap["reset"]["tms_high_cycles"]:
        errors.append(f"the RTL resets the TAP after {history + 1} TMS edges, the manual after "
                      f"{tap['reset']['tms_high_cycles']}")
    reset_ir = rtl_search(text, r"if\s*\(tap_reset\)\s*begin\s*ir\s*<=\s*IR_(\w+)", "the instruction after reset", path)
    if reset_ir.group(1) != tap["reset"]["instruction"]:
        errors.append(f"Test-Logic-Reset selects {reset_ir.group(1)} in the RTL")
    for name, signal in (("BIST_CTRL", "ctrl"), ("BIST_STATUS", "status")):
        msb = int(rtl_search(text, rf"logic\s+\[(\d+):0\]\s+{signal}\s*;", f"the width of {signal}", path).group(1))
        top_bit = int(rtl_search(text, rf"IR_{name}:\s*dr_shifted\[(\d+)\]\s*=\s*jtag_tdi", f"the TDI bit of {name}",
                                 path).group(1))
        if msb + 1 != registers[name]["length"] or top_bit != msb:
            errors.append(f"{name} is {msb + 1} bits in the RTL (TDI enters bit {top_bit}), "
                          f"{registers[name]['length']} in the manual")
    # status fields, most significant first in the concatenation
    parts = [part.strip() for part in rtl_search(text, r"assign\s+status\s*=\s*\{(.*?)\};", "the status word",
                                                 path).group(1).split(",")]
    widths = {"fail_copy": 20}
    names = {"fail_copy": "fail", "~rst_n_sync": "core_in_reset", "aborted": "aborted", "finished": "done",
             "bist_req & ~finished": "busy"}
    bit = 0
    fields = {field["name"]: field for field in registers["BIST_STATUS"]["fields"]}
    for part in reversed(parts):
        width = widths.get(part, 1)
        name = names.get(part)
        field = fields.get(name)
        if field is None or (field["msb"], field["lsb"]) != (bit + width - 1, bit):
            errors.append(f"BIST_STATUS bits {bit + width - 1}:{bit} hold '{part}' in the RTL, which the manual "
                          f"does not place there")
        bit += width
    fields = {field["name"]: field for field in registers["BIST_CTRL"]["fields"]}
    select = rtl_search(text, r"assign\s+bist_select\s*=\s*ctrl\[(\d+):(\d+)\]", "the select field", path)
    if (fields.get("select", {}).get("msb"), fields.get("select", {}).get("lsb")) != \
            (int(select.group(1)), int(select.group(2))):
        errors.append("BIST_CTRL select is not where the RTL takes it")
    if not re.search(r"assign\s+raise\s*=\s*ctrl_update\s*&\s*dr_shift\[0\]", text) or fields["run"]["lsb"] != 0:
        errors.append("BIST_CTRL run is not bit 0 in the RTL")
    return errors


def macro_map(rtl_dir, top, lane):
    """Fail flag of each macro, from the BIST enables and the lanes' flag ports in the RTL."""
    top_path = os.path.join(rtl_dir, "sfc_top.sv")
    lane_path = os.path.join(rtl_dir, "sfc_lane.sv")
    top_text = rtl_text(top_path)
    lane_text = rtl_text(lane_path)
    instance = r"(sfc_sram_256x(?:32|64))\s+(\w+)\s*\((.*?)\);"
    lane_enables = {}
    for master, name, body in re.findall(instance, lane_text, re.S):
        match = re.search(r"\.bist_ce\s*\(bist_ce\[(\d+)\]\)", body)
        if match:
            lane_enables[int(match.group(1))] = (master, name)
    top_enables = {}
    for master, name, body in re.findall(instance, top_text, re.S):
        match = re.search(r"\.bist_ce\s*\(bist_ce\[(\d+)\]\)", body)
        if match:
            top_enables[int(match.group(1))] = (master, name)
    flags = []
    for p in range(CHAINS // SEGMENTS):
        match = rtl_search(top_text, rf"sfc_lane\s+u_lane{p}\s*\((.*?)\);", f"u_lane{p}", top_path)
        span = rtl_search(match.group(1), r"\.bist_fail\s*\(lane_bist_fail\[(\d+):(\d+)\]\)",
                          f"the fail flags of u_lane{p}", top_path)
        low = int(span.group(2))
        for j in sorted(lane_enables):
            master, name = lane_enables[j]
            flags.append({"flag": low + j, "instance": f"u_lane{p}.{name}.u_macro",
                          "memory": f"run store memory {j} of lane {p}"})
    for k in sorted(top_enables):
        master, name = top_enables[k]
        memory = (f"segment counter memory {name[-1]}" if "cnt" in name else
                  f"output staging memory {name[-1]} ({('low', 'high')[int(name[-1])]} half)")
        flags.append({"flag": 16 + k, "instance": f"{name}.u_macro", "memory": memory})
    if sorted(flag["flag"] for flag in flags) != list(range(20)):
        raise NetlistError("the RTL does not give one fail flag to each of the 20 macros")
    for flag in flags:
        module = lane if flag["instance"].startswith("u_lane") else top
        name = flag["instance"].split(".", 1)[1] if flag["instance"].startswith("u_lane") else flag["instance"]
        if name not in module.cells:
            raise NetlistError(f"the final netlist has no macro {flag['instance']}")
        flag["macro"] = module.cells[name][0]
    return sorted(flags, key=lambda flag: flag["flag"])


def march(rtl_dir):
    path = os.path.join(rtl_dir, "sfc_bist_march.sv")
    with open(path) as handle:
        text = handle.read()
    elements = rtl_search(text, r"elements 0 to (\d+): ([^\n]*)", "the march elements", path)
    listed = [element.strip() for element in elements.group(2).split(",")]
    if len(listed) != int(elements.group(1)) + 1:
        raise NetlistError(f"{path} lists {len(listed)} march elements, not {int(elements.group(1)) + 1}")
    last = int(rtl_search(text, r"last_op\s*=\s*\(element\s*==\s*3'd(\d+)\)", "the last element", path).group(1))
    if last != len(listed) - 1:
        raise NetlistError(f"{path} ends the march after element {last}, not after {len(listed) - 1}")
    words = 2 ** (int(rtl_search(text, r"logic\s+\[(\d+):0\]\s+count;", "the address counter", path).group(1)) + 1)
    operations = sum(len(re.findall(r"\b[rw][01]\b", element)) for element in listed)
    return {"algorithm": "March C-", "elements": listed, "words": words, "operations_per_word": operations,
            "clk_cycles": operations * words}


def ir_scan_cycles(tap):
    return 4 + tap["instruction_register"]["length"] + 2


def dr_scan_cycles(length):
    return 3 + length + 2


def bist_procedure(tap, flags, run, manual):
    """The run as the tester applies it, with the cycle counts of the benches' TAP tasks."""
    with open(manual) as handle:
        flat = " ".join(handle.read().split())
    wait = re.search(r"wait at least ([\d,]+) ``clk`` cycles plus (\d+) TCK cycles", flat)
    fall = re.search(r"``done`` falls again within (\d+) TCK cycles", flat)
    if not wait or not fall:
        raise NetlistError("the interface manual does not give the BIST wait")
    wait_clk = int(wait.group(1).replace(",", ""))
    if wait_clk <= run["clk_cycles"]:
        raise NetlistError(f"the manual's wait of {wait_clk} clk cycles is not longer than the march "
                           f"({run['clk_cycles']} cycles)")
    registers = {register["name"]: register for register in tap["registers"]}
    ir = tap["instruction_register"]["length"]
    codes = {entry["name"]: entry["code"] for entry in tap["instructions"]}
    ctrl = registers["BIST_CTRL"]["length"]
    status = registers["BIST_STATUS"]["length"]
    done_bit = next(field["lsb"] for field in registers["BIST_STATUS"]["fields"] if field["name"] == "done")
    steps = [
        {"step": "TMS reset", "tck": tap["reset"]["tms_high_cycles"] + 1, "clk": 0,
         "action": f"{tap['reset']['tms_high_cycles']} TCK edges with TMS high, one with TMS low to Run-Test/Idle"},
        {"step": "core reset", "tck": 0, "clk": 3,
         "action": "rst_n low for at least 3 clk cycles, then high; clk runs throughout"},
        {"step": "select BIST_CTRL", "tck": ir_scan_cycles(tap), "clk": 0,
         "action": f"IR scan of {codes['BIST_CTRL']} from Run-Test/Idle back to Run-Test/Idle"},
        {"step": "start", "tck": dr_scan_cycles(ctrl), "clk": 0,
         "action": f"DR scan of {ctrl} bits with run = 1 and select = 0 (every macro), or the macros' bits set"},
        {"step": "wait", "tck": int(wait.group(2)), "clk": wait_clk,
         "action": f"the march takes {run['clk_cycles']} clk cycles ({run['operations_per_word']} operations on each "
                   f"of {run['words']} words); the request crosses to clk and the result back to TCK"},
        {"step": "select BIST_STATUS", "tck": ir_scan_cycles(tap), "clk": 0,
         "action": f"IR scan of {codes['BIST_STATUS']}"},
        {"step": "read", "tck": dr_scan_cycles(status), "clk": 0,
         "action": f"DR scan of {status} bits, repeated until done (bit {done_bit}) is set"},
        {"step": "select BIST_CTRL", "tck": ir_scan_cycles(tap), "clk": 0,
         "action": f"IR scan of {codes['BIST_CTRL']}"},
        {"step": "release", "tck": dr_scan_cycles(ctrl) + int(fall.group(1)), "clk": 0,
         "action": f"DR scan with run = 0; done falls within {fall.group(1)} TCK cycles and the macros return to "
                   f"the datapath"},
    ]
    passing = 1 << done_bit
    return {"march": run, "steps": steps,
            "expected_status": {"pass": f"0x{passing:06X}",
                                "rule": "busy 0, done 1, aborted 0, core_in_reset 0, fail flag k in bit k + 4 "
                                        "set only for a failing macro k"},
            "fail_flags": flags}


def functional_outputs(top, library):
    """Where each mission-mode output is driven from, which decides what it does during shift."""
    sources = {}
    for port, direction in top.ports.items():
        if direction != "output" or port in ("scan_out",):
            continue
        for bit in top.bits(port):
            source, _ = source_port(top, library, top.find(bit), False)
            if source is None or "." not in source:
                label = "constant" if source and source.startswith("const_") else "other"
            else:
                cell = source.split(".", 1)[0]
                label = {"flop": "scan flop", "latch": "latch"}.get(kind(library, top.cells[cell][0]), "logic")
            sources.setdefault(port, {}).setdefault(label, 0)
            sources[port][label] += 1
    return sources


def chain_segments(chain):
    """Runs of flops on one level and clock, with the lockup latch that closes each."""
    segments = []
    for position, name, clock, _, _ in chain["cells"]:
        level = "sfc_lane" if name.startswith("u_lane") else "sfc_top"
        if segments and segments[-1]["level"] == level and segments[-1]["clock"] == clock \
                and segments[-1]["last"] == position - 1 and not any(
                    latch["after_position"] == position - 1 for latch in chain["lockup_latches"]):
            segments[-1]["last"] = position
            continue
        segments.append({"level": level, "clock": clock, "edge": "rising", "first": position, "last": position})
    for segment in segments:
        latch = next((latch for latch in chain["lockup_latches"] if latch["after_position"] == segment["last"]), None)
        segment["lockup_after"] = None if latch is None else {"name": latch["name"], "clock": latch["clock"],
                                                              "transparent": "clock low"}
    return segments


# output

def write_json(path, note, body):
    text = json.dumps(body, indent=1)
    with open(path, "w") as handle:
        handle.write('{"generated": ' + json.dumps(note) + ",\n" + text[2:] + "\n")


def shift_setup(sdc):
    text = rtl_text(sdc)
    periods = dict((port, float(period)) for period, port in
                   re.findall(r"create_clock\s+-name\s+\w+\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", text))
    if set(periods) != {"clk", "jtag_tck"} or len(set(periods.values())) != 1:
        raise NetlistError(f"{sdc} does not give clk and jtag_tck one shift period")
    # The shift constraints time scan_en as an input, so its level in shift is the one that the mission
    # constraints do not hold.
    if not re.search(r"set_input_delay\s[^\n]*\[get_ports\s+\{?[^\]\n]*\bscan_en\b", text):
        raise NetlistError(f"{sdc} gives scan_en no input delay")
    mission_sdc = sdc.replace("_shift.sdc", "_func.sdc")
    mission = re.search(r"set_case_analysis\s+([01])\s+\[get_ports\s+scan_en\]", rtl_text(mission_sdc))
    if mission_sdc == sdc or not mission:
        raise NetlistError(f"{mission_sdc} does not hold scan_en")
    period_ns = periods["clk"] / 1000
    return {"scan_en": 1 - int(mission.group(1)), "clocks": ["clk", "jtag_tck"], "period_ns": period_ns,
            "frequency_mhz": round(1000 / period_ns, 3), "clocks_in_phase": True, "capture_edge": "rising",
            "scan_out_in_mission": 0}


def write_chain_json(path, note, chains, netlists, shift, outputs):
    lengths = [chain["length"] for chain in chains]
    lines = ['{"generated": ' + json.dumps(note) + ",",
             ' "design": "sfc_top",',
             ' "netlists": ' + json.dumps(netlists) + ",",
             ' "shift": ' + json.dumps(shift) + ",",
             ' "functional_outputs_in_shift": ' + json.dumps(outputs) + ",",
             f' "chain_count": {len(chains)},',
             f' "shortest": {min(lengths)},',
             f' "longest": {max(lengths)},',
             ' "cell_fields": ["position", "name", "clock", "load_inversion", "unload_inversion"],',
             ' "chains": [']
    for number, chain in enumerate(chains):
        head = {key: value for key, value in chain.items() if key != "cells"}
        lines.append("  " + json.dumps(head)[:-1] + ', "cells": [')
        cells = [f"   {json.dumps(cell)}" for cell in chain["cells"]]
        lines.append(",\n".join(cells))
        lines.append("  ]}" + ("," if number < len(chains) - 1 else ""))
    lines.append(" ]}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_description(chains_path, tap_path):
    try:
        with open(chains_path) as handle:
            chains = json.load(handle)
        with open(tap_path) as handle:
            tap = json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read the description: {error}")
    return chains, tap


def write_bench_files(directory, description, tap):
    """Expectations in forms that the gate-level benches read, taken from the description files alone."""
    os.makedirs(directory, exist_ok=True)
    chains = description["chains"]
    fields = description["cell_fields"]
    if len(chains) != CHAINS:
        raise NetlistError(f"the description holds {len(chains)} chains, not {CHAINS}")
    with open(os.path.join(directory, "scan_expect.txt"), "w") as handle:
        for chain in chains:
            handle.write(f"{chain['chain']} {chain['length']} {int(chain['inverting'])}\n")
    with open(os.path.join(directory, "scan_cells.svh"), "w") as handle:
        handle.write("// generated by scripts/scan_description.py\n")
        for chain in chains:
            if len(chain["cells"]) != chain["length"]:
                raise NetlistError(f"chain {chain['chain']} lists {len(chain['cells'])} cells for length "
                                   f"{chain['length']}")
            for entry in chain["cells"]:
                cell = dict(zip(fields, entry))
                name = cell["name"]
                if name.startswith("u_lane"):
                    lane, inner = name.split(".", 1)
                    path = f"dut.{lane}.\\{inner} .QN"
                else:
                    path = f"dut.\\{name} .QN"
                handle.write(f"check_cell({chain['chain']}, {cell['position']}, {cell['load_inversion']}, {path});\n")
    registers = {register["name"]: register for register in tap["registers"]}
    codes = {entry["name"]: entry["code"] for entry in tap["instructions"]}
    with open(os.path.join(directory, "tap_registers.svh"), "w") as handle:
        handle.write("// generated by scripts/scan_description.py\n")
        ir = tap["instruction_register"]
        handle.write(f"localparam int IR_LENGTH = {ir['length']};\n")
        handle.write(f"localparam logic [{ir['length'] - 1}:0] IR_CAPTURE = {ir['length']}'b{ir['capture']};\n")
        for name in ("IDCODE", "BIST_CTRL", "BIST_STATUS", "BYPASS"):
            handle.write(f"localparam logic [{ir['length'] - 1}:0] IR_{name} = {ir['length']}'b{codes[name]};\n")
            handle.write(f"localparam int {name}_LENGTH = {registers[name]['length']};\n")
        handle.write(f"localparam logic [31:0] IDCODE_VALUE = 32'h{registers['IDCODE']['capture'][2:]};\n")
        handle.write(f"localparam int TMS_RESET_CYCLES = {tap['reset']['tms_high_cycles']};\n")
        for name in ("BIST_CTRL", "BIST_STATUS"):
            for field in registers[name]["fields"]:
                label = f"{name}_{field['name'].upper()}"
                handle.write(f"localparam int {label}_MSB = {field['msb']};\n")
                handle.write(f"localparam int {label}_LSB = {field['lsb']};\n")
        bist = tap["bist"]
        wait = next(step for step in bist["steps"] if step["step"] == "wait")
        handle.write(f"localparam int MACROS = {len(bist['fail_flags'])};\n")
        handle.write(f"localparam int BIST_WAIT_CYCLES = {wait['clk']};\n")
        handle.write(f"localparam int BIST_WAIT_TCK = {wait['tck']};\n")
        handle.write(f"localparam logic [BIST_STATUS_LENGTH-1:0] BIST_STATUS_PASS = "
                     f"{registers['BIST_STATUS']['length']}'h{bist['expected_status']['pass'][2:]};\n")


def rst_table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(value)) for value in column) for column in columns]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def literal(text):
    return f"``{text}``"


def write_rst(path, description, tap, chains_name, tap_name):
    shift = description["shift"]
    chains = description["chains"]
    netlists = description["netlists"]
    registers = {register["name"]: register for register in tap["registers"]}
    bist = tap["bist"]
    out = []
    out.append(f".. generated by scripts/scan_description.py (make gates-description) from "
               f"{netlists['sfc_top']} and {netlists['sfc_lane']}")
    out.append("")
    out.append("Chain and TAP register description")
    out.append("==================================")
    out.append("")
    out.append(f"``sfc_top`` has {description['chain_count']} scan chains and an IEEE 1149.1 TAP without TRST. "
               f"This chapter and the two files beside it ({literal(chains_name)} and {literal(tap_name)}) are "
               f"generated together. The chains are traced in the final netlists of both levels, and the TAP "
               f"figures are read from *Sailing-SFC interface*, section Test access port, and checked against "
               f"the TAP's RTL. The complete order of the cells of every chain is given in {literal(chains_name)} "
               f"only, because it runs to {sum(chain['length'] for chain in chains)} entries.")
    out.append("")
    out.append("Shift")
    out.append("-----")
    out.append("")
    out.append(f"The tester holds ``scan_en`` at {shift['scan_en']} and drives ``clk`` and ``jtag_tck`` in phase "
               f"with a period of {shift['period_ns']:g} ns ({shift['frequency_mhz']:g} MHz). Every scan flop is "
               f"an SDFH, which shifts on the rising edge of its clock and has an inverting output. A lockup "
               f"latch is transparent while its clock is low and adds no shift cycle, so the shift length of a "
               f"chain is its number of scan flops. ``scan_out`` is gated with ``scan_en`` and reads "
               f"{shift['scan_out_in_mission']} in mission mode.")
    out.append("")
    out.append("No functional output is held during shift. Every output follows the cells that drive it, and "
               "the shift constraints leave the functional outputs unstrobed, so the chip must ignore them "
               "while ``scan_en`` is high. The drivers found in the netlist are:")
    out.append("")
    rows = []
    for port, sources in sorted(description["functional_outputs_in_shift"].items()):
        rows.append([literal(port), ", ".join(f"{count} from {label}" for label, count in sorted(sources.items()))])
    out.append(rst_table(["output", "bits driven"], rows))
    out.append("")
    out.append("Chains")
    out.append("------")
    out.append("")
    out.append(f"The chains are {description['shortest']} to {description['longest']} flops long. Chain ``k`` "
               f"runs from ``scan_in[k]`` through the top, a lockup latch and segment ``k mod 4`` of lane "
               f"``u_lane(k / 4)`` to ``scan_out[k]``.")
    out.append("")
    rows = []
    for chain in chains:
        latches = ", ".join(f"{latch['name']} ({latch['clock']}, after {latch['after_position']})"
                            for latch in chain["lockup_latches"])
        rows.append([chain["chain"], f"{chain['scan_in']} / {chain['scan_out']}", chain["length"],
                     "inverting" if chain["inverting"] else "non-inverting",
                     f"{chain['top_flops']} + {chain['lane_flops']} ({chain['lane']}.{chain['lane_segment']})",
                     latches])
    out.append(rst_table(["chain", "ports", "length", "polarity", "top + lane flops", "lockup latches"], rows))
    out.append("")
    out.append("Each chain is made of segments, runs of flops on one level and one clock, all shifting on the "
               "rising edge. Positions count from 0 at ``scan_in``.")
    out.append("")
    rows = []
    for chain in chains:
        names = {entry[0]: entry[1] for entry in chain["cells"]}
        for segment in chain["segments"]:
            latch = segment["lockup_after"]
            rows.append([chain["chain"], segment["level"], segment["clock"],
                         f"{segment['first']} to {segment['last']}", literal(names[segment["first"]]),
                         literal(names[segment["last"]]), literal(latch["name"]) if latch else ""])
    out.append(rst_table(["chain", "level", "clock", "positions", "first cell", "last cell", "lockup latch after"],
                         rows))
    out.append("")
    out.append(f"The bit applied to ``scan_in`` before shift edge ``n`` of a load of ``length`` edges ends in the "
               f"flop at position ``length - n``. The flop captures that bit exclusive-or its ``load_inversion``, "
               f"and ``scan_out`` shows the captured value exclusive-or its ``unload_inversion``. The fields of "
               f"every cell entry in {literal(chains_name)} are {', '.join(description['cell_fields'])}.")
    out.append("")
    out.append("Test access port")
    out.append("----------------")
    out.append("")
    ir = tap["instruction_register"]
    out.append(f"The instruction register is {ir['length']} bits and captures ``{ir['capture']}``. "
               f"{tap['reset']['tms_high_cycles']} rising edges of TCK with TMS high reach Test-Logic-Reset, "
               f"which selects {tap['reset']['instruction']}. Every register shifts least significant bit first, "
               f"and an unlisted code selects the {tap['other_codes']['register']} register.")
    out.append("")
    rows = [[entry["name"], literal(entry["code"]), entry["register"], entry["length"]]
            for entry in tap["instructions"]]
    out.append(rst_table(["instruction", "code", "register", "length"], rows))
    out.append("")
    for name in ("IDCODE", "BYPASS", "BIST_CTRL", "BIST_STATUS"):
        register = registers[name]
        out.append(name)
        out.append("~" * len(name))
        out.append("")
        capture = register["capture"]
        out.append(f"{register['length']} bits, {register['access']}, captures {capture}. "
                   f"A TMS reset clears the register." if name == "BIST_CTRL" else
                   f"{register['length']} bits, {register['access']}, captures {capture}.")
        out.append("")
        rows = []
        for field in register["fields"]:
            bits = f"{field['msb']}:{field['lsb']}" if field["msb"] != field["lsb"] else str(field["lsb"])
            rows.append([bits, field["name"], field.get("value", field.get("reset", "")), field.get("meaning", "")])
        out.append(rst_table(["bits", "field", "value after TMS reset" if name.startswith("BIST") else "value",
                              "meaning"], rows))
        out.append("")
    out.append("BIST procedure")
    out.append("--------------")
    out.append("")
    run = bist["march"]
    out.append(f"The selected macros run {run['algorithm']} in parallel ({', '.join(run['elements'])}), "
               f"{run['operations_per_word']} operations on each of {run['words']} words, which is "
               f"{run['clk_cycles']} ``clk`` cycles. The TCK counts below are those of an IR or DR scan from "
               f"Run-Test/Idle back to Run-Test/Idle.")
    out.append("")
    rows = [[number + 1, step["step"], step["tck"], step["clk"], step["action"]]
            for number, step in enumerate(bist["steps"])]
    out.append(rst_table(["step", "name", "TCK cycles", "clk cycles", "action"], rows))
    out.append("")
    out.append(f"A passing run reads BIST_STATUS {bist['expected_status']['pass']} ({bist['expected_status']['rule']}). "
               f"The fail flags belong to the macros as follows.")
    out.append("")
    rows = [[flag["flag"], flag["flag"] + 4, literal(flag["instance"]), flag["macro"], flag["memory"]]
            for flag in bist["fail_flags"]]
    out.append(rst_table(["flag", "status bit", "instance", "macro", "memory"], rows))
    out.append("")
    out.append("Gate-level tests")
    out.append("----------------")
    out.append("")
    out.append("The benches in ``tb/gates`` run on the same netlists with Icarus, the cell models of the kit and "
               "the project's macro models. They take the chain order, the instruction codes, the field "
               "positions, the BIST wait and the fail flags' macros from the two description files, through "
               "expectation files that the generator writes from those files alone, so a wrong description fails "
               "a run. The cell models are derived at run time by ``scripts/gates_models.py``, which adds the LVT "
               "and SLVT names, drops the timing sections and gives every flop and latch output a delay of 10 ps "
               "so that clock-tree buffers of zero delay cause no race.")
    out.append("")
    out.append(rst_table(["make target", "bench", "check"], [
        ["``gates-description``", "none", "the tracing, the TAP figures against the RTL and the macro map"],
        ["``gates-scan``", "``scan_shift_tb``", "alternating, walking-one, walking-zero and random bits through all "
         "16 chains, each ``scan_out`` against its length and polarity, and every flop after the load against "
         "its position and ``load_inversion``"],
        ["``gates-bist``", "``bist_tb``", "IR capture, IDCODE and a March C- run on all 20 macros with no fail "
         "flag, then a stuck read bit in ``u_lane2.u_ram1.u_macro``, whose flag must be the only one set"],
        ["``gates-four-state``", "``four_state_tb``", "no unknown control output after both resets, through idle "
         "cycles, an IDCODE read and a small tile"],
        ["``gates-bad``", "all", "every bad input under ``tests/cases/gates`` fails with its named message, "
         "among them a description with one chain's cells reversed, one with a wrong BIST_STATUS code and a "
         "TAP RTL that differs from the manual"],
    ]))
    out.append("")
    out.append("The netlists default to ``build/sfc_top/6_final.v`` and ``build/sfc_lane/6_final.v`` and are set "
               "with ``GATES_TOP`` and ``GATES_LANE``. Results and logs are written to ``build/gates``.")
    out.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", help="final netlist of sfc_top")
    parser.add_argument("--lane", help="final netlist of sfc_lane")
    parser.add_argument("--manual", default="doc/interface.rst")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--shift-sdc", default="constraints/sfc_top_shift.sdc")
    parser.add_argument("--models", nargs="*", default=["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--chains-out", required=True, help="chain description, written or, with --bench-only, read")
    parser.add_argument("--tap-out", required=True, help="TAP description, written or, with --bench-only, read")
    parser.add_argument("--rst-out", help="the chapter of the description")
    parser.add_argument("--bench-dir", help="folder for the benches' expectation files")
    parser.add_argument("--bench-only", action="store_true",
                        help="write the benches' files from an existing description and trace nothing")
    parser.add_argument("--intended", nargs="*", default=[], metavar="LEVEL=FILE",
                        help="the flow's stitching lists, compared with the trace and reported")
    args = parser.parse_args()

    if args.bench_only:
        try:
            if not args.bench_dir:
                raise NetlistError("--bench-only needs --bench-dir")
            description, tap = read_description(args.chains_out, args.tap_out)
            write_bench_files(args.bench_dir, description, tap)
        except (NetlistError, KeyError, TypeError, StopIteration) as error:
            print(f"ERROR the description cannot be turned into bench files: {error!r}")
            return 1
        print(f"PASS bench files in {args.bench_dir} from {args.chains_out} and {args.tap_out}")
        return 0
    if not args.top or not args.lane:
        parser.error("--top and --lane are needed unless --bench-only is given")

    try:
        library = Library(args.kit, args.models)
        lane, lane_instances, lane_assigns = read_netlist(args.lane, LANE_MODULE)
        build(lane, lane_instances, lane_assigns, library)
        top, top_instances, top_assigns = read_netlist(args.top, "sfc_top")
        build(top, top_instances, top_assigns, library, lane)
        for name in [f"u_lane{index}" for index in range(CHAINS // SEGMENTS)]:
            if top.cells.get(name, ("",))[0] != LANE_MODULE:
                raise NetlistError(f"the top netlist has no lane instance {name}")
        for port in ("scan_en", "clk", "jtag_tck"):
            if top.ports.get(port) != "input":
                raise NetlistError(f"the top netlist has no input {port}")
        chains, errors = describe(top, lane, library)
        tap = tap_description(args.manual)
        errors += check_tap_rtl(tap, args.rtl)
        tap["bist"] = bist_procedure(tap, macro_map(args.rtl, top, lane), march(args.rtl), args.manual)
        # every BIST field is a flop that the TMS reset clears, except the synchronized core reset
        for register in tap["registers"]:
            if register["name"].startswith("BIST"):
                for field in register["fields"]:
                    field["reset"] = "follows rst_n" if field["name"] == "core_in_reset" else 0
        shift = shift_setup(args.shift_sdc)
        outputs = functional_outputs(top, library)
    except NetlistError as error:
        print(f"ERROR {error}")
        return 1

    for chain in chains:
        chain["segments"] = chain_segments(chain)
        print(f"chain {chain['chain']:2d}: {chain['length']} flops ({chain['top_flops']} top, "
              f"{chain['lane_flops']} in {chain['lane']} segment {chain['lane_segment']}), "
              f"{len(chain['lockup_latches'])} lockup latches, {len(chain['segments'])} segments, "
              f"{'inverting' if chain['inverting'] else 'non-inverting'}")
    for item in args.intended:
        level, _, path = item.partition("=")
        if not os.path.exists(path):
            print(f"note: no stitching list {path} to compare with")
            continue
        notes = compare_intended(chains, path, level)
        for note in notes:
            print(f"note: {note}")
        if not notes:
            print(f"note: the traced order matches {path}")
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        return 1

    note = (f"by scripts/scan_description.py from {args.top}, {args.lane}, the TAP and BIST RTL and "
            f"the Test access port section of Sailing-SFC interface")
    netlists = {"sfc_top": args.top, "sfc_lane": args.lane}
    for path in (args.chains_out, args.tap_out):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    write_chain_json(args.chains_out, note, chains, netlists, shift, outputs)
    write_json(args.tap_out, note, tap)
    try:
        description, tap = read_description(args.chains_out, args.tap_out)
        if args.rst_out:
            write_rst(args.rst_out, description, tap, os.path.basename(args.chains_out),
                      os.path.basename(args.tap_out))
        if args.bench_dir:
            write_bench_files(args.bench_dir, description, tap)
    except NetlistError as error:
        print(f"ERROR {error}")
        return 1
    lengths = [chain["length"] for chain in chains]
    print(f"PASS 16 chains, {sum(lengths)} scan flops, lengths {min(lengths)} to {max(lengths)} "
          f"({100 * (max(lengths) - min(lengths)) / min(lengths):.2f}%), TAP checked against the RTL: "
          f"{args.chains_out}, {args.tap_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
