// Label table: maps {lane, label} to a connection and egress port, and runs the clear after reset.
module label_table (
  input  logic            clock,
  input  logic            reset,

  output logic            clear_busy,
  output logic [7:0]      clear_address,

  input  logic [3:0]      lookup_request,
  input  logic [3:0][5:0] lookup_label,
  output logic [3:0]      lookup_done,
  output logic [10:0]     lookup_entry,

  input  logic [3:0][5:0] cause_label,
  output logic [3:0]      cause_mapped,
  output logic [3:0][1:0] cause_port,

  input  logic            config_request,
  input  logic            config_write,
  input  logic [7:0]      config_address,
  input  logic [31:0]     config_write_data,
  output logic            config_done,
  output logic [31:0]     config_read_data
);

  localparam logic [7:0] NO_CONNECTION = 8'd255;

  // CLEAR
  logic       clear_busy_q;
  logic [7:0] clear_address_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      clear_busy_q <= 1'b1;
      clear_address_q <= 8'd0;
    end else if (clear_busy_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'd255)
        clear_busy_q <= 1'b0;
    end
  end

  assign clear_busy = clear_busy_q;
  assign clear_address = clear_address_q;

  // ARBITRATION
  // Writers in round robin, configuration last. A requester served in the
  // last cycle still has its request up, so it is left out this cycle.
  logic [3:0]  lookup_done_q;
  logic        config_done_q;
  logic [1:0]  lookup_last;
  logic [3:0]  lookup_candidates;
  logic [3:0]  lookup_pick;
  logic [3:0]  above;
  logic [3:0]  upper;
  logic [1:0]  lookup_lane;
  logic [5:0]  lookup_label_picked;
  logic        lookup_issue;
  logic        config_issue;

  assign lookup_candidates = lookup_request & ~lookup_done_q & {4{~clear_busy_q}};
  assign above = 4'b1110 << lookup_last;
  assign upper = lookup_candidates & above;
  assign lookup_pick = |upper ? upper & ~(upper - 4'd1) : lookup_candidates & ~(lookup_candidates - 4'd1);
  assign lookup_issue = |lookup_candidates;
  assign config_issue = config_request & ~config_done_q & ~clear_busy_q & ~lookup_issue;

  always_comb begin
    lookup_lane = 2'd0;
    lookup_label_picked = 6'd0;
    for (int w = 0; w < 4; w++) begin
      lookup_lane = lookup_lane | (2'(w) & {2{lookup_pick[w]}});
      lookup_label_picked = lookup_label_picked | (lookup_label[w] & {6{lookup_pick[w]}});
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      lookup_done_q <= 4'd0;
      config_done_q <= 1'b0;
      lookup_last <= 2'd0;
    end else begin
      lookup_done_q <= lookup_pick;
      config_done_q <= config_issue;
      if (lookup_issue)
        lookup_last <= lookup_lane;
    end
  end

  // TABLE MACRO
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  assign ram_enable = clear_busy_q | lookup_issue | config_issue;
  assign ram_write = clear_busy_q | (config_issue & config_write);
  assign ram_address = clear_busy_q ? clear_address_q : lookup_issue ? {lookup_lane, lookup_label_picked} : config_address;
  assign ram_write_data = clear_busy_q ? 32'd0 : config_write_data;

  ram_256x32 u_ram (
    .clock      (clock),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // ENTRY COPY FOR DROP CAUSES
  // Every entry's valid flag and port are also kept in flops, which each
  // writer reads at word 0, so that a frame dropped before its lookup is
  // still counted under unmapped or cap. The copy is written one cycle after
  // the macro, to keep the arbitration off its enables.
  logic              copy_write_q;
  logic [7:0]        copy_address_q;
  logic              copy_mapped_q;
  logic [1:0]        copy_port_q;
  logic [255:0]      copy_mapped;
  logic [255:0][1:0] copy_port;

  always_ff @(posedge clock) begin
    if (reset)
      copy_write_q <= 1'b0;
    else
      copy_write_q <= clear_busy_q | (config_issue & config_write);
  end

  always_ff @(posedge clock) begin
    copy_address_q <= clear_busy_q ? clear_address_q : config_address;
    copy_mapped_q  <= ~clear_busy_q & config_write_data[10] & (config_write_data[9:2] != NO_CONNECTION);
    copy_port_q    <= config_write_data[1:0];
  end

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 256; entry++) begin
      if (copy_write_q && copy_address_q == 8'(entry)) begin
        copy_mapped[entry] <= copy_mapped_q;
        copy_port[entry]   <= copy_port_q;
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_cause
    assign cause_mapped[w] = copy_mapped[{2'(w), cause_label[w]}];
    assign cause_port[w]   = copy_port[{2'(w), cause_label[w]}];
  end

  // RESULTS
  // Entries are stored as written. A lookup reports an entry valid only
  // when its valid bit is set and it names a connection other than 255.
  assign lookup_done = lookup_done_q;
  assign lookup_entry = {ram_read_data[10] & (ram_read_data[9:2] != NO_CONNECTION), ram_read_data[9:0]};
  assign config_done = config_done_q;
  assign config_read_data = ram_read_data;

endmodule
