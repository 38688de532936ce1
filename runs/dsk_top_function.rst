Top function checks: mutants and directed cases
===============================================

This record covers the mutant check of ``dsk_top`` on its main bench (``signoff run signoff/dsk_top.toml -D benches=main --only mutants``, seven or eight cores) and the directed bench cases written to catch its survivors. The RTL is unchanged throughout (commit 4653937); only the bench changed. Each case was first tried on a copy of the RTL with a deliberate fault (``tests/cases/bench_*.patch``) in four-state simulation, then on the clean RTL, where every run passed.

Before
------

The check drew 30 mutants (and 20 control mutants) and caught 25 (83.3%, bar 85%). Five survived:

- the bank-conflict wait of an update (``dsk_top_latency_table.sv`` line 85, ``bank_conflict`` stuck at 0);
- the acknowledge of the register crossing (``dsk_top_ring_target.sv`` line 46);
- the builder's row-mask decode of row 0 (``dsk_top_builder.sv`` line 365, bit 0 of the row stuck at 0 in the comparison with row 0);
- probe queue entry 13 filled by a push of a multi-push cycle (``dsk_top_probe_queue.sv`` line 88);
- the port-busy check of a record read (``dsk_top_latency_table.sv`` line 226).

A first attempt put bursts of fifteen reports in one bank into the middle of ``+test=probes``. The clean RTL then failed that run with 40 complaints of the bench about its own scenario: the later source-range and record checks of the run expected records that the bursts had changed. The kills that attempt showed were therefore void.

Changes to the bench
--------------------

- ``+test=probes`` ends with 24 bursts of reports in one bank (``probe_bursts``): twelve of sixteen reports create records 40 to 51 of every source, and twelve of fifteen update them while they are live, which moves the probe queue's start back by one entry each time, so that every entry is filled by each of the four pushes of one cycle. A record of the same bank is selected at a different cycle of each burst. Caught: ``bench_bank_conflict``, ``bench_path_port_busy``, ``bench_queue_entry13_push1`` to ``push3``. A separate run for the bursts was refused by the sign-off's ``design`` check (13 runs, at most 12), so they joined ``probes``.
- ``+test=write_back`` lets the records go stale over two more passes and reads every one of them, which shows an odd row that is never written back (``bench_touched_odd_row``). It then runs 31 passes in which a burst of reports to the stale records of source 2's row 0 meets the builder's read of that row at another cycle (``bench_touched_row0_on_row1``). A first version aimed at source 0, whose row 0 is read at the start of the pass; the reports then landed across the epoch boundary, where the reference model cannot know a record's epoch, and the fault passed. Source 2's row is read about 90 cycles into the pass, and a trace of the builder showed the burst meeting it.
- ``+test=crossing`` releases a core reset that cuts a read short in twelve phases of ``ring_clk`` and sends a read in every ring cycle after it; the ring model no longer lets a busy response follow an error response of a core reset (``bench_acknowledge_reset``). The core reset in each cycle of a read is repeated in three more phases of the two clocks, with a read of another register first, so that a read answered from stale held data would show.

After
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Caught
     - Survivors
   * - before (main bench)
     - 25 of 30 (83.3%); control 18 of 20
     - the five above
   * - after (main bench)
     - 29 of 30 (96.7%); control 18 of 20
     - see below

The survivor is the acknowledge mutant at line 46. It makes the acknowledge rise when the request is first seen, two core cycles before the access is done. A trace of the crossing run showed why no port sees it at the design's clocks: the access starts two to three core cycles after the ring edge that raised the request, so the next ring edge samples the acknowledge at least 2.2 ns later, after the access is done and its data held; and a core reset that stops the access before its data is held also reaches the ring side's reset synchronizer before that edge, so the request ends with an error. At a core period of about 1.5 ns the early acknowledge could be sampled first and a stale read returned; the bench runs only at 0.941 ns. A patch with this fault was written and not caught by ``+test=crossing``, ``+test=ring``, ``+test=resets`` or ``+test=probes``; it is not kept among the bench cases, which must each be caught.

