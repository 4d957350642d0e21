#!/usr/bin/env python3
"""Sizes a partition's height from its synthesized cell area for a target utilization.

The free core is the core less each SRAM with its 2 um halo and 5 um on the pin side; the cell
area grows by the scan swap (SDFH over DFFHQN) and by the repair seen from synthesis to placement.
"""
import argparse
import math
import re

SCAN_GROWTH_UM2 = 0.3645 - 0.2916      # SDFHx1 over DFFHQNx1
REPAIR_GROWTH = 0.035                  # placed over scan-swapped area, trial runs of the flow
ROW_PAIR_UM = 0.54


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, w, h in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(w), float(h))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="synthesis cell report (synth_cells.txt)")
    parser.add_argument("--registers", type=int, required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the level's SRAMs")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--target", type=float, required=True, help="utilization in percent")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--pin-halo", type=float, default=5.0)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cell_area = 0.0
    macro_area = 0.0
    for count, area, name in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", open(args.cells).read(), re.M):
        if name == "cells":
            continue
        if name in sizes:
            w, h = sizes[name]
            macro_area += int(count) * (w + args.halo + args.pin_halo) * (h + 2 * args.halo)
        else:
            cell_area += float(area)
    placed = (cell_area + args.registers * SCAN_GROWTH_UM2) * (1 + REPAIR_GROWTH)
    core = placed / (args.target / 100) + macro_area
    height = math.ceil(core / args.width / ROW_PAIR_UM) * ROW_PAIR_UM
    print(f"synthesized cells {cell_area:.0f} um2, placed estimate {placed:.0f} um2, "
          f"SRAMs with halos {macro_area:.0f} um2")
    print(f"core {core:.0f} um2 at {args.target:.0f}%: {args.width:.3f} x {height:.2f} um")


if __name__ == "__main__":
    main()
