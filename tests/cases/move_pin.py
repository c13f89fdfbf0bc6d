#!/usr/bin/env python3
# Writes a copy of a LEF abstract with one signal pin moved along its edge by one track, for the
# same-pins check to fail on:
#   make same-pins-case
import argparse
import re
import sys
from decimal import Decimal


def show(value):
    return format(value.normalize(), "f")


def main():
    parser = argparse.ArgumentParser(description="Move one pin of a LEF abstract.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="det_tvalid")
    parser.add_argument("--shift", default="0.048", type=Decimal)
    args = parser.parse_args()

    with open(args.source, encoding="utf-8") as source:
        lines = source.read().splitlines(keepends=True)

    size = None
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (Decimal(match.group(1)), Decimal(match.group(2)))
            break
    if size is None:
        sys.exit(f"move_pin: no SIZE in {args.source}")
    width, height = size

    inside = False
    moved = 0
    for index, line in enumerate(lines):
        if re.match(rf"\s*PIN\s+{re.escape(args.pin)}\s*$", line):
            inside = True
            continue
        if not inside:
            continue
        if re.match(rf"\s*END\s+{re.escape(args.pin)}\s*$", line):
            break
        if re.match(r"\s*USE\s+(POWER|GROUND)\b", line):
            sys.exit(f"move_pin: {args.pin} is a supply pin; move a signal pin")
        match = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line, re.S)
        if not match:
            continue
        x1, y1, x2, y2 = (Decimal(match.group(i)) for i in range(2, 6))
        if x1 == 0 or x2 == width:
            y1, y2 = y1 + args.shift, y2 + args.shift
        elif y1 == 0 or y2 == height:
            x1, x2 = x1 + args.shift, x2 + args.shift
        else:
            sys.exit(f"move_pin: a shape of {args.pin} lies on no edge")
        lines[index] = f"{match.group(1)}{' '.join(show(v) for v in (x1, y1, x2, y2))}{match.group(6)}"
        moved += 1
    if not moved:
        sys.exit(f"move_pin: no shape of pin {args.pin} in {args.source}")

    with open(args.target, "w", encoding="utf-8") as target:
        target.writelines(lines)
    print(f"move_pin: {moved} shape{'' if moved == 1 else 's'} of {args.pin} moved by {show(args.shift)} um in {args.target}")


if __name__ == "__main__":
    main()
