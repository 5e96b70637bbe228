// Header ingress

module lpu_header_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         hdr_valid,
  input  logic [191:0] hdr_data,
  output logic         hdr_ready,
  output logic         out_valid,
  output logic [191:0] out_data,
  input  logic         out_take,
  output logic         idle
);

  logic         head_valid;
  logic         spare_valid;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic [191:0] head_data;
  logic [191:0] spare_data;
  logic         accept;
  logic         head_load;
  logic         spare_load;
  logic         head_clk;
  logic         spare_clk;

  // Offer ready while the spare entry is free. Gating with rst, rather than
  // resetting a ready register, lets hdr_ready rise in the first cycle after
  // the reset ends.
  assign hdr_ready = ~spare_valid & ~rst;
  assign accept = hdr_valid & hdr_ready;

  // Track the occupancy
  assign head_valid_next = spare_valid | (head_valid & ~out_take) | accept;
  assign spare_valid_next = (spare_valid | (head_valid & accept)) & ~out_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  // Move the spare up when the head is taken, else load the pins into a
  // free head. A header that finds the head busy waits in the spare.
  assign head_load = spare_valid ? out_take : accept & (~head_valid | out_take);
  assign spare_load = accept & head_valid & ~out_take;

  // Gate the entries, which hold data only and need no reset
  lpu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  lpu_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : hdr_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= hdr_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;
  assign idle = ~head_valid;

  // Check that setup takes only an offered header
  take_offered: assert property (@(posedge clk) disable iff (rst) out_take |-> out_valid);

endmodule
