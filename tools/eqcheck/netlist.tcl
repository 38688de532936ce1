# The laid-out netlist for the equivalence check: without the scan outputs, which the RTL ties
# to 0 and the layout drives from the chains, and without the tap, fill and decap cells, which
# have no signal pins.
read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
