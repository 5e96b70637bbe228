// Line setup front end

module lpu_setup_line
  import lpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Valid entering each stage
  input  logic [4:1]  stage_enable,

  // Segment and state, stage 0
  input  logic [23:0] x0,
  input  logic [23:0] y0,
  input  logic [23:0] z0,
  input  logic [7:0]  exponent0,
  input  logic [11:0] mantissa0,
  input  logic [23:0] x1,
  input  logic [23:0] y1,
  input  logic [23:0] z1,
  input  logic [7:0]  exponent1,
  input  logic [11:0] mantissa1,
  input  line_state_t state,

  // Axis lengths for the square root, stage 1
  output logic [23:0] square_x,
  output logic [23:0] square_y,

  // Operands of the divisions and the start values, stage 2
  output logic [23:0] major_length,
  output logic [23:0] minor_length,
  output logic        minor_negative,
  output logic [23:0] depth_length,
  output logic        depth_negative,
  output logic [23:0] minor_start,

  // Columns and state fields, stage 4
  output logic [13:0] count,
  output logic [12:0] c_first,
  output logic [16:0] k_full,
  output logic [15:0] k_skip,
  output logic [7:0]  d0,
  output logic        x_major,
  output logic        negative,
  output logic        antialias,
  output logic [7:0]  width,
  output logic [11:0] q0,
  output logic [11:0] q1,
  output logic [15:0] pattern,
  output logic [7:0]  factor_m1,
  output logic        stipple_enable
);

  // Gate each stage by its valid
  logic [4:1] stage_clk;

  for (genvar k = 1; k <= 4; k++) begin : stage
    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  // Take the differences and their magnitudes
  logic [24:0] dx;
  logic [24:0] dx_back;
  logic [24:0] dy;
  logic [24:0] dy_back;
  logic [24:0] dz;
  logic [24:0] dz_back;

  assign dx = 25'(signed'(x1)) - 25'(signed'(x0));
  assign dx_back = 25'(signed'(x0)) - 25'(signed'(x1));
  assign dy = 25'(signed'(y1)) - 25'(signed'(y0));
  assign dy_back = 25'(signed'(y0)) - 25'(signed'(y1));
  assign dz = 25'(z1) - 25'(z0);
  assign dz_back = 25'(z0) - 25'(z1);

  // Compare the 1/w exponents
  logic [8:0] exponent_rise;
  logic [8:0] exponent_fall;

  assign exponent_rise = 9'(exponent1) - 9'(exponent0);
  assign exponent_fall = 9'(exponent0) - 9'(exponent1);

  logic [23:0] length_x;
  logic [23:0] length_y;
  logic [24:0] dz_q;
  logic [23:0] dz_back_q;
  logic        negative_x_q;
  logic        negative_y_q;
  logic [23:0] x0_q;
  logic [23:0] y0_q;

  logic [11:0] mantissa0_q;
  logic [11:0] mantissa1_q;
  logic [8:0]  exponent_rise_q;
  logic [8:0]  exponent_fall_q;

  // The square takes its own copy of the axis lengths, which keeps the compare and the choices of the major
  // axis off the fan-out of its partial products.
  always_ff @(posedge stage_clk[1]) begin
    length_x <= dx[24] ? dx_back[23:0] : dx[23:0];
    length_y <= dy[24] ? dy_back[23:0] : dy[23:0];
    square_x <= dx[24] ? dx_back[23:0] : dx[23:0];
    square_y <= dy[24] ? dy_back[23:0] : dy[23:0];
    dz_q <= dz;
    dz_back_q <= dz_back[23:0];
    negative_x_q <= dx[24];
    negative_y_q <= dy[24];
    x0_q <= x0;
    y0_q <= y0;
    mantissa0_q <= mantissa0;
    mantissa1_q <= mantissa1;
    exponent_rise_q <= exponent_rise;
    exponent_fall_q <= exponent_fall;
  end

  // State fields and the perspective pair wait for the column results
  // A line with stipple disabled gets pattern 16'hFFFF and factor 1, so that its phase never matters.
  lpu_setup_delay #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_state_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[4:1]),
    .in           ({state.width, state.antialias, state.stipple_enable,
                    state.stipple_enable ? state.pattern : 16'hFFFF, state.stipple_enable ? state.factor_m1 : 8'd0}),
    .out          ({width, antialias, stipple_enable, pattern, factor_m1})
  );

  // Align the two 1/w mantissas to the larger exponent
  logic [3:0] shift0;
  logic [3:0] shift1;

  assign shift0 = exponent_rise_q[8] ? 4'd0 : (exponent_rise_q > 9'd12 ? 4'd12 : exponent_rise_q[3:0]);
  assign shift1 = exponent_fall_q[8] ? 4'd0 : (exponent_fall_q > 9'd12 ? 4'd12 : exponent_fall_q[3:0]);

  lpu_setup_delay #(
    .WIDTH (24),
    .DEPTH (3)
  ) u_pair_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[4:2]),
    .in           ({mantissa0_q >> shift0, mantissa1_q >> shift1}),
    .out          ({q0, q1})
  );

  // Pick the major axis
  // The first-column offset d0 and the rounding step of the first column are formed for both axes and both
  // directions ahead of the pick, so that only a choice follows the compare.
  logic       major_x;
  logic       major_negative;
  logic [7:0] d0_x_up;
  logic [7:0] d0_x_down;
  logic [7:0] d0_y_up;
  logic [7:0] d0_y_down;
  logic [7:0] d0_pick;

  assign major_x = length_x >= length_y;
  assign major_negative = major_x ? negative_x_q : negative_y_q;
  assign d0_x_up = 8'd128 - x0_q[7:0];
  assign d0_x_down = x0_q[7:0] ^ 8'h80;
  assign d0_y_up = 8'd128 - y0_q[7:0];
  assign d0_y_down = y0_q[7:0] ^ 8'h80;
  assign d0_pick = major_x ? (major_negative ? d0_x_down : d0_x_up) : (major_negative ? d0_y_down : d0_y_up);

  logic [15:0] start_column_q;
  logic        round_up_q;
  logic        round_down_q;
  logic [7:0]  d0_2q;
  logic        negative_2q;

  // The first column is ceil((M0 - 128) / 256) upward and floor((M0 - 128) / 256) downward
  always_ff @(posedge stage_clk[2]) begin
    major_length <= major_x ? length_x : length_y;
    minor_length <= major_x ? length_y : length_x;
    minor_negative <= major_x ? negative_y_q : negative_x_q;
    depth_length <= dz_q[24] ? dz_back_q : dz_q[23:0];
    depth_negative <= dz_q[24];
    minor_start <= major_x ? y0_q : x0_q;
    start_column_q <= major_x ? x0_q[23:8] : y0_q[23:8];
    round_up_q <= !major_negative && (major_x ? x0_q[7:0] : y0_q[7:0]) > 8'd128;
    round_down_q <= major_negative && (major_x ? x0_q[7:0] : y0_q[7:0]) < 8'd128;
    d0_2q <= d0_pick;
    negative_2q <= major_negative;
  end

  lpu_setup_delay #(
    .WIDTH (10),
    .DEPTH (3)
  ) u_axis_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[4:2]),
    .in           ({major_x, major_negative, d0_pick}),
    .out          ({x_major, negative, d0})
  );

  // Count the columns and mirror the first one
  // A downward line is mirrored about the screen, so that both directions clip at column 0. The mirrored first
  // column is 8191 - i_first downward and i_first upward, and it is negative exactly where leading columns
  // are clipped. That sign is decoded from the start column beside the add, to keep the add off the select.
  // K_full is (|dM| + 255 - d0) / 256 in both directions.
  logic [16:0] full_columns;
  logic [16:0] start_column;
  logic [16:0] mirrored;
  logic        clip_up;
  logic        clip_down;
  logic        clip;

  assign full_columns = 17'((25'(major_length) + {17'd0, ~d0_2q}) >> 8);
  assign start_column = 17'(signed'(start_column_q));
  assign mirrored = (start_column ^ {17{negative_2q}}) + {3'd0, negative_2q, 13'd0} + 17'(round_up_q || round_down_q);
  assign clip_up = start_column_q[15] && !(start_column_q == 16'hFFFF && round_up_q);
  assign clip_down = !start_column_q[15] && (start_column_q[14] || (start_column_q[13] &&
                     (start_column_q[12:0] != 13'd0 || !round_down_q)));
  assign clip = negative_2q ? clip_down : clip_up;

  // The clipped part is min(mirrored, 0) and the part left on the screen max(mirrored, 0)
  logic [16:0] k_full_3q;
  logic [16:0] clipped_3q;
  logic [16:0] kept_3q;
  logic        negative_3q;

  always_ff @(posedge stage_clk[3]) begin
    k_full_3q <= full_columns;
    clipped_3q <= clip ? mirrored : 17'd0;
    kept_3q <= clip ? 17'd0 : mirrored;
    negative_3q <= negative_2q;
  end

  // Clip the leading columns to the screen
  // visible is K_full - k_skip, and room the columns from the first visible one to the screen edge. The room is
  // the smaller exactly where K_full + mirrored > 8192, and both are positive unless K_full + min(mirrored, 0)
  // <= 0 or max(mirrored, 0) >= 8192.
  logic [17:0] visible;
  logic [13:0] room;
  logic [17:0] reach;

  assign visible = 18'(k_full_3q) + 18'(signed'(clipped_3q));
  assign room = 14'd8192 - kept_3q[13:0];
  assign reach = 18'(k_full_3q) + 18'(signed'(clipped_3q | kept_3q));

  logic [15:0] k_skip_4q;
  logic [12:0] c_first_4q;
  logic [13:0] visible_4q;
  logic [13:0] room_4q;
  logic        room_smaller_4q;
  logic        no_columns_4q;
  logic [16:0] k_full_4q;

  always_ff @(posedge stage_clk[4]) begin
    k_skip_4q <= 16'd0 - clipped_3q[15:0];
    c_first_4q <= kept_3q[12:0] ^ {13{negative_3q}};
    visible_4q <= visible[13:0];
    room_4q <= room;
    room_smaller_4q <= signed'(reach) > 18'sd8192;
    no_columns_4q <= signed'(visible) <= 18'sd0 || kept_3q[16:13] != 4'd0;
    k_full_4q <= k_full_3q;
  end

  // Count the visible columns, the smaller of visible and room where both are positive
  assign count = no_columns_4q ? 14'd0 : (room_smaller_4q ? room_4q : visible_4q);

  assign c_first = c_first_4q;
  assign k_full = k_full_4q;
  assign k_skip = k_skip_4q;

endmodule
