Spare cells (release 1.5)
=========================

Release 1.5 adds spare cells to release 1.3's final slice and to the final top after ECO 1, so that a later functional fix can be made in the metal and via layers alone. The mixes, the spread and the counts are derived in ``doc/plan.rst`` (*Spare cells*), and the review of the gate list, mix and spread, with two changes worked through the spare layouts, is R48 to R57 of ``doc/design_review.rst``.

Stage
-----

``make final-slice-spares views-slice-spares`` and ``make final-top-spares views-top-spares`` run the plan (``scripts/spare_plan.py``), the stage (``flow/common/spares.tcl``) and the level's own final stage and views into ``build/dsk_slice_spares`` and ``build/dsk_top_spares``. The stage reads the start's final database. Under a window of 6 by 6 um at each group's planned centre it removes the fill, then creates the group's cells there, locks every start cell, legalizes the new ones into the freed sites, ties every input, routes the tie nets incrementally on the level's layers (M2 to M6 in the slice, M2 to M7 in the top) and fills the windows again. It stops if a start cell moved or changed master, or if a tie lies over 10 um from an input it holds. The slice's views are written again from its new final layout, and the top's final stage merges the new slice GDS. The spare slice's abstract equals release 1.3's byte for byte, and the top's final stage fails if it does not.

.. list-table:: What the stage placed (stage logs, ``make spares-check-slice spares-check-top``)
   :header-rows: 1

   * -
     - Slice
     - Top
   * - Register and gate groups
     - 9 and 2
     - 20 and 11
   * - Spare cells, ties included
     - 303 (1,466 fill cells removed, 1,354 placed again)
     - 752 (3,465 fill cells removed, 3,383 placed again)
   * - Spare area
     - 28.7 um2, 0.27% of the core
     - 69.1 um2, 0.09% of the core
   * - Spares against the start's working cells
     - 2.05% of 14,786
     - 4.76% of 15,810
   * - Utilization (cells, taps and macros over the core)
     - 56.28% to 56.54%
     - 70.63% to 70.72%
   * - Widest spread of a group about its centre
     - 4.0 um
     - 4.2 um
   * - Spare inputs, tie nets, farthest input from its tie
     - 445 on 58, 5.3 um
     - 1,061 on 142, 5.0 um
   * - Worst distance of a counted cell to a complete group (at most 40 um); cells with one group in reach
     - 36.8 um of 13,386; 1,902
     - 36.8 um of 15,636; 5,815
   * - Router violations after the stage
     - 0
     - 0

Legalization moved 11 of the slice's new cells and 4 of the top's over 12 rows from their group's centre, where no site was free nearer. The widest group is ``spare_r05`` at both levels.

Nets rerouted
~~~~~~~~~~~~~

``make spares-rerouted`` (``scripts/rerouted_nets.py``) compares the wiring of every net of the start's final DEF with the spare layout's. In the slice, 58 tie nets are new, none is added or removed otherwise, and 18 start nets were routed again. In the top, 142 tie nets are new and 48 start nets were routed again. Every one of them lies within 5 um of a new tie net's wiring: the router moved them aside to reach the new pins, as it moves neighbours in any incremental route. One of the top's is a gated clock net, ``clknet_0__03482_`` (33 sinks of the builder's ``SOURCE_RANGE`` registers), beside ``spare_r07``. Its cells, places and sinks are unchanged (sign-off's ``frozen`` ``clock_tree`` passes), and its timing is in the sign-off run below.

Sign-off
--------

Release 1.5's recorded run on a clean clone (``runs/release_1.5.rst``) gives SIGNOFF PASS for ``dsk_slice_spares`` and ``dsk_slice_1125_spares`` (30 checks each) and for ``dsk_top_spares`` and ``dsk_top_1125_spares`` (31 checks each). Each keeps its start's ports, pins, pin order, outline, placement, clock tree and logic in its ``[frozen]`` table, with ``spare_*`` excepted: the check counts 292 cells added in the slice and 721 in the top (the spares less one ``TIEHIx1`` a group), none removed, resized or moved, and 76 and 190 nets rerouted, the tie nets and the start nets above. ``equiv`` and ``rtl`` pass with the spare flip-flops in the netlist.

.. list-table:: Before and after, recorded runs
   :header-rows: 1

   * -
     - Release 1.4, 1062 / 1125
     - Release 1.5, 1062 / 1125
   * - Slice setup at SS; hold at FF
     - +104.6 / +51.6 ps; +2.3 ps
     - +104.6 / +51.6 ps; +2.4 ps
   * - Top setup at SS; hold at FF
     - +108.2 / +55.2 ps; +10.0 ps
     - +108.2 / +55.2 ps; +9.9 ps
   * - Flat setup at SS; hold at FF
     - +93.1 / +40.1 ps; +10.1 ps
     - +93.1 / +40.1 ps; +10.0 ps
   * - Power at TT, slice / top
     - 116.7 / 500.3 mW; 123.6 / 530.1 mW
     - the same
   * - Static drop, slice / top, VDD and VSS
     - 0.74, 0.70 / 1.36, 1.73%; 0.79, 0.74 / 1.44, 1.84%
     - the same

