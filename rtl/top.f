-f rtl/slice.f
rtl/dsk_sync.sv
rtl/dsk_ram_256x64.sv
rtl/dsk_top_ring_node.sv
rtl/dsk_top_ring_target.sv
rtl/dsk_top_registers.sv
rtl/dsk_top_chip_time.sv
rtl/dsk_top_probe_queue.sv
rtl/dsk_top_latency_table.sv
rtl/dsk_top_builder.sv
rtl/dsk_top_flow_table.sv
rtl/dsk_top.sv
