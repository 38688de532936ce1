#!/usr/bin/env python3
import argparse
import json
import os
import sys
import types

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_check import Check, InputError, Library, SCAN_FLOP, lef_files, read_def  # noqa: E402

COLUMNS = ("chain", "scan_in", "scan_out", "length", "clock", "through")


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    if not rows or tuple(rows[0]) != COLUMNS:
        raise InputError(f"{path}: no chain list, the header is not {' '.join(COLUMNS)}")
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            raise InputError(f"{path}: unreadable row {' '.join(row)}")
        chains[int(row[0])] = (int(row[3]), row[4])
    return chains


# scan flip-flops of a flat netlist in use and in spare state, told by their connections
def netlist_scan_flops(path, library):
    try:
        import spare_cells
    except ImportError as error:
        raise InputError(f"spare cells can't be told apart: {error}")
    try:
        cells, connections, direction = spare_cells.from_verilog(path, library)
        spares = spare_cells.spare_state(cells, connections, direction)
    except spare_cells.InputError as error:
        raise InputError(str(error))
    flops = [name for name, master in cells.items() if SCAN_FLOP.match(master)]
    aside = sum(1 for name in flops if name in spares)
    return len(flops) - aside, aside


def main():
    parser = argparse.ArgumentParser(description="List the scan chains of a routed level from its DEF: each "
                                     "chain's ports, length and clock.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, repeatable")
    parser.add_argument("--targets", required=True, help="targets JSON of the level")
    parser.add_argument("--blocks", help="chain list of the hardened block that the level places")
    parser.add_argument("--netlist", help="netlist of the same layout, whose scan flip-flops must all be listed")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--generator", help="the make target to name as the generator in the first line")
    options = parser.parse_args()

    if os.path.exists(options.output):
        os.unlink(options.output)
    try:
        for path in [options.def_file, options.targets] + [path for path in (options.blocks, options.netlist) if path]:
            if not os.path.isfile(path):
                raise InputError(f"{path} not found")
        with open(options.targets) as handle:
            targets = json.load(handle)
        rule = targets["scan"]
        block_rule = rule.get("block_chains")
        if block_rule and not options.blocks:
            raise InputError(f"{options.targets} places blocks with chains of their own, --blocks is needed")
        library = Library()
        files = lef_files(options.lef)
        if not files:
            raise InputError("no LEF file given")
        for path in files:
            library.read(path)
        design = read_def(options.def_file, library)

        # the tracing reads no flow settings
        check = Check(design, library, targets, types.SimpleNamespace(config=os.devnull, routed=False))
        check.scan_chains()
        check.chain_clocks()
        rows = []
        for chain in range(rule["chains"]):
            members = check.chains.get(chain, [])
            clocks = sorted({str(check.source(design.connections.get((member, "CLK")), True)) for member in members})
            rows.append((chain, f"{rule['scan_in']}[{chain}]", f"{rule['scan_out']}[{chain}]", len(members),
                         " ".join(clocks) or "none", "-"))
        if block_rule:
            check.block_chains()
            block_chains = read_chain_list(options.blocks)
            for index, instance in enumerate(block_rule["instances"]):
                for chain in range(block_rule["per_block"]):
                    if chain not in block_chains:
                        raise InputError(f"{options.blocks} has no chain {chain}")
                    length, clock = block_chains[chain]
                    bit = block_rule["first_bit"] + index * block_rule["per_block"] + chain
                    rows.append((bit, f"{rule['scan_in']}[{bit}]", f"{rule['scan_out']}[{bit}]", length, clock,
                                 f"{instance} chain {chain}"))

        spares = check.spares()
        flops = sum(1 for name, component in design.components.items()
                    if SCAN_FLOP.match(component.master) and name not in spares)
        aside = sum(1 for name in spares if SCAN_FLOP.match(design.components[name].master))
        if options.netlist:
            in_netlist, netlist_aside = netlist_scan_flops(options.netlist, library)
            check.report("netlist", (in_netlist, netlist_aside) == (flops, aside),
                         f"{options.netlist} has {in_netlist:,} scan flip-flops and {netlist_aside} spare flops, "
                         f"the DEF {flops:,} and {aside}")
    except KeyError as error:
        print(f"FAIL input: {error} missing from the targets, the LEFs or the DEF")
        return 1
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 1

    failed = check.results.count(False)
    if failed:
        print(f"scan chains: {failed} failing, no list written")
        return 1

    lengths = [row[3] for row in rows]
    with open(options.output, "w") as handle:
        generator = "scripts/scan_chains.py"
        if options.generator:
            generator = f"'make {options.generator}' ({generator})"
        handle.write(f"# Generated by {generator} from {options.def_file}; do not edit.\n")
        handle.write(f"# {aside} spare scan flip-flops of the level are on no chain.\n")
        handle.write("\t".join(COLUMNS) + "\n")
        for row in sorted(rows):
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"PASS scan list {options.output}: {len(rows)} chains of {min(lengths):,} to {max(lengths):,}, "
          f"{sum(lengths):,} flip-flops, {aside} spare flops of the level aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
