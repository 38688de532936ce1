#!/usr/bin/env python3
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")


def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, flags=re.M | re.S)
    if not units or not section:
        raise SystemExit(f"rerouted-nets: {path} has no units or no NETS section")
    nets = {}
    for block in re.split(r"\n(?=\s*- )", section.group(1)):
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block.split()[1]
        wiring = block.split("+ ROUTED", 1)[1] if "+ ROUTED" in block else ""
        nets[name] = " ".join(wiring.split())
    return nets, int(units.group(1))


def box(wiring, units):
    xs, ys = [], []
    for x, y in POINT.findall(wiring):
        if x != "*":
            xs.append(int(x) / units)
        if y != "*":
            ys.append(int(y) / units)
    if not xs or not ys:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def main():
    parser = argparse.ArgumentParser(description="nets whose wiring differs between two routed DEFs")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--new", default="spare_", help="start of the names of the nets that the change adds")
    parser.add_argument("--near", type=float, default=5.0, help="um around a new net's wiring that counts as its neighbourhood")
    parser.add_argument("--touched", help="file of the nets whose pins the change moved, one a line")
    options = parser.parse_args()

    touched = set()
    if options.touched:
        try:
            touched = {line.strip() for line in open(options.touched) if line.strip()}
        except OSError as error:
            raise SystemExit(f"rerouted-nets: {error}")
    start, units = read_nets(options.start)
    final, _ = read_nets(options.final)
    removed = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    new = [name for name in added if name.startswith(options.new)]
    other_added = [name for name in added if not name.startswith(options.new)]

    # a changed net whose new wiring comes within reach of a new net's was moved aside by it
    areas = [box(final[name], units) for name in new]
    areas = [area for area in areas if area]
    print(f"rerouted-nets: {len(new)} new nets ({options.new}*), {len(other_added)} other new nets, "
          f"{len(removed)} removed, {len(changed)} start nets rerouted")
    for name in changed:
        wiring = box(final[name], units)
        cause = "no new net near it"
        if name in touched:
            cause = "its pins changed"
        elif wiring:
            x0, y0, x1, y1 = wiring
            for ax0, ay0, ax1, ay1 in areas:
                if x0 <= ax1 + options.near and ax0 - options.near <= x1 and y0 <= ay1 + options.near and ay0 - options.near <= y1:
                    cause = "beside the wiring of a new net"
                    break
        print(f"  {name}: {cause}")
    for name in other_added + removed:
        print(f"  {name}: {'added' if name in other_added else 'removed'}")
    # a change that adds spares may add their nets alone
    if other_added or removed:
        print(f"FAIL rerouted nets: {len(other_added)} nets added beside the {options.new}* ones, {len(removed)} removed")
        return 1
    print(f"PASS rerouted nets: only {options.new}* nets added, {len(changed)} start nets rerouted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
