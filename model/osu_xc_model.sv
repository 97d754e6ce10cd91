package osu_xc_model_pkg;

  // OUTCOMES, one bit each in an outcome set
  localparam int ACCEPT = 1 << 0;
  localparam int PARITY = 1 << 1;
  localparam int UNMAPPED = 1 << 2;
  localparam int RUNT = 1 << 3;
  localparam int NO_SLOT = 1 << 4;
  localparam int CAP = 1 << 5;
  localparam int CONFIG_BUSY = 1 << 6;
  localparam int CONFIGURED = 1 << 7;    // configuration frame executed
  localparam int UNCOUNTED = 1 << 8;     // cut or discarded by a reset
  localparam int FIFO_LOST = 1 << 9;     // word 0 lost at a full lane FIFO

  // DECISION STATES
  localparam int NEVER = 0;
  localparam int MAYBE = 1;
  localparam int SURELY = 2;

  // LANE ZONES AROUND A RESET
  localparam int ZONE_NORMAL = 0;
  localparam int ZONE_UNSURE = 1;
  localparam int ZONE_RESET = 2;

  // FRAME MARKS in word 0 bits 57:50
  localparam logic [7:0] DATA_MARK = 8'hA5;
  localparam logic [7:0] CONFIG_MARK = 8'h3C;

  // RESULT CHECKS
  localparam int CHECK_EXACT = 0;
  localparam int CHECK_RANGE = 1;
  localparam int CHECK_DESCRIPTOR = 2;
  localparam int CHECK_OCCUPANCY = 3;
  localparam int CHECK_COUNTER = 4;

  localparam int SLOTS = 256;
  localparam real NEVER_TIME = 1.0e30;

  // Time allowances of the bench, in ns, for what the interface leaves open: the delay from a word at
  // the pins to the decisions taken on it inside, how long before its first word leaves a frame may have
  // been read and released, and how far apart two lanes' frames on one connection must end at the pins
  // before their order is checked.
  localparam real DECISION_WINDOW = 60.0;
  localparam real RELEASE_LEAD = 60.0;
  localparam real DECISION_DELAY = DECISION_WINDOW + RELEASE_LEAD;
  localparam real ORDER_TOLERANCE = 40.0;
  localparam real OVERRUN_DRAIN = 300.0;  // a full lane FIFO surely empty again this long after the overrun

  function automatic logic [7:0] odd_parity(logic [63:0] data);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++) parity[i] = ~^data[8*i +: 8];
    return parity;
  endfunction

  function automatic string outcome_names(int set);
    string text = "";
    string names[10] = '{"accept", "parity", "unmapped", "runt", "no_slot", "cap", "config_busy", "configured", "uncounted",
                         "fifo_lost"};
    for (int i = 0; i < 10; i++) begin
      if (set[i]) text = (text == "") ? names[i] : {text, "|", names[i]};
    end
    return (text == "") ? "none" : text;
  endfunction

  // ONE SPAN OF SLOT OR OCCUPANCY USE
  class use_span;
    int port;                  // -1 for a slot of the pool
    bit certain;
    real start_min;
    real start_max;
    real end_min;
    real end_max;

    function new(int port, real start_time);
      this.port = port;
      certain = 0;
      start_min = start_time;
      start_max = start_time + DECISION_WINDOW;
      end_min = NEVER_TIME;
      end_max = NEVER_TIME;
    endfunction

    function bit surely_at(real t);
      return certain && start_max <= t && t < end_min;
    endfunction

    function bit maybe_at(real t);
      return start_min <= t && t < end_max;
    endfunction
  endclass

  // ONE FRAME OFFERED ON A LANE
  class frame_record;
    int lane;
    int number;              // -1 when word 0 carries no bench mark
    int label;
    logic [63:0] words[24];
    int length;
    bit parity_bad;
    real parity_time;          // first word with a parity error
    bit is_config;
    real first_time;
    real last_time;
    bit complete;
    bit runt;
    bit cut;                   // open when its lane was reset
    bit late_cut;              // complete shortly before a reset of its lane
    real cut_time;
    int zone;
    bit busy_drop;
    bit overrun;               // a word arrived while the lane FIFO may have been full

    // label lookup, with a second candidate when the entry was being rewritten
    bit mapped;
    int connection;
    int port;
    bit has_alternative;
    bit alternative_mapped;
    int alternative_connection;
    int alternative_port;
    int allowed_ports;

    // timing-dependent admission
    bit decided;
    int no_slot_state;
    int cap_state;

    // observation at the ports
    bit seen;
    real seen_start;
    real seen_end;
    int seen_port;
    bit skipped;
    bit killed;
    bit not_accepted;
    bit queued;

    use_span slot_span;
    use_span port_spans[$];

    // configuration
    int check_kind[24];
    logic [31:0] expected[24];
    longint low[24];
    longint high[24];
    logic [31:0] result[24];
    bit executed;
    bit responded;
    real response_start;
    real response_end;
    int executed_before;

    function new();
      length = 0;
      number = -1;
      allowed_ports = 0;
      no_slot_state = MAYBE;
      cap_state = MAYBE;
      seen_port = -1;
    endfunction

    function string name();
      return $sformatf("lane %0d frame %0d (label %0d)", lane, number, label);
    endfunction
  endclass

  class osu_xc_model;
    int errors;
    int error_limit = 40;

    // TABLES AS WRITTEN
    logic [31:0] label_entry[256];
    logic [31:0] label_previous[256];
    real label_change_start[256];
    real label_change_end[256];
    logic [7:0] calendar[4][256];
    int cap[4];
    int period[4];

    // FRAMES SINCE THE LAST CORE RESET
    frame_record frames[$];
    frame_record by_key[int];
    frame_record open_frame[4];
    frame_record pending[$];
    frame_record queue[256][$];
    int connection_port[256];
    use_span spans[$];
    int stray_low[4];
    int stray_high[4];
    int data_offered[4];

    // RESETS
    bit core_reset_low;
    bit lane_reset_low[4];
    bit clock_running[4];
    bit waiting_for_clock[4];
    real accept_from[4];
    real core_release_time;

    // LANES FASTER THAN THE CORE
    bit overrun_on[4];
    real overrun_until[4];

    // CONFIGURATION UNIT
    bit config_busy;
    frame_record config_current;
    frame_record config_waiting[$];
    int config_executed;

    // PORTS
    int sent_started[4];
    int sent_finished[4];
    int responses_seen;
    int lost;                  // frames that could only be accepted and never left

    function new();
      errors = 0;
      for (int lane = 0; lane < 4; lane++) begin
        clock_running[lane] = 1;
        lane_reset_low[lane] = 0;
        accept_from[lane] = 0.0;
        overrun_on[lane] = 0;
        overrun_until[lane] = 0.0;
      end
      clear_state();
    endfunction

    function void fail(real now, string text);
      errors++;
      if (errors <= error_limit) $display("BENCH FAIL %0.3f ns: %s", now, text);
    endfunction

    function void clear_state();
      for (int i = 0; i < 256; i++) begin
        label_entry[i] = 0;
        label_previous[i] = 0;
        label_change_start[i] = NEVER_TIME;
        label_change_end[i] = NEVER_TIME;
        queue[i].delete();
        connection_port[i] = -1;
      end
      for (int port = 0; port < 4; port++) begin
        for (int slot = 0; slot < 256; slot++) calendar[port][slot] = 8'd255;
        cap[port] = 64;
        period[port] = 24 * 256;
        sent_started[port] = 0;
        sent_finished[port] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        open_frame[lane] = null;
        stray_low[lane] = 0;
        stray_high[lane] = 0;
        data_offered[lane] = 0;
      end
      frames.delete();
      pending.delete();
      spans.delete();
      config_busy = 0;
      config_current = null;
      config_waiting.delete();
      config_executed = 0;
    endfunction

    // RESETS

    function void core_reset_assert(real now);
      foreach (by_key[key]) begin
        if (!by_key[key].seen) by_key[key].killed = 1;
      end
      core_reset_low = 1;
      clear_state();
    endfunction

    function void core_reset_release(real now);
      core_reset_low = 0;
      core_release_time = now;
      for (int lane = 0; lane < 4; lane++) begin
        if (!clock_running[lane]) begin
          waiting_for_clock[lane] = 1;
          accept_from[lane] = NEVER_TIME;
        end else if (accept_from[lane] < now + 300.0) begin
          accept_from[lane] = now + 300.0;
        end
      end
    endfunction

    function void lane_reset_assert(int lane, real now);
      lane_reset_low[lane] = 1;
      cut_lane(lane, now);
    endfunction

    function void lane_reset_release(int lane, real now);
      lane_reset_low[lane] = 0;
      if (clock_running[lane]) begin
        if (accept_from[lane] < now + 40.0) accept_from[lane] = now + 40.0;
      end else begin
        waiting_for_clock[lane] = 1;
        accept_from[lane] = NEVER_TIME;
      end
    endfunction

    function void lane_clock(int lane, bit running, real now);
      clock_running[lane] = running;
      if (running && waiting_for_clock[lane]) begin
        waiting_for_clock[lane] = 0;
        accept_from[lane] = now + 40.0;
        if (accept_from[lane] < core_release_time + 300.0) accept_from[lane] = core_release_time + 300.0;
      end
    endfunction

    // A frame open at the reset is cut, and a frame that ended shortly before may still be in the lane.
    function void cut_lane(int lane, real now);
      if (open_frame[lane] != null) begin
        frame_record frame = open_frame[lane];
        frame.cut = 1;
        frame.cut_time = now;
        frame.last_time = now;
        open_frame[lane] = null;
        if (frame.is_config && config_current == frame) config_busy = 0;
        refresh(frame);
      end
      foreach (frames[i]) begin
        frame_record frame = frames[i];
        if (frame.lane == lane && frame.complete && !frame.is_config && !frame.seen && !frame.cut
            && frame.zone != ZONE_RESET && frame.last_time + DECISION_WINDOW > now) begin
          frame.late_cut = 1;
          frame.cut_time = now;
          refresh(frame);
        end
      end
    endfunction

    // While a lane runs faster than the core reads its FIFO, any of its words may be lost.
    function void lane_overrun(int lane, bit on, real now);
      overrun_on[lane] = on;
      if (!on) overrun_until[lane] = now + OVERRUN_DRAIN;
    endfunction

    function bit overrun_at(int lane, real now);
      return overrun_on[lane] || now < overrun_until[lane];
    endfunction

    function int zone_of(int lane, real now);
      if (core_reset_low || lane_reset_low[lane] || waiting_for_clock[lane]) return ZONE_RESET;
      if (now < accept_from[lane]) return ZONE_UNSURE;
      return ZONE_NORMAL;
    endfunction

    // WORDS CAPTURED AT A LANE

    function void lane_word(int lane, logic [63:0] data, bit sof, logic [7:0] parity, real now);
      int zone = zone_of(lane, now);
      bit parity_bad = (parity != odd_parity(data));
      if (sof) begin
        frame_record frame;
        if (open_frame[lane] != null) end_runt(open_frame[lane], now);
        frame = new();
        frame.lane = lane;
        frame.label = data[63:58];
        frame.words[0] = data;
        frame.length = 1;
        frame.parity_bad = parity_bad;
        frame.parity_time = now;
        frame.first_time = now;
        frame.last_time = now;
        frame.zone = zone;
        frame.overrun = overrun_at(lane, now);
        if (data[57:50] == DATA_MARK || data[57:50] == CONFIG_MARK) frame.number = data[47:32];
        frame.is_config = (lane == 0 && frame.label == 63);
        frames.push_back(frame);
        if (frame.number >= 0) by_key[key(lane, frame.number, frame.is_config)] = frame;
        if (!frame.is_config) data_offered[lane]++;
        if (zone == ZONE_RESET) begin
          frame.complete = 1;
          frame.decided = 1;
          return;
        end
        open_frame[lane] = frame;
        if (frame.is_config) begin
          frame.decided = 1;
          if (config_busy) begin
            frame.busy_drop = 1;
          end else begin
            config_busy = 1;
            config_current = frame;
          end
        end else begin
          look_up(frame, now);
          frame.slot_span = new(-1, now);
          spans.push_back(frame.slot_span);
          if (frame.mapped) add_port_span(frame, frame.port, now);
          if (frame.has_alternative && frame.alternative_mapped && frame.alternative_port != frame.port)
            add_port_span(frame, frame.alternative_port, now);
          pending.push_back(frame);
        end
        refresh(frame);
      end else if (open_frame[lane] != null) begin
        frame_record frame = open_frame[lane];
        frame.words[frame.length] = data;
        frame.length++;
        if (parity_bad && !frame.parity_bad) frame.parity_time = now;
        frame.parity_bad |= parity_bad;
        frame.last_time = now;
        frame.overrun |= overrun_at(lane, now);
        if (frame.zone == ZONE_UNSURE && zone != ZONE_RESET) stray_high[lane]++;
        if (frame.length == 24) end_complete(frame, now);
      end else if (zone == ZONE_NORMAL && !overrun_at(lane, now)) begin
        stray_low[lane]++;
        stray_high[lane]++;
      end else if (zone != ZONE_RESET) begin
        stray_high[lane]++;
      end
    endfunction

    function int key(int lane, int number, bit is_config);
      return (is_config ? 4 * 65536 : 0) + lane * 65536 + number;
    endfunction

    function void add_port_span(frame_record frame, int port, real now);
      use_span span = new(port, now);
      frame.port_spans.push_back(span);
      spans.push_back(span);
    endfunction

    function void look_up(frame_record frame, real now);
      int address = frame.lane * 64 + frame.label;
      logic [31:0] entry = label_entry[address];
      frame.mapped = entry[10] && entry[9:2] != 8'd255;
      frame.connection = entry[9:2];
      frame.port = entry[1:0];
      frame.allowed_ports = frame.mapped ? (1 << frame.port) : 0;
      if (now + DECISION_WINDOW >= label_change_start[address] && now <= label_change_end[address]) begin
        logic [31:0] old = label_previous[address];
        frame.has_alternative = 1;
        frame.alternative_mapped = old[10] && old[9:2] != 8'd255;
        frame.alternative_connection = old[9:2];
        frame.alternative_port = old[1:0];
        if (frame.alternative_mapped) frame.allowed_ports |= 1 << frame.alternative_port;
      end
    endfunction

    // Frames whose word 0 came just before a label write may be looked up with the new entry.
    function void recent_lookups(int address, logic [31:0] entry, real now);
      foreach (frames[i]) begin
        frame_record frame = frames[i];
        if (frame.is_config || frame.zone == ZONE_RESET || frame.has_alternative || frame.seen) continue;
        if (frame.lane * 64 + frame.label != address || frame.first_time + DECISION_WINDOW < now) continue;
        frame.has_alternative = 1;
        frame.alternative_mapped = entry[10] && entry[9:2] != 8'd255;
        frame.alternative_connection = entry[9:2];
        frame.alternative_port = entry[1:0];
        if (frame.alternative_mapped) begin
          frame.allowed_ports |= 1 << frame.alternative_port;
          if (frame.alternative_port != frame.port || !frame.mapped) add_port_span(frame, frame.alternative_port, now);
          if (frame.queued) queue[frame.alternative_connection].push_back(frame);
        end
        refresh(frame);
      end
    endfunction

    function void end_runt(frame_record frame, real now);
      frame.runt = 1;
      frame.last_time = now;
      open_frame[frame.lane] = null;
      if (frame.is_config && config_current == frame) config_busy = 0;
      refresh(frame);
    endfunction

    function void end_complete(frame_record frame, real now);
      frame.complete = 1;
      frame.last_time = now;
      open_frame[frame.lane] = null;
      if (frame.is_config) begin
        if (!frame.busy_drop) begin
          if (frame.parity_bad) config_busy = 0;
          else execute(frame, now);
        end
      end else begin
        enqueue(frame, now);
      end
      refresh(frame);
    endfunction

    // A complete frame that may be accepted joins its connection's queue, and gives the connection its port.
    function void enqueue(frame_record frame, real now);
      int set = outcomes(frame);
      if (!set[0] || !frame.mapped) return;
      if (frame.has_alternative) begin
        if (frame.alternative_mapped) begin
          frame.queued = 1;
          queue[frame.alternative_connection].push_back(frame);
        end
      end
      frame.queued = 1;
      queue[frame.connection].push_back(frame);
      if (connection_port[frame.connection] != frame.port) begin
        foreach (queue[frame.connection][i]) begin
          frame_record other = queue[frame.connection][i];
          if (other == frame || other.seen) continue;
          other.allowed_ports |= 1 << frame.port;
          move_spans(other, frame.port, now, set == ACCEPT && frame.decided);
        end
        connection_port[frame.connection] = frame.port;
      end
    endfunction

    // Queued frames move to the new port's occupancy in the enqueue that changes the port.
    function void move_spans(frame_record frame, int port, real now, bit sure);
      use_span last;
      use_span span;
      if (frame.port_spans.size() == 0) return;
      last = frame.port_spans[$];
      if (last.port == port) return;
      last.end_min = min_time(last.end_min, now);
      if (sure) last.end_max = min_time(last.end_max, now + DECISION_WINDOW);
      span = new(port, now);
      span.certain = last.certain && sure;
      frame.port_spans.push_back(span);
      spans.push_back(span);
    endfunction

    // OUTCOME SET OF A FRAME
    function int outcomes(frame_record frame);
      int set = 0;
      if (frame.zone == ZONE_RESET) return UNCOUNTED;
      if (frame.is_config) begin
        if (frame.busy_drop) set = CONFIG_BUSY;
        else if (frame.cut) set = UNCOUNTED;
        else if (!frame.complete && !frame.runt) set = CONFIGURED | PARITY | RUNT;
        else if (frame.parity_bad) set = PARITY;
        else if (frame.runt) set = RUNT;
        else set = CONFIGURED;
        if (frame.zone == ZONE_UNSURE) set |= UNCOUNTED;
        return set;
      end
      set = word0_outcomes(frame, frame.mapped);
      if (frame.has_alternative) set |= word0_outcomes(frame, frame.alternative_mapped);
      if (frame.cut || frame.late_cut || frame.zone == ZONE_UNSURE) set |= UNCOUNTED;
      if (frame.zone == ZONE_UNSURE) set |= NO_SLOT;
      if (frame.overrun) set |= FIFO_LOST | RUNT;
      if (frame.seen) set = ACCEPT;
      else if (frame.not_accepted || frame.killed) set &= ~ACCEPT;
      return set;
    endfunction

    function int word0_outcomes(frame_record frame, bit mapped);
      int set = 0;
      int no_slot_state = frame.decided ? frame.no_slot_state : MAYBE;
      int cap_state = frame.decided ? frame.cap_state : MAYBE;
      if (no_slot_state == SURELY) return NO_SLOT;
      if (no_slot_state == MAYBE) set |= NO_SLOT;
      if (!mapped) return set | UNMAPPED;
      if (cap_state == SURELY) return set | CAP;
      if (cap_state == MAYBE) set |= CAP;
      if (frame.cut) return set;
      if (!frame.complete && !frame.runt) return set | PARITY | RUNT | ACCEPT;
      if (frame.parity_bad) return set | PARITY;
      if (frame.runt) return set | RUNT;
      return set | ACCEPT;
    endfunction

    // Spans follow the outcome set: the slot and the occupancy end with the drop or the departure.
    function void refresh(frame_record frame);
      int set;
      real end_min = NEVER_TIME;
      real end_max = 0.0;
      real port_end_min = NEVER_TIME;
      real port_end_max = 0.0;
      bit slot_sure;
      bit port_sure;
      if (frame.slot_span == null) return;
      set = outcomes(frame);
      if ((set & (UNMAPPED | CAP)) != 0) begin
        end_min = frame.first_time;
        end_max = frame.first_time + DECISION_WINDOW + 4.0;
      end
      if ((set & (PARITY | RUNT)) != 0 && (frame.complete || frame.runt)) begin
        // A parity error dooms the frame at its word, so its slot may be lent from there on.
        real dropped_from = frame.parity_bad ? frame.parity_time : frame.last_time;
        end_min = min_time(end_min, dropped_from);
        end_max = max_time(end_max, frame.last_time + DECISION_WINDOW);
        port_end_min = min_time(port_end_min, dropped_from);
        port_end_max = max_time(port_end_max, frame.last_time + DECISION_WINDOW);
      end
      if (frame.cut || frame.late_cut) begin
        end_min = min_time(end_min, frame.cut_time);
        end_max = max_time(end_max, frame.cut_time + DECISION_WINDOW);
        port_end_min = min_time(port_end_min, frame.cut_time);
        port_end_max = max_time(port_end_max, frame.cut_time + DECISION_WINDOW);
      end
      if (frame.zone == ZONE_UNSURE) begin
        end_min = min_time(end_min, frame.first_time);
        port_end_min = min_time(port_end_min, frame.first_time);
      end
      if (frame.seen) begin
        end_min = min_time(end_min, frame.seen_start - RELEASE_LEAD);
        end_max = max_time(end_max, frame.seen_end + 4.0);
        port_end_min = min_time(port_end_min, frame.seen_start - RELEASE_LEAD);
        port_end_max = max_time(port_end_max, frame.seen_end + 4.0);
      end else if (set[0] || (!frame.complete && !frame.runt && !frame.cut)) begin
        end_max = NEVER_TIME;
        port_end_max = NEVER_TIME;
      end
      if (end_max == 0.0) end_max = end_min;
      if (port_end_max == 0.0) port_end_max = port_end_min;

      slot_sure = frame.decided && frame.no_slot_state == NEVER && frame.zone == ZONE_NORMAL && !frame.overrun;
      frame.slot_span.certain = slot_sure;
      frame.slot_span.end_min = end_min;
      frame.slot_span.end_max = end_max;
      if (frame.decided && frame.no_slot_state == SURELY) begin
        frame.slot_span.end_min = frame.first_time;
        frame.slot_span.end_max = frame.first_time;
      end

      port_sure = slot_sure && frame.mapped && !frame.has_alternative && frame.cap_state == NEVER;
      foreach (frame.port_spans[i]) begin
        use_span span = frame.port_spans[i];
        bit last = (i == frame.port_spans.size() - 1);
        if (frame.decided && (frame.cap_state == SURELY || frame.no_slot_state == SURELY)) begin
          span.certain = 0;
          span.end_min = frame.first_time;
          span.end_max = frame.first_time;
          continue;
        end
        if (i == 0) span.certain = port_sure;
        if (last) begin
          span.end_min = port_end_min;
          span.end_max = port_end_max;
        end
      end
    endfunction

    function real min_time(real a, real b);
      return (a < b) ? a : b;
    endfunction

    function real max_time(real a, real b);
      return (a > b) ? a : b;
    endfunction

    // SLOT POOL AND OCCUPANCY BOUNDS
    // Least and greatest number of spans of a port (-1 for the pool) in use over [from, to], leaving out
    // the spans of one frame, certain spans only when sure is set. The count changes only where one of
    // its own spans starts or ends, so a sweep over those instants finds both.
    function void span_count(int port, frame_record own, bit sure, real from, real to, output int least,
                             output int most);
      real starts[$];
      real ends[$];
      int count = 0;
      int next_start = 0;
      int next_end = 0;
      foreach (spans[i]) begin
        use_span span = spans[i];
        real start_time;
        real end_time;
        if (span.port != port) continue;
        if (own != null && (span == own.slot_span || owns(own, span))) continue;
        if (sure && !span.certain) continue;
        start_time = sure ? span.start_max : span.start_min;
        end_time = sure ? span.end_min : span.end_max;
        if (start_time >= end_time || end_time <= from || start_time > to) continue;
        if (start_time <= from) count++;
        else starts.push_back(start_time);
        if (end_time <= to) ends.push_back(end_time);
      end
      starts.sort();
      ends.sort();
      least = count;
      most = count;
      while (next_start < starts.size() || next_end < ends.size()) begin
        real t;
        if (next_end >= ends.size() || (next_start < starts.size() && starts[next_start] < ends[next_end]))
          t = starts[next_start];
        else
          t = ends[next_end];
        while (next_start < starts.size() && starts[next_start] == t) begin
          count++;
          next_start++;
        end
        while (next_end < ends.size() && ends[next_end] == t) begin
          count--;
          next_end++;
        end
        if (count < least) least = count;
        if (count > most) most = count;
      end
    endfunction

    function bit owns(frame_record frame, use_span span);
      foreach (frame.port_spans[i]) if (frame.port_spans[i] == span) return 1;
      return 0;
    endfunction

    function int occupancy_low(int port, real from, real to);
      int least;
      int most;
      if (to < from) return 0;
      span_count(port, null, 1, from, to, least, most);
      return least;
    endfunction

    function int occupancy_high(int port, real from, real to);
      int least;
      int most;
      span_count(port, null, 0, from, to, least, most);
      return most;
    endfunction

    // TIMING-DEPENDENT ADMISSION, decided once the window around word 0 is past
    function void tick(real now);
      while (pending.size() > 0 && pending[0].first_time + DECISION_DELAY <= now) begin
        frame_record frame = pending.pop_front();
        decide(frame, now);
      end
      if (spans.size() > 2000) prune(now);
    endfunction

    function void prune(real now);
      use_span kept[$];
      foreach (spans[i]) if (spans[i].end_max > now - 2.0 * DECISION_DELAY) kept.push_back(spans[i]);
      spans = kept;
    endfunction

    function void decide(frame_record frame, real now);
      real from = frame.first_time;
      real to = frame.first_time + DECISION_WINDOW;
      int pool_possible = 0;
      int port_possible = 0;
      int least;
      int most;
      int unused;
      int set;
      if (frame.killed) return;
      foreach (spans[i]) begin
        if (spans[i] == frame.slot_span) continue;
        if (spans[i].port < 0 && spans[i].start_min <= to && spans[i].end_max > from) pool_possible++;
        if (spans[i].port == frame.port && spans[i].start_min <= to && spans[i].end_max > from) port_possible++;
      end
      foreach (frame.port_spans[i]) if (frame.port_spans[i].port == frame.port) port_possible--;

      // no free slot
      if (pool_possible < SLOTS) begin
        frame.no_slot_state = NEVER;
      end else begin
        span_count(-1, frame, 1, from, to, least, unused);
        span_count(-1, frame, 0, from, to, unused, most);
        if (least >= SLOTS) frame.no_slot_state = SURELY;
        else if (most < SLOTS) frame.no_slot_state = NEVER;
        else frame.no_slot_state = MAYBE;
      end

      // occupancy cap of the frame's port
      if (!frame.mapped || frame.has_alternative) begin
        frame.cap_state = frame.has_alternative ? MAYBE : NEVER;
      end else if (port_possible < cap[frame.port]) begin
        frame.cap_state = NEVER;
      end else begin
        span_count(frame.port, frame, 1, from, to, least, unused);
        span_count(frame.port, frame, 0, from, to, unused, most);
        if (least >= cap[frame.port]) frame.cap_state = SURELY;
        else if (most < cap[frame.port]) frame.cap_state = NEVER;
        else frame.cap_state = MAYBE;
      end
      frame.decided = 1;
      refresh(frame);

      set = outcomes(frame);
      if (frame.seen && !word0_outcomes(frame, frame.mapped)[0] && !frame.has_alternative)
        fail(now, $sformatf("%s left on port %0d but must be dropped (%s)", frame.name(), frame.seen_port,
                            outcome_names(word0_outcomes(frame, frame.mapped))));
      if (frame.skipped && set == ACCEPT && !frame.seen)
        fail(now, $sformatf("%s was overtaken by a later frame of connection %0d", frame.name(), frame.connection));
    endfunction

    // CONFIGURATION COMMANDS, executed in the model when the frame's last word is at the pins

    function void execute(frame_record frame, real now);
      frame.executed = 1;
      frame.executed_before = config_executed;
      config_executed++;
      for (int i = 1; i < 24; i++) begin
        logic [63:0] command = frame.words[i];
        logic [3:0] opcode = command[63:60];
        logic [7:0] a = command[55:48];
        logic [7:0] b = command[47:40];
        logic [31:0] data = command[31:0];
        frame.check_kind[i] = CHECK_EXACT;
        frame.expected[i] = 0;
        case (opcode)
          4'd0: frame.expected[i] = 0;
          4'd1: begin
            label_previous[a] = label_entry[a];
            label_entry[a] = data;
            label_change_start[a] = now;
            label_change_end[a] = NEVER_TIME;
            frame.expected[i] = data;
            recent_lookups(a, data, now);
          end
          4'd2: frame.expected[i] = label_entry[a];
          4'd3: begin
            calendar[b[1:0]][a] = data[7:0];
            frame.expected[i] = {24'd0, data[7:0]};
          end
          4'd4: frame.expected[i] = {24'd0, calendar[b[1:0]][a]};
          4'd5: frame.check_kind[i] = CHECK_DESCRIPTOR;
          4'd6: begin
            frame.check_kind[i] = CHECK_COUNTER;
            frame.low[i] = counter_low(a, frame);
          end
          4'd7: begin
            cap[b[1:0]] = data[8:0];
            frame.expected[i] = {23'd0, data[8:0]};
          end
          4'd8: frame.expected[i] = {23'd0, cap[b[1:0]][8:0]};
          4'd9: begin
            period[b[1:0]] = data[13:0];
            frame.expected[i] = {18'd0, data[13:0]};
          end
          4'd10: frame.expected[i] = {18'd0, period[b[1:0]][13:0]};
          4'd11: frame.check_kind[i] = CHECK_OCCUPANCY;
          default: frame.expected[i] = 32'hFFFF_FFFF;
        endcase
      end
      config_waiting.push_back(frame);
    endfunction

    // COUNTERS, as a range over the possible outcomes
    function longint counter_low(int index, frame_record reading);
      longint low;
      longint high;
      counter_range(index, reading, low, high);
      return low;
    endfunction

    function void counter_range(int index, frame_record reading, output longint low, output longint high);
      low = 0;
      high = 0;
      if (index < 32 && index % 8 == 7 && index != 7) return;
      if (index == 7 || (index < 32 && index % 8 < 6)) begin
        int lane = (index == 7) ? 0 : index / 8;
        int outcome = (index == 7) ? CONFIG_BUSY : (1 << (index % 8));
        foreach (frames[i]) begin
          int set;
          if (frames[i].lane != lane) continue;
          set = outcomes(frames[i]);
          if ((set & outcome) == 0) continue;
          high++;
          if (set == outcome) low++;
        end
      end else if (index < 32 && index % 8 == 6) begin
        low = stray_low[index / 8];
        high = stray_high[index / 8];
      end else if (index >= 32 && index < 36) begin
        low = sent_finished[index - 32];
        high = sent_started[index - 32];
      end else if (index == 36) begin
        low = (reading != null) ? reading.executed_before : config_executed;
        high = config_executed;
      end else if (index >= 40 && index < 44) begin
        foreach (frames[i]) begin
          int set;
          if (frames[i].lane != index - 40) continue;
          set = outcomes(frames[i]);
          if (!set[9]) continue;
          high++;
          if (set == FIFO_LOST) low++;
        end
      end
      if (low > 16'hFFFF) low = 16'hFFFF;
      if (high > 16'hFFFF) high = 16'hFFFF;
    endfunction

    // OBSERVATIONS AT THE EGRESS PORTS

    function void port_start(int port, bit response, real now);
      if (!response) sent_started[port]++;
    endfunction

    function void port_frame(int port, logic [63:0] words[24], real start_time, real now);
      logic [7:0] mark = words[0][57:50];
      if (mark == CONFIG_MARK) begin
        observe_response(port, words, start_time, now);
        return;
      end
      sent_finished[port]++;
      observe_data(port, words, start_time, now);
    endfunction

    function void observe_data(int port, logic [63:0] words[24], real start_time, real now);
      int lane = words[0][49:48];
      int number = words[0][47:32];
      int k = key(lane, number, 0);
      frame_record frame;
      if (words[0][57:50] != DATA_MARK || !by_key.exists(k)) begin
        fail(now, $sformatf("port %0d sent a frame that was never offered (word 0 %016h)", port, words[0]));
        return;
      end
      frame = by_key[k];
      if (frame.killed) begin
        fail(now, $sformatf("port %0d sent %s, which a core reset should have removed", port, frame.name()));
        return;
      end
      if (frame.seen) begin
        fail(now, $sformatf("port %0d sent %s a second time (first on port %0d)", port, frame.name(), frame.seen_port));
        return;
      end
      for (int i = 0; i < 24; i++) begin
        if (i >= frame.length) begin
          fail(now, $sformatf("port %0d sent %s with word %0d %016h, but only %0d words were offered before %s", port,
                              frame.name(), i, words[i], frame.length,
                              (frame.cut || frame.zone == ZONE_RESET) ? "a reset cut it" : "the next word 0"));
          break;
        end
        if (words[i] !== frame.words[i]) begin
          fail(now, $sformatf("port %0d sent %s with word %0d %016h, offered %016h", port, frame.name(), i,
                              words[i], frame.words[i]));
          break;
        end
      end
      if (!outcomes(frame)[0]) begin
        fail(now, $sformatf("port %0d sent %s, which must be dropped (%s)", port, frame.name(),
                            outcome_names(outcomes(frame))));
      end
      if (!frame.allowed_ports[port]) begin
        fail(now, $sformatf("%s left on port %0d, its connection %0d belongs to port(s) %04b", frame.name(), port,
                            frame.connection, frame.allowed_ports));
      end
      if (frame.skipped) begin
        fail(now, $sformatf("%s left after a later frame of connection %0d", frame.name(), frame.connection));
      end
      check_order(frame, frame.connection, now);
      frame.seen = 1;
      frame.seen_port = port;
      frame.seen_start = start_time;
      frame.seen_end = now;
      remove_from_queue(frame, frame.connection);
      if (frame.has_alternative) remove_from_queue(frame, frame.alternative_connection);
      refresh(frame);
    endfunction

    // Frames of one lane keep their order, and frames of two lanes keep it when they ended well apart.
    function void check_order(frame_record frame, int connection, real now);
      if (frame.has_alternative) return;
      foreach (queue[connection][i]) begin
        frame_record other = queue[connection][i];
        bit earlier;
        if (other == frame || other.seen || other.has_alternative) continue;
        if (other.lane == frame.lane) earlier = other.first_time < frame.first_time;
        else earlier = other.last_time + ORDER_TOLERANCE < frame.last_time;
        if (!earlier) continue;
        other.skipped = 1;
        if (outcomes(other) == ACCEPT && other.decided)
          fail(now, $sformatf("%s left before %s of the same connection %0d", frame.name(), other.name(),
                                         connection));
      end
    endfunction

    function void remove_from_queue(frame_record frame, int connection);
      foreach (queue[connection][i]) begin
        if (queue[connection][i] == frame) begin
          queue[connection].delete(i);
          return;
        end
      end
    endfunction

    function void observe_response(int port, logic [63:0] words[24], real start_time, real now);
      frame_record frame;
      if (port != 0) begin
        fail(now, $sformatf("a configuration response left on port %0d", port));
        return;
      end
      if (config_waiting.size() == 0) begin
        fail(now, $sformatf("port 0 sent a response that no executed configuration frame asked for (word 0 %016h)",
                            words[0]));
        return;
      end
      frame = config_waiting.pop_front();
      if (words[0] !== frame.words[0]) begin
        fail(now, $sformatf("response word 0 %016h, configuration word 0 was %016h", words[0], frame.words[0]));
      end
      for (int i = 1; i < 24; i++) begin
        logic [31:0] value = words[i][31:0];
        longint low;
        longint high;
        frame.result[i] = value;
        if (words[i][63:32] !== frame.words[i][63:32]) begin
          fail(now, $sformatf("response word %0d carries command bits %08h, sent %08h", i, words[i][63:32],
                              frame.words[i][63:32]));
        end
        case (frame.check_kind[i])
          CHECK_EXACT: begin
            if (value !== frame.expected[i])
              fail(now, $sformatf("response word %0d (opcode %0d) result %08h, expected %08h", i,
                                  frame.words[i][63:60], value, frame.expected[i]));
          end
          CHECK_COUNTER: begin
            counter_range(frame.words[i][55:48], frame, low, high);
            if (value < frame.low[i] || value > high)
              fail(now, $sformatf("counter %0d read %0d, expected %0d to %0d", frame.words[i][55:48], value,
                                  frame.low[i], high));
          end
          CHECK_OCCUPANCY: begin
            int port_read = frame.words[i][41:40];
            int least = occupancy_low(port_read, frame.last_time, start_time - RELEASE_LEAD);
            int most = occupancy_high(port_read, frame.last_time, start_time);
            if (start_time - RELEASE_LEAD < frame.last_time) least = 0;
            if (value < least || value > most)
              fail(now, $sformatf("occupancy of port %0d read %0d, expected %0d to %0d", port_read, value, least,
                                  most));
          end
          CHECK_DESCRIPTOR: check_descriptor(frame, i, value, start_time, now);
          default: ;
        endcase
      end
      frame.responded = 1;
      frame.response_start = start_time;
      frame.response_end = now;
      for (int i = 1; i < 24; i++) begin
        if (frame.words[i][63:60] == 4'd1) label_change_end[frame.words[i][55:48]] = now;
      end
      if (config_current == frame) config_busy = 0;
      responses_seen++;
    endfunction

    function void check_descriptor(frame_record reading, int index, logic [31:0] value, real start_time, real now);
      int connection = reading.words[index][55:48];
      int count = value[24:16];
      int least = 0;
      int most = 0;
      int ports = 0;
      foreach (queue[connection][i]) begin
        frame_record frame = queue[connection][i];
        if (frame.seen) continue;
        if (frame.last_time <= start_time) most++;
        if (outcomes(frame) == ACCEPT && frame.decided && frame.last_time + DECISION_WINDOW <= reading.last_time) begin
          least++;
          ports |= 1 << frame.port;
        end
      end
      foreach (frames[i]) begin
        frame_record frame = frames[i];
        if (frame.seen && frame.connection == connection && frame.seen_end >= reading.last_time
            && frame.seen_start <= start_time) most++;
      end
      // the scheduler may hold one decided frame per port ahead of the one being read
      least = (least > 2) ? least - 2 : 0;
      if (count < least || count > most)
        fail(now, $sformatf("descriptor of connection %0d holds count %0d, expected %0d to %0d", connection, count,
                            least, most));
      if (count > 0 && ports != 0 && !ports[value[26:25]])
        fail(now, $sformatf("descriptor of connection %0d names port %0d, its frames belong to port(s) %04b",
                            connection, value[26:25], ports));
      if (count == 1 && value[15:8] != value[7:0])
        fail(now, $sformatf("descriptor of connection %0d with one frame has head %0d and tail %0d", connection,
                            value[7:0], value[15:8]));
    endfunction

    // QUERIES FOR THE BENCH

    function frame_record find(int lane, int number, bit is_config);
      int k = key(lane, number, is_config);
      return by_key.exists(k) ? by_key[k] : null;
    endfunction

    // Frames that may still leave: accepted, or accepted in one outcome, and not yet seen.
    function int outstanding(output int certain);
      int count = 0;
      certain = 0;
      foreach (frames[i]) begin
        int set;
        if (frames[i].is_config || frames[i].seen) continue;
        set = outcomes(frames[i]);
        if (!set[0]) continue;
        count++;
        if (set == ACCEPT) certain++;
      end
      return count;
    endfunction

    // Frames of a connection queued for certain and enqueued by now.
    function int queued_frames(int connection, real now);
      int count = 0;
      foreach (queue[connection][i]) begin
        frame_record frame = queue[connection][i];
        if (!frame.seen && frame.complete && frame.last_time + DECISION_WINDOW <= now && outcomes(frame)[0]) count++;
      end
      return count;
    endfunction

    function void calendar_connections(int port, ref int connections[$]);
      bit used[256];
      connections.delete();
      for (int slot = 0; slot < 256; slot++) begin
        int connection = calendar[port][slot];
        if (connection != 255 && !used[connection]) begin
          used[connection] = 1;
          connections.push_back(connection);
        end
      end
    endfunction

    // After the last departure: frames that could only be accepted and never left are lost.
    function int settle(real now);
      lost = 0;
      foreach (frames[i]) begin
        frame_record frame = frames[i];
        int set;
        if (frame.is_config || frame.seen || frame.killed) continue;
        set = outcomes(frame);
        if (set == ACCEPT) begin
          lost++;
          fail(now, $sformatf("%s was accepted (connection %0d, port %0d) and never left; at the pins %0.1f to %0.1f ns",
                              frame.name(), frame.connection, frame.port, frame.first_time, frame.last_time));
        end
        if (set[0]) frame.not_accepted = 1;
        refresh(frame);
      end
      foreach (config_waiting[i])
        fail(now, $sformatf("configuration frame %0d executed and its response never left", config_waiting[i].number));
      return lost;
    endfunction
  endclass

endpackage
