// Pipelined multiply-add

module lpu_setup_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 27,
  parameter int WIDTH = 37,
  parameter int TREE_STAGES = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [TREE_STAGES:0] stage_enable,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  input  logic [WIDTH-1:0]     addend,
  output logic [WIDTH-1:0]     product
);

  // The product is addend + a * b modulo 2^WIDTH, with a unsigned and b signed. Each tree stage adds its
  // share of the partial products to a carry-save pair, and a last stage resolves the pair. A partial
  // product row holds the inverted sign bit of a[i] * b, so that no row needs sign extension, and the
  // constant -(2^A_WIDTH - 1) * 2^(B_WIDTH - 1) that this leaves enters as the first carry row.
  localparam int ROWS_PER_STAGE = (A_WIDTH + TREE_STAGES - 1) / TREE_STAGES;
  localparam int TREE_ROWS = ROWS_PER_STAGE + 2;
  localparam logic [WIDTH-1:0] SIGN_FIX = WIDTH'(-((64'd1 << A_WIDTH) - 64'd1) << (B_WIDTH - 1));

  function automatic int rows_after(input int rows);
    return rows > 2 ? (rows / 3) * 2 + rows % 3 : rows;
  endfunction

  for (genvar s = 0; s < TREE_STAGES; s++) begin : stage
    localparam int FIRST_ROW = s * ROWS_PER_STAGE;
    localparam int LAST_ROW = (FIRST_ROW + ROWS_PER_STAGE < A_WIDTH ? FIRST_ROW + ROWS_PER_STAGE : A_WIDTH) - 1;
    localparam int COUNT = LAST_ROW - FIRST_ROW + 1;
    localparam int PENDING = A_WIDTH - LAST_ROW - 1;

    logic [WIDTH-1:0]          sum_in;
    logic [WIDTH-1:0]          carry_in;
    logic [A_WIDTH-1:0]        a_in;
    logic [B_WIDTH-1:0]        b_in;
    logic [WIDTH-1:0]          sum_next;
    logic [WIDTH-1:0]          carry_next;

    logic [WIDTH-1:0]          sum_q;
    logic [WIDTH-1:0]          carry_q;
    logic                      stage_clk;

    // Gate the stage by its valid
    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (stage_clk)
    );

    if (s == 0) begin : first
      assign sum_in = addend;
      assign carry_in = SIGN_FIX;
      assign a_in = a;
      assign b_in = b;
    end else begin : later
      assign sum_in = stage[s-1].sum_q;
      assign carry_in = stage[s-1].carry_q;
      assign a_in = A_WIDTH'(stage[s-1].operand_register.a_q) << (FIRST_ROW);
      assign b_in = stage[s-1].operand_register.b_q;
    end

    // Reduce the partial products of this stage and the incoming pair to two rows
    always_comb begin
      logic [WIDTH-1:0] rows [TREE_ROWS];
      logic [WIDTH-1:0] merged [TREE_ROWS];
      int count;
      int groups;

      rows[0] = sum_in;
      rows[1] = carry_in;
      for (int r = 0; r < COUNT; r++) begin
        rows[r+2] = WIDTH'({~(a_in[FIRST_ROW+r] & b_in[B_WIDTH-1]), b_in[B_WIDTH-2:0] & {(B_WIDTH - 1){a_in[FIRST_ROW+r]}}})
                    << (FIRST_ROW + r);
      end
      for (int r = COUNT + 2; r < TREE_ROWS; r++) begin
        rows[r] = '0;
      end

      count = COUNT + 2;
      for (int round = 0; round < TREE_ROWS; round++) begin
        groups = count > 2 ? count / 3 : 0;
        for (int r = 0; r < TREE_ROWS; r++) begin
          merged[r] = rows[r];
        end
        for (int g = 0; g < TREE_ROWS / 3; g++) begin
          if (g < groups) begin
            merged[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
            merged[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
          end
        end
        for (int r = 0; r < 2; r++) begin
          if (groups > 0 && r < count - 3 * groups) begin
            merged[2*groups+r] = rows[3*groups+r];
          end
        end
        for (int r = 0; r < TREE_ROWS; r++) begin
          rows[r] = merged[r];
        end
        count = rows_after(count);
      end

      sum_next = rows[0];
      carry_next = rows[1];
    end

    always_ff @(posedge stage_clk) begin
      sum_q <= sum_next;
      carry_q <= carry_next;
    end

    // Pass the operands on to the later stages
    if (PENDING > 0) begin : operand_register
      logic [PENDING-1:0] a_q;
      logic [B_WIDTH-1:0] b_q;

      always_ff @(posedge stage_clk) begin
        a_q <= a_in[A_WIDTH-1 -: PENDING];
        b_q <= b_in;
      end
    end
  end

  // Resolve the carry-save pair
  logic product_clk;

  lpu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_enable[TREE_STAGES]),
    .reset       (rst),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= stage[TREE_STAGES-1].sum_q + stage[TREE_STAGES-1].carry_q;
  end

endmodule
