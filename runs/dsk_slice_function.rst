Slice function checks: counters, test mode and mutants
======================================================

The slice is tested where it stands, through the ports of the top on the top's bench (``designs/dsk_slice.json``). The mutant check puts each mutant into the slice's RTL inside the top (its note: tested as ``u_slice0`` to ``u_slice3``), and a run catches it only through the top's ports. The RTL is unchanged throughout (commit 4653937), and only the bench changed. Each new case was first run on a copy of the RTL with a deliberate fault (``tests/cases/bench_*.patch``) in four-state simulation, then on the clean RTL, where every run passed.

Before
------

The slice's whole sign-off runs, the last of them the release run of commit 542c5c3 (``runs/signoff_runs.rst``, ``runs/release_1.0.rst``), drew 30 mutants and 20 control mutants and caught 28 (93.3%) and 18 (90%). Four survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 17
     - main
     - ``dsk_slice_registers.sv`` line 104, ``read_held`` inverted in the enable of the read data register
   * - 28
     - main
     - ``dsk_slice_counter.sv`` line 28, ``count != 16'hffff`` stuck at 1 in the late counter of link 0
   * - 90
     - control
     - the same condition stuck at 1 in the late counter of link 2
   * - 104
     - control
     - ``dsk_reset_sync.sv`` line 22, ``rst_n_in`` inverted where ``test_mode`` selects it

Coverage reached all 183 lines and 57 of 59 branches (96.6%). The two branches left were the ``test_mode`` arm of the reset synchronizer's output and the hold of a counter at 0xFFFF, the places of mutants 104, 28 and 90. No run had taken a counter to its limit or raised ``test_mode``.

Changes to the bench
--------------------

