Port buffers and partition budgets
==================================

Release 1.1 met every sum across the two levels, but the top took more of each path into and out of a slice than the slice's constraints left it. These runs, on release 1.1's outline with the RTL unchanged, found why, fixed the port buffers, brought the top's layout to the budgets and derived the budgets that release 1.2 carries (``doc/plan.rst``, *Timing budgets*). Every share is the worst over the four copies, from each copy's own reference, as ``make budgets-top`` gives it on the routed top after its hold repair.

Port buffers
------------

The port buffers that the global placement's hook inserts are ``BUFx2``. After placement the top's driving cells were these, by ``scripts/port_cells.py`` and a count on each saved stage:

.. list-table::
   :header-rows: 1

   * - Stage of release 1.1's top
     - Cells driving the outputs
     - First cells behind the inputs
   * - detailed placement
     - ``BUFx2_ASAP7_75t_L`` 1,787
     - ``BUFx2_ASAP7_75t_L`` 1,730 and others
   * - post-placement timing repair
     - ``HB1xp67`` 1,436, ``BUFx2`` 351
     - ``HB1xp67`` 1,695, ``BUFx2`` 37
   * - routed top
     - ``HB1xp67`` 1,279, ``BUFx2`` and ``BUFx3`` 508
     - ``HB1xp67`` 1,695, ``BUFx2`` 39, ``INVx3`` 1 (``scan_en``)

The stock post-placement repair step (``3_6_place_repair_timing``) reads no list of cells not to use, unlike the placement, tree and routing steps around it, and its sizing took 4,209 cells down, port buffers and 1,193 other ``xp`` cells among them. ``flow/common/dont_use.tcl`` now gives it the list. In the slice, hold repair had sized 216 input port buffers down to ``HB1xp67`` to ``HB3xp67``; it now runs with the port nets and port buffers held (``flow/common/port_nets.tcl``), and its cells go behind them. The top's ring flip-flops, swapped after the ports are buffered, read ``scan_en`` ahead of its buffer and now read it behind.

On release 1.1's routed top ``scripts/port_cells.py`` fails on the outputs (1,279 driven by ``HB1xp67``) and on the inputs (1,695 read by ``HB1xp67``, ``scan_en`` read by an inverter), and on the slice's inputs (216 read by delay cells). On run J it failed on 23 top inputs read by a hold buffer that the tree's hold repair had put ahead of the port buffer, which the check then learnt to see. On the release candidate (run M) it passes at both levels:

.. code-block:: text

   port cells: dsk_top outputs: BUFx6f_ASAP7_75t_SL 1070, BUFx3_ASAP7_75t_SL 342, BUFx2_ASAP7_75t_R 171, BUFx2_ASAP7_75t_SL 155, BUFx2_ASAP7_75t_L 49 (1787 ports)
   port cells: dsk_top inputs: BUFx2_ASAP7_75t_R 1327, BUFx2_ASAP7_75t_L 404, BUFx3_ASAP7_75t_L 1, BUFx3_ASAP7_75t_R 1, BUFx5_ASAP7_75t_R 1, BUFx6f_ASAP7_75t_SL 1 (1735 ports)
   port cells: dsk_slice outputs: BUFx2_ASAP7_75t_L 412, BUFx3_ASAP7_75t_L 48, TIELOx1_ASAP7_75t_L 16 (476 ports)
   port cells: dsk_slice inputs: BUFx2_ASAP7_75t_L 442, BUFx3_ASAP7_75t_L 18, BUFx6f_ASAP7_75t_SL 1 (489 ports)

The egress port buffers, which drive the wire over the RAMs, were sized up by the repairs against the budgets.

Runs
----

