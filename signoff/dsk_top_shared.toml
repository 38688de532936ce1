# What every configuration of the top shares, release 1.3's and ECO 1's at both speed grades:
# macros, scan and crossings. Each configuration's parts file adds its final files and pin order.

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after the first global placement; the scan ports are gated by test_mode, which the functional mode holds at 0"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slice*.core_rst_n"]
modes = ["func"]
reason = "each slice releases core_rst_n through its own reset synchronizer, which the slice's own sign-off judges"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset ports straight through in scan modes"

# the register crossing between ring_clk and core_clk: a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_target.acknowledge", "u_registers.core_irq"]
reason = "request and acknowledge of the four-phase handshake, and the level interrupt, each through two stages"

[[crossing]]
scheme = "reset"
from = ["core_reset"]
reason = "the core domain's retimed reset tells the ring side through a reset synchronizer that the core side is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_write", "u_ring_node.request_data"]
reason = "held stable while the request is up, and taken by the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_target.acknowledge_data"]
reason = "held stable while the acknowledge is up, and taken by the ring side only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_slice*.cfg_read_data"]
to = ["u_ring_target.acknowledge_data"]
reason = "the slices' read data and the held read data are both in the core_clk domain; the hardened slice's view gives its outputs no clock of their own"
