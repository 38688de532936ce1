Integration guide
=================

The block is delivered as ``dsk_top``, one hard macro that holds the top's logic, its eight ``fakeram_256x64`` and four placed copies of the hardened ``dsk_slice`` (``u_slice0`` to ``u_slice3``). The chip places, powers, clocks and tests ``dsk_top`` only. The slice's own files are delivered beside it because flat timing and gate-level simulation read the slice's netlist and parasitics under each copy's instance path. What is seen at the ports and registers is specified in *Interface*, and the structure behind it in *Plan*.

Views and their use
-------------------

The views are used in the order below. All of them come from one routed layout of each level, and the manifest of the hand-off set names the commit that they were made from (see `Hand-off set`_).

.. list-table::
   :header-rows: 1

   * - Step
     - View
     - Use in the chip
   * - 1
     - kit set-up script
     - Builds the ASAP7 kit as the block was built on it, without the withdrawn 128x64 register file.
   * - 2
     - pin order, LEF
     - Floorplan: the block's outline, pin positions and blockages, and the bump plan over it.
   * - 3
     - Liberty at SS, FF and TT, SDC per mode and speed grade
     - Chip timing with ``dsk_top`` as a cell, against the port budgets below.
   * - 4
     - netlist and SPEF at each corner, of both levels
     - Flat timing across the block's boundary, the clock insertion figures, and gate-level simulation.
   * - 5
     - scan chain list
     - Connection of the 40 chains to the tester and pattern generation.
   * - 6
     - GDS
     - Merged into the chip's layout. ``dsk_top.gds`` already contains the slice's layout.

Outline and pins
----------------

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Die (um)
     - Core margin
     - Signal layers
     - Power pins
   * - ``dsk_top``
     - 429.03 by 178.2
     - 1.08 um on each side, core 426.87 by 176.04 um
     - M2 to M7, clocks on M4 and up
     - the grid's shapes up to M9, with M8 and M9 carrying power only
   * - ``dsk_slice``
     - 97.254 by 115.56
     - 1.08 um on each side, core 95.094 by 113.4 um
     - M2 to M6, clocks on M4 and up
     - M6 straps, 0.288 um wide, in VDD and VSS pairs on a 2.7 um pitch

The top's die is 76,453 um2, at 2.41 to 1. The four slice copies stand in a row along the south edge of the top, all in orientation N, with their lower left corners at (5.184, 7.29), (112.32, 7.29), (219.456, 7.29) and (326.592, 7.29) um, over a band of 6.21 um of rows that holds the link port buffers. The channels between them are 9.882 um wide, within the limit of 10 um, and 5.184 um are left at each end. The floorplan check (``scripts/floorplan_check.py`` in ``make signoff``) holds the routed top to that limit, to a die of at most 78,000 um2 and to 2.4 to 2.6 to 1. A slice is never powered, clocked or tested on its own.

The top's logic and its RAMs fill a strip of 52.11 um of rows from y = 125.01 um to the north edge of the core, above the keep-out over the slices. The eight RAMs stand against the north edge, and the 7.56 um of rows under them carry the strip's east-west wires, because the top routes nothing east to west over the slices. Every macro of the top has a keep-out of 2 um. The outline is derived in *Plan*, Sizing and freeze. Release 1.0's top was 468.558 by 187.38 um, with slices of 107.136 by 104.76 um.

.. list-table:: Pins of ``dsk_top`` (``views/dsk_top_pins.tsv``)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - south
     - M5
     - 1,616
     - per link from the west, ``link_valid[i]`` and then ``link_data[100*i]`` to ``link_data[100*i+99]``, each pin straight under the slice pin that it drives
   * - north
     - M5
     - 1,618
     - ``egress_valid[i]`` and ``egress_data`` in the same order, each pin straight over its slice pin, and ``core_clk`` (x = 214.044 um) and ``core_rst_n`` (x = 215.004 um) over the channel between slices 1 and 2
   * - west
     - M4
     - 208
     - from the north (y = 176.124 um) to y = 126.444 um: ``lookup_req_valid``, ``lookup_req_flow[0]`` to ``[8]``, ``lookup_rsp_valid``, ``lookup_rsp_mask[0]`` to ``[63]``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[63]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[63]``, ``ring_irq``
   * - east
     - M4
     - 82
     - from the north (y = 176.124 um) to y = 129.468 um: ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[39]``, ``scan_out[0]`` to ``[39]``

.. list-table:: Pins of ``dsk_slice`` (``views/dsk_slice_pins.tsv``)
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Order
   * - south
     - M5
     - 404
     - links 0 to 3 from the west, each centred under its column: ``link_valid[j]``, then its 100 data bits upward, on a 0.192 um pitch
   * - north
     - M5
     - 562
     - the 404 egress pins in the same order over the columns, and 158 others on a 0.096 um pitch, filling the gap between the columns of links 1 and 2, then the gaps on either side of it and then the west end: ``core_clk``, ``core_rst_n``, ``chip_time``, ``fabric_latency``, the ``cfg_*`` bits, the ``probe_*`` bits, ``event_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Both files are written from the layout by ``make views-top`` and ``make views-slice`` (``flow/common/pin_order.tcl``), copied into ``views/`` by ``make pin-orders``, and hold each pin's layer and position. The sign-off run compares them with the pin order just built. The pins are placed by ``flow/dsk_top/pins.tcl`` and ``flow/dsk_slice/pins.tcl``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Pin
     - Registers
   * - ``core_clk``
     - 1.0625 GHz (0.941 ns) in grade 1062, 1.125 GHz (0.888 ns) in grade 1125
     - 100 MHz
     - north edge, centre
     - every register and memory but the ring node
   * - ``ring_clk``
     - 200 MHz (5.0 ns)
     - 100 MHz
     - west edge
     - the ring node and its half of the crossing

