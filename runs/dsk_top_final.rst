Top final layout and flat timing
================================

This record covers the final files of ``dsk_top`` (``make final-top``), the flat timing of the top with its four slices (``make flat-timing``) and the sign-off checks of timing and layout that were run on them. The final stage writes ``build/dsk_top/final/dsk_top.odb``, ``.def``, ``.v``, the parasitics of each corner (``dsk_top_slow.spef``, ``_fast``, ``_typical``, one extraction, because the kit's rules hold one model) and ``dsk_top.gds``, merged with the slice's own layout. The RAMs have no layout and stay empty cells in the GDS.

Flat timing reads both levels' routed netlists, the top's parasitics and the slice's parasitics once for each copy (``read_spef -path u_sliceN``), and times each mode in a session of its own at SS, FF and TT, with 5% OCV and the 10% RAM derate. Any negative setup or hold slack fails it. Read flat, the constraints' mean clock arrival counts the slices' 14,792 flip-flops beside the top's 2,571, so the port budgets count from a different edge than in the top's own sign-off, where the slices are cells.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views and change
     - Setup WNS SS (ps)
     - Hold FF (ps)
     - Hold cells
     - Flat timing
   * - 1
     - views of the slice's clock tree stage
     - +67.5
     - +5.9
     -
     - func hold -4.9 at FF (lookup inputs)
   * - 2
     - views of the routed slice
     - +103.8
     - +3.9
     -
     - func setup -3.5 at SS (reset bypass in slice 0)
   * - 3
     - reset bound into the slices, port buffers kept, rows in the channels
     - +73.8
     - +10.0
     - 4,932
     - func hold -17.4 at SS (lookup inputs)
   * - 4
     - one buffer ahead of each slice's clock pin
     - +103.4
     - +10.2
     - 4,470
     - passes

Causes and fixes
----------------

Run 1 was timed on slice views written from the slice's clock tree stage, whose latency inside differed from the routed slice's. Flat, the slices' flip-flops came earlier than the top's, and the lookup inputs missed hold by 4.9 ps at FF. Run 2 rebuilt the top on the routed slice's views and met that, but flat timing found the reset's bound of one period broken by 3.5 ps inside slice 0: the bound of ``core_rst_n`` holds up to the bypass of the slice's reset synchronizer (an ``AO32`` that ``test_mode`` selects), 166 ps behind the slice's pin, which the slice's view does not hold, and the top took 308 ps from the port to slice 0 through weak repeaters. The flow's own constraints now bound ``core_rst_n`` to the slices' reset pins at the period less 200 ps, after which that endpoint met with 176 ps.

Sign-off on run 2 also found two ports without a buffer (``ring_in_data[15]`` and ``scan_in[7]``), whose port buffers setup repair had taken out, and its legality check stopped with an internal error (``vector::_M_range_check``). OpenROAD's ``check_placement`` indexes rows from the core's foot, and the floorplan had removed the rows beside the slices, which left the core's rows with a gap. Rows now stay in the channels between the slices, where the end caps serve as taps, and repairs keep every port buffer. Both checks pass since run 3.

In run 3 the top's flip-flops came 39 ps after the slices' at SS and 22 ps at FF, because the tree balances each slice pin against the latest flip-flop inside that its view gives (207 ps at SS), while most of them are clocked near the earliest (131 ps). Hold repair then put 3,501 delay cells on the egress bits, which the slices' early egress registers drive against a hold budget of 0 ps, and flat timing missed hold by 17.4 ps at the lookup inputs. Run 4 puts one ``BUFx2`` ahead of each slice's clock pin after the tree. Two of them had moved the slices 85 ps at SS, past the top's registers, and 4,779 delay cells went onto the link inputs instead. With one, the egress bits need none and the link inputs take 3,132, since inside the slice the link registers are clocked later than the egress registers. A slice whose link and egress registers met at one latency would spare most of these cells.

Last run
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - TNS (ps)
     - Hold SS / FF / TT (ps)
     - Overflow
     - DRC
     - Cells
   * - place
     - +48.2
     - 0
     - +33.2 (ideal clocks)
     - 0.10 at global placement
     -
     - 14,170
   * - clock tree
     - +45.9
     - 0
     - +24.7 / +9.9 / +17.5
     -
     -
     - 16,142
   * - global route
     - +86.1
     - 0
     - +23.7 / +10.5 / +17.2
     - 102 tracks on 97 edges, all with free tracks
     -
     - 18,870
   * - detailed route and final
     - +103.4
     - 0
     - +23.4 / +10.2 / +16.8
     -
     - 0
     - 18,870

Cells exclude taps (8,413), fill (107,580) and the 12 macros, and the cells, taps and macros use 61.0% of the 86,386 um2 core. Detailed routing ended with no violation and 396,857 um of signal wire on M2 to M7. Hold repair added 1,755 delay cells at the clock tree and 2,715 at global route.

.. list-table:: Flat timing of run 4 (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - TNS
     - Worst hold
   * - func
     - SS
     - +103.4
     - 0
     - +23.4
   * - func
     - FF
     - +275.9
     - 0
     - +10.0
   * - func
     - TT
     - +219.7
     - 0
     - +16.4
   * - shift
     - SS
     - +5,249.0
     - 0
     - +23.4
   * - shift
     - FF
     - +5,621.8
     - 0
     - +10.0
   * - shift
     - TT
     - +5,496.8
     - 0
     - +16.4

.. list-table:: Clock arrival at the sinks of run 4, midway between early and late (ps)
   :header-rows: 1

   * - Clock, corner
     - Flip-flops, least / mean / most
     - RAMs, least / mean / most
     - Slice pins
   * - core_clk, SS
     - 325.1 / 343.9 / 378.8
     - 362.3 / 377.7 / 394.7
     - 198.7 to 213.9
   * - core_clk, FF
     - 189.7 / 202.4 / 215.8
     - 210.5 / 219.0 / 229.9
     - 116.2 to 124.8
   * - core_clk, TT
     - 237.8 / 253.2 / 274.3
     - 265.4 / 276.0 / 289.0
     - 145.9 to 157.1
   * - ring_clk, SS
     - 132.6 / 135.3 / 137.4
     -
     -
   * - ring_clk, FF
     - 74.3 / 77.6 / 80.9
     -
     -

Sign-off
--------

The checks of timing and layout were run on run 4, on the configuration as it stands.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Items, figures
   * - slack
     - PASS
     - 42 of 42; setup +109.8 ps (func, SS), hold +9.7 ps (func, FF)
   * - electrical
     - PASS
     - 13 of 13
   * - clocks
     - PASS
     - 16 of 16; latency 343.7 ps at SS, skew 56.9 ps, port registers within 19.7 ps of the mean, clock slew 39.4 ps at TT
   * - placement
     - PASS
     - 4 of 4
   * - macros
     - PASS
     - 11 of 11
   * - routing
     - PASS
     - 6 of 6; 396,860 um of signal wire
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - grid
     - FAIL
     - 5 of 7; ``fed/VDD`` and ``fed/VSS``: no block pin and no ``power.sources``

The grid fails only because the configuration names no sources. A copy of it that also includes the bump table (``include = ["signoff/dsk_top.limits.toml", "flow/dsk_top/bumps.toml"]``) passed all 7 items of ``grid``. The slack check times the slices by their views, and flat timing covers the paths through them.

Not checked
-----------

Runs 3 and 4 were synthesized while ``rtl/dsk_top_builder.sv`` stood in the working tree in a form that no commit holds, so the top must be built again from the committed RTL before its layout is handed on. DRC and LVS of the merged GDS, the power and IR checks and the rest of sign-off were not run here. Every figure rests on the RAMs' typical-only views and is an estimate on those paths. The shift simulation passed on the final netlists of both levels (40 chains, 17,414 flip-flops, the longest 460).
