Release 1.6
===========

Release 1.6 is commit 1cb3f0b, the records commit of cbeb82e. Its four configurations give SIGNOFF PASS with nothing pending in the recorded run and in the release run. It adds ECO 2, the lookup-invalid status, to release 1.5's spare top in the metal and via layers alone (``runs/eco2.rst``); the slice is release 1.5's. Its four configurations are ``dsk_slice_spares`` and ``dsk_slice_1125_spares``, unchanged, and ``dsk_top_eco2`` and ``dsk_top_1125_eco2``, which judge the ECO's final files against the twice-patched RTL and bench and keep the spare top's base layers, placement, ports, pins, pin order, outline and clock tree, with the goals ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at most 0 and hold at least +5 ps.

Commands
--------

All ran in the release clone ``/var/cache/dsk-rel15/main``, a clean checkout of each commit, whose ``build/`` held release 1.5's recorded build; make rebuilt every stage whose inputs' content had changed and read the rest (15 cores, layouts at their default thread counts, grade 1062). The ECO's final DEF and netlist there equal the working tree's byte for byte.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make signoff-slice SIGNOFF_FLAGS="--record -j 5" SIGNOFF_JOBS=2`` on cores 4 to 13
     - ab78eda
     - 22.0 min
     - the spare plans ran again on a changed script and gave the same plans, so no stage was laid out again; ``dsk_slice_spares`` and ``dsk_slice_1125_spares`` SIGNOFF PASS, 30 checks each, their rows of ``runs/signoff.csv`` unchanged
   * - ``make`` of the top's stages through ``final-top-eco2 views-top-eco2 eco2-frozen-check``
     - ab78eda
     - a few minutes
     - synthesis of the twice-patched RTL, the mapping, the edits, the stop (EQUIVALENT), the route (0 router violations), the final files and views
   * - ``make signoff-top SIGNOFF_FLAGS="--record -j 7" SIGNOFF_JOBS=2`` on cores 0 to 13
     - cbeb82e
     - 34.0 min
     - the bench patch applied, no layout stage rebuilt; ``dsk_top_eco2`` and ``dsk_top_1125_eco2`` SIGNOFF PASS, 31 checks each (antenna, faults and record not applicable); 20 rows of each added to ``runs/signoff.csv``, committed as 1cb3f0b
   * - ``make signoff-checks`` on cores 0 to 13
     - cbeb82e
     - 3.1 min
     - 7 of 7: flat timing of the ECO's top at both periods, the four-state run of the twice-patched RTL, scan shift of the spare slice and of the ECO's top, ``make signoff-own-eco2`` (among them ``eco2-paths``: 4 of 4), the spare check's self-test

   * - ``signoff run signoff/NAME.toml --release -j 3`` for ``dsk_slice_spares`` and ``dsk_slice_1125_spares``, ``-j 4`` for ``dsk_top_eco2`` and ``dsk_top_1125_eco2``, all four side by side on cores 0 to 13, each with ``--out build/signoff/NAME_release``, in a second clone at 1cb3f0b sharing the build
     - 1cb3f0b
     - 28.2 and 28.5 min (slices), 60.6 and 62.5 min (tops)
     - SIGNOFF PASS in all four, nothing pending: the slices with 31 checks each and the tops with 32, antenna and faults not applicable; record 22 of 22 in each, goals 1 of 1 (slices) and 11 of 11 (tops, the frozen figures and hold among them), levels passed (the tops read the recorded slice runs); mutants as recorded
   * - ``make handoff HANDOFF_CPUS=14`` in the release clone
     - 1cb3f0b
     - 7.9 min
     - 77 of 77 items, 89 files, 1,112.3 MB: releases 1.3 to 1.5 and release 1.6's ``dsk_top_eco2`` with its mask table and spare list (730 cells, each in spare state in the handed netlist); manifest at 1cb3f0b with a clean tree
The slices' recorded runs and the top's are at two commits because the bench patch came after the slices had run; nothing that the slices' runs read changed between them.

Figures
-------

.. list-table:: Release 1.5's recorded runs against release 1.6's (the slice's are equal)
   :header-rows: 1

   * -
     - Release 1.5 top, 1062 / 1125
     - Release 1.6 top, 1062 / 1125
   * - Setup at SS
     - +108.177 / +55.178 ps
     - +107.748 / +54.748 ps
   * - Hold at FF
     - +9.946 ps
     - +9.946 ps
   * - Flat setup at SS, hold at FF (``make flat-timing-spares-*``, ``flat-timing-eco2-*``)
     - +93.1 / +40.1 ps, +10.0 ps
     - +92.7 / +39.7 ps, +10.0 ps
   * - Paths through a cell that the change touches, 0.888 ns (``make eco2-paths``)
     -
     - least +41.8 ps (E's data); read data bit 7 +43.7 ps
   * - Power at TT
     - 500.30 / 530.12 mW
     - 500.31 / 530.13 mW
   * - Static drop
     - 1.73 / 1.84%
     - 1.73 / 1.84%
   * - Port-register skew in func, ``core_clk`` at SS; worst clock-pin slew at TT
     - 6.9 ps; 46.6 ps
     - 6.4 ps; 50.4 ps (E's clock pin)
   * - Frozen check against its start: cells added, removed, resized, moved; nets rerouted
     - 721, 0, 0, 0; 190 (against the top after ECO 1)
     - 0, 0, 0, 0; 62 (against the spare top)
   * - Cell area (sign-off)
     - 2,345.1 um2
     - 2,345.1 um2
   * - Throughput, bench workload
     - 1,700.3 / 1,801.8 Gb/s
     - 1,700.3 / 1,801.8 Gb/s
   * - Mutants caught, overall / control; coverage, lines and branches
     - 96.7% / 90%; 99.7% / 98.9%
     - 96.7% / 90%; 99.7% / 98.9%
   * - Synthesis of the RTL that sign-off compares with (sign-off's count)
     - 8,973 cells
     - 9,234 cells

Setup at the top lost 0.43 ps at both grades and flat 0.4 ps; hold did not move. The worst clock-pin slew is E's, 50.4 ps of 60.

CI
--

Release 1.5's CI took 1,111 s on a quiet machine. With ECO 2's lock, design, bench, coverage and mutants in place of ECO 1's, a clean clone of 7a0e14d with an empty HOME took 1,314 s (5 of 5 steps), and a clone of c39d011, which also left release 1.3's top bench and coverage out, took 1,532 s on a machine about a fifth slower (``test-early`` 162 s against 137). The six function runs now go side by side, each into its own folder and log, with release 1.3's top bench and coverage and both grade-1125 top benches kept. ``.ci/run`` on a clean clone of e082d47 with an empty HOME, on an otherwise idle machine: 5 of 5 steps passed in 918 s (15.3 min): checks 106 s, function 589 s, flow 61 s, early 159 s, floorplan 3 s. CI leaves out ECO 1's bench, coverage and mutants and release 1.3's top mutants, which ``make signoff-1.4`` and ``make signoff-1.5`` run. (The clone of 4fcc348 stopped at once on a fault of the side-by-side rule, fixed in e082d47.)

