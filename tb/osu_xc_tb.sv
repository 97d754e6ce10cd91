module osu_xc_tb;
  import osu_xc_model_pkg::*;
  import bench_pkg::*;
  import bench_runs_pkg::*;

  // PINS
  logic core_clk;
  logic core_rst_n;
  logic [3:0] rx_rst_n;
  logic [3:0] rx_fclk;
  logic [63:0] rx_data[4];
  logic [3:0] rx_sof;
  logic [3:0] rx_valid;
  logic [7:0] rx_parity[4];
  logic [63:0] tx_data[4];
  logic [3:0] tx_sof;
  logic [3:0] tx_valid;
  logic [7:0] tx_parity[4];
  logic [3:0] tx_credit;
  logic scan_clk;
  logic scan_mode;
  logic scan_enable;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  real period_ns;
  string test_name;
  real watchdog_ns;
  bench_runs runs;

  // RESET PINS
  // A module process drives the pins. Verilator does not wake the design's combinational logic on a
  // write made inside a class task, so a continuous assign from the package variables never reached
  // the reset synchronizers.
  initial begin
    forever begin
      core_rst_n = core_reset_pin;
      rx_rst_n = {lane_reset_pin[3], lane_reset_pin[2], lane_reset_pin[1], lane_reset_pin[0]};
      @(reset_pins_changed);
    end
  end

  osu_xc dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .rx_fclk0(rx_fclk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_data0(rx_data[0]),
    .rx_sof0(rx_sof[0]),
    .rx_valid0(rx_valid[0]),
    .rx_parity0(rx_parity[0]),
    .rx_fclk1(rx_fclk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_data1(rx_data[1]),
    .rx_sof1(rx_sof[1]),
    .rx_valid1(rx_valid[1]),
    .rx_parity1(rx_parity[1]),
    .rx_fclk2(rx_fclk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_data2(rx_data[2]),
    .rx_sof2(rx_sof[2]),
    .rx_valid2(rx_valid[2]),
    .rx_parity2(rx_parity[2]),
    .rx_fclk3(rx_fclk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data3(rx_data[3]),
    .rx_sof3(rx_sof[3]),
    .rx_valid3(rx_valid[3]),
    .rx_parity3(rx_parity[3]),
    .tx_data0(tx_data[0]),
    .tx_sof0(tx_sof[0]),
    .tx_valid0(tx_valid[0]),
    .tx_parity0(tx_parity[0]),
    .tx_credit0(tx_credit[0]),
    .tx_data1(tx_data[1]),
    .tx_sof1(tx_sof[1]),
    .tx_valid1(tx_valid[1]),
    .tx_parity1(tx_parity[1]),
    .tx_credit1(tx_credit[1]),
    .tx_data2(tx_data[2]),
    .tx_sof2(tx_sof[2]),
    .tx_valid2(tx_valid[2]),
    .tx_parity2(tx_parity[2]),
    .tx_credit2(tx_credit[2]),
    .tx_data3(tx_data[3]),
    .tx_sof3(tx_sof[3]),
    .tx_valid3(tx_valid[3]),
    .tx_parity3(tx_parity[3]),
    .tx_credit3(tx_credit[3]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_driver #(.LANE(lane)) u_driver (
      .clock(rx_fclk[lane]),
      .data(rx_data[lane]),
      .sof(rx_sof[lane]),
      .valid(rx_valid[lane]),
      .parity(rx_parity[lane])
    );
  end

  for (genvar port = 0; port < 4; port++) begin : g_port
    port_monitor #(.PORT(port)) u_monitor (
      .clock(core_clk),
      .data(tx_data[port]),
      .sof(tx_sof[port]),
      .valid(tx_valid[port]),
      .parity(tx_parity[port]),
      .credit(tx_credit[port])
    );
  end

  // CORE CLOCK
  // The period comes from +period_ns, which the sign-off run passes last.
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    core_period = period_ns;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    -> core_rise;
  end

  always @(negedge core_clk) -> core_fall;

  always @(posedge rx_fclk[0]) lane_edges[0]++;
  always @(posedge rx_fclk[1]) lane_edges[1]++;
  always @(posedge rx_fclk[2]) lane_edges[2]++;
  always @(posedge rx_fclk[3]) lane_edges[3]++;

  always @(negedge core_clk) model.tick($realtime);

  // WATCHDOG
  initial begin
    watchdog_ns = 400000.0;
    while ($realtime < watchdog_ns) #(1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    runs.finish_run();
  end

  // TEST PROGRAM
  initial begin
    int seed;
    model = new();
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_enable = 1'b0;
    scan_in = '0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    mapper_keeps_words = $test$plusargs("mapper_keeps_words");
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = 1.2798;
      lane_phase[lane] = $urandom_range(0, 1279) / 1000.0;
      lane_run[lane] = 1;
      mapper_rate[lane] = 1.0;
      next_number[lane] = $urandom_range(0, 999);
    end
    next_config = $urandom_range(0, 999);
    $display("run %s, core period %0.3f ns", test_name, period_ns);
    runs = new(test_name);
    runs.run();
  end

endmodule
