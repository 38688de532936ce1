#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_cells  # noqa: E402
from floorplan_check import InputError  # noqa: E402

GROUP = re.compile(r"^(spare_[rg]\d+)_")
NEW = re.compile(r"^eco2_\w+$")
REPEATER_TYPE = "BUFx4"
TIE_FANOUT = 8


class Gate:
    def __init__(self, name, kind, pins, line):
        self.name = name
        self.kind = kind
        self.pins = pins
        self.line = line
        self.spare = None


def read_gates(path):
    gates = []
    connects = []
    ties = []
    chain_out = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split("\t")
            where = f"{path}:{number}"
            if fields[0] == "@connect":
                if len(fields) != 3 or "=" not in fields[2]:
                    raise InputError(f"{where}: @connect takes a cell and PIN=NET")
                pin, net = fields[2].split("=", 1)
                connects.append((fields[1], pin, net, where))
            elif fields[0] == "@tie":
                if len(fields) != 3:
                    raise InputError(f"{where}: @tie takes a cell and a pin")
                ties.append((fields[1], fields[2], where))
            elif fields[0] == "@chain":
                if len(fields) != 2 or chain_out is not None:
                    raise InputError(f"{where}: one @chain line with one net")
                chain_out = fields[1]
            elif fields[0].startswith("@"):
                raise InputError(f"{where}: unknown line {fields[0]}")
            else:
                if len(fields) < 3:
                    raise InputError(f"{where}: a gate needs a name, a cell type and its pins")
                pins = {}
                near = []
                register = None
                for item in fields[2:]:
                    if item.startswith("near="):
                        near = item[len("near="):].split(",")
                        continue
                    if item.startswith("register="):
                        register = item[len("register="):]
                        continue
                    if "=" not in item:
                        raise InputError(f"{where}: {item} is not PIN=NET")
                    pin, net = item.split("=", 1)
                    if pin in pins:
                        raise InputError(f"{where}: pin {pin} given twice")
                    pins[pin] = net
                if any(gate.name == fields[0] for gate in gates):
                    raise InputError(f"{where}: gate {fields[0]} given twice")
                gates.append(Gate(fields[0], fields[1], pins, where))
                gates[-1].near = near
                gates[-1].register = register
    if not gates:
        raise InputError(f"{path}: no gate")
    return gates, connects, ties, chain_out