The control survivors are ``handoff`` stuck at 1 in the builder's state machine (line 128) and bit 6 of ``INIT_DISCARDS`` inverted in its increment (``dsk_top_registers.sv`` line 272). They were not worked on: the control draw passes its bar of 70%.

With the 96-deep bench included, the check could not start in sign-off 1.6d. That bench redefines ``DELAY_DEPTH`` and so tests another design than the one laid out, which the mutant check mutates. The sign-off configuration has since dropped it and its ``benches`` variable: the top's mutants are drawn on the main bench alone (``signoff run signoff/dsk_top.toml --only mutants``), and the 96-deep runs stay in ``make bench``, also in the landing test.

Longer core-side response
-------------------------

A case was considered in which a ring read waits behind other core-side work, so that the early acknowledge would return data before it is held. The RTL has no such read. The core side of the crossing answers in a fixed time: ``access_start`` depends only on the synchronized request, ``access_stage`` shifts it through ``CFG_LATENCY`` (2) stages with no wait input, and the read data is held at the edge that ends the ``access_done`` cycle. Top registers are captured while ``access_active`` is high, and the slices answer ``CFG_LATENCY`` cycles after ``cfg_valid``. The only read of a busy resource, the path record behind ``PATH_SELECT``, runs apart from the register access. The write starts it and it ends within 16 core cycles, while ``PATH_LATENCY`` and ``PATH_STATE`` read the held copy in the same fixed time.

A monitor on the crossing in a scratch copy of the bench (Verilator, RTL and bench of commit f7c66cb, monitor not kept) measured the margins at 0.941 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Accesses
     - Request rise to data held, worst (ns)
     - Data held to ring sampling, least (ns)
   * - ``+test=ring``
     - 415
     - 5.652
     - 15.002
   * - ``+test=crossing``
     - 568
     - 5.652
     - 15.004
   * - ``+test=resets``
     - 402
     - 5.652
     - 15.016
   * - ``+test=probes``
     - 879
     - 5.652
     - 15.014
   * - ``+test=random``
     - 115
     - 5.648
     - 15.022
   * - ``+test=workload``
     - 46
     - 5.648
     - 15.080

The early acknowledge moves the sampling at most one ``ring_clk`` cycle earlier, which still leaves about 10 ns after the data is held. It also cannot shorten the wait between a ``PATH_SELECT`` write and the next read, since two requests were never less than 30 ns apart (about 32 core cycles). The response itself leaves one ``ring_clk`` cycle earlier in some phases, but the clean RTL already gives both response times depending on the phase of the two clocks, so no check from the interface can separate them. The bench was therefore not changed, and the mutant stays the one survivor (29 of 30, control 18 of 20, from the check above, which was not run again).

Counters at their limit and the control survivors
-------------------------------------------------

The release run of commit 542c5c3 left the top's draw at 29 of 30 and control 18 of 20, with coverage of 695 of 697 lines and 262 of 267 branches (98.1%). The uncovered branches were the ``test_mode`` arm of the reset synchronizers, the hold of a slice counter at 0xFFFF, the hold of ``INIT_DISCARDS`` at 0xFFFF, the wait of the builder's ``STATE_HANDOFF`` and the ``default`` arm of its state machine. The bench then gained the counter rounds of ``+test=wrap``, test mode in ``+test=resets`` (``runs/dsk_slice_function.rst``) and the long run ``+test=init_discards``.

Control survivor 108 flips bit 6 of ``INIT_DISCARDS`` when a discard comes at 0xFFFF, so only a counter at its limit shows it. ``INIT_DISCARDS`` counts the probe reports that reach the table while it is marked after a chip time load, and chip time may be loaded only while every link is disabled (*Interface*). Each round of ``+test=init_discards`` therefore disables slice 0's links, loads chip time, enables them and sends a probe on each in every cycle until the marking nears its end, as far as the reference model can be sure of it. A load and an enable each take 53 to 59 core cycles over the ring, so each link forwards two probes into the marking, and a round gives eight discards in 233 or 234 cycles. A later slice's enable would land too late for a second probe. The counter reached its limit after 8,192 rounds and 1,896,437 core cycles. The run then reads it between further rounds, clears the status bit and sees it set again, and clears the counter at the limit outside a marking and inside one.

