# Views of the placed slice for the top: the abstract and the timing model of one corner.
# Each corner is written in a session of its own, because with several corners loaded every
# model takes the slow corner's clock-to-output. The models come from the functional mode
# without the outside driver, since the top's own cells drive the slice's pins.
set kit $::env(KIT_DIR)
set views $::env(SLICE_BUILD)/views
set corner $::env(VIEW_CORNER)

read_db $::env(SLICE_BUILD)/place/dsk_slice.odb

# the kit's releases of each library group, as the platform names them, for the flavours
# that the layout holds
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach {flavour suffix} {LVT L SLVT SL RVT R} {
  if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$suffix] eq "NULL"} continue
  dict for {group release} $releases {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
}
read_liberty $kit/lib/NLDM/fakeregfile_64x64.lib

set slice_mode func
set slice_period 941
set slice_external_driver 0
read_sdc constraints/dsk_slice.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

set name [dict get {SS slow FF fast TT typical} $corner]
write_timing_model -library_name dsk_slice_$name $views/dsk_slice_$name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/dsk_slice.lef
}
