#!/usr/bin/env python3
# ============================================================================
# model_check.py -- Liberty models against the routed block's timing
# ============================================================================
import argparse
import fnmatch
import re
import sys
import tomllib

import liberty

TOLERANCE_PS = 10.0

GROUPS = [
    ("pass-through", ["pt_*"]),
    ("streams", ["s_bl_*", "s_el_*"]),
    ("pixel output", ["m_px_*"]),
    ("AXI4-Lite", ["s_axil_*"]),
    ("scan", ["scan_*"]),
    ("resets", ["rst_n", "axil_rst_n"]),
    ("clocks", ["clk", "axil_clk"]),
]

CLOCKS = ["clk", "axil_clk"]
SUPPLIES = ["VDD", "VSS"]


# ----------------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------------
def model_ports(lib_path):
    """The model's cell name and its ports as (name, direction, msb, lsb)."""
    library = liberty.parse(open(lib_path).read())
    cells = library.find("cell")
    if len(cells) != 1:
        sys.exit(f"model_check: {lib_path} holds {len(cells)} cells, not one")
    ranges = {}
    for bus_type in library.find("type"):
        ranges[bus_type.args[0]] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))

    ports = []
    for group in cells[0].children:
        direction = group.attributes.get("direction")
        if group.kind == "pin":
            ports.append((group.args[0], direction, None, None))
        elif group.kind == "bus":
            bus_type = group.attributes.get("bus_type")
            if bus_type not in ranges:
                sys.exit(f"model_check: bus {group.args[0]} has no bit range in {lib_path}")
            ports.append((group.args[0], direction, *ranges[bus_type]))
        else:
            continue
        if direction not in ("input", "output", "inout"):
            sys.exit(f"model_check: port {group.args[0]} has no direction in {lib_path}")
    return cells[0].args[0], ports


