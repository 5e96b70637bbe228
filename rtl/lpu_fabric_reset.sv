// Fabric reset

module lpu_fabric_reset (
  input  logic hclk,
  input  logic hresetn,
  output logic rst
);

  logic hresetn_synced;

  lpu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_hresetn_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (hresetn),
    .q   (hresetn_synced)
  );

  // Assert on the edge that the synchronizer sees hresetn low, so that a
  // table write in its data phase is never cut by an asynchronous edge.
  // Release at once, because hresetn rises synchronously to hclk and the
  // slave must take a transfer in the next cycle.
  assign rst = ~(hresetn | hresetn_synced);

endmodule
