package bench_pkg;
  import osu_xc_model_pkg::*;

  // LANE QUEUES
  localparam int ITEM_WORD = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_WAIT = 2;     // idle wake_time the first edge at or after a time

  typedef struct {
    int kind;
    bit sof;
    logic [63:0] data;
    logic [7:0] parity;
    real wake_time;
  } lane_item;

  lane_item lane_queue[4][$];
  int lane_word_index[4];           // index in its frame of the word captured last, -1 after idle
  real lane_next_rise[4];

  // TRAFFIC STREAMS, refilled by the lane drivers while on
  bit stream_on[4];
  int stream_labels[4][$];
  int stream_position[4];
  int parity_permille[4];           // frames with one bad parity bit
  int runt_permille[4];             // frames cut short by the next sof
  int stray_permille[4];            // stray words ahead of a frame
  int gap_permille[4];              // idle cycles between words
  bit runt_storm[4];                // a sof every second word
  int next_number[4];
  int next_config;

  // FORWARDED CLOCKS
  real lane_period[4];
  real lane_phase[4];
  bit lane_run[4];

  // MAPPERS
  real mapper_rate[4];              // words drained per core cycle
  int mapper_spacing[4];            // at least this many cycles between credits, 0 for none
  int mapper_credit_delay[4];       // cycles from a drained word to its credit at the pin
  int mapper_held[4];
  int mapper_most[4];
  bit mapper_keeps_words;           // +mapper_keeps_words: the buffer survives a core reset

  // DEPARTURES AND MEASUREMENT
  bit measure_on[4];
  int measure_connections[4][$];
  real measure_sum[4];
  int measure_count[4];
  real departure_time[4][$];
  int departure_connection[4][$];
  int latency_checks[4];

  // CLOCK EDGES AND RESET PINS, shared with the test program
  event core_rise;
  event core_fall;
  longint core_cycle;
  longint lane_edges[4];
  logic core_reset_pin = 1'b1;
  logic lane_reset_pin[4] = '{default: 1'b1};
  event reset_pins_changed;

  // RESET STATE SEEN BY THE MONITORS
  bit judging;
  bit mapper_judging;
  bit core_in_reset;
  real core_assert_time;
  real core_release_time;
  real core_period;

  osu_xc_model model;
  int failures;

  function automatic void fail(string text);
    failures++;
    if (failures <= 40) $display("BENCH FAIL %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // FRAME BUILDING
  // Static methods of a class, so that each is compiled once rather than inlined and unrolled at every call.
  class traffic;

    static function void push_word(int lane, logic [63:0] data, bit sof, bit bad_parity);
      lane_item item;
      item.kind = ITEM_WORD;
      item.sof = sof;
      item.data = data;
      item.parity = odd_parity(data);

      // Draw the bit first: the parity often came out unchanged in Verilator when the draw was the index
      // of a compound assignment to the struct member.
      if (bad_parity) begin
        int flipped = $urandom_range(0, 7);
        item.parity[flipped] = ~item.parity[flipped];
      end
      item.wake_time = 0.0;
      lane_queue[lane].push_back(item);
    endfunction

    static function void push_idle(int lane, int cycles);
      lane_item item;
      item.kind = ITEM_IDLE;
      item.sof = 0;
      item.data = 0;
      item.parity = 0;
      item.wake_time = 0.0;
      repeat (cycles) lane_queue[lane].push_back(item);
    endfunction

    static function void push_wait(int lane, real wake_time);
      lane_item item;
      item.kind = ITEM_WAIT;
      item.sof = 0;
      item.data = 0;
      item.parity = 0;
      item.wake_time = wake_time;
      lane_queue[lane].push_back(item);
    endfunction

    // Word 0 carries the label, a mark, the lane and a frame number, so that every frame can be told apart.
    static function int push_frame(int lane, int label, int length = 24, int bad_word = -1, int gaps = 0);
      int number = next_number[lane];
      logic [63:0] word;
      next_number[lane] = (number + 1) % 65536;
      word = {label[5:0], DATA_MARK, lane[1:0], number[15:0], $urandom()};
      push_word(lane, word, 1, bad_word == 0);
      for (int i = 1; i < length; i++) begin
        if (gaps > 0 && $urandom_range(0, 999) < gaps) push_idle(lane, $urandom_range(1, 3));
        word = random_word();
        word[63:41] = {lane[1:0], number[15:0], i[4:0]};
        push_word(lane, word, 0, bad_word == i);
      end
      return number;
    endfunction

    // Bits 31:0 of word 0 are random unless header_fixed gives them header_data.
    static function int push_config(logic [63:0] commands[23], int length = 24, int bad_word = -1,
                                    bit header_fixed = 0, logic [31:0] header_data = 0);
      int number = next_config;
      logic [31:0] header_low = header_data;
      logic [63:0] word;
      next_config = (number + 1) % 65536;
      if (!header_fixed) header_low = $urandom();
      word = {6'd63, CONFIG_MARK, 2'd0, number[15:0], header_low};
      push_word(0, word, 1, bad_word == 0);
      for (int i = 1; i < length; i++) push_word(0, commands[i - 1], 0, bad_word == i);
      return number;
    endfunction

    static function void push_strays(int lane, int count);
      for (int i = 0; i < count; i++) begin
        logic [63:0] word = random_word();
        word[57:50] = 8'h00;
        push_word(lane, word, 0, 0);
      end
    endfunction

    // Next stretch of a lane's stream: a frame, with the errors the stream asks for.
    static function void refill_stream(int lane);
      int label;
      if (stream_labels[lane].size() == 0) return;
      label = stream_labels[lane][stream_position[lane] % stream_labels[lane].size()];
      stream_position[lane]++;
      if (runt_storm[lane]) begin
        void'(push_frame(lane, label, 2));
        return;
      end
      if (stray_permille[lane] > 0 && $urandom_range(0, 999) < stray_permille[lane])
        push_strays(lane, $urandom_range(1, 3));
      if (runt_permille[lane] > 0 && $urandom_range(0, 999) < runt_permille[lane]) begin
        void'(push_frame(lane, label, $urandom_range(1, 23), -1, gap_permille[lane]));
      end else if (parity_permille[lane] > 0 && $urandom_range(0, 999) < parity_permille[lane]) begin
        void'(push_frame(lane, label, 24, $urandom_range(0, 23), gap_permille[lane]));
      end else begin
        void'(push_frame(lane, label, 24, -1, gap_permille[lane]));
      end
    endfunction
  endclass

  // CONFIGURATION COMMANDS
  function automatic logic [63:0] command(int opcode, int a = 0, int b = 0, logic [31:0] data = 0);
    return {opcode[3:0], 4'd0, a[7:0], b[7:0], 8'd0, data};
  endfunction

  function automatic logic [31:0] label_entry(int connection, int port, bit valid = 1);
    return {21'd0, valid, connection[7:0], port[1:0]};
  endfunction
endpackage
