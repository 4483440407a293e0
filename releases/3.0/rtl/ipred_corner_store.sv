// Corner store: diagonal samples of the latest edge beat on each unit diagonal
module ipred_corner_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [1:0]  write_plane,
  input  logic [5:0]  write_index,
  input  logic [39:0] write_data,
  input  logic [1:0]  read_plane,
  input  logic [5:0]  read_index,
  output logic [39:0] read_data
);

  // Luma diagonals modulo 64 in entries 0 to 63, each chroma plane's modulo 32 above
  function automatic logic [6:0] entry_address(input logic [1:0] plane, input logic [5:0] index);
    entry_address = (plane == 2'd0) ? {1'b0, index} : {1'b1, plane == 2'd2, index[4:0]};
  endfunction

  logic [6:0]   write_address;
  logic [127:0] read_pick;
  logic [39:0]  entries [128];

  assign write_address = entry_address(write_plane, write_index);

  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    logic        entry_clock;
    logic [39:0] entry_bits;

    ipred_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  ((write_valid & (write_address == 7'(entry))) | rst),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_bits <= write_data;
    end

    assign entries[entry] = entry_bits;
  end

  // Read as an AND-OR tree on a one-hot select
  assign read_pick = 128'(1) << entry_address(read_plane, read_index);

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < 128; entry++) begin
      read_data = read_data | (entries[entry] & {40{read_pick[entry]}});
    end
  end

endmodule
