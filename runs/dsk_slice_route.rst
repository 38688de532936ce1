Slice routing, hold repair on the routed slice and hand-off
============================================================

The slice was taken from its clock tree to the final layout with ``make views-slice``: global
route with repair of slew, load and setup at its parasitics (``make grt-slice``), detailed
route on M2 to M6 and fill cells (``make route-slice``), hold repair on the routed slice at
its extracted parasitics (``make eco-slice``, ``flow/dsk_slice/eco.tcl``), the final
database, DEF, netlist, GDS and one SPEF a corner (``make final-slice``), and the views for
the top. From the floorplan the whole chain took just over two minutes on eight cores, and a
second run from the floorplan gave the same DEF. Figures are from
``flow/dsk_slice/report_timing.tcl`` (functional mode, setup at SS, hold at SS and FF), then
from sign-off.

Register files too close for the router
---------------------------------------

The first detailed route ended with 26 spacing markers, all between the obstructions of two
register files. Neighbouring columns stood 0.01 um apart on M1 to M3, and the two halves of a
bank 0.032 um apart on M4:

.. code-block:: text

   Violations left: 8 Metal Spacing on M4, 6 Metal Spacing on M1, 6 Metal Spacing on M2, 6 Metal Spacing on M3.
   violation type: Metal Spacing
	srcs: inst:g_link\[0\].u_link.u_delay_line.g_bank\[1\].u_low.u_macro inst:g_link\[1\].u_link.u_delay_line.g_bank\[0\].u_low.u_macro
	bbox = (27.3140, 24.3840) - (27.3240, 52.3840) on Layer M1

``flow/dsk_slice/columns.tcl`` now keeps register files at least 0.1 um apart in both
directions, and every detailed route since has ended with none.

Hold at global route
--------------------

The flow's repair at global route kept padding hold where it barely mattered. With a margin
it pads every end within the margin, and with none it still pads ends that meet narrowly,
against coupling that sign-off does not count. Most of those ends meet hold at the extracted
parasitics. So the global route repairs slew, load and setup only (``pre_grt.tcl`` takes
hold out of it), and hold is repaired once on the routed slice. Leaving out the whole repair
at global route cost setup instead: 17.9 ps at global route and 39.7 ps routed, against
95.7 ps and 107.0 ps with it.

.. list-table::
   :header-rows: 1

   * - Hold repair at global route
     - Ends missing the margin
     - Cells added there
     - Setup slack at global route
     - Hold at global route, FF
   * - 10 ps margin, buffers only
     - 274
     - 775
     - 117.3 ps
     - 10.1 ps
   * - 10 ps margin, delay cells
     - 67
     - 677
     - 120.8 ps
     - 10.1 ps
   * - no margin
     - 0 (384 padded)
     - 407
     - 121.2 ps
     - 8.1 ps
   * - margin just under 0, present placement
     - 2
     - 293
     - 87.2 ps
     - 6.3 ps
   * - none, global route repair left out
     - not run
     - 0
     - 17.9 ps
     - 4.8 ps
   * - none, slew, load and setup repaired (present)
     - not run
     - 0
     - 95.7 ps
     - -4.4 ps

