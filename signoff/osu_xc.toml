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
reason = "asynchronous resets from the chip, each asserted at once and released by a two-stage reset synchronizer in every domain that it clears; the synchronizer output passes two more plain stages before any register samples it"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_receiver.g_read_pointer_sync[*].u_sync.data_in_reg", "g_lane[*].u_lane_receiver.g_write_pointer_sync[*].u_sync.data_in_reg", "g_lane[*].u_lane_receiver.read_source_reset_q_reg"]
reason = "Gray-coded FIFO pointers, one bit changing a step, bounded by set_max_delay of 1.0 ns; and the read side's reset state, a level registered from synchronous signals only and sent to the write side"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_lane_receiver.u_write_core_reset_sync.sync_q_reg", "g_lane[*].u_lane_receiver.u_write_lane_reset_sync.sync_q_reg", "g_lane[*].u_lane_receiver.u_write_left_sync.data_in_reg"]
reason = "the write side's reset state, asserted asynchronously, enters the read side only through a two-stage synchronizer, so the read side stays in reset while the forwarded clock is absent; the third source (write_left_reset_q) is cleared with the synchronizers and set on the edge on which the write side leaves reset, so the read side also waits for the write pointer to be cleared"

# POWER
# The chip's bumps are 50 um apart on each rail, VDD and VSS alternating east-west,
# each landing on the block's nearest M9 strap of its net (doc/integration.rst).
[power]
workload = "test=workload"
# Feed points: each bump as a 16 um pad on the M9 straps of its net, written by
# flow/feed_points.tcl from floorplan.odb (doc/integration.rst, Power).
sources.VDD = [["M9", 24.160, 13.80], ["M9", 24.160, 17.40], ["M9", 24.160, 21.00], ["M9", 24.160, 24.60], ["M9", 31.360, 13.80], ["M9", 31.360, 17.40], ["M9", 31.360, 21.00], ["M9", 31.360, 24.60], ["M9", 24.160, 63.80], ["M9", 24.160, 67.40], ["M9", 24.160, 71.00], ["M9", 24.160, 74.60], ["M9", 31.360, 63.80], ["M9", 31.360, 67.40], ["M9", 31.360, 71.00], ["M9", 31.360, 74.60], ["M9", 24.160, 113.80], ["M9", 24.160, 117.40], ["M9", 24.160, 121.00], ["M9", 24.160, 124.60], ["M9", 31.360, 113.80], ["M9", 31.360, 117.40], ["M9", 31.360, 121.00], ["M9", 31.360, 124.60], ["M9", 24.160, 163.80], ["M9", 24.160, 167.40], ["M9", 24.160, 171.00], ["M9", 24.160, 174.60], ["M9", 31.360, 163.80], ["M9", 31.360, 167.40], ["M9", 31.360, 171.00], ["M9", 31.360, 174.60], ["M9", 67.360, 13.80], ["M9", 67.360, 17.40], ["M9", 67.360, 21.00], ["M9", 67.360, 24.60], ["M9", 74.560, 13.80], ["M9", 74.560, 17.40], ["M9", 74.560, 21.00], ["M9", 74.560, 24.60], ["M9", 81.760, 13.80], ["M9", 81.760, 17.40], ["M9", 81.760, 21.00], ["M9", 81.760, 24.60], ["M9", 67.360, 63.80], ["M9", 67.360, 67.40], ["M9", 67.360, 71.00], ["M9", 67.360, 74.60], ["M9", 74.560, 63.80], ["M9", 74.560, 67.40], ["M9", 74.560, 71.00], ["M9", 74.560, 74.60], ["M9", 81.760, 63.80], ["M9", 81.760, 67.40], ["M9", 81.760, 71.00], ["M9", 81.760, 74.60], ["M9", 67.360, 113.80], ["M9", 67.360, 117.40], ["M9", 67.360, 121.00], ["M9", 67.360, 124.60], ["M9", 74.560, 113.80], ["M9", 74.560, 117.40], ["M9", 74.560, 121.00], ["M9", 74.560, 124.60], ["M9", 81.760, 113.80], ["M9", 81.760, 117.40], ["M9", 81.760, 121.00], ["M9", 81.760, 124.60], ["M9", 67.360, 163.80], ["M9", 67.360, 167.40], ["M9", 67.360, 171.00], ["M9", 67.360, 174.60], ["M9", 74.560, 163.80], ["M9", 74.560, 167.40], ["M9", 74.560, 171.00], ["M9", 74.560, 174.60], ["M9", 81.760, 163.80], ["M9", 81.760, 167.40], ["M9", 81.760, 171.00], ["M9", 81.760, 174.60], ["M9", 117.760, 13.80], ["M9", 117.760, 17.40], ["M9", 117.760, 21.00], ["M9", 117.760, 24.60], ["M9", 124.960, 13.80], ["M9", 124.960, 17.40], ["M9", 124.960, 21.00], ["M9", 124.960, 24.60], ["M9", 132.160, 13.80], ["M9", 132.160, 17.40], ["M9", 132.160, 21.00], ["M9", 132.160, 24.60], ["M9", 117.760, 63.80], ["M9", 117.760, 67.40], ["M9", 117.760, 71.00], ["M9", 117.760, 74.60], ["M9", 124.960, 63.80], ["M9", 124.960, 67.40], ["M9", 124.960, 71.00], ["M9", 124.960, 74.60], ["M9", 132.160, 63.80], ["M9", 132.160, 67.40], ["M9", 132.160, 71.00], ["M9", 132.160, 74.60], ["M9", 117.760, 113.80], ["M9", 117.760, 117.40], ["M9", 117.760, 121.00], ["M9", 117.760, 124.60], ["M9", 124.960, 113.80], ["M9", 124.960, 117.40], ["M9", 124.960, 121.00], ["M9", 124.960, 124.60], ["M9", 132.160, 113.80], ["M9", 132.160, 117.40], ["M9", 132.160, 121.00], ["M9", 132.160, 124.60], ["M9", 117.760, 163.80], ["M9", 117.760, 167.40], ["M9", 117.760, 171.00], ["M9", 117.760, 174.60], ["M9", 124.960, 163.80], ["M9", 124.960, 167.40], ["M9", 124.960, 171.00], ["M9", 124.960, 174.60], ["M9", 132.160, 163.80], ["M9", 132.160, 167.40], ["M9", 132.160, 171.00], ["M9", 132.160, 174.60], ["M9", 168.160, 13.80], ["M9", 168.160, 17.40], ["M9", 168.160, 21.00], ["M9", 168.160, 24.60], ["M9", 175.360, 13.80], ["M9", 175.360, 17.40], ["M9", 175.360, 21.00], ["M9", 175.360, 24.60], ["M9", 182.560, 13.80], ["M9", 182.560, 17.40], ["M9", 182.560, 21.00], ["M9", 182.560, 24.60], ["M9", 168.160, 63.80], ["M9", 168.160, 67.40], ["M9", 168.160, 71.00], ["M9", 168.160, 74.60], ["M9", 175.360, 63.80], ["M9", 175.360, 67.40], ["M9", 175.360, 71.00], ["M9", 175.360, 74.60], ["M9", 182.560, 63.80], ["M9", 182.560, 67.40], ["M9", 182.560, 71.00], ["M9", 182.560, 74.60], ["M9", 168.160, 113.80], ["M9", 168.160, 117.40], ["M9", 168.160, 121.00], ["M9", 168.160, 124.60], ["M9", 175.360, 113.80], ["M9", 175.360, 117.40], ["M9", 175.360, 121.00], ["M9", 175.360, 124.60], ["M9", 182.560, 113.80], ["M9", 182.560, 117.40], ["M9", 182.560, 121.00], ["M9", 182.560, 124.60], ["M9", 168.160, 163.80], ["M9", 168.160, 167.40], ["M9", 168.160, 171.00], ["M9", 168.160, 174.60], ["M9", 175.360, 163.80], ["M9", 175.360, 167.40], ["M9", 175.360, 171.00], ["M9", 175.360, 174.60], ["M9", 182.560, 163.80], ["M9", 182.560, 167.40], ["M9", 182.560, 171.00], ["M9", 182.560, 174.60], ["M9", 218.560, 13.80], ["M9", 218.560, 17.40], ["M9", 218.560, 21.00], ["M9", 218.560, 24.60], ["M9", 225.760, 13.80], ["M9", 225.760, 17.40], ["M9", 225.760, 21.00], ["M9", 225.760, 24.60], ["M9", 232.960, 13.80], ["M9", 232.960, 17.40], ["M9", 232.960, 21.00], ["M9", 232.960, 24.60], ["M9", 218.560, 63.80], ["M9", 218.560, 67.40], ["M9", 218.560, 71.00], ["M9", 218.560, 74.60], ["M9", 225.760, 63.80], ["M9", 225.760, 67.40], ["M9", 225.760, 71.00], ["M9", 225.760, 74.60], ["M9", 232.960, 63.80], ["M9", 232.960, 67.40], ["M9", 232.960, 71.00], ["M9", 232.960, 74.60], ["M9", 218.560, 113.80], ["M9", 218.560, 117.40], ["M9", 218.560, 121.00], ["M9", 218.560, 124.60], ["M9", 225.760, 113.80], ["M9", 225.760, 117.40], ["M9", 225.760, 121.00], ["M9", 225.760, 124.60], ["M9", 232.960, 113.80], ["M9", 232.960, 117.40], ["M9", 232.960, 121.00], ["M9", 232.960, 124.60], ["M9", 218.560, 163.80], ["M9", 218.560, 167.40], ["M9", 218.560, 171.00], ["M9", 218.560, 174.60], ["M9", 225.760, 163.80], ["M9", 225.760, 167.40], ["M9", 225.760, 171.00], ["M9", 225.760, 174.60], ["M9", 232.960, 163.80], ["M9", 232.960, 167.40], ["M9", 232.960, 171.00], ["M9", 232.960, 174.60], ["M9", 268.960, 13.80], ["M9", 268.960, 17.40], ["M9", 268.960, 21.00], ["M9", 268.960, 24.60], ["M9", 276.160, 13.80], ["M9", 276.160, 17.40], ["M9", 276.160, 21.00], ["M9", 276.160, 24.60], ["M9", 268.960, 63.80], ["M9", 268.960, 67.40], ["M9", 268.960, 71.00], ["M9", 268.960, 74.60], ["M9", 276.160, 63.80], ["M9", 276.160, 67.40], ["M9", 276.160, 71.00], ["M9", 276.160, 74.60], ["M9", 268.960, 113.80], ["M9", 268.960, 117.40], ["M9", 268.960, 121.00], ["M9", 268.960, 124.60], ["M9", 276.160, 113.80], ["M9", 276.160, 117.40], ["M9", 276.160, 121.00], ["M9", 276.160, 124.60], ["M9", 268.960, 163.80], ["M9", 268.960, 167.40], ["M9", 268.960, 171.00], ["M9", 268.960, 174.60], ["M9", 276.160, 163.80], ["M9", 276.160, 167.40], ["M9", 276.160, 171.00], ["M9", 276.160, 174.60]]
sources.VSS = [["M9", 42.160, 13.80], ["M9", 42.160, 17.40], ["M9", 42.160, 21.00], ["M9", 42.160, 24.60], ["M9", 49.360, 13.80], ["M9", 49.360, 17.40], ["M9", 49.360, 21.00], ["M9", 49.360, 24.60], ["M9", 56.560, 13.80], ["M9", 56.560, 17.40], ["M9", 56.560, 21.00], ["M9", 56.560, 24.60], ["M9", 42.160, 63.80], ["M9", 42.160, 67.40], ["M9", 42.160, 71.00], ["M9", 42.160, 74.60], ["M9", 49.360, 63.80], ["M9", 49.360, 67.40], ["M9", 49.360, 71.00], ["M9", 49.360, 74.60], ["M9", 56.560, 63.80], ["M9", 56.560, 67.40], ["M9", 56.560, 71.00], ["M9", 56.560, 74.60], ["M9", 42.160, 113.80], ["M9", 42.160, 117.40], ["M9", 42.160, 121.00], ["M9", 42.160, 124.60], ["M9", 49.360, 113.80], ["M9", 49.360, 117.40], ["M9", 49.360, 121.00], ["M9", 49.360, 124.60], ["M9", 56.560, 113.80], ["M9", 56.560, 117.40], ["M9", 56.560, 121.00], ["M9", 56.560, 124.60], ["M9", 42.160, 163.80], ["M9", 42.160, 167.40], ["M9", 42.160, 171.00], ["M9", 42.160, 174.60], ["M9", 49.360, 163.80], ["M9", 49.360, 167.40], ["M9", 49.360, 171.00], ["M9", 49.360, 174.60], ["M9", 56.560, 163.80], ["M9", 56.560, 167.40], ["M9", 56.560, 171.00], ["M9", 56.560, 174.60], ["M9", 92.560, 13.80], ["M9", 92.560, 17.40], ["M9", 92.560, 21.00], ["M9", 92.560, 24.60], ["M9", 99.760, 13.80], ["M9", 99.760, 17.40], ["M9", 99.760, 21.00], ["M9", 99.760, 24.60], ["M9", 106.960, 13.80], ["M9", 106.960, 17.40], ["M9", 106.960, 21.00], ["M9", 106.960, 24.60], ["M9", 92.560, 63.80], ["M9", 92.560, 67.40], ["M9", 92.560, 71.00], ["M9", 92.560, 74.60], ["M9", 99.760, 63.80], ["M9", 99.760, 67.40], ["M9", 99.760, 71.00], ["M9", 99.760, 74.60], ["M9", 106.960, 63.80], ["M9", 106.960, 67.40], ["M9", 106.960, 71.00], ["M9", 106.960, 74.60], ["M9", 92.560, 113.80], ["M9", 92.560, 117.40], ["M9", 92.560, 121.00], ["M9", 92.560, 124.60], ["M9", 99.760, 113.80], ["M9", 99.760, 117.40], ["M9", 99.760, 121.00], ["M9", 99.760, 124.60], ["M9", 106.960, 113.80], ["M9", 106.960, 117.40], ["M9", 106.960, 121.00], ["M9", 106.960, 124.60], ["M9", 92.560, 163.80], ["M9", 92.560, 167.40], ["M9", 92.560, 171.00], ["M9", 92.560, 174.60], ["M9", 99.760, 163.80], ["M9", 99.760, 167.40], ["M9", 99.760, 171.00], ["M9", 99.760, 174.60], ["M9", 106.960, 163.80], ["M9", 106.960, 167.40], ["M9", 106.960, 171.00], ["M9", 106.960, 174.60], ["M9", 142.960, 13.80], ["M9", 142.960, 17.40], ["M9", 142.960, 21.00], ["M9", 142.960, 24.60], ["M9", 150.160, 13.80], ["M9", 150.160, 17.40], ["M9", 150.160, 21.00], ["M9", 150.160, 24.60], ["M9", 157.360, 13.80], ["M9", 157.360, 17.40], ["M9", 157.360, 21.00], ["M9", 157.360, 24.60], ["M9", 142.960, 63.80], ["M9", 142.960, 67.40], ["M9", 142.960, 71.00], ["M9", 142.960, 74.60], ["M9", 150.160, 63.80], ["M9", 150.160, 67.40], ["M9", 150.160, 71.00], ["M9", 150.160, 74.60], ["M9", 157.360, 63.80], ["M9", 157.360, 67.40], ["M9", 157.360, 71.00], ["M9", 157.360, 74.60], ["M9", 142.960, 113.80], ["M9", 142.960, 117.40], ["M9", 142.960, 121.00], ["M9", 142.960, 124.60], ["M9", 150.160, 113.80], ["M9", 150.160, 117.40], ["M9", 150.160, 121.00], ["M9", 150.160, 124.60], ["M9", 157.360, 113.80], ["M9", 157.360, 117.40], ["M9", 157.360, 121.00], ["M9", 157.360, 124.60], ["M9", 142.960, 163.80], ["M9", 142.960, 167.40], ["M9", 142.960, 171.00], ["M9", 142.960, 174.60], ["M9", 150.160, 163.80], ["M9", 150.160, 167.40], ["M9", 150.160, 171.00], ["M9", 150.160, 174.60], ["M9", 157.360, 163.80], ["M9", 157.360, 167.40], ["M9", 157.360, 171.00], ["M9", 157.360, 174.60], ["M9", 193.360, 13.80], ["M9", 193.360, 17.40], ["M9", 193.360, 21.00], ["M9", 193.360, 24.60], ["M9", 200.560, 13.80], ["M9", 200.560, 17.40], ["M9", 200.560, 21.00], ["M9", 200.560, 24.60], ["M9", 207.760, 13.80], ["M9", 207.760, 17.40], ["M9", 207.760, 21.00], ["M9", 207.760, 24.60], ["M9", 193.360, 63.80], ["M9", 193.360, 67.40], ["M9", 193.360, 71.00], ["M9", 193.360, 74.60], ["M9", 200.560, 63.80], ["M9", 200.560, 67.40], ["M9", 200.560, 71.00], ["M9", 200.560, 74.60], ["M9", 207.760, 63.80], ["M9", 207.760, 67.40], ["M9", 207.760, 71.00], ["M9", 207.760, 74.60], ["M9", 193.360, 113.80], ["M9", 193.360, 117.40], ["M9", 193.360, 121.00], ["M9", 193.360, 124.60], ["M9", 200.560, 113.80], ["M9", 200.560, 117.40], ["M9", 200.560, 121.00], ["M9", 200.560, 124.60], ["M9", 207.760, 113.80], ["M9", 207.760, 117.40], ["M9", 207.760, 121.00], ["M9", 207.760, 124.60], ["M9", 193.360, 163.80], ["M9", 193.360, 167.40], ["M9", 193.360, 171.00], ["M9", 193.360, 174.60], ["M9", 200.560, 163.80], ["M9", 200.560, 167.40], ["M9", 200.560, 171.00], ["M9", 200.560, 174.60], ["M9", 207.760, 163.80], ["M9", 207.760, 167.40], ["M9", 207.760, 171.00], ["M9", 207.760, 174.60], ["M9", 243.760, 13.80], ["M9", 243.760, 17.40], ["M9", 243.760, 21.00], ["M9", 243.760, 24.60], ["M9", 250.960, 13.80], ["M9", 250.960, 17.40], ["M9", 250.960, 21.00], ["M9", 250.960, 24.60], ["M9", 243.760, 63.80], ["M9", 243.760, 67.40], ["M9", 243.760, 71.00], ["M9", 243.760, 74.60], ["M9", 250.960, 63.80], ["M9", 250.960, 67.40], ["M9", 250.960, 71.00], ["M9", 250.960, 74.60], ["M9", 243.760, 113.80], ["M9", 243.760, 117.40], ["M9", 243.760, 121.00], ["M9", 243.760, 124.60], ["M9", 250.960, 113.80], ["M9", 250.960, 117.40], ["M9", 250.960, 121.00], ["M9", 250.960, 124.60], ["M9", 243.760, 163.80], ["M9", 243.760, 167.40], ["M9", 243.760, 171.00], ["M9", 243.760, 174.60], ["M9", 250.960, 163.80], ["M9", 250.960, 167.40], ["M9", 250.960, 171.00], ["M9", 250.960, 174.60], ["M9", 294.160, 13.80], ["M9", 294.160, 17.40], ["M9", 294.160, 21.00], ["M9", 294.160, 24.60], ["M9", 301.360, 13.80], ["M9", 301.360, 17.40], ["M9", 301.360, 21.00], ["M9", 301.360, 24.60], ["M9", 294.160, 63.80], ["M9", 294.160, 67.40], ["M9", 294.160, 71.00], ["M9", 294.160, 74.60], ["M9", 301.360, 63.80], ["M9", 301.360, 67.40], ["M9", 301.360, 71.00], ["M9", 301.360, 74.60], ["M9", 294.160, 113.80], ["M9", 294.160, 117.40], ["M9", 294.160, 121.00], ["M9", 294.160, 124.60], ["M9", 301.360, 113.80], ["M9", 301.360, 117.40], ["M9", 301.360, 121.00], ["M9", 301.360, 124.60], ["M9", 294.160, 163.80], ["M9", 294.160, 167.40], ["M9", 294.160, 171.00], ["M9", 294.160, 174.60], ["M9", 301.360, 163.80], ["M9", 301.360, 167.40], ["M9", 301.360, 171.00], ["M9", 301.360, 174.60]]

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

[[fault]]
patch = "tests/cases/faults/c5_full_fifo_keeps_writing.patch"
fails = "bench:run/test=fifo_overflow"

[[fault]]
patch = "tests/cases/faults/w6_runts_without_copy.patch"
fails = "bench:run/test=unmapped_runts,runt_bursts,slot_fill,dropping_lanes,caps_full,lanes_in_turn"

[[fault]]
patch = "tests/cases/faults/w7_no_slot_recall.patch"
fails = "bench:run/test=unmapped_runts,runt_bursts,slot_fill,dropping_lanes,caps_full,lanes_in_turn"
