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

  // One buffer entry freed, in the cycle of the drain
  output logic         credit
);

  localparam int DEPTH = 4;
  localparam int MACROS = 4;

  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0][6:0]         entry_slot;
  logic [DEPTH-1:0][255:0]       entry_data;
  logic                          request_valid;
  logic [6:0]                    request_slot;
  logic [DEPTH-1:0]              forward_select;
  logic                          macro_select;
  logic [DEPTH-2:0][MACROS-1:0]  move_down;
  logic                          held_valid;
  logic [6:0]                    held_slot;

  logic             reuse;
  logic             macro_read;
  logic             drain;
  logic [DEPTH-1:0] arrive;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] forward_next;
  logic [DEPTH-1:0] valid_next;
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

  // Answer a read of the slot that the macros read last from their held output
  // The macros then stay free for a drain, so that reads of one slot in every cycle never stop the writes.
  assign reuse = request_valid & held_valid & (request_slot == held_slot) & ~|match;
  assign macro_read = request_valid & ~reuse;

  // Give the macros to a read, else drain entry 0, the oldest
  assign drain = entry_valid[0] & ~macro_read;
  assign macro_ce = macro_read | drain;
  assign macro_addr = macro_read ? request_slot : entry_slot[0];
  assign credit = drain;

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

  // Track the slot whose data the macros hold
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (macro_read) begin
      held_valid <= 1'b1;
    end else if (drain && entry_slot[0] == held_slot) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      held_slot <= request_slot;
    end
  end

  // Keep the entries in age order from entry 0, so that the macro write data
  // needs no multiplexer. A drain moves every entry down, and a beat fills the
  // lowest entry that is free after the drain.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_load
    if (entry == DEPTH - 1) begin : g_top
      assign arrive[entry] = wr_valid & (drain ? 1'b0 : entry_valid[entry-1] & ~entry_valid[entry]);
      assign load[entry] = arrive[entry];
    end else if (entry == 0) begin : g_bottom
      assign arrive[entry] = wr_valid & (drain ? entry_valid[0] & ~entry_valid[1] : ~entry_valid[0]);
      assign load[entry] = arrive[entry] | drain & entry_valid[1];
    end else begin : g_middle
      assign arrive[entry] = wr_valid & (drain ? entry_valid[entry] & ~entry_valid[entry+1]
                                               : entry_valid[entry-1] & ~entry_valid[entry]);
      assign load[entry] = arrive[entry] | drain & entry_valid[entry+1];
    end
  end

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

    if (entry < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        slot_q <= move_down[entry][0] ? entry_slot[entry+1] : wr_slot;
        for (int macro = 0; macro < MACROS; macro++) begin
          data_q[64*macro +: 64] <= move_down[entry][macro] ? entry_data[entry+1][64*macro +: 64]
                                                            : wr_data[64*macro +: 64];
        end
      end
    end else begin : g_top
      always_ff @(posedge entry_clk) begin
        slot_q <= wr_slot;
        data_q <= wr_data;
      end
    end

    assign entry_slot[entry] = slot_q;
    assign entry_data[entry] = data_q;

    assign match[entry] = entry_valid[entry] & (entry_slot[entry] == request_slot);
  end

  // Update occupancy, which stays a run of valid entries from entry 0
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (drain) begin
        valid_next[entry] = (entry < DEPTH - 1 ? entry_valid[entry+1] : 1'b0) | arrive[entry];
      end else begin
        valid_next[entry] = entry_valid[entry] | arrive[entry];
      end
    end
  end

  // move_down holds copies of each next entry's valid bit, one for each
  // macro's quarter of an entry's multiplexer, so that no select drives more
  // than 71 loads and the occupancy logic stays off their buffer trees. An
  // entry that loads while the next one is valid can only be moving down.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      move_down <= '0;
    end else begin
      entry_valid <= valid_next;
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        move_down[entry] <= {MACROS{valid_next[entry+1]}};
      end
    end
  end

  // Pick the newest buffered copy, in the highest matching entry
  always_comb begin
    forward_next = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (match[entry]) begin
        forward_next = '0;
        forward_next[entry] = 1'b1;
      end
    end
  end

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
  // A read with a buffered copy takes the macros, so no entry moves at the edge after it.
  always_comb begin
    rd_data = macro_rdata & {256{macro_select}};
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (entry_data[entry] & {256{forward_select[entry]}});
    end
  end

  // Credits keep the buffer from overflowing
  // The checks wait for a known low reset, because a four-state simulation starts with the reset tree unknown.
  buffer_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    wr_valid |-> !entry_valid[DEPTH-1]);

  buffer_order : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (entry_valid & (entry_valid + 1'b1)) == '0);

endmodule
