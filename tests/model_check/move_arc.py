#!/usr/bin/env python3
# ============================================================================
# move_arc.py -- copy of a Liberty model with one arc moved
# ============================================================================
import argparse
import re
import sys

import liberty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--ps", type=float, required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    library = liberty.parse(text)
    pins = [pin for cell in library.find("cell") for group in cell.children
            for pin in ([group] if group.kind == "pin" else group.find("pin")) if pin.args == [args.pin]]
    arcs = [timing for pin in pins for timing in pin.find("timing")
            if timing.attributes.get("timing_type") == args.timing_type]
    if len(arcs) != 1:
        sys.exit(f"move_arc: {len(arcs)} {args.timing_type} arcs on {args.pin} in {args.lib}, not one")
    arc = arcs[0]

    def shift(match):
        values = [f"{float(value) + args.ps:.5f}" for value in match.group(1).split(",")]
        return f'values("{",".join(values)}")'

    body = re.sub(r'values\("([^"]*)"\)', shift, text[arc.start:arc.end])
    moved = f"{args.pin} {args.timing_type} moved by {args.ps:+g} ps"
    with open(args.out, "w") as handle:
        handle.write(f"/* Fault copy by tests/model_check/move_arc.py: {moved} */\n")
        handle.write(text[:arc.start] + body + text[arc.end:])
    print(moved)


if __name__ == "__main__":
    main()
