// Queue manager: per-connection frame queues, the free-slot bitmap and per-port occupancy.
module queue_manager (
  input  logic             clock,
  input  logic             reset,
  input  logic             clear_busy,
  input  logic [7:0]       clear_address,

  input  logic [3:0]       slot_request,
  output logic [3:0]       slot_grant,
  output logic [7:0]       slot_grant_id,
  output logic             pool_empty,
  input  logic [7:0]       free_valid,
  input  logic [7:0][7:0]  free_slot,

  input  logic [3:0]       admit_request,
  input  logic [3:0][1:0]  admit_port,
  input  logic [3:0]       writer_reset,
  output logic [3:0]       admit_grant,
  output logic             admit_ok,
  input  logic [7:0]       release_valid,
  input  logic [7:0][1:0]  release_port,
  input  logic             cap_write,
  input  logic [1:0]       cap_port,
  input  logic [8:0]       cap_write_data,
  output logic [3:0][8:0]  cap,
  output logic [3:0][8:0]  occupancy,
  output logic [3:0]       port_full,

  input  logic [3:0]       enqueue_request,
  input  logic [3:0][7:0]  enqueue_connection,
  input  logic [3:0][7:0]  enqueue_slot,
  input  logic [3:0][1:0]  enqueue_port,
  output logic [3:0]       enqueue_accept,
  input  logic [3:0]       dequeue_request,
  input  logic [3:0][7:0]  dequeue_connection,
  output logic [3:0]       dequeue_done,
  output logic             dequeue_hit,
  output logic [7:0]       dequeue_slot,
  input  logic             descriptor_read_request,
  input  logic [7:0]       descriptor_read_connection,
  output logic             descriptor_read_done,
  output logic [31:0]      descriptor_read_data
);

  localparam logic [8:0] RESET_CAP = 9'd64;

  // Round robin over four requesters, starting after the last winner
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] above;
    logic [3:0] upper;
    above = 4'b1110 << last;
    upper = request & above;
    if (|upper)
      return upper & ~(upper - 4'd1);
    return request & ~(request - 4'd1);
  endfunction

  function automatic logic [1:0] encode4(input logic [3:0] one_hot);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < 4; i++)
      index = index | (one_hot[i] ? 2'(i) : 2'd0);
    return index;
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++)
      index = index | (one_hot[i] ? 4'(i) : 4'd0);
    return index;
  endfunction

  // Lowest set bit, looked up by nibble
  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] lowest;
    logic        below;
    below = 1'b0;
    for (int q = 0; q < 4; q++) begin
      for (int i = 0; i < 4; i++)
        lowest[4*q + i] = bits[4*q + i] & ~below & ~|(bits[4*q +: 4] & ((4'd1 << i) - 4'd1));
      below = below | |bits[4*q +: 4];
    end
    return lowest;
  endfunction

  // FREE LIST
  // A slot is reserved out of the bitmap when it becomes the candidate, and
  // only one search runs at a time, so a search never sees a slot that an
  // earlier search has picked. Frees are registered first, so a freed slot
  // can be granted four cycles later at the earliest.
  logic [255:0]     free_map;           // 1 = free
  logic [15:0]      group_free;         // OR of each 16-slot group of free_map
  logic [7:0]       free_valid_q;
  logic [7:0][7:0]  free_slot_q;
  logic [1:0]       slot_last;
  logic             search_valid;
  logic [3:0]       search_group;
  logic [15:0]      search_word;
  logic             candidate_valid;
  logic [7:0]       candidate_slot;

  logic             slot_taken;
  logic             search_start;
  logic [15:0]      group_first;
  logic [15:0]      group_word;
  logic [15:0]      word_first;
  logic [255:0]     reserve;
  logic [255:0]     freed;
  logic [255:0]     free_map_next;
  logic [15:0]      group_free_next;
  logic [7:0][15:0] free_upper;
  logic [7:0][15:0] free_lower;

  // Grant
  assign slot_grant = candidate_valid ? round_robin(slot_request, slot_last) : 4'b0000;
  assign slot_grant_id = candidate_slot;
  assign slot_taken = candidate_valid & |slot_request;

  // Search, first stage: lowest group with a free slot
  assign group_first = lowest_one(group_free);
  assign search_start = ~search_valid & (~candidate_valid | slot_taken) & |group_free;

  always_comb begin
    group_word = 16'd0;
    for (int g = 0; g < 16; g++)
      group_word = group_word | (free_map[16*g +: 16] & {16{group_first[g]}});
  end

  // Search, second stage: lowest free slot in that group
  assign word_first = lowest_one(search_word);

  always_comb begin
    for (int g = 0; g < 16; g++)
      reserve[16*g +: 16] = word_first & {16{search_valid && search_group == 4'(g)}};
  end

  // Frees, decoded by nibble
  for (genvar k = 0; k < 8; k++) begin : g_free_decode
    assign free_upper[k] = {15'd0, free_valid_q[k]} << free_slot_q[k][7:4];
    assign free_lower[k] = 16'd1 << free_slot_q[k][3:0];
  end

  for (genvar g = 0; g < 16; g++) begin : g_free_group
    logic [7:0] group_hit;              // source k frees a slot of this group

    for (genvar k = 0; k < 8; k++) begin : g_source
      assign group_hit[k] = free_upper[k][g];
    end

    always_comb begin
      freed[16*g +: 16] = 16'd0;
      for (int k = 0; k < 8; k++)
        freed[16*g +: 16] = freed[16*g +: 16] | (free_lower[k] & {16{group_hit[k]}});
    end

    // The group summary takes the frees from their upper nibble alone,
    // which keeps the 256-bit decode off its path.
    assign group_free_next[g] = |(free_map[16*g +: 16] & ~reserve[16*g +: 16]) | |group_hit;
  end

  assign free_map_next = (free_map & ~reserve) | freed;

  always_ff @(posedge clock) begin
    if (reset) begin
      free_map <= '1;
      group_free <= '1;
      free_valid_q <= 8'd0;
      slot_last <= 2'd0;
      search_valid <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      free_map <= free_map_next;
      group_free <= group_free_next;
      free_valid_q <= free_valid;
      if (slot_taken)
        slot_last <= encode4(slot_grant);
      search_valid <= search_start;
      candidate_valid <= search_valid | (candidate_valid & ~slot_taken);
    end
  end

  // No slot in the bitmap, in the search or on its way back
  always_ff @(posedge clock) begin
    if (reset)
      pool_empty <= 1'b0;
    else
      pool_empty <= ~candidate_valid & ~search_valid & ~|group_free & ~|free_valid_q & ~|free_valid;
  end

  always_ff @(posedge clock) begin
    free_slot_q <= free_slot;
    search_group <= encode16(group_first);
    search_word <= group_word;
    if (search_valid)
      candidate_slot <= {search_group, encode16(word_first)};
  end

  // OCCUPANCY
  // An admission is added to the count one cycle late, and the check in that
  // cycle allows for it, so back-to-back checks on one port stay exact.
  // Releases reach the count three cycles late, which only refuses early.
  logic [1:0]       admit_last;
  logic [3:0]       admitted;           // admitted last cycle, not yet counted
  logic [7:0]       release_valid_q;
  logic [7:0][1:0]  release_port_q;
  logic [3:0][3:0]  release_count;
  logic [3:0][8:0]  move_delta;         // queue moved by an enqueue, modulo 512
  logic [3:0][8:0]  move_delta_next;
  logic [3:0][8:0]  cap_q;
  logic [3:0][8:0]  occupancy_q;

  logic [3:0]       admit_pick;
  logic [1:0]       admit_winner;
  logic [3:0]       below_cap;          // count below cap
  logic [3:0]       below_cap_by_two;   // count plus one below cap
  logic [3:0][8:0]  occupancy_next;
  logic [3:0][8:0]  cap_next;
  logic [3:0]       room;
  logic [3:0]       writer_room;
  logic [3:0][3:0]  release_sum;

  assign admit_pick = round_robin(admit_request & ~writer_reset, admit_last);
  assign admit_grant = admit_pick;

  always_comb begin
    admit_winner = 2'd0;
    for (int w = 0; w < 4; w++)
      admit_winner = admit_winner | (admit_port[w] & {2{admit_pick[w]}});
  end

  // Next count and cap, compared ahead so the admission reads flops
  for (genvar p = 0; p < 4; p++) begin : g_room
    assign occupancy_next[p] = occupancy_q[p] + {8'd0, admitted[p]} + move_delta[p] - {5'd0, release_count[p]};
    assign cap_next[p] = (cap_write && cap_port == 2'(p)) ? cap_write_data : cap_q[p];
    assign room[p] = admitted[p] ? below_cap_by_two[p] : below_cap[p];
  end

  // Each writer's room is looked up beside the arbiter, not behind it
  for (genvar w = 0; w < 4; w++) begin : g_writer_room
    assign writer_room[w] = room[admit_port[w]];
  end

  assign admit_ok = |(admit_pick & writer_room);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      release_sum[p] = 4'd0;
      for (int k = 0; k < 8; k++)
        release_sum[p] = release_sum[p] + {3'd0, release_valid_q[k] && release_port_q[k] == 2'(p)};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      admit_last <= 2'd0;
      admitted <= 4'd0;
      release_valid_q <= 8'd0;
      release_count <= '0;
      move_delta <= '0;
      cap_q <= {4{RESET_CAP}};
      occupancy_q <= '0;
      below_cap <= 4'b1111;
      below_cap_by_two <= 4'b1111;
    end else begin
      if (|admit_pick)
        admit_last <= encode4(admit_pick);
      admitted <= (|admit_pick & admit_ok) ? 4'b0001 << admit_winner : 4'd0;
      release_valid_q <= release_valid;
      release_count <= release_sum;
      move_delta <= move_delta_next;
      occupancy_q <= occupancy_next;
      cap_q <= cap_next;
      for (int p = 0; p < 4; p++) begin
        below_cap[p] <= occupancy_next[p] < cap_next[p];
        below_cap_by_two[p] <= {1'b0, occupancy_next[p]} + 10'd1 < {1'b0, cap_next[p]};
      end
    end
  end

  always_ff @(posedge clock) begin
    release_port_q <= release_port;
  end

  assign cap = cap_q;
  assign occupancy = occupancy_q;
  assign port_full = ~below_cap;

  // ENQUEUE HOLDING REGISTERS
  // Enqueues arrive from the writers across the die and wait here, one per
  // writer, so that the descriptor address path starts at a local flop.
  logic [3:0]       hold_valid;
  logic [3:0][7:0]  hold_connection;
  logic [3:0][7:0]  hold_slot;
  logic [3:0][1:0]  hold_port;

  assign enqueue_accept = enqueue_request & ~hold_valid;

  // OPERATION PIPELINE
  // One operation is issued every second cycle. It is chosen in cycle t-1.
  // In t it presents the descriptor read. In t+1 the descriptor comes from
  // the macro, or from the write registers when the operation issued in t-2
  // writes the same connection, and a dequeue reads the next pointer of its
  // head. In t+2 the next pointer comes from the macro, or from the pending
  // next-pointer write of the operation issued in t-2 when that writes the
  // same entry, and the write registers are loaded. Both macros are written
  // in t+3, so descriptor reads fall in issue cycles and writes between.
  logic             issue_cycle;
  logic [1:0]       dequeue_last;
  logic [1:0]       enqueue_last;

  logic             fetch_dequeue;
  logic             fetch_enqueue;
  logic             fetch_read;
  logic [1:0]       fetch_requester;
  logic [7:0]       fetch_connection;
  logic [7:0]       fetch_slot;
  logic [1:0]       fetch_port;

  logic             update_dequeue;
  logic             update_enqueue;
  logic             update_read;
  logic             update_hit;
  logic [1:0]       update_requester;
  logic [7:0]       update_connection;
  logic [7:0]       update_slot;
  logic [1:0]       update_port;
  logic [26:0]      update_descriptor;
  logic             update_link_bypass;
  logic [7:0]       update_link_slot;

  logic             write_valid;
  logic [7:0]       write_connection;
  logic [26:0]      write_descriptor;
  logic             link_write_valid;
  logic [7:0]       link_write_entry;   // slot whose next pointer is written
  logic [7:0]       link_write_slot;

  // Choice
  // The next operation is chosen in the cycle before its issue cycle and
  // registered, so the descriptor address starts at a flop. The operation
  // in the fetch stage is answered in the issue cycle and its request is
  // still up now, so it is kept out of the choice.
  logic             choice_dequeue;
  logic             choice_enqueue;
  logic             choice_read;
  logic [1:0]       choice_requester;
  logic [7:0]       choice_connection;
  logic [7:0]       choice_slot;
  logic [1:0]       choice_port;

  logic [3:0]       dequeue_candidates;
  logic [3:0]       dequeue_pick;
  logic [3:0]       enqueue_pick;
  logic             read_candidate;
  logic             any_dequeue;
  logic             any_enqueue;
  logic [1:0]       pick_requester;
  logic [7:0]       pick_connection;
  logic [7:0]       pick_slot;
  logic [1:0]       pick_port;
  logic             issue;
  logic             issue_read_enable;

  assign dequeue_candidates = dequeue_request & ~({3'd0, fetch_dequeue} << fetch_requester);
  assign read_candidate = descriptor_read_request & ~fetch_read;
  assign any_dequeue = |dequeue_candidates;
  assign any_enqueue = |hold_valid;

  assign dequeue_pick = round_robin(dequeue_candidates, dequeue_last);
  assign enqueue_pick = round_robin(hold_valid, enqueue_last);
  assign pick_requester = any_dequeue ? encode4(dequeue_pick) : encode4(enqueue_pick);

  always_comb begin
    pick_connection = descriptor_read_connection & {8{~any_dequeue & ~any_enqueue}};
    pick_slot = 8'd0;
    pick_port = 2'd0;
    for (int r = 0; r < 4; r++) begin
      pick_connection = pick_connection | (dequeue_connection[r] & {8{dequeue_pick[r]}})
                        | (hold_connection[r] & {8{enqueue_pick[r] & ~any_dequeue}});
      pick_slot = pick_slot | (hold_slot[r] & {8{enqueue_pick[r]}});
      pick_port = pick_port | (hold_port[r] & {2{enqueue_pick[r]}});
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      choice_dequeue <= 1'b0;
      choice_enqueue <= 1'b0;
      choice_read <= 1'b0;
    end else begin
      choice_dequeue <= any_dequeue;
      choice_enqueue <= ~any_dequeue & any_enqueue;
      choice_read <= ~any_dequeue & ~any_enqueue & read_candidate;
    end
  end

  always_ff @(posedge clock) begin
    choice_requester <= pick_requester;
    choice_connection <= pick_connection;
    choice_slot <= pick_slot;
    choice_port <= pick_port;
  end

  // Issue
  assign issue = issue_cycle & ~clear_busy;
  assign issue_read_enable = issue & (choice_dequeue | choice_enqueue | choice_read);

  always_ff @(posedge clock) begin
    if (reset) begin
      hold_valid <= 4'd0;
      issue_cycle <= 1'b0;
      dequeue_last <= 2'd0;
      enqueue_last <= 2'd0;
    end else begin
      hold_valid <= (hold_valid & ~({3'd0, issue & choice_enqueue} << choice_requester)) | enqueue_accept;
      issue_cycle <= ~issue_cycle;
      if (issue & choice_dequeue)
        dequeue_last <= choice_requester;
      if (issue & choice_enqueue)
        enqueue_last <= choice_requester;
    end
  end

  always_ff @(posedge clock) begin
    for (int w = 0; w < 4; w++) begin
      if (enqueue_accept[w]) begin
        hold_connection[w] <= enqueue_connection[w];
        hold_slot[w] <= enqueue_slot[w];
        hold_port[w] <= enqueue_port[w];
      end
    end
  end

  // Descriptor macro
  // Word: {port[26:25], count[24:16], tail[15:8], head[7:0]}, bits 31:27 zero
  logic        descriptor_enable;
  logic        descriptor_write;
  logic [7:0]  descriptor_address;
  logic [31:0] descriptor_write_data;
  // The macro word is wider than the descriptor, so bits 31:27 are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] descriptor_ram_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign descriptor_enable = clear_busy | issue_read_enable | write_valid;
  assign descriptor_write = clear_busy | write_valid;
  assign descriptor_address = clear_busy ? clear_address : write_valid ? write_connection : choice_connection;
  assign descriptor_write_data = clear_busy ? 32'd0 : {5'd0, write_descriptor};

  ram_256x32 u_descriptor_ram (
    .clock      (clock),
    .enable     (descriptor_enable),
    .write      (descriptor_write),
    .address    (descriptor_address),
    .write_data (descriptor_write_data),
    .read_data  (descriptor_ram_data)
  );

  // Fetch stage
  logic        descriptor_bypass;
  logic [26:0] fetch_descriptor;
  logic [7:0]  fetch_head;
  logic [8:0]  fetch_count;
  logic [1:0]  fetch_owner;
  logic        link_bypass;

  assign descriptor_bypass = write_valid & (write_connection == fetch_connection);
  assign fetch_descriptor = descriptor_bypass ? write_descriptor : descriptor_ram_data[26:0];
  assign fetch_head = fetch_descriptor[7:0];
  assign fetch_count = fetch_descriptor[24:16];
  assign fetch_owner = fetch_descriptor[26:25];
  assign link_bypass = link_write_valid & (link_write_entry == fetch_head);

  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_dequeue <= 1'b0;
      fetch_enqueue <= 1'b0;
      fetch_read <= 1'b0;
      update_dequeue <= 1'b0;
      update_enqueue <= 1'b0;
      update_read <= 1'b0;
      update_hit <= 1'b0;
    end else begin
      fetch_dequeue <= issue & choice_dequeue;
      fetch_enqueue <= issue & choice_enqueue;
      fetch_read <= issue & choice_read;
      update_dequeue <= fetch_dequeue;
      update_enqueue <= fetch_enqueue;
      update_read <= fetch_read;
      update_hit <= fetch_dequeue & (fetch_count != 9'd0) & (fetch_owner == fetch_requester);
    end
  end

  always_ff @(posedge clock) begin
    fetch_requester <= choice_requester;
    fetch_connection <= choice_connection;
    fetch_slot <= choice_slot;
    fetch_port <= choice_port;
    update_requester <= fetch_requester;
    update_connection <= fetch_connection;
    update_slot <= fetch_slot;
    update_port <= fetch_port;
    update_descriptor <= fetch_descriptor;
    update_link_bypass <= link_bypass;
    update_link_slot <= link_write_slot;
  end

  // Next-pointer macro: four 16-bit entries a word, next slot in bits 7:0
  logic [63:0] link_write_mask;
  // Only the low byte of each 16-bit entry holds a pointer.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] link_ram_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign link_write_mask = 64'h0000_0000_0000_00FF << {link_write_entry[1:0], 4'd0};

  ram_rf_64x64 u_next_ram (
    .write_clock   (clock),
    .write_enable  (link_write_valid),
    .write_address (link_write_entry[7:2]),
    .write_data    ({4{8'd0, link_write_slot}}),
    .write_mask    (link_write_mask),
    .read_clock    (clock),
    .read_enable   (fetch_dequeue),
    .read_address  (fetch_head[7:2]),
    .read_data     (link_ram_data)
  );

  // Update stage
  logic [7:0]  update_head;
  logic [7:0]  update_tail;
  logic [8:0]  update_count;
  logic [1:0]  update_owner;
  logic [7:0]  link;
  logic        update_empty;
  logic        update_moved;
  logic [26:0] new_descriptor;

  assign update_head = update_descriptor[7:0];
  assign update_tail = update_descriptor[15:8];
  assign update_count = update_descriptor[24:16];
  assign update_owner = update_descriptor[26:25];
  assign update_empty = update_count == 9'd0;
  assign update_moved = update_enqueue & ~update_empty & (update_owner != update_port);

  assign link = update_link_bypass ? update_link_slot : link_ram_data[16*update_head[1:0] +: 8];

  // The last dequeue of a queue keeps its head, so an empty descriptor
  // never takes an unwritten next pointer.
  always_comb begin
    if (update_enqueue)
      new_descriptor = {update_port, update_count + 9'd1, update_slot, update_empty ? update_slot : update_head};
    else
      new_descriptor = {update_owner, update_count - 9'd1, update_tail,
                        update_count == 9'd1 ? update_head : link};
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (update_moved && update_port == 2'(p))
        move_delta_next[p] = update_count;
      else if (update_moved && update_owner == 2'(p))
        move_delta_next[p] = 9'd0 - update_count;
      else
        move_delta_next[p] = 9'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid <= 1'b0;
      link_write_valid <= 1'b0;
    end else begin
      write_valid <= update_enqueue | update_hit;
      link_write_valid <= update_enqueue & ~update_empty;
    end
  end

  always_ff @(posedge clock) begin
    write_connection <= update_connection;
    write_descriptor <= new_descriptor;
    link_write_entry <= update_tail;
    link_write_slot <= update_slot;
  end

  // Answers
  assign dequeue_done = {3'd0, update_dequeue} << update_requester;
  assign dequeue_hit = update_hit;
  assign dequeue_slot = update_head;
  assign descriptor_read_done = update_read;
  assign descriptor_read_data = {5'd0, update_descriptor};

endmodule
