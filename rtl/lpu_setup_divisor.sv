// Divisor pipeline

module lpu_setup_divisor #(
  parameter int WIDTH = 24,
  parameter int STAGES = 14
) (
  input  logic                             clk,
  input  logic [WIDTH-1:0]                 divisor,
  output logic [STAGES-1:0][WIDTH-1:0]     divisor_stages,
  output logic [STAGES-1:1][WIDTH+1:0]     triple_stages
);

  // Dividers by one divisor share this pipeline, which also holds 3 * divisor for the radix-4 stages. Alternate
  // stages hold the complement, so that each register loads the inverting output of the one before.
  function automatic bit inverted(input int stage);
    return stage % 2 == 1;
  endfunction

  logic [WIDTH-1:0] divisor_q [1:STAGES-1];
  logic [WIDTH+1:0] triple_q [1:STAGES-1];

  always_ff @(posedge clk) begin
    divisor_q[1] <= ~divisor;
    triple_q[1] <= ~((WIDTH + 2)'(divisor) + ((WIDTH + 2)'(divisor) << 1));
    for (int s = 2; s < STAGES; s++) begin
      divisor_q[s] <= ~divisor_q[s-1];
      triple_q[s] <= ~triple_q[s-1];
    end
  end

  always_comb begin
    divisor_stages[0] = divisor;
    for (int s = 1; s < STAGES; s++) begin
      divisor_stages[s] = inverted(s) ? ~divisor_q[s] : divisor_q[s];
      triple_stages[s] = inverted(s) ? ~triple_q[s] : triple_q[s];
    end
  end

endmodule
