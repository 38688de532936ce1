# Salema-DSK

Salema-DSK is the fabric deskew and path equalizer of an OTN switch chip. Cells arrive on 16 fabric links, one 100-bit word per link and core cycle, after crossing up to 64 fabric paths of different latency. Each data word waits in a delay line of its link until its release time (send time plus the programmed fabric latency), and every four links leave together as one aligned 400-bit group. Probe words measure the paths into a 1,024-record path-latency table, from which the block builds the 512-flow path-selection table that the ingress sprayer reads over its lookup port. The block runs at 1.0625 GHz on ASAP7, with each delay line on four `fakeregfile_64x64` register files. It is built in two levels: a slice of four links (`dsk_slice`, 16 register files) hardened once and placed four times, and the top (`dsk_top`, eight `fakeram_256x64`).

![The routed top with its four slices](doc/images/dsk_top.png)

## Targets and results

Each figure names the run that made it. Sign-off runs are `signoff run signoff/NAME.toml`; run records are in `runs/`.

| Target | Limit | Slice | Top | Run |
|---|---|---|---|---|
| Core clock, setup at SS | 0.941 ns, slack >= 0 | +112.7 ps | +89.7 ps flat, both levels | slice: its sign-off run; top: `make flat-timing` on the routed top |
| Hold at FF | slack >= 0 | +9.0 ps | +6.8 ps flat | as above |
| Sustained throughput | 1.7 Tb/s | 1,700.3 Gb/s | | bench `+test=workload` |
| Link word to egress beyond L | at most 6 cycles | 5 | | bench `+test=workload` |
| Lookup request to mask | at most 4 cycles | 3 | | bench `+test=workload` |
| Drops and late words in the workload | 0 | 0 and 0 | | bench `+test=workload` |
| SLVT share of cells | at most 28% | 2.1% | 2.2% | `scripts/slvt_share.py` on the final netlists |
| Static IR drop per rail | 1% slice, 2% top | VDD 0.74%, VSS 0.70% | VDD 1.64%, VSS 1.46% | each level's sign-off run, fed at the slice's M6 pins and at the top's bump points |
| Power at TT, workload | | 116.4 mW | 499.4 mW, the slices' 4 x 116.4 mW included | each level's sign-off run |
| Slice utilization at freeze | 56% | 56.3% | | slice: sign-off run |
| Channels between slices | at most 10 um | | 9.94 um | `scripts/floorplan_check.py` on the routed top (`make signoff-own`) |
| Withdrawn macro in netlists and GDS | none | none | none | `scripts/release_check.py` |
| Cells | about 24,000 a slice, 16,000 top | 17,273 routed | 19,933 routed, taps and fill aside | `runs/dsk_slice_route.rst`, `runs/signoff_runs.rst` |
| Mutants caught (bar 85%) | | 93.3% | 96.7% on the main bench | each level's sign-off run; top: `-D benches=main` |

The design is **not signed off**. The slice's whole sign-off run gives SIGNOFF PASS (29 checks, its figures within 2% of `runs/signoff.csv`); from a clean checkout, `make signoff SIGNOFF_FLAGS="--record -j 8"` rebuilt it to the same layout and passed it too (`runs/signoff_runs.rst`). The top's whole run gives SIGNOFF OPEN with 29 checks passed: its one open check is the mutant check, which cannot start with the 96-deep bench because of a fault of the command itself (a `tool:` row in `signoff/pending`); on the main bench alone it catches 29 of 30 mutants. A clean checkout of the final layout through `make signoff` gave the same verdicts, with both levels' figures within 2% of the record, and passed the own checks (5 of 5). Those runs are on the top rebuilt with its M7 straps paired over the middle of each slice: the clean-checkout run before it had failed the top's static IR drop (3.32% against 2%), since the analysis draws each slice's current at the slice's middle. The RTL is frozen at commit 4653937 (`doc/plan.rst`, *Sizing and freeze*). The memory views are typical only, so timing, power and IR figures that involve the memories are estimates.

## Use

| Command | What it does |
|---|---|
| `make test` | The landing test that CI runs: the project's own checks and their bad cases, the function checks of both levels, the slice through global placement with its gate and the equivalence of its netlist with the RTL, the early constraint checks of both levels, and the floorplan and scan targets of the placed slice. It ends with a line `N passed, M failed`. |
| `make bench` | Every bench run in four-state simulation. |
| `make model` | The two Murphi models (outside CI; needs the Debian package `rumur`). |
| `make views-slice`, `make views-top` | Each level to GDS and its hand-off views in `build/LEVEL/views/`: LEF, Liberty of each corner (one corner a session, without the outside driver), netlist, SPEF, SDC and the pin order. |
| `make pin-orders` | Copies both pin orders into `views/`, where sign-off compares them with the ones just built. |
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
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface, integration notes and the design review |
| `runs/` | the runs table and a record of each run that decided something |
| `views/` | the pin orders of both levels, generated by `make pin-orders` |
| `tools/` | everything that names the in-house tools |
