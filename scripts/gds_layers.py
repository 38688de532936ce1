#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

COLUMNS = ("layer", "datatype", "name", "kind", "shapes_first", "shapes_second", "only_first", "only_second",
           "changed")
METAL = re.compile(r"^[MV][1-9]\d*$")
OUTLINE = {"BOUNDARY", "TEXT", "DIEAREA"}


class InputError(Exception):
    pass


def default_layer_maps():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        return []
    folder = os.path.join(flow, "platforms", "asap7", "KLayout")
    return [os.path.join(folder, "asap7.lyp"), os.path.join(folder, "asap7.lyt")]


# Layer names, keyed by (layer, datatype), from the kit's layer properties and the layer map
# of its technology file. A name from an earlier file is kept.
def read_layer_maps(paths):
    if not paths:
        raise InputError("no layer map given and FLOW_HOME is not set")
    names = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no layer map {path}")
        try:
            tree = ElementTree.parse(path)
        except ElementTree.ParseError as error:
            raise InputError(f"{path}: {error}")
        found = {}
        for entry in tree.iter("properties"):
            match = re.match(r"^(\d+)/(\d+)(@\d+)?$", (entry.findtext("source") or "").strip())
            # the kit writes names as "19   / 0     M1 drawing", and leaves some empty
            name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (entry.findtext("name") or "").strip())
            if match and name:
                found[(int(match.group(1)), int(match.group(2)))] = name
        for entry in tree.iter("layer-map"):
            for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", entry.text or ""):
                found.setdefault((int(layer), int(datatype)), name)
        if not found:
            raise InputError(f"{path} names no layer")
        for key, name in found.items():
            names.setdefault(key, name)
    return names


# Metal and via layers from M1 up may change in a metal-only fix. The outline and text layers
# make no mask. Every other layer, and any layer that the map does not name, counts as base.
def kind_of(name):
    word = re.split(r"[\s.]", name)[0].upper() if name else ""
    if METAL.match(word):
        return "metal"
    if word in OUTLINE or name.lower().startswith("die area"):
        return "outline"
    return "base"


def read_layout(path, top_name):
    import klayout.db as db
    if not os.path.isfile(path):
        raise InputError(f"{path}: not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: unreadable: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if top_name is None and len(tops) == 1:
        top_name = tops[0]
    cell = layout.cell(top_name) if top_name else None
    if cell is None:
        raise InputError(f"{path}: no top cell {top_name or ''} (top cells {', '.join(tops) or 'none'})")
    return layout, cell


def macro_cells(layout, patterns):
    return [cell for cell in layout.each_cell() if any(fnmatch.fnmatchcase(cell.name, p) for p in patterns)]


# every placement of a macro under the top, as cell name and transformation in the top
def macro_placements(layout, top, macros):
    import klayout.db as db
    wanted = {cell.cell_index() for cell in macros}
    holders = {cell.cell_index() for cell in layout.each_cell() if set(cell.called_cells()) & wanted}
    placements = []

    def walk(cell, trans):
        for instance in cell.each_inst():
            child = instance.cell_index
            if child not in wanted and child not in holders:
                continue
            for element in instance.cell_inst.each_cplx_trans():
                total = trans * element
                if child in wanted:
                    placements.append(f"{layout.cell(child).name} {total}")
                else:
                    walk(layout.cell(child), total)

    walk(top, db.ICplxTrans())
    return sorted(placements)


# the shapes of one layer under a cell, flattened, leaving the macros out
def flat_shapes(layout, cell, index, skipped):
    import klayout.db as db
    region = db.Region()
    region.merged_semantics = False
    if index is None:
        return region
    shapes = layout.begin_shapes(cell, index)
    if skipped:
        shapes.unselect_cells(skipped)
    # A region made straight from the iterator would hold the labels as small boxes. Inserted,
    # it takes polygons, boxes and paths only, since labels make no mask.
    region.insert(shapes)
    return region


COMPARED = None


def compare_layer(job):
    first, second, first_cell, second_cell, first_skip, second_skip = COMPARED
    import klayout.db as db
    info = db.LayerInfo(*job)
    a = flat_shapes(first, first.cell(first_cell), first.find_layer(info), first_skip)
    b = flat_shapes(second, second.cell(second_cell), second.find_layer(info), second_skip)
    only_first = a.not_in(b).count()
    only_second = b.not_in(a).count()

    # A shape drawn twice has one twin for both copies, so where the shared parts differ in
    # count they are matched one to one.
    if a.count() - only_first != b.count() - only_second:
        shared_first = collections.Counter(str(polygon) for polygon in a.in_(b).each())
        shared_second = collections.Counter(str(polygon) for polygon in b.in_(a).each())
        only_first += sum((shared_first - shared_second).values())
        only_second += sum((shared_second - shared_first).values())
    changed = bool(only_first or only_second)
    return job + (a.count(), b.count(), only_first, only_second, changed)


# Layers are compared in forked workers, which share the layouts read before the fork.
def compare(first, second, first_cell, second_cell, first_skip=(), second_skip=(), jobs=1):
    global COMPARED
    keys = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})
    COMPARED = (first, second, first_cell.name, second_cell.name, list(first_skip), list(second_skip))
    if jobs <= 1:
        return [compare_layer(key) for key in keys]
    import multiprocessing
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        return pool.map(compare_layer, keys, chunksize=1)


