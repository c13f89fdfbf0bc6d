#!/usr/bin/env python3
# Writes a copy of a stitched netlist with one scan defect, for the scan shift check to fail on.
#
# swap-si exchanges the scan inputs of two neighbouring flops, which closes the first of them into a
# loop of its own, so the chain trace must find a flop on no chain:
#   make scan-case-swap
# tie-se ties the scan enable of one flop low, which the trace does not look at, so the shift
# simulation must see the chain's data change:
#   make scan-case-se
# unchain takes one flop off its chain, which then runs from its predecessor straight to its
# successor, and ties its scan input low, so the trace must find it on no chain even where the
# spare flops are left out:
#   make scan-case-spare

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^[ \t]*(SDFH\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def flops(text):
    for match in FLOP.finditer(text):
        yield match, dict(PIN.findall(match.group(3)))


def set_pin(match, pin, net):
    return re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}({net})", match.group(0), count=1)


def swap_scan_inputs(text):
    by_scan_input = {}
    for match, pins in flops(text):
        by_scan_input.setdefault(pins.get("SI"), match)
    for first, pins in flops(text):
        second = by_scan_input.get(pins.get("QN"))
        if second is None or second.start() == first.start():
            continue
        second_pins = dict(PIN.findall(second.group(3)))
        edits = sorted([(first, set_pin(first, "SI", second_pins["SI"])),
                        (second, set_pin(second, "SI", pins["SI"]))],
                       key=lambda edit: edit[0].start())
        print(f"swapped the scan inputs of {first.group(2)} and {second.group(2)}")
        return apply(text, edits)
    sys.exit("no flop drives the scan input of another flop directly")


def unchain(text):
    by_scan_input = {}
    for match, pins in flops(text):
        by_scan_input.setdefault(pins.get("SI"), match)
    for flop, pins in flops(text):
        successor = by_scan_input.get(pins.get("QN"))
        if successor is None or successor.start() == flop.start() or "SI" not in pins:
            continue
        edits = sorted([(flop, set_pin(flop, "SI", "1'b0")),
                        (successor, set_pin(successor, "SI", pins["SI"]))],
                       key=lambda edit: edit[0].start())
        print(f"took {flop.group(2)} off its chain, which now runs to {successor.group(2)}")
        return apply(text, edits)
    sys.exit("no flop drives the scan input of another flop directly")


def tie_scan_enable(text):
    for match, pins in flops(text):
        if "SE" in pins:
            print(f"tied the scan enable of {match.group(2)} low")
            return apply(text, [(match, set_pin(match, "SE", "1'b0"))])
    sys.exit("no scan flop found")


def apply(text, edits):
    pieces = []
    position = 0
    for match, replacement in edits:
        pieces += [text[position:match.start()], replacement]
        position = match.end()
    pieces.append(text[position:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", choices=["swap-si", "tie-se", "unchain"], required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    edits = {"swap-si": swap_scan_inputs, "tie-se": tie_scan_enable, "unchain": unchain}
    edited = edits[args.edit](text)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(edited)


if __name__ == "__main__":
    main()
