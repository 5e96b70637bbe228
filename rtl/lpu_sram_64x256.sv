// 64x256 SRAM wrapper

module lpu_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic macro_clk;

  // Clock the macro only in the cycles that access it
  lpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
