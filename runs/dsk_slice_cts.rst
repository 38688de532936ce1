Slice clock tree: register files on the register tree
=====================================================

The tree was built with ``make cts-slice`` from the placed slice, at the slow and fast
corners (SS and FF libraries, the register files' typical view in both), with clock wires
estimated on M5. The tree builder had a skew limit of 30 ps, an aim of 60 ps for the slew at
the clock pins, BUFx24 at the root and BUFx16f in the trunk. The register files' 32 clock
pins were taken off ``core_clk`` before the tree (``flow/dsk_slice/pre_cts.tcl``) and hung on
it after (``flow/dsk_slice/post_cts.tcl``), which then reads the constraints again with the
tree built, so that the port budgets count from the registers' mean arrival, and repairs
setup and then hold with a margin of 10 ps. Figures are from ``flow/dsk_slice/report_timing.tcl``
in the functional mode, setup at SS, hold at SS and FF, clock-pin slew at TT.

Register files on the nearest leaf
----------------------------------

The ungated leaves of the tree stand where the ungated flip-flops are, by the north and south
strips and along the upper register files. The lower register files' clock pins lie 25 to
58 um from the nearest of them, and each register file has two clock pins of 25 fF, about the
load of a hundred flip-flops. Hanging each register file on the nearest leaf not yet taken
put one 57.6 um from its leaf, at a slew of 201 ps. Sharing the nearest leaves, with their
drivers raised to BUFx16f, was worse, since three register files met on one leaf:

.. code-block:: text

   worst clock pin slew at typical: 345.96 ps at g_link[0].u_link.u_delay_line.w2_valid$_SDFF_PP0_/CLK
   273.22 network latency g_link[0].u_link.u_delay_line.g_bank[1].u_low.u_macro/rclk

A buffer of its own beside each register file's clock pins, on the branch that feeds the
nearest leaf, gave sharp edges at the pins, but the few branches near the lower register
files took up to six such buffers, and their own edges reached 61 to 83 ps at TT, depending
on the placement. Each link's four register files now have a branch of their own, built like
the others: a BUFx16f in the middle of the group on the net that feeds the nearest leaf's
branch, and a BUFx12f beside each register file. The memories are then clocked at the depth
of the flip-flops, on average 12 ps after them at SS:

.. code-block:: text

   [INFO FLW-0943] register files of link 1 on clknet_leaf_2_core_clk, beside clkbuf_leaf_18_core_clk (21.9 um)
   [INFO CTS-0901]  Latency 172.8 - 185.3 ps, skew 12.5 ps, largest slew at a register 51.7 ps, wire 5213 um
   slow     flip-flops       3682 pins, latency  168.6 to  184.2 ps, mean  175.8 ps, spread  15.6 ps
   slow     register_files     32 pins, latency  178.0 to  195.1 ps, mean  187.9 ps, spread  17.2 ps

Tree cells and hold cells
-------------------------

A limit of 20 um between tree cells gave 13 levels and 378 to 409 ps of latency, so it was
dropped. With the default trunk, the leaf inputs reached 68 ps at TT. BUFx24 at the root
with BUFx16f in the trunk brought the tree to 4 levels and the leaf inputs to 60 ps, and with
the register files' own branches the worst clock pin of the tree is at 49 ps.

Hold repair with buffers alone reached its cap of 3,164 cells with ends still up to 69 ps
short. Of the 1,724 ends that missed before it, the worst were register file inputs, which
need 50 ps of hold, 90 ps short. With the kit's delay cells
(HB1xp67 to HB4xp67) allowed, the repair closed with 1,347 cells. When they were allowed to
every step, setup repair took HB1xp67 for 900 of the port buffers, which would have driven
the top's wires with a delay cell. They are now allowed in hold repair alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slack
     - Hold SS / FF
     - Register file hold FF
     - Worst clock pin slew, TT
     - Hold cells
   * - register files on the nearest free leaf, buffers for hold
     - 13.7 ps
     - -46.0 / -40.0 ps
     - not met (repair capped)
     - 201.1 ps
     - 3,164, cap reached
   * - nearest leaf shared, leaf drivers BUFx16f
     - 1.5 ps
     - -113.5 / -107.6 ps
     - not met (repair capped)
     - 346.0 ps
     - 3,160, cap reached
   * - a buffer of its own per register file, delay cells for hold
     - 39.6 ps
     - 22.4 / 9.0 ps
     - met
     - 72.2 ps
     - 1,347
   * - as above, BUFx24 root and BUFx16f trunk
     - 30.0 ps
     - 21.7 / 10.0 ps
     - met
     - 62.9 ps
     - 1,364
   * - a branch per link, delay cells in hold repair alone
     - 26.3 ps
     - 22.1 / 10.0 ps
     - 11.5 ps
     - 48.8 ps
     - 1,330

The first four rows were run on the placement before the register files were moved 0.1 um
apart (see the routing record), the last on the present one. Register file hold is the
slack beyond the memories' own 50 ps.

Runs table
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - clock tree (tree, register file branches, setup and hold repair)
     - 0 (worst slack 26.3 ps)
     - 0
     - 22.1 ps SS, 10.0 ps FF
     - not routed
     - not routed, placement legal
     - 17,218 cells, 56.3% of 10,771 um2

Not checked
-----------

The shift mode is not in this report. Its paths share the functional ones but for the scan
inputs, which the layout flow's constraints time at the functional period, and sign-off
checks it on the routed slice. Latency and slew are placement estimates here, and the routed
figures are in the routing record.
