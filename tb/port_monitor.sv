module port_monitor #(
  parameter int PORT = 0
) (
  input logic clock,
  input logic [63:0] data,
  input logic sof,
  input logic valid,
  input logic [7:0] parity,
  output logic credit
);
  import osu_xc_model_pkg::*;
  import bench_pkg::*;

  logic [63:0] words[24];
  int count;
  bit open;
  bit response;
  real start_time;
  longint cycle;
  longint last_start_cycle;
  bit last_start_backlogged;
  int credits;                      // upper bound of the port's credit counter
  int idle_cycles;                  // cycles since the last word of an open frame
  longint deadline;
  longint credit_cycle;
  real drain_level;
  int spacing_count;
  longint credit_due[$];            // cycles in which credits reach the pin

  initial begin
    credit = 1'b0;
    count = 0;
    open = 0;
    cycle = 0;
    credits = 8;
    deadline = -1;
    drain_level = 0.0;
    last_start_cycle = -1;
  end

  // Everything is sampled in the middle of the cycle, and the credit for the end of this cycle is
  // driven here too, so the port sees it at the next rising edge.
  always @(negedge clock) begin
    bit reset_quiet;
    bit drained;
    bit returned;
    real now;
    now = $realtime;
    cycle++;

    if (!judging) begin
      credit = 1'b0;
    end else begin
      if ($isunknown(valid) || $isunknown(sof)) fail($sformatf("port %0d: tx_valid or tx_sof unknown after reset", PORT));

      // quiet from 5 cycles after the core reset falls until 256 cycles after it rises
      reset_quiet = core_in_reset ? (now > core_assert_time + 5.0 * core_period)
                                  : (now < core_release_time + 256.0 * core_period);
      if (core_in_reset) begin
        open = 0;
        count = 0;
        credits = 8;
        deadline = -1;
        last_start_cycle = -1;
      end
      if (valid && reset_quiet)
        fail($sformatf("port %0d: tx_valid high %0.1f ns after the core reset %s", PORT,
                       core_in_reset ? now - core_assert_time : now - core_release_time,
                       core_in_reset ? "fell" : "rose"));

      if (valid && !core_in_reset) take_word(now);
      else if (open) idle_cycles++;

      if (deadline >= 0 && cycle >= deadline) begin
        fail($sformatf("port %0d: credit at the end of cycle %0d with a word waiting, no word by cycle %0d", PORT,
                       credit_cycle, credit_cycle + 5));
        deadline = -1;
      end

      // MAPPER
      // The core reset empties the mapper without credits for what it held. Credits already on their way
      // still arrive, and the core must ignore them.
      drained = 0;
      if (mapper_judging && core_in_reset && !mapper_keeps_words) begin
        mapper_held[PORT] = 0;
        drain_level = 0.0;
        spacing_count = 0;
      end else if (mapper_judging) begin
        // an idle mapper banks at most one word of line time
        drain_level += mapper_rate[PORT];
        if (mapper_held[PORT] == 0 && drain_level > 1.0) drain_level = 1.0;
        if (spacing_count > 0) spacing_count--;
        if (mapper_held[PORT] > 0 && drain_level >= 1.0 && spacing_count == 0) begin
          drained = 1;
          drain_level -= 1.0;
          mapper_held[PORT]--;
          spacing_count = mapper_spacing[PORT];
        end
      end
      if (mapper_judging) begin
        if (valid && !reset_quiet) begin
          mapper_held[PORT]++;
          if (mapper_held[PORT] > mapper_most[PORT]) mapper_most[PORT] = mapper_held[PORT];
          if (mapper_held[PORT] > 8) fail($sformatf("port %0d: the mapper holds %0d words, more than its 8", PORT,
                                                  mapper_held[PORT]));
        end
      end
      if (drained) credit_due.push_back(cycle + mapper_credit_delay[PORT]);
      returned = 0;
      if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
        returned = 1;
        void'(credit_due.pop_front());
      end
      credit = returned;

      // a credit that finds the counter at 0 with a frame half sent must bring a word within 5 cycles
      if (!core_in_reset && returned) begin
        if (credits == 0 && open && idle_cycles >= 16 && deadline < 0) begin
          credit_cycle = cycle;
          deadline = cycle + 6;
          latency_checks[PORT]++;
        end
        if (credits < 8) credits++;
      end
    end
  end

  task automatic take_word(real now);
    if (parity !== odd_parity(data))
      fail($sformatf("port %0d: tx_parity %02h for data %016h", PORT, parity, data));
    if (credits == 0) fail($sformatf("port %0d: word sent with no credit", PORT));
    else credits--;
    if (deadline >= 0) deadline = -1;
    idle_cycles = 0;

    if (sof) begin
      if (open) fail($sformatf("port %0d: new frame after %0d words of the previous one", PORT, count));
      open = 1;
      count = 0;
      start_time = now;
      response = (data[57:50] == CONFIG_MARK);
      model.port_start(PORT, response, now);
      if (!response) start_measure();
    end else if (!open) begin
      fail($sformatf("port %0d: word %016h outside a frame", PORT, data));
      return;
    end
    words[count] = data;
    count++;
    if (count == 24) begin
      open = 0;
      model.port_frame(PORT, words, start_time, now);
    end
  endtask

  // Frame spacing while every connection of the port's calendar has frames queued.
  task automatic start_measure();
    bit backlogged = measure_on[PORT] && mapper_rate[PORT] >= 1.0 && mapper_spacing[PORT] == 0;
    int connection = -1;
    frame_record frame = model.find(data[49:48], data[47:32], 0);
    if (frame != null) connection = frame.connection;
    departure_time[PORT].push_back($realtime);
    departure_connection[PORT].push_back(connection);
    if (backlogged) begin
      foreach (measure_connections[PORT][i]) begin
        int queued = model.queued_frames(measure_connections[PORT][i], $realtime);
        if (measure_connections[PORT][i] == connection) queued--;
        if (queued < 2) backlogged = 0;
      end
    end
    if (last_start_cycle >= 0 && last_start_backlogged && measure_on[PORT]) begin
      measure_sum[PORT] += real'(cycle - last_start_cycle);
      measure_count[PORT]++;
    end
    last_start_cycle = cycle;
    last_start_backlogged = backlogged;
  endtask
endmodule
