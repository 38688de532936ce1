Top routing
===========

This record covers the global and detailed routing of ``dsk_top`` (``make grt-top``, ``make route-top``). Global routing is followed by repair of slew, load, setup and hold on its wires at SS and FF. Fill cells of every flavour are placed before detailed routing, which routes signals on M2 to M7 with the cells' pins on M1 and leaves M8 and M9 to the supply mesh. The route stage's timing reads parasitics extracted with the kit's rules.

The runs below used the slice views written from the slice's clock tree database (see the clock tree record), so their timing is an estimate. The RAM views are typical only.

RAM pins
--------

The first global route stopped before it started (DRT-0073): none of the 1,112 pins of the eight RAMs had an access point. Their pins are M4 stubs on one edge, on a 0.288 um pitch, and the floorplan had put the RAMs 0.012 um off the M4 track grid, so every pin lay between two tracks. The floorplan now lowers the RAM row to the first height at which the lowest signal pin lies on an M4 track (0.012 um), and every pin found access. A first try had taken the lowest M4 shape of the RAM, which is a supply pin off that grid, and left the row where it was.

Buffering against neighbours
----------------------------

The router's repair after global route also buffers nets against switching neighbours, which no limit of the sign-off asks for. It found 6,732 nets into or over the slices that it wanted sharper, and put 7,894 buffers on 7,390 nets, up to seven in a row on one egress bit between slice 2's pin and the north edge. That took the top from 17,399 to 27,268 cells and cost setup time (WNS -8.9 ps at SS). With these cures turned off from the floorplan on, the same repair added 35 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Buffers of the repair after global route
     - Cells
     - Setup WNS SS (ps)
     - Hold FF (ps)
   * - 1
     - as after the clock tree
     - 7,894
     - 27,268
     - -8.9
     - +1.5
   * - 2
     - cures against neighbours turned off
     - 35
     - 19,035
     - +68.0
     - +10.2

Results of the last run
-----------------------

Global routing converged in 8 rounds with 147 gcell edges over their adjusted capacity by 157 tracks, each with free tracks left, and none of the die over 100%. The tightest place, at 103% of what detailed routing can fill, lies at the pin edge of a latency-table RAM (387.6, 179.0 um). Hold repair on the global routes added 1,702 buffers at FF, after 929 at the clock tree. Detailed routing ended with 0 violations after 8 rounds and 404,435 um of signal wire (M2 to M7).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - TNS (ps)
     - Hold SS / FF / TT (ps)
     - Overflow
     - DRC
     - Cells
   * - global route
     - +86.3 (repair), +78.5 (report)
     - 0
     - +28.1 / +10.4 / +17.9
     - 157 tracks on 147 edges, all with free tracks
     -
     - 18,755
   * - detailed route
     - +67.5
     - 0
     - +21.4 / +5.9 / +12.0
     -
     - 0
     - 18,755

Cells exclude taps and fill. On extracted wires hold at FF came out 4.5 ps under the 10 ps margin that repair had kept at global route, and still positive. The scan shift mode meets setup by 5.0 ns and has the same worst hold.

Routed slice views
------------------

The top was routed again on the routed slice's views, and later with rows kept in the channels between the slices (see the final record). The last run converged at global route with 97 gcell edges over their adjusted capacity by 102 tracks, all with free tracks, at most 105% at the flow-table RAMs' pin edge (63.8, 182.4 um), and detailed routing again ended with 0 violations, on 396,857 um of wire. Sign-off's routing check passed on its DEF.

Not checked
-----------

KLayout's DRC of the merged GDS was not run here.
