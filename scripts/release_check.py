#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

WITHDRAWN = "fakeregfile_128x64"
VERILOG = (".v", ".sv", ".vg", ".vh", ".svh")
GDS = (".gds", ".gds2", ".gdsii", ".oas")
LEF = (".lef", ".tlef")
LIBERTY = (".lib", ".lib.gz", ".liberty")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "logic", "assign", "parameter",
            "localparam", "supply0", "supply1", "tri", "endmodule", "always", "initial", "generate"}


class InputError(Exception):
    pass


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt", errors="replace") as handle:
            return handle.read()
    with open(path, errors="replace") as handle:
        return handle.read()


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def check_verilog(path):
    text = read_text(path)
    # blank out comments but keep the line count
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text)
    if not modules:
        raise InputError("no module, not a netlist")
    instances = 0
    for match in re.finditer(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             text, flags=re.M | re.S):
        if match.group(1) not in KEYWORDS:
            instances += 1
    found = []
    for match in re.finditer(r"\\\S+|[A-Za-z_][\w$]*", text):
        if WITHDRAWN in match.group(0):
            found.append(f"{match.group(0)} at line {line_of(text, match.start())}")
    return found, f"{len(modules)} modules, {instances} instances"


def check_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        raise InputError("klayout.db is not importable by this Python, run it with $PYTHON_EXE")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"unreadable layout: {error}")
    names = [layout.cell(index).name for index in range(layout.cells())]
    if not names:
        raise InputError("no cell in the layout")
    found = [f"cell {name}" for name in names if WITHDRAWN in name]
    return found, f"{len(names)} cells"


def check_lef(path):
    text = read_text(path)
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, flags=re.M)
    layers = re.findall(r"^\s*LAYER\s+\S+\s*$", text, flags=re.M)
    if not macros and not layers:
        raise InputError("no MACRO and no LAYER, not a LEF")
    found = [f"MACRO {name}" for name in macros if WITHDRAWN in name]
    return found, f"{len(macros)} macros"


def check_liberty(path):
    text = read_text(path)
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\s\")]+)", text)
    if not cells:
        raise InputError("no cell group, not a Liberty file")
    found = [f"cell {name}" for name in cells if WITHDRAWN in name]
    return found, f"{len(cells)} cells"


def check_list(path):
    text = read_text(path)
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines:
        raise InputError("empty file")
    found = [f"line {number}" for number, line in enumerate(text.splitlines(), 1) if WITHDRAWN in line]
    return found, f"{len(lines)} lines"


def check_folder(path):
    found = []
    count = 0
    for root, _, files in os.walk(path):
        for name in files:
            count += 1
            full = os.path.join(root, name)
            if WITHDRAWN in name:
                found.append(os.path.relpath(full, path))
            elif name.endswith(LEF):
                found.extend(f"{os.path.relpath(full, path)} {item}" for item in check_lef(full)[0])
    if count == 0:
        raise InputError("empty folder")
    return found, f"{count} files"


def check(path):
    if os.path.isdir(path):
        return check_folder(path)
    if not os.path.isfile(path):
        raise InputError("not found")
    if WITHDRAWN in os.path.basename(path):
        return [f"file name {os.path.basename(path)}"], "named after the withdrawn macro"
    lower = path.lower()
    if lower.endswith(VERILOG):
        return check_verilog(path)
    if lower.endswith(GDS):
        return check_gds(path)
    if lower.endswith(LEF):
        return check_lef(path)
    if lower.endswith(LIBERTY):
        return check_liberty(path)
    return check_list(path)


def main():
    parser = argparse.ArgumentParser(description=f"Fail when {WITHDRAWN} appears in any netlist, layout, "
                                     "LEF, Liberty file, file list or folder given.")
    parser.add_argument("paths", nargs="+", help="netlists, GDS or OASIS files, LEF and Liberty files, "
                        "lists of views, or folders")
    options = parser.parse_args()

    failed = 0
    for path in options.paths:
        try:
            found, summary = check(path)
        except (InputError, OSError, UnicodeDecodeError) as error:
            print(f"FAIL release {path}: {error}")
            failed += 1
            continue
        if found:
            print(f"FAIL release {path}: {WITHDRAWN} found ({', '.join(found[:4])}"
                  f"{f' and {len(found) - 4} more' if len(found) > 4 else ''})")
            failed += 1
        else:
            print(f"PASS release {path}: {summary}, no {WITHDRAWN}")
    print(f"release: {len(options.paths)} inputs checked, {failed} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
