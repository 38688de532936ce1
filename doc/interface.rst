Interface
=========

This document gives what is seen at the ports and registers of ``dsk_top`` and ``dsk_slice``. It is written so that a testbench can be built from it alone. Numbers that verification needs are given here once, and the plan (``doc/plan.rst``) derives them.

Conventions
-----------

Every core-domain port is sampled at, and every core-domain output changes after, a rising edge of ``core_clk``. A value is "in cycle t" when it is driven after the edge that starts the cycle whose chip time is t, and sampled at the edge that ends it. Chip time is the 16-bit count of core cycles that the top keeps (see `Chip time`_). All arithmetic on chip time, send times and latencies is modulo 65,536.

``DELAY_DEPTH`` is the number of entries of each delay line. It is set in ``rtl/dsk_pkg.sv`` through the macro ``DSK_DELAY_DEPTH`` (128 unless defined), and may be 96 to 128. The derived constants are:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``D_MIN``
     - 3
     - least accepted distance, in cycles
   * - ``D_MAX``
     - ``DELAY_DEPTH - 1``
     - greatest accepted distance
   * - ``EGRESS_OFFSET``
     - 5
     - egress chip time minus release time
   * - ``LOOKUP_LATENCY``
     - 3
     - response cycle minus request cycle
   * - ``CFG_LATENCY``
     - 2
     - slice register read latency, in cycles

A link accepts ``DELAY_DEPTH - 3`` distances, so the latencies of the paths it admits at one fabric latency may spread over ``DELAY_DEPTH - 3`` entries of one core period. At 128 that skew bound is 117.6 ns in grade 1062 and 111.0 ns in grade 1125, and at 96 it is 87.5 ns and 82.6 ns.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock: 1.0625 GHz (0.941 ns) in grade 1062, 1.125 GHz (0.888 ns) in grade 1125
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk`` (5.3 core cycles per ring cycle in grade 1062, 5.6 in grade 1125)
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``link_valid``
     - 16
     - in
     - core
     - bit i: link i carries a word in this cycle
   * - ``link_data``
     - 1,600
     - in
     - core
     - bits ``100*i+99 : 100*i`` are link i's word
   * - ``egress_valid``
     - 16
     - out
     - core
     - bit i: link i's egress word is valid in this cycle
   * - ``egress_data``
     - 1,600
     - out
     - core
     - bits ``100*i+99 : 100*i``, zero while ``egress_valid[i]`` is 0
   * - ``lookup_req_valid``
     - 1
     - in
     - core
     - lookup request
   * - ``lookup_req_flow``
     - 9
     - in
     - core
     - flow number, 0 to 511
   * - ``lookup_rsp_valid``
     - 1
     - out
     - core
     - response, exactly ``LOOKUP_LATENCY`` cycles after the request
   * - ``lookup_rsp_mask``
     - 64
     - out
     - core
     - path mask, bit p for path p; zero while ``lookup_rsp_valid`` is 0
   * - ``ring_in_valid``
     - 1
     - in
     - ring
     - a flit arrives
   * - ``ring_in_data``
     - 64
     - in
     - ring
     - flit
   * - ``ring_out_valid``
     - 1
     - out
     - ring
     - a flit leaves
   * - ``ring_out_data``
     - 64
     - out
     - ring
     - flit, zero while ``ring_out_valid`` is 0
   * - ``ring_irq``
     - 1
     - out
     - ring
     - interrupt, level, active high
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - 1
     - in
     -
     - 1 in scan modes: reset synchronizers pass their port
   * - ``scan_in``
     - 40
     - in
     -
     - bits 7:0 the top's chains, bits ``8+8k+7 : 8+8k`` slice k's; ignored while ``test_mode`` is 0
   * - ``scan_out``
     - 40
     - out
     -
     - as ``scan_in``; driven by the chains once they are stitched, and 0 while ``test_mode`` is 0

Slice k (``u_slice0`` to ``u_slice3``) serves links ``4k`` to ``4k+3``. Its link j is link ``4k+j`` of the top.

