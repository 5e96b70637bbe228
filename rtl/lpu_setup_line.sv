// Line setup front end

module lpu_setup_line
  import lpu_pkg::*;
(
  input  logic        clk,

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
  output logic [23:0] length_x,
  output logic [23:0] length_y,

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

  // Align the two 1/w mantissas to the larger exponent
  logic [8:0]  exponent_rise;
  logic [8:0]  exponent_fall;
  logic [3:0]  shift0;
  logic [3:0]  shift1;

  assign exponent_rise = 9'(exponent1) - 9'(exponent0);
  assign exponent_fall = 9'(exponent0) - 9'(exponent1);
  assign shift0 = exponent_rise[8] ? 4'd0 : (exponent_rise > 9'd12 ? 4'd12 : exponent_rise[3:0]);
  assign shift1 = exponent_fall[8] ? 4'd0 : (exponent_fall > 9'd12 ? 4'd12 : exponent_fall[3:0]);

  logic [23:0] length_z_q;
  logic        negative_x_q;
  logic        negative_y_q;
  logic        negative_z_q;
  logic [23:0] x0_q;
  logic [23:0] y0_q;

  logic [11:0] mantissa0_q;
  logic [11:0] mantissa1_q;
  logic [3:0]  shift0_q;
  logic [3:0]  shift1_q;

  always_ff @(posedge clk) begin
    length_x <= dx[24] ? dx_back[23:0] : dx[23:0];
    length_y <= dy[24] ? dy_back[23:0] : dy[23:0];
    length_z_q <= dz[24] ? dz_back[23:0] : dz[23:0];
    negative_x_q <= dx[24];
    negative_y_q <= dy[24];
    negative_z_q <= dz[24];
    x0_q <= x0;
    y0_q <= y0;
    mantissa0_q <= mantissa0;
    mantissa1_q <= mantissa1;
    shift0_q <= shift0;
    shift1_q <= shift1;
  end

  // State fields and the perspective pair wait for the column results
  // A line with stipple disabled gets pattern 16'hFFFF and factor 1, so that its phase never matters.
  lpu_setup_delay #(
    .WIDTH (34),
    .DEPTH (4)
  ) u_state_delay (
    .clk (clk),
    .in  ({state.width, state.antialias, state.stipple_enable, state.stipple_enable ? state.pattern : 16'hFFFF,
           state.stipple_enable ? state.factor_m1 : 8'd0}),
    .out ({width, antialias, stipple_enable, pattern, factor_m1})
  );

  lpu_setup_delay #(
    .WIDTH (24),
    .DEPTH (3)
  ) u_pair_delay (
    .clk (clk),
    .in  ({mantissa0_q >> shift0_q, mantissa1_q >> shift1_q}),
    .out ({q0, q1})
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
  always_ff @(posedge clk) begin
    major_length <= major_x ? length_x : length_y;
    minor_length <= major_x ? length_y : length_x;
    minor_negative <= major_x ? negative_y_q : negative_x_q;
    depth_length <= length_z_q;
    depth_negative <= negative_z_q;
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
    .clk (clk),
    .in  ({major_x, major_negative, d0_pick}),
    .out ({x_major, negative, d0})
  );

  // Count the columns and find the first
  // K_full is (|dM| + 255 - d0) / 256 in both directions.
  logic [16:0] full_columns;
  logic [16:0] first_column;

  assign full_columns = 17'((25'(major_length) + {17'd0, ~d0_2q}) >> 8);
  assign first_column = 17'(signed'(start_column_q)) + 17'(round_up_q) - 17'(round_down_q);

  logic [16:0] k_full_3q;
  logic [16:0] first_column_3q;
  logic        negative_3q;

  always_ff @(posedge clk) begin
    k_full_3q <= full_columns;
    first_column_3q <= first_column;
    negative_3q <= negative_2q;
  end

  // Clip the leading columns to the screen
  // visible is K_full - k_skip, and room the columns from the first visible one to the screen edge.
  logic        before_screen;
  logic        beyond_screen;
  logic [16:0] skip_up;
  logic [16:0] skip_down;
  logic [17:0] visible_up;
  logic [17:0] visible_down;
  logic [17:0] room_up;
  logic [17:0] room_down;

  assign before_screen = first_column_3q[16];
  assign beyond_screen = signed'(first_column_3q) > 17'sd8191;
  assign skip_up = 17'd0 - first_column_3q;
  assign skip_down = first_column_3q - 17'd8191;
  assign visible_up = 18'(k_full_3q) + 18'(signed'(first_column_3q));
  assign visible_down = 18'(k_full_3q) - 18'(signed'(first_column_3q)) + 18'd8191;
  assign room_up = 18'd8192 - 18'(signed'(first_column_3q));
  assign room_down = 18'(signed'(first_column_3q)) + 18'd1;

  logic [15:0] k_skip_4q;
  logic [12:0] c_first_4q;
  logic [17:0] visible_4q;
  logic [17:0] room_4q;
  logic [16:0] k_full_4q;

  always_ff @(posedge clk) begin
    if (negative_3q) begin
      k_skip_4q <= beyond_screen ? skip_down[15:0] : 16'd0;
      c_first_4q <= beyond_screen ? 13'd8191 : first_column_3q[12:0];
      visible_4q <= beyond_screen ? visible_down : 18'(k_full_3q);
      room_4q <= beyond_screen ? 18'd8192 : room_down;
    end else begin
      k_skip_4q <= before_screen ? skip_up[15:0] : 16'd0;
      c_first_4q <= before_screen ? 13'd0 : first_column_3q[12:0];
      visible_4q <= before_screen ? visible_up : 18'(k_full_3q);
      room_4q <= before_screen ? 18'd8192 : room_up;
    end
    k_full_4q <= k_full_3q;
  end

  // Count the visible columns, the smaller of visible and room where both are positive
  logic no_columns;
  logic room_smaller;

  assign no_columns = visible_4q[17] || visible_4q == 18'd0 || room_4q[17] || room_4q == 18'd0;
  assign room_smaller = signed'(room_4q) < signed'(visible_4q);
  assign count = no_columns ? 14'd0 : (room_smaller ? room_4q[13:0] : visible_4q[13:0]);

  assign c_first = c_first_4q;
  assign k_full = k_full_4q;
  assign k_skip = k_skip_4q;

endmodule
