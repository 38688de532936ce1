Whole sign-off runs from a clean checkout
=========================================

This record covers ``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a fresh clone of commit cf25291, with an empty ``build/``: each level rebuilt from its RTL to GDS and views, the sign-off command's whole run on each level with ``--record``, then the project's own checks. The RTL is the frozen RTL of commit 4653937. ``runs/signoff.csv`` is the file that these runs wrote.

Two earlier attempts of the same command showed faults of the Makefile, not of the design: the first signed off views of the placed slice and found no final DEF, the second built the top's die around the slice's 125 um stand-in, because the top chose its slice views when make read its rules. Both were mended before this run (``make signoff`` now runs each level in a make of its own).

Slice
-----

``signoff run signoff/dsk_slice.toml --record -j 8``: SIGNOFF PASS, 28 checks passed; frozen, antenna (the kit has no antenna rules), levels, goals, faults and record not applicable. The layout, its 17,273 cells and every figure equal those of the slice's earlier recorded run; the recorded file did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - Excerpt of the report
   * - slack
     - 45 items; setup 0.11268 ns (func, SS) from ``latency[1]`` to ``g_link[2].u_link.release_offset[14]``; hold +9.0 ps (func, FF); shift setup +4,725 ps at SS
   * - clocks
     - 3,698 clock pins; port skew 7.8 ps at SS (at most 47.05 ps); clock slew 36.5 ps at TT (at most 60 ps)
   * - ir
     - VDD 0.739% (5.17 mV, at a register file of link 3), VSS 0.704% (4.93 mV), at most 1%
   * - power
     - 116.4 mW on ``+test=workload`` at TT, 111.1 mW of it in the register files, 2.1 mW leakage
   * - drc, lvs
     - 258 rules, 0 new markers; 0 shorts, 0 of 16,541 nets open, 0 of 968 ports without a label
   * - coverage, mutants
     - 100% of lines, 96.6% of branches; 28 of 30 mutants caught (93.3%), control 18 of 20
   * - rebuilt
     - ``views/dsk_slice_pins.tsv`` equals the pin order just built
   * - utilisation, outline
     - 56.3%; core 104.976 by 102.6 um, die 107.136 by 104.76 um

Top
---

