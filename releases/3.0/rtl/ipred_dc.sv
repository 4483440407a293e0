// DC value of the padded edges.
// The above and left samples are taken 16 at a time, one chunk a cycle, summed
// in quarters, then in halves, and added into an accumulator that starts at
// (w+h)/2. The total is then divided by w+h, which is 2^a, 3*2^a or 5*2^a: a
// shift, then an exact multiply by the reciprocal of 3 or 5 in two partial
// products, one register stage each.
module ipred_dc (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       start,
  input  logic [2:0] wlog,
  input  logic [2:0] hlog,
  input  logic [9:0] above [128],
  input  logic [9:0] left [128],
  output logic [9:0] dc,
  output logic       done
);

  // Chunk sequence: above chunks, then left chunks
  logic       summing;
  logic [2:0] chunk;
  logic [1:0] above_chunks;
  logic [1:0] left_chunks;
  logic       chunk_last;
  logic [2:0] chunk_next;

  assign above_chunks = (wlog <= 3'd2) ? 2'd0 : ((wlog == 3'd3) ? 2'd1 : 2'd3);
  assign left_chunks  = (hlog <= 3'd2) ? 2'd0 : ((hlog == 3'd3) ? 2'd1 : 2'd3);
  assign chunk_last   = chunk[2] & (chunk[1:0] == left_chunks);
  assign chunk_next   = (!chunk[2] && chunk[1:0] == above_chunks) ? 3'd4 : chunk + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      summing <= 1'b0;
      chunk   <= 3'd0;
    end else if (start) begin
      summing <= 1'b1;
      chunk   <= 3'd0;
    end else if (summing) begin
      summing <= !chunk_last;
      chunk   <= chunk_next;
    end
  end

  // Chunk samples, zero past a short edge
  logic       sample_clk;
  logic [9:0] chosen [16];
  logic [9:0] sample [16];
  logic [6:0] size;
  logic       sample_valid;
  logic       sample_first;
  logic       sample_last;

  assign size = chunk[2] ? (7'd4 << hlog) : (7'd4 << wlog);

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (chunk[2]) begin
        chosen[index] = left[16 * chunk[1:0] + index];
      end else begin
        chosen[index] = above[16 * chunk[1:0] + index];
      end
      if (7'(index) >= size) begin
        chosen[index] = 10'd0;
      end
    end
  end

  ipred_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (summing | rst),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample <= chosen;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
    end else begin
      sample_valid <= summing;
      sample_first <= summing & (chunk == 3'd0);
      sample_last  <= summing & chunk_last;
    end
  end

  // Four sums of 4
  logic        quarter_clk;
  logic [11:0] quarter [4];
  logic [11:0] quarter_sum [4];
  logic        quarter_valid;
  logic        quarter_first;
  logic        quarter_last;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      quarter_sum[part] = 12'(sample[4 * part]) + 12'(sample[4 * part + 1])
                        + 12'(sample[4 * part + 2]) + 12'(sample[4 * part + 3]);
    end
  end

  ipred_clock_gate u_quarter_gate (
    .clk     (clk),
    .enable  (sample_valid | rst),
    .scan_en (scan_en),
    .gclk    (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    quarter <= quarter_sum;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      quarter_valid <= 1'b0;
      quarter_first <= 1'b0;
      quarter_last  <= 1'b0;
    end else begin
      quarter_valid <= sample_valid;
      quarter_first <= sample_valid & sample_first;
      quarter_last  <= sample_valid & sample_last;
    end
  end

  // Two sums of 8
  logic        partial_clk;
  logic [12:0] partial_low;
  logic [12:0] partial_high;
  logic        partial_valid;
  logic        partial_first;
  logic        partial_last;

  ipred_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (quarter_valid | rst),
    .scan_en (scan_en),
    .gclk    (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low  <= 13'(quarter[0]) + 13'(quarter[1]);
    partial_high <= 13'(quarter[2]) + 13'(quarter[3]);
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_valid <= quarter_valid;
      partial_first <= quarter_valid & quarter_first;
      partial_last  <= quarter_valid & quarter_last;
    end
  end

  // Accumulator, preloaded with the rounding term
  logic        total_clk;
  logic [16:0] total;
  logic [16:0] rounding;
  logic        total_valid;

  // The block size is stable from the cycle after start, long before the
  // first partial sum, so the rounding term is registered on every cycle.
  always_ff @(posedge clk) begin
    rounding <= (17'd2 << wlog) + (17'd2 << hlog);
  end

  ipred_clock_gate u_total_gate (
    .clk     (clk),
    .enable  (partial_valid | rst),
    .scan_en (scan_en),
    .gclk    (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= (partial_first ? rounding : total) + 17'(partial_low) + 17'(partial_high);
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= partial_valid & partial_last;
    end
  end

  // Divisor 2^shift times 1, 3 or 5
  logic [2:0]  shift;
  logic [2:0]  factor;
  logic [2:0]  smaller;
  logic        scaled_clk;
  logic [12:0] scaled;
  logic [2:0]  scaled_factor;
  logic        scaled_valid;

  assign smaller = (wlog < hlog) ? wlog : hlog;

  always_comb begin
    if (wlog == hlog) begin
      shift  = wlog + 3'd3;
      factor = 3'd1;
    end else if (wlog == hlog + 3'd1 || hlog == wlog + 3'd1) begin
      shift  = smaller + 3'd2;
      factor = 3'd3;
    end else begin
      shift  = smaller + 3'd2;
      factor = 3'd5;
    end
  end

  ipred_clock_gate u_scaled_gate (
    .clk     (clk),
    .enable  (total_valid | rst),
    .scan_en (scan_en),
    .gclk    (scaled_clk)
  );

  always_ff @(posedge scaled_clk) begin
    scaled        <= 13'(total >> shift);
    scaled_factor <= factor;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= total_valid;
    end
  end

  // Exact for every total that w+h samples can reach: 10923 = 2^15/3 and
  // 6554 = 2^15/5, rounded up. Each splits into a high and a low part.
  logic        product_clk;
  logic [26:0] product_high;
  logic [26:0] product_low;
  logic        product_valid;

  ipred_clock_gate u_product_gate (
    .clk     (clk),
    .enable  (scaled_valid | rst),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    case (scaled_factor)
      3'd3: begin
        product_high <= 27'(scaled) * 27'd10880;
        product_low  <= 27'(scaled) * 27'd43;
      end
      3'd5: begin
        product_high <= 27'(scaled) * 27'd6528;
        product_low  <= 27'(scaled) * 27'd26;
      end
      default: begin
        product_high <= 27'(scaled) << 15;
        product_low  <= 27'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= scaled_valid;
    end
  end

  logic [26:0] product;
  logic        dc_clk;

  assign product = product_high + product_low;

  ipred_clock_gate u_dc_gate (
    .clk     (clk),
    .enable  (product_valid | rst),
    .scan_en (scan_en),
    .gclk    (dc_clk)
  );

  always_ff @(posedge dc_clk) begin
    dc <= product[24:15];
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
    end else if (product_valid) begin
      done <= 1'b1;
    end
  end

endmodule
