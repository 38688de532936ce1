#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
SIZED = re.compile(r"^(\d*)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)$")
DIRECTIONS = {"input", "output", "inout"}
NETS = {"wire", "reg", "logic", "tri", "supply0", "supply1"}
BUFFER = re.compile(r"^BUF")
DELAY = re.compile(r"^HB[1-4]xp67_")
TIE = re.compile(r"^TIE(HI|LO)x1_")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
# hold repair names its cells so, buffers as well as delay cells
HOLD_CELL = re.compile(r"^hold\d+$")
SHOWN = 5


class InputError(Exception):
    pass


def listed(names):
    names = sorted(names, key=natural)
    text = ", ".join(display(name) for name in names[:SHOWN])
    if len(names) > SHOWN:
        text += f" and {len(names) - SHOWN} more"
    return text


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def display(name):
    return name[1:] if name.startswith("\\") else name


def counted(counter):
    return ", ".join(f"{cell} {count}" for cell, count in sorted(counter.items(), key=lambda item: (-item[1], item[0])))


# lef

def lef_files(path):
    if os.path.isdir(path):
        files = sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith((".lef", ".tlef")))
        if not files:
            raise InputError(f"no LEF in folder {path}")
        return files
    if not os.path.isfile(path):
        raise InputError(f"LEF {path} not found")
    return [path]


