source constraints/dsk_slice_func.sdc
set_output_delay -clock core_clk 100 [get_ports egress_valid_typo]
