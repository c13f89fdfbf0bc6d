#!/usr/bin/env python3
# Writes a copy of a spare list with one defect, for the spare and scan checks to fail on.
#
# drop-cluster leaves out the cluster that alone serves the most logic cells within the distance
# limit, so the spread check must find cells too far from every cluster:
#   make spares-case
# add-flop lists a functional flip-flop of the netlist as a spare, so the scan check must find it
# not tied off:
#   make scan-case-spare
# drop-spare leaves out the first listed spare that is not a tie cell, as if a metal-only ECO had
# used it, so the check of used spares must find it still tied:
#   make LEVEL=rdi_compact_eco2 spares-case-used

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_spares import (SPARE, SpareError, cluster_centres, logic_cells, read_def,  # noqa: E402
                          read_lefs, read_list)

FLOP = re.compile(r"^\s*(SDFH\w+)\s+\\?(\S+)\s*\(", re.M)


def drop_cluster(args, lines):
    macros = read_lefs(args.lefs.split())
    spares = read_list(args.list)
    centres = cluster_centres(spares, macros)
    cells = logic_cells(read_def(args.def_path, nets=False), macros)
    alone = {cluster: 0 for cluster in centres}
    for x, y in cells.values():
        near = [cluster for cluster, (cx, cy) in centres.items()
                if math.hypot(x - cx, y - cy) <= args.max_distance]
        if len(near) == 1:
            alone[near[0]] += 1
    cluster = max(alone, key=lambda key: (alone[key], -key))
    if alone[cluster] == 0:
        sys.exit(f"every logic cell has two clusters within {args.max_distance:g} um, so none can be dropped")
    print(f"dropped cluster {cluster}, which alone serves {alone[cluster]} logic cells")
    return [line for line in lines if not line.endswith(f",{cluster}")]


def add_flop(args, lines):
    for cell, name in FLOP.findall(Path(args.netlist).read_text()):
        if not SPARE.match(name):
            print(f"listed {name} ({cell}) as a spare")
            return lines + [f"{name},{cell},0.000,0.000,0"]
    sys.exit(f"{args.netlist}: no functional flip-flop")


def drop_spare(args, lines):
    for index, line in enumerate(lines):
        fields = line.split(",")
        if SPARE.match(fields[0]) and not fields[1].startswith("TIE"):
            print(f"dropped {fields[0]} ({fields[1]}) from the list")
            return lines[:index] + lines[index + 1:]
    sys.exit(f"{args.list}: no spare gate listed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", choices=["drop-cluster", "add-flop", "drop-spare"], required=True)
    parser.add_argument("--def", dest="def_path", help="DEF of the listed spares (drop-cluster)")
    parser.add_argument("--lefs", help="cell and macro LEF files, space separated (drop-cluster)")
    parser.add_argument("--max-distance", type=float, help="um, as the spread check takes it (drop-cluster)")
    parser.add_argument("--netlist", help="netlist with the listed spares (add-flop)")
    parser.add_argument("list")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = Path(args.list).read_text().splitlines()
    try:
        edits = {"drop-cluster": drop_cluster, "add-flop": add_flop, "drop-spare": drop_spare}
        edited = edits[args.edit](args, lines)
    except SpareError as error:
        sys.exit(str(error))
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(edited) + "\n")


if __name__ == "__main__":
    main()
