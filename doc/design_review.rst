Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and read only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. Findings R1 to R10 come from the first review of the plan and R11 to R15 from a second review of the plan as fixed. Every fix is in the plan and, where it shows at the ports, in *Interface*. Findings R16 to R26 come from a review of the plan as revised for release 1.1 (*Floorplan*, *Timing budgets* and *Sizing and freeze*), made against the figures of the chosen outline's trial layout before its release layout was built; it recomputed each derivation, timed each budget from the slices' reference clock on that layout, and read the scripts against the text. Findings R27 to R34 come from a review of *Timing budgets* and *Port buffers* as revised for release 1.2, made against the paths of the trial layout and of the release candidate before the release layout was built, which recomputed each budget and read the scripts against the text. Findings R35 to R37 come from a review of *Timing budgets* as revised for the two speed grades (0.941 ns and 0.888 ns on one layout), with the constraints and the budget and load scripts read against it, made on release 1.2's slice and the top after its load ECO; it recomputed every row at both periods and timed the worst path of each group, the reset and the crossings at 0.888 ns. Findings R38 to R47 come from a review of ECO 1 (the window-miss status), of its specification in *Interface*, its RTL patch, the patch generator and its layout stages, made on its routed layout before the release run, which worked each case through the patched RTL and timed the new paths and the touched clock leaves at both periods. Findings R48 to R55 come from a review of release 1.5's spare cells (*Plan*, Spare cells): the gate list of the change they are sized for, each group's mix, the ties and the spread, worked against the final layouts of release 1.3's slice and of the top after ECO 1 before the spares were laid out, and against the own checks that count flip-flops and cells. Rows R56 and R57 work two changes through the spare layouts before their sign-off, one in the top's register block and one in a slice's logic channel, with the group, leaf and chain link that ``scripts/spare_pick.py`` gives for each. Rows R58 to R67 work ECO 2 (the lookup-invalid status, *Plan*, ECO 2) through the spare top: they were made from the mapping of its gate list and the pre-route timing of the edits with placement parasitics (``make eco2-map eco2-judge``), before the touched nets were routed, and each was timed again on the routed layout (``make eco2-paths``).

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
     - Fixed in release 1.2. Port buffers are ``BUFx2`` cells that the repairs size for their load, the list of cells not to use binds the post-placement repair as well (``flow/common/dont_use.tcl``), and hold repair holds the port nets and buffers (``flow/common/port_nets.tcl``, but see R29). The egress budget is derived from the top's routed share, 550 ps with 80 ps for the top, and the top is repaired against it (``flow/common/slice_budgets.tcl``).
     - ``make port-cells``: no delay cell at any port of either level, egress driven by ``BUFx3`` and ``BUFx6f``. ``make budgets-top`` on the final top: egress 68.2 ps of 80, earliest change 15.5 ps against -15. ``make budgets-selftest``: both egress cases fail as they must.
   * - R17
     - The half-period ports: ``fabric_latency[2]`` into slice 0 arrived 564 ps after the slice's reference clock against 470.5, ``cfg_write_data[1]`` into slice 3 549 ps (from a register 340 um away at the west end), ``cfg_read_data[8]`` out of slice 3 about 504 ps. The reason "the route crosses at most the strip" is wrong for registers at the west end.
     - moderate
     - Fixed in release 1.2. Both budgets are derived from the top's routed shares and the top is repaired against them. The top gets 420 ps into a slice and 375 ps out of one, setup included, and the slice keeps 493 and 538 ps. No reason claims the strip.
     - ``make budgets-top`` on the final top: into a slice 382.4 ps of 420 (``u_slice3/cfg_valid``), out of one 341.4 ps of 375 (``u_slice3/cfg_read_data[15]``), earliest changes 33.1 ps against 10 and -10.6 ps against -50. ``make budgets-selftest``. Flat timing.
   * - R18
     - Link: 400 ps = 376 + 24 ps. ``link_valid[12]`` into slice 3 took 64 ps in the top (an ``HB1xp67`` port buffer of 29 ps and a hold cell of 34 ps).
     - minor
     - Fixed in release 1.2. The link gets 486 ps (376 ps outside and 110 ps for the top) and a minimum of -25 ps, and its port buffers are ``BUFx2``. The top's hold cells on link bits are R27.
     - ``make budgets-top`` on the final top: link 84.1 ps of 110, earliest change -7.0 ps against -25. ``make port-cells``. ``make budgets-selftest``.
   * - R19
     - ``make budgets-top`` printed flat slack, which includes the slices' spare time and hid R16 to R18, and timed only slice 3, called the farthest from the strip's middle, although slices 0 and 3 stand alike and the chip-time counter sits over slice 2.
     - moderate
     - Fixed in release 1.2. ``flow/dsk_top/report_budgets.tcl`` reads both bounds of every group from the slice's constraints and times every copy from its own reference, its clock pin midway between early and late plus the mean register arrival that the slice's view step writes. It splits each copy's worst path by kind of delay, fails on a share outside its allowance, and runs in ``make signoff-own``. The plan no longer calls slice 3 the farthest.
     - ``make budgets-top`` on the final top: every group inside its allowance, the closest egress at 11.8 ps. ``make budgets-selftest``: each of the 12 allowances cut in turn fails its own group and no other.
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
   * - R27
     - The routed top's hold repair works about 25 ps inside the link minimum, not 10 ps. ``flow/dsk_top/eco.tcl`` puts each check 10 ps inside the -25 ps budget (line 40), repairs to a further 10 ps (line 61), and the check counts from the clock pin's late arrival at FF, 4.4 to 4.9 ps after its mean. On the release candidate the link shares at the repair's input were -15.5 to -14.7 ps on slice 0, -9.3 to -6.9 ps on slices 1 and 2 and -7.0 to -6.2 ps on slice 3, none under -25. The repair padded all 404 link bits of slices 0, 1 and 2 (1,212 cells, final shares -4.0 to 4.1 ps), which lengthens their link maximum to 83.2 to 84.1 ps against 60.3 ps on slice 3. The plan's count for -25 ps (4 x 1,457 + 2,062 = 7,890) holds these cells, run F at -25 ps had none on link pins, and slice 2 was padded while slice 3, whose clock pin is 0.7 ps earlier at FF, was not.
     - moderate
     - Fixed. Every assigned check and delay counts from the copy's reference, the clock pin midway between early and late. The routed top's checks lie 5 ps inside the minimums, which with the repair's 10 ps covers the timer's credit for the common clock path, and after the tree the minimums give back that repair's own 10 ps. The plan states both and no longer says which copies are padded.
     - ``make hold-cells`` and ``make budgets-top`` on the release layout (``runs/release_1.2.rst``).
   * - R28
     - The setup checks and output delays of ``flow/common/slice_budgets.tcl`` (lines 109 to 116) count from the clock pin's derated arrival, not from the copy's reference as *Timing budgets* says, so the top is repaired 7.5 to 8.0 ps further inside than 15 ps at SS. On the release candidate ``u_slice2``'s clock pin arrives at 114.2 to 129.9 ps at SS and its output delays start at 129.9 ps. The routed top's setup repair then left 165 egress ends failing, the worst at -17.5 ps (``egress_data[825]``), where ``make budgets-top`` gives egress 11.8 ps inside its allowance.
     - minor
     - Fixed as proposed (``flow/common/slice_budgets.tcl``, ``clock_pin_window``).
     - Re-timed on the release candidate with the fix: the timer's slack on the worst path of four groups was 28.9, -9.1, 13.0 and 34.4 ps against 22.6, -3.2, 13.0 and 34.4 ps from ``make budgets-top`` less the margins; the setup paths differ by up to 6.3 ps, the common clock path's credit, and the hold paths not at all.
   * - R29
     - The top's hold repair after the tree (``flow/dsk_top/post_cts.tcl``, line 158) holds no port net, unlike the slice's and the routed top's, so its cells can go ahead of the port buffers. On the release candidate 23 inputs are read by such cells before their own buffer, ``ring_in_data[32]`` to ``[53]`` (one ``BUFx4`` or two ``BUFx2`` each, ``hold7513`` to ``hold7547``) and ``lookup_req_flow[8]`` (``hold7479``), 35 cells in all. ``scripts/port_cells.py`` passes them because they are buffers, so ``make port-cells`` reports every port buffered.
     - moderate
     - Fixed as proposed: the tree's setup and hold repairs run apart, the hold repair with ``keep_ports``, and ``scripts/port_cells.py`` fails on a port whose first or driving cell is a hold repair's.
     - ``make port-cells`` on the release candidate failed on these 23 inputs (``FAIL ports dsk_top inputs: 23 ports read by a hold repair's cell ahead of the port buffer``) and passes on the release layout. The check's self-test has a case for it.
   * - R30
     - No repair keeps the output minimums. ``flow/common/slice_budgets.tcl`` puts only a late delay at SS on each output pin (line 116), so the top's hold repair sees the views' own earliest change, and only ``make budgets-top`` at sign-off checks the minimums of egress and out of a slice. On the trial layout, repaired against release 1.1's budgets, both missed their 0 ps minimum (-2.4 ps at ``u_slice1/egress_data[107]``, -36.6 ps at ``u_slice1/probe_latency[0]``), and release 1.2's -15 and -50 ps were set from those misses.
     - minor
     - Fixed: each output pin also gets an early delay at FF that puts the slice's earliest change at its minimum, 5 ps early, so that the top's hold repair works on the top's part of these paths. The output minimums are now the release candidate's earliest changes less 10 ps (-5 ps for egress, -20 ps out of a slice), since the budgets set from the trial's misses left the slice 428 hold cells at its outputs.
     - ``make budgets-top`` minimums on the release layout. ``make budgets-selftest`` (``egress_min``, ``output_min``).
   * - R31
     - ``core_rst_n``: the slice bounds its reset path by one period (``constraints/dsk_slice.sdc``, line 114), but the top keeps only 200 ps of that period for it (``constraints/dsk_top.sdc``, line 158, after 470.5 ps outside), so the row's parts add up to 470.5 + 270.5 + 941 ps. The release candidate's slice takes 172.0 ps (its port buffer, two delay cells of up to 132 ps and the bypass) with 769 ps of slack in its own run. A slice that took up to 941 ps would pass its own sign-off and fail flat timing, as flat timing once missed by 3.5 ps at slice 0.
     - minor
     - Fixed as proposed.
     - Sign-off ``timing`` of the slice. ``make flat-timing``.
   * - R32
     - The slice is signed off with 20 fF on every output, from 13 to 18 fF on the trial layout. On the release candidate 13 driven outputs carry more, up to 29.0 fF (``u_slice2/cfg_read_data[12]``, 26.2 fF on ``cfg_read_data[7]`` and 22.9 fF on ``u_slice0/probe_latency[2]``), and the slice's own run times them only at 20 fF. At the top's loads these paths still keep at least 248 ps of the slice's 538 ps, so none fails now.
     - minor
     - Partly fixed: the slice's outputs carry 35 fF on read data, probe reports and events and 25 fF on the rest, from the release candidate's 29.1 and 19.7 fF. No report compares the routed top's loads with these figures; that stays open.
     - The slice's sign-off ``timing`` at those loads. The loads of the release layout were not measured.
   * - R33
     - *Timing budgets* says the top's reference lags the slices' by 24 to 47 ps at SS and leads them by 7 to 26 ps at FF, and the link's row puts 39 to 47 ps of the trial's share on it. Those figures are the clock terms of ``make budgets-top``, which take the top's reference register at its derated arrival. On the release candidate the top's mean arrival is 288.8 ps at SS and 169.1 ps at FF, against copy references of 275.6 to 285.4 ps and 174.9 to 183.4 ps, a lag of 3.4 to 13.2 ps and a lead of 5.8 to 14.3 ps. The rest, 20.9 ps at SS and 11.9 ps at FF, is the 5% derate on the top's clock path to that register.
     - minor
     - The plan gives the measured lag and lead and the derate's part.
     - Recomputed by the review on the release candidate; ``make budgets-top`` does not print the top's mean arrival.
   * - R34
     - The scan minimums are said to be the least that the trial layouts gave, 50.2 and 45.4 ps, less 10 ps. Run E gave 47.7 ps on scan in (``u_slice3/scan_in[6]``), which by that rule gives 35 ps, not 40, and no run gave 45.4 ps on scan out (the trial layout 45.6 ps, as the plan's own table has it, and run F 45.9 ps).
     - minor
     - Fixed: the plan names the runs, and the scan-in minimum is 20 ps, the least of the trial layouts (31.7 ps on a later candidate) less 10 ps.
     - ``make budgets-top`` in shift.
   * - R35
     - *Timing budgets* says that the delay-line read leaves 673 ps after the macro's 240 ps (``doc/plan.rst``, line 445). That is 941 - 28 - 240 ps, grade 1062's figure. In grade 1125 it is 888 - 28 - 240 = 620 ps. The read itself is not at risk: at 0.888 ns and SS the worst read (``g_link[2]``, ``g_bank[0].u_low``, ``rdata_out[43]`` at 239.8 ps, then 67.3 ps through the bank multiplexer) keeps 528.4 ps of slack at ``read_data[43]``.
     - minor
     - Fixed as proposed.
     - Recomputed by the review, with a read-only session on the final slice at ``DSK_GRADE=1125`` that reports the worst path through the 1,024 ``rdata_out`` pins at SS.
   * - R36
     - *Timing budgets* says that the layout of release 1.2 is the layout of both grades (line 378), and the table after it gives the shares of release 1.3, which the plan names nowhere else. Release 1.2's top fails ``make slice-loads`` (``u_slice3/cfg_read_data[18]``, ``[23]`` and ``[27]`` at 35.4, 35.4 and 36.3 fF against 35 fF), so neither grade can be handed off on it. The table's shares are those of the top after the load ECO and its seven buffers, where release 1.2's top gave 349.5 ps out of a slice and 22.8 and 58.4 ps at the minimums into a slice and of scan in (``runs/release_1.2.rst``).
     - minor
     - Fixed: the plan names the layout of both grades release 1.3's, release 1.2's slice with the top after the load ECO, in the sentence and the table.
     - ``make slice-loads`` on each top. ``make budgets-top`` on the final top gave the table's shares, and the same shares with ``DSK_GRADE=1125`` (review's runs, logs in ``build/review13``).
   * - R37
     - The slice's constraints put 25 and 35 fF on its outputs for the minimum as well as the maximum (``constraints/dsk_slice.sdc``, lines 41 and 42), so its own run times each output's earliest change at the heaviest load, and ``make slice-loads`` bounds the load from above only. On the top after the load ECO, 77 of the 1,904 pins carry less than 5 fF (``u_slice1/cfg_read_data[2]`` 1.16 fF, ``u_slice1/cfg_read_data[0]`` 1.53 fF, ``u_slice3/scan_out[0]`` 1.02 fF), and there the slice's outputs change up to 25 ps sooner: the output buffer of ``cfg_read_data[2]`` (``output2312``, ``BUFx3``) takes 10.1 ps at FF instead of 31.1 ps. With each output at the least load of the four copies, the slice keeps 3.7 ps at FF to its output minimum out of the slice (``cfg_read_data[0]``), 9.3 ps on egress (``egress_data[110]``) and 13.8 ps on scan (``scan_out[0]``), where its own run shows 28.7, 29.9 and 39.2 ps. None fails, and the top's own run and flat timing see the real loads, but the slice's output minimums are never checked at the loads that the top presents.
     - minor
     - Partly fixed: ``make slice-loads`` prints the least load of each group (1.06 fF on the read bus, 0.90 fF on scan, 4.45 fF on egress). Open: the slice's own run still times its output minimums at 25 and 35 fF, and flat timing, at the real loads (hold +10.1 ps at FF), is the check of those sums. Proposed at review: time the slice's outputs at no load as well, with ``set_load -min 0`` beside the 25 and 35 fF maximums, or with a hold run of the slice at 0 fF among the project's own checks if sign-off's load check holds the constraints to the 25 and 35 fF of its port entries. At 0 fF and 0.888 ns the margins at FF are 2.4 ps on egress, 2.2 ps out of the slice and 12.4 ps on scan, so the layout stands. ``make slice-loads`` should also print the least load of each group.
     - Review sessions on the final slice at ``DSK_GRADE=1125`` with the least loads of ``build/dsk_top/final/slice_loads.tsv`` and with 0 fF, minimum paths at FF, TT and SS. No sign-off run at these loads.
   * - R38
     - A ``FABRIC_LATENCY`` write while the builder reads source 9, the fourth in hand-off order (0, 8, 1, 9 and so on). In the patched ``rtl/dsk_top_builder.sv`` the abort, one cycle after the write, sends the state to idle (lines 91 to 94) and clears ``builder_read`` and ``b1_valid`` to ``b4_valid`` (lines 155 to 161), and ``handoff`` carries ``~abort`` (line 76), so no ``source_range_clk`` opens. Every bit of ``WINDOW_MISS`` keeps its value, sources 0, 8 and 1 those of the stopped pass at the old ``L`` and the others those of the pass before, as *Window misses* states. A ``b3_valid`` in the abort cycle still adds a row of the stopped pass to ``source_live`` and ``source_path`` (line 338), which the abort does not clear. ``pass_start`` clears them (lines 289 and 335), and it comes one cycle after the abort at the earliest, because it carries ``~abort`` and needs the idle state, and at least five cycles before the new pass's first ``b3_valid`` (``read_issue``, ``builder_read``, ``b1_valid``, ``b2_valid``), so no row of the stopped pass reaches a hand-off. The up to 15 stale rows left in ``mask`` are shifted out by the first source's 16 rows. A ``CHIP_TIME`` write acts alike, its pass starts after the 256-cycle marking, and with no probe since then it writes 0 to every bit.
     - none
     - None needed.
     - ``+test=build,window_miss`` (run ``window_miss``): two ``L`` writes during passes, with ``WINDOW_MISS`` read after each, and every bit that both latencies give the same value checked against it.
   * - R39
     - Bit s of ``WINDOW_MISS`` rises at edge E, the end of the hand-off cycle. In the next cycle ``window_miss`` is 1 and ``window_miss_seen`` still 0 (patched ``rtl/dsk_top_registers.sv``, line 225), so ``status_set[6]`` is 1 (line 230) and ``STATUS`` bit 6 is set at E+1, one cycle after ``SOURCE_RANGE[s]``, as specified. A W1C of bit 6 carried out in that cycle loses to the set (line 239). One carried out in the next cycle, in which ``window_miss_seen`` shows the rise, clears the bit for good, as a clear one cycle after any other event does. A miss that persists is written 1 over 1, ``window_miss_seen`` equals ``window_miss`` and nothing is set. A core reset clears ``window_miss_value``, ``window_miss_seen`` and ``status`` at the same edge, so its end shows no rise. The fault is in the text. Its last paragraph says that a test can check that bit s and ``SOURCE_RANGE[s]`` change in the same cycle and that bit 6 follows one cycle later, but the bench sees only the ports, where the hand-off does not show and the three registers are read over the ring one at a time, each at a cycle known only to within the crossing's latency. No test built from *Interface* can make that check.
     - minor
     - Fixed: *Window misses* says what a ring read shows and leaves the exact cycle to a simulation that sees the registers' edges.
     - ``+test=build,window_miss``: ``STATUS`` bit 6 on a rise only, not again for a persisting miss, and a clear swept across the pass that raises a bit. After release 1.4, ``make eco1-status`` simulates the cycle relation at the register block's edges: bit 6 is 0 before and 1 after the edge that follows the rise of a ``WINDOW_MISS`` bit, and a clear acting two cycles before to two after that edge leaves it set up to the edge itself and clears it after (33 checks). A clear that wins (``tests/cases/eco1_status_clear_wins.patch``) fails at offset 0 only, and a set on the level of ``WINDOW_MISS`` fails too.
   * - R40
     - Whether ``source_path``, the OR of ``b3_mask`` over the rows as they arrive (patched ``rtl/dsk_top_builder.sv``, lines 334 to 342), equals a test of the finished ``mask`` for zero at the hand-off, with grants that come late or in bursts, stale records written back in the clean state, a probe update during the pass and a stall on ``writer_busy``. The read state issues exactly 16 reads per source, one per grant with ``row_count`` 0 to 15 (lines 110 to 117), and ``mask`` and both flags move only on ``b3_valid`` (lines 323 and 338). The drain state waits until ``builder_read`` and ``b1_valid`` to ``b4_valid`` are all 0 (lines 118 to 122 and 176), the writes of the clean state take no part in the pipeline, and the hand-off state waits with ``b3_valid`` at 0. At the hand-off ``mask`` therefore holds exactly the 16 rows of the source, the flags have seen the same 16 rows, and ``source_path`` is 1 exactly when ``mask`` is not zero. A probe update during the pass changes ``touched`` and the write-back only, and the mask and the flags come from the same ``b3`` registers, so a record updated after its read counts alike in both. ``b3_live & ~b3_expired`` is the ``fresh`` of the record check (lines 220 and 221), the live and not stale record of the specification.
     - none
     - None needed.
     - Read of the patched RTL. ``+test=build,window_miss``: sources with every record outside the window (edges included), with some inside and with none, and stale records.
   * - R41
     - The read multiplexer's new decode (patched ``rtl/dsk_top_registers.sv``, lines 314 to 322 and 335). ``top_read_added`` is non-zero only where all 16 bits of ``access_address`` equal 0x0008, 0x0009 or 0x000D, so the addresses one bit away from 0x000D read as before: 0x000C, 0x000F, 0x0009, 0x0005, 0x001D, 0x002D (``SOURCE_RANGE[13]``), 0x004D, 0x008D, 0x010D, 0x020D, 0x040D, 0x080D, 0x100D (slice 0's unused offset 0x0D), 0x200D, 0x400D and 0x800D. The old multiplexer takes ``status[5:0]`` and ``irq_enable[5:0]`` (lines 295 and 296), so bit 6 comes from the new term alone, and a write to 0x000D finds no strobe. Only bit 6 of 0x0008 and 0x0009 and bits 15:0 of 0x000D change. Nothing proves this on the RTL, because ``eco/open_points.txt`` leaves all of ``top_read_data[15:0]`` open, and the bench still counts 0x000D among the unused addresses (``tb/dsk_tb.sv``, line 572).
     - none
     - None needed in the RTL. The bench's model counts 0x000D as ``WINDOW_MISS`` (``eco/tb.patch``).
     - ``+test=ring,register_map`` (run ``register_map``): every top address from 0x0000 to 0x003F and the 16 addresses one bit away from 0x000D, with ``WINDOW_MISS`` not zero. ``make equivalence-eco1`` leaves only ``top_read_data[15:0]`` and ``core_irq`` open among existing registers.
   * - R42
     - Release 1.3's top holds 366, 367, 367, 366, 367, 367 and 367 flip-flops on chains 0 to 6 at its ports, and chains 1, 2 and 4 to 7 invert. ``flow/dsk_top/eco1_edit.tcl`` spreads the 40 new flip-flops to within one of balance (lines 264 to 277) without regard to parity, and each adds an inversion, because the scan flip-flop has only an inverted output. Chains 2 and 5 took five each and now pass their input unchanged. The ECO's top holds 372, 373, 372, 372, 373, 372 and 373, and chains 1, 4, 6 and 7 invert, while *Integration* (Scan) gives release 1.3's lengths and polarities and the chain list of the hand-off carries no polarity, so patterns built from that text would fail on chains 2 and 5. The balance to one flip-flop also took far links: six ``window_miss_seen`` flip-flops went 154 to 166 um to their links and eight others 76 to 82 um (``FLW-0973`` in ``route.log``), where the scan target allows a spread of 10%. Only buffers stand between each new flip-flop and the one after it, and no chain mixes clocks, because all 40 went on chains rooted at ``core_clk``.
     - moderate
     - Partly fixed: the chains stay within one flip-flop of each other, as the ECO's target asks, so chains 2 and 5 change polarity; ``doc/integration.rst`` (*Scan*) and the ECO's chain list give each release's lengths and polarity. Even counts on every chain were not taken, because they would leave the chains two apart.
     - ``make scan-shift-top-eco1`` (40 chains, 1,047 shift cycles, 0 errors) and ``scripts/floorplan_check.py`` on the ECO top (372 or 373 flip-flops, 0.3% apart).
   * - R43
     - The 40 new flip-flops went on 29 existing nets (``FLW-0975``): the 16 source-range clocks one each, the two leaves of the ``b3`` gate two each, the control gate's output one, and ten ``core_clk`` leaves the other 19. The 766 flip-flops already on them now see their clock up to 12.5 ps later at SS and 10.1 ps later at FF, and their clock-pin slew at TT rose by up to 20.4 ps. The ``window_miss_value`` flip-flops sit 24 to 31 um from the nearest flip-flop of their clock, because their first places (lines 113 to 151) are taken before the clock pins are connected and follow the data nets alone, and each source-range clock is a single net. The worst clock-pin slew at TT rose from 45.0 to 60.0 ps in the flow's report (``u_builder.gen_source_range[9].source_range_value[21]``), and from release 1.3's 42.8 ps to 57.5 ps in sign-off's ``clocks`` check of the ECO top, whose limit for ASAP7 is 60 ps. Paths launched from these leaves lost up to 11.5 ps (from ``u_builder.b3_max[18]``, 119.4 to 107.9 ps at 0.941 ns), and none fails.
     - minor
     - Fixed: a new flip-flop of a gated clock is placed halfway to the middle of the flip-flops on its clock (``flow/dsk_top/eco1_edit.tcl``), which takes the worst clock-pin slew at TT in the flow from 60.0 to 48.0 ps (release 1.3: 45.0 ps).
     - The flow's final report of the ECO top. Sign-off's ``clocks`` check of both ECO configurations in the release run.
   * - R44
     - The new paths against release 1.3's worst path at both periods. In read-only sessions on the final layouts at SS with the final parasitics, the worst new or rewired end is ``top_read_data[7]`` at 141.0 ps (0.941 ns) and 88.0 ps (0.888 ns), from ``access_address[0]`` through the new ``OA21`` and ``AND5`` gates. ``STATUS`` bit 6 keeps 176.0 and 123.0 ps, ``IRQ_ENABLE`` bit 6 170.7 and 117.7 ps, ``core_irq`` 211.0 and 158.0 ps, ``source_live`` and ``source_path`` 234.6 and 181.6 ps, and ``window_miss_value`` 320.8 and 267.8 ps. Release 1.3's worst path (``b4_min[3]``) keeps 93.0 and 40.0 ps, and sign-off's timing of the ECO top 107.8 and 54.8 ps. A start path moved more than any new one: ``top_read_data[29]``, which the patch leaves alone, fell from 162.1 to 129.5 ps (76.5 ps at 0.888 ns), as its ``D`` net's load rose from 6.3 to 9.0 fF after the incremental route and the setup time of its flip-flop from 24.2 to 48.7 ps. At FF the new flip-flops' ``SI`` pins keep at least 14.4 ps of hold (``window_miss_seen[15]``) and the links after them at least 26.5 ps, where release 1.3's worst hold is 10.1 ps.
     - none
     - None needed.
     - Sign-off's ``slack`` of the ECO top: +108.2 ps at SS at 0.941 ns, as release 1.3 (``signoff run signoff/dsk_top_eco1.toml --only slack,clocks,frozen`` on the clean clone before its recorded run), and both grades in the recorded and release runs (``runs/release_1.4.rst``). ``make flat-timing-eco1-1062`` and ``-1125``.
   * - R45
     - Reset of the new registers and unknowns after reset. ``window_miss_value`` is reset through its gate, whose enable holds ``core_reset`` (patched ``rtl/dsk_top_builder.sv``, lines 443 and 449 to 451), and ``source_live``, ``source_path``, ``window_miss_seen``, ``status[6]`` and ``irq_enable[6]`` in their own blocks. ``b3_live`` has no reset and is unknown until the first ``b2_valid``, but it is read only under ``b3_valid`` (line 338), which rises at the edge that loads it, from rows that the marking has written. ``make xprop`` on the patched RTL passes, but it cannot see these registers: it reads ``STATUS`` about 120 core cycles after reset, before the first pass ends, never reads 0x000D, and leaves ``IRQ_ENABLE`` at 0, so ``ring_irq`` hides bit 6.
     - minor
     - Fixed after release 1.4: ``tests/xprop_tb.sv`` reads ``STATUS``, ``IRQ_ENABLE`` and ``WINDOW_MISS`` after reset, writes 0x7F to ``IRQ_ENABLE`` so that ``ring_irq`` shows every ``STATUS`` bit, and reads the three again after the first pass has built a copy (``BUILD_STATE`` 0x0D, about ring cycle 800). No link is valid in that run, so it also fails if ``WINDOW_MISS`` is not 0. Release 1.3's RTL reads 0 at 0x000D and 0x3F from ``IRQ_ENABLE`` after the write, as its interface states.
     - ``make xprop-eco1``, 8 seeds, 0 errors, on the patched RTL, and ``make xprop`` on release 1.3's. ``make xprop-eco1-selftest``: three faults of the patched RTL (``tests/cases/eco1_xprop_*.patch``: bit 6 of ``IRQ_ENABLE`` or ``WINDOW_MISS`` without reset, an unused source counted as a miss) are each caught; the test before this change passed the first of them. ``+test=build,window_miss`` checks the reset values of the new bits after a core reset in mid-pass.
   * - R46
     - A false match in ``scripts/eco_patch.py``. A register input counts as changed when its values on 8,192 patterns differ (lines 338 to 343) or its cone reaches a new register (lines 313 to 325), and a net of a new cone reuses a start net with the same values (lines 380 to 384). The bus patterns put a number under 64 on the address register in half of the upper patterns and random bits elsewhere (lines 130 to 155), so a decode of one address at or above 64 is met 0.09 times on average. A change that only such a decode shows, a new strobe at 0x1013 into an existing register for example, is missed about nine times in ten, and a new net of the form ``x | (address == 0x1013 & y)`` is matched to the start's ``x`` as often. Either leaves the layout with the old function while the patch log reports nothing, and the edit and repair stages check places and masters, not function. Only sign-off's ``equiv`` would find it, after the final stage. ECO 1's own sparse changes all reach new registers, so none was missed here. The ``[frozen]`` exceptions equal this build's patch (100 removed gates and 40 new flip-flops), and the repair moved no start cell.
     - minor
     - Fixed after release 1.4: the repair stage waits for ``make eco1-edit-equivalence``, which writes the netlist of the edit stage's database (``flow/dsk_top/eco1_netlist.tcl``) and proves it equal to the synthesis of the patched RTL, registers paired by name, with ``scan_en``, ``test_mode`` and ``scan_in`` held at 0 and the scan outputs left out. On this build: equivalent, 2,810 registers paired (2,746 flip-flops and 64 clock gates), none unpaired, 10,003 points, 8 s on one core. A wrong match of the patch now stops the build before repair. Still open: a fault that wires a scan input into functional logic is not seen there, because the scan inputs are held at 0. Sign-off's ``equiv`` and ``rtl`` still judge the final netlist.
     - ``make eco1-edit-equivalence``; ``make eco1-edit-equivalence-selftest`` makes one new gate of the read multiplexer (``eco1_g_123``) an AND-OR instead of an OR-AND and fails at ``top_read_data[3]``. Sign-off's ``equiv`` and ``rtl`` of both ECO configurations. ``make eco1-frozen-check`` compares the exceptions with the build's patch.
   * - R47
     - The ECO's sign-off bench on the patched RTL. ``make eco1-src`` copies release 1.3's ``tb`` and ``model`` unchanged, because there is no ``eco/tb.patch``, and that model keeps six bits of ``STATUS`` and ``IRQ_ENABLE``, has no ``WINDOW_MISS``, and counts 0x000D as unused. On the patched copy ``+test=ring`` fails with 3 mismatches (``register 0009 read 00000040, expected 00000000`` after the write of 0xFFFF_FFC0, and ``register 0008 read 00000058, expected 00000018``), and ``+test=build`` with 2 (``register 0008 read 00000048, expected 00000008``) once the paths of a source all lie outside the window. ``+test=random`` passes. No run checks a window miss, so R38 to R41 have no test.
     - serious
     - Fixed: ``eco/tb.patch`` gives the model seven bits of ``STATUS`` and ``IRQ_ENABLE`` and ``WINDOW_MISS``, reads 0x000D as ``WINDOW_MISS`` in the model and adds the runs ``window_miss`` and ``register_map``. The ring test's list of unused addresses keeps 0x000D, which reads 0 there because that test has no live record. The locked bench on the patched RTL still fails 7 of its 12 runs, each on ``STATUS`` bit 6 or ``IRQ_ENABLE`` bit 6, which the change explains (``runs/eco1.rst``).
     - ``signoff run signoff/dsk_top_eco1.toml --only lock,design,bench,coverage,mutants`` and the same for ``dsk_top_1125_eco1``; ``make bench-eco1`` in four states.
   * - R48
     - The gate list against the netlist. It was first written in true forms: an ``AND2x2`` and ``INVx1`` for the clear, ``AO22x1`` and ``OR2x2`` into the read data, ``AO21x1`` into the interrupt, two inverters, and two ``AND2x2`` where that form needs three. In the top's netlist the scan flip-flop has only an inverted output, the register block's write strobes are low-true, and the read data and ``core_irq`` are products of (not select or not value) terms of the inverted outputs (``eco1_g_144``, an ``OA211x2``, reads ``STATUS`` bit 6; ``core_irq`` is a ``NOR2x1`` of the reset and the ``OA211x2`` ``eco1_g_61``). In those forms the change needs three ``OA21x2``, one ``OR2x2``, two ``AND2x2``, a ``NAND2x1`` for the enable of a clock gate of its own, one ``AO21x1`` and four inverters. The first mix would have needed cells from a second group for every such change, and the cells that it held for the true forms would have gone unused.
     - serious
     - Fixed in the mix before the layouts that were signed off (the stage's first trials ran with the earlier mixes): ``flow/common/spares.json`` and the gate list in *Plan* (Spare cells) follow the netlist's forms.
     - ``make spares-check-slice`` and ``spares-check-top`` hold every group to the mix (9 of 9 and 20 of 20 register groups complete); ``make spares-check-selftest`` fails a group without its clock gate. The top's change (R56) uses the group's cells alone.
   * - R49
     - Hold padding. The first mix held four delay cells, but the change has six new paths that need padding: the data of S and E, the clock gate's enable, and three scan links (both new inputs and the input of the member after them). ECO 1's repair added 157 delay cells for 40 new flip-flops, about four a flip-flop (``runs/eco1.rst``).
     - minor
     - Fixed as R48: 3 ``HB1xp67`` and 3 ``HB4xp67``, the hold repair's types, in each register group. A path that needs more delay chains two of them.
     - As R48.
   * - R50
     - A change uses up its group, and the spread is judged on complete groups. On the spare layouts 1,902 of the slice's 13,386 counted cells and 5,815 of the top's 15,636 have one complete group in reach, so after a change near them the next one must take a group beyond 40 um or cells of two groups. Two groups in reach of every cell would take about twice the cells, over the 5% bound in the top (4.76% now).
     - minor
     - Open, stated in *Plan* (Spread). The spare check prints the count.
     - ``make spares-check-slice`` and ``spares-check-top`` (spread: ``1,902 with one group in reach`` and ``5,815``).
   * - R51
     - Load on the ties. ``TIELOx1`` has no ``max_capacitance`` in the kit's Liberty and the constraints set no fanout limit, so sign-off's electrical check cannot bound a tie's load (its note on the spare slice: "neither Liberty nor the SDC limits fanout").
     - minor
     - Held from the stage's first trial on: a tie holds at most eight inputs, all within 10 um, which the stage and the spare check enforce (worst 5.3 um in the slice and 5.0 um in the top).
     - Spare check, ties (445 inputs on 58 ties in the slice, 1,061 on 142 in the top); self-test cases ``spares_tie_far`` and ``spares_tie_fanout``.
   * - R52
     - Own checks that count flip-flops or cells by name or master would miscount the spares. ``tools/checks.mk`` counted ``SDFH`` lines of the netlist for the scan shift bench, which would then wait for 18 spare flip-flops in the slice's chains and 40 in the top's. ``scripts/floorplan_check.py`` failed any scan flip-flop on no chain. SLVT share, port cells and ECO cell counts took every cell.
     - serious
     - Fixed before sign-off: each of these tells a spare by its state through ``scripts/spare_cells.py`` (every input on a tie net, no load on its output), prints the spares it set aside, and counts a spare in use as a working cell (*runs/spares.rst*, Checks).
     - ``make test-checks`` (``scripts/check_selftest.sh``): a spare-state flip-flop whose clock or scan input is wired into working logic fails each changed check.
   * - R53
     - The clock gate of the top's groups is ``ICGx1_ASAP7_75t_L``, while the top's usual threshold voltage is RVT. It is the type that the RTL instantiates at both levels (``rtl/dsk_clock_gate.sv``), and it is not SLVT. 20 of the top's 752 spares are LVT.
     - minor
     - Accepted.
     - Spare check, vt (``L 20, R 732``); ``scripts/slvt_share.py`` on the spare top.
   * - R54
     - The band under the slices holds only port buffers and hold cells, so it gets gate groups alone. A fix on a link port path that needs a flip-flop finds none within 40 um there: the nearest register group is in the channel between slices 1 and 2 or in the strip, 70 um away or more.
     - minor
     - Accepted: the rule asks a register group within reach of flip-flops and gates only, and the band has neither.
     - Spare check, spread.
   * - R55
     - Spread after placement. The plan measures to the planned centre, while the check measures to the centroid of the placed group, which legalization spreads by up to 4.2 um. With the full 40 um in the plan, a cell at the edge of reach could fall out.
     - minor
     - Held from the stage's first trial on: the plan keeps 4 um of the reach (36 um), and the check measures the placed centroids (worst 36.8 um at both levels).
     - Spare check, spread; ``make plan-slice-spares plan-top-spares``.
   * - R56
     - The top's change worked on the spare layout: ``STATUS`` bit 7 (S) and ``IRQ_ENABLE`` bit 7 (E), as the plan's gate list. ``scripts/spare_pick.py --near 'u_registers\.(status|irq_enable)'`` gives group ``spare_r07`` at (306.0, 140.1) um, 25.3 um from the centroid of the 14 ``STATUS`` and ``IRQ_ENABLE`` flip-flops. S is set from the four nearest registered signals on ``core_clk``'s own leaves (16 to 18 um away), cleared by the low-true strobe and the inverted data bit 7 through ``OR2x2``, kept by ``AO21x1`` and reset by ``AND2x2``. E takes the data bit through ``INVx1`` and ``AND2x2`` and goes on ``IRQ_ENABLE``'s gated clock net (``_03497_``, 11 sinks), so the group's clock gate and ``NAND2x1`` stay spare. Read data bit 7 takes two ``OA21x2`` factors ahead of its output inverter, with the selects of ``STATUS`` and ``IRQ_ENABLE`` that bit 6 reads (``_05325_``, ``_04417_``), and ``core_irq`` takes a third in front of its ``NOR2x1``. S's clock is the nearest ``core_clk`` leaf (``clknet_leaf_34_core_clk``, 15 sinks, 9.4 um). Both go into the chain after ``u_latency_table.p2_valid`` (9.4 um), ahead of ``u_builder.gen_source_range[14].source_range_value[31]``, with that member's scan enable. Two ``HB1xp67`` pad S's and E's data, and an ``HB1xp67`` and an ``HB4xp67`` the links after S and after E. The write data bit 7 is driven from ``u_registers.access_write_data[7]``, 292 um away at the west end, and the strobe 113 um away, so each is repeated by the ``BUFx4`` of groups along the way (``spare_r02``, ``r09`` and ``r03`` for the data, ``spare_r14`` for the strobe), every hop under 100 um. 40 inputs leave 10 tie nets, and the new connections run on M1 to M7, mostly M2 to M5.
     - minor
     - Done as a trial on a copy of the spare top, not released. Its E on ``_03497_`` was wrong, since that gate also opens on a write of ``RESTART_SHIFT`` and E has no hold term; ECO 2 gives E the group's own clock gate (R61). 0 cells added, removed, resized or moved, 45 nets touched and 53 rerouted, no router violation. Without the repeaters the data bit's input slew reached 0.49 ns at the group (limit 0.32 ns), so a change far from its sources needs spare buffers on the way, not only in its own group. Still open: the trial's netlist is not compared with any RTL, because no RTL of the change exists, and the polarity of each source was taken from bit 6's logic, not proved.
     - ``make spares-trial-top`` (``flow/dsk_top/spares_trial.tcl``): sign-off's ``frozen`` check against the spare top with ``base_layers``, ``placement``, ports, pins, pin order and outline kept passes, 6 of 6 items; ``signoff run signoff/dsk_top_spares_trial.toml --only slack,clocks,electrical`` passes slack, clocks and electrical: setup +59.2 ps at SS on read data bit 7, whose two new factors add 90 ps, and hold +7.3 ps at FF, against +108.2 and +10.0 ps on the spare top (*runs/spares.rst*).
   * - R57
     - A change in link 1's logic channel of the slice worked on the spare layout: a sticky bit S of link 1's delay line with its enable E, set from four registered signals of the write stage, read back on one bit of ``cfg_read_data`` and ORed into ``event_drop[1]``. ``scripts/spare_pick.py --near 'g_link\\\[1\\\]\.u_link\.u_delay_line\.'`` gives ``spare_r07`` at (39.9, 90.3) um in the merge band, 34.0 um from the centroid of the delay line's 781 cells and 9.8 um from the register block's (``u_registers``, 45.0 by 94.8 um), whose read data register and event outputs the change feeds. The delay line's write stage lies up to 85 um below it in the channel, so its sources take the group's ``BUFx4`` where they run over 50 um, and the next group below (``spare_r03``, 38.3 um from the centroid) holds more. S and E go on ``clknet_leaf_24_core_clk`` (39 sinks, nearest sink 0.6 um from the group), two new sinks on a leaf of 39, and into the chain after ``g_link[1].u_link.u_delay_line.occupancy[1]`` (0.6 um), with its scan enable ``net1666``. Hold on the new paths is padded by the group's ``HB1xp67`` and ``HB4xp67``. A metal-only change of the slice changes its master, so all four copies in the top change with it, and the top's GDS takes the new slice GDS.
     - minor
     - Worked from the layout only, not run as a trial. The slice's own views must be written again and the top's timing redone with them.
     - ``python3 scripts/spare_pick.py`` on ``build/dsk_slice_spares/final/dsk_slice.def``; spare check of the slice (the group is complete, ties within 5.3 um).
   * - R58
     - The request stage. ``u_flow_table.request_valid`` stands at (104.8, 166.6) um and ``request_read`` at (171.1, 172.3), 66 um apart, both on ``core_clk`` leaves. The set term ``request_valid & ~request_read`` is one ``INVx1`` on ``request_valid``'s inverted output (``_02705_``) and one ``AND2x2`` with ``request_read``'s (``_02663_``). Placed by its pins' centre, the inverter first went to ``spare_r11``, 48 um from its register, which stretched ``_02705_``, a net of the lookup path to ``read_valid``.
     - minor
     - The inverter is placed by its input alone: ``spare_g10_inv0``, 14.5 um from ``request_valid``. The ``AND2x2`` is ``spare_r13_and1``, 11.8 um from its pins' centre. ``_02705_`` spans 14.5 um (pre-route slew 84 ps) and ``_02663_`` 18.9 um. The lookup path keeps one pin on each register's output and no gate.
     - ``make eco2-judge``; ``make eco2-paths``: ``u_flow_table.read_valid`` and ``read_enable`` within the listed moves; lookups in the bench (``+test=stale``, ``+test=resets``).
   * - R59
     - The groups. A group penalty of 20 um keeps a change in few groups. Placed by its pins alone, S's cluster drifted to ``spare_r06`` (213.8, 135.8), 35 um west of its sources, and its data path became the top's worst (+50.6 ps at 0.941 ns in the flow's report). S is therefore placed by the clear's sources (``eco1_n_40`` at 264.9, 131.5 and ``_05058_`` at 258.3, 128.0) and takes ``spare_r03`` (247.9, 125.8) um with its next state and the interrupt factor; the clear's ``OR2x2`` and S's copy come from the gate group ``spare_g08`` beside it. E, its hold term and the read-back take ``spare_r07`` (305.8, 140.0), by ``_04418_`` (290.3, 133.9), the selects (290.3 and 290.9, 129.6) and read data bit 7's ``AND5x1`` (311.8, 129.6).
     - minor
     - 21 gates (20 spares and the start's ``eco1_g_152``) and 2 repeaters on 7 groups: ``spare_r07`` 11 cells, ``spare_r03`` 5, ``spare_g08`` 2, ``spare_g10``, ``spare_r13``, and the repeaters' ``spare_r06`` and ``spare_r09``. Each spare lies within 25.7 um of its pins' centre (limit 40). Groups complete after the change: 24 of 31.
     - ``make eco2-map`` (``build/dsk_top_eco2/map/map.log``, ``spares.tsv``); its bad cases in ``make test-checks``.
   * - R60
     - Repeaters and weak outputs. The set net runs 107 um from ``spare_r13`` to S's ``OA21x2``, and the interrupt factor 126 um from ``spare_r03`` to ``core_irq``'s ``NOR2x1`` (148.8, 133.7). The QN of ``SDFHx1`` drove 70 to 74 um into the other group at 240 and 230 ps of slew before routing.
     - minor
     - ``spare_r06_buf1`` repeats the set net (hops 66.8 and 40.3 um) and ``spare_r09_buf0`` the interrupt factor (98.5 and 27.9 um). A ``BUFx4`` beside each flip-flop copies S and E for the far loads and the chain, so each QN drives its own group only.
     - ``make eco2-judge`` (net spans and slews); sign-off ``electrical`` of both ECO configurations.
   * - R61
     - ``IRQ_ENABLE`` bit 7 on ``u_control_gate``'s net would load write data bit 7 on a write of ``RESTART_SHIFT`` (R56). On its own clock gate it needs the enable ``IRQ_ENABLE`` write or reset, which the spare top holds only as ``_04418_``, the output of an ``OAI21x1`` whose loads lie within 3.8 um.
     - serious
     - First ``spare_r07_gate0`` with ``ENA`` on ``_04418_`` clocked E alone, but sign-off's frozen check counted the spare gate wired into the tree as a cell added (``cells_added`` 1, goal 0). E now sits on ``clknet_leaf_8_core_clk`` and loads through a hold term (E' = en ? data : E, en = ``_04418_`` through one ``INVx1``), which the RTL's clock gate equals as an enable. With the first gate at ``spare_r03`` (42 um), ``IRQ_ENABLE`` bit 6 became the top's worst path (+43.9 ps at 0.941 ns in the flow's final report); with the hold term's inverter at ``spare_r07`` (20 um) bit 6 has +51.2 ps at 0.888 ns, against +107.3 ps before, and E's data +41.8 ps.
     - The unit test of bit 7 (``make eco2-status``) and the bench's ``IRQ_ENABLE`` writes (*Interface*, ECO 2); ``make eco2-paths``.
   * - R62
     - Read data bit 7. The worst path from ``u_registers.access_address[0]`` reaches the ``AND5x1``'s output at 1022.4 ps and the flip-flop at 1053.2 ps through ``eco1_g_152`` (``INVx1``, 29.4 ps), for +69.3 ps at 0.888 ns. The trial's two ``OA21x2`` in series would add about 90 ps.
     - serious
     - The new term merges at the last gate: ``spare_r07_nand0`` replaces the inverter (51.5 ps), and the setup time rises 4.5 ps with its slower edge. Budget +43 ps; routed +43.7 ps at 0.888 ns (+96.7 at 0.941). Paths through the new ``OA21x2`` and ``AO21x1`` had +130 ps before routing.
     - ``make eco2-paths`` (least path through a touched cell, ``top_read_data[7]``); sign-off ``slack`` at both grades; ``+test=ring,register_map``.
   * - R63
     - The freed inverter. ``eco1_g_152`` loses its load to the ``NAND2x1``. Its input on ``eco1_n_151`` would load the late product term, and the nearest tie-low net is 19 um away, beyond the ties' reach of 10 um.
     - minor
     - The inverter takes write data bit 7 with the reset (``_05058_``) for S's clear and, through a spare ``INVx1``, E's load data, so no start cell is left without a load and ``_05058_`` gains one pin.
     - ``make eco2-edit-equivalence``; spare check after the change.
   * - R64
     - Taps on weak drivers. S's reset was first taken from ``net6396``, an ``INVx1`` that also feeds ``WINDOW_MISS``'s sources: the new load cost about 40 ps on the paths behind that reset (``window_miss_value`` from +202.9 to +162.7 ps at 0.888 ns).
     - serious
     - S's reset comes from ``net1509``, the low-true reset from a ``BUFx5`` whose wire already reaches x = 256 um. The worst slack of the untouched endpoints is then +40.1 ps before and +39.7 ps after, flat and at the top.
     - ``make eco2-paths`` (worst slack of the other endpoints within 2 ps, each move listed).
   * - R65
     - Clock leaves and chain. S goes on ``clknet_leaf_27_core_clk`` (27 sinks with S, nearest 1.4 um) and E on ``clknet_leaf_8_core_clk`` (14 sinks, 5.4 um). S and E enter the chain after ``u_chip_time.slice_chip_time[10]`` (1.4 um), ahead of ``u_probe_queue.gen_entry[1].entry_value[0]``, with that member's scan enable. Two more inverting flip-flops keep the chain's polarity.
     - minor
     - Clock pins at TT: S 41.0 ps and E 51.0 ps, the leaves' worst 43.1 and 54.3 ps, limit 60. The chain grows by two flip-flops (*Integration*).
     - ``make eco2-clock eco2-clock-selftest``; ``make scan-shift-top-eco2``.
   * - R66
     - Hold on each new path. The group's six delay cells are for pads, but padding is wanted only where a path needs it.
     - minor
     - No pad is needed: hold at FF is +72.7 ps on S's data, +25.8 ps on its scan input, +60.5 and +91.7 ps on E's and +34.0 ps on the next member's scan input. The delay cells stay spare.
     - ``make eco2-paths`` (flat hold at FF +10.0 ps, limit +5); sign-off ``slack`` at FF.
   * - R67
     - The mapping's nets. A net of the list that names the wrong signal, or a gate of the wrong function, would pass the layout checks and show only at sign-off's equivalence.
     - serious
     - The stop between the edits and routing proves the edit stage's netlist equal to the synthesis of the twice-patched RTL, with the spares that become registers compared under their registers' names. It passed on the first mapping.
     - ``make eco2-edit-equivalence`` (EQUIVALENT); ``make eco2-edit-equivalence-selftest`` (the merge gate as an ``AND2x2`` fails).
