#!/usr/bin/env python3
"""Test of scripts/layout_digest.py on small layouts that this test writes into a scratch folder.

The same shapes written in another order and at another date must give equal digests; one shape
moved on one layer, one instance moved, or one byte of the DEF changed must each fail the comparison
on that row alone; and an unreadable committed file must stop it.
"""
import os
import subprocess
import sys
import tempfile
import time

import klayout.db as kdb

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "layout_digest.py")


def layout(reverse=False, moved_box=False, moved_instance=False):
    result = kdb.Layout()
    result.dbu = 0.001
    top = result.create_cell("TOP")
    sub = result.create_cell("SUB")
    layers = [result.layer(number, 0) for number in (10, 20, 30)]
    shapes = []
    for index in range(20):
        shapes.append((sub, layers[0], kdb.Box(index * 100, 0, index * 100 + 50, 400)))
        shapes.append((top, layers[1], kdb.Box(0, index * 200, 3000, index * 200 + 60)))
    shapes.append((top, layers[2], kdb.Polygon([kdb.Point(0, 0), kdb.Point(500, 0), kdb.Point(500, 300),
                                               kdb.Point(250, 600), kdb.Point(0, 300)])))
    shapes.append((top, layers[2], kdb.Path([kdb.Point(0, 0), kdb.Point(1000, 0), kdb.Point(1000, 800)], 40)))
    shapes.append((top, layers[2], kdb.Text("VDD", kdb.Trans(kdb.Point(100, 100)))))
    if moved_box:
        cell, layer, box = shapes[7]
        shapes[7] = (cell, layer, box.moved(1, 0))
    for cell, layer, shape in (reversed(shapes) if reverse else shapes):
        cell.shapes(layer).insert(shape)
    offset = 5001 if moved_instance else 5000
    instances = [kdb.CellInstArray(sub.cell_index(), kdb.Trans(kdb.Trans.R90, kdb.Vector(offset, 0))),
                 kdb.CellInstArray(sub.cell_index(), kdb.Trans(kdb.Vector(0, 7000)),
                                   kdb.Vector(2500, 0), kdb.Vector(0, 900), 3, 2)]
    for instance in (reversed(instances) if reverse else instances):
        top.insert(instance)
    return result


def write_gds(item, path):
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    item.write(path, options)


def run(*args):
    completed = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return completed.returncode, completed.stdout + completed.stderr


def main():
    failures = []

    def expect(condition, text):
        print(("ok   " if condition else "FAIL ") + text)
        if not condition:
            failures.append(text)

    with tempfile.TemporaryDirectory() as folder:
        path = lambda name: os.path.join(folder, name)
        write_gds(layout(), path("base.gds"))
        time.sleep(1.1)
        write_gds(layout(reverse=True), path("reordered.gds"))
        write_gds(layout(moved_box=True), path("moved_box.gds"))
        write_gds(layout(moved_instance=True), path("moved_instance.gds"))
        for name, text in (("a.def", "DESIGN top ;\n"), ("b.def", "DESIGN tops ;\n"), ("a.v", "module top;\nendmodule\n")):
            with open(path(name), "w") as stream:
                stream.write(text)
        expect(open(path("base.gds"), "rb").read() != open(path("reordered.gds"), "rb").read(),
               "the reordered GDS differs from the base file byte for byte")

        def digests(name, gds, def_file="a.def"):
            status, text = run("write", path(name), f"level:{path(def_file)}:{path('a.v')}:{path(gds)}")
            expect(status == 0, f"digests of {gds} written")
            return path(name)

        base = digests("base.txt", "base.gds")
        rows = [line for line in open(base) if not line.startswith("#")]
        expect(len(rows) == 6 and sum(" gds layer " in row for row in rows) == 3,
               "the base layout gives rows for DEF, netlist, three layers and the cells")

        status, text = run("compare", base, digests("reordered.txt", "reordered.gds"))
        expect(status == 0 and "PASS layout digests" in text, "shapes in another order and another date compare equal")

        status, text = run("compare", base, digests("moved_box.txt", "moved_box.gds"))
        differing = [line for line in text.splitlines() if line.startswith("differs ")]
        expect(status != 0 and len(differing) == 1 and differing[0].startswith("differs level gds layer 20/0:"),
               f"one box moved on layer 20/0 fails on that layer alone: {differing}")

        status, text = run("compare", base, digests("moved_instance.txt", "moved_instance.gds"))
        differing = [line for line in text.splitlines() if line.startswith("differs ")]
        expect(status != 0 and len(differing) == 1 and differing[0].startswith("differs level gds cells:"),
               f"one instance moved fails on the cells row alone: {differing}")

        status, text = run("compare", base, digests("def.txt", "base.gds", def_file="b.def"))
        differing = [line for line in text.splitlines() if line.startswith("differs ")]
        expect(status != 0 and len(differing) == 1 and differing[0].startswith("differs level def:"),
               f"a changed DEF fails on the DEF row alone: {differing}")

        with open(path("short.txt"), "w") as stream:
            stream.writelines(rows[:-1])
        status, text = run("compare", path("short.txt"), base)
        expect(status != 0 and "not committed" in text, "a row that only the build has fails")

        with open(path("broken.txt"), "w") as stream:
            stream.write(rows[0].rstrip() + " extra\n")
        status, text = run("compare", path("broken.txt"), base)
        expect(status != 0 and "unreadable row" in text, "an unreadable row stops the comparison")

        with open(path("empty.txt"), "w") as stream:
            stream.write("# nothing\n")
        status, text = run("compare", path("empty.txt"), base)
        expect(status != 0 and "no digest rows" in text, "a file without rows stops the comparison")

    if failures:
        print(f"FAIL {len(failures)} expectations missed")
        return 1
    print("PASS layout digest test")
    return 0


if __name__ == "__main__":
    sys.exit(main())
