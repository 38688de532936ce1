ECO 1: window-miss status
=========================

ECO 1 adds the register ``WINDOW_MISS`` (0x000D) and ``STATUS``/``IRQ_ENABLE`` bit 6 to the top (``doc/interface.rst``, *Window misses (ECO 1)*). It is made on release 1.3's routed top as make rebuilds it, by a patch to a copy of the RTL and a scripted layout stage, so that ``rtl/``, ``tb/`` and the flow scripts still build release 1.3 exactly. The slice is not touched. The figures below are from the clean clone's build of commit 72586ba, the build of release 1.4's recorded run (flow reports in ``build/dsk_top_eco1``, own checks of ``make signoff``), unless a line names another run; the sign-off figures are in ``runs/release_1.4.rst``.

The change
----------

``eco/rtl.patch`` changes three files:

- ``dsk_top_builder.sv``: ``b3_live`` (the live bits of the four records of a row, registered beside ``b3_expired`` on the same gated clock), ``source_live`` and ``source_path`` (a live, not stale record, and a path in the window, among the rows of the source being read, both cleared at each source's start), and ``window_miss_value`` of each source, written with ``SOURCE_RANGE[s]`` on its gated clock. The miss is ``source_live & ~source_path``, two flip-flops, so nothing is added to the latency comparison. ``source_path`` is the OR of the 16 rows that the mask holds at the hand-off, which keeps a 64-input OR of the mask off the hand-off cycle: in the first layout trial that OR left 22 ps of slack.
- ``dsk_top_registers.sv``: ``window_miss_seen`` (``WINDOW_MISS`` a cycle late, for its rising bits), ``status[6]``, ``irq_enable[6]``, and the read of 0x000D and of bit 6 of 0x0008 and 0x0009, beside the unchanged read multiplexer.
- ``dsk_top.sv``: the connection.

Synthesis of the patched RTL, as the top is synthesized (``make synth-top-eco1``), gives 8,985 cells against 8,955, with 40 registers more.

The patch
---------

``scripts/eco_patch.py`` (``make eco1-patch``) compares the patched netlist with release 1.3's final netlist. Every net of both is simulated on 8,192 patterns, half of them random bits and half giving each bus (a register's bits, a macro's pins) a number below 64 in half the patterns, so that address decodes are met. An input of a register, clock gate or macro has changed when its values differ, or when its cone reaches a new register.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - New registers
     - 40: ``b3_live[3:0]``, 16 ``window_miss_value``, ``source_live``, ``source_path``, 16 ``window_miss_seen``, ``status[6]``, ``irq_enable[6]``
   * - Changed register inputs
     - 17: ``top_read_data[15:0]/D``, ``core_irq/D``
   * - Whole cones of those inputs in the patched netlist (the estimate)
     - 362 gates, 402 cells with the new registers
   * - Gates the patch adds
     - 164 (51 ``OA332x1``, 40 ``INVx1``, 16 ``AND2x2`` and others); 216 start nets reused for the rest of the cones, 6 of them through an inverter
   * - Start cells left dead and removed
     - 100 (48 ``OA332x1``, the rest the old read multiplexer's gates and buffers)

Sign-off's ``frozen`` check lists the 100 removed cells and the 40 new sinks of the clock tree; ``signoff/dsk_top_eco1_frozen.toml`` holds them, written by the generator from the patch (``make eco1-frozen``), and ``make eco1-frozen-check`` fails if the build's patch names other cells.

Layout stages
-------------

``flow/dsk_top/eco1_edit.tcl`` (``make eco1-edit``) reads release 1.3's final database, removes the fill, applies the patch, places the new cells at the mean of their placed neighbours and legalizes them with every start cell locked, then hangs each new flip-flop on a leaf of its own clock and stitches it into the core chains, and routes the touched nets incrementally. ``flow/dsk_top/eco1_repair.tcl`` (``make eco1-repair``) repairs with every start cell held, refills and writes the database; the final files, GDS included, come from the top's own final step (``make final-top-eco1``).

- **Clock.** A new flip-flop of a gated clock is first placed halfway to the middle of the flip-flops on that clock. Each new flip-flop takes the leaf of the nearest flip-flop on its clock, at most two to a leaf and none on a leaf of fewer than eight sinks while another is in reach. The 4 ``b3_live`` went two each on leaves 0 and 1 of the row stage's gate (19 and 41 sinks before), the 16 ``window_miss_value`` on the gated net of their source, the other 20 on 10 ``core_clk`` leaves, at most 48.4 um from the flip-flop beside them.
- **Scan.** The seven core chains held 366 or 367 flip-flops. Each new flip-flop goes after the nearest chain member of a chain with room, the closest pairs first: 6 into chains 0 to 4, 5 into chains 5 and 6, so the chains hold 372 or 373 (``scripts/floorplan_check.py``: 0.3% apart). The links are 0.3 to 173.2 um long, median 5.9 um. Every new flip-flop adds an inversion to its chain (``doc/integration.rst``, *Scan*).
- **Routing.** 564 nets were routed again after the edit and 554 after the repair, with no router violation either time.
- **Repair.** 41 start nets that drive new gates from a driver with under 130 ps of setup slack give the new loads to a buffer beside the driver; the new register ends take 100 ps more setup uncertainty while setup repair runs, with start cells and start-only nets held; hold repair pads the new paths and the start's scan links to 10 ps at FF. This added 13 repair buffers, 39 isolation buffers and 159 hold buffers (157 of them delay cells), and sized 45 new cells.
- The top has no spare cells, so every layer changes.

Cells added, by ``make eco1-cells`` (``scripts/eco_cells.py``, release 1.3's final netlist against the ECO's): 444 logic cells, 40 flip-flops, 79 buffers, 157 hold cells and 168 other gates, of at most 600 allowed; 100 removed; none resized. The estimate from the whole cones was 402 cells before repair; the repair's buffers and hold cells make up the rest. In a working-tree build whose new flip-flops were placed by their data nets alone, 354 cells were added with 57 hold cells: the placement by the clock moved more flip-flops' clocks, and the hold repair of the start's scan links took 100 cells more.

How it was closed
-----------------

The first trial copied the whole new cones that random bits could not match and repaired nothing: -722 ps at SS, on a read path through a copied 16-bit address decode (an ``AND5x1`` driving 30 fF). Four causes were found and fixed in turn:

#. Random bits never meet a decode of one address, so the patch copied decodes the start already had. Bus patterns matched them: 217 gates fell to 164, and the edit stage's worst path to -75 ps.
#. Setup repair aimed at a margin of 110 ps stopped at the start's own ends under it (the egress ports, at about 110 ps in the flow), which it may not touch, and left the read paths at 14 to 30 ps. Extra uncertainty on the new ends alone took them past 100 ps.
#. New read-multiplexer gates loaded start nets of the builder's epoch arithmetic (``age_limit``, ``epoch``), and the buffers that took those loads off were placed at the loads, which added up to 9 fF of wire on the start net: ``oldest_epoch[14]`` fell from 93 to 51.5 ps. Placed beside the driver, they leave the start net as it was.
#. Hanging flip-flops on the leaves with fewest sinks put five on one small ``core_clk`` leaf and moved its clock, and one on a 40-sink leaf of the row stage slowed its launch by 7 ps: hold at FF fell to -0.1 ps. The nearest leaf, two at most, none under eight sinks, and hold cells on the start's scan links gave 10.1 ps.
#. Placed by their data nets alone, the window-miss flip-flops sat 24 to 31 um from their gated nets, and the worst clock-pin slew at TT reached 60.0 ps in the flow and 57.5 ps in sign-off, against 60 ps (design review R43). Pulled halfway to their clock's flip-flops, the flow gives 48.0 ps.

Timing
------

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ECO 1
     - Run
   * - Setup at SS, top, 0.941 / 0.888 ns
     - +108.2 / +55.2 ps
     - +108.2 / +55.2 ps
     - release 1.4's recorded run (``runs/release_1.4.rst``)
   * - Hold at FF, top
     - +7.9 ps
     - +10.0 ps
     - the same
   * - Setup at SS, flat, 0.941 / 0.888 ns
     - +93.0 / +40.0 ps
     - +93.1 / +40.1 ps
     - ``make flat-timing-1062`` and ``-1125``, ``make flat-timing-eco1-1062`` and ``-1125``, in that run
   * - Hold at FF, flat
     - +10.1 ps
     - +10.1 ps
     - the same
   * - Flow's worst setup, final top, 0.941 ns
     - +93.0 ps (``b4_min[3]``)
     - +93.1 ps (``b4_min[3]``)
     - the flow's final report
   * - Cells, top (taps and fill aside)
     - 15,466
     - 15,810
     - the recorded run
   * - Port-register skew, ``core_clk``, func at SS; worst clock-pin slew at TT
     - 7.8 ps; 42.8 ps
     - 7.0 ps; 46.5 ps
     - the recorded run

The worst path of the ECO top is release 1.3's, the builder's latency comparison; the new paths, of which the worst is a read from ``access_address`` through the start's decode and new gates to ``top_read_data``, keep more slack, because they were repaired to release 1.3's worst slack plus 100 ps of extra uncertainty (design review R44 timed them at 141.0 and 88.0 ps on an earlier build of the ECO). The budgets of every slice copy are met on the ECO top (``make budgets-top-eco1``: link max 71.7 of 110 ps, into a slice 378.0 of 420 ps, out of a slice 347.8 of 375 ps, egress 62.1 of 80 ps, every minimum met), as are the loads (worst 31.9 fF of 35 on the read bus), port cells, SLVT share (13.7%), floorplan, scan shift (40 chains, 1,047 cycles, 0 errors) and the four-state run of the patched RTL (8 seeds).

Bench
-----

``eco/tb.patch`` gives the reference model ``STATUS`` and ``IRQ_ENABLE`` of seven bits and ``WINDOW_MISS``, which it writes at each hand-off with the values that a bit may have while a pass, a probe update or an ``L`` write is under way, and sets bit 6 only on a certain rise with no clear after it. ``+test`` takes a comma list, so the two new tests share runs with old ones and the bench keeps twelve runs: ``+test=build,window_miss`` (misses set at one ``L`` and cleared at another, sources with some paths in the window, unused and all-stale sources, a persisting miss after a clear, ``ring_irq`` through ``IRQ_ENABLE`` bit 6 alone, two ``L`` writes during passes, a clear swept across the pass that raises a bit, a core reset in mid-pass) and ``+test=ring,register_map`` (every top address from 0x0000 to 0x003F and the 16 addresses one bit away from 0x000D, with ``WINDOW_MISS`` at 0x2010).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - The locked bench on the patched RTL (``signoff run signoff/dsk_top_eco1.toml --only lock,design,bench`` before ``eco/tb.patch``)
     - 5 of 12 pass (workload, stale, resets, crossing, random). The other 7 fail on the new bits only: ``STATUS`` reads bit 6 set where a source misses in their scenarios (delay_line, wrap, probes, build, epoch, write_back, for example 0x4f for 0x0f), and ``IRQ_ENABLE`` reads bit 6 back after the ring test writes all ones (ring, 0x40 for 0).
   * - The ECO's bench at 0.941 and 0.888 ns (``--only lock,design,bench,coverage,mutants`` and ``lock,design,bench``)
     - 12 of 12 runs in 26.6 and 29.0 s of Verilator; coverage 99.7% of lines and 98.9% of branches; mutants 29 of 30 and 18 of 20 in control logic, the three survivors those of release 1.3, and the one mutant drawn in the new logic caught
   * - ``make bench-eco1`` (four states, with ``init_discards`` and the 96-deep runs)
     - 15 of 15
   * - ``tests/cases/eco1_rtl_bad_rise.patch`` (``STATUS`` bit 6 set on every miss) under the ECO's bench
     - fails, 2,999 mismatches in ``build,window_miss``

The rule that a set of bit 6 wins over a clear in the same cycle cannot be placed from the ports, because the cycle of a rise follows from the order of the pass; the test sweeps the clear across the pass instead (a clear before the ``L`` write leaves the bit set, one after the pass clears it). After release 1.4 a unit test of the register block, ``make eco1-status`` (``tests/eco1_status_tb.sv``), drives ``WINDOW_MISS`` and the clear directly: 33 checks pass on the patched RTL, among them the set that wins at the clear's own edge, and the two faults of ``tests/cases/eco1_status_*.patch`` are caught (``make eco1-status-selftest``).

What did not change
-------------------

``make equivalence-eco1`` proves release 1.3's netlist equal to its RTL and the patched netlist equal to the patched RTL, then compares the two netlists register by register: 15,362 of 15,379 points proved, and the 57 open points are exactly those of ``eco/open_points.txt``, the 40 new registers, ``core_irq`` and ``top_read_data[15:0]``. A copy of the patch that also changes the reset value of ``restart_shift`` fails it (``make equivalence-eco1-selftest``).

Open
----

- The patch matches nets by simulation; a match that the patterns cannot tell from the right one would leave the netlist unequal to the patched RTL. Release 1.4 had only sign-off's ``equiv`` and ``rtl`` checks of the final netlist for that. Since then the repair stage waits for ``make eco1-edit-equivalence``, which proves the edit stage's netlist equal to the synthesis of the patched RTL in functional mode (on this build: equivalent, 2,810 registers paired, 8 s). It holds the scan inputs at 0, so a scan input wired into functional logic would pass it.
- The chain links of the new flip-flops reach 165.9 um; they are timed in shift and padded for hold, not shortened.