The block has one layout for two speed grades, which differ only in the period of ``core_clk``. Both levels are signed off in both grades, each grade in a configuration of its own (``signoff/dsk_slice.toml`` and ``signoff/dsk_top.toml`` for grade 1062, ``signoff/dsk_slice_1125.toml`` and ``signoff/dsk_top_1125.toml`` for grade 1125). The chip takes the functional constraints of its grade, ``LEVEL_func.sdc`` or ``LEVEL_func_1125.sdc``, and the same timing views in either, because a timing model's arcs do not depend on the period. The port budgets below are in time and are the same in both grades, so the chip's own part of each path does not change with the grade.

The two clocks are asynchronous, and the block has no timed path between them. The block is timed with 28 ps of setup and 8 ps of hold uncertainty, which must cover the jitter of the clocks that the chip delivers to the pins. ``core_clk`` must run at least four times as fast as ``ring_clk`` whenever register requests use the ring, because a ring reset relies on the core side finishing an access in fewer ring cycles than the reset lasts (*Plan*, Ring node and crossing). A bring-up with a slowed core clock must slow the ring clock with it. ``ring_clk`` may stop while no request is under way at the node; ``ring_irq`` then holds its value, and a core reset still needs its 4 ``ring_clk`` edges.

Both trees start at the pins. The top's ``core_clk`` tree drives the top's registers, its RAMs and the ``core_clk`` pin of each slice, behind which each slice has a tree of its own. The slice's register files hang on the root of that tree (``runs/dsk_slice_hold.rst``), so they are clocked ahead of its flip-flops. The sign-off command's clock figures count the registers of one level only, so the insertion delay across both levels is measured by ``make clock-insertion`` (``scripts/clock_insertion.tcl``). It reads both final netlists and the parasitics of each slice copy under that copy's path, one corner in each session, with the functional constraints and propagated clocks, and writes a table per corner to ``build/dsk_top/clock_insertion/``. A pin's arrival is taken midway between its early and late arrival, which is its arrival without the 5% derate. ``make clock-insertion-selftest`` shows it failing on constraints without ``ring_clk`` and on a missing slice SPEF.

The figures below are from ``make clock-insertion`` on the layouts of release 1.1 (commit 1b836cc).

.. list-table:: Clock arrival from the top's port, ps, least / mean / greatest
   :header-rows: 1

   * - Clock
     - Pins
     - Count
     - SS
     - FF
     - TT
   * - ``core_clk``
     - top flip-flops
     - 2,571
     - 274.8 / 300.8 / 321.0
     - 157.8 / 178.8 / 191.4
     - 199.9 / 222.6 / 237.5
   * - ``core_clk``
     - top RAMs
     - 8
     - 318.3 / 326.8 / 332.0
     - 186.7 / 191.9 / 195.7
     - 233.9 / 240.3 / 243.9
   * - ``core_clk``
     - slice flip-flops, four copies
     - 14,728
     - 280.3 / 300.5 / 318.6
     - 166.1 / 185.9 / 200.9
     - 207.5 / 227.1 / 243.6
   * - ``core_clk``
     - slice register files, both clock pins
     - 128
     - 250.5 / 262.3 / 272.7
     - 148.6 / 160.7 / 168.8
     - 185.2 / 197.6 / 206.7
   * - ``ring_clk``
     - top flip-flops
     - 135
     - 91.9 / 94.9 / 98.3
     - 51.3 / 54.2 / 57.7
     - 66.4 / 69.0 / 72.2

.. list-table:: Spread and skew, ps (same run)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - TT
   * - ``core_clk`` spread of the top flip-flops
     - 46.2
     - 33.7
     - 37.6
   * - ``core_clk`` spread of the top RAMs
     - 13.7
     - 9.1
     - 10.0
   * - ``core_clk`` spread of the slice flip-flops
     - 38.4
     - 34.8
     - 36.2
   * - ``core_clk`` spread of the slice register files
     - 22.2
     - 20.3
     - 21.5
   * - ``core_clk`` skew over all four groups (greatest minus least arrival)
     - 81.5
     - 52.3
     - 58.7
   * - ``core_clk`` spread of the four group means
     - 64.5
     - 31.2
     - 42.8
   * - ``ring_clk`` skew
     - 6.4
     - 6.5
     - 5.8

The means of the four slice copies' flip-flops lie within 14.7 ps of each other at SS and 13.0 ps at FF, and the inner slices 1 and 2 are clocked first. The slices' flip-flops are clocked 0.3 ps ahead of the top's on average at SS and 7.1 ps after them at FF. The slices' register files are clocked 38.2 ps ahead of the slices' flip-flops on average at SS and 25.2 ps at FF. The skew above is the spread of arrivals, not the skew between registers joined by a path, which the timing runs judge. The layouts of release 1.0 gave a ``core_clk`` skew of 95.2, 54.5 and 65.7 ps at SS, FF and TT.

