// Reset synchronizer

module lpu_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] reset_stage;

  // Assert at once, release after STAGES rising edges
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_stage <= '0;
    end else begin
      reset_stage <= {reset_stage[STAGES-2:0], 1'b1};
    end
  end

  // Bypass in test mode so that scan controls the reset
  assign rst_n_out = test_mode ? arst_n : reset_stage[STAGES-1];

endmodule
