// OSU cross-connect core that switches four ingress lanes by label to four egress ports.
module osu_xc #(
  parameter int STAGING_DEPTH = 6
) (
  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // INGRESS LANES
  input  logic        rx_fclk0,
  input  logic        rx_fclk1,
  input  logic        rx_fclk2,
  input  logic        rx_fclk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [63:0] rx_data0,
  input  logic [63:0] rx_data1,
  input  logic [63:0] rx_data2,
  input  logic [63:0] rx_data3,
  input  logic        rx_sof0,
  input  logic        rx_sof1,
  input  logic        rx_sof2,
  input  logic        rx_sof3,
  input  logic        rx_valid0,
  input  logic        rx_valid1,
  input  logic        rx_valid2,
  input  logic        rx_valid3,
  input  logic [7:0]  rx_parity0,
  input  logic [7:0]  rx_parity1,
  input  logic [7:0]  rx_parity2,
  input  logic [7:0]  rx_parity3,

  // EGRESS PORTS
  output logic [63:0] tx_data0,
  output logic [63:0] tx_data1,
  output logic [63:0] tx_data2,
  output logic [63:0] tx_data3,
  output logic        tx_sof0,
  output logic        tx_sof1,
  output logic        tx_sof2,
  output logic        tx_sof3,
  output logic        tx_valid0,
  output logic        tx_valid1,
  output logic        tx_valid2,
  output logic        tx_valid3,
  output logic [7:0]  tx_parity0,
  output logic [7:0]  tx_parity1,
  output logic [7:0]  tx_parity2,
  output logic [7:0]  tx_parity3,
  input  logic        tx_credit0,
  input  logic        tx_credit1,
  input  logic        tx_credit2,
  input  logic        tx_credit3,

  // SCAN
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ===========================================================================
  // PIN GROUPS
  // ===========================================================================

  logic [3:0]        lane_pin_clock;
  logic [3:0]        lane_pin_reset_n;
  logic [3:0][63:0]  lane_pin_data;
  logic [3:0]        lane_pin_sof;
  logic [3:0]        lane_pin_valid;
  logic [3:0][7:0]   lane_pin_parity;
  logic [3:0][63:0]  port_pin_data;
  logic [3:0]        port_pin_sof;
  logic [3:0]        port_pin_valid;
  logic [3:0][7:0]   port_pin_parity;
  logic [3:0]        port_pin_credit;

  assign lane_pin_clock   = {rx_fclk3, rx_fclk2, rx_fclk1, rx_fclk0};
  assign lane_pin_reset_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign lane_pin_data    = {rx_data3, rx_data2, rx_data1, rx_data0};
  assign lane_pin_sof     = {rx_sof3, rx_sof2, rx_sof1, rx_sof0};
  assign lane_pin_valid   = {rx_valid3, rx_valid2, rx_valid1, rx_valid0};
  assign lane_pin_parity  = {rx_parity3, rx_parity2, rx_parity1, rx_parity0};
  assign port_pin_credit  = {tx_credit3, tx_credit2, tx_credit1, tx_credit0};

  assign tx_data0   = port_pin_data[0];
  assign tx_data1   = port_pin_data[1];
  assign tx_data2   = port_pin_data[2];
  assign tx_data3   = port_pin_data[3];
  assign tx_sof0    = port_pin_sof[0];
  assign tx_sof1    = port_pin_sof[1];
  assign tx_sof2    = port_pin_sof[2];
  assign tx_sof3    = port_pin_sof[3];
  assign tx_valid0  = port_pin_valid[0];
  assign tx_valid1  = port_pin_valid[1];
  assign tx_valid2  = port_pin_valid[2];
  assign tx_valid3  = port_pin_valid[3];
  assign tx_parity0 = port_pin_parity[0];
  assign tx_parity1 = port_pin_parity[1];
  assign tx_parity2 = port_pin_parity[2];
  assign tx_parity3 = port_pin_parity[3];

  // Chains are stitched by the flow
  assign scan_out = 16'd0;

  logic [15:0] unused_scan_in;
  assign unused_scan_in = scan_in;

  // ===========================================================================
  // CLOCKS AND RESET
  // ===========================================================================

  logic clock;
  logic core_reset_n_sync;
  logic core_reset_n_staged;
  logic core_reset_q;
  logic reset;

  clock_mux u_core_clock_mux (
    .clock_a   (core_clk),
    .clock_b   (scan_clk),
    .select    (scan_mode),
    .clock_out (clock)
  );

  reset_synchronizer u_core_reset_sync (
    .clock       (clock),
    .reset_n_in  (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n_out (core_reset_n_sync)
  );

  // The synchronizer output asserts asynchronously, so it passes two more
  // stages before a register samples it.
  bit_synchronizer u_core_reset_stage (
    .clock    (clock),
    .data_in  (core_reset_n_sync),
    .data_out (core_reset_n_staged)
  );

  // One register stage, so that every control register sees the reset on the
  // same edge. The second stage shifts chain data in scan mode, so scan mode
  // masks it.
  always_ff @(posedge clock) begin
    core_reset_q <= ~(core_reset_n_staged | scan_mode);
  end

  assign reset = core_reset_q;

  // ===========================================================================
  // SIGNALS BETWEEN UNITS
  // ===========================================================================

  logic              clear_busy;
  logic [7:0]        clear_address;
  logic              port_enable_q;

  // Lanes and writers
  logic [3:0]        lane_clock;
  logic [3:0]        lane_reset;
  logic [3:0]        word_valid;
  logic [3:0][63:0]  word_data;
  logic [3:0][7:0]   word_parity;
  logic [3:0]        word_sof;
  logic [3:0][7:0]   lost_frame_count;

  logic [3:0]        slot_request;
  logic [3:0]        slot_grant;
  logic [7:0]        slot_grant_id;
  logic              pool_empty;
  logic [3:0]        borrow_request;
  logic [3:0]        borrow_grant;
  logic [3:0][7:0]   borrow_slot;
  logic [3:0][1:0]   lend_valid;
  logic [3:0][1:0][7:0] lend_slot;
  logic [3:0][1:0]   lend_take;
  logic [3:0][5:0]   cause_label;
  logic [3:0]        cause_mapped;
  logic [3:0][1:0]   cause_port;
  logic [3:0]        port_full;
  logic [3:0]        lookup_request;
  logic [3:0][5:0]   lookup_label;
  logic [3:0]        lookup_done;
  logic [10:0]       lookup_entry;
  logic [3:0]        admit_request;
  logic [3:0][1:0]   admit_port;
  logic [3:0]        admit_grant;
  logic              admit_ok;
  logic [3:0]        write_request;
  logic [3:0][3:0]   write_bank;
  logic [3:0][7:0]   write_slot;
  logic [3:0][127:0] write_data;
  logic [3:0]        write_grant;
  logic [3:0]        write_urgent;
  logic [3:0]        enqueue_request;
  logic [3:0][7:0]   enqueue_connection;
  logic [3:0][7:0]   enqueue_slot;
  logic [3:0][1:0]   enqueue_port;
  logic [3:0]        enqueue_accept;
  logic [3:0]        writer_free_valid;
  logic [3:0][7:0]   writer_free_slot;
  logic [3:0]        writer_release_valid;
  logic [3:0][1:0]   writer_release_port;

  logic [3:0]        event_accepted;
  logic [3:0]        event_parity;
  logic [3:0]        event_unmapped;
  logic [3:0]        event_runt;
  logic [3:0]        event_no_slot;
  logic [3:0]        event_cap;
  logic [3:0]        event_stray;
  logic [3:0]        event_config_busy;

  logic [3:0]        config_start;
  logic [3:0]        config_word_valid;
  logic [3:0][4:0]   config_word_index;
  logic [3:0][63:0]  config_word_data;
  logic [3:0]        config_frame_ok;
  logic [3:0]        config_frame_abort;
  logic              config_busy;

  // Ports and scheduler
  logic [3:0]        read_request;
  logic [3:0][3:0]   read_bank;
  logic [3:0][7:0]   read_slot;
  logic [3:0]        read_grant;
  logic [3:0][127:0] read_data;
  logic [3:0]        read_data_valid;
  logic [3:0]        port_free_valid;
  logic [3:0][7:0]   port_free_slot;
  logic [3:0]        event_frame_sent;
  logic [3:0]        frame_start;
  logic [3:0]        frame_valid;
  logic [3:0][7:0]   frame_slot;
  logic              frame_response;
  logic [3:0]        ready_for_frame;
  logic [3:0]        dequeue_request;
  logic [3:0][7:0]   dequeue_connection;
  logic [3:0]        dequeue_done;
  logic              dequeue_hit;
  logic [7:0]        dequeue_slot;
  logic [3:0][3:0]   response_read_index;
  logic [3:0]        response_read;
  logic [3:0]        response_sent;
  logic [127:0]      response_read_data;
  logic              response_waiting;
  logic              response_taken;

  // Configuration access
  logic              table_request;
  logic              table_write;
  logic [7:0]        table_address;
  logic [31:0]       table_write_data;
  logic              table_done;
  logic [31:0]       table_read_data;
  logic              calendar_request;
  logic              calendar_write;
  logic [7:0]        calendar_slot;
  logic [1:0]        calendar_port;
  logic [7:0]        calendar_write_data;
  logic              calendar_done;
  logic [7:0]        calendar_read_data;
  logic              period_write;
  logic [1:0]        period_port;
  logic [13:0]       period_write_data;
  logic [3:0][13:0]  period;
  logic              descriptor_read_request;
  logic [7:0]        descriptor_read_connection;
  logic              descriptor_read_done;
  logic [31:0]       descriptor_read_data;
  logic              cap_write;
  logic [1:0]        cap_port;
  logic [8:0]        cap_write_data;
  logic [3:0][8:0]   cap;
  logic [3:0][8:0]   occupancy;

  // Free list and occupancy inputs: writers 0 to 3, then ports 4 to 7
  logic [7:0]        free_valid;
  logic [7:0][7:0]   free_slot;
  logic [7:0]        release_valid;
  logic [7:0][1:0]   release_port;

  assign free_valid    = {port_free_valid, writer_free_valid};
  assign free_slot     = {port_free_slot, writer_free_slot};
  assign release_valid = {port_free_valid, writer_release_valid};
  assign release_port  = {2'd3, 2'd2, 2'd1, 2'd0, writer_release_port};

  // Ports send nothing until the clear after the core reset is over
  always_ff @(posedge clock) begin
    if (reset)
      port_enable_q <= 1'b0;
    else
      port_enable_q <= ~clear_busy;
  end

  // ===========================================================================
  // INGRESS LANES
  // ===========================================================================

  generate
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      clock_mux u_clock_mux (
        .clock_a   (lane_pin_clock[lane]),
        .clock_b   (scan_clk),
        .select    (scan_mode),
        .clock_out (lane_clock[lane])
      );

      lane_receiver u_lane_receiver (
        .rx_clock         (lane_clock[lane]),
        .rx_reset_n       (lane_pin_reset_n[lane]),
        .core_clock       (clock),
        .core_reset_n     (core_rst_n),
        .scan_mode        (scan_mode),
        .rx_data          (lane_pin_data[lane]),
        .rx_sof           (lane_pin_sof[lane]),
        .rx_valid         (lane_pin_valid[lane]),
        .rx_parity        (lane_pin_parity[lane]),
        .core_hold        (clear_busy),
        .lane_reset       (lane_reset[lane]),
        .word_valid       (word_valid[lane]),
        .word_data        (word_data[lane]),
        .word_parity      (word_parity[lane]),
        .word_sof         (word_sof[lane]),
        .lost_frame_count (lost_frame_count[lane])
      );

      frame_writer #(
        .LANE          (lane),
        .STAGING_DEPTH (STAGING_DEPTH)
      ) u_frame_writer (
        .clock              (clock),
        .reset              (lane_reset[lane]),
        .word_valid         (word_valid[lane]),
        .word_data          (word_data[lane]),
        .word_parity        (word_parity[lane]),
        .word_sof           (word_sof[lane]),
        .slot_request       (slot_request[lane]),
        .slot_grant         (slot_grant[lane]),
        .slot_grant_id      (slot_grant_id),
        .pool_empty         (pool_empty),
        .borrow_request     (borrow_request[lane]),
        .borrow_grant       (borrow_grant[lane]),
        .borrow_slot        (borrow_slot[lane]),
        .lend_valid         (lend_valid[lane]),
        .lend_slot          (lend_slot[lane]),
        .lend_take          (lend_take[lane]),
        .cause_label        (cause_label[lane]),
        .cause_mapped       (cause_mapped[lane]),
        .cause_port         (cause_port[lane]),
        .port_full          (port_full),
        .lookup_request     (lookup_request[lane]),
        .lookup_label       (lookup_label[lane]),
        .lookup_done        (lookup_done[lane]),
        .lookup_entry       (lookup_entry),
        .admit_request      (admit_request[lane]),
        .admit_port         (admit_port[lane]),
        .admit_grant        (admit_grant[lane]),
        .admit_ok           (admit_ok),
        .write_request      (write_request[lane]),
        .write_bank         (write_bank[lane]),
        .write_slot         (write_slot[lane]),
        .write_data         (write_data[lane]),
        .write_grant        (write_grant[lane]),
        .write_urgent       (write_urgent[lane]),
        .enqueue_request    (enqueue_request[lane]),
        .enqueue_connection (enqueue_connection[lane]),
        .enqueue_slot       (enqueue_slot[lane]),
        .enqueue_port       (enqueue_port[lane]),
        .enqueue_accept     (enqueue_accept[lane]),
        .free_valid         (writer_free_valid[lane]),
        .free_slot          (writer_free_slot[lane]),
        .release_valid      (writer_release_valid[lane]),
        .release_port       (writer_release_port[lane]),
        .event_accepted     (event_accepted[lane]),
        .event_parity       (event_parity[lane]),
        .event_unmapped     (event_unmapped[lane]),
        .event_runt         (event_runt[lane]),
        .event_no_slot      (event_no_slot[lane]),
        .event_cap          (event_cap[lane]),
        .event_stray        (event_stray[lane]),
        .event_config_busy  (event_config_busy[lane]),
        .config_start       (config_start[lane]),
        .config_word_valid  (config_word_valid[lane]),
        .config_word_index  (config_word_index[lane]),
        .config_word_data   (config_word_data[lane]),
        .config_frame_ok    (config_frame_ok[lane]),
        .config_frame_abort (config_frame_abort[lane]),
        .config_busy        (config_busy)
      );
    end
  endgenerate

  // Only lane 0 carries configuration frames, and the other writers tie these to 0
  logic unused_config_lanes;
  assign unused_config_lanes = ^{event_config_busy[3:1], config_start[3:1], config_word_valid[3:1],
                                 config_word_index[3:1], config_word_data[3:1], config_frame_ok[3:1],
                                 config_frame_abort[3:1]};

  slot_lender u_slot_lender (
    .borrow_request (borrow_request),
    .borrow_grant   (borrow_grant),
    .borrow_slot    (borrow_slot),
    .lend_valid     (lend_valid),
    .lend_slot      (lend_slot),
    .lend_take      (lend_take)
  );

  // ===========================================================================
  // TABLES, MEMORY AND QUEUES
  // ===========================================================================

  label_table u_label_table (
    .clock             (clock),
    .reset             (reset),
    .clear_busy        (clear_busy),
    .clear_address     (clear_address),
    .lookup_request    (lookup_request),
    .lookup_label      (lookup_label),
    .lookup_done       (lookup_done),
    .lookup_entry      (lookup_entry),
    .cause_label       (cause_label),
    .cause_mapped      (cause_mapped),
    .cause_port        (cause_port),
    .config_request    (table_request),
    .config_write      (table_write),
    .config_address    (table_address),
    .config_write_data (table_write_data),
    .config_done       (table_done),
    .config_read_data  (table_read_data)
  );

  frame_memory u_frame_memory (
    .clock           (clock),
    .reset           (reset),
    .write_request   (write_request),
    .write_bank      (write_bank),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .write_urgent    (write_urgent),
    .read_request    (read_request),
    .read_bank       (read_bank),
    .read_slot       (read_slot),
    .read_grant      (read_grant),
    .read_data       (read_data),
    .read_data_valid (read_data_valid)
  );

  queue_manager u_queue_manager (
    .clock                      (clock),
    .reset                      (reset),
    .clear_busy                 (clear_busy),
    .clear_address              (clear_address),
    .slot_request               (slot_request),
    .slot_grant                 (slot_grant),
    .slot_grant_id              (slot_grant_id),
    .pool_empty                 (pool_empty),
    .free_valid                 (free_valid),
    .free_slot                  (free_slot),
    .admit_request              (admit_request),
    .admit_port                 (admit_port),
    .writer_reset               (lane_reset),
    .admit_grant                (admit_grant),
    .admit_ok                   (admit_ok),
    .release_valid              (release_valid),
    .release_port               (release_port),
    .cap_write                  (cap_write),
    .cap_port                   (cap_port),
    .cap_write_data             (cap_write_data),
    .cap                        (cap),
    .occupancy                  (occupancy),
    .port_full                  (port_full),
    .enqueue_request            (enqueue_request),
    .enqueue_connection         (enqueue_connection),
    .enqueue_slot               (enqueue_slot),
    .enqueue_port               (enqueue_port),
    .enqueue_accept             (enqueue_accept),
    .dequeue_request            (dequeue_request),
    .dequeue_connection         (dequeue_connection),
    .dequeue_done               (dequeue_done),
    .dequeue_hit                (dequeue_hit),
    .dequeue_slot               (dequeue_slot),
    .descriptor_read_request    (descriptor_read_request),
    .descriptor_read_connection (descriptor_read_connection),
    .descriptor_read_done       (descriptor_read_done),
    .descriptor_read_data       (descriptor_read_data)
  );

  // ===========================================================================
  // DEPARTURES AND EGRESS PORTS
  // ===========================================================================

  departure_scheduler u_departure_scheduler (
    .clock               (clock),
    .reset               (reset),
    .clear_busy          (clear_busy),
    .clear_address       (clear_address),
    .period_write        (period_write),
    .period_port         (period_port),
    .period_write_data   (period_write_data),
    .period              (period),
    .calendar_request    (calendar_request),
    .calendar_write      (calendar_write),
    .calendar_slot       (calendar_slot),
    .calendar_port       (calendar_port),
    .calendar_write_data (calendar_write_data),
    .calendar_done       (calendar_done),
    .calendar_read_data  (calendar_read_data),
    .dequeue_request     (dequeue_request),
    .dequeue_connection  (dequeue_connection),
    .dequeue_done        (dequeue_done),
    .dequeue_hit         (dequeue_hit),
    .dequeue_slot        (dequeue_slot),
    .frame_start         (frame_start),
    .frame_valid         (frame_valid),
    .frame_slot          (frame_slot),
    .frame_response      (frame_response),
    .ready_for_frame     (ready_for_frame),
    .response_waiting    (response_waiting),
    .response_taken      (response_taken)
  );

  // The response goes to port 0 only
  logic [3:0]        port_frame_response;
  logic [3:0][127:0] port_response_data;

  assign port_frame_response = {3'b000, frame_response};
  assign port_response_data  = {384'd0, response_read_data};

  generate
    for (genvar port = 0; port < 4; port++) begin : g_port
      egress_port #(
        .PORT (port)
      ) u_egress_port (
        .clock               (clock),
        .reset               (reset),
        .enable              (port_enable_q),
        .frame_start         (frame_start[port]),
        .frame_valid         (frame_valid[port]),
        .frame_slot          (frame_slot[port]),
        .frame_response      (port_frame_response[port]),
        .ready_for_frame     (ready_for_frame[port]),
        .read_request        (read_request[port]),
        .read_bank           (read_bank[port]),
        .read_slot           (read_slot[port]),
        .read_grant          (read_grant[port]),
        .read_data           (read_data[port]),
        .read_data_valid     (read_data_valid[port]),
        .free_valid          (port_free_valid[port]),
        .free_slot           (port_free_slot[port]),
        .response_read_index (response_read_index[port]),
        .response_read       (response_read[port]),
        .response_read_data  (port_response_data[port]),
        .response_sent       (response_sent[port]),
        .tx_data             (port_pin_data[port]),
        .tx_sof              (port_pin_sof[port]),
        .tx_valid            (port_pin_valid[port]),
        .tx_parity           (port_pin_parity[port]),
        .tx_credit           (port_pin_credit[port]),
        .event_frame_sent    (event_frame_sent[port])
      );
    end
  endgenerate

  // Only port 0 sends the response, and the other ports tie these to 0
  logic unused_response_ports;
  assign unused_response_ports = ^{response_read_index[3:1], response_read[3:1], response_sent[3:1]};

  // ===========================================================================
  // CONFIGURATION
  // ===========================================================================

  config_unit u_config_unit (
    .clock                      (clock),
    .reset                      (reset),
    .scan_enable                (scan_enable),
    .config_start               (config_start[0]),
    .config_word_valid          (config_word_valid[0]),
    .config_word_index          (config_word_index[0]),
    .config_word_data           (config_word_data[0]),
    .config_frame_ok            (config_frame_ok[0]),
    .config_frame_abort         (config_frame_abort[0]),
    .config_busy                (config_busy),
    .event_accepted             (event_accepted),
    .event_parity               (event_parity),
    .event_unmapped             (event_unmapped),
    .event_runt                 (event_runt),
    .event_no_slot              (event_no_slot),
    .event_cap                  (event_cap),
    .event_stray                (event_stray),
    .event_config_busy          (event_config_busy[0]),
    .lost_frame_count           (lost_frame_count),
    .event_frame_sent           (event_frame_sent),
    .config_request             (table_request),
    .config_write               (table_write),
    .config_address             (table_address),
    .config_write_data          (table_write_data),
    .config_done                (table_done),
    .config_read_data           (table_read_data),
    .calendar_request           (calendar_request),
    .calendar_write             (calendar_write),
    .calendar_slot              (calendar_slot),
    .calendar_port              (calendar_port),
    .calendar_write_data        (calendar_write_data),
    .calendar_done              (calendar_done),
    .calendar_read_data         (calendar_read_data),
    .period_write               (period_write),
    .period_port                (period_port),
    .period_write_data          (period_write_data),
    .period                     (period),
    .descriptor_read_request    (descriptor_read_request),
    .descriptor_read_connection (descriptor_read_connection),
    .descriptor_read_done       (descriptor_read_done),
    .descriptor_read_data       (descriptor_read_data),
    .cap_write                  (cap_write),
    .cap_port                   (cap_port),
    .cap_write_data             (cap_write_data),
    .cap                        (cap),
    .occupancy                  (occupancy),
    .response_waiting           (response_waiting),
    .response_taken             (response_taken),
    .response_read              (response_read[0]),
    .response_read_index        (response_read_index[0]),
    .response_read_data         (response_read_data),
    .response_sent              (response_sent[0])
  );

endmodule
