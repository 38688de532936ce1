set slice_mode shift
set slice_period 10000
source [file join [file dirname [info script]] dsk_slice.sdc]
