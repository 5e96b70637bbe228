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

  // One buffer entry freed, in the cycle of its write into the macros
  output logic         credit
);

  localparam int DEPTH = 2;
  localparam int MACROS = 4;

  logic [DEPTH-1:0]                    entry_valid;
  logic [DEPTH-1:0][6:0]               entry_slot;
  logic [DEPTH-1:0][255:0]             entry_data;
  logic [DEPTH-1:0]                    write_pointer;
  logic [DEPTH-1:0]                    drain_pointer;
  logic [MACROS-1:0][DEPTH-1:0]        drain_select;
  logic                                request_valid;
  logic [6:0]                          request_slot;
  logic [DEPTH-1:0]                    forward_select;
  logic                                macro_select;
  logic                                held_valid;
  logic [6:0]                          held_slot;

  logic             reuse;
  logic             macro_read;
  logic             drain;
  logic [6:0]       drain_slot;
  logic [255:0]     drain_data;
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] newer;
  logic [DEPTH-1:0][DEPTH-1:0] beyond;
  logic [DEPTH-1:0] forward_next;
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

  // Use the macros only for a read that neither the buffer nor the held output answers
  // A read of the slot that the macros read last is answered from their held output, so that reads of one slot
  // in every cycle leave the macros to the buffer.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_match
    assign match[entry] = entry_valid[entry] & (entry_slot[entry] == request_slot);
  end

  assign reuse = held_valid & (request_slot == held_slot);
  assign macro_read = request_valid & ~|match & ~reuse;

  // Give the macros to a read, else write the oldest entry
  assign drain = |entry_valid & ~macro_read;
  assign macro_ce = macro_read | drain;
  assign macro_addr = macro_read ? request_slot : drain_slot;
  assign credit = drain;

  always_comb begin
    drain_slot = '0;
    drain_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      drain_slot = drain_slot | (entry_slot[entry] & {7{drain_pointer[entry]}});
      for (int macro = 0; macro < MACROS; macro++) begin
        drain_data[64*macro +: 64] = drain_data[64*macro +: 64]
                                   | (entry_data[entry][64*macro +: 64] & {64{drain_select[macro][entry]}});
      end
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    lpu_sram_128x64 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (macro_ce),
      .we      (drain),
      .addr    (macro_addr),
      .wdata   (drain_data[64*macro +: 64]),
      .rdata   (macro_rdata[64*macro +: 64])
    );
  end

  // Track the slot whose data the macros hold
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else if (macro_read) begin
      held_valid <= 1'b1;
    end else if (drain && drain_slot == held_slot) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_read) begin
      held_slot <= request_slot;
    end
  end

  // Fill the entries in a ring
  // An entry keeps its data after its write into the macros until its credit has gone to the middle station and
  // a new beat fills it, at the end of the next clock at the earliest, so a read may still take its copy then.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_valid & write_pointer[entry]),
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
  end

  // Step the pointers
  // drain_select holds a copy of the drain pointer for each macro's quarter of the write data, so that no select
  // drives more than 64 loads.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_pointer <= DEPTH'(1);
      drain_pointer <= DEPTH'(1);
      drain_select <= {MACROS{DEPTH'(1)}};
    end else begin
      entry_valid <= entry_valid & ~(drain_pointer & {DEPTH{drain}}) | write_pointer & {DEPTH{wr_valid}};
      if (wr_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (drain) begin
        drain_pointer <= {drain_pointer[DEPTH-2:0], drain_pointer[DEPTH-1]};
        drain_select <= {MACROS{drain_pointer[DEPTH-2:0], drain_pointer[DEPTH-1]}};
      end
    end
  end

  // Pick the newest buffered copy
  // The entries after a matching one, going round the ring up to the write pointer, were written later, and a
  // match among them wins.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      newer[entry] = 1'b0;
      beyond[entry] = '0;
      for (int step = 1; step < DEPTH; step++) begin
        beyond[entry][step] = beyond[entry][step-1] | write_pointer[(entry + step) % DEPTH];
        newer[entry] = newer[entry] | match[(entry + step) % DEPTH] & ~beyond[entry][step];
      end
    end
  end

  assign forward_next = match & ~newer;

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
  always_comb begin
    rd_data = macro_rdata & {256{macro_select}};
    for (int entry = 0; entry < DEPTH; entry++) begin
      rd_data = rd_data | (entry_data[entry] & {256{forward_select[entry]}});
    end
  end

  // Credits keep the buffer from overflowing
  // The checks wait for a known low reset, because a four-state simulation starts with the reset tree unknown.
  buffer_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    wr_valid |-> !(entry_valid & write_pointer));

  drain_in_order : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    |entry_valid |-> |(entry_valid & drain_pointer));

endmodule
