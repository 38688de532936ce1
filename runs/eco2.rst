ECO 2: lookup-invalid status
============================

ECO 2 adds ``STATUS`` bit 7 (``lookup_invalid``) and ``IRQ_ENABLE`` bit 7 to the top (``doc/interface.rst``, *Lookup-invalid status (ECO 2)*), in the metal and via layers of release 1.5's spare top alone. The slice is not touched. ``rtl/``, ``tb/``, ECO 1's patches and the scripts of releases 1.3 to 1.5 are unchanged, so make still builds those releases exactly. The figures below are from the build of commit ab78eda in the working tree and, for the layout, equal those of the clean clone's build of the same commit (final DEF and netlist equal byte for byte); the sign-off figures are in ``runs/release_1.6.rst``.

The change
----------

``eco/eco2_rtl.patch`` applies after ECO 1's patches. ``dsk_top_flow_table.sv`` gives ``lookup_invalid = request_valid & ~request_read`` from its request register, ``dsk_top_registers.sv`` adds ``status_lookup`` (sticky, W1C, set winning), ``irq_enable_lookup`` on a clock gate of its own (``IRQ_ENABLE`` write or reset), both into ``core_irq`` and into read data bit 7 of 0x0008 and 0x0009, and ``dsk_top.sv`` connects them. Synthesis of the twice-patched RTL, as the top is synthesized (``make synth-top-eco2``), gives 9,246 cells with 2,748 registers, against 8,985 and 2,746 for ECO 1's.

``make equivalence-eco2`` proves each synthesized netlist equal to its RTL, then compares the two netlists register by register. What stays open is exactly ``eco/eco2_open_points.txt``: the two new registers and the new clock gate without a partner, and ``core_irq`` and ``top_read_data[7]``, whose next values differ. The relation of equal names leaves nothing else open. ``ring_irq`` and ``ring_out_data`` are taken off both netlists for that comparison, since a run reaches a difference at those ports within a few cycles of reset and stops there; the registers behind them are compared.

Gate list and mapping
---------------------

``eco/eco2_gates.tsv`` writes the change as 21 gates in the spare top's forms on named nets of its final netlist (*Plan*, ECO 2). ``make eco2-map`` (``scripts/eco2_map.py``) checks every net and cell type against the spare top, gives each gate a free spare by type and distance, repeats the two nets longer than 100 um and finds the leaves and the chain link.

.. list-table:: Spares used (``build/dsk_top_eco2/map/spares.tsv``)
   :header-rows: 1

   * - Group
     - Cells and what they became
   * - ``spare_r03``
     - ``flop0`` S, ``inv1`` S true, ``and0`` keep, ``oa0`` next state of S, ``oa2`` the interrupt's factor
   * - ``spare_r07``
     - ``flop0`` E, ``inv0`` to ``inv3`` E's load enable, its inverse, E true and E's data, ``and0`` and ``ao0`` E's hold term, ``buf1`` E's copy, ``or0`` and ``oa1`` the read-back's terms, ``nand0`` read data bit 7's last gate
   * - ``spare_g08``
     - ``or0`` S's clear, ``buf0`` S's copy
   * - ``spare_g10``
     - ``inv0`` the request taken, true
   * - ``spare_r13``
     - ``and1`` the set term
   * - ``spare_r06``, ``spare_r09``
     - ``buf1`` and ``buf0``, repeaters of the set term (hops 66.8 and 40.3 um) and of the interrupt's factor (98.5 and 27.9 um)
   * - Start cell
     - ``eco1_g_152``, read data bit 7's old inverter, takes write data bit 7 for S's clear

S stands on ``clknet_leaf_27_core_clk`` and E on ``clknet_leaf_8_core_clk``. Both enter chain 2 after ``u_chip_time.slice_chip_time[10]`` and ahead of ``u_probe_queue.gen_entry[1].entry_value[0]``, which grows from 372 to 374 flip-flops with its polarity kept. No delay cell was needed. After the change 730 spares are left and 24 of 31 groups are complete; 2,086 of the 15,658 counted cells have no complete group within 40 um (``make spares-check-eco2``).

