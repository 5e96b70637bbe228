// Setup delay line

module lpu_setup_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Alternate stages hold the complement, with the last stage true, so that each register loads the
  // inverting output of the one before and the line needs no inverters.
  function automatic bit inverted(input int stage);
    return (DEPTH - 1 - stage) % 2 == 1;
  endfunction

  logic [WIDTH-1:0] line_q [DEPTH];

  always_ff @(posedge clk) begin
    line_q[0] <= inverted(0) ? ~in : in;
    for (int i = 1; i < DEPTH; i++) begin
      line_q[i] <= ~line_q[i-1];
    end
  end

  assign out = line_q[DEPTH-1];

endmodule
