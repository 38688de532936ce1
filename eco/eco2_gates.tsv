# ECO 2's gates in the forms of release 1.5's spare top, on the nets of its final netlist
# (build/dsk_top_spares/final/dsk_top.v). scripts/eco2_map.py checks the list against that
# layout, gives each gate a free spare of its type and writes the connection edits.
#
# A gate row is: name, cell type, then PIN=NET for every pin. A net named eco2_* is new and is
# driven by exactly one gate; any other name is a net of the spare top. @leaf is the nearest
# core_clk leaf, @chain the scan link (on SI the net ahead of the next member, on SE that
# member's scan enable), @high the group's tie-high cell. near=NET,CELL places a gate on a path
# short of time by those nets' drivers and those cells alone. register=NAME gives the RTL's name
# of the register or clock gate that a spare becomes.
# A cell type of =NAME takes over a cell of the spare top that @connect lines leave without a
# load. @connect moves a pin of a cell of the spare top onto a new net, @tie puts a pin of a cell
# left without a load onto a tie-low net, and @chain names the net that the chain's next member
# takes.
#
# Sources in the spare top:
#   _02705_    QN of u_flow_table.request_valid (request taken, low-true)
#   _02663_    QN of u_flow_table.request_read (request reads a valid copy, low-true)
#   net1509    core reset, low-true, from a BUFx5 whose wire reaches the register block
#   eco1_n_40  write strobe of STATUS, low-true, as STATUS bit 6's clear takes it
#   _05058_    write data bit 7 with the reset, the data of AGE_LIMIT, EPOCH_LENGTH and FABRIC_LATENCY bit 7
#   _04418_    write strobe of IRQ_ENABLE or the reset, true (the enable that u_control_gate takes)
#   _05325_    select of STATUS, low-true, as read data bit 6 takes it
#   _04417_    select of IRQ_ENABLE, low-true, as read data bit 6 takes it
#   eco1_n_61  product of (~status | ~enable) over bits 0 to 6, under core_irq's NOR2 (eco1_g_62)
#   eco1_n_151 product term of read data bit 7, under its output inverter (eco1_g_152)

# STATUS bit 7: set by a taken request that reads no valid copy, kept unless written 1, reset
status_flop	SDFHx1	CLK=@leaf	D=eco2_status_next	QN=eco2_status_n	SE=@chain	SI=@chain	register=u_registers.status_lookup	near=eco1_n_40,_05058_
lookup_valid	INVx1	A=_02705_	Y=eco2_lookup_valid	near=_02705_
lookup_set	AND2x2	A=eco2_lookup_valid	B=_02663_	Y=eco2_lookup_set
status_value	INVx1	A=eco2_status_n	Y=eco2_status
data_n	=eco1_g_152	A=_05058_	Y=eco2_data_n
keep_clear	OR2x2	A=eco1_n_40	B=eco2_data_n	Y=eco2_keep_clear	near=eco1_n_40
keep	AND2x2	A=eco2_status	B=eco2_keep_clear	Y=eco2_keep
status_next	OA21x2	A1=eco2_keep	A2=eco2_lookup_set	B=net1509	Y=eco2_status_next

# IRQ_ENABLE bit 7 on a core_clk leaf, loaded through a hold term while IRQ_ENABLE is written or
# the reset is on (_04418_, the enable that u_control_gate takes), since a spare clock gate wired
# into the tree would be a cell added to it. The cells stand by _04418_'s driver, a weak OAI21
# whose other loads (u_control_gate, IRQ_ENABLE bits 0 to 6) are timed, so it takes one pin; the
# data comes back from data_n, so that _05058_ takes one more pin only.
enable_load_n	INVx1	A=_04418_	Y=eco2_enable_load_n	near=_04418_
enable_load	INVx1	A=eco2_enable_load_n	Y=eco2_enable_load	near=_04418_
enable_value	INVx1	A=eco2_enable_n	Y=eco2_enable	near=_04418_
enable_data	INVx1	A=eco2_data_n	Y=eco2_enable_data	near=_04418_
enable_keep	AND2x2	A=eco2_enable_load_n	B=eco2_enable	Y=eco2_enable_keep	near=_04418_
enable_next	AO21x1	A1=eco2_enable_load	A2=eco2_enable_data	B=eco2_enable_keep	Y=eco2_enable_next	near=_04418_
enable_flop	SDFHx1	CLK=@leaf	D=eco2_enable_next	QN=eco2_enable_n	SE=@chain	SI=eco2_status_far	register=u_registers.irq_enable_lookup	near=_04418_

# copies of S and E for the loads in the other group and the chain, since a QN of SDFHx1 is weak
status_copy	BUFx4	A=eco2_status_n	Y=eco2_status_far
enable_copy	BUFx4	A=eco2_enable_n	Y=eco2_enable_far

# core_irq: one more factor of the product under its NOR2
irq_product	OA21x2	A1=eco2_status_n	A2=eco2_enable_far	B=eco1_n_61	Y=eco2_irq_product
@connect	eco1_g_62	B=eco2_irq_product

# read data bit 7: the new term merged at the bit's last gate, a NAND2 in place of its inverter,
# which then serves as data_n above
read_enable_n	OR2x2	A=_04417_	B=eco2_enable_far	Y=eco2_read_enable_n	near=_04417_
read_terms	OA21x2	A1=_05325_	A2=eco2_status_far	B=eco2_read_enable_n	Y=eco2_read_terms	near=_05325_
read_merge	NAND2x1	A=eco1_n_151	B=eco2_read_terms	Y=eco2_read_data	near=eco1_n_151,u_registers.top_read_data[7]$_DFF_P_
@connect	u_registers.top_read_data[7]$_DFF_P_	D=eco2_read_data

# scan: S then E, ahead of the link's next member
@chain	eco2_enable_far
