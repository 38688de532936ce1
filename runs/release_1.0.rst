Release 1.0
===========

Release 1.0 is commit 542c5c3, run from a fresh clone of it with an empty ``build/`` on this machine (15 cores). The RTL is the frozen RTL of commit 4653937. Layouts ran at their default thread counts, eight for the slice and four for the top, at which they repeat exactly.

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
     - 58.5 min
     - ``dsk_slice`` SIGNOFF PASS, 29 checks; ``dsk_top`` SIGNOFF PASS, 30 checks; own checks 5 of 5
   * - ``signoff run signoff/dsk_slice.toml --release -j 3 --out build/signoff/dsk_slice_release``
     - 3
     - 34.5 min
     - SIGNOFF PASS, 30 checks, record 22 of 22, goals 1 of 1 (``die_area_um2`` 11,224, at most 11,250)
   * - ``signoff run signoff/dsk_top.toml --release -j 8 --out build/signoff/dsk_top_release``
     - 8
     - 42.2 min
     - SIGNOFF PASS, 31 checks, record 22 of 22, goals 6 of 6 (``die_area_um2`` 87,798, at most 88,000)
   * - ``make handoff``
     - 1
     - 1.0 min
     - 18 of 18 items, 27 files, 318.9 MB

``--record`` and ``--release`` cannot be given together, so the release runs followed the recorded runs on the same layouts, each in a folder of its own. The recorded runs rewrote ``runs/signoff.csv`` with the same figures, so the clone stayed clean and the release runs compared with the committed file. In each whole run frozen, antenna (the kit has no antenna rules) and faults were not applicable, record was not applicable in the recorded runs, and levels in the slice's runs. The top's recorded run took 116.4 mW for each slice from the slice's run.

Both layouts equal those of the working tree: the slice has 14,877 cells without its 2,396 taps, and the top 17,906 without taps, with no buffer ahead of any slice's clock pin (``runs/dsk_top_hold.rst``).

Figures against the record
--------------------------

Each release run's ``record`` check compared its figures with ``runs/signoff.csv``, allowing 2% (2% of the period for a slack).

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
     - 2249.7
     - 2249.7
     - 2315.9
     - 2315.9
   * - ``core_area_um2``
     - 10771
     - 10770
     - 86386
     - 86386
   * - ``die_area_um2``
     - 11224
     - 11224
     - 87798
     - 87798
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
     - 0.009039
     - 0.009039
     - 0.006603
     - 0.006603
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
     - 116.42
     - 116.42
     - 499.13
     - 499.13
   * - ``setup_slack_ns``
     - 0.11268
     - 0.11268
     - 0.096443
     - 0.096443
   * - ``synth_cells``
     - 10782
     - 10782
     - 8934
     - 8934
   * - ``timed_endpoints``
     - 17781
     - 17781
     - 19286
     - 19286
   * - ``wire_length_um``
     - 1.1842e+05
     - 1.1842e+05
     - 4.0127e+05
     - 4.0127e+05

Own checks
----------

``make signoff`` ran the project's own checks after both whole runs, 5 passed and 0 failed:

- Flat timing of both final netlists with each slice copy's parasitics, one mode a session. func: setup +81.1, +279.9 and +225.4 ps and hold +16.1, +6.8 and +13.3 ps at SS, FF and TT. shift: setup +5,245.4, +5,598.0 and +5,469.6 ps, hold as in func.
- Four-state reset check, 8 seeds: 4,400 core and about 825 ring cycles after reset each, 0 errors.
- Scan shift through every chain of the final netlists: slice 8 chains of 460 (3,680 flip-flops), top 40 chains (17,414 flip-flops, longest 460), 0 errors each.
- Release check of both final netlists and GDS files: no ``fakeregfile_128x64``.
- SLVT share: slice 2.1% of 14,877 cells, top 2.6% of 17,906 (limit 28%).
- Floorplan and scan targets of both routed levels, 11 of 11 each, channels between slices up to 9.94 um.

Hand-off set
------------

``make handoff`` found the views of both levels current, wrote each level's func and shift constraints against its final layout, and assembled ``build/handoff/``. It passed its 18 items: every input present, the views written from the current final files, the top built on the slice views and GDS of the set, both pin orders equal to ``views/``, stand-alone constraints (1,928 port budgets on reference registers in the slice, 7,044 in the top), scan chain lists (slice 8 chains of 460; top 8 chains of its own, 366 to 367 and 127 on ``ring_clk``, and 32 through the slices in order, 17,414 flip-flops), each GDS holding its macros, the release check of 12 netlists, layouts, abstracts and timing models, and the manifest. ``MANIFEST.tsv`` gives commit 542c5c3d52f5 with a clean tree.

Open
----

Nothing is open against the limits. The top keeps 332 more cells than before its grid change, from hold repair at global route on the link inputs (``runs/dsk_top_hold.rst``). The top's mutant 4 and the control survivors 106 and 108 survive, within the bars (``runs/dsk_top_function.rst``). The memory views are typical only, so timing, power and drop through the memories are estimates, and the items of ``doc/integration.rst`` (*Not checked*) were not checked.