def read_lef(path, cells):
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    name = None
    pin = None
    layers = 0
    macros = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO" and len(words) > 1:
            name = words[1]
            cells[name] = {"class": None, "pins": {}, "bits": {}, "file": path}
            macros += 1
        elif name is None:
            if key == "LAYER" and len(words) == 2:
                layers += 1
        elif key == "CLASS" and pin is None and len(words) > 1:
            cells[name]["class"] = words[1]
        elif key == "PIN" and len(words) > 1:
            pin = words[1]
            cells[name]["bits"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif pin is not None and key == "DIRECTION" and len(words) > 1:
            cells[name]["bits"][pin]["direction"] = words[1].upper()
        elif pin is not None and key == "USE" and len(words) > 1:
            cells[name]["bits"][pin]["use"] = words[1].upper()
        elif key == "END" and len(words) > 1:
            if words[1] == pin:
                base = re.sub(r"\[\d+\]$", "", pin)
                cells[name]["pins"][base] = cells[name]["bits"][pin]
                pin = None
            elif words[1] == name:
                name = None
    if name is not None:
        raise InputError(f"LEF {path}: MACRO {name} without END")
    if macros == 0 and layers == 0:
        raise InputError(f"LEF {path}: no MACRO and no LAYER, not a LEF")


# netlist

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


def split_statements(tokens):
    statements = []
    current = []
    depth = 0
    for token, number in tokens:
        if token in ("(", "{", "["):
            depth += 1
        elif token in (")", "}", "]"):
            depth -= 1
        if token == ";" and depth == 0:
            if current:
                statements.append(current)
            current = []
        elif token == "endmodule" and depth == 0:
            if current:
                raise InputError(f"statement without ';' before line {number}")
            statements.append([(token, number)])
        else:
            current.append((token, number))
    if current:
        raise InputError("text after the last statement")
    return statements


class Netlist:
    def __init__(self, path):
        self.module = None
        self.header = []
        self.ports = {}
        self.ranges = {}
        self.parent = {}
        self.instances = {}
        self.pins = []
        self.read(path)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[first] = second

    def read(self, path):
        tokens = tokens_of(path)
        if not any(token == "module" for token, _ in tokens):
            raise InputError("no module, not a netlist")
        statements = split_statements(tokens)
        modules = [statement for statement in statements if statement[0][0] == "module"]
        if len(modules) > 1:
            raise InputError(f"{len(modules)} modules, expected one flat module")
        if statements[0][0][0] != "module":
            raise InputError(f"unreadable text at line {statements[0][0][1]} outside the module")
        if statements[-1][0][0] != "endmodule" or len(statements) < 2:
            raise InputError("module without endmodule")
        self.read_header(statements[0])
        body = statements[1:-1]

        # declarations before connections, whatever their order
        for statement in body:
            keyword = statement[0][0]
            if keyword in DIRECTIONS or keyword in NETS:
                self.declare(statement)
        for statement in body:
            keyword = statement[0][0]
            if keyword in DIRECTIONS or keyword in NETS:
                continue
            if keyword == "assign":
                self.assign(statement)
            else:
                self.instance(statement)

        for name in self.header:
            if name not in self.ports:
                raise InputError(f"port {display(name)} of the module header has no direction")
        for name in self.ports:
            if name not in self.header:
                raise InputError(f"port {display(name)} is declared but not in the module header")

    def read_header(self, statement):
        words = [token for token, _ in statement]
        if len(words) < 2 or words[0] != "module" or not IDENTIFIER.match(words[1]):
            raise InputError(f"unreadable module header at line {statement[0][1]}")
        self.module = words[1]
        if len(words) == 2:
            return
        if words[2] != "(" or words[-1] != ")":
            raise InputError(f"unreadable module header at line {statement[0][1]}")
        names = words[3:-1]
        if any(word in DIRECTIONS for word in names):
            raise InputError("port declarations in the module header are not read, expected a plain port list")
        self.header = [word for word in names if word != ","]
        if not all(IDENTIFIER.match(word) for word in self.header):
            raise InputError(f"unreadable port list at line {statement[0][1]}")

    def declare(self, statement):
        keyword = statement[0][0]
        index = 1
        if keyword in DIRECTIONS and index < len(statement) and statement[index][0] in NETS:
            index += 1
        width = None
        if index < len(statement) and statement[index][0] == "[":
            words = [token for token, _ in statement[index:index + 5]]
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                raise InputError(f"unreadable range at line {statement[0][1]}")
            width = (int(words[1]), int(words[3]))
            index += 5
        names = [token for token, _ in statement[index:] if token != ","]
        if not names or not all(IDENTIFIER.match(name) for name in names):
            raise InputError(f"unreadable declaration at line {statement[0][1]}")
        for name in names:
            if width is not None:
                self.ranges.setdefault(name, width)
            if keyword in DIRECTIONS:
                self.ports[name] = keyword
            elif keyword in ("supply0", "supply1"):
                for bit in self.bits_of(name):
                    self.join(bit, "1'b0" if keyword == "supply0" else "1'b1")

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        first, last = self.ranges[name]
        step = -1 if first > last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    def expression(self, statement, index):
        token, number = statement[index]
        if token == "{":
            index += 1
            if index + 1 < len(statement) and statement[index][0].isdigit() and statement[index + 1][0] == "{":
                count = int(statement[index][0])
                inner, index = self.expression(statement, index + 1)
                if index >= len(statement) or statement[index][0] != "}":
                    raise InputError(f"unreadable replication at line {number}")
                return inner * count, index + 1
            bits = []
            while True:
                inner, index = self.expression(statement, index)
                bits.extend(inner)
                if index >= len(statement):
                    raise InputError(f"unclosed concatenation at line {number}")
                if statement[index][0] == "}":
                    return bits, index + 1
                if statement[index][0] != ",":
                    raise InputError(f"unreadable concatenation at line {number}")
                index += 1
        match = SIZED.match(token)
        if match:
            return constant_bits(match, number), index + 1
        if token.isdigit():
            return [f"1'b{bit}" for bit in format(int(token), "032b")], index + 1
        if not IDENTIFIER.match(token):
            raise InputError(f"unreadable connection '{token}' at line {number}")
        index += 1
        if index < len(statement) and statement[index][0] == "[":
            words = [word for word, _ in statement[index:index + 5]]
            if len(words) >= 3 and words[1].isdigit() and words[2] == "]":
                return [f"{token}[{words[1]}]"], index + 3
            if len(words) == 5 and words[1].isdigit() and words[2] == ":" and words[3].isdigit() and words[4] == "]":
                first, last = int(words[1]), int(words[3])
                step = -1 if first > last else 1
                return [f"{token}[{bit}]" for bit in range(first, last + step, step)], index + 5
            raise InputError(f"unreadable select of {display(token)} at line {number}")
        return self.bits_of(token), index

    def assign(self, statement):
        index = 1
        while index < len(statement):
            left, index = self.expression(statement, index)
            if index >= len(statement) or statement[index][0] != "=":
                raise InputError(f"unreadable assign at line {statement[0][1]}")
            right, index = self.expression(statement, index + 1)
            right = ["1'b0"] * (len(left) - len(right)) + right[max(0, len(right) - len(left)):]
            for first, second in zip(left, right):
                self.join(first, second)
            if index < len(statement):
                if statement[index][0] != ",":
                    raise InputError(f"unreadable assign at line {statement[0][1]}")
                index += 1

    def instance(self, statement):
        number = statement[0][1]
        words = [token for token, _ in statement]
        if len(words) < 4 or not IDENTIFIER.match(words[0]) or not IDENTIFIER.match(words[1]) or words[2] != "(":
            raise InputError(f"unreadable statement at line {number}")
        if words[-1] != ")":
            raise InputError(f"unreadable instance {display(words[1])} at line {number}")
        cell, name = words[0], words[1]
        if name in self.instances:
            raise InputError(f"instance {display(name)} appears twice, at line {number}")
        self.instances[name] = cell
        index = 3
        end = len(statement) - 1
        while index < end:
            if words[index] != "." or index + 2 >= end or words[index + 2] != "(":
                raise InputError(f"unreadable connection of {display(name)} at line {number}, "
                                 "expected named pins")
            pin = words[index + 1]
            index += 3
            if words[index] == ")":
                index += 1
            else:
                bits, index = self.expression(statement, index)
                if index >= end or words[index] != ")":
                    raise InputError(f"unreadable connection of {display(name)}.{pin} at line {number}")
                index += 1
                for bit in bits:
                    self.pins.append((bit, name, cell, pin))
            if index < end:
                if words[index] != ",":
                    raise InputError(f"unreadable connection of {display(name)} at line {number}")
                index += 1


def constant_bits(match, number):
    size, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    radix = {"b": 1, "o": 3, "h": 4}.get(base.lower())
    if radix is None:
        if not digits.isdigit():
            raise InputError(f"unreadable constant at line {number}")
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 16), f"0{radix}b") if digit not in "xz?" else digit * radix
                       for digit in digits)
    width = int(size) if size else 32
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{'x' if bit in 'xz?' else bit}" for bit in bits]


