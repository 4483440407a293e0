// Shared types, tables and beat-order helpers
package ipred_pkg;

  // Mode codes
  localparam logic [3:0] MODE_DC       = 4'd0;
  localparam logic [3:0] MODE_V        = 4'd1;
  localparam logic [3:0] MODE_H        = 4'd2;
  localparam logic [3:0] MODE_D45      = 4'd3;
  localparam logic [3:0] MODE_D135     = 4'd4;
  localparam logic [3:0] MODE_D113     = 4'd5;
  localparam logic [3:0] MODE_D157     = 4'd6;
  localparam logic [3:0] MODE_D203     = 4'd7;
  localparam logic [3:0] MODE_D67      = 4'd8;
  localparam logic [3:0] MODE_SMOOTH   = 4'd9;
  localparam logic [3:0] MODE_SMOOTH_V = 4'd10;
  localparam logic [3:0] MODE_SMOOTH_H = 4'd11;
  localparam logic [3:0] MODE_PAETH    = 4'd12;
  localparam logic [3:0] MODE_CFL      = 4'd13;
  localparam logic [3:0] MODE_EXTERNAL = 4'd14;

  // Planes
  localparam logic [1:0] PLANE_Y  = 2'd0;
  localparam logic [1:0] PLANE_CB = 2'd1;
  localparam logic [1:0] PLANE_CR = 2'd2;

  // Prepared edges: entry j holds edge index j-2
  localparam int EDGE_ENTRIES = 130;

  // Descriptor fields
  typedef struct packed {
    logic [17:0]       reserved;
    logic              tile_start;
    logic [9:0]        y4;
    logic [9:0]        x4;
    logic [1:0]        plane;
    logic signed [5:0] alpha;
    logic [1:0]        cfl_filter;
    logic [1:0]        line;
    logic signed [2:0] delta;
    logic [3:0]        mode;
    logic [2:0]        hlog;
    logic [2:0]        wlog;
  } desc_t;

  // Block issued by the sequencer to reference assembly
  typedef struct packed {
    logic [1:0]        plane;
    logic [9:0]        x4;
    logic [9:0]        y4;
    logic [2:0]        wlog;
    logic [2:0]        hlog;
    logic [3:0]        mode;
    logic signed [2:0] delta;
    logic [1:0]        line;
    logic [1:0]        cfl_filter;
    logic signed [5:0] alpha;
    logic              bit10;
    logic              filter_en;
    logic              top_edge;
    logic [7:0]        above_n;
    logic [7:0]        left_n;
    logic              corner_avail;
    logic [31:0]       above_pend;
    logic [31:0]       left_pend;
    logic              corner_pend;
  } blk_t;

  // Block entry of the writeback intake's outstanding queue
  typedef struct packed {
    logic [1:0] plane;
    logic [9:0] x4;
    logic [9:0] y4;
    logic [2:0] wlog;
    logic [2:0] hlog;
    logic       external;
  } oblk_t;

  // Block parameters that travel with the prepared edges
  typedef struct packed {
    logic [1:0]        plane;
    logic [2:0]        wlog;
    logic [2:0]        hlog;
    logic [3:0]        mode;
    logic signed [2:0] delta;
    logic [1:0]        line;
    logic signed [5:0] alpha;
    logic              bit10;
    logic              upsampled;
    logic [9:0]        dc;
    logic [9:0]        corner;
  } eparam_t;

  // CfL command
  typedef struct packed {
    logic [9:0] x4;
    logic [9:0] y4;
    logic [2:0] wlog;
    logic [2:0] hlog;
    logic [1:0] filter;
  } cflcmd_t;

  // Angle derivative in 1/64 sample per row, for the angles that occur
  function automatic logic [9:0] dr(input logic [6:0] angle);
    case (angle)
      7'd3:    dr = 10'd1023;
      7'd6:    dr = 10'd547;
      7'd9:    dr = 10'd372;
      7'd14:   dr = 10'd273;
      7'd17:   dr = 10'd215;
      7'd20:   dr = 10'd178;
      7'd23:   dr = 10'd151;
      7'd26:   dr = 10'd132;
      7'd29:   dr = 10'd116;
      7'd32:   dr = 10'd102;
      7'd36:   dr = 10'd90;
      7'd39:   dr = 10'd80;
      7'd42:   dr = 10'd71;
      7'd45:   dr = 10'd64;
      7'd48:   dr = 10'd57;
      7'd51:   dr = 10'd51;
      7'd54:   dr = 10'd45;
      7'd58:   dr = 10'd40;
      7'd61:   dr = 10'd35;
      7'd64:   dr = 10'd31;
      7'd67:   dr = 10'd27;
      7'd70:   dr = 10'd23;
      7'd73:   dr = 10'd19;
      7'd76:   dr = 10'd15;
      7'd81:   dr = 10'd11;
      7'd84:   dr = 10'd7;
      7'd87:   dr = 10'd3;
      default: dr = 10'd0;
    endcase
  endfunction

  // Nominal angle of a directional mode
  function automatic logic [8:0] nominal_angle(input logic [3:0] mode);
    case (mode)
      MODE_V:    nominal_angle = 9'd90;
      MODE_H:    nominal_angle = 9'd180;
      MODE_D45:  nominal_angle = 9'd45;
      MODE_D135: nominal_angle = 9'd135;
      MODE_D113: nominal_angle = 9'd113;
      MODE_D157: nominal_angle = 9'd157;
      MODE_D203: nominal_angle = 9'd203;
      MODE_D67:  nominal_angle = 9'd67;
      default:   nominal_angle = 9'd0;
    endcase
  endfunction

  function automatic logic is_directional(input logic [3:0] mode);
    is_directional = (mode >= MODE_V) && (mode <= MODE_D67);
  endfunction

  // Blend and offset weights by distance
  function automatic logic [5:0] blend_weight(input logic [2:0] distance);
    case (distance)
      3'd0:    blend_weight = 6'd32;
      3'd1:    blend_weight = 6'd24;
      3'd2:    blend_weight = 6'd16;
      3'd3:    blend_weight = 6'd12;
      3'd4:    blend_weight = 6'd8;
      3'd5:    blend_weight = 6'd4;
      3'd6:    blend_weight = 6'd2;
      default: blend_weight = 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] offset_weight(input logic [2:0] distance);
    case (distance)
      3'd0:    offset_weight = 6'd32;
      3'd1:    offset_weight = 6'd16;
      3'd2:    offset_weight = 6'd8;
      3'd3:    offset_weight = 6'd4;
      3'd4:    offset_weight = 6'd2;
      3'd5:    offset_weight = 6'd1;
      default: offset_weight = 6'd0;
    endcase
  endfunction

  // First beat of a block: top of the right column
  function automatic logic [7:0] beat_first(input logic [2:0] wlog);
    beat_first = {4'd0, 4'(({1'b0, 4'd1} << wlog) - 5'd1)};
  endfunction

  // Next beat position {by, bx} after {by, bx}; last is set on the final beat
  function automatic logic [8:0] beat_next(input logic [2:0] wlog,
                                           input logic [2:0] hlog,
                                           input logic [3:0] bx,
                                           input logic [3:0] by);
    logic [3:0] right;
    logic [3:0] bottom;
    logic [3:0] next_x;
    logic [3:0] next_y;
    logic       last;
    right  = 4'(({1'b0, 4'd1} << wlog) - 5'd1);
    bottom = 4'(({1'b0, 4'd1} << hlog) - 5'd1);
    next_x = bx;
    next_y = by;
    last   = 1'b0;
    if (bx == right) begin
      if (by != bottom) begin
        next_y = by + 4'd1;
      end else if (right != 4'd0) begin
        next_x = 4'd0;
      end else begin
        last = 1'b1;
      end
    end else if (by == bottom) begin
      if (bx + 4'd1 != right) begin
        next_x = bx + 4'd1;
      end else if (bottom != 4'd0) begin
        next_x = 4'd0;
        next_y = 4'd0;
      end else begin
        last = 1'b1;
      end
    end else begin
      if (bx + 4'd1 != right) begin
        next_x = bx + 4'd1;
      end else if (by + 4'd1 != bottom) begin
        next_x = 4'd0;
        next_y = by + 4'd1;
      end else begin
        last = 1'b1;
      end
    end
    beat_next = {last, next_y, next_x};
  endfunction

endpackage
