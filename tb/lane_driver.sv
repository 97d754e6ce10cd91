module lane_driver #(
  parameter int LANE = 0
) (
  output logic clock,
  output logic [63:0] data,
  output logic sof,
  output logic valid,
  output logic [7:0] parity
);
  import osu_xc_model_pkg::*;
  import bench_pkg::*;

  // FORWARDED CLOCK
  // Edges are placed from a running sum of the period, so the mean rate stays exact on a 1 ps grid.
  initial begin
    real edge_time;
    clock = 1'b0;
    #(0.001);
    edge_time = 0.002 + lane_phase[LANE];
    forever begin
      if (!lane_run[LANE]) begin
        model.lane_clock(LANE, 0, $realtime);
        while (!lane_run[LANE]) #(0.05);
        model.lane_clock(LANE, 1, $realtime);
        edge_time = $realtime + 0.1;
      end
      lane_next_rise[LANE] = edge_time;
      #(edge_time - $realtime);
      clock = 1'b1;
      edge_time += lane_period[LANE] / 2.0;
      lane_next_rise[LANE] = edge_time + lane_period[LANE] / 2.0;
      #(edge_time - $realtime);
      clock = 1'b0;
      edge_time += lane_period[LANE] / 2.0;
    end
  end

  // WORDS
  initial begin
    data = '0;
    sof = 1'b0;
    valid = 1'b0;
    parity = '0;
    lane_word_index[LANE] = -1;
  end

  // The word on the pins is captured at this edge; the next one is driven 450 ps later, inside the
  // window of 300 to 560 ps that the lane allows.
  always @(posedge clock) begin
    if (valid) begin
      model.lane_word(LANE, data, sof, parity, $realtime);
      lane_word_index[LANE] = sof ? 0 : lane_word_index[LANE] + 1;
    end else begin
      lane_word_index[LANE] = -1;
    end
    #(0.45);
    present_next();
  end

  task automatic present_next();
    lane_item item;
    valid = 1'b0;
    sof = 1'b0;
    forever begin
      if (lane_queue[LANE].size() == 0 && stream_on[LANE]) traffic::refill_stream(LANE);
      if (lane_queue[LANE].size() == 0) return;
      item = lane_queue[LANE][0];
      if (item.kind == ITEM_WAIT) begin
        if (lane_next_rise[LANE] + 0.0005 < item.wake_time) return;
        void'(lane_queue[LANE].pop_front());
        continue;
      end
      void'(lane_queue[LANE].pop_front());
      if (item.kind == ITEM_IDLE) return;
      data = item.data;
      sof = item.sof;
      parity = item.parity;
      valid = 1'b1;
      return;
    end
  endtask
endmodule
