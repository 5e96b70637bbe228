// Descriptor path to the setup queue

module lpu_desc_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_credit,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_credit,
  output logic         idle
);

  logic station_clk;

  // Valid and credit stations
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_credit <= out_credit;
    end
  end

  // Data station, loaded only with a valid descriptor
  lpu_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (station_clk)
  );

  always_ff @(posedge station_clk) begin
    out_data <= in_data;
  end

  assign idle = ~out_valid & ~in_credit;

endmodule