Word format
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 99:98
     - kind
     - 0 idle, 1 data, 2 probe, 3 reserved (treated as idle)
   * - 97:94
     - source
     - ingress source, 0 to 15
   * - 93:88
     - path
     - fabric path, 0 to 63
   * - 87:72
     - send time
     - chip time at the source
   * - 71:0
     - payload
     - carried unchanged

Link words
----------

A word is taken from link i when ``link_valid[i]`` is 1, link i is enabled (``LINK_ENABLE``), and the core domain is out of reset. Other words, idle and reserved words are ignored and counted nowhere.

A data word that arrives in cycle a with send time s has release time ``r = s + L``, where ``L`` is ``FABRIC_LATENCY``, and distance ``d = r - a`` read as a signed 16-bit number.

- If ``D_MIN <= d <= D_MAX``, the word is accepted into the entry of release time r. If that entry already holds a word, the new word is dropped, the link's ``DROPS`` counter counts it and ``event_drop`` pulses; the stored word is kept. Otherwise the word leaves on ``egress_data`` of the same link in the cycle of chip time ``r + EGRESS_OFFSET``, with ``egress_valid`` set, all 100 bits unchanged.
- Otherwise the word is late: it is discarded, the link's ``LATE`` counter counts it and ``event_late`` pulses. Words too early (d above ``D_MAX``) count as late too, because they also miss their entry.

An entry holds one word. Two words of one link with the same release time are therefore resolved in arrival order: the first is kept and every later one is dropped, whatever the cycles between them, as long as the first has not left yet. A word whose release time equals that of a word that has already left is a new word for a new entry and is accepted.

Every enabled link may carry a data word in every cycle, and the delay lines accept them all when their release times differ, so the block carries 16 words a cycle, 1.7 Tb/s in grade 1062 and 1.8 Tb/s in grade 1125.

The four links of one slice leave in the same cycle when their release times are equal. Words of different links are independent.

A probe word (kind 2) that arrives in cycle a with send time s measures the latency ``a - s`` of its (source, path). A link forwards at most one probe in 64 cycles: a probe that arrives less than 64 cycles after the last forwarded probe of its link is discarded, the link's ``PROBE_DISCARDS`` counter counts it and ``event_probe_discard`` pulses. The first probe after reset, and the first after its ``LINK_ENABLE`` bit changes from 0 to 1, is forwarded. Each link holds one forwarded probe until the slice's report port takes it, within four cycles, and a probe that finds that buffer still full (possible only just after the link is enabled again) is discarded and counted in the same way. Probes are never delayed, and leave no word on egress. A forwarded probe updates the path-latency table (see `Path-latency table`_).

Chip time and ``L`` may be changed only while every link is disabled and the delay lines are empty (``DELAY_DEPTH + 8`` cycles after the last word was taken), because both move the release time of every stored word. A word that is stored when either changes may leave at any time or not at all. Disabling a link stops new words, and stored words still leave at their release time.

Chip time
---------

The chip time counter is 0 in the first cycle out of the core reset and counts up by one every cycle, wrapping at 65,536, every 61.7 us in grade 1062 and 58.2 us in grade 1125. The core reset ends (see `Resets`_) at the third rising edge of ``core_clk`` that samples ``core_rst_n`` high: if ``core_rst_n`` is high at edges n, n+1 and n+2, it ends at edge n+2, and the cycle that edge n+2 begins has chip time 0.

A write of ``CHIP_TIME`` loads the counter: the cycle in which the core side carries out the write is followed by a cycle whose chip time is the written value. Because the write crosses from ``ring_clk``, that cycle is known only to within the crossing's latency. A chip time load also marks every path-latency record not live and restarts the flow-table build (see `Builder and flow table`_).

Lookups
-------

A request in cycle t (``lookup_req_valid`` 1, flow f) is answered in cycle ``t + 3`` with ``lookup_rsp_valid`` 1 and the mask of flow f in the copy of the flow table that was active in cycle t. If that copy is not valid, the mask is zero. A request can be made in every cycle. Requests sampled at or before the edge at which the core reset ends are ignored (see `Resets`_); a request in the cycle that this edge begins, chip time 0, is answered.

