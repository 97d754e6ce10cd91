`timescale 1ns/1ps
// Shifts a random stream through every scan chain of the netlist and compares each scan output.
module scan_shift_bench;

  localparam real SCAN_HALF_NS = 5.0;
  localparam int  CHAINS = 16;
  localparam int  EXTRA_CYCLES = 64;      // compared after each chain has filled

  // CHAIN DESCRIPTION
  // +length_C and +inversions_C for each chain C, from the stitching script's list
  int length [CHAINS];
  int inversions [CHAINS];
  int longest = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $display("SCAN no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("inversions_%0d=%%d", chain), value)) begin
        $display("SCAN no inversions for chain %0d", chain);
        $finish;
      end
      inversions[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // DESIGN
  // Shift mode: scan_mode and scan_enable high, the functional clocks still,
  // every register on scan_clk through the clock muxes
  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [3:0]  tx_valid;
  logic [3:0]  tx_sof;
  logic [63:0] tx_data [4];
  logic [7:0]  tx_parity [4];

  always #(SCAN_HALF_NS) scan_clk = ~scan_clk;

  osu_xc u_osu_xc (
    .core_clk    (1'b0),
    .core_rst_n  (1'b1),
    .rx_fclk0    (1'b0),
    .rx_fclk1    (1'b0),
    .rx_fclk2    (1'b0),
    .rx_fclk3    (1'b0),
    .rx_rst_n0   (1'b1),
    .rx_rst_n1   (1'b1),
    .rx_rst_n2   (1'b1),
    .rx_rst_n3   (1'b1),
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
    .tx_credit0  (1'b0),
    .tx_credit1  (1'b0),
    .tx_credit2  (1'b0),
    .tx_credit3  (1'b0),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_enable (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT AND COMPARE
  // The bit that enters chain C at edge E leaves it after edge E + length - 1,
  // inverted once for each inverting stage.
  logic [15:0] history [$];
  int compared [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    logic [15:0] entered;
    logic        expected;
    int edges;
    #1;
    edges = longest + EXTRA_CYCLES;
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      @(negedge scan_clk);
      scan_in = $urandom;
      history.push_back(scan_in);
      @(posedge scan_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain] - 1) begin
          entered = history[edge_index - length[chain] + 1];
          expected = entered[chain] ^ inversions[chain][0];
          compared[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index,
                       scan_out[chain], expected);
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d compared %0d wrong %0d unknown %0d", chain, length[chain],
               compared[chain], wrong[chain], unknown[chain]);
    $finish;
  end

endmodule