- ``+test=wrap`` ends with three rounds of counter saturation (``saturate_counters``). In each round every link carries one kind of word in every cycle (late words, drops aimed at one release until it nears the window's end, or probes), and the kind moves on by one link from round to round, so that each of the 48 link counters reaches 0xFFFF once. A round runs until the reference model counts every counter of its kind at the limit for certain, and 200 cycles more. With the events still coming, the drop, late and probe-discard status bits are cleared and must read 1 again, and the interrupt follows them. One link is then left quiet for ``DELAY_DEPTH + 16`` cycles and its counter cleared, which must read 0, while the counter of the next link is cleared among its events and must read from 1 to below 0xFFFF. Every counter of the round's kind must read 0xFFFF, the model predicting each in full, and the status bits must clear once the links are quiet. The three rounds take about 200,000 core cycles.
- ``+test=resets`` ends in test mode with ``scan_en`` low. ``test_mode`` rises under full load with a lookup in every cycle, and the block must run on unchanged for 300 cycles. Both resets are then pulsed at their minimum length, and each must end at the first rising edge that samples its port high, with a lookup in the first cycle after the core reset. The run checks the registers and counters after each step and leaves test mode afterwards.
- The reference model already held every counter at 0xFFFF, so it was not changed.
- A deliberate fault whose ``Run:`` line named no run had counted as caught, because the run went on without a reset and its unknown outputs were reported as mismatches of the design. The first ``INIT_DISCARDS`` case named such a run. The bench now stops at time 0 on an unknown test with a complaint about itself, which ``make bench-selftest`` does not count, and a copy of a case renamed to an unknown run was then reported as not caught.

What became of each survivor
----------------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Deliberate fault, caught in four states
   * - 28
     - caught by ``+test=wrap``: the late counter of link 0 in a slice (register 0x1311 first) read 1,894 where 65,535 was expected
     - ``bench_counter_wraps_link0_late``
   * - 90
     - caught by ``+test=wrap``: the late counter of link 2 likewise (register 0x1119 first)
     - ``bench_counter_wraps_link2_late``
   * - 104
     - caught by ``+test=resets``: with ``test_mode`` high the slice is held in reset while its port is high, and egress stops
     - ``bench_reset_sync_test_mode``
   * - 17
     - not caught; no port of the top shows it at the design's clocks and modes (below)
     - none

Mutant 17
---------

Line 104 drives ``read_held``, whose one reader is the enable of the read data register's clock gate at line 102, so the mutant gates that register with ``~read_held``. With a register access starting in core cycle S, ``cfg_valid`` rises in S+1, the slice sees the read in S+2 and holds its data in S+3. That is also the ``access_done`` cycle, the one cycle in which the ring target stores the OR of the four slices' read data (``dsk_top_ring_target.sv``, ``CFG_LATENCY`` 2). The clean slice clears the data in S+4, while the mutant keeps it one cycle more and clears it in S+5. No access can end in S+4, because ``access_done`` there needs an ``access_start`` in S+2, which ``access_stage`` blocks, and the acknowledge stays up until the request falls. Both levels leave reset in the same cycle, a reset clears the register in both designs, and with ``scan_en`` at 1 the gate is forced open and the two are equal. The argument uses neither the synchronizers nor the ratio of the clocks. In idle cycles the mutant only reloads zero into a register that holds zero, which costs power and nothing else.

A monitor showed it on the bench of commit cccb410, before the changes above. The 12 runs were built with Verilator 5.046 as sign-off builds them, once with the clean RTL and once with the mutant in ``u_slice0`` only, and run with the seed and all-ones start of sign-off's mutant runs. A module bound beside the bench (not kept) counted slice 0's reads and the cycles in which the mutant acted, and hashed every output port of ``dsk_top`` at each rising edge of both clocks. The two builds' hashes were then compared sample by sample.

.. list-table::
   :header-rows: 1

   * - Run
     - Slice 0 reads
     - Cycles the mutant acted
     - ``access_done`` cycles
     - Port samples that differ
   * - ``+test=delay_line``
     - 84
     - 56
     - 490
     - 0
   * - ``+test=probes``
     - 30
     - 12
     - 880
     - 0
   * - ``+test=ring``
     - 70
     - 41
     - 416
     - 0
   * - ``+test=resets``
     - 75
     - 20
     - 403
     - 0
   * - ``+test=random``
     - 13
     - 12
     - 116
     - 0
   * - all 12 runs
     - 292
     - 141
     - 4,071
     - 0 of 389,015 core and 73,297 ring samples

The mutant acted only in an S+4 cycle, and no ``access_done`` fell in one (the least distance from an S+4 to the next ``access_done`` was 36 cycles). The comparison was seen to fail once on a fault that the bench catches, the reset term of the same register inverted in ``u_slice0``: the ports then differed in exactly the five runs that the bench failed. The mutant is therefore invisible at the ports, in the functional mode by the argument and the monitor and with ``scan_en`` at 1 by the argument alone, since the bench never raises ``scan_en``. It is not counted as caught. No formal proof was run.

After
-----

``signoff run signoff/dsk_slice.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/fn13_slice`` on commit c4e687c, six cores, 5 minutes 13 seconds:

.. list-table::
   :header-rows: 1

   * - Run
     - Mutants caught
     - Control
     - Lines
     - Branches
   * - before (release 1.0)
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)
     - 183 of 183
     - 57 of 59 (96.6%)
   * - after (commit c4e687c)
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 183 of 183
     - 59 of 59 (100%)

The check caught 28 and 90 in ``+test=wrap`` and 104 in ``+test=resets``. Mutant 10 (the egress register's enable term ``egress_valid`` stuck at 1) and control mutant 102 were proved equivalent and replaced, as before. The bench's 12 runs took 21.8 s of compiled simulation together in that run (the sign-off figure ``rtl_simulation_s``), against 40 s allowed, with ``+test=wrap`` now the longest at about 9 s. ``make bench-selftest`` catches all 19 deliberate faults. Sign-off's ``gatesim`` check (``--only gatesim -j 8``, on the bench of commit 949e3c3, whose 12 runs equal those of c4e687c) passed 24 of 24 items at each level, in 223 s at the slice and 260 s at the top, so the longer ``+test=wrap`` and ``+test=resets`` also pass on the synthesized and final netlists from every start.

The figures that sign-off records for the bench (``bench_*`` in ``runs/signoff.csv``) come from ``+test=workload``, which did not change, and the run gave the same values. It was therefore not recorded again.

Open
----

- Mutant 17 stays a survivor, for the reason above.
- The clear of a counter among events is checked only to lie between the events after the write's response and those since its request. Whether an event in the very cycle of the clear is counted cannot be told from the ports, because the crossing sets that cycle.
- ``+test=resets`` runs test mode on the RTL only. Capture mode is not a signed-off timing mode (``doc/integration.rst``, *Not checked*).
