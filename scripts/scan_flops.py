#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import SCAN_FLOP  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Print the number of scan flip-flops in use in a flat netlist, "
                                     "for the scan shift run. Spares, told by their connections, are left out.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, repeatable")
    options = parser.parse_args()

    try:
        import spare_cells
    except ImportError as error:
        print(f"FAIL scan flops {options.netlist}: spare cells can't be told apart: {error}", file=sys.stderr)
        return 1
    try:
        library = spare_cells.read_library(options.lef)
        cells, connections, direction = spare_cells.from_verilog(options.netlist, library)
        spares = spare_cells.spare_state(cells, connections, direction)
    except (spare_cells.InputError, OSError) as error:
        print(f"FAIL scan flops {options.netlist}: {error}", file=sys.stderr)
        return 1

    flops = [name for name, master in cells.items() if SCAN_FLOP.match(master)]
    aside = sum(1 for name in flops if name in spares)
    if not flops:
        print(f"FAIL scan flops {options.netlist}: no scan flip-flop", file=sys.stderr)
        return 1

    # the count alone goes to standard output, for the caller to read
    print(f"scan flops {options.netlist}: {len(flops) - aside:,} scan flops, {aside} spare flops aside",
          file=sys.stderr)
    print(len(flops) - aside)
    return 0


if __name__ == "__main__":
    sys.exit(main())
