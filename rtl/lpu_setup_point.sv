// Point setup

module lpu_setup_point (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Valid entering each stage
  input  logic [4:1]  stage_enable,

  // Vertex and state, stage 0
  input  logic [23:0] x,
  input  logic [23:0] y,
  input  logic [23:0] z,
  input  logic [15:0] size,
  input  logic        sprite,

  // Sprite size for the reciprocal, stage 2
  output logic [15:0] size_late,

  // Footprint, stage 4
  output logic [12:0] c_first,
  output logic [13:0] count_x,
  output logic [12:0] r_first,
  output logic [13:0] count_y,
  output logic [20:0] off_x,
  output logic [20:0] off_y,
  output logic [23:0] z_late
);

  // Gate each stage by its valid
  logic [4:1] stage_clk;

  for (genvar k = 1; k <= 4; k++) begin : stage
    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[k]),
      .reset       (rst),
      .test_enable (scan_en),
      .gclk        (stage_clk[k])
    );
  end

  // Find the half extent
  logic [12:0] side_raw;
  logic [12:0] side;
  logic [19:0] half;

  assign side_raw = 13'((17'(size) + 17'd8) >> 4);
  assign side = side_raw == 13'd0 ? 13'd1 : side_raw;
  assign half = sprite ? {1'b0, size, 3'b000} : {side, 7'b0000000};

  // Offset the position by the pixel-center terms ahead of the edges
  logic [19:0] half_q;
  logic [25:0] center_x_q;
  logic [20:0] under_base_x_q;
  logic [25:0] center_y_q;
  logic [20:0] under_base_y_q;

  always_ff @(posedge stage_clk[1]) begin
    half_q <= half;
    center_x_q <= 26'(signed'(x)) + 26'd127;
    under_base_x_q <= 21'd128 - 21'(x);
    center_y_q <= 26'(signed'(y)) + 26'd127;
    under_base_y_q <= 21'd128 - 21'(y);
  end

  // Depth and size wait for the footprint and the divider
  lpu_setup_delay #(
    .WIDTH (24),
    .DEPTH (4)
  ) u_depth_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[4:1]),
    .in           (z),
    .out          (z_late)
  );

  lpu_setup_delay #(
    .WIDTH (16),
    .DEPTH (2)
  ) u_size_delay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_enable (stage_enable[2:1]),
    .in           (size),
    .out          (size_late)
  );

  // Place the edges of the square against the pixel centers
  logic [25:0] low_x;
  logic [25:0] high_x;
  logic [20:0] under_x;
  logic [25:0] low_y;
  logic [25:0] high_y;
  logic [20:0] under_y;

  assign low_x = center_x_q - 26'(half_q);
  assign high_x = center_x_q + 26'(half_q);
  assign under_x = under_base_x_q + 21'(half_q);
  assign low_y = center_y_q - 26'(half_q);
  assign high_y = center_y_q + 26'(half_q);
  assign under_y = under_base_y_q + 21'(half_q);

  logic [25:0] low_x_q;
  logic [17:0] high_x_q;
  logic [20:0] under_x_q;
  logic [25:0] low_y_q;
  logic [17:0] high_y_q;
  logic [20:0] under_y_q;

  always_ff @(posedge stage_clk[2]) begin
    low_x_q <= low_x;
    high_x_q <= high_x[25:8];
    under_x_q <= under_x;
    low_y_q <= low_y;
    high_y_q <= high_y[25:8];
    under_y_q <= under_y;
  end

  // Clip the first and the end column or row to the screen
  logic [17:0] first_x;
  logic [17:0] end_x;
  logic [20:0] offset_x;
  logic [17:0] first_y;
  logic [17:0] end_y;
  logic [20:0] offset_y;

  assign first_x = low_x_q[25] ? 18'd0 : low_x_q[25:8];
  assign end_x = signed'(high_x_q) > 18'sd8192 ? 18'd8192 : high_x_q;
  assign offset_x = low_x_q[25] ? under_x_q : {13'd0, ~low_x_q[7:0]};
  assign first_y = low_y_q[25] ? 18'd0 : low_y_q[25:8];
  assign end_y = signed'(high_y_q) > 18'sd8192 ? 18'd8192 : high_y_q;
  assign offset_y = low_y_q[25] ? under_y_q : {13'd0, ~low_y_q[7:0]};

  logic [17:0] first_x_q;
  logic [17:0] end_x_q;
  logic [17:0] first_y_q;
  logic [17:0] end_y_q;
  logic [20:0] offset_x_n_q;
  logic [20:0] offset_y_n_q;

  // The offsets wait a stage as their complement, so that the copy into the output registers needs no inverters
  always_ff @(posedge stage_clk[3]) begin
    first_x_q <= first_x;
    end_x_q <= end_x;
    first_y_q <= first_y;
    end_y_q <= end_y;
    offset_x_n_q <= ~offset_x;
    offset_y_n_q <= ~offset_y;
  end

  // Count the visible columns and rows
  logic [18:0] span_x;
  logic [18:0] span_y;

  assign span_x = 19'(signed'(end_x_q)) - 19'(first_x_q);
  assign span_y = 19'(signed'(end_y_q)) - 19'(first_y_q);

  always_ff @(posedge stage_clk[4]) begin
    c_first <= first_x_q[12:0];
    count_x <= span_x[18] || span_x == 19'd0 ? 14'd0 : span_x[13:0];
    r_first <= first_y_q[12:0];
    count_y <= span_y[18] || span_y == 19'd0 ? 14'd0 : span_y[13:0];
    off_x <= ~offset_x_n_q;
    off_y <= ~offset_y_n_q;
  end

endmodule