Port budgets
------------

A port budget is the time that the chip may take outside the block. Each budget but the resets' is counted from the mean clock arrival at the level's flip-flops, which the sign-off command's SDC procedure ``at_mean_arrival`` finds on the layout as the register clock pin nearest that mean at every corner. Memories, clock gates and, at the top, the slices are left out of that mean, so the top's reference lies at the mean of its own flip-flops in the table above (300.8 ps at SS and 178.8 ps at FF in that run). The chip's registers that drive or take the block's ports must therefore be clocked at that arrival, and an offset moves each budget by the same amount. Flat timing (``make flat-timing``) reads the slices' netlists, so its reference mean also counts the slices' flip-flops. Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output drives 5 fF. The least delay is 0 everywhere, so the chip must hold every input until the reference arrival.

.. list-table:: Budgets outside ``dsk_top`` (``constraints/dsk_top.sdc``, limits in ``signoff/dsk_top.limits.toml``)
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Shift
   * - ``link_valid``, ``link_data``, in
     - ``core_clk``
     - 376 ps, from the SerDes placed next to the south edge
     - 4 ns
   * - ``egress_valid``, ``egress_data``, out
     - ``core_clk``
     - 470 ps
     - 4 ns
   * - ``lookup_req_valid``, ``lookup_req_flow``, in
     - ``core_clk``
     - 425 ps
     - 4 ns
   * - ``lookup_rsp_valid``, ``lookup_rsp_mask``, out
     - ``core_clk``
     - 425 ps
     - 4 ns
   * - ``ring_in_valid``, ``ring_in_data``, in
     - ``ring_clk``
     - 2.25 ns
     - 4 ns
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_irq``, out
     - ``ring_clk``
     - 2.25 ns
     - 4 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``core_clk``, and ``ring_clk`` for bit 7 and for ``scan_en`` and ``test_mode``
     - half the period, held constant by ``test_mode`` at 0
     - 4 ns
   * - ``core_rst_n``, in
     - ``core_clk``, from its edge at the port
     - half the period (470.5 or 444 ps), assertion within one period, no hold check
     - 4 ns, assertion within 10 ns
   * - ``ring_rst_n``, in
     - ``ring_clk``, from its edge at the port
     - 2.25 ns, assertion within 5 ns, no hold check
     - 4 ns, assertion within 10 ns

In shift each budget is 40% of the 10 ns period. The limits hold the functional ports that they name to the figures above and every other port to at most half the period in functional mode.

.. list-table:: Budgets outside ``dsk_slice`` (``constraints/dsk_slice.sdc``), minimum and maximum
   :header-rows: 1

   * - Slice ports
     - Functional
     - Shift
   * - ``link_valid``, ``link_data``, in
     - -25 and 486 ps: the top's 376 ps and 110 ps for its port buffer, hold cells and reference clock
     - 0 and 5 ns
   * - ``egress_valid``, ``egress_data``, out
     - -5 and 550 ps: the top's 470 ps and 80 ps across the strip
     - 0 and 5 ns
   * - ``chip_time``, ``fabric_latency``, ``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_write_data``, in
     - 10 and 420 ps
     - 0 and 5 ns
   * - ``cfg_read_data``, ``probe_*``, ``event_*``, out
     - -20 and 375 ps
     - 0 and 5 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, in
     - 0 and half the period (470.5 or 444 ps)
     - 20 ps and 5 ns: the top's 4 ns and 1 ns across the strip
   * - ``scan_out``, out
     - 0 and half the period
     - 35 ps and 5 ns
   * - ``core_rst_n``, in
     - assertion within 200 ps of the pin, no hold check
     - 0 and 5 ns

The slice's budgets count from its flip-flops' mean arrival behind its ``core_clk`` pin, and each copy's from its own. Each output is timed with the top's load on it, 35 fF on ``cfg_read_data``, ``probe_*`` and ``event_*`` and 25 fF on the rest, and ``make slice-loads`` holds the routed top to those loads. They concern the chip only through the top: the top's routed layout keeps within them at every copy (``make budgets-top``), and the flat timing across both levels checks each sum (*Plan*, Timing budgets).

Port buffers
~~~~~~~~~~~~

Every port of ``dsk_top`` but the two clocks has a buffer of its own next to it, sized for its load, and no port is driven or read by a delay cell or by any other cell of the layout's list of cells not to use. The chip sees these cells at the ports of the release layout (``scripts/port_cells.py``, in ``make signoff-own``):

.. list-table:: Cells at the ports of ``dsk_top``
   :header-rows: 1

   * - Ports
     - Cells
   * - outputs (1,787)
     - ``BUFx6f_ASAP7_75t_SL`` 1,070, ``BUFx3_ASAP7_75t_SL`` 342, ``BUFx2`` 375 (171 RVT, 155 SLVT, 49 LVT)
   * - inputs (1,735)
     - ``BUFx2`` 1,731 (1,327 RVT, 404 LVT), ``BUFx3`` 2, ``BUFx5_ASAP7_75t_R`` 1, ``BUFx6f_ASAP7_75t_SL`` 1
   * - ``core_clk``, ``ring_clk``
     - the roots of the clock trees: ``BUFx16f_ASAP7_75t_L`` on ``core_clk``; five ``BUFx4_ASAP7_75t_L`` and a clock gate (``ICGx5_ASAP7_75t_SL``) on ``ring_clk``

