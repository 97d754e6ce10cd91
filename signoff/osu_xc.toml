include = "signoff/osu_xc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*"]
reason = "asynchronous resets from the chip, each asserted at once and released by a two-stage reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_receiver.g_read_pointer_sync[*].u_sync.data_in_reg", "g_lane[*].u_lane_receiver.g_write_pointer_sync[*].u_sync.data_in_reg", "g_lane[*].u_lane_receiver.read_source_reset_q_reg"]
reason = "Gray-coded FIFO pointers, one bit changing a step, bounded by set_max_delay of 1.0 ns; and the read side's reset state, a level sent to the write side"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_lane_receiver.u_write_core_reset_sync.sync_q_reg", "g_lane[*].u_lane_receiver.u_write_lane_reset_sync.sync_q_reg"]
reason = "the write side's reset state, asserted asynchronously, enters the read side only through a two-stage synchronizer, so the read side stays in reset while the forwarded clock is absent"

# POWER
# The chip's bumps are 50 um apart on each rail, VDD and VSS alternating east-west,
# each landing on the block's nearest M9 strap of its net (doc/integration.rst).
[power]
workload = "test=workload"
sources.VDD = [["M9", 30.96, 20.0], ["M9", 30.96, 70.0], ["M9", 30.96, 120.0], ["M9", 30.96, 170.0], ["M9", 74.16, 20.0], ["M9", 74.16, 70.0], ["M9", 74.16, 120.0], ["M9", 74.16, 170.0], ["M9", 117.36, 20.0], ["M9", 117.36, 70.0], ["M9", 117.36, 120.0], ["M9", 117.36, 170.0], ["M9", 182.16, 20.0], ["M9", 182.16, 70.0], ["M9", 182.16, 120.0], ["M9", 182.16, 170.0], ["M9", 225.36, 20.0], ["M9", 225.36, 70.0], ["M9", 225.36, 120.0], ["M9", 225.36, 170.0], ["M9", 268.56, 20.0], ["M9", 268.56, 70.0], ["M9", 268.56, 120.0], ["M9", 268.56, 170.0]]
sources.VSS = [["M9", 49.36, 20.0], ["M9", 49.36, 70.0], ["M9", 49.36, 120.0], ["M9", 49.36, 170.0], ["M9", 92.56, 20.0], ["M9", 92.56, 70.0], ["M9", 92.56, 120.0], ["M9", 92.56, 170.0], ["M9", 157.36, 20.0], ["M9", 157.36, 70.0], ["M9", 157.36, 120.0], ["M9", 157.36, 170.0], ["M9", 200.56, 20.0], ["M9", 200.56, 70.0], ["M9", 200.56, 120.0], ["M9", 200.56, 170.0], ["M9", 243.76, 20.0], ["M9", 243.76, 70.0], ["M9", 243.76, 120.0], ["M9", 243.76, 170.0], ["M9", 308.56, 20.0], ["M9", 308.56, 70.0], ["M9", 308.56, 120.0], ["M9", 308.56, 170.0]]

# SCAN
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the 16 scan chains are stitched by placement after global placement; the RTL ties scan_out low and leaves scan_in unread"

# FAULTS
[[fault]]
patch = "tests/cases/faults/r1_writers_first.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/faults/r2_fifo_sides_apart.patch"
fails = "bench:run/test=clock_stopped"

[[fault]]
patch = "tests/cases/faults/r3_credits_after_reset.patch"
fails = "bench:run/test=reset_alone"

[[fault]]
patch = "tests/cases/faults/r4_lost_slot_free.patch"
fails = "bench:run/test=reset_min"

[[fault]]
patch = "tests/cases/faults/r5_calendar_clears_to_0.patch"
fails = "bench:run/test=calendar"

[[fault]]
patch = "tests/cases/faults/r6_no_occupancy_cap.patch"
fails = "bench:run/test=port_stalled"
