#!/usr/bin/env python3
# ============================================================================
# move_pin.py -- copy of a LEF with one pin moved by one track
# ============================================================================
import argparse
import re
import sys


def layer_pitch(tech_lef, layer):
    text = open(tech_lef).read()
    block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.S | re.M)
    pitch = re.search(r"^\s*PITCH\s+([\d.]+)", block.group(1), re.M) if block else None
    if not pitch:
        sys.exit(f"move_pin: no pitch of {layer} in {tech_lef}")
    return float(pitch.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--tech", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    inside = False
    layer = None
    moved = None
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if words[:2] == ["PIN", args.pin]:
            inside = True
        elif inside and words[:2] == ["END", args.pin]:
            break
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            pitch = layer_pitch(args.tech, layer)
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f"{indent}RECT  {x0:g} {y0 + pitch:.3f} {x1:g} {y1 + pitch:.3f} ;"
            moved = f"{args.pin} moved up by one {layer} track of {pitch} um"
    if moved is None:
        sys.exit(f"move_pin: no shape of {args.pin} in {args.lef}")

    with open(args.out, "w") as handle:
        handle.write(f"# Fault copy by tests/abutment/move_pin.py: {moved}\n" + "\n".join(lines))
    print(moved)


if __name__ == "__main__":
    main()
