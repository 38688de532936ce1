rtl/dsk_pkg.sv
rtl/dsk_clock_gate.sv
rtl/dsk_reset_sync.sv
rtl/dsk_regfile_64x64.sv
rtl/dsk_slice_counter.sv
rtl/dsk_slice_registers.sv
rtl/dsk_slice_probe.sv
rtl/dsk_delay_line.sv
rtl/dsk_link.sv
rtl/dsk_slice.sv