The egress port buffers stand in the rows under the strip's RAMs and drive the wire over them to the north edge, which is why most are ``BUFx3`` and ``BUFx6f``. The slice's ports are buffered the same way, by ``BUFx2`` to ``BUFx6f``, but for the 16 constant bits of its read bus, which are tied low.

The timing views of ``dsk_top`` (``dsk_top_slow.lib``, ``dsk_top_fast.lib``, ``dsk_top_typical.lib``) are written from the routed top without the outside driver, so each arc holds only the block's own part, from the port to the first register or from the clock port to the output, the clock tree included. The views do not depend on the speed grade, since no arc holds the period. The table gives each group's range over its bits at the least input slew and load of the tables, from ``make view-ports`` (``scripts/view_ports.py``) on the views of release 1.3. Release 1.2's views differ by at most 0.1 ps. A negative setup time means that data may arrive after the clock edge at the port.

.. list-table:: Port timing in the views, ps from the clock port
   :header-rows: 1

   * - Ports
     - Arc
     - SS
     - FF
   * - ``link_data``, ``link_valid``
     - setup, hold
     - -67.5 to 0.6, 94.1 to 150.9
     - -68.1 to -41.1, 95.5 to 116.8
   * - ``egress_data``, ``egress_valid``
     - clock to output
     - 368.2 to 479.3
     - 218.6 to 279.5
   * - ``lookup_req_valid``, ``lookup_req_flow``
     - setup, hold
     - -119.3 to 29.3, 125.2 to 192.1
     - -89.6 to -5.2, 91.1 to 129.4
   * - ``lookup_rsp_valid``, ``lookup_rsp_mask``
     - clock to output
     - 427.5 to 560.7
     - 238.1 to 293.7
   * - ``ring_in_valid``, ``ring_in_data``
     - setup, hold
     - 70.4 to 554.9, -52.3 to 2.5
     - 29.0 to 259.2, -17.5 to 11.7
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_irq``
     - clock to output
     - 166.9 to 291.9
     - 85.5 to 141.2

The clock arcs of the views give the insertion delay: 217.8 to 383.4 ps on ``core_clk`` and 41.2 to 108.2 ps on ``ring_clk`` at SS, 138.8 to 242.4 ps and 26.3 to 73.9 ps at FF.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each may be asserted at any time, without relation to the clocks, and its assertion must reach the reset synchronizers within one period of the clock they serve. The release passes through the block's own synchronizers and needs no timing. Each domain's logic is in reset from the second rising edge of its clock after the port falls, and leaves reset at the third edge that samples the port high.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - The other domain meanwhile
     - First transfer allowed after it
   * - ``core_rst_n``
     - across 8 rising edges of ``core_clk`` and 4 of ``ring_clk``
     - The ring node keeps forwarding flits, answers requests for the block with errors, and ends one under way with an error.
     - Any core port in the first cycle after the reset ends (chip time 0). Ring requests for the block may get errors for up to 4 ``ring_clk`` cycles after that, so software waits that long or retries.
   * - ``ring_rst_n``
     - across 4 rising edges of ``ring_clk``, with ``core_clk`` at least 4 times as fast
     - The core domain goes on. An access it has started ends without effect on later requests.
     - A request in the first ``ring_clk`` cycle after the reset ends gets a busy response, and one in the second cycle is carried out.

A reset shorter than its minimum may leave the block in any state and must be followed by a full one. After a core reset the links are disabled, so data words are ignored until software enables them, and lookups return zero masks until the first table has been built and swapped in. A request under way at a ring reset gets no response, and its requester, being in the ring domain, is expected to be reset with it.

The top and each slice synchronize ``core_rst_n`` on their own. A release close to a clock edge can therefore let a slice leave reset one cycle before or after the top. This is harmless, because the links are disabled after reset and no register access reaches a slice within a cycle of the release. With ``test_mode`` at 1 both reset ports reach the logic directly, without the synchronizers.

Scan
----

Every functional flip-flop is a scan flip-flop, except the synchronizers and reset synchronizers. The chains were stitched by location after the first global placement of each level.

Port bit i of ``scan_in`` and ``scan_out`` leads to chain i. Chains 0 to 7 are the top's own, and chains ``8+8k`` to ``8+8k+7`` are the eight chains of slice k. A chain with an odd number of flip-flops passes on the complement of its input, because the scan flip-flop has only an inverted output.

.. list-table:: Chains at the top's ports in each release (``scripts/scan_chains.py`` on the final layouts)
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.3, flip-flops
     - Release 1.3, inverting
     - ECO 1, flip-flops
     - ECO 1, inverting
   * - 0
     - ``core_clk``
     - 366
     - no
     - 372
     - no
   * - 1
     - ``core_clk``
     - 367
     - yes
     - 373
     - yes
   * - 2
     - ``core_clk``
     - 367
     - yes
     - 372
     - no
   * - 3
     - ``core_clk``
     - 366
     - no
     - 372
     - no
   * - 4
     - ``core_clk``
     - 367
     - yes
     - 373
     - yes
   * - 5
     - ``core_clk``
     - 367
     - yes
     - 372
     - no
   * - 6
     - ``core_clk``
     - 367
     - yes
     - 373
     - yes
   * - 7
     - ``ring_clk``
     - 127
     - yes
     - 127
     - yes
   * - ``8+8k`` to ``8+8k+7``, the eight chains of slice k
     - ``core_clk``
     - 460
     - no
     - 460
     - no

