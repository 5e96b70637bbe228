// Footprint walker

module lpu_walker
  import lpu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 advance,

  // Descriptors from the setup queue
  input  logic                 desc_valid,
  input  logic [255:0]         desc_data,
  output logic                 desc_take,

  // Word fields for the output records
  output logic [6:0]           word_slot0,
  output logic [6:0]           word_slot1,
  output logic                 word_point,
  output logic                 word_retire0,
  output logic                 word_retire1,

  // Word values common to the lanes
  output logic                 word_x_major,
  output logic                 word_negative,
  output logic                 word_antialias,
  output logic                 word_sprite,
  output logic                 word_origin_lower,
  output logic [32:0]          word_acc0,
  output logic [32:0]          word_acc1,
  output logic [30:0]          word_acc2,
  output logic [31:0]          word_acc3,
  output logic [32:0]          word_step0,
  output logic [32:0]          word_step1,
  output logic [14:0]          word_step2,
  output logic [14:0]          word_step3,
  output logic                 word_z_saturated,
  output logic [12:0]          word_major,
  output logic [12:0]          word_column,
  output logic [3:0]           word_phase_bit,
  output logic [7:0]           word_phase_count,
  output logic [8:0]           word_factor,
  output logic [10:0]          word_factor3,
  output logic [15:0]          word_pattern,
  output logic [4:0]           word_span_low,
  output logic [9:0]           word_nrm,
  output logic [7:0]           word_width,

  // Lane positions
  output logic [LANES-1:0]     lane_valid,
  output logic [LANES-1:0]     lane_last,
  output logic [LANES-1:0]     lane_null,
  output logic [3*LANES-1:0]   lane_outer,
  output logic [13*LANES-1:0]  lane_inner,
  output logic [3*LANES-1:0]   lane_inner_step,
  output logic [LANES-1:0]     lane_rebase,

  output logic                 idle
);

  // Offsets up to LANES must fit three bits
  localparam int MAX_LANES = 5;

  // Accumulator plus steps times a small count, as two shifted terms
  function automatic logic [32:0] step_sum(logic [32:0] base, logic [32:0] step, logic [2:0] count);
    logic [32:0] odd_term;
    logic [32:0] even_term;
    odd_term = count[0] ? step : 33'd0;
    even_term = count[2] ? {step[30:0], 2'b00} : (count[1] ? {step[31:0], 1'b0} : 33'd0);
    return base + odd_term + even_term;
  endfunction

  // Multiple of the stipple repeat factor
  function automatic logic [11:0] factor_multiple(logic [8:0] factor, logic [10:0] factor3, logic [11:0] factor5,
                                                  int multiple);
    case (multiple)
      1: return 12'(factor);
      2: return {2'b00, factor, 1'b0};
      3: return 12'(factor3);
      4: return {1'b0, factor, 2'b00};
      default: return factor5;
    endcase
  endfunction

  // Small quotient and remainder of a lane offset by the inner count, as a
  // table of the offset and the inner count limited to seven
  function automatic logic [5:0] divide_entry(int index);
    int offset;
    int divisor;
    offset = index % 8;
    divisor = index / 8;
    if (divisor == 0) begin
      return 6'd0;
    end
    return {3'(offset / divisor), 3'(offset % divisor)};
  endfunction

  function automatic logic [5:0] small_divide(logic [2:0] offset, logic [2:0] divisor);
    logic [5:0] table_value;
    table_value = 6'd0;
    for (int index = 0; index < 64; index++) begin
      if ({divisor, offset} == 6'(index)) begin
        table_value = divide_entry(index);
      end
    end
    return table_value;
  endfunction

  // Whether outer * inner_count + inner fragments are at most limit
  function automatic logic remaining_at_most(logic [13:0] outer, logic [13:0] inner_count, logic [13:0] inner,
                                             int limit);
    logic       bounded;
    logic [8:0] total;
    bounded = (32'(outer) < limit) & (32'(inner) <= limit) & ((outer == 14'd0) | (32'(inner_count) < limit));
    total = 9'(outer[3:0] * inner_count[3:0]) + 9'(inner[3:0]);
    return bounded & (32'(total) <= limit);
  endfunction

  line_desc_t  line;
  point_desc_t point;

  assign line = line_desc_t'(desc_data);
  assign point = point_desc_t'(desc_data);

  // Decode pipeline

  logic a_valid;
  logic b_valid;
  logic a_load;
  logic b_load;
  logic b_ready;
  logic a_clk;
  logic b_clk;

  // Decode of the descriptor
  logic [4:0]  aliased_width;
  logic [4:0]  half_span;
  logic [4:0]  span;
  logic [4:0]  span_low;
  logic [13:0] inner_count;
  logic [13:0] outer_count;
  logic        empty;
  logic [17:0] column_pair;

  assign aliased_width = ((5'((9'(line.width) + 9'd8) >> 4)) == 5'd0) ? 5'd1 : 5'((9'(line.width) + 9'd8) >> 4);
  assign half_span = 5'(((10'(line.width) * 10'd3 + 10'd63) >> 6) + 10'd1);
  assign span = line.antialias ? {half_span[3:0], 1'b1} : aliased_width;
  assign span_low = line.antialias ? half_span : {1'b0, 4'((aliased_width - 5'd1) >> 1)};

  assign inner_count = line.point ? point.count_x : 14'(span);
  assign outer_count = line.point ? point.count_y : line.count;
  assign empty = (inner_count == 14'd0) | (outer_count == 14'd0);

  // Column terms of the perspective pair, u0 = 2 k_skip + 1 and D - u0
  assign column_pair = {line.k_full, 1'b0} - {line.k_skip, 1'b1};

  // Stage A registers
  logic        a_point;
  logic        a_empty;
  logic [6:0]  a_slot0;
  logic [6:0]  a_slot1;
  logic        a_retire0;
  logic        a_retire1;
  logic        a_x_major;
  logic        a_negative;
  logic        a_antialias;
  logic        a_sprite;
  logic        a_origin_lower;
  logic [13:0] a_inner_count;
  logic [13:0] a_outer_rem;
  logic [20:0] a_operand0;
  logic [28:0] a_multiplier0;
  logic [20:0] a_operand1;
  logic [28:0] a_multiplier1;
  logic [28:0] a_m_first;
  logic [25:0] a_z_first;
  logic [23:0] a_point_z;
  logic [32:0] a_step0;
  logic [32:0] a_step1;
  logic [14:0] a_step2;
  logic [14:0] a_step3;
  logic [12:0] a_major;
  logic [12:0] a_column;
  logic [3:0]  a_phase_bit;
  logic [7:0]  a_phase_count;
  logic [8:0]  a_factor;
  logic [15:0] a_pattern;
  logic [4:0]  a_span_low;
  logic [9:0]  a_nrm;
  logic [7:0]  a_width;

  // Stage B registers
  logic        b_point;
  logic        b_empty;
  logic [6:0]  b_slot0;
  logic [6:0]  b_slot1;
  logic        b_retire0;
  logic        b_retire1;
  logic        b_x_major;
  logic        b_negative;
  logic        b_antialias;
  logic        b_sprite;
  logic        b_origin_lower;
  logic [13:0] b_inner_count;
  logic [13:0] b_outer_rem;
  logic [13:0] b_inner_excess;
  logic        b_single_word;
  logic [32:0] b_low0;
  logic [25:0] b_middle0;
  logic [18:0] b_high0;
  logic [32:0] b_low1;
  logic [25:0] b_middle1;
  logic [18:0] b_high1;
  logic [28:0] b_m_first;
  logic [25:0] b_z_first;
  logic [23:0] b_point_z;
  logic [32:0] b_step0;
  logic [32:0] b_step1;
  logic [14:0] b_step2;
  logic [14:0] b_step3;
  logic [12:0] b_major;
  logic [12:0] b_column;
  logic [3:0]  b_phase_bit;
  logic [7:0]  b_phase_count;
  logic [8:0]  b_factor;
  logic [10:0] b_factor3;
  logic [11:0] b_factor5;
  logic [15:0] b_pattern;
  logic [4:0]  b_span_low;
  logic [9:0]  b_nrm;
  logic [7:0]  b_width;

  // Collapse bubbles, so a stage loads when the one after it moves or is empty
  assign b_load = ~b_valid | b_ready;
  assign a_load = ~a_valid | b_load;
  assign desc_take = advance & a_load & desc_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (advance) begin
      if (a_load) begin
        a_valid <= desc_valid;
      end
      if (b_load) begin
        b_valid <= a_valid;
      end
    end
  end

  lpu_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (advance & a_load & desc_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (a_clk)
  );

  lpu_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (advance & b_load & a_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (b_clk)
  );

  // Stage A: walk sizes, steps and the operands of the two products. Lines
  // multiply u0 by q1 and D - u0 by q0, points the row and column offsets by
  // rcp. An empty primitive walks one null record.
  always_ff @(posedge a_clk) begin
    a_point <= line.point;
    a_empty <= empty;
    a_slot0 <= line.slot0;
    a_slot1 <= line.slot1;
    a_retire0 <= line.retire0;
    a_retire1 <= line.retire1;
    a_x_major <= line.x_major;
    a_negative <= ~line.point & line.negative;
    a_antialias <= ~line.point & line.antialias;
    a_sprite <= line.point & point.sprite;
    a_origin_lower <= point.origin_lower;
    a_inner_count <= empty ? 14'd1 : inner_count;
    a_outer_rem <= empty ? 14'd0 : outer_count - 14'd1;
    if (line.point) begin
      a_operand0 <= point.off_y;
      a_multiplier0 <= point.rcp;
      a_operand1 <= point.off_x;
      a_multiplier1 <= point.rcp;
      a_step0 <= {point.rcp[24:0], 8'd0};
      a_step1 <= {point.rcp[24:0], 8'd0};
      a_step2 <= '0;
      a_step3 <= '0;
      a_major <= point.r_first;
    end else begin
      a_operand0 <= {3'b000, line.k_skip, 1'b1};
      a_multiplier0 <= 29'(line.q1);
      a_operand1 <= {3'b000, column_pair};
      a_multiplier1 <= 29'(line.q0);
      a_step0 <= {{18{line.slope[14]}}, line.slope};
      a_step1 <= {{6{line.z_step[26]}}, line.z_step};
      a_step2 <= {2'b00, line.q1, 1'b0};
      a_step3 <= {{2{1'b0}}, line.q1, 1'b0} - {{2{1'b0}}, line.q0, 1'b0};
      a_major <= line.c_first;
    end
    a_m_first <= line.m_first;
    a_z_first <= line.z_first;
    a_point_z <= point.z;
    a_column <= point.c_first;
    a_phase_bit <= line.phase_bit;
    a_phase_count <= line.phase_count;
    a_factor <= 9'(line.factor_m1) + 9'd1;
    a_pattern <= line.pattern;
    a_span_low <= span_low;
    a_nrm <= line.nrm;
    a_width <= line.width;
  end

  // Stage B: partial products of seven operand bits, each kept to the 33
  // bits that the sums need
  always_ff @(posedge b_clk) begin
    b_point <= a_point;
    b_empty <= a_empty;
    b_slot0 <= a_slot0;
    b_slot1 <= a_slot1;
    b_retire0 <= a_retire0;
    b_retire1 <= a_retire1;
    b_x_major <= a_x_major;
    b_negative <= a_negative;
    b_antialias <= a_antialias;
    b_sprite <= a_sprite;
    b_origin_lower <= a_origin_lower;
    b_inner_count <= a_inner_count;
    b_outer_rem <= a_outer_rem;
    b_inner_excess <= a_inner_count - 14'(LANES);
    b_single_word <= remaining_at_most(a_outer_rem, a_inner_count, a_inner_count, LANES);
    b_low0 <= 33'(a_operand0[6:0]) * 33'(a_multiplier0);
    b_middle0 <= 26'(a_operand0[13:7]) * 26'(a_multiplier0);
    b_high0 <= 19'(a_operand0[20:14]) * 19'(a_multiplier0);
    b_low1 <= 33'(a_operand1[6:0]) * 33'(a_multiplier1);
    b_middle1 <= 26'(a_operand1[13:7]) * 26'(a_multiplier1);
    b_high1 <= 19'(a_operand1[20:14]) * 19'(a_multiplier1);
    b_m_first <= a_m_first;
    b_z_first <= a_z_first;
    b_point_z <= a_point_z;
    b_step0 <= a_step0;
    b_step1 <= a_step1;
    b_step2 <= a_step2;
    b_step3 <= a_step3;
    b_major <= a_major;
    b_column <= a_column;
    b_phase_bit <= a_phase_bit;
    b_phase_count <= a_phase_count;
    b_factor <= a_factor;
    b_factor3 <= 11'(a_factor) + {1'b0, a_factor, 1'b0};
    b_factor5 <= 12'(a_factor) + {1'b0, a_factor, 2'b00};
    b_pattern <= a_pattern;
    b_span_low <= a_span_low;
    b_nrm <= a_nrm;
    b_width <= a_width;
  end

  // Products and start values, formed as the walk loads the primitive. The
  // line's den is num plus (D - u0) q0. The point's s at the first column
  // also serves as the base of every row.
  logic [32:0] product0;
  logic [32:0] product1;
  logic [30:0] denominator;

  assign product0 = b_low0 + {b_middle0, 7'd0} + {b_high0, 14'd0};
  assign product1 = b_low1 + {b_middle1, 7'd0} + {b_high1, 14'd0};
  assign denominator = b_low0[30:0] + {b_middle0[23:0], 7'd0} + {b_high0[16:0], 14'd0}
                     + b_low1[30:0] + {b_middle1[23:0], 7'd0} + {b_high1[16:0], 14'd0};

  // Primitive in progress and its word counters

  logic        w_valid;
  logic        w_first;
  logic        w_final;
  logic [12:0] w_inner;
  logic [13:0] w_inner_rem;
  logic [13:0] w_outer_rem;
  logic        w_load;
  logic        w_clk;

  logic        w_point;
  logic        w_empty;
  logic [6:0]  w_slot0;
  logic [6:0]  w_slot1;
  logic        w_retire0;
  logic        w_retire1;
  logic        w_x_major;
  logic        w_negative;
  logic        w_antialias;
  logic        w_sprite;
  logic        w_origin_lower;
  logic [13:0] w_inner_count;
  logic [2:0]  w_inner_small;
  logic [13:0] w_inner_excess;
  logic [32:0] w_acc0;
  logic [32:0] w_acc1;
  logic [30:0] w_acc2;
  logic [31:0] w_acc3;
  logic [32:0] w_step0;
  logic [32:0] w_step1;
  logic [14:0] w_step2;
  logic [14:0] w_step3;
  logic [12:0] w_major;
  logic [12:0] w_column;
  logic [3:0]  w_phase_bit;
  logic [7:0]  w_phase_count;
  logic [8:0]  w_factor;
  logic [10:0] w_factor3;
  logic [11:0] w_factor5;
  logic [15:0] w_pattern;
  logic [4:0]  w_span_low;
  logic [9:0]  w_nrm;
  logic [7:0]  w_width;

  assign b_ready = ~w_valid | w_final;
  assign w_load = b_ready & b_valid;

  lpu_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (advance & w_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_point <= b_point;
    w_empty <= b_empty;
    w_slot0 <= b_slot0;
    w_slot1 <= b_slot1;
    w_retire0 <= b_retire0;
    w_retire1 <= b_retire1;
    w_x_major <= b_x_major;
    w_negative <= b_negative;
    w_antialias <= b_antialias;
    w_sprite <= b_sprite;
    w_origin_lower <= b_origin_lower;
    w_inner_count <= b_inner_count;
    w_inner_small <= (b_inner_count > 14'd7) ? 3'd7 : b_inner_count[2:0];
    w_inner_excess <= b_inner_excess;
    if (b_point) begin
      w_acc0 <= product0;
      w_acc1 <= product1;
      w_acc2 <= 31'(b_point_z);
      w_acc3 <= product1[31:0];
    end else begin
      w_acc0 <= {{4{b_m_first[28]}}, b_m_first};
      w_acc1 <= 33'(b_z_first);
      w_acc2 <= product0[30:0];
      w_acc3 <= 32'(denominator);
    end
    w_step0 <= b_step0;
    w_step1 <= b_step1;
    w_step2 <= b_step2;
    w_step3 <= b_step3;
    w_major <= b_major;
    w_column <= b_column;
    w_phase_bit <= b_phase_bit;
    w_phase_count <= b_phase_count;
    w_factor <= b_factor;
    w_factor3 <= b_factor3;
    w_factor5 <= b_factor5;
    w_pattern <= b_pattern;
    w_span_low <= b_span_low;
    w_nrm <= b_nrm;
    w_width <= b_width;
  end

  // Positions of the word's lanes and of the next word. A lane past the end
  // of the current inner run wraps into later runs, more than once when a
  // run holds fewer than LANES fragments.
  logic [2:0]  position_outer [LANES+1];
  logic [12:0] position_inner [LANES+1];
  logic [LANES:0] position_inside;

  always_comb begin
    for (int lane = 0; lane <= LANES; lane++) begin
      logic [5:0] wrapped;
      wrapped = small_divide(3'(lane) - w_inner_rem[2:0], w_inner_small);
      if (w_inner_rem > 14'(lane)) begin
        position_outer[lane] = 3'd0;
        position_inner[lane] = w_inner + 13'(lane);
      end else begin
        position_outer[lane] = wrapped[5:3] + 3'd1;
        position_inner[lane] = 13'(wrapped[2:0]);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      position_inside[lane] = 14'(position_outer[lane]) <= w_outer_rem;
    end
    position_inside[LANES] = 1'b0;
  end

  // Counters of the next word
  logic [2:0]  advance_outer;
  logic [13:0] next_inner_rem;
  logic        next_final;

  assign advance_outer = position_outer[LANES];
  assign next_final = remaining_at_most(w_outer_rem, w_inner_count, w_inner_rem, 2 * LANES);

  always_comb begin
    if (advance_outer == 3'd0) begin
      next_inner_rem = w_inner_rem - 14'(LANES);
    end else if (w_inner_count > 14'(LANES)) begin
      next_inner_rem = w_inner_rem + w_inner_excess;
    end else begin
      next_inner_rem = 14'(w_inner_small - position_inner[LANES][2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else if (advance) begin
      if (b_ready) begin
        w_valid <= b_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (b_ready) begin
        w_first <= 1'b1;
        w_final <= b_single_word;
        w_inner <= 13'd0;
        w_inner_rem <= b_inner_count;
        w_outer_rem <= b_outer_rem;
      end else begin
        w_first <= 1'b0;
        w_final <= next_final;
        w_inner <= position_inner[LANES];
        w_inner_rem <= next_inner_rem;
        w_outer_rem <= w_outer_rem - 14'(advance_outer);
      end
    end
  end

  // Word register to the lanes

  logic       out_clk;
  logic [2:0] out_advance;
  logic [2:0] out_advance_inner;
  logic       out_rebase;

  // Lane flags of the word
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      lane_last <= '0;
      lane_null <= '0;
    end else if (advance) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_valid[lane] <= w_valid & position_inside[lane];
        lane_last[lane] <= w_valid & w_final & position_inside[lane] & ~position_inside[lane+1];
        lane_null[lane] <= w_valid & w_empty & (lane == 0);
      end
    end
  end

  // The word's data loads only with a primitive to walk
  lpu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (advance & w_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // Step the accumulators from the previous word of the primitive. The depth
  // is held at its clamp once an earlier column left the range, because the
  // accumulator may wrap after that.
  logic [32:0] step_acc0;
  logic [32:0] step_acc1;
  logic [32:0] step_acc2;
  logic [32:0] step_acc3;
  logic [11:0] phase_total;
  logic [2:0]  phase_wraps;
  logic [7:0]  phase_rest;
  logic        depth_outside;

  assign step_acc0 = step_sum(word_acc0, word_step0, out_advance);
  assign step_acc1 = step_sum(out_rebase ? 33'(word_acc3) : word_acc1, word_step1, out_advance_inner);
  assign step_acc2 = step_sum(33'(word_acc2), {{18{word_step2[14]}}, word_step2}, out_advance);
  assign step_acc3 = step_sum(33'(word_acc3), {{18{word_step3[14]}}, word_step3}, out_advance);
  assign depth_outside = ~word_point & (word_acc1[32:26] != 7'd0);

  // Step the stipple phase by the columns that the word advanced
  always_comb begin
    phase_total = 12'(word_phase_count) + 12'(out_advance);
    phase_wraps = 3'd0;
    phase_rest = word_phase_count + 8'(out_advance);
    for (int multiple = 1; multiple <= LANES; multiple++) begin
      if (phase_total >= factor_multiple(w_factor, w_factor3, w_factor5, multiple)) begin
        phase_wraps = 3'(multiple);
        phase_rest = 8'(phase_total - factor_multiple(w_factor, w_factor3, w_factor5, multiple));
      end
    end
  end

  always_ff @(posedge out_clk) begin
    word_slot0 <= w_slot0;
    word_slot1 <= w_slot1;
    word_point <= w_point;
    word_retire0 <= w_retire0;
    word_retire1 <= w_retire1;
    word_x_major <= w_x_major;
    word_negative <= w_negative;
    word_antialias <= w_antialias;
    word_sprite <= w_sprite;
    word_origin_lower <= w_origin_lower;
    word_step0 <= w_step0;
    word_step1 <= w_step1;
    word_step2 <= w_step2;
    word_step3 <= w_step3;
    word_column <= w_column;
    word_factor <= w_factor;
    word_factor3 <= w_factor3;
    word_pattern <= w_pattern;
    word_span_low <= w_span_low;
    word_nrm <= w_nrm;
    word_width <= w_width;
    if (w_first) begin
      word_acc0 <= w_acc0;
      word_acc1 <= w_acc1;
      word_acc2 <= w_acc2;
      word_acc3 <= w_acc3;
      word_z_saturated <= 1'b0;
      word_major <= w_major;
      word_phase_bit <= w_phase_bit;
      word_phase_count <= w_phase_count;
    end else begin
      word_acc0 <= step_acc0;
      word_acc1 <= step_acc1;
      word_acc2 <= step_acc2[30:0];
      word_acc3 <= step_acc3[31:0];
      word_z_saturated <= word_z_saturated | depth_outside;
      word_major <= w_negative ? word_major - 13'(out_advance) : word_major + 13'(out_advance);
      word_phase_bit <= word_phase_bit + 4'(phase_wraps);
      word_phase_count <= phase_rest;
    end

    // Advance to the next word, by outer runs and along the inner run
    out_advance <= advance_outer;
    if (w_point) begin
      out_advance_inner <= (advance_outer == 3'd0) ? 3'(LANES) : position_inner[LANES][2:0];
      out_rebase <= advance_outer != 3'd0;
    end else begin
      out_advance_inner <= advance_outer;
      out_rebase <= 1'b0;
    end

    // Lane positions; a point's s steps along the row, from the row start
    // once the lane has wrapped
    for (int lane = 0; lane < LANES; lane++) begin
      lane_outer[3*lane +: 3] <= position_outer[lane];
      lane_inner[13*lane +: 13] <= position_inner[lane];
      if (w_point) begin
        lane_inner_step[3*lane +: 3] <= (position_outer[lane] == 3'd0) ? 3'(lane) : position_inner[lane][2:0];
        lane_rebase[lane] <= position_outer[lane] != 3'd0;
      end else begin
        lane_inner_step[3*lane +: 3] <= position_outer[lane];
        lane_rebase[lane] <= 1'b0;
      end
    end
  end

  assign idle = ~a_valid & ~b_valid & ~w_valid & (lane_valid == '0);

  // Sizes that the offsets can carry
  lanes_in_range: assert property (@(posedge clk) (LANES >= 2) && (LANES <= MAX_LANES));

endmodule
