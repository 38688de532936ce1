Integration notes
=================

The block is delivered as ``dsk_top`` with its four placed ``dsk_slice`` instances, as GDS, LEF, Liberty, netlist, SPEF and SDC. Its ports and registers are specified in *Interface* and its structure in *Plan*. These notes give what the chip has to provide around it and how software brings it up.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Pin
   * - ``core_clk``
     - 1.0625 GHz (0.941 ns)
     - 100 MHz
     - north edge, centre
   * - ``ring_clk``
     - 200 MHz (5.0 ns)
     - 100 MHz
     - west edge

The two clocks are asynchronous, and the block has no timed path between them. The block is timed with 28 ps of setup and 8 ps of hold uncertainty, which must cover the jitter of the clocks that the chip delivers to the pins. Both trees start at the pins.

``core_clk`` must run at least four times as fast as ``ring_clk`` whenever register requests use the ring, because a ring reset relies on the core side finishing an access in fewer ring cycles than the reset lasts (see *Plan*, Ring node and crossing). A bring-up with a slowed core clock must slow the ring clock with it.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low. Each may be asserted at any time, without relation to the clocks, and each is released through the block's own synchronizers, so the release needs no timing either. The assertion must reach the block's reset synchronizers within one period of the clock they serve, which the block's constraints assume.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Ring side while the core is in reset
   * - ``core_rst_n``
     - across 8 rising edges of ``core_clk`` and 4 of ``ring_clk``
     - flits still pass, requests for the block get error responses
   * - ``ring_rst_n``
     - across 4 rising edges of ``ring_clk``
     - the ring node is off the ring and its outputs are 0

A reset shorter than its minimum may leave the block in any state and must be followed by a full one. Each domain's logic is reset from the second rising edge of its clock after the port falls, and leaves reset at the third edge that samples the port high.

The top and each slice synchronize ``core_rst_n`` on their own. A release close to a clock edge can therefore let a slice leave reset one cycle before or after the top. This is harmless, because the links are disabled after reset and no register access reaches a slice within a cycle of the release.

After a core reset the ring side keeps answering requests with errors for up to 4 ``ring_clk`` cycles after the core reset has ended, so software waits that long or retries on an error. A request that was under way when a core reset started ends with an error, and such a write may or may not have taken effect. A request under way at a ring reset gets no response. The requester, being in the ring domain, is expected to be reset with it.

With ``test_mode`` at 1 both reset ports reach the logic directly, without the synchronizers.

Ports and budgets
-----------------

The block's port budgets are the time that the chip may take outside the block, counted from the clock's mean arrival at the block's registers. Each input is assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and each output to drive 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``link_valid``, ``link_data``, in
     - ``core_clk``
     - 376 ps, from the SerDes placed next to the south edge
   * - ``egress_valid``, ``egress_data``, out
     - ``core_clk``
     - 470 ps
   * - ``lookup_req_valid``, ``lookup_req_flow``, in
     - ``core_clk``
     - 425 ps
   * - ``lookup_rsp_valid``, ``lookup_rsp_mask``, out
     - ``core_clk``
     - 425 ps
   * - ``ring_in_valid``, ``ring_in_data``, in
     - ``ring_clk``
     - 2.25 ns
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_irq``, out
     - ``ring_clk``
     - 2.25 ns

Every data output is 0 while its valid is 0. A lookup is answered exactly 3 cycles after its request. The egress carries each accepted word 5 cycles after its release time, and the four links of a slice with one release time leave in the same cycle.

Pin order
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
   * - south
     - per link from the west, ``link_valid[i]`` and then ``link_data[100*i]`` to ``link_data[100*i+99]``, each link below its own column of its slice
   * - north
     - ``egress_valid[i]`` and ``egress_data`` in the same order, each link above its column, and ``core_clk`` and ``core_rst_n`` at the centre
   * - west
     - from the north, ``lookup_req_valid``, ``lookup_req_flow[0]`` to ``[8]``, ``lookup_rsp_valid``, ``lookup_rsp_mask[0]`` to ``[63]``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[0]`` to ``[63]``, ``ring_out_valid``, ``ring_out_data[0]`` to ``[63]``, ``ring_irq``
   * - east
     - from the north, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[39]``, ``scan_out[0]`` to ``[39]``

