#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="the spare group, clock leaves and chain links nearest a change")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--near", required=True, help="regular expression of the instances that the change touches")
    parser.add_argument("--clock", default="core_clk", help="leaves whose net name ends in this clock are ungated")
    parser.add_argument("--count", type=int, default=3)
    options = parser.parse_args()

    design, library = spare_cells.read_layout(options.def_path, options.lef)
    cells, connections, direction = spare_cells.from_def(design, library)
    spares = spare_cells.spare_state(cells, connections, direction)
    clocks = spare_cells.clock_nets(design)

    def centre(name):
        return spare_cells.centre(design.components[name], library, design.units)

    def apart(first, second):
        return abs(first[0] - second[0]) + abs(first[1] - second[1])

    touched = [name for name in cells if re.search(options.near, name) and name not in spares]
    if not touched:
        raise SystemExit(f"spare-pick: no instance matches {options.near}")
    places = [centre(name) for name in touched]
    target = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    print(f"change: {len(touched)} cells, centroid ({target[0]:.1f}, {target[1]:.1f})")

    # groups whose every member is still a spare
    members = defaultdict(list)
    for name in cells:
        match = re.match(r"(spare_r\d+)_", name)
        if match:
            members[match.group(1)].append(name)
    groups = {}
    for group, names in members.items():
        if all(name in spares for name in names):
            points = [centre(name) for name in names]
            groups[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    if not groups:
        raise SystemExit("spare-pick: no complete register group")
    ranked = sorted(groups, key=lambda group: apart(groups[group], target))
    for group in ranked[:options.count]:
        gx, gy = groups[group]
        farthest = max(apart(groups[group], centre(name)) for name in touched)
        print(f"group {group} at ({gx:.1f}, {gy:.1f}): {apart(groups[group], target):.1f} um from the centroid, "
              f"{farthest:.1f} um from the farthest touched cell")
    chosen = groups[ranked[0]]

    # clock leaves by their nearest flip-flop sink, ungated first
    leaves = defaultdict(list)
    for name, master in cells.items():
        net = connections[name].get("CLK")
        if spare_cells.FLOP.match(master) and net in clocks:
            leaves[net].append(name)
    ranked_leaves = sorted(leaves, key=lambda net: min(apart(chosen, centre(sink)) for sink in leaves[net]))
    for gated in (False, True):
        shown = 0
        for net in ranked_leaves:
            if net.endswith(options.clock) == gated:
                continue
            near = min(apart(chosen, centre(sink)) for sink in leaves[net])
            kind = "gated leaf" if gated else "leaf"
            print(f"{kind} {net}: {len(leaves[net])} sinks, nearest {near:.1f} um from the group")
            shown += 1
            if shown == options.count:
                break

    # chain links: the nearest working scan flip-flops of an ungated leaf, with their scan nets
    flops = [name for name, master in cells.items() if spare_cells.FLOP.match(master) and name not in spares
             and (connections[name].get("CLK") or "").endswith(options.clock)]
    for name in sorted(flops, key=lambda flop: apart(chosen, centre(flop)))[:options.count]:
        pins = connections[name]
        print(f"chain link after {name} ({apart(chosen, centre(name)):.1f} um): SI {pins.get('SI')}, "
              f"QN {pins.get('QN')}, SE {pins.get('SE')}, CLK {pins.get('CLK')}")


if __name__ == "__main__":
    main()
