#!/usr/bin/env python3
import argparse
import copy
import os

UNITS = 1000
SITE = 0.054
ROW = 0.27
ORIGIN = 1.08
ROWS = 68
SITES = 1630
DIE = (90.0, 20.0)
VT = "L"

WIDTH = {
    "SDFHx1": 1.35, "ICGx1": 0.972, "AND4x1": 0.378, "AND2x2": 0.324, "OR2x2": 0.324, "AO21x1": 0.324,
    "AO22x1": 0.486, "INVx1": 0.162, "BUFx4": 0.378, "BUFx2": 0.27, "HB1xp67": 0.216, "HB4xp67": 0.378,
    "TIEHIx1": 0.162, "TIELOx1": 0.162, "TAPCELL": 0.108, "FILLERxp5": 0.054, "NAND2xp5": 0.216,
    "XOR2xp5": 0.486,
}
INPUTS = {
    "SDFHx1": ["CLK", "D", "SE", "SI"], "ICGx1": ["CLK", "ENA", "SE"], "AND4x1": ["A", "B", "C", "D"],
    "AND2x2": ["A", "B"], "OR2x2": ["A", "B"], "AO21x1": ["A1", "A2", "B"], "AO22x1": ["A1", "A2", "B1", "B2"],
    "INVx1": ["A"], "BUFx4": ["A"], "HB1xp67": ["A"], "HB4xp67": ["A"],
}
OUTPUT = {"SDFHx1": "QN", "ICGx1": "GCLK", "TIEHIx1": "H", "TIELOx1": "L"}

REGISTER = [("flop", "SDFHx1", 2), ("gate", "ICGx1", 1), ("decode", "AND4x1", 1), ("and", "AND2x2", 2),
            ("or", "OR2x2", 2), ("aoi", "AO21x1", 2), ("mux", "AO22x1", 1), ("inv", "INVx1", 2),
            ("buf", "BUFx4", 2), ("hold", "HB1xp67", 2), ("hold", "HB4xp67", 2), ("high", "TIEHIx1", 1)]
GATE = [("buf", "BUFx4", 2), ("inv", "INVx1", 2), ("hold", "HB1xp67", 2), ("hold", "HB4xp67", 1),
        ("and", "AND2x2", 1), ("or", "OR2x2", 1), ("high", "TIEHIx1", 1)]


def master(cell, vt=VT):
    # the clock gate is the design's own type at both levels
    return f"{cell}_ASAP7_75t_{'L' if cell == 'ICGx1' else vt}"


