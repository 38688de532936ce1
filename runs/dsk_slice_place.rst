Slice placement: receive strips
===============================

The slice was placed with ``make place-slice`` on a core of 105.0 x 102.6 um: the floorplan
with the register file columns, taps and the M5 and M6 grid, scan flip-flops swapped in, one
global placement, the eight chains stitched by location, port buffers, repair and legal
placement. Timing was read at SS in the functional mode (``constraints/dsk_slice_func.sdc``)
with scan flip-flops, clock gates, 5% OCV, 10% on the register files, 28 ps of uncertainty and
ideal clocks. The target was a worst slack no worse than -47 ps.

Cause
-----

The first placement missed by 77 ps on link 0's W1 distance. The per-link copies of chip time
and latency (``link_time``, ``release_offset``) were placed by the north pins, next to the
slice's own chip time register, while the receive register ``w0_word`` stood by the link
pins in the south. The 16-bit adder between them, a chain of full adders, was pulled apart and
ran the height of the slice twice:

.. code-block:: text

   Startpoint: g_link[0].u_link.w0_word[73]$_DFF_P_
   Endpoint: g_link[0].u_link.w1_distance[15]$_DFF_P_
        2   12.29  101.52   47.15   97.32 v rebuffer1380/Y (INVx1_ASAP7_75t_SL)
        1   13.46  297.79  143.99  538.99 ^ _14705_/CON (FAx1_ASAP7_75t_SL)
                                  -76.67   slack (VIOLATED)

The adder's first cells stood at y = 81 um, by ``release_offset`` (y = 82 um), and its last
ones at y = 23 um, by ``w0_word`` (y = 21 um) and ``w1_distance``. The RTL is not at fault:
the stage holds one 16-bit add.

Fix
---

Each link's receive registers (``link_time``, ``release_offset``, ``w0_*``, ``w1_*``, the
probe registers and their clock gates) are held in a strip of the link's column by the link
pins, and its egress register in a strip by the egress pins (``flow/dsk_slice/columns.tcl``).
The placer closes a region to other cells, so each strip is sized for its registers at half
density and stands 2.16 um off the edge, where the port buffers go.

A partial blockage of 70% over each logic channel, meant to keep room for hold buffers, kept
the placer out of the channels altogether: the second run left them empty but for their end
caps. It was removed, and the channels now hold 1,090 to 1,561 cells each, the delay line's
write and read registers among them. RVT was dropped from the layout's flavours, because
global placement turned two thirds of the cells to RVT where it saw slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - TNS
     - Worst hold slack
     - SLVT
     - Utilization
   * - no strips, channel blockage, LVT, SLVT, RVT
     - -76.7 ps
     - -334.4 ps
     - 7.5 ps
     - 9.4%
     - 55.1%
   * - strips, channel blockage, LVT, SLVT, RVT
     - 77.9 ps
     - 0
     - 8.5 ps
     - 2.3%
     - 54.9%
   * - strips, open channels, LVT, SLVT
     - 37.1 ps
     - 0
     - 11.1 ps
     - 1.2%
     - 54.9%

Hold is read with ideal clocks and without repair. Utilization counts cells, taps and
register files over the core.

The worst path of the last run enters on ``chip_time``, which takes half the period outside,
and adds 2 to it before the slice's chip time register:

.. code-block:: text

   Startpoint: chip_time[1] (input port clocked by core_clk)
   Endpoint: time_now[15]$_DFF_P_
                        470.50  470.50 ^ input external delay
                                847.91   data arrival time
                                 37.05   slack (MET)

Synthesis built the increment as a chain of 12 AND gates. It meets the clock here, but it is
the first path to watch once the clock tree moves the port budgets.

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
   * - placed (global placement, repair, legal placement)
     - 0 (worst slack 37.1 ps)
     - 0
     - 11.1 ps, ideal clocks
     - 0.0955
     - not routed, placement legal
     - core 10,771 um2, 54.9% used

Not checked
-----------

The clock tree, hold repair and routing were not run. In the shift mode the synchronizer's
clear pins miss removal by 9 ps with ideal clocks, which the flow's hold repair is to mend,
since its constraints time ``core_rst_n`` as a scan input. Static IR drop of the grid was
not analysed. The global placement's routing estimate put the top 1% of its tiles at 1.03 of
the target. The equivalence check of the placed netlist against the RTL, with ``scan_en``
held at 0, passed.
