Release 1.4
===========

Release 1.4 is commit b09b0e9, the records commit of 72586ba. It adds ECO 1, the window-miss status, to the top by a functional ECO on release 1.3's routed top (``runs/eco1.rst``), and hands the ECO's top on beside release 1.3's. The slice, release 1.3's top, the RTL in ``rtl/``, the bench in ``tb/`` and every script that builds release 1.3 are unchanged: the clean clone's slice and release 1.3's top were rebuilt by make, and their final DEFs equal those of the working build that release 1.3 was signed off on. The ECO's final DEF from that clone equals the working tree's.

Commands
--------

All ran on a fresh clone in ``/var/cache/dsk-rel14/main`` with an empty ``build/`` at its start (15 cores, layouts at their default thread counts, eight for the slice and four for the tops, grade 1062). ``make signoff`` is three makes in a row, ``signoff-slice``, ``signoff-top`` and ``signoff-checks``; they were started one by one, so that the slice's could start before the ECO's bench patch was committed.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Time
     - Result
   * - ``make final-slice views-slice``, ``make final-top views-top``, ``make final-top-eco1 views-top-eco1``, at the defaults, on cores 6 and 7
     - ad10208 and 0314576
     - about 15 min
     - the layouts; the slice's and release 1.3's top's final DEF equal the working tree's, and so does the ECO's once rebuilt at 0314576
   * - ``make signoff-slice SIGNOFF_FLAGS="--record -j 4" SIGNOFF_JOBS=2``, cores 0 to 7
     - 375808c
     - 31 min
     - ``dsk_slice`` and ``dsk_slice_1125`` SIGNOFF PASS, 29 checks each; their rows of ``runs/signoff.csv`` unchanged
   * - ``make signoff-top SIGNOFF_FLAGS="--record -j 3" SIGNOFF_JOBS=4``, cores 0 to 11
     - 72586ba
     - 95 min
     - ``dsk_top`` and ``dsk_top_1125`` SIGNOFF PASS, 30 checks each, rows unchanged; ``dsk_top_eco1`` and ``dsk_top_1125_eco1`` SIGNOFF PASS, 31 checks each, 20 rows each added; committed as b09b0e9
   * - ``make signoff-checks``, cores 12 to 14, beside it
     - 72586ba
     - about 10 min
     - 12 of 12: flat timing of both tops at both periods, four-state runs of release 1.3's and the patched RTL, scan shift of the slice and both tops, own checks of both tops, ``equivalence-eco1``
   * - ``signoff run signoff/dsk_slice.toml --release -j 2 --out build/signoff/dsk_slice_release`` and the same for ``dsk_slice_1125``, in a second clone at d1690bd sharing the first's ``build/``
     - d1690bd
     - 53 min
     - SIGNOFF PASS, 30 checks each, record 22 of 22, goals 1 of 1 (``die_area_um2`` 11,239, at most 11,250)
   * - ``signoff run signoff/dsk_top.toml --release -j 3 --out build/signoff/dsk_top_release`` and the same for ``dsk_top_1125``, in that clone
     - d1690bd
     - about 80 min
     - SIGNOFF PASS, 31 checks each, record, goals and levels passed (levels read the recorded runs ``build/signoff/dsk_slice`` and ``dsk_slice_1125``)
   * - ``signoff run signoff/dsk_top_eco1.toml --release -j 2 --out build/signoff/dsk_top_eco1_release`` and the same for ``dsk_top_1125_eco1``, in that clone
     - b09b0e9
     - stopped
     - started at 11:32 beside the others and stopped at 13:06 to land the release within the session: 27 of 31 checks had passed in each and none had failed, with ``mutants`` (about half of the mutants' runs) and ``drc`` (79 and 80 of 155 windows) still running
   * - ``signoff run signoff/dsk_top_eco1.toml --release -j 7 --out build/signoff/dsk_top_eco1_release`` on cores 0 to 6 and the same for ``dsk_top_1125_eco1`` on cores 7 to 13, in that clone, in the next session
     - b09b0e9
     - 41.1 and 41.6 min
     - SIGNOFF PASS, 32 checks each, antenna and faults not applicable; rebuilt, record 22 of 22, goals 6 of 6 and levels passed; setup +108.2 and +55.2 ps, hold +10.0 ps, power 500.3 and 530.1 mW, as recorded; the mutants' survivors are release 1.3's three (4, 106, 108); DRC on 155 of the die's 774 windows
   * - ``make handoff-sdc handoff-files HANDOFF_CPUS=14``, in the first clone
     - e53ca4c
     - 1.6 min
     - 38 of 38 items, 43 files, 551.8 MB: release 1.3's slice and top and the ECO's top (``dsk_top_eco1/``), each top with the functional constraints of both grades and the shift constraints; manifest at e53ca4c613dc with a clean tree

The commits between 375808c and b09b0e9 change the ECO's bench patch and design files, the ECO's picture, documents and records; none is an input of the slice's runs. Between d1690bd and b09b0e9 only the records and this file changed, and the rows of release 1.3's configurations are the same in both. The release runs of the slice and of release 1.3's top ran at d1690bd, before the ECO's rows were recorded, to gain the time of the top's runs. The ECO's first release runs, on two cores each because the other cores were taken, were stopped in their mutants and DRC to land the release within the session. Both were run again from the start at the same commit, in the same clone and build, on seven cores each, and give SIGNOFF PASS, so every one of the six configurations of release 1.4 is signed off in its recorded run and in its release run.

A ``make handoff`` in the second clone started to build the slice again into the shared ``build/``: a stage's stamp holds the sha256 lines of its inputs, paths included, so another checkout's paths make every stage out of date. It was stopped after two minutes, with the slice's final files written again (equal in content) and its GDS not yet merged. The GDS was restored from the copy that the tops' final stage keeps (``build/dsk_top/final/dsk_slice.gds``, the same SHA-256 as the one the slice's recorded run judged), and every input of the recorded runs of ``dsk_slice``, ``dsk_slice_1125``, ``dsk_top`` and ``dsk_top_eco1`` was checked against the SHA-256 in its report: all equal. The hand-off set was then written with ``make handoff-sdc handoff-files``, which build nothing.

Figures
-------

.. list-table:: Recorded run
   :header-rows: 1

   * - Figure
     - ``dsk_top``
     - ``dsk_top_1125``
     - ``dsk_top_eco1``
     - ``dsk_top_1125_eco1``
   * - core period
     - 0.941 ns
     - 0.888 ns
     - 0.941 ns
     - 0.888 ns
   * - setup slack at SS
     - +108.2 ps
     - +55.2 ps
     - +108.2 ps
     - +55.2 ps
   * - hold slack at FF
     - +7.9 ps
     - +7.9 ps
     - +10.0 ps
     - +10.0 ps
   * - bench workload
     - 1,700.3 Gb/s
     - 1,801.8 Gb/s
     - 1,700.3 Gb/s
     - 1,801.8 Gb/s
   * - power at TT
     - 500.2 mW
     - 530.1 mW
     - 500.3 mW
     - 530.1 mW
   * - static drop, VDD / VSS
     - 1.36 / 1.73%
     - 1.44 / 1.84%
     - 1.36 / 1.73%
     - 1.44 / 1.84%
   * - port-register skew, ``core_clk`` in func at SS
     - 7.8 ps
     - 7.8 ps
     - 7.0 ps
     - 7.0 ps
   * - worst clock-pin slew at TT (limit 60 ps)
     - 42.8 ps
     - 42.8 ps
     - 46.5 ps
     - 46.5 ps
   * - placed cells (taps and fill aside)
     - 15,466
     - 15,466
     - 15,810
     - 15,810
   * - wire length
     - 387,893 um
     - 387,893 um
     - 397,501 um
     - 397,501 um
   * - mutants, all / control
     - 96.7 / 90%
     - 96.7 / 90%
     - 96.7 / 90%
     - 96.7 / 90%
   * - coverage, lines / branches
     - 99.7 / 98.9%
     - 99.7 / 98.9%
     - 99.7 / 98.9%
     - 99.7 / 98.9%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     -
     -
     - 444, 100, 0, 0; 1,207
     - 444, 100, 0, 0; 1,207

The slice's figures equal release 1.3's (``runs/release_1.3.rst``). The ECO's worst setup path is release 1.3's, the builder's latency comparison. Flat timing across both levels (``make flat-timing-eco1-1062``, ``-1125``): setup +93.1 and +40.1 ps at SS and hold +10.1 ps at FF in func, against +93.0, +40.0 and +10.1 ps for release 1.3's top in the same run.

The ECO's own checks in ``make signoff-checks``: ``make eco1-cells`` 444 logic cells added of at most 600 (40 flip-flops, 79 buffers, 157 hold cells, 168 gates), 100 removed, none resized; ``make budgets-top-eco1`` link 71.7 of 110 ps, into a slice 378.0 of 420 ps, out of one 347.8 of 375 ps, egress 62.1 of 80 ps, every minimum met; ``make slice-loads-eco1`` worst 31.9 fF on the read bus of 35 fF, 0 of 1,904 pins over; port cells, SLVT share (13.7%), floorplan (chains 372 or 373, 0.3% apart); scan shift through all 40 chains, 1,047 cycles, 0 errors; four-state run of the patched RTL, 8 seeds; ``make equivalence-eco1``, 15,362 of 15,379 points proved and the 57 open points those of ``eco/open_points.txt``.

CI
--

Before: 1,105 s (18.4 min), the landing of release 1.3 as CI reported it; 20.8 min on a clean clone of 08dedc1 measured that session. After: ``.ci/run`` on a clean clone of bb5ab4b with an empty HOME passed 5 of 5 steps in 3,145 s (52.4 min), on cores 12 to 14 at the lowest priority while the recorded run took cores 0 to 11, so its time says little. Against release 1.3's CI, the function group gains the ECO's lock, design, bench, coverage and mutants and gives up the mutants of release 1.3's top, which its recorded and release runs keep. In release 1.3's CI the top's group took about 150 s of bench and 380 s of mutants, and the ECO's group is of the same size, so on a quiet machine CI should take about three minutes more than before, near 21 to 24 min. CI of the landing at afa92cf, on a clean clone of main, then passed in 1,215 s (20.3 min), 110 s more than release 1.3's landing. With the checks added after the release (the four-state run's and the status bit's bad cases), ``.ci/run`` on a clean clone of 076db3a with an empty HOME, with no other run on the machine, passed 5 of 5 steps in 1,319 s (22.0 min).
