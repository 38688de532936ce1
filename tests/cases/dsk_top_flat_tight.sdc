# The functional constraints with a 700 ps core clock, which no layout of the block meets: the
# flat timing check must fail on them.
set top_mode func
set core_period 700
set ring_period 5000
source [file join [file dirname [info script]] .. .. constraints dsk_top.sdc]
