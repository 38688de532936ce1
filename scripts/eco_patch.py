#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_cells import InputError, Netlist, display, lef_files, read_lef  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)x1_")
SCAN_TWIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
# drive strength and threshold voltage aside, the function of a cell
SIZE = re.compile(r"x(p\d+|\d+(p\d+)?)f?_ASAP7_75t_(L|R|SL)$")


def function_of(cell):
    return SIZE.sub("", cell)


class Design:
    """A flat netlist with each bit's driver and loads, from the LEFs' pin directions."""

    def __init__(self, path, cells):
        self.path = path
        self.netlist = Netlist(path)
        self.cell_of = {display(name): cell for name, cell in self.netlist.instances.items()}
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        bus_bits = defaultdict(Counter)
        for bit, name, cell, pin in self.netlist.pins:
            net = display(self.netlist.find(bit))
            name = display(name)
            if cell not in cells:
                raise InputError(f"{path}: no LEF describes {cell}")
            lef = cells[cell]["bits"].get(pin)
            key = pin
            if lef is None:
                lef = cells[cell]["pins"].get(pin)
                if lef is None:
                    raise InputError(f"{path}: {cell} has no pin {pin}")
                # bus pins in the order of the connection, most significant bit first
                width = sum(1 for bit_name in cells[cell]["bits"] if bit_name.startswith(pin + "["))
                key = f"{pin}[{width - 1 - bus_bits[name][pin]}]"
                bus_bits[name][pin] += 1
            if lef["use"] in ("POWER", "GROUND"):
                continue
            self.pins[name][key] = net
            if lef["direction"] == "OUTPUT":
                if net in self.driver:
                    raise InputError(f"{path}: {display(net)} has two drivers")
                self.driver[net] = (name, key)
            else:
                self.loads[net].append((name, key))
        for port, direction in self.netlist.ports.items():
            for bit in self.netlist.bits_of(port):
                net = display(self.netlist.find(bit))
                if direction == "input":
                    self.driver.setdefault(net, ("", bit))
                else:
                    self.loads[net].append(("", bit))
        self.nets = set(self.driver) | set(self.loads)

    def is_sequential(self, name):
        cell = self.cell_of.get(name)
        return cell is not None and (SEQUENTIAL.match(cell) is not None or cell in self.macros)