Flow f belongs to source ``f[8:5]``, and every flow of a source holds the same mask.

Path-latency table
------------------

The table has 1,024 records, one for each source and path. A record holds the least, greatest and filtered latency, a live flag and the 15-bit epoch number of its last update.

A forwarded probe for (s, p) with latency x updates record (s, p):

- If the record is not live, or its last update lies in another restart window (see ``RESTART_SHIFT``), then min, max and filtered latency all become x.
- Otherwise min becomes ``min(min, x)``, max becomes ``max(max, x)``, and the filtered latency f becomes ``f + ((x - f) >>> 3)``, computed in 17-bit signed arithmetic and kept to 16 bits.
- The record becomes live, and its epoch becomes the current epoch number.

Updates to one record are carried out in probe order, except that probes that arrive on different links less than four cycles apart may update it in either order, because a slice passes its links' reports to the top one a cycle. Reports from different links that reach the top in the same cycle are taken in an order that is free. The top queues up to 16 reports. The rate limit lets the 16 links send at most 16 reports in 64 cycles, and the table takes a report at least every 4 cycles even when all of them are for one record, so the queue cannot overflow.

After a core reset, and after a chip time load, every record is marked not live. This takes 256 cycles. Probe reports that reach the table meanwhile are discarded: ``INIT_DISCARDS`` counts them and the status bit ``init_discard`` is set.

A record is stale when its epoch lies more than ``AGE_LIMIT`` epochs behind the current epoch number (modulo 32,768). The builder writes a stale record back as not live, unless a probe has updated that record since the builder read it, in which case the update stands.

Builder and flow table
----------------------

An epoch is ``EPOCH_LENGTH`` cycles. The epoch counter starts at the end of the core reset and is not changed by a chip time load; each time it has counted ``EPOCH_LENGTH`` cycles there is an epoch boundary, the 15-bit epoch number increments, and the counter starts again with the value of ``EPOCH_LENGTH`` at that time. The boundary is the last cycle of an epoch, and the first epoch begins with the cycle of chip time 0.

The flow table has two copies, active and shadow, each with a valid flag. Both flags are cleared by a core reset. The builder runs passes over all 16 sources. For source s, path p is set in the mask when record (s, p) is live, not stale, and

- ``min + D_MAX >= L`` and
- ``max + D_MIN <= L``,

computed without wrap. The mask is written to all 32 flows of source s in the shadow copy. The same pass reduces the live, not stale records of each source to their least min and greatest max, which ``SOURCE_RANGE`` shows once the source is done.

When a pass has written all 16 sources, the shadow copy becomes valid, and at the next epoch boundary the copies swap and ``swap_done`` is set. The copy that becomes the shadow copy at a swap loses its valid flag, because the next pass rewrites it. A lookup registered before the swap reads the old copy, and one registered after it the new copy. The next pass starts only after every lookup that chose the old active copy has read it.

A pass that is still running at an epoch boundary sets ``build_overrun``, and that boundary swaps nothing. The pass goes on, and the first boundary after it has written all 16 sources swaps.

The first pass starts when the path-latency table has been marked not live after reset. A write of ``FABRIC_LATENCY`` or ``CHIP_TIME`` stops the pass that is running, clears both valid flags, so that lookups return zero masks until a new table is swapped in, and starts a new pass. A pass never runs while the table is being marked; one asked for meanwhile starts when the marking ends. A boundary at which no pass is running and no table is finished sets neither ``swap_done`` nor ``build_overrun``.

Registers
---------

Registers are reached over the ring (see `Ring node`_) and are 32 bits wide. Addresses are 16-bit register numbers. A read of an unused address returns 0, and a write to it is ignored; both get a normal response. Bits not listed read 0 and ignore writes.

