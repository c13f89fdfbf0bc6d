#!/usr/bin/env python3
# Writes a copy of the hand-off views with two defects, for the read-back check to fail on:
# det_tvalid moved from the east edge of the abstract to the west edge, and the hold arc of
# spec_tvalid dropped from the fast timing view.
#   make handoff-case

import argparse
import re
import shutil
import sys
from pathlib import Path

VIEWS = ["rdi.lef", "rdi_slow.lib", "rdi_fast.lib", "rdi_func.sdc", "rdi_shift.sdc"]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("unbalanced braces in the timing view")


def move_pin_west(lef, pin):
    match = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", lef, re.M | re.S)
    width = float(re.search(r"^  SIZE (\S+) BY", lef, re.M).group(1))
    if match is None:
        sys.exit(f"no pin {pin} in the abstract")

    def mirror(rect):
        x0, y0, x1, y1 = (float(value) for value in rect.group(1).split())
        return f"RECT  {width - x1:g} {y0:g} {width - x0:g} {y1:g} ;"

    block = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", mirror, match.group(0))
    print(f"moved {pin} to x = 0 in the abstract")
    return lef[:match.start()] + block + lef[match.end():]


def drop_arc(lib, pin, timing_type):
    start = lib.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"no pin {pin} in the timing view")
    end = group_end(lib, start)
    for timing in re.finditer(r"timing\(\) \{", lib[start:end]):
        first = start + timing.start()
        last = group_end(lib, first)
        if re.search(rf"timing_type : {timing_type};", lib[first:last]):
            print(f"dropped the {timing_type} arc of {pin}")
            line = lib.rfind("\n", 0, first)
            return lib[:line] + lib[last:]
    sys.exit(f"{pin} has no {timing_type} arc")


parser = argparse.ArgumentParser()
parser.add_argument("views", type=Path)
parser.add_argument("out", type=Path)
args = parser.parse_args()

args.out.mkdir(parents=True, exist_ok=True)
for name in VIEWS:
    shutil.copy(args.views / name, args.out / name)
lef = args.out / "rdi.lef"
lef.write_text(move_pin_west(lef.read_text(), "det_tvalid"))
fast = args.out / "rdi_fast.lib"
fast.write_text(drop_arc(fast.read_text(), "spec_tvalid", "hold_rising"))
