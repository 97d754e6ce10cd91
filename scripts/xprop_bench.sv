`timescale 1ns/1ps
module xprop_bench;

  localparam real CORE_HALF_NS = 0.5;
  localparam real LANE_HALF_NS = 0.6399;
  localparam real SCAN_HALF_NS = 5.0;
  localparam int  RESET_NS = 100;         // all resets low together
  localparam int  ACT_CYCLES = 10;        // reset reaches the outputs within 3 cycles
  localparam int  CLEAR_CYCLES = 300;     // 256-cycle clear and the synchronizers
  localparam int  AFTER_CYCLES = 400;

  // CLOCKS
  logic       core_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic [3:0] lane_clock = '0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  // Each lane starts at its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(0.31 * lane);
      forever #(LANE_HALF_NS) lane_clock[lane] = ~lane_clock[lane];
    end
  end

  // DESIGN
  logic        core_rst_n = 1'b0;
  logic [3:0]  rx_rst_n = '0;
  logic [3:0]  tx_valid;
  logic [3:0]  tx_sof;
  logic [15:0] scan_out;
  logic [63:0] tx_data [4];
  logic [7:0]  tx_parity [4];

  osu_xc u_osu_xc (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_fclk0    (lane_clock[0]),
    .rx_fclk1    (lane_clock[1]),
    .rx_fclk2    (lane_clock[2]),
    .rx_fclk3    (lane_clock[3]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx_data0    (64'd0),
    .rx_data1    (64'd0),
    .rx_data2    (64'd0),
    .rx_data3    (64'd0),
    .rx_sof0     (1'b0),
    .rx_sof1     (1'b0),
    .rx_sof2     (1'b0),
    .rx_sof3     (1'b0),
    .rx_valid0   (1'b0),
    .rx_valid1   (1'b0),
    .rx_valid2   (1'b0),
    .rx_valid3   (1'b0),
    .rx_parity0  (8'd0),
    .rx_parity1  (8'd0),
    .rx_parity2  (8'd0),
    .rx_parity3  (8'd0),
    .tx_data0    (tx_data[0]),
    .tx_data1    (tx_data[1]),
    .tx_data2    (tx_data[2]),
    .tx_data3    (tx_data[3]),
    .tx_sof0     (tx_sof[0]),
    .tx_sof1     (tx_sof[1]),
    .tx_sof2     (tx_sof[2]),
    .tx_sof3     (tx_sof[3]),
    .tx_valid0   (tx_valid[0]),
    .tx_valid1   (tx_valid[1]),
    .tx_valid2   (tx_valid[2]),
    .tx_valid3   (tx_valid[3]),
    .tx_parity0  (tx_parity[0]),
    .tx_parity1  (tx_parity[1]),
    .tx_parity2  (tx_parity[2]),
    .tx_parity3  (tx_parity[3]),
    .tx_credit0  (1'b1),
    .tx_credit1  (1'b1),
    .tx_credit2  (1'b1),
    .tx_credit3  (1'b1),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b0),
    .scan_enable (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // RESETS
  initial begin
    #(RESET_NS);
    core_rst_n = 1'b1;
    rx_rst_n = '1;
  end

  // CONTROL OUTPUTS
  // Sampled in the middle of every core cycle from the time that the reset
  // has acted until well after the clear.
  int checked = 0;
  int unknown = 0;

  task automatic sample();
    @(negedge core_clk);
    checked++;
    if ((^{tx_valid, tx_sof, scan_out}) === 1'bx) begin
      unknown++;
      if (unknown <= 10)
        $display("UNKNOWN at %0.1f ns: tx_valid %b tx_sof %b scan_out %b", $realtime, tx_valid, tx_sof, scan_out);
    end
  endtask

  initial begin
    repeat (ACT_CYCLES) @(negedge core_clk);
    while (!core_rst_n)
      sample();
    repeat (CLEAR_CYCLES + AFTER_CYCLES)
      sample();
    $display("XPROP checked %0d unknown %0d", checked, unknown);
    $finish;
  end

endmodule
