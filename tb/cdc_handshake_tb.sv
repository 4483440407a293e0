`timescale 1ns/1ps

// Reset recovery of ipred_cdc_handshake, with one side reset at every cycle of a transfer
module cdc_handshake_tb;

  localparam int WIDTH = 32;
  localparam int MAX_WORDS = 4096;

  // Inputs change a flop's clock-to-Q after their edge
  localparam realtime DRIVE_DELAY = 0.05;

  // A load must come at least one core period after the held word last changed
  localparam realtime SETTLE = 0.941;

  // Resets of the specification: 3 hclk and 6 clk cycles
  localparam int CLK_RESET_CYCLES = 6;
  localparam int HCLK_RESET_CYCLES = 3;

  // Settings of the run
  string direction = "status";
  real clk_ns = 0.941;
  real hclk_ns = 2.0;
  int phases = 25;
  int transfers = 50;
  int report_limit = 10;

  real src_period;
  real dst_period;
  int src_reset_edges;
  int dst_reset_edges;
  int src_initial_edges;
  int dst_initial_edges;
  bit random_valid;

  // Ports
  logic             src_clk = 1'b0;
  logic             dst_clk = 1'b0;
  logic             src_rst = 1'b1;
  logic             dst_rst = 1'b1;
  logic             src_valid = 1'b0;
  logic [WIDTH-1:0] src_data = '0;
  logic             src_ready;
  logic             dst_valid;
  logic [WIDTH-1:0] dst_data;

  ipred_cdc_handshake #(.WIDTH(WIDTH)) dut (
    .src_clk   (src_clk),
    .src_rst   (src_rst),
    .src_valid (src_valid),
    .src_ready (src_ready),
    .src_data  (src_data),
    .dst_clk   (dst_clk),
    .dst_rst   (dst_rst),
    .dst_valid (dst_valid),
    .dst_data  (dst_data),
    .scan_en   (1'b0)
  );

  // Clocks
  bit      running = 1'b0;
  realtime src_first;
  realtime dst_first;

  always begin
    wait (running);
    for (int n = 0; running; n++) begin
      #(src_first + n * src_period - $realtime);
      src_clk = 1'b1;
      #(src_first + (n + 0.5) * src_period - $realtime);
      src_clk = 1'b0;
    end
  end

  always begin
    wait (running);
    for (int n = 0; running; n++) begin
      #(dst_first + n * dst_period - $realtime);
      dst_clk = 1'b1;
      #(dst_first + (n + 0.5) * dst_period - $realtime);
      dst_clk = 1'b0;
    end
  end

  // Scenario state
  logic [11:0] tag = '0;
  logic [15:0] lfsr;
  bit          offering;
  int          src_edge;
  int          dst_edge;
  int          src_reset_from;
  int          dst_reset_from;
  realtime     reset_start;
  realtime     reset_end;
  realtime     last_launch_time;
  int          later_launches;

  logic [WIDTH-1:0] launch_data [MAX_WORDS];
  realtime          launch_time [MAX_WORDS];
  int               launch_count;
  logic [WIDTH-1:0] take_data [MAX_WORDS];
  realtime          take_load [MAX_WORDS];
  int               take_count;
  bit               overflow;
  int               unknown_valid;

  function automatic bit in_reset(int edge_index, int initial_edges, int from, int length);
    return edge_index < initial_edges || (from >= 0 && edge_index >= from && edge_index < from + length);
  endfunction

  // Source: launches, then the inputs of the next edge
  always @(posedge src_clk) begin
    if (src_valid && src_ready === 1'b1 && !src_rst) begin
      if (launch_count < MAX_WORDS) begin
        launch_data[launch_count] = src_data;
        launch_time[launch_count] = $realtime;
        launch_count++;
      end else begin
        overflow = 1'b1;
      end
      last_launch_time = $realtime;
      if (reset_end >= 0 && $realtime > reset_end) later_launches++;
    end
    if (src_reset_from >= 0 && src_edge == src_reset_from) reset_start = $realtime;
    if (src_reset_from >= 0 && src_edge == src_reset_from + src_reset_edges - 1) reset_end = $realtime;
    src_edge++;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

    #(DRIVE_DELAY);
    src_rst = in_reset(src_edge, src_initial_edges, src_reset_from, src_reset_edges);
    src_valid = offering && (!random_valid || lfsr[1:0] != 2'b00);
    src_data = {tag, 20'(src_edge)};
  end

  // Destination: a word is taken at each edge with dst_valid high, loaded at the last change of either output
  realtime data_change_time = 0;
  realtime valid_rise_time = 0;

  always @(dst_data) data_change_time = $realtime;
  always @(posedge dst_valid) valid_rise_time = $realtime;

  always @(posedge dst_clk) begin
    if (dst_edge > dst_initial_edges && !dst_rst && dst_valid !== 1'b0 && dst_valid !== 1'b1) unknown_valid++;
    if (dst_valid === 1'b1 && !dst_rst) begin
      if (take_count < MAX_WORDS) begin
        take_data[take_count] = dst_data;
        take_load[take_count] = data_change_time > valid_rise_time ? data_change_time : valid_rise_time;
        take_count++;
      end else begin
        overflow = 1'b1;
      end
    end
    if (dst_reset_from >= 0 && dst_edge == dst_reset_from) reset_start = $realtime;
    if (dst_reset_from >= 0 && dst_edge == dst_reset_from + dst_reset_edges - 1) reset_end = $realtime;
    dst_edge++;

    #(DRIVE_DELAY);
    dst_rst = in_reset(dst_edge, dst_initial_edges, dst_reset_from, dst_reset_edges);
  end

  // Results of one scenario
  typedef struct packed {
    int launched;
    int taken;
    int lost;
    int duplicated;
    int misordered;
    int phantom;
    int close;
    int stalled;
    int unknown;
    int first_lost;
    int first_duplicated;
  } counts_t;

  function automatic int find_launch(logic [WIDTH-1:0] data);
    int low = 0;
    int high = launch_count - 1;
    if ($isunknown(data)) return -1;
    while (low <= high) begin
      int middle = (low + high) / 2;
      if (launch_data[middle] == data) return middle;
      if (launch_data[middle] < data) low = middle + 1;
      else high = middle - 1;
    end
    return -1;
  endfunction

  function automatic counts_t evaluate();
    counts_t result;
    int taken [MAX_WORDS];
    int previous = -1;
    int cut = -1;

    result = '0;
    result.first_lost = -1;
    result.first_duplicated = -1;

    // The last word launched before the reset may be cut by it
    for (int i = 0; i < launch_count; i++) begin
      taken[i] = 0;
      if (reset_start >= 0 && launch_time[i] < reset_start) cut = i;
    end

    for (int j = 0; j < take_count; j++) begin
      int i = find_launch(take_data[j]);
      int latest;
      if (i < 0) begin
        result.phantom++;
        continue;
      end
      if (i < previous) result.misordered++;
      previous = i;
      taken[i]++;

      // Latest change of the held word at or before the load edge
      latest = launch_count - 1;
      while (latest >= 0 && launch_time[latest] > take_load[j]) latest--;
      if (latest >= 0 && take_load[j] - launch_time[latest] < SETTLE) result.close++;
    end

    for (int i = 0; i < launch_count; i++) begin
      bit may_drop = i == cut || (reset_start >= 0 && launch_time[i] >= reset_start && launch_time[i] <= reset_end);
      if (taken[i] > 1) begin
        result.duplicated += taken[i] - 1;
        if (result.first_duplicated < 0) result.first_duplicated = i;
      end else if (taken[i] == 0 && !may_drop) begin
        result.lost++;
        if (result.first_lost < 0) result.first_lost = i;
      end
    end

    result.launched = launch_count;
    result.taken = take_count;
    result.stalled = later_launches < transfers || overflow;
    result.unknown = unknown_valid;
    return result;
  endfunction

  function automatic bit failed(counts_t c);
    return (c.lost | c.duplicated | c.misordered | c.phantom | c.close | c.stalled | c.unknown) != 0;
  endfunction

  // One scenario: both sides reset together, then side 1 (source) or 2 (destination) reset at cycle start
  task automatic run_scenario(input int side, input int start, input realtime phase, output counts_t result);
    realtime limit;

    tag++;
    lfsr = {4'hA, tag} | 16'h1;
    launch_count = 0;
    take_count = 0;
    overflow = 1'b0;
    unknown_valid = 0;
    later_launches = 0;
    src_edge = 0;
    dst_edge = 0;
    src_reset_from = side == 1 ? src_initial_edges + start : -1;
    dst_reset_from = side == 2 ? dst_initial_edges + start : -1;
    reset_start = side == 0 ? $realtime : -1.0;
    reset_end = side == 0 ? $realtime : -1.0;
    offering = 1'b1;
    src_rst = 1'b1;
    dst_rst = 1'b1;
    src_valid = 1'b0;

    src_first = $realtime + src_period;
    dst_first = src_first + phase;
    running = 1'b1;

    // Run until enough words were launched after the reset, or launches stop
    limit = 32 * (src_period + dst_period) + src_reset_edges * src_period + dst_reset_edges * dst_period;
    last_launch_time = $realtime;
    while (later_launches < transfers && $realtime - last_launch_time < limit) #(src_period);
    offering = 1'b0;
    #(limit);

    running = 1'b0;
    #(2 * (src_period + dst_period));
    result = evaluate();
  endtask

  // Totals of the run
  int scenarios [3];
  int failures [3];
  counts_t total = '0;
  int reported = 0;

  task automatic add(input int side, input counts_t c);
    scenarios[side]++;
    if (failed(c)) failures[side]++;
    total.launched += c.launched;
    total.taken += c.taken;
    total.lost += c.lost;
    total.duplicated += c.duplicated;
    total.misordered += c.misordered;
    total.phantom += c.phantom;
    total.close += c.close;
    total.stalled += c.stalled;
    total.unknown += c.unknown;
  endtask

  task automatic report(input int side, input int start, input realtime phase, input counts_t c);
    string what;
    if (!failed(c) || reported >= report_limit) return;
    reported++;
    if (side == 0) what = "no reset";
    else if (side == 1) what = $sformatf("source reset at cycle %0d for %0d cycles", start, src_reset_edges);
    else what = $sformatf("destination reset at cycle %0d for %0d cycles", start, dst_reset_edges);
    $display("case %s, destination first edge %.3f ns after source: launched %0d taken %0d lost %0d duplicated %0d misordered %0d phantom %0d close %0d stalled %0d unknown %0d",
             what, phase, c.launched, c.taken, c.lost, c.duplicated, c.misordered, c.phantom, c.close, c.stalled,
             c.unknown);

    // Times from the first source edge
    if (side != 0) $display("  reset from %.3f to %.3f ns", reset_start - src_first, reset_end - src_first);
    if (c.first_lost >= 0)
      $display("  first lost word %0d launched at %.3f ns", c.first_lost, launch_time[c.first_lost] - src_first);
    if (c.first_duplicated >= 0)
      $display("  first duplicated word %0d launched at %.3f ns", c.first_duplicated,
               launch_time[c.first_duplicated] - src_first);
  endtask

  function automatic int nearest(real value);
    return $rtoi(value + 0.5);
  endfunction

  function automatic int at_least(int a, int b);
    return a > b ? a : b;
  endfunction

  initial begin
    counts_t c;
    real spacing;
    int src_window;
    int dst_window;
    int src_origin;
    int dst_origin;
    int clk_reset;
    int hclk_reset;
    bit pass;

    void'($value$plusargs("direction=%s", direction));
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("hclk_ns=%f", hclk_ns));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("transfers=%d", transfers));
    void'($value$plusargs("report_limit=%d", report_limit));

    // A reset covers its own minimum and the other clock's, to the nearest edge. At the rated periods that
    // gives exactly 6 clk and 3 hclk cycles, which the specification takes as equal (6 ns).
    clk_reset = at_least(CLK_RESET_CYCLES, nearest(HCLK_RESET_CYCLES * hclk_ns / clk_ns));
    hclk_reset = at_least(HCLK_RESET_CYCLES, nearest(CLK_RESET_CYCLES * clk_ns / hclk_ns));

    if (direction == "status") begin
      src_period = clk_ns;
      dst_period = hclk_ns;
      src_reset_edges = clk_reset;
      dst_reset_edges = hclk_reset;
      random_valid = 1'b0;
    end else if (direction == "config") begin
      src_period = hclk_ns;
      dst_period = clk_ns;
      src_reset_edges = hclk_reset;
      dst_reset_edges = clk_reset;
      random_valid = 1'b1;
    end else begin
      $display("CDC FAIL: unknown direction %s", direction);
      $error("unknown direction");
      $finish;
    end

    // Both sides start in reset, and the source leaves it two destination cycles after the destination. A word
    // launched while the other side is still in reset is outside the rule, so none is.
    dst_initial_edges = at_least(8, nearest(8 * src_period / dst_period) + 1);
    src_initial_edges = at_least(8, $rtoi($ceil((dst_initial_edges + 2) * dst_period / src_period)) + 1);

    // Spacing of words without a reset sets the windows of reset starts: two transfers from the third
    run_scenario(0, 0, 0.0, c);
    add(0, c);
    report(0, 0, 0.0, c);
    spacing = c.launched > 1 ? (launch_time[c.launched - 1] - launch_time[0]) / (c.launched - 1) : 16 * (src_period + dst_period);
    src_window = 2 * $rtoi($ceil(spacing / src_period)) + 2;
    dst_window = 2 * $rtoi($ceil(spacing / dst_period)) + 2;
    src_origin = at_least(40, 3 * $rtoi($ceil(spacing / src_period)));
    dst_origin = at_least(20, 3 * $rtoi($ceil(spacing / dst_period)));
    $display("CDC %s: clk %.3f ns, hclk %.3f ns, %0d phases, resets of %0d source and %0d destination cycles, one word every %.2f ns, source resets at cycles %0d to %0d, destination resets at cycles %0d to %0d",
             direction, clk_ns, hclk_ns, phases, src_reset_edges, dst_reset_edges, spacing,
             src_origin, src_origin + src_window - 1, dst_origin, dst_origin + dst_window - 1);

    for (int side = 1; side <= 2; side++) begin
      int origin;
      int window;
      origin = side == 1 ? src_origin : dst_origin;
      window = side == 1 ? src_window : dst_window;
      for (int start = origin; start < origin + window; start++) begin
        for (int k = 0; k < phases; k++) begin
          realtime phase;
          phase = k * dst_period / phases;
          run_scenario(side, start, phase, c);
          add(side, c);
          report(side, start, phase, c);
        end
      end
    end

    pass = failures[0] == 0 && failures[1] == 0 && failures[2] == 0;
    $display("CDC %s clk %.3f hclk %.3f: scenarios %0d, failed %0d of %0d with a source reset and %0d of %0d with a destination reset (%0d without); words launched %0d taken %0d lost %0d duplicated %0d misordered %0d phantom %0d close %0d; stalled %0d, unknown dst_valid %0d",
             direction, clk_ns, hclk_ns, scenarios[0] + scenarios[1] + scenarios[2], failures[1], scenarios[1],
             failures[2], scenarios[2], failures[0], total.launched, total.taken, total.lost, total.duplicated,
             total.misordered, total.phantom, total.close, total.stalled, total.unknown);
    if (pass) begin
      $display("CDC PASS");
    end else begin
      $display("CDC FAIL");
      $error("crossing failed");
    end
    $finish;
  end

endmodule
