# Salema-DSK

Salema-DSK is the fabric deskew and path equalizer of an OTN switch chip. Cells arrive on 16 fabric links, one 100-bit word per link and core cycle, after crossing up to 64 fabric paths of different latency. Each data word waits in a delay line of its link until its release time (send time plus the programmed fabric latency), and every four links leave together as one aligned 400-bit group. Probe words measure the paths into a 1,024-record path-latency table, from which the block builds the 512-flow path-selection table that the ingress sprayer reads over its lookup port. The block runs at 1.0625 GHz or, in its faster grade, 1.125 GHz on ASAP7, with each delay line on four `fakeregfile_64x64` register files. It is built in two levels: a slice of four links (`dsk_slice`, 16 register files) hardened once and placed four times, and the top (`dsk_top`, eight `fakeram_256x64`).

![The routed top with its four slices](doc/images/dsk_top.png)

![The top after ECO 1, with the 444 cells that the ECO added marked in red (make picture-top-eco1)](doc/images/dsk_top_eco1.png)

![Release 1.5's top with its 752 spare cells marked in red (make picture-spares)](doc/images/dsk_top_spares.png)

![The top after ECO 2, with the 23 cells that the change uses marked in red (make picture-top-eco2)](doc/images/dsk_top_eco2.png)

## Targets and results

The block has one layout of each level and two speed grades, 1062 (1.0625 GHz, 0.941 ns) and 1125 (1.125 GHz, 0.888 ns), and both levels are signed off in both. The table gives release 1.6: release 1.5's slice with spare cells and the top after ECO 2, a metal-only change of release 1.5's spare top (`runs/eco2.rst`). Every figure is from release 1.6's recorded run in a clean checkout, `make signoff-slice` at commit ab78eda and `make signoff-top` and `make signoff-checks` at cbeb82e with `SIGNOFF_FLAGS="--record -j 5"` (slice) or `"--record -j 7"` (top) and `SIGNOFF_JOBS=2`, whose records are commit 1cb3f0b, and its own checks (`runs/release_1.6.rst`), unless the row names another run. Sign-off runs are `signoff run signoff/NAME.toml`, with NAME `dsk_slice_spares` and `dsk_top_eco2` for grade 1062 and `dsk_slice_1125_spares` and `dsk_top_1125_eco2` for grade 1125. Releases 1.3 to 1.5 are in their own sections below; run records are in `runs/`.

| Target | Limit | Slice, 1062 / 1125 | Top, 1062 / 1125 | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 0.941 ns / 0.888 ns, slack >= 0 | +104.6 / +51.6 ps | +107.7 / +54.7 ps; flat across both levels +92.7 / +39.7 ps | each configuration's sign-off run; flat: `make flat-timing-eco2-1062`, `-1125` |
| Hold at FF | slack >= 0; the top after ECO 2 at least +5 ps (goal) | +2.4 ps in both (shift; +8.8 ps functional) | +9.9 ps in both; +10.0 ps flat | as above |
| Sustained throughput | 1.7 / 1.8 Tb/s | 1,700.3 / 1,801.8 Gb/s | 1,700.3 / 1,801.8 Gb/s (ECO 2's bench) | bench `+test=workload` at each grade's period |
| Link word to egress beyond L | at most 6 cycles | 5 | 5 | bench `+test=workload`, both grades |
| Lookup request to mask | at most 4 cycles | 3 | 3 | bench `+test=workload`, both grades |
| Drops and late words in the workload | 0 | 0 and 0 | 0 and 0 | bench `+test=workload`, both grades |
| Die area | at most 11,250 um2 slice; top at most 88,000 um2 (grade 1062) and 76,500 um2 (grade 1125), locked; top at most 78,000 um2 (the project's target) | 11,238.7 um2 (97.254 x 115.56 um) | 76,453 um2 (429.03 x 178.2 um) | goal of each sign-off run; the 78,000 um2 target: `scripts/floorplan_check.py` (`make signoff-own-eco2`) |
| Top aspect | 2.4 to 2.6 |  | 2.41 | `scripts/floorplan_check.py` |
| Top's share of each path into and out of a slice | within the slice's budgets (`doc/plan.rst`, *Timing budgets*) |  | link 72.4 of 110 ps, into a slice 377.5 of 420, out of one 347.7 of 375, egress 61.4 of 80; every minimum met | `make budgets-top-eco2` |
| The top's load on each slice output | at most the slice's 35 fF (read data, probe reports, events) and 25 fF (the rest) |  | worst 31.9 fF (read bus), 27.1 fF (probe reports), 19.7 fF (egress), 17.4 fF (scan), 16.5 fF (events) of 1,904 pins | `make slice-loads-eco2` |
| Port buffers | drive cells, no cell of the list of cells not to use at a port | `BUFx2` and `BUFx3` (`BUFx6f` on one input), 16 tie cells on the read bus's constant half | `BUFx2` to `BUFx6f` | `scripts/port_cells.py` (`make port-cells-spares`, `port-cells-eco2`) |
| SLVT share of cells | at most 28% | 0.5% | 13.7% | `scripts/slvt_share.py`, spares aside |
| Static IR drop per rail | 1% slice, 2% top | VDD 0.74 / 0.79%, VSS 0.70 / 0.74% | VDD 1.36 / 1.44%, VSS 1.73 / 1.84% | each configuration's sign-off run |
| Power at TT, workload |  | 116.7 / 123.6 mW | 500.3 / 530.1 mW, the slices' included | each configuration's sign-off run |
| Port-register skew | 5% of the period, 47.05 / 44.4 ps | 20.6 ps | 6.4 ps (`core_clk`), 6.5 ps (`ring_clk`, of 250) | each sign-off run's clocks check |
| Slice utilization | 56% at freeze, at most 56.8% with the spares | 56.5% |  | sign-off run; `make spares-check-slice` |
| Channels between slices | at most 10 um |  | 9.88 um | `scripts/floorplan_check.py` |
| Withdrawn macro in netlists and GDS | none | none | none | `scripts/release_check.py` |
| Cells | about 24,000 a slice, 16,000 top, about 112,000 in all | 14,786 working, 1,372 of them hold cells, and 303 spares | 15,810 working, 1,041 of them hold cells, 22 spares in use and 730 left | each level's sign-off run, taps and fill aside; `make spares-check-slice spares-check-eco2` |
| Spare groups, within 40 um of every cell | at most 5% of the cells, 0.5% (slice) and 1% (top) of the core; after a change reported, not a target | 9 register and 2 gate groups, 2.05%, 0.27%, worst 36.8 um | release 1.5: 20 register and 11 gate groups, 4.76%, 0.09%, worst 36.8 um; after ECO 2: 24 of 31 groups complete, 2,086 of 15,658 counted cells without one in reach (open) | `make spares-check-slice spares-check-top spares-check-eco2` |
| ECO 2 in metal only | no cell added, removed, resized or moved (goals); paths through a touched cell +20 ps at 0.888 ns; other endpoints' worst within 2 ps |  | 0, 0, 0, 0 cells; 62 nets rerouted; least touched path +41.8 ps; others +40.1 to +39.7 ps at the top and flat | sign-off's frozen check and goals; `make eco2-paths` |
| Mutants caught | 85%, control 70% | 96.7%, 100% | 96.7%, 90% | each level's sign-off run |
| Coverage, lines and branches | 90% each | 100%, 100% | 99.7%, 98.9% | as above |

The block holds 4 x 14,786 + 15,810 = 74,954 working cells, or 92,548 with the taps (4 x 303 + 752 = 1,964 spares aside, 22 of them in use after ECO 2), against the planned 112,000 (4 x 24,000 + 16,000). It stands below the plan at `DELAY_DEPTH` 128, the deepest line that the requirements allow, because only the occupancy bits and the entry arithmetic grow with the depth, while the register files, the four 100-bit pipelines of a slice and the counters do not (`doc/plan.rst`, *Sizing and freeze*). The 72 macros (64 register files and 8 RAMs) are as planned.

Both levels are signed off in both grades: each of release 1.6's four configurations gives SIGNOFF PASS with nothing pending, in its whole run with `--record` and in its release run. The top is judged on its main bench; the runs at `DELAY_DEPTH` 96 are the project's own regression of the depth range, in `make bench` and in CI. The RTL is frozen at commit 4653937 (`doc/plan.rst`, *Sizing and freeze*). The memory views are typical only, so timing, power and IR figures that involve the memories are estimates.

## Release 1.6

Release 1.6 adds ECO 2, a lookup-invalid status, to the top: `STATUS` bit 7 is set by a lookup that is answered with a zero mask because the flow-table copy that it reads has no valid flag (after a core reset until the first swap, and after a write of `FABRIC_LATENCY` or `CHIP_TIME` until the next swap), and `IRQ_ENABLE` bit 7 selects it into `ring_irq` (`doc/interface.rst`, *Lookup-invalid status (ECO 2)*). The top is released with spare cells, so the change is made in the metal and via layers of release 1.5's final top alone (`runs/eco2.rst`, `doc/plan.rst` *ECO 2*):

- `eco/eco2_rtl.patch` and `eco/eco2_tb.patch` apply after ECO 1's patches to a copy in `build/eco2/src` (`make eco2-src`). Synthesis of the twice-patched RTL is sign-off's reference; `make equivalence-eco2` leaves open against ECO 1's RTL exactly the two new registers, the new clock gate, `core_irq` and `top_read_data[7]`.
- `eco/eco2_gates.tsv` writes the change as 21 gates in the spare top's own forms on named nets of its netlist. `scripts/eco2_map.py` checks it against the spare top and gives each gate a free spare: 22 spares of 7 groups, two of them repeaters, and read data bit 7's old inverter, which the new term's `NAND2x1` replaces at the bit's last gate. E loads through a hold term, because sign-off counts a spare clock gate wired into the tree as a cell added.
- The edits are proved equal to the synthesis before routing (`make eco2-edit-equivalence`), only the touched nets are routed again, and the final files are written into `build/dsk_top_eco2`. S and E join chain 2 (374 flip-flops). No cell of the spare top, fill included, is added, removed, moved or resized; 13 masks change, M1 to M7 and V1 to V6.
- The slice is not touched.

| | Release 1.5 top, 1062 / 1125 | Release 1.6 top, 1062 / 1125 |
|---|---|---|
| Setup at SS, top / flat | +108.2 / +55.2 ps; flat +93.1 / +40.1 ps | +107.7 / +54.7 ps; flat +92.7 / +39.7 ps |
| Hold at FF, top / flat | +9.9 ps; flat +10.0 ps | +9.9 ps; flat +10.0 ps |
| Paths through a cell that the change touches, at 0.888 ns |  | least +41.8 ps (E's data), read data bit 7 +43.7 ps, `IRQ_ENABLE` bit 6 +51.2 ps (+107.3 before) |
| Power at TT; static drop | 500.3 / 530.1 mW; 1.73 / 1.84% | 500.3 / 530.1 mW; 1.73 / 1.84% |
| Port-register skew in func, `core_clk`; worst clock-pin slew at TT | 6.9 ps; 46.6 ps | 6.4 ps; 50.4 ps |
| Frozen check: cells added, removed, resized, moved; nets rerouted | 721, 0, 0, 0; 190 | 0, 0, 0, 0; 62 |
| Spares left; groups complete | 752; 31 of 31 | 730; 24 of 31 |
| Mutants caught; coverage, lines and branches | 96.7% / 90%; 99.7% / 98.9% | 96.7% / 90%; 99.7% / 98.9% |

Every release 1.6 figure is from its recorded run (`runs/release_1.6.rst`): the four configurations give SIGNOFF PASS with nothing pending, 30 checks for each slice and 31 for each top, as they do in their release runs at 1cb3f0b (31 and 32 checks, record 22 of 22, goals 11 of 11 for each top), and the own checks pass (7 of 7: flat timing at both periods, the four-state run of the twice-patched RTL, scan shift of both levels, and `make signoff-own-eco2` with the ECO's own targets). The twice-patched bench passes at both periods, on the RTL and, in sign-off's gate-level runs, on the ECO's netlist. The locked bench and ECO 1's bench, run unchanged on the twice-patched RTL, fail nine of their twelve runs each, every one on `STATUS` or `IRQ_ENABLE` bit 7 or on `ring_irq` where bit 7 is enabled (`runs/eco2.rst`, *Benches*). CI runs the lock, design, bench, coverage and mutants of `dsk_top_eco2` and leaves out ECO 1's bench, coverage and mutants, which `make signoff-1.4` and `make signoff-1.5` still run; with its six function runs side by side it took 918 s on a clean clone of e082d47 (`runs/release_1.6.rst`, *CI*).

Still open after release 1.6: 2,086 counted cells of the top have no complete spare group within 40 um; `IRQ_ENABLE` bit 6 keeps +51.2 ps at 0.888 ns after the change's two taps on its select and enable; and the items of release 1.5 below.

Releases 1.3 to 1.5 are rebuilt from this commit by make, which builds each exactly, since ECO 2 writes into build folders of its own: `make signoff-1.5` rebuilds release 1.5's spare slice and spare top and runs its four configurations and own checks, `make signoff-1.4` release 1.4's six, and `make handoff` writes the sets of releases 1.3 to 1.6 side by side.

## Release 1.5

Release 1.5 adds spare cells to both levels, so that the next functional fix after tape-out can be made in the metal and via layers alone. ECO 1 had to place 444 cells and change every layer of the top, because neither level had spares. A scripted stage (`flow/common/spares.tcl`) adds them to release 1.3's final slice and to the final top after ECO 1 as make rebuilds them (`runs/spares.rst`, `doc/plan.rst` *Spare cells*, `doc/integration.rst` *Spare cells*):

- A register group holds what a change the size of ECO 1's `STATUS` bit 6 needs, in the netlist's own forms (two scan flip-flops, a clock gate, the decode, clear, read-back and interrupt gates, six delay cells, repeaters and a spare tie-high), with six tie-low cells for its 47 inputs. A gate group of ten cells serves the bands of port buffers and hold cells. Every input is tied low within 10 um, no output drives a net, and no spare is on a clock net or a chain.
- `scripts/spare_plan.py` places the groups so that every flip-flop and gate lies within 40 um of a complete register group, and every port buffer and hold cell within 40 um of a group of either kind. The slice has 9 register and 2 gate groups (303 cells, 28.7 um2), in its master, so every copy carries them. The top has 20 and 11 (752 cells, 69.1 um2).
- The stage removes the fill under each group's window only, places the groups into the freed sites with every start cell locked, routes the tie nets and fills the windows again. No start cell moved, changed or was removed. The slice's views are written again, its abstract is unchanged byte for byte, and the top merges the new slice GDS.
- The checks that count flip-flops, chains or cells tell a spare by its state (every input tied, no load) and not by its name, so a spare brought into use is held to every rule of a working cell. `make spares-check-slice spares-check-top` judge the spares' own targets.
- A change in metal only, `STATUS` and `IRQ_ENABLE` bit 7 from one group, was made as a trial on a copy of the spare top (`make spares-trial-top`, not released). Sign-off's frozen check with `base_layers` kept passes, with 0 cells added, moved or removed.

`rtl/`, `tb/`, `eco/` and every script that builds releases 1.3 and 1.4 are unchanged, and `tb/` equals the lock.

| | Release 1.4, 1062 / 1125 | Release 1.5, 1062 / 1125 |
|---|---|---|
| Slice setup at SS; hold at FF | +104.6 / +51.6 ps; +2.3 ps | +104.6 / +51.6 ps; +2.4 ps |
| Top setup at SS; hold at FF | +108.2 / +55.2 ps; +10.0 ps | +108.2 / +55.2 ps; +9.9 ps |
| Flat setup at SS; hold at FF | +93.1 / +40.1 ps; +10.1 ps | +93.1 / +40.1 ps; +10.0 ps |
| Power at TT, slice / top | 116.7 / 500.3 mW; 123.6 / 530.1 mW | 116.7 / 500.3 mW; 123.6 / 530.1 mW |
| Static drop, slice / top, VDD and VSS | 0.74, 0.70 / 1.36, 1.73%; 0.79, 0.74 / 1.44, 1.84% | the same |
| Slice utilization | 56.3% | 56.5% |
| Cells, slice / top (taps and fill aside) | 14,786 / 15,810 | the same, and 303 / 752 spares |
| Start nets routed again, slice / top |  | 18 / 48, each beside a new tie net |

Every release 1.5 figure is from `make signoff SIGNOFF_FLAGS="--record -j 7" SIGNOFF_JOBS=2` on a clean clone of a52833b (`runs/release_1.5.rst`): the four configurations give SIGNOFF PASS with nothing pending, as they do in their release runs at a4e7e98 (31 checks for each slice and 32 for each top), and the own checks of both spare layouts pass (flat timing at both periods, four-state run, scan shift of both levels, release check, SLVT share, floorplan, port cells, budgets and loads of every slice copy, the spare checks and the rerouted nets). Setup moved by at most 0.004 ps and hold by at most 0.1 ps (flat) at any level and grade. Release 1.4's figures are from its recorded run (`runs/release_1.4.rst`).

Releases 1.3 and 1.4 are rebuilt from this commit by make, which builds them exactly, since the spare stage writes into build folders of its own: `make signoff-1.4` builds release 1.3's slice and top and the top after ECO 1 and runs release 1.4's six configurations and own checks, and `make handoff` writes their sets beside release 1.5's.

## Release 1.4

Release 1.4 adds ECO 1, a window-miss status, to the top: the register `WINDOW_MISS` at 0x000D, with a bit per source that is set when the source had a live, not stale record and no path in the window, and `STATUS` and `IRQ_ENABLE` bit 6, so that software learns of a source whose flows have no path without reading all 16 `SOURCE_RANGE` registers (`doc/interface.rst`, *Window misses (ECO 1)*). The change is made as a functional ECO on release 1.3's routed top (`runs/eco1.rst`):

- `eco/rtl.patch` and `eco/tb.patch` change a copy of the RTL, bench and model in `build/eco1/src` (`make eco1-src`). `rtl/`, `tb/` and every script of release 1.3 are unchanged, so `make` still builds release 1.3 exactly, and `tb/` equals the lock.
- The patched RTL is synthesized as the top is. `scripts/eco_patch.py` finds the 17 register inputs whose function changed (`top_read_data[15:0]`, `core_irq`) and the 40 new registers, brings in 164 gates of their cones, reuses 216 nets of the start, and removes the 100 cells left dead. The layout stages (`flow/dsk_top/eco1_edit.tcl`, `eco1_repair.tcl`) place the new cells with every start cell held, hang the new flip-flops on leaves of their clocks, stitch them into the seven core chains (372 or 373 flip-flops each), route incrementally, repair the new paths and refill. The top has no spare cells, so every layer changes.
- The slice is not touched. Release 1.3's top, the start of the ECO, is rebuilt by make and equals release 1.3's.

| | Release 1.3 top, 1062 / 1125 | ECO 1 top, 1062 / 1125 |
|---|---|---|
| Setup at SS, top / flat | +108.2 / +55.2 ps; flat +93.0 / +40.0 ps | +108.2 / +55.2 ps; flat +93.1 / +40.1 ps |
| Hold at FF, top / flat | +7.9 ps; flat +10.1 ps | +10.0 ps; flat +10.1 ps |
| Throughput, bench workload | 1,700.3 / 1,801.8 Gb/s | 1,700.3 / 1,801.8 Gb/s |
| Power at TT | 500.2 / 530.1 mW | 500.3 / 530.1 mW |
| Static drop, VSS | 1.73 / 1.84% | 1.73 / 1.84% |
| Port-register skew in func, `core_clk`; worst clock-pin slew at TT | 7.8 ps; 42.8 ps | 7.0 ps; 46.5 ps |
| Cells (taps and fill aside) | 15,466 | 15,810: 444 added (40 flip-flops, 79 buffers, 157 hold cells, 168 gates), 100 removed, none moved or resized |
| Nets routed again | | 1,207 |
| Scan chains 0 to 6 | 366 or 367 flip-flops | 372 or 373 flip-flops; chains 1, 4 and 6 invert (2 and 5 no longer) |
| Mutants caught, overall / control | 96.7% / 90% | 96.7% / 90% |

Every figure above is from `make signoff SIGNOFF_FLAGS="--record -j 3" SIGNOFF_JOBS=4` on a clean clone (`runs/release_1.4.rst`): each of the six configurations gives SIGNOFF PASS with nothing pending in that recorded run, and the own checks pass on both tops (flat timing at both periods, four-state run, scan shift, budgets and loads of every slice copy, port cells, SLVT share, floorplan, cells added, and the proof that the patched RTL differs from release 1.3's only in the new registers, `core_irq` and `top_read_data[15:0]`). The ECO's targets: every start cell in place but the 100 removed and the 40 new sinks named in `signoff/dsk_top_eco1_frozen.toml`; 444 logic cells added of at most 600; setup within 10 ps of release 1.3's at the top and flat in each grade; hold over 5 ps. The release runs (`--release`) of all six configurations give SIGNOFF PASS at the release commit, the ECO's two with 32 checks each (record 22 of 22, goals 6 of 6). The locked bench on the patched RTL fails 7 of its 12 runs, each on `STATUS` or `IRQ_ENABLE` bit 6, which it does not model; the ECO's bench patch passes all 12 at both periods and in four states.

Release 1.3 is rebuilt from this commit with `make views-slice`, `make views-top` and `make handoff` (which writes release 1.3's sets and the ECO's beside them), or from its own commit fe8b53a.

## Release 1.3

Release 1.3 is commit fe8b53a, the records commit of 91748ce. It adds the 1.125 GHz grade on the layout of release 1.2, for switch chips whose fabric lanes run at 112.5 Gb/s. The grade is chosen by name (`constraints/dsk_grades.tcl`, `GRADE` in make, `DSK_GRADE` in the constraints), and only the period of `core_clk` differs. The port delays outside the block stay in time, so the block's own part of each core port path is 53 ps shorter, and the slice's budgets, unchanged in ps, take the 53 ps out of the slice's part of every row (`doc/plan.rst`, *Timing budgets*).

Release 1.2's layouts met every timing item of the faster grade (`runs/dsk_grade_1125.rst`): every core path lost exactly 53 ps and hold did not move. The one failing item was new: the load report that design review R32 asked for found three bits of slice 3's read bus at 35.4 to 36.3 fF against the 35 fF the slice is closed with. The top's ECO now holds each slice output to 90% of its load, which added seven buffers. The slice was not laid out again and is byte-equal to release 1.2's, and the top is release 1.2's up to its ECO.

| | Release 1.2 (12ad37e) | Release 1.3, grade 1062 | Release 1.3, grade 1125 |
|---|---|---|---|
| Core period | 0.941 ns | 0.941 ns | 0.888 ns |
| Setup at SS, slice / top / flat | +104.6 / +107.6 / +92.1 ps | +104.6 / +108.2 / +93.0 ps | +51.6 / +55.2 / +40.0 ps |
| Hold at FF, slice / top / flat | +2.3 / +7.9 / +10.1 ps | +2.3 / +7.9 / +10.1 ps | +2.3 / +7.9 / +10.1 ps |
| Throughput, bench workload | 1,700.3 Gb/s | 1,700.3 Gb/s | 1,801.8 Gb/s |
| Power at TT, slice / top | 116.7 / 500.2 mW | 116.7 / 500.2 mW | 123.6 / 530.1 mW |
| Static drop, slice / top, VDD and VSS | 0.74, 0.70 / 1.36, 1.73% | 0.74, 0.70 / 1.36, 1.73% | 0.79, 0.74 / 1.44, 1.84% |
| Worst load on a slice output | 36.3 fF (35 allowed) | 31.1 fF | 31.1 fF |
| Cells, slice / top (taps aside) | 14,786 / 15,459 | 14,786 / 15,466 | as grade 1062 |
| Hold cells, slice / top / block | 1,372 / 1,041 / 6,529 | 1,372 / 1,041 / 6,529 | as grade 1062 |
| SLVT share, slice / top | 0.5 / 13.6% | 0.5 / 13.6% | as grade 1062 |

- The worst path at 0.888 ns is the release-time arithmetic in the slice (633.7 ps of logic) and the builder's latency comparison in the top (592.3 ps of logic). No register was moved and the RTL is unchanged.
- `make signoff` runs all four configurations and flat timing at both periods (`build/dsk_top/flat_1062`, `flat_1125`); `make handoff` writes the functional constraints of both grades beside the shift ones. CI checks the lock, design and bench of the grade 1125 configurations too.
- The review of the revised *Timing budgets* gave findings R35 to R37 (`doc/design_review.rst`). R37, the slice's output minimums at the top's lightest loads, stays open: the slice's own run times them at 25 and 35 fF, and flat timing, at the real loads, checks the sums.

Release 1.2's layouts and hand-off set are rebuilt from its commit: `git checkout 12ad37e`, then `make views-slice`, `make views-top` and `make handoff`, or `make signoff` for its whole sign-off, which its own release run did from a clean clone (`runs/release_1.2.rst`). The layouts timed for release 1.3 equal that clean-clone build, and rebuilding both levels from commit aeda1e5 gave the same slice and the same routed top up to its ECO. Release 1.2 itself was not rebuilt from 12ad37e for release 1.3.

## Release 1.2

Release 1.2 is commit 12ad37e, the records commit of a0ec028. Its layouts make every port buffer a drive cell and keep the top within the slices' port budgets, which are now derived from what the top needs, with the RTL, the outline, the bench and every other target unchanged (`runs/release_1.2.rst`, `runs/dsk_top_budgets.rst`, `doc/plan.rst`, *Timing budgets*):

| | Release 1.1 (1b836cc) | Release 1.2 |
|---|---|---|
| Cells driving the top's outputs | `HB1xp67` 1,279, `BUFx2` and `BUFx3` 508 | `BUFx6f` 1,070, `BUFx3` 342, `BUFx2` 375 |
| First cells behind the top's inputs | `HB1xp67` 1,695, `BUFx2` 39, `INVx3` 1 | `BUFx2` 1,731, `BUFx3` to `BUFx6f` 4 |
| First cells behind the slice's inputs | `BUFx2` 245, `HB1xp67` to `HB3xp67` 216 | `BUFx2` 442, `BUFx3` 18, `BUFx6f` 1 |
| Link: top's share / slice's budget | 99.8 ps of 24 (budget 400) | 71.1 ps of 110 (budget -25 / 486) |
| Into a slice | 596.4 ps of 470.5 | 373.4 ps of 420 (budget 10 / 420) |
| Out of a slice | 521.5 ps of 470.5 | 349.5 ps of 375 (budget -20 / 375) |
| Egress | 145.5 ps of 50 (budget 520) | 62.5 ps of 80 (budget -5 / 550) |
| Setup at SS, slice / top / flat | +85.2 / +122.7 / +82.6 ps | +104.6 / +107.6 / +92.1 ps |
| Hold at FF, slice / top / flat | +9.2 / +6.8 / +10.1 ps | +2.3 / +7.9 / +10.1 ps |
| Cells, slice / top (taps aside) | 14,728 / 15,337 | 14,786 / 15,459 |
| Hold cells, slice / top / block | 1,218 / 1,162 / 6,034 | 1,372 / 1,041 / 6,529 |

Release 1.1's shares are those of its routed top timed by today's `make budgets-top`, each from its copy's own reference; the report of release 1.1 counted from one register of the top and with the uncertainty in, and gave 73.6, 570.4, 544.4 and 136.2 ps.

- The top's post-placement repair read no list of cells not to use and sized the port buffers down to delay cells; hold repair did the same to 216 of the slice's input buffers. Both are fixed, and `scripts/port_cells.py` checks the ports of both final netlists.
- The top's repairs after the tree put each slice copy's budgets on its pins, so the top's layout works on its part of each path, and the routed top is repaired against them again.
- The slice is laid out with 25 and 35 fF on its outputs, the top's routed loads, and the top's channels between the slices hold no logic.
- The review of the revised *Timing budgets* gave findings R27 to R34 and brought R16 to R19 up to date (`doc/design_review.rst`).
- The slice's hold slack is 2.3 ps, in shift at FF, against 9.2 ps in release 1.1.

Release 1.1's layouts and hand-off set are rebuilt from its commit: `git checkout 1b836cc`, then `make views-slice`, `make views-top` and `make handoff`, or `make signoff` for its whole sign-off, which its own release run did from a clean clone (`runs/release_1.1.rst`). That rebuild was not repeated for release 1.2.

## Release 1.1

Release 1.1 is commit 1b836cc. It gives back the top's area that release 1.0's outline held without content, with the RTL, the constraints, the bench and every other target unchanged (`runs/release_1.1.rst`):

| | Release 1.0 (542c5c3) | Release 1.1 |
|---|---|---|
| Top die | 468.558 x 187.38 um, 87,798 um2, 2.50 to 1 | 429.03 x 178.2 um, 76,453 um2 (13% less), 2.41 to 1 |
| Slice die | 107.136 x 104.76 um, 11,223.6 um2 | 97.254 x 115.56 um, 11,238.7 um2 |
| Strip above the slices | 72 um of rows, 8% used at placement | 52.1 um, the RAMs with 8.1 um of rows under them |
| Cells, slice / top (taps aside) | 14,877 / 17,906 | 14,728 / 15,337 |
| Hold cells, slice / top | 1,385 / 3,543 | 1,218 / 1,162 |
| Setup at SS, slice / top | +112.7 / +96.4 ps | +85.2 / +122.7 ps |
| Hold at FF, slice / top | +9.0 / +6.6 ps | +9.2 / +6.8 ps |
| Static drop, top VDD / VSS | 1.64% / 1.46% | 1.35% / 1.73% |
| Power, slice / top | 116.4 / 499.1 mW | 116.3 / 498.6 mW |

- The outline is derived from the content (`doc/plan.rst`, *Sizing and freeze*): the slice's area at 56% on whole strap pitches, the strip's RAMs, halo and at least 7.56 um of rows for its east-west wires, and the lower bound of 2.4 to 1. The floor on those terms is 76,317 um2. Three outlines were taken to global route (`runs/dsk_top_outline.rst`); the smallest, without rows under the RAMs, overflowed by 4,452 tracks.
- The slice's register files hang on the root of its clock tree, which took the hold cells at their inputs from 565 to 124 in this outline (`runs/dsk_slice_hold.rst`).
- The top repairs hold on the routed top at its extracted parasitics, not at global route, whose estimate of the tree's root net put the slices' clock pins up to 31 ps late and padded the link inputs (`runs/dsk_top_hold.rst`).
- The project's floorplan check holds the top's die to 78,000 um2 and 2.4 to 2.6 to 1.
- The review of the revised plan gave findings R16 to R26 (`doc/design_review.rst`).

Release 1.0's layouts and hand-off set are rebuilt from its commit: `git checkout 542c5c3`, then `make views-slice`, `make views-top` and `make handoff`. Rebuilt so in a worktree of its own, both layouts came out as released (14,877 and 17,906 cells, setup +81.1 ps and hold +6.8 ps in the top's final report). Its whole sign-off no longer passes: `signoff lock` at that commit fails, because the specification's lock now holds the bench of commit 9852fa1, which has grown since.

## Release 1.0

Release 1.0 is commit 542c5c3 (`runs/release_1.0.rst`), signed off at both levels in the outline of 468.558 x 187.38 um. After it the bench grew (every link counter to 0xFFFF and past it, test mode, and the long run `+test=init_discards` outside sign-off's bench), and the function checks of both levels were run again on it at commit c4e687c (`runs/dsk_slice_function.rst`, `runs/dsk_top_function.rst`).

## Use

| Command | What it does |
|---|---|
| `make test` | The landing test that CI runs: the project's own checks and their bad cases (the spare check's included), the function checks of both levels (lock, design, bench, coverage and mutants of the slice and of the top after ECO 2 on the twice-patched sources; lock, design, bench and coverage of release 1.3's top; lock, design and bench of each in grade 1125 as well; the six runs side by side) and every bench run in four states, the 96-deep runs and the long run included, the slice through global placement with its gate and the equivalence of its netlist with the RTL (`make equivalence-slice`), the early constraint checks of both levels, and the floorplan and scan targets of the placed slice. It ends with a line `N passed, M failed`. |
| `make bench` | Every bench run in four-state simulation, with the 96-deep runs and the long run `+test=init_discards`. `make bench-selftest` runs each deliberate fault of `tests/cases/bench_*.patch` against the run it names. |
| `make model` | The two Murphi models (outside CI; needs the Debian package `rumur`). |
| `make views-slice`, `make views-top` | Each level to GDS and its hand-off views in `build/LEVEL/views/`: LEF, Liberty of each corner (one corner a session, without the outside driver), netlist, SPEF, SDC and the pin order. |
| `make pin-orders` | Copies both pin orders into `views/`, where sign-off compares them with the ones just built. |
| `make handoff` | The set that chip integration receives, in `build/handoff/`: for each level of releases 1.3 to 1.6 GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, each mode's constraints written against the final layout (the functional ones of both grades), the scan chain list and the pin order (and in the folders of release 1.5 and ECO 2 the list of spare cells, and in ECO 2's the layers that it changed against release 1.5), and the kit set-up script, with the release check and a manifest of SHA-256 sums and the commit (`doc/integration.rst`). |
| `make clock-insertion` | Clock insertion delay and skew of both clocks across both levels, flat, at SS, FF and TT. |
| `make hold-cells` | The hold cells of both final levels, each counted by the class of the pins it delays (`flow/common/hold_cells.tcl`). |
| `make budgets-top` | The top's share of each path into and out of the slices against the slices' port budgets read from their constraints, for every copy from its own reference, maximum at SS and minimum at FF, the scan group in shift, each worst path split by kind of delay; fails on a share over its allowance (`BUDGET_STAGE=grt` for the global route). `make budgets-selftest` cuts each allowance in turn. |
| `make slice-loads` | The routed top's load on every output pin of each slice copy against the load in the slice's constraints; fails on any pin over it. `make loads-selftest` cuts one load at a time. |
| `make port-groups` | The worst setup and hold path of each port group of both final levels at the period of `GRADE`, split by kind of delay. |
| `make port-cells` | The cells driving the outputs and the first cells behind the inputs of both final netlists, by name; fails on any cell of the list of cells not to use at a port or elsewhere outside hold repair's delay cells, and on a hold repair's cell at a port. |
| `make signoff` | Release 1.6: every level from a clean checkout to GDS (release 1.3's slice and top, ECO 1, the spare stage of both levels and ECO 2), then the sign-off command on the spare slice and the top after ECO 2 in both grades (`dsk_slice_spares`, `dsk_slice_1125_spares`, `dsk_top_eco2`, `dsk_top_1125_eco2`) and the project's own checks on the ECO's top (flat timing at both periods, four-state run of the twice-patched RTL, scan shift of both levels, `make signoff-own-eco2`: release check, SLVT share, floorplan targets, port cells, budgets and loads of every slice copy, the spare check after the change, nets routed again, frozen list, every endpoint against the spare top, clock pins, equivalence with ECO 1 and the stop's self-test). `SIGNOFF_FLAGS=--record` records the figures; `SIGNOFF_JOBS=N` runs N configurations of a level side by side. |
| `make signoff-1.5` | Release 1.5's four configurations and own checks as release 1.5 ran them: the spare slice and the spare top, each in both grades. |
| `make signoff-1.4` | Release 1.4's six configurations and own checks as release 1.4 ran them: release 1.3's slice and top and the top after ECO 1, each in both grades. |
| `make final-slice-spares`, `make views-slice-spares`, `make final-top-spares`, `make views-top-spares` | The spare stage on release 1.3's final slice and on the final top after ECO 1 (`flow/common/spares.tcl`, placed by `scripts/spare_plan.py`), each level's final files, GDS and views, in `build/dsk_slice_spares/` and `build/dsk_top_spares/` (`runs/spares.rst`). The releases' own builds are only read. |
| `make spares-check-slice`, `make spares-check-top` | The spares' own targets on each spare layout (every group complete, spread, ties, isolation from clocks, chains and logic, names, threshold voltage, cell and area bounds), writing the list of spare cells; `make spares-check-selftest` runs the check's good and bad cases. `make spares-rerouted` lists the start nets that the stage routed again, with their cause. |
| `make spares-trial-top` | A change in metal only on a copy of the spare top (`STATUS` and `IRQ_ENABLE` bit 7 from one group), judged by sign-off's frozen check with `base_layers` kept. Not a release. |
| `make picture-spares` | Pictures of both spare layouts with the spare cells marked (`doc/images/dsk_slice_spares.png`, `dsk_top_spares.png`). |
| `make eco1-src` | The patched sources of ECO 1 in `build/eco1/src`: `rtl/`, `tb/` and `model/` with `eco/rtl.patch` and `eco/tb.patch` applied. |
| `make final-top-eco1`, `make views-top-eco1` | ECO 1 on release 1.3's final top (synthesis of the patched RTL, the patch, the edit and repair stages, the final files and GDS) and its views, in `build/dsk_top_eco1/` (`runs/eco1.rst`). The repair waits for `make eco1-edit-equivalence`, which proves the edit stage's netlist equal to the synthesis of the patched RTL in functional mode; `make eco1-edit-equivalence-selftest` gives one new gate another function and must fail. |
| `make eco1-status`, `make xprop-eco1` | `STATUS` bit 6 at the edges of the register block of the patched RTL (`tests/eco1_status_tb.sv`: the rise one edge after `WINDOW_MISS`, a clear in each cycle from two before to two after it, a persisting miss, `IRQ_ENABLE` bit 6, a core reset); the four-state reset check on the patched RTL. Their `-selftest` targets run the faults of `tests/cases/eco1_status_*.patch` and `eco1_xprop_*.patch`. |
| `make equivalence-eco1` | The patched RTL against release 1.3's: each proved against its netlist, the two netlists compared, the open points compared with `eco/open_points.txt`. `make equivalence-eco1-selftest` runs it on a patch with an extra change. |
| `make eco2-src` | The twice-patched sources of ECO 2 in `build/eco2/src`: `rtl/`, `tb/` and `model/` with ECO 1's patches and then `eco/eco2_rtl.patch` and `eco/eco2_tb.patch`. |
| `make final-top-eco2`, `make views-top-eco2` | ECO 2 on release 1.5's spare top in metal and vias only (`runs/eco2.rst`): synthesis of the twice-patched RTL, the mapping of `eco/eco2_gates.tsv` onto free spares (`make eco2-map`, `scripts/eco2_map.py`), the edits (`make eco2-edit`, judged before routing by `make eco2-judge`), the stop that proves them equal to the synthesis (`make eco2-edit-equivalence`, with its self-test), the touched nets routed, the final files, GDS and views, in `build/dsk_top_eco2/`. |
| `make eco2-paths`, `make eco2-clock` | Every endpoint of the ECO's top against the spare top's, at the top and flat, both modes, at 0.888 ns: paths through a touched cell at least +20 ps, the worst of the others within 2 ps, flat hold at least +5 ps; the new sinks' clock pins against the clock slew limit. |
| `make equivalence-eco2`, `make eco2-status`, `make xprop-eco2`, `make bench-eco2` | The twice-patched RTL against ECO 1's (open points as in `eco/eco2_open_points.txt`); `STATUS` bit 7 at the register block's edges; the four-state run; the ECO's bench in four states. The `-selftest` targets run their bad cases. |
| `make spares-check-eco2`, `make eco2-rerouted`, `make eco2-frozen-check`, `make picture-top-eco2` | The spare check after the change (spares left, spares in use, groups complete), the nets routed again, the frozen exceptions against this build's mapping, and the picture with the change's cells marked. |
| `make eco1-cells`, `make eco1-frozen-check` | The logic cells that the ECO added (at most 600), removed and resized; and the sign-off exceptions of `signoff/dsk_top_eco1_frozen.toml` against this build's patch (`make eco1-frozen` writes them). |

The flow needs the tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and may be a link to a cache folder. `GRADE=1125` on make's command line lays out and times against 0.888 ns instead of 0.941 ns; the release layouts are built at the default.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/slice.f` and `rtl/top.f` list them |
| `sim/` | simulation models of the memories and the clock-gate cell |
| `tb/`, `model/` | the self-checking testbench and the cycle-level reference model |
| `murphi/` | the models of the slot pipeline and of the ring crossing |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, grid, scan, clock tree, routing and ECO scripts of each level |
| `scripts/`, `tests/` | the project's own checks and their good and bad cases |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the plan, the interface, integration notes and the design review |
| `runs/` | the runs table and a record of each run that decided something |
| `views/` | the pin orders of both levels, generated by `make pin-orders` |
| `tools/` | everything that names the in-house tools |
