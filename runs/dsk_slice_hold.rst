Slice hold cells: causes and the register files' clock taps
===========================================================

Release 1.0's slice carries 1,385 hold cells, 8% of its cells. Before its outline was derived
again, each hold cell of the final slice was followed forward to the pins it delays
(``flow/common/hold_cells.tcl``, ``make hold-cells``): through other hold cells, buffers and
inverters to the first pins of other cells. A cell is counted under the class of those pins,
and as mixed where its chain forks to pins of several classes. The script also names where a
chain's data comes from (a port, a register, or logic). All runs below use the slice's own
thread count of eight, and figures are from ``flow/dsk_slice/report_timing.tcl``.

Hold cells by the pins they delay
---------------------------------

.. list-table::
   :header-rows: 1

   * - Pin class
     - Release 1.0 (1.0 outline)
     - Tap choice, 1.0 outline
     - Tap choice, release 1.1 outline
   * - register-file write data (``wdata_in``)
     - 409
     - 444
     - 118
   * - register-file addresses and enables
     - 44
     - 16
     - 6
   * - flip-flop D pins, from the ``link_data`` ports
     - 501
     - 418
     - 560
   * - flip-flop D pins, from other ports and from logic
     - 46
     - 66
     - 138
   * - scan inputs (SI)
     - 333
     - 334
     - 374
   * - mixed and other
     - 52
     - 28
     - 22
   * - all
     - 1,385
     - 1,306
     - 1,218

The release 1.1 column is the slice of the chosen outline (95.094 by 113.4 um core,
``runs/dsk_top_outline.rst``): 17,176 cells, setup +82.6 ps at SS, hold +9.9 ps at FF in the
flow's report, worst clock-pin slew 54.9 ps at TT, 56.0% of its core.

Register-file inputs: the memories' hold and their clock
--------------------------------------------------------

Each register-file input needs 50 ps of hold (the view's ``hold_rising``), against 5 to 6 ps at
a flip-flop, and comes straight from a flip-flop of the logic channel: the W3 registers'
``QN`` through an inverter (``SDFHx1`` has no ``Q``) for the write data, the slot and read
registers for the addresses. At FF that path is 40 to 45 ps long. In release 1.0 each link's
register files hung on the net that feeds the branch of the nearest ungated leaf, so they were
clocked at the flip-flops' depth, 12 ps after them on average at SS, and every input lacked
about 20 to 40 ps at the repair's 10 ps margin.

``flow/dsk_slice/post_cts.tcl`` now builds the branch as before and then chooses its tap: from
the feed up to the root buffer's output, the net nearest the leaf at which every input of the
link's register files meets hold by the margin, or else the one that comes closest, judged by
the worst hold slack at SS and FF after the constraints are read behind the tree. An earlier
clock costs the write paths, which have most of the period to spare, and gives time to the
read, the slice's longest path. In every run the root won for all four links:

.. code-block:: text

   [INFO FLW-0945] register files of link 3 on clknet_0_core_clk; worst hold slack at their inputs by tap: clknet_leaf_1_core_clk -32.1 ps, clknet_0_core_clk 16.1 ps
   [INFO FLW-0945] register files of link 2 on clknet_0_core_clk; worst hold slack at their inputs by tap: clknet_leaf_1_core_clk -26.3 ps, clknet_0_core_clk 12.4 ps

In the chosen outline the four groups' feed was one net (``clknet_leaf_1_core_clk``) across
the slice: on it the group buffers' inputs saw 76 ps of clock slew at TT and the register
files were clocked 14 ps after the flip-flops at FF, which took 565 cells. On the root they
are clocked before them, and the register-file classes fell to 124 cells. At release 1.0's
outline the root gave only 2 to 10 ps against the margin (the W3 registers' own gated branch is
early there), so those classes stayed at 460.

Tried and not kept, at release 1.0's outline:

- The leaf buffers of each group on the root net without the group buffer: 795 hold cells
  in all, but 96 ps of clock slew at TT at the leaf buffers' inputs, over the 60 ps that
  sign-off allows. Gathered at the middle of the group, the slew fell to 77 ps and the hold
  cells rose to 1,253.
- One or two buffers ahead of the W3 registers' clock gate, so that the write data is
  launched later: the register files' inputs met hold, but the misses moved to the W3
  registers' own inputs (781 cells on flip-flop D pins, 1,104 in all).
- Every clock gate moved to the net above it when that lowered the sum of hold shortfalls
  over the slice: the sum fell from 37,073 to 16,532 ps, but the root net took the gates'
  loads, the worst clock-pin slew rose to 75 ps and the hold cells to 1,271.

Link inputs: the budget's reference and the receive registers
-------------------------------------------------------------

The link inputs' hold budget counts from the registers' mean clock arrival with no delay
outside (``set_input_delay -min 0``). The receive registers sit behind their clock gate at the
south edge, far from the clock's entry, and are clocked 21 ps after that mean at FF; the
input path is the port buffer alone (11 ps). So each link bit takes one delay cell, 400 to 560
a slice.

- A least budget of 10 ps (the top's port buffer, ``BUFx2`` at FF) took the slice's link cells
  from 501 to 400, but the top then padded the same inputs by the difference: at the top's
  clock tree 1,071 cells on the slices' ``link_data`` pins against 852 with the budget of 0.
  The top's flat path from its port to the receive register needs the delay once, and the
  slice's copy of it is the cheaper place, so the budget stays at 0.
- The receive and parse gates moved to the root net: 1,898 hold cells and 132 ps of clock slew.

Scan inputs
-----------

Chains are stitched by location, so a scan input's path is a wire from its neighbour's ``QN``,
and neighbours on different leaves differ by up to the tree's skew (15.6 to 23.7 ps at SS).
About 330 to 370 scan inputs take one cell. This was not changed.

What stays
----------

- The link-input and scan cells (about 930 of the 1,218) come from the budget's reference
  and the tree's skew, as above.
- The register files' share depends on how early the root is against the W3 registers' gated
  branch in each tree (124 cells in the chosen outline, 460 at release 1.0's).
