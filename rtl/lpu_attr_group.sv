// Attribute buffer group

module lpu_attr_group (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Beat from the write bus middle station
  input  logic         wr_valid,
  input  logic [6:0]   wr_slot,
  input  logic [255:0] wr_data,

  // Read from the read request middle station
  input  logic         rd_valid,
  input  logic [6:0]   rd_slot,

  // Read data, the cycle after the read
  output logic [255:0] rd_data,

  // One buffer entry freed
  output logic         credit
);

  localparam int DEPTH = 2;
  localparam int MACROS = 4;

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][6:0]   entry_slot;
  logic [DEPTH-1:0][255:0] entry_data;
  logic                    head;
  logic                    tail;
  logic                    forward_hit;
  logic                    forward_entry;

  logic             drain;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] entry_valid_next;
  logic             macro_ce;
  logic [6:0]       macro_addr;
  logic [255:0]     macro_wdata;
  logic [255:0]     macro_rdata;

  // Capture arriving beats on a gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = wr_valid & (tail == entry[0]);

    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [6:0]   slot_q;
    logic [255:0] data_q;

    always_ff @(posedge entry_clk) begin
      slot_q <= wr_slot;
      data_q <= wr_data;
    end

    assign entry_slot[entry] = slot_q;
    assign entry_data[entry] = data_q;

    assign match[entry] = entry_valid[entry] & (entry_slot[entry] == rd_slot);
  end

  // Give the macros to the read, else drain the oldest entry
  assign drain = entry_valid[head] & ~rd_valid;
  assign macro_ce = rd_valid | entry_valid[head];
  assign macro_addr = rd_valid ? rd_slot : entry_slot[head];
  assign macro_wdata = entry_data[head];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    lpu_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (drain),
      .addr  (macro_addr),
      .wdata (macro_wdata[64*macro +: 64]),
      .rdata (macro_rdata[64*macro +: 64])
    );
  end

  // Update occupancy
  always_comb begin
    entry_valid_next = entry_valid;
    if (drain) begin
      entry_valid_next[head] = 1'b0;
    end
    if (wr_valid) begin
      entry_valid_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
      credit <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      head <= head ^ drain;
      tail <= tail ^ wr_valid;
      credit <= drain;
    end
  end

  // Forward the newest buffered copy, which is the tail side when both entries match
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_hit <= 1'b0;
    end else begin
      forward_hit <= rd_valid & |match;
    end
  end

  always_ff @(posedge clk) begin
    if (&match) begin
      forward_entry <= ~head;
    end else begin
      forward_entry <= match[1];
    end
  end

  // The forwarded entry can drain while the station takes it, but is not refilled before
  assign rd_data = forward_hit ? entry_data[forward_entry] : macro_rdata;

  // Credits keep the buffer from overflowing
  buffer_overflow : assert property (@(posedge clk) disable iff (rst)
    wr_valid |-> !entry_valid[tail]);

endmodule