Stages
------

``make eco2-edit`` applies the edits to the spare top's final database (``flow/dsk_top/eco2_edit.tcl``): 23 new nets and 70 pin edits, 55 nets touched, and every one of the 94,817 cells, fill included, in place at its master and orientation. ``make eco2-judge`` times the edits from placement parasitics before routing. ``make eco2-edit-equivalence``, the stop between the edits and routing, proves the edit stage's netlist equal to the synthesis of the twice-patched RTL, with S and E compared under their registers' names and clock gates as enables (EQUIVALENT in about 5 s); its self-test, with the merge gate written as an ``AND2x2``, fails. ``make eco2-route`` then destroys and routes the touched nets only, on M2 to M7, with no router violation, and ``make final-top-eco2 views-top-eco2`` write the final files and views as the spare top's final stage does.

``make eco2-rerouted`` compares the wiring with the spare top's: 23 new nets, none lost, and 39 start nets routed again, 32 of them because their pins changed and 7 beside the new wiring.

How it was closed
-----------------

The first mapping placed every gate by its pins' centre and ran to the routed top in a few minutes. Its own path check showed four causes, fixed in turn:

#. S's reset came from ``net6396``, an ``INVx1`` that also feeds the sources of ``WINDOW_MISS``; the new pin and 20 um of wire cost about 40 ps on the paths behind it. The reset now comes from ``net1509`` (``BUFx5``), whose wire reaches the group.
#. The clock gate of E took its enable ``_04418_`` from a ``OAI21x1`` 42 um away, and ``IRQ_ENABLE`` bit 6 became the top's worst path (+43.9 ps at 0.941 ns in the flow's report). E's cells now stand by that driver (20 um).
#. Sign-off's frozen check counted the spare clock gate wired into the tree as a cell added (``cells_added`` 1, goal 0). E now sits on a ``core_clk`` leaf and loads through a hold term, and the group's clock gate stays spare.
#. Without an anchor, S's cluster drifted to ``spare_r06``, and its data path fell to +50.6 ps at 0.941 ns. S is placed by its clear's sources.

Timing
------

``make eco2-paths`` times every endpoint of the ECO's top against the spare top's, at the top on the slice's views and flat with both levels' parasitics, in both modes, at SS for setup and FF for hold at 0.888 ns (grade 1125).

.. list-table:: Paths at 0.888 ns (``make eco2-paths``)
   :header-rows: 1

   * -
     - Spare top
     - ECO 2
   * - Least path through a touched cell (at least +20 ps)
     -
     - +41.8 ps, E's data
   * - Read data bit 7 (``top_read_data[7]``)
     - +69.3 ps
     - +43.7 ps
   * - ``core_irq``
     - +170.6 ps
     - +96.1 ps
   * - ``IRQ_ENABLE`` bit 6 (taps on ``_04417_`` and ``_04418_``)
     - +107.3 ps
     - +51.2 ps
   * - Worst of the other endpoints, top and flat (within 2 ps)
     - +40.1 ps
     - +39.7 ps
   * - Hold at FF, flat (at least +5 ps)
     - +10.0 ps
     - +10.0 ps
   * - Other endpoints that moved more than 2 ps, flat
     -
     - 1,335, most lost 12.1 ps (``u_latency_table.u1_latency[3]`` scan input, with +600 ps)

The moves come from coupling to the new wires and from the two clock leaves routed again. The new sinks' clock pins have 41.0 and 51.0 ps of slew at TT and their leaves' worst 43.1 and 54.3 ps, against 60 (``make eco2-clock``). Hold at FF is +72.7 and +60.5 ps on S's and E's data and +25.8, +91.7 and +34.0 ps on the three scan inputs that the chain link changes.

Benches
-------