.. list-table:: Shares of the routed top, maximum / minimum, in ps
   :header-rows: 1

   * - Run
     - Change
     - Link
     - Into a slice
     - Out of a slice
     - Egress
   * - release 1.1
     - as released, against 24 / 0, 470.5 / 0, 470.5 / 0, 50 / 0
     - 99.8 / -5.1
     - 596.4 / 35.9
     - 521.5 / -21.8
     - 145.5 / 17.5
   * - A
     - the list of cells not to use in every repair, port buffers kept from hold repair
     - 94.9 / 0.1
     - 563.7 / 38.2
     - 528.2 / -31.4
     - 137.6 / 7.7
   * - B, the trial layout
     - the top repaired against release 1.1's budgets after the tree, 15 ps inside
     - 93.5 / 0.1
     - 402.7 / 21.8
     - 359.2 / -36.6
     - 62.2 / -2.4
   * - C
     - the budgets derived from B, the slice laid out on them
     - 91.4 / -16.4
     - 369.1 / 13.3
     - 335.5 / -5.7
     - 77.7 / 17.4
   * - E
     - the minimum budgets put on the slices' input pins for the top's hold repair, link at -10
     - 87.2 / -10.1
     - 363.2 / 29.2
     - 329.8 / -4.5
     - 73.9 / 18.4
   * - F
     - link minimum -25 ps
     - 64.2 / 0.8
     - 388.7 / 31.4
     - 356.2 / -23.3
     - 85.4 / 2.9
   * - H
     - 20 fF on the slice's outputs, the routed top repaired for setup against the budgets
     - 85.4 / -5.4
     - 401.6 / 32.1
     - 296.4 / -14.9
     - 87.4 / 17.7
   * - J
     - the output pins' margin taken the right way, the tree's hold repair with one margin
     - 84.1 / -7.0
     - 382.4 / 33.1
     - 341.4 / -10.6
     - 68.2 / 15.5
   * - K
     - the review's fixes: one frame and margin, output minimums kept by the top, held ports in the tree's hold repair, 25 and 35 fF on the slice's outputs, the reset bound of 200 ps
     - routed top -312.9 ps
     -
     -
     -
   * - L
     - soft placement blockages in the channels between the slices
     - 93.1 / -9.9
     - 383.3 / 23.0
     - 318.5 / -5.6
     - 56.1 / 6.1
   * - M, release candidate
     - output minimums -5 and -20 ps, scan-in minimum 20 ps
     - 71.1 / -11.1
     - 373.4 / 22.8
     - 349.5 / -4.6
     - 62.5 / 12.7

The budgets from B, against which C to L are judged: link -25 (C and E: -10) / 110, into a slice 10 / 420, out of one -50 / 375, egress -15 / 80, all in the top's part after the outside delays. M is judged against the output minimums of release 1.2, -5 ps for egress and -20 ps out of a slice. Run D (the minimum budgets at no margin) left the link 2.8 ps under -10 ps, and G (setup checks 25 ps inside) came out worse than F on two groups. In F to H egress was 5.4 to 11.1 ps over: the delays that ``flow/common/slice_budgets.tcl`` put on the slices' output pins carried the 15 ps margin the wrong way, and gave the top 15 ps more than the budget, not less. In H the routed top's setup repair found those paths met. J passed every group, the closest at 11.8 ps (egress maximum), but the review found hold buffers ahead of 23 port buffers and margins taken twice (``doc/design_review.rst``, R27 to R34). With the review's fixes, K's top had up to 1,500 cells in the channels between the slices, one of which reached its register in the strip through 241 um of wire (60 fF, 963 ps of slew); the routed top missed setup by 313 ps, and neither repair of slew and load nor setup repair on the routed top mended it, since the rerouted net went round again. L keeps the channels free of logic: the global route's overflow fell from 671 to 158 tracks and the routed top met setup by 58.3 ps. Its only miss was the scan-in minimum (31.7 ps against 35). M passes every group, the closest at 12.8 ps (into a slice, minimum):

.. code-block:: text

   budget: final func link max: top's share 71.1 ps, at most 110.0 (u_slice3/link_data[238]), margin 38.9 ps
   budget: final func link min: top's share -11.1 ps, at least -25.0 (u_slice0/link_data[18]), margin 13.9 ps
   budget: final func to slice max: top's share 373.4 ps, at most 420.0 (u_slice0/fabric_latency[12]), margin 46.6 ps
   budget: final func to slice min: top's share 22.8 ps, at least 10.0 (u_slice2/fabric_latency[3]), margin 12.8 ps
   budget: final func from slice max: top's share 349.5 ps, at most 375.0 (u_slice3/cfg_read_data[9]), margin 25.5 ps
   budget: final func from slice min: top's share -4.6 ps, at least -20.0 (u_slice1/probe_latency[0]), margin 15.4 ps
   budget: final func egress max: top's share 62.5 ps, at most 80.0 (u_slice2/egress_data[4]), margin 17.5 ps
   budget: final func egress min: top's share 12.7 ps, at least -5.0 (u_slice2/egress_data[312]), margin 17.7 ps
   budget: final shift scan in min: top's share 58.4 ps, at least 20.0 (u_slice3/scan_in[7]), margin 38.4 ps

