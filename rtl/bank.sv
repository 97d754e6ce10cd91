// One frame memory bank with its reader-first arbiter.
module bank (
  input  logic              clock,
  input  logic              reset,

  input  logic [3:0]        write_request,     // already decoded for this bank
  input  logic [3:0][7:0]   write_slot,
  input  logic [3:0][127:0] write_data,
  output logic [3:0]        write_grant,
  input  logic [3:0]        write_urgent,      // writer lagging behind its lane
  input  logic [3:0]        writer_first,      // rotating writer priority, one-hot

  input  logic [3:0]        read_request,      // already decoded for this bank
  input  logic [3:0][7:0]   read_slot,
  output logic [3:0]        read_grant,

  output logic [127:0]      read_data,
  output logic [3:0]        read_owner         // reader granted in the previous cycle
);

  // Rotating priority among four requesters. first is one-hot and names the
  // requester with the highest priority; requester j is ahead of requester i
  // unless first lies in (j, i] going round.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] first);
    logic [3:0] grant;
    logic       blocked;
    logic       ahead;
    for (int i = 0; i < 4; i++) begin
      blocked = 1'b0;
      for (int k = 1; k < 4; k++) begin
        ahead = 1'b1;
        for (int m = 0; m < k; m++)
          ahead = ahead & ~first[(i - m + 4) % 4];
        blocked = blocked | (request[(i - k + 4) % 4] & ahead);
      end
      grant[i] = request[i] & ~blocked;
    end
    return grant;
  endfunction

  // ARBITRATION
  logic [3:0] reader_first_q;
  logic [3:0] read_owner_q;
  logic [3:0] reader_choice;
  logic [3:0] writer_choice;
  logic       any_read;
  logic       any_write;

  assign reader_choice = round_robin(read_request, reader_first_q);
  // Lagging writers go first, in rotation among themselves
  logic [3:0] urgent_request;
  logic [3:0] writer_candidates;

  assign urgent_request = write_request & write_urgent;
  assign writer_candidates = (|urgent_request) ? urgent_request : write_request;
  assign writer_choice = round_robin(writer_candidates, writer_first);
  assign any_read = |read_request;
  assign any_write = |write_request;

  assign read_grant = reader_choice;
  assign read_owner = read_owner_q;
  assign write_grant = any_read ? 4'b0000 : writer_choice;

  always_ff @(posedge clock) begin
    if (reset) begin
      reader_first_q <= 4'b0001;
      read_owner_q <= 4'b0000;
    end else begin
      if (any_read)
        reader_first_q <= {reader_choice[2:0], reader_choice[3]};
      read_owner_q <= reader_choice;
    end
  end

  // MACRO PINS
  // The write data and writer address are selected by the writer choice
  // alone, so the reader requests only gate the write enable and the final
  // address select and stay off the 128-bit data mux.
  logic [7:0]   reader_address;
  logic [7:0]   writer_address;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;

  always_comb begin
    reader_address = '0;
    writer_address = '0;
    ram_write_data = '0;
    for (int i = 0; i < 4; i++) begin
      reader_address = reader_address | (read_slot[i] & {8{reader_choice[i]}});
      writer_address = writer_address | (write_slot[i] & {8{writer_choice[i]}});
      ram_write_data = ram_write_data | (write_data[i] & {128{writer_choice[i]}});
    end
  end

  assign ram_address = any_read ? reader_address : writer_address;

  ram_256x128 u_ram (
    .clock      (clock),
    .enable     (any_read | any_write),
    .write      (any_write & ~any_read),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data)
  );

endmodule
