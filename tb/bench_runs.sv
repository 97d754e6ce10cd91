package bench_runs_pkg;
  import osu_xc_model_pkg::*;
  import bench_pkg::*;

  localparam int COUNTERS = 44;

  // The runs live in a class so that each task is compiled once; a module's tasks are inlined at every call.
  class bench_runs;
    string test_name;

    function new(string test_name);
      this.test_name = test_name;
    endfunction

    // +test= names one run, or several separated by commas, run in order in one simulation. Each run starts
    // with its own reset of the core and the lanes.
    task run();
      string names[$];
      int first = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      end
      foreach (names[i]) run_one(names[i]);
      finish_run();
    endtask

    task run_one(string name);
      $display("%0.1f ns: run %s starts", $realtime, name);
      case (name)
        "workload": run_workload();
        "aligned": run_aligned();
        "config": run_config();
        "reset_alone": run_reset_alone();
        "reset_min": run_reset_min();
        "clock_stopped": run_clock_stopped();
        "errors": run_errors();
        "port_stalled": run_port_stalled();
        "calendar": run_calendar();
        "fifo_overflow": run_fifo_overflow();
        "core_reset_stalled": run_core_reset_stalled();
        "unmapped_runts": run_unmapped_runts();
        "runt_bursts": run_runt_bursts();
        "slot_fill": run_slot_fill();
        "dropping_lanes": run_dropping_lanes();
        "caps_full": run_caps_full();
        "lanes_in_turn": run_lanes_in_turn();
        default: fail($sformatf("no run named %s", name));
      endcase
    endtask

    // Waits for the next rising edge of a lane's forwarded clock.
    task wait_lane_edge(int lane);
      longint seen = lane_edges[lane];
      while (lane_edges[lane] == seen) #(0.05);
      #(0.01);
    endtask

    task finish_run();
      int errors = failures + model.errors;
      $display("run %s ended at %0.1f ns after %0d core cycles: %0d frames sent, %0d responses, %0d failed checks",
               test_name, $realtime, core_cycle, sent_total(), model.responses_seen, errors);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d failed checks in run %s", errors, test_name);
      $finish;
    endtask

    function int sent_total();
      int total = 0;
      for (int port = 0; port < 4; port++) total += model.sent_finished[port];
      return total;
    endfunction

    // TIME

    task wait_cycles(int cycles);
      repeat (cycles) @(core_rise);
    endtask

    task wait_ns(real time_ns);
      #(time_ns);
    endtask

    // Waits until lane `lane` has just captured word `index` of a frame.
    task wait_word(int lane, int index);
      for (int edges = 0; edges < 4000; edges++) begin
        wait_lane_edge(lane);
        if (lane_word_index[lane] == index) return;
      end
      fail($sformatf("lane %0d never reached word %0d of a frame", lane, index));
    endtask

    // RESETS

    task core_reset_assert();
      core_reset_pin = 1'b0;
      -> reset_pins_changed;
      core_in_reset = 1;
      core_assert_time = $realtime;
      model.core_reset_assert($realtime);
      judging = 1;
    endtask

    task core_reset_release();
      core_reset_pin = 1'b1;
      -> reset_pins_changed;
      core_in_reset = 0;
      core_release_time = $realtime;
      model.core_reset_release($realtime);
      if (!mapper_judging) begin
        mapper_judging = 1;
        for (int port = 0; port < 4; port++) mapper_held[port] = 0;
      end
    endtask

    task lane_reset_assert(int lane);
      lane_reset_pin[lane] = 1'b0;
      -> reset_pins_changed;
      model.lane_reset_assert(lane, $realtime);
    endtask

    task lane_reset_release(int lane);
      lane_reset_pin[lane] = 1'b1;
      -> reset_pins_changed;
      model.lane_reset_release(lane, $realtime);
    endtask

    task lane_reset(int lane, real length);
      lane_reset_assert(lane);
      #(length);
      lane_reset_release(lane);
    endtask

    task core_reset(real length);
      core_reset_assert();
      #(length);
      core_reset_release();
    endtask

    // Every reset low at once, and released at once.
    task reset_together(real length);
      for (int lane = 0; lane < 4; lane++) lane_reset_assert(lane);
      core_reset_assert();
      #(length);
      for (int lane = 0; lane < 4; lane++) lane_reset_release(lane);
      core_reset_release();
    endtask

    // The run starts from whatever state the registers hold, with every clock running and no reset.
    task start_up(real length);
      #($urandom_range(3000, 12000) / 1000.0);
      reset_together(length);
      #(300.0);
    endtask

    // The stream finishes the frame on the pins, then puts the next word 0 on the first edge at or after the time.
    task realign(int lane, real at);
      stream_on[lane] = 0;
      traffic::push_wait(lane, at);
      stream_on[lane] = 1;
    endtask

    task streams(bit on);
      for (int lane = 0; lane < 4; lane++) stream_on[lane] = on;
    endtask

    task stop_streams();
      streams(0);
      wait_queues_empty();
      #(5.0);

      // A runt that a stream ends with stays open until a word 0 cuts it, so a clean frame follows it.
      for (int lane = 0; lane < 4; lane++) begin
        if (model.open_frame[lane] != null && stream_labels[lane].size() > 0)
          void'(traffic::push_frame(lane, stream_labels[lane][0]));
      end
      wait_queues_empty();
      #(5.0);
    endtask

    task wait_queues_empty();
      for (int i = 0; i < 2000; i++) begin
        if (lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size() == 0) break;
        #(10.0);
      end
    endtask

    // CONFIGURATION

    task send_config(input logic [63:0] commands[23], output logic [31:0] results[23], input bit timed = 1,
                               input bit expect_run = 1, input bit header_fixed = 0,
                               input logic [31:0] header_data = 0);
      int number = traffic::push_config(commands, 24, -1, header_fixed, header_data);
      frame_record frame = null;
      real deadline;
      for (int i = 0; i < 23; i++) results[i] = 'x;
      for (int i = 0; i < 20000; i++) begin
        frame = model.find(0, number, 1);
        if (frame != null && (frame.complete || frame.runt || frame.cut)) break;
        @(core_fall);
      end
      if (frame == null || !(frame.complete || frame.runt || frame.cut)) begin
        fail($sformatf("configuration frame %0d never reached the pins of lane 0", number));
        return;
      end
      if (!frame.executed) begin
        if (expect_run) fail($sformatf("configuration frame %0d was not executed (%s)", number,
                                       outcome_names(model.outcomes(frame))));
        return;
      end
      deadline = frame.last_time + 600.0 * core_period;
      while (!frame.responded) begin
        @(core_fall);
        if (timed && $realtime > deadline) begin
          fail($sformatf("no response to configuration frame %0d within 600 cycles of its last word", number));
          timed = 0;
        end
        if ($realtime > frame.last_time + 60000.0) begin
          fail($sformatf("no response to configuration frame %0d", number));
          return;
        end
      end
      for (int i = 0; i < 23; i++) results[i] = frame.result[i + 1];
    endtask

    // Commands in frames of 23, padded with no-operations.
    task configure(input logic [63:0] commands[$], output logic [31:0] results[$], input bit timed = 1,
                   input bit header_fixed = 0, input logic [31:0] header_data = 0);
      logic [63:0] frame_commands[23];
      logic [31:0] frame_results[23];
      results.delete();
      for (int first = 0; first < commands.size(); first += 23) begin
        for (int i = 0; i < 23; i++) frame_commands[i] = (first + i < commands.size()) ? commands[first + i] : command(0);
        send_config(frame_commands, frame_results, timed, 1, header_fixed, header_data);
        for (int i = 0; i < 23 && first + i < commands.size(); i++) results.push_back(frame_results[i]);
      end
    endtask

    // STANDARD TRAFFIC
    // Label k of lane L is connection 4L + k on port (L + k) mod 4, so every port takes a quarter of every lane.
    function int standard_connection(int lane, int label);
      return 4 * lane + label;
    endfunction

    function int standard_port(int lane, int label);
      return (lane + label) % 4;
    endfunction

    // Slot s of port p carries the connection that lane s mod 4 has on that port.
    function int standard_slot(int port, int slot);
      int lane = slot % 4;
      return standard_connection(lane, (port - lane + 4) % 4);
    endfunction

    // Writes of one connection into every step-th slot of a port, from slot first.
    function void calendar_writes(ref logic [63:0] list[$], input int port, input int first, input int step,
                                  input int connection);
      for (int slot = first; slot < 256; slot += step) list.push_back(command(3, slot, port, connection));
    endfunction

    task configure_standard(int slot_step = 1);
      logic [63:0] commands[$];
      logic [31:0] results[$];
      for (int lane = 0; lane < 4; lane++) begin
        for (int label = 0; label < 4; label++)
          commands.push_back(command(1, lane * 64 + label, 0, label_entry(standard_connection(lane, label),
                                                                         standard_port(lane, label))));
      end
      for (int slot = 0; slot < 256; slot += slot_step) begin
        for (int port = 0; port < 4; port++) commands.push_back(command(3, slot, port, standard_slot(port, slot)));
      end
      configure(commands, results);
      for (int lane = 0; lane < 4; lane++) begin
        stream_labels[lane].delete();
        for (int label = 0; label < 4; label++) stream_labels[lane].push_back(label);
      end
    endtask

    task set_mappers(real rate);
      for (int port = 0; port < 4; port++) begin
        mapper_rate[port] = rate;
        mapper_spacing[port] = 0;
      end
    endtask

    // DRAIN AND FINAL CHECKS

    // Waits until every frame that can only be accepted has left and the ports have been quiet a while.
    task drain(int quiet_cycles = 500, int limit_cycles = 30000);
      int total;
      int last_total = -1;
      int quiet = 0;
      int certain;
      longint start = core_cycle;
      stop_streams();
      forever begin
        @(core_fall);
        total = sent_total() + model.responses_seen;
        if (total != last_total) quiet = 0;
        else quiet++;
        last_total = total;
        if (quiet >= quiet_cycles) begin
          void'(model.outstanding(certain));
          if (certain == 0) break;
        end
        if (quiet >= 4000 || core_cycle - start > limit_cycles) begin
          void'(model.outstanding(certain));
          fail($sformatf("drain: %0d accepted frames still not sent after %0d cycles", certain, core_cycle - start));
          break;
        end
      end
      void'(model.settle($realtime));
    endtask

    // Reads every counter and each port's occupancy; the model checks each value on the response.
    task read_counters(output longint values[COUNTERS], output int occupancy[4]);
      logic [63:0] commands[$];
      logic [31:0] results[$];
      int indices[$];
      for (int index = 0; index < 37; index++) indices.push_back(index);
      for (int lane = 0; lane < 4; lane++) indices.push_back(40 + lane);
      foreach (indices[i]) commands.push_back(command(6, indices[i]));
      for (int port = 0; port < 4; port++) commands.push_back(command(11, 0, port));
      configure(commands, results);
      values = '{default: 0};
      foreach (indices[i]) values[indices[i]] = (results.size() > i) ? results[i] : 0;
      for (int port = 0; port < 4; port++)
        occupancy[port] = (results.size() > indices.size() + port) ? results[indices.size() + port] : -1;
    endtask

    // Each lane's counted frames lie between those counted for certain and all it offered.
    task check_counter_sums(longint values[COUNTERS]);
      for (int lane = 0; lane < 4; lane++) begin
        longint counted = 0;
        int least = 0;
        int most = 0;
        for (int cause = 0; cause < 6; cause++) counted += values[8 * lane + cause];
        counted += values[40 + lane];
        if (lane == 0) counted += values[7] + values[36];
        foreach (model.frames[i]) begin
          frame_record frame = model.frames[i];
          int set;
          if (frame.lane != lane) continue;
          set = model.outcomes(frame);
          most++;
          if (!set[8]) least++;
        end
        if (lane == 0 && least > 0) least--;
        if (counted < least || counted > most)
          fail($sformatf("lane %0d counted %0d frames in all, expected %0d to %0d", lane, counted, least, most));
      end
    endtask

    task check_descriptors_empty(int connections[$]);
      logic [63:0] commands[$];
      logic [31:0] results[$];
      foreach (connections[i]) commands.push_back(command(5, connections[i]));
      configure(commands, results);
      foreach (results[i]) begin
        if (results[i][24:16] != 0)
          fail($sformatf("descriptor of connection %0d still counts %0d frames", connections[i], results[i][24:16]));
      end
    endtask

    // After traffic: every counter as the model has it, and nothing left counted to any port.
    task final_checks(int connections[$]);
      longint values[COUNTERS];
      int occupancy[4];
      read_counters(values, occupancy);
      check_counter_sums(values);
      for (int port = 0; port < 4; port++) begin
        if (occupancy[port] != 0) fail($sformatf("port %0d occupancy %0d after traffic stopped", port, occupancy[port]));
      end
      if (connections.size() > 0) check_descriptors_empty(connections);
    endtask

    function void standard_connections(ref int connections[$]);
      connections.delete();
      for (int connection = 0; connection < 16; connection++) connections.push_back(connection);
    endfunction

    // EGRESS RATE
    task measure_start();
      for (int port = 0; port < 4; port++) begin
        model.calendar_connections(port, measure_connections[port]);
        measure_sum[port] = 0.0;
        measure_count[port] = 0;
        measure_on[port] = 1;
      end
    endtask

    // Mean cycles between frame starts of the slowest port while backlogged.
    task measure_stop(output real slowest, input int least_count, input int ports = 4'hF);
      slowest = 0.0;
      for (int port = 0; port < 4; port++) begin
        real mean;
        measure_on[port] = 0;
        if (!ports[port]) continue;
        if (measure_count[port] < least_count) begin
          fail($sformatf("port %0d: only %0d frame intervals measured while backlogged, at least %0d needed", port,
                         measure_count[port], least_count));
          continue;
        end
        mean = measure_sum[port] / measure_count[port];
        $display("port %0d: %0d intervals while backlogged, mean %0.2f cycles", port, measure_count[port], mean);
        if (mean > slowest) slowest = mean;
      end
    endtask

    // RUNS

    task run_workload();
      real slowest;
      real steady_start;
      real steady_end;
      longint values[COUNTERS];
      int occupancy[4];
      int connections[$];
      int offered = 0;
      int dropped = 0;
      int lost;
      start_up(20.0);
      configure_standard();

      // backlog built by withheld credits
      set_mappers(0.0);
      streams(1);
      wait_cycles(1250);

      // drained at full rate while all four lanes keep running
      measure_start();
      set_mappers(1.0);
      steady_start = $realtime;
      wait_cycles(4000);
      steady_end = $realtime;
      measure_stop(slowest, 50);
      drain();
      lost = model.lost;

      read_counters(values, occupancy);
      check_counter_sums(values);
      for (int port = 0; port < 4; port++) begin
        if (occupancy[port] != 0) fail($sformatf("port %0d occupancy %0d after traffic stopped", port, occupancy[port]));
      end
      standard_connections(connections);
      check_descriptors_empty(connections);
      for (int lane = 0; lane < 4; lane++) begin
        offered += model.data_offered[lane];
        for (int cause = 1; cause < 6; cause++) dropped += int'(values[8 * lane + cause]);
      end
      // Every workload frame is clean, so a frame that did not leave is lost whatever counter took it.
      if (offered - sent_total() > lost) lost = offered - sent_total();
      $display("workload: %0d frames offered, %0d sent, %0d counted as dropped", offered, sent_total(), dropped);
      $display("FIGURE lost_frames %0d", lost);
      $display("FIGURE egress_frame_cycles %0.2f", slowest);
      $display("FIGURE steady_start_ns %0.1f", steady_start);
      $display("FIGURE steady_end_ns %0.1f", steady_end);
      if (lost != 0) fail($sformatf("%0d frames lost in the workload", lost));
      if (slowest > 24.0) fail($sformatf("slowest port sends a frame every %0.2f cycles while backlogged, above 24",
                                         slowest));
    endtask

    // Lanes on one clock and phase, frames starting on the same edge, every port draining a backlog.
    // Whether a writer falls behind depends on where the port slots fall against the lane frames, which
    // the reset sets, so the case is repeated with the reset moved 0.61 ns further each round.
    task run_aligned();
      real slowest;
      real round_slowest;
      real start;
      int connections[$];
      for (int lane = 0; lane < 4; lane++) begin
        lane_period[lane] = 1.2798;
        lane_phase[lane] = 0.3;
      end
      start_up(20.0);
      slowest = 0.0;
      standard_connections(connections);
      for (int round = 0; round < 6; round++) begin
        if (round > 0) begin
          wait_lane_edge(0);
          #(round * 0.61);
          reset_together(20.0);
          #(300.0);
        end
        configure_standard();

        // backlog
        set_mappers(0.0);
        start = lane_next_rise[0] + 20.0;
        for (int lane = 0; lane < 4; lane++) realign(lane, start);
        wait_cycles(1100);

        // drain, with the lanes pausing and restarting together at new offsets
        measure_start();
        set_mappers(1.0);
        for (int step = 0; step < 8; step++) begin
          wait_cycles(325);
          start = lane_next_rise[0] + 32.0 + $urandom_range(0, 30000) / 1000.0;
          for (int lane = 0; lane < 4; lane++) realign(lane, start);
        end
        measure_stop(round_slowest, 50);
        if (round_slowest > slowest) slowest = round_slowest;
        drain();
        final_checks(connections);
      end
      if (slowest > 24.0) fail($sformatf("aligned lanes: slowest port sends a frame every %0.2f cycles, above 24",
                                         slowest));
    endtask

    task run_config();
      logic [63:0] commands[23];
      logic [31:0] results[23];
      logic [63:0] list[$];
      logic [31:0] answers[$];
      frame_record first;
      frame_record second;
      int number;
      int held;
      real release_time;
      longint values[COUNTERS];
      int occupancy[4];
      int connections[$];
      start_up(20.0);

      // every command once, with unused bits of A, B and data set
      commands = '{
        command(1, 8'h00, 0, label_entry(5, 1)),
        command(1, 8'h7F, 0, label_entry(6, 2)),
        command(1, 8'hCA, 8'hFF, 32'hABCD_E5F9),
        command(2, 8'h00),
        command(2, 8'h7F),
        command(2, 8'hCA),
        command(2, 8'h33),
        command(3, 3, 8'hFD, 32'hFFFF_FF05),
        command(3, 200, 2, 6),
        command(4, 3, 1),
        command(4, 4, 1),
        command(4, 200, 8'h0E),
        command(7, 8'h55, 2, 32'hFFFF_FE64),
        command(8, 0, 2),
        command(8, 0, 0),
        command(9, 0, 3, 32'h0001_1EB8),
        command(10, 0, 3),
        command(10, 0, 0),
        command(11, 0, 1),
        command(5, 5),
        command(6, 36),
        command(12, 1, 2, 3),
        command(15)
      };
      send_config(commands, results);
      commands = '{
        command(0, 1, 2, 32'h1234_5678),
        command(6, 0),
        command(6, 7),
        command(6, 15),
        command(6, 37),
        command(6, 255),
        command(13),
        command(14, 8'hFF, 8'hFF, 32'hFFFF_FFFF),
        command(2, 8'h00),
        command(8, 0, 8'h06),
        command(10, 0, 8'h07),
        command(4, 3, 8'h01),
        command(7, 0, 2, 64),
        command(9, 0, 3, 6144),
        command(3, 3, 1, 255),
        command(3, 200, 2, 255),
        command(1, 8'hCA, 0, 0),
        command(2, 8'hCA),
        command(6, 36),
        command(11, 0, 0),
        command(11, 0, 2),
        command(11, 0, 3),
        command(5, 255)
      };
      send_config(commands, results);

      // queued frames seen in descriptor and occupancy reads
      list.delete();
      list.push_back(command(1, 64 + 2, 0, label_entry(50, 1)));
      configure(list, answers);
      for (int i = 0; i < 3; i++) void'(traffic::push_frame(1, 2));
      wait_cycles(300);
      list.delete();
      list.push_back(command(5, 50));
      list.push_back(command(11, 0, 1));
      configure(list, answers);
      if (answers[0][24:16] != 3 || answers[0][26:25] != 1 || answers[0][7:0] == answers[0][15:8])
        fail($sformatf("descriptor of connection 50 with three frames queued on port 1 reads %08h", answers[0]));
      if (answers[1] != 3) fail($sformatf("occupancy of port 1 reads %0d with three frames queued", answers[1]));
      list.delete();
      calendar_writes(list, 1, 0, 16, 50);
      configure(list, answers);
      wait_cycles(1500);

      // two configuration frames back to back: the second finds the unit busy
      commands = '{default: command(2, 8'h00)};
      commands[0] = command(1, 8'h01, 0, label_entry(7, 3));
      number = traffic::push_config(commands);
      commands = '{default: command(0)};
      commands[0] = command(1, 8'h01, 0, label_entry(8, 0));
      void'(traffic::push_config(commands));
      wait_cycles(700);
      first = model.find(0, number, 1);
      second = model.find(0, (number + 1) % 65536, 1);
      if (first == null || !first.responded) fail("first of two back-to-back configuration frames got no response");
      if (second == null || model.outcomes(second) != CONFIG_BUSY)
        fail("second of two back-to-back configuration frames was not dropped as config_busy");

      // a runt configuration frame, cut by a data frame
      commands = '{default: command(1, 8'h01, 0, label_entry(9, 2))};
      void'(traffic::push_config(commands, 12));
      void'(traffic::push_frame(0, 20));
      wait_cycles(200);
      list.delete();
      list.push_back(command(2, 8'h01));
      list.push_back(command(6, 3));
      list.push_back(command(6, 2));
      configure(list, answers);

      // a parity error in word 20
      commands = '{default: command(1, 8'h01, 0, label_entry(10, 2))};
      void'(traffic::push_config(commands, 24, 20));
      wait_cycles(200);
      list.delete();
      list.push_back(command(2, 8'h01));
      list.push_back(command(6, 1));
      configure(list, answers);

      // lane 0 reset in mid-frame, then a frame at the first time the lane accepts one
      commands = '{default: command(1, 8'h01, 0, label_entry(11, 2))};
      void'(traffic::push_config(commands));
      wait_word(0, 12);
      #(0.3);
      lane_reset(0, 20.0);
      release_time = $realtime;
      traffic::push_wait(0, release_time + 40.0);
      list.delete();
      list.push_back(command(2, 8'h01));
      list.push_back(command(6, 7));
      configure(list, answers);

      // the response waits for port 0's credits
      mapper_rate[0] = 0.0;
      wait_cycles(20);
      commands = '{default: command(4, 0, 0)};
      number = traffic::push_config(commands);
      wait_cycles(400);
      first = model.find(0, number, 1);
      held = mapper_held[0];
      if (first == null || first.responded || held != 8)
        fail($sformatf("response with port 0 out of credits: %0s, mapper holds %0d words",
                       (first != null && first.responded) ? "sent whole" : "not sent whole", held));
      mapper_rate[0] = 1.0;
      wait_cycles(200);
      if (first == null || !first.responded) fail("response never completed after port 0's credits returned");

      // the response within 600 cycles with a slot period of 32 cycles
      list.delete();
      list.push_back(command(9, 0, 0, 32 * 256));
      configure(list, answers);
      list.delete();
      list.push_back(command(10, 0, 0));
      configure(list, answers);
      list.delete();
      list.push_back(command(9, 0, 0, 24 * 256));
      configure(list, answers);

      drain();
      connections.delete();
      connections.push_back(50);
      final_checks(connections);
    endtask

    task run_reset_alone();
      real release_time;
      int connections[$];
      start_up(20.0);
      configure_standard();
      streams(1);
      wait_cycles(500);

      // core reset alone, with port 1 out of credits and its mapper full
      mapper_rate[1] = 0.0;
      wait_cycles(120);
      if (mapper_held[1] != 8) fail($sformatf("port 1's stalled mapper holds %0d words, 8 expected", mapper_held[1]));

      // The mapper drains a few words just before the reset. Their credits take 40 cycles to return, so
      // they reach the pin during the clear, when the counter must already stand at 8 and ignore them.
      mapper_credit_delay[1] = 40;
      mapper_rate[1] = 0.78125;
      wait_cycles(5);
      core_reset_assert();
      mapper_rate[1] = 0.0;
      #(20.0);
      core_reset_release();
      release_time = $realtime;
      for (int lane = 1; lane < 4; lane++) realign(lane, release_time + 300.0);
      stream_on[0] = 0;
      traffic::push_wait(0, release_time + 300.0);
      configure_standard();
      mapper_credit_delay[1] = 0;
      stream_on[0] = 1;
      wait_cycles(400);
      if (mapper_held[1] != 8)
        fail($sformatf("port 1 sent %0d words into its empty mapper after the core reset, 8 expected", mapper_held[1]));
      mapper_rate[1] = 1.0;
      wait_cycles(300);

      // each lane reset alone, in mid-frame
      for (int lane = 0; lane < 4; lane++) begin
        wait_word(lane, $urandom_range(1, 22));
        #($urandom_range(0, 1200) / 1000.0);
        lane_reset(lane, 20.0);
        realign(lane, $realtime + 40.0);
        wait_cycles(250);
      end

      drain();
      standard_connections(connections);
      final_checks(connections);
    endtask

    task run_reset_min();
      int connections[$];
      int sent_before;
      logic [63:0] list[$];
      logic [31:0] answers[$];
      real release_time;
      start_up(16.0);
      configure_standard();
      streams(1);
      wait_cycles(300);

      // each word position of a frame, one lane reset of 16 ns each, with the release phase stepped
      for (int position = 0; position < 24; position++) begin
        int lane = position % 4;
        wait_word(lane, position);
        #((position * 0.173) - $floor(position * 0.173 / lane_period[lane]) * lane_period[lane]);
        lane_reset(lane, 16.0);
        realign(lane, $realtime + 40.0);
        wait_cycles(70);
      end
      wait_cycles(200);

      // each lane reset while idle between frames, when its writer holds only its prefetched slot
      for (int lane = 0; lane < 4; lane++) begin
        stream_on[lane] = 0;
        while (lane_queue[lane].size() > 0) #(5.0);
        #(60.0);
        lane_reset(lane, 16.0);
        realign(lane, $realtime + 40.0);
        wait_cycles(60);
      end
      wait_cycles(200);

      // the pool fills to its 256 slots exactly: no slot leaked by the resets above
      list.delete();
      for (int port = 0; port < 4; port++) list.push_back(command(7, 0, port, 256));
      configure(list, answers);
      set_mappers(0.0);
      wait_cycles(2400);
      stop_streams();
      wait_cycles(200);
      sent_before = sent_total();
      set_mappers(1.0);
      drain();
      if (sent_total() - sent_before != 256)
        fail($sformatf("%0d frames held when every slot was taken, 256 expected", sent_total() - sent_before));
      list.delete();
      for (int port = 0; port < 4; port++) list.push_back(command(7, 0, port, 64));
      configure(list, answers);
      streams(1);
      wait_cycles(200);

      // core reset alone, released at three phases of core_clk
      for (int step = 0; step < 3; step++) begin
        @(core_rise);
        #(0.05 + 0.45 * step - 16.0 + 16.0 * core_period);
        core_reset(16.0);
        release_time = $realtime;
        for (int lane = 1; lane < 4; lane++) realign(lane, release_time + 300.0);
        stream_on[0] = 0;
        traffic::push_wait(0, release_time + 300.0);
        list.delete();
        for (int lane = 0; lane < 4; lane++) list.push_back(command(1, lane * 64 + 9, 0, label_entry(60 + lane, lane)));
        list.push_back(command(6, 36));
        configure(list, answers);
        stream_on[0] = 1;
        wait_cycles(150);
      end

      // all resets together, asserted in each core cycle of a write pointer transfer: a word captured at
      // one lane edge is written at the next, and its pointer crosses in the core cycles after that
      for (int step = 0; step < 5; step++) begin
        int lane = step % 4;
        wait_word(lane, 4 + step);
        wait_lane_edge(lane);
        repeat (step) @(core_rise);
        #(0.1);
        reset_together(16.0);
        release_time = $realtime;
        for (int other = 1; other < 4; other++) realign(other, release_time + 300.0);
        stream_on[0] = 0;
        traffic::push_wait(0, release_time + 300.0);
        list.delete();
        list.push_back(command(6, 36));
        configure(list, answers);
        stream_on[0] = 1;
        wait_cycles(150);
      end

      // traffic again after the last reset
      stream_on[0] = 0;
      configure_standard();
      streams(1);
      wait_cycles(600);
      drain();
      standard_connections(connections);
      final_checks(connections);
    endtask

    task run_clock_stopped();
      int connections[$];
      real restart;
      real release_time;
      start_up(20.0);
      configure_standard();
      streams(1);
      wait_cycles(400);

      // lanes 3 to 1: clock stops in mid-frame, the FIFO drains, a reset pulse, the clock returns 200 ns later
      for (int lane = 3; lane > 0; lane--) begin
        wait_word(lane, 4 + 3 * lane);
        lane_run[lane] = 0;
        #(60.0);
        lane_reset(lane, 20.0);
        #(200.0);
        stream_on[lane] = 0;
        lane_run[lane] = 1;
        restart = $realtime;
        traffic::push_wait(lane, restart + 40.0);
        stream_on[lane] = 1;
        wait_cycles(300);
      end

      // lane 1: the clock returns while the reset is still low
      wait_word(1, 3);
      lane_run[1] = 0;
      #(60.0);
      lane_reset_assert(1);
      #(20.0);
      lane_run[1] = 1;
      #(30.0);
      lane_reset_release(1);
      realign(1, $realtime + 40.0);
      wait_cycles(400);

      // lane 0: a pulse of 16 ns while stopped, then a configuration frame at the first accepted time
      wait_word(0, 20);
      lane_run[0] = 0;
      #(40.0);
      lane_reset(0, 16.0);
      #(100.0);
      stream_on[0] = 0;
      lane_run[0] = 1;
      restart = $realtime;
      traffic::push_wait(0, restart + 40.0);
      begin
        logic [63:0] list[$];
        logic [31:0] answers[$];
        list.push_back(command(6, 6));
        list.push_back(command(6, 36));
        configure(list, answers);
      end
      stream_on[0] = 1;
      wait_cycles(400);

      // core reset with every forwarded clock stopped in mid-frame, the clocks returning one by one after
      // the clear, when the core side has long left its reset
      for (int lane = 0; lane < 4; lane++) begin
        wait_word(lane, 6 + 4 * lane);
        lane_run[lane] = 0;
      end
      #(60.0);
      core_reset(20.0);
      release_time = $realtime;
      #(300.0);
      stream_on[0] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        stream_on[lane] = 0;
        lane_run[lane] = 1;
        traffic::push_wait(lane, $realtime + 40.0);
        if (lane > 0) stream_on[lane] = 1;
        #(50.0);
      end
      configure_standard();
      streams(1);
      wait_cycles(600);

      drain();
      standard_connections(connections);
      final_checks(connections);
    endtask

    task run_errors();
      real slowest;
      int connections[$];
      start_up(20.0);
      configure_standard();

      // backlog on every port
      set_mappers(0.0);
      streams(1);
      wait_cycles(800);

      // runts every second word on lanes 1 to 3, lane 0 clean, every port draining at full rate
      for (int lane = 1; lane < 4; lane++) runt_storm[lane] = 1;
      measure_start();
      set_mappers(1.0);
      wait_cycles(1500);
      measure_stop(slowest, 10);
      if (slowest > 24.0) fail($sformatf("with runts on three lanes the slowest port sends a frame every %0.2f cycles",
                                         slowest));

      // parity errors, unmapped labels, runts, strays and gaps on lanes 1 to 3
      for (int lane = 1; lane < 4; lane++) begin
        runt_storm[lane] = 0;
        parity_permille[lane] = 150;
        runt_permille[lane] = 150;
        stray_permille[lane] = 100;
        gap_permille[lane] = 50;
        stream_labels[lane] = '{0, 4, 1, 5, 2, 3};
      end
      wait_cycles(1500);

      drain();
      standard_connections(connections);
      final_checks(connections);
    endtask

    task run_port_stalled();
      int connections[$];
      int port3_before;
      logic [63:0] list[$];
      logic [31:0] answers[$];
      start_up(20.0);
      configure_standard();

      // port 3 gets no credits while half of every lane's frames are for it
      for (int lane = 0; lane < 4; lane++) begin
        int label3 = (3 - lane + 4) % 4;
        stream_labels[lane] = '{label3, (label3 + 1) % 4, label3, (label3 + 2) % 4};
      end
      port3_before = model.sent_finished[3];
      mapper_rate[3] = 0.0;
      streams(1);
      wait_cycles(2500);
      stop_streams();
      wait_cycles(300);

      // port 3 holds its cap exactly, the healthy ports hold nothing
      list.push_back(command(11, 0, 3));
      list.push_back(command(8, 0, 3));
      for (int port = 0; port < 3; port++) list.push_back(command(11, 0, port));
      configure(list, answers);
      if (answers[0] != 64) fail($sformatf("stalled port 3 occupancy %0d, its cap of 64 expected", answers[0]));
      for (int port = 0; port < 3; port++)
        if (answers[2 + port] != 0) fail($sformatf("healthy port %0d occupancy %0d", port, answers[2 + port]));

      // credits one at a time, each after a long wait, then at full rate
      mapper_rate[3] = 1.0;
      mapper_spacing[3] = 24;
      wait_cycles(800);
      mapper_spacing[3] = 0;
      drain();
      if (model.sent_finished[3] - port3_before != 64)
        fail($sformatf("stalled port 3 sent %0d frames after its credits returned, its cap of 64 expected",
                       model.sent_finished[3] - port3_before));
      if (latency_checks[3] < 10) fail($sformatf("only %0d credit latencies checked on port 3", latency_checks[3]));
      standard_connections(connections);
      final_checks(connections);
    endtask

    task run_calendar();
      logic [63:0] list[$];
      logic [31:0] answers[$];
      int connections[$];
      real mean;
      start_up(20.0);

      // labels: two neighbours on port 1, connection 0 on port 2 only, a connection that ports 0 and 3 both
      // name, label 63 of lane 1, and a connection that will move
      list.push_back(command(1, 64 + 0, 0, label_entry(10, 1)));
      list.push_back(command(1, 128 + 0, 0, label_entry(11, 1)));
      list.push_back(command(1, 192 + 5, 0, label_entry(0, 2)));
      list.push_back(command(1, 0 + 1, 0, label_entry(20, 0)));
      list.push_back(command(1, 192 + 7, 0, label_entry(30, 0)));
      list.push_back(command(1, 64 + 63, 0, label_entry(40, 2)));
      list.push_back(command(1, 64 + 9, 0, label_entry(60, 2)));
      list.push_back(command(1, 128 + 9, 0, label_entry(60, 2)));
      list.push_back(command(9, 0, 1, 7864));
      calendar_writes(list, 1, 0, 2, 10);
      calendar_writes(list, 1, 1, 2, 11);
      calendar_writes(list, 2, 0, 16, 0);
      calendar_writes(list, 2, 8, 16, 40);
      calendar_writes(list, 2, 4, 16, 60);
      calendar_writes(list, 0, 0, 8, 20);
      calendar_writes(list, 3, 4, 8, 20);
      configure(list, answers);
      mapper_rate[1] = 0.78125;

      // partly written calendars and a connection named by two ports
      for (int i = 0; i < 6; i++) begin
        void'(traffic::push_frame(3, 5));
        void'(traffic::push_frame(1, 63));
        void'(traffic::push_frame(0, 1));
      end
      // two lanes enqueue on one connection in step
      for (int i = 0; i < 6; i++) begin
        void'(traffic::push_frame(1, 9));
        void'(traffic::push_frame(2, 9));
      end
      drain(600);

      // the rate of connection 10 with its neighbour idle, then busy
      for (int i = 0; i < 50; i++) void'(traffic::push_frame(1, 0));
      wait_cycles(3000);
      mean = connection_rate(1, 10, 61.44);
      for (int i = 0; i < 40; i++) begin
        void'(traffic::push_frame(1, 0));
        void'(traffic::push_frame(2, 0));
      end
      wait_cycles(2400);
      mean = connection_rate(1, 10, 61.44);
      drain(600);

      // a connection moved to another port with frames queued
      for (int i = 0; i < 10; i++) void'(traffic::push_frame(3, 7));
      wait_cycles(500);
      list.delete();
      list.push_back(command(11, 0, 0));
      list.push_back(command(5, 30));
      list.push_back(command(1, 192 + 7, 0, label_entry(30, 3)));
      configure(list, answers);
      if (answers[0] != 10) fail($sformatf("port 0 occupancy %0d with 10 frames of connection 30 queued", answers[0]));
      if (answers[1][24:16] != 10 || answers[1][26:25] != 0)
        fail($sformatf("descriptor of connection 30 reads %08h with 10 frames queued on port 0", answers[1]));
      void'(traffic::push_frame(3, 7));
      wait_cycles(300);
      list.delete();
      list.push_back(command(11, 0, 0));
      list.push_back(command(11, 0, 3));
      list.push_back(command(5, 30));
      configure(list, answers);
      if (answers[0] != 0) fail($sformatf("port 0 occupancy %0d after connection 30 moved to port 3", answers[0]));
      if (answers[1] != 11) fail($sformatf("port 3 occupancy %0d after connection 30 moved with 11 frames", answers[1]));
      if (answers[2][24:16] != 11 || answers[2][26:25] != 3)
        fail($sformatf("descriptor of connection 30 reads %08h after the move", answers[2]));
      list.delete();
      calendar_writes(list, 3, 2, 8, 30);
      configure(list, answers);
      drain(600);

      // a label rewritten while frames looked up with it are queued
      for (int i = 0; i < 6; i++) void'(traffic::push_frame(0, 1));
      list.delete();
      list.push_back(command(1, 0 + 1, 0, label_entry(21, 3)));
      calendar_writes(list, 3, 6, 8, 21);
      configure(list, answers);
      for (int i = 0; i < 4; i++) void'(traffic::push_frame(0, 1));
      drain(600);

      // a period below 24 cycles is taken as 24, so connection 21 keeps one slot in 8 at 192 cycles
      list.delete();
      list.push_back(command(9, 0, 3, 16 * 256));
      list.push_back(command(10, 0, 3));
      configure(list, answers);
      departure_time[3].delete();
      departure_connection[3].delete();
      for (int i = 0; i < 24; i++) void'(traffic::push_frame(0, 1));
      drain(600);
      mean = connection_rate(3, 21, 192.0);

      // every port at 25.5 cycles a slot, one slot in eight for its own connection
      list.delete();
      for (int port = 0; port < 4; port++) begin
        list.push_back(command(1, 64 * port + 20, 0, label_entry(100 + port, port)));
        list.push_back(command(9, 0, port, 6528));
        calendar_writes(list, port, 1, 8, 100 + port);
      end
      configure(list, answers);
      for (int port = 0; port < 4; port++) begin
        departure_time[port].delete();
        departure_connection[port].delete();
      end
      mapper_rate[1] = 1.0;
      for (int i = 0; i < 24; i++) begin
        for (int lane = 0; lane < 4; lane++) void'(traffic::push_frame(lane, 20));
      end
      drain(600);
      for (int port = 0; port < 4; port++) mean = connection_rate(port, 100 + port, 204.0);
      connections = '{0, 10, 11, 20, 21, 30, 40, 60, 100, 101, 102, 103};
      final_checks(connections);
    endtask

    // LANE FIFO OVERFLOW
    // At 1.2798 ns a lane never fills its FIFO, because the core side reads a word every core cycle.
    // The run therefore drives lanes at 0.8 ns, faster than the core reads, for as long as it needs
    // them full.
    task overdrive(int lane, bit on);
      if (on) model.lane_overrun(lane, 1, $realtime);
      lane_period[lane] = on ? 0.8 : 1.2798;
      if (!on) model.lane_overrun(lane, 0, $realtime);
    endtask

    // Word 0s offered on each lane must equal what its counters account for. Lane 0 carries the frame
    // that reads the counters, which may or may not have counted itself by then.
    task check_counter_balance(longint values[COUNTERS]);
      for (int lane = 0; lane < 4; lane++) begin
        longint counted = values[40 + lane];
        int offered = 0;
        for (int cause = 0; cause < 6; cause++) counted += values[8 * lane + cause];
        if (lane == 0) counted += values[7] + values[36];
        foreach (model.frames[i]) if (model.frames[i].lane == lane) offered++;
        $display("lane %0d: %0d word 0s, %0d accepted, %0d runt, %0d lost at a full FIFO, %0d counted in all", lane,
                 offered, values[8 * lane], values[8 * lane + 3], values[40 + lane], counted);
        if (counted > offered || counted < offered - ((lane == 0) ? 1 : 0))
          fail($sformatf("lane %0d offered %0d word 0s and its counters account for %0d", lane, offered, counted));
      end
    endtask

    // Idle lanes, then one clean frame each to carry the lost-frame count still pending in the lane.
    task settle_lanes();
      streams(0);
      wait_queues_empty();
      for (int lane = 0; lane < 4; lane++) runt_storm[lane] = 0;
      wait_ns(400.0);
      for (int lane = 0; lane < 4; lane++) void'(traffic::push_frame(lane, 0));
      drain();
    endtask

    task run_fifo_overflow();
      int connections[$];
      longint values[COUNTERS];
      longint storm_runts[4];
      int occupancy[4];
      real start;
      start_up(20.0);
      configure_standard();
      standard_connections(connections);

      // runts every second word on all four lanes, overdriven
      for (int lane = 0; lane < 4; lane++) begin
        runt_storm[lane] = 1;
        overdrive(lane, 1);
      end
      streams(1);
      wait_cycles(500);
      for (int lane = 0; lane < 4; lane++) overdrive(lane, 0);
      settle_lanes();
      read_counters(values, occupancy);
      for (int lane = 0; lane < 4; lane++) begin
        storm_runts[lane] = values[8 * lane + 3];
        if (values[40 + lane] == 0) fail($sformatf("lane %0d lost no word 0 to a full FIFO in the runt storm", lane));
      end

      // Clean frames, overdriven, on one lane at a time. A frame that loses a word is cut short, and the
      // words discarded up to the next word 0 let the FIFO drain, so these frames end as runts.
      for (int lane = 0; lane < 4; lane++) begin
        overdrive(lane, 1);
        stream_on[lane] = 1;
        wait_cycles(400);
        stream_on[lane] = 0;
        wait_queues_empty();
        overdrive(lane, 0);
      end

      // clean frames on every lane at their own rate, once the FIFOs are surely empty
      start = $realtime + OVERRUN_DRAIN + 20.0;
      for (int lane = 0; lane < 4; lane++) realign(lane, start);
      wait_cycles(600);
      settle_lanes();

      read_counters(values, occupancy);
      check_counter_balance(values);
      for (int lane = 0; lane < 4; lane++) begin
        if (values[8 * lane + 3] == storm_runts[lane])
          fail($sformatf("lane %0d cut no clean frame short while overdriven", lane));
      end
      final_checks(connections);
    endtask

    // CORE RESET WITH A STALLED MAPPER
    task run_core_reset_stalled();
      int connections[$];
      real release_time;
      start_up(20.0);
      configure_standard();
      streams(1);
      wait_cycles(400);

      // port 2's mapper stalls with eight words while the lanes keep running
      mapper_rate[2] = 0.0;
      for (int i = 0; i < 2000 && mapper_held[2] < 8; i++) @(core_fall);
      if (mapper_held[2] != 8) fail($sformatf("port 2's stalled mapper holds %0d words, 8 expected", mapper_held[2]));
      wait_cycles(300);

      // Credits of ports 0 and 3 return 120 cycles late from here, so some reach the pins during the clear.
      mapper_credit_delay[0] = 120;
      mapper_credit_delay[3] = 120;
      wait_cycles(60);

      // core reset alone at the minimum length
      @(core_rise);
      #(0.3);
      core_reset(16.0);
      release_time = $realtime;
      for (int lane = 1; lane < 4; lane++) realign(lane, release_time + 300.0);
      stream_on[0] = 0;
      traffic::push_wait(0, release_time + 300.0);
      wait_cycles(260);
      mapper_credit_delay[0] = 0;
      mapper_credit_delay[3] = 0;
      configure_standard();
      stream_on[0] = 1;

      // port 2 may send exactly the 8 words that its counter restarts with
      wait_cycles(600);
      if (mapper_held[2] != 8)
        fail($sformatf("port 2 sent %0d words into its stalled mapper after the core reset, 8 expected",
                       mapper_held[2]));
      mapper_rate[2] = 1.0;
      wait_cycles(600);

      drain();
      standard_connections(connections);
      final_checks(connections);
    endtask

    // SHORT RUNTS WITH UNMAPPED LABELS
    // Two one-word runts with unmapped labels after an idle gap, then a clean frame, 100 times on every
    // lane. Each runt must be counted under unmapped, which outranks runt.
    // Then three such runts back to back and a clean frame, 100 times on lane 0 alone with lanes 1 to 3
    // idle, every runt again under unmapped.
    task run_unmapped_runts();
      int connections[$];
      start_up(20.0);
      configure_standard();
      for (int round = 0; round < 100; round++) begin
        for (int lane = 0; lane < 4; lane++) begin
          traffic::push_idle(lane, $urandom_range(12, 15));
          void'(traffic::push_frame(lane, 4, 1));
          void'(traffic::push_frame(lane, 5, 1));
          void'(traffic::push_frame(lane, 0));
        end
        wait_queues_empty();
      end

      for (int round = 0; round < 100; round++) begin
        traffic::push_idle(0, $urandom_range(12, 15));
        for (int label = 4; label < 7; label++) void'(traffic::push_frame(0, label, 1));
        void'(traffic::push_frame(0, 0));
        wait_queues_empty();
      end
      drain();
      standard_connections(connections);
      final_checks(connections);
    endtask

    // LANE COUNTERS
    function string cause_name(int cause);
      string causes[6] = '{"accepted", "parity", "unmapped", "runt", "no_slot", "cap"};
      return causes[cause];
    endfunction

    function string counter_name(int index);
      return $sformatf("counter %0d (lane %0d %s)", index, index / 8, cause_name(index % 8));
    endfunction

    function string lane_list(int lanes);
      string text = "";
      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane]) continue;
        text = (text == "") ? $sformatf("%0d", lane) : $sformatf("%s,%0d", text, lane);
      end
      return ($countones(lanes) == 1) ? {"lane ", text} : {"lanes ", text};
    endfunction

    function string counters_of(int lanes[$], int cause);
      string text = "";
      foreach (lanes[i]) text = (i == 0) ? counter_name(8 * lanes[i] + cause)
                                         : $sformatf("%s + %s", text, counter_name(8 * lanes[i] + cause));
      return text;
    endfunction

    // Accepted and the five drop causes (8L to 8L + 5) of each lane in the mask, into their places in counts;
    // the other lanes' entries are left as they were.
    task read_lane_counters(input int lanes, inout longint counts[32]);
      logic [63:0] commands[$];
      logic [31:0] results[$];
      int indices[$];
      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane]) continue;
        for (int cause = 0; cause < 6; cause++) indices.push_back(8 * lane + cause);
      end
      foreach (indices[i]) commands.push_back(command(6, indices[i]));
      configure(commands, results);
      foreach (indices[i]) counts[indices[i]] = (results.size() > i) ? longint'(results[i]) : -1;
    endtask

    // RUNT BURSTS
    // Label 2 is unmapped on every lane (connection 255), label 4 leads to port 3 at a cap of 0, label 5 to
    // port 1 with room, and label 3 carries the clean frame that ends each burst, on port 2.
    localparam int BURST_UNMAPPED = 2;
    localparam int BURST_CLEAN = 3;
    localparam int BURST_CAP = 4;
    localparam int BURST_ROOM = 5;

    longint burst_counts[32];
    int burst_misses[string][$];

    function int runt_cause(int label, bit bad_parity);
      if (label == BURST_UNMAPPED) return 2;
      if (label == BURST_CAP) return 5;
      return bad_parity ? 1 : 3;
    endfunction

    task configure_runt_bursts();
      logic [63:0] list[$];
      logic [31:0] answers[$];
      for (int lane = 0; lane < 4; lane++) begin
        list.push_back(command(1, 64 * lane + BURST_UNMAPPED, 0, label_entry(255, 1)));
        list.push_back(command(1, 64 * lane + BURST_CLEAN, 0, label_entry(9 + lane, 2)));
        list.push_back(command(1, 64 * lane + BURST_CAP, 0, label_entry(20 + lane, 3)));
        list.push_back(command(1, 64 * lane + BURST_ROOM, 0, label_entry(30 + lane, 1)));
      end
      list.push_back(command(7, 0, 3, 0));
      for (int slot = 0; slot < 256; slot++) list.push_back(command(3, slot, 2, 9 + slot % 4));
      configure(list, answers);
    endtask

    // Each lane of the mask sends `burst` runts with their word 0s on consecutive edges, then the clean
    // frame whose word 0 ends the last one. Runt i takes its length and label from the lists, round robin.
    task runt_burst(int lanes, int burst, int lengths[$], int labels[$], bit bad_parity, string what);
      longint previous[32];
      int expected[6];
      string wrong = "";
      previous = burst_counts;
      expected = '{default: 0};
      expected[0] = 1;
      for (int i = 0; i < burst; i++) expected[runt_cause(labels[i % labels.size()], bad_parity)]++;

      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane]) continue;
        for (int i = 0; i < burst; i++) begin
          int length = lengths[i % lengths.size()];
          void'(traffic::push_frame(lane, labels[i % labels.size()], length,
                                    bad_parity ? $urandom_range(0, length - 1) : -1));
        end
        void'(traffic::push_frame(lane, BURST_CLEAN));
      end
      wait_queues_empty();
      #(100.0);

      // the clean frame accepted, each runt under its first cause
      read_lane_counters(lanes, burst_counts);
      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane]) continue;
        for (int cause = 0; cause < 6; cause++) begin
          int index = 8 * lane + cause;
          longint rise = burst_counts[index] - previous[index];
          if (rise != expected[cause])
            wrong = {wrong, (wrong == "") ? ": " : "; ",
                     $sformatf("%s rose by %0d, expected %0d", counter_name(index), rise, expected[cause])};
        end
      end
      if (wrong != "") begin
        fail($sformatf("runt_bursts, %s on %s, burst of %0d%s", what, lane_list(lanes), burst, wrong));
        burst_misses[$sformatf("%s on %s", what, lane_list(lanes))].push_back(burst);
      end
    endtask

    // One line for each kind of burst that was counted wrongly, past the limit of printed failures.
    function void report_burst_misses();
      foreach (burst_misses[group]) begin
        string sizes = "";
        foreach (burst_misses[group][i]) sizes = {sizes, $sformatf(" %0d", burst_misses[group][i])};
        $display("runt_bursts: %s counted wrongly in bursts of%s", group, sizes);
      end
    endfunction

    // EVERY ENTRY
    // Four passes, each mapping every label of every lane, lane 0's configuration label aside, to one of four
    // kinds turned by one label a pass, so that each entry is every kind once: unmapped, port 3 at cap 0, port 1
    // and port 2 with room. Unmapped is connection 255 in even passes and a cleared valid bit in odd ones, on
    // port 3 either way.
    localparam int KIND_UNMAPPED = 0;
    localparam int KIND_CAP = 1;
    localparam int KIND_PORT_1 = 2;
    localparam int KIND_PORT_2 = 3;
    localparam int SWEEP_BURST = 16;

    function int entry_kind(int label, int pass);
      return (label + pass) % 4;
    endfunction

    function logic [31:0] kind_entry(int kind, int lane, int pass);
      case (kind)
        KIND_UNMAPPED: return (pass % 2 == 0) ? label_entry(255, 3) : label_entry(20 + lane, 3, 0);
        KIND_CAP: return label_entry(20 + lane, 3);
        KIND_PORT_1: return label_entry(30 + lane, 1);
        default: return label_entry(9 + lane, 2);
      endcase
    endfunction

    function int kind_cause(int kind);
      if (kind == KIND_UNMAPPED) return 2;
      if (kind == KIND_CAP) return 5;
      return 3;
    endfunction

    function bit entry_used(int lane, int label);
      return !(lane == 0 && label == 63);
    endfunction

    // The table's write-data bus keeps bits 31:0 of the last configuration frame's word 0 while idle, so each
    // pass puts an unmapped entry on port 3 there too. A copy entry that wrongly follows the bus then gives the
    // wrong cause in the three passes where its entry is mapped, and a copy port alone does so in the two where
    // the entry has room.
    task configure_entry_pass(int pass);
      logic [63:0] list[$];
      logic [31:0] answers[$];
      for (int lane = 0; lane < 4; lane++) begin
        for (int label = 0; label < 64; label++) begin
          if (!entry_used(lane, label)) continue;
          list.push_back(command(1, 64 * lane + label, 0, kind_entry(entry_kind(label, pass), lane, pass)));
        end
      end
      configure(list, answers, 1, 1, kind_entry(KIND_UNMAPPED, 0, pass));
    endtask

    // One-word runts on every label of each lane from label `first` on, in bursts of SWEEP_BURST on consecutive
    // edges, each ended by a clean frame on the lane's label of kind port 2. Adds the expected rises to expected.
    function void entry_sweep(int pass, int first, ref int expected[4][6]);
      int clean_label = (3 - pass + 4) % 4;
      for (int lane = 0; lane < 4; lane++) begin
        for (int start = 0; start < 64; start += SWEEP_BURST) begin
          for (int i = start; i < start + SWEEP_BURST; i++) begin
            int label = (first + i) % 64;
            if (!entry_used(lane, label)) continue;
            void'(traffic::push_frame(lane, label, 1));
            expected[lane][kind_cause(entry_kind(label, pass))]++;
          end
          void'(traffic::push_frame(lane, clean_label));
          expected[lane][0]++;
        end
      end
    endfunction

    // Three sweeps a pass, each from another label, since the first runt of a burst and those the header unit
    // takes up on the way are looked up in the table rather than dropped from the copy.
    task every_entry_passes();
      longint previous[32];
      int expected[4][6];
      for (int pass = 0; pass < 4; pass++) begin
        previous = burst_counts;
        expected = '{default: '{default: 0}};
        configure_entry_pass(pass);
        entry_sweep(pass, 0, expected);
        entry_sweep(pass, 5, expected);
        entry_sweep(pass, 11, expected);
        wait_queues_empty();
        #(100.0);

        read_lane_counters(4'b1111, burst_counts);
        for (int lane = 0; lane < 4; lane++) begin
          string wrong = "";
          for (int cause = 0; cause < 6; cause++) begin
            int index = 8 * lane + cause;
            longint rise = burst_counts[index] - previous[index];
            if (rise != expected[lane][cause])
              wrong = {wrong, (wrong == "") ? ": " : "; ",
                       $sformatf("%s rose by %0d, expected %0d", counter_name(index), rise, expected[lane][cause])};
          end
          if (wrong != "") fail($sformatf("runt_bursts, every label, pass %0d on lane %0d%s", pass, lane, wrong));
        end
      end
    endtask

    task run_runt_bursts();
      int connections[$];
      int plain_lanes[2] = '{4'b0010, 4'b1111};
      int parity_lanes[2] = '{4'b0001, 4'b1111};
      start_up(20.0);
      configure_runt_bursts();
      burst_counts = '{default: 0};
      read_lane_counters(4'b1111, burst_counts);

      // one, two and three words, unmapped and at cap 0, on lane 1 and on all four lanes at once
      foreach (plain_lanes[m]) begin
        for (int length = 1; length <= 3; length++) begin
          for (int burst = 1; burst <= 8; burst++) begin
            runt_burst(plain_lanes[m], burst, '{length}, '{BURST_UNMAPPED}, 0,
                       $sformatf("%0d-word runts, unmapped", length));
            runt_burst(plain_lanes[m], burst, '{length}, '{BURST_CAP}, 0,
                       $sformatf("%0d-word runts, port at cap 0", length));
          end
        end
      end

      // a bad parity bit in every runt, of mixed lengths, unmapped, at cap 0 and with room in turn
      foreach (parity_lanes[m]) begin
        for (int burst = 1; burst <= 8; burst++)
          runt_burst(parity_lanes[m], burst, '{1, 2, 3}, '{BURST_UNMAPPED, BURST_CAP, BURST_ROOM}, 1,
                     "runts with bad parity");
      end

      // every entry of the table, through its copy
      every_entry_passes();

      report_burst_misses();
      drain();
      connections = '{9, 10, 11, 12, 20, 21, 22, 23, 30, 31, 32, 33};
      final_checks(connections);
    endtask

    // SLOT FILL
    // Port 3 takes every frame at a cap of 256 and its calendar stays idle until the counters are read, so
    // the empty memory fills with nothing leaving. Each listed lane brings `frames` frames back to back, the
    // other lanes stay idle, and every frame past the 256th must count under no_slot.
    task slot_fill(int lanes[$], int frames);
      logic [63:0] list[$];
      logic [31:0] answers[$];
      int mask = 0;
      longint counts[32];
      longint accepted = 0;
      longint no_slot = 0;
      int offered = lanes.size() * frames;
      int occupancy;
      int connections[$];
      string what;
      foreach (lanes[i]) mask[lanes[i]] = 1'b1;
      what = $sformatf("slot_fill, %0d frames on %s", offered, lane_list(mask));
      start_up(20.0);

      list.push_back(command(7, 0, 3, 256));
      for (int slot = 0; slot < 256; slot++) list.push_back(command(3, slot, 3, 255));
      foreach (lanes[i]) begin
        list.push_back(command(1, 64 * lanes[i] + 1, 0, label_entry(11 + i, 3)));
        connections.push_back(11 + i);
      end
      configure(list, answers);

      foreach (lanes[i]) for (int n = 0; n < frames; n++) void'(traffic::push_frame(lanes[i], 1));
      wait_queues_empty();
      #(300.0);

      // 256 held, the rest under no_slot and no other cause. The model leaves the frames around the last free
      // slot open, so these counts are checked here exactly.
      counts = '{default: 0};
      read_lane_counters(mask, counts);
      list.delete();
      list.push_back(command(11, 0, 3));
      configure(list, answers);
      occupancy = (answers.size() > 0) ? answers[0] : -1;
      foreach (lanes[i]) begin
        accepted += counts[8 * lanes[i]];
        no_slot += counts[8 * lanes[i] + 4];
        for (int cause = 1; cause < 6; cause++) begin
          int index = 8 * lanes[i] + cause;
          if (cause != 4 && counts[index] != 0)
            fail($sformatf("%s: %s read %0d, expected 0", what, counter_name(index), counts[index]));
        end
      end
      $display("%s: %0d accepted, %0d no_slot, port 3 occupancy %0d", what, accepted, no_slot, occupancy);
      if (accepted != 256)
        fail($sformatf("%s: %s read %0d, expected 256", what, counters_of(lanes, 0), accepted));
      if (no_slot != offered - 256)
        fail($sformatf("%s: %s read %0d, expected %0d", what, counters_of(lanes, 4), no_slot, offered - 256));
      if (occupancy != 256)
        fail($sformatf("%s: port 3 occupancy (command 11) read %0d, expected 256", what, occupancy));

      // the calendar opens and every frame held leaves
      release_port(what, 3, connections, accepted);
    endtask

    // Each lane of `dropping` first sends one full frame with a bad parity bit in word 20, which is dropped
    // after it took the lane's spare, so the lane keeps that slot as its leftover and fetches no spare. After
    // those lanes have started no frame for 600 cycles, `lane` brings `frames` frames back to back. The
    // leftovers hold no frame, so they must reach it and 256 frames still fit.
    task slot_fill_leftovers(int dropping[$], int lane, int frames);
      logic [63:0] list[$];
      logic [31:0] answers[$];
      int mask = 0;
      longint counts[32];
      int occupancy;
      string what;
      foreach (dropping[i]) mask[dropping[i]] = 1'b1;
      what = $sformatf("slot_fill, %0d frames on lane %0d after one dropped frame on %s", frames, lane,
                       lane_list(mask));
      mask[lane] = 1'b1;
      start_up(20.0);

      list.push_back(command(7, 0, 3, 256));
      for (int slot = 0; slot < 256; slot++) list.push_back(command(3, slot, 3, 255));
      list.push_back(command(1, 64 * lane + 1, 0, label_entry(11, 3)));
      foreach (dropping[i]) list.push_back(command(1, 64 * dropping[i] + 1, 0, label_entry(12 + i, 3)));
      configure(list, answers);

      // a leftover on each dropping lane
      foreach (dropping[i]) void'(traffic::push_frame(dropping[i], 1, 24, 20));
      wait_queues_empty();
      wait_cycles(600);

      // the memory filled from one lane
      for (int n = 0; n < frames; n++) void'(traffic::push_frame(lane, 1));
      wait_queues_empty();
      #(300.0);

      counts = '{default: 0};
      read_lane_counters(mask, counts);
      list.delete();
      list.push_back(command(11, 0, 3));
      configure(list, answers);
      occupancy = (answers.size() > 0) ? answers[0] : -1;
      $display("%s: %0d accepted, %0d no_slot, port 3 occupancy %0d", what, counts[8 * lane], counts[8 * lane + 4],
               occupancy);

      // 256 held, the leftovers used too; one parity drop on each dropping lane
      for (int cause = 0; cause < 6; cause++) begin
        int index = 8 * lane + cause;
        longint expected = (cause == 0) ? 256 : (cause == 4) ? frames - 256 : 0;
        if (counts[index] != expected)
          fail($sformatf("%s: %s read %0d, expected %0d", what, counter_name(index), counts[index], expected));
      end
      foreach (dropping[i]) begin
        for (int cause = 0; cause < 6; cause++) begin
          int index = 8 * dropping[i] + cause;
          longint expected = (cause == 1) ? 1 : 0;
          if (counts[index] != expected)
            fail($sformatf("%s: %s read %0d, expected %0d", what, counter_name(index), counts[index], expected));
        end
      end
      if (occupancy != 256)
        fail($sformatf("%s: port 3 occupancy (command 11) read %0d, expected 256", what, occupancy));

      // the calendar opens and every frame held leaves
      release_port(what, 3, '{11}, counts[8 * lane]);
    endtask

    // lane 2 alone, then lanes 1 and 2 side by side, then lane 2 alone while lanes 0, 1 and 3 hold leftovers
    task run_slot_fill();
      int connections[$];
      connections = '{11, 12, 13, 14};
      slot_fill('{2}, 260);
      slot_fill('{1, 2}, 130);
      slot_fill_leftovers('{0, 1, 3}, 2, 260);
      final_checks(connections);
    endtask

    // SLOT RUNS, COMMON STEPS

    // Slot s of the port's calendar to connections[s mod size], then a drain, in which the port must send the
    // frames that it held.
    task release_port(string what, int port, int connections[$], longint held);
      logic [63:0] list[$];
      logic [31:0] answers[$];
      int sent_before = model.sent_finished[port];
      for (int slot = 0; slot < 256; slot++)
        list.push_back(command(3, slot, port, connections[slot % connections.size()]));
      configure(list, answers);
      drain();
      if (model.sent_finished[port] - sent_before != held)
        fail($sformatf("%s: port %0d sent %0d frames once its calendar opened, %0d held", what, port,
                       model.sent_finished[port] - sent_before, held));
    endtask

    // Counters 8L to 8L + 5 of the lanes in the mask, then every port's occupancy.
    task read_lanes_and_occupancy(input int lanes, inout longint counts[32], output int occupancy[4]);
      logic [63:0] commands[$];
      logic [31:0] results[$];
      int indices[$];
      for (int lane = 0; lane < 4; lane++) begin
        if (!lanes[lane]) continue;
        for (int cause = 0; cause < 6; cause++) indices.push_back(8 * lane + cause);
      end
      foreach (indices[i]) commands.push_back(command(6, indices[i]));
      for (int port = 0; port < 4; port++) commands.push_back(command(11, 0, port));
      configure(commands, results);
      foreach (indices[i]) counts[indices[i]] = (results.size() > i) ? longint'(results[i]) : -1;
      for (int port = 0; port < 4; port++)
        occupancy[port] = (results.size() > indices.size() + port) ? results[indices.size() + port] : -1;
    endtask

    // Rise of each of a lane's six counters against the expected one; -1 leaves that counter to the model.
    function void expect_rises(string what, longint earlier[32], longint later[32], int lane, int expected[6]);
      for (int cause = 0; cause < 6; cause++) begin
        int index = 8 * lane + cause;
        longint rise = later[index] - earlier[index];
        if (expected[cause] >= 0 && rise != expected[cause])
          fail($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name(index), rise, expected[cause]));
      end
    endfunction

    function void expect_occupancy(string what, int occupancy[4], int port, int expected);
      if (occupancy[port] != expected)
        fail($sformatf("%s: port %0d occupancy (command 11) read %0d, expected %0d", what, port, occupancy[port],
                       expected));
    endfunction

    // Waits until a lane's frame has ended at the pins.
    task wait_frame_end(input int lane, input int number, output frame_record frame);
      for (int i = 0; i < 40000; i++) begin
        frame = model.find(lane, number, 0);
        if (frame != null && (frame.complete || frame.runt || frame.cut)) return;
        @(core_fall);
      end
      frame = null;
      fail($sformatf("lane %0d frame %0d never ended at the pins", lane, number));
    endtask

    // DROPPING LANES
    // Port 3 admits 256 frames and its calendar stays idle. Lane 2 brings 260 frames back to back while each
    // lane of `dropping` sends 55 frames that it must drop, each followed by 100 idle edges: lane 0 unmapped,
    // lane 1 to port 1 at a cap of 0, lane 3 with a parity error in word 1. A dropping lane's slot holds no
    // frame, so lane 2 must still fit 256, and a dropped frame may find no slot only once all 256 hold lane 2's.
    localparam int DROP_FRAMES = 55;

    task dropping_lanes(int dropping[$]);
      logic [63:0] list[$];
      logic [31:0] answers[$];
      longint zero[32];
      longint counts[32];
      int occupancy[4];
      int own_cause[4] = '{2, 5, 0, 1};
      int mask = 0;
      string what;
      string line;
      foreach (dropping[i]) mask[dropping[i]] = 1'b1;
      what = $sformatf("dropping_lanes, 260 frames on lane 2 beside drops on %s", lane_list(mask));
      start_up(20.0);

      list.push_back(command(7, 0, 3, 256));
      list.push_back(command(7, 0, 1, 0));
      calendar_writes(list, 3, 0, 1, 255);
      list.push_back(command(1, 128 + 1, 0, label_entry(11, 3)));
      list.push_back(command(1, 0 + 2, 0, label_entry(255, 0)));
      list.push_back(command(1, 64 + 2, 0, label_entry(12, 1)));
      list.push_back(command(1, 192 + 2, 0, label_entry(13, 2)));
      configure(list, answers);

      for (int n = 0; n < 260; n++) void'(traffic::push_frame(2, 1));
      foreach (dropping[i]) begin
        for (int n = 0; n < DROP_FRAMES; n++) begin
          void'(traffic::push_frame(dropping[i], 2, 24, (dropping[i] == 3) ? 1 : -1));
          traffic::push_idle(dropping[i], 100);
        end
      end
      wait_queues_empty();
      #(300.0);

      // counters from 0 at the core reset
      zero = '{default: 0};
      counts = '{default: 0};
      read_lanes_and_occupancy(4'b1111, counts, occupancy);
      line = $sformatf("%s: lane 2 %0d accepted, %0d no_slot, port 3 occupancy %0d", what, counts[16], counts[20],
                       occupancy[3]);
      foreach (dropping[i]) begin
        int lane = dropping[i];
        line = {line, $sformatf("; lane %0d %0d accepted, %0d %s, %0d no_slot", lane, counts[8 * lane],
                                counts[8 * lane + own_cause[lane]], cause_name(own_cause[lane]), counts[8 * lane + 4])};
      end
      $display("%s", line);

      // lane 2 holds every slot
      expect_rises(what, zero, counts, 2, '{256, 0, 0, 0, 4, 0});
      for (int port = 0; port < 4; port++) expect_occupancy(what, occupancy, port, (port == 3) ? 256 : 0);

      // each dropped frame under its own cause, or no_slot once the memory is full; the model judges which
      for (int lane = 0; lane < 4; lane++) begin
        int expected[6] = '{0, 0, 0, 0, 0, 0};
        if (lane == 2) continue;
        if (mask[lane]) begin
          expected[own_cause[lane]] = -1;
          expected[4] = -1;
          if (counts[8 * lane + own_cause[lane]] + counts[8 * lane + 4] != DROP_FRAMES)
            fail($sformatf("%s: %s and %s add up to %0d, expected %0d", what, counter_name(8 * lane + own_cause[lane]),
                           counter_name(8 * lane + 4), counts[8 * lane + own_cause[lane]] + counts[8 * lane + 4],
                           DROP_FRAMES));
        end
        expect_rises(what, zero, counts, lane, expected);
      end

      release_port(what, 3, '{11}, counts[16]);
    endtask

    // lanes 0, 1 and 3 dropping, then lane 0 alone
    task run_dropping_lanes();
      int connections[$];
      connections = '{11, 12, 13};
      dropping_lanes('{0, 1, 3});
      dropping_lanes('{0});
      final_checks(connections);
    endtask

    // CAPS FULL
    // Caps of 64 as after reset and every calendar idle. Lanes 0 to 2 fill ports 0 to 2 to their caps. Lane 3
    // then brings 70 frames back to back while lanes 0 to 2 keep sending frames that their ports must refuse,
    // one every 48 edges, and port 3 must still reach its cap of 64 in the last 64 slots.
    task run_caps_full();
      logic [63:0] list[$];
      logic [31:0] answers[$];
      longint zero[32];
      longint filled[32];
      longint counts[32];
      int occupancy[4];
      int held = 0;
      int sent_before;
      int connections[$];
      string what = "caps_full, 70 frames on lane 3 beside ports 0 to 2 at their caps";
      start_up(20.0);

      for (int port = 0; port < 4; port++) begin
        list.push_back(command(8, 0, port));
        calendar_writes(list, port, 0, 1, 255);
      end
      for (int lane = 0; lane < 4; lane++) list.push_back(command(1, 64 * lane + 1, 0, label_entry(20 + lane, lane)));
      configure(list, answers);

      // ports 0 to 2 at their caps
      for (int lane = 0; lane < 3; lane++) begin
        for (int n = 0; n < 64; n++) void'(traffic::push_frame(lane, 1));
      end
      wait_queues_empty();
      #(300.0);
      zero = '{default: 0};
      filled = '{default: 0};
      read_lanes_and_occupancy(4'b1111, filled, occupancy);
      for (int lane = 0; lane < 4; lane++) begin
        int expected[6] = '{0, 0, 0, 0, 0, 0};
        if (lane < 3) expected[0] = 64;
        expect_rises("caps_full, 64 frames on lanes 0 to 2", zero, filled, lane, expected);
      end
      for (int port = 0; port < 4; port++)
        expect_occupancy("caps_full, 64 frames on lanes 0 to 2", occupancy, port, (port < 3) ? 64 : 0);

      // lane 3 into the last 64 slots, beside refused frames
      for (int n = 0; n < 70; n++) void'(traffic::push_frame(3, 1));
      for (int lane = 0; lane < 3; lane++) begin
        for (int n = 0; n < 40; n++) begin
          void'(traffic::push_frame(lane, 1));
          traffic::push_idle(lane, 24);
        end
      end
      wait_queues_empty();
      #(300.0);
      counts = filled;
      read_lanes_and_occupancy(4'b1111, counts, occupancy);
      foreach (occupancy[port]) held += occupancy[port];
      $display("%s: lane 3 %0d accepted, %0d no_slot, %0d cap; lanes 0 to 2 %0d, %0d and %0d cap, %0d, %0d and %0d no_slot; occupancy %0d %0d %0d %0d, %0d in all",
               what, counts[24], counts[28], counts[29], counts[5] - filled[5], counts[13] - filled[13],
               counts[21] - filled[21], counts[4] - filled[4], counts[12] - filled[12], counts[20] - filled[20],
               occupancy[0], occupancy[1], occupancy[2], occupancy[3], held);

      // Port 3 at its cap means that every slot holds a frame, so lane 3's last six find no slot, which comes
      // first in the order of causes.
      expect_rises(what, zero, counts, 3, '{64, 0, 0, 0, 6, 0});
      for (int port = 0; port < 4; port++) expect_occupancy(what, occupancy, port, 64);

      // refused under cap, or no_slot once the memory is full; the model judges which
      for (int lane = 0; lane < 3; lane++) begin
        longint refused = counts[8 * lane + 5] - filled[8 * lane + 5] + counts[8 * lane + 4] - filled[8 * lane + 4];
        expect_rises(what, filled, counts, lane, '{0, 0, 0, 0, -1, -1});
        if (refused != 40)
          fail($sformatf("%s: %s and %s rose by %0d together, expected 40", what, counter_name(8 * lane + 5),
                         counter_name(8 * lane + 4), refused));
      end

      // every port opens, one slot in four, and sends what it held
      sent_before = sent_total();
      list.delete();
      for (int port = 0; port < 4; port++) calendar_writes(list, port, 0, 4, 20 + port);
      configure(list, answers);
      drain();
      if (sent_total() - sent_before != held)
        fail($sformatf("%s: the ports sent %0d frames once their calendars opened, %0d held", what,
                       sent_total() - sent_before, held));
      connections = '{20, 21, 22, 23};
      final_checks(connections);
    endtask

    // LANES IN TURN
    // Port 3 admits 256 frames and its calendar stays idle. Lane 2 brings 250 frames and stops. From 500 ns
    // later lanes 0 and 1 send one frame each in turn, each word 0 400 cycles after the last word of the frame
    // before, 20 in all. The first six must take the six free slots and the other fourteen find none.
    task run_lanes_in_turn();
      logic [63:0] list[$];
      logic [31:0] answers[$];
      longint zero[32];
      longint counts[32];
      int occupancy[4];
      int number;
      real next_start;
      frame_record frame;
      int connections[$];
      int release_connections[$];
      string what = "lanes_in_turn, 20 frames on lanes 0 and 1 in turn after 250 on lane 2";
      start_up(20.0);

      list.push_back(command(7, 0, 3, 256));
      calendar_writes(list, 3, 0, 1, 255);
      list.push_back(command(1, 0 + 1, 0, label_entry(12, 3)));
      list.push_back(command(1, 64 + 1, 0, label_entry(13, 3)));
      list.push_back(command(1, 128 + 1, 0, label_entry(11, 3)));
      configure(list, answers);

      for (int n = 0; n < 250; n++) number = traffic::push_frame(2, 1);
      wait_frame_end(2, number, frame);
      next_start = (frame != null) ? frame.last_time + 500.0 : $realtime + 500.0;

      // in turn, each after the last word of the other lane's frame
      for (int turn = 0; turn < 20; turn++) begin
        int lane = turn % 2;
        traffic::push_wait(lane, next_start);
        number = traffic::push_frame(lane, 1);
        wait_frame_end(lane, number, frame);
        if (frame == null) break;
        next_start = frame.last_time + 400.0 * core_period;
      end
      #(300.0);

      zero = '{default: 0};
      counts = '{default: 0};
      read_lanes_and_occupancy(4'b0111, counts, occupancy);
      $display("%s: lanes 0 and 1 %0d accepted, %0d no_slot (lane 0 %0d and %0d, lane 1 %0d and %0d), lane 2 %0d accepted, port 3 occupancy %0d",
               what, counts[0] + counts[8], counts[4] + counts[12], counts[0], counts[4], counts[8], counts[12],
               counts[16], occupancy[3]);

      // turns 0 to 5 fill the memory, three on each lane
      expect_rises(what, zero, counts, 0, '{3, 0, 0, 0, 7, 0});
      expect_rises(what, zero, counts, 1, '{3, 0, 0, 0, 7, 0});
      expect_rises(what, zero, counts, 2, '{250, 0, 0, 0, 0, 0});
      for (int port = 0; port < 4; port++) expect_occupancy(what, occupancy, port, (port == 3) ? 256 : 0);

      // connection 11 in 14 slots of 16, 12 and 13 in one each
      for (int slot = 0; slot < 16; slot++) release_connections.push_back((slot == 0) ? 12 : (slot == 8) ? 13 : 11);
      release_port(what, 3, release_connections, counts[0] + counts[8] + counts[16]);
      connections = '{11, 12, 13};
      final_checks(connections);
    endtask

    // Mean cycles between departures of a connection on a port since the last measurement, with frames
    // queued behind it all along.
    function real connection_rate(int port, int connection, real expected);
      real times[$];
      real sum = 0.0;
      int count = 0;
      real mean;
      foreach (departure_time[port][i]) begin
        if (departure_connection[port][i] == connection) times.push_back(departure_time[port][i]);
      end
      for (int i = 1; i < times.size(); i++) begin
        sum += (times[i] - times[i - 1]) / core_period;
        count++;
      end
      departure_time[port].delete();
      departure_connection[port].delete();
      if (count < 20) begin
        fail($sformatf("only %0d departures of connection %0d measured", count, connection));
        return 0.0;
      end
      mean = sum / count;
      $display("connection %0d on port %0d: %0d intervals, mean %0.2f cycles", connection, port, count, mean);
      if (mean < expected * 0.99 || mean > expected * 1.01)
        fail($sformatf("connection %0d leaves every %0.2f cycles, %0.2f expected", connection, mean, expected));
      return mean;
    endfunction
  endclass
endpackage