.. list-table:: Top registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``FABRIC_LATENCY``
     - RW
     - 0
     - 15:0 L
   * - 0x0001
     - ``CHIP_TIME``
     - RW
     - 0
     - 15:0 read: chip time when the core side carries out the read; write: loads the counter
   * - 0x0002
     - ``EPOCH_LENGTH``
     - RW
     - 4096
     - 15:0 cycles per epoch; 0 reads as 0 and acts as 65,536
   * - 0x0003
     - ``AGE_LIMIT``
     - RW
     - 8
     - 14:0 epochs
   * - 0x0004
     - ``RESTART_SHIFT``
     - RW
     - 2
     - 3:0 k: a record restarts (see `Path-latency table`_) when bits 14:k of its epoch differ from the current epoch number's; 15 never restarts
   * - 0x0005
     - ``DEPTH``
     - RO
     -
     - 7:0 ``DELAY_DEPTH``, 15:8 ``D_MIN``, 23:16 ``D_MAX``
   * - 0x0008
     - ``STATUS``
     - W1C
     - 0
     - 0 drop, 1 late, 2 probe_discard, 3 swap_done, 4 build_overrun, 5 init_discard, 6 window_miss (ECO 1), 7 lookup_invalid (ECO 2)
   * - 0x0009
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 7:0, bits as ``STATUS`` (bit 7 lookup_invalid from ECO 2)
   * - 0x000A
     - ``BUILD_STATE``
     - RO
     - 0
     - 0 active copy, 1 copy 0 valid, 2 copy 1 valid, 3 pass running, 4 table marking running
   * - 0x000B
     - ``EPOCH``
     - RO
     - 0
     - 14:0 current epoch number
   * - 0x000C
     - ``INIT_DISCARDS``
     - RW
     - 0
     - 15:0 saturating count; a write clears it
   * - 0x000D
     - ``WINDOW_MISS``
     - RO
     - 0
     - 15:0 bit s: source s had a live, not stale record and no path in the window when the last pass finished it (ECO 1; release 1.3 reads 0)
   * - 0x0010
     - ``PATH_SELECT``
     - RW
     - 0
     - 9:0 record number, source in 9:6 and path in 5:0; a write reads that record into ``PATH_LATENCY`` and ``PATH_STATE``
   * - 0x0011
     - ``PATH_LATENCY``
     - RO
     - 0
     - 15:0 min, 31:16 max of the record last selected
   * - 0x0012
     - ``PATH_STATE``
     - RO
     - 0
     - 15:0 filtered latency, 30:16 epoch, 31 live, of the record last selected
   * - 0x0020 + s
     - ``SOURCE_RANGE[s]``
     - RO
     - 0x0000FFFF
     - 15:0 least min, 31:16 greatest max, of source s in the last pass; 0xFFFF and 0 when it had no live record

.. list-table:: Slice registers, at 0x1000 + 0x100 k for slice k
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``LINK_ENABLE``
     - RW
     - 0
     - 3:0 enable of links 4k to 4k+3
   * - 0x10 + 4j
     - ``DROPS[j]``
     - RW
     - 0
     - 15:0 words of link j dropped for an occupied entry; saturating; a write clears it
   * - 0x11 + 4j
     - ``LATE[j]``
     - RW
     - 0
     - 15:0 words of link j that missed their entry
   * - 0x12 + 4j
     - ``PROBE_DISCARDS[j]``
     - RW
     - 0
     - 15:0 probes of link j discarded by the rate limit

A write of ``PATH_SELECT`` reads the selected record from the table within 16 core cycles, so a read of ``PATH_LATENCY`` or ``PATH_STATE`` that follows the write over the ring returns the record as it was at some cycle between the write and the read. The record read includes every probe update that has started by then. Probe reports that have not started go first for up to 7 cycles and then wait for the read, and the builder waits for it. While the table is being marked not live, the read returns zero. The two registers hold a copy of the record as it was read, and change only at the next write of ``PATH_SELECT``. A record that is not live reads zero in every field, because both the marking and the builder's ageing write it as zero.

Counters saturate at 0xFFFF. A write clears a counter whatever the data, and an event in the same cycle as the clear is counted after it, so the counter then reads 1. Seen from the ports, an event caused by a word within a few cycles of the write may fall on either side of the clear, because the write's cycle is set by the crossing; a test leaves the link quiet for 16 cycles around a clear, or accepts both outcomes. A write of ``LINK_ENABLE`` acts likewise within the crossing's latency.

