#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells  # noqa: E402

# Groups go where the cells are: candidate centres are the cells' own places on this grid.
CANDIDATE_STEP_UM = 2.0


def covered(points, centre, reach):
    x, y = centre
    return {index for index, (px, py) in points.items() if abs(px - x) + abs(py - y) <= reach}


class Cover:
    def __init__(self, points, reach):
        self.points = points
        self.reach = reach
        self.buckets = defaultdict(list)
        for index, (x, y) in points.items():
            self.buckets[(int(x // reach), int(y // reach))].append(index)

    def near(self, centre):
        x, y = centre
        bx, by = int(x // self.reach), int(y // self.reach)
        found = set()
        for i in range(bx - 1, bx + 2):
            for j in range(by - 1, by + 2):
                for index in self.buckets.get((i, j), ()):
                    px, py = self.points[index]
                    if abs(px - x) + abs(py - y) <= self.reach:
                        found.add(index)
        return found

    def greedy(self, candidates, open_points):
        reach_of = {candidate: self.near(candidate) & open_points for candidate in candidates}
        chosen = []
        left = set(open_points)
        while left:
            best = max(reach_of, key=lambda candidate: (len(reach_of[candidate] & left), -candidate[1], -candidate[0]))
            gain = reach_of[best] & left
            if not gain:
                raise SystemExit(f"spare-plan: {len(left)} cells lie out of reach of every candidate centre")
            chosen.append(best)
            left -= gain
        # a centre whose cells all lie within reach of the others goes
        for centre in list(chosen):
            others = set()
            for other in chosen:
                if other != centre:
                    others |= reach_of[other]
            if reach_of[centre] <= others:
                chosen.remove(centre)
        return chosen


# placement regions of the DEF, whose members legalization keeps inside them
def read_regions(path):
    regions = {}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M).group(1))
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, flags=re.M | re.S)
    if section:
        for match in re.finditer(r"- (\S+)((?: \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))+)", section.group(1)):
            values = [int(value) / units for value in re.findall(r"-?\d+", match.group(2))]
            regions[match.group(1)] = [values[index:index + 4] for index in range(0, len(values), 4)]
    return regions


def region_at(regions, x, y):
    for name, boxes in regions.items():
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes):
            return name
    return "-"


def snap(x, y):
    return (round(x / CANDIDATE_STEP_UM) * CANDIDATE_STEP_UM, round(y / CANDIDATE_STEP_UM) * CANDIDATE_STEP_UM)


def main():
    parser = argparse.ArgumentParser(description="places spare groups within reach of every cell of a layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--margin", type=float, default=4.0, help="um kept from the reach for the groups' own spread")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.spec) as handle:
        spec = json.load(handle)
    level = spec["levels"][options.level]
    design, library = spare_cells.read_layout(options.def_path, options.lef)
    cells, connections, direction = spare_cells.from_def(design, library)
    kinds = spare_cells.classify(cells, connections, direction, clocks=spare_cells.clock_nets(design))
    regions = read_regions(options.def_path)
    reach = spec["reach_um"] - options.margin

    working = {}
    ports = {}
    for name, kind in kinds.items():
        if kind in ("flop", "logic"):
            working[name] = spare_cells.centre(design.components[name], library, design.units)
        elif kind in ("port_buffer", "hold"):
            ports[name] = spare_cells.centre(design.components[name], library, design.units)
    if not working:
        raise SystemExit("spare-plan: no flip-flop or logic gate in the layout")

    # register groups over every flip-flop and gate, then gate groups for the port buffers and
    # hold cells that those leave out
    points = dict(enumerate(working.values()))
    cover = Cover(points, reach)
    candidates = {snap(*point) for point in points.values()}
    registers = cover.greedy(candidates, set(points))

    port_points = dict(enumerate(ports.values()))
    port_cover = Cover(port_points, reach)
    done = set()
    for centre in registers:
        done |= port_cover.near(centre)
    gates = []
    if len(done) < len(port_points):
        gates = port_cover.greedy({snap(*point) for point in port_points.values()}, set(port_points) - done)

    vt = level["vt"]
    tie_low = spec["tie_low"].format(vt=vt)
    fanout = spec["tie_fanout"]

    lines = [f"# spare groups of {options.level}: written by scripts/spare_plan.py from {os.path.basename(options.def_path)}"]
    counts = {"register": 0, "gate": 0, "cells": 0}
    for kind, prefix, centres in (("register", "r", registers), ("gate", "g", gates)):
        for number, (x, y) in enumerate(sorted(centres, key=lambda point: (point[1], point[0]))):
            group = f"spare_{prefix}{number:02d}"
            region = region_at(regions, x, y)
            lines.append(f"group\t{group}\t{kind}\t{x:.3f}\t{y:.3f}\t{region}")
            inputs = []
            for item in spec["groups"][kind]:
                cell = item["cell"].format(vt=vt)
                for index in range(item["count"]):
                    role_index = sum(1 for line in lines if line.startswith(f"cell\t{group}_{item['role']}"))
                    instance = f"{group}_{item['role']}{role_index}"
                    lines.append(f"cell\t{instance}\t{cell}\t{group}")
                    counts["cells"] += 1
                    inputs += [f"{instance}/{pin}" for pin in spare_cells.signal_pins(library, cell)
                               if spare_cells.pin_direction(library, cell, pin) == "INPUT"]
            for tie in range(math.ceil(len(inputs) / fanout)):
                loads = inputs[tie * fanout:(tie + 1) * fanout]
                lines.append("\t".join(["tie", f"{group}_low{tie}", tie_low, group, f"{group}_tie{tie}"] + loads))
                counts["cells"] += 1
            counts[kind] += 1

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    worst = max(min(abs(px - x) + abs(py - y) for x, y in registers) for px, py in points.values())
    print(f"spare-plan {options.level}: {counts['register']} register groups and {counts['gate']} gate groups, "
          f"{counts['cells']} cells; {len(points):,} flip-flops and gates within {worst:.1f} um of a register centre, "
          f"{len(port_points):,} port buffers and hold cells (reach {reach:.0f} um before placement)")


if __name__ == "__main__":
    main()
