// Plane-equation feedthrough

module lpu_feedthrough (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         west_valid;
  logic         middle_valid;
  logic         east_valid;
  logic [255:0] west_data;
  logic [255:0] middle_data;
  logic [255:0] east_data;
  logic         west_load;
  logic         middle_load;
  logic         east_load;
  logic         west_clk;
  logic         middle_clk;
  logic         east_clk;

  // Pipeline the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid <= 1'b0;
      middle_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
      middle_valid <= west_valid;
      east_valid <= middle_valid;
    end
  end

  // Load a station only with valid data outside reset. The data has no
  // reset, so the east station keeps its last valid word through a core
  // reset and nothing in flight at the reset reaches it.
  assign west_load = in_valid & ~rst;
  assign middle_load = west_valid & ~rst;
  assign east_load = middle_valid & ~rst;

  lpu_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (west_clk)
  );

  lpu_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (middle_clk)
  );

  lpu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (east_clk)
  );

  // Load the west edge station
  always_ff @(posedge west_clk) begin
    west_data <= in_data;
  end

  // Load the middle station
  always_ff @(posedge middle_clk) begin
    middle_data <= west_data;
  end

  // Load the east edge station
  always_ff @(posedge east_clk) begin
    east_data <= middle_data;
  end

  assign out_valid = east_valid;
  assign out_data = east_data;

endmodule
