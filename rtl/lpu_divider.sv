// Pipelined restoring divider

module lpu_divider #(
  parameter int NUMERATOR_WIDTH = 24,
  parameter int FRACTION_WIDTH = 0,
  parameter int DIVISOR_WIDTH = 24,
  parameter int QUOTIENT_WIDTH = 27,
  parameter bit RADIX4 = 1'b1,
  parameter bit INEXACT_FLAG = 1'b1,
  localparam int STAGES = RADIX4 ? (QUOTIENT_WIDTH + 1) / 2 : QUOTIENT_WIDTH
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  input  logic [STAGES-1:0]                        stage_enable,
  input  logic [NUMERATOR_WIDTH-1:0]               numerator,
  input  logic [STAGES-1:0][DIVISOR_WIDTH-1:0]     divisor,
  input  logic [STAGES-1:1][DIVISOR_WIDTH+1:0]     triple,
  output logic [QUOTIENT_WIDTH-1:0]                quotient,
  output logic                                     inexact
);

  // The dividend is numerator * 2^FRACTION_WIDTH and must be below divisor * 2^QUOTIENT_WIDTH. The divisor of
  // each stage comes from a pipeline outside, which dividers by the same divisor share, and so does its triple
  // for the radix-4 stages. A radix-4 divider takes one quotient bit in its first stage and two in every later
  // stage, so QUOTIENT_WIDTH must then be odd.
  localparam int DIVIDEND_WIDTH = NUMERATOR_WIDTH + FRACTION_WIDTH;
  localparam int TOP_WIDTH = DIVIDEND_WIDTH - QUOTIENT_WIDTH;

  // Quotient bits taken up to and including a stage
  function automatic int taken(input int stage);
    if (stage < 0) begin
      return 0;
    end
    return RADIX4 ? 2 * stage + 1 : stage + 1;
  endfunction

  // Remainder width after a stage, bounded by the dividend bits brought down so far
  function automatic int remainder_width(input int stage);
    int width;
    width = TOP_WIDTH + taken(stage);
    return width < DIVISOR_WIDTH ? width : DIVISOR_WIDTH;
  endfunction

  // Numerator bits that later stages still bring down
  function automatic int pending_width(input int stage);
    int width;
    width = QUOTIENT_WIDTH - taken(stage) - FRACTION_WIDTH;
    if (width < 0) begin
      return 0;
    end
    return width < NUMERATOR_WIDTH ? width : NUMERATOR_WIDTH;
  endfunction

  // Quotient and numerator bits pass through alternate stages as their complement, with the last stage true,
  // so that each register loads the inverting output of the one before.
  function automatic bit inverted(input int stage);
    return (STAGES - 1 - stage) % 2 == 1;
  endfunction

  // Top of the dividend, the first partial remainder
  logic [TOP_WIDTH-1:0] top;

  for (genvar b = 0; b < TOP_WIDTH; b++) begin : top_bit
    localparam int POSITION = QUOTIENT_WIDTH + b;
    if (POSITION >= FRACTION_WIDTH) begin : numerator_bit
      assign top[b] = numerator[POSITION-FRACTION_WIDTH];
    end else begin : zero_bit
      assign top[b] = 1'b0;
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int TAKEN_IN = taken(s - 1);
    localparam int TAKEN_OUT = taken(s);
    localparam int BITS = TAKEN_OUT - TAKEN_IN;
    localparam int REMAINDER_IN = s == 0 ? TOP_WIDTH : remainder_width(s - 1);
    localparam int REMAINDER_OUT = remainder_width(s);
    localparam int PENDING_IN = s == 0 ? NUMERATOR_WIDTH : pending_width(s - 1);
    localparam int PENDING_OUT = pending_width(s);
    localparam int PENDING_PORT = PENDING_IN > 0 ? PENDING_IN : 1;
    localparam int SHIFTED = REMAINDER_IN + BITS;
    localparam int COMPARE = (SHIFTED > DIVISOR_WIDTH + 2 ? SHIFTED : DIVISOR_WIDTH + 2) + 1;

    logic [REMAINDER_IN-1:0]  remainder_in;
    logic [PENDING_PORT-1:0]  pending_in;
    logic [DIVISOR_WIDTH-1:0] divisor_in;
    logic [BITS-1:0]          brought;
    logic [SHIFTED-1:0]       shifted;
    logic [REMAINDER_OUT-1:0] remainder_next;
    logic [BITS-1:0]          digit;

    logic [TAKEN_OUT-1:0]     quotient_q;
    logic                     stage_clk;

    // Gate the stage by its valid
    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    // Take the previous stage
    assign divisor_in = divisor[s];

    if (s == 0) begin : first
      assign remainder_in = top;
      assign pending_in = numerator;
    end else begin : later
      assign remainder_in = stage[s-1].carry_register.remainder_q;
      if (PENDING_IN > 0) begin : pending
        logic [PENDING_IN-1:0] pending_q;

        assign pending_q = stage[s-1].pending_register.pending_q;
        assign pending_in = inverted(s - 1) ? ~pending_q : pending_q;
      end else begin : drained
        assign pending_in = '0;
      end
    end

    // Bring down the next dividend bits
    for (genvar b = 0; b < BITS; b++) begin : brought_bit
      localparam int POSITION = QUOTIENT_WIDTH - TAKEN_OUT + b;
      if (POSITION >= FRACTION_WIDTH) begin : numerator_bit
        assign brought[b] = pending_in[POSITION-FRACTION_WIDTH];
      end else begin : zero_bit
        assign brought[b] = 1'b0;
      end
    end

    assign shifted = {remainder_in, brought};

    if (BITS == 1) begin : radix2
      logic [COMPARE-1:0] trial;

      // Subtract the divisor where it fits
      assign trial = COMPARE'(shifted) - COMPARE'(divisor_in);
      assign digit = !trial[COMPARE-1];
      assign remainder_next = digit ? REMAINDER_OUT'(trial) : REMAINDER_OUT'(shifted);
    end else begin : radix4
      logic [DIVISOR_WIDTH+1:0] triple_in;
      logic [COMPARE-1:0]       trial_one;
      logic [COMPARE-1:0]       trial_two;
      logic [COMPARE-1:0]       trial_three;

      assign triple_in = triple[s];

      // Subtract the largest multiple of the divisor that fits
      assign trial_one = COMPARE'(shifted) - COMPARE'(divisor_in);
      assign trial_two = COMPARE'(shifted) - (COMPARE'(divisor_in) << 1);
      assign trial_three = COMPARE'(shifted) - COMPARE'(triple_in);

      always_comb begin
        if (!trial_three[COMPARE-1]) begin
          digit = 2'd3;
          remainder_next = REMAINDER_OUT'(trial_three);
        end else if (!trial_two[COMPARE-1]) begin
          digit = 2'd2;
          remainder_next = REMAINDER_OUT'(trial_two);
        end else if (!trial_one[COMPARE-1]) begin
          digit = 2'd1;
          remainder_next = REMAINDER_OUT'(trial_one);
        end else begin
          digit = 2'd0;
          remainder_next = REMAINDER_OUT'(shifted);
        end
      end
    end

    // Register the stage
    if (s < STAGES - 1) begin : carry_register
      logic [REMAINDER_OUT-1:0] remainder_q;

      always_ff @(posedge stage_clk) begin
        remainder_q <= remainder_next;
      end
    end

    if (s == 0) begin : first_quotient
      always_ff @(posedge stage_clk) begin
        quotient_q <= inverted(s) ? ~digit : digit;
      end
    end else begin : later_quotient
      logic [TAKEN_IN-1:0] quotient_in;

      assign quotient_in = inverted(s - 1) ? ~stage[s-1].quotient_q : stage[s-1].quotient_q;

      always_ff @(posedge stage_clk) begin
        quotient_q <= inverted(s) ? ~{quotient_in, digit} : {quotient_in, digit};
      end
    end

    if (PENDING_OUT > 0) begin : pending_register
      logic [PENDING_OUT-1:0] pending_q;

      always_ff @(posedge stage_clk) begin
        pending_q <= inverted(s) ? ~pending_in[PENDING_OUT-1:0] : pending_in[PENDING_OUT-1:0];
      end
    end

  end

  assign quotient = stage[STAGES-1].quotient_q;

  // Flag a nonzero final remainder
  // The last stage leaves no remainder exactly where its shifted remainder is a multiple of the divisor
  // that the digit takes, so the flag comes from equality compares beside the subtractions.
  if (INEXACT_FLAG) begin : inexact_register
    localparam int LAST = STAGES - 1;
    localparam int WIDTH = DIVISOR_WIDTH + 3;

    logic [WIDTH-1:0] shifted;
    logic [WIDTH-1:0] single;
    logic             exact;

    assign shifted = WIDTH'(stage[LAST].shifted);
    assign single = WIDTH'(divisor[LAST]);
    if (RADIX4) begin : radix4
      assign exact = shifted == '0 || shifted == single || shifted == single << 1 ||
                     shifted == WIDTH'(triple[LAST]);
    end else begin : radix2
      assign exact = shifted == '0 || shifted == single;
    end

    always_ff @(posedge stage[LAST].stage_clk) begin
      inexact <= !exact;
    end
  end else begin : no_inexact
    assign inexact = 1'b0;
  end

endmodule