WIDTH = 8192
MASK = (1 << WIDTH) - 1
# a match must have this many patterns at 0 and at 1, so that sparse functions such as a
# 16-bit address decode, which random patterns leave all 0, are rebuilt rather than matched
DENSITY = 24


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions over the pin names."""
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = direction = None
        with opener(path, "rt", errors="replace") as handle:
            for line in handle:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", words)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                if cell is None:
                    continue
                if re.match(r"(ff|latch|clock_gating_integrated_cell|statetable)\b", words):
                    sequential.add(cell)
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", words)
                if match and pin:
                    direction = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", words)
                if match and pin and direction == "output":
                    text = match.group(1)
                    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    code = code.replace("!", "~").replace("*", "&").replace("+", "|")
                    code = re.sub(r"\b1\b", "MASK", code)
                    functions.setdefault(cell, {})[pin] = compile(code, f"{cell}.{pin}", "eval")
    for cell in sequential:
        functions.pop(cell, None)
    return functions, sequential


def random_bits(key, width):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(width // 8), "little")


BUS_BIT = re.compile(r"^(.*)\[(\d+)\]([^\[\]]*)$")
bus_values = {}


def pattern(key, inverted=False):
    """Patterns of one leaf: the lower half random bits, the upper half a bit of a number
    that all bits of the leaf's bus share, under 64 in half of them, so that decodes of a
    bus (a register address) are met, which wide random patterns miss."""
    half = WIDTH // 2
    low = random_bits(key, half)
    match = BUS_BIT.match(key)
    if not match:
        return low | random_bits("upper " + key, half) << half
    base, index = match.group(1) + match.group(3), int(match.group(2))
    if base not in bus_values:
        # half of these patterns give the bus a number under 64, the other half random bits
        data = hashlib.shake_256(("bus " + base).encode()).digest(5 * half)
        numbers = []
        for position in range(half):
            chunk = data[5 * position:5 * position + 5]
            value = int.from_bytes(chunk[1:], "little")
            numbers.append(value % 64 if chunk[0] & 1 else value)
        bus_values[base] = numbers
    upper = 0
    for position, number in enumerate(bus_values[base]):
        if (number >> index) & 1:
            upper |= 1 << position
    if inverted:
        upper ^= (1 << half) - 1
    return low | upper << half


def simulate(design, functions):
    """Each net's value under the same random patterns for every port bit, register output and
    macro output pin, keyed by name, so that nets of two netlists compare by function."""
    values = {"1'b0": 0, "1'b1": MASK}
    for net in list(design.nets):
        if net in values:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if driver is None:
                values[current] = pattern("undriven " + current)
                stack.pop()
                continue
            name, pin = driver
            if name == "":
                values[current] = pattern("port " + pin)
                stack.pop()
                continue
            cell = design.cell_of[name]
            if design.is_sequential(name):
                values[current] = pattern(f"register {display(name)} {pin}", inverted=pin == "QN")
                stack.pop()
                continue
            if cell not in functions or pin not in functions[cell]:
                raise InputError(f"{design.path}: no function of {cell}.{pin} in the Liberty files")
            inputs = {input_pin: input_net for input_pin, input_net in design.pins[name].items()
                      if (name, input_pin) in design.load_set.get(input_net, ())}
            pending = [input_net for input_net in inputs.values() if input_net not in values]
            if pending:
                if len(stack) > 500000:
                    raise InputError(f"{design.path}: combinational loop through {display(name)}")
                stack.extend(pending)
                continue
            scope = {"v": {input_pin: values[input_net] for input_pin, input_net in inputs.items()}, "MASK": MASK}
            values[current] = eval(functions[cell][pin], scope) & MASK
            stack.pop()
    return values



def structure(design, functions):
    """Structural signatures: equal for nets that gates of the same functions build in the
    same way from the same registers, ports and macro pins, buffers aside. They match the
    sparse nets that the random patterns cannot tell apart."""
    table = {}
    memo = {}

    def intern(key):
        return table.setdefault(key, len(table))

    for net in list(design.nets):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = design.driver.get(current)
            if current in ("1'b0", "1'b1") or driver is None:
                memo[current] = intern(("leaf", current))
                stack.pop()
                continue
            name, pin = driver
            cell = design.cell_of.get(name, "")
            if name == "" or design.is_sequential(name):
                memo[current] = intern(("leaf", display(name), pin))
                stack.pop()
                continue
            inputs = sorted((input_pin, input_net) for input_pin, input_net in design.pins[name].items()
                            if (name, input_pin) in design.load_set.get(input_net, ()))
            pending = [input_net for _, input_net in inputs if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            if function_of(cell) in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                memo[current] = memo[inputs[0][1]]
            else:
                memo[current] = intern((function_of(cell), pin, tuple((input_pin, memo[input_net])
                                                                      for input_pin, input_net in inputs)))
            stack.pop()
    return memo


def dense(value):
    ones = bin(value).count("1")
    return DENSITY <= ones <= WIDTH - DENSITY


def prepare(design, macros):
    design.macros = macros
    design.load_set = {net: set(loads) for net, loads in design.loads.items()}


def main():
    parser = argparse.ArgumentParser(description="Compute a functional ECO: the registers of the changed RTL's "
                                     "netlist whose inputs differ from the start layout's, the gates of their cones "
                                     "that the layout lacks, and the layout's gates that the change leaves dead.")
    parser.add_argument("--old", required=True, help="netlist of the RTL that the start layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, repeatable")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file of the cells, repeatable")
    parser.add_argument("--macro", action="append", default=[], help="macro cell, repeatable")
    parser.add_argument("--scan-pin", action="append", default=["scan_in*", "SI", "SE"],
                        help="pin that scan, not the RTL, connects; not compared")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new gate and net names")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="cell for a matched complement")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True, help="list of the changed pins, new and removed cells")
    parser.add_argument("--frozen", help="sign-off's [frozen] exceptions that the patch implies, as TOML")
    options = parser.parse_args()

    try:
        cells = {}
        for path in options.lef:
            for name in lef_files(path):
                read_lef(name, cells)
        functions, sequential = read_functions(options.liberty)
        old = Design(options.old, cells)
        new = Design(options.new, cells)
        start = Design(options.start, cells)
        macros = set(options.macro)
        for design in (old, new, start):
            prepare(design, macros)
        new_values = simulate(new, functions)
        start_values = simulate(start, functions)
        old_structure = structure(old, functions)
        new_structure = structure(new, functions)
    except (InputError, OSError, KeyError) as error:
        print(f"eco patch: {error}")
        return 1

    # the start layout's nets by function; drivers that are logic first, buffers, delay
    # cells and clock buffers after
    def rank(net):
        name, pin = start.driver[net]
        cell = start.cell_of.get(name, "")
        return (cell.startswith(("BUF", "HB", "CKINV")) or "clk" in net, len(start.loads.get(net, ())), net)

    by_value = {}
    for net in sorted((net for net in start.driver if net in start_values), key=rank):
        by_value.setdefault(start_values[net], net)

    old_by_structure = {}
    for net in sorted(old.driver):
        old_by_structure.setdefault(old_structure[net], net)

    # Inputs of registers, clock gates and macros whose function changed. Random patterns
    # miss a change that only a sparse decode shows (a read of one address), so an input
    # whose cone reaches a new register counts as changed too.
    added_registers = [name for name in sorted(new.cell_of) if new.is_sequential(name) and name not in start.cell_of]
    reaches_new = set()
    frontier = [new.pins[name]["QN"] for name in added_registers if "QN" in new.pins[name]]
    while frontier:
        net = frontier.pop()
        if net in reaches_new:
            continue
        reaches_new.add(net)
        for name, pin in new.loads.get(net, ()):
            if name == "" or new.is_sequential(name):
                continue
            frontier.extend(output for output_pin, output in new.pins[name].items()
                            if new.driver.get(output) == (name, output_pin))
    changed = []
    for name, cell in sorted(new.cell_of.items()):
        if not new.is_sequential(name) or name not in start.cell_of:
            continue
        for pin, net in sorted(new.pins[name].items()):
            if (name, pin) not in new.load_set.get(net, ()):
                continue
            if any(fnmatch.fnmatchcase(pin, pattern) for pattern in options.scan_pin):
                continue
            if net in reaches_new:
                changed.append((name, pin, net))
                continue
            start_net = start.pins[name].get(pin)
            if start_net is None:
                print(f"eco patch: the start layout has no {display(name)}/{pin}")
                return 1
            if start_values[start_net] != new_values[net]:
                changed.append((name, pin, net))
    removed_registers = [name for name in start.cell_of if start.is_sequential(name) and
                         SEQUENTIAL.match(start.cell_of[name]) and name not in new.cell_of]
    if removed_registers:
        print(f"eco patch: registers removed by the change are not handled: "
              f"{', '.join(map(display, removed_registers[:10]))}")
        return 1
    for port, direction in new.netlist.ports.items():
        if direction != "output":
            continue
        for bit in new.netlist.bits_of(port):
            if bit.startswith("scan_out"):
                continue
            if new_values[display(new.netlist.find(bit))] != start_values[display(start.netlist.find(bit))]:
                print(f"eco patch: output {bit} changed, which the change must not do")
                return 1

    # each net of a changed cone reuses a start net of the same function, or the complement of
    # one through an inverter, or gets the new netlist's gate
    realized = {}
    created_cells = {}
    connections = []
    counter = Counter()
    reused = Counter()

    def new_net(kind):
        counter[kind] += 1
        return f"{options.prefix}{kind}_{counter[kind]}"

    def realize(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in realized:
                stack.pop()
                continue
            value = new_values[current]
            if dense(value) and value in by_value:
                realized[current] = by_value[value]
                reused["net"] += 1
                stack.pop()
                continue
            # a sparse net that the old netlist builds in the same way, under the same name in
            # the start layout and with the same values there
            match = old_by_structure.get(new_structure[current])
            if not dense(value) and match in start.driver and start_values[match] == value:
                realized[current] = match
                reused["structure"] += 1
                stack.pop()
                continue
            complement = value ^ MASK
            if dense(value) and complement in by_value:
                gate = new_net("g")
                created_cells[gate] = (options.inverter, "complement")
                output = new_net("n")
                connections.append((gate, "A", by_value[complement]))
                connections.append((gate, "Y", output))
                realized[current] = output
                reused["complement"] += 1
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "":
                if value in by_value:
                    realized[current] = by_value[value]
                    stack.pop()
                    continue
                raise InputError(f"net {display(current)} of the new netlist has no match in the start layout")
            name, pin = driver
            if new.is_sequential(name):
                if name in start.cell_of:
                    realized[current] = start.pins[name][pin]
                    stack.pop()
                    continue
                raise InputError(f"register {display(name)} is new, but its output was not made")
            inputs = [(input_pin, input_net) for input_pin, input_net in sorted(new.pins[name].items())
                      if (name, input_pin) in new.load_set.get(input_net, ())]
            pending = [input_net for _, input_net in inputs if input_net not in realized]
            if pending:
                stack.extend(pending)
                continue
            gate = new_net("g")
            created_cells[gate] = (new.cell_of[name], display(name))
            output = new_net("n")
            realized[current] = output
            connections.append((gate, pin, output))
            for input_pin, input_net in inputs:
                connections.append((gate, input_pin, realized[input_net]))
            stack.pop()
        return realized[net]

    try:
        # new registers become the scan twin of the new netlist's flip-flop; the layout stage
        # clocks each from a leaf of the clock that its siblings take, and gives it SE and SI
        registers = []
        for name in added_registers:
            cell = new.cell_of[name]
            match = SCAN_TWIN.match(cell)
            if not match:
                raise InputError(f"new register {display(name)} is a {cell}, which has no scan twin here")
            clock_value = new_values[new.pins[name]["CLK"]]
            siblings = sorted(other for other in start.cell_of if start.cell_of[other].startswith("SDFH") and
                              start_values[start.pins[other]["CLK"]] == clock_value)
            if not siblings:
                raise InputError(f"new register {display(name)}: no flip-flop of the start layout shares its clock")
            realized[new.pins[name]["QN"]] = new_net("q")
            registers.append((name, f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}", siblings))
        for name, twin, siblings in registers:
            connections.append((name, "QN", realized[new.pins[name]["QN"]]))
            connections.append((name, "D", realize(new.pins[name]["D"])))
        rewired = [(name, pin, realize(net)) for name, pin, net in changed]
    except InputError as error:
        print(f"eco patch: {error}")
        return 1

    # gates of the start layout left without loads once the changed pins are rewired
    loads = {net: set(pins) for net, pins in start.loads.items()}
    for name, pin, net in rewired:
        loads[start.pins[name][pin]].discard((name, pin))
    for gate, pin, net in connections:
        if net in start.nets and pin not in ("Y", "QN") and not (gate in created_cells and pin != "A" and False):
            loads.setdefault(net, set()).add((gate, pin))
    removed = set()
    queue = [start.pins[name][pin] for name, pin, _ in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net not in start.driver:
            continue
        name, pin = start.driver[net]
        if name == "" or name in removed or start.is_sequential(name):
            continue
        outputs = [other for other_pin, other in start.pins[name].items() if start.driver.get(other) == (name, other_pin)]
        if any(loads.get(other) for other in outputs):
            continue
        removed.add(name)
        for input_pin, input_net in start.pins[name].items():
            if input_net in outputs:
                continue
            loads.get(input_net, set()).discard((name, input_pin))
            queue.append(input_net)

    # the layout's names of registers escape the brackets that are not a bus index
    new_names = {name for name, _, _ in registers}

    def tcl(text):
        text = display(text)
        if text in new_names:
            text = text.replace("[", "\\[").replace("]", "\\]")
        return "{" + text + "}"

    with open(options.tcl, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py (make eco1-patch); not edited by hand\n")
        handle.write("set eco_registers {\n")
        for name, twin, siblings in registers:
            handle.write(f"  {{{tcl(name)} {twin} {{{' '.join(tcl(sibling) for sibling in siblings)}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for gate, (cell, origin) in created_cells.items():
            handle.write(f"  {{{gate} {cell}}}\n")
        handle.write("}\nset eco_nets {\n")
        for net in sorted(set(realized.values()) - start.nets):
            handle.write(f"  {tcl(net)}\n")
        handle.write("}\nset eco_connections {\n")
        for gate, pin, net in connections:
            handle.write(f"  {{{tcl(gate)} {pin} {tcl(net)}}}\n")
        handle.write("}\nset eco_rewired {\n")
        for name, pin, net in rewired:
            handle.write(f"  {{{tcl(name)} {pin} {tcl(net)}}}\n")
        handle.write("}\nset eco_removed {\n")
        for name in sorted(removed):
            handle.write(f"  {tcl(name)}\n")
        handle.write("}\n")

    kinds = Counter(cell for cell, _ in created_cells.values())
    removed_kinds = Counter(start.cell_of[name] for name in removed)
    with open(options.report, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py (make eco1-patch)\n")
        for name, pin, net in rewired:
            handle.write(f"rewired\t{display(name)}/{pin}\t{display(net)}\n")
        for name, twin, siblings in registers:
            handle.write(f"register\t{display(name)}\t{twin}\t{len(siblings)} flip-flops on its clock\n")
        for gate, (cell, origin) in created_cells.items():
            handle.write(f"cell\t{gate}\t{cell}\t{origin}\n")
        for name in sorted(removed):
            handle.write(f"removed\t{display(name)}\t{start.cell_of[name]}\n")
    if options.frozen:
        # register names as sign-off prints them
        patterns = sorted(display(name) for name, _, _ in registers)
        with open(options.frozen, "w") as handle:
            handle.write("# generated by scripts/eco_patch.py (make eco1-frozen) from the patch of ECO 1; not edited by hand\n")
            handle.write("[frozen]\n")
            handle.write(f"# {len(removed)} gates of the start left dead by the patch, then {len(registers)} "
                         "new flip-flops\n")
            handle.write("except = [\n")
            for name in sorted(removed):
                handle.write(f'  "{display(name)}",\n')
            for pattern_text in patterns:
                handle.write(f'  "{pattern_text}",\n')
            handle.write("]\n")
            handle.write('reason = "ECO 1 rewires the inputs of the changed registers (the top read data, bits 15:0, and '
                         'the interrupt register) to their new cones, which leaves the start cells listed first without '
                         'loads, so they are removed; the new registers of the window-miss status (WINDOW_MISS, the '
                         'flags of the source being read, the copy of WINDOW_MISS for its rising bits, STATUS and '
                         'IRQ_ENABLE bit 6) are sinks added on existing leaves of the clock tree"\n')

    # the estimate before any reuse: the whole cones of the changed inputs in the new netlist
    whole = set()
    frontier = [net for _, _, net in changed] + [new.pins[name]["D"] for name, _, _ in registers]
    while frontier:
        net = frontier.pop()
        driver = new.driver.get(net)
        if driver is None or driver[0] == "" or new.is_sequential(driver[0]) or driver[0] in whole:
            continue
        whole.add(driver[0])
        frontier.extend(input_net for input_pin, input_net in new.pins[driver[0]].items()
                        if (driver[0], input_pin) in new.load_set.get(input_net, ()))
    print(f"eco patch: whole cones of the changed inputs in the new netlist: {len(whole)} gates, "
          f"{len(whole) + len(registers)} cells with the new registers")
    changed_registers = sorted({name for name, _, _ in changed})
    print(f"eco patch: {len(added_registers)} new registers; {len(changed_registers)} registers with changed inputs "
          f"({len(rewired)} pins): {', '.join(display(name) for name in changed_registers[:24])}"
          f"{' ...' if len(changed_registers) > 24 else ''}")
    print(f"eco patch: {len(created_cells)} new gates ({', '.join(f'{cell} {count}' for cell, count in kinds.most_common(6))}); "
          f"{reused['net']} nets of the start layout reused by function, {reused['structure']} by structure, "
          f"{reused['complement']} through an inverter; "
          f"{len(removed)} start cells left dead ({', '.join(f'{cell} {count}' for cell, count in removed_kinds.most_common(6))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
