kind = "block"
kit = "asap7"
cells = 48000                 # planned placed cells; the size check holds synthesis to 1.5 times this

[limits]
ir_drop_pct = 3               # static drop per rail

[routing]
top_layer = "M7"              # signals on M1 to M7
top_supply_layer = "M9"       # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 3.0      # frame memory bank
macro_mw.fakeregfile_32x46 = 0.6    # lane FIFO
macro_mw.fakeram7_256x32 = 0.8      # label table, descriptors, calendars
macro_mw.fakeregfile_64x64 = 0.7    # next pointers

[timing]
max_delay_ns = 1.0            # Gray pointer buses and synchronized resets

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_fclk*"]
modes = ["func"]
period_ns = 1.2798            # 781.25 MHz at +100 ppm
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# INGRESS LANES, against the forwarded clock at the pins
[[timing.port]]
name = ["rx_data*", "rx_sof*", "rx_valid*", "rx_parity*"]
modes = ["func"]
input_ns = [0.300, 0.560]
against = "pin"

# EGRESS PORTS, against the mean clock arrival at the registers
[[timing.port]]
name = ["tx_data*", "tx_sof*", "tx_valid*", "tx_parity*"]
modes = ["func"]
output_ns = [0.0, 0.650]
against = "mean"

[[timing.port]]
name = ["tx_credit*"]
modes = ["func"]
input_ns = [0.0, 0.650]
against = "mean"

# SCAN PORTS AND EVERY PORT IN SHIFT, against the tester's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_lost_frames"        # FIGURE lost_frames, workload run
max = 0

[[goal]]
figure = "bench_egress_frame_cycles"  # FIGURE egress_frame_cycles, slowest port while backlogged
max = 24.0

# OUTLINE, fixed at RTL freeze (die 318.384 x 191.43 um)
[[goal]]
figure = "die_area_um2"
max = 60950
