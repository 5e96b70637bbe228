// Setup delay line

module lpu_setup_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [DEPTH-1:0] stage_enable,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Alternate stages hold the complement, with the last stage true, so that each register loads the
  // inverting output of the one before and the line needs no inverters.
  function automatic bit inverted(input int stage);
    return (DEPTH - 1 - stage) % 2 == 1;
  endfunction

  for (genvar s = 0; s < DEPTH; s++) begin : stage
    logic             stage_clk;
    logic [WIDTH-1:0] line_q;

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
        line_q <= inverted(0) ? ~in : in;
      end
    end else begin : later
      always_ff @(posedge stage_clk) begin
        line_q <= ~stage[s-1].line_q;
      end
    end
  end

  assign out = stage[DEPTH-1].line_q;

endmodule
