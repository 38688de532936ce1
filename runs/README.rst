Runs
====

Each row is a run that decided something. Setup is at SS (0.63 V, 100 C) in the functional mode with 5% OCV on cells and nets, 10% on the memories and 28 ps of uncertainty; hold is at FF with 8 ps. Placed figures have ideal clocks and estimated wires, and figures of the top before its routed run rest on views of an unrouted slice, so both are estimates. The records beside this file give the paths, causes and fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``dsk_slice_synthesis`` 128
     - slice
     - synthesis
     - +55 (estimate)
     - 0
     -
     -
     -
     - 10,780 cells, 5,338 um2
   * - ``dsk_slice_synthesis`` 96
     - slice
     - synthesis
     -
     -
     -
     -
     -
     - 10,075 cells, 5,248 um2
   * - ``dsk_slice_place`` first
     - slice
     - global placement
     - -76.7
     - -334
     -
     -
     -
     - 15,696 cells, 54.9%
   * - ``dsk_slice_place`` receive strips
     - slice
     - placement
     - +37.1
     - 0
     - +11.1 (ideal)
     - 0.0955
     - legal
     - 15,696 cells, 54.9%
   * - ``dsk_slice_place`` chip time registered
     - slice
     - placement
     - +111.3
     - 0
     - +8.4 (ideal)
     -
     - legal
     - 15,686 cells, 54.9%
   * - ``dsk_slice_cts``
     - slice
     - clock tree
     - +26.3
     - 0
     - +10.0
     -
     - legal
     - 17,218 cells, 56.3%
   * - ``dsk_slice_route``
     - slice
     - routed, hold repaired, final
     - +112.7 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 17,273 cells, 56.3%
   * - ``dsk_top_place`` first
     - top
     - placement
     - -27.4
     - -27.4
     - +28.8 (ideal)
     - 0.10
     - legal
     - 16,101 cells
   * - ``dsk_top_cts`` run 1
     - top
     - clock tree
     - -669.6
     - -7,331
     - -98.2
     -
     -
     - 19,992 cells
   * - ``dsk_top_cts`` run 4
     - top
     - clock tree
     - +51.0
     - 0
     - +10.0
     -
     -
     - 17,399 cells
   * - ``dsk_top_route`` crosstalk buffering on
     - top
     - global route
     - -8.9
     -
     -
     -
     -
     - 27,268 cells
   * - ``dsk_top_final`` on the routed slice's views
     - top
     - global route
     - +86.1
     - 0
     - +10.5
     - 102 tracks on 97 edges, all with free tracks
     -
     - 18,870 cells
   * - ``dsk_top_final`` on the routed slice's views
     - top
     - routed, final
     - +109.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     -
     - 0
     - 18,870 cells, 61.5%
   * - ``dsk_top_final`` rebuilt from commit 4653937
     - top
     - routed, final
     - +91.1 (flat, SS)
     - 0
     - +7.1 (flat, FF)
     -
     - 0 (sign-off)
     - 17,574 cells, 61.4%
   * - ``signoff_runs`` top, M7 pairs over the slices
     - top
     - routed, final, sign-off
     - +89.7 (flat, SS)
     - 0
     - +6.8 (flat, FF)
     -
     - 0 (sign-off)
     - 19,933 cells, 61.7%
   * - ``dsk_top_function`` mutants before
     - top
     - function
     -
     -
     -
     -
     -
     - 25 of 30 mutants caught
   * - ``dsk_top_function`` mutants after
     - top
     - function
     -
     -
     -
     -
     -
     - 29 of 30 mutants caught
   * - ``dsk_top_hold`` grid of commit 3015ea4 remade, to global route
     - top
     - global route
     - +76.2 (SS)
     - 0
     - +10.9 (FF)
     -
     -
     - 17,574 cells, 837 hold buffers after the tree
   * - ``dsk_top_hold`` slice clock delay chosen after the tree
     - top
     - routed, final
     - +81.1 (flat, SS)
     - 0
     - +6.8 (flat, FF)
     -
     - 0 (sign-off)
     - 17,906 cells, 905 hold buffers after the tree
   * - ``release_1.0`` slice, clean checkout of commit 542c5c3
     - slice
     - routed, final, release sign-off
     - +112.7 (SS)
     - 0
     - +9.0 (FF)
     -
     - 0 (sign-off)
     - 14,877 cells and 2,396 taps, 56.3%
   * - ``release_1.0`` top, clean checkout of commit 542c5c3
     - top
     - routed, final, release sign-off
     - +96.4 (SS); +81.1 (flat)
     - 0
     - +6.6 (FF); +6.8 (flat)
     -
     - 0 (sign-off)
     - 17,906 cells, 61.4%
   * - ``dsk_slice_function`` before, release 1.0
     - slice
     - function
     -
     -
     -
     -
     -
     - 28 of 30 mutants, control 18 of 20; branches 96.6%
   * - ``dsk_slice_function`` counters at their limit, test mode
     - slice
     - function
     -
     -
     -
     -
     -
     - 29 of 30 mutants, control 20 of 20; branches 100%
   * - ``dsk_top_function`` counters at their limit, test mode
     - top
     - function
     -
     -
     -
     -
     -
     - 29 of 30 mutants, control 18 of 20; branches 98.9%
   * - ``dsk_slice_hold`` register files' taps, release 1.0 outline
     - slice
     - routed, final
     - +105.5 (SS)
     - 0
     - +10.1 (FF)
     -
     - 0
     - 1,306 hold cells against 1,385
   * - ``dsk_top_outline`` A, strip without rows under the RAMs
     - top
     - global route
     - +66.7
     - 0
     - -6.3 (FF, estimate)
     - 4,452
     -
     - 73,209 um2 die, 15,541 cells
   * - ``dsk_top_outline`` B, slice 102.06 um wide, 2.6 to 1
     - top
     - global route
     - +89.8
     - 0
     - -14.8 (FF, estimate)
     - 394
     -
     - 77,337 um2 die, 15,840 cells
   * - ``dsk_top_hold`` B, hold repaired on the routed top
     - top
     - routed, hold repaired, final
     - +100.1 (SS)
     - 0
     - +8.9 (FF)
     -
     - 0
     - 16,511 cells, 2,188 hold cells
   * - ``dsk_top_outline`` chosen, A with 7.56 um of rows under the RAMs
     - top
     - global route
     - +90.6
     - 0
     - -26.7 (FF, estimate)
     - 570
     -
     - 76,453 um2 die, 14,878 cells
   * - ``dsk_slice_hold`` chosen outline's slice
     - slice
     - routed, hold repaired, final
     - +82.6 (SS)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 14,728 cells and 2,448 taps, 1,218 hold cells, 56.0%
   * - ``dsk_top_hold`` chosen outline, hold repaired on the routed top
     - top
     - routed, hold repaired, final
     - +100.8 (SS)
     - 0
     - +10.1 (FF)
     -
     - 0
     - 15,337 cells, 1,162 hold cells
   * - ``release_1.1`` slice, clean checkout of commit 1b836cc
     - slice
     - routed, final, release sign-off
     - +85.2 (SS)
     - 0
     - +9.2 (FF)
     -
     - 0 (sign-off)
     - 14,728 cells and 2,448 taps, 56.0%, die 11,238.7 um2
   * - ``release_1.1`` top, clean checkout of commit 1b836cc
     - top
     - routed, hold repaired, final, release sign-off
     - +122.7 (SS); +82.6 (flat)
     - 0
     - +6.8 (FF); +10.1 (flat)
     -
     - 0 (sign-off)
     - 15,337 cells, die 76,453 um2
   * - ``dsk_top_budgets`` B, trial layout: port buffers fixed, top repaired against release 1.1's budgets
     - top
     - routed, hold repaired
     - +29.4 (SS)
     - 0
     - +10.0 (FF)
     -
     - 0
     - 15,382 cells; shares 93.5, 402.7, 359.2 and 62.2 ps
   * - ``dsk_top_budgets`` J, release candidate on the new budgets
     - top
     - routed, setup and hold repaired, final
     - +28.6 (SS)
     - 0
     - +10.1 (FF)
     -
     - 0
     - 16,377 cells, 2,062 hold cells; every share within its budget
   * - ``dsk_top_budgets`` J's slice, 20 fF outputs
     - slice
     - routed, hold repaired, final
     - +87.1 (SS)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 14,984 cells and 2,448 taps, 1,457 hold cells, 56.5%
   * - ``dsk_top_budgets`` K, the review's fixes
     - top
     - routed
     - -312.9 (SS)
     - -2,769
     - +1.1 (FF)
     - 671
     -
     - up to 1,500 cells in the channels; a net routed round 241 um
   * - ``dsk_top_budgets`` L, no logic in the channels
     - top
     - routed, setup and hold repaired, final
     - +58.3 (SS)
     - 0
     - +10.0 (FF)
     - 158
     - 0
     - 15,411 cells, 896 hold cells; scan-in minimum 3.3 ps short
   * - ``dsk_top_budgets`` M, release candidate
     - top
     - routed, setup and hold repaired, final
     - +92.1 (SS)
     - 0
     - +10.1 (FF)
     -
     - 0
     - 15,459 cells, 1,041 hold cells; every share within its budget
   * - ``dsk_top_budgets`` M's slice, 25 and 35 fF outputs
     - slice
     - routed, hold repaired, final
     - +100.7 (SS)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 14,786 cells and 2,448 taps, 1,372 hold cells, 56.3%
   * - ``release_1.2`` slice, clean checkout of commit a0ec028
     - slice
     - routed, final, release sign-off
     - +104.6 (SS)
     - 0
     - +2.3 (FF, shift)
     -
     - 0 (sign-off)
     - 14,786 cells and 2,448 taps, 56.3%, die 11,238.7 um2
   * - ``release_1.2`` top, clean checkout of commit a0ec028
     - top
     - routed, setup and hold repaired, final, release sign-off
     - +107.6 (SS); +92.1 (flat)
     - 0
     - +7.9 (FF); +10.1 (flat)
     - 158
     - 0 (sign-off)
     - 15,459 cells, die 76,453 um2
   * - ``dsk_grade_1125`` release 1.2's slice at 0.888 ns
     - slice
     - final, sign-off timing
     - +51.6 (SS)
     - 0
     - +2.3 (FF, shift)
     -
     -
     - as release 1.2
   * - ``dsk_grade_1125`` release 1.2's top at 0.888 ns
     - top
     - final, sign-off timing, loads
     - +54.6 (SS); +39.1 (flat)
     - 0
     - +7.9 (FF); +10.1 (flat)
     -
     -
     - as release 1.2; three slice outputs over their load
   * - ``release_1.3`` slice, clean checkout of commit 91748ce, grades 1062 and 1125
     - slice
     - routed, final, release sign-off
     - +104.6 and +51.6 (SS)
     - 0
     - +2.3 (FF, shift)
     -
     - 0 (sign-off)
     - 14,786 cells and 2,448 taps, 56.3%, die 11,238.7 um2
   * - ``release_1.3`` top, clean checkout of commit 91748ce, grades 1062 and 1125
     - top
     - routed, load ECO, final, release sign-off
     - +108.2 and +55.2 (SS); +93.0 and +40.0 (flat)
     - 0
     - +7.9 (FF); +10.1 (flat)
     - 158
     - 0 (sign-off)
     - 15,466 cells, die 76,453 um2
   * - ``eco1`` first trial, working tree, no repair
     - top
     - ECO edit and incremental route
     - -722.1 (SS, flow)
     - -18,275
     - +1.3 (FF, flow)
     -
     - 0
     - 289 cells added, 155 removed
   * - ``eco1`` with bus patterns, isolation beside the driver and extra uncertainty on the new ends
     - top
     - ECO repair, final
     - +93.0 (SS, flow)
     - 0
     - +10.1 (FF, flow)
     -
     - 0
     - 354 cells added, 100 removed; worst clock-pin slew 60.0 ps
   * - ``release_1.4`` top after ECO 1, clean clone of commit 72586ba, grades 1062 and 1125
     - top
     - ECO, final, recorded sign-off
     - +108.2 and +55.2 (SS); +93.1 and +40.1 (flat)
     - 0
     - +10.0 (FF); +10.1 (flat)
     -
     - 0 (sign-off)
     - 15,810 cells, 444 added and 100 removed, die 76,453 um2
   * - ``release_1.4`` top after ECO 1, release runs at commit b09b0e9, grades 1062 and 1125
     - top
     - ECO, final, release sign-off
     - +108.2 and +55.2 (SS)
     - 0
     - +10.0 (FF)
     -
     - 0 (sign-off)
     - SIGNOFF PASS, 32 checks each, record 22 of 22
   * - ``release_1.5`` slice with spare cells, clean clone of commit a52833b, grades 1062 and 1125
     - slice
     - spare stage, final, recorded sign-off
     - +104.6 and +51.6 (SS)
     - 0
     - +2.4 (FF)
     -
     - 0 (sign-off)
     - 14,786 working cells and 303 spares, 56.5%
   * - ``release_1.5`` top after ECO 1 with spare cells, clean clone of commit a52833b, grades 1062 and 1125
     - top
     - spare stage, final, recorded sign-off
     - +108.2 and +55.2 (SS); +93.1 and +40.1 (flat)
     - 0
     - +9.9 (FF); +10.0 (flat)
     -
     - 0 (sign-off)
     - 15,810 working cells and 752 spares, die 76,453 um2
   * - ``release_1.5`` release runs of both spare levels at commit a4e7e98, grades 1062 and 1125
     - slice and top
     - spare stage, final, release sign-off
     - +104.6 and +51.6 (slice), +108.2 and +55.2 (top, SS)
     - 0
     - +2.4 (slice), +9.9 (top, FF)
     -
     - 0 (sign-off)
     - SIGNOFF PASS, 31 checks each slice and 32 each top, record 22 of 22
   * - ``eco2`` first mapping, working tree, gates placed by their pins' centre
     - top
     - metal-only change, final
     - +43.9 (SS, grade 1062, the flow's report, ``IRQ_ENABLE`` bit 6)
     - 0
     - +9.6 (FF)
     -
     - 0
     - 0 cells added; reset tap on an ``INVx1`` cost about 40 ps behind it; the spare clock gate counted as a cell added
   * - ``release_1.6`` top after ECO 2, recorded run at commit cbeb82e, grades 1062 and 1125
     - top
     - metal-only change, final, recorded sign-off
     - +107.7 and +54.7 (SS); +92.7 and +39.7 (flat)
     - 0
     - +9.9 (FF); +10.0 (flat)
     -
     - 0 (sign-off)
     - 0 cells added, removed, resized or moved; 22 spares in use, 730 left; 62 nets rerouted
   * - ``release_1.6`` release runs of the spare slice and the top after ECO 2 at commit 1cb3f0b, grades 1062 and 1125
     - slice and top
     - final, release sign-off
     - +104.6 and +51.6 (slice), +107.7 and +54.7 (top, SS)
     - 0
     - +2.4 (slice), +9.9 (top, FF)
     -
     - 0 (sign-off)
     - SIGNOFF PASS, 31 checks each slice and 32 each top, record 22 of 22

Flat timing of the routed top with both levels' netlists and parasitics (``scripts/flat_timing.tcl``, ``make flat-timing``) gave setup +103.4 ps at SS and hold +10.0 ps at FF in the functional mode, and +5,249 ps and +10.0 ps in shift, before the builder's row decoders were rewritten. On the layout rebuilt from commit 4653937, the frozen RTL, it gives in the functional mode setup +91.1, +279.7 and +227.4 ps and hold +24.9, +7.1 and +15.5 ps at SS, FF and TT, and in shift setup +5,220.6, +5,590.3 and +5,455.7 ps with the same hold. Two rebuilds of the top from that commit, one after the top's constraints gained the switch for the outside driver, gave the same 17,574 cells and the same slacks.

The slice's sign-off figures are from ``signoff run signoff/dsk_slice.toml`` on the routed slice (``runs/dsk_slice_route.rst``); ``signoff.csv`` holds the recorded figures of each level's whole run.