Link and egress pins are on M5 and the west and east pins on M4. The exact positions are in the LEF.

Power
-----

The block routes signals up to M7 and leaves M8 and M9 to power. Its mesh on M8 and M9 is fed from flip-chip bumps over the block, VDD and VSS alternating on a 20 um grid, and the chip's bump plan must place bumps on that grid. The slices' power pins are their M6 straps, which the top's M7 straps reach, so a slice is never powered on its own.

The block is signed off for a static drop of 3% per rail from its bump pads, 2% in the top's grid and 1% in the slices'. The drop of the chip's package and of anything above the bumps is outside that budget. The memories alone draw about 0.48 W at 1.0625 GHz (estimate, see *Plan*, Power).

Scan
----

Both clocks run at 100 MHz in shift, with ``scan_en`` and ``test_mode`` at 1. ``scan_in`` and ``scan_out`` carry 40 chains. Bits 7:0 are the top's own chains and bits ``8+8k+7 : 8+8k`` the eight chains of slice k. Chain 7 holds only ``ring_clk`` registers and every other chain only ``core_clk`` registers, so the tester pulses ``ring_clk`` for chain 7 and ``core_clk`` for the rest. The synchronizers and reset synchronizers are not on the chains. The tester holds both reset ports high during shift, since ``test_mode`` passes them straight to the logic. The chain lengths are fixed when the chains are stitched in the layout and are given with the netlists.

Bringing up and programming L
-----------------------------

After the core reset every link is disabled, ``L`` (``FABRIC_LATENCY``) is 0, and the path-latency table is marked not live for 256 cycles, while ``BUILD_STATE`` bit 4 is set. Lookups return zero masks, which admit no path, until the first table has been built and swapped in. ``DEPTH`` gives ``DELAY_DEPTH``, ``D_MIN`` and ``D_MAX``.

A first ``L`` is written while the links are disabled, the links are enabled, and the probes fill the table. Data words outside the window meanwhile are counted late. Once a pass has run (``swap_done``), ``SOURCE_RANGE[s]`` gives each source's least min m and greatest max M. An ``L`` admits every live path of the sources that share the links when

``max(M) + D_MIN <= L <= min(m) + D_MAX``

over those sources, which is possible when their latencies span at most ``D_MAX - D_MIN`` cycles (124 at a depth of 128). The lowest such ``L`` gives the shortest delay, and one further inside leaves room for the latencies to drift.

``L`` and chip time may be changed only while every link is disabled and the delay lines are empty, because both move the release time of every stored word:

#. Write 0 to ``LINK_ENABLE`` of all four slices.
#. Wait ``DELAY_DEPTH + 8`` core cycles after the last word was taken (128 ns at a depth of 128).
#. Write ``FABRIC_LATENCY`` (or ``CHIP_TIME``).
#. Enable the links again.

The write stops the builder's pass and clears both copies of the flow table, so lookups return zero masks until a table for the new value is swapped in, for one pass and up to one epoch (about 5,100 core cycles at the default epoch of 4,096, an estimate). A ``CHIP_TIME`` write also marks the table not live, so the paths are measured again from new probes. ``EPOCH_LENGTH`` should stay well above the pass length of up to about 1,000 cycles, or every boundary reports ``build_overrun`` and no table is swapped in.

Interrupts
----------

``ring_irq`` is a level in the ``ring_clk`` domain, high while ``STATUS & IRQ_ENABLE`` is not zero, two ``ring_clk`` stages after the status changes, and 0 during the ring reset. The status bits are drop, late, probe discarded, swap done, build overrun and discarded during table marking. They are sticky and cleared by writing 1, and an event in the cycle of the clear sets the bit again, so a handler reads ``STATUS``, handles the bits, writes the same value back, and reads again before it returns. The per-link counters (``DROPS``, ``LATE``, ``PROBE_DISCARDS``) and ``INIT_DISCARDS`` tell which link and how often. ``swap_done`` is set at every swap, once per epoch in normal operation, and is usually left disabled.
