// Lends a slot that one writer holds without a frame to a writer at word 0 that holds none.
module slot_lender (
  input  logic [3:0]      borrow_request,
  output logic [3:0]      borrow_grant,
  output logic [3:0][7:0] borrow_slot,
  input  logic [3:0]      lend_valid,
  input  logic [3:0][7:0] lend_slot,
  output logic [3:0]      lend_take
);

  // A writer at word 0 never lends, so a borrower and its lender always
  // differ. Borrowers are matched in lane order, each to the lowest free lender.
  always_comb begin
    logic [3:0] lenders_left;

    lenders_left = lend_valid;
    borrow_grant = 4'b0000;
    lend_take    = 4'b0000;
    for (int writer = 0; writer < 4; writer++) begin
      borrow_slot[writer] = 8'd0;
      for (int lender = 3; lender >= 0; lender--) begin
        if (lenders_left[lender])
          borrow_slot[writer] = lend_slot[lender];
      end
      if (borrow_request[writer] & |lenders_left) begin
        borrow_grant[writer] = 1'b1;
        lend_take            = lend_take | (lenders_left & ~(lenders_left - 4'd1));
        lenders_left         = lenders_left & (lenders_left - 4'd1);
      end
    end
  end

endmodule