``signoff run signoff/dsk_top.toml --record -j 8``, 65 minutes on the layout rebuilt in the same clone (17,574 cells, flat setup +91.1 ps at SS, hold +7.1 ps at FF, as before): SIGNOFF FAIL, 27 checks passed; failed ir, and levels and record only through their own pending rows, whose causes were gone (the slice's run said PASS, and this run recorded the top); mutants open on its ``tool:`` row; frozen, antenna and faults not applicable.

.. list-table::
   :header-rows: 1

   * - Check
     - Excerpt of the report
   * - ir
     - FAIL: VDD 3.3203% (23.2 mV at ``u_slice1``, 175.824, 59.217), VSS 3.1126% (21.8 mV at ``u_slice3``, 409.968, 58.833), at most 2%; VDD fed at 832 points and VSS at 824 points of the bump table
   * - power
     - 499.1 mW on ``+test=workload`` at TT; each slice counts with the 116.4 mW of its own run
   * - slack
     - 42 items; setup 0.10271 ns (func, SS) from ``u_builder.b3_max[48]`` to ``u_builder.b4_max[2]``; hold +5.9 ps (func, FF); the slices timed by their views
   * - clocks
     - 2,718 clock pins; port skew 21.9 ps of 47.05 ps at SS
   * - drc, lvs
     - 258 rules, 0 new markers; GDS and database equal, no shorts or opens
   * - equiv, rtl
     - 1,747 of 1,747 outputs and 2,706 of 2,706 register next states proved equal to the synthesized netlist and to the RTL
   * - crossings
     - 10 of 10; 4 crossings, each with its entry
   * - coverage
     - 99.7% of lines, 98.1% of branches
   * - goals
     - 5 of 5: 1,700.3 Gb/s, 5 extra cycles, lookup in 3 cycles, no drop, no late word
   * - levels
     - ``build/signoff/dsk_slice/report.json`` says PASS

The drop: the voltage file of the run holds one point for each slice, and its current file shows where the current went. In slice 1, 135 of the 166 mA crossed from the slice's M6 pins to the M7 straps through the two VDD straps at x = 170.48 and 181.28 um, on either side of the slice's middle (175.824 um); the other eight straps over the slice took 31 mA. The M6 segments from the middle to those straps carry about 2.5 mA each over 5.3 um of a 0.288 um pin, 7 ohm, which is about 19 mV of the 23.2 mV. The analysis thus draws a slice's whole current from its pins at its middle, where in the slice it comes from the whole length of each strap; the top's own cells drop at most 0.56%. The M7 straps of the next layout go in VSS and VDD pairs with one pair over the middle of each slice (``flow/dsk_top/pdn.tcl``).

The own checks of ``make signoff`` did not run at first, since make stopped at the top's failing run; ``make signoff-checks`` then ran them in the same clone on the same layouts, 5 passed and 0 failed: flat timing (func setup +91.1, +279.7 and +227.4 ps and hold +24.9, +7.1 and +15.5 ps at SS, FF and TT; shift setup +5,220.6 ps at SS, hold as in func), the four-state reset check (8 seeds, 0 errors), the scan shift of the slice (8 chains of 460) and of the top (40 chains, 17,414 flip-flops), the release check of both netlists and GDS files, the SLVT share (slice 2.1%, top 3.0%) and the floorplan and scan targets of both routed levels (11 of 11 each, channels up to 9.94 um).

Top with M7 pairs over the slices
---------------------------------

``flow/dsk_top/pdn.tcl`` now sets the M7 straps in VSS and VDD pairs, 0.096 um apart, on a pitch of 9.756 um (a twelfth of the slices' step of 117.072 um), with the pair's gap over the middle of each slice. The top was rebuilt from its floorplan (``make final-top views-top flat-timing``, four threads). The rebuilt top has 19,933 cells against 17,574: after the clock tree the repair found 2,163 endpoints with hold misses against 596, and added about 1,500 more buffers; the cause was not traced. Flat timing: func setup +89.7, +284.6 and +230.6 ps and hold +15.8, +6.8 and +13.0 ps at SS, FF and TT; shift setup +5,232.0 ps at SS. ``make signoff-checks`` on this layout: 5 passed, 0 failed (top SLVT 2.2%, floorplan targets 11 of 11, 40 scan chains flushed).

A first whole run on this layout was stopped after its ``ir`` check, which then failed only on the pending row of the miss above, and was started again without the row. Its drop of 0.28% was also not the figure: the slice's run in the same folder was still going, so the slices drew no current. The second run, ``signoff run signoff/dsk_top.toml -j 12 --record`` after the slice's whole run in the same tree (SIGNOFF PASS, 29 checks, record included): SIGNOFF OPEN, 29 checks passed, open: mutants (its ``tool:`` row); frozen, antenna, faults and record not applicable. It rewrote the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Excerpt of the report
   * - ir
     - VDD 1.6373% (11.5 mV at ``u_slice0``, 58.752, 59.217), VSS 1.4631% (10.2 mV at ``u_slice1``), at most 2%
   * - power
     - 499.4 mW on ``+test=workload`` at TT, each slice at the 116.4 mW of its own run
   * - slack
     - 42 items; setup 0.10782 ns (func, SS) from ``u_latency_table.record_select[4]`` to ``u_latency_table.write_record[31]``; hold +6.8 ps (func, FF); shift setup +5,307 ps at SS
   * - clocks
     - 2,718 clock pins; port skew 18.7 ps of 47.05 ps at SS; clock slew 43.05 ps at TT (at most 60 ps)
   * - drc, lvs
     - 258 rules, 0 new markers; GDS and database equal, no shorts or opens
   * - levels
     - ``build/signoff/dsk_slice/report.json`` says PASS
   * - mutants
     - open: with the 96-deep bench, the command runs ``+test=delay_line`` at DELAY_DEPTH 96 on the RTL read at 128 and fails it with no mutant on (``tool:`` row); on the main bench alone, 29 of 30 caught (``runs/dsk_top_function.rst``)

Clean checkout of the final commit
----------------------------------

``make signoff SIGNOFF_FLAGS="-j 8"`` on a fresh clone of commit 3719b78, with an empty ``build/``, without ``--record``, so that each run's ``record`` check compares its figures with ``runs/signoff.csv``: the slice gave SIGNOFF PASS with 29 checks passed, and the top SIGNOFF OPEN with 30 checks passed (record within 2%, 22 of 22 items). The only open check was mutants, on its ``tool:`` row. The rebuilt top had the same 19,933 cells. ``make signoff-checks`` then passed 5 of 5. The whole command took about 72 minutes.

Top with the slices' clock delay chosen after the tree
------------------------------------------------------

The locked limits of both levels gained a goal on ``die_area_um2`` (at most 11,250 um2 for the slice and 88,000 um2 for the top). The top's configuration dropped the 96-deep extra bench and its ``tool:`` row, since that bench redefines ``DELAY_DEPTH`` and so tests another design than the one laid out (``runs/dsk_top_function.rst``). The top was rebuilt from its clock tree with the delay ahead of each slice's clock pin chosen after the tree (``runs/dsk_top_hold.rst``), at four threads: 17,906 cells.

``signoff run signoff/dsk_slice.toml --release -j 4`` on the unchanged slice, 33 minutes: SIGNOFF PASS, 30 checks passed, record 22 of 22 within 2%, goals 1 of 1 (11,224 um2, at most 11,250); frozen, antenna, levels and faults not applicable.

``signoff run signoff/dsk_top.toml --record -j 6`` on the rebuilt top, 59 minutes: SIGNOFF PASS, 30 checks passed; frozen, antenna, faults and record not applicable. It rewrote the top's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Excerpt of the report
   * - slack
     - setup 0.096443 ns (func, SS) from ``u_builder.b3_max[1]`` to ``u_builder.b4_max[1]``; hold 0.006603 ns (func, FF); shift setup 5.2485 ns at SS
   * - clocks
     - 2,718 clock pins; port skew 16.9 ps of 47.05 ps at SS; clock slew 43.2 ps at TT (at most 60 ps)
   * - ir
     - VDD 1.6371% (11.5 mV at ``u_slice0``), VSS 1.4631% (10.2 mV at ``u_slice1``), at most 2%
   * - power
     - 499.1 mW on ``+test=workload`` at TT, each slice at the 116.4 mW of its own run
   * - drc, lvs
     - 258 rules, 0 new markers; GDS and database equal, no shorts or opens
   * - mutants
     - 29 of 30 caught (96.7%), control 18 of 20 (90%); survivors 4 (the early acknowledge), 106 and 108
   * - goals
     - 6 of 6, ``die_area_um2`` 87,798 (at most 88,000)
   * - levels
     - ``build/signoff/dsk_slice/report.json`` says PASS

Flat timing of the rebuilt top (``make flat-timing``): func setup +81.1, +279.9 and +225.4 ps and hold +16.1, +6.8 and +13.3 ps at SS, FF and TT; shift setup +5,245.4 ps at SS, hold as in func.

Clean checkout of commit 542c5c3
--------------------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a fresh clone of commit 542c5c3, with an empty ``build/``, 58.5 minutes. Both layouts came out as in the working tree (the top with 17,906 cells), and the recorded runs rewrote ``runs/signoff.csv`` with the same figures. The verdict lines:

::

   SIGNOFF PASS dsk_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS dsk_top: 30 passed; not applicable: frozen, antenna, faults, record

The own checks passed 5 of 5 (``runs/release_1.0.rst``). The release runs on the same layouts follow in ``runs/release_1.0.rst``.
