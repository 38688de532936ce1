Release 1.2's layouts at 0.888 ns
=================================

The 1.125 GHz grade (grade 1125) runs ``core_clk`` at 0.888 ns against 0.941 ns in grade 1062, with the outside port delays unchanged in picoseconds. Release 1.2's layouts of both levels were timed at that period before anything else was decided. The layouts in ``build/`` were those of the clean-checkout build of commit 12ad37e: their final DEF, netlist and parasitics were byte-equal to that build's, and both levels rebuilt from commit aeda1e5, which adds the grade table to the constraints, gave the same slice (DEF, netlist, parasitics, views, and the GDS but for its dates) and the same routed top up to its ECO.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Layout
     - Result
   * - ``signoff run signoff/dsk_slice_1125.toml --only timing -j 4``
     - release 1.2
     - 8 of 8 timing checks pass. Setup +51.6 ps at SS, hold +2.3 ps at FF (shift, reset removal of the shift register), port-register skew 20.6 ps of 44.4 ps
   * - ``signoff run signoff/dsk_slice.toml --only timing -j 3``
     - release 1.2
     - setup +104.6 ps, hold +2.3 ps, as in release 1.2's record: the grade table changes nothing at 0.941 ns
   * - ``signoff run signoff/dsk_top_1125.toml --only timing -j 4``
     - release 1.2
     - 8 of 8 pass. Setup +54.6 ps, hold +7.9 ps, recovery +332.9 ps, port-register skew 7.8 ps (core) of 44.4 ps and 6.5 ps (ring) of 250 ps
   * - ``make flat-timing GRADE=1125``
     - release 1.2
     - func setup +39.1, +251.5 and +204.9 ps and hold +23.3, +10.1 and +16.7 ps at SS, FF and TT; shift +5,068.1 ps, hold +10.1 ps
   * - ``make slice-loads``
     - release 1.2
     - fails: ``u_slice3/cfg_read_data[18]``, ``[23]`` and ``[27]`` at 35.4, 35.4 and 36.3 fF against 35 fF
   * - ``make port-groups GRADE=1125`` and ``GRADE=1062``
     - release 1.3 (the same slice, and the top with seven more buffers, below)
     - the tables below

Every core path lost exactly 53 ps of setup slack, the reset rows half of it, and hold did not move. Every 1.125 GHz timing item passed on release 1.2's layouts. The one failing item was the load on three slice outputs, which ``make slice-loads`` measured for the first time (design review R32). Its cause is in the top: the router took those three bits of slice 3's read bus round the channels, 35.8 fF of wire on ``cfg_read_data[27]``. The top's ECO (``flow/dsk_top/eco.tcl``) now holds every slice output to 90% of the slice's load before its last repair. On the routed top of release 1.2 that buffered seven nets, all of the read bus, and 151 nets were routed again against 137. The worst loads are now 31.1 fF on the read bus, 27.1 fF on the probe reports, 15.7 fF on the events, 19.4 fF on egress and 15.7 fF on scan. The slice was not laid out again.

Worst path of each group at 0.888 ns
------------------------------------

