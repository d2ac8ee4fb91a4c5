#!/usr/bin/env python3
# ============================================================================
# router_markers.py -- markers of router_markers.tcl by layer, type and the
# kind of object on each side
# ============================================================================
# Reads the router's marker report and the net table that the script wrote
# beside it. A net is named by its signal type, with "/NDR" when it carries
# a non-default rule; an instance's obstruction or pin is "cell". A missing
# file, a marker that does not parse or a net that is not in the table stops
# the script with exit 1.

import argparse
import collections
import re
import sys

MARKER = re.compile(r"violation type: (.+)\n\tsrcs:(.*)\n\tbbox = \(([-\d.]+), ([-\d.]+)\) - "
                    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\n")


def fail(message):
    print(f"router_markers: {message}", file=sys.stderr)
    sys.exit(1)


def read_markers(path):
    """The markers of a router report, each a match of MARKER."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    markers = list(MARKER.finditer(text))
    if sum(len(m.group(0)) for m in markers) != len(text):
        fail(f"{path} holds text that is not a marker")
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("nets")
    args = parser.parse_args()
    markers = read_markers(args.report)
    try:
        rows = open(args.nets).read().splitlines()
    except OSError as error:
        fail(str(error))

    nets = {}
    for row in rows:
        fields = row.rsplit(" ", 2)
        if len(fields) != 3:
            fail(f"unparsed net table line: {row!r}")
        nets[fields[0]] = fields[1] + ("" if fields[2] == "-" else "/NDR")

    by_kind = collections.Counter()
    ndr_nets = set()
    for marker in markers:
        sides = []
        for source in marker.group(2).split():
            kind, _, name = source.partition(":")
            if kind == "net":
                if name not in nets:
                    fail(f"net {name} is not in the net table")
                sides.append(nets[name])
                if nets[name].endswith("/NDR"):
                    ndr_nets.add(name)
            elif kind == "inst":
                sides.append("cell")
            else:
                fail(f"unknown source {source!r}")
        by_kind[(marker.group(7), marker.group(1), " + ".join(sorted(sides)))] += 1

    with_ndr = sum(count for (_, _, sides), count in by_kind.items() if "/NDR" in sides)
    print(f"markers {len(markers)}, {with_ndr} with a net that carries a non-default rule "
          f"({len(ndr_nets)} such nets of {sum(1 for k in nets.values() if k.endswith('/NDR'))})")
    for (layer, kind, sides), count in sorted(by_kind.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:6d}  {layer:4s} {kind:16s} {sides}")


if __name__ == "__main__":
    main()
