// Egress port: frame reader, six-word egress buffer and credit-paced transmitter.
module egress_port #(
  parameter int PORT = 0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         enable,

  input  logic         frame_start,
  input  logic         frame_valid,
  input  logic [7:0]   frame_slot,
  // Ports 1 to 3 carry no response, so these inputs are tied off and unused there.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         frame_response,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         ready_for_frame,

  output logic         read_request,
  output logic [3:0]   read_bank,
  output logic [7:0]   read_slot,
  input  logic         read_grant,
  input  logic [127:0] read_data,
  input  logic         read_data_valid,

  output logic         free_valid,
  output logic [7:0]   free_slot,

  output logic [3:0]   response_read_index,
  output logic         response_read,
  // Unused on ports 1 to 3, as above.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] response_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         response_sent,

  output logic [63:0]  tx_data,
  output logic         tx_sof,
  output logic         tx_valid,
  output logic [7:0]   tx_parity,
  input  logic         tx_credit,

  output logic         event_frame_sent
);

  localparam int          ENTRIES = 6;
  localparam logic [2:0]  LAST_ENTRY = 3'(ENTRIES - 1);
  localparam logic [3:0]  LAST_READ = 4'd11;
  localparam logic [4:0]  LAST_WORD = 5'd23;
  localparam logic [3:0]  FULL_CREDITS = 4'd8;
  localparam logic        HAS_RESPONSE = (PORT == 0);

  // READER
  logic       read_active_q;
  logic       read_response_q;     // frame comes from the response buffer
  logic       bank_request_q;
  logic       response_read_q;
  logic [3:0] read_word_q;
  logic [7:0] read_slot_q;
  logic [2:0] reserved_q;          // buffer entries held or in flight
  logic       free_valid_q;
  logic       pop;

  logic       start_data;
  logic       start_response;
  logic       start;
  logic       last_read;
  logic       issue;
  logic [2:0] reserved_base;
  logic [2:0] reserved_taken;
  logic       request_if_issue;
  logic       request_if_idle;
  logic       response_next;

  assign ready_for_frame = ~read_active_q & enable;
  assign start_response = HAS_RESPONSE & frame_start & frame_response & ready_for_frame;
  assign start_data = frame_start & frame_valid & ~(HAS_RESPONSE & frame_response) & ready_for_frame;
  assign start = start_data | start_response;

  assign last_read = read_word_q == LAST_READ;
  assign issue = response_read_q | (bank_request_q & read_grant);

  // Both outcomes of the bank grant are prepared ahead of it, since the
  // grant arrives late in the cycle from the far side of the bank array.
  assign reserved_base = reserved_q - {2'b00, pop};
  assign reserved_taken = reserved_base + 3'd1;
  assign request_if_issue = ~last_read & (reserved_taken < 3'(ENTRIES));
  assign request_if_idle = (read_active_q | start) & (reserved_base < 3'(ENTRIES));
  assign response_next = start ? start_response : read_response_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_active_q <= 1'b0;
      read_response_q <= 1'b0;
      bank_request_q <= 1'b0;
      response_read_q <= 1'b0;
      read_word_q <= 4'd0;
      reserved_q <= 3'd0;
      free_valid_q <= 1'b0;
    end else begin
      read_response_q <= response_next;
      if (issue) begin
        read_active_q <= ~last_read;
        read_word_q <= read_word_q + 4'd1;
        reserved_q <= reserved_taken;
        bank_request_q <= request_if_issue & ~response_next;
        response_read_q <= request_if_issue & response_next;
      end else begin
        read_active_q <= read_active_q | start;
        if (start)
          read_word_q <= 4'd0;
        reserved_q <= reserved_base;
        bank_request_q <= request_if_idle & ~response_next;
        response_read_q <= request_if_idle & response_next;
      end
      free_valid_q <= bank_request_q & read_grant & last_read;
    end
  end

  always_ff @(posedge clock) begin
    if (start)
      read_slot_q <= frame_slot;
  end

  assign read_request = bank_request_q;
  assign read_bank = read_word_q;
  assign read_slot = read_slot_q;
  assign free_valid = free_valid_q;
  assign free_slot = read_slot_q;

  // EGRESS BUFFER
  // Held as twelve 64-bit words (entry k in words 2k and 2k+1), so the
  // transmitter selects with a one-hot word pointer of fanout 64.
  logic [63:0]  buffer_q [2*ENTRIES];
  logic         buffer_response_q [ENTRIES];   // entry belongs to a response
  logic [2:0]   write_pointer_q;
  logic [2:0]   buffer_count_q;
  logic         response_data_valid_q;
  logic         buffer_write;
  logic [127:0] buffer_write_data;

  if (HAS_RESPONSE) begin : g_response
    always_ff @(posedge clock) begin
      if (reset)
        response_data_valid_q <= 1'b0;
      else
        response_data_valid_q <= response_read_q;
    end

    assign buffer_write_data = response_data_valid_q ? response_read_data : read_data;
    assign response_read = response_read_q;
    assign response_read_index = read_word_q;
  end else begin : g_no_response
    assign response_data_valid_q = 1'b0;
    assign buffer_write_data = read_data;
    assign response_read = 1'b0;
    assign response_read_index = 4'd0;
  end

  assign buffer_write = read_data_valid | response_data_valid_q;

  always_ff @(posedge clock) begin
    if (buffer_write) begin
      buffer_q[{write_pointer_q, 1'b0}] <= buffer_write_data[63:0];
      buffer_q[{write_pointer_q, 1'b1}] <= buffer_write_data[127:64];
      buffer_response_q[write_pointer_q] <= response_data_valid_q;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer_q <= 3'd0;
      buffer_count_q <= 3'd0;
    end else begin
      if (buffer_write)
        write_pointer_q <= (write_pointer_q == LAST_ENTRY) ? 3'd0 : write_pointer_q + 3'd1;
      buffer_count_q <= buffer_count_q + {2'b00, buffer_write} - {2'b00, pop};
    end
  end

  // TRANSMITTER
  logic                 credit_in_q;
  logic [3:0]           credits_q;
  logic [2*ENTRIES-1:0] word_select_q;    // one-hot, buffer word that goes next
  logic [4:0]           word_index_q;
  logic                 send;
  logic                 last_word;
  logic                 send_response;
  logic [63:0]          send_word;
  logic [7:0]           send_parity;
  logic [63:0]          tx_data_q;
  logic [7:0]           tx_parity_q;
  logic                 tx_valid_q;
  logic                 tx_sof_q;
  logic                 event_frame_sent_q;
  logic                 response_sent_q;

  // The send decision takes the credit pin register directly to keep the
  // credit loop at two cycles.
  assign send = enable & (buffer_count_q != 3'd0) & ((credits_q != 4'd0) | credit_in_q);
  assign last_word = word_index_q == LAST_WORD;

  always_comb begin
    send_word = '0;
    pop = 1'b0;
    send_response = 1'b0;
    for (int k = 0; k < 2 * ENTRIES; k++)
      send_word = send_word | (buffer_q[k] & {64{word_select_q[k]}});
    for (int k = 0; k < ENTRIES; k++) begin
      pop = pop | (send & word_select_q[2*k+1]);
      send_response = send_response | (word_select_q[2*k+1] & buffer_response_q[k]);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_parity
    assign send_parity[i] = ~^send_word[8*i +: 8];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_in_q <= 1'b0;
      credits_q <= FULL_CREDITS;
      word_select_q <= {{(2*ENTRIES-1){1'b0}}, 1'b1};
      word_index_q <= 5'd0;
      tx_valid_q <= 1'b0;
      tx_sof_q <= 1'b0;
      event_frame_sent_q <= 1'b0;
      response_sent_q <= 1'b0;
    end else begin
      credit_in_q <= tx_credit;

      // Credits are held at 8 until the port is enabled, and saturate there.
      if (!enable)
        credits_q <= FULL_CREDITS;
      else if (credit_in_q && !send && credits_q != FULL_CREDITS)
        credits_q <= credits_q + 4'd1;
      else if (!credit_in_q && send)
        credits_q <= credits_q - 4'd1;

      if (send) begin
        word_select_q <= {word_select_q[2*ENTRIES-2:0], word_select_q[2*ENTRIES-1]};
        word_index_q <= last_word ? 5'd0 : word_index_q + 5'd1;
      end

      tx_valid_q <= send;
      tx_sof_q <= send & (word_index_q == 5'd0);
      event_frame_sent_q <= send & last_word & ~send_response;
      response_sent_q <= HAS_RESPONSE & send & last_word & send_response;
    end
  end

  always_ff @(posedge clock) begin
    if (send) begin
      tx_data_q <= send_word;
      tx_parity_q <= send_parity;
    end
  end

  assign tx_data = tx_data_q;
  assign tx_parity = tx_parity_q;
  assign tx_valid = tx_valid_q;
  assign tx_sof = tx_sof_q;
  assign event_frame_sent = event_frame_sent_q;
  assign response_sent = response_sent_q;

endmodule
