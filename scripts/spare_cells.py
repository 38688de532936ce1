import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import floorplan_check
import port_cells
from floorplan_check import InputError

TIE = re.compile(r"^TIE(HI|LO)x")
TIE_LOW = re.compile(r"^TIELOx")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
FLOP = re.compile(r"^(SDF|DFF)")
HOLD = re.compile(r"^HB\d+xp67_")
REPEATER = re.compile(r"^(BUF|INV|CKINV)")
PLACED = ("PLACED", "FIXED", "COVER")
PORT = "PIN"
BLOCKS = ("dsk_slice",)


# connectivity

class Nets:
    """Terminals of every net, split by the way each one faces the net."""

    def __init__(self, cells, connections, direction):
        self.cells = cells
        self.connections = connections
        self.direction = direction
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.terminals = defaultdict(list)
        for instance, pins in connections.items():
            master = None if instance == PORT else cells.get(instance)
            for pin, net in pins.items():
                if net is None:
                    continue
                way = self.way(master, pin)
                if way is None:
                    continue
                self.terminals[net].append((instance, pin))
                if way in ("driver", "both"):
                    self.drivers[net].append((instance, pin))
                if way in ("load", "both"):
                    self.loads[net].append((instance, pin))

    def way(self, master, pin):
        # a port is seen from inside, so an input port drives its net
        found = self.direction(master, pin)
        if found is None:
            return None
        if found == "INOUT":
            return "both"
        if master is None:
            return "driver" if found == "INPUT" else "load"
        return "driver" if found == "OUTPUT" else "load"

    def pins(self, instance, wanted):
        master = self.cells[instance]
        return [(pin, net) for pin, net in self.connections.get(instance, {}).items()
                if self.direction(master, pin) == wanted]

    def inputs(self, instance):
        return self.pins(instance, "INPUT")

    def outputs(self, instance):
        return self.pins(instance, "OUTPUT") + self.pins(instance, "INOUT")

    def tie_driver(self, net):
        """The tie cell that alone drives the net, or None."""
        if net is None:
            return None
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, _ = drivers[0]
        if instance == PORT or not TIE.match(self.cells.get(instance, "")):
            return None
        return instance

    def others(self, net, instance, pin):
        return [terminal for terminal in self.terminals.get(net, []) if terminal != (instance, pin)]


def spare_state(cells, connections, direction, nets=None):
    """Instances in spare state: cells with every input tied and no output used, and ties that feed only those.

    connections should list every signal pin of a cell, with None for an open pin, since a pin that is
    missing can't be seen as open.
    """
    nets = nets or Nets(cells, connections, direction)
    spares = set()
    ties = []
    for instance, master in cells.items():
        if TIE.match(master):
            ties.append(instance)
            continue
        inputs = nets.inputs(instance)
        if not inputs:
            continue
        if not all(nets.tie_driver(net) for _, net in inputs):
            continue
        if any(net is not None and nets.others(net, instance, pin) for pin, net in nets.outputs(instance)):
            continue
        spares.add(instance)
    for tie in ties:
        loads = []
        for pin, net in nets.outputs(tie):
            if net is not None:
                loads.extend(nets.others(net, tie, pin))
        if all(instance in spares for instance, _ in loads):
            spares.add(tie)
    return spares


# readers

def read_library(paths):
    library = floorplan_check.Library()
    files = floorplan_check.lef_files(paths)
    if not files:
        raise InputError("no LEF file given")
    for path in files:
        if not os.path.isfile(path):
            raise InputError(f"{path} not found")
        library.read(path)
    return library


def read_layout(def_path, lef_paths):
    if not os.path.isfile(def_path):
        raise InputError(f"{def_path} not found")

    # the reader stops quietly between sections, so a file cut short there is caught here
    with open(def_path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(def_path) - 4096))
        if b"END DESIGN" not in handle.read():
            raise InputError(f"{def_path}: no END DESIGN, the file may be cut short")
    library = read_library(lef_paths)
    return floorplan_check.read_def(def_path, library), library


def pin_direction(library, master, pin):
    macro = library.macros.get(master)
    if macro is None:
        raise InputError(f"no LEF macro {master}")
    found = macro.pins.get(pin)
    if found is None:
        pin = floorplan_check.bus_bit(pin)[0]
        found = macro.pins.get(pin)
    if found is None or macro.pin_use.get(pin) in ("POWER", "GROUND"):
        return None
    return found


def signal_pins(library, master):
    macro = library.macros.get(master)
    if macro is None:
        raise InputError(f"no LEF macro {master}")
    return [pin for pin in macro.pins if macro.pin_use.get(pin) not in ("POWER", "GROUND")]


