Plan
====

Salema-DSK is the fabric deskew and path equalizer of the OTN switch chip. Cells arrive on 16 fabric links, one 100-bit word and a valid per link and core cycle, after crossing up to 64 fabric paths of different latency. Each data word waits in a delay line of its link until its release time, its send timestamp plus the programmed fabric latency ``L``, so that the four links of a slice leave together as one aligned 400-bit group. Probe words measure the paths. The top keeps the measurements in a path-latency table, builds from it the 512-flow path-selection table that the ingress sprayer reads, distributes chip time and connects the block to the register ring.

This release rebanks every delay line from the withdrawn two-clock 128x64 register file onto four ``fakeregfile_64x64`` macros, two deep and two wide, at the same depth and latency. The ports, registers and resets as seen from outside are specified in *Interface*. This plan gives the structure behind them and derives its sizes, margins and budgets.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - Slice, hardened
     - ``dsk_slice``
     - ``u_slice0`` to ``u_slice3``, links 0 to 3, 4 to 7, 8 to 11, 12 to 15
     - about 24,000
     - 16 ``fakeregfile_64x64``
   * - Top
     - ``dsk_top``
     - one
     - about 16,000 of its own
     - 8 ``fakeram_256x64``

The slice is hardened once and placed four times in the same orientation. The top instantiates it without a parameter override, so the defaults in ``rtl/dsk_pkg.sv`` are the released values.

Function
--------

A data word of link i that arrives in cycle a with send time s has release time ``r = s + L`` and distance ``d = r - a``, read as a signed 16-bit number. A word with ``D_MIN <= d <= D_MAX`` is written into the entry of its release time and leaves on the egress of the same link in cycle ``r + EGRESS_OFFSET``. A word outside that window misses its entry and is counted late. A word whose entry already holds a word is dropped and counted, and the stored word is kept.

A probe word carries no payload to the egress. Its latency ``a - s`` is reported to the top, at most once in 64 cycles per link, and updates the record of its source and path. The builder turns the records into one 64-bit path mask per source, in which a path is set when all its measured latencies fall inside the window that ``L`` gives. The sprayer looks a flow up once per cycle and gets the mask of the flow's source.

Software reaches the registers of both levels over the register ring. It programs ``L`` from the ranges the builder reports (``SOURCE_RANGE``), enables the links, and watches the sticky status bits and the counters.

Slice
-----

Link pipeline
~~~~~~~~~~~~~

Each of the four links has its own pipeline, delay line and occupancy bits. The stages below are timed from the arrival cycle a of a word and from the read cycle ``cr = r + 2`` of its entry. A stage's cycle is the cycle in which its register holds the word.

.. list-table:: Stages of one link
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - W0
     - a+1
     - Input register at the slice's south edge, ``link_valid`` and ``link_data``.
   * - W1
     - a+2
     - Header parse. ``r = send + L``, ``d = r - a`` (signed 16-bit), probe latency ``a - send``.
   * - W2
     - a+3
     - Range check ``D_MIN <= d <= D_MAX``. Entry ``(slot + d) mod DELAY_DEPTH`` with one add and one conditional subtract, where slot is the link's slot counter in cycle a+2. In cycle a+3 the entry's occupancy bit is read, and a hit on the entry held by W3 counts as occupied (the bypass).
   * - W3
     - a+4
     - If the entry is occupied the word is dropped, the drop counter counts and ``event_drop`` pulses. Otherwise the write is on the macro pins in cycle a+4 (bank ``entry >= 64``, row ``entry mod 64``, both 64-bit halves, bits 127:100 written as zero with their mask clear) and is latched at the end of a+4, together with the occupancy bit.
   * - R0
     - cr
     - Read address register, which is the link's slot counter. It counts modulo ``DELAY_DEPTH`` every cycle and drives both banks of its link. The macros latch the address at the end of cr.
   * - R1
     - cr+1
     - Macro data (218 ps after the edge), bank select from the read address registered at the end of cr, 2:1 mux into the read register at the end of cr+1. The entry's occupancy bit becomes the word's valid and is cleared at the end of cr+1.
   * - R2
     - cr+2
     - Merge and egress register at the slice's north edge, 400 bits and 4 valids, forced to zero where the valid is 0.

Words of a link are independent of the other links, and the four R2 registers of a slice are loaded in the same cycle, so equal release times leave together.

Delay line
~~~~~~~~~~

A delay line is two banks of 64 rows. Bank 0 holds entries 0 to 63 and bank 1 entries 64 to ``DELAY_DEPTH - 1``. Each bank is two macros side by side for bits 63:0 and 127:64. Both clock pins of every macro are on ``core_clk``, and every macro is read in every cycle and written in every cycle that a word is accepted. The read of a macro shows the data stored before the edge, so a write and a read of one row at one edge return the old word. The window below keeps that case out.

Occupancy is ``DELAY_DEPTH`` flip-flops per link. W3 sets a bit and R1 clears it. The two never meet on one entry at one edge, because that would need a distance of 1 or ``DELAY_DEPTH + 1``.

Accepted window
~~~~~~~~~~~~~~~

The window follows from the stage timing above.

- Lower edge. The word is latched at the end of a+4 and its entry is read at the end of ``r + 2``. The write must come first, ``a + 4 < r + 2``, so ``d >= 3``. At ``d = 2`` both happen at one edge and the read returns the previous content.
- Upper edge. The entry of release time r last held the word of release time ``r - DELAY_DEPTH``, whose occupancy bit is cleared at the end of ``r - DELAY_DEPTH + 3``. The W2 check in cycle a+3 sees that clear only if ``r - DELAY_DEPTH + 3 <= a + 2``, so ``d <= DELAY_DEPTH - 1``. At ``d = DELAY_DEPTH`` the entry still looks occupied and a word would be dropped without a collision.

So ``D_MIN = 3`` and ``D_MAX = DELAY_DEPTH - 1``, and a link accepts ``DELAY_DEPTH - 3`` distances (125 at 128). The write also follows the previous word's read by at least three edges, so no unread word is overwritten.

The bypass covers the one case the occupancy bits cannot. Two words of one release time one cycle apart reach W2 and W3 together, and the first word's bit is set only at the end of the cycle in which the second is checked. Two cycles apart the bit is already visible. Without the bypass the second word is accepted over the first (see `Models`_).

Egress offset
~~~~~~~~~~~~~

The read address is presented in cycle ``r + 2``, the read register loads at the end of ``r + 3`` and the egress register at the end of ``r + 4``, so the word is on the egress in cycle ``r + 5``. The read-ahead of two cycles trades against the lower window edge. A word is written at the fifth edge after it was on the port and reaches the egress three cycles after its read address, so ``D_MIN + EGRESS_OFFSET = 8`` for any read-ahead, and the window keeps ``DELAY_DEPTH - 3`` distances. A read-ahead of 2 gives ``EGRESS_OFFSET = 5``, one cycle inside the limit of 6 cycles beyond the fabric latency, and keeps ``D_MAX`` below ``DELAY_DEPTH``.

Skew bound
~~~~~~~~~~

A path of latency x gives ``d = L - x``, so a link accepts every word of paths with ``L - D_MAX <= x <= L - D_MIN``. That is ``DELAY_DEPTH - 3`` entries of one core period each, 117.6 ns at 128 and 87.5 ns at 96 in grade 1062 (0.941 ns) and 111.0 ns and 82.6 ns in grade 1125 (0.888 ns), and the latencies of the admitted paths of one fabric latency differ by at most ``DELAY_DEPTH - 4`` cycles. The builder applies the same bounds to each path's least and greatest measured latency (see `Builder`_).

Slot counter
~~~~~~~~~~~~

Entries are selected by a slot counter that counts modulo ``DELAY_DEPTH`` in every cycle, and not by ``r mod DELAY_DEPTH``. Chip time wraps at 65,536, which is a multiple of 128 but not of 96 (65,536 = 682 x 96 + 64) or 112 (65,536 = 585 x 112 + 16). With ``r mod 96``, release times 65,535 and 63 both map to entry 63 although they are only 64 cycles apart, so words would be dropped or released 64 cycles early once every chip time wrap, 61.7 us in grade 1062 and 58.2 us in grade 1125. The slot counter advances by one entry per cycle whatever the chip time, and the entry of a word is its distance ahead of the entry being read. Every value from 96 to 128 therefore works, and nothing depends on a power of two.

Chip time in the slice
~~~~~~~~~~~~~~~~~~~~~~