The worst setup path at SS of each group, with its delays by kind (``make port-groups``, which reads each level's final parasitics from the layout flow; sign-off extracts its own, and its slacks differ by up to 15 ps). Clock terms are the propagated clock arrival at launch and capture. The slacks at 0.941 ns are 53 ps larger, except the reset rows (26.5 ps or none).

.. list-table:: Slice
   :header-rows: 1

   * - Group
     - Slack
     - Path
     - What is long
   * - link
     - +124.3 ps
     - ``link_data[214]`` to ``w0_word[14]`` of link 2
     - the 486 ps budget; 180.1 ps of hold cells, which the -25 ps minimum needs
   * - into the slice
     - +266.8 ps
     - ``fabric_latency[14]`` to ``latency[14]``
     - the 420 ps budget; 51.8 ps of repeaters and 54.3 ps of hold cells
   * - egress
     - +82.6 ps
     - ``egress_data[19]`` register of link 3 to ``egress_data[319]``
     - the 550 ps budget; clock-to-output 110.4 ps and 108.4 ps of repeaters to the north pins
   * - out of the slice
     - +187.1 ps
     - ``u_probe.probe_latency[13]`` to its port
     - the 375 ps budget; clock-to-output 101.7 ps and 150.1 ps of repeaters
   * - scan in, func (half the period)
     - +268.3 ps
     - ``scan_in[3]`` to an egress register of link 1
     - the 444 ps budget
   * - scan out, func
     - +190.4 ps
     - ``egress_data[19]`` register of link 3 to ``scan_out[6]``
     - the 444 ps budget
   * - reset, 200 ps bound
     - +134.8 ps
     - ``core_rst_n`` to ``u_reset_sync.first_stage``
     - 60.8 ps of hold cells
   * - registers
     - +47.7 ps
     - ``time_now[0]`` to ``release_offset[14]`` of link 3
     - 633.7 ps of logic, the release-time arithmetic, with clock-to-output 70.1 ps

.. list-table:: Top
   :header-rows: 1

   * - Group
     - Slack
     - Path
     - What is long
   * - link, to the slices
     - +184.3 ps
     - ``link_data[1406]`` to ``u_slice3``
     - the 376 ps outside budget and the top's late clock (313.4 ps); 31.3 ps of port buffer
   * - egress, from the slices
     - +132.1 ps
     - ``u_slice0`` to ``egress_data[319]``
     - the slice's model (358.3 ps) and the 470 ps outside budget
   * - lookup in
     - +107.3 ps
     - ``lookup_req_valid`` to ``u_flow_table.request_read``
     - the 425 ps outside budget and 172.7 ps of logic
   * - lookup out
     - +83.1 ps
     - ``u_flow_table.lookup_rsp_mask[59]`` to its port
     - clock-to-output 169.6 ps and 145.2 ps of repeaters, against 425 ps outside
   * - into a slice
     - +325.8 ps
     - ``u_registers.fabric_latency[12]`` to ``u_slice0``
     - 225.2 ps of repeaters and 48.7 ps of wire across the strip
   * - out of a slice
     - +324.1 ps
     - ``u_slice3`` to ``u_ring_target.acknowledge_data[1]``
     - the slice's model (357.1 ps), 136.3 ps of repeaters and 84.7 ps of wire
   * - core registers
     - +40.0 ps
     - ``u_builder.b3_min[32]`` to ``u_builder.b4_min[3]``
     - 592.3 ps of logic, the builder's comparison of path latencies
   * - ring in, ring out
     - +2,106.7 ps, +2,436.3 ps
     - ``ring_in_data[54]`` to ``u_ring_node.ring_out_data[34]``; ``ring_reset`` to ``ring_irq``
     - the 2.25 ns outside budgets, which the grade leaves alone
   * - crossings, 888 ps bound
     - +353.1 ps (ring to core), +622.9 ps (core to ring)
     - ``u_ring_node.request_address[12]`` to ``u_registers.cfg_valid[1]``
     - 328.8 ps of logic in the access decode
   * - reset, one period
     - +287.5 ps
     - ``core_rst_n`` to the reset synchronizer's gate
     - 108.1 ps of repeaters across the top

Hold at FF is 10.1 ps at both levels in these sessions, on register-to-register paths inside the slice's delay line and the top's builder, and does not depend on the period. Flat timing puts the builder's path at the top of its list as well (+40.0 ps at 0.888 ns with the seven buffers, +93.0 ps at 0.941 ns). Sign-off times the same path at +54.6 ps on its own extraction.

Port-register skew
------------------

The registers on port paths must lie within 5% of the period of their mean clock arrival, 44.4 ps at 0.888 ns against 47.05 ps at 0.941 ns. The slice's widest is 20.6 ps at SS (``time_now[14]``), the top's 7.8 ps on ``core_clk`` (``u_flow_table.lookup_rsp_mask[8]``) and 6.5 ps on ``ring_clk``. Neither the skew nor the tree depends on the period.
