set top_mode shift
set core_period 10000
set ring_period 10000
source [file join [file dirname [info script]] dsk_top.sdc]