The ``chip_time`` port carries the top's chip time one cycle late, ``t - 1`` in cycle t. The slice registers it at its north edge and copies it once per link, so that each value drives only one link's parse logic. The link adds back the constant number of register stages between the top's counter and its parse stage, so that ``d`` is computed from the true arrival cycle. ``fabric_latency`` is registered the same way.

Probes, counters and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe is forwarded when at least 64 cycles have passed since the last forwarded probe of its link, and otherwise discarded and counted. A forwarded probe waits in a one-entry buffer of its link, and the slice sends at most one report per cycle on ``probe_*``, taking the links in turn, so a buffer is emptied within four cycles.

Each link has three 16-bit saturating counters (drops, late, probe discards). A cfg write clears a counter, and an event in the same cycle counts after the clear. ``event_drop``, ``event_late`` and ``event_probe_discard`` pulse for one cycle for each cycle with such an event on any link. Slice registers are read over ``cfg_*`` with ``CFG_LATENCY = 2``. Every slice output is driven from a register and every input except the reset and scan ports is registered at the slice's edge, which the port budgets below assume.

Top
---

Chip time
~~~~~~~~~

A 16-bit counter, 0 in the first cycle after the core reset and loaded by a write of ``CHIP_TIME``. It is registered at the top's output and sent to the four slices through equal register stages, so every slice sees the same value. The counter sits at the middle of the strip, equally far from the four slices.

Probe collector
~~~~~~~~~~~~~~~

The four ``probe_*`` ports feed a 16-entry queue. The rate limit lets the 16 links forward at most 16 probes in any 64 cycles, and a slice delivers its four links' reports over four cycles, so the worst burst is 16 reports in four cycles. The update engine takes a report every two cycles when the reports are for different records, and at least every four cycles when they are all for one record, because a report waits while its record is still in the update pipeline. Sixteen reports are thus served within 64 cycles before the next burst can start, and 16 entries never overflow.

Path-latency table and update engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table has 1,024 records of 64 bits (least, greatest and filtered latency, and a status field with a live flag and a 15-bit epoch stamp) in four ``fakeram_256x64`` banks selected by ``path[1:0]``, row ``{source, path[5:2]}``. An update is a read and a write of one bank, and updates have priority over the builder. The update rule, including the restart of least and greatest latency when the stored epoch leaves the current restart window (``RESTART_SHIFT``), is given in *Interface*, section Path-latency table.

After a core reset and after a chip time load every record is written not live, all four banks at once, in 256 cycles. Reports that arrive meanwhile are discarded and counted in ``INIT_DISCARDS``. A chip time load marks the records because it moves every measured latency, and a record from before the load would widen every range.

Builder
~~~~~~~

A pass visits the 16 sources. For each source it reads the 16 rows of its 64 records, four records per cycle, sets a path's bit when the record is live, not stale, ``min + D_MAX >= L`` and ``max + D_MIN <= L`` (compared without wrap), and reduces the live, not stale records to their least min and greatest max for ``SOURCE_RANGE``. The reduction is a pipelined tree with at most two comparator levels a stage. A stale record is written back not live, so that a wrapped stamp never revives a dead path. The write-back is cancelled for a record on which a probe update started after the builder read it, so that a fresh measurement stands. The 64-bit mask is written to the source's 32 flows in the shadow copy, and sources alternate between the two halves of the copy so that one half's writes overlap the next source's reads.

Pass length. A source takes 16 read cycles, the pipeline's drain, its write-backs and a hand-over to the flow-table writer, and its 32 flow writes overlap the next source. With no probes and no stale records a pass takes about 16 x 23 = 370 cycles. Probe updates can take up to half of the table's cycles at the full probe rate, and write-backs add up to 16 cycles a source, which gives about 600 to 1,000 cycles in operation. These figures are estimates until the testbench measures them. The default epoch of 4,096 cycles leaves four times the longest. A pass still running at an epoch boundary sets ``build_overrun`` and that boundary swaps nothing.

A write of ``FABRIC_LATENCY`` or ``CHIP_TIME`` stops the running pass, clears both valid flags and starts a new pass. Without that, the two copies would keep masks for the old ``L`` through two more swaps.

Flow table and swap
~~~~~~~~~~~~~~~~~~~

Two copies of 512 entries by 64 bits, each two ``fakeram_256x64`` (flows 0 to 255 and 256 to 511). Lookups read only the active copy and the builder writes only the shadow copy. When a pass has written all 16 sources the shadow copy's valid flag is set, and at the next epoch boundary the copies swap. The copy that becomes the shadow copy loses its flag. The next pass starts only after every lookup that chose the old active copy has read it, two cycles at most. A lookup in a copy that is not valid returns a zero mask without reading the macro, which keeps the macros' power-up contents from ever reaching the port.

Epoch boundaries come from an epoch counter of their own, reloaded with ``EPOCH_LENGTH`` at each boundary, so that a length that does not divide 65,536 still gives equal epochs across a chip time wrap.

Lookup
~~~~~~

``LOOKUP_LATENCY = 3``. A request on the port in cycle t is registered at the west edge at the end of t, where the active copy is chosen. In t+1 the request register drives the address and enable of the one macro that holds the flow, which latches them at the end of t+1. In t+2 the macro's data (218 ps after the edge) passes the copy select, or zero for a copy that is not valid, into the response register, which drives the port in t+3. This is one cycle inside the limit of four, and each end of the path gives the 425 ps port budget a whole register stage.

Ring node and crossing
~~~~~~~~~~~~~~~~~~~~~~

The ring node forwards flits for other nodes one ``ring_clk`` cycle later and takes off flits addressed to it. A read or write for this node crosses to ``core_clk`` by a four-phase handshake. The ring side holds the request's opcode, address, data and source in registers that load only when a request starts, raises ``request``, and lowers it when it has seen the acknowledge. The core side synchronizes ``request`` in two stages, carries out the access, stores the read data in a held register that no reset clears, raises ``acknowledge``, and lowers it once it sees ``request`` low. The ring side synchronizes ``acknowledge`` in two stages and sees the core reset through a reset synchronizer of the core's retimed reset, which is set at once when that reset rises and cleared two ring edges after it falls, followed by a retiming flop.

The crossing's rules, all checked by the model:

- The ring side starts a request only when it is idle, has no response waiting, sees the core out of reset, and has seen ``acknowledge`` low since its reset and since its previous request.
- The core side takes a request only when it has seen ``request`` low since its own reset ended, has no access running and has ``acknowledge`` low. A request that was up across a core reset is therefore never carried out again.
- An access ends within 16 core cycles. A slice register read, the longest, takes a few cycles more than ``CFG_LATENCY``.
- When the ring side sees the acknowledge, it takes the held read data and the response waits for the first empty slot. When it sees the core reset instead, it lowers ``request`` and answers with an error. When it sees both in the same ring cycle the acknowledge wins, because the access has ended and its held data is not reset, so that response is exact.
- A read or write that arrives while the node is not idle gets a busy response in its own slot, and one that arrives while the core is seen in reset an error response in its own slot. The error wins over busy. Whether the node is idle is taken from its registers at the start of the ring cycle, so a request in the first ring cycle after the ring reset is busy.

``request``, ``acknowledge``, the held fields and the core reset into the ring side are constrained to one core period with ``-ignore_clock_latency`` and have no hold check across. The held fields are stable for at least two core cycles before the core side reads them and for at least two ring cycles before the ring side takes the read data.

The crossing needs ``core_clk`` to run at least four times as fast as ``ring_clk`` at the minimum reset lengths. A ring reset drops ``request``, but the core side finishes an access it has started. The ring side must still be in reset, or waiting for ``acknowledge`` low, when that access ends, or the next request takes the old acknowledge. At the functional clocks, 5.3 core cycles per ring cycle in grade 1062 and 5.6 in grade 1125, accesses up to 26 and 28 core cycles would pass.

Status and interrupt
~~~~~~~~~~~~~~~~~~~~

``STATUS`` bits are sticky and write-1-to-clear, and an event in the cycle of the clear sets the bit again. ``IRQ_ENABLE`` gates only the interrupt. The OR of ``STATUS & IRQ_ENABLE`` is registered in the core domain and crosses to ``ring_clk`` through a two-stage synchronizer to ``ring_irq``.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``core_clk``
     - 0.941 ns (1.0625 GHz) in grade 1062, 0.888 ns (1.126 GHz) in grade 1125
     - 10 ns
     - everything but the ring node
   * - ``ring_clk``
     - 5.0 ns (200 MHz)
     - 10 ns
     - ring node, its half of the crossing, ``ring_irq``