The 40 chains hold 17,414 flip-flops in release 1.3 and 17,454 after ECO 1, and the longest has 460 in both. The ECO's 40 flip-flops went into chains 0 to 6 so that these chains stay within one flip-flop of each other, which turns chains 2 and 5 from inverting to not inverting. The chain list in each folder of the hand-off set gives each chain's ports, length and clock, and the length gives its polarity. The scan shift simulation of both final netlists of release 1.1 passed through every chain (``make scan-shift-slice``, 8 chains of 460, and ``make scan-shift-top``, 40 chains, 1,047 shift cycles, 0 errors) and found the top's chains inverting as in release 1.3 above. That of the ECO's final netlist (``make scan-shift-top-eco1``, 40 chains, 1,047 shift cycles, 0 errors) found the lengths and polarity of ECO 1 above.

Shift runs as follows:

#. Hold ``core_rst_n`` and ``ring_rst_n`` high, since ``test_mode`` passes them straight to the logic.
#. Set ``test_mode`` to 1. This enables ``scan_in`` at the ports and ``scan_out`` at the chain ends, which are 0 while ``test_mode`` is 0.
#. Set ``scan_en`` to 1 and shift at 100 MHz, with ``ring_clk`` for chain 7 and ``core_clk`` for the other chains. 460 shift cycles fill the longest chain.
#. Set ``scan_en`` to 0 for capture.

``scan_en`` and ``test_mode`` reach the registers of both clocks.

Power
-----

The block routes signals up to M7 and leaves M8 and M9 to power. Its mesh on M8 and M9 (straps 1.6 um wide on an 8 um pitch) is fed from flip-chip bumps over the block. The slices' power pins are their M6 straps, which the top reaches with M7 straps in VSS and VDD pairs on an 8.928 um pitch, a twelfth of the slices' step, with one pair over the middle of each slice.

.. list-table:: Bump plan (``flow/dsk_top/bumps.toml``)
   :header-rows: 1

   * - Item
     - Value
   * - Grid
     - 21 columns by 9 rows, 20 um pitch, centred on the die, the first centre at (14.515, 9.1) um
   * - Supplies
     - VDD and VSS alternating like a chessboard, VDD where column plus row is even: 95 VDD and 94 VSS bumps
   * - Pad footprint
     - 16 um
   * - Points fed in the drop analysis
     - 3 to 8 per bump on the M9 straps of its net under its pad: 529 VDD and 542 VSS

``flow/dsk_top/bumps.tcl`` writes the table from the grid that was built, and ``make bumps-check`` fails when the committed copy differs from it. The chip's bump plan must place bumps of the same net at these positions.

Of the 3% static drop allowed per rail, the top has 2% and the slice 1%, because their drops add. The drop of the chip's package and of anything above the bumps is outside that budget.

.. list-table:: Static drop and power at TT under the workload (``+test=workload``)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Both levels
   * - VDD drop
     - 0.741% (5.18 mV), 74% of its 1%
     - 1.351% (9.46 mV), 68% of its 2%
     - 2.092% of 3%
   * - VSS drop
     - 0.747% (5.23 mV), 75% of its 1%
     - 1.728% (12.1 mV), 86% of its 2%
     - 2.475% of 3%
   * - Power
     - 116.3 mW, 111.1 mW of it in the register files and 2.1 mW leakage
     - 498.6 mW, the four slices' 465.3 mW included
     -

The figures are from each level's sign-off run of release 1.1 (``runs/release_1.1.rst``, recorded in ``runs/signoff.csv``). Release 1.0's were 0.739% and 0.704% at the slice and 1.637% and 1.463% at the top: the smaller top has fewer bumps in all (189 against 207) but more over each slice, and its VSS drop rose while its VDD drop fell. The top's run takes each slice at the 116.3 mW of the slice's run and draws that current from the slice's pins at its middle. The drop analysis adds 1.1 mW per register file and 0.9 mW per RAM to the Liberty figures. The memories' views are typical only, so every power and drop figure is an estimate.

Hand-off set
------------

``make handoff`` builds the views of both levels, of the top after ECO 1, of release 1.5's spare slice and top and of the top after ECO 2, writes the constraints of each mode against each final layout (``make handoff-sdc``), and then assembles the set in ``build/handoff/`` (``make handoff-files``). It fails when a file is missing or empty, when the views are older than the final files they were written from, when a pin order differs from the committed one, when a layout lacks a macro of its netlist, when a functional constraints file is not written for its grade's period (``constraints/dsk_grades.tcl``), or when the release check finds the withdrawn register file in a netlist, layout, abstract or timing model. The ECO's folder gets every check of release 1.3's top, and a file missing from it fails the assembly. ECO 2's folder also fails when its layout differs from release 1.5's top in a layer below M1, in a memory or in the slice or its placements (``scripts/gds_layers.py``, shown failing by ``make gds-layers-selftest``). ``make handoff-selftest`` shows each of these failing on a damaged copy of the set.

