// Core reset tree

module lpu_reset_tree #(
  parameter int DEPTH = 3,
  parameter int BRANCHES = 8
) (
  input  logic                clk,
  input  logic                rst_n_in,
  output logic [BRANCHES-1:0] rst
);

  logic [DEPTH-2:0]    trunk_stage;
  logic [BRANCHES-1:0] branch_stage;

  // Shift down the trunk
  always_ff @(posedge clk) begin
    trunk_stage[0] <= ~rst_n_in;
    for (int stage = 1; stage < DEPTH - 1; stage++) begin
      trunk_stage[stage] <= trunk_stage[stage-1];
    end
  end

  // Copy into one register per branch
  always_ff @(posedge clk) begin
    branch_stage <= {BRANCHES{trunk_stage[DEPTH-2]}};
  end

  assign rst = branch_stage;

endmodule