The block has two speed grades on one layout. Grade 1125 serves fabric lanes of 112.5 Gb/s and grade 1062 lanes of 106.25 Gb/s, and they differ only in the period of ``core_clk``, which ``constraints/dsk_grades.tcl`` gives by the grade's name. The clocks are asynchronous to each other. Uncertainty is 28 ps for setup and 8 ps for hold in every mode. Setup is signed off at SS (0.63 V, 100 C) and hold at FF as well, with 5% OCV on cells and nets and 10% on the memories, whose views are typical only. The core clock enters at the north edge's centre and ``ring_clk`` at the west edge.

Reset structure
~~~~~~~~~~~~~~~

Each level has a reset synchronizer for each clock it uses (``dsk_reset_sync``, two flops cleared asynchronously), followed by one plain flip-flop, ``core_reset <= ~rst_n_sync``. Every synchronous reset and every clock-gate enable is driven from that flop, so that the assertion of a reset is timed like any other path. The top has one for each clock and every slice has its own for ``core_clk``. No other flip-flop has an asynchronous reset. Control registers take a synchronous reset and pure data registers may have none. With ``test_mode`` at 1 the synchronizers pass the port.

A domain's logic is reset from the second rising edge after its port falls, because the first edge loads the retiming flop, and it leaves reset at the third edge that samples the port high (two synchronizer stages and the retiming flop).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The lengths are set in *Interface*, section Resets: ``core_rst_n`` low across 8 ``core_clk`` and 4 ``ring_clk`` edges, ``ring_rst_n`` across 4 ``ring_clk`` edges. They are derived as follows.

- One domain alone needs three edges of its clock. The synchronizer's output falls asynchronously, so the retiming flop may miss it at the first edge and takes it at the second, and the synchronous resets act at the third.
- The ring side must see a core reset before it can take a request for a core that has just been reset. Its view rises at once and acts at the next ring edge. The crossing model passes with the core reset low across 2 ring edges and fails at 1, where a request taken just after a short reset is carried out and also answered with an error. With a plain two-stage synchronizer and the retiming flop instead, the view rises two ring edges later and the model needs 4, which would leave no margin.
- The ring side must stay in reset until an access that the core side started before the ring reset has ended and its acknowledge has fallen. The model passes with the ring reset low across 2 ring edges and fails at 1.

The required lengths leave two ring edges of margin on both resets. At the functional clocks a port low across 4 ring edges is low for more than three ring periods, at least 15 core edges, so the ``core_clk`` figure never governs in functional mode.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset alone clears chip time, the epoch counter, the links' pipelines and occupancy bits (stored words are lost and the egress goes to zero), counters, status, enables, both flow-table valid flags, the builder and the core half of the crossing. The memories keep their contents, which no read reaches again before they are rewritten. After the reset the table is marked not live for 256 cycles, lookups return zero masks until the first swap, and the links stay disabled until software enables them. Meanwhile the ring node keeps forwarding flits, answers requests for the core with errors, and ends a request under way with an error unless the ring side sees its acknowledge no later than the reset.

A ring reset alone clears the ring node and its half of the crossing. A request under way gets no response. The core side finishes an access it has started, so a write under way may take effect, and its acknowledge is not taken for any later request. The core domain goes on unchanged.

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at 100 MHz. In ``func`` both are 0 by case analysis.

Every functional flip-flop is a scan flip-flop. Each slice has 8 chains and the top 8. At the top, ``scan_in`` and ``scan_out`` bits 7:0 are the top's own chains and bits ``8+8k+7 : 8+8k`` those of slice k. The top's chain 7 holds only the ``ring_clk`` registers, so that no chain mixes clocks. The synchronizers and reset synchronizers are the only flip-flops off the chains. Chains are stitched by location after the first global placement, and the RTL ties ``scan_out`` to 0.

Registers that load on an enable are clock gated through ``dsk_clock_gate`` on ``ICGx1_ASAP7_75t_L``, whose test enable is ``scan_en``. A gated register with a reset has the enable ``load | reset``, so that it is reset although nothing loads it. Gates serve groups of about eight registers or more. The memories' clocks are not gated, because every delay line is read in every cycle.

Floorplan
---------

The die is 429.03 by 178.2 um (2.41:1, 76,453 um2). The four slices, 97.254 by 115.56 um each, stand in a row along the south edge in link order from the west, with channels of 9.88 um between them and a band of 6.21 um of rows under them for the link port buffers. A strip 52.1 um high runs along the north edge over the whole width and holds the top's eight macros and most of its logic: the RAMs stand against the north edge, with 8.1 um of rows under them for the strip's east-west wires (at least 7.56 um, which ``flow/dsk_top/floorplan.tcl`` enforces). The channels between the slices and the gaps at both ends carry soft placement blockages from the band to the strip, so they hold no logic: with up to 1,500 of the top's cells placed there, a net from a channel to the strip was routed round 241 um and the routed top missed setup by 313 ps (``runs/dsk_top_budgets.rst``). The outline is derived in `Sizing and freeze`_; the top's die is held to at most 78,000 um2 and 2.4 to 2.6 to 1 by the project's floorplan check (``scripts/targets/dsk_top.json``), under the locked goal of 88,000 um2. Release 1.0's die was 468.558 by 187.38 um (87,798 um2), with slices of 107.136 by 104.76 um and a strip of 72 um of rows, of which 8% was used.

.. list-table:: Pins
   :header-rows: 1

   * - Ports
     - Edge
     - Order
   * - ``link_valid``, ``link_data``
     - south
     - lane order from the west, each link's 100 bits and valid together below its slice
   * - ``egress_valid``, ``egress_data``
     - north
     - above the slice that drives them, in the same order
   * - ``lookup_*``, ``ring_*``, ``ring_clk``, ``ring_rst_n``
     - west
     - next to the flow-table macros and the ring node
   * - ``core_clk``, ``core_rst_n``
     - north
     - centre
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - east
     -

A slice has its link pins on its south edge and every other pin on its north edge. Inside a slice each link owns a column in lane order. Its four macros form a 2 by 2 group in the middle band, the left pair mirrored so that the pins of both pairs face a logic channel between them, which holds the write registers, occupancy bits, read mux and read register. The receive stages sit below the group next to the link pins, and the merge and egress register above it next to the egress pins.

The top's macros are placed by data flow. The four flow-table macros sit at the west end beside the lookup registers and the ring node, next to their ports. The four path-latency macros follow to the east with the update engine and the builder between them and the flow table. The chip time counter and the probe collector sit in a region 80 um wide at the middle of the strip, over the inner edges of slices 1 and 2; the placer puts the counter at its east side, over slice 2, so slices 0 and 3 are about equally far from it. The 1,600 egress bits cross the strip straight north on M5 and M7, about 55 um from the slices' north pins to the die's. The top routes nothing east to west over the slices, where it uses M7 alone, so every east-west wire of the top runs in the strip, in the band under the slices or in the channels.

Slices route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power. The slice's grid ends in M6 straps, which are its power pins, and the top reaches them with M7 straps and vias over the slices. The M7 straps go in VSS and VDD pairs 0.096 um apart on a twelfth of the slices' step (8.928 um; 9.756 um in release 1.0), with one pair over the middle of each slice, where the sign-off drop analysis draws the slice's current from its pins (``runs/signoff_runs.rst``). The top's mesh is M8 and M9, fed from flip-chip bumps over the block, VDD and VSS alternating on a 20 um grid, and the sign-off configuration takes the points of each bump's pad footprint on the M9 straps as sources. Of the 3% static drop allowed per rail the top has 2% and the slice 1%, because their drops add.

Power
~~~~~

The memories' Liberty gives 1.345 pJ for each rising and each falling transition of a clock pin, 2.86 mW per clock pin in grade 1062 and 3.03 mW in grade 1125. A ``fakeregfile_64x64`` has two clock pins and a ``fakeram_256x64`` one. Leakage adds 0.13 mW each, and the signal pins at 0.013 pJ per transition bring them to about 7.0 mW and 3.9 mW at the activity of the full workload in grade 1062, and about 7.4 mW and 4.1 mW in grade 1125. The 64 register files and 8 RAMs draw about 0.48 W and 0.51 W, about 6.3 and 6.6 W/mm2 over the die of release 1.1 and later, and a slice's 16 register files about 112 mW and 118 mW in its 0.0112 mm2, about 10 W/mm2. For the IR analysis sign-off adds 1.1 mW per register file and 0.9 mW per RAM to the Liberty figures in grade 1062, and 1.17 mW and 0.96 mW in grade 1125. These figures are estimates, because the memory views are typical only, and the grid is sized for them.

