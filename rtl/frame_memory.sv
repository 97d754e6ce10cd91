// Frame memory of twelve banks with the write and read crossbars.
module frame_memory (
  input  logic              clock,
  input  logic              reset,

  input  logic [3:0]        write_request,
  input  logic [3:0][3:0]   write_bank,
  input  logic [3:0][7:0]   write_slot,
  input  logic [3:0][127:0] write_data,
  output logic [3:0]        write_grant,
  input  logic [3:0]        write_urgent,

  input  logic [3:0]        read_request,
  input  logic [3:0][3:0]   read_bank,
  input  logic [3:0][7:0]   read_slot,
  output logic [3:0]        read_grant,

  output logic [3:0][127:0] read_data,
  output logic [3:0]        read_data_valid
);

  localparam int BANKS = 12;

  logic [3:0]   bank_write_grant [BANKS];
  logic [3:0]   bank_read_grant [BANKS];
  logic [127:0] bank_read_data [BANKS];
  logic [3:0]   bank_read_owner [BANKS];

  // WRITER PRIORITY
  // Writers sweep the banks in step, so a priority kept at each bank would
  // put the same writer last at every bank. One rotation for all banks,
  // stepped every cycle, spreads the waits over the writers.
  logic [3:0] writer_first_q;

  always_ff @(posedge clock) begin
    if (reset)
      writer_first_q <= 4'b0001;
    else
      writer_first_q <= {writer_first_q[2:0], writer_first_q[3]};
  end

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [3:0] bank_write_request;
    logic [3:0] bank_read_request;

    for (genvar i = 0; i < 4; i++) begin : g_decode
      assign bank_write_request[i] = write_request[i] & (write_bank[i] == 4'(b));
      assign bank_read_request[i] = read_request[i] & (read_bank[i] == 4'(b));
    end

    bank u_bank (
      .clock         (clock),
      .reset         (reset),
      .write_request (bank_write_request),
      .write_slot    (write_slot),
      .write_data    (write_data),
      .write_grant   (bank_write_grant[b]),
      .write_urgent  (write_urgent),
      .writer_first  (writer_first_q),
      .read_request  (bank_read_request),
      .read_slot     (read_slot),
      .read_grant    (bank_read_grant[b]),
      .read_data     (bank_read_data[b]),
      .read_owner    (bank_read_owner[b])
    );
  end

  // GRANTS
  // A requester names one bank at a time, so an OR over the banks returns its grant.
  always_comb begin
    write_grant = '0;
    read_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      write_grant = write_grant | bank_write_grant[b];
      read_grant = read_grant | bank_read_grant[b];
    end
  end

  // READ CROSSBAR
  for (genvar r = 0; r < 4; r++) begin : g_reader
    logic [BANKS-1:0] owner;
    logic [127:0]     crossbar_data;

    for (genvar b = 0; b < BANKS; b++) begin : g_owner
      assign owner[b] = bank_read_owner[b][r];
    end

    always_comb begin
      crossbar_data = '0;
      for (int b = 0; b < BANKS; b++)
        crossbar_data = crossbar_data | (bank_read_data[b] & {128{owner[b]}});
    end

    // Reader registers, placed at the egress ports
    always_ff @(posedge clock) begin
      read_data[r] <= crossbar_data;
    end

    always_ff @(posedge clock) begin
      if (reset)
        read_data_valid[r] <= 1'b0;
      else
        read_data_valid[r] <= |owner;
    end
  end

endmodule
