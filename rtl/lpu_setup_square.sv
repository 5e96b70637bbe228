// Pipelined sum of two squares

module lpu_setup_square (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  stage_enable,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [48:0] sum
);

  // Split each operand into 12-bit halves, so that a^2 + b^2 is
  // (ah^2 + bh^2) * 2^24 + (ah * al + bh * bl) * 2^13 + al^2 + bl^2
  logic [23:0] a_high_q;
  logic [23:0] a_middle_q;
  logic [23:0] a_low_q;
  logic [23:0] b_high_q;
  logic [23:0] b_middle_q;
  logic [23:0] b_low_q;
  logic [1:0]  stage_clk;

  // Gate each stage by its valid
  for (genvar s = 0; s < 2; s++) begin : stage
    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (stage_clk[s])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    a_high_q <= a[23:12] * a[23:12];
    a_middle_q <= a[23:12] * a[11:0];
    a_low_q <= a[11:0] * a[11:0];
    b_high_q <= b[23:12] * b[23:12];
    b_middle_q <= b[23:12] * b[11:0];
    b_low_q <= b[11:0] * b[11:0];
  end

  // Add the six parts
  always_ff @(posedge stage_clk[1]) begin
    sum <= {a_high_q, 24'd0} + {b_high_q, 24'd0} + {11'd0, a_middle_q, 13'd0} + {11'd0, b_middle_q, 13'd0} +
           {25'd0, a_low_q} + {25'd0, b_low_q};
  end

endmodule