Timing budgets
--------------

.. list-table:: Top port budgets (specification)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside
     - Left inside after 28 ps uncertainty, grade 1062
     - Grade 1125
   * - ``link_valid``, ``link_data`` in
     - core
     - 376 ps
     - 537 ps
     - 484 ps
   * - ``egress_valid``, ``egress_data`` out
     - core
     - 470 ps
     - 443 ps
     - 390 ps
   * - ``lookup_*`` in and out
     - core
     - 425 ps
     - 488 ps
     - 435 ps
   * - ``ring_*`` in and out, ``ring_irq``
     - ring
     - 2.25 ns
     - 2.72 ns
     - 2.72 ns

The SerDes and the neighbouring blocks keep their timing in time, so the outside budgets are the same in both grades, and the block's own part of every core port path is 53 ps shorter in grade 1125.

The top's ports use ``BUFx4_ASAP7_75t_L`` as the outside driver and 5 fF as the outside load. A slice's outputs drive the top's wires from its north pins into the strip, up to 19.7 fF on egress and scan and 29.1 fF on read data, probe reports and events in the release candidate's routed top, so the slice is laid out and signed off with 25 fF and 35 fF on them. ``make slice-loads`` (``flow/dsk_top/report_loads.tcl``, in ``make signoff-own``) reads those loads from the slice's constraints and fails on any of the 1,904 slice output pins whose routed load in the top, wire and sink pins at the worst corner, is over its own. On release 1.2 three bits of slice 3's read bus came to 35.4 to 36.3 fF, because the router took them round the channels. The top's ECO on the routed top now holds every slice output to 90% of its load, which buffered seven nets, and the worst loads are 31.1 fF on the read bus, 27.1 fF on the probe reports, 19.4 fF on egress and 15.7 fF on scan.

Each slice budget counts from the slice's reference, the mean clock arrival at its flip-flops, as the slice's constraints use it. At the top, a copy's reference is the arrival at its clock pin plus that mean, which the slice's views leave out and which its view step writes beside them (159.6 ps at SS and 104.7 ps at FF in release 1.2). The copies' clock pins lie up to 15 ps apart, so each copy is judged from its own reference. The top's own reference, the mean arrival at the top's flip-flops from which the block's port budgets count, lagged the copies' by 3 to 13 ps at SS and led them by 6 to 14 ps at FF on candidate J of ``runs/dsk_top_budgets.rst``. In a share the top's clock path carries its 5% derate, which adds about 21 ps at SS and 12 ps at FF, so the clock terms below are larger. A share is the top's part of a path in that frame: from the path's start (a top register, or a port with its outside delay) to the slice's pin, or from the slice's pin to a top register with its setup time, or to a port with its outside delay. The 28 ps setup uncertainty is charged once, in the slice's own run, and the top's part of each period is what the slice's budget leaves after the outside delay.

.. list-table:: Slice port budgets, from the slice's reference
   :header-rows: 1

   * - Slice ports
     - Minimum
     - Maximum
     - Outside the block
     - Top's part
     - Slice's part, grade 1062 (of 913 ps)
     - Grade 1125 (of 860 ps)
   * - ``link_valid``, ``link_data``
     - -25 ps
     - 486 ps
     - 376 ps
     - 110 ps
     - 427 ps
     - 374 ps
   * - ``egress_valid``, ``egress_data``
     - -5 ps
     - 550 ps
     - 470 ps
     - 80 ps
     - 363 ps
     - 310 ps
   * - ``chip_time``, ``fabric_latency``, ``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_write_data``
     - 10 ps
     - 420 ps
     -
     - 420 ps
     - 493 ps
     - 440 ps
   * - ``cfg_read_data``, ``probe_*``, ``event_*``
     - -20 ps
     - 375 ps
     -
     - 375 ps, setup included
     - 538 ps
     - 485 ps
   * - ``scan_en``, ``test_mode``, ``scan_in`` (shift)
     - 20 ps
     - 5,000 ps
     - 4,000 ps
     - 1,000 ps
     - 4,972 ps of 9,972
     - 4,972 ps of 9,972
   * - ``scan_out`` (shift)
     - 35 ps
     - 5,000 ps
     - 4,000 ps
     - 1,000 ps
     - 4,972 ps of 9,972
     - 4,972 ps of 9,972
   * - ``core_rst_n`` (assertion)
     -
     - 200 ps, maximum delay from the pin
     - half the period (470.5 and 444 ps)
     - half the period less 200 ps (270.5 and 244 ps)
     - 200 ps of 941
     - 200 ps of 888

In each row the outside delay, the top's part and the slice's part add up to the period less the uncertainty, 913 ps in grade 1062 and 860 ps in grade 1125 (9,972 ps in shift), and for the reset's assertion to one period, the slice's part running to the synchronizer and its bypass. In shift the functional ports take half the period, and in func the scan ports, 470.5 ps and 444 ps.

The budgets are the same in picoseconds in both grades' constraints, because the top's part of each path is set by the top's layout and not by the period, so the 53 ps of grade 1125 come out of the slice's part of every functional row. Both grades share one layout, that of release 1.3: release 1.2's slice as it was, and release 1.2's top with the seven buffers of its load ECO (above). That top keeps the worst share of each group at least 17.5 ps inside its allowance (below), and at 888 ps the slice's worst path of each port group keeps 82.6 ps (egress) to 266.8 ps (into the slice) of setup slack at SS (``make port-groups GRADE=1125``, ``runs/dsk_grade_1125.rst``). Tighter allowances would give the slice time that it does not need and would change its constraints and so its layout.

The top's part of each functional maximum is the worst share over the four copies on the trial layout, plus a margin of 15 ps, rounded up to 5 ps. The trial layout is release 1.1's outline and slice with the port buffers fixed and the top repaired against release 1.1's budgets (``runs/dsk_top_budgets.rst``). The margin covers the change from global route to the routed top, up to 11.6 ps on the trial layout (the link share rose from 83.6 to 93.5 ps with its hold cells, and the share into a slice fell from 414.3 to 402.7 ps). The minimums into a slice are the top's earliest change on the trial layout less 10 ps, rounded down to 5 ps. The output minimums were first set so as well (-15 ps for egress and -50 ps out of a slice), which left the slice 428 hold cells at its outputs while the top's earliest changes on release 1.2's first complete candidate were 6.1 and -5.6 ps. The top now repairs against the output minimums itself, so they are that candidate's earliest changes less 10 ps, -5 and -20 ps, and the slice holds its outputs less long. The link's minimum is -25 ps, below the trial's 0.1 ps. The top's reference leads the copies' at FF, so a link bit can change before a copy's reference behind the top's port buffer, and a link's registers in the slice are clocked behind their gate, after the reference. The slice delays its link inputs for data up to 25 ps early, and the top pads a link bit only where it changes earlier still. The hold cells that each minimum tried gave the block are in ``runs/dsk_top_budgets.rst``. The scan group in shift is not shortened by the layout, and its shares ran from 540 to 877 ps over the trial layouts, so it keeps half the period. Its minimums are the least that the trial layouts gave less 10 ps, rounded down: 20 ps in (31.7 ps on that candidate) and 35 ps out (45.4 ps in run A).

.. list-table:: Shares on the routed top of release 1.3, worst copy (``make budgets-top``)
   :header-rows: 1

   * - Group
     - Maximum share, allowance
     - Minimum share, budget
   * - link
     - 71.1 ps of 110 ps
     - -11.1 ps, at least -25 ps
   * - into a slice
     - 373.4 ps of 420 ps
     - 23.3 ps, at least 10 ps
   * - out of a slice
     - 347.9 ps of 375 ps
     - -4.6 ps, at least -20 ps
   * - egress
     - 62.5 ps of 80 ps
     - 12.7 ps, at least -5 ps
   * - scan in (shift)
     - 655.5 ps of 1,000 ps
     - 60.3 ps, at least 20 ps
   * - scan out (shift)
     - 716.7 ps of 1,000 ps
     - 56.0 ps, at least 35 ps

