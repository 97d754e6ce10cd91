// Departure scheduler: slot timers and calendars that decide each port's next frame one slot ahead.
module departure_scheduler (
  input  logic             clock,
  input  logic             reset,
  input  logic             clear_busy,
  input  logic [7:0]       clear_address,

  input  logic             period_write,
  input  logic [1:0]       period_port,
  input  logic [13:0]      period_write_data,
  output logic [3:0][13:0] period,

  input  logic             calendar_request,
  input  logic             calendar_write,
  input  logic [7:0]       calendar_slot,
  input  logic [1:0]       calendar_port,
  input  logic [7:0]       calendar_write_data,
  output logic             calendar_done,
  output logic [7:0]       calendar_read_data,

  output logic [3:0]       dequeue_request,
  output logic [3:0][7:0]  dequeue_connection,
  input  logic [3:0]       dequeue_done,
  input  logic             dequeue_hit,
  input  logic [7:0]       dequeue_slot,

  output logic [3:0]       frame_start,
  output logic [3:0]       frame_valid,
  output logic [3:0][7:0]  frame_slot,
  output logic             frame_response,
  input  logic [3:0]       ready_for_frame,

  input  logic             response_waiting,
  output logic             response_taken
);

  localparam logic [13:0] RESET_PERIOD = 14'd6144;   // 24.0 cycles
  localparam logic [5:0]  MINIMUM_WHOLE = 6'd24;
  localparam logic [7:0]  IDLE_CONNECTION = 8'd255;

  // CLEAR
  // The clear address is registered here because the label table that
  // drives it sits across the die, so the calendar clear trails the label
  // table clear by one cycle.
  logic       clear_write_q;
  logic [7:0] clear_address_q;
  logic       clearing;

  always_ff @(posedge clock) begin
    if (reset)
      clear_write_q <= 1'b0;
    else
      clear_write_q <= clear_busy;
  end

  always_ff @(posedge clock) begin
    clear_address_q <= clear_address;
  end

  assign clearing = clear_busy | clear_write_q;

  // SLOT PERIODS
  logic [3:0][13:0] period_q;
  logic [3:0]       period_short_q;   // written value below 24 cycles

  always_ff @(posedge clock) begin
    if (reset) begin
      period_q <= {4{RESET_PERIOD}};
      period_short_q <= 4'b0000;
    end else if (period_write) begin
      period_q[period_port] <= period_write_data;
      period_short_q[period_port] <= period_write_data[13:8] < MINIMUM_WHOLE;
    end
  end

  assign period = period_q;

  // CALENDAR ACCESS
  logic [3:0]       calendar_pending_q;   // port needs its next slot read
  logic [3:0][7:0]  next_slot_q;
  logic [3:0]       port_read_owner_q;
  logic             config_owner_q;
  logic             calendar_done_q;
  logic [7:0]       calendar_read_data_q;
  logic [3:0]       port_read_grant;
  logic             config_read_grant;
  logic             writeback;
  logic             calendar_free;

  // Fixed priority, ports before configuration. Each port reads once per
  // slot period, so configuration waits at most four cycles.
  assign writeback = config_owner_q & calendar_write;
  assign calendar_free = ~clearing & ~writeback;

  always_comb begin
    port_read_grant = '0;
    for (int p = 3; p >= 0; p--) begin
      if (calendar_pending_q[p] && calendar_free)
        port_read_grant = 4'b0001 << p;
    end
  end

  assign config_read_grant = calendar_request & ~config_owner_q & ~calendar_done_q & calendar_free
                             & ~|calendar_pending_q;

  // Macro pins
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic [7:0]  port_address;
  logic [7:0]  config_byte;
  logic [31:0] merged_word;

  always_comb begin
    port_address = '0;
    for (int p = 0; p < 4; p++)
      port_address = port_address | (next_slot_q[p] & {8{port_read_grant[p]}});
  end

  assign config_byte = ram_read_data[8*calendar_port +: 8];

  // One byte lane per port, selected by a compare rather than a variable part-select
  always_comb begin
    for (int p = 0; p < 4; p++)
      merged_word[8*p +: 8] = (calendar_port == 2'(p)) ? calendar_write_data : ram_read_data[8*p +: 8];
  end

  assign ram_enable = clear_write_q | writeback | (|port_read_grant) | config_read_grant;
  assign ram_write = clear_write_q | writeback;
  assign ram_address = clear_write_q ? clear_address_q : (|port_read_grant) ? port_address : calendar_slot;
  assign ram_write_data = clear_write_q ? 32'hFFFF_FFFF : merged_word;

  ram_256x32 u_calendar_ram (
    .clock      (clock),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Configuration access: read in the grant cycle, write back or return the
  // byte in the next, done from a register in the cycle after.
  always_ff @(posedge clock) begin
    if (reset) begin
      port_read_owner_q <= 4'b0000;
      config_owner_q <= 1'b0;
      calendar_done_q <= 1'b0;
    end else begin
      port_read_owner_q <= port_read_grant;
      config_owner_q <= config_read_grant;
      calendar_done_q <= config_owner_q;
    end
  end

  always_ff @(posedge clock) begin
    if (config_owner_q)
      calendar_read_data_q <= calendar_write ? calendar_write_data : config_byte;
  end

  assign calendar_done = calendar_done_q;
  assign calendar_read_data = calendar_read_data_q;

  // PER-PORT DECISION AND SLOT TIMER
  logic [3:0]      dequeue_request_q;
  logic [3:0][7:0] dequeue_connection_q;
  logic [3:0]      decided_q;
  logic [3:0]      decided_hit_q;
  logic [3:0][7:0] decided_slot_q;
  logic [3:0]      frame_start_q;
  logic            frame_response_q;

  logic [3:0][5:0] wait_q;            // whole cycles left in the slot
  logic [3:0]      extra_q;           // slot lasts one cycle more
  logic [3:0][7:0] error_q;           // start lags the exact due time, 1/256 cycle
  logic [3:0]      late_q;            // due and still waiting

  logic [3:0][7:0] error_on_time_q;
  logic [3:0]      extra_on_time_q;
  logic [3:0][7:0] error_late_q;
  logic [3:0]      extra_late_q;

  logic [3:0]      due;
  logic [3:0]      start_calendar;
  logic            start_response;
  logic [3:0]      start;
  logic [3:0][5:0] period_whole;
  logic [3:0][7:0] period_fraction;

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic [7:0] calendar_connection;
    logic [8:0] on_time_difference;

    assign period_whole[p] = period_short_q[p] ? MINIMUM_WHOLE : period_q[p][13:8];
    assign period_fraction[p] = period_short_q[p] ? 8'd0 : period_q[p][7:0];

    // Next slot length, ready before the slot ends. A start on time keeps
    // the fractional lag of the exact due time, a late start counts from zero.
    assign on_time_difference = {1'b0, error_q[p]} - {1'b0, period_fraction[p]};

    always_ff @(posedge clock) begin
      error_on_time_q[p] <= on_time_difference[7:0];
      extra_on_time_q[p] <= on_time_difference[8];
      error_late_q[p] <= 8'd0 - period_fraction[p];
      extra_late_q[p] <= |period_fraction[p];
    end

    assign due[p] = extra_q[p] ? (wait_q[p] == 6'd0) : (wait_q[p] == 6'd1);

    if (p == 0) begin : g_response
      assign start_calendar[p] = due[p] & ready_for_frame[p] & decided_q[p] & ~clearing & ~response_waiting;
      assign start[p] = start_calendar[p] | start_response;
    end else begin : g_calendar
      assign start_calendar[p] = due[p] & ready_for_frame[p] & decided_q[p] & ~clearing;
      assign start[p] = start_calendar[p];
    end

    // Timer
    always_ff @(posedge clock) begin
      if (reset) begin
        wait_q[p] <= 6'd1;
        extra_q[p] <= 1'b0;
        error_q[p] <= 8'd0;
        late_q[p] <= 1'b1;
      end else if (start[p]) begin
        wait_q[p] <= period_whole[p];
        extra_q[p] <= late_q[p] ? extra_late_q[p] : extra_on_time_q[p];
        error_q[p] <= late_q[p] ? error_late_q[p] : error_on_time_q[p];
        late_q[p] <= 1'b0;
      end else if (due[p]) begin
        late_q[p] <= 1'b1;
      end else begin
        wait_q[p] <= wait_q[p] - 6'd1;
      end
    end

    // Decision: calendar read, then a dequeue unless the slot is idle
    assign calendar_connection = ram_read_data[8*p +: 8];

    always_ff @(posedge clock) begin
      if (reset) begin
        calendar_pending_q[p] <= 1'b1;
        next_slot_q[p] <= 8'd0;
        dequeue_request_q[p] <= 1'b0;
        decided_q[p] <= 1'b0;
        decided_hit_q[p] <= 1'b0;
      end else begin
        if (start_calendar[p]) begin
          calendar_pending_q[p] <= 1'b1;
          next_slot_q[p] <= next_slot_q[p] + 8'd1;
          decided_q[p] <= 1'b0;
        end else if (port_read_grant[p]) begin
          calendar_pending_q[p] <= 1'b0;
        end

        if (port_read_owner_q[p]) begin
          if (calendar_connection == IDLE_CONNECTION) begin
            decided_q[p] <= 1'b1;
            decided_hit_q[p] <= 1'b0;
          end else begin
            dequeue_request_q[p] <= 1'b1;
          end
        end

        if (dequeue_done[p]) begin
          dequeue_request_q[p] <= 1'b0;
          decided_q[p] <= 1'b1;
          decided_hit_q[p] <= dequeue_hit;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (port_read_owner_q[p])
        dequeue_connection_q[p] <= calendar_connection;
      if (dequeue_done[p])
        decided_slot_q[p] <= dequeue_slot;
    end
  end

  assign start_response = due[0] & ready_for_frame[0] & response_waiting & ~clearing;

  // PORT HANDOFF
  // frame_start is registered, and the port reads frame_valid and frame_slot
  // straight from the decision registers. They still hold the started
  // frame in that cycle because the next decision needs at least a calendar
  // read before it can overwrite them.
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_start_q <= 4'b0000;
      frame_response_q <= 1'b0;
    end else begin
      frame_start_q <= start;
      frame_response_q <= start_response;
    end
  end

  assign frame_start = frame_start_q;
  assign frame_valid = decided_hit_q;
  assign frame_slot = decided_slot_q;
  assign frame_response = frame_response_q;
  assign response_taken = frame_response_q;
  assign dequeue_request = dequeue_request_q;
  assign dequeue_connection = dequeue_connection_q;

endmodule