def main():
    parser = argparse.ArgumentParser(description="Compare two layouts of one top cell layer by layer, with the "
                                     "named macros left out, and fail when a base layer differs.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("-o", "--output", required=True, help="TSV of the layers")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--macro", action="append", default=[],
                        help="cell name or glob pattern of a macro, compared as a cell of its own")
    parser.add_argument("--layer-map", action="append", help="the kit's layer properties (.lyp) or technology "
                        "file (.lyt), to name the layers (default: both of the ASAP7 platform's)")
    parser.add_argument("--allow-base", action="store_true", help="report a changed base layer without failing")
    parser.add_argument("-j", "--jobs", type=int, default=len(os.sched_getaffinity(0)),
                        help="layers compared at once (default: the CPUs that the process may use)")
    options = parser.parse_args()

    try:
        import klayout.db  # noqa: F401
    except ImportError:
        print("FAIL gds layers input: klayout.db is not importable, run with $PYTHON_EXE")
        return 1
    try:
        names = read_layer_maps(options.layer_map or default_layer_maps())
        first, first_top = read_layout(options.first, options.top)
        second, second_top = read_layout(options.second, options.top or first_top.name)
    except InputError as error:
        print(f"FAIL gds layers input: {error}")
        return 1
    if first_top.name != second_top.name:
        print(f"FAIL gds layers input: top cells {first_top.name} and {second_top.name}")
        return 1

    failed = False
    first_macros = macro_cells(first, options.macro)
    second_macros = macro_cells(second, options.macro)
    for pattern in options.macro:
        if not any(fnmatch.fnmatchcase(cell.name, pattern) for cell in first_macros + second_macros):
            print(f"FAIL gds layers input: no cell {pattern} in either layout")
            return 1

    # macros: the same cells at the same places, each with the same shapes
    placed = (macro_placements(first, first_top, first_macros), macro_placements(second, second_top, second_macros))
    if placed[0] != placed[1]:
        lost = sorted(set(placed[0]) - set(placed[1]))
        added = sorted(set(placed[1]) - set(placed[0]))
        print(f"FAIL gds layers macros: {len(placed[0])} placements and {len(placed[1])}, "
              f"only in the first {', '.join(lost[:2]) or 'none'}, only in the second {', '.join(added[:2]) or 'none'}")
        failed = True
    second_by_name = {cell.name: cell for cell in second_macros}
    for cell in sorted(first_macros, key=lambda cell: cell.name):
        other = second_by_name.get(cell.name)
        if other is None:
            print(f"FAIL gds layers macros: {cell.name} is not in {options.second}")
            failed = True
            continue
        rows = compare(first, second, cell, other, jobs=options.jobs)
        differing = [f"{layer}/{datatype}" for layer, datatype, *_, changed in rows if changed]
        shapes = sum(row[2] for row in rows)
        if differing:
            print(f"FAIL gds layers macros: {cell.name} differs on {', '.join(differing)}")
            failed = True
        else:
            print(f"PASS gds layers macros: {cell.name}, {shapes} shapes, equal on every layer")
    missing = sorted({cell.name for cell in second_macros} - {cell.name for cell in first_macros})
    if missing:
        print(f"FAIL gds layers macros: {', '.join(missing)} only in {options.second}")
        failed = True

    rows = compare(first, second, first_top, second_top, [cell.cell_index() for cell in first_macros],
                   [cell.cell_index() for cell in second_macros], options.jobs)
    with open(options.output + ".new", "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for layer, datatype, count_first, count_second, only_first, only_second, changed in rows:
            name = names.get((layer, datatype), "")
            fields = (layer, datatype, name, kind_of(name), count_first, count_second, only_first, only_second,
                      "yes" if changed else "no")
            handle.write("\t".join(str(field) for field in fields) + "\n")
    os.replace(options.output + ".new", options.output)

    changed = [(layer, datatype, names.get((layer, datatype), "")) for layer, datatype, *_, flag in rows if flag]
    base = [f"{layer}/{datatype} {name or '(not in the layer map)'}" for layer, datatype, name in changed
            if kind_of(name) == "base"]
    listed = ", ".join(f"{layer}/{datatype} {name}".rstrip() for layer, datatype, name in changed) or "none"
    if base and not options.allow_base:
        print(f"FAIL gds layers base: {len(base)} base layers differ: {', '.join(base)}")
        failed = True
    else:
        below = f"base layers allowed to differ: {', '.join(base)}" if base else "no base layer differs"
        print(f"PASS gds layers {first_top.name}: {len(rows)} layers, {len(changed)} changed ({listed}), {below}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
