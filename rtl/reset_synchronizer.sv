// Reset synchronizer that asserts asynchronously and releases on the second clock edge.
module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic clear_n;
  logic meta_q;
  logic sync_q;

  // Scan mode blocks the clear and forces the output inactive
  assign clear_n = reset_n_in | scan_mode;

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  assign reset_n_out = sync_q | scan_mode;

endmodule
