// Divisor pipeline

module lpu_setup_divisor #(
  parameter int WIDTH = 24,
  parameter int STAGES = 14
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [STAGES-1:1]                stage_enable,
  input  logic [WIDTH-1:0]                 divisor,
  output logic [STAGES-1:0][WIDTH-1:0]     divisor_stages,
  output logic [STAGES-1:1][WIDTH+1:0]     triple_stages
);

  // Dividers by one divisor share this pipeline, which also holds 3 * divisor for the radix-4 stages. Alternate
  // stages hold the complement, so that each register loads the inverting output of the one before.
  function automatic bit inverted(input int stage);
    return stage % 2 == 1;
  endfunction

  for (genvar s = 1; s < STAGES; s++) begin : stage
    logic             stage_clk;
    logic [WIDTH-1:0] divisor_q;
    logic [WIDTH+1:0] triple_q;

    // Gate the stage by its valid
    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    if (s == 1) begin : first
      always_ff @(posedge stage_clk) begin
        divisor_q <= ~divisor;
        triple_q <= ~((WIDTH + 2)'(divisor) + ((WIDTH + 2)'(divisor) << 1));
      end
    end else begin : later
      always_ff @(posedge stage_clk) begin
        divisor_q <= ~stage[s-1].divisor_q;
        triple_q <= ~stage[s-1].triple_q;
      end
    end

    assign divisor_stages[s] = inverted(s) ? ~divisor_q : divisor_q;
    assign triple_stages[s] = inverted(s) ? ~triple_q : triple_q;
  end

  assign divisor_stages[0] = divisor;

endmodule