The shares do not depend on the period, so the same figures hold in both grades. The allowances were derived on a trial layout as follows.

.. list-table:: Shares on the trial layout, worst copy
   :header-rows: 1

   * - Group
     - Release 1.1, in the slice's frame
     - Trial: maximum, minimum
     - What is long
   * - link
     - 99.8 ps, -5.1 ps
     - 93.5 ps, 0.1 ps
     - the top's reference (39 to 47 ps), the port buffer (17 ps) and hold cells (34 ps) on two copies
   * - into a slice
     - 596.4 ps, 35.9 ps
     - 402.7 ps, 21.8 ps
     - the RAM's or register's clock-to-output (54 to 137 ps) and repeaters (115 to 192 ps) over up to 340 um
   * - out of a slice
     - 521.5 ps, -21.8 ps
     - 359.2 ps, -36.6 ps
     - the read-data multiplexer (57 to 95 ps), repeaters (52 to 204 ps) and setup (23 to 53 ps)
   * - egress
     - 145.5 ps, 17.5 ps
     - 62.2 ps, -2.4 ps
     - the port buffer and the wire over the RAMs to the north edge
   * - scan in (shift)
     - 777.4 ps, 51.1 ps
     - 800.3 ps, 68.3 ps
     - 430 um of wire from the east edge to slice 0
   * - scan out (shift)
     - 799.1 ps, 70.0 ps
     - 679.3 ps, 45.6 ps
     - as scan in

The top's layout keeps to these budgets, where the slices' views alone would let it take far more. After the tree, at global route and on the routed top, every input pin of each copy gets a setup check at SS that puts the slice's maximum, 15 ps inside, on the copy's reference, and a hold check at FF at its minimum, 5 ps inside, and every output pin delays from its clock pin that put the slice's latest change at SS 15 ps late and its earliest at FF at its minimum, 5 ps early (``flow/common/slice_budgets.tcl``). Each counts from the copy's reference, the clock pin midway between its early and late arrival, where the timer takes one of them. The timer credits the common clock path in hold, up to 8 ps at FF, which the 5 ps covers with the hold repair's own margin. After the tree that repair keeps 10 ps, which the minimums give back. The repairs then work on the top's part of each path. The routed top is repaired for setup and hold against them before its last routing (``flow/dsk_top/eco.tcl``), because its wires over the strip's RAMs came out up to 30 ps longer than at global route. Sign-off times the top on the slices' own views, and flat timing across both netlists (``make flat-timing``) checks each sum without the views.

``make budgets-top`` (``flow/dsk_top/report_budgets.tcl``) reads the budgets from the slice's constraints, times each group at every copy, the maximum at SS and the minimum at FF in func and the scan group in shift, splits the worst path of each copy into clock, clock-to-output, logic, buffers, hold cells and wire, and fails on a share over its allowance. It runs in ``make signoff-own`` on the final top, and ``make budgets-selftest`` cuts one allowance at a time.

Inside the slice the delay-line read was planned as the critical path. On the layout the release-time arithmetic from the chip time is the worst (47.7 ps at 0.888 ns, ``runs/dsk_grade_1125.rst``) and the read keeps 528 ps. The macro's output comes 218 ps after the edge, 240 ps with the 10% memory derate, which leaves 673 ps in grade 1062 and 620 ps in grade 1125 for the wire to the read register in the logic channel, the bank select and the 2:1 mux and setup. The memories need 50 ps of hold at every corner, and their inputs come from flip-flops a cell away, so each link's register files hang on the tree's root, which clocks them 38 ps ahead of the slice's flip-flops at SS and 25 ps at FF in the release 1.1 layout (``make clock-insertion``): the read gains that time and the write paths, which have most of the period to spare, lose it (``runs/dsk_slice_hold.rst``). Where that is not early enough, the hold repair delays the write bus. The slot address is registered per link, so that each copy drives one link's 128 occupancy bits and four macros.

Port buffers
~~~~~~~~~~~~

Every port at both levels but the clocks and the constant half of the slice's read bus has a buffer of its own, a ``BUFx2`` when it is inserted after the scan chains are stitched, which the repairs then size for its load. The layout's list of cells not to use (every ``x1p`` and ``xp`` cell among others) binds every repair step. The one exception is hold repair, which may use the ``HB1xp67`` to ``HB4xp67`` delay cells, and which keeps away from the ports: the nets between a port and its buffer, and the port buffers themselves, are held during it, so its cells go behind the port buffers. ``scripts/port_cells.py`` counts the cells at the ports of both final netlists in ``make signoff-own``.

In release 1.1 the top's port buffers were ``HB1xp67`` delay cells, 1,279 of the outputs and 1,695 of the inputs, with 1,193 other ``xp`` cells: the stock post-placement timing repair step reads no list of cells not to use, unlike the steps around it, and sized them down. In the slice, hold repair had sized 216 input port buffers down to delay cells.

Verification
------------

The self-checking top-level testbench is written from *Interface* and this plan, and the slice is tested where it stands, through the top's ports. Its runs, selected with ``+test=NAME``, and the design review findings they cover are listed in *Design review*. The workload run keeps all 16 links full with a lookup every cycle and prints the figures that the top's limits hold as goals.

The sign-off runs judge the block as laid out, at ``DELAY_DEPTH`` 128, on this bench alone. The depth range down to 96 is regressed by the project itself: ``make bench`` also runs ``+test=delay_line`` and ``+test=wrap`` with ``DSK_DELAY_DEPTH=96``, in four states, and the landing test runs ``make bench``. A bench that redefines the depth tests another design, so these runs are no part of the block's sign-off.

The counters stop at 0xFFFF. ``+test=wrap`` takes each of the 48 link counters there and past it in three rounds of about 67,000 cycles, in which every link carries late words, drops or probes in every cycle. ``INIT_DISCARDS`` counts only while the table is being marked, and chip time may be loaded only with every link disabled, so each round of ``+test=init_discards`` loads chip time, enables slice 0 and gets eight discards from the probes of its four links in about 234 cycles. The limit then takes about 1.9 million cycles, which the sign-off bench cannot hold (its runs must stay under 40 seconds together), so this run belongs to ``make bench`` only. ``+test=resets`` ends in test mode with ``scan_en`` low, where the reset ports pass straight through.

Where the interface leaves a bound open, the bench takes the widest reading that the interface allows and no more: a request up to 5 ring cycles after the end of a core reset may be answered with an error or carried out, but a busy response comes only while another request is being answered or within 8 ring cycles of a response to a request that the core side carried out. A deliberate fault in a copy of the RTL (``tests/cases/bench_*.patch``, ``make bench-selftest``) shows each directed case failing on the fault it is written for.

Models
~~~~~~

The slot pipeline and the ring crossing were model-checked in Murphi before their RTL was written. ``make model`` runs both with rumur and fails if either fails, and ``make model-faults`` runs the two broken variants in ``tests/cases/murphi/`` and fails unless each gives its counterexample. Neither runs in CI.

The slot pipeline model (``murphi/slot_pipeline.m``) follows one link from the W1 register to the egress register, cycle by cycle, with the slot counter, W2's occupancy read and its bypass from W3, the W3 write and set, the R0 address, the R1 bank select, valid and clear, and both banks. A word of any distance from ``D_MIN - 1`` to ``D_MAX + 1``, or none, arrives in every cycle. Chip time wraps at 16, which ``DELAY_DEPTH`` does not divide, and the model runs at depths 7 (bank 1 three quarters used, as at 112) and 6 (half used, as at 96) with banks of 4 rows. It checks that every accepted word leaves exactly once at ``r + 5``, that no unread word is overwritten and no entry is read before it is written, that no entry is read and written or set and cleared at one edge, and that a word is dropped exactly when an accepted word of the same release time has not been read. A macro row holds the release time of its word, which identifies the word because two stored words never share one, and becomes undefined once read.

The crossing model (``murphi/ring_crossing.m``) has both reset synchronizers with their retiming flops, the two handshake synchronizers, the ring side's reset synchronizer of the core reset, both state machines, the held request and the held read data, with 5 or 6 core edges between ring edges, accesses of 1 to 16 core cycles, and either reset asserted at any edge and held low across at least 2 ring edges. A ring slot is empty, holds another node's flit, or holds a request for the node. One request, chosen freely, is followed from arrival to response. The model checks that no request is carried out twice, that every request gets exactly one response unless a ring reset drops it, that a done response follows exactly one access and returns the data read for that request, that the held request does not change while the core side may read it, and that a message a state does not expect is an error (an acknowledge while the ring side is idle, a request withdrawn during an access without a ring reset). Once resets stop, the node must always be able to return to idle.

