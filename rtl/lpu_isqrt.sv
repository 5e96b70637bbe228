// Pipelined integer square root

module lpu_isqrt #(
  parameter int ROOT_WIDTH = 25,
  localparam int STAGES = (ROOT_WIDTH - 1) / 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [STAGES-1:0]       stage_enable,
  input  logic [2*ROOT_WIDTH-1:0] radicand,
  output logic [ROOT_WIDTH-1:0]   root
);

  // The first stage takes three root bits (one radix-2 and one radix-4 step on the narrow top of the
  // radicand), every later stage two, so ROOT_WIDTH must be odd. Each stage keeps the root q, the
  // remainder and T = 3q + 1, so that the radix-4 trial values 8q + 1, 16q + 4 and 24q + 9 are all plain
  // shifts of registers. T - 1 and T + 1 are kept beside T, which makes the next T and its neighbours a
  // choice of these words with two new low bits, with no carry.
  localparam int RADICAND_WIDTH = 2 * ROOT_WIDTH;

  // Root and radicand bits pass through alternate stages as their complement, with the last stage true, so
  // that each register loads the inverting output of the one before.
  function automatic bit inverted(input int stage);
    return (STAGES - 1 - stage) % 2 == 1;
  endfunction

  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int ROOT_IN = 2 * s + 1;
    localparam int ROOT_OUT = ROOT_IN + 2;
    localparam int PENDING_IN = RADICAND_WIDTH - 2 * ROOT_IN;
    localparam int PENDING_OUT = PENDING_IN - 4;
    localparam int COMPARE = ROOT_IN + 6;

    logic [ROOT_IN-1:0]    root_in;
    logic [ROOT_IN:0]      remainder_in;
    logic [ROOT_IN+1:0]    triple_in;
    logic [PENDING_IN-1:0] pending_in;
    logic [ROOT_IN+4:0]    shifted;
    logic [COMPARE-1:0]    trial_one;
    logic [COMPARE-1:0]    trial_two;
    logic [COMPARE-1:0]    trial_three;
    logic [1:0]            digit;
    logic [ROOT_IN+2:0]    remainder_next;

    logic [ROOT_OUT-1:0]   root_q;
    logic                  stage_clk;

    // Gate the stage by its valid
    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    // Take a radix-2 step on the top two radicand bits
    if (s == 0) begin : first
      logic [1:0] top;

      assign top = radicand[RADICAND_WIDTH-1 -: 2];
      assign root_in = top != 2'd0;
      assign remainder_in = top - 2'(root_in);
      assign triple_in = root_in ? 3'd4 : 3'd1;
      assign pending_in = radicand[PENDING_IN-1:0];
    end else begin : later
      assign root_in = inverted(s - 1) ? ~stage[s-1].root_q : stage[s-1].root_q;
      assign remainder_in = stage[s-1].carry_register.remainder_q;
      assign triple_in = stage[s-1].carry_register.triple_q;
      assign pending_in = inverted(s - 1) ? ~stage[s-1].carry_register.pending_q
                                          : stage[s-1].carry_register.pending_q;
    end

    // Take a radix-4 step on the next four radicand bits
    assign shifted = {remainder_in, pending_in[PENDING_IN-1 -: 4]};
    assign trial_one = COMPARE'(shifted) - COMPARE'({root_in, 3'b001});
    assign trial_two = COMPARE'(shifted) - COMPARE'({root_in, 4'b0100});
    assign trial_three = COMPARE'(shifted) - COMPARE'({triple_in, 3'b001});

    always_comb begin
      if (!trial_three[COMPARE-1]) begin
        digit = 2'd3;
        remainder_next = (ROOT_IN + 3)'(trial_three);
      end else if (!trial_two[COMPARE-1]) begin
        digit = 2'd2;
        remainder_next = (ROOT_IN + 3)'(trial_two);
      end else if (!trial_one[COMPARE-1]) begin
        digit = 2'd1;
        remainder_next = (ROOT_IN + 3)'(trial_one);
      end else begin
        digit = 2'd0;
        remainder_next = (ROOT_IN + 3)'(shifted);
      end
    end

    // Register the stage
    always_ff @(posedge stage_clk) begin
      root_q <= inverted(s) ? ~{root_in, digit} : {root_in, digit};
    end

    if (s < STAGES - 1) begin : carry_register
      logic [ROOT_OUT:0]      remainder_q;
      logic [ROOT_OUT+1:0]    triple_q;
      logic [PENDING_OUT-1:0] pending_q;
      logic [ROOT_IN+1:0]     triple_less;
      logic [ROOT_IN+1:0]     triple_more;
      logic [ROOT_OUT+1:0]    triple_next;

      if (s == 0) begin : first_neighbours
        assign triple_less = root_in ? 3'd3 : 3'd0;
        assign triple_more = root_in ? 3'd5 : 3'd2;
      end else begin : later_neighbours
        assign triple_less = stage[s-1].carry_register.neighbour_register.triple_less_q;
        assign triple_more = stage[s-1].carry_register.neighbour_register.triple_more_q;
      end

      // Update T for the new root 4q + d, which is 4T + 3d - 3
      always_comb begin
        case (digit)
          2'd0: triple_next = {triple_less, 2'b01};
          2'd1: triple_next = {triple_in, 2'b00};
          2'd2: triple_next = {triple_in, 2'b11};
          default: triple_next = {triple_more, 2'b10};
        endcase
      end

      always_ff @(posedge stage_clk) begin
        remainder_q <= remainder_next;
        triple_q <= triple_next;
        pending_q <= inverted(s) ? ~pending_in[PENDING_OUT-1:0] : pending_in[PENDING_OUT-1:0];
      end

      // Keep T - 1 and T + 1 for every stage but the last
      if (s < STAGES - 2) begin : neighbour_register
        logic [ROOT_OUT+1:0] less_next;
        logic [ROOT_OUT+1:0] more_next;
        logic [ROOT_OUT+1:0] triple_less_q;
        logic [ROOT_OUT+1:0] triple_more_q;

        always_comb begin
          case (digit)
            2'd0: begin
              less_next = {triple_less, 2'b00};
              more_next = {triple_less, 2'b10};
            end
            2'd1: begin
              less_next = {triple_less, 2'b11};
              more_next = {triple_in, 2'b01};
            end
            2'd2: begin
              less_next = {triple_in, 2'b10};
              more_next = {triple_more, 2'b00};
            end
            default: begin
              less_next = {triple_more, 2'b01};
              more_next = {triple_more, 2'b11};
            end
          endcase
        end

        always_ff @(posedge stage_clk) begin
          triple_less_q <= less_next;
          triple_more_q <= more_next;
        end
      end
    end
  end

  assign root = stage[STAGES-1].root_q;

endmodule
