// Clock gate wrapper

module lpu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gclk
);

  // Open the gate while the domain's reset is asserted, so that a
  // synchronous reset reaches every register behind it.
  logic gate_open;

  assign gate_open = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (gate_open),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