def write_wrapper(lib_path, out_path):
    cell, ports = model_ports(lib_path)
    if not ports:
        sys.exit(f"model_check: no ports read from {lib_path}")
    lines = ["// Written by tests/model_check/model_check.py wrapper: one model instance, ports straight through",
             f"module model_top ({', '.join(name for name, *_ in ports)});"]
    for name, direction, msb, lsb in ports:
        keyword = {"input": "input", "output": "output", "inout": "inout"}[direction]
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  {keyword}{width} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in ports)
    lines.append(f"  {cell} u_block (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def read_figures(path):
    """{(port, clock, kind, edge): ps} of one measurement; none is left out."""
    figures = {}
    ports = set()
    pattern = re.compile(r"^(\S+|\{[^}]+\}) (\w+) (setup|hold|output|through|insertion_min|insertion_max) (rise|fall) (none|-?[\d.]+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = pattern.match(line.strip())
            if not match:
                sys.exit(f"model_check: unreadable line {number} of {path}: {line.strip()}")
            port, clock, kind, edge, value = match.groups()
            port = port.strip("{}")
            ports.add(port)
            if value != "none":
                figures[(port, clock, kind, edge)] = float(value)
    if not ports:
        sys.exit(f"model_check: {path} holds no figures")
    return figures, ports


def clock_tree_paths(lib_path):
    """{(clock, clock, insertion_min|insertion_max, rise): ps} from the model's clock pins."""
    library = liberty.parse(open(lib_path).read())
    figures = {}
    for cell in library.find("cell"):
        for pin in cell.find("pin"):
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "")
                if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                if timing.attributes.get("timing_sense") != "positive_unate":
                    continue
                table = timing.find("cell_rise")
                values = liberty.numbers(table[0]) if table else []
                if len(values) != 1:
                    sys.exit(f"model_check: {kind} of {pin.args[0]} is not one figure in {lib_path}")
                figures[(pin.args[0], pin.args[0], "insertion_" + kind[:3], "rise")] = values[0]
    return figures


def group_of(port):
    base = port.split("[")[0]
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def untimed_allowed(config_path):
    """Ports that the sign-off configuration lists as constant or unread."""
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    names = set(CLOCKS + SUPPLIES)
    for entry in config.get("allow", []):
        if entry.get("what") in ("constant_output", "unread_input"):
            names.update(entry.get("names", []))

    # Included files add their entries, as they do for sign-off
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        names.update(untimed_allowed(path))
    return names


def describe(key):
    port, clock, kind, edge = key
    if kind == "output":
        return f"{port} {edge} clock-to-output from {clock}"
    if kind.startswith("insertion"):
        return f"{port} {kind.replace('_', ' ')} at the registers"
    if kind == "through":
        return f"{port} {edge} port-to-port path"
    return f"{port} {kind} {edge} against {clock}"


def compare(args):
    allowed = untimed_allowed(args.config)
    failures = []
    worst = {}
    counts = {}
    libraries = dict(item.split(":", 1) for item in args.lib)
    for item in args.corner:
        corner, block_path, model_path = item.split(":")
        block, block_ports = read_figures(block_path)
        model, model_ports = read_figures(model_path)
        if corner not in libraries:
            sys.exit(f"model_check: no model named for {corner}")
        model.update(clock_tree_paths(libraries[corner]))

        for port in sorted(block_ports - model_ports - set(SUPPLIES) - set(CLOCKS)):
            failures.append(f"{corner} {port} is a port of the block and not of the model")
        timed = {key[0] for key in list(block) + list(model)}
        for port in sorted(block_ports | model_ports):
            if port in SUPPLIES:
                continue
            if group_of(port) is None:
                failures.append(f"{port} belongs to no port group")
            if port not in timed and port not in allowed:
                failures.append(f"{corner} {port} has no arc in the block or the model")

        for key in sorted(set(block) | set(model)):
            group = group_of(key[0])
            counts[group] = counts.get(group, 0) + 1
            if key not in model:
                failures.append(f"{corner} {describe(key)}: missing from the model (block {block[key]:.1f} ps)")
                continue
            if key not in block:
                failures.append(f"{corner} {describe(key)}: in the model ({model[key]:.1f} ps) and not the block")
                continue
            difference = model[key] - block[key]
            previous = worst.get((group, corner))
            if previous is None or abs(difference) > abs(previous[0]):
                worst[(group, corner)] = (difference, key)
            if abs(difference) > TOLERANCE_PS:
                failures.append(f"{corner} {describe(key)}: model {model[key]:.1f} ps, block {block[key]:.1f} ps, "
                                f"differ by {difference:+.1f} ps")

    corners = [item.split(":")[0] for item in args.corner]
    print(f"Worst difference, model less block, in ps (tolerance {TOLERANCE_PS:.0f} ps)")
    header = f"{'group':<14} {'arcs':>6}" + "".join(f" {corner:>8}" for corner in corners) + "  worst arc"
    print(header)
    for name, _ in GROUPS:
        cells = ""
        worst_overall = None
        for corner in corners:
            entry = worst.get((name, corner))
            cells += f" {entry[0]:>+8.1f}" if entry else f" {'--':>8}"
            if entry and (worst_overall is None or abs(entry[0]) > abs(worst_overall[0])):
                worst_overall = (entry[0], f"{corner} {describe(entry[1])}")
        print(f"{name:<14} {counts.get(name, 0):>6}{cells}  {worst_overall[1] if worst_overall else '--'}")
        if not counts.get(name):
            failures.append(f"group {name} has no arcs")

    for failure in failures:
        print(f"MODEL CHECK FAIL: {failure}")
    if failures:
        print(f"MODEL CHECK FAIL: {len(failures)} problems")
        return 1
    print("MODEL CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("lib")
    wrapper.add_argument("out")
    check = commands.add_parser("compare")
    check.add_argument("--config", required=True)
    check.add_argument("--corner", action="append", required=True, help="CORNER:BLOCK_FIGURES:MODEL_FIGURES")
    check.add_argument("--lib", action="append", required=True, help="CORNER:MODEL")
    args = parser.parse_args()

    if args.command == "wrapper":
        write_wrapper(args.lib, args.out)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
