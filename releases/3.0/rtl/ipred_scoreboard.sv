// Issued and pending bits of the current superblock
//
// Each plane keeps an issued and an unreturned bit per unit of the current
// superblock (32x32 luma, 16x16 chroma), and a pending bit per unit of the
// left superblock's right column. A unit is pending while it is issued and
// unreturned, so a block only sets issued bits and a writeback only clears
// an unreturned bit, each on its own row clock. Writebacks are decoded from
// their position, so a late beat of an older superblock never touches the
// current board.
module ipred_scoreboard (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tile_clear,
  input  logic        sb_switch,
  input  logic        sb_adjacent,
  input  logic        current_valid,
  input  logic [4:0]  current_sbx,
  input  logic [4:0]  current_sby,
  input  logic        set_valid,
  input  logic [1:0]  set_plane,
  input  logic [4:0]  set_col,
  input  logic [4:0]  set_row,
  input  logic [5:0]  set_width,
  input  logic [5:0]  set_height,
  input  logic        clr_valid,
  input  logic [1:0]  clr_plane,
  input  logic [9:0]  clr_x4,
  input  logic [9:0]  clr_y4,
  input  logic [1:0]  issued_plane,
  input  logic [4:0]  issued_row,
  input  logic [4:0]  issued_col,
  output logic [31:0] issued_row_bits,
  output logic [31:0] issued_col_bits,
  input  logic [1:0]  unreturned_plane,
  input  logic [31:0] unreturned_row_pick,
  input  logic [31:0] unreturned_col_pick,
  output logic [31:0] unreturned_row_bits,
  output logic [31:0] unreturned_col_bits,
  output logic [31:0] left_column_bits,
  input  logic [31:0] avail_luma_rows,
  input  logic [31:0] avail_luma_cols,
  output logic        avail_luma_busy,
  input  logic [31:0] issue_luma_rows,
  input  logic [31:0] issue_luma_cols,
  output logic        issue_luma_busy
);

  function automatic logic [31:0] range_mask(input logic [4:0] first, input logic [5:0] count);
    logic [6:0] position;
    for (int index = 0; index < 32; index++) begin
      position = 7'(index);
      range_mask[index] = (position >= {2'b00, first}) && (position < {2'b00, first} + {1'b0, count});
    end
  endfunction

  function automatic logic [31:0] select(input logic [1:0] plane, input logic [31:0] bits [3]);
    case (plane)
      2'd0:    select = bits[0];
      2'd1:    select = bits[1];
      default: select = bits[2];
    endcase
  endfunction

  logic        board_reset;
  logic [31:0] set_row_mask;
  logic [31:0] set_col_mask;
  logic [31:0] plane_issued_row   [3];
  logic [31:0] plane_issued_col   [3];
  logic [31:0] plane_unreturned_row [3];
  logic [31:0] plane_unreturned_col [3];
  logic [31:0] plane_left_column  [3];
  logic [31:0] avail_rows_busy;
  logic [31:0] issue_rows_busy;

  assign board_reset = tile_clear | sb_switch;
  assign set_row_mask = range_mask(set_row, set_height);
  assign set_col_mask = range_mask(set_col, set_width);

  for (genvar plane = 0; plane < 3; plane++) begin : g_plane
    localparam int SIZE = (plane == 0) ? 32 : 16;
    localparam int BITS = (plane == 0) ? 5 : 4;

    logic [SIZE-1:0] issued   [SIZE];
    logic [SIZE-1:0] unreturned [SIZE];
    logic [SIZE-1:0] left_column;
    logic [SIZE-1:0] right_column;
    logic [SIZE-1:0] left_clear;
    logic [SIZE-1:0] issued_column;
    logic [SIZE-1:0] unreturned_column;
    logic [SIZE-1:0] issued_row_pick;
    logic [SIZE-1:0] issued_col_pick;
    logic [SIZE-1:0] plane_row_pick;
    logic [SIZE-1:0] plane_col_pick;
    logic [SIZE-1:0] issued_row_word;
    logic [SIZE-1:0] unreturned_row_word;
    logic [SIZE-1:0] clear_bit;
    logic            left_clock;
    logic            set_here;
    logic [5:0]      clear_sbx;
    logic [5:0]      clear_sby;
    logic [BITS-1:0] clear_col;
    logic [BITS-1:0] clear_row;
    logic            clear_current;
    logic            clear_left;

    // Writeback decode
    if (plane == 0) begin : g_luma_position
      assign clear_sbx = {1'b0, clr_x4[9:5]};
      assign clear_sby = {1'b0, clr_y4[9:5]};
    end else begin : g_chroma_position
      assign clear_sbx = clr_x4[9:4];
      assign clear_sby = clr_y4[9:4];
    end

    assign clear_col = clr_x4[BITS-1:0];
    assign clear_row = clr_y4[BITS-1:0];
    assign clear_bit = SIZE'(1) << clear_col;
    assign clear_current = clr_valid & current_valid & (clr_plane == 2'(plane))
                         & (clear_sbx == {1'b0, current_sbx}) & (clear_sby == {1'b0, current_sby});
    assign clear_left = clr_valid & current_valid & (clr_plane == 2'(plane))
                      & (clear_sby == {1'b0, current_sby}) & (clear_sbx + 6'd1 == {1'b0, current_sbx})
                      & (&clear_col);
    assign set_here = set_valid & (set_plane == 2'(plane));

    // Board rows
    for (genvar row = 0; row < SIZE; row++) begin : g_row
      logic            issued_clock;
      logic            unreturned_clock;
      logic            row_set;
      logic            row_clear;
      logic [SIZE-1:0] issued_bits;
      logic [SIZE-1:0] unreturned_bits;

      assign row_set = set_here & set_row_mask[row];
      assign row_clear = clear_current & (clear_row == BITS'(row));

      ipred_clock_gate u_issued_gate (
        .clk     (clk),
        .enable  (board_reset | row_set | rst),
        .scan_en (scan_en),
        .gclk    (issued_clock)
      );

      always_ff @(posedge issued_clock) begin
        if (rst | board_reset) begin
          issued_bits <= '0;
        end else begin
          issued_bits <= issued_bits | set_col_mask[SIZE-1:0];
        end
      end

      ipred_clock_gate u_unreturned_gate (
        .clk     (clk),
        .enable  (board_reset | row_clear | rst),
        .scan_en (scan_en),
        .gclk    (unreturned_clock)
      );

      always_ff @(posedge unreturned_clock) begin
        if (rst | board_reset) begin
          unreturned_bits <= '1;
        end else begin
          unreturned_bits <= unreturned_bits & ~clear_bit;
        end
      end

      assign issued[row] = issued_bits;
      assign unreturned[row] = unreturned_bits;
      assign right_column[row] = issued_bits[SIZE-1] & unreturned_bits[SIZE-1] & ~(row_clear & (&clear_col));
      assign left_clear[row] = clear_left & (clear_row == BITS'(row));
      assign issued_column[row] = |(issued_bits & issued_col_pick);
      assign unreturned_column[row] = |(unreturned_bits & plane_col_pick);
    end

    // Pending bits of the left superblock's right column
    ipred_clock_gate u_left_gate (
      .clk     (clk),
      .enable  (board_reset | clear_left | rst),
      .scan_en (scan_en),
      .gclk    (left_clock)
    );

    always_ff @(posedge left_clock) begin
      if (rst | tile_clear) begin
        left_column <= '0;
      end else if (sb_switch) begin
        left_column <= sb_adjacent ? right_column : '0;
      end else begin
        left_column <= left_column & ~left_clear;
      end
    end

    // Queries, as AND-OR trees on one-hot selects
    assign issued_row_pick = SIZE'(1) << issued_row[BITS-1:0];
    assign issued_col_pick = SIZE'(1) << issued_col[BITS-1:0];
    assign plane_row_pick = unreturned_row_pick[SIZE-1:0];
    assign plane_col_pick = unreturned_col_pick[SIZE-1:0];

    always_comb begin
      issued_row_word = '0;
      unreturned_row_word = '0;
      for (int row = 0; row < SIZE; row++) begin
        issued_row_word = issued_row_word | (issued[row] & {SIZE{issued_row_pick[row]}});
        unreturned_row_word = unreturned_row_word | (unreturned[row] & {SIZE{plane_row_pick[row]}});
      end
    end

    assign plane_issued_row[plane] = 32'(issued_row_word);
    assign plane_issued_col[plane] = 32'(issued_column);
    assign plane_unreturned_row[plane] = 32'(unreturned_row_word);
    assign plane_unreturned_col[plane] = 32'(unreturned_column);
    assign plane_left_column[plane] = 32'(left_column);

    // Co-located luma of a CfL block
    if (plane == 0) begin : g_luma_busy
      for (genvar row = 0; row < 32; row++) begin : g_busy_row
        logic [31:0] pending_bits;

        assign pending_bits = issued[row] & unreturned[row];
        assign avail_rows_busy[row] = avail_luma_rows[row] & (|(pending_bits & avail_luma_cols));
        assign issue_rows_busy[row] = issue_luma_rows[row] & (|(pending_bits & issue_luma_cols));
      end
    end
  end

  assign avail_luma_busy = |avail_rows_busy;
  assign issue_luma_busy = |issue_rows_busy;
  assign issued_row_bits = select(issued_plane, plane_issued_row);
  assign issued_col_bits = select(issued_plane, plane_issued_col);
  assign unreturned_row_bits = select(unreturned_plane, plane_unreturned_row);
  assign unreturned_col_bits = select(unreturned_plane, plane_unreturned_col);
  assign left_column_bits = select(unreturned_plane, plane_left_column);

endmodule
