Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. Findings R1 to R10 come from the first review of the plan and R11 to R15 from a second review of the plan as fixed. Every fix is in the plan and, where it shows at the ports, in *Interface*. Findings R16 to R26 come from a review of the plan as revised for release 1.1 (*Floorplan*, *Timing budgets* and *Sizing and freeze*), made against the figures of the chosen outline's trial layout before its release layout was built; it recomputed each derivation, timed each budget from the slices' reference clock on that layout, and read the scripts against the text.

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
   * - R16
     - Egress: the slice's 520 ps assumes 50 ps for the top's buffer and the wire across the strip. On the trial layout the worst egress path (slice 3 to ``egress_data[1313]``) left the slice pin at 473.1 ps and reached the port at 601.0 ps, 127.9 ps in the top, 121.5 ps of it in one ``HB1xp67`` port buffer with 211 ps of output slew.
     - moderate
     - Not changed in release 1.1. The port buffers are delay cells because the flow sizes its ``BUFx2`` port buffers down at placement (also in release 1.0); the slices use about 190 ps less than their egress budget, so the sum holds. *Timing budgets* states the measured share and its cause; the port buffers stay open.
     - ``make budgets-top`` on the routed top: the top's share of egress 136.2 ps against 50, setup +128.5 ps. Flat timing (``make flat-timing``) in ``make signoff``.
   * - R17
     - The half-period ports: ``fabric_latency[2]`` into slice 0 arrived 564 ps after the slice's reference clock against 470.5, ``cfg_write_data[1]`` into slice 3 549 ps (from a register 340 um away at the west end), ``cfg_read_data[8]`` out of slice 3 about 504 ps. The reason "the route crosses at most the strip" is wrong for registers at the west end.
     - moderate
     - Not changed: the slices take under 300 ps of their half, so the sums hold. The reason in the budget table no longer claims the strip; *Timing budgets* gives the measured shares and their cause.
     - ``make budgets-top``: into a slice 570.4 ps of 470.5 (setup +152.9 ps), out of one 544.4 ps (+199.6 ps). Flat timing.
   * - R18
     - Link: 400 ps = 376 + 24 ps. ``link_valid[12]`` into slice 3 took 64 ps in the top (an ``HB1xp67`` port buffer of 29 ps and a hold cell of 34 ps).
     - minor
     - As R16; the slices use 220 ps or more less than their link budget.
     - ``make budgets-top``: the top's share 73.6 ps of 24, setup +242.6 ps, hold +10.1 ps.
   * - R19
     - ``make budgets-top`` printed flat slack, which includes the slices' spare time and hid R16 to R18, and timed only slice 3, called the farthest from the strip's middle, although slices 0 and 3 stand alike and the chip-time counter sits over slice 2.
     - moderate
     - ``flow/dsk_top/report_budgets.tcl`` times all four slices and prints each group's top share against the share that the slice's budget leaves, beside the slacks. The plan no longer calls slice 3 the farthest.
     - ``make budgets-top`` (``runs/dsk_top_outline.rst``).
   * - R20
     - The floor: at exactly 2.4 to 1 the plan's own formula gives w = 96.98 um and 76,317 um2; the stated 76,360 um2 was the formula at the chosen width, and the chosen outline is 0.18% above the floor, not 0.1%.
     - minor
     - *Sizing and freeze* states 76,317 um2 and 0.2%.
     - Recomputed from the terms in *Sizing and freeze*.
   * - R21
     - "Without the band the floor would be 73,209 um2": that is outline A, not a floor; the formula without the band gives about 72,630 um2 at w of about 94.4 um.
     - minor
     - The sentence names outline A and gives the floor without the band.
     - As R20.
   * - R22
     - The band under the RAMs is 8.11 um as built, not 7.56 um, because the rounding allowance fell into it, and nothing held it: the floorplan stopped only when the band fell below 0, so a shorter die would have given outline A, which overflowed by 4,452 tracks.
     - minor
     - ``flow/dsk_top/floorplan.tcl`` stops when the band is under 7.56 um and prints it; the plan states 8.1 um as built.
     - Outline A's floorplan now stops (``floorplan: 0.526 um of rows under the strip memories, at least 7.56 um needed``); the chosen one prints 8.11 um.
   * - R23
     - The M7 strap pitch in *Floorplan* was release 1.0's (9.756 um); the layout has 8.928 um, a twelfth of the slices' new step.
     - minor
     - Stated as 8.928 um.
     - The floorplan's log (``pdn: M7 pairs on a pitch of 8.928 um``) and sign-off ``grid`` and ``ir``.
   * - R24
     - Power densities in *Power* were release 1.0's (5.7 W/mm2 over the die, a slice in 0.013 mm2).
     - minor
     - 6.3 W/mm2 over the die of release 1.1 and about 10 W/mm2 over a slice of 0.0112 mm2.
     - Sign-off ``power`` and ``ir`` at both levels.
   * - R25
     - *Timing budgets* said the memories' clock pins hang on the register tree; they now hang on the tree's root, ahead of the flip-flops.
     - minor
     - The text gives the root and the measured lead (38 ps at SS, 25 ps at FF) and what it costs and gives.
     - ``make clock-insertion``; ``runs/dsk_slice_hold.rst``.
   * - R26
     - The locked goal of 88,000 um2 would pass a return to release 1.0's die, and the plan did not state the 78,000 um2 target; some of the top's registers sit in the channels between the slices, which the plan did not say. The outline stands 2 rows short of 2.4 to 1, and the slice 11.3 um2 under its goal.
     - minor
     - *Floorplan* states the project's own target of 78,000 um2 and 2.4 to 2.6 to 1 and the registers in the channels, and *Sizing and freeze* the margins left. The locked goal is the specification's and stays.
     - ``scripts/floorplan_check.py`` in ``make signoff-own`` and ``make test``'s self-test (release 1.0's outline fails it).