# Spares are told by their connections: every input on a tie net and no output in use. A spare
# wired into the design is judged as a working cell.
def spare_instances(path, lef_paths):
    try:
        import spare_cells
    except ImportError as error:
        raise InputError(f"spare cells can't be told apart: {error}")
    try:
        library = spare_cells.read_library(lef_paths)
        cells, connections, direction = spare_cells.from_verilog(path, library)
        return spare_cells.spare_state(cells, connections, direction)
    except spare_cells.InputError as error:
        raise InputError(str(error))


# judgement

class Check:
    def __init__(self, level):
        self.level = level
        self.failed = False

    def summary(self, group, text):
        print(f"port cells: {self.level} {group}: {text}")

    def fail(self, group, text):
        print(f"FAIL ports {self.level} {group}: {text}")
        self.failed = True


def main():
    parser = argparse.ArgumentParser(description="Count the cells driving the output ports and the first cells "
                                     "behind the input ports of a flat netlist, and fail unless every one is an "
                                     "allowed buffer and every don't-use cell is a hold delay cell off the ports.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder of LEFs, repeatable")
    parser.add_argument("--dont-use", nargs="+", required=True, help="glob patterns of the cells not to use")
    parser.add_argument("--clock", action="append", default=[], help="clock input, reported but not judged")
    parser.add_argument("--level", help="level name for the messages, by default the module")
    options = parser.parse_args()

    check = Check(options.level or options.netlist)
    try:
        if not options.lef:
            raise InputError("no LEF given")
        patterns = [pattern for text in options.dont_use for pattern in text.split()]
        if not patterns:
            raise InputError("no don't-use pattern given")
        cells = {}
        for path in options.lef:
            for name in lef_files(path):
                read_lef(name, cells)
        if not os.path.isfile(options.netlist):
            raise InputError(f"netlist {options.netlist} not found")
        netlist = Netlist(options.netlist)
    except (InputError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        check.fail("input", str(error))
        return 1
    if options.level is None:
        check.level = netlist.module

    # cells and pins the LEFs must describe
    unknown = defaultdict(list)
    for name, cell in netlist.instances.items():
        if cell not in cells:
            unknown[cell].append(name)
    for cell, names in sorted(unknown.items()):
        check.fail("cells", f"no LEF describes {cell} ({plural(len(names), 'instance')}: {listed(names)})")
    loads = defaultdict(list)
    drivers = defaultdict(list)
    missing = defaultdict(set)
    for bit, name, cell, pin in netlist.pins:
        if cell not in cells:
            continue
        lef = cells[cell]["pins"].get(pin)
        if lef is None:
            missing[(cell, pin)].add(name)
            continue
        if lef["use"] in ("POWER", "GROUND"):
            continue
        root = netlist.find(bit)
        if lef["direction"] in ("INPUT", "INOUT"):
            loads[root].append((name, cell))
        if lef["direction"] in ("OUTPUT", "INOUT"):
            drivers[root].append((name, cell))
    for (cell, pin), names in sorted(missing.items()):
        check.fail("cells", f"{cell} has no pin {pin} in its LEF ({plural(len(names), 'instance')}: {listed(names)})")

    # spares, once every cell is described
    spares = set()
    if not check.failed:
        try:
            spares = spare_instances(options.netlist, options.lef)
        except (InputError, OSError) as error:
            check.fail("input", str(error))
            return 1
    spare_masters = Counter(cell for name, cell in netlist.instances.items() if display(name) in spares)
    check.summary("spare cells", f"{counted(spare_masters) or 'none'}, judged as cells off the ports")

    # ports by net
    port_bits = {}
    members = defaultdict(list)
    for port, direction in netlist.ports.items():
        for bit in netlist.bits_of(port):
            port_bits[bit] = direction
            members[netlist.find(bit)].append(bit)
    constants = {netlist.find(value) for value in ("1'b0", "1'b1", "1'bx")}

    # ports the level's own abstract has, if a LEF gives one
    abstract = cells.get(netlist.module)
    if abstract is not None:
        pins = {pin: data["direction"].lower() for pin, data in abstract["bits"].items()
                if data["use"] not in ("POWER", "GROUND")}
        absent = [pin for pin in pins if pin not in port_bits]
        extra = [bit for bit in port_bits if bit not in pins]
        turned = [pin for pin in pins if pin in port_bits and pins[pin] != port_bits[pin]]
        if absent:
            check.fail("ports", f"{len(absent)} pins of the abstract {abstract['file']} are absent from the "
                       f"netlist: {listed(absent)}")
        if extra:
            check.fail("ports", f"{len(extra)} ports are absent from the abstract {abstract['file']}: "
                       f"{listed(extra)}")
        if turned:
            check.fail("ports", f"{len(turned)} ports differ in direction from the abstract: {listed(turned)}")

    def verdict(cell):
        if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            return "a don't-use cell"
        if cells[cell]["class"] != "CORE":
            return "a macro, no port buffer"
        if REGISTER.match(cell):
            return "a register, no port buffer"
        if TIE.match(cell):
            return "a tie cell"
        if not BUFFER.match(cell):
            return "not a buffer"
        return None

    port_cells = set()
    failures = defaultdict(set)

    # outputs
    output_cells = {}
    tied = defaultdict(list)
    count = 0
    for bit, direction in port_bits.items():
        if direction != "output":
            continue
        count += 1
        root = netlist.find(bit)
        sources = [(name, cell) for name, cell in drivers[root] if cell in cells]
        others = [other for other in members[root] if port_bits[other] != "output"]
        if others:
            failures[("outputs", "joined straight to an input port, no port buffer")].add(bit)
        if root in constants and not sources:
            failures[("outputs", "tied to a constant without a tie cell")].add(bit)
        elif not sources and not others:
            failures[("outputs", "undriven")].add(bit)
        elif len(sources) > 1:
            failures[("outputs", f"driven by {len(sources)} cells at once")].add(bit)
        for name, cell in sources:
            output_cells[name] = cell
            port_cells.add(name)
            if HOLD_CELL.match(name):
                failures[("outputs", "driven by a hold repair's cell, ahead of no port buffer")].add(bit)
            if TIE.match(cell) and len(sources) == 1:
                tied[cell].append(bit)
                continue
            reason = verdict(cell)
            if reason:
                failures[("outputs", f"driven by {cell}, {reason}")].add(bit)
    check.summary("outputs", f"{counted(Counter(output_cells.values())) or 'none'} ({count} ports)")
    if tied:
        check.summary("constant outputs", "; ".join(f"{cell} {len(bits)} ({listed(bits)})"
                                                    for cell, bits in sorted(tied.items())))
    for (group, reason), bits in sorted(failures.items()):
        if group == "outputs":
            check.fail(group, f"{plural(len(bits), 'port')} {reason}: {listed(bits)}")

    # inputs, clocks apart
    clocks = set(options.clock)
    for clock in sorted(clocks):
        if port_bits.get(clock) != "input":
            check.fail("clock inputs", f"clock {clock} is not an input port of the netlist")
    input_cells = {}
    clock_cells = defaultdict(dict)
    unread = []
    count = 0
    for bit, direction in port_bits.items():
        if direction == "output":
            continue
        if direction == "inout":
            failures[("inputs", "an inout port, which has no port buffer rule")].add(bit)
            continue
        root = netlist.find(bit)
        cells_read = [(name, cell) for name, cell in loads[root] if cell in cells]
        sources = [(name, cell) for name, cell in drivers[root] if cell in cells]
        others = [other for other in members[root] if other != bit]
        for name, cell in cells_read:
            port_cells.add(name)
        if bit in clocks:
            for name, cell in cells_read:
                clock_cells[bit][name] = cell
            continue
        count += 1
        for name, cell in sources:
            failures[("inputs", f"driven inside the block by {cell}")].add(bit)
        if others:
            failures[("inputs", "joined straight to another port, no port buffer")].add(bit)
        if root in constants:
            failures[("inputs", "joined to a constant")].add(bit)
        if not cells_read and not others:
            unread.append(bit)
        for name, cell in cells_read:
            input_cells[name] = cell
            if HOLD_CELL.match(name):
                failures[("inputs", "read by a hold repair's cell ahead of the port buffer")].add(bit)
            reason = verdict(cell)
            if reason:
                failures[("inputs", f"read by {cell}, {reason}")].add(bit)
    check.summary("inputs", f"{counted(Counter(input_cells.values())) or 'none'} ({count} ports)")
    if unread:
        check.summary("unread inputs", f"{len(unread)} ({listed(unread)})")
    if clock_cells:
        check.summary("clock inputs", "; ".join(f"{clock} {counted(Counter(found.values()))}"
                                                for clock, found in sorted(clock_cells.items())))
    for (group, reason), bits in sorted(failures.items()):
        if group == "inputs":
            check.fail(group, f"{plural(len(bits), 'port')} {reason}: {listed(bits)}")

    # don't-use cells anywhere
    dont_use = Counter()
    held = Counter()
    spare_delay = Counter()
    refused = defaultdict(list)
    for name, cell in netlist.instances.items():
        if not any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns):
            continue
        dont_use[cell] += 1
        if not DELAY.match(cell):
            refused[cell].append(name)
        elif display(name) in spares:
            spare_delay[cell] += 1
        elif name not in port_cells:
            held[cell] += 1
        elif name not in output_cells and name not in input_cells:
            # delay cells at a clock input, which the ports above leave unjudged
            refused[cell].append(name)
    at_ports = (sum(dont_use.values()) - sum(held.values()) - sum(spare_delay.values())
                - sum(len(names) for names in refused.values()))
    check.summary("don't-use cells", counted(dont_use) or "none")
    check.summary("hold inserts", f"{counted(held) or 'none'}, besides {plural(at_ports, 'delay cell')} at the ports "
                  f"and {plural(sum(spare_delay.values()), 'spare delay cell')} aside")
    for cell, names in sorted(refused.items(), key=lambda item: (-len(item[1]), item[0])):
        check.fail("don't-use cells", f"{plural(len(names), 'instance')} of {cell}: {listed(names)}")

    if check.failed:
        return 1
    print(f"PASS ports {check.level}: every output and input port is buffered by allowed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
