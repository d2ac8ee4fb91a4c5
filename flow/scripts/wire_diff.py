#!/usr/bin/env python3
# ============================================================================
# wire_diff.py -- which nets a routing step gave new wires, and why
# ============================================================================
# Compares two dumps of wire_dump.tcl (before and after a step, such as an
# ECO). A net is "changed by the step" when a cell on it is new, removed or
# of another master; any other net whose shapes differ was moved by the
# router alone. With --markers (the marker report of router_markers.tcl on
# the database before the step), each net moved by the router alone is also
# counted by whether one of its old or new shapes lies within --radius um of
# a marker. A missing file or a line that does not parse stops the script
# with exit 1.

import argparse
import collections
import sys

from router_markers import read_markers



def fail(message):
    print(f"wire_diff: {message}", file=sys.stderr)
    sys.exit(1)


def read_dump(path):
    cells, nets, dbu = {}, {}, None
    try:
        stream = open(path)
    except OSError as error:
        fail(str(error))
    with stream:
        current = None
        for number, line in enumerate(stream, 1):
            kind, _, rest = line.rstrip("\n").partition(" ")
            if kind == "dbu" and rest.isdigit():
                dbu = int(rest)
            elif kind == "cell" and len(rest.split()) == 2:
                name, master = rest.split()
                cells[name] = master
            elif kind == "net" and len(rest.split()) >= 3:
                fields = rest.split()
                current = fields[0]
                nets[current] = {"type": fields[1], "rule": fields[2], "cells": fields[3:], "wire": None}
            elif kind == "wire" and current is not None and nets[current]["wire"] is None:
                nets[current]["wire"] = rest
            else:
                fail(f"{path}:{number}: unparsed line")
    if dbu is None or any(net["wire"] is None for net in nets.values()):
        fail(f"{path}: no dbu line or a net without its wire line")
    return dbu, cells, nets


def boxes(wire, dbu):
    fields = wire.split()
    if len(fields) % 5:
        fail("a wire line with a broken shape")
    for i in range(0, len(fields), 5):
        yield tuple(int(v) / dbu for v in fields[i + 1:i + 5])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--markers")
    parser.add_argument("--radius", type=float, default=1.0)
    args = parser.parse_args()

    dbu, cells_before, nets_before = read_dump(args.before)
    dbu_after, cells_after, nets_after = read_dump(args.after)
    if dbu != dbu_after:
        fail("the two dumps have different database units")

    changed_cells = {name for name in set(cells_before) | set(cells_after)
                     if cells_before.get(name) != cells_after.get(name)}
    markers = []
    if args.markers:
        markers = [tuple(float(m.group(i)) for i in range(3, 7)) for m in read_markers(args.markers)]

    def near_marker(boxes_of_net):
        r = args.radius
        for x0, y0, x1, y1 in boxes_of_net:
            for mx0, my0, mx1, my1 in markers:
                if x0 - r <= mx1 and mx0 <= x1 + r and y0 - r <= my1 and my0 <= y1 + r:
                    return True
        return False

    by_step = 0
    alone = collections.Counter()
    kept = 0
    for name in sorted(set(nets_before) | set(nets_after)):
        old, new = nets_before.get(name), nets_after.get(name)
        net = new or old
        touched = old is None or new is None or any(c in changed_cells for c in old["cells"] + new["cells"])
        if old is not None and new is not None and old["wire"] == new["wire"]:
            kept += 1
        elif touched:
            by_step += 1
        else:
            kind = net["type"] + ("" if net["rule"] == "-" else "/NDR")
            near = ""
            if markers:
                shapes = list(boxes(old["wire"], dbu)) + list(boxes(new["wire"], dbu))
                near = " near a marker" if near_marker(shapes) else " away from markers"
            alone[kind + near] += 1

    print(f"cells changed {len(changed_cells)}; nets {len(set(nets_before) | set(nets_after))}: "
          f"{kept} kept, {by_step} with new wires on a changed cell, "
          f"{sum(alone.values())} with new wires on unchanged cells")
    for kind, count in sorted(alone.items(), key=lambda item: -item[1]):
        print(f"{count:6d}  {kind}")
    if markers:
        print(f"markers read {len(markers)}, radius {args.radius} um")


if __name__ == "__main__":
    main()
