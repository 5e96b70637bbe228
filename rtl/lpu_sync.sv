// Flop synchronizer

module lpu_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], d};
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