The twice-patched bench (``eco/eco2_tb.patch``) gives the model ``STATUS`` and ``IRQ_ENABLE`` bit 7 and adds ``+test=lookup_invalid`` to the ``probes`` run, so the design files keep twelve runs (22.1 s together in Verilator). On the twice-patched RTL, ``signoff run signoff/dsk_top_eco2.toml --only lock,design,bench,coverage,mutants`` passes 16 of 16 bench items, with lines and branches covered 99.7% and 98.9% and mutants caught 96.7% (29 of 30) and 90% in control logic (18 of 20); the three survivors are release 1.3's (the ring target's acknowledge, the builder's hand-off and ``init_discards[6]``), and no mutant was drawn in the new logic. ``dsk_top_1125_eco2`` passes its bench too, and ``make bench-eco2`` passes all 15 runs in four states. ``tests/cases/eco2_rtl_bad_set.patch`` (bit 7 set by every request) fails ``+test=lookup_invalid`` with ``MISMATCH 7999000 ps: lookups on a valid copy: STATUS 000000c8, expected bit 7 0``; no make target runs that case. ``make eco2-status`` (49 checks at the register block's edges) passes and its three bad cases fail, and ``make xprop-eco2`` passes eight seeds.

The locked bench and ECO 1's bench, unchanged, were run on the twice-patched RTL with scratch design files (``--only lock,design,bench``). Each fails the same nine runs (``delay_line``, ``wrap``, ``probes``, ``build,window_miss``, ``epoch``, ``ring,register_map``, ``resets``, ``random``, ``write_back``) and nothing else, on the change alone: every power-up and reset of those runs looks up a copy with no valid flag, so ``STATUS`` reads bit 7 set (``read 000000cf, expected 0000004f``); ``IRQ_ENABLE`` keeps a written bit 7 (``000000c0`` for ``00000040``); and ``ring_irq`` rises where bit 7 is enabled. The locked bench also differs on bit 6, ECO 1's change. ``workload``, ``stale`` and ``crossing`` pass on both.

Masks
-----

``scripts/gds_layers.py`` compares release 1.5's spare top with ECO 2's layer by layer, polygon by polygon, with the slice and the memories compared as cells of their own (``make handoff``, ``dsk_top_eco2/dsk_top_masks.tsv``). Thirteen layers change, M1 to M7 and V1 to V6: the masks that the change remakes. Every base layer (well, fin, gate, gate cut, active, selects, LIG, LISD, V0, threshold-voltage layers), V7 to M9, the outline, the slice and the memories are equal.

.. list-table:: Changed layers (shapes only in release 1.5's top, only in ECO 2's)
   :header-rows: 1

   * - Layer
     - Removed
     - Added
   * - M1, V1
     - 130, 130
     - 170, 170
   * - M2, V2
     - 626, 316
     - 890, 484
   * - M3, V3
     - 674, 182
     - 1,021, 294
   * - M4, V4
     - 331, 58
     - 650, 194
   * - M5, V5
     - 185, 58
     - 538, 162
   * - M6, V6
     - 124, 28
     - 257, 31
   * - M7
     - 44
     - 48

Own checks
----------

``make signoff-own-eco2`` passes: release check, SLVT share 13.7%, floorplan and channels (chains of 372 to 374 flip-flops, 0.5% apart), port cells, budgets and loads of every slice copy, the spare check after the change, nets rerouted, the frozen list, every endpoint, the clock pins and their self-test, the equivalence with ECO 1 and the stop's self-test. Flat timing at both periods and scan shift through all 40 chains (0 errors) pass on the ECO's top.

Still open
----------

- ``IRQ_ENABLE`` bit 6 keeps +51.2 ps at 0.888 ns, 56 ps less than before, because the two taps it shares with the change have no spare closer than 20 to 25 um.
- 2,086 counted cells have no complete group within 40 um after the change.
- The spare flip-flops' power-up state is not simulated.
