// 128x64 SRAM wrapper

module lpu_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // Clock the macro only in the cycles that access it
  // The macro holds its read data between accesses, so the gate changes nothing that its pins show.
  lpu_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
