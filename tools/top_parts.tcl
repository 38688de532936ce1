# The router's repairs buffer nets against switching neighbours, which no limit of the
# sign-off asks for. At the top, with four hardened blocks, that put 7,894 buffers on 7,390
# nets at global route, up to seven in a row on an egress bit, so the cures are turned off.
# The setting is kept in the database for every later stage.
#
# Setup repair also takes out port buffers that it finds of no use, which left ring_in_data[15]
# and scan_in[7] without one, against the sign-off's rule of a buffer at each switching port.
read_db $::env(PARTS_DB)
set_signoff_parts -noise_cures 0
set_opt_config -keep_port_buffers 1
write_db $::env(PARTS_DB)
