// Fragment lane

module lpu_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,

  // Position of the lane's fragment in the word
  input  logic        in_valid,
  input  logic        in_last,
  input  logic        in_null,
  input  logic [2:0]  in_outer,
  input  logic [12:0] in_inner,
  input  logic [2:0]  in_inner_step,
  input  logic        in_rebase,

  // Word values
  input  logic        in_point,
  input  logic        in_x_major,
  input  logic        in_negative,
  input  logic        in_antialias,
  input  logic        in_sprite,
  input  logic        in_origin_lower,
  input  logic [32:0] in_acc0,
  input  logic [32:0] in_acc1,
  input  logic [30:0] in_acc2,
  input  logic [31:0] in_acc3,
  input  logic [32:0] in_step0,
  input  logic [32:0] in_step1,
  input  logic [14:0] in_step2,
  input  logic [14:0] in_step3,
  input  logic        in_z_saturated,
  input  logic [12:0] in_major,
  input  logic [12:0] in_column,
  input  logic [3:0]  in_phase_bit,
  input  logic [7:0]  in_phase_count,
  input  logic [8:0]  in_factor,
  input  logic [10:0] in_factor3,
  input  logic [15:0] in_pattern,
  input  logic [4:0]  in_span_low,
  input  logic [9:0]  in_nrm,
  input  logic [7:0]  in_width,

  // Finished fragment: param, coverage, z, y and x
  output logic        out_valid,
  output logic        out_last,
  output logic [77:0] out_fields,

  output logic        idle
);

  // Quotient bits of the parameter
  localparam int QUOTIENT_BITS = 21;

  // Accumulator plus steps times a small count, as two shifted terms
  function automatic logic [32:0] step_sum(logic [32:0] base, logic [32:0] step, logic [2:0] count);
    logic [32:0] odd_term;
    logic [32:0] even_term;
    odd_term = count[0] ? step : 33'd0;
    even_term = count[2] ? {step[30:0], 2'b00} : (count[1] ? {step[31:0], 1'b0} : 33'd0);
    return base + odd_term + even_term;
  endfunction

  // Non-restoring division step. The partial remainder stays within
  // plus and minus den, so 31 bits hold it exactly.
  function automatic logic [30:0] divide_step(logic [30:0] remainder, logic [30:0] denominator);
    if (remainder[30]) begin
      return {remainder[29:0], 1'b0} + denominator;
    end
    return {remainder[29:0], 1'b0} - denominator;
  endfunction

  // Sprite coordinate from the top bits of its product, limited to 1023
  function automatic logic [9:0] sprite_coordinate(logic [10:0] product_high);
    return (product_high > 11'd1023) ? 10'd1023 : product_high[9:0];
  endfunction

  logic lane_clk;

  // The whole lane stalls with the word pipeline
  lpu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // Stage 1: values at the lane's column and row

  logic        s1_valid;
  logic        s1_last;
  logic        s1_null;
  logic        s1_point;
  logic        s1_x_major;
  logic        s1_antialias;
  logic        s1_sprite;
  logic        s1_origin_lower;
  logic        s1_z_saturated;
  logic        s1_z_falling;
  logic [32:0] s1_value0;
  logic [32:2] s1_value1;
  logic [30:0] s1_value2;
  logic [30:0] s1_value3;
  logic [12:0] s1_major;
  logic [12:0] s1_cross;
  logic [3:0]  s1_phase_bit;
  logic [2:0]  s1_phase_wraps;
  logic [15:0] s1_pattern;
  logic [9:0]  s1_nrm;
  logic [7:0]  s1_width;

  logic [32:0] step_value1;
  logic [32:0] step_value2;
  logic [32:0] step_value3;
  logic [8:0]  phase_total;
  logic [2:0]  phase_wraps;
  logic [5:0]  span_offset;

  assign step_value1 = step_sum(in_rebase ? 33'(in_acc3) : in_acc1, in_step1, in_inner_step);
  assign step_value2 = step_sum(33'(in_acc2), {{18{in_step2[14]}}, in_step2}, in_outer);
  assign step_value3 = step_sum(33'(in_acc3), {{18{in_step3[14]}}, in_step3}, in_outer);
  assign span_offset = 6'(in_inner[4:0]) - 6'(in_span_low);

  // Count the pattern steps that wrap the repeat count over the lane's columns
  assign phase_total = 9'(in_phase_count) + 9'(in_outer);
  assign phase_wraps = 3'(11'(phase_total) >= 11'(in_factor))
                     + 3'(11'(phase_total) >= {1'b0, in_factor, 1'b0})
                     + 3'(11'(phase_total) >= in_factor3)
                     + 3'(12'(phase_total) >= {1'b0, in_factor, 2'b00});

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    s1_last <= in_last;
    s1_null <= in_null;
    s1_point <= in_point;
    s1_x_major <= in_x_major;
    s1_antialias <= in_antialias;
    s1_sprite <= in_sprite;
    s1_origin_lower <= in_origin_lower;
    s1_z_saturated <= in_z_saturated;
    s1_z_falling <= in_step1[32];
    s1_value0 <= step_sum(in_acc0, in_step0, in_outer);
    s1_value1 <= step_value1[32:2];
    s1_value2 <= step_value2[30:0];
    s1_value3 <= step_value3[30:0];
    s1_major <= in_negative ? in_major - 13'(in_outer) : in_major + 13'(in_outer);
    s1_cross <= in_point ? in_column + in_inner : {{7{span_offset[5]}}, span_offset};
    s1_phase_bit <= in_phase_bit;
    s1_phase_wraps <= phase_wraps;
    s1_pattern <= in_pattern;
    s1_nrm <= in_nrm;
    s1_width <= in_width;
  end

  // Stage 2: row, clipping, distance, depth, stipple and sprite s and t

  logic        s2_valid;
  logic        s2_last;
  logic        s2_null;
  logic        s2_antialias;
  logic        s2_stipple;
  logic [12:0] s2_x;
  logic [12:0] s2_y;
  logic [23:0] s2_z;
  logic [16:0] s2_distance;
  logic [9:0]  s2_nrm;
  logic [7:0]  s2_width;
  logic [30:0] s2_numerator;
  logic [30:0] s2_denominator;

  logic [19:0] minor;
  logic        clipped;
  logic [19:0] distance_up;
  logic [19:0] distance_down;
  logic [30:0] line_depth;
  logic [23:0] depth;
  logic [9:0]  sprite_s;
  logic [9:0]  sprite_t;
  logic [19:0] point_param;
  logic [3:0]  stipple_index;

  // Row of the fragment and its clip against the screen
  assign minor = s1_value0[32:13] + {{14{s1_cross[5]}}, s1_cross[5:0]};
  assign clipped = ~s1_point & (minor[19] | (minor[18:13] != 6'd0));

  // Minor distance of the pixel center from the line, both signs at once
  assign distance_up = {s1_cross[6:0], 13'd0} + 20'd4096 - 20'(s1_value0[12:0]);
  assign distance_down = 20'(s1_value0[12:0]) - 20'd4096 - {s1_cross[6:0], 13'd0};

  // Depth, held at its clamp once the walk left the range
  assign line_depth = s1_value1;

  always_comb begin
    if (s1_z_saturated) begin
      depth = s1_z_falling ? 24'd0 : 24'hFF_FFFF;
    end else if (line_depth[30]) begin
      depth = 24'd0;
    end else if (line_depth[29:24] != 6'd0) begin
      depth = 24'hFF_FFFF;
    end else begin
      depth = line_depth[23:0];
    end
  end

  // Sprite coordinates
  assign sprite_s = sprite_coordinate(s1_value1[32:22]);
  assign sprite_t = s1_origin_lower ? 10'd1023 - sprite_coordinate(s1_value0[32:22]) : sprite_coordinate(s1_value0[32:22]);
  assign point_param = s1_sprite ? {sprite_t, sprite_s} : 20'd0;

  assign stipple_index = s1_phase_bit + 4'(s1_phase_wraps);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & (~clipped | s1_last);
    end
  end

  // A point's parameter passes the divider as {t, s} over 2^20
  always_ff @(posedge lane_clk) begin
    s2_last <= s1_last;
    s2_null <= s1_null | (clipped & s1_last);
    s2_antialias <= s1_antialias;
    s2_stipple <= s1_point | s1_pattern[stipple_index];
    if (s1_point) begin
      s2_x <= s1_cross;
      s2_y <= s1_major;
      s2_z <= s1_value2[23:0];
      s2_numerator <= 31'(point_param);
      s2_denominator <= 31'(1) << 20;
    end else begin
      s2_x <= s1_x_major ? s1_major : minor[12:0];
      s2_y <= s1_x_major ? minor[12:0] : s1_major;
      s2_z <= depth;
      s2_numerator <= s1_value2;
      s2_denominator <= s1_value3;
    end
    s2_distance <= distance_up[19] ? distance_down[16:0] : distance_up[16:0];
    s2_nrm <= s1_nrm;
    s2_width <= s1_width;
  end

  // Divider, one quotient bit a stage, with coverage in its first stages

  logic [30:0] d0_remainder;
  logic [30:0] d0_denominator;
  logic        d0_quotient;
  logic        d0_valid;
  logic        d0_last;
  logic        d0_null;
  logic        d0_antialias;
  logic        d0_stipple;
  logic [12:0] d0_x;
  logic [12:0] d0_y;
  logic [23:0] d0_z;
  logic [26:0] d0_product;
  logic [7:0]  d0_width;

  logic [30:0] first_remainder;

  assign first_remainder = s2_numerator - s2_denominator;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= s2_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    d0_remainder <= first_remainder;
    d0_denominator <= s2_null ? 31'd0 : s2_denominator;
    d0_quotient <= ~first_remainder[30];
    d0_last <= s2_last;
    d0_null <= s2_null;
    d0_antialias <= s2_antialias;
    d0_stipple <= s2_stipple;
    d0_x <= s2_x;
    d0_y <= s2_y;
    d0_z <= s2_z;
    d0_product <= 27'(s2_distance) * 27'(s2_nrm);
    d0_width <= s2_width;
  end

  // Coverage from half the width plus half a pixel, less the weighted distance
  logic [30:0] d1_remainder;
  logic [30:0] d1_denominator;
  logic [1:0]  d1_quotient;
  logic        d1_valid;
  logic        d1_last;
  logic [57:0] d1_fields;

  logic [30:0] second_remainder;
  logic [27:0] coverage_sum;
  logic [7:0]  coverage;

  assign second_remainder = divide_step(d0_remainder, d0_denominator);
  assign coverage_sum = {1'b0, 9'(d0_width) + 9'd16, 18'd0} - 28'(d0_product);

  always_comb begin
    if (!d0_stipple) begin
      coverage = 8'd0;
    end else if (!d0_antialias) begin
      coverage = 8'd255;
    end else if (coverage_sum[27]) begin
      coverage = 8'd0;
    end else if (coverage_sum[26:23] != 4'd0) begin
      coverage = 8'd255;
    end else begin
      coverage = coverage_sum[22:15];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= d0_valid;
    end
  end

  // A null record sends zero fields, and its zero den gives a zero param
  always_ff @(posedge lane_clk) begin
    d1_remainder <= second_remainder;
    d1_denominator <= d0_denominator;
    d1_quotient <= {d0_quotient, ~second_remainder[30]};
    d1_last <= d0_last;
    d1_fields <= d0_null ? 58'd0 : {coverage, d0_z, d0_y, d0_x};
  end

  // Plain division stages
  localparam int FIRST_PLAIN = 2;
  localparam int LAST_PLAIN = QUOTIENT_BITS - 2;

  for (genvar stage = FIRST_PLAIN; stage <= LAST_PLAIN; stage++) begin : g_divide
    logic [30:0]    remainder;
    logic [30:0]    denominator;
    logic [stage:0] quotient;
    logic           valid;
    logic           last;
    logic [57:0]    fields;

    logic [30:0]      previous_remainder;
    logic [30:0]      previous_denominator;
    logic [stage-1:0] previous_quotient;
    logic             previous_valid;
    logic             previous_last;
    logic [57:0]      previous_fields;
    logic [30:0]      next_remainder;

    if (stage == FIRST_PLAIN) begin : g_from_coverage
      assign previous_remainder = d1_remainder;
      assign previous_denominator = d1_denominator;
      assign previous_quotient = d1_quotient;
      assign previous_valid = d1_valid;
      assign previous_last = d1_last;
      assign previous_fields = d1_fields;
    end else begin : g_from_stage
      assign previous_remainder = g_divide[stage-1].remainder;
      assign previous_denominator = g_divide[stage-1].denominator;
      assign previous_quotient = g_divide[stage-1].quotient;
      assign previous_valid = g_divide[stage-1].valid;
      assign previous_last = g_divide[stage-1].last;
      assign previous_fields = g_divide[stage-1].fields;
    end

    assign next_remainder = divide_step(previous_remainder, previous_denominator);

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= previous_valid;
      end
    end

    always_ff @(posedge lane_clk) begin
      remainder <= next_remainder;
      denominator <= previous_denominator;
      quotient <= {previous_quotient, ~next_remainder[30]};
      last <= previous_last;
      fields <= previous_fields;
    end
  end

  // Last quotient bit and the parameter

  logic [30:0]              final_remainder;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic                     no_param;
  logic [19:0]              param;

  assign final_remainder = divide_step(g_divide[LAST_PLAIN].remainder, g_divide[LAST_PLAIN].denominator);
  assign quotient = {g_divide[LAST_PLAIN].quotient, ~final_remainder[30]};
  assign no_param = g_divide[LAST_PLAIN].denominator == 31'd0;

  // The quotient reaches 2^20 only when num equals den
  always_comb begin
    if (no_param) begin
      param = 20'd0;
    end else if (quotient[20]) begin
      param = 20'hF_FFFF;
    end else begin
      param = quotient[19:0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= g_divide[LAST_PLAIN].valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    out_last <= g_divide[LAST_PLAIN].last;
    out_fields <= {param, g_divide[LAST_PLAIN].fields};
  end

  // Idle with no valid stage
  logic [LAST_PLAIN:FIRST_PLAIN] plain_valid;

  for (genvar stage = FIRST_PLAIN; stage <= LAST_PLAIN; stage++) begin : g_idle
    assign plain_valid[stage] = g_divide[stage].valid;
  end

  assign idle = ~s1_valid & ~s2_valid & ~d0_valid & ~d1_valid & (plain_valid == '0) & ~out_valid;

endmodule