``STATUS`` bits are sticky. Writing 1 to a bit clears it, and an event in the same cycle as that write sets it again, so set wins. Bits 0 to 2 are set by an event on any link. ``IRQ_ENABLE`` does not change ``STATUS``; it only selects which bits drive the interrupt. ``ring_irq`` is 1 while ``STATUS & IRQ_ENABLE`` is not zero, after a synchronizer of two ``ring_clk`` stages.

Window misses (ECO 1)
~~~~~~~~~~~~~~~~~~~~~

A source whose live, not stale records all lie outside the window gets a zero mask, so its 32 flows have no path to send on. ``WINDOW_MISS`` and ``STATUS`` bit 6 report it. Release 1.3 has neither: there 0x000D reads 0 and bit 6 of ``STATUS`` and ``IRQ_ENABLE`` reads 0 and ignores writes.

- **When bit s changes.** In each pass, the builder finishes source s when it hands the mask of source s to the flow table. ``SOURCE_RANGE[s]`` and bit s of ``WINDOW_MISS`` are written at the same rising edge of ``core_clk``, the one that ends that hand-off cycle. Bit s becomes 1 if the pass found at least one live, not stale record of source s and its mask is zero, and 0 otherwise. A source with no live, not stale record (an unused source) is not a miss: its bit becomes 0 and ``SOURCE_RANGE[s]`` reads 0x0000FFFF. Between two hand-offs of source s, bit s holds its value.
- **Stopped passes.** A write of ``FABRIC_LATENCY`` or ``CHIP_TIME`` stops the running pass without a hand-off, so ``WINDOW_MISS`` keeps every bit as it is; the new pass, which compares against the new ``L``, rewrites bit s when it finishes source s. Sources that the stopped pass had finished keep the values of that pass until then.
- **Status and interrupt.** ``STATUS`` bit 6 (``window_miss``) is set at the rising edge after the one at which a bit of ``WINDOW_MISS`` changed from 0 to 1, that is one ``core_clk`` cycle after ``SOURCE_RANGE[s]`` and bit s were written. A bit that stays 1 from pass to pass does not set it again, so a miss that persists interrupts once; a bit that falls to 0 and rises again in a later pass sets it again. Bit 6 is sticky and W1C like the others, and a set in the same cycle as its clear wins. ``IRQ_ENABLE`` bit 6 selects it into ``ring_irq``, which follows as for the other bits (the core interrupt register one cycle later, then two ``ring_clk`` stages).
- **Reset.** A core reset clears ``WINDOW_MISS``, ``STATUS`` bit 6 and ``IRQ_ENABLE`` bit 6.

Seen from the ring, a read of ``WINDOW_MISS`` returns, for every source that the last pass has finished, the value written with that pass's ``SOURCE_RANGE[s]``, and ``STATUS`` bit 6 is already set when one of those bits rose, because a read takes many core cycles. A test therefore checks both registers after a pass has ended (``BUILD_STATE`` bit 3 low), and the cycle-exact order above only in a simulation that sees the registers' edges. Nothing else seen at the ports or in the registers changes; no port is added.

