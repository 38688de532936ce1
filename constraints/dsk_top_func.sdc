set top_mode func
set core_period 941
set ring_period 5000
source [file join [file dirname [info script]] dsk_top.sdc]
