// Lends a slot that a writer holds without a frame to a writer at word 0 that holds none.
module slot_lender (
  input  logic [3:0]           borrow_request,
  output logic [3:0]           borrow_grant,
  output logic [3:0][7:0]      borrow_slot,
  input  logic [3:0][1:0]      lend_valid,     // per writer: spare, frame slot
  input  logic [3:0][1:0][7:0] lend_slot,
  output logic [3:0][1:0]      lend_take
);

  // A borrower holds no slot, so it never lends. Borrowers are matched in
  // lane order, each to the lowest slot still on offer.
  always_comb begin
    logic [7:0] offered;
    logic [7:0] chosen;

    offered      = lend_valid;
    borrow_grant = 4'b0000;
    lend_take    = '0;
    for (int writer = 0; writer < 4; writer++) begin
      chosen              = offered & ~(offered - 8'd1);
      borrow_slot[writer] = 8'd0;
      for (int source = 0; source < 8; source++) begin
        if (chosen[source])
          borrow_slot[writer] = lend_slot[source / 2][source % 2];
      end
      if (borrow_request[writer] & |offered) begin
        borrow_grant[writer] = 1'b1;
        lend_take            = lend_take | chosen;
        offered              = offered & ~chosen;
      end
    end
  end

endmodule
