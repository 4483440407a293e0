// Line-0 progress of luma against the needs that read it
module ipred_l0_progress (
  input logic        clk,
  input logic        rst,
  input logic        tile_clear,
  input logic        wr_l0_valid,
  input logic [1:0]  write_plane,
  input logic        write_row_end,
  input logic [4:0]  rows,
  input logic [12:0] columns,
  input logic        issue_valid,
  input logic [1:0]  issue_plane,
  input logic        issue_top_edge,
  input logic [9:0]  issue_y4,
  input logic [4:0]  issue_sby,
  input logic [10:0] issue_need,
  input logic        snap_pending,
  input logic        snap_in_use,
  input logic [4:0]  current_sby,
  input logic [10:0] snap_need
);

  // Columns as they would read with bit 2 set after a row end
  logic        after_row_end;
  logic [10:0] words;
  logic [10:0] words_set;

  always @(posedge clk) begin
    if (rst | tile_clear) begin
      after_row_end <= 1'b0;
    end else if (wr_l0_valid && write_plane == 2'd0) begin
      after_row_end <= write_row_end;
    end
  end

  assign words = columns[12:2];
  assign words_set = after_row_end ? 11'd1 : words;

  function automatic logic line_ready(input logic [4:0] done, input logic [4:0] sby, input logic [10:0] x,
                                      input logic [10:0] need);
    return (done >= sby) | (({1'b0, done} + 6'd1 == {1'b0, sby}) & (x >= need));
  endfunction

  function automatic logic compared(input logic [4:0] done, input logic [4:0] sby);
    return {1'b0, done} + 6'd1 == {1'b0, sby};
  endfunction

  int cycles = 0;
  int issue_compares = 0;
  int snap_compares = 0;
  int row_end_compares = 0;
  int violations = 0;

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      cycles++;

      if (after_row_end && columns != 13'd0) begin
        $error("l0 progress: columns %0d after a row end", columns);
        violations++;
      end

      // Issue of a top-edge luma block
      if (issue_valid && issue_plane == 2'd0 && issue_top_edge && issue_y4 != 10'd0 && compared(rows, issue_sby)) begin
        issue_compares++;
        row_end_compares += int'(after_row_end);
        if (issue_need < 11'd2) begin
          $error("l0 progress: issue need %0d below 2 (rows %0d, sby %0d)", issue_need, rows, issue_sby);
          violations++;
        end
        if (line_ready(rows, issue_sby, words, issue_need) != line_ready(rows, issue_sby, words_set, issue_need)) begin
          $error("l0 progress: issue decision turns on bit 2 of columns (rows %0d, sby %0d, need %0d)",
                 rows, issue_sby, issue_need);
          violations++;
        end
      end

      // Luma snapshot
      if (snap_pending && snap_in_use && compared(rows, current_sby)) begin
        snap_compares++;
        row_end_compares += int'(after_row_end);
        if (snap_need < 11'd2) begin
          $error("l0 progress: snapshot need %0d below 2 (rows %0d, sby %0d)", snap_need, rows, current_sby);
          violations++;
        end
        if (line_ready(rows, current_sby, words, snap_need) != line_ready(rows, current_sby, words_set, snap_need)) begin
          $error("l0 progress: snapshot decision turns on bit 2 of columns (rows %0d, sby %0d, need %0d)",
                 rows, current_sby, snap_need);
          violations++;
        end
      end
    end
  end

  final begin
    $display("L0 PROGRESS cycles %0d issue compares %0d snapshot compares %0d after row end %0d violations %0d",
             cycles, issue_compares, snap_compares, row_end_compares, violations);
  end

endmodule
