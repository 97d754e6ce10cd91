// Frame writer of one ingress lane, from its checked words to bank writes and the enqueue.
module frame_writer #(
  parameter int LANE          = 0,
  parameter int STAGING_DEPTH = 4
) (
  input  logic         clock,
  input  logic         reset,

  // WORDS FROM THE LANE RECEIVER
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  input  logic [7:0]   word_parity,
  input  logic         word_sof,

  // SLOT ALLOCATION
  output logic         slot_request,
  input  logic         slot_grant,
  input  logic [7:0]   slot_grant_id,
  input  logic         pool_empty,

  // SLOTS LENT BETWEEN WRITERS
  output logic         borrow_request,
  input  logic         borrow_grant,
  input  logic [7:0]   borrow_slot,
  output logic [1:0]   lend_valid,         // 0: spare, 1: frame slot
  output logic [1:0][7:0] lend_slot,
  input  logic [1:0]   lend_take,

  // LABEL LOOKUP
  output logic         lookup_request,
  output logic [5:0]   lookup_label,
  input  logic         lookup_done,
  input  logic [10:0]  lookup_entry,

  // DROP CAUSES
  output logic [5:0]   cause_label,
  input  logic         cause_mapped,
  input  logic [1:0]   cause_port,
  input  logic [3:0]   port_full,

  // ADMISSION
  output logic         admit_request,
  output logic [1:0]   admit_port,
  input  logic         admit_grant,
  input  logic         admit_ok,

  // BANK WRITES
  output logic         write_request,
  output logic [3:0]   write_bank,
  output logic [7:0]   write_slot,
  output logic [127:0] write_data,
  input  logic         write_grant,
  output logic         write_urgent,       // staging holds a word behind the head

  // ENQUEUE
  output logic         enqueue_request,
  output logic [7:0]   enqueue_connection,
  output logic [7:0]   enqueue_slot,
  output logic [1:0]   enqueue_port,
  input  logic         enqueue_accept,

  // FREES AND RELEASES
  output logic         free_valid,
  output logic [7:0]   free_slot,
  output logic         release_valid,
  output logic [1:0]   release_port,

  // EVENTS
  output logic         event_accepted,
  output logic         event_parity,
  output logic         event_unmapped,
  output logic         event_runt,
  output logic         event_no_slot,
  output logic         event_cap,
  output logic         event_stray,
  output logic         event_config_busy,

  // CONFIGURATION FRAMES
  output logic         config_start,
  output logic         config_word_valid,
  output logic [4:0]   config_word_index,
  output logic [63:0]  config_word_data,
  output logic         config_frame_ok,
  output logic         config_frame_abort,
  input  logic         config_busy
);

  localparam int POINTER_WIDTH = $clog2(STAGING_DEPTH);
  localparam logic [4:0] LAST_INDEX = 5'd23;
  localparam bit CONFIG_LANE = (LANE == 0);

  typedef enum logic [1:0] {
    KIND_DATA,
    KIND_NO_SLOT,
    KIND_CONFIG,
    KIND_CONFIG_DROP
  } frame_kind_t;

  typedef enum logic [2:0] {
    HEADER_IDLE,
    HEADER_LOOKUP,
    HEADER_ADMIT,
    HEADER_WAIT,
    HEADER_UNMAPPED,
    HEADER_CAP
  } header_state_t;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer == POINTER_WIDTH'(STAGING_DEPTH - 1))
      return '0;
    return pointer + 1'b1;
  endfunction

  // Counts of one event cause, with a backlog for two sources in one cycle
  function automatic logic [2:0] event_total(input logic [1:0] owed, input logic first, input logic second);
    return {1'b0, owed} + {2'b00, first} + {2'b00, second};
  endfunction

  function automatic logic [1:0] event_owed(input logic [2:0] total);
    if (total == 3'd0)
      return 2'd0;
    if (total > 3'd3)
      return 2'd3;
    return 2'(total - 3'd1);
  endfunction

  // ===========================================================================
  // INPUT STAGE
  // ===========================================================================

  logic        word_q_valid;
  logic        word_q_sof;
  logic [63:0] word_q_data;
  logic        word_q_parity_error;
  logic [7:0]  byte_odd;

  // Odd parity per byte, checked straight off the FIFO macro
  always_comb begin
    for (int i = 0; i < 8; i++)
      byte_odd[i] = ^{word_data[8*i +: 8], word_parity[i]};
  end

  always_ff @(posedge clock) begin
    if (reset)
      word_q_valid <= 1'b0;
    else
      word_q_valid <= word_valid;
  end

  always_ff @(posedge clock) begin
    word_q_sof          <= word_sof;
    word_q_data         <= word_data;
    word_q_parity_error <= ~&byte_odd;
  end

  // ===========================================================================
  // STATE
  // ===========================================================================

  logic reset_q;
  logic reset_pulse;

  // Receive side of the open frame
  logic        frame_open;
  logic [4:0]  frame_count;         // words received so far
  frame_kind_t frame_kind;
  logic        frame_doomed;        // data frame that will be dropped
  logic        frame_parity;        // parity error seen
  logic        frame_overflow;      // staging buffer overflowed
  logic [63:0] low_word;            // even word waiting for its pair

  // Slots held by the writer
  logic        spare_valid;
  logic [7:0]  spare_slot;
  logic        frame_slot_valid;    // slot of the open data frame, or a leftover
  logic [7:0]  frame_slot;
  logic        slot_request_q;
  logic        slot_fetched;        // a slot granted, or the free list seen dry, since the reset

  // Header of a data frame waiting for the header unit
  logic        pending_valid;
  logic [5:0]  pending_label;
  logic        pending_mapped;      // label entry at word 0, from the table's copy
  logic [1:0]  pending_port;
  logic [3:0]  port_full_q;

  // Header unit
  header_state_t header_state;
  logic        header_is_open;      // follows the open frame
  logic        header_parity;
  logic        header_runt;
  logic        header_complete;     // all 24 words received and written to staging
  logic [5:0]  header_label;
  logic [7:0]  header_connection;
  logic [1:0]  header_port;
  logic [7:0]  header_slot;

  // Frames waiting for their enqueue
  logic [1:0]      finish_valid;
  logic            finish_head;
  logic [1:0][7:0] finish_slot;
  logic [1:0][7:0] finish_connection;
  logic [1:0][1:0] finish_port;
  logic            enqueue_request_q;

  // Staging buffer
  logic [STAGING_DEPTH-1:0][127:0] stage_data;
  logic [STAGING_DEPTH-1:0][3:0]   stage_bank;
  logic [STAGING_DEPTH-1:0][7:0]   stage_slot;
  logic [STAGING_DEPTH-1:0]        stage_used;
  logic [STAGING_DEPTH-1:0]        stage_live;
  logic [POINTER_WIDTH-1:0]        stage_read_pointer;
  logic [POINTER_WIDTH-1:0]        stage_write_pointer;
  logic                            head_request_q;
  logic [3:0]                      head_bank_q;
  logic [7:0]                      head_slot_q;

  // Staged words of dropped frames, cleared by slot
  logic       kill_frame_q;
  logic [7:0] kill_frame_slot_q;
  logic       kill_header_q;
  logic [7:0] kill_header_slot_q;

  // Frees and releases
  logic       free_q;
  logic [7:0] free_slot_q;
  logic       release_q;
  logic [1:0] release_port_q;
  logic [4:0]      flush_free_valid;
  logic [4:0][7:0] flush_free_slot;
  logic [2:0]      flush_release_valid;
  logic [2:0][1:0] flush_release_port;

  // Events
  logic       event_accepted_q;
  logic       event_parity_q;
  logic       event_unmapped_q;
  logic       event_runt_q;
  logic       event_no_slot_q;
  logic       event_cap_q;
  logic       event_stray_q;
  logic       event_config_busy_q;
  logic [1:0] parity_owed;
  logic [1:0] runt_owed;
  logic [1:0] unmapped_owed;
  logic [1:0] cap_owed;

  // ===========================================================================
  // FRAME CHECKS
  // ===========================================================================

  logic       start_word;
  logic       continue_word;
  logic       stray_word;
  logic       cut_word;
  logic       last_word;
  logic       frame_ends;
  logic [4:0] word_index;
  logic [5:0] word_label;
  logic       config_label;
  logic       open_data;
  logic       open_config;
  logic       parity_now;
  logic       frame_parity_total;
  logic       pair_word;
  logic       stage_full;
  logic       overflow_now;
  logic       header_bad;
  logic       header_drop;
  logic       header_handoff;
  logic       header_done;
  logic       header_free;
  logic       pending_drop;
  logic       doom_now;
  logic       frame_doomed_total;
  logic       stage_push;
  logic       complete_good;
  logic       busy_effective;
  frame_kind_t start_kind;
  logic       start_data;
  logic       own_slot;
  logic       take_slot;
  logic       take_spare;
  logic       load_pending;
  logic       load_start;

  assign reset_pulse   = reset & ~reset_q;

  assign start_word    = word_q_valid & word_q_sof;
  assign continue_word = word_q_valid & ~word_q_sof & frame_open;
  assign stray_word    = word_q_valid & ~word_q_sof & ~frame_open;
  assign cut_word      = start_word & frame_open;
  assign last_word     = continue_word & (frame_count == LAST_INDEX);
  assign frame_ends    = cut_word | last_word;
  assign word_index    = start_word ? 5'd0 : frame_count;
  assign word_label    = word_q_data[63:58];
  assign config_label  = CONFIG_LANE && (word_label == 6'd63);

  assign open_data     = frame_open & (frame_kind == KIND_DATA);
  assign open_config   = frame_open & (frame_kind == KIND_CONFIG);

  // Open frame, including this word when it belongs to it
  assign parity_now         = continue_word & word_q_parity_error;
  assign frame_parity_total = frame_parity | parity_now;
  assign pair_word          = continue_word & word_index[0];
  assign stage_full         = &stage_used;
  assign overflow_now       = open_data & pair_word & ~frame_doomed & stage_full;

  // Header unit outcome this cycle, from its registers only
  assign header_bad     = (header_state == HEADER_UNMAPPED) | (header_state == HEADER_CAP);
  // A frame that overflowed is counted at its end, since a later parity error outranks it
  assign header_drop    = (header_state == HEADER_WAIT) & (header_parity | (header_runt & ~header_is_open));
  assign header_handoff = (header_state == HEADER_WAIT) & ~header_parity & ~header_runt & header_complete & ~finish_valid[~finish_head];
  assign header_done    = header_bad | header_drop | header_handoff;
  assign header_free    = (header_state == HEADER_IDLE) | header_done;

  // A pending frame that ends before the header unit can take it is dropped
  // without a lookup. Its cause comes from the label entry read at its word 0
  // and from the port's cap state, so runts in a burst keep their first cause.
  assign pending_drop = pending_valid & frame_ends & ~header_free;

  assign doom_now = open_data & (parity_now | overflow_now | cut_word | pending_drop | (header_is_open & header_bad));
  assign frame_doomed_total = frame_doomed | doom_now;
  assign stage_push    = open_data & pair_word & ~frame_doomed_total;
  assign complete_good = open_data & last_word & ~frame_doomed_total;

  // An accepted configuration frame cut by this word no longer keeps the unit
  // busy. After an abort, config_busy still reads high for two cycles while the
  // abort passes through the registers on both sides, so it is ignored then.
  logic       config_abort_now;
  logic [1:0] abort_shadow;

  assign config_abort_now = open_config & (cut_word | (last_word & frame_parity_total));
  assign busy_effective   = config_busy & ~open_config & ~|abort_shadow;

  always_ff @(posedge clock) begin
    if (reset)
      abort_shadow <= 2'b00;
    else
      abort_shadow <= {abort_shadow[0], config_abort_now};
  end

  always_comb begin
    if (config_label & busy_effective)
      start_kind = KIND_CONFIG_DROP;
    else if (config_label)
      start_kind = KIND_CONFIG;
    else if (own_slot | borrow_grant)
      start_kind = KIND_DATA;
    else
      start_kind = KIND_NO_SLOT;
  end

  assign own_slot     = frame_slot_valid | spare_valid;
  assign start_data   = start_word & (start_kind == KIND_DATA);
  assign take_slot    = start_data & ~frame_slot_valid;
  assign take_spare   = take_slot & spare_valid;
  assign load_pending = header_free & pending_valid;
  assign load_start   = header_free & ~pending_valid & start_data;

  // ===========================================================================
  // RECEIVE STATE
  // ===========================================================================

  logic frame_slot_valid_next;
  logic spare_valid_next;
  logic leftover_next;
  logic frame_open_next;
  frame_kind_t frame_kind_next;
  logic slot_granted;
  logic lend_spare;
  logic lend_frame;

  assign cause_label  = word_label;
  assign slot_request = slot_request_q & ~reset;
  assign slot_granted = slot_request & slot_grant;

  // A slot held without a frame (the spare, a leftover, or the slot of an
  // open frame already doomed, whose staged words are gone) is lent to a
  // writer that meets word 0 with none, so that no frame is refused while
  // a slot stands unused. In its own word 0 cycle a writer still lends the
  // slot that its frame does not take, so the two never depend on each other.
  // A writer that has had no slot since its reset, and has not seen the
  // free list dry, borrows only from a dry free list: its own grant is then
  // a few cycles away, and a lender would be left without a slot until its
  // next grant.
  assign borrow_request = start_word & ~config_label & ~own_slot & (slot_fetched | pool_empty) & ~reset;
  assign lend_valid[0]  = spare_valid & (~start_word | frame_slot_valid | config_label) & ~reset;
  assign lend_valid[1]  = frame_slot_valid & ~(open_data & ~frame_doomed) & (~start_word | config_label) & ~reset;
  assign lend_slot[0]   = spare_slot;
  assign lend_slot[1]   = frame_slot;
  assign lend_spare     = lend_take[0];
  assign lend_frame     = lend_take[1];

  assign frame_open_next       = start_word | (frame_open & ~last_word);

  always_comb begin
    if (start_word)
      frame_kind_next = start_kind;
    else
      frame_kind_next = frame_kind;
  end

  assign frame_slot_valid_next = take_slot | (frame_slot_valid & ~complete_good & ~lend_frame);
  assign spare_valid_next      = (spare_valid & ~take_spare & ~lend_spare) | slot_granted;
  assign leftover_next         = frame_slot_valid_next & ~(frame_open_next & (frame_kind_next == KIND_DATA));

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_open       <= 1'b0;
      frame_count      <= 5'd0;
      frame_kind       <= KIND_NO_SLOT;
      frame_doomed     <= 1'b0;
      frame_parity     <= 1'b0;
      frame_overflow   <= 1'b0;
      frame_slot_valid <= 1'b0;
      spare_valid      <= 1'b0;
      slot_request_q   <= 1'b0;
      slot_fetched     <= 1'b0;
      pending_valid    <= 1'b0;
    end else begin
      frame_open       <= frame_open_next;
      frame_kind       <= frame_kind_next;
      frame_slot_valid <= frame_slot_valid_next;
      spare_valid      <= spare_valid_next;
      slot_request_q   <= ~spare_valid_next & ~leftover_next;
      slot_fetched     <= slot_fetched | slot_granted | pool_empty;
      pending_valid    <= (start_data & ~load_start) | (pending_valid & ~header_free & ~frame_ends);

      if (start_word) begin
        frame_count    <= 5'd1;
        frame_doomed   <= word_q_parity_error;
        frame_parity   <= word_q_parity_error;
        frame_overflow <= 1'b0;
      end else begin
        if (continue_word)
          frame_count <= frame_count + 5'd1;
        frame_doomed   <= frame_doomed_total;
        frame_parity   <= frame_parity_total;
        frame_overflow <= frame_overflow | overflow_now;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start_word | (continue_word & ~word_index[0]))
      low_word <= word_q_data;
    if (take_slot)
      frame_slot <= spare_valid ? spare_slot : borrow_slot;
    if (slot_granted)
      spare_slot <= slot_grant_id;
    if (start_data) begin
      pending_label  <= word_label;
      pending_mapped <= cause_mapped;
      pending_port   <= cause_port;
    end
    port_full_q <= port_full;
  end

  // ===========================================================================
  // HEADER UNIT
  // ===========================================================================

  assign lookup_request = (header_state == HEADER_LOOKUP) & ~reset;
  assign lookup_label   = header_label;
  assign admit_request  = (header_state == HEADER_ADMIT) & ~reset;
  assign admit_port     = header_port;

  always_ff @(posedge clock) begin
    if (reset) begin
      header_state    <= HEADER_IDLE;
      header_is_open  <= 1'b0;
      header_parity   <= 1'b0;
      header_runt     <= 1'b0;
      header_complete <= 1'b0;
    end else if (load_pending) begin
      // Pending frame, which may end with this very word
      header_state    <= HEADER_LOOKUP;
      header_is_open  <= ~frame_ends;
      header_parity   <= frame_parity_total;
      header_runt     <= cut_word | frame_overflow | overflow_now;
      header_complete <= complete_good;
    end else if (load_start) begin
      header_state    <= HEADER_LOOKUP;
      header_is_open  <= 1'b1;
      header_parity   <= word_q_parity_error;
      header_runt     <= 1'b0;
      header_complete <= 1'b0;
    end else begin
      case (header_state)
        HEADER_LOOKUP: begin
          if (lookup_request & lookup_done & lookup_entry[10])
            header_state <= HEADER_ADMIT;
          else if (lookup_request & lookup_done)
            header_state <= HEADER_UNMAPPED;
        end
        HEADER_ADMIT: begin
          if (admit_request & admit_grant & admit_ok)
            header_state <= HEADER_WAIT;
          else if (admit_request & admit_grant)
            header_state <= HEADER_CAP;
        end
        HEADER_WAIT: begin
          if (header_done)
            header_state <= HEADER_IDLE;
        end
        HEADER_UNMAPPED,
        HEADER_CAP: begin
          header_state <= HEADER_IDLE;
        end
        default: begin
          header_state <= HEADER_IDLE;
        end
      endcase

      // Follow the open frame
      if (header_is_open) begin
        header_parity <= header_parity | parity_now;
        header_runt   <= header_runt | cut_word | overflow_now;
        if (frame_ends)
          header_is_open <= 1'b0;
        if (complete_good)
          header_complete <= 1'b1;
      end
      if (header_done)
        header_is_open <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (load_pending)
      header_label <= pending_label;
    else if (load_start)
      header_label <= word_label;

    if ((header_state == HEADER_LOOKUP) & lookup_done) begin
      header_connection <= lookup_entry[9:2];
      header_port       <= lookup_entry[1:0];
    end

    if (complete_good)
      header_slot <= frame_slot;
  end

  // ===========================================================================
  // STAGING BUFFER AND BANK WRITES
  // ===========================================================================

  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic                     head_dead;
  logic [STAGING_DEPTH-1:0] kill_hit;
  logic [STAGING_DEPTH-1:0] live_kept;
  logic [STAGING_DEPTH-1:0] push_here;
  logic [STAGING_DEPTH-1:0] at_head;
  logic                     stay_request;
  logic [3:0]               stay_bank;
  logic [7:0]               stay_slot;
  logic                     move_request;
  logic [3:0]               move_bank;
  logic [7:0]               move_slot;
  logic [127:0]             push_data;
  logic [3:0]               push_bank;

  // Next state without and with a grant this cycle
  logic [STAGING_DEPTH-1:0] used_keep;
  logic [STAGING_DEPTH-1:0] used_pop;
  logic [POINTER_WIDTH-1:0] read_pointer_keep;
  logic [POINTER_WIDTH-1:0] read_pointer_pop;
  logic                     request_keep;
  logic                     request_pop;
  logic [3:0]               bank_keep;
  logic [3:0]               bank_pop;
  logic [7:0]               slot_keep;
  logic [7:0]               slot_pop;

  assign write_request = head_request_q & ~reset;
  assign write_bank    = head_bank_q;
  assign write_slot    = head_slot_q;
  assign write_data    = stage_data[stage_read_pointer];

  assign head_dead         = stage_used[stage_read_pointer] & ~head_request_q;
  assign read_pointer_next = next_pointer(stage_read_pointer);

  assign push_data = {word_q_data, low_word};
  assign push_bank = 4'(word_index[4:1]);

  always_comb begin
    for (int i = 0; i < STAGING_DEPTH; i++) begin
      kill_hit[i]  = stage_used[i] & ((kill_frame_q & (stage_slot[i] == kill_frame_slot_q)) |
                                      (kill_header_q & (stage_slot[i] == kill_header_slot_q)));
      live_kept[i] = stage_live[i] & ~kill_hit[i];
      push_here[i] = stage_push & (stage_write_pointer == POINTER_WIDTH'(i));
      at_head[i]   = stage_read_pointer == POINTER_WIDTH'(i);
    end
  end

  // Head candidates: the same entry, or the next one after a pop
  always_comb begin
    stay_request = stage_used[stage_read_pointer] & live_kept[stage_read_pointer];
    stay_bank    = stage_bank[stage_read_pointer];
    stay_slot    = stage_slot[stage_read_pointer];
    if (push_here[stage_read_pointer] & ~stage_used[stage_read_pointer]) begin
      stay_request = 1'b1;
      stay_bank    = push_bank;
      stay_slot    = frame_slot;
    end

    move_request = stage_used[read_pointer_next] & live_kept[read_pointer_next];
    move_bank    = stage_bank[read_pointer_next];
    move_slot    = stage_slot[read_pointer_next];
    if (push_here[read_pointer_next]) begin
      move_request = 1'b1;
      move_bank    = push_bank;
      move_slot    = frame_slot;
    end
  end

  // The grant comes back late in the cycle from the bank arbiter, so both
  // outcomes are prepared, reset included, and the grant only selects. A dead
  // head is dropped without a grant. With no request the two outcomes are the
  // same, so a stray grant changes nothing.
  always_comb begin
    used_keep         = (stage_used & ~(at_head & {STAGING_DEPTH{head_dead}})) | push_here;
    read_pointer_keep = head_dead ? read_pointer_next : stage_read_pointer;
    request_keep      = head_dead ? move_request : stay_request;
    bank_keep         = head_dead ? move_bank : stay_bank;
    slot_keep         = head_dead ? move_slot : stay_slot;

    used_pop          = head_request_q ? ((stage_used & ~at_head) | push_here) : used_keep;
    read_pointer_pop  = head_request_q ? read_pointer_next : read_pointer_keep;
    request_pop       = head_request_q ? move_request : request_keep;
    bank_pop          = head_request_q ? move_bank : bank_keep;
    slot_pop          = head_request_q ? move_slot : slot_keep;

    if (reset) begin
      used_keep         = '0;
      used_pop          = '0;
      read_pointer_keep = '0;
      read_pointer_pop  = '0;
      request_keep      = 1'b0;
      request_pop       = 1'b0;
    end
  end

  // Urgency for the bank arbiters
  // Writers moving in step meet at every bank in the same order, so a writer
  // that falls behind asks to go first until it has caught up.
  function automatic logic two_or_more(input logic [STAGING_DEPTH-1:0] used);
    int count;
    count = 0;
    for (int i = 0; i < STAGING_DEPTH; i++)
      count = count + int'(used[i]);
    return count >= 2;
  endfunction

  logic urgent_keep;
  logic urgent_pop;

  assign urgent_keep = two_or_more(used_keep);
  assign urgent_pop  = two_or_more(used_pop);

  always_ff @(posedge clock) begin
    write_urgent       <= write_grant ? urgent_pop : urgent_keep;
    stage_used         <= write_grant ? used_pop : used_keep;
    stage_read_pointer <= write_grant ? read_pointer_pop : read_pointer_keep;
    head_request_q     <= write_grant ? request_pop : request_keep;
    head_bank_q        <= write_grant ? bank_pop : bank_keep;
    head_slot_q        <= write_grant ? slot_pop : slot_keep;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_live          <= '0;
      stage_write_pointer <= '0;
    end else begin
      for (int i = 0; i < STAGING_DEPTH; i++)
        stage_live[i] <= push_here[i] | live_kept[i];
      if (stage_push)
        stage_write_pointer <= next_pointer(stage_write_pointer);
    end
  end

  // Data are written into the free entry at the write pointer on every pair
  // word, whether or not the push goes ahead, so that the frame checks do not
  // reach the 128-bit enables.
  always_ff @(posedge clock) begin
    for (int i = 0; i < STAGING_DEPTH; i++) begin
      if (pair_word & ~stage_used[i] & (stage_write_pointer == POINTER_WIDTH'(i))) begin
        stage_data[i] <= push_data;
        stage_bank[i] <= push_bank;
        stage_slot[i] <= frame_slot;
      end
    end
  end

  // Words of a dropped frame are never written, so its slot can be reused at once
  always_ff @(posedge clock) begin
    if (reset) begin
      kill_frame_q  <= 1'b0;
      kill_header_q <= 1'b0;
    end else begin
      kill_frame_q  <= doom_now & ~frame_doomed;
      kill_header_q <= header_bad & header_complete;
    end
  end

  always_ff @(posedge clock) begin
    kill_frame_slot_q  <= frame_slot;
    kill_header_slot_q <= header_slot;
  end

  // ===========================================================================
  // ENQUEUE
  // ===========================================================================

  logic       finish_tail;
  logic       enqueue_done;
  logic [STAGING_DEPTH-1:0] finish_staged;

  assign enqueue_request    = enqueue_request_q & ~reset;
  assign enqueue_connection = finish_connection[finish_head];
  assign enqueue_slot       = finish_slot[finish_head];
  assign enqueue_port       = finish_port[finish_head];
  assign enqueue_done       = enqueue_request & enqueue_accept;
  assign finish_tail        = finish_head ^ finish_valid[finish_head];

  // The enqueue waits until no word of the frame is left in staging
  always_comb begin
    for (int i = 0; i < STAGING_DEPTH; i++)
      finish_staged[i] = stage_used[i] & stage_live[i] & (stage_slot[i] == finish_slot[finish_head]);
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      finish_valid      <= 2'b00;
      finish_head       <= 1'b0;
      enqueue_request_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (header_handoff & (finish_tail == 1'(i)))
          finish_valid[i] <= 1'b1;
        else if (enqueue_done & (finish_head == 1'(i)))
          finish_valid[i] <= 1'b0;
      end
      if (enqueue_done)
        finish_head <= ~finish_head;
      enqueue_request_q <= ~enqueue_done & finish_valid[finish_head] & ~|finish_staged;
    end
  end

  always_ff @(posedge clock) begin
    if (header_handoff) begin
      finish_slot[finish_tail]       <= header_slot;
      finish_connection[finish_tail] <= header_connection;
      finish_port[finish_tail]       <= header_port;
    end
  end

  // ===========================================================================
  // FREES AND RELEASES
  // ===========================================================================

  // On the reset pulse every held slot and admitted count is listed, then
  // handed back one a cycle while the reset lasts. The queue manager takes one
  // free and one release a cycle from each writer.
  always_ff @(posedge clock) begin
    reset_q <= reset;
  end

  always_ff @(posedge clock) begin
    if (reset_pulse) begin
      flush_free_valid    <= {finish_valid[1],
                              finish_valid[0],
                              (header_state != HEADER_IDLE) & header_complete,
                              frame_slot_valid,
                              spare_valid};
      flush_release_valid <= {finish_valid[1],
                              finish_valid[0],
                              header_state == HEADER_WAIT};
    end else begin
      flush_free_valid    <= {1'b0, flush_free_valid[4:1]};
      flush_release_valid <= {1'b0, flush_release_valid[2:1]};
    end
  end

  always_ff @(posedge clock) begin
    if (reset_pulse) begin
      flush_free_slot    <= {finish_slot[1], finish_slot[0], header_slot, frame_slot, spare_slot};
      flush_release_port <= {finish_port[1], finish_port[0], header_port};
    end else begin
      flush_free_slot    <= {8'd0, flush_free_slot[4:1]};
      flush_release_port <= {2'd0, flush_release_port[2:1]};
    end
  end

  // A complete frame that fails its header after its end is the only free in
  // normal operation. It waits while a flush is still running.
  always_ff @(posedge clock) begin
    if (reset) begin
      free_q    <= 1'b0;
      release_q <= 1'b0;
    end else begin
      free_q    <= (free_q & flush_free_valid[0]) | (header_bad & header_complete);
      release_q <= (release_q & flush_release_valid[0]) | header_drop;
    end
  end

  always_ff @(posedge clock) begin
    if (header_bad & header_complete)
      free_slot_q <= header_slot;
    if (header_drop)
      release_port_q <= header_port;
  end

  assign free_valid    = flush_free_valid[0] | free_q;
  assign free_slot     = flush_free_valid[0] ? flush_free_slot[0] : free_slot_q;
  assign release_valid = flush_release_valid[0] | release_q;
  assign release_port  = flush_release_valid[0] ? flush_release_port[0] : release_port_q;

  // ===========================================================================
  // EVENTS
  // ===========================================================================

  logic       pending_unmapped;
  logic       pending_cap;
  logic       pending_checked;
  logic       frame_parity_event;
  logic       frame_runt_event;
  logic       header_parity_event;
  logic       header_runt_event;
  logic [2:0] parity_total;
  logic [2:0] runt_total;
  logic [2:0] unmapped_total;
  logic [2:0] cap_total;

  // Causes found on the frame side, for a pending frame or a configuration frame
  assign pending_unmapped    = pending_drop & ~pending_mapped;
  assign pending_cap         = pending_drop & pending_mapped & port_full_q[pending_port];
  assign pending_checked     = pending_drop & pending_mapped & ~port_full_q[pending_port];
  assign frame_parity_event  = (pending_checked & frame_parity_total) |
                               (open_config & frame_ends & frame_parity_total);
  assign frame_runt_event    = (pending_checked & ~frame_parity_total) |
                               (open_config & cut_word & ~frame_parity_total);
  assign header_parity_event = header_drop & header_parity;
  assign header_runt_event   = header_drop & ~header_parity;

  assign parity_total   = event_total(parity_owed, frame_parity_event, header_parity_event);
  assign runt_total     = event_total(runt_owed, frame_runt_event, header_runt_event);
  assign unmapped_total = event_total(unmapped_owed, pending_unmapped, header_state == HEADER_UNMAPPED);
  assign cap_total      = event_total(cap_owed, pending_cap, header_state == HEADER_CAP);

  always_ff @(posedge clock) begin
    if (reset) begin
      event_accepted_q    <= 1'b0;
      event_parity_q      <= 1'b0;
      event_unmapped_q    <= 1'b0;
      event_runt_q        <= 1'b0;
      event_no_slot_q     <= 1'b0;
      event_cap_q         <= 1'b0;
      event_stray_q       <= 1'b0;
      event_config_busy_q <= 1'b0;
      parity_owed         <= 2'd0;
      runt_owed           <= 2'd0;
      unmapped_owed       <= 2'd0;
      cap_owed            <= 2'd0;
    end else begin
      event_accepted_q    <= enqueue_done;
      event_parity_q      <= parity_total != 3'd0;
      event_unmapped_q    <= unmapped_total != 3'd0;
      event_runt_q        <= runt_total != 3'd0;
      event_no_slot_q     <= start_word & (start_kind == KIND_NO_SLOT);
      event_cap_q         <= cap_total != 3'd0;
      event_stray_q       <= stray_word;
      event_config_busy_q <= start_word & (start_kind == KIND_CONFIG_DROP);
      parity_owed         <= event_owed(parity_total);
      runt_owed           <= event_owed(runt_total);
      unmapped_owed       <= event_owed(unmapped_total);
      cap_owed            <= event_owed(cap_total);
    end
  end

  assign event_accepted    = event_accepted_q;
  assign event_parity      = event_parity_q;
  assign event_unmapped    = event_unmapped_q;
  assign event_runt        = event_runt_q;
  assign event_no_slot     = event_no_slot_q;
  assign event_cap         = event_cap_q;
  assign event_stray       = event_stray_q;
  assign event_config_busy = event_config_busy_q;

  // ===========================================================================
  // CONFIGURATION FRAMES
  // ===========================================================================

  generate
    if (CONFIG_LANE) begin : g_config
      logic        config_start_q;
      logic        config_word_valid_q;
      logic [4:0]  config_word_index_q;
      logic [63:0] config_word_data_q;
      logic        config_frame_ok_q;
      logic        config_frame_abort_q;

      // Registered here because the configuration unit sits across the die
      always_ff @(posedge clock) begin
        if (reset) begin
          config_start_q      <= 1'b0;
          config_word_valid_q <= 1'b0;
          config_frame_ok_q   <= 1'b0;
        end else begin
          config_start_q      <= start_word & (start_kind == KIND_CONFIG);
          config_word_valid_q <= (start_word & (start_kind == KIND_CONFIG)) | (continue_word & (frame_kind == KIND_CONFIG));
          config_frame_ok_q   <= open_config & last_word & ~frame_parity_total;
        end
      end

      // The abort also marks a frame cut by the lane reset, so it is set on the reset pulse
      always_ff @(posedge clock) begin
        if (reset)
          config_frame_abort_q <= reset_pulse & open_config;
        else
          config_frame_abort_q <= config_abort_now;
      end

      always_ff @(posedge clock) begin
        config_word_index_q <= word_index;
        config_word_data_q  <= word_q_data;
      end

      assign config_start       = config_start_q;
      assign config_word_valid  = config_word_valid_q;
      assign config_word_index  = config_word_index_q;
      assign config_word_data   = config_word_data_q;
      assign config_frame_ok    = config_frame_ok_q;
      assign config_frame_abort = config_frame_abort_q;
    end else begin : g_no_config
      // Label 63 is an ordinary label on this lane
      logic unused_config_busy;
      assign unused_config_busy = config_busy;

      assign config_start       = 1'b0;
      assign config_word_valid  = 1'b0;
      assign config_word_index  = 5'd0;
      assign config_word_data   = 64'd0;
      assign config_frame_ok    = 1'b0;
      assign config_frame_abort = 1'b0;
    end
  endgenerate

endmodule
