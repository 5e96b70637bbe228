// Setup and stipple

module lpu_setup
  import lpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Headers
  input  logic         hdr_valid,
  input  logic [191:0] hdr_data,
  output logic         hdr_take,

  // Line state
  output logic         state_rd_en,
  output logic [5:0]   state_rd_version,
  input  logic [63:0]  state_rd_data,
  input  logic         state_port_busy,

  // Attribute writes still in flight, by slot
  input  logic [127:0] wr_pending,

  // Descriptors
  input  logic         desc_credit,
  output logic         desc_valid,
  output logic [255:0] desc_data,

  output logic         idle
);

  // Stages, counted from the cycle in which assembly emits a primitive
  localparam int DIVIDE = 2;
  localparam int UNION = 5;
  localparam int NORMAL = 15;
  localparam int SIGN = 16;
  localparam int PRODUCT = 17;
  localparam int OUTPUT = 21;

  // Assemble the primitives
  logic        prim_valid;
  logic        prim_line;
  logic        prim_point;
  logic        prim_restart;
  logic [6:0]  prim_slot0;
  logic [6:0]  prim_slot1;
  logic        prim_retire1;
  line_state_t prim_state;
  logic [23:0] vertex0_x;
  logic [23:0] vertex0_y;
  logic [23:0] vertex0_z;
  logic [7:0]  vertex0_exponent;
  logic [11:0] vertex0_mantissa;
  logic [23:0] vertex1_x;
  logic [23:0] vertex1_y;
  logic [23:0] vertex1_z;
  logic [7:0]  vertex1_exponent;
  logic [11:0] vertex1_mantissa;
  logic [15:0] vertex1_size;
  logic        assembly_busy;

  lpu_setup_assembly u_assembly (
    .clk              (clk),
    .rst              (rst),
    .hdr_valid        (hdr_valid),
    .hdr_data         (header_t'(hdr_data)),
    .hdr_take         (hdr_take),
    .state_rd_en      (state_rd_en),
    .state_rd_version (state_rd_version),
    .state_rd_data    (line_state_t'(state_rd_data)),
    .state_port_busy  (state_port_busy),
    .wr_pending       (wr_pending),
    .desc_credit      (desc_credit),
    .prim_valid       (prim_valid),
    .prim_line        (prim_line),
    .prim_point       (prim_point),
    .prim_restart     (prim_restart),
    .prim_slot0       (prim_slot0),
    .prim_slot1       (prim_slot1),
    .prim_retire1     (prim_retire1),
    .prim_state       (prim_state),
    .vertex0_x        (vertex0_x),
    .vertex0_y        (vertex0_y),
    .vertex0_z        (vertex0_z),
    .vertex0_exponent (vertex0_exponent),
    .vertex0_mantissa (vertex0_mantissa),
    .vertex1_x        (vertex1_x),
    .vertex1_y        (vertex1_y),
    .vertex1_z        (vertex1_z),
    .vertex1_exponent (vertex1_exponent),
    .vertex1_mantissa (vertex1_mantissa),
    .vertex1_size     (vertex1_size),
    .busy             (assembly_busy)
  );

  // Tag the stages
  // valid_q[k] and the tag of stage k belong to the primitive in stage k. The restart flag goes only as far
  // as the stipple unit.
  typedef struct packed {
    logic       point;
    logic       line;
    logic       sprite;
    logic       origin;
    logic [6:0] slot0;
    logic [6:0] slot1;
    logic       retire1;
  } tag_t;

  logic [OUTPUT:1] valid_q;
  tag_t            prim_tag;
  tag_t            tag_divide;
  tag_t            tag_union;
  tag_t            tag_sign;
  tag_t            tag_late;
  logic            restart_union;

  assign prim_tag = '{
    point:   prim_point,
    line:    prim_line,
    sprite:  prim_state.sprite_enable,
    origin:  prim_state.sprite_origin_lower,
    slot0:   prim_slot0,
    slot1:   prim_slot1,
    retire1: prim_retire1
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[OUTPUT-1:1], prim_valid};
    end
  end

  // Enable each stage's registers by the valid of the primitive that enters it
  logic [OUTPUT:1] stage_enable;

  assign stage_enable = {valid_q[OUTPUT-1:1], prim_valid};

  // Delay the tags
  lpu_setup_delay #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (DIVIDE)
  ) u_tag_divide (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[DIVIDE:1]),
    .in           (prim_tag),
    .out          (tag_divide)
  );

  lpu_setup_delay #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (UNION - 1 - DIVIDE)
  ) u_tag_union (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[UNION-1:DIVIDE+1]),
    .in           (tag_divide),
    .out          (tag_union)
  );

  lpu_setup_delay #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (SIGN - UNION + 1)
  ) u_tag_sign (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[SIGN:UNION]),
    .in           (tag_union),
    .out          (tag_sign)
  );

  lpu_setup_delay #(
    .WIDTH ($bits(tag_t)),
    .DEPTH (OUTPUT - SIGN)
  ) u_tag_late (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[OUTPUT:SIGN+1]),
    .in           (tag_sign),
    .out          (tag_late)
  );

  // Keep the restart flag on the free clock, with the carried stipple phase that it clears
  logic [UNION-1:1] restart_q;

  always_ff @(posedge clk) begin
    restart_q <= {restart_q[UNION-2:1], prim_restart};
  end

  assign restart_union = restart_q[UNION-1];

  // Set up the line front end
  logic [23:0] length_x;
  logic [23:0] length_y;
  logic [23:0] major_length;
  logic [23:0] minor_length;
  logic        minor_negative;
  logic [23:0] depth_length;
  logic        depth_negative;
  logic [23:0] minor_start;
  logic [13:0] line_count;
  logic [12:0] line_c_first;
  logic [16:0] line_k_full;
  logic [15:0] line_k_skip;
  logic [7:0]  line_d0;
  logic        line_x_major;
  logic        line_negative;
  logic        line_antialias;
  logic [7:0]  line_width;
  logic [11:0] line_q0;
  logic [11:0] line_q1;
  logic [15:0] line_pattern;
  logic [7:0]  line_factor_m1;
  logic        line_stipple;

  lpu_setup_line u_line (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stage_enable   (stage_enable[UNION-1:1]),
    .x0             (vertex0_x),
    .y0             (vertex0_y),
    .z0             (vertex0_z),
    .exponent0      (vertex0_exponent),
    .mantissa0      (vertex0_mantissa),
    .x1             (vertex1_x),
    .y1             (vertex1_y),
    .z1             (vertex1_z),
    .exponent1      (vertex1_exponent),
    .mantissa1      (vertex1_mantissa),
    .state          (prim_state),
    .square_x       (length_x),
    .square_y       (length_y),
    .major_length   (major_length),
    .minor_length   (minor_length),
    .minor_negative (minor_negative),
    .depth_length   (depth_length),
    .depth_negative (depth_negative),
    .minor_start    (minor_start),
    .count          (line_count),
    .c_first        (line_c_first),
    .k_full         (line_k_full),
    .k_skip         (line_k_skip),
    .d0             (line_d0),
    .x_major        (line_x_major),
    .negative       (line_negative),
    .antialias      (line_antialias),
    .width          (line_width),
    .q0             (line_q0),
    .q1             (line_q1),
    .pattern        (line_pattern),
    .factor_m1      (line_factor_m1),
    .stipple_enable (line_stipple)
  );

  // Set up the point front end
  logic [15:0] point_size;
  logic [12:0] point_c_first;
  logic [13:0] point_count_x;
  logic [12:0] point_r_first;
  logic [13:0] point_count_y;
  logic [20:0] point_off_x;
  logic [20:0] point_off_y;
  logic [23:0] point_z;

  lpu_setup_point u_point (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[UNION-1:1]),
    .x            (vertex1_x),
    .y            (vertex1_y),
    .z            (vertex1_z),
    .size         (vertex1_size),
    .sprite       (prim_state.sprite_enable),
    .size_late    (point_size),
    .c_first      (point_c_first),
    .count_x      (point_count_x),
    .r_first      (point_r_first),
    .count_y      (point_count_y),
    .off_x        (point_off_x),
    .off_y        (point_off_y),
    .z_late       (point_z)
  );

  // Hold the fields that wait for the late results
  // Lines and points share these registers, the point's fields sitting where the line's are. The line's d0
  // rides in the top of the point's z until the products need it.
  typedef struct packed {
    logic [23:0] z_or_pattern;
    logic [13:0] count_y_or_q1;
    logic [12:0] r_first_or_q0;
    logic [7:0]  width;
    logic        antialias;
    logic        negative;
    logic        x_major;
    logic [12:0] c_first;
    logic [13:0] count;
  } union_t;

  union_t      union_next;
  union_t      union_middle;
  union_t      union_late;
  logic [16:0] full_next;
  logic [16:0] skip_next;
  logic [7:0]  factor_next;

  always_comb begin
    if (tag_union.point) begin
      union_next.z_or_pattern = point_z;
      union_next.count_y_or_q1 = point_count_y;
      union_next.r_first_or_q0 = point_r_first;
      union_next.c_first = point_c_first;
      union_next.count = point_count_x;
      full_next = point_off_x[16:0];
      skip_next = point_off_y[16:0];
      factor_next = {point_off_x[20:17], point_off_y[20:17]};
    end else begin
      union_next.z_or_pattern = {line_d0, line_pattern};
      union_next.count_y_or_q1 = {2'd0, line_q1};
      union_next.r_first_or_q0 = {1'b0, line_q0};
      union_next.c_first = line_c_first;
      union_next.count = line_count;
      full_next = line_k_full;
      skip_next = {1'b0, line_k_skip};
      factor_next = line_factor_m1;
    end
    union_next.width = line_width;
    union_next.antialias = line_antialias;
    union_next.negative = line_negative;
    union_next.x_major = line_x_major;
  end

  lpu_setup_delay #(
    .WIDTH ($bits(union_t)),
    .DEPTH (PRODUCT - UNION + 1)
  ) u_union_early (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[PRODUCT:UNION]),
    .in           (union_next),
    .out          (union_middle)
  );

  lpu_setup_delay #(
    .WIDTH ($bits(union_t)),
    .DEPTH (OUTPUT - PRODUCT)
  ) u_union_late (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[OUTPUT:PRODUCT+1]),
    .in           (union_middle),
    .out          (union_late)
  );

  // Carry the stipple phase
  logic [16:0] skip_tap;
  logic [16:0] late_full;
  logic [16:0] late_skip;
  logic [7:0]  late_factor;
  logic [3:0]  phase_bit;
  logic [7:0]  phase_count;

  lpu_stipple #(
    .SKIP_TAP (PRODUCT - UNION)
  ) u_stipple (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (valid_q[UNION-1]),
    .in_line     (tag_union.line),
    .in_restart  (restart_union),
    .in_enable   (line_stipple),
    .in_full     (full_next),
    .in_skip     (skip_next),
    .in_factor   (factor_next),
    .skip_tap    (skip_tap),
    .out_full    (late_full),
    .out_skip    (late_skip),
    .out_factor  (late_factor),
    .phase_bit   (phase_bit),
    .phase_count (phase_count)
  );

  // Find the length of the line
  logic [48:0] length_square;
  logic [24:0] length;

  lpu_setup_square u_square (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[DIVIDE+1:DIVIDE]),
    .a            (length_x),
    .b            (length_y),
    .sum          (length_square)
  );

  lpu_isqrt #(
    .ROOT_WIDTH (25)
  ) u_isqrt (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[NORMAL:DIVIDE+2]),
    .radicand     ({1'b0, length_square}),
    .root         (length)
  );

  // Share the divisor pipeline of the slope and the depth step
  // Its last stage also gives |dM| to the normal. The depth divider also takes the sprite reciprocal 2^28 / size,
  // and its quotient must stay below 2^27, so the overflow flag marks a depth step that saturates and a sprite
  // of size 1 or 2.
  localparam int DIVIDE_STAGES = SIGN - DIVIDE;

  logic [23:0]                     depth_numerator;
  logic [23:0]                     divisor;
  logic                            depth_overflow;
  logic [DIVIDE_STAGES-1:0][23:0]  divisor_stages;
  logic [DIVIDE_STAGES-1:1][25:0]  triple_stages;

  assign depth_numerator = tag_divide.point ? 24'h040000 : depth_length;
  assign divisor = tag_divide.point ? {8'd0, point_size} : major_length;
  assign depth_overflow = {17'd0, depth_numerator[23:17]} >= divisor;

  lpu_setup_divisor #(
    .WIDTH  (24),
    .STAGES (DIVIDE_STAGES)
  ) u_divisor (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stage_enable   (stage_enable[SIGN-1:DIVIDE+1]),
    .divisor        (divisor),
    .divisor_stages (divisor_stages),
    .triple_stages  (triple_stages)
  );

  // Divide for the slope, |dm| * 2^13 / |dM|
  logic [13:0] slope_quotient;
  logic        slope_inexact;

  lpu_divider #(
    .NUMERATOR_WIDTH (24),
    .FRACTION_WIDTH  (13),
    .DIVISOR_WIDTH   (24),
    .QUOTIENT_WIDTH  (14),
    .RADIX4          (1'b0)
  ) u_slope_divider (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[SIGN:DIVIDE+1]),
    .numerator    (minor_length),
    .divisor      (divisor_stages),
    .triple       ('0),
    .quotient     (slope_quotient),
    .inexact      (slope_inexact)
  );

  // Divide for the depth step, |dz| * 1024 / |dM|, or the sprite reciprocal
  logic [26:0] depth_quotient;
  logic        depth_inexact;

  lpu_divider #(
    .NUMERATOR_WIDTH (24),
    .FRACTION_WIDTH  (10),
    .DIVISOR_WIDTH   (24),
    .QUOTIENT_WIDTH  (27),
    .RADIX4          (1'b1)
  ) u_depth_divider (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[SIGN:DIVIDE+1]),
    .numerator    (depth_numerator),
    .divisor      (divisor_stages),
    .triple       (triple_stages),
    .quotient     (depth_quotient),
    .inexact      (depth_inexact)
  );

  // Divide for the normal, |dM| * 1024 / L, which stays below 2048 since L >= |dM|
  localparam int NORMAL_STAGES = OUTPUT - NORMAL;

  logic [NORMAL_STAGES-1:0][24:0] length_stages;
  logic [NORMAL_STAGES-1:1][26:0] length_triple_stages;
  logic [10:0]                    normal_quotient;

  lpu_setup_divisor #(
    .WIDTH  (25),
    .STAGES (NORMAL_STAGES)
  ) u_length (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stage_enable   (stage_enable[OUTPUT-1:NORMAL+1]),
    .divisor        (length),
    .divisor_stages (length_stages),
    .triple_stages  (length_triple_stages)
  );

  lpu_divider #(
    .NUMERATOR_WIDTH (24),
    .FRACTION_WIDTH  (10),
    .DIVISOR_WIDTH   (25),
    .QUOTIENT_WIDTH  (11),
    .RADIX4          (1'b1),
    .INEXACT_FLAG    (1'b0)
  ) u_normal_divider (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[OUTPUT:NORMAL+1]),
    .numerator    (divisor_stages[NORMAL-DIVIDE]),
    .divisor      (length_stages),
    .triple       (length_triple_stages),
    .quotient     (normal_quotient),
    .inexact      ()
  );

  logic [3:0] sign_late;

  lpu_setup_delay #(
    .WIDTH (4),
    .DEPTH (SIGN - DIVIDE)
  ) u_sign_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[SIGN:DIVIDE+1]),
    .in           ({minor_negative, depth_negative, depth_overflow, point_size[0]}),
    .out          (sign_late)
  );

  // Apply the signs, rounding toward minus infinity, and the saturations
  logic [14:0] slope_value;
  logic [26:0] depth_negated;
  logic        depth_high;
  logic        depth_low;
  logic [28:0] depth_value;

  assign slope_value = sign_late[3] ? 15'd0 - 15'(slope_quotient) - 15'(slope_inexact) : 15'(slope_quotient);
  assign depth_negated = 27'd0 - depth_quotient - 27'(depth_inexact);
  assign depth_high = sign_late[1] || depth_quotient[26];
  assign depth_low = sign_late[1] || (depth_quotient[26] && (depth_quotient[25:0] != 26'd0 || depth_inexact));

  always_comb begin
    if (tag_sign.point) begin
      depth_value = sign_late[1] ? (sign_late[0] ? 29'h1000_0000 : 29'h0800_0000) : 29'(depth_quotient);
    end else if (sign_late[2]) begin
      depth_value = depth_low ? 29'h1C00_0000 : 29'(signed'(depth_negated));
    end else begin
      depth_value = depth_high ? 29'h03FF_FFFF : 29'(depth_quotient);
    end
  end

  logic        step_clk;
  logic [14:0] slope_q;
  logic [28:0] depth_value_q;

  lpu_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (stage_enable[PRODUCT]),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk) begin
    slope_q <= slope_value;
    depth_value_q <= depth_value;
  end

  // Find the start values at the first visible column
  // m_first = (m0 * 2^13 + E * slope) / 256 and z_first = (z0 * 1024 + E * z_step) / 256, with
  // E = 256 k_skip + d0 the distance from vertex 0 to the first visible column center.
  logic [23:0] offset_late;
  logic [23:0] minor_start_late;
  logic [23:0] depth_start_late;
  logic [36:0] minor_product;
  logic [36:0] depth_product;

  assign offset_late = {skip_tap[15:0], union_middle.z_or_pattern[23:16]};

  lpu_setup_delay #(
    .WIDTH (24),
    .DEPTH (PRODUCT - DIVIDE)
  ) u_minor_start_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[PRODUCT:DIVIDE+1]),
    .in           (minor_start),
    .out          (minor_start_late)
  );

  lpu_setup_delay #(
    .WIDTH (24),
    .DEPTH (PRODUCT)
  ) u_depth_start_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[PRODUCT:1]),
    .in           (vertex0_z),
    .out          (depth_start_late)
  );

  lpu_setup_multiplier #(
    .A_WIDTH     (24),
    .B_WIDTH     (15),
    .WIDTH       (37),
    .TREE_STAGES (OUTPUT - PRODUCT - 1)
  ) u_minor_multiplier (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[OUTPUT:PRODUCT+1]),
    .a            (offset_late),
    .b            (slope_q),
    .addend       ({minor_start_late, 13'd0}),
    .product      (minor_product)
  );

  lpu_setup_multiplier #(
    .A_WIDTH     (24),
    .B_WIDTH     (27),
    .WIDTH       (37),
    .TREE_STAGES (OUTPUT - PRODUCT - 1)
  ) u_depth_multiplier (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[OUTPUT:PRODUCT+1]),
    .a            (offset_late),
    .b            (depth_value_q[26:0]),
    .addend       ({3'd0, depth_start_late, 10'd0}),
    .product      (depth_product)
  );

  logic [14:0] slope_late;
  logic [28:0] depth_value_late;

  lpu_setup_delay #(
    .WIDTH (44),
    .DEPTH (OUTPUT - PRODUCT)
  ) u_step_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[OUTPUT:PRODUCT+1]),
    .in           ({slope_q, depth_value_q}),
    .out          ({slope_late, depth_value_late})
  );

  // Format the descriptor
  line_desc_t  line_desc;
  point_desc_t point_desc;
  logic [25:0] z_first;
  assign z_first = depth_product[36] ? 26'd0 : (depth_product[35:34] != 2'd0 ? 26'h3FF_FFFF : depth_product[33:8]);

  always_comb begin
    line_desc.phase_count = phase_count;
    line_desc.phase_bit = phase_bit;
    line_desc.factor_m1 = late_factor;
    line_desc.pattern = union_late.z_or_pattern[15:0];
    line_desc.nrm = normal_quotient[10] ? 10'd1023 : normal_quotient[9:0];
    line_desc.z_step = depth_value_late[26:0];
    line_desc.z_first = z_first;
    line_desc.q1 = union_late.count_y_or_q1[11:0];
    line_desc.q0 = union_late.r_first_or_q0[11:0];
    line_desc.k_full = late_full;
    line_desc.k_skip = late_skip;
    line_desc.width = union_late.width;
    line_desc.slope = slope_late;
    line_desc.m_first = minor_product[36:8];
    line_desc.count = union_late.count;
    line_desc.c_first = union_late.c_first;
    line_desc.negative = union_late.negative;
    line_desc.x_major = union_late.x_major;
    line_desc.antialias = union_late.antialias;
    line_desc.retire1 = tag_late.retire1;
    line_desc.retire0 = 1'b1;
    line_desc.slot1 = tag_late.slot1;
    line_desc.slot0 = tag_late.slot0;
    line_desc.point = 1'b0;

    // A null primitive is an empty line whose fields are all zero but its slots and retire bits
    if (!tag_late.line) begin
      line_desc = '0;
      line_desc.slot0 = tag_late.slot0;
      line_desc.slot1 = tag_late.slot1;
      line_desc.retire0 = 1'b1;
    end
  end

  always_comb begin
    point_desc.zero = '0;
    point_desc.rcp = tag_late.sprite ? depth_value_late : 29'd0;
    point_desc.off_y = {late_factor[3:0], late_skip};
    point_desc.off_x = {late_factor[7:4], late_full};
    point_desc.z = union_late.z_or_pattern;
    point_desc.count_y = union_late.count_y_or_q1;
    point_desc.r_first = union_late.r_first_or_q0;
    point_desc.count_x = union_late.count;
    point_desc.c_first = union_late.c_first;
    point_desc.spare = 1'b0;
    point_desc.origin_lower = tag_late.origin;
    point_desc.sprite = tag_late.sprite;
    point_desc.retire1 = 1'b0;
    point_desc.retire0 = 1'b1;
    point_desc.slot1 = tag_late.slot1;
    point_desc.slot0 = tag_late.slot0;
    point_desc.point = 1'b1;
  end

  assign desc_data = tag_late.point ? 256'(point_desc) : 256'(line_desc);

  assign desc_valid = valid_q[OUTPUT];
  assign idle = !assembly_busy && valid_q == '0;

endmodule