The run takes 8.5 s in four states (``make bench``) and 56.5 s compiled as sign-off builds the bench, more than the 40 s that sign-off allows for all runs together. It is therefore the project's own run, in ``make bench`` and the landing test, and not in sign-off's bench, so sign-off's draw still lists 108. The deliberate fault ``bench_init_discards_hold_bit6`` fails it (``INIT_DISCARDS`` read 65,471 where 65,535 was expected).

Control survivor 106 holds ``if (handoff)`` at 1 in ``STATE_HANDOFF`` (``dsk_top_builder.sv`` line 128), so the builder would leave that state while the flow-table writer of the source's half is still busy. Abort and reset are decided before the case statement, so the mutant acts only in a cycle in ``STATE_HANDOFF`` with ``writer_busy[source[3]]`` set. That cycle never comes. When source i is handed off in cycle H, its writer is busy from H+1 to H+32 (``dsk_top_flow_table.sv``, 32 rows). The builder reads the next source's 16 rows in H+1 to H+16 at the earliest, drains its read pipeline in H+17 to H+22, spends at least one cycle in ``STATE_CLEAN`` and reaches ``STATE_HANDOFF`` in H+24 or later. Sources alternate between the two halves (``source[3]`` is ``source_index[0]``), so the same half comes back after 48 cycles or more, 16 after its writer went idle. Lost grants and longer cleans only add to this, and a pass starts with both writers idle, since ``STATE_FINISH`` waits for them and an abort or reset stops them. The mutant is therefore equivalent in every reachable state. Sign-off's own proof did not decide it within its time.

A monitor on the bench of commit cccb410 (as for slice survivor 17 in ``runs/dsk_slice_function.rst``, Verilator 5.046, sign-off's seed and all-ones start, monitor not kept) saw 3,300 handoffs over the 12 runs, each taking one cycle in ``STATE_HANDOFF``, none with its writer busy, a least period of 24 cycles, 48 to the same half and a margin of 16 cycles, the figures derived above. The per-edge hashes of every output port were equal between the clean RTL and the mutant in all 12 runs. With the writer made busy 64 cycles in a scratch copy, the builder waited in ``STATE_HANDOFF`` in every run, the margin fell to 0 and the mutant then changed the ports in 9 of 12 runs, which shows that the monitor and the comparison can see it. No bench case can catch 106 without a change to the design, so it is not counted as caught.

.. list-table::
   :header-rows: 1

   * - Run
     - Caught
     - Control
     - Lines
     - Branches
   * - release 1.0 (commit 542c5c3)
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 695 of 697
     - 262 of 267 (98.1%)
   * - ``signoff run signoff/dsk_top.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/fn13_top``, commit c4e687c
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 695 of 697
     - 264 of 267 (98.9%)

The run took 8 minutes 54 seconds on six cores, 21.3 s of it compiled simulation of the 12 runs. Its survivors are 4, 106 and 108 as before. The branches left uncovered:

.. list-table::
   :header-rows: 1

   * - Place
     - Why no sign-off run reaches it
   * - ``dsk_top_builder.sv`` line 128, the wait in ``STATE_HANDOFF``
     - never reached, as for survivor 106 above: the builder returns to a half 48 cycles or more after its writer started, and the writer is busy 32
   * - ``dsk_top_builder.sv`` line 140, ``default`` (lines 140 and 141)
     - every assignment to ``state`` writes one of the six codes 0 to 5, so codes 6 and 7 exist only in an uninitialised start before reset, where the core reset wins, or after a scan load of a netlist. The arm returns to ``STATE_IDLE`` as a reset would. In the monitor runs an all-ones start held code 7 for one cycle under reset, and of eight random starts of ``+test=build`` one took the arm in its first cycle, which the coverage runs do not use
   * - ``dsk_top_registers.sv`` line 271, the hold of ``INIT_DISCARDS`` at 0xFFFF
     - reached only by ``+test=init_discards``, which is not in sign-off's bench (above)

No exclusion was added to the sign-off configuration, so the figures count these branches as missed.
