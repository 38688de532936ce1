# Salema-DSK

Salema-DSK is the fabric deskew and path equalizer of an OTN switch chip. Cells arrive on 16 fabric links, one 100-bit word per link and core cycle, after crossing up to 64 fabric paths of different latency. Each data word waits in a delay line of its link until its release time (send time plus the programmed fabric latency), and every four links leave together as one aligned 400-bit group. Probe words measure the paths into a 1,024-record path-latency table, from which the block builds the 512-flow path-selection table that the ingress sprayer reads over its lookup port. The block runs at 1.0625 GHz on ASAP7, with each delay line on four `fakeregfile_64x64` register files. It is built in two levels: a slice of four links (`dsk_slice`, 16 register files) hardened once and placed four times, and the top (`dsk_top`, eight `fakeram_256x64`).

![The routed top with its four slices](doc/images/dsk_top.png)

## Targets and results

Every figure is from the release run, a clean checkout of commit 542c5c3 through `make signoff SIGNOFF_FLAGS="--record -j 8"`, `signoff run signoff/NAME.toml --release` on both levels and `make handoff` (`runs/release_1.0.rst`), unless the row names another run. Sign-off runs are `signoff run signoff/NAME.toml`; run records are in `runs/`.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 0.941 ns, slack >= 0 | +112.7 ps | +96.4 ps; +81.1 ps flat, both levels | each level's sign-off run; flat: `make flat-timing` on the routed top |
| Hold at FF | slack >= 0 | +9.0 ps | +6.6 ps; +6.8 ps flat | as above |
| Sustained throughput | 1.7 Tb/s | 1,700.3 Gb/s | | bench `+test=workload`, goal of the top's sign-off run |
| Link word to egress beyond L | at most 6 cycles | 5 | | bench `+test=workload` |
| Lookup request to mask | at most 4 cycles | 3 | | bench `+test=workload` |
| Drops and late words in the workload | 0 | 0 and 0 | | bench `+test=workload` |
| Die area | at most 11,250 um2 slice, 88,000 um2 top | 11,223.6 um2 | 87,798.4 um2 | goal of each level's sign-off run |
| SLVT share of cells | at most 28% | 2.1% | 2.6% | `scripts/slvt_share.py` on the final netlists (`make signoff-own`) |
| Static IR drop per rail | 1% slice, 2% top | VDD 0.74%, VSS 0.70% | VDD 1.64%, VSS 1.46% | each level's sign-off run, fed at the slice's M6 pins and at the top's bump points |
| Power at TT, workload | | 116.4 mW | 499.1 mW, the slices' 4 x 116.4 mW included | each level's sign-off run |
| Slice utilization at freeze | 56% | 56.3% | | slice: sign-off run |
| Channels between slices | at most 10 um | | 9.94 um | `scripts/floorplan_check.py` on the routed top (`make signoff-own`) |
| Withdrawn macro in netlists and GDS | none | none | none | `scripts/release_check.py` |
| Cells | about 24,000 a slice, 16,000 top, about 112,000 in all | 14,877 routed | 17,906 routed | each level's sign-off run, taps and fill aside (the slice has 2,396 taps, the top 8,413) |
| Mutants caught | 85%, control 70% | 96.7%, 100% | 96.7%, 90% | `signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants` at commit c4e687c (`runs/dsk_slice_function.rst`, `runs/dsk_top_function.rst`); at release 1.0 the slice had 93.3% and 90% |
| Coverage, lines and branches | 90% each | 100%, 100% | 99.7%, 98.9% | as above; at release 1.0 the slice had 96.6% of branches and the top 98.1% |

The block holds 4 x 14,877 + 17,906 = 77,414 routed cells, or 95,411 with the taps, against the planned 112,000 (4 x 24,000 + 16,000). It stands below the plan at `DELAY_DEPTH` 128, the deepest line that the requirements allow, because only the occupancy bits and the entry arithmetic grow with the depth, while the register files, the four 100-bit pipelines of a slice and the counters do not (`doc/plan.rst`, *Sizing and freeze*). The 72 macros (64 register files and 8 RAMs) are as planned.

Both levels are signed off: each gives SIGNOFF PASS with nothing pending, in its whole run with `--record` and in its release run. The top is judged on its main bench; the runs at `DELAY_DEPTH` 96 are the project's own regression of the depth range, in `make bench` and in CI. The RTL is frozen at commit 4653937 (`doc/plan.rst`, *Sizing and freeze*). The memory views are typical only, so timing, power and IR figures that involve the memories are estimates.

## Release 1.0

Release 1.0 is commit 542c5c3. From a clean checkout of it, `make signoff SIGNOFF_FLAGS="--record -j 8"` rebuilt both levels to GDS, gave SIGNOFF PASS at `dsk_slice` (29 checks) and at `dsk_top` (30 checks), left `runs/signoff.csv` unchanged and passed the project's own checks (5 of 5), in 58 minutes. `signoff run signoff/NAME.toml --release` then passed at both levels (30 checks at the slice, 31 at the top, every recorded figure within 2% of `runs/signoff.csv`), and `make handoff` built the hand-off set of 27 files and checked it (18 of 18 items). The commits after it change no RTL, constraint or layout script, so release 1.0's layouts and hand-off set are unchanged. The bench has grown since: `+test=wrap` takes every link counter to 0xFFFF and past it, `+test=resets` ends in test mode, and a long run outside sign-off's bench, `+test=init_discards` in `make bench`, takes `INIT_DISCARDS` to its limit. The function checks of both levels were run again on that bench at commit c4e687c, which gave the mutant and coverage rows above. Nothing stays open against the limits. What was not checked is listed in `doc/integration.rst` (*Not checked*): the memories' typical-only views, no antenna rules in the kit, no drop map or dynamic drop, and no signed-off capture mode.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing test that CI runs: the project's own checks and their bad cases, the function checks of both levels (lock, design, bench, coverage, mutants) and every bench run in four states, the 96-deep runs and the long run included, the slice through global placement with its gate and the equivalence of its netlist with the RTL (`make equivalence-slice`), the early constraint checks of both levels, and the floorplan and scan targets of the placed slice. It ends with a line `N passed, M failed`. |
| `make bench` | Every bench run in four-state simulation, with the 96-deep runs and the long run `+test=init_discards`. `make bench-selftest` runs each deliberate fault of `tests/cases/bench_*.patch` against the run it names. |
| `make model` | The two Murphi models (outside CI; needs the Debian package `rumur`). |
| `make views-slice`, `make views-top` | Each level to GDS and its hand-off views in `build/LEVEL/views/`: LEF, Liberty of each corner (one corner a session, without the outside driver), netlist, SPEF, SDC and the pin order. |
| `make pin-orders` | Copies both pin orders into `views/`, where sign-off compares them with the ones just built. |
| `make handoff` | The set that chip integration receives, in `build/handoff/`: for each level GDS, LEF, Liberty at SS, FF and TT, netlist, SPEF, each mode's constraints written against the final layout, the scan chain list and the pin order, and the kit set-up script, with the release check and a manifest of SHA-256 sums and the commit (`doc/integration.rst`). |
| `make clock-insertion` | Clock insertion delay and skew of both clocks across both levels, flat, at SS, FF and TT. |
| `make signoff` | Every level from a clean checkout to GDS, then the sign-off command on each level and the project's own checks (flat timing, four-state reset check, scan shift of both levels, release check, SLVT share, floorplan targets). `SIGNOFF_FLAGS=--record` records the figures. |

The flow needs the tools named in `tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, and the sign-off command `signoff`, which is the project's sign-off. `build/` holds every result and may be a link to a cache folder.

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