.. list-table:: Model runs, two threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
   * - slot pipeline, depth 7
     - 277,760
     - 1,944,320
     - 5 s
   * - slot pipeline, depth 6
     - 39,936
     - 239,616
     - under 1 s
   * - ring crossing
     - 84,205
     - 236,593
     - 1 s

The models leave out what does not touch the state they check. The slot model starts at W1, because W0 and W1 are pure delays, and has one link, no payload, no probes or counters, and no change of ``L`` or chip time, which *Interface* allows only while the delay lines are empty. The crossing model does not tell reads from writes, since both use the same handshake and only a read returns data, carries no addresses or values, and leaves out the interrupt synchronizer. A synchronizer stage takes the value its input has at the edge, and the order of the two clocks' edges is free within the ratio, which covers an input that changes at the sampling edge.

What the models decided:

- The window is exactly ``[3, DELAY_DEPTH - 1]``, W2 adds the slot counter of cycle a+2 with no offset, and the W3 bypass is needed.
- The bank select comes from the read address registered with the macro's address, not from the current slot counter.
- The slot counter is needed at every depth that does not divide 65,536.
- An acknowledge seen together with the core reset gives a normal response.
- The ring side sees the core reset through a reset synchronizer, which lets the crossing pass at 2 ring edges of core reset where a plain synchronizer needs 3.
- Whether the node is idle is decided from its registers, so the first ring cycle after its reset answers busy.
- An access ends within 16 core cycles, and ``core_clk`` runs at least four times as fast as ``ring_clk``.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample met while the models were written is a testbench case. The first and the sixth are kept as the variants that ``make model-faults`` runs.

.. list-table::
   :header-rows: 1

   * - Variant
     - Failing case
     - Testbench case
   * - Slot pipeline without the W3 bypass
     - Words with d = 4 and d = 3 arrive in consecutive cycles with one release time. The second finds the entry free and is accepted as well.
     - Two words of one release time one cycle apart give one egress word, with the first word's payload, and ``DROPS`` 1.
   * - ``D_MAX = DELAY_DEPTH``
     - A word with ``d = DELAY_DEPTH`` arrives in the cycle that its entry's previous word is released, sees the bit not yet cleared and is dropped without a collision.
     - An entry reused with ``d = D_MAX`` one cycle after its previous word was read is accepted, and a word with ``d = D_MAX + 1`` is late.
   * - ``D_MIN = 2``
     - A word with d = 2 is written at the edge at which its entry is read.
     - A word with ``d = D_MIN`` leaves at ``r + 5`` and one with ``d = D_MIN - 1`` is late.
   * - Entry offset 1
     - Every word is read one cycle late.
     - Every run checks egress at exactly ``r + 5``.
   * - Bank select from the current slot counter
     - At the bank boundary R1 takes the word from the other bank, because the slot counter has already moved to the next entry.
     - Words whose entries are 63, 64, ``DELAY_DEPTH - 1`` and 0, and a random mix that reaches every entry.
   * - Entry ``r mod DELAY_DEPTH``
     - Release times 15 and 1 share an entry across the model's wrap at 16, as 65,535 and 63 do at 96.
     - Full load across a chip time wrap at 128 and at 96.
   * - Crossing without the core side's seen-low rule
     - A core reset of 2 ring edges starts just as the ring side takes a request. The ring side answers it with an error, and the core side, out of reset and still seeing the request up, carries it out.
     - A core reset in each core cycle of a write, after which the register reads its reset value, because a write carried out before the reset is cleared by it and none may be carried out after it.
   * - Core reset across 1 ring edge
     - The reset ends before the ring side acts on it. A request taken after it is carried out and also answered with an error.
     - Core reset at the minimum length in each core cycle of a read and a write.
   * - Ring reset across 1 ring edge, or 3 core cycles per ring cycle, or accesses of 20 core cycles at 2 ring edges
     - The ring side leaves reset, sees the acknowledge low while the core side still runs the access of the dropped request, and takes the late acknowledge as its next request's.
     - A ring reset in each ring cycle of a read, then a read of another register returns that register's value.
   * - Ring side without the seen-acknowledge-low rule, ring reset of 2 ring edges
     - As above.
     - As above.
   * - Held read data cleared by the core reset
     - The acknowledge and the core reset reach the ring side in one cycle, and the read returns the cleared data as good data.
     - A core reset in each core cycle of a read, where a read response carries the register's value.
   * - No abort on a seen core reset
     - A request taken just before a core reset is never answered.
     - Every request around a core reset gets a response.
   * - No busy response
     - A second request rewrites the held request during the first one's access.
     - Back-to-back requests, of which the later ones are busy in their own slots and not carried out and the first gets its own data.

Sizing and freeze
-----------------

``DELAY_DEPTH`` is chosen between 96 and 128 after the first synthesis, to bring the slice nearest 24,000 cells. The first synthesis of the slice (``runs/dsk_slice_synthesis.rst``) gave 10,780 cells at 128 and 10,075 at 96, both far below the planned size, because only the occupancy bits and the entry arithmetic grow with the depth while the 16 register files, the four 100-bit pipelines and the counters do not. ``DELAY_DEPTH`` therefore stays at 128, the value nearest 24,000 cells, which also gives the longest skew bound (125 entries, 117.6 ns).

The slice outline is set for 56% utilization (cells, taps and register files over the core), the high end that the requirements allow for die cost. Release 1.1 derives it again, after the register files were given an earlier clock (``runs/dsk_slice_hold.rst``), and shapes it for the top: the top's die follows from the slice, and release 1.0's nearly square slice left the top a strip of 72 um of rows, 8% used.

Slice:

- The routed slice holds 16 register files of 8.36 by 28.0 um (3,745.3 um2) and, with the clock tree, scan, port buffers, 2,448 taps and 1,218 hold cells, 2,289.3 um2 of standard cells (14,728 cells besides the taps): 6,034.6 um2 that sign-off counts.
- At 56% that needs a core of 10,776 um2. The core's height is a whole number of the M6 straps' pitch (2.7 um, ten rows) and its width a whole number of sites (0.054 um).
- The north edge holds 562 pins: each link's 101 egress pins at 0.192 um above its column and 158 others at 0.096 um in the gaps between them (``flow/dsk_slice/pins.tcl``). They fit down to a core of 92.0 um, a die of about 94 um.
- A narrower slice is taller, and the top's height grows with it while its width shrinks four times as fast. At 42 pitches (113.4 um) the core is 95.094 um wide (1,761 sites), 10,783.7 um2, 56.0% used. At 43 pitches it would be 92.9 um wide, which the pins allow, but the top would be 2.32 to 1, under the 2.4 that it must keep.
- The die adds 1.08 um on each side: 97.254 by 115.56 um (11,238.7 um2, within the 11,250 um2 of the outline goal). Each link's column is 23.8 um wide, and the logic channel between its two pairs of register files 6.9 um.

Top:

- Width: four slices, three channels of 10 um and 5 um at each end, on whole sites: 429.03 um.
- Height: what the content needs, on whole rows (``flow/dsk_top/config.mk``): 1.08 um of margin, 6.21 um of rows for the link port buffers, the slice's 115.56 um, a 2 um keep-out, 7.56 um of rows under the RAMs, the RAMs' 2 um halo, the ``fakeram_256x64`` height of 42 um, 1.08 um of margin, and 0.6 um for the strip's start on a row and the RAMs' pins on M4 tracks: 178.09 um, 178.2 um on rows. The die is 429.03 by 178.2 um, 76,453 um2 (13% under release 1.0's 87,798 um2), at 2.41 to 1; its core, 1.08 um in from each edge, is 426.87 by 176.04 um.
- Where the content is wider than 2.6 to 1 the strip grows to 2.6 to 1, and an outline under 2.4 to 1 stops the flow.

The floor. The top rests on three things that no outline of this plan removes: the strip's height (the RAMs with their halo and the 7.56 um band, because the top routes nothing east to west over the slices, and the strip without the band overflowed by 4,452 tracks at global route, most of them on M6 over the RAMs), the slice's area at 56%, and the lower bound of 2.4 to 1. With the slice width w free, the area is (4w + 40)(h(w) + 62.5), h(w) being the slice's die height at 56%, and it is least where the outline reaches 2.4 to 1: at w of about 96.98 um, 76,317 um2. On whole strap pitches the nearest outline is the chosen one, 0.2% above that floor. A slice near the north pins' limit (94 um) would make the top 2.3 to 1, and a wider slice raises the width more than it lowers the height. Without the band under the RAMs the same rule gives about 72,630 um2 at w of about 94.4 um, just above the north pins' limit; outline A of the study, the chosen slice with no band (73,209 um2, 2.51 to 1), did not route (``runs/dsk_top_outline.rst``). Of the 0.6 um allowed for rounding, 0.16 um went to the strip's start on a row and the rest to the band, which is 8.11 um as built. The outline stands 2 rows under the height at which it would fall below 2.4 to 1, so growth of the strip or the slice by more than 0.54 um stops the flow, and the slice's die is 11.3 um2 under its goal.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 4653937: the slice's RTL has not changed since commit 5607396, and the top's since 4653937. The freeze follows the first full pass, in which both levels were routed to GDS and taken through the whole sign-off (``runs/README.rst``). Any later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and its commit names it. Changes to the bench, the constraints and the layout scripts are not RTL changes.
Spare cells
-----------

Both levels carry spare cells, so that a functional fix after tape-out can be made in the metal and via layers alone. ECO 1 had none to use: it placed 444 new cells and changed every layer of the top. Release 1.5 adds the spares to the final layouts of release 1.3's slice and of the top after ECO 1 by a scripted stage (``flow/common/spares.tcl``), with every cell of the start held in place, so nothing at the ports or registers changes. The slice's spares are in its master and all four copies carry them.

The change they are sized for
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register group holds what one change of the size of ECO 1's ``STATUS`` bit 6 needs: a new sticky status bit S with its interrupt enable E. S is set from a four-input decode of registered signals and cleared by a register write, set winning. Both bits are read back on one bit of the read data, and S and E together are ORed into the interrupt. Both flip-flops go on a scan chain, and every new path is padded for hold.

The list follows the netlist's own forms. The scan flip-flop has only an inverted output, and the top's register block holds its write strobes low-true. It builds each read data bit and the interrupt as a product of terms of the form (not select or not value) from the flip-flops' inverted outputs: ECO 1's ``STATUS`` bit 6 is read through an ``OA211x2`` (``eco1_g_144``), and ``core_irq`` takes a ``NOR2x1`` of the reset and an ``OA211x2`` of such terms (``eco1_g_61``). A new bit therefore enters the read data and the interrupt as one more ``OA21x2`` factor each.

.. list-table:: Gate list of the change
   :header-rows: 1

   * - Function
     - Cells
   * - S and E
     - 2 ``SDFHx1``, the scan flip-flop of both netlists, on a chain through ``SI`` and ``SE``
   * - Set: decode of four registered signals
     - ``AND4x1``, with ``INVx1`` for an input of the other polarity
   * - Not clear: the low-true write strobe or the inverted data bit
     - ``OR2x2``
   * - Next state of S, set winning: ``set | (S & ~clear)``, S from its inverted output
     - ``AO21x1`` and ``INVx1``
   * - Synchronous reset of S
     - ``AND2x2``
   * - Load of E on a clock gate of its own: strobe or reset, from the low-true strobe and reset
     - ``ICGx1``, ``NAND2x1``
   * - Data of E with reset, from the inverted data bit
     - ``AND2x2``, ``INVx1``
   * - Read-back: a factor ``(~select | ~S)`` and one for E in the bit's product term
     - 2 ``OA21x2``
   * - Interrupt: a factor ``(~S | ~E)`` in its product term
     - ``OA21x2``
   * - Hold on the data of S and E, the gate's enable and three scan links
     - 3 ``HB1xp67`` and 3 ``HB4xp67``
   * - Repeaters for a source beyond the group's reach
     - 2 ``BUFx4``
   * - A select or source of the other polarity
     - ``INVx1``
   * - A constant 1 for an input that a spare gate in use leaves free
     - ``TIEHIx1``

The hold count follows ECO 1, whose repair added 157 delay cells for 40 new flip-flops (about 4 a flip-flop, ``runs/eco1.rst``). The three scan links are the two new flip-flops' inputs and the input of the flip-flop that follows them in the chain. E takes the group's own clock gate, enabled by its register's write strobe or the reset. It may share an existing gated clock only where that clock opens on exactly E's load condition, or with a hold term in E's data. ``IRQ_ENABLE`` bits 0 to 6 share ``u_control_gate`` with ``RESTART_SHIFT`` and hold through a load-enable term, so bit 7 on that gate's net with no hold term would load a write of ``RESTART_SHIFT`` (corrected in R56).

Groups
~~~~~~

.. list-table:: Cells of each group
   :header-rows: 1

   * - Group
     - Cells
     - Inputs
     - Tie cells
   * - Register
     - 2 ``SDFHx1``, ``ICGx1``, ``AND4x1``, 2 ``AND2x2``, ``OR2x2``, ``NAND2x1``, ``AO21x1``, 3 ``OA21x2``, 4 ``INVx1``, 2 ``BUFx4``, 3 ``HB1xp67``, 3 ``HB4xp67``, ``TIEHIx1``: 25
     - 47
     - 6 ``TIELOx1``
   * - Gate
     - 2 ``BUFx4``, 2 ``INVx1``, 2 ``HB1xp67``, ``HB4xp67``, ``AND2x2``, ``OR2x2``, ``TIEHIx1``: 10
     - 11
     - 2 ``TIELOx1``

A gate group serves the bands that hold only port buffers and hold cells, where a fix re-buffers, inverts, gates or delays a port bit. ``flow/common/spares.json`` holds both mixes. Spares are of each level's usual threshold voltage, LVT in the slice and RVT in the top, and never SLVT. The clock gate is ``ICGx1_ASAP7_75t_L`` at both levels, the type that ``dsk_clock_gate`` instantiates.

Every input of a spare (data, scan enable, scan input, clock-gate enable and clock pins) is tied low by a ``TIELOx1`` of the level's threshold voltage. A tie cell holds at most eight inputs, all within 10 um of it, x plus y between cell centres. Each spare output then rests at a fixed level and drives no net. No spare is on a scan chain or a clock net, so the clock tree and the chains are those of the start. The ``TIEHIx1`` of a group is a spare in itself. Every spare instance, ties included, is named ``spare_<group>_<role><n>`` (``spare_r03_flop1``), and the group is the prefix (``spare_r03``, ``spare_g01``). The checks tell a spare by its state, every input on a tie net and no load on its output, and not by its name. A spare brought into use is therefore held to every rule of a working cell.

Spread
~~~~~~

Every flip-flop and logic gate must lie within 40 um, x plus y, of a complete register group, measured from its centre to the group's centroid. Port buffers and hold cells must lie within 40 um of a complete group of either kind. Taps, fill, decap, ties and the clock tree's buffers are not counted. ``scripts/spare_plan.py`` derives the groups from each level's final DEF. Candidate centres are the counted cells' own places on a 2 um grid, and the fewest centres that reach every flip-flop and gate are taken greedily, with 4 um of the reach kept for the group's own spread in placement (4.2 um at most in the stage). Any centre that the others make redundant is dropped. Gate groups then cover the port buffers and hold cells that the register groups leave out. A group whose centre lies inside a placement region joins that region, so that legalization keeps it there.

.. list-table:: Groups and cells of each level (``make plan-slice-spares plan-top-spares``, ``make spares-check-slice spares-check-top``)
   :header-rows: 1

   * - Level
     - Register groups
     - Gate groups
     - Spare cells
     - Area
     - Share of cells (at most 5%)
     - Share of core
     - Utilization
     - Worst distance
   * - Slice
     - 9
     - 2
     - 303 of 14,786
     - 28.7 um2
     - 2.05%
     - 0.27% (at most 0.5%)
     - 56.28% to 56.54% (at most 56.8%)
     - 36.8 um
   * - Top
     - 20
     - 11
     - 752 of 15,810
     - 69.1 um2
     - 4.76%
     - 0.09% (at most 1%)
     - 70.63% to 70.72%
     - 36.8 um

In the slice, two register groups sit in the receive band by the link pins (x of 8 and 84 um), two more at its top edge among the receive stages of links 1 and 2, one in link 0's channel (16, 32 um) and one in link 3's (82, 66 um), and three in the merge band, one of them in link 2's egress region. Links 1 and 2 reach groups above and below their channels. Gate groups cover the egress port buffers at (16, 98) and in link 3's egress region. In the top, two rows of register groups run along both edges of the strip, from the ring node and flow-table pins at the west end (x of 12 and 30 um) over the update engine and the builder, with three in the middle region over the chip time counter and the probe collector, to the scan ports at the east end (x of 424 um). One more stands in the channel between slices 1 and 2, which holds read-bus and scan gates (218, 72 um). Eight gate groups lie in the band under the slices along the link ports, two under each slice, and three in the strip for its port buffers and hold cells.

A change uses up its group. The spread holds for complete groups, so cells within reach of that group alone are then out of reach of a complete one until a farther group is taken. Of the counted cells, 1,902 of the slice's 13,386 and 5,815 of the top's 15,636 have one complete group in reach (``make spares-check-slice spares-check-top``). The next change near them takes a group beyond 40 um or uses spare cells of two groups.

Counts and fill
~~~~~~~~~~~~~~~

The stage removes the fill under a window of 6 by 6 um at each group's centre. It places the group in the freed sites with every start cell locked, ties and routes the inputs, and fills the window again with new fill. Outside the windows every fill and decap cell keeps its place, and after the stage every cell, fill included, is where a metal-only change must find it. The tie nets run on M1 to M5 in the slice and on M1 to M6 in the top, mostly on M1 to M3.

After a change
~~~~~~~~~~~~~~

A metal-only change keeps every cell of the spare layout where it is, so the layout after it is checked against the spare layout (``scripts/spare_check.py --after-change``). No cell may be added, removed, moved or resized, and the die, rows and ports must be those of the spare layout. Spares are told by their state, as in the spare layout. A spare of the spare layout that still has every input on a tie and no load is a spare left. One that drives a load or takes a signal other than a tie is in use.

Every spare left keeps every rule of the spare layout. Its inputs are tied low within the tie's reach and fanout, its output drives nothing, it touches no clock, scan or working net, it is of the level's threshold voltage, it is placed inside the core, and it is named ``spare_<group>_<role><n>``.

A spare in use is held to the rules of a working cell:

- Every input is driven by exactly one cell or input port, and none is open or on a ``TIELOx1``. A ``TIEHIx1`` may drive an input that the change holds at 1, and it keeps the reach and fanout of a spare's tie.
- Every output drives a load.
- A clock pin is on a clock net or on the output of a clock gate.
- A flip-flop's scan enable is on a net that holds the scan enable of a flip-flop of the spare layout, and its output reaches a scan input or a scan port through at most three repeaters or hold cells.

A start cell that the change rewires is held to the same rules on the pins that changed. A start cell left without a load is reported but does not fail the check. A layout with no spare in use fails, because it is not the change that the check was given. The function and timing of the cells in use are left to the change's equivalence and path checks.

The spread is not a target after a change. A group that the change uses is no longer complete, so the cells that had it alone in reach are left without one. The check reports the groups still complete, those used in part and those used whole, and the count of counted cells without a complete group within 40 um. It writes the list of the spares left in the format of the spare layout's list.

.. list-table:: The top after ECO 2 against the spare top (``make spares-check-eco2``)
   :header-rows: 1

   * - Spares in use
     - Start cells rewired
     - Spares left
     - Groups complete
     - Used in part
     - Used whole
     - Counted cells without a complete group within 40 um
   * - 22
     - 4
     - 730
     - 24 of 31
     - 7
     - 0
     - 2,086 of 15,658

ECO 2: lookup-invalid status
----------------------------

ECO 2 adds ``STATUS`` bit 7 (``lookup_invalid``) and ``IRQ_ENABLE`` bit 7 (*Interface*) to release 1.5's spare top in the metal and via layers alone. The RTL change is ``eco/eco2_rtl.patch`` on ECO 1's patched RTL. The layout change is written in the spare top's own forms, as a list of spare-cell gates on named nets of its final netlist (``eco/eco2_gates.tsv``), since a fresh synthesis gives whole new cones in forms that no group holds. ``scripts/eco2_map.py`` checks the list against the spare top, gives each gate the nearest free spare of its type and writes the connection edits, which ``flow/dsk_top/eco2_edit.tcl`` applies and routes.

The request register of the flow table holds the taken request and whether it reads a valid copy (``request_valid``, ``request_read``). Their inverted outputs give the set term ``request_valid & ~request_read`` through one ``INVx1`` and one ``AND2x2`` beside them, so nothing is added to the lookup path but one pin on each register's output. S is kept by ``S & (~strobe | ~data)``, with the strobe and data bit 7 that ``STATUS`` bit 6 and the other bit-7 registers take, and reset through an ``OA21x2`` whose third input is a low-true reset driven by a ``BUFx5``. E sits on a ``core_clk`` leaf and is loaded through a hold term while ``IRQ_ENABLE`` is written or the reset is on, from the net that ``u_control_gate`` takes as its enable. The group's clock gate stays spare, because sign-off's frozen check counts a spare clock gate wired into the tree as a cell added to it (``cells_added`` 1 with the gate, 0 with the hold term).

.. list-table:: The change's gates (``eco/eco2_gates.tsv``)
   :header-rows: 1

   * - Function
     - Cells
   * - S and E
     - 2 ``SDFHx1`` on ``core_clk`` leaves
   * - Set: taken request, copy not valid
     - ``INVx1``, ``AND2x2``
   * - Next state of S, set winning, with reset
     - ``INVx1``, ``OR2x2``, ``AND2x2``, ``OA21x2``, and the start's inverter ``eco1_g_152`` for the data bit
   * - Next state of E: load on write or reset, else hold
     - 4 ``INVx1``, ``AND2x2``, ``AO21x1``
   * - Copies of S and E for the other group and the chain
     - 2 ``BUFx4``
   * - Read-back
     - ``OR2x2``, ``OA21x2``, ``NAND2x1``
   * - Interrupt
     - ``OA21x2``
   * - Repeaters on the way
     - 2 ``BUFx4``

Read-back form
~~~~~~~~~~~~~~

Read data bit 7 is an ``AND5x1`` product of (not select or not value) terms under an output inverter (``eco1_g_151``, ``eco1_g_152``), and its worst path starts at ``u_registers.access_address[0]`` and ends with +69.3 ps at 0.888 ns on the spare top (SS, the top on the slice's views). The trial of release 1.5 put two ``OA21x2`` factors in series ahead of the inverter, on that path's depth, and lost 90 ps. ECO 2 merges the new term at the last gate instead: a ``NAND2x1`` of the product and ``(~select_status | ~S) & (~select_enable | ~E)`` drives the flip-flop in place of the inverter, so the late select path crosses one ``NAND2x1`` where it crossed an ``INVx1``. The selects and S and E reach the new term off that depth. The budget from the spare top's arrival times is about 22 ps for the ``NAND2x1`` over the inverter and 4 ps more of setup for its slower edge, which leaves about +43 ps at 0.888 ns. The routed ECO gives +43.7 ps (``make eco2-paths``). The freed inverter takes write data bit 7 for the clear, so no start cell is left without a load.

Rules of the change
~~~~~~~~~~~~~~~~~~~

A gate takes the nearest free spare of its type to the centre of its pins, with a penalty of 20 um on a group that no other gate uses; a gate on a path short of time is placed by its own pins alone (``near=``). A new wire longer than 100 um, x plus y, is repeated by a spare ``BUFx4`` of a group on the way, each hop at most 100 um. A tap on an existing net takes a copy whose wire already passes the group or whose driver is strong, because a weak driver's other paths lose the new load's delay. The two taps that have no closer spare, the select ``_04417_`` (``OR2x2``) and the enable ``_04418_`` (``OAI21x1``), about 4 fF each at 20 and 25 um, take ``IRQ_ENABLE`` bit 6 from +107.3 to +51.2 ps at 0.888 ns. S and E go on the nearest ``core_clk`` leaves, at most two new sinks a leaf, and no spare clock gate joins the tree. S and E enter the chain after the nearest working flip-flop on an ungated leaf, so the chain keeps its polarity. Cells are never added, moved or resized, and only the nets whose pins change are routed again.

A cell touched by the change is a spare in use, a start cell with a new input, or a start cell whose output net gains a load. Every path through one is held to +20 ps at SS at 0.888 ns, at the top and flat. The worst slack of every other endpoint stays within 2 ps of release 1.5's. Single endpoints move by a few ps, from coupling to the new wires and the clock leaves routed again, and ``make eco2-paths`` lists them.