def from_def(design, library):
    """cells, connections and direction of a DEF read by floorplan_check.read_def."""
    cells = {name: component.master for name, component in design.components.items()}
    connections = {}
    for name, master in cells.items():
        connections[name] = {pin: None for pin in signal_pins(library, master)}
    ports = {}
    for (instance, pin), net in design.connections.items():
        if instance == PORT:
            ports[pin] = net
        elif instance in connections:
            if pin not in library.macros[cells[instance]].pins:
                raise InputError(f"net {net} names pin {pin}, which {cells[instance]} does not have")
            connections[instance][pin] = net
        else:
            raise InputError(f"net {net} names instance {instance}, which is not a component")
    connections[PORT] = ports

    def direction(master, pin):
        if master is None:
            port = design.pins.get(pin)
            if port is None or port.use in ("POWER", "GROUND"):
                return None
            return port.direction
        return pin_direction(library, master, pin)

    return cells, connections, direction


def from_verilog(path, library):
    """cells, connections and direction of a flat structural netlist, nets joined through assign."""
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    try:
        netlist = port_cells.Netlist(path)
    except port_cells.InputError as error:
        raise InputError(f"{path}: {error}")
    cells = {port_cells.display(name): master for name, master in netlist.instances.items()}
    connections = {}
    for name, master in cells.items():
        connections[name] = {pin: None for pin in signal_pins(library, master)}

    # a bus pin gets its bits back, most significant first as written
    bits = defaultdict(list)
    for bit, name, _, pin in netlist.pins:
        bits[(port_cells.display(name), pin)].append(netlist.find(bit))
    for (name, pin), nets in bits.items():
        names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
        # a one-bit bus pin may be joined to a plain net
        pins = library.macros[cells[name]].pins
        if len(nets) == 1 and pin not in pins and f"{pin}[0]" in pins:
            names = [f"{pin}[0]"]
        for bit, net in zip(names, nets):
            if bit not in library.macros[cells[name]].pins:
                raise InputError(f"{path}: {name} connects pin {bit}, which {cells[name]} does not have")
            connections[name][bit] = net

    ports = {}
    port_direction = {}
    for name, way in netlist.ports.items():
        for bit in netlist.bits_of(name):
            ports[port_cells.display(bit)] = netlist.find(bit)
            port_direction[port_cells.display(bit)] = way.upper()
    connections[PORT] = ports

    def direction(master, pin):
        if master is None:
            return port_direction.get(pin)
        return pin_direction(library, master, pin)

    return cells, connections, direction


def clock_nets(design):
    return {net for net, use in design.net_use.items() if use == "CLOCK"}


# coverage classes

def classify(cells, connections, direction, clocks=(), blocks=BLOCKS, spares=None, nets=None):
    """The class of every instance: fill, tap, macro, tie, spare, clock_tree, hold, port_buffer, flop or logic."""
    nets = nets or Nets(cells, connections, direction)
    if spares is None:
        spares = spare_state(cells, connections, direction, nets)
    clocks = set(clocks)
    boundary = {net for port, net in connections.get(PORT, {}).items() if direction(None, port) is not None}
    for instance, master in cells.items():
        if master in blocks:
            boundary.update(net for net in connections.get(instance, {}).values() if net is not None)

    classes = {}
    for instance, master in cells.items():
        pins = connections.get(instance, {})
        repeater = REPEATER.match(master) is not None
        if FILL.match(master):
            kind = "fill"
        elif TAP.match(master):
            kind = "tap"
        elif not STANDARD_CELL.search(master):
            kind = "macro"
        elif TIE.match(master):
            kind = "tie"
        elif instance in spares:
            kind = "spare"
        elif repeater and any(net in clocks for _, net in nets.outputs(instance)):
            kind = "clock_tree"
        elif HOLD.match(master):
            kind = "hold"
        elif repeater and any(net in boundary for net in pins.values() if net is not None):
            kind = "port_buffer"
        elif FLOP.match(master):
            kind = "flop"
        else:
            kind = "logic"
        classes[instance] = kind
    return classes


# placement

def centre(component, library, units):
    """Centre of a placed component in um."""
    macro = library.macros[component.master]
    width, height = floorplan_check.placed_size(component.orientation, macro.width, macro.height)
    return component.x / units + width / 2.0, component.y / units + height / 2.0


def core_box(design, library):
    # the rows' outline in DEF units, as the floorplan check takes it
    options = type("Options", (), {"config": os.devnull})()
    check = floorplan_check.Check(design, library, {}, options)
    return check.core()


def core_area(design, library):
    core = core_box(design, library)
    return (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2


def utilization(design, library):
    """Cells, taps and macros over the core in percent, fill and decap aside, and the core in um2."""
    core = core_area(design, library)
    area = 0.0
    for component in design.components.values():
        if component.status not in PLACED:
            continue
        macro = library.macros.get(component.master)
        if macro is None or macro.width is None:
            raise InputError(f"no LEF macro with a SIZE for {component.master}")
        if macro.macro_class.startswith("CORE SPACER") or macro.macro_class.startswith("COVER"):
            continue
        area += macro.width * macro.height
    return 100.0 * area / core, core
