Release 1.5
===========

Release 1.5 is commit a4e7e98, the records commit of a52833b. Its four configurations give SIGNOFF PASS with nothing pending in the recorded run and in the release run. It adds spare cells to release 1.3's slice and to the top after ECO 1 by a scripted stage on their final layouts (``runs/spares.rst``), and hands the spare levels on beside releases 1.3 and 1.4. ``rtl/``, ``tb/``, ``eco/`` and every script that builds releases 1.3 and 1.4 are unchanged. The clean clone's release 1.3 slice and top and its top after ECO 1 were rebuilt by make, and their final DEFs equal those of the working build that release 1.4 was signed off on. Its spare slice and spare top equal the working tree's.

Commands
--------

All ran on a fresh clone in ``/var/cache/dsk-rel15/main`` with an empty ``build/`` at its start (15 cores, layouts at their default thread counts, eight for the slice and four for the tops, grade 1062).

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make signoff SIGNOFF_FLAGS="--record -j 7" SIGNOFF_JOBS=2``, first clone
     - bb1da49
     - stopped
     - without the specification's lock folder beside the clone, so the lock check did not apply; then stopped at the ECO's patch, which needs release 1.3's final top, which ``signoff-top`` did not yet build (fixed in a52833b)
   * - ``make signoff SIGNOFF_FLAGS="--record -j 7" SIGNOFF_JOBS=2``, second clone, with the lock folder beside it
     - a52833b
     - 33.3 min
     - layouts of the slice and the spare slice in 2.6 min; ``dsk_slice_spares`` and ``dsk_slice_1125_spares`` SIGNOFF PASS, 30 checks each. The tops' runs then stopped on a full disk (``OSError: [Errno 28] No space left on device``) after 16 and 15 checks had passed; old release clones were removed, 91 GB free
   * - ``make signoff-top SIGNOFF_FLAGS="--record -j 7" SIGNOFF_JOBS=2``, in that clone
     - a52833b
     - 36.2 min
     - release 1.3's top, the top after ECO 1 and the spare top rebuilt; ``dsk_top_spares`` and ``dsk_top_1125_spares`` SIGNOFF PASS, 31 checks each; 20 rows of each of the four configurations added to ``runs/signoff.csv``, committed as a4e7e98
   * - ``make signoff-checks``, in that clone
     - a52833b
     - 2.2 min
     - 7 of 7: flat timing of the spare levels at both periods, the four-state run of ECO 1's RTL, scan shift of the spare slice and the spare top, ``make signoff-own-spares`` (release check, SLVT share, floorplan, port cells, budgets, loads, spare checks, rerouted nets), the spare check's self-test
   * - ``signoff run signoff/NAME.toml --release -j 3`` for ``dsk_slice_spares`` and ``dsk_slice_1125_spares``, ``-j 4`` for ``dsk_top_spares`` and ``dsk_top_1125_spares``, all four side by side on cores 0 to 13, each with ``--out build/signoff/NAME_release``, in a second clone at a4e7e98 sharing the first's ``build/``
     - a4e7e98
     - 28.2 and 28.4 min (slices), 58.7 and 60.1 min (tops)
     - SIGNOFF PASS in all four, nothing pending: the slices with 31 checks each and the tops with 32, antenna and faults not applicable; record 22 of 22 in each, goals 1 of 1 (slices) and 6 of 6 (tops), levels passed (the tops read the recorded slice runs); DRC on 155 of the top's 774 windows; the mutants' survivors are release 1.4's (slice 17; top 4, 106 and 108)
   * - ``make handoff HANDOFF_CPUS=0-5`` in the first clone, then ``make handoff-files`` once that clone was brought to 1611000 with a clean tree
     - 1611000
     - 2.8 and 0.9 min
     - 63 of 63 items, 73 files, 875.1 MB: releases 1.3 and 1.4 and release 1.5's ``dsk_slice_spares`` and ``dsk_top_spares``, each with its spare list (303 and 752 cells, each in spare state in the handed netlist); manifest at 1611000 with a clean tree

