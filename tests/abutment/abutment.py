#!/usr/bin/env python3
# ============================================================================
# abutment.py -- pass-through pins of abutted instances, and the row netlist
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model_check"))
import liberty  # noqa: E402

INSTANCES = 4
WEST = "pt_in"
EAST = "pt_out"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def nanometres(text):
    return round(float(text) * 1000)


def read_macro(path):
    """Size, origin and pin shapes {pin: [(layer, x0, y0, x1, y1)]} of the one macro."""
    macros = []
    pins = {}
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                macros.append({"name": words[1], "size": None, "origin": (0, 0)})
            elif words[0] == "SIZE" and macros:
                macros[-1]["size"] = (nanometres(words[1]), nanometres(words[3]))
            elif words[0] == "ORIGIN" and macros:
                macros[-1]["origin"] = (nanometres(words[1]), nanometres(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and section == "pin" and pin:
                if len(words) != 5:
                    sys.exit(f"abutment: unreadable RECT at line {number} of {path}")
                pins[pin].append((layer, *(nanometres(word) for word in words[1:5])))
            elif words[0] in ("POLYGON", "VIA") and section == "pin":
                sys.exit(f"abutment: {words[0]} in pin {pin} at line {number} of {path} is not read")
    if len(macros) != 1 or macros[0]["size"] is None:
        sys.exit(f"abutment: {path} holds {len(macros)} macros, not one with a size")
    return macros[0], pins


def bits(pins, bus):
    found = {}
    for name in pins:
        match = re.fullmatch(rf"{bus}\[(\d+)\]", name)
        if match:
            found[int(match.group(1))] = name
    return found


def check_pins(args):
    macro, pins = read_macro(args.lef)
    width, height = macro["size"]
    west = bits(pins, WEST)
    east = bits(pins, EAST)
    failures = []
    if macro["origin"] != (0, 0):
        failures.append(f"origin is {macro['origin']}, not 0 0")
    if not west:
        failures.append(f"no {WEST} pins")
    for index in sorted(set(west) ^ set(east)):
        failures.append(f"bit {index} is on one edge only")

    # Instance k stands at x = k * width, so a pt_out shape that ends on the
    # east edge meets the east neighbour's pt_in shape that starts on its west
    # edge, when both have the same layer and the same y range.
    pairs = 0
    for index in sorted(set(west) & set(east)):
        west_shapes = pins[west[index]]
        east_shapes = pins[east[index]]
        if len(west_shapes) != 1 or len(east_shapes) != 1:
            failures.append(f"bit {index} has {len(west_shapes)} west and {len(east_shapes)} east shapes, not one each")
            continue
        west_layer, wx0, wy0, wx1, wy1 = west_shapes[0]
        east_layer, ex0, ey0, ex1, ey1 = east_shapes[0]
        problems = []
        if west_layer != east_layer:
            problems.append(f"layer {west_layer} against {east_layer}")
        if (wy0, wy1) != (ey0, ey1):
            problems.append(f"y {wy0 / 1000:.3f}-{wy1 / 1000:.3f} against {ey0 / 1000:.3f}-{ey1 / 1000:.3f} um")
        if (wx1 - wx0, wy1 - wy0) != (ex1 - ex0, ey1 - ey0):
            problems.append(f"size {(wx1 - wx0) / 1000:.3f} x {(wy1 - wy0) / 1000:.3f} against "
                            f"{(ex1 - ex0) / 1000:.3f} x {(ey1 - ey0) / 1000:.3f} um")
        if wx0 != 0:
            problems.append(f"{WEST} starts {wx0 / 1000:.3f} um inside the west edge")
        if ex1 != width:
            problems.append(f"{EAST} ends {(width - ex1) / 1000:.3f} um inside the east edge")
        for neighbour in range(1, INSTANCES):
            east_end = (neighbour - 1) * width + ex1
            west_start = neighbour * width + wx0
            if east_end != west_start:
                problems.append(f"in instances {neighbour - 1} and {neighbour} {EAST} ends at "
                                f"x = {east_end / 1000:.3f} um and {WEST} starts at x = {west_start / 1000:.3f} um")
                break
        if problems:
            failures.append(f"bit {index}: " + ", ".join(problems))
        else:
            pairs += 1

    layers = sorted({shape[0] for index in west for shape in pins[west[index]]})
    print(f"LEF {os.path.basename(args.lef)}: outline {width / 1000:.3f} x {height / 1000:.3f} um, "
          f"{len(west)} {WEST} and {len(east)} {EAST} pins on {', '.join(layers)}")
    print(f"{pairs} of {max(len(west), len(east))} pairs meet their neighbour's twin in a row of {INSTANCES}")
    for failure in failures:
        print(f"ABUTMENT FAIL: {failure}")
    if failures:
        return 1
    print("ABUTMENT PINS PASS")
    return 0


# ----------------------------------------------------------------------------
# Row netlist
# ----------------------------------------------------------------------------
def write_row(args):
    library = liberty.parse(open(args.lib).read())
    cells = library.find("cell")
    if len(cells) != 1:
        sys.exit(f"abutment: {args.lib} holds {len(cells)} cells, not one")
    cell = cells[0].args[0]
    widths = {}
    for bus in cells[0].find("bus"):
        bus_type = library.find("type", bus.attributes.get("bus_type"))
        if len(bus_type) != 1:
            sys.exit(f"abutment: bus {bus.args[0]} has no type in {args.lib}")
        widths[bus.args[0]] = (int(bus_type[0].attributes["bit_from"]), int(bus_type[0].attributes["bit_to"]))
    if WEST not in widths or widths.get(WEST) != widths.get(EAST):
        sys.exit(f"abutment: {args.lib} has no {WEST} and {EAST} buses of one width")
    msb, lsb = widths[WEST]

    lines = [f"// Written by tests/abutment/abutment.py row: {INSTANCES} instances, each {EAST} on its east neighbour's {WEST}",
             "module cortona_row (" + ", ".join(f"clk_{index}" for index in range(INSTANCES))
             + ", axil_clk, row_in, row_out);"]
    for instance in range(INSTANCES):
        lines.append(f"  input clk_{instance};")
    lines += ["  input axil_clk;",
             f"  input [{msb}:{lsb}] row_in;",
             f"  output [{msb}:{lsb}] row_out;"]
    for link in range(1, INSTANCES):
        lines.append(f"  wire [{msb}:{lsb}] link_{link};")
    for instance in range(INSTANCES):
        west_net = "row_in" if instance == 0 else f"link_{instance}"
        east_net = "row_out" if instance == INSTANCES - 1 else f"link_{instance + 1}"
        lines.append(f"  {cell} u_{instance} (.clk(clk_{instance}), .axil_clk(axil_clk), "
                     f".{WEST}({west_net}), .{EAST}({east_net}));")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("lef")
    row = commands.add_parser("row")
    row.add_argument("lib")
    row.add_argument("out")
    args = parser.parse_args()
    return check_pins(args) if args.command == "pins" else write_row(args)


if __name__ == "__main__":
    sys.exit(main())