.. list-table:: Folders in ``build/handoff/``
   :header-rows: 1

   * - Folder
     - Cell
     - Layout
   * - ``dsk_slice``
     - ``dsk_slice``
     - release 1.3's slice, placed four times in either top
   * - ``dsk_top``
     - ``dsk_top``
     - release 1.3's top
   * - ``dsk_top_eco1``
     - ``dsk_top``
     - the top after ECO 1 (*Interface*, Window misses (ECO 1)), made from release 1.3's final top by the ECO's layout stages, with the same ports and pin order and the same slice
   * - ``dsk_slice_spares``
     - ``dsk_slice``
     - release 1.5's slice: release 1.3's with spare cells (*Spare cells*), the same ports, pin order and abstract
   * - ``dsk_top_spares``
     - ``dsk_top``
     - release 1.5's top: the top after ECO 1 with spare cells, on the slice of ``dsk_slice_spares``
   * - ``dsk_top_eco2``
     - ``dsk_top``
     - release 1.6's top: release 1.5's top after ECO 2 (`ECO 2`_), changed in metal and vias only, on the slice of ``dsk_slice_spares``

The chip takes one top folder with the slice folder that it was built on: release 1.6's ``dsk_top_eco2`` or release 1.5's ``dsk_top_spares``, each with ``dsk_slice_spares``, or an earlier top with ``dsk_slice``. The tops are all the cell ``dsk_top`` and the slices ``dsk_slice``, so their files carry the same names and only the folder tells them apart.

.. list-table:: Files in each folder, LEVEL being the cell
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout; the top's contains the slice's
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - timing model at SS, FF and TT, without the outside driver
   * - ``LEVEL.v``
     - final netlist
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - parasitics of the final layout at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_func_1125.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as sign-off reads them, the functional ones of grade 1062 and of grade 1125, written out against the final layout, so that each port budget names its reference register and the file stands alone; the first line names the grade and the period
   * - ``LEVEL_scan_chains.tsv``
     - scan chains: ports, length, clock
   * - ``LEVEL_pins.tsv``
     - pin order, equal to the committed one in ``views/``
   * - ``LEVEL_spares.tsv``
     - release 1.5's folders and ``dsk_top_eco2`` only: every spare cell with its cell, group, place, orientation and the tie net of each input; it must name exactly the cells of the netlist that are in spare state
   * - ``LEVEL_masks.tsv``
     - ``dsk_top_eco2`` only: each GDS layer and datatype of the top against ``dsk_top_spares/dsk_top.gds``, with its name in the kit's layer map, the shapes in each layout, the shapes found in one layout only, and whether the layer changed (``scripts/gds_layers.py``)

Beside the folders the set holds the kit set-up script (``kit_setup.sh``) once, and ``MANIFEST.tsv`` with the SHA-256 sum of each file and the commit that the set was made from. The set of release 1.3 was built from a clean checkout of commit fe8b53a: 29 files, 316.3 MB, every check passed (26 of 26, ``runs/release_1.3.rst``). Both levels of that commit are signed off in both grades, each of the four configurations with SIGNOFF PASS in its whole run and in its release run. Against release 1.2 (commit 12ad37e, ``runs/release_1.2.rst``), release 1.3 adds grade 1125 and its constraints, and changes the top's layout by seven buffers on the slices' read bus; the slice and the RTL are unchanged.

Assembled with the ECO's folder from the working tree (``make handoff-files`` on the final files and views of ECO 1, not a clean checkout), the set holds 43 files, 553.1 MB, and every check passed (38 of 38). The ECO's folder has 14 files of 236.8 MB. The ECO's constraints name another register as the reference of the ``core_clk`` ports (``u_builder.gen_source_range[13].source_range_value[1]$_SDFF_PP1_``, against ``u_builder.range_min[15]$_SDFFE_PP1P_`` in release 1.3), because the added flip-flops move the mean clock arrival. The ``ring_clk`` reference is unchanged, and the reference's arrival in the ECO's layout was not measured.

With ECO 2's folder, ``make handoff`` on the working tree of commit ab78eda (not a clean checkout) built no layout stage and assembled 89 files, 1,112.3 MB, with every check passed (77 of 77). ECO 2's folder has 16 files of 237.2 MB. Its functional constraints take ``u_builder.range_max[6]$_SDFFE_PP0P_`` as the reference of the ``core_clk`` ports, against ``u_builder.range_max[3]$_SDFFE_PP0P_`` in release 1.5, and keep the ``ring_clk`` reference.

Spare cells
-----------

Release 1.5's slice and top carry spare cells for a later fix in the metal and via layers alone. The slice's are in its master, so every copy has them. ``LEVEL_spares.tsv`` in each release 1.5 folder of the hand-off set lists every spare: instance, cell, group, the place of its origin in um, its orientation, and the tie net of each input. Groups are named by the prefix of their cells' names, ``spare_r`` for register groups and ``spare_g`` for gate groups.

