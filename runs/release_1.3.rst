Release 1.3
===========

Release 1.3 is commit fe8b53a. Its layouts come from commit 91748ce, run from a fresh clone with an empty ``build/`` on this machine (15 cores), and fe8b53a adds only the figures that run recorded; the commits between change the port-group report, the load report's printout and documents, none of them an input of a layout or of sign-off. The RTL is the frozen RTL of commit 4653937, the outline is release 1.1's, and the bench is the one locked at commit 9852fa1. Layouts ran at their default thread counts, eight for the slice and four for the top, and at the default grade, 1062.

What changed against release 1.2 (commit 12ad37e): the speed grade 1125 at 0.888 ns, with its two sign-off configurations, design files and locked limits; the period from one table in the constraints and the flow; the top's load on each slice output, measured and held by the top's ECO; flat timing, sign-off and the hand-off constraints at both periods (``runs/dsk_grade_1125.rst``, ``doc/plan.rst``, *Timing budgets*).

The slice is release 1.2's: its final DEF, netlist, parasitics and views are byte-equal to those of release 1.2's clean-checkout build, and its GDS differs only in its dates. The top is release 1.2's up to its routed database before the ECO; the ECO added seven buffers on the slices' read bus and routed 151 nets again against 137. The clone's final DEF, netlist and parasitics of both levels equal those of the working tree on which the load fix was first built.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Threads
     - Time
     - Result
   * - ``make signoff SIGNOFF_FLAGS="--record -j 8"`` at 91748ce, on cores 0 to 11
     - sign-off 8, layouts 8 and 4
     - 91.9 min
     - ``dsk_slice``, ``dsk_slice_1125``, ``dsk_top`` and ``dsk_top_1125`` SIGNOFF PASS (29, 29, 30 and 30 checks); own checks 6 of 6; ``runs/signoff.csv`` rewritten (the 20 rows of each 1125 configuration added, 4 of the top's changed), committed as fe8b53a
   * - ``signoff run signoff/dsk_slice.toml --release -j 3 --out build/signoff/dsk_slice_release`` at fe8b53a, on cores 0 to 2
     - 3
     - 38.1 min
     - SIGNOFF PASS, 30 checks, record 22 of 22, goals 1 of 1 (``die_area_um2`` 11,239, at most 11,250)
   * - ``signoff run signoff/dsk_slice_1125.toml --release -j 3 --out build/signoff/dsk_slice_1125_release``, on cores 3 to 5, beside it
     - 3
     - 38.3 min
     - SIGNOFF PASS, 30 checks, record 22 of 22, goals 1 of 1
   * - ``signoff run signoff/dsk_top.toml --release -j 4 --out build/signoff/dsk_top_release``, on cores 6 to 9, beside them
     - 4
     - 69.8 min
     - SIGNOFF PASS, 31 checks, record 22 of 22, goals 6 of 6 (``bench_egress_gbps`` 1,700.3, at least 1,700; ``die_area_um2`` 76,453, at most 88,000); levels read ``build/signoff/dsk_slice/report.json``
   * - ``signoff run signoff/dsk_top_1125.toml --release -j 4 --out build/signoff/dsk_top_1125_release``, on cores 10 to 13, beside them
     - 4
     - 70.6 min
     - SIGNOFF PASS, 31 checks, record 22 of 22, goals 6 of 6 (``bench_egress_gbps`` 1,801.8, at least 1,800; ``die_area_um2`` 76,453, at most 76,500); levels read ``build/signoff/dsk_slice_1125/report.json``
   * - ``make handoff``
     - 1
     - 1.0 min
     - 26 of 26 items, 29 files, 316.3 MB, the functional constraints of both grades, manifest at commit fe8b53af6742 with a clean tree

CI (``.ci/run`` on a clean clone of commit 08dedc1 with an empty HOME) passed 5 of 5 steps in 20.8 min, the project's check self-test 48 of 48, against 806 s (13.4 min) for release 1.2's landing. The lock, design and bench groups of the two grade 1125 configurations take about 6 of the added minutes (bench 164 s and 158 s).

``--record`` and ``--release`` cannot be given together, so the release runs followed the recorded run on the same layouts, after the figures were committed, side by side, each in a folder of its own. Each top's levels check read its own grade's recorded slice run (``build/signoff/dsk_slice/report.json`` and ``build/signoff/dsk_slice_1125/report.json``, both PASS on the same GDS). In each whole run frozen, antenna (the kit has no antenna rules) and faults were not applicable, record was not applicable in the recorded runs, and levels in the slices' runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsk_slice``
     - ``dsk_slice_1125``
     - ``dsk_top``
     - ``dsk_top_1125``
   * - core period
     - 0.941 ns
     - 0.888 ns
     - 0.941 ns
     - 0.888 ns
   * - setup slack
     - +104.6 ps
     - +51.6 ps
     - +108.2 ps
     - +55.2 ps
   * - hold slack
     - +2.3 ps (shift, FF)
     - +2.3 ps
     - +7.9 ps
     - +7.9 ps
   * - bench workload
     - 1,700.3 Gb/s
     - 1,801.8 Gb/s
     - 1,700.3 Gb/s, goal 1,700
     - 1,801.8 Gb/s, goal 1,800
   * - power at TT
     - 116.7 mW
     - 123.6 mW
     - 500.2 mW
     - 530.1 mW
   * - static drop, VDD / VSS
     - 0.74 / 0.70%
     - 0.79 / 0.74%
     - 1.36 / 1.73%
     - 1.44 / 1.84%
   * - port-register skew, limit
     - 20.6 ps, 47.05 ps
     - 20.6 ps, 44.4 ps
     - 7.8 ps, 47.05 ps
     - 7.8 ps, 44.4 ps
   * - die area, goal
     - 11,239 um2, 11,250
     - 11,239 um2, 11,250
     - 76,453 um2, 88,000
     - 76,453 um2, 76,500
   * - the longest maximum delay
     - 200 ps
     - 200 ps
     - 15,941 ps
     - 15,888 ps

Cell area, wire length (118,067 um and 387,893 um), clock skew (37.9 and 43.1 ps) and clock-pin slew (35.9 and 42.8 ps) are the same in both grades. Flat timing across both netlists (``make flat-timing-1062`` and ``make flat-timing-1125``): setup +93.0 and +40.0 ps at SS and hold +10.1 ps at FF in func, +5,068.1 ps and +10.1 ps in shift in both. The top's worst path in both is the builder's comparison of path latencies.

Budgets, loads and ports
------------------------

``make budgets-top`` on the final top, in ``make signoff-own``; its shares do not depend on the period:

.. code-block:: text

   budget: final func link max: top's share 71.1 ps, at most 110.0 (u_slice3/link_data[238]), margin 38.9 ps
   budget: final func link min: top's share -11.1 ps, at least -25.0 (u_slice0/link_data[18]), margin 13.9 ps
   budget: final func to slice max: top's share 373.4 ps, at most 420.0 (u_slice0/fabric_latency[12]), margin 46.6 ps
   budget: final func to slice min: top's share 23.3 ps, at least 10.0 (u_slice2/fabric_latency[4]), margin 13.3 ps
   budget: final func from slice max: top's share 347.9 ps, at most 375.0 (u_slice3/cfg_read_data[9]), margin 27.1 ps
   budget: final func from slice min: top's share -4.6 ps, at least -20.0 (u_slice1/probe_latency[0]), margin 15.4 ps
   budget: final func egress max: top's share 62.5 ps, at most 80.0 (u_slice2/egress_data[4]), margin 17.5 ps
   budget: final func egress min: top's share 12.7 ps, at least -5.0 (u_slice2/egress_data[312]), margin 17.7 ps
   budget: final shift scan in max: top's share 655.5 ps, at most 1000.0 (u_slice0/scan_in[0]), margin 344.5 ps
   budget: final shift scan in min: top's share 60.3 ps, at least 20.0 (u_slice3/scan_in[7]), margin 40.3 ps
   budget: final shift scan out max: top's share 716.7 ps, at most 1000.0 (u_slice0/scan_out[1]), margin 283.3 ps
   budget: final shift scan out min: top's share 56.0 ps, at least 35.0 (u_slice3/scan_out[6]), margin 21.0 ps

``make slice-loads``, in ``make signoff-own``:

.. code-block:: text

   load: cfg_read_data: worst u_slice2/cfg_read_data[29] 31.079 fF at FF, limit 35.0 fF, margin 3.921 fF, 128 pins
   load: probe_*: worst u_slice0/probe_latency[0] 27.065 fF at FF, limit 35.0 fF, margin 7.935 fF, 116 pins
   load: event_*: worst u_slice2/event_drop 15.738 fF at FF, limit 35.0 fF, margin 19.262 fF, 12 pins
   load: egress_*: worst u_slice1/egress_data[396] 19.447 fF at FF, limit 25.0 fF, margin 5.553 fF, 1616 pins
   load: scan_out: worst u_slice2/scan_out[4] 15.725 fF at FF, limit 25.0 fF, margin 9.275 fF, 32 pins
   load: 1904 pins measured on 4 slice copies (8 with no sinks), 0 over their limit, 0 not measured

The eight pins with no sinks are ``probe_link[1:0]`` of each copy, which the top does not read. On release 1.2's top the same report failed on ``u_slice3/cfg_read_data[18]``, ``[23]`` and ``[27]`` at 35.4, 35.4 and 36.3 fF. ``make loads-selftest`` on this top caught 9 of 9 cases: a load cut on each group fails on that group alone, an unread form of ``set_load`` or none at all stops the report, and parasitics without one net fail on that pin.

``scripts/port_cells.py`` passed at both levels; the top's ECO added no cell at a port. SLVT: 0.5% of the slice's 14,786 cells and 13.6% of the top's 15,466. Hold cells (``make hold-cells``): 1,372 in the slice and 1,041 in the top, 6,529 for the block, as in release 1.2; the seven load buffers are not hold cells.

Not run
-------

- Release 1.2 was not rebuilt from its own commit; its layouts were timed from the build whose files equal its clean-checkout build's (``runs/dsk_grade_1125.rst``).
- No layout was closed by the flow at 0.888 ns (``make GRADE=1125``). Both grades are signed off on the layout closed at 0.941 ns.
- The slice's output minimums at the top's lightest loads (design review R37) are checked only through flat timing.
