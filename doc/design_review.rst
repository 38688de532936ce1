Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. Findings R1 to R10 come from the first review of the plan and R11 to R15 from a second review of the plan as fixed. Every fix is in the plan and, where it shows at the ports, in *Interface*.

Testbench runs are named by their plusarg (``+test=NAME``). A run marked planned does not yet contain the case. The sign-off figures are from each level's whole run on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 26 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The builder admitted paths within 128 entries of each source's own least latency, but a link accepts only distances in a window anchored at ``L``. Paths at 1,000 and 1,127 cycles were both admitted, which needs ``L <= 1,127`` and ``L >= 1,129`` at once, so one path's words were always late. Two sources 200 cycles apart on one link failed the same way.
     - serious
     - A path is admitted only when its live record has ``min >= L - D_MAX`` and ``max <= L - D_MIN``. The skew bound is ``DELAY_DEPTH - 3`` entries. The builder reports each source's least min and greatest max so that software can choose ``L``.
     - ``+test=build``: paths at both window edges and one cycle outside. ``+test=workload``: ``FIGURE late 0`` and ``FIGURE drops 0``.
   * - R2
     - With ``DELAY_DEPTH`` 96 the entry ``r mod 96`` aliases across the chip time wrap, because 65,536 = 682 x 96 + 64. Release times 65,500 and 28 share entry 28 although 64 cycles apart, so about 340 words a link were dropped or released early every 61.7 us.
     - serious
     - A slot counter per link, modulo ``DELAY_DEPTH``, selects the entries. The write entry is the slot plus the distance.
     - Slot pipeline model at depths 7 and 6 with a chip time wrap at 16 (``make model``). ``+test=wrap`` at 128 in sign-off. At 96, ``+test=wrap`` and ``+test=delay_line`` with ``DSK_DELAY_DEPTH=96``, the project's own regression of the depth range in ``make bench`` and the landing test. ``+test=delay_line``: window edges and entry reuse.
   * - R3
     - The ``fakeram_256x64`` macros hold power-up contents. A lookup in the first cycle after reset read an unwritten copy, and a random latency record could become a permanent minimum.
     - serious
     - After a core reset every record is written not live (256 cycles, probe reports meanwhile discarded and counted). Each flow-table copy has a valid flag, and a lookup in a copy that is not valid returns a zero mask without reading the macro.
     - ``+test=resets``: lookups in the last reset cycle and the first after it. ``make xprop``: no unknown control output after reset. ``+test=probes``: reports during the marking. Sign-off ``gatesim``: every run on the synthesized and final netlists from three random starts and from all ones, passing at both levels.
   * - R4
     - A core reset within one ring period of the acknowledge cleared the held read data before the ring side took it, so 0 was returned as good data, or left the request up after the reset so that it was carried out twice and a repeated write-1-to-clear erased events logged after the reset.
     - serious
     - The ring side aborts an outstanding request with an error when it sees the core reset. After its reset the core side takes a request only once it has seen it low. The held read data is not reset.
     - Crossing model with both resets (``make model``), and the variant without the seen-low rule failing (``make model-faults``). ``+test=crossing``: a core reset in each core cycle of a read and of a write, a ring reset in each ring cycle of both, and a core reset that cuts a read short released in twelve phases of ``ring_clk`` with a read in every ring cycle after it, none of which may be busy (``tests/cases/bench_acknowledge_reset.patch`` fails it).
   * - R5
     - Clock-gated registers never received their synchronous reset, because the gate's enable, a write strobe, is 0 during reset. Enables and counters powered up unknown, and a link could take words in the first cycle after reset.
     - serious
     - The clock gate's enable is the load enable or the reset.
     - ``make xprop`` over eight seeds. ``+test=resets``: registers and links at their reset values after each reset. Sign-off ``gatesim`` at both levels, as for R3.
   * - R6
     - The memories' Liberty gives 1.345 pJ per clock edge, so a register file counts about 7.0 mW and a RAM 3.9 mW, 0.48 W for the block. With bumps on a 40 um grid the top's static drop was estimated at 5 to 15% against its 2% share.
     - serious
     - Bumps on a 20 um grid, VDD and VSS alternating, sources at the points of each pad footprint on M9, and the grid sized for the Liberty power plus the added SRAM power.
     - Sign-off ``ir`` at both levels: 0.74% in the slice (limit 1%); at the top, fed at the bump points of ``flow/dsk_top/bumps.toml`` with each slice drawing the 116.4 mW of its own run, 3.32% with M7 straps 10.8 um apart and 1.64% (VDD) and 1.46% (VSS) with a strap pair over the middle of each slice (limit 2%). The top's earlier 0.31% counted no slice current, because the slice's own run had not ended. ``runs/signoff_runs.rst`` reads the current map of the failing run. A drop map of the grid as a picture was not made.
   * - R7
     - The probe-discarded status bit had no source, because the slice reported only drop and late events.
     - moderate
     - The slice has an ``event_probe_discard`` output.
     - ``+test=probes``: two probes 30 cycles apart give counter 1, the status bit and the interrupt once enabled.
   * - R8
     - Epoch boundaries at multiples of a length that does not divide 65,536 gave a 536-cycle epoch at each wrap for a length of 5,000, with a false build overrun and a skipped swap.
     - moderate
     - An epoch counter of its own, reloaded with the programmed length at each boundary.
     - ``+test=epoch``: length 5,000 across a chip time wrap, swaps exactly 5,000 cycles apart, no overrun.
   * - R9
     - A 16-bit epoch stamp wraps (0.25 s at the default epoch), so a path that stopped carrying probes came back with its old latency.
     - serious in the field
     - A live flag and a 15-bit stamp in each record. The builder writes a stale record back as not live.
     - ``+test=stale``: a path without probes loses its bit after the age limit and stays clear past a stamp wrap with one-cycle epochs.
   * - R10
     - The memories need 50 ps of hold at every corner. About 1,000 switching memory pins per slice needed 2 to 5 hold buffers each, 2,000 to 5,000 cells, in channels of 9.5 um.
     - moderate
     - Memory clock pins on the register tree, one delay ahead of each write bus's fork to the two banks, and about 2,000 hold buffers planned per slice with room in the logic channels.
     - Post-route hold at FF: +9.0 ps in the slice with 1,385 hold cells (``runs/dsk_slice_route.rst``), and +7.1 ps in the top's flat timing with 4,470 hold cells at the top (``runs/dsk_top_final.rst``).
   * - R11
     - A record's min and max were never restarted, so one latency change kept a live path outside the window for good, and a chip time load, which moves every measurement, widened every range at once.
     - serious
     - Min and max restart when the record's epoch leaves the current restart window (``RESTART_SHIFT``), and a chip time load marks every record not live.
     - ``+test=stale``: restarts with ``RESTART_SHIFT`` 0, 1 and 15. ``+test=probes`` and ``+test=build``: a chip time load marks the table and builds again.
   * - R12
     - After a change of ``L`` the running pass and the shadow copy still held masks for the old ``L``, so two successive tables were swapped in with them and words of paths outside the new window were late for up to two epochs.
     - serious
     - A write of ``FABRIC_LATENCY`` or ``CHIP_TIME`` stops the pass, clears both valid flags and starts a new pass. Lookups return zero masks until a table for the new value is swapped in.
     - ``+test=build``: an ``L`` write in the pass after a swap stops it and clears both copies, and a chip time load likewise.
   * - R13
     - The reset synchronizer's output falls asynchronously. Used directly as the synchronous reset and the clock gates' enable, it reached thousands of pins at an untimed moment of the cycle, so part of the logic could be reset one cycle before the rest, and a gate enable could change inside its setup window and cut a clock pulse.
     - serious
     - A plain flip-flop after each reset synchronizer drives every synchronous reset and gate enable, so reset assertion is timed like any path. Its extra cycle is counted in the minimum reset lengths.
     - Setup and hold sign-off of the paths from each retiming flop. ``make xprop``. ``+test=resets`` and ``+test=crossing`` at the minimum lengths.
   * - R14
     - The builder reads a stale record, a probe then updates it, and the builder's write-back marks it not live, which erases the fresh measurement and masks a live path until its next probe.
     - moderate
     - The write-back is cancelled for a record on which an update started since the builder read it.
     - ``+test=write_back``: 160 fresh probes spread across a pass that writes stale records back, then two more passes in which every record goes stale and is written back, odd rows as even ones (``tests/cases/bench_touched_odd_row.patch`` fails it), then 31 passes in which a burst of reports to the stale records of a row meets the builder's read of that row at another cycle, so that the row after it is read only once the updates are written (``tests/cases/bench_touched_row0_on_row1.patch`` fails it).
   * - R15
     - A second ring request while the node was serving one had no defined outcome, and a node that took it would change the held request during the first access.
     - moderate
     - The second request gets a busy response in its own slot and is not carried out.
     - Crossing model and its counterexample without the busy response. ``+test=ring``: back-to-back requests, a request behind a waiting response, and the first request's own data.
