# What every configuration of the slice shares: macros, scan, crossings and port budgets.
# Each adds its locked limits, its design file and its modes, and the final files of its
# layout (signoff/dsk_slice_files.toml for release 1.3's, dsk_slice_spares_parts.toml for
# the slice with spare cells).
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# the top's memories, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset, asserted at once and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode passes the reset port straight through in scan modes"

# the slice's port budgets, minimum and maximum, as doc/plan.rst derives them (Timing budgets)
[[timing.port]]
name = ["link_valid", "link_data"]
modes = ["func"]
input_ns = [-0.025, 0.486]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["egress_valid", "egress_data"]
modes = ["func"]
output_ns = [-0.005, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 25.0
against = "mean"

[[timing.port]]
name = ["chip_time", "fabric_latency", "cfg_valid", "cfg_write", "cfg_address", "cfg_write_data"]
modes = ["func"]
input_ns = [0.010, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["cfg_read_data", "probe_valid", "probe_link", "probe_source", "probe_path", "probe_latency", "event_drop", "event_late", "event_probe_discard"]
modes = ["func"]
output_ns = [-0.020, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 35.0
against = "mean"

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
modes = ["shift"]
input_ns = [0.020, 5.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.035, 5.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 25.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 25.0
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 25.0
against = "mean"

[[allow]]
what = "unread_input"
names = ["cfg_write_data"]
reason = "the register bus from the top is 32 bits wide, the slice takes only the four bits of LINK_ENABLE, and a write clears a counter whatever its data"

[[allow]]
what = "constant_output"
names = ["cfg_read_data"]
reason = "the slice's registers are at most 16 bits wide, so the upper half of the 32-bit read bus reads zero"
