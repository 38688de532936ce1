Top clock tree
==============

This record covers the clock trees of ``dsk_top`` (``make cts-top``). The tree builder takes ``BUFx4`` to ``BUFx16f`` in LVT, no inverters, a skew bound of 30 ps and a slew aim of 60 ps at the register pins. ``core_clk`` drives the top's flip-flops and clock gates, the four slices' clock pins and the eight RAMs, and ``ring_clk`` has a tree of its own. The RAMs' clock pins are taken off ``core_clk`` before the tree is built and each is then given a copy of the nearest leaf buffer of the ungated register tree, driven from the same net and placed beside the RAM, so that the RAM is clocked with the registers of that leaf. The slices stay on the tree, which balances them by the latency inside that their Liberty views give (``min_clock_tree_path`` and ``max_clock_tree_path``). After the tree the constraints are read again with ``::clock_tree_built`` set, which moves the port budgets to the registers' mean clock arrival, and setup and hold are repaired at SS and FF with a hold margin of 10 ps.

Every figure below is timed in the functional mode with 5% OCV on cells and nets, 10% on the RAMs, estimated wires, and the slice views named in each run. They are estimates, because nothing is routed, the RAM views are typical only and the slice is not yet routed.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views and change
     - Setup WNS SS (ps)
     - TNS (ps)
     - Hold SS / FF / TT (ps)
     - Cells
   * - 1
     - views of the placed slice
     - -669.6
     - -7,331
     - -117.9 / -98.2 / -107.2
     - 19,992
   * - 2
     - views of the slice's clock tree stage, RAMs on the nearest leaf net
     - -145.1
     - -1,413
     - +17.9 / +10.1 / +15.7
     - 17,756
   * - 3
     - reset delays from the clock's own edge, a leaf buffer copy for each RAM
     - -81.5
     - -527
     - +17.9 / +10.0 / +15.7
     - 17,697
   * - 4
     - scan inputs gated by ``test_mode`` at their ports
     - +51.0
     - 0
     - +21.3 / +10.0 / +14.9
     - 17,399

Causes and fixes
----------------

The placed slice has no clock tree, so its view gives ``core_clk`` a pin capacitance of 1.27 pF and no latency inside. In run 1 each slice pin got a ``BUFx16f`` of its own that reached it with 1,290 ps of slew, and the builder balanced every other sink to that, 34 levels deep, for a latency of 671 to 835 ps. Hold repair stopped at its buffer limit (3,876 buffers). The placed views cannot serve the top's tree. Until the routed slice writes its views, runs 2 to 4 read views written, in a scratch session outside the project, from the slice's clock tree database (core_clk pin 10.8 fF, 136 to 232 ps inside at SS), and every figure of these runs rests on them.

In run 2 the top's flip-flops, balanced against the slices' latency inside, came to about 420 ps at SS. The reset inputs took their delay from the registers' mean arrival, so ``core_rst_n`` started 430 ps late against a bound that ignores clock latency, and missed by up to 145 ps at the slices' reset pins and the top's reset synchronizer. Since that bound ignores the latency at both ends, the reset delays now count from the clock's own edge, which keeps the 470.5 ps budget for the wire. Run 2 also hung the RAMs on leaf nets, and a latency-table RAM 129 um from its leaf saw 278 ps of slew at TT. A copy of the leaf buffer beside each RAM brought that to 54.5 ps at most.

Run 3 then missed by 81.5 ps from the east-edge scan inputs to slice 0's scan pins, timed in func because the ``SI`` setup of a scan flip-flop holds whatever ``scan_en`` is. The port's delay counts from the top's mean arrival (418 ps at SS), while slice 0's clock pin is reached at 178 ps and its view asks for -18.6 ps of setup there, so the 450 um wire had 172 ps of the budget and needed 253. Like the scan outputs, every scan input is now gated by ``test_mode`` at its port, so it is constant in func and carries data only in shift. Run 4 meets in both modes. Its worst setup ends are a clock gate enable in the builder (+51.0 ps) and the egress of slice 2 (+60.2 ps).

Clock tree of run 4
-------------------

.. list-table:: Clock arrival at the sinks, midway between early and late (ps)
   :header-rows: 1

   * - Clock, corner
     - Flip-flops, least / mean / most
     - RAMs, least / mean / most
     - Slice pins
     - Inside the slice (view)
   * - core_clk, SS
     - 363.6 / 372.0 / 397.2
     - 389.6 / 398.6 / 407.0
     - 147.9 to 180.4
     - 136.2 to 252.1
   * - core_clk, FF
     - 208.7 / 227.0 / 249.1
     - 228.1 / 240.4 / 254.9
     - 97.3 to 124.9
     - 88.1 to 171.2
   * - core_clk, TT
     - 264.7 / 279.4 / 302.6
     - 286.6 / 297.8 / 310.2
     - 115.2 to 144.0
     - 105.2 to 202.4
   * - ring_clk, SS
     - 146.5 / 147.7 / 150.6
     -
     -
     -
   * - ring_clk, FF
     - 84.8 / 86.7 / 88.7
     -
     -
     -

The ``core_clk`` tree has 260 buffers in 9 levels and the ``ring_clk`` tree 17 in 4. The flip-flops of ``core_clk`` lie within 34 ps of each other at SS, and no port register is further than 25 ps from the mean, against sign-off's 47 ps. The worst slew at a sink's clock pin is 54.5 ps at TT (``u_slice3/core_clk``), and 135 ps on the root net inside the tree, where the root buffer drives the four slice leaves along 270 um. Hold repair added 847 buffers, and the worst hold is +10.0 ps at FF, +17.5 ps at the RAMs' inputs and +11.3 ps at the slices' inputs.

Routed slice views
------------------

Once the routed slice wrote its views (``core_clk`` pin 9.1 fF, 131.5 to 207.5 ps inside at SS), the top was built again on them. The tree then balanced each slice pin against the latest flip-flop inside, so the top's registers came 39 ps after the slices' at SS, as flat timing showed. A ``BUFx2`` is now put ahead of each slice's clock pin after the tree, which moves the slices to the middle of their range (see the final record for the hold cells and flat timing on either side of it).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS SS (ps)
     - Hold SS / FF / TT (ps)
     - Clock pin slew TT (ps)
     - Cells
   * - 5
     - views of the routed slice
     - +25.0
     - +17.8 / +10.0 / +18.5
     - 52.4
     - 15,577
   * - 6
     - reset bound into the slices, port buffers kept, rows in the channels
     - +51.2
     - +18.2 / +10.0 / +18.2
     - 55.2
     - 15,064
   * - 7
     - one buffer ahead of each slice's clock pin
     - +45.9
     - +24.7 / +9.9 / +17.5
     - 42.2
     - 16,142

In run 7 the ``core_clk`` tree has 257 buffers in 9 levels and the ``ring_clk`` tree 19 in 4. After routing, sign-off measured a mean ``core_clk`` arrival of 343.7 ps at SS, 56.9 ps between the earliest and latest register, port registers within 19.7 ps of the mean (limit 47 ps) and 39.4 ps of clock slew at TT (limit 60 ps).

Not checked
-----------

The shift mode's tree is the functional one, and its clock figures were read only at sign-off.
