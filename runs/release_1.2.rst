Release 1.2
===========

Release 1.2 is commit 12ad37e. Its layouts come from commit a0ec028, run from a fresh clone with an empty ``build/`` on this machine (15 cores), and 12ad37e adds only the figures that run recorded. The RTL is the frozen RTL of commit 4653937, the outline is release 1.1's, and the bench is the one locked at commit 9852fa1. Layouts ran at their default thread counts, eight for the slice and four for the top, at which they repeat exactly: the clone's final DEF and netlist of both levels, and the top's parasitics and timing views, equal those of the working tree on which the candidate (run M of ``runs/dsk_top_budgets.rst``) was first built.

What changed against release 1.1 (commit 1b836cc): the port buffers of both levels, the slice's port budgets and output loads, the top's repairs against those budgets, the soft placement blockages in the top's channels, and the project's checks of port cells and budgets (``doc/plan.rst``, *Timing budgets*; ``runs/dsk_top_budgets.rst``).

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Threads
     - Time
     - Result
   * - ``make signoff SIGNOFF_FLAGS="--record -j 8"`` at a0ec028
     - sign-off 8, layouts 8 and 4
     - 44.4 min
     - ``dsk_slice`` SIGNOFF PASS, 29 checks; ``dsk_top`` SIGNOFF PASS, 30 checks; own checks 5 of 5; ``runs/signoff.csv`` rewritten (13 figures changed), committed as 12ad37e
   * - ``signoff run signoff/dsk_slice.toml --release -j 3 --out build/signoff/dsk_slice_release`` at 12ad37e, on cores 0 to 3
     - 3
     - 29.4 min
     - SIGNOFF PASS, 30 checks, record 22 of 22, goals 1 of 1 (``die_area_um2`` 11,239, at most 11,250)
   * - ``signoff run signoff/dsk_top.toml --release -j 8 --out build/signoff/dsk_top_release`` at 12ad37e, on cores 4 to 14, beside it
     - 8
     - 29.0 min
     - SIGNOFF PASS, 31 checks, record 22 of 22, goals 6 of 6 (``die_area_um2`` 76,453, at most 88,000)
   * - ``make handoff``
     - 1
     - 0.7 min
     - 18 of 18 items, 27 files, 314.4 MB, manifest at commit 12ad37e39873 with a clean tree

``--record`` and ``--release`` cannot be given together, so the release runs followed the recorded run on the same layouts, after the figures were committed, side by side, each in a folder of its own. In each whole run frozen, antenna (the kit has no antenna rules) and faults were not applicable, record was not applicable in the recorded runs, and levels in the slice's run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsk_slice``, release 1.1
     - ``dsk_slice``, release 1.2
     - ``dsk_top``, release 1.1
     - ``dsk_top``, release 1.2
   * - setup slack
     - +85.2 ps
     - +104.6 ps
     - +122.7 ps
     - +107.6 ps
   * - hold slack
     - +9.2 ps
     - +2.3 ps (shift, FF; +8.7 ps functional)
     - +6.8 ps
     - +7.9 ps
   * - cell area
     - 2,217.9 um2
     - 2,252.1 um2
     - 2,077.0 um2
     - 2,238.2 um2
   * - power at TT
     - 116.3 mW
     - 116.7 mW
     - 498.6 mW
     - 500.2 mW
   * - static drop, VDD / VSS
     - 0.74 / 0.75%
     - 0.74 / 0.70%
     - 1.35 / 1.73%
     - 1.36 / 1.73%
   * - wire length
     - 118,301 um
     - 118,067 um
     - 370,996 um
     - 387,904 um
   * - clock skew, clock-pin slew
     -
     - 37.9 ps, 35.9 ps
     -
     - 43.1 ps, 42.8 ps
   * - the longest maximum delay
     - 941 ps
     - 200 ps (the reset path)
     - 15,941 ps
     - 15,941 ps

The slice's least hold slack is the removal check of its reset synchronizer in shift at FF, from ``core_rst_n``, which the tester drives in scan modes; the functional mode's is +8.7 ps. Flat timing across both netlists (``make flat-timing``): setup +92.1 ps and hold +10.1 ps in func, +5,068.1 ps and +10.1 ps in shift.

Budgets and ports
-----------------

``make budgets-top`` on the final top, in ``make signoff-own``:

.. code-block:: text

   budget: final func link max: top's share 71.1 ps, at most 110.0 (u_slice3/link_data[238]), margin 38.9 ps
   budget: final func link min: top's share -11.1 ps, at least -25.0 (u_slice0/link_data[18]), margin 13.9 ps
   budget: final func to slice max: top's share 373.4 ps, at most 420.0 (u_slice0/fabric_latency[12]), margin 46.6 ps
   budget: final func to slice min: top's share 22.8 ps, at least 10.0 (u_slice2/fabric_latency[3]), margin 12.8 ps
   budget: final func from slice max: top's share 349.5 ps, at most 375.0 (u_slice3/cfg_read_data[9]), margin 25.5 ps
   budget: final func from slice min: top's share -4.6 ps, at least -20.0 (u_slice1/probe_latency[0]), margin 15.4 ps
   budget: final func egress max: top's share 62.5 ps, at most 80.0 (u_slice2/egress_data[4]), margin 17.5 ps
   budget: final func egress min: top's share 12.7 ps, at least -5.0 (u_slice2/egress_data[312]), margin 17.7 ps
   budget: final shift scan in max: top's share 655.5 ps, at most 1000.0 (u_slice0/scan_in[0]), margin 344.5 ps
   budget: final shift scan in min: top's share 58.4 ps, at least 20.0 (u_slice3/scan_in[7]), margin 38.4 ps
   budget: final shift scan out max: top's share 716.7 ps, at most 1000.0 (u_slice0/scan_out[1]), margin 283.3 ps
   budget: final shift scan out min: top's share 56.0 ps, at least 35.0 (u_slice3/scan_out[6]), margin 21.0 ps

``make budgets-selftest`` on the same top caught 12 of 12 cut allowances, each on its own group alone. ``scripts/port_cells.py`` passed at both levels (``PASS ports dsk_slice`` and ``PASS ports dsk_top``); the cells are listed in ``doc/integration.rst``. Hold cells (``make hold-cells``): 1,372 in the slice (18 at its outputs) and 1,041 in the top (none on link pins), 6,529 for the block against 6,034 in release 1.1.

Not run
-------

- Release 1.1 was not rebuilt from its commit for this release.
- The slice's output loads in the release layout were not measured against its 25 and 35 fF.
- The view timing in ``doc/integration.rst`` was read from the working tree's views; the clone's SS and FF views of the top equal them but for their dates.
