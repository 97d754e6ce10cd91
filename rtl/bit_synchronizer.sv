// Two-stage synchronizer for one bit from another clock domain.
module bit_synchronizer (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clock) begin
    meta_q <= data_in;
    sync_q <= meta_q;
  end

  assign data_out = sync_q;

endmodule