.. list-table:: Groups (*Plan*, Spare cells)
   :header-rows: 1

   * - Group
     - Cells
     - Where
   * - Register, 25 cells and 6 tie cells
     - 2 ``SDFHx1``, ``ICGx1_ASAP7_75t_L``, ``AND4x1``, 2 ``AND2x2``, ``OR2x2``, ``NAND2x1``, ``AO21x1``, 3 ``OA21x2``, 4 ``INVx1``, 2 ``BUFx4``, 3 ``HB1xp67``, 3 ``HB4xp67``, ``TIEHIx1``
     - slice: 9, in the receive band, in links 0 and 3's channels and in the merge band; top: 20, along both edges of the strip from end to end, and one in the channel between slices 1 and 2
   * - Gate, 10 cells and 2 tie cells
     - 2 ``BUFx4``, 2 ``INVx1``, 2 ``HB1xp67``, ``HB4xp67``, ``AND2x2``, ``OR2x2``, ``TIEHIx1``
     - slice: 2, among the egress port buffers; top: 8 in the band under the slices along the link ports and 3 in the strip

Spares are LVT in the slice and RVT in the top, but for the clock gate, which is LVT at both levels. Every flip-flop and gate of a level lies within 40 um (x plus y) of a complete register group, and every port buffer and hold cell within 40 um of a complete group of either kind.

Every input of a spare is tied low by a ``TIELOx1`` of its group, named ``spare_<group>_low<n>``, on a net ``spare_<group>_tie<n>`` of at most eight inputs within 10 um. No spare output drives a net, and no spare is on a clock net or a scan chain. The tie nets are routed on M1 to M5 in the slice and on M1 to M6 in the top, mostly on M1 to M3, like the signal wiring around them. A change in metal only leaves every cell, fill and decap cell where it is, and may rewrite the signal wires and vias of M1 to M6 in the slice and M1 to M7 in the top. The slice's M6 straps and the top's M7 to M9 grid are not changed. The ``TIEHIx1`` of each group is free for an input that a spare in use must hold at 1.

A spare gate is brought into use by taking its inputs off the tie net (the tie keeps its other loads) and wiring them and its output to the change's nets. A spare flip-flop is brought onto a clock leaf and a chain as follows.

#. Clock: its ``CLK`` goes to the leaf of the nearest working flip-flop of the same clock, two new sinks a leaf at most, and none on a leaf of fewer than eight sinks while another is in reach, as ECO 1 did (*Plan*, *runs/eco1.rst*). A register with a load condition of its own takes the group's ``ICGx1`` from that leaf and its ``GCLK``; one that shares an existing register's load condition goes on that register's gated net. The leaf's skew and clock-pin slew are then timed at sign-off against the limits.
#. Scan: ``SE`` goes to the scan enable net of the neighbour whose leaf it takes. The chain is broken after a member near the group that has room, so that its ``QN`` drives the new ``SI`` and the new ``QN`` drives the next member's ``SI``. Each flip-flop added to a chain inverts what the chain passes on (*Scan*), and ``scripts/scan_chains.py`` on the new netlist gives the chain list.
#. Hold: the group's delay cells pad the new data, enable and scan paths to 10 ps at FF, the margin of the levels' hold repair, in place of new cells.

Every spare keeps its place, so sign-off's ``frozen`` check of the changed layout against the released one with ``base_layers`` among its keeps shows that only metal and vias changed.

ECO 2
-----

Release 1.6's top is release 1.5's after ECO 2, which adds ``STATUS`` bit 7 (``lookup_invalid``) and its enable, ``IRQ_ENABLE`` bit 7, for lookups answered from a flow table copy without a valid flag (*Interface*, Lookup-invalid status (ECO 2)). The change was made from release 1.5's final top in metal and vias alone, with spare cells of that layout, so the top keeps its ports, pin order, outline and slice.

The two new flip-flops are spares of groups ``spare_r03`` (``STATUS`` bit 7) and ``spare_r07`` (``IRQ_ENABLE`` bit 7). Both went into chain 2 on ``core_clk``, one after the other, after ``u_chip_time.slice_chip_time[10]`` and ahead of ``u_probe_queue.gen_entry[1].entry_value[0]``. Chain 2 grows from 372 to 374 flip-flops and stays not inverting. The other 39 chains keep their lengths, and the 40 chains hold 17,456 flip-flops.

.. list-table:: Spare cells of the top, release 1.5 and after ECO 2
   :header-rows: 1

   * - Figure
     - Release 1.5
     - ECO 2
   * - spare cells left
     - 752
     - 730
   * - in use
     - 0
     - 22, of 7 groups (``spare_g08``, ``spare_g10``, ``spare_r03``, ``spare_r06``, ``spare_r07``, ``spare_r09``, ``spare_r13``)
   * - complete groups
     - 31 of 31
     - 24 of 31
   * - spare flip-flops left
     - 40
     - 38

``dsk_top_eco2/dsk_top_spares.tsv`` lists the spares left. With seven groups no longer complete, 2,086 of the top's 15,658 counted cells have no complete group within 40 um, the farthest at 63.8 um.

The masks that ECO 2 remakes are those of M1 to M7 and V1 to V6. V7, M8, V8, M9 and every layer below M1 are unchanged, and so is the slice's layout in the top.

