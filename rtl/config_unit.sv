// Configuration unit: runs the commands of configuration frames, keeps the event counters and builds the response.
module config_unit (
  input  logic             clock,
  input  logic             reset,
  input  logic             scan_enable,

  input  logic             config_start,
  input  logic             config_word_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]       config_word_index,   // words arrive in order, see FRAME INPUTS
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]      config_word_data,
  input  logic             config_frame_ok,
  input  logic             config_frame_abort,
  output logic             config_busy,

  input  logic [3:0]       event_accepted,
  input  logic [3:0]       event_parity,
  input  logic [3:0]       event_unmapped,
  input  logic [3:0]       event_runt,
  input  logic [3:0]       event_no_slot,
  input  logic [3:0]       event_cap,
  input  logic [3:0]       event_stray,
  input  logic             event_config_busy,
  input  logic [3:0][7:0]  lost_frame_count,
  input  logic [3:0]       event_frame_sent,

  output logic             config_request,
  output logic             config_write,
  output logic [7:0]       config_address,
  output logic [31:0]      config_write_data,
  input  logic             config_done,
  input  logic [31:0]      config_read_data,

  output logic             calendar_request,
  output logic             calendar_write,
  output logic [7:0]       calendar_slot,
  output logic [1:0]       calendar_port,
  output logic [7:0]       calendar_write_data,
  input  logic             calendar_done,
  input  logic [7:0]       calendar_read_data,

  output logic             period_write,
  output logic [1:0]       period_port,
  output logic [13:0]      period_write_data,
  input  logic [3:0][13:0] period,

  output logic             descriptor_read_request,
  output logic [7:0]       descriptor_read_connection,
  input  logic             descriptor_read_done,
  input  logic [31:0]      descriptor_read_data,

  output logic             cap_write,
  output logic [1:0]       cap_port,
  output logic [8:0]       cap_write_data,
  input  logic [3:0][8:0]  cap,
  input  logic [3:0][8:0]  occupancy,

  output logic             response_waiting,
  input  logic             response_taken,

  input  logic             response_read,
  input  logic [3:0]       response_read_index,
  output logic [127:0]     response_read_data,
  input  logic             response_sent
);

  localparam logic [3:0] OP_NOP             = 4'd0;
  localparam logic [3:0] OP_LABEL_WRITE     = 4'd1;
  localparam logic [3:0] OP_LABEL_READ      = 4'd2;
  localparam logic [3:0] OP_CALENDAR_WRITE  = 4'd3;
  localparam logic [3:0] OP_CALENDAR_READ   = 4'd4;
  localparam logic [3:0] OP_DESCRIPTOR_READ = 4'd5;
  localparam logic [3:0] OP_COUNTER_READ    = 4'd6;
  localparam logic [3:0] OP_CAP_WRITE       = 4'd7;
  localparam logic [3:0] OP_CAP_READ        = 4'd8;
  localparam logic [3:0] OP_PERIOD_WRITE    = 4'd9;
  localparam logic [3:0] OP_PERIOD_READ     = 4'd10;
  localparam logic [3:0] OP_OCCUPANCY_READ  = 4'd11;

  typedef enum logic [2:0] {
    IDLE,
    RECEIVE,
    ROTATE,
    COMMAND,
    WAITING,
    SENDING
  } state_t;

  // FRAME INPUTS
  // Writer 0 sits across the die, so its outputs are registered on entry.
  // Words arrive in order and the buffer shifts them in, so the word index
  // is not needed.
  logic        start_q;
  logic        word_valid_q;
  logic [63:0] word_data_q;
  logic        frame_ok_q;
  logic        frame_abort_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      start_q <= 1'b0;
      word_valid_q <= 1'b0;
      frame_ok_q <= 1'b0;
      frame_abort_q <= 1'b0;
    end else begin
      start_q <= config_start;
      word_valid_q <= config_word_valid;
      frame_ok_q <= config_frame_ok;
      frame_abort_q <= config_frame_abort;
    end
  end

  always_ff @(posedge clock) begin
    word_data_q <= config_word_data;
  end

  // RESPONSE BUFFER
  // Word i of the frame ends up in buffer[i]. During execution the buffer
  // rotates once per command, so the current command is always buffer[0]
  // and leaves at buffer[23] with its result in bits 31:0.
  logic [23:0][63:0] buffer;
  logic [63:0]       buffer_in;
  logic              buffer_shift;
  logic              response_clock;

  state_t      state;
  logic [4:0]  step;                // words rotated so far
  logic [31:0] result_q;
  logic        receiving;

  assign buffer_in = receiving ? word_data_q
                   : step == 5'd0 ? buffer[0]
                   : {buffer[0][63:32], result_q};

  clock_gate u_response_clock_gate (
    .clock       (clock),
    .enable      (buffer_shift),
    .test_enable (scan_enable),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    for (int i = 0; i < 23; i++)
      buffer[i] <= buffer[i + 1];
    buffer[23] <= buffer_in;
  end

  // COMMAND FIELDS
  logic [3:0]  opcode;
  logic [7:0]  index_a;
  logic [1:0]  port_b;
  logic [31:0] command_data;
  logic [3:0]  next_opcode;

  assign opcode = buffer[0][63:60];
  assign index_a = buffer[0][55:48];
  assign port_b = buffer[0][41:40];
  assign command_data = buffer[0][31:0];
  assign next_opcode = buffer[1][63:60];

  // COUNTERS
  // Lane counters are kept flat, counter 7 * lane + cause, with causes in
  // the order of the counter indexes: accepted, parity, unmapped, runt,
  // no_slot, cap, stray.
  logic [27:0]       lane_event;
  logic [27:0]       lane_event_q;
  logic [27:0][15:0] lane_counter;
  logic              config_busy_event_q;
  logic [3:0]        frame_sent_q;
  logic [15:0]       config_busy_counter;
  logic [3:0][15:0]  sent_counter;
  logic [3:0][7:0]   lost_frame_count_q;
  logic [3:0][15:0]  lost_counter;
  logic [15:0]       executed_counter;
  logic              executed;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_event
    assign lane_event[7*lane +: 7] = {event_stray[lane], event_cap[lane], event_no_slot[lane], event_runt[lane],
                                      event_unmapped[lane], event_parity[lane], event_accepted[lane]};
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_event_q <= 28'd0;
      config_busy_event_q <= 1'b0;
      frame_sent_q <= 4'd0;
      lost_frame_count_q <= '0;
    end else begin
      lane_event_q <= lane_event;
      config_busy_event_q <= event_config_busy;
      frame_sent_q <= event_frame_sent;
      lost_frame_count_q <= lost_frame_count;
    end
  end

  for (genvar c = 0; c < 28; c++) begin : g_lane_counter
    always_ff @(posedge clock) begin
      if (reset)
        lane_counter[c] <= 16'd0;
      else if (lane_event_q[c] && lane_counter[c] != 16'hFFFF)
        lane_counter[c] <= lane_counter[c] + 16'd1;
    end
  end

  // A lane gives up to 255 lost frames at once, so the sum saturates
  for (genvar lane = 0; lane < 4; lane++) begin : g_lost_counter
    logic [16:0] lost_sum;

    assign lost_sum = {1'b0, lost_counter[lane]} + 17'(lost_frame_count_q[lane]);

    always_ff @(posedge clock) begin
      if (reset)
        lost_counter[lane] <= 16'd0;
      else
        lost_counter[lane] <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  for (genvar port = 0; port < 4; port++) begin : g_sent_counter
    always_ff @(posedge clock) begin
      if (reset)
        sent_counter[port] <= 16'd0;
      else if (frame_sent_q[port] && sent_counter[port] != 16'hFFFF)
        sent_counter[port] <= sent_counter[port] + 16'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      config_busy_counter <= 16'd0;
      executed_counter <= 16'd0;
    end else begin
      if (config_busy_event_q && config_busy_counter != 16'hFFFF)
        config_busy_counter <= config_busy_counter + 16'd1;
      if (executed && executed_counter != 16'hFFFF)
        executed_counter <= executed_counter + 16'd1;
    end
  end

  // Counter read: 8L + cause, 7, 32 + P, 36, 40 + L, others 0
  logic [15:0] counter_value;

  always_comb begin
    counter_value = 16'd0;
    for (int c = 0; c < 28; c++) begin
      if (index_a == 8'(8 * (c / 7) + c % 7))
        counter_value = lane_counter[c];
    end
    for (int port = 0; port < 4; port++) begin
      if (index_a == 8'(32 + port))
        counter_value = sent_counter[port];
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (index_a == 8'(40 + lane))
        counter_value = lost_counter[lane];
    end
    if (index_a == 8'd7)
      counter_value = config_busy_counter;
    if (index_a == 8'd36)
      counter_value = executed_counter;
  end

  // COMMAND RESULT
  logic [31:0] result;

  always_comb begin
    case (opcode)
      OP_NOP:             result = 32'd0;
      OP_LABEL_WRITE:     result = command_data;
      OP_LABEL_READ:      result = config_read_data;
      OP_CALENDAR_WRITE:  result = {24'd0, command_data[7:0]};
      OP_CALENDAR_READ:   result = {24'd0, calendar_read_data};
      OP_DESCRIPTOR_READ: result = descriptor_read_data;
      OP_COUNTER_READ:    result = {16'd0, counter_value};
      OP_CAP_WRITE:       result = {23'd0, command_data[8:0]};
      OP_CAP_READ:        result = {23'd0, cap[port_b]};
      OP_PERIOD_WRITE:    result = {18'd0, command_data[13:0]};
      OP_PERIOD_READ:     result = {18'd0, period[port_b]};
      OP_OCCUPANCY_READ:  result = {23'd0, occupancy[port_b]};
      default:            result = 32'hFFFF_FFFF;
    endcase
  end

  // CONTROL
  logic config_request_q;
  logic calendar_request_q;
  logic descriptor_request_q;
  logic cap_write_q;
  logic period_write_q;
  logic config_busy_q;
  logic response_waiting_q;
  logic start_accept;
  logic command_done;
  logic last_step;
  logic [127:0] response_word;
  logic [127:0] response_read_data_q;

  assign start_accept = start_q & (state == IDLE || state == RECEIVE);
  assign receiving = state == RECEIVE || start_accept;
  assign buffer_shift = (receiving & word_valid_q) | (state == ROTATE);
  assign last_step = step == 5'd23;
  assign executed = state == ROTATE && last_step;

  // A command with a handshake completes with its done, the others at once
  assign command_done = (~config_request_q | config_done)
                      & (~calendar_request_q | calendar_done)
                      & (~descriptor_request_q | descriptor_read_done);

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      step <= 5'd0;
      config_busy_q <= 1'b0;
      response_waiting_q <= 1'b0;
      config_request_q <= 1'b0;
      calendar_request_q <= 1'b0;
      descriptor_request_q <= 1'b0;
      cap_write_q <= 1'b0;
      period_write_q <= 1'b0;
    end else begin
      cap_write_q <= 1'b0;
      period_write_q <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start_accept) begin
            state <= RECEIVE;
            config_busy_q <= 1'b1;
          end
        end

        // A start beside an abort opens the next frame, so it stays here
        RECEIVE: begin
          if (frame_abort_q && !start_q) begin
            state <= IDLE;
            config_busy_q <= 1'b0;
          end else if (frame_ok_q) begin
            state <= ROTATE;
            step <= 5'd0;
          end
        end

        ROTATE: begin
          step <= step + 5'd1;
          if (last_step) begin
            state <= WAITING;
            response_waiting_q <= 1'b1;
          end else begin
            state <= COMMAND;
            config_request_q <= next_opcode == OP_LABEL_WRITE || next_opcode == OP_LABEL_READ;
            calendar_request_q <= next_opcode == OP_CALENDAR_WRITE || next_opcode == OP_CALENDAR_READ;
            descriptor_request_q <= next_opcode == OP_DESCRIPTOR_READ;
            cap_write_q <= next_opcode == OP_CAP_WRITE;
            period_write_q <= next_opcode == OP_PERIOD_WRITE;
          end
        end

        COMMAND: begin
          if (command_done) begin
            state <= ROTATE;
            config_request_q <= 1'b0;
            calendar_request_q <= 1'b0;
            descriptor_request_q <= 1'b0;
          end
        end

        WAITING: begin
          if (response_taken) begin
            state <= SENDING;
            response_waiting_q <= 1'b0;
          end
        end

        SENDING: begin
          if (response_sent) begin
            state <= IDLE;
            config_busy_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // Response words to port 0, one 128-bit word {word 2i+1, word 2i} a read
  always_comb begin
    response_word = 128'd0;
    for (int i = 0; i < 12; i++)
      response_word = response_word | ({buffer[2*i + 1], buffer[2*i]} & {128{response_read_index == 4'(i)}});
  end

  always_ff @(posedge clock) begin
    if (state == COMMAND)
      result_q <= result;
    if (response_read)
      response_read_data_q <= response_word;
  end

  // OUTPUTS
  assign config_busy = config_busy_q;
  assign response_waiting = response_waiting_q;
  assign response_read_data = response_read_data_q;

  // Opcodes 1 and 3 are the writes of their pairs, told apart by bit 60
  assign config_request = config_request_q;
  assign config_write = buffer[0][60];
  assign config_address = index_a;
  assign config_write_data = command_data;

  assign calendar_request = calendar_request_q;
  assign calendar_write = buffer[0][60];
  assign calendar_slot = index_a;
  assign calendar_port = port_b;
  assign calendar_write_data = command_data[7:0];

  assign descriptor_read_request = descriptor_request_q;
  assign descriptor_read_connection = index_a;

  assign cap_write = cap_write_q;
  assign cap_port = port_b;
  assign cap_write_data = command_data[8:0];

  assign period_write = period_write_q;
  assign period_port = port_b;
  assign period_write_data = command_data[13:0];

endmodule