What is long
------------

On B, in the worst path of each copy:

- Link: the top's reference, the mean arrival at its own flip-flops, lags each copy's by 39 to 47 ps at SS, the port buffer takes about 17 ps, and two copies had hold cells of 34 ps. At FF the top's reference leads the copies' by 2 to 9 ps (18 to 26 ps on J).
- Into a slice: clock-to-output of the latency RAM or the access registers, 54 to 137 ps, repeaters of 115 to 192 ps and 42 to 84 ps of wire, over up to 340 um from the strip's middle or the ring node at the west end.
- Out of a slice: the read-data multiplexer (57 to 95 ps), repeaters (52 to 204 ps) and the capturing register's setup (23 to 53 ps).
- Egress: the port buffer, which sits in the rows under the strip's RAMs and drives the wire over them to the north edge, 34 to 50 ps, and 13 to 31 ps of wire.

Before the top was repaired against the budgets (A), the same paths were repaired only as far as the slices' views asked, and took 40 to 70% longer: into a slice 563.7 ps with 290 to 360 ps of repeaters, egress 137.6 ps with a ``BUFx2`` port buffer of 107 ps driving 20 fF. The registers that drive and read the slices were not moved: with the repairs against the budgets every group fits with at least 12.8 ps to spare. On M the top's part is, at the worst copy of each group: link 37.6 ps of clock, a 32.1 ps port buffer; into a slice 29.7 ps of clock, 69.8 ps clock-to-output, 225.1 ps of repeaters and 48.7 ps of wire; out of a slice the multiplexer (106.5 ps), repeaters (127.2 ps), 80.6 ps of wire and 32.6 ps of setup; egress a 31.0 ps port buffer and 27.6 ps of wire.

Margin
------

The margin of 15 ps on each maximum covers the change from global route to the routed top on B, up to 11.6 ps (the link rose from 83.6 to 93.5 ps and the share into a slice fell from 414.3 to 402.7 ps). The minimums keep 10 ps below B's earliest change. From global route to the routed top the minimums moved by up to 26 ps on B (out of a slice from -62.6 to -36.6 ps), which is why only routed figures are used.

Hold cells
----------

.. list-table:: Hold cells (``make hold-cells``)
   :header-rows: 1

   * - Layout
     - Slice
     - Top
     - Block, 4 x slice + top
   * - release 1.1
     - 1,218
     - 1,162
     - 6,034
   * - E, link minimum -10 ps
     - 1,531
     - 2,149 (1,328 on link pins)
     - 8,273
   * - F, link minimum -25 ps
     - 1,390
     - 746 (none on link pins)
     - 6,306
   * - J
     - 1,457 (21 on output ports)
     - 2,062 (1,212 on link pins)
     - 7,890
   * - L, output minimums -15 and -50 ps
     - 1,772 (428 on output ports)
     - 896 (42 on link pins)
     - 7,984
   * - M, output minimums -5 and -20 ps
     - 1,372 (18 on output ports)
     - 1,041 (none on link pins)
     - 6,529

The slice's port buffers no longer hide hold delay by being sized down, so its inputs take cells behind them (about 220 a slice). How many link bits the top pads depends on how far its reference leads each copy's at FF (7 to 9 ps on F, 18 to 26 ps on J, 17 to 24 ps on M) and, up to J, on margins that the top's hold repair took twice. From J on, the output minimums decide most of the difference: set from B's misses they made the slice hold its outputs until 50 ps after its reference, which cost L 428 cells a slice, where the top needed -5.6 ps.

Not run or open
---------------

- Runs D, G and I are left out of the table, and no log of them or of run A is kept. K's shares were not taken, since its routed top missed setup.
- The slice's output loads were set from J's routed top (up to 19.7 and 29.1 fF); M's were not measured.
- The budget report's frame (each copy's clock pin midway between early and late, no credit for the common clock path) differs from the timer's by up to 8 ps at FF, which the top's hold checks cover with 10 ps.