Figures
-------

.. list-table:: Release 1.4's recorded runs against release 1.5's
   :header-rows: 1

   * -
     - Release 1.4, 1062 / 1125
     - Release 1.5, 1062 / 1125
   * - Slice setup at SS
     - +104.618 / +51.618 ps
     - +104.622 / +51.622 ps
   * - Slice hold at FF (shift)
     - +2.349 ps
     - +2.351 ps
   * - Top setup at SS
     - +108.175 / +55.175 ps
     - +108.177 / +55.178 ps
   * - Top hold at FF
     - +9.953 ps
     - +9.946 ps
   * - Flat setup at SS, hold at FF (``make flat-timing-spares-1062``, ``-1125``)
     - +93.1 / +40.1 ps, +10.1 ps
     - +93.1 / +40.1 ps, +10.0 ps
   * - Power at TT, slice / top
     - 116.65 / 500.30 mW; 123.60 / 530.12 mW
     - 116.65 / 500.30 mW; 123.60 / 530.12 mW
   * - Static drop, slice VDD and VSS
     - 0.74, 0.70%; 0.79, 0.74%
     - 0.74, 0.70%; 0.79, 0.74%
   * - Static drop, top VDD and VSS
     - 1.36, 1.73%; 1.44, 1.84%
     - 1.36, 1.73%; 1.44, 1.84%
   * - Port-register skew in func, ``core_clk`` at SS; worst clock-pin slew at TT
     - 7.0 ps; 46.5 ps
     - 6.9 ps; 46.6 ps
   * - Cell area, slice / top (sign-off)
     - 2,252.1 / 2,276.1 um2
     - 2,280.8 / 2,345.2 um2
   * - Wire length, slice / top
     - 118,067 / 397,501 um
     - 118,320 / 398,005 um
   * - Sign-off's frozen figures, slice / top
     -
     - 292 / 721 cells added (11 and 31 fewer than the spares, the number of groups, each of which has one TIEHIx1), 0 removed, resized or moved; 76 / 190 nets rerouted (58 / 142 tie nets and 18 / 48 start nets)

Setup rose by at most 0.004 ps and hold fell by at most 0.007 ps at each level and grade in sign-off, and by 0.1 ps in flat timing, within the release's bounds of 2 ps and 1 ps. The bench, coverage and mutants of both levels are those of release 1.4 (slice 96.7% and 100% of the control mutants, top 96.7% and 90%).

The own checks, from ``make signoff-checks``: budgets link 71.7 of 110 ps, into a slice 378.0 of 420 ps, out of one 347.6 of 375 ps, egress 62.1 of 80 ps, every minimum met; loads worst 31.9 fF on the read bus of 35 fF, 0 of 1,904 pins over; SLVT 0.5% and 13.7% with the spares aside; floorplan of the slice 56.5% (band 50 to 60%), eight chains of 460 with 18 spare flip-flops aside, and of the top seven core chains of 372 or 373 with 40 aside; scan shift through all 40 chains, 17,454 flip-flops, 1,047 cycles, 0 errors; spare checks as in ``runs/spares.rst``.

CI
--

Before: 1,319 s (22.0 min), ``.ci/run`` on a clean clone of 076db3a with an empty HOME on a quiet machine, the last measure of release 1.4. After: 1,111 s (18.5 min), ``.ci/run`` on a clean clone of 86db74d with an empty HOME, with no other run on the machine, 5 of 5 steps passed. The landing test now prints each step's time: the project's own checks 39 s (the spare check's 19 cases and the new cases of the changed checks among them, about 15 s), the function checks 910 s, the slice through placement with its gate and equivalence 43 s, the early checks 118 s, the floorplan targets 1 s. Release 1.5 adds no step and drops none. The 208 s between the two measures are not explained by the project's changes, which add time, so they come from the machine, whose state differed between the two sessions. The commit after it adds only this figure.
