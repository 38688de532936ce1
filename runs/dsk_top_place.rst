Top placement
=============

This record covers the first placements of ``dsk_top``, from the synthesized netlist through the floorplan, power grid, scan stitching, global and detailed placement and setup repair, timed at SS in the functional mode with 5% OCV on cells and nets, 10% on the RAMs, 28 ps of setup uncertainty and ideal clocks (``make place-top``). Clocks were not built and nothing was routed, so hold, clock skew and port budgets against the real tree are not judged here.

The final run used the top RTL of commit 5607396 and the slice views that the slice flow had written from its placed database (107.136 by 104.76 um). Its figures rest on that abstract and on the typical-only RAM views, so they are estimates.

Floorplan
---------

The die is sized from the slice outline: four slices in a row with 9.936 um channels and about 5 um at each end give 468.558 um, and the 2.5 to 1 outline gives 187.38 um. The slices stand 7.29 um above the die's south edge, over a band of rows that holds the link port buffers. The strip above them is 72.1 um high, not the 53 um of the plan, because the slice came out 104.76 um high rather than 125 um. The flow-table RAMs stand in two mirrored pairs at the west end and the path-latency RAMs at the east end, against the north edge. The chip-time counter and probe collector are held in an 80 um region in the middle of the strip.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - TNS (ps)
     - Worst path inside the top (ps)
     - Cells
   * - 1
     - first placement, stand-in slice views of 105 x 125 um
     - -116.5
     - -1,743
     - -66.0
     - 13,459
   * - 2
     - middle region filled after the scan swap, reset input delays
     - -95.4
     - -1,844
     - -95.4
     - 13,458
   * - 3
     - slice abstract, scan_en and test_mode fixed in the flow, RTL of the queue and builder
     - -27.8
     - -41.3
     - -12.9
     - 16,178
   * - 4
     - middle region widened from 40 to 80 um
     - -27.4
     - -27.4
     - +29.5
     - 16,101
   * - 5
     - scan outputs gated by ``test_mode``, slice views of the slice's second placement, repair at SS and FF
     - -103.4
     - -359.7
     - -103.4
     - 14,033
   * - 6
     - as run 5, repair at SS alone
     - +42.4
     - 0
     - +42.4
     - 16,180

Cells exclude the 4,365 tap and end cells. In the final run synthesis gave 8,585 cells (2,609 registers, the 12 macros among them), and placement adds 1,694 input and 1,786 output port buffers, about 1,900 repeaters on the slices' north-edge nets across the strip, and the scan_en tree. SLVT is 12.3% of the cells, global placement ended at an overflow of 0.10, and the strip's rows are 8.0% used (1,681 um2 of cells in 26,310 um2 of rows). No slew, capacitance or fanout limit is broken, and ``check_setup`` is clean.

Worst paths of the final run, by RTL name (``build/dsk_top/place/long_paths.txt``)::

     slack  logic  rep.    cells    wires  path (worst bit of each RTL path, ps)
     -27.4     1     9    223.5     71.7  u_slice0/scan_out[*] -> scan_out[*]
      24.7     1     5    166.5     59.2  u_slice1/scan_out[*] -> scan_out[*]
      29.5    15     6    782.4      9.7  u_probe_queue.read_pointer[*] -> u_probe_queue.count[*]
      33.0     0     9    228.3     80.5  scan_in[*] -> u_slice0/scan_in[*]
      62.3    17     4    727.0      1.9  u_builder.b3_max[*] -> u_builder.b4_max[*]
      83.5    14     6    732.3      3.2  u_latency_table.u2_path[*] -> u_latency_table.write_record[*]

Causes and fixes
----------------

In run 1 global placement saw -3 ns. The flow's constraints leave ``scan_en`` and ``test_mode`` free and give them input delays on both clocks, so the timer joined a ``ring_clk`` launch to ``core_clk`` registers at the worst edge alignment of 941 ps and 5 ns. The flow's constraints now cut those cross-clock pairs and give both inputs the 10 ns of the shift clock, which the modes never see because they hold both by case analysis. The first attempt also lost the crossing exceptions at the scan swap, which makes the flip-flops anew, so the floorplan reads the constraints again after the swap. For the same reason the middle region of run 1 held none of the scan flip-flops, and it is filled after the swap since run 2.

The worst paths of run 2 were in the RTL: ``u_probe_queue.read_pointer`` to ``u_probe_queue.count`` and to ``u_builder.builder_write`` with 16 levels of logic and 865 ps in cells, and ``u_latency_table.u2_path`` to ``write_record`` with 14. The RTL has since taken the queue head and the update decision off the builder's grant path (commit 28d98eb), and run 3 had these paths within 13 ps.

In run 3 the 40 um middle region pressed the builder's cells against its sides. Without a region the queue met with 35 ps but the chip-time counter drifted 110 um east. The 80 um region keeps both in the middle and the queue met with 29.5 ps.

The remaining miss is the scan output of slice 0. The slice gives ``scan_out`` 184 ps after its clock pin, and the east-edge port is about 450 um away, which nine repeaters cross in about 270 ps, against 442.5 ps left by the half-period output budget and the uncertainty. It meets the placed target of -47 ps but will get worse with the clock tree's latency inside the slice.

Scan outputs
------------

Runs 5 and 6 gate every ``scan_out`` port with ``test_mode`` by an ``AND2x2`` that the stitching places at the chain end (the last flip-flop of a top chain, or the slice's ``scan_out`` pin), followed by a buffer at the east-edge port. In func ``test_mode`` is 0 by case analysis, so each port is constant and the wire across the strip never switches, and the path from slice 0 no longer exists in that mode. In shift the gate passes the chain, and the shift simulation of the placed netlist found all 40 chains (17,317 flip-flops, the longest 460) with no error. The flow's own constraints, which leave ``test_mode`` free, give the scan outputs the 10 ns of the shift clock, as they do for ``scan_en`` and ``test_mode``.

Run 5 also read the slice's views of its second placement, and its placement repaired at both corners. The repair reached +2 ps at SS and was then taken back whole, because the tool timed the result at -131.8 ps, although a check of both corners on the unrepaired database found -107.7 ps at SS and +114.8 ps at FF. Run 6, with the same inputs and the repair at SS alone, met with 42.4 ps, so placement repairs at SS alone and both corners start at the clock tree. Its worst paths are in the builder's reduction tree and the probe queue::

     slack  logic  rep.    cells    wires  path (worst bit of each RTL path, ps)
      42.4    16     5    740.7      1.8  u_builder.b3_max[*] -> u_builder.b4_max[*]
      43.0     0     8    208.1     82.9  scan_in[*] -> u_slice0/scan_in[*]
      46.6    14     7    723.1      9.6  u_probe_queue.read_pointer[*] -> u_probe_queue.count[*]

The scan inputs still cross the strip from the east edge in func, where the scan flip-flops' ``SI`` setup is timed although ``scan_en`` is 0. They meet with 43 ps and more.

Not checked
-----------

Hold, clock latency and skew, the port budgets against the mean clock arrival, the shift mode's timing, routing congestion and the IR drop over the bumps were not run. The early sign-off run on ``build/dsk_top/place/dsk_top.def`` passed lock, placement, sdc, constrained and exceptions (SIGNOFF PARTIAL), and the floorplan check passed all 11 items.
