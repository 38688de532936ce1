#!/usr/bin/env python3
import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict


class InputError(Exception):
    pass


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
MIRRORED = {"FN", "FS", "FE", "FW"}
SIDES = {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
AND2 = re.compile(r"^AND2x")
REPEATER_DEPTH = 32


def transform(orientation, x, y):
    # DEF orientations as rotations and mirrors of the cell's own axes
    if orientation == "N":
        return x, y
    if orientation == "S":
        return -x, -y
    if orientation == "W":
        return -y, x
    if orientation == "E":
        return y, -x
    if orientation == "FN":
        return -x, y
    if orientation == "FS":
        return x, -y
    if orientation == "FW":
        return -y, -x
    if orientation == "FE":
        return y, x
    raise InputError(f"unknown orientation {orientation}")


def placed_size(orientation, width, height):
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def bus_bit(name):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def endpoint_name(end):
    if end[0] == "block":
        return f"{end[1]}/{end[2]}"
    return end[1]


def spare_instances(design, library):
    # the spare library reads this module in turn, so it is loaded only when needed
    try:
        import spare_cells
    except ImportError as error:
        raise InputError(f"spare cells can't be told apart: {error}")
    try:
        cells, connections, direction = spare_cells.from_def(design, library)
        return spare_cells.spare_state(cells, connections, direction)
    except spare_cells.InputError as error:
        raise InputError(str(error))


def examples(items, count=4):
    items = list(items)
    text = ", ".join(str(item) for item in items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


# lef

class Macro:
    def __init__(self, name):
        self.name = name
        self.macro_class = ""
        self.width = None
        self.height = None
        self.pins = {}
        self.pin_shapes = defaultdict(list)
        self.pin_use = {}


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.routing_layers = []
        self.via_layers = {}

    def layer_rank(self, layer):
        if layer in self.routing_layers:
            return self.routing_layers.index(layer)
        return None

    def read(self, path):
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r'"[^"]*"', '""', text)
        stack = []
        macro = None
        pin = None
        block_name = None
        for number, line in enumerate(text.splitlines(), 1):
            line = line.split("#", 1)[0]
            tokens = line.replace(";", " ; ").split()
            if not tokens:
                continue
            keyword = tokens[0]
            closed = ";" in tokens
            if keyword == "END":
                if len(tokens) == 1:
                    if stack:
                        stack.pop()
                    continue
                name = tokens[1]
                while stack and stack[-1][1] != name and stack[-1][0] in ("PORT", "OBS"):
                    stack.pop()
                if stack and stack[-1][1] == name:
                    kind = stack.pop()[0]
                    if kind == "MACRO":
                        macro = None
                    elif kind == "PIN":
                        pin = None
                continue
            context = stack[-1][0] if stack else None
            if keyword == "MACRO" and not stack:
                macro = Macro(tokens[1])
                self.macros[tokens[1]] = macro
                stack.append(("MACRO", tokens[1]))
            elif keyword == "PIN" and context == "MACRO":
                pin = tokens[1]
                macro.pins[pin] = "INPUT"
                stack.append(("PIN", pin))
            elif keyword in ("PORT", "OBS") and not closed and context in ("PIN", "MACRO"):
                stack.append((keyword, None))
            elif keyword in ("LAYER", "VIA", "SITE", "VIARULE", "NONDEFAULTRULE", "SPACING",
                             "PROPERTYDEFINITIONS", "UNITS") and not closed and not stack:
                block_name = tokens[1] if len(tokens) > 1 and keyword not in (
                    "SPACING", "PROPERTYDEFINITIONS", "UNITS") else keyword
                stack.append((keyword, block_name))
                if keyword == "VIA":
                    self.via_layers[block_name] = set()
                if keyword == "SITE":
                    self.sites[block_name] = None
            elif context == "LAYER" and keyword == "TYPE":
                if tokens[1] == "ROUTING" and stack[-1][1] not in self.routing_layers:
                    self.routing_layers.append(stack[-1][1])
            elif context == "VIA" and keyword == "LAYER":
                self.via_layers[stack[-1][1]].add(tokens[1])
            elif context == "SITE" and keyword == "SIZE":
                self.sites[stack[-1][1]] = (float(tokens[1]), float(tokens[3]))
            elif context == "MACRO" and keyword == "CLASS":
                macro.macro_class = " ".join(token for token in tokens[1:] if token != ";")
            elif context == "MACRO" and keyword == "SIZE":
                try:
                    macro.width = float(tokens[1])
                    macro.height = float(tokens[3])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unreadable SIZE")
            elif context == "PIN" and keyword == "DIRECTION":
                macro.pins[pin] = tokens[1]
            elif context == "PIN" and keyword == "USE":
                macro.pin_use[pin] = tokens[1]
            elif context == "PORT" and keyword == "RECT" and pin is not None:
                values = [token for token in tokens[1:] if token != ";"]
                if values and values[0] == "MASK":
                    values = values[2:]
                try:
                    macro.pin_shapes[pin].append(tuple(float(value) for value in values[:4]))
                except ValueError:
                    raise InputError(f"{path}:{number}: unreadable RECT")
        if stack:
            raise InputError(f"{path}: {stack[-1][0]} {stack[-1][1]} is not closed")


# def

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = None
        self.x = None
        self.y = None
        self.orientation = None
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = None
        self.ports = []


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.net_layers = {}
        self.vias = {}
        self.connections = {}


def def_statements(path):
    tokens = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if "#" in line:
                line = re.sub(r'(^|\s)#.*$', "", line)
            if '"' in line:
                found = re.findall(r'"[^"]*"|;|[^\s;]+', line)
            else:
                found = line.replace(";", " ; ").split()
            for token in found:
                if token == ";":
                    yield number, tokens
                    tokens = []
                else:
                    tokens.append(token)
    if tokens:
        yield None, tokens


def split_options(tokens):
    groups = []
    current = []
    for token in tokens:
        if token == "+":
            groups.append(current)
            current = []
        else:
            current.append(token)
    groups.append(current)
    return groups


def read_point(tokens, index):
    if tokens[index] != "(":
        raise InputError(f"point expected, not {tokens[index]}")
    end = tokens.index(")", index)
    return (int(float(tokens[index + 1])), int(float(tokens[index + 2]))), end + 1


def parse_component(design, tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{where}: unreadable component")
    component = Component(tokens[1], tokens[2])
    for option in split_options(tokens[3:])[1:]:
        if not option:
            continue
        if option[0] in ("PLACED", "FIXED", "COVER"):
            point, end = read_point(option, 1)
            component.status = option[0]
            component.x, component.y = point
            component.orientation = option[end]
        elif option[0] == "UNPLACED":
            component.status = "UNPLACED"
        elif option[0] == "HALO":
            values = [value for value in option[1:] if value != "SOFT"]
            component.halo = tuple(int(value) for value in values[:4])
    design.components[component.name] = component


def parse_pin(design, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{where}: unreadable pin")
    pin = Pin(tokens[1])
    port = None
    for option in split_options(tokens[2:])[1:]:
        if not option:
            continue
        keyword = option[0]
        if keyword == "NET":
            pin.net = option[1]
        elif keyword == "DIRECTION":
            pin.direction = option[1]
        elif keyword == "USE":
            pin.use = option[1]
        elif keyword == "PORT":
            port = {"layer": None, "rect": None, "place": None, "orientation": "N"}
            pin.ports.append(port)
        elif keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"layer": None, "rect": None, "place": None, "orientation": "N"}
                pin.ports.append(port)
            if keyword == "LAYER":
                port["layer"] = option[1]
                start = option.index("(")
                low, end = read_point(option, start)
                high, end = read_point(option, end)
                port["rect"] = (low[0], low[1], high[0], high[1])
            else:
                point, end = read_point(option, 1)
                port["place"] = point
                port["orientation"] = option[end]
    design.pins[pin.name] = pin


def parse_net(design, tokens, where, library):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{where}: unreadable net")
    name = tokens[1]
    groups = split_options(tokens[2:])
    connections = []
    head = groups[0]
    index = 0
    while index < len(head):
        if head[index] != "(":
            raise InputError(f"{where}: unreadable connection in net {name}")
        end = head.index(")", index)
        inner = head[index + 1:end]
        if len(inner) < 2:
            raise InputError(f"{where}: unreadable connection in net {name}")
        connections.append((inner[0], inner[1]))
        index = end + 1
    layers = set()
    for option in groups[1:]:
        if not option:
            continue
        keyword = option[0]
        if keyword == "USE":
            design.net_use[name] = option[1]
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layers |= routing_layers(option[1:], design, library, where, name)
    design.nets[name] = connections
    if layers:
        design.net_layers[name] = layers


def routing_layers(tokens, design, library, where, name):
    layers = set()
    expect_layer = True
    depth = 0
    skip = 0
    for token in tokens:
        if skip:
            skip -= 1
            continue
        if token == "(":
            depth += 1
            continue
        if token == ")":
            depth -= 1
            continue
        if depth:
            continue
        if expect_layer:
            layers.add(token)
            expect_layer = False
            continue
        if token == "NEW":
            expect_layer = True
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            skip = 1
        elif token in ("RECT", "VIRTUAL", "TAPER") or token in ORIENTATIONS:
            continue
        elif re.match(r"^-?\d", token):
            continue
        else:
            via = design.vias.get(token) or library.via_layers.get(token)
            if not via:
                raise InputError(f"{where}: net {name} uses via {token}, which no LEF or DEF defines")
            layers |= {layer for layer in via if layer in library.routing_layers}
    return layers


def parse_via(design, tokens, library):
    name = tokens[1]
    layers = set()
    for option in split_options(tokens[2:])[1:]:
        if not option:
            continue
        if option[0] == "LAYERS":
            layers.update(option[1:4])
        elif option[0] in ("RECT", "POLYGON"):
            layers.add(option[1])
    design.vias[name] = {layer for layer in layers if layer in library.routing_layers} or layers


def read_def(path, library):
    design = Design()
    section = None
    for number, tokens in def_statements(path):
        where = f"{path}:{number}"
        while tokens and tokens[0] == "END" and len(tokens) > 1:
            section = None
            tokens = tokens[2:]
        if not tokens:
            continue
        if section is None:
            keyword = tokens[0]
            if keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS",
                           "GROUPS", "FILLS", "NONDEFAULTRULES", "SCANCHAINS", "STYLES",
                           "PINPROPERTIES", "SLOTS", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT"):
                section = keyword
                if keyword == "PROPERTYDEFINITIONS":
                    tokens = tokens[1:]
                    if not tokens:
                        continue
                else:
                    continue
            elif keyword == "UNITS":
                design.units = float(tokens[3])
                continue
            elif keyword == "DIEAREA":
                points = []
                index = 1
                while index < len(tokens):
                    point, index = read_point(tokens, index)
                    points.append(point)
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
                continue
            elif keyword == "ROW":
                design.rows.append((tokens, where))
                continue
            else:
                continue
        if section == "COMPONENTS":
            parse_component(design, tokens, where)
        elif section == "PINS":
            parse_pin(design, tokens, where)
        elif section == "NETS":
            parse_net(design, tokens, where, library)
        elif section == "VIAS":
            parse_via(design, tokens, library)
    if section is not None:
        raise InputError(f"{path}: section {section} is not closed")
    if design.units is None or design.die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA, not a DEF")
    for name, connections in design.nets.items():
        for instance, pin in connections:
            design.connections[(instance, pin)] = name
    for pin in design.pins.values():
        if pin.net is not None:
            design.connections[("PIN", pin.name)] = pin.net
    return design


# checks

class Check:
    def __init__(self, design, library, targets, options):
        self.design = design
        self.library = library
        self.targets = targets
        self.options = options
        self.units = design.units
        self.results = []
        self.chains = {}
        self.settings = read_make_settings(options.config)
        self.drivers = {}
        self.kinds = {}
        self.sources = {}
        self.spare_set = None

    # Spares are told by their connections, never by name: every input on a tie net and no output
    # in use. A spare wired into the design is held to the rules of a working cell.
    def spares(self):
        if self.spare_set is None:
            self.spare_set = spare_instances(self.design, self.library)
        return self.spare_set

    def report(self, name, passed, text):
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")

    def info(self, name, text):
        print(f"INFO {name}: {text}")

    def um(self, value):
        return value / self.units

    def master(self, component):
        macro = self.library.macros.get(component.master)
        if macro is None:
            raise InputError(f"no LEF macro {component.master} for instance {component.name}")
        if macro.width is None:
            raise InputError(f"LEF macro {component.master} has no SIZE")
        return macro

    def box(self, component):
        macro = self.master(component)
        width, height = placed_size(component.orientation, macro.width * self.units, macro.height * self.units)
        return (component.x, component.y, component.x + width, component.y + height)

    def placed(self):
        for component in self.design.components.values():
            if component.status in ("PLACED", "FIXED", "COVER"):
                yield component

    def is_block(self, component):
        return self.master(component).macro_class.startswith("BLOCK")

    def kind(self, master):
        # what a master is to the tracing, once per master
        if master not in self.kinds:
            macro = self.library.macros.get(master)
            if macro is None:
                raise InputError(f"no LEF macro {master}")
            signal = [pin for pin in macro.pins if macro.pin_use.get(pin) not in ("POWER", "GROUND")]
            inputs = [pin for pin in signal if macro.pins[pin] == "INPUT"]
            outputs = [pin for pin in signal if macro.pins[pin] == "OUTPUT"]
            if SCAN_FLOP.match(master):
                kind = ("flop", None, None)
            elif REPEATER.match(master) and len(inputs) == 1 and len(outputs) == 1:
                kind = ("repeater", inputs[0], outputs[0])
            elif macro.macro_class.startswith("BLOCK"):
                kind = ("block", None, None)
            elif AND2.match(master) and len(inputs) == 2 and len(outputs) == 1:
                kind = ("and2", tuple(inputs), outputs[0])
            else:
                kind = ("other", None, None)
            self.kinds[master] = kind
        return self.kinds[master]

    def core(self):
        boxes = []
        for tokens, where in self.design.rows:
            try:
                site = self.library.sites[tokens[2]]
                x = int(tokens[3])
                y = int(tokens[4])
                count_x = count_y = 1
                step_x = step_y = 0
                if "DO" in tokens:
                    index = tokens.index("DO")
                    count_x = int(tokens[index + 1])
                    count_y = int(tokens[index + 3])
                if "STEP" in tokens:
                    index = tokens.index("STEP")
                    step_x = int(tokens[index + 1])
                    step_y = int(tokens[index + 2])
            except (KeyError, IndexError, ValueError):
                raise InputError(f"{where}: unreadable ROW or unknown site")
            if site is None:
                raise InputError(f"{where}: site {tokens[2]} has no SIZE")
            width = site[0] * self.units
            height = site[1] * self.units
            step_x = step_x or width
            step_y = step_y or height
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        if not boxes:
            raise InputError("the DEF has no ROW, so no core area")
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def die_outline(self):
        rule = self.targets.get("die")
        if rule is None:
            return
        die = self.design.die
        width = self.um(die[2] - die[0])
        height = self.um(die[3] - die[1])
        size = f"{width:.3f} by {height:.3f} um"
        if width <= 0 or height <= 0:
            self.report("die area", False, f"DIEAREA is {size}, not an outline")
            self.report("die aspect", False, f"DIEAREA is {size}, not an outline")
            return
        area = width * height
        limit = rule["max_area_um2"]
        self.report("die area", area <= limit, f"{area:,.1f} um2 ({size}), limit {limit:,} um2")
        aspect = width / height
        low, high = rule["aspect"]
        self.report("die aspect", low <= aspect <= high, f"{aspect:.3f} width over height ({size}), "
                    f"band {low} to {high}")

    def utilization(self):
        core = self.core()
        core_area = self.um(core[2] - core[0]) * self.um(core[3] - core[1])
        cell_area = 0.0
        block_area = 0.0
        unplaced = [component.name for component in self.design.components.values()
                    if component.status not in ("PLACED", "FIXED", "COVER")]
        for component in self.placed():
            macro = self.master(component)
            if macro.macro_class.startswith("CORE SPACER") or macro.macro_class.startswith("COVER"):
                continue
            if macro.macro_class.startswith("BLOCK"):
                block_area += macro.width * macro.height
            else:
                cell_area += macro.width * macro.height
        if cell_area + block_area == 0:
            self.report("utilization", False, "no placed cell or macro")
            return
        percent = 100.0 * (cell_area + block_area) / core_area
        text = (f"{percent:.1f}% (cells and taps {cell_area:,.0f} um2, macros {block_area:,.0f} um2, "
                f"core {core_area:,.0f} um2)")
        if unplaced:
            self.report("utilization", False, f"{len(unplaced)} instances not placed ({examples(unplaced)})")
            return
        band = self.targets.get("utilization_percent")
        if band is None:
            self.info("utilization", text + ", no band at this level")
            return
        passed = band["min"] <= percent <= band["max"]
        self.report("utilization", passed, f"{text}, band {band['min']} to {band['max']}%")

    def keepouts(self):
        # the flow's row halo keeps cells out too, so the wider of it and the target holds
        keepout = []
        for target, name in zip(self.targets["keepout_um"], ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")):
            setting = self.settings.get(name)
            keepout.append(max(target, float(setting)) if setting else target)
        halo_x, halo_y = (value * self.units for value in keepout)
        blocks = []
        cells = []
        for component in self.placed():
            if self.is_block(component):
                box = self.box(component)
                left = bottom = right = top = 0
                if component.halo:
                    left, bottom, right, top = component.halo
                left = max(left, halo_x)
                right = max(right, halo_x)
                bottom = max(bottom, halo_y)
                top = max(top, halo_y)
                blocks.append((component.name, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
            else:
                cells.append(component)
        if not blocks:
            self.report("keep-outs", False, "no macro placed")
            return
        intruders = []
        for cell in cells:
            left, bottom, right, top = self.box(cell)
            for name, zone in blocks:
                if right > zone[0] and left < zone[2] and top > zone[1] and bottom < zone[3]:
                    intruders.append(f"{cell.name} at {name}")
                    break
        text = f"{len(cells):,} cells against {len(blocks)} macros with {keepout[0]:g} by {keepout[1]:g} um halos"
        if intruders:
            self.report("keep-outs", False, f"{len(intruders):,} cells inside a halo ({examples(intruders)})")
        else:
            self.report("keep-outs", True, text)

    def pin_place(self, pin):
        if not pin.ports or not pin.ports[0]["place"] or not pin.ports[0]["rect"]:
            return None
        port = pin.ports[0]
        rect = port["rect"]
        dx, dy = transform(port["orientation"], (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        return port["place"][0] + dx, port["place"][1] + dy

    def pin_edge(self, point):
        die = self.design.die
        distances = {
            "west": point[0] - die[0],
            "east": die[2] - point[0],
            "south": point[1] - die[1],
            "north": die[3] - point[1],
        }
        edge = min(distances, key=distances.get)
        if distances[edge] > self.units:
            return None
        return edge

    def pin_sides(self):
        rules = self.targets["pins"]
        wrong = []
        count = 0
        for pin in self.design.pins.values():
            if pin.use in ("POWER", "GROUND"):
                continue
            count += 1
            base, _ = bus_bit(pin.name)
            rule = next((rule for rule in rules
                         if any(fnmatch.fnmatchcase(base, pattern) for pattern in rule["ports"])), None)
            if rule is None:
                wrong.append(f"{pin.name} has no side in the targets")
                continue
            point = self.pin_place(pin)
            if point is None:
                wrong.append(f"{pin.name} not placed")
                continue
            edge = self.pin_edge(point)
            if edge != rule["edge"]:
                wrong.append(f"{pin.name} on {edge or 'no edge'}, not {rule['edge']}")
                continue
            if "centre_percent" in rule:
                die = self.design.die
                if edge in ("north", "south"):
                    offset = abs(point[0] - (die[0] + die[2]) / 2) / (die[2] - die[0])
                else:
                    offset = abs(point[1] - (die[1] + die[3]) / 2) / (die[3] - die[1])
                if 100.0 * offset > rule["centre_percent"]:
                    wrong.append(f"{pin.name} {100.0 * offset:.0f}% off the centre of {edge}")
        if count == 0:
            self.report("pin sides", False, "no signal pin in the DEF")
        elif wrong:
            self.report("pin sides", False, f"{len(wrong)} of {count} pins misplaced ({examples(wrong)})")
        else:
            self.report("pin sides", True, f"{count:,} pins on their edges")

    def lane_order(self):
        problems = []
        checked = 0
        for rule in self.targets.get("lanes", []):
            edge = rule["edge"]
            axis = 0 if edge in ("north", "south") else 1
            positions = defaultdict(list)
            for bus, width in rule["buses"].items():
                for bit in range(rule["count"] * width):
                    pin = self.design.pins.get(f"{bus}[{bit}]")
                    point = self.pin_place(pin) if pin else None
                    if point is None:
                        problems.append(f"{bus}[{bit}] missing or not placed")
                        continue
                    positions[bit // width].append((point[axis], f"{bus}[{bit}]"))
                    checked += 1
            for lane in range(rule["count"] - 1):
                if not positions[lane] or not positions[lane + 1]:
                    continue
                last = max(positions[lane])
                first = min(positions[lane + 1])
                if last[0] >= first[0]:
                    problems.append(f"lane {lane} ({last[1]}) reaches past lane {lane + 1} ({first[1]})")
            blocks = rule.get("blocks")
            if blocks:
                per_block = rule["count"] // len(blocks)
                for lane, points in positions.items():
                    component = self.design.components.get(blocks[lane // per_block])
                    if component is None or component.x is None:
                        problems.append(f"block {blocks[lane // per_block]} not placed")
                        continue
                    box = self.box(component)
                    for position, name in points:
                        if not box[axis] <= position <= box[axis + 2]:
                            problems.append(f"{name} not over {component.name}")
        if not self.targets.get("lanes"):
            return
        if checked == 0:
            self.report("lane order", False, "no lane pin found")
        elif problems:
            self.report("lane order", False, f"{len(problems)} faults ({examples(problems)})")
        else:
            self.report("lane order", True, f"{checked:,} pins in lane order")

    def pin_facing(self, macro, orientation):
        vectors = []
        for pin, shapes in macro.pin_shapes.items():
            if macro.pin_use.get(pin) in ("POWER", "GROUND"):
                continue
            for shape in shapes:
                cx = (shape[0] + shape[2]) / 2 - macro.width / 2
                cy = (shape[1] + shape[3]) / 2 - macro.height / 2
                if abs(cx) / macro.width >= abs(cy) / macro.height:
                    vectors.append((1 if cx > 0 else -1, 0))
                else:
                    vectors.append((0, 1 if cy > 0 else -1))
        if not vectors:
            return None
        common = max(set(vectors), key=vectors.count)
        return SIDES[transform(orientation, *common)]

    def macro_orientation(self):
        rule = self.targets.get("macro_groups")
        if not rule:
            return
        macros = [component for component in self.placed() if component.master == rule["master"]]
        expected = rule["groups"] * rule["columns"] * rule["rows"]
        if len(macros) != expected:
            self.report("macro orientation", False, f"{len(macros)} {rule['master']} placed, {expected} planned")
            return
        macro = self.library.macros[rule["master"]]
        macros.sort(key=lambda component: component.x)
        columns = []
        for component in macros:
            if columns and component.x - columns[-1][0].x < macro.width * self.units / 2:
                columns[-1].append(component)
            else:
                columns.append([component])
        if len(columns) != rule["groups"] * rule["columns"] or any(len(column) != rule["rows"] for column in columns):
            shape = " ".join(str(len(column)) for column in columns)
            self.report("macro orientation", False, f"macros stand in columns of {shape}, not "
                        f"{rule['groups'] * rule['columns']} columns of {rule['rows']}")
            return
        wrong = []
        for group in range(rule["groups"]):
            left = columns[2 * group]
            right = columns[2 * group + 1]
            gap = min(self.box(component)[0] for component in right) - max(self.box(component)[2] for component in left)
            if gap <= 0:
                wrong.append(f"group {group} has no channel between its columns")
            for component in left:
                facing = self.pin_facing(macro, component.orientation)
                if component.orientation not in MIRRORED or facing != "east":
                    wrong.append(f"{component.name} is {component.orientation} with pins {facing}, "
                                 f"left column wants mirrored with pins east")
            for component in right:
                facing = self.pin_facing(macro, component.orientation)
                if component.orientation in MIRRORED or facing != "west":
                    wrong.append(f"{component.name} is {component.orientation} with pins {facing}, "
                                 f"right column wants unmirrored with pins west")
        if wrong:
            self.report("macro orientation", False, f"{len(wrong)} faults ({examples(wrong)})")
        else:
            self.report("macro orientation", True, f"{len(macros)} macros in {rule['groups']} groups of "
                        f"{rule['columns']} columns, left mirrored, pins facing their channels")

    def blocks(self):
        rule = self.targets.get("blocks")
        if not rule:
            return
        problems = []
        boxes = []
        orientations = set()
        for name in rule["instances"]:
            component = self.design.components.get(name)
            if component is None or component.x is None:
                problems.append(f"{name} missing or not placed")
                continue
            if component.master != rule["master"]:
                problems.append(f"{name} is {component.master}, not {rule['master']}")
            orientations.add(component.orientation)
            boxes.append((name, self.box(component)))
        if len(orientations) > 1:
            problems.append(f"orientations differ ({', '.join(sorted(orientations))})")
        widest = 0.0
        for (first, first_box), (second, second_box) in zip(boxes, boxes[1:]):
            channel = self.um(second_box[0] - first_box[2])
            widest = max(widest, channel)
            if channel < 0:
                problems.append(f"{second} not east of {first}")
            elif channel > rule["max_channel_um"]:
                problems.append(f"channel {first} to {second} {channel:.2f} um")
            if first_box[1] != second_box[1]:
                problems.append(f"{second} not in the row of {first}")
        if problems:
            self.report("blocks", False, f"{len(problems)} faults ({examples(problems)})")
        else:
            self.report("blocks", True, f"{len(boxes)} {rule['master']} in a row, one orientation, "
                        f"channels up to {widest:.2f} um (limit {rule['max_channel_um']})")

    # netlist tracing

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design.pins.get(pin)
            return port.direction if port else None
        component = self.design.components.get(instance)
        if component is None:
            return None
        return self.master(component).pins.get(pin)

    def endpoints(self, net):
        # only scan ports and block scan inputs end a chain, since a flop also feeds functional outputs
        if net is None:
            return []
        scan_in = self.targets["scan"]["scan_in"]
        scan_out = self.targets["scan"]["scan_out"]
        # a scan port may be gated by the test-mode port, which passes the chain only in test
        test_mode = self.targets["scan"].get("test_mode", "test_mode")
        components = self.design.components
        connections = self.design.connections
        found = []
        seen = {net}
        level = [net]
        for _ in range(REPEATER_DEPTH):
            following = []
            for current in level:
                for instance, pin in self.design.nets.get(current, ()):
                    if instance == "PIN":
                        if bus_bit(pin)[0] == scan_out and self.direction("PIN", pin) == "OUTPUT":
                            found.append(("port", pin))
                        continue
                    component = components.get(instance)
                    if component is None:
                        continue
                    kind, input_pin, output_pin = self.kind(component.master)
                    if kind == "flop":
                        if pin == "SI":
                            found.append(("flop", instance))
                    elif kind == "repeater":
                        if pin == input_pin:
                            output = connections.get((instance, output_pin))
                            if output is not None and output not in seen:
                                seen.add(output)
                                following.append(output)
                    elif kind == "block" and bus_bit(pin)[0] == scan_in:
                        found.append(("block", instance, pin))
                    elif kind == "and2" and pin in input_pin:
                        other = input_pin[1] if pin == input_pin[0] else input_pin[0]
                        if self.source(connections.get((instance, other)), False) == test_mode:
                            output = connections.get((instance, output_pin))
                            if output is not None and output not in seen:
                                seen.add(output)
                                following.append(output)
            level = following
            if not level:
                break
        return found

    def driver(self, net):
        if net not in self.drivers:
            drivers = [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                       if (instance == "PIN" and self.direction("PIN", pin) == "INPUT")
                       or (instance != "PIN" and self.direction(instance, pin) == "OUTPUT")]
            self.drivers[net] = drivers[0] if len(drivers) == 1 else None
        return self.drivers[net]

    def source(self, net, through_gates):
        key = (net, through_gates)
        if key not in self.sources:
            self.sources[key] = self.find_source(net, through_gates)
        return self.sources[key]

    def find_source(self, net, through_gates):
        for _ in range(REPEATER_DEPTH * 2):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.design.components[instance].master
            kind, input_pin, _ = self.kind(master)
            if kind == "repeater":
                net = self.design.connections.get((instance, input_pin))
            elif through_gates and CLOCK_GATE.match(master):
                net = self.design.connections.get((instance, "CLK"))
            else:
                return f"{instance} ({master})"
        return None

    def flop_output(self, instance):
        for pin in ("QN", "Q"):
            net = self.design.connections.get((instance, pin))
            if net is not None:
                return net
        return None

    def scan_chains(self):
        rule = self.targets["scan"]
        owner = {}
        problems = []
        for chain in range(rule["chains"]):
            start = f"{rule['scan_in']}[{chain}]"
            finish = f"{rule['scan_out']}[{chain}]"
            if start not in self.design.pins or finish not in self.design.pins:
                problems.append(f"chain {chain} has no {start} or {finish} pin")
                continue
            members = []
            net = self.design.connections.get(("PIN", start))
            while True:
                ends = self.endpoints(net)
                if not ends:
                    after = members[-1] if members else start
                    problems.append(f"chain {chain} stops after {after}")
                    break
                if len(ends) > 1:
                    after = members[-1] if members else start
                    problems.append(f"chain {chain} forks after {after}")
                    break
                end = ends[0]
                if end[0] == "port":
                    if end[1] != finish:
                        problems.append(f"chain {chain} ends on {end[1]}")
                    break
                if end[0] == "block":
                    problems.append(f"chain {chain} runs into {end[1]}/{end[2]}")
                    break
                instance = end[1]
                if instance in owner:
                    problems.append(f"chain {chain} meets {instance} of chain {owner[instance]} again")
                    break
                owner[instance] = chain
                members.append(instance)
                net = self.flop_output(instance)
            self.chains[chain] = members
        spares = self.spares()
        flops = [name for name, component in self.design.components.items()
                 if SCAN_FLOP.match(component.master) and name not in spares]
        others = [name for name, component in self.design.components.items()
                  if FLOP.match(component.master) and not SCAN_FLOP.match(component.master) and name not in spares]
        spare_flops = [name for name in spares if FLOP.match(self.design.components[name].master)]
        loose = [name for name in flops if name not in owner]
        if loose:
            problems.append(f"{len(loose)} scan flops on no chain ({examples(loose, 3)})")
        if not flops:
            problems.append("no scan flop in the design")
        lengths = " ".join(str(len(self.chains.get(chain, []))) for chain in range(rule["chains"]))
        if problems:
            self.report("scan chains", False, f"{len(problems)} faults ({examples(problems)})")
        else:
            self.report("scan chains", True, f"{rule['chains']} chains of {lengths} flops hold all "
                        f"{len(flops):,} scan flops ({len(spare_flops)} spare flops aside, {len(others)} other "
                        f"flops off the chains)")

    def chain_balance(self):
        rule = self.targets["scan"]
        chains = rule.get("balanced_chains", list(range(rule["chains"])))
        lengths = [len(self.chains.get(chain, [])) for chain in chains]
        if not lengths or max(lengths) == 0:
            self.report("chain balance", False, "no chain traced")
            return
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        passed = spread <= rule["balance_percent"]
        self.report("chain balance", passed, f"chains {chains[0]} to {chains[-1]} hold {min(lengths):,} to "
                    f"{max(lengths):,} flops, {spread:.1f}% apart (limit {rule['balance_percent']}%)")

    def chain_clocks(self):
        rule = self.targets["scan"]
        clocks = rule["clocks"]
        problems = []
        roots = {}
        for chain, members in self.chains.items():
            expected = clocks.get(str(chain), clocks["default"])
            seen = set()
            for instance in members:
                root = self.source(self.design.connections.get((instance, "CLK")), True)
                seen.add(root)
                if root != expected:
                    problems.append(f"{instance} of chain {chain} clocked from {root}")
            roots[chain] = seen
        if not self.chains:
            self.report("chain clocks", False, "no chain traced")
        elif problems:
            self.report("chain clocks", False, f"{len(problems)} flops on the wrong clock ({examples(problems)})")
        else:
            names = sorted({root for seen in roots.values() for root in seen})
            self.report("chain clocks", True, f"each chain on one clock ({', '.join(names)})")

    def scan_enable(self):
        rule = self.targets["scan"]
        spares = self.spares()
        flops = [name for name, component in self.design.components.items()
                 if SCAN_FLOP.match(component.master) and name not in spares]
        aside = sum(1 for name in spares if SCAN_FLOP.match(self.design.components[name].master))
        wrong = []
        for instance in flops:
            root = self.source(self.design.connections.get((instance, "SE")), False)
            if root != rule["scan_enable"]:
                wrong.append(f"{instance} from {root}")
        if not flops:
            self.report("scan enable", False, "no scan flop in the design")
        elif wrong:
            self.report("scan enable", False, f"{len(wrong)} scan flops not on {rule['scan_enable']} "
                        f"({examples(wrong)})")
        else:
            self.report("scan enable", True, f"{len(flops):,} SE pins reach {rule['scan_enable']} through buffers, "
                        f"{aside} spare flops aside")

    def block_chains(self):
        rule = self.targets["scan"].get("block_chains")
        if not rule:
            return
        problems = []
        scan_in = self.targets["scan"]["scan_in"]
        scan_out = self.targets["scan"]["scan_out"]
        for index, instance in enumerate(rule["instances"]):
            for chain in range(rule["per_block"]):
                bit = rule["first_bit"] + index * rule["per_block"] + chain
                start = self.design.connections.get(("PIN", f"{scan_in}[{bit}]"))
                ends = self.endpoints(start)
                if ends != [("block", instance, f"{scan_in}[{chain}]")]:
                    reached = examples(map(endpoint_name, ends), 2) or "nothing"
                    problems.append(f"{scan_in}[{bit}] reaches {reached}, not {instance}/{scan_in}[{chain}]")
                net = self.design.connections.get((instance, f"{scan_out}[{chain}]"))
                ends = self.endpoints(net)
                if ends != [("port", f"{scan_out}[{bit}]")]:
                    reached = examples(map(endpoint_name, ends), 2) or "nothing"
                    problems.append(f"{instance}/{scan_out}[{chain}] reaches {reached}, not {scan_out}[{bit}]")
        width = len([name for name in self.design.pins if bus_bit(name)[0] == scan_in])
        expected = self.targets["scan"]["chains"] + len(rule["instances"]) * rule["per_block"]
        if width != expected:
            problems.append(f"{scan_in} has {width} bits, {expected} planned")
        if problems:
            self.report("block chains", False, f"{len(problems)} faults ({examples(problems)})")
        else:
            self.report("block chains", True, f"{len(rule['instances']) * rule['per_block']} chains pass "
                        f"through {len(rule['instances'])} blocks in order")

    def routing(self):
        rule = self.targets["routing"]
        limit = self.library.layer_rank(rule["max_layer"])
        if limit is None:
            self.report("routing layers", False, f"{rule['max_layer']} is no routing layer of the LEFs")
            return
        high = []
        for pin in self.design.pins.values():
            for port in pin.ports:
                rank = self.library.layer_rank(port["layer"])
                if rank is None or rank > limit:
                    high.append(f"pin {pin.name} on {port['layer']}")
        routed = 0
        for net, layers in self.design.net_layers.items():
            if self.design.net_use.get(net) in ("POWER", "GROUND"):
                continue
            routed += 1
            ranks = [self.library.layer_rank(layer) for layer in layers]
            if None in ranks:
                high.append(f"net {net} on unknown layer")
            elif max(ranks) > limit:
                high.append(f"net {net} on {self.library.routing_layers[max(ranks)]}")
        if routed == 0 and self.options.routed:
            self.report("routing layers", False, "no routed signal net, but --routed was given")
        elif high:
            self.report("routing layers", False, f"{len(high)} above {rule['max_layer']} ({examples(high)})")
        elif routed == 0:
            self.report("routing layers", True, f"pins up to {rule['max_layer']}, not routed yet")
        else:
            self.report("routing layers", True, f"pins and {routed:,} routed nets up to {rule['max_layer']}")

    def flow_settings(self):
        wanted = {"MAX_ROUTING_LAYER": self.targets["routing"]["max_layer"]}
        # a level that stitches its chains in its own script leaves SCAN_CHAINS unset
        if "SCAN_CHAINS" in self.settings:
            wanted["SCAN_CHAINS"] = str(self.targets["scan"]["chains"])
        wrong = [f"{name} {self.settings.get(name) or 'not set'}, {value} planned"
                 for name, value in wanted.items() if self.settings.get(name) != value]
        if wrong:
            self.report("flow settings", False, f"{self.options.config}: {', '.join(wrong)}")
        else:
            settings = ", ".join(f"{name} {value}" for name, value in wanted.items())
            self.report("flow settings", True, f"{settings} in {self.options.config}")


def validate_targets(targets):
    edges = {"north", "south", "east", "west"}

    def need(condition, text):
        if not condition:
            raise InputError(f"targets: {text}")

    # json takes Infinity and NaN as numbers, and a limit of Infinity would pass every die
    def number(value):
        return isinstance(value, (int, float)) and not isinstance(value, bool) and math.isfinite(value)

    need(isinstance(targets.get("keepout_um"), list) and len(targets["keepout_um"]) == 2, "keepout_um wants [x, y]")
    need(targets.get("pins"), "pins missing")
    for rule in targets["pins"]:
        need(rule.get("ports") and rule.get("edge") in edges, f"pin rule {rule} wants ports and an edge")
    for rule in targets.get("lanes", []):
        need(rule.get("edge") in edges and rule.get("count", 0) > 0 and rule.get("buses"), f"lane rule {rule}")
        if "blocks" in rule:
            need(rule["count"] % len(rule["blocks"]) == 0, "lanes must share out evenly over the blocks")
    if "utilization_percent" in targets:
        band = targets["utilization_percent"]
        need(0 < band.get("min", 0) < band.get("max", 0) <= 100, "utilization_percent wants min below max")
    if "die" in targets:
        rule = targets["die"]
        need(isinstance(rule, dict) and set(rule) == {"max_area_um2", "aspect"},
             "die wants exactly max_area_um2 and aspect")
        need(number(rule["max_area_um2"]) and rule["max_area_um2"] > 0, "die.max_area_um2 wants a positive number")
        band = rule["aspect"]
        need(isinstance(band, list) and len(band) == 2 and all(number(value) for value in band)
             and 0 < band[0] < band[1], "die.aspect wants [low, high] with low below high")
    if "macro_groups" in targets:
        rule = targets["macro_groups"]
        need(rule.get("master") and rule.get("groups", 0) > 0 and rule.get("rows", 0) > 0, "macro_groups")
        need(rule.get("columns") == 2, "macro_groups: only groups of two columns are supported")
    if "blocks" in targets:
        rule = targets["blocks"]
        need(rule.get("master") and rule.get("instances") and "max_channel_um" in rule, "blocks")
    scan = targets.get("scan", {})
    for key in ("chains", "scan_in", "scan_out", "scan_enable", "balance_percent"):
        need(key in scan, f"scan.{key} missing")
    need("default" in scan.get("clocks", {}), "scan.clocks.default missing")
    if "block_chains" in scan:
        rule = scan["block_chains"]
        need(rule.get("instances") and "first_bit" in rule and "per_block" in rule, "scan.block_chains")
    need(targets.get("routing", {}).get("max_layer"), "routing.max_layer missing")


def read_make_settings(path):
    settings = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = value.strip()
        if operator == "?=" and name in settings:
            continue
        if operator == "+=" and name in settings:
            value = f"{settings[name]} {value}"
        settings[name] = value
    return settings


def lef_files(entries):
    files = []
    for entry in entries:
        if os.path.isdir(entry):
            files.extend(sorted(os.path.join(entry, name) for name in os.listdir(entry) if name.endswith(".lef")))
        else:
            files.append(entry)
    return files


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF and the flow settings to the "
                                     "floorplan and scan targets of its level.")
    parser.add_argument("--targets", required=True, help="targets JSON of the level")
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF")
    parser.add_argument("--config", help="the flow's config.mk of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF file or folder, repeatable")
    parser.add_argument("--routed", action="store_true", help="the DEF must carry signal wires")
    parser.add_argument("--targets-only", action="store_true", help="only see that the targets are complete")
    options = parser.parse_args()
    if not options.targets_only and not (options.def_file and options.config and options.lef):
        parser.error("--def, --config and --lef are needed")

    try:
        for path in [options.targets] + ([] if options.targets_only else [options.def_file, options.config]):
            if not os.path.isfile(path):
                raise InputError(f"{path} not found")
        with open(options.targets) as handle:
            targets = json.load(handle)
        validate_targets(targets)
        if options.targets_only:
            print(f"PASS targets: {options.targets} is complete")
            return 0
        library = Library()
        files = lef_files(options.lef)
        if not files:
            raise InputError("no LEF file given")
        for path in files:
            if not os.path.isfile(path):
                raise InputError(f"{path} not found")
            library.read(path)
        if not library.routing_layers:
            raise InputError("no routing layer in the LEFs, the technology LEF is missing")
        design = read_def(options.def_file, library)
        check = Check(design, library, targets, options)
        check.die_outline()
        check.utilization()
        check.keepouts()
        check.pin_sides()
        check.lane_order()
        check.macro_orientation()
        check.blocks()
        check.scan_chains()
        check.chain_balance()
        check.chain_clocks()
        check.scan_enable()
        check.block_chains()
        check.routing()
        check.flow_settings()
    except KeyError as error:
        print(f"FAIL input: {error} missing from the targets, the LEFs or the DEF")
        return 1
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 1

    failed = check.results.count(False)
    print(f"floorplan {targets.get('level', '')}: {len(check.results)} items checked, {failed} failing")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
