// 64x64 two-clock register file wrapper

module lpu_regfile_64x64 (
  input  logic        scan_en,
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // Clock each port only in the cycles that use it
  lpu_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (wen),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  lpu_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