class Layout:
    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.use = {}
        self.ports = {}
        self.taken = {}

    def place(self, name, cell, x, row):
        # first free sites at or right of x
        site = round((x - ORIGIN) / SITE)
        width = round(WIDTH[cell] / SITE)
        taken = self.taken.setdefault(row, [])
        for first, last in sorted(taken):
            if site < last and first < site + width:
                site = last
        taken.append((site, site + width))
        self.cells[name] = [master(cell), ORIGIN + site * SITE, ORIGIN + row * ROW, "N" if row % 2 == 0 else "FS"]

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def port(self, name, direction, net, side):
        self.ports[name] = (direction, net, side)
        self.connect(net, "PIN", name)

    def disconnect(self, instance, pin):
        for terminals in self.nets.values():
            if (instance, pin) in terminals:
                terminals.remove((instance, pin))

    def remove(self, instance):
        del self.cells[instance]
        for terminals in self.nets.values():
            terminals[:] = [terminal for terminal in terminals if terminal[0] != instance]

    def write(self, path, note):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
                 f"# written by tests/cases/spares_cases.py: {note}", "DESIGN dsk_slice ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;",
                 f"DIEAREA ( 0 0 ) ( {round(DIE[0] * UNITS)} {round(DIE[1] * UNITS)} ) ;"]
        for row in range(ROWS):
            lines.append(f"ROW ROW_{row} asap7sc7p5t {round(ORIGIN * UNITS)} {round((ORIGIN + row * ROW) * UNITS)} "
                         f"{'N' if row % 2 == 0 else 'FS'} DO {SITES} BY 1 STEP {round(SITE * UNITS)} 0 ;")
        lines.append(f"COMPONENTS {len(self.cells)} ;")
        for name, (cell, x, y, orientation) in self.cells.items():
            status = "FIXED" if cell.startswith("TAPCELL") else "PLACED"
            lines.append(f"    - {name} {cell} + {status} ( {round(x * UNITS)} {round(y * UNITS)} ) {orientation} ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.ports)} ;")
        for name, (direction, net, (x, y)) in self.ports.items():
            lines.append(f"    - {name} + NET {net} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {round(x * UNITS)} "
                         f"{round(y * UNITS)} ) N ;")
        lines.append("END PINS")
        nets = {net: terminals for net, terminals in self.nets.items() if terminals}
        lines.append(f"NETS {len(nets)} ;")
        for net, terminals in nets.items():
            text = " ".join(f"( {instance} {pin} )" for instance, pin in terminals)
            use = f" + USE {self.use[net]}" if net in self.use else ""
            lines.append(f"    - {net} {text}{use} ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def working(layout):
    # ports
    for bit in range(4):
        layout.port(f"d_in[{bit}]", "INPUT", f"d_in[{bit}]", (0.0, 4.0 + 4 * bit))
    layout.port("clk", "INPUT", "clk", (30.0, DIE[1]))
    layout.port("scan_en", "INPUT", "scan_en", (0.0, 19.0))
    layout.port("scan_in[0]", "INPUT", "scan_in[0]", (0.0, 1.0))
    layout.port("scan_out[0]", "OUTPUT", "scan_out[0]", (DIE[0], 1.0))
    for bit in range(2):
        layout.port(f"q_out[{bit}]", "OUTPUT", f"q_out[{bit}]", (DIE[0], 8.0 + 4 * bit))
    layout.use["clk"] = "CLOCK"

    # taps
    for row in range(ROWS):
        for x in (1.08, 60.0):
            layout.place(f"TAP_{row}_{round(x)}", "TAPCELL", x, row)

    # port buffers
    for bit in range(4):
        layout.place(f"input{bit}", "BUFx2", 9.0, 10 + 12 * bit)
        layout.connect(f"d_in[{bit}]", f"input{bit}", "A")
        layout.connect(f"in{bit}", f"input{bit}", "Y")
    layout.place("input_se", "BUFx2", 9.0, 62)
    layout.connect("scan_en", "input_se", "A")
    layout.connect("se", "input_se", "Y")
    layout.place("input_si", "BUFx2", 9.0, 4)
    layout.connect("scan_in[0]", "input_si", "A")
    layout.connect("si", "input_si", "Y")

    # clock
    layout.place("clkbuf_0", "BUFx4", 30.0, 40)
    layout.connect("clk", "clkbuf_0", "A")
    layout.connect("clk_leaf", "clkbuf_0", "Y")
    layout.use["clk_leaf"] = "CLOCK"
    layout.place("u_gate", "ICGx1", 32.0, 20)
    layout.connect("clk_leaf", "u_gate", "CLK")
    layout.connect("in0", "u_gate", "ENA")
    layout.connect("se", "u_gate", "SE")
    layout.connect("gclk", "u_gate", "GCLK")
    layout.use["gclk"] = "CLOCK"

    # logic
    pool = [f"in{bit}" for bit in range(4)]
    previous = "in3"
    for index in range(48):
        cell = ("NAND2xp5", "XOR2xp5", "INVx1")[index % 3]
        layout.place(f"g{index}", cell, 10.0 + index * 0.8, 6 + (index * 7) % 56)
        layout.connect(previous, f"g{index}", "A")
        if cell != "INVx1":
            layout.connect(pool[index % len(pool)], f"g{index}", "B")
        previous = f"g{index}_y"
        layout.connect(previous, f"g{index}", "Y")
        if index % 6 == 5:
            pool.append(previous)

    # a constant of the design, held by its own tie
    layout.place("tie_0", "TIELOx1", 21.0, 30)
    layout.connect("const0", "tie_0", "L")
    layout.place("g48", "NAND2xp5", 22.0, 30)
    layout.connect("g47_y", "g48", "A")
    layout.connect("const0", "g48", "B")
    layout.connect("g48_y", "g48", "Y")

    # hold cells and flops on one scan chain
    chain = "si"
    for index in range(8):
        data = ("g48_y", "g47_y", "g41_y", "g35_y", "g29_y", "g23_y", "g17_y", "g11_y")[index]
        layout.place(f"f{index}", "SDFHx1", 14.0 + 4.5 * index, 14 + 5 * index)
        if index < 2:
            layout.place(f"hold{index}", "HB1xp67", 12.0 + 4.5 * index, 14 + 5 * index)
            layout.connect(data, f"hold{index}", "A")
            data = f"hold{index}_y"
            layout.connect(data, f"hold{index}", "Y")
        layout.connect(data, f"f{index}", "D")
        layout.connect("gclk" if index >= 6 else "clk_leaf", f"f{index}", "CLK")
        layout.connect("se", f"f{index}", "SE")
        layout.connect(chain, f"f{index}", "SI")
        chain = f"q{index}"
        layout.connect(chain, f"f{index}", "QN")
    for bit in range(2):
        layout.place(f"output{bit}", "BUFx2", 50.0, 28 + 6 * bit)
        layout.connect(f"q{6 + bit}", f"output{bit}", "A")
        layout.connect(f"q_out[{bit}]", f"output{bit}", "Y")
    layout.place("output_so", "BUFx2", 50.0, 4)
    layout.connect("q7", "output_so", "A")
    layout.connect("scan_out[0]", "output_so", "Y")

    # fill
    for row in (0, 67):
        for index in range(10):
            layout.place(f"FILLER_{row}_{index}", "FILLERxp5", 5.0 + index * 0.054, row)


def group(layout, name, mix, x, row):
    members = []
    for role, cell, count in mix:
        start = sum(1 for member, _ in members if member.rsplit("_", 1)[1].rstrip("0123456789") == role)
        for index in range(count):
            members.append((f"{name}_{role}{start + index}", cell))
    for number, (instance, cell) in enumerate(members):
        layout.place(instance, cell, x, row + number % 4)
        if cell in OUTPUT:
            layout.connect(f"{instance}_{OUTPUT[cell].lower()}", instance, OUTPUT[cell])
        else:
            layout.connect(f"{instance}_y", instance, "Y")

    # eight inputs to a tie, placed beside them
    inputs = [(instance, pin) for instance, cell in members for pin in INPUTS.get(cell, [])]
    for index in range(0, len(inputs), 8):
        tie = f"{name}_low{index // 8}"
        net = f"{name}_tie{index // 8}"
        layout.place(tie, "TIELOx1", x, row + (index // 8) % 4)
        layout.connect(net, tie, "L")
        for instance, pin in inputs[index:index + 8]:
            layout.connect(net, instance, pin)


def spares(layout):
    group(layout, "spare_r00", REGISTER, 18.0, 34)
    group(layout, "spare_r01", REGISTER, 36.0, 34)
    group(layout, "spare_g00", GATE, 28.0, 8)


def tie_net(layout, instance, pin):
    for net, terminals in layout.nets.items():
        if (instance, pin) in terminals:
            return net
    raise KeyError(f"{instance}/{pin}")


def change(layout):
    # a spare flop at the end of the chain, its data from a spare AND of two working nets
    for pin in ("A", "B"):
        layout.disconnect("spare_r00_and0", pin)
    layout.connect("in1", "spare_r00_and0", "A")
    layout.connect("g5_y", "spare_r00_and0", "B")
    for pin in ("CLK", "D", "SE", "SI"):
        layout.disconnect("spare_r00_flop0", pin)
    layout.connect("clk_leaf", "spare_r00_flop0", "CLK")
    layout.connect("spare_r00_and0_y", "spare_r00_flop0", "D")
    layout.connect("se", "spare_r00_flop0", "SE")
    layout.connect("q7", "spare_r00_flop0", "SI")
    layout.disconnect("output_so", "A")
    layout.connect("spare_r00_flop0_qn", "output_so", "A")

    # a spare AND as a buffer into g19, its B on the group's tie-high
    for pin in ("A", "B"):
        layout.disconnect("spare_r00_and1", pin)
    layout.connect("g11_y", "spare_r00_and1", "A")
    layout.connect("spare_r00_high0_h", "spare_r00_and1", "B")
    layout.disconnect("g19", "B")
    layout.connect("spare_r00_and1_y", "g19", "B")


def changes(good):
    found = {}
    eco = copy.deepcopy(good)
    change(eco)
    found["spares_eco_good"] = (eco, "spare_r00_flop0, and0, and1 and high0 in use, metal only")

    def case(name, note):
        layout = copy.deepcopy(eco)
        found[name] = (layout, note)
        return layout

    layout = case("spares_eco_tied_input", "spare_r00_and0 B left on its tie-low")
    layout.disconnect("spare_r00_and0", "B")
    layout.connect(tie_net(good, "spare_r00_and0", "B"), "spare_r00_and0", "B")

    layout = case("spares_eco_open_spare", "spare_r01_or0 A cut open, the cell still spare")
    layout.disconnect("spare_r01_or0", "A")

    layout = case("spares_eco_tie_far", "spare_r00_or0 A moved to the tie of spare_r01_hold3, 18 um away")
    layout.disconnect("spare_r00_or0", "A")
    layout.connect(tie_net(good, "spare_r01_hold3", "A"), "spare_r00_or0", "A")

    layout = case("spares_eco_tie_fanout", "spare_r01_and1 A moved to a tie that holds eight inputs")
    layout.disconnect("spare_r01_and1", "A")
    layout.connect(tie_net(good, "spare_r01_and0", "A"), "spare_r01_and1", "A")

    layout = case("spares_eco_no_scan_enable", "spare_r00_flop0 SE on in2, no scan enable")
    layout.disconnect("spare_r00_flop0", "SE")
    layout.connect("in2", "spare_r00_flop0", "SE")

    layout = case("spares_eco_moved", "f3 moved four sites")
    layout.cells["f3"][1] += 4 * SITE

    layout = case("spares_eco_added", "a new buffer eco_buf0 on the B input of spare_r00_and0")
    layout.place("eco_buf0", "BUFx2", 20.0, 30)
    layout.disconnect("spare_r00_and0", "B")
    layout.connect("g5_y", "eco_buf0", "A")
    layout.connect("eco_buf0_y", "eco_buf0", "Y")
    layout.connect("eco_buf0_y", "spare_r00_and0", "B")

    layout = case("spares_eco_removed", "fill FILLER_0_3 removed")
    layout.remove("FILLER_0_3")

    layout = case("spares_eco_resized", "g2 grown from INVx1 to INVx2")
    layout.cells["g2"][0] = master("INVx2")
    return found


def cases():
    start = Layout()
    working(start)
    good = copy.deepcopy(start)
    spares(good)
    found = {"spares_start": (start, "the layout before the spares"),
             "spares_good": (good, "two register groups and a gate group, complete and tied")}

    def case(name, note):
        layout = copy.deepcopy(good)
        found[name] = (layout, note)
        return layout

    layout = case("spares_open_input", "spare_r00_and0 B left open")
    layout.disconnect("spare_r00_and0", "B")

    layout = case("spares_no_clock_gate", "spare_r01 without its clock gate")
    layout.remove("spare_r01_gate0")

    layout = case("spares_output_used", "spare_r00_and1 Y drives g19 B, its inputs still tied")
    layout.disconnect("g19", "B")
    layout.connect("spare_r00_and1_y", "g19", "B")

    layout = case("spares_half_used", "spare_r00_or0 A on in1 and Y into g21 B, B still tied")
    layout.disconnect("spare_r00_or0", "A")
    layout.connect("in1", "spare_r00_or0", "A")
    layout.disconnect("g21", "B")
    layout.connect("spare_r00_or0_y", "g21", "B")

    layout = case("spares_far_flop", "f3 moved 50 um from both register groups")
    layout.cells["f3"][1] = ORIGIN + round((86.0 - ORIGIN) / SITE) * SITE

    layout = case("spares_clock_input", "spare_g00_buf0 A on the clock net clk_leaf")
    layout.disconnect("spare_g00_buf0", "A")
    layout.connect("clk_leaf", "spare_g00_buf0", "A")

    layout = case("spares_scan_tie", "the scan enable of f0 held by the tie of spare_r00_flop0")
    net = tie_net(layout, "spare_r00_flop0", "SE")
    layout.disconnect("f0", "SE")
    layout.connect(net, "f0", "SE")

    layout = case("spares_tie_far", "spare_r01_low1 placed 15 um from its loads")
    layout.cells["spare_r01_low1"][1] += 15.012

    layout = case("spares_tie_fanout", "spare_r00_low0 holds nine inputs")
    layout.disconnect("spare_r00_and0", "A")
    layout.connect(tie_net(layout, "spare_r00_flop0", "CLK"), "spare_r00_and0", "A")

    layout = case("spares_slvt", "spare_g00_inv0 of the SLVT flavour")
    layout.cells["spare_g00_inv0"][0] = master("INVx1", "SL")

    layout = case("spares_unnamed", "spare_g00_or0 renamed extra_or0, still in spare state")
    layout.cells["extra_or0"] = layout.cells.pop("spare_g00_or0")
    for terminals in layout.nets.values():
        terminals[:] = [("extra_or0" if instance == "spare_g00_or0" else instance, pin)
                        for instance, pin in terminals]

    found.update(changes(good))
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the spare check's layouts.")
    parser.add_argument("--out", default=os.path.dirname(os.path.abspath(__file__)))
    options = parser.parse_args()
    for name, (layout, note) in cases().items():
        layout.write(os.path.join(options.out, f"{name}.def"), note)


if __name__ == "__main__":
    main()
