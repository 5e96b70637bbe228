// Line-state readback, core side

module lpu_readback (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Request from the fabric side, with its held address
  input  logic        readback_req,
  input  logic [5:0]  readback_entry,
  input  logic        readback_half,
  output logic        readback_ack,
  output logic [31:0] readback_data,

  // Setup read
  input  logic        rd_en,
  input  logic [5:0]  rd_version,
  output logic        port_busy,

  // Table read port
  output logic        table_ren,
  output logic [5:0]  table_raddr,
  input  logic [63:0] table_rdata
);

  logic request_seen;

  lpu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (readback_req),
    .q   (request_seen)
  );

  // Serve a request on its rising edge. The edge detector leaves reset as
  // if the request were high, so a request left over from before a core
  // reset is never served and the fabric side drops it.
  logic request_low;
  logic start;
  logic read_cycle;
  logic capture;
  logic ack;

  assign start = request_seen & request_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_low <= 1'b0;
      read_cycle <= 1'b0;
      capture <= 1'b0;
      ack <= 1'b0;
    end else begin
      request_low <= ~request_seen;
      read_cycle <= start;
      capture <= read_cycle;
      ack <= capture | (ack & request_seen);
    end
  end

  // Take the read port for one cycle
  assign port_busy = read_cycle;
  assign table_ren = read_cycle | rd_en;
  assign table_raddr = read_cycle ? readback_entry : rd_version;

  // Capture the addressed half
  logic capture_clk;
  logic [31:0] data_hold;

  lpu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    data_hold <= readback_half ? table_rdata[63:32] : table_rdata[31:0];
  end

  assign readback_ack = ack;
  assign readback_data = data_hold;

endmodule
