set slice_mode func
set slice_period 941
source [file join [file dirname [info script]] dsk_slice.sdc]