The first three rows were run on the placement before the register files were moved apart.
Global routing ended without overflow on every run. On the present one:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 2663 tracks on 1633 gcell edges, 520 edges short of tracks.
   [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   Total           991006        208997           21.09%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (66.1, 58.1) (68.4, 60.4) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.

The tightest area lies in the middle of link 2's channel between its register files. The
picture of the routed slice shows the link words running north through the channels on M5,
and M3 and M5 carry two thirds of the wire.

Hold on the routed slice
------------------------

The first routed slice missed hold at sign-off on five ends, all inputs from the top's
registers (``fabric_latency``, ``chip_time``) into their registers by the north pins:

.. code-block:: text

   fail hold/func/FF: -0.005086 ns (at least 0), fabric_latency[12] to latency[12]$_DFF_P_/D; 5 of 8428 endpoints miss, by 0.01188 ns in all
     0.0939 ^ g_link[1].u_link.w0_word[81]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
     0.1100 ^ latency[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The input budgets count from the register nearest the mean clock arrival, and these
registers are clocked 16 ps after it. The global route's estimate had them met by 3 ps or
more. ``eco.tcl`` reads the routed slice with its extracted parasitics and the layout
flow's constraints behind the tree, repairs slew, load and hold, places the new cells
legally, takes the wires off every net whose pins were added, moved or resized, and routes
them again. Run with the repair's default padding, it added 504 cells for 11 ends, so it now
mends the ends under the margin alone. A margin of 5 ps, for the 2 ps that sign-off read
below the routed report on the same layout, left 5.0 ps at sign-off. Flat timing of a top
reads hold inside a block 4 to 6 ps worse than the block alone, so the margin is now 10 ps:

.. code-block:: text

   worst slack min -4.42
   [INFO RSZ-0046] Found 64 endpoints with hold violations.
   [INFO RSZ-0132] Resized 10 instances.
   [INFO RSZ-0032] Inserted 55 hold buffers.
   [INFO FLW-0951] 130 nets routed again

.. list-table::
   :header-rows: 1

   * - Routed hold repair
     - Cells added or resized
     - Hold, report (SS / FF)
     - Hold at sign-off (FF)
   * - none
     - 0
     - -0.4 / -4.4 ps
     - -5.1 ps at 5 ends, on an earlier placement
   * - 5 ps margin
     - 6 added, 2 resized
     - 17.5 / 5.8 ps
     - 5.0 ps
   * - 10 ps margin (present)
     - 55 added, 10 resized
     - 21.4 / 10.0 ps
     - 9.0 ps

Sign-off
--------

``signoff run signoff/dsk_slice.toml --only slack,electrical,clocks`` and
``--only routing,antenna,placement,macros,grid`` on the final DEF and GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the routed repair
     - Present
   * - slack
     - FAIL: hold -5.1 ps at FF, 5 ends, both modes
     - PASS, 45 items: setup 112.7 ps (SS), hold 9.0 ps (FF, a scan path into an SI pin)
   * - electrical
     - PASS
     - PASS, 13 items
   * - clocks
     - PASS
     - PASS, 10 items: clock-pin slew 36.5 ps at TT, port registers within 7.8 ps of the mean
   * - routing
     - not run
     - PASS, 6 items: no opens, shorts or rule markers, nothing above M6
   * - placement, macros, grid
     - not run
     - PASS, 4, 7 and 7 items
   * - antenna
     - not run
     - N/A, the kit has no antenna rules

Sign-off reads a mean clock latency of 164.1 ps at SS and a skew of 15.2 ps. The routed netlist
(``make equivalence-slice SLICE_EQ_STAGE=final``) was proved equal to the RTL with ``scan_en`` at 0.

Hand-off views
--------------

``make views-slice`` writes the abstract (``views/dsk_slice.lef``, 966 signal pins and the M6
supply straps), one timing model a corner (``dsk_slice_slow.lib``, ``_fast.lib``,
``_typical.lib``, each in a session with that corner alone and the functional constraints
without the outside driver, with the tree's port budgets), the pin order
(``dsk_slice_pins.tsv``) and the constraint files, all under ``build/dsk_slice/views/``. The
final database, DEF, netlist, GDS and SPEF stand under ``build/dsk_slice/final/``. The kit's
extraction rules hold one model, so the three SPEF files carry the same values.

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
   * - placed
     - 0 (worst slack 119.1 ps)
     - 0
     - 8.1 ps, ideal clocks
     - not run
     - not routed, placement legal
     - 15,759 cells, 54.9% of 10,771 um2
   * - clock tree
     - 0 (26.3 ps)
     - 0
     - 22.1 ps SS, 10.0 ps FF
     - not run
     - not routed, placement legal
     - 17,218 cells, 56.3%
   * - global route
     - 0 (95.7 ps)
     - 0
     - -1.3 ps SS, -4.4 ps FF, not repaired
     - 0 (103% in the tightest area)
     - not routed
     - 17,218 cells, 56.3%
   * - detailed route and fill
     - 0 (107.0 ps)
     - 0
     - -0.4 ps SS, -4.4 ps FF
     - 0
     - 0 markers
     - 17,218 cells, 56.3%
   * - routed hold repair, final
     - 0 (107.0 ps; sign-off 112.7 ps)
     - 0
     - 21.4 ps SS, 10.0 ps FF (sign-off 19.4 ps SS, 9.0 ps FF)
     - 0
     - 0 markers (sign-off routing PASS)
     - 17,273 cells with 1,385 hold cells, 56.3%

Not checked
-----------

DRC and LVS by the kit's decks, static IR drop, power and the function and equivalence
checks of sign-off were not run. Timing through the register files rests on their typical
view, so those figures are estimates. Crosstalk is not analysed. The abstract was not read
back into the top's flow here.