def apart(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser(description="ECO 2's gate list mapped onto the spares of the spare top")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--tcl", required=True, help="the connection edits, for the ECO's edit stage")
    parser.add_argument("--report", required=True, help="the spares used, by group")
    parser.add_argument("--frozen", required=True, help="sign-off's [frozen] exceptions that the mapping implies")
    parser.add_argument("--registers", required=True, help="each spare that becomes a register, with the register's name")
    parser.add_argument("--reach", type=float, default=40.0, help="a spare's greatest distance from its pins' centre, um")
    parser.add_argument("--hop", type=float, default=100.0, help="longest new wire before a repeater, um")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--group-penalty", type=float, default=20.0,
                        help="um added to a spare of a group that no other gate uses")
    options = parser.parse_args()

    design, library = spare_cells.read_layout(options.def_path, options.lef)
    cells, connections, direction = spare_cells.from_def(design, library)
    nets = spare_cells.Nets(cells, connections, direction)
    spares = spare_cells.spare_state(cells, connections, direction, nets)
    clocks = spare_cells.clock_nets(design)
    gates, connects, ties, chain_out = read_gates(options.gates)
    errors = []

    # the list names cells and nets as the netlist prints them, the layout with escaped brackets
    plain_cells = {name.replace("\\", ""): name for name in cells}
    plain_nets = {name.replace("\\", ""): name for name in nets.terminals}
    connects = [(plain_cells.get(cell, cell), pin, net, where) for cell, pin, net, where in connects]
    ties = [(plain_cells.get(cell, cell), pin, where) for cell, pin, where in ties]
    for gate in gates:
        gate.pins = {pin: plain_nets.get(net, net) for pin, net in gate.pins.items()}

    def centre(name):
        return spare_cells.centre(design.components[name], library, design.units)

    def group_of(name):
        match = GROUP.match(name)
        return match.group(1) if match else None

    # every existing net and cell the list names, and one driver for every new net
    drivers = {}
    loads = defaultdict(list)
    for gate in gates:
        gate.reused = gate.kind.startswith("=")
        if gate.reused:
            start = plain_cells.get(gate.kind[1:], gate.kind[1:])
            if start not in cells or start in spares:
                errors.append(f"{gate.line}: {gate.kind[1:]} is not a working cell of the spare top")
                continue
            masters = [cells[start]]
            gate.spare = start
        else:
            masters = sorted({cells[name] for name in spares if cells[name].startswith(gate.kind + "_ASAP7_75t_")})
        if not masters:
            errors.append(f"{gate.line}: no free spare of type {gate.kind}")
            continue
        gate.master = masters[0]
        signal = spare_cells.signal_pins(library, gate.master)
        for pin in signal:
            if pin not in gate.pins:
                errors.append(f"{gate.line}: {gate.name} leaves pin {pin} of {gate.kind} unnamed")
        for pin, net in gate.pins.items():
            if pin not in signal:
                errors.append(f"{gate.line}: {gate.kind} has no pin {pin}")
                continue
            way = direction(gate.master, pin)
            if way == "OUTPUT":
                if not NEW.match(net):
                    errors.append(f"{gate.line}: output {pin} drives {net}, which is not a new net")
                elif net in drivers:
                    errors.append(f"{gate.line}: {net} is driven twice")
                else:
                    drivers[net] = (gate, pin)
            elif net.startswith("@"):
                if net not in ("@leaf", "@chain", "@high"):
                    errors.append(f"{gate.line}: unknown net {net}")
            elif NEW.match(net):
                loads[net].append((gate, pin))
            elif net not in nets.terminals:
                errors.append(f"{gate.line}: no net {net} in the spare top")
    for cell, pin, net, where in connects:
        if cell not in cells or cell in spares:
            errors.append(f"{where}: {cell} is not a working cell of the spare top")
        elif connections[cell].get(pin) is None:
            errors.append(f"{where}: {cell}/{pin} is open or not a pin")
        if not NEW.match(net):
            errors.append(f"{where}: {net} is not a new net")
        loads[net].append((None, (cell, pin)))
    for cell, pin, where in ties:
        if cell not in cells or connections[cell].get(pin) is None:
            errors.append(f"{where}: {cell}/{pin} is not a connected pin")
    if chain_out is not None:
        loads[chain_out].append((None, ("@chain", "SI")))
    for net in sorted(set(drivers) | set(loads)):
        if net not in drivers:
            errors.append(f"new net {net} has no driver")
        elif not loads.get(net):
            errors.append(f"new net {net} has no load")
    if errors:
        raise InputError("\n".join(errors))

    # a start cell that a gate takes over loses every load of its outputs to @connect lines
    moved = {(cell, pin) for cell, pin, _, _ in connects}
    for gate in gates:
        if not gate.reused:
            continue
        for pin, net in nets.outputs(gate.spare):
            kept = [terminal for terminal in nets.loads.get(net, []) if terminal not in moved]
            if kept:
                errors.append(f"{gate.line}: {gate.spare} still drives {kept[0][0]}/{kept[0][1]} on {net}")
    if errors:
        raise InputError("\n".join(errors))

    # cells whose output a @connect or @tie leaves without a load
    for cell, pin, net, _ in connects:
        old = connections[cell][pin]
        left = [terminal for terminal in nets.loads.get(old, []) if terminal != (cell, pin)]
        taken_by_gates = any(net == old for gate in gates for net in gate.pins.values())
        if not left and not taken_by_gates:
            for driver, _ in nets.drivers.get(old, []):
                if driver != spare_cells.PORT and not any(driver == tied for tied, _, _ in ties) \
                        and not any(gate.reused and gate.spare == driver for gate in gates):
                    errors.append(f"{driver} loses its only load {cell}/{pin} and is not tied")
    if errors:
        raise InputError("\n".join(errors))

    # spares by type, and where each group stands
    free = defaultdict(list)
    for name in spares:
        if spare_cells.TIE.match(cells[name]):
            continue
        free[cells[name]].append(name)
    for master in free:
        free[master].sort()
    group_members = defaultdict(list)
    for name in cells:
        group = group_of(name)
        if group:
            group_members[group].append(name)

    # fixed points of each gate: drivers of its existing inputs and the cells its @connect nets reach
    def fixed_points(gate):
        points = []
        for pin, net in gate.pins.items():
            if net.startswith("@") or NEW.match(net):
                continue
            for driver, _ in nets.drivers.get(net, []):
                if driver != spare_cells.PORT:
                    points.append(centre(driver))
        for net in gate.pins.values():
            for other, target in loads.get(net, []):
                if other is None and target[0] != "@chain":
                    points.append(centre(target[0]))
        return points

    def linked(gate):
        others = []
        for net in gate.pins.values():
            if not NEW.match(net):
                continue
            if net in drivers and drivers[net][0] is not gate:
                others.append(drivers[net][0])
            others.extend(other for other, _ in loads.get(net, []) if other is not None and other is not gate)
        return others

    # near= places a gate by the given nets' drivers and cells alone, as on a path short of time
    def near_points(gate):
        points = []
        for item in gate.near:
            item = plain_cells.get(item, plain_nets.get(item, item))
            if item in cells:
                points.append(centre(item))
            elif item in nets.terminals:
                points.extend(centre(driver) for driver, _ in nets.drivers.get(item, []) if driver != spare_cells.PORT)
            else:
                raise InputError(f"{gate.line}: near names {item}, which is neither a cell nor a net")
        return points

    fixed = {gate.name: fixed_points(gate) for gate in gates}
    order = sorted(gates, key=lambda gate: -len(fixed[gate.name]))
    taken = {}
    target = {}
    for _ in range(6):
        for gate in order:
            if gate.reused:
                taken[gate.spare] = gate
                target[gate.name] = centre(gate.spare)
                continue
            if gate.spare:
                del taken[gate.spare]
                gate.spare = None
            if gate.near:
                points = near_points(gate)
            else:
                points = list(fixed[gate.name]) + [centre(other.spare) for other in linked(gate) if other.spare]
            if not points:
                continue
            target[gate.name] = mean(points)
            used_groups = {group_of(name) for name in taken}
            best = None
            for name in free[gate.master]:
                if name in taken:
                    continue
                cost = apart(centre(name), target[gate.name])
                if group_of(name) not in used_groups and not gate.near:
                    cost += options.group_penalty
                if best is None or cost < best[0]:
                    best = (cost, name)
            if best is None:
                raise InputError(f"{gate.line}: every spare of type {gate.kind} is taken")
            gate.spare = best[1]
            taken[gate.spare] = gate
    for gate in gates:
        if gate.spare is None:
            raise InputError(f"{gate.line}: {gate.name} has no fixed or placed neighbour to be placed by")
        distance = apart(centre(gate.spare), target[gate.name])
        if distance > options.reach:
            errors.append(f"{gate.line}: the nearest free {gate.kind} ({gate.spare}) is {distance:.1f} um from "
                          f"the centre of its pins, beyond the reach of {options.reach:.0f} um")
    if errors:
        raise InputError("\n".join(errors))

    edits = []
    created = []
    rows = []

    def new_net(name):
        if name in created or name in nets.terminals:
            raise InputError(f"net {name} exists already")
        created.append(name)
        edits.append(f"eco2_net {name}")

    def connect(cell, pin, net):
        edits.append(f"eco2_connect {{{cell}}} {pin} {net}")

    # repeaters: the BUFx4 of spare groups along the way, each hop at most options.hop, from groups
    # already used where they serve
    repeaters = [name for name in free.get(f"{REPEATER_TYPE}_ASAP7_75t_R", []) if name not in taken]
    repeated = []

    def repeat(net, start, end, label):
        here = start
        count = 0
        while apart(here, end) > options.hop:
            used_groups = {group_of(name) for name in taken}
            best = None
            for name in repeaters:
                if name in taken:
                    continue
                point = centre(name)
                step = apart(here, point)
                left = apart(point, end)
                if step > options.hop or left >= apart(here, end):
                    continue
                cost = left + (0 if group_of(name) in used_groups else options.group_penalty)
                if best is None or cost < best[0]:
                    best = (cost, name, point)
            if best is None:
                raise InputError(f"no spare {REPEATER_TYPE} within {options.hop:.0f} um on the way of {net}")
            _, name, point = best
            repeater = Gate(f"{label}_repeat{count}", REPEATER_TYPE, {}, "repeater")
            repeater.spare = name
            taken[name] = repeater
            output = f"{net}_r{count}" if NEW.match(net) else f"eco2_{label}_r{count}"
            new_net(output)
            connect(name, "A", net)
            connect(name, "Y", output)
            repeated.append((name, net, output, apart(here, point)))
            net = output
            here = point
            count += 1
        return net

    # nets first, then the gates' pins
    for net in sorted(drivers):
        new_net(net)

    def high_net(gate):
        group = group_of(gate.spare)
        ties_high = [name for name in group_members[group] if cells[name].startswith("TIEHI")]
        if not ties_high:
            raise InputError(f"{gate.line}: group {group} has no tie-high cell")
        tie = ties_high[0]
        existing = connections[tie].get("H")
        if existing is not None:
            return existing
        name = f"eco2_{group}_high"
        if name not in created:
            new_net(name)
            connect(tie, "H", name)
        return name

    # clock leaves: the nearest of the clock's own leaves by its nearest sink
    leaves = defaultdict(list)
    for name, master in cells.items():
        net = connections[name].get("CLK")
        if net in clocks and net.endswith(options.clock) and name not in spares:
            leaves[net].append(name)
    leaf_load = defaultdict(int)

    def nearest_leaf(gate):
        point = centre(gate.spare)
        ranked = sorted(leaves, key=lambda net: min(apart(point, centre(sink)) for sink in leaves[net]))
        for net in ranked:
            if leaf_load[net] < 2:
                leaf_load[net] += 1
                near = min(apart(point, centre(sink)) for sink in leaves[net])
                return net, near
        raise InputError("no clock leaf")

    # the chain link nearest the flip-flop on @chain's SI
    chain_gate = next((gate for gate in gates if gate.pins.get("SI") == "@chain"), None)
    chain = None
    if chain_gate is not None:
        if chain_out is None:
            raise InputError("an SI on @chain needs a @chain line")
        point = centre(chain_gate.spare)
        flops = [name for name, master in cells.items() if spare_cells.FLOP.match(master) and name not in spares
                 and (connections[name].get("CLK") or "").endswith(options.clock) and connections[name].get("QN")]

        def next_member(net, depth):
            for instance, pin in nets.loads.get(net, []):
                if instance == spare_cells.PORT:
                    continue
                if pin == "SI":
                    return instance, net
                if depth > 0 and re.match(r"^(BUF|HB)", cells[instance]):
                    found = next_member(connections[instance].get("Y"), depth - 1)
                    if found:
                        return found
            return None

        for name in sorted(flops, key=lambda flop: apart(point, centre(flop))):
            found = next_member(connections[name]["QN"], 4)
            if found:
                member, link = found
                chain = (name, member, link, connections[member]["SE"], apart(point, centre(name)))
                break
        if chain is None:
            raise InputError("no chain link found")

    for gate in gates:
        for pin, net in sorted(gate.pins.items()):
            if direction(gate.master, pin) == "OUTPUT":
                connect(gate.spare, pin, net)
                continue
            if net == "@leaf":
                leaf, near = nearest_leaf(gate)
                gate.leaf = (leaf, near)
                connect(gate.spare, pin, leaf)
            elif net == "@high":
                connect(gate.spare, pin, high_net(gate))
            elif net == "@chain":
                connect(gate.spare, pin, chain[2] if pin == "SI" else chain[3])
            else:
                connect(gate.spare, pin, net)

    # long nets: new nets from their driving gate, existing nets from their nearest terminal
    plans = []
    for gate in gates:
        for pin, net in gate.pins.items():
            if direction(gate.master, pin) == "OUTPUT" or net.startswith("@"):
                continue
            here = centre(gate.spare)
            if NEW.match(net):
                source = drivers[net][0]
                start = centre(source.spare)
            else:
                terminals = [centre(instance) for instance, _ in nets.terminals.get(net, [])
                             if instance != spare_cells.PORT]
                start = min(terminals, key=lambda point: apart(point, here))
            if apart(start, here) > options.hop:
                plans.append((gate.spare, pin, net, start, here))
    for cell, pin, net, where in connects:
        source = drivers[net][0]
        start = centre(source.spare)
        here = centre(cell)
        if apart(start, here) > options.hop:
            plans.append((cell, pin, net, start, here))
    for cell, pin, net, start, end in plans:
        label = re.sub(r"^eco2_", "", net) if NEW.match(net) else net.strip("_")
        last = repeat(net, start, end, label)
        connect(cell, pin, last)

    for cell, pin, net, _ in connects:
        if not any(line.startswith(f"eco2_connect {{{cell}}} {pin} ") for line in edits):
            connect(cell, pin, net)

    # pins left without a load go onto the nearest tie-low net with room, within the tie reach
    tie_loads = defaultdict(int)
    for name, master in cells.items():
        if spare_cells.TIE_LOW.match(master):
            net = connections[name].get("L")
            if net is not None:
                tie_loads[net] = sum(1 for instance, _ in nets.loads.get(net, []) if instance not in taken)
    tie_points = {connections[name].get("L"): centre(name) for name, master in cells.items()
                  if spare_cells.TIE_LOW.match(master) and connections[name].get("L")}
    for cell, pin, where in ties:
        here = centre(cell)
        ranked = sorted((net for net in tie_points if tie_loads[net] < TIE_FANOUT),
                        key=lambda net: apart(here, tie_points[net]))
        if not ranked or apart(here, tie_points[ranked[0]]) > 10.0:
            raise InputError(f"{where}: no tie-low net with room within 10 um of {cell}")
        tie_loads[ranked[0]] += 1
        connect(cell, pin, ranked[0])
        rows.append(("tie", cell, cells[cell], f"{pin} tied to {ranked[0]}", here, apart(here, tie_points[ranked[0]])))

    if chain_gate is not None:
        connect(chain[1], "SI", chain_out)

    # the edits
    with open(options.tcl, "w") as handle:
        handle.write(f"# written by scripts/eco2_map.py from {os.path.basename(options.gates)}\n")
        handle.write("\n".join(edits) + "\n")

    # the spares used, by group
    for gate in gates:
        what = " ".join(f"{pin}={net}" for pin, net in sorted(gate.pins.items()))
        rows.append((group_of(gate.spare) or "start", gate.spare, cells[gate.spare], f"{gate.name}: {what}",
                     centre(gate.spare), apart(centre(gate.spare), target[gate.name])))
    for name, net, output, step in repeated:
        rows.append((group_of(name), name, cells[name], f"repeater of {net}: A={net} Y={output}", centre(name), step))
    with open(options.report, "w") as handle:
        handle.write("group\tinstance\tcell\tbecame\tx_um\ty_um\tdistance_um\n")
        for group, name, master, what, point, distance in sorted(rows, key=lambda row: (row[0] or "start", row[1])):
            handle.write(f"{group}\t{name}\t{master}\t{what}\t{point[0]:.3f}\t{point[1]:.3f}\t{distance:.1f}\n")

    # the registers that spares become, by the names that synthesis of the RTL gives them
    with open(options.registers, "w") as handle:
        for gate in gates:
            if spare_cells.FLOP.match(gate.master) or gate.master.startswith("ICG"):
                if not gate.register:
                    raise InputError(f"{gate.line}: {gate.name} becomes a register and names none (register=)")
                handle.write(f"{gate.spare}\t{gate.register}\n")

    # the spares that become clock sinks, for sign-off's [frozen] clock tree
    sinks = [gate for gate in gates if "CLK" in gate.pins]
    with open(options.frozen, "w") as handle:
        handle.write("# generated by scripts/eco2_map.py (make eco2-frozen) from eco/eco2_gates.tsv; not edited by hand.\n# The spares that ECO 2 hangs on the clock, which the spare top did not have as clock sinks.\n")
        handle.write("[frozen]\n")
        handle.write("except = [" + ", ".join(f'"{gate.spare}"' for gate in sinks) + "]\n")
        reason = "; ".join(f"{gate.spare} becomes {gate.name} on {gate.pins['CLK'] if gate.pins['CLK'] != '@leaf' else gate.leaf[0]}"
                           for gate in sinks)
        handle.write(f'reason = "spare cells of the spare top that the change takes as clock sinks, in their places: {reason}"\n')

    groups = sorted({group_of(gate.spare) for gate in gates if not gate.reused} | {group_of(name) for name, _, _, _ in repeated})
    print(f"eco2-map: {len(gates)} gates and {len(repeated)} repeaters on spares of {len(groups)} groups ({', '.join(groups)})")
    for gate in gates:
        extra = f", leaf {gate.leaf[0]} {gate.leaf[1]:.1f} um" if hasattr(gate, "leaf") else ""
        print(f"  {gate.name}: {gate.spare} ({cells[gate.spare]}), {apart(centre(gate.spare), target[gate.name]):.1f} um "
              f"from its pins' centre{extra}")
    for name, net, output, step in repeated:
        print(f"  repeater {name} on {net}, hop {step:.1f} um")
    if chain:
        print(f"  chain: after {chain[0]} ({chain[4]:.1f} um), ahead of {chain[1]} on {chain[2]}, scan enable {chain[3]}")
    print(f"  {len(created)} new nets, {sum(1 for line in edits if line.startswith('eco2_connect'))} pin edits")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL eco2-map: {error}")
        sys.exit(1)
