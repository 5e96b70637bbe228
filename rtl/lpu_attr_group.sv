// Attribute buffer group

module lpu_attr_group (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Beat from the write bus middle station
  input  logic         wr_valid,
  input  logic [6:0]   wr_slot,
  input  logic [255:0] wr_data,

  // Read from the east ingress
  input  logic         rd_valid,
  input  logic [6:0]   rd_slot,

  // Read data two cycles after the read, zero in other cycles
  output logic [255:0] rd_data,

  // One buffer entry freed
  output logic         credit
);

  localparam int DEPTH = 2;
  localparam int MACROS = 4;

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][6:0]   entry_slot;
  logic [DEPTH-1:0][255:0] entry_data;
  logic                    request_valid;
  logic [6:0]              request_slot;
  logic [DEPTH-1:0]        forward_select;
  logic                    macro_select;
  logic [MACROS-1:0]       move_down;

  logic             drain;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] forward_next;
  logic             full_next;
  logic             macro_ce;
  logic [6:0]       macro_addr;
  logic [255:0]     macro_rdata;

  // Register the read beside the macros
  // The request crosses the strip in one cycle, so the macro inputs come from these registers alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= rd_slot;
  end

  // Give the macros to the read, else drain entry 0, the oldest
  assign drain = entry_valid[0] & ~request_valid;
  assign macro_ce = request_valid | entry_valid[0];
  assign macro_addr = request_valid ? request_slot : entry_slot[0];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    lpu_sram_128x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (drain),
      .addr    (macro_addr),
      .wdata   (entry_data[0][64*macro +: 64]),
      .rdata   (macro_rdata[64*macro +: 64])
    );
  end

  // Keep the oldest beat in entry 0, so that the macro write data needs no
  // multiplexer. A drain moves entry 1 down, and a beat fills the lower
  // entry that is free after the drain.
  assign load[0] = wr_valid & ~entry_valid[0] | drain & (entry_valid[1] | wr_valid);
  assign load[1] = wr_valid & entry_valid[0] & ~drain;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[entry]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [6:0]   slot_q;
    logic [255:0] data_q;

    if (entry == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        slot_q <= move_down[0] ? entry_slot[1] : wr_slot;
        for (int macro = 0; macro < MACROS; macro++) begin
          data_q[64*macro +: 64] <= move_down[macro] ? entry_data[1][64*macro +: 64] : wr_data[64*macro +: 64];
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        slot_q <= wr_slot;
        data_q <= wr_data;
      end
    end

    assign entry_slot[entry] = slot_q;
    assign entry_data[entry] = data_q;

    assign match[entry] = entry_valid[entry] & (entry_slot[entry] == request_slot);
  end

  // Update occupancy
  assign full_next = entry_valid[0] & request_valid & (entry_valid[1] | wr_valid);

  // move_down holds a copy of entry_valid[1] for each macro's quarter of the
  // entry 0 multiplexer, so that no select drives more than 71 loads and the
  // occupancy logic stays off their buffer trees.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      move_down <= '0;
      credit <= 1'b0;
    end else begin
      entry_valid[0] <= wr_valid | entry_valid[1] | entry_valid[0] & request_valid;
      entry_valid[1] <= full_next;
      move_down <= {MACROS{full_next}};
      credit <= drain;
    end
  end

  // Pick the newest buffered copy, in entry 1 when both entries match
  assign forward_next = match[1] ? 2'b10 : match;

  // Register one select per source of the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_select <= '0;
      macro_select <= 1'b0;
    end else begin
      forward_select <= forward_next & {DEPTH{request_valid}};
      macro_select <= request_valid & ~|match;
    end
  end

  // Gate the read data here, so that the data station only ORs the groups
  // The forwarded entry is not reloaded at the edge after the read, because a read cycle never drains.
  always_comb begin
    rd_data = macro_rdata & {256{macro_select}};
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (entry_data[entry] & {256{forward_select[entry]}});
    end
  end

  // Credits keep the buffer from overflowing
  // The check waits for a known low reset, because a four-state simulation starts with the reset tree unknown.
  buffer_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    wr_valid |-> !entry_valid[1]);

endmodule