The spares' outputs drive nothing and their inputs are constant, so they add leakage alone, under the power figure's last digit. The gated clock net that the top's stage rerouted keeps the clock checks' figures: worst clock-pin slew 46.6 ps at TT (46.5 ps before) and port-register skew 6.9 ps on ``core_clk`` (7.0 ps before).

Checks that changed
-------------------

Every own check that counts flip-flops, chains or cells now tells a spare by its state through ``scripts/spare_cells.py`` (each input on a net driven only by a tie cell, no load on any output), not by its name, and counts a spare brought into use as a working cell. Each change has a bad case, a spare-named flip-flop wired into working logic, that fails it (``make test-checks``, 67 cases).

.. list-table::
   :header-rows: 1

   * - Check
     - Changed
     - Why
   * - ``scripts/floorplan_check.py``, scan chains and scan enable
     - yes
     - Spare flip-flops are on no chain and their ``SE`` is tied, so both items failed on the spare layouts (18 spare flip-flops in the slice, 40 in the top). They now print the spare flip-flops set aside.
   * - ``tools/checks.mk`` scan shift (``scripts/scan_flops.py``)
     - yes
     - The bench counted ``SDFH`` lines of the netlist and would have waited for the spares on the chains (3,698 in the slice against 3,680 on the chains).
   * - ``scripts/scan_chains.py``
     - yes
     - Chain lists of the hand-off: the DEF and the netlist are split by state, and the in-use and spare counts must agree.
   * - ``scripts/slvt_share.py``
     - yes
     - The spares diluted the share (0.4% of 15,089 cells in the slice). It now needs the LEFs, and gives 0.5% of 14,786 and 13.7% of 15,810 with the spares aside.
   * - ``scripts/port_cells.py``
     - yes
     - Spare delay cells were counted as hold inserts. They are listed apart (60 in the slice, 153 in the top).
   * - ``scripts/eco_cells.py``
     - yes
     - A later change's cells: spares brought into use count against the bound, spares left alone do not.
   * - ``scripts/handoff.py``
     - yes
     - Release 1.5's folders, each with its spare-cell list, which must name exactly the cells in spare state.
   * - Floorplan utilization and keep-outs, release check, flat timing, budgets and loads
     - no
     - The spares take sites, so they count in the area and halos; the other checks count no cells.

The trial
---------

``make spares-trial-top`` makes the top's change of R56 on a copy of the spare top (``flow/dsk_top/spares_trial.tcl``): ``STATUS`` bit 7 and ``IRQ_ENABLE`` bit 7 from group ``spare_r07``. It takes 40 inputs off 10 tie nets, wires them and the spares' outputs to the register block's nets, hangs S on ``clknet_leaf_34_core_clk`` and E on ``IRQ_ENABLE``'s gated clock, puts both into the chain after ``u_latency_table.p2_valid``, pads the new data and scan links with four of the group's delay cells, and repeats the two distant sources with the ``BUFx4`` of four groups on the way. It places, moves and removes no cell, fill included, and routes the 45 touched nets again.

.. code-block:: text

   [INFO FLW-0993] source _00040_ taken from _00040_, driven 291.8 um from the group
   [INFO FLW-0995] repeater spare_r02_buf0 on the way, 202.2 um from the group
   [INFO FLW-0995] repeater spare_r09_buf0 on the way, 142.2 um from the group
   [INFO FLW-0995] repeater spare_r03_buf0 on the way, 72.1 um from the group
   [INFO FLW-0991] scan: S and E after u_latency_table.p2_valid$_SDFF_PP0_, ahead of u_builder.gen_source_range\[14\].source_range_value\[31\]$_SDFF_PP0_ on net7579
   [INFO FLW-0992] 45 nets routed again
   PASS  frozen       6 of 6 items passed

Sign-off's ``frozen`` check (``signoff/dsk_top_spares_trial.toml``) against the spare top, keeping ``base_layers``, ``placement``, ports, pins, pin order and outline, passes with 0 cells added, removed, resized or moved and 53 nets rerouted: only metal and vias changed. The first version took the data bit straight from its register at the west end, 292 um away, and sign-off's electrical check failed 16 pins, the worst an input slew of 0.49 ns at the group (limit 0.32 ns); with the repeaters ``signoff run signoff/dsk_top_spares_trial.toml --only slack,clocks,electrical`` passes all three (16 of 16 clock items). Setup at SS falls from +108.2 to +59.2 ps, on read data bit 7 from ``u_registers.access_address[0]``, where the two new ``OA21x2`` factors add 90 ps ahead of the output inverter. Hold at FF is +7.3 ps, against +10.0 ps. The trial is not a release. Its netlist is compared with no RTL, since no RTL of the change exists, and the polarity of each source follows bit 6's logic without a proof.
