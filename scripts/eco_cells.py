#!/usr/bin/env python3
"""Cells that an ECO added, removed and resized, and spares that it brought into use or left unused,
from the start's netlist and the ECO's."""
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
# escaped names end at white space and may hold a semicolon
STATEMENT = re.compile(r"(?:[^;\\]++|\\\S*+)*+;")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"([A-Za-z_][\w$]*)\s*(?:#\s*\((?:[^()]++|\([^()]*+\))*+\)\s*)?({IDENTIFIER})\s*\((.*)\)", re.S)
CONNECTION = rf"\.\s*{IDENTIFIER}\s*\((?:[^()]++|\([^()]*+\))*+\)\s*"
CONNECTIONS = re.compile(rf"\s*(?:{CONNECTION}(?:,\s*{CONNECTION})*)?")
ENDMODULE = re.compile(r"endmodule\b")
DECLARATION = re.compile(r"(input|output|inout|wire|reg|tri|supply0|supply1|assign)\b")
MODULE = re.compile(rf"module\s+({IDENTIFIER})\s*(?:\((?:[^()]++|\([^()]*+\))*+\))?", re.S)

PHYSICAL = (("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("tap", re.compile(r"^TAPCELL")))
CLASSES = ("flip-flops", "repair buffers", "hold cells", "other logic")
CHANGES = ("added", "removed", "resized", "used", "freed")
FLIP_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^BUF")
HOLD = re.compile(r"^HB\d")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")


class InputError(Exception):
    pass


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: not found")
    with open(path, errors="replace") as handle:
        text = handle.read()

    # comments become blank lines, so that offsets keep their line numbers
    text = COMMENT.sub(lambda match: "\n" * match.group().count("\n"), text)

    cells = {}
    modules = 0
    ended = False
    position = 0
    for match in STATEMENT.finditer(text):
        if text[position:match.start()].strip():
            raise InputError(f"{path}:{line_of(text, position)}: unparsed text before a statement")
        statement = match.group()[:-1].strip()
        start = match.start() + len(match.group()) - len(match.group().lstrip())
        position = match.end()

        # endmodule has no semicolon, so it opens the statement after it
        while ENDMODULE.match(statement):
            if not modules or ended:
                raise InputError(f"{path}:{line_of(text, start)}: endmodule outside a module")
            ended = True
            statement = statement[len("endmodule"):].strip()
        if statement.startswith("module"):
            if MODULE.fullmatch(statement) is None:
                raise InputError(f"{path}:{line_of(text, start)}: unparsed module header")
            modules += 1
            ended = False
            if modules > 1:
                raise InputError(f"{path}:{line_of(text, start)}: a second module, only flat netlists are read")
            continue
        if not modules or ended:
            raise InputError(f"{path}:{line_of(text, start)}: statement outside a module")
        if DECLARATION.match(statement):
            continue
        instance = INSTANCE.fullmatch(statement)
        if instance is None:
            raise InputError(f"{path}:{line_of(text, start)}: unparsed statement: {statement[:80]}")
        master, name, pins = instance.groups()
        if CONNECTIONS.fullmatch(pins) is None:
            raise InputError(f"{path}:{line_of(text, start)}: unparsed connections of {name}")
        if name in cells:
            raise InputError(f"{path}:{line_of(text, start)}: instance {name} appears twice")
        cells[name] = master

    rest = text[position:].strip()
    if rest == "endmodule" and modules and not ended:
        ended = True
    elif rest:
        raise InputError(f"{path}:{line_of(text, position)}: unterminated statement, the file may be cut short")
    if not modules or not ended:
        raise InputError(f"{path}: no endmodule, the file may be cut short")
    return cells


def kind(master):
    for name, pattern in PHYSICAL:
        if pattern.match(master):
            return name
    if not STANDARD_CELL.search(master):
        return "macros"
    if FLIP_FLOP.match(master):
        return "flip-flops"
    if HOLD.match(master):
        return "hold cells"
    if BUFFER.match(master):
        return "repair buffers"
    return "other logic"


# Spares are told by their connections: every input on a tie net and no output in use. A spare
# that the ECO wires into the design counts as a logic cell added.
def spare_instances(path, library):
    import spare_cells
    try:
        cells, connections, direction = spare_cells.from_verilog(path, library)
        return spare_cells.spare_state(cells, connections, direction)
    except spare_cells.InputError as error:
        raise InputError(str(error))


def read_library(paths):
    try:
        import spare_cells
    except ImportError as error:
        raise InputError(f"spare cells can't be told apart: {error}")
    try:
        return spare_cells.read_library(paths)
    except spare_cells.InputError as error:
        raise InputError(str(error))


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def display(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="netlist before the ECO")
    parser.add_argument("eco", help="netlist after the ECO")
    parser.add_argument("--max-added", type=int, required=True, help="most logic cells that the ECO may add")
    parser.add_argument("--tsv", help="write every change as change, class, instance, master, former master")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, repeatable; the pin "
                        "directions tell the spare cells")
    args = parser.parse_args()

    try:
        start = read_netlist(args.start)
        eco = read_netlist(args.eco)
        library = read_library(args.lef)
        start_spares = spare_instances(args.start, library)
        eco_spares = spare_instances(args.eco, library)
    except InputError as error:
        print(f"FAIL eco cells input: {error}")
        return 1

    def class_of(name, master, spares):
        return "spares" if display(name) in spares else kind(master)

    added = set(eco) - set(start)
    removed = set(start) - set(eco)
    kept = set(start) & set(eco)
    used = {name for name in kept if display(name) in start_spares and display(name) not in eco_spares}
    freed = {name for name in kept if display(name) not in start_spares and display(name) in eco_spares}
    resized = {name for name in kept - used - freed if start[name] != eco[name]}
    changes = [("added", class_of(name, eco[name], eco_spares), name, eco[name], "") for name in added]
    changes += [("removed", class_of(name, start[name], start_spares), name, start[name], "") for name in removed]
    changes += [("resized", class_of(name, eco[name], eco_spares), name, eco[name], start[name]) for name in resized]
    changes += [("used", kind(eco[name]), name, eco[name], start[name] if start[name] != eco[name] else "")
                for name in used]
    changes += [("freed", kind(start[name]), name, eco[name], start[name] if start[name] != eco[name] else "")
                for name in freed]
    order = {group: index for index, group in enumerate(CLASSES + ("spares", "macros", "fill", "decap", "tap"))}
    changes.sort(key=lambda change: (CHANGES.index(change[0]), order[change[1]], natural(change[2])))
    counts = Counter((change, group) for change, group, *_ in changes)

    print(f"eco cells: start {args.start}, {len(start)} cells, {len(start_spares)} of them spares; "
          f"ECO {args.eco}, {len(eco)} cells, {len(eco_spares)} of them spares")
    print(f"{'':16}" + "".join(f" {change:>7}" for change in CHANGES))
    rows = CLASSES + ("logic", "spares", "macros", "fill", "decap", "tap")
    for row in rows:
        members = CLASSES if row == "logic" else (row,)
        figures = [sum(counts[change, member] for member in members) for change in CHANGES]
        print(f"{row:16}" + "".join(f" {figure:>7}" for figure in figures))

    # physical cells are counted above only
    for change, group, name, master, former in changes:
        if group in ("fill", "decap", "tap"):
            continue
        sizing = f" (was {former})" if former else ""
        print(f"{change:8} {group:15} {display(name)} {master}{sizing}")

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("change\tclass\tinstance\tmaster\tformer master\n")
            for change in changes:
                handle.write("\t".join((*change[:2], display(change[2]), *change[3:])) + "\n")

    brought = sum(counts["used", group] for group in CLASSES)
    logic_added = sum(counts["added", group] for group in CLASSES) + brought
    text = f"{logic_added} logic cells added, {brought} of them spares brought into use"
    if logic_added > args.max_added:
        print(f"FAIL eco cells bound: {text}, more than {args.max_added}")
        return 1
    print(f"PASS eco cells: {text}, at most {args.max_added}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
