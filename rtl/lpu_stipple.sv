// Stipple phase

module lpu_stipple #(
  parameter int SKIP_TAP = 12
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Segment, from the stage before the first register
  input  logic        in_valid,
  input  logic        in_line,
  input  logic        in_restart,
  input  logic        in_enable,
  input  logic [16:0] in_full,
  input  logic [16:0] in_skip,
  input  logic [7:0]  in_factor,

  // Skipped columns at the tap register
  output logic [16:0] skip_tap,

  // Descriptor fields, after the last register
  output logic [16:0] out_full,
  output logic [16:0] out_skip,
  output logic [7:0]  out_factor,
  output logic [3:0]  phase_bit,
  output logic [7:0]  phase_count
);

  // The segment length K_full and the skipped columns k_skip are divided by the factor F = factor + 1
  // ahead of the loop, one quotient bit a stage (two in the first, where the remainder is narrow). Only
  // the quotient modulo 16 is kept, since the pattern bit index wraps at 16. The loop is then one add,
  // compare and subtract of the count and a 4-bit add of the bit index.
  localparam int STEPS = 17;
  localparam int FIRST_STEPS = 2;
  localparam int LOOP = STEPS - FIRST_STEPS;
  localparam int LAST = LOOP + 1;

  // The operands pass through alternate stages as their complement, with the last stage true, so that
  // each register loads the inverting output of the one before.
  function automatic bit inverted(input int stage);
    return (LAST - stage) % 2 == 1;
  endfunction

  // Take one restoring step, subtracting F from 2 * remainder + bit where it fits
  function automatic logic [8:0] divide_step(input logic [7:0] remainder, input logic bit_in, input logic [7:0] factor);
    logic [8:0] shifted;
    logic [8:0] reduced;
    logic       fits;

    shifted = {remainder, bit_in};
    reduced = shifted - 9'(factor) - 9'd1;
    fits = shifted > 9'(factor);
    return {fits, fits ? reduced[7:0] : shifted[7:0]};
  endfunction

  // Advance a phase by quotient * F + remainder steps
  function automatic logic [11:0] advance(input logic [3:0] bit_index, input logic [7:0] count, input logic [3:0] quotient,
                                          input logic [7:0] remainder, input logic [7:0] factor);
    logic [8:0] sum;
    logic [8:0] wrapped;
    logic       wrap;

    sum = 9'(count) + 9'(remainder);
    wrapped = sum - 9'(factor) - 9'd1;
    wrap = sum > 9'(factor);
    return {bit_index + quotient + 4'(wrap), wrap ? wrapped[7:0] : sum[7:0]};
  endfunction

  // Track the segments in the stages
  logic [LOOP:0] valid_q;
  logic [LAST:0] stage_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LOOP-1:0], in_valid};
    end
  end

  assign stage_enable = {valid_q, in_valid};

  // Delay the flags
  // The restart flag stays on the free clock, with the carried phase that it clears.
  logic [LOOP:0] restart_q;
  logic          line_late;
  logic          restart_late;
  logic          enable_late;

  lpu_setup_delay #(
    .WIDTH (2),
    .DEPTH (LOOP + 1)
  ) u_flag_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[LOOP:0]),
    .in           ({in_line, in_enable}),
    .out          ({line_late, enable_late})
  );

  always_ff @(posedge clk) begin
    restart_q <= {restart_q[LOOP-1:0], in_restart};
  end

  assign restart_late = restart_q[LOOP];

  // Take the first steps from a zero remainder
  logic [8:0] full_first [FIRST_STEPS];
  logic [8:0] skip_first [FIRST_STEPS];

  always_comb begin
    full_first[0] = divide_step(8'd0, in_full[16], in_factor);
    skip_first[0] = divide_step(8'd0, in_skip[16], in_factor);
    for (int i = 1; i < FIRST_STEPS; i++) begin
      full_first[i] = divide_step(full_first[i-1][7:0], in_full[16-i], in_factor);
      skip_first[i] = divide_step(skip_first[i-1][7:0], in_skip[16-i], in_factor);
    end
  end

  // Register the stages
  logic [16:0] full [LAST+1];
  logic [16:0] skip [LAST+1];
  logic [7:0]  factor [LAST+1];
  logic [7:0]  full_remainder [LOOP+1];
  logic [3:0]  full_quotient [LOOP+1];
  logic [7:0]  skip_remainder [LOOP+1];
  logic [3:0]  skip_quotient [LOOP+1];

  for (genvar s = 0; s <= LAST; s++) begin : stage
    logic        stage_clk;
    logic [16:0] full_q;
    logic [16:0] skip_q;
    logic [7:0]  factor_q;

    // Gate the stage by its valid
    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    if (s == 0) begin : first
      always_ff @(posedge stage_clk) begin
        full_q <= inverted(0) ? ~in_full : in_full;
        skip_q <= inverted(0) ? ~in_skip : in_skip;
        factor_q <= inverted(0) ? ~in_factor : in_factor;
      end
    end else begin : later
      always_ff @(posedge stage_clk) begin
        full_q <= ~stage[s-1].full_q;
        skip_q <= ~stage[s-1].skip_q;
        factor_q <= ~stage[s-1].factor_q;
      end
    end

    // Recover the operands from the stages that hold their complement
    assign full[s] = inverted(s) ? ~full_q : full_q;
    assign skip[s] = inverted(s) ? ~skip_q : skip_q;
    assign factor[s] = inverted(s) ? ~factor_q : factor_q;

    // Keep the division state
    if (s == 0) begin : first_step
      logic [7:0] full_remainder_q;
      logic [3:0] full_quotient_q;
      logic [7:0] skip_remainder_q;
      logic [3:0] skip_quotient_q;

      always_ff @(posedge stage_clk) begin
        full_remainder_q <= full_first[FIRST_STEPS-1][7:0];
        full_quotient_q <= {2'd0, full_first[0][8], full_first[1][8]};
        skip_remainder_q <= skip_first[FIRST_STEPS-1][7:0];
        skip_quotient_q <= {2'd0, skip_first[0][8], skip_first[1][8]};
      end

      assign full_remainder[0] = full_remainder_q;
      assign full_quotient[0] = full_quotient_q;
      assign skip_remainder[0] = skip_remainder_q;
      assign skip_quotient[0] = skip_quotient_q;
    end else if (s <= LOOP) begin : later_step
      logic [8:0] full_next;
      logic [8:0] skip_next;
      logic [7:0] full_remainder_q;
      logic [3:0] full_quotient_q;
      logic [7:0] skip_remainder_q;
      logic [3:0] skip_quotient_q;

      // Take one step a stage
      assign full_next = divide_step(full_remainder[s-1], full[s-1][LOOP-s], factor[s-1]);
      assign skip_next = divide_step(skip_remainder[s-1], skip[s-1][LOOP-s], factor[s-1]);

      always_ff @(posedge stage_clk) begin
        full_remainder_q <= full_next[7:0];
        full_quotient_q <= {full_quotient[s-1][2:0], full_next[8]};
        skip_remainder_q <= skip_next[7:0];
        skip_quotient_q <= {skip_quotient[s-1][2:0], skip_next[8]};
      end

      assign full_remainder[s] = full_remainder_q;
      assign full_quotient[s] = full_quotient_q;
      assign skip_remainder[s] = skip_remainder_q;
      assign skip_quotient[s] = skip_quotient_q;
    end
  end

  // Close the phase loop
  // The carried phase is that at the end of the last segment. A segment that continues the strip starts
  // from it, every other one from zero.
  logic [3:0]  carry_bit_q;
  logic [7:0]  carry_count_q;
  logic [3:0]  start_bit;
  logic [7:0]  start_count;
  logic [11:0] end_phase;
  logic [11:0] first_phase;

  assign start_bit = restart_late ? 4'd0 : carry_bit_q;
  assign start_count = restart_late ? 8'd0 : carry_count_q;
  assign end_phase = advance(start_bit, start_count, full_quotient[LOOP], full_remainder[LOOP], factor[LOOP]);
  assign first_phase = advance(start_bit, start_count, skip_quotient[LOOP], skip_remainder[LOOP], factor[LOOP]);

  always_ff @(posedge clk) begin
    if (valid_q[LOOP] && line_late) begin
      carry_bit_q <= end_phase[11:8];
      carry_count_q <= end_phase[7:0];
    end
  end

  // Advance to the first visible column
  always_ff @(posedge stage[LAST].stage_clk) begin
    phase_bit <= enable_late ? first_phase[11:8] : 4'd0;
    phase_count <= enable_late ? first_phase[7:0] : 8'd0;
  end

  assign skip_tap = skip[SKIP_TAP];
  assign out_full = full[LAST];
  assign out_skip = skip[LAST];
  assign out_factor = factor[LAST];

endmodule
