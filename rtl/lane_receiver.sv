// Ingress lane capture and two-clock FIFO from the forwarded clock into the core clock.
module lane_receiver (
  input  logic        rx_clock,
  input  logic        rx_reset_n,
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        scan_mode,

  // PINS
  input  logic [63:0] rx_data,
  input  logic        rx_sof,
  input  logic        rx_valid,
  input  logic [7:0]  rx_parity,

  // CORE SIDE
  input  logic        core_hold,
  output logic        lane_reset,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic [7:0]  word_parity,
  output logic        word_sof,
  output logic [7:0]  lost_frame_count     // word 0s lost at a full FIFO, given with a word 0
);

  function automatic logic [5:0] to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // ===========================================================================
  // RESETS
  // ===========================================================================

  logic write_lane_reset_n;      // lane reset pin, on the forwarded clock
  logic write_core_reset_n;      // core reset pin, on the forwarded clock
  logic read_lane_reset_n;       // lane reset pin, on the core clock
  logic read_core_reset_n;       // core reset pin, on the core clock
  logic write_lane_staged_n;     // the four above, two stages later
  logic write_core_staged_n;
  logic read_lane_staged_n;
  logic read_core_staged_n;
  logic write_source_reset;
  logic read_source_reset;
  logic read_source_reset_q;
  logic read_source_seen;        // read side source, on the forwarded clock
  logic write_lane_seen_n;       // write side synchronizers, on the core clock
  logic write_core_seen_n;
  logic write_state_clear_n;
  logic write_left_reset_q;      // write side has left its own reset
  logic write_left_seen;
  logic write_reset_q;
  logic read_reset_q;

  reset_synchronizer u_write_lane_reset_sync (
    .clock       (rx_clock),
    .reset_n_in  (rx_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (write_lane_reset_n)
  );

  reset_synchronizer u_write_core_reset_sync (
    .clock       (rx_clock),
    .reset_n_in  (core_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (write_core_reset_n)
  );

  reset_synchronizer u_read_lane_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (rx_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (read_lane_reset_n)
  );

  reset_synchronizer u_read_core_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (core_reset_n),
    .scan_mode   (scan_mode),
    .reset_n_out (read_core_reset_n)
  );

  // The synchronizer outputs assert asynchronously, so each passes two more
  // stages before any register samples it.
  bit_synchronizer u_write_lane_reset_stage (
    .clock    (rx_clock),
    .data_in  (write_lane_reset_n),
    .data_out (write_lane_staged_n)
  );

  bit_synchronizer u_write_core_reset_stage (
    .clock    (rx_clock),
    .data_in  (write_core_reset_n),
    .data_out (write_core_staged_n)
  );

  bit_synchronizer u_read_lane_reset_stage (
    .clock    (core_clock),
    .data_in  (read_lane_reset_n),
    .data_out (read_lane_staged_n)
  );

  bit_synchronizer u_read_core_reset_stage (
    .clock    (core_clock),
    .data_in  (read_core_reset_n),
    .data_out (read_core_staged_n)
  );

  // The second stages shift chain data in scan mode, so scan mode masks them
  assign write_source_reset = ~scan_mode & (~write_lane_staged_n | ~write_core_staged_n);
  assign read_source_reset  = (~scan_mode & (~read_lane_staged_n | ~read_core_staged_n)) | core_hold;

  // The write side state crosses straight from the synchronizers, whose
  // asynchronous assertion reaches the core side with the forwarded clock
  // stopped.
  bit_synchronizer u_write_lane_state_sync (
    .clock    (core_clock),
    .data_in  (write_lane_reset_n),
    .data_out (write_lane_seen_n)
  );

  bit_synchronizer u_write_core_state_sync (
    .clock    (core_clock),
    .data_in  (write_core_reset_n),
    .data_out (write_core_seen_n)
  );

  // The synchronizers release two edges before the write pointer is cleared,
  // and when a stopped clock returns the stages still hold their old value.
  // The read side therefore also waits for this flop, cleared with the
  // synchronizers and set on the edge on which the write side leaves reset.
  assign write_state_clear_n = write_lane_reset_n & write_core_reset_n;

  always_ff @(posedge rx_clock or negedge write_state_clear_n) begin
    if (!write_state_clear_n)
      write_left_reset_q <= 1'b0;
    else
      write_left_reset_q <= ~write_source_reset;
  end

  bit_synchronizer u_write_left_sync (
    .clock    (core_clock),
    .data_in  (write_left_reset_q),
    .data_out (write_left_seen)
  );

  always_ff @(posedge core_clock) begin
    read_source_reset_q <= read_source_reset;
  end

  bit_synchronizer u_read_state_sync (
    .clock    (rx_clock),
    .data_in  (read_source_reset_q),
    .data_out (read_source_seen)
  );

  // Registered once more, so that every control register leaves reset on one edge
  always_ff @(posedge rx_clock) begin
    write_reset_q <= write_source_reset | read_source_seen;
  end

  always_ff @(posedge core_clock) begin
    read_reset_q <= read_source_reset | ~write_lane_seen_n | ~write_core_seen_n | ~write_left_seen;
  end

  assign lane_reset = read_reset_q;

  // ===========================================================================
  // WRITE SIDE
  // ===========================================================================

  logic        capture_valid;
  logic        capture_sof;
  logic [7:0]  capture_parity;
  logic [63:0] capture_data;
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_gray;
  logic [5:0]  read_pointer_gray;
  logic [5:0]  read_pointer_seen;
  logic        fifo_full;
  logic        word_arrives;
  logic        write_enable;
  logic        discard_q;          // dropping words until a word 0 is stored
  logic [7:0]  lost_count_q;       // word 0s dropped since the last stored word
  logic [80:0] write_word;

  // Plain capture flops at the pins, with the reset acting on the write enable
  always_ff @(posedge rx_clock) begin
    capture_valid  <= rx_valid;
    capture_sof    <= rx_sof;
    capture_parity <= rx_parity;
    capture_data   <= rx_data;
  end

  generate
    for (genvar i = 0; i < 6; i++) begin : g_read_pointer_sync
      bit_synchronizer u_sync (
        .clock    (rx_clock),
        .data_in  (read_pointer_gray[i]),
        .data_out (read_pointer_seen[i])
      );
    end
  endgenerate

  // A word that finds the FIFO full is lost, and every word after it is
  // dropped until a word 0 can be stored. The frame that lost words reaches
  // the writer short and ends as a runt, instead of being joined to the next.
  assign fifo_full    = write_pointer_gray == {~read_pointer_seen[5:4], read_pointer_seen[3:0]};
  assign word_arrives = capture_valid & ~write_reset_q;
  assign write_enable = word_arrives & ~fifo_full & (~discard_q | capture_sof);
  assign write_word   = {lost_count_q, capture_sof, capture_parity, capture_data};

  // Lost word 0s, stored with the next word 0
  always_ff @(posedge rx_clock) begin
    if (write_reset_q) begin
      discard_q    <= 1'b0;
      lost_count_q <= 8'd0;
    end else begin
      if (word_arrives & fifo_full)
        discard_q <= 1'b1;
      else if (write_enable & capture_sof)
        discard_q <= 1'b0;

      if (write_enable)
        lost_count_q <= 8'd0;
      else if (word_arrives & capture_sof & lost_count_q != 8'hFF)
        lost_count_q <= lost_count_q + 8'd1;
    end
  end

  always_ff @(posedge rx_clock) begin
    if (write_reset_q) begin
      write_pointer      <= 6'd0;
      write_pointer_gray <= 6'd0;
    end else if (write_enable) begin
      write_pointer      <= write_pointer + 6'd1;
      write_pointer_gray <= to_gray(write_pointer + 6'd1);
    end
  end

  // ===========================================================================
  // FIFO MACROS
  // ===========================================================================

  logic        read_enable;
  logic [5:0]  read_pointer;
  logic [45:0] read_word_low;
  logic [45:0] read_word_high;

  ram_rf_32x46 u_fifo_ram_lo (
    .write_clock   (rx_clock),
    .write_enable  (write_enable),
    .write_address (write_pointer[4:0]),
    .write_data    (write_word[45:0]),
    .read_clock    (core_clock),
    .read_enable   (read_enable),
    .read_address  (read_pointer[4:0]),
    .read_data     (read_word_low)
  );

  ram_rf_32x46 u_fifo_ram_hi (
    .write_clock   (rx_clock),
    .write_enable  (write_enable),
    .write_address (write_pointer[4:0]),
    .write_data    ({11'd0, write_word[80:46]}),
    .read_clock    (core_clock),
    .read_enable   (read_enable),
    .read_address  (read_pointer[4:0]),
    .read_data     (read_word_high)
  );

  // ===========================================================================
  // READ SIDE
  // ===========================================================================

  logic [5:0] write_pointer_seen;
  logic       fifo_empty;
  logic       word_valid_q;

  generate
    for (genvar i = 0; i < 6; i++) begin : g_write_pointer_sync
      bit_synchronizer u_sync (
        .clock    (core_clock),
        .data_in  (write_pointer_gray[i]),
        .data_out (write_pointer_seen[i])
      );
    end
  endgenerate

  assign fifo_empty  = read_pointer_gray == write_pointer_seen;
  assign read_enable = ~read_reset_q & ~fifo_empty;

  always_ff @(posedge core_clock) begin
    if (read_reset_q) begin
      read_pointer      <= 6'd0;
      read_pointer_gray <= 6'd0;
      word_valid_q      <= 1'b0;
    end else begin
      word_valid_q <= read_enable;
      if (read_enable) begin
        read_pointer      <= read_pointer + 6'd1;
        read_pointer_gray <= to_gray(read_pointer + 6'd1);
      end
    end
  end

  // Words leave straight from the macro, which holds its output between reads
  assign word_valid  = word_valid_q;
  assign word_data   = {read_word_high[17:0], read_word_low};
  assign word_parity = read_word_high[25:18];
  assign word_sof    = read_word_high[26];

  // The macro holds its output, so the count is taken only with a new word 0
  assign lost_frame_count = (word_valid_q & read_word_high[26]) ? read_word_high[34:27] : 8'd0;

  // Upper bits of the second macro carry nothing
  logic unused_read_bits;
  assign unused_read_bits = ^read_word_high[45:35];

endmodule