.. list-table:: Layers of ``dsk_top`` that changed (``dsk_top_eco2/dsk_top_masks.tsv``), shapes
   :header-rows: 1

   * - Layer
     - GDS
     - Release 1.5
     - ECO 2
     - Release 1.5 only
     - ECO 2 only
   * - M1
     - 19/0
     - 728,126
     - 728,166
     - 130
     - 170
   * - V1
     - 21/0
     - 2,145,642
     - 2,145,682
     - 130
     - 170
   * - M2
     - 20/0
     - 400,027
     - 400,291
     - 626
     - 890
   * - V2
     - 25/0
     - 337,042
     - 337,210
     - 316
     - 484
   * - M3
     - 30/0
     - 441,869
     - 442,216
     - 674
     - 1,021
   * - V3
     - 35/0
     - 207,910
     - 208,022
     - 182
     - 294
   * - M4
     - 40/0
     - 308,329
     - 308,648
     - 331
     - 650
   * - V4
     - 45/0
     - 208,258
     - 208,394
     - 58
     - 194
   * - M5
     - 50/0
     - 205,257
     - 205,610
     - 185
     - 538
   * - V5
     - 55/0
     - 41,008
     - 41,112
     - 58
     - 162
   * - M6
     - 60/0
     - 61,506
     - 61,639
     - 124
     - 257
   * - V6
     - 65/0
     - 153,976
     - 153,979
     - 28
     - 31
   * - M7
     - 70/0
     - 19,869
     - 19,873
     - 44
     - 48

``scripts/gds_layers.py`` flattens the top with its cells and compares each layer shape by shape. The slice and the memories are left out of the table and compared as cells of their own, together with their placements, and a change below M1 fails the comparison. Labels (pin and cell names) make no mask and are not compared. A wire that was redrawn counts once in each of the last two columns. The figures of this section are from the ``make handoff`` run on the working tree of commit ab78eda (see `Hand-off set`_).

Not checked
-----------

- The memories have typical views only, so timing through them (with a 10% derate at SS and FF), their power and the drop figures are estimates.
- The LEF abstracts of both levels carry no antenna figures, because the kit has no antenna rules. The sign-off's antenna check did not apply.
- The drop analysis draws each slice's current from the slice's pins at its middle instead of along its straps, and no picture of the drop map was made. Dynamic drop was not analysed.
- Capture (``test_mode`` at 1 and ``scan_en`` at 0) is not a signed-off mode. Only the layout flow's constraints, which leave both ports free, time those paths. The bench runs the RTL in it (``+test=resets``), and no netlist.

Bring-up and programming L
--------------------------

After the core reset every link is disabled, ``L`` (``FABRIC_LATENCY``) is 0, and the path-latency table is marked not live for 256 cycles, while ``BUILD_STATE`` bit 4 is set. ``DEPTH`` gives ``DELAY_DEPTH``, ``D_MIN`` and ``D_MAX``.

A first ``L`` is written while the links are disabled, the links are enabled, and the probes fill the table. Data words outside the window meanwhile are counted late. Once a pass has run (``swap_done``), ``SOURCE_RANGE[s]`` gives each source's least min m and greatest max M. An ``L`` admits every live path of the sources that share the links when

``max(M) + D_MIN <= L <= min(m) + D_MAX``

over those sources, which is possible when their latencies span at most ``D_MAX - D_MIN`` cycles (124 at a depth of 128). The lowest such ``L`` gives the shortest delay, and one further inside leaves room for the latencies to drift.

``L`` and chip time are changed only while every link is disabled and the delay lines are empty:

#. Write 0 to ``LINK_ENABLE`` of all four slices.
#. Wait ``DELAY_DEPTH + 8`` core cycles after the last word was taken (128 ns at a depth of 128).
#. Write ``FABRIC_LATENCY`` (or ``CHIP_TIME``).
#. Enable the links again.

The write stops the builder's pass and clears both copies of the flow table, so lookups return zero masks until a table for the new value is swapped in, for one pass and up to one epoch (about 5,100 core cycles at the default epoch of 4,096, an estimate). A ``CHIP_TIME`` write also marks the table not live, so the paths are measured again from new probes. ``EPOCH_LENGTH`` should stay well above the pass length of up to about 1,000 cycles, or the boundaries within a pass report ``build_overrun``, and each table is swapped in only at the first boundary after its pass.

Interrupts
----------

``ring_irq`` is a level in the ``ring_clk`` domain, high while ``STATUS & IRQ_ENABLE`` is not zero, two ``ring_clk`` stages after the status changes, and 0 during the ring reset. The status bits are sticky and cleared by writing 1, and an event in the cycle of the clear sets the bit again, so a handler reads ``STATUS``, handles the bits, writes the same value back, and reads again before it returns. The per-link counters (``DROPS``, ``LATE``, ``PROBE_DISCARDS``) and ``INIT_DISCARDS`` tell which link and how often. ``swap_done`` is set at every swap, once per epoch in normal operation, and is usually left disabled.

The top after ECO 1 (release 1.4's ``dsk_top_eco1`` set) adds ``window_miss``, ``STATUS`` bit 6, with ``IRQ_ENABLE`` bit 6 and the register ``WINDOW_MISS`` at 0x000D (*Interface*, Window misses). Bit s of ``WINDOW_MISS`` is 1 while source s had a live, not stale record in the last pass and none of them left a path in the window, so its 32 flows have no path to send on. ``window_miss`` is set once when a bit rises, and not again while the miss persists, so a handler reads ``WINDOW_MISS`` to see which sources still miss, and after changing ``FABRIC_LATENCY`` waits for a whole pass (``BUILD_STATE`` bit 3 falling) before it reads the register again. Release 1.3's top reads 0 at 0x000D and in bit 6, and ignores writes to bit 6, so one handler serves both.
