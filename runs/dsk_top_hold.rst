Top hold cells after the grid change
====================================

Pairing the top's M7 straps over the middle of each slice (commit 3719b78) took the routed top from 17,574 to 19,933 cells. After the clock tree, hold repair found 2,163 endpoints with misses against 596 and inserted 2,376 buffers against 837. This record traces the rise and the fix.

Both builds were compared from the same synthesized netlist and the same slice views, at four threads. The build before the change was remade from commit 3015ea4 in a scratch worktree (``make cts-top``, then ``make grt-top``). The floorplans matched instance for instance. Global placement then moved 13,047 of 22,145 instances, by 0.65 um at the median, since it reads the grid's blockages. The two clock trees were built from those two placements.

Cause
-----

The hold buffers were sorted by the pin that each chain ends on (a scratch odb script on each stage's database). After the tree, the new build had 1,539 chains on the slices' ``link_data`` pins, where the old build had none. The other classes hardly moved: 130 against 182 on scan inputs, 146 against 138 on RAM write data.

The link inputs are budgeted from the top registers' mean clock arrival (``at_mean_arrival`` in ``constraints/dsk_top.sdc``), and the data is captured inside the slices. Their hold therefore depends on how far the slices' clock pins sit ahead of that mean. The stage reports (``build/dsk_top/cts/report_func.log``) give the clock arrival at FF:

.. list-table::
   :header-rows: 1

   * - Build
     - Top flip-flops, least / mean / most (ps)
     - RAMs, mean (ps)
     - Slice clock pins (ps)
   * - before the grid change
     - 189.4 / 208.3 / 228.1
     - 233.1
     - 101.3 to 113.3
   * - after it
     - 169.1 / 179.5 / 204.7
     - 212.5
     - 96.1 to 104.4

The new tree reached the top's registers 29 ps sooner, and the slices' pins only 5 to 9 ps sooner. The link data therefore arrived about 20 ps earlier against the slices' capture clocks, and every link bit with less than the 10 ps repair margin got a chain. The slices' pins had been held back by one fixed ``BUFx2`` each (``flow/dsk_top/post_cts.tcl``), a delay chosen against the first tree. It was right for that tree only. The grid acted through placement, since the moved cells gave a tree of another latency.

Fix
---

``post_cts.tcl`` now chooses the delay ahead of each slice's clock pin after the tree is built. It tries 0 to 3 buffers and keeps the count that gives the best worst hold slack over the slice's pins at SS and FF, with the constraints read behind the tree. On the new placement the flow logged these slacks (``FLW-0954``):

::

   u_slice0: 0 buffers ahead of core_clk, worst hold slack at its pins by count of buffers 0: 8.3, 1: -5.4, 2: -17.3, 3: -29.2 ps
   u_slice1: 0 buffers ahead of core_clk, worst hold slack at its pins by count of buffers 0: 19.0, 1: 3.3, 2: -8.6, 3: -20.5 ps

The same rule on the old placement kept one buffer for ``u_slice2`` and none for the other three, and gave 590 endpoints and 835 hold buffers after the tree, against 596 and 837 with the fixed buffer.

Before and after
----------------

Flat timing is ``make flat-timing`` on the final layout, functional mode.

.. list-table::
   :header-rows: 1

   * - Build
     - Hold endpoints and buffers after the tree
     - Hold endpoints and buffers at global route
     - Cells, routed
     - Hold buffers, routed
     - Flat setup SS (ps)
     - Flat hold SS / FF / TT (ps)
   * - before the grid change, one buffer a slice
     - 596, 837
     - 1,152, 2,343
     - 17,574
     - 3,180
     - +91.1
     - +24.9 / +7.1 / +15.5
   * - after the grid change, one buffer a slice
     - 2,163, 2,376
     - 1,308, 3,222
     - 19,933
     - 5,598
     - +89.7
     - +15.8 / +6.8 / +13.0
   * - after the grid change, delay chosen (commit ca9ca07)
     - 688, 905
     - 1,240, 2,638
     - 17,906
     - 3,543
     - +81.1
     - +16.1 / +6.8 / +13.3

The routed hold buffers of the first row are counted at its global route, which is the last stage that adds them. Shift-mode setup at SS is +5,245.4 ps on the new layout. The sign-off slacks of the rebuilt top are in ``signoff_runs.rst``.

What holds the rest
-------------------

The top still has 332 cells more than before the grid change. Most hold chains are now added at global route, and 1,449 of them still end on ``link_data``; the build before the change had 1,207 there. At global route the slices' clock pins read later than after the tree or after extraction (at FF 94.6 to 113.1 ps, against 81.9 to 91.1 after the tree and 73.7 to 79.1 extracted), while the top's registers move by 9 ps at most. Hold repair at global route therefore sees link misses that the extracted layout would not have. Matching the global-route estimate of the slices' clock nets to extraction was not tried, and remains open.

Release 1.1: hold on the routed top
-----------------------------------

In the outline of release 1.1 the same gap showed. Its global route put the slices' clock
pins at FF at 79 to 105 ps, against 70 to 77 ps extracted on the routed top. The clock path to
``u_slice3/core_clk`` at FF, at global route and extracted:

.. code-block:: text

     Cap    Slew   Delay    Time   Description               (global route)
   71.49   20.23   25.17   30.76 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
   16.45   15.67   79.56  110.32 ^ clkbuf_leaf_3_core_clk/Y (BUFx12f_ASAP7_75t_L)
           32.26    9.20  119.52 ^ u_slice3/core_clk (dsk_slice)
                                                             (extracted)
   55.72   23.92   23.43   28.17 ^ clkbuf_0_core_clk/Y (BUFx16f_ASAP7_75t_L)
   14.76   14.60   54.43   82.60 ^ clkbuf_leaf_3_core_clk/Y (BUFx12f_ASAP7_75t_L)
           22.29    5.73   88.33 ^ u_slice3/core_clk (dsk_slice)

The slices' clock pins hang two buffers below the root, on the tree's root net
``clknet_0_core_clk``, which runs the width of the die to the four slice drivers and the trunk.
The global route's parasitics give that net 71 fF against 56 fF extracted, and its far ends
25 ps more delay. That is what sets the estimate: the root net's global route, priced by the
platform's layer values, against the routed net. The top's registers, deeper in the tree,
move less, so at global route every link bit looked short of hold. Repaired there, the link
bits took 2,271 more cells, and on the routed top those bits then had 24 to 37 ps of hold
slack at slices 0, 2 and 3, 14 to 27 ps more than the 10 ps margin.

So the global route no longer repairs hold (``flow/dsk_top/pre_grt.tcl``), and hold is
repaired once on the routed top at its extracted parasitics (``flow/dsk_top/eco.tcl``,
``make eco-top``), as in the slice: ends under the 10 ps margin alone, the new cells placed
legally, the wires of every touched net taken off and routed again. The repair after the tree
still runs at the placement's estimate, which put the slices' pins at 73 to 81 ps, near the
extracted figures. On the chosen outline the repair on the routed top inserted 459 cells
(918 nets routed again, no routing violations).

.. list-table::
   :header-rows: 1

   * - Top
     - Hold cells after the tree
     - Added at global route
     - Added on the routed top
     - Hold cells in all (on ``link_data``)
     - Cells (without taps)
   * - release 1.0
     - 905
     - 2,638
     - none
     - 3,543 (1,937)
     - 17,906
   * - release 1.1 outline, repair at global route (outline B)
     - 1,517
     - 2,810
     - not run
     - 4,327 at global route (3,149)
     - 18,650 at global route
   * - release 1.1 outline, repair on the routed top (outline B)
     - 1,517
     - none
     - 671
     - 2,188
     - 16,511
   * - release 1.1, chosen outline
     - 703
     - none
     - 459
     - 1,162 (443)
     - 15,337

Hold cells are from ``flow/common/hold_cells.tcl`` (``make hold-cells`` on the final
databases); the link class counts ``link_data`` and ``link_valid``. The 332 cells that
release 1.0 kept from the global route's estimate are gone with it.
