Top outline for release 1.1: three outlines at the clock tree and global route
==============================================================================

Release 1.0's top is 468.558 by 187.38 um (87,798 um2, 2.50 to 1). Its height came from the
2.5 to 1 rule and the nearly square slice, not from its content: the strip above the slices
had 72 um of rows, 8.0% used at placement (``runs/dsk_top_place.rst``). Each outline below
took a slice of its own shape, laid out to its views with the slice's flow (eight threads),
and the top through the clock tree and global route (four threads). All three use the flow of
release 1.1: the register files' clock taps (``runs/dsk_slice_hold.rst``) and no hold repair
at global route (``runs/dsk_top_hold.rst``). The derivation of the chosen outline and the
floor is in ``doc/plan.rst`` (*Sizing and freeze*).

The outlines
------------

- **A**: the slice near the north pins' limit, 97.254 by 115.56 um (core 95.094 by 113.4 um,
  56.0%), and a strip only as high as its RAMs with their halo: the RAMs against the north edge
  reach down to the keep-out above the slices, and the strip's rows lie beside them.
- **B**: a wider slice, 102.06 by 110.16 um (core 99.9 by 108.0 um, 56.0%), and the top at
  2.6 to 1, which leaves 7.7 um of rows under the RAMs.
- **Chosen** (A with a band): A's slice, and 7.56 um of rows under the RAMs for the strip's
  east-west wires.

In all three the RAMs stand at the same places from the west and east ends, the chip-time
counter and probe collector in a region 80 um wide at the middle of the strip, and the egress
bits cross the strip straight north.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - Chosen
   * - die (um)
     - 429.03 x 170.64
     - 448.254 x 172.53
     - 429.03 x 178.2
   * - die area (um2), aspect
     - 73,209, 2.51
     - 77,337, 2.60
     - 76,453, 2.41
   * - strip (um of rows)
     - 44.55
     - 51.84
     - 52.11
   * - setup WNS at SS, clock tree / global route (ps)
     - +43.3 / +66.7
     - +48.5 / +89.8
     - +29.7 / +90.6
   * - hold endpoints repaired at the tree
     - 651
     - 1,292
     - 477
   * - hold buffers at the tree: ``link_data`` / scan / RAM inputs / other
     - 216 / 227 / 533 / 128
     - 856 / 199 / 321 / 141
     - 0 / 206 / 351 / 146
   * - overflow at global route (tracks, of which M6)
     - 4,452 (3,148)
     - 394 (265)
     - 570 (330)
   * - share of the die above what detailed routing can fill
     - 1.2%, tightest 125%
     - 0.1%, tightest 109%
     - 0.0%, tightest 107%
   * - cells at global route (without taps)
     - 15,541
     - 15,840
     - 14,878
   * - picture at global route
     - ``runs/images/outline_a.png``
     - ``runs/images/outline_b.png``
     - ``runs/images/outline_chosen.png``

Hold figures are from the repair's log at the tree (``RSZ-0046``, ``RSZ-0032``) and from
``flow/common/hold_cells.tcl`` on the tree's database; the global route repairs no hold.

Paths that the outline lengthens
--------------------------------

``make budgets-top BUDGET_STAGE=grt`` (``flow/dsk_top/report_budgets.tcl``) at the global
route's parasitics, for all four slices: the top's share of each path against what the
slice's port budget leaves it (``doc/plan.rst``, *Timing budgets*), then the worst setup slack
at SS and hold at FF of the group, in the top's timing on the slices' views, in ps. The link
paths' hold is that of the global route's estimate, which the routed top does not share
(``runs/dsk_top_hold.rst``).

.. list-table::
   :header-rows: 1

   * - Group (share allowed)
     - A: share, setup / hold
     - B: share, setup / hold
     - Chosen: share, setup / hold
     - Chosen, routed (``make budgets-top``)
   * - link port buffers (24)
     - 73.8, +238.3 / -6.3
     - 72.3, +263.5 / -14.8
     - 42.3, +254.8 / -26.7
     - 73.6, +242.6 / +10.1
   * - chip time, fabric latency, register access into a slice (470.5)
     - 611.6, +117.8 / +41.0
     - 636.7, +107.3 / +30.6
     - 616.8, +137.9 / +29.3
     - 570.4, +152.9 / +58.2
   * - probe reports, events, read data out of a slice (470.5)
     - 588.4, +147.7 / +17.3
     - 554.7, +144.7 / +37.9
     - 609.9, +132.4 / +37.7
     - 544.4, +199.6 / +39.8
   * - egress across the strip (50)
     - 191.8, +66.7 / +48.2
     - 158.4, +89.8 / +69.4
     - 148.5, +90.6 / +59.9
     - 136.2, +128.5 / +55.1

In every outline the top takes more than the slices' budgets leave it, and every sum still
holds, because the slices use far less than their share. The worst input is
``fabric_latency`` into slice 0 and the worst output goes from a slice to the ring target's
held read data at the west end. Two causes, not changed by this release:

- The link and egress port buffers are ``HB1xp67`` delay cells (1,690 of the link inputs and
  1,239 of the 1,703 output port buffers on the routed chosen top, and about as many in release
  1.0's top): the flow inserts ``BUFx2`` at global placement and its repair sizes them down,
  although the layout's list of cells not to use names them. One such cell takes 86 to 121 ps
  on an egress port.
- The register-access registers sit at the west end by the ring node and the latency and
  chip-time registers at the strip's middle, up to 340 um from the farthest slice.

Release 1.0's top, rebuilt from commit 542c5c3 in a worktree of its own (``make views-slice``,
then ``make final-top``: 17,906 cells and 14,877 in the slice, as released), gave the same
report at its final stage: link 113.3 ps (setup +198.7 ps), into a slice 533.5 ps (+203.7 ps),
out of one 509.8 ps (+262.9 ps), egress 145.7 ps (+137.2 ps). The narrower top shortens the
link and egress shares, and the register paths take 35 to 37 ps more of their half period.

Why the chosen outline
----------------------

A is the smallest, but the strip's east-west wires had only M6 over the RAM groups, since the
top routes nothing east to west over the slices: 3,148 of its 4,452 tracks of overflow are on
M6, at the RAM groups' logic channels (x from 60 to 120 um and 340 to 360 um) and under the
north edge, and 1.2% of the die is over what detailed routing can fill. An earlier pass of A
with hold repair at global route overflowed the same way (4,065 tracks). It was not routed.

B routes as release 1.0 did (394 tracks against release 1.0's 137, 0.1% of the die over) and
meets the 78,000 um2 target by 0.9%, but its wider slice takes 19.2 um of width, and the 2.6
to 1 limit then adds height that the content does not need.

The chosen outline gives A's slice the 7.56 um band under the RAMs that B's strip has: 570
tracks of overflow, most on M6 (330), 0.0% of the die over what detailed routing can fill.
It is 2% under B and 13% under release 1.0, and 0.1% above the floor that the plan derives.
It was taken through routing, the hold repair on the routed top and the final stage
(``runs/README.rst``): no routing violations, setup +100.8 ps at SS and hold +10.1 ps at FF
in the flow's report, 15,337 cells.
