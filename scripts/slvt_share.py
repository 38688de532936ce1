#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tempfile
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

STANDARD_CELL = re.compile(r"^(.+)_ASAP7_75t_(SL|L|R|SRAM)$")
FILL_OR_TAP = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer", "real", "time"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d[\d_.]*|\"[^\"]*\"|\S")


class InputError(Exception):
    pass


def tokens_of(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", "", text, flags=re.M)
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        tokens.extend((token, number) for token in TOKEN.findall(line))
    return tokens


def statements(tokens, start):
    current = []
    depth = 0
    index = start
    while index < len(tokens):
        token, number = tokens[index]
        index += 1
        if token == "endmodule" and depth == 0 and not current:
            return
        if token in ("(", "{", "["):
            depth += 1
        elif token in (")", "}", "]"):
            depth -= 1
        if token == ";" and depth == 0:
            yield current
            current = []
        else:
            current.append((token, number))
    raise InputError("module without endmodule")


def skip_group(statement, index):
    depth = 0
    while index < len(statement):
        token = statement[index][0]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise InputError(f"unbalanced parentheses at line {statement[0][1]}")


def instances_of(statement):
    cell = statement[0][0]
    index = 1
    if index < len(statement) and statement[index][0] == "#":
        index = skip_group(statement, index + 1)
    spans = []
    while index < len(statement):
        name = statement[index][0]
        if not re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", name):
            raise InputError(f"unreadable statement at line {statement[0][1]}")
        start = index
        index += 1
        if index < len(statement) and statement[index][0] == "[":
            while statement[index][0] != "]":
                index += 1
            index += 1
        if index >= len(statement) or statement[index][0] != "(":
            raise InputError(f"unreadable statement at line {statement[0][1]}")
        index = skip_group(statement, index)
        spans.append((start, index))
        if index < len(statement):
            if statement[index][0] != ",":
                raise InputError(f"unreadable statement at line {statement[0][1]}")
            index += 1
    return cell, spans


def read_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    index = 0
    while index < len(tokens):
        token, number = tokens[index]
        if token != "module":
            raise InputError(f"unreadable text at line {number} outside a module")
        name = tokens[index + 1][0]
        while tokens[index][0] != ";":
            index += 1
        counts = Counter()
        index += 1
        for statement in statements(tokens, index):
            if not statement:
                continue
            keyword = statement[0][0]
            if keyword in DECLARATIONS:
                continue
            cell, spans = instances_of(statement)
            counts[cell] += len(spans)
        while tokens[index][0] != "endmodule":
            index += 1
        index += 1
        modules[name] = counts
    if not modules:
        raise InputError("no module, not a netlist")
    return modules


def flatten(modules, top):
    totals = {}

    def leaves(name, trail):
        if name in trail:
            raise InputError(f"module {name} instantiates itself")
        if name in totals:
            return totals[name]
        result = Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                for leaf, leaf_count in leaves(cell, trail | {name}).items():
                    result[leaf] += leaf_count * count
            else:
                result[cell] += count
        totals[name] = result
        return result

    return leaves(top, frozenset())


# each module as text again, one instance a statement, for the reader of flat netlists
def module_texts(path):
    tokens = tokens_of(path)
    texts = {}
    index = 0
    while index < len(tokens):
        start = index
        while tokens[index][0] != ";":
            index += 1
        lines = [" ".join(token for token, _ in tokens[start:index + 1])]
        for statement in statements(tokens, index + 1):
            if not statement:
                continue
            words = [token for token, _ in statement]
            if words[0] in DECLARATIONS:
                lines.append(" ".join(words) + " ;")
                continue
            cell, spans = instances_of(statement)
            for first, last in spans:
                lines.append(" ".join([cell] + words[first:last]) + " ;")
        while tokens[index][0] != "endmodule":
            index += 1
        index += 1
        texts[tokens[start + 1][0]] = "\n".join(lines + ["endmodule"]) + "\n"
    return texts


# Cells in spare state, by module and master. A netlist of several modules is judged a module at
# a time, each module's ports standing for the logic outside it, so a spare whose ties or loads
# cross a module port counts as a working cell.
def spares_of(path, modules, lef_paths):
    try:
        import spare_cells
    except ImportError as error:
        raise InputError(f"spare cells can't be told apart: {error}")
    found = {}
    try:
        library = spare_cells.read_library(lef_paths)
        if len(modules) == 1:
            cells, connections, direction = spare_cells.from_verilog(path, library)
            spares = spare_cells.spare_state(cells, connections, direction)
            return {next(iter(modules)): Counter(cells[name] for name in spares)}

        with tempfile.TemporaryDirectory() as folder:
            files = {}
            for name, module in module_texts(path).items():
                files[name] = os.path.join(folder, f"module{len(files)}.v")
                with open(files[name], "w") as handle:
                    handle.write(module)
            for name, module_path in files.items():
                try:
                    module = spare_cells.port_cells.Netlist(module_path)
                except spare_cells.port_cells.InputError as error:
                    raise InputError(f"module {name}: {error}")
                macro = spare_cells.floorplan_check.Macro(name)
                macro.pins = {spare_cells.port_cells.display(bit): way.upper()
                              for port, way in module.ports.items() for bit in module.bits_of(port)}
                library.macros[name] = macro
            for name, module_path in files.items():
                cells, connections, direction = spare_cells.from_verilog(module_path, library)
                spares = spare_cells.spare_state(cells, connections, direction)
                found[name] = Counter(cells[instance] for instance in spares if cells[instance] not in modules)
    except spare_cells.InputError as error:
        raise InputError(str(error))
    for name in modules:
        if name not in found:
            raise InputError(f"module {name} not found for the spare cells")
    return found


def main():
    parser = argparse.ArgumentParser(description="Report the share of SLVT standard cells in a netlist, "
                                     "macros, fill and taps excluded, and fail above the limit.")
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, if the netlist holds more than one uninstantiated module")
    parser.add_argument("--limit", type=float, help="largest SLVT share in percent")
    parser.add_argument("--targets", help="targets JSON of the level, for its slvt_max_percent")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, repeatable; the pin "
                        "directions tell the spare cells, which are left out of the share")
    options = parser.parse_args()

    try:
        limit = options.limit
        if limit is None and options.targets:
            with open(options.targets) as handle:
                limit = json.load(handle)["slvt_max_percent"]
        if limit is None:
            raise InputError("no limit, give --limit or --targets")
        modules = read_netlist(options.netlist)
        top = options.top
        if top is None:
            used = {cell for counts in modules.values() for cell in counts}
            roots = [name for name in modules if name not in used]
            if len(roots) != 1:
                raise InputError(f"top module unclear ({', '.join(roots)}), give --top")
            top = roots[0]
        if top not in modules:
            raise InputError(f"no module {top}")
        if not options.lef:
            raise InputError("no LEF given, so the spare cells can't be told apart")
        spares = spares_of(options.netlist, modules, options.lef)
        working = {name: counts - spares[name] for name, counts in modules.items()}
        spare_tree = {name: spares[name] + Counter({cell: count for cell, count in counts.items() if cell in modules})
                      for name, counts in modules.items()}
        cells = flatten(working, top)
        spare_totals = flatten(spare_tree, top)
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL slvt {options.netlist}: {error}")
        return 1

    threshold = Counter()
    fill = 0
    other = 0
    for cell, count in cells.items():
        match = STANDARD_CELL.match(cell)
        if match is None:
            other += count
        elif FILL_OR_TAP.match(match.group(1)):
            fill += count
        else:
            threshold[match.group(2)] += count
    standard = sum(threshold.values())
    if standard == 0:
        print(f"FAIL slvt {options.netlist}: no standard cell in {top}")
        return 1
    share = 100.0 * threshold["SL"] / standard
    mix = ", ".join(f"{name} {threshold[name]:,}" for name in ("SL", "L", "R", "SRAM") if threshold[name])
    passed = share <= limit
    aside = sum(count for cell, count in spare_totals.items() if cell not in modules)
    print(f"{'PASS' if passed else 'FAIL'} slvt {options.netlist}: {share:.1f}% of {standard:,} standard cells "
          f"in {top} are SLVT (limit {limit:g}%; {mix}; {other:,} macros and other cells, "
          f"{fill:,} fill and tap cells and {aside:,} spare cells not counted)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
