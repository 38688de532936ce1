Release 1.1
===========

Release 1.1 is commit 1b836cc, run from a fresh clone of it with an empty ``build/`` on this machine (15 cores). The RTL is the frozen RTL of commit 4653937, and the constraints and the bench are those of release 1.0 (the bench as locked at commit 9852fa1). Layouts ran at their default thread counts, eight for the slice and four for the top, at which they repeat exactly: the clone's final DEF, netlist and parasitics of both levels equal those of the working tree on which the figures were first recorded.

What changed against release 1.0 (commit 542c5c3): the outline of both levels (``doc/plan.rst``, *Sizing and freeze*; ``runs/dsk_top_outline.rst``), the slice's register files on the root of its clock tree (``runs/dsk_slice_hold.rst``), the top's hold repaired on the routed top instead of at global route (``runs/dsk_top_hold.rst``), and the project's floorplan check of the top's die.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Command
     - Threads
     - Time
     - Result
   * - ``make signoff SIGNOFF_FLAGS="--record -j 8"``
     - sign-off 8, layouts 8 and 4
     - 45.1 min
     - ``dsk_slice`` SIGNOFF PASS, 29 checks; ``dsk_top`` SIGNOFF PASS, 30 checks; own checks 5 of 5; ``runs/signoff.csv`` unchanged, the tree clean
   * - ``signoff run signoff/dsk_slice.toml --release -j 3 --out build/signoff/dsk_slice_release``, on cores 0 to 3
     - 3
     - 31.2 min
     - SIGNOFF PASS, 30 checks, record 22 of 22, goals 1 of 1 (``die_area_um2`` 11,239, at most 11,250)
   * - ``signoff run signoff/dsk_top.toml --release -j 8 --out build/signoff/dsk_top_release``, on cores 4 to 14, beside it
     - 8
     - 29.9 min
     - SIGNOFF PASS, 31 checks, record 22 of 22, goals 6 of 6 (``die_area_um2`` 76,453, at most 88,000)
   * - ``make handoff``
     - 1
     - 0.7 min
     - 18 of 18 items, 27 files, 310.6 MB

``--record`` and ``--release`` cannot be given together, so the release runs followed the recorded runs on the same layouts, side by side, each in a folder of its own. In each whole run frozen, antenna (the kit has no antenna rules) and faults were not applicable, record was not applicable in the recorded runs, and levels in the slice's runs. The top's runs took 116.3 mW for each slice from the slice's run.

Figures against the record
--------------------------

Each release run's ``record`` check compared its figures with ``runs/signoff.csv``, allowing 2% (2% of the period for a slack). Both passed, 22 of 22 items each.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dsk_slice``, release
     - ``dsk_slice``, recorded
     - ``dsk_top``, release
     - ``dsk_top``, recorded
   * - ``bench_drops``
     - 0
     - 0
     - 0
     - 0
   * - ``bench_egress_extra_cycles``
     - 5
     - 5
     - 5
     - 5
   * - ``bench_egress_gbps``
     - 1700.3
     - 1700.3
     - 1700.3
     - 1700.3
   * - ``bench_late``
     - 0
     - 0
     - 0
     - 0
   * - ``bench_lookup_cycles``
     - 3
     - 3
     - 3
     - 3
   * - ``bench_window_end_ns``
     - 5897.7
     - 5897.7
     - 5897.7
     - 5897.7
   * - ``bench_window_start_ns``
     - 4013.7
     - 4013.7
     - 4013.7
     - 4013.7
   * - ``cell_area_um2``
     - 2217.94
     - 2217.94
     - 2077.01
     - 2077.01
   * - ``core_area_um2``
     - 10783.7
     - 10783.7
     - 75146.2
     - 75146.2
   * - ``die_area_um2``
     - 11238.7
     - 11238.7
     - 76453.1
     - 76453.1
   * - ``excepted_endpoints``
     - 6
     - 6
     - 406
     - 406
   * - ``exceptions``
     - 6
     - 6
     - 20
     - 20
   * - ``hold_slack_ns``
     - 0.009244
     - 0.009244
     - 0.006795
     - 0.006795
   * - ``max_delays_ns``
     - 0.941
     - 0.941
     - 15.941
     - 15.941
   * - ``period_ns``
     - 0.941
     - 0.941
     - 0.941
     - 0.941
   * - ``power_mw``
     - 116.334
     - 116.334
     - 498.622
     - 498.622
   * - ``setup_slack_ns``
     - 0.085241
     - 0.085241
     - 0.122681
     - 0.122681
   * - ``synth_cells``
     - 10782
     - 10782
     - 8930
     - 8930
   * - ``timed_endpoints``
     - 17781
     - 17781
     - 19286
     - 19286
   * - ``wire_length_um``
     - 118301
     - 118301
     - 370996
     - 370996

Own checks
----------

``make signoff`` ran the project's own checks after both whole runs, 5 passed and 0 failed:

- Flat timing of both final netlists with each slice copy's parasitics, one mode a session. func: setup +82.6, +282.6 and +232.7 ps and hold +21.0, +10.1 and +14.8 ps at SS, FF and TT. shift: setup +4,955.8, +5,473.2 and +5,286.1 ps, hold as in func.
- Four-state reset check, 8 seeds: 4,400 core and 824 to 826 ring cycles after reset each, 0 errors.
- Scan shift through every chain of the final netlists: slice 8 chains of 460 (3,680 flip-flops), top 40 chains (17,414 flip-flops, longest 460), 1,047 shift cycles, 0 errors each.
- Release check of both final netlists and GDS files: no ``fakeregfile_128x64``.
- SLVT share: slice 0.6% of 14,728 cells, top 3.7% of 15,337 (limit 28%).
- Floorplan and scan targets of both routed levels, 11 of 11 at the slice and 13 of 13 at the top: the top's die 76,453.1 um2 (at most 78,000) at 2.408 to 1 (2.4 to 2.6), channels between slices up to 9.88 um.

Hand-off set
------------

``make handoff`` found the views of both levels current, wrote each level's func and shift constraints against its final layout, and assembled ``build/handoff/``. It passed its 18 items: every input present, the views written from the current final files, the top built on the slice views and GDS of the set, both pin orders equal to ``views/``, stand-alone constraints (7,044 port budgets on reference registers in the top), scan chain lists (top 8 chains of its own, 366 to 367 and 127 on ``ring_clk``, and 32 through the slices in order, 17,414 flip-flops), each GDS holding its macros, the release check of 12 netlists, layouts, abstracts and timing models, and the manifest: 27 files, 310.6 MB, commit 1b836cc142fd with a clean tree.

Open
----

- The top's share of the paths into and out of the slices exceeds what the slices' port budgets leave it (link 73.6 of 24 ps, egress 136.2 of 50 ps, register paths 570.4 and 544.4 of 470.5 ps); every sum holds with at least 128.5 ps of setup slack on the slices' views and +82.6 ps flat. The link and egress port buffers are ``HB1xp67`` delay cells, as in release 1.0 (``runs/dsk_top_outline.rst``, review findings R16 to R18).
- The top's mutant 4 and the control survivors 106 and 108 survive, within the bars (``runs/dsk_top_function.rst``); the slice's survivor 17 likewise (``runs/dsk_slice_function.rst``).
- The memory views are typical only, so timing, power and drop through the memories are estimates, and the items of ``doc/integration.rst`` (*Not checked*) were not checked.
