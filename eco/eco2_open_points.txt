# Points of ECO 1's top that ECO 2 leaves open in the equivalence check (make equivalence-eco2):
# the two registers and the clock gate that the patch adds, and the two registers whose next
# value it changes. The port ring_irq, which follows core_irq through the ring synchronizer, is
# taken off both netlists, since a run of the relation stops at its first difference there.
u_registers.core_irq
u_registers.top_read_data[7]
u_registers.irq_enable_lookup
u_registers.status_lookup
u_registers.u_irq_enable_lookup_gate.u_icg
