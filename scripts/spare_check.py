#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spare_cells
from spare_cells import PORT, InputError

MEMBER = re.compile(r"^spare_([rg])(\d\d)_([a-z]+)(\d+)$")
KINDS = {"r": "register", "g": "gate"}
TIE_ROLE = "low"
VT = re.compile(r"^(.*_ASAP7_75t_)([A-Z]+)$")
SCAN_PINS = ("SI", "SE")
SCAN_PORT = re.compile(r"^scan_")
SHOWN = 4


def examples(items, count=SHOWN):
    items = list(items)
    text = ", ".join(str(item) for item in items[:count])
    if len(items) > count:
        text += f" and {len(items) - count} more"
    return text


def base_of(master):
    match = VT.match(master)
    return (match.group(1), match.group(2)) if match else (master, None)


def read_spec(path, level):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    try:
        with open(path) as handle:
            spec = json.load(handle)
    except ValueError as error:
        raise InputError(f"{path}: {error}")
    try:
        settings = spec["levels"][level]
        vt = settings["vt"]
        rules = {
            "vt": vt,
            "reach": float(spec["reach_um"]),
            "tie_reach": float(spec["tie_reach_um"]),
            "tie_fanout": int(spec["tie_fanout"]),
            "cell_share": float(settings["cell_share"]),
            "area_share": float(settings["area_share"]),
            "tie_low": spec["tie_low"].format(vt=vt),
            "tie_high": spec["tie_high"].format(vt=vt),
            "mix": {},
        }
        for kind, entries in spec["groups"].items():
            mix = Counter()
            for entry in entries:
                mix[(entry["role"], entry["cell"].format(vt=vt))] += int(entry["count"])
            rules["mix"][kind] = mix
        tie_inputs = spec["tie_inputs"]
    except (KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: {error!r} missing or unreadable for level {level}")
    if tie_inputs != "low":
        raise InputError(f"{path}: tie_inputs {tie_inputs}, only low is read")
    if set(rules["mix"]) != set(KINDS.values()):
        raise InputError(f"{path}: groups {sorted(rules['mix'])}, expected register and gate")
    for mix in rules["mix"].values():
        if any(role == TIE_ROLE for role, _ in mix):
            raise InputError(f"{path}: role {TIE_ROLE} is kept for the tie cells")
    return rules


class Layout:
    def __init__(self, def_path, lef_paths):
        self.design, self.library = spare_cells.read_layout(def_path, lef_paths)
        self.units = self.design.units
        self.cells, self.connections, self.direction = spare_cells.from_def(self.design, self.library)
        self.nets = spare_cells.Nets(self.cells, self.connections, self.direction)
        self.spares = spare_cells.spare_state(self.cells, self.connections, self.direction, self.nets)
        self.clocks = spare_cells.clock_nets(self.design)
        self.classes = spare_cells.classify(self.cells, self.connections, self.direction, self.clocks,
                                            spares=self.spares, nets=self.nets)
        self.utilization, self.core = spare_cells.utilization(self.design, self.library)
        self.centres = {}
        for name, component in self.design.components.items():
            if component.status in spare_cells.PLACED:
                self.centres[name] = spare_cells.centre(component, self.library, self.units)

    def area(self, instance):
        macro = self.library.macros[self.cells[instance]]
        return macro.width * macro.height

    def working(self):
        # standard cells other than fill, decap, taps and spares
        return [name for name, kind in self.classes.items()
                if kind not in ("fill", "tap", "macro", "spare") and name not in self.spares]

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.centres[first], self.centres[second]
        return abs(x1 - x2) + abs(y1 - y2)


class Group:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.members = {}
        self.ties = {}
        self.status = None
        self.faults = []
        self.centroid = None
        self.used = []


class SpareCheck:
    def __init__(self, layout, start, rules, level, after=False):
        self.after = after
        self.layout = layout
        self.start = start
        self.rules = rules
        self.level = level
        self.failed = []
        self.groups = {}
        self.stray = []
        self.states = {}
        self.spares = None
        self.worst = None
        self.misses = None

    def report(self, rule, passed, text):
        if not passed:
            self.failed.append(rule)
        print(f"spare-check {self.level} {rule}: {'PASS' if passed else 'FAIL'} {text}")

    # each cell's state

    def state(self, instance):
        """spare, used, or partial with the reason."""
        if instance in self.states:
            return self.states[instance]
        layout = self.layout
        nets = layout.nets
        master = layout.cells[instance]
        if instance in layout.spares:
            found = ("spare", "")
        elif spare_cells.TIE.match(master):
            # a tie that holds only spares and spare_ cells caught half way is none of the working logic
            loads = {name for pin, net in nets.outputs(instance) if net is not None
                     for name, _ in nets.others(net, instance, pin)}
            halfway = sorted(name for name in loads if name not in layout.spares)
            if instance.startswith("spare_") and all(self.halfway(name) for name in halfway):
                found = ("partial", f"holds {examples(halfway, 2)}")
            else:
                found = ("used", "")
        else:
            open_pins, low, live = [], [], []
            for pin, net in nets.inputs(instance):
                driver = nets.tie_driver(net)
                if net is None or not nets.drivers.get(net):
                    open_pins.append(pin)
                elif driver is None:
                    live.append(pin)
                elif spare_cells.TIE_LOW.match(layout.cells[driver]):
                    low.append(pin)
            loaded = [pin for pin, net in nets.outputs(instance)
                      if net is not None and nets.others(net, instance, pin)]
            # a cell in use drives something, so a spare whose output still hangs free is not
            if not open_pins and not low and loaded:
                found = ("used", "")
            else:
                reasons = []
                if open_pins:
                    reasons.append(f"open {'/'.join(open_pins)}")
                if low:
                    reasons.append(f"tied low {'/'.join(low)}")
                if live:
                    reasons.append(f"in use {'/'.join(live)}")
                if loaded:
                    reasons.append(f"output {'/'.join(loaded)} loaded")
                found = ("partial", ", ".join(reasons))
        self.states[instance] = found
        return found

    def halfway(self, instance):
        return instance != PORT and instance.startswith("spare_") and self.state(instance)[0] == "partial"

    def spare_set(self):
        # spare state, and spare_ cells caught half way, which are no working logic either
        if self.spares is None:
            self.spares = set(self.layout.spares)
            for instance in self.layout.cells:
                if instance.startswith("spare_") and self.state(instance)[0] == "partial":
                    self.spares.add(instance)
        return self.spares

    # 1. groups

    def find_groups(self):
        for instance, master in self.layout.cells.items():
            if not instance.startswith("spare_"):
                continue
            match = MEMBER.match(instance)
            if match is None:
                self.stray.append(instance)
                continue
            letter, number, role, index = match.groups()
            name = f"spare_{letter}{number}"
            group = self.groups.setdefault(name, Group(name, KINDS[letter]))
            if role == TIE_ROLE:
                group.ties[instance] = (role, int(index), master)
            else:
                group.members[instance] = (role, int(index), master)

    def judge_group(self, group):
        mix = self.rules["mix"][group.kind]
        found = Counter((role, master) for role, _, master in group.members.values())
        for key in sorted(set(mix) | set(found)):
            role, master = key
            if found[key] < mix[key]:
                group.faults.append(f"{mix[key] - found[key]} {role} {master} missing")
            elif found[key] > mix[key]:
                group.faults.append(f"{found[key] - mix[key]} {role} {master} too many")
        indices = defaultdict(list)
        for role, index, _ in group.members.values():
            indices[role].append(index)
        for role, numbers in sorted(indices.items()):
            if sorted(numbers) != list(range(len(numbers))):
                group.faults.append(f"{role} numbered {sorted(numbers)}")
        if not group.ties:
            group.faults.append("no tie cell")
        for instance, (_, _, master) in sorted(group.ties.items()):
            if master != self.rules["tie_low"]:
                group.faults.append(f"tie {instance} is {master}")

        used = []
        for instance in sorted(list(group.members) + list(group.ties)):
            if instance not in self.layout.centres:
                group.faults.append(f"{instance} not placed")
            state, reason = self.state(instance)
            if state == "partial":
                group.faults.append(f"{instance} half in use ({reason})")
            elif state == "used":
                used.append(instance)
        group.used = used
        if group.faults:
            group.status = "faulty"
        elif used:
            group.status = "used"
            group.faults.append(f"in use: {examples(used)}")
        else:
            group.status = "complete"

        placed = [self.layout.centres[instance] for instance in group.members if instance in self.layout.centres]
        if placed:
            group.centroid = (sum(x for x, _ in placed) / len(placed), sum(y for _, y in placed) / len(placed))

    def check_groups(self):
        self.find_groups()
        for group in self.groups.values():
            self.judge_group(group)
        groups = sorted(self.groups.values(), key=lambda group: group.name)
        count = Counter((group.kind, group.status) for group in groups)
        kinds = Counter(group.kind for group in groups)
        faulty = [group for group in groups if group.status == "faulty"]
        used = [group for group in groups if group.status == "used"]
        text = (f"{count[('register', 'complete')]} of {kinds['register']} register and "
                f"{count[('gate', 'complete')]} of {kinds['gate']} gate groups complete")
        if self.after:
            whole = [group.name for group in used if set(group.members) <= set(group.used)]
            part = [f"{group.name} ({len(group.used)} of {len(group.members)})" for group in used
                    if group.name not in whole]
            text += (f", {len(part)} used in part{': ' + ', '.join(part) if part else ''}, "
                     f"{len(whole)} used whole{': ' + ', '.join(whole) if whole else ''}")
        elif used:
            text += f", used {examples(f'{group.name} ({group.faults[-1]})' for group in used)}"
        problems = [f"{group.name}: {'; '.join(group.faults)}" for group in faulty]
        if self.stray:
            problems.append(f"spare_ cells outside the naming: {examples(sorted(self.stray))}")
        if not self.groups:
            problems.append("no spare group")
        if problems:
            text += f", faults {examples(problems)}"
        self.report("groups", not problems, text)

    # 2. spread

    def check_spread(self):
        layout = self.layout
        complete = [group for group in self.groups.values() if group.status == "complete" and group.centroid]
        register = [group.centroid for group in complete if group.kind == "register"]
        either = [group.centroid for group in complete]
        reach = self.rules["reach"]
        spares = self.spare_set()
        checked = 0
        worst = 0.0
        worst_miss = 0.0
        misses = []
        single = 0
        for instance, kind in layout.classes.items():
            if instance in spares:
                continue
            if kind in ("flop", "logic"):
                centroids = register
            elif kind in ("port_buffer", "hold"):
                centroids = either
            else:
                continue
            checked += 1
            if instance not in layout.centres:
                misses.append(f"{instance} (not placed)")
                continue
            x, y = layout.centres[instance]
            distances = [abs(x - gx) + abs(y - gy) for gx, gy in centroids]
            distance = min(distances, default=float("inf"))
            if sum(1 for value in distances if value <= reach) == 1:
                single += 1
            if distance <= reach:
                worst = max(worst, distance)
            else:
                worst_miss = max(worst_miss, distance)
                shown = "no group" if distance == float("inf") else f"{distance:.1f} um"
                misses.append(f"{kind} {instance} at ({x:.2f}, {y:.2f}) {shown}")
        self.worst = worst if checked > len(misses) else None
        # a change uses up its group, which leaves these cells out of reach until a farther one is taken
        text = (f"{checked:,} cells within {reach:g} um of a complete group, worst {worst:.1f} um "
                f"({len(register)} register and {len(either) - len(register)} gate groups), "
                f"{single:,} with one group in reach")
        if misses:
            farthest = "no group in reach" if worst_miss == float("inf") else f"worst {worst_miss:.1f} um"
            text = (f"{len(misses):,} of {checked:,} cells beyond {reach:g} um of a complete group, {farthest}: "
                    f"{examples(misses)}")
        if not checked:
            text = "no working cell to cover"
        if self.after and checked:
            # the groups a change uses leave cells out of reach, so the spread is a figure here
            farthest = "none" if not misses else (
                "no group in reach" if worst_miss == float("inf") else f"farthest {worst_miss:.1f} um")
            print(f"spare-check {self.level} spread: FIGURE {len(misses):,} of {checked:,} counted cells without "
                  f"a complete group within {reach:g} um ({farthest}), {single:,} with one in reach, "
                  f"{len(register)} register and {len(either) - len(register)} gate groups complete")
            self.misses = len(misses)
            return
        self.report("spread", checked > 0 and not misses, text)

    # 3. ties

    def check_ties(self):
        layout = self.layout
        nets = layout.nets
        problems = []
        tie_nets = set()
        inputs = 0
        far = 0.0
        spares = self.spare_set()
        for instance in sorted(spares):
            master = layout.cells[instance]
            if spare_cells.TIE.match(master):
                continue
            state = self.state(instance)[0]
            for pin, net in nets.inputs(instance):
                inputs += 1
                if net is None or not nets.drivers.get(net):
                    problems.append(f"{instance}/{pin} open")
                    continue
                driver = nets.tie_driver(net)
                if driver is None:
                    if state == "spare":
                        problems.append(f"{instance}/{pin} on {net}, not a tie net")
                    continue
                tie_nets.add(net)
                if layout.cells[driver] != self.rules["tie_low"]:
                    problems.append(f"{instance}/{pin} held by {driver} ({layout.cells[driver]})")
                if driver in layout.centres and instance in layout.centres:
                    distance = layout.distance(driver, instance)
                    far = max(far, distance)
                    if distance > self.rules["tie_reach"]:
                        problems.append(f"{instance}/{pin} {distance:.1f} um from {driver}")
            for pin, net in nets.outputs(instance):
                if net is not None and nets.others(net, instance, pin):
                    loads = [f"{name}/{other}" for name, other in nets.others(net, instance, pin)]
                    problems.append(f"{instance}/{pin} drives {examples(loads, 2)}")
        for net in sorted(tie_nets):
            loads = nets.loads.get(net, [])
            if len(loads) > self.rules["tie_fanout"]:
                problems.append(f"tie net {net} has {len(loads)} loads")
            others = [f"{name}/{pin}" for name, pin in loads if name == PORT or name not in spares]
            if others:
                problems.append(f"tie net {net} also holds {examples(others, 2)}")
        text = (f"{inputs:,} spare inputs on {len(tie_nets)} tie nets, worst {far:.1f} um from the tie "
                f"(reach {self.rules['tie_reach']:g} um, fanout {self.rules['tie_fanout']})")
        if not inputs:
            text = "no spare input"
        if problems:
            text += f", {len(problems)} {'fault' if len(problems) == 1 else 'faults'}: {examples(problems)}"
        self.report("ties", inputs > 0 and not problems, text)

    # 4. isolation

    def scan_nets(self):
        layout = self.layout
        found = set()
        for instance, kind in layout.classes.items():
            if instance in layout.spares:
                continue
            pins = layout.connections.get(instance, {})
            if kind == "flop":
                found.update(pins.get(pin) for pin in SCAN_PINS if pins.get(pin))
            elif layout.cells[instance] in spare_cells.BLOCKS:
                found.update(net for pin, net in pins.items() if net and SCAN_PORT.match(pin))
        for port, net in layout.connections.get(PORT, {}).items():
            if net and SCAN_PORT.match(port):
                found.add(net)
        return found

    def check_isolation(self):
        layout = self.layout
        spares = self.spare_set()
        scan = self.scan_nets()
        problems = []
        pins = 0
        for instance in sorted(spares):
            for pin, net in sorted(layout.connections.get(instance, {}).items()):
                if net is None or layout.direction(layout.cells[instance], pin) is None:
                    continue
                pins += 1
                if net in layout.clocks:
                    problems.append(f"{instance}/{pin} on clock net {net}")
                if net in scan:
                    problems.append(f"{instance}/{pin} on scan net {net}")
                working = [f"{name}/{other}" for name, other in layout.nets.terminals.get(net, [])
                           if name == PORT or name not in spares]
                if working:
                    problems.append(f"{instance}/{pin} on {net} with {examples(working, 2)}")
        text = f"{pins:,} spare pins clear of clock, scan and working nets ({len(scan):,} scan nets)"
        if not pins:
            text = "no spare pin"
        if problems:
            text = f"{len(problems)} of {pins:,} spare pins touch working nets: {examples(problems)}"
        self.report("isolation", pins > 0 and not problems, text)

    # 5. names and use

    def check_names(self):
        layout = self.layout
        problems = []
        unnamed = sorted(instance for instance in layout.spares
                         if not instance.startswith("spare_") and not spare_cells.TIE.match(layout.cells[instance]))
        if unnamed:
            problems.append(f"{len(unnamed)} cells in spare state without the spare_ name: {examples(unnamed)}")
        named = sorted(instance for instance in layout.cells if instance.startswith("spare_"))
        partial = [f"{instance} ({self.state(instance)[1]})" for instance in named
                   if self.state(instance)[0] == "partial" and not spare_cells.TIE.match(layout.cells[instance])]
        if partial:
            problems.append(f"{len(partial)} spare_ cells half in use: {examples(partial)}")
        used = sum(1 for instance in named if self.state(instance)[0] == "used")
        text = f"{len(named):,} spare_ cells, {used} in use, every one wholly spare or wholly in use"
        if problems:
            text = "; ".join(problems)
        self.report("names", not problems, text)

    # 6. VT

    def check_vt(self):
        layout = self.layout
        expected = {}
        for mix in self.rules["mix"].values():
            for _, master in mix:
                base, vt = base_of(master)
                expected[base] = vt
        for master in (self.rules["tie_low"], self.rules["tie_high"]):
            base, vt = base_of(master)
            expected[base] = vt
        problems = []
        spares = self.spare_set()
        for instance in sorted(spares):
            base, vt = base_of(layout.cells[instance])
            want = expected.get(base, self.rules["vt"])
            if vt != want or vt == "SL":
                problems.append(f"{instance} {layout.cells[instance]}")
        counted = Counter(base_of(layout.cells[instance])[1] for instance in spares)
        text = ", ".join(f"{vt} {count}" for vt, count in sorted(counted.items(), key=str))
        text = f"{len(spares):,} spares at their VT, level {self.rules['vt']} ({text or 'none'})"
        if problems:
            text = f"{len(problems)} spares off their VT: {examples(problems)}"
        self.report("vt", not problems, text)

    # 7. bounds

    def check_bounds(self):
        layout = self.layout
        spares = self.spare_set()
        working = len(self.start.working())
        cells = len(spares)
        area = sum(layout.area(instance) for instance in spares)
        cell_limit = self.rules["cell_share"] * working
        area_limit = self.rules["area_share"] * layout.core
        problems = []
        if cells > cell_limit:
            problems.append(f"{cells} spare cells over {cell_limit:.0f}")
        if area > area_limit:
            problems.append(f"{area:.1f} um2 of spares over {area_limit:.1f} um2")
        if abs(self.start.core - layout.core) > 1e-3:
            problems.append(f"core {layout.core:,.1f} um2, {self.start.core:,.1f} um2 before the spares")
        text = (f"{cells} spare cells against {working:,} working cells before the spares ({100.0 * cells / max(working, 1):.2f}%, "
                f"limit {100 * self.rules['cell_share']:g}%), {area:.1f} um2 of {layout.core:,.1f} um2 core "
                f"({100.0 * area / layout.core:.3f}%, limit {100 * self.rules['area_share']:g}%), utilization "
                f"{self.start.utilization:.2f}% before and {layout.utilization:.2f}% after")
        if problems:
            text += f", {'; '.join(problems)}"
        self.report("bounds", cells > 0 and not problems, text)
        return cells, area

    # after a change: the start's cells

    def rewired(self):
        start = self.start
        return sorted(name for name in self.layout.cells if name in start.cells
                      and self.layout.connections.get(name) != start.connections.get(name))

    def check_start(self):
        layout, start = self.layout, self.start
        problems = []
        if layout.units != start.units:
            problems.append(f"{layout.units} units a micron, {start.units} at the start")
        if layout.design.die != start.design.die:
            problems.append(f"die {layout.design.die}, {start.design.die} at the start")
        if [tokens for tokens, _ in layout.design.rows] != [tokens for tokens, _ in start.design.rows]:
            problems.append("rows differ from the start")

        before, after = start.design.components, layout.design.components
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        if added:
            problems.append(f"{len(added)} cells added: {examples(added)}")
        if removed:
            problems.append(f"{len(removed)} cells removed: {examples(removed)}")
        moved, resized = [], []
        for name, old in before.items():
            new = after.get(name)
            if new is None:
                continue
            if new.master != old.master:
                resized.append(f"{name} {old.master} to {new.master}")
            if (new.x, new.y, new.orientation, new.status) != (old.x, old.y, old.orientation, old.status):
                where = "unplaced" if new.x is None else f"({new.x / layout.units:.3f}, {new.y / layout.units:.3f})"
                moved.append(f"{name} to {where} {new.orientation or ''} {new.status or ''}".rstrip())
        if moved:
            problems.append(f"{len(moved)} cells moved: {examples(moved)}")
        if resized:
            problems.append(f"{len(resized)} cells resized: {examples(resized)}")

        ports = sorted(name for name in set(layout.design.pins) | set(start.design.pins)
                       if name not in layout.design.pins or name not in start.design.pins
                       or vars(layout.design.pins[name]) != vars(start.design.pins[name]))
        if ports:
            problems.append(f"{len(ports)} ports added, removed or changed: {examples(ports)}")

        text = (f"{len(before):,} cells of the start in place at their size, none added or removed, "
                f"{len(self.rewired())} rewired")
        if problems:
            text = "; ".join(problems)
        self.report("start", not problems, text)

    # after a change: spares in use

    def in_use(self, instance):
        """A spare of the start that now drives a load or takes a signal other than a tie."""
        if instance in self.layout.spares or instance not in self.layout.cells:
            return False
        nets = self.layout.nets
        if spare_cells.TIE.match(self.layout.cells[instance]):
            return self.state(instance)[0] == "used"
        live = any(net is not None and nets.drivers.get(net) and nets.tie_driver(net) is None
                   for _, net in nets.inputs(instance))
        loaded = any(net is not None and nets.others(net, instance, pin) for pin, net in nets.outputs(instance))
        return live or loaded

    def reaches_chain(self, instance, depth=4):
        # through repeaters and hold cells to a scan input or a scan port
        layout = self.layout
        nets = layout.nets
        frontier = [net for _, net in nets.outputs(instance) if net]
        seen = set()
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in nets.loads.get(net, []):
                    if name == PORT:
                        if SCAN_PORT.match(pin):
                            return True
                        continue
                    master = layout.cells[name]
                    if pin == "SI" and spare_cells.FLOP.match(master):
                        return True
                    if master in spare_cells.BLOCKS and SCAN_PORT.match(pin):
                        return True
                    if spare_cells.REPEATER.match(master) or spare_cells.HOLD.match(master):
                        following.extend(other for _, other in nets.outputs(name) if other)
            frontier = following
        return False

    def check_use(self):
        layout, start = self.layout, self.start
        nets = layout.nets
        used = [name for name in sorted(start.spares) if self.in_use(name)]
        rewired = [name for name in self.rewired() if name not in start.spares]
        scan_enables = {start.connections[name].get("SE") for name, kind in start.classes.items() if kind == "flop"}
        scan_enables.discard(None)
        problems = []
        highs = defaultdict(set)
        flops = 0
        for instance in used + rewired:
            spare = instance in start.spares
            before = start.connections.get(instance, {})
            master = layout.cells[instance]

            # a cell of the start is judged on the pins the change rewired
            for pin, net in nets.inputs(instance):
                if not spare and before.get(pin) == net:
                    continue
                drivers = nets.drivers.get(net, []) if net else []
                if not drivers:
                    problems.append(f"{instance}/{pin} open")
                    continue
                if len(drivers) > 1:
                    problems.append(f"{instance}/{pin} on {net} with {len(drivers)} drivers")
                    continue
                tie = nets.tie_driver(net)
                if tie is not None:
                    if spare_cells.TIE_LOW.match(layout.cells[tie]):
                        problems.append(f"{instance}/{pin} still on tie-low {tie}")
                    else:
                        highs[tie].add(net)
                    continue
                driver = drivers[0][0]
                gated = driver != PORT and layout.cells[driver].startswith("ICG")
                if pin == "CLK" and net not in layout.clocks and not gated:
                    problems.append(f"{instance}/CLK on {net}, neither a clock net nor a clock gate's output")
            for pin, net in nets.outputs(instance):
                if not spare and before.get(pin) == net:
                    continue
                if net is None or not nets.others(net, instance, pin):
                    problems.append(f"{instance}/{pin} drives nothing")

            if spare and spare_cells.FLOP.match(master):
                flops += 1
                enable = layout.connections[instance].get("SE")
                if enable not in scan_enables:
                    problems.append(f"{instance}/SE on {enable}, no scan enable of the start")
                if not self.reaches_chain(instance):
                    problems.append(f"{instance} feeds no scan input")

        # a tie-high wired on purpose keeps the reach and fanout of a spare's tie
        wired = 0
        for tie, tie_nets in sorted(highs.items()):
            loads = [terminal for net in tie_nets for terminal in nets.loads.get(net, [])]
            wired += len(loads)
            if len(loads) > self.rules["tie_fanout"]:
                problems.append(f"tie-high {tie} has {len(loads)} loads")
            for name, pin in loads:
                if name != PORT and tie in layout.centres and name in layout.centres:
                    distance = layout.distance(tie, name)
                    if distance > self.rules["tie_reach"]:
                        problems.append(f"{name}/{pin} {distance:.1f} um from tie-high {tie}")

        # cells the change left without a load are reported, not judged
        orphans = []
        for name in start.working():
            if name in start.spares or name not in layout.cells:
                continue
            for pin, net in start.nets.outputs(name):
                if net is None or not start.nets.others(net, name, pin):
                    continue
                now = layout.connections.get(name, {}).get(pin)
                if now is None or not nets.others(now, name, pin):
                    orphans.append(name)
                    break

        text = (f"{len(used)} spares in use and {len(rewired)} rewired cells of the start driven by logic with "
                f"their outputs used, {flops} flops on a chain, {len(highs)} tie-high cells wired on purpose to {wired} "
                f"{'input' if wired == 1 else 'inputs'}, "
                f"{len(orphans)} cells of the start left without a load{': ' + examples(orphans) if orphans else ''}")
        if not used:
            text = "no spare in use"
        if problems:
            text = f"{len(problems)} {'fault' if len(problems) == 1 else 'faults'}: {examples(problems)}"
        self.report("use", bool(used) and not problems, text)
        return used

    # after a change: spares left inside the core

    def check_place(self):
        layout = self.layout
        core = spare_cells.core_box(layout.design, layout.library)
        problems = []
        spares = sorted(self.spare_set())
        for instance in spares:
            component = layout.design.components[instance]
            if component.status not in spare_cells.PLACED or component.x is None:
                problems.append(f"{instance} not placed")
                continue
            macro = layout.library.macros[component.master]
            width, height = spare_cells.floorplan_check.placed_size(component.orientation, macro.width, macro.height)
            right = component.x + round(width * layout.units)
            top = component.y + round(height * layout.units)
            if component.x < core[0] or component.y < core[1] or right > core[2] or top > core[3]:
                problems.append(f"{instance} at ({component.x / layout.units:.3f}, "
                                f"{component.y / layout.units:.3f}) outside the core")
        text = (f"{len(spares):,} spares left, placed inside the core ({core[0] / layout.units:g}, "
                f"{core[1] / layout.units:g}) to ({core[2] / layout.units:g}, {core[3] / layout.units:g})")
        if not spares:
            text = "no spare left"
        if problems:
            text = f"{len(problems)} of {len(spares):,} spares left out of place: {examples(problems)}"
        self.report("place", bool(spares) and not problems, text)

    def summary_after(self, used):
        groups = sorted(self.groups.values(), key=lambda group: group.name)
        complete = sum(1 for group in groups if group.status == "complete")
        touched = [group for group in groups if group.status == "used"]
        whole = sum(1 for group in touched if set(group.members) <= set(group.used))
        left = self.spare_set()
        area = sum(self.layout.area(instance) for instance in left)
        misses = "unknown" if self.misses is None else f"{self.misses:,}"
        verdict = "FAIL " + ", ".join(self.failed) if self.failed else "PASS"
        print(f"spare-check {self.level} summary: {verdict}, {len(left)} spares left of {area:.1f} um2, "
              f"{len(used)} in use, {complete} of {len(groups)} groups complete, {len(touched) - whole} used in part, "
              f"{whole} used whole, {misses} counted cells without a complete group in reach")

    def summary(self, cells, area):
        groups = list(self.groups.values())
        register = sum(1 for group in groups if group.kind == "register")
        gate = len(groups) - register
        complete = sum(1 for group in groups if group.status == "complete")
        worst = "none" if self.worst is None else f"{self.worst:.1f} um"
        verdict = "FAIL " + ", ".join(self.failed) if self.failed else "PASS"
        print(f"spare-check {self.level} summary: {verdict}, {register} register and {gate} gate groups, "
              f"{cells} spare cells of {area:.1f} um2, {complete} complete groups, worst covered cell {worst}, "
              f"utilization {self.start.utilization:.2f}% before and {self.layout.utilization:.2f}% after")

    def write_list(self, path):
        layout = self.layout
        names = set(self.spare_set())
        if not self.after:
            names |= {instance for instance in layout.cells if instance.startswith("spare_")}
        with open(path, "w") as handle:
            handle.write("instance\tcell\tgroup\tx_um\ty_um\torientation\tinputs\n")
            for instance in sorted(names, key=spare_cells.port_cells.natural):
                component = layout.design.components[instance]
                match = MEMBER.match(instance)
                group = f"spare_{match.group(1)}{match.group(2)}" if match else "-"
                x = "-" if component.x is None else f"{component.x / layout.units:.3f}"
                y = "-" if component.y is None else f"{component.y / layout.units:.3f}"
                fields = [instance, component.master, group, x, y, component.orientation or "-"]
                fields += [f"{pin}={net or '-'}" for pin, net in layout.nets.inputs(instance)]
                handle.write("\t".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Judge the spare cells of a final layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF with the spares")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder, repeatable")
    parser.add_argument("--spec", required=True, help="spare group mix (spares.json)")
    parser.add_argument("--level", required=True, choices=("dsk_slice", "dsk_top"))
    parser.add_argument("--start", required=True,
                        help="DEF of the same level before the spares, or the spare layout with --after-change")
    parser.add_argument("--after-change", action="store_true",
                        help="judge a metal-only change made on the spare layout given as --start")
    parser.add_argument("--list", help="TSV of every spare cell, or of the spares left with --after-change")
    options = parser.parse_args()

    try:
        rules = read_spec(options.spec, options.level)
        layout = Layout(options.def_file, options.lef)
        start = Layout(options.start, options.lef)
    except (InputError, OSError) as error:
        print(f"spare-check {options.level} input: FAIL {error}")
        return 2

    check = SpareCheck(layout, start, rules, options.level, after=options.after_change)
    if options.after_change:
        check.check_start()
    check.check_groups()
    check.check_spread()
    check.check_ties()
    check.check_isolation()
    check.check_names()
    check.check_vt()
    if options.after_change:
        check.check_place()
        used = check.check_use()
        check.summary_after(used)
    else:
        cells, area = check.check_bounds()
        check.summary(cells, area)
    if options.list:
        try:
            check.write_list(options.list)
        except OSError as error:
            print(f"spare-check {options.level} list: FAIL {error}")
            return 2
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
