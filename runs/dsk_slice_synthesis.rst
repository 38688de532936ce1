Slice synthesis: first cell count
==================================

The slice (``dsk_slice`` from ``rtl/slice.f``) was synthesized at the slow corner (SS, 0.63 V,
100 C) against ``constraints/dsk_slice.sdc`` with ``make synth-slice``, which runs the script in
``tools/``. LVT is the main flavour and SLVT is allowed where timing asks for it. Registers keep
the names and polarity of the RTL, and the 43 instantiated clock gates are kept. The count
decides ``DELAY_DEPTH``, which may be 96 to 128 and is chosen to bring the slice nearest
24,000 cells.

Results
-------

The second row was a trial of the same script and RTL with ``DSK_DELAY_DEPTH`` defined as 96.
Cells include the 16 register files and the clock gates, and area is Liberty area, the register
files' 3,669 um2 included.

.. list-table::
   :header-rows: 1

   * - ``DELAY_DEPTH``
     - Cells
     - Flip-flops
     - Area (um2)
     - SLVT share
   * - 128
     - 10,780
     - 3,682
     - 5,337.8
     - 0.3% (35 cells)
   * - 96
     - 10,075
     - 3,554
     - 5,248.2
     - not counted

At 128 the timing estimate of synthesis met the 941 ps clock with 55 ps to spare. Lines of
the cell report:

.. code-block:: text

        3680     1073.088   DFFHQNx1_ASAP7_75t_L
        3161      138.262   INVx1_ASAP7_75t_L
          43       11.285   ICGx1_ASAP7_75t_L
          16     3669.184   fakeregfile_64x64

The inverters are mostly the QN outputs of the flip-flops turned back to the RTL's polarity.
Every flip-flop is a DFFHQN but the two stages of the reset synchronizer, which have an
asynchronous clear.

Decision
--------

Both depths leave the slice far under 24,000 cells, since the delay line holds its words in
the register files and only the occupancy bits (``DELAY_DEPTH`` per link) grow with the
depth. 128 comes nearest. The layout adds scan, port buffers,
tap cells and tie cells: the placed slice holds 15,696 cells (see the placement record).

Not checked
-----------

Equivalence was not run on the synthesized netlist alone. It was run on the placed netlist,
which is the synthesized one with scan flip-flops, chains and buffers (see the placement
record).