Lookup-invalid status (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup that reads a copy with no valid flag is answered with a zero mask, which the requester cannot tell from a source with no path in the window. ``STATUS`` bit 7 (``lookup_invalid``) reports such answers. Before ECO 2 (release 1.3 and ECO 1) bit 7 of ``STATUS`` and ``IRQ_ENABLE`` reads 0 and ignores writes.

- **When the active copy has no valid flag.** A core reset clears both valid flags, and the active copy gets one at the first swap. A write of ``FABRIC_LATENCY`` or ``CHIP_TIME`` clears both flags at the rising edge that ends the cycle in which the core side carries out the write, so a request in that cycle still reads the flag as it was, and every later request reads no valid flag until the next swap. A swap takes place only at an epoch boundary at which a pass has finished (see `Builder and flow table`_), and it gives the new active copy its flag at the edge that ends the boundary cycle, so a request in that cycle reads the copy that was active before it. A boundary with no finished pass swaps nothing and the copy stays without its flag. In ring terms, every request after the response of such a write and before the next swap reads no valid flag, and every request from a swap to the next core reset or such write request reads a valid copy. ``BUILD_STATE`` shows both flags and the active copy.
- **When bit 7 is set.** A request in cycle t (``lookup_req_valid`` 1) that reads a copy with no valid flag sets bit 7 at the rising edge that ends cycle t+1, so the bit reads 1 in the core domain from cycle t+2, one cycle before the zero mask is answered in cycle t+3. The flow number plays no part. A request that reads a valid copy sets nothing, whatever its mask, zero included. A request sampled at or before the edge at which the core reset ends is ignored (see `Lookups`_) and sets nothing.
- **Clear and interrupt.** Bit 7 is sticky and W1C like the others, and a set in the same cycle as its clear wins: a clear that the core side carries out in cycle t+1 leaves the bit set by a request in cycle t, and one in cycle t+2 or later clears it. ``IRQ_ENABLE`` bit 7 selects it into ``ring_irq``, which follows as for the other bits (the core interrupt register one cycle later, then two ``ring_clk`` stages). ``IRQ_ENABLE`` bit 7 loads only on a write of ``IRQ_ENABLE`` or a core reset (the RTL gives it a clock gate of its own, the layout a hold term), so a write of ``RESTART_SHIFT`` or of any other register leaves it whatever that write's bit 7.
- **Reset.** A core reset clears ``STATUS`` bit 7 and ``IRQ_ENABLE`` bit 7.

Seen from the ring, a read of ``STATUS`` returns bit 7 as it is in the cycle in which the core side carries out the read, and that cycle lies between the read's request and its response. A read whose request is sent after the answer to a request that read a copy with no valid flag therefore returns bit 7 set, unless a clear of bit 7 was sent after that lookup request. A read that follows the response of a clear returns bit 7 clear when no lookup request after that clear's request read a copy with no valid flag. A lookup request between a clear's request and its response may fall on either side of the clear, and only a simulation that sees the register's edges can check the cycle-exact order above.

Ring node
---------

The ring is slotted: a flit moves by one node in each ``ring_clk`` cycle. A flit is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode: 0x1 read, 0x2 write, 0x8 read response, 0x9 write response, 0xA error response, 0xB busy response
   * - 59:54
     - destination node
   * - 53:48
     - source node
   * - 47:32
     - register address
   * - 31:0
     - data: write data, read data, or 0

The node's number is the parameter ``RING_NODE`` of ``dsk_top``, 1 unless overridden. A flit whose destination is another node leaves on ``ring_out`` one ``ring_clk`` cycle after it arrived, unchanged. A flit addressed to this node is taken off the ring, and its slot leaves empty unless the node fills it. A response carries the request's address, has the request's source as its destination and ``RING_NODE`` as its source. Its data is the read data for a read response and 0 for every other response.

The node serves one request at a time. It is serving from the cycle after it takes a request until the cycle after its response has left and the core side has dropped its acknowledge, which is up to 8 ``ring_clk`` cycles after the response:

- A read or write addressed to the node while it is idle and the core domain is out of reset is carried out in the core domain. Its response (read or write response, with read data) leaves in the first empty slot after the core side has finished. The slot of a flit taken off the ring counts as empty.
- A read or write that arrives while the node is serving another request leaves at once, in its own slot, as a busy response, and is not carried out.
- A read or write that arrives while the core domain is in reset leaves at once, in its own slot, as an error response, and is not carried out. The ring side sees the core reset one ``ring_clk`` cycle late, so a request in that cycle is taken and then ended with an error response.
- A request that is being served when the core reset starts is ended with an error response, unless the core side had already answered it, in which case its normal response leaves. After an error response, whether a write took effect is not defined.
- Any other flit addressed to the node is removed.

A response that waits for a slot has priority over none: busy and error responses take the slot of their own request, and a waiting response takes the next empty slot, so the response waits for as long as every slot that reaches the node holds a flit, busy responses to retried requests included; the ring must bring the node an empty slot.

``ring_out_valid``, ``ring_out_data`` and ``ring_irq`` are 0 from the second rising edge of ``ring_clk`` after ``ring_rst_n`` falls up to the edge at which the ring reset ends (see `Resets`_).

The ring side learns that the core reset has ended through a synchronizer, so requests that arrive up to 4 ``ring_clk`` cycles after the core reset ends may still get error responses. Software that resets the core domain waits that long, or retries on an error response.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
     - Effect on the other domain
   * - ``core_rst_n``
     - 8 rising edges of ``core_clk`` and 4 of ``ring_clk``
     - chip time, epoch, links, delay lines (occupancy), counters, status, enables, the table and the core half of the crossing
     - the ring node answers requests with errors while it lasts and ends one under way with an error; it keeps forwarding flits
   * - ``ring_rst_n``
     - 4 rising edges of ``ring_clk``, with ``core_clk`` at least 4 times as fast as ``ring_clk``
     - the ring node and the ring half of the crossing
     - none: the core domain goes on, a transfer under way ends without effect on later requests

Both resets are asserted asynchronously. A reset ends at the third rising edge of its clock that samples its port high. Outputs are 0 up to that edge, transfers sampled at or before it are ignored, and the cycle that it begins is the first out of reset (chip time 0 for the core). A reset that is low for less than its minimum may leave the design in any state and must be followed by a full reset.

In the core domain, outputs ``egress_valid``, ``lookup_rsp_valid`` and their data are 0 from the second rising edge of ``core_clk`` after ``core_rst_n`` falls, and stay so until the reset ends. No port of a domain accepts a transfer while that domain is in reset, and a transfer in the first cycle after the reset ends is accepted. For inputs, a domain is in reset from the second rising edge of its clock after its reset port falls, as for outputs: a transfer sampled at the first edge may still be taken, and is then lost or ended with an error response.

The core side of the crossing takes a request only once it has seen the request line low since its reset ended, so a request is never carried out twice. The ring side likewise starts a new request only after it has seen the acknowledge line low since its reset ended. That takes one ``ring_clk`` cycle when the core side is idle, so a request in the first cycle after the ring reset ends gets a busy response, and one in the second cycle is carried out. Busy and error responses count as accepted transfers: the flit is taken and answered. The held read data is not reset.

With ``test_mode`` at 1 the reset synchronizers pass ``core_rst_n`` and ``ring_rst_n`` straight through, so each reset ends at the first rising edge of its clock that samples its port high. With ``scan_en`` at 0 the block otherwise works as in the functional mode.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - 1, 1
     - in
     - as at the top; the slice has its own reset synchronizer
   * - ``link_valid``, ``link_data``
     - 4, 400
     - in
     - links 4k to 4k+3
   * - ``egress_valid``, ``egress_data``
     - 4, 400
     - out
     - as at the top
   * - ``chip_time``
     - 16
     - in
     - the top's chip time one cycle late (chip time t - 1 in cycle t)
   * - ``fabric_latency``
     - 16
     - in
     - L
   * - ``cfg_valid``, ``cfg_write``, ``cfg_address``, ``cfg_write_data``
     - 1, 1, 8, 32
     - in
     - register access, one per cycle at most
   * - ``cfg_read_data``
     - 32
     - out
     - read data, valid ``CFG_LATENCY`` cycles after ``cfg_valid``; 0 otherwise
   * - ``probe_valid``, ``probe_link``, ``probe_source``, ``probe_path``, ``probe_latency``
     - 1, 2, 4, 6, 16
     - out
     - one forwarded probe report a cycle at most
   * - ``event_drop``, ``event_late``, ``event_probe_discard``
     - 1, 1, 1
     - out
     - one-cycle pulse for each cycle with such an event on any link
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 8, 8
     - in, in, in, out
     - scan

The slice is verified where it stands, through the top's ports.
