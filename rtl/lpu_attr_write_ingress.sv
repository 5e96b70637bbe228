// Attribute write ingress

module lpu_attr_write_ingress
  import lpu_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // West pins
  input  logic              in_valid,
  input  logic [6:0]        in_slot,
  input  logic [2:0]        in_beat,
  input  logic [255:0]      in_data,
  output logic              in_ready,

  // Write bus towards the middle station
  output logic              out_valid,
  output logic [6:0]        out_slot,
  output logic [GROUPS-1:0] out_group,
  output logic [255:0]      out_data,

  // Middle station entries, returned as they leave, and the slots they hold
  input  logic              credit_return,
  input  logic [1:0]        station_valid,
  input  logic [1:0][6:0]   station_slot,

  output logic [SLOTS-1:0]  wr_pending,
  output logic              idle
);

  localparam int DEPTH = 2;
  localparam int STATION_CREDITS = 2;
  localparam int QUARTERS = 4;

  logic [QUARTERS-1:0]     move_down;
  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0][6:0]   entry_slot;
  logic [DEPTH-1:0][2:0]   entry_group;
  logic [DEPTH-1:0][255:0] entry_data;
  logic [1:0]              credit_count;
  logic [SLOTS-1:0]        pending_next;

  logic              accept;
  logic [2:0]        in_group;
  logic              leave;
  logic [DEPTH-1:0]  load;
  logic              full_next;

  // Accept while entry 1 is free, closed during reset
  assign in_ready = ~entry_valid[1] & ~rst;
  assign accept = in_valid & in_ready;

  // Group of the beat, (3 slot + beat) mod 8
  assign in_group = in_slot[2:0] + {in_slot[1:0], 1'b0} + in_beat;

  // Keep the oldest beat in entry 0, so that the write bus leaves straight
  // from registers. A departure moves entry 1 down, and a beat fills the
  // lower entry that is free after it.
  assign load[0] = accept & ~entry_valid[0] | leave & (entry_valid[1] | accept);
  assign load[1] = accept & entry_valid[0] & ~leave;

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
    logic [2:0]   group_q;
    logic [255:0] data_q;

    if (entry == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        slot_q <= move_down[0] ? entry_slot[1] : in_slot;
        group_q <= move_down[0] ? entry_group[1] : in_group;
        for (int quarter = 0; quarter < QUARTERS; quarter++) begin
          data_q[64*quarter +: 64] <= move_down[quarter] ? entry_data[1][64*quarter +: 64] : in_data[64*quarter +: 64];
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        slot_q <= in_slot;
        group_q <= in_group;
        data_q <= in_data;
      end
    end

    assign entry_slot[entry] = slot_q;
    assign entry_group[entry] = group_q;
    assign entry_data[entry] = data_q;
  end

  // Leave in order while the middle station has a free entry
  assign leave = entry_valid[0] & (credit_count != 2'd0);

  assign out_valid = leave;
  assign out_slot = entry_slot[0];
  assign out_data = entry_data[0];

  always_comb begin
    out_group = '0;
    out_group[entry_group[0]] = 1'b1;
  end

  // Update occupancy
  assign full_next = entry_valid[0] & ~leave & (entry_valid[1] | accept);

  // move_down holds a copy of entry_valid[1] for each quarter of the entry 0
  // multiplexer, so that no select drives more than 74 loads and the
  // occupancy logic stays off their buffer trees.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      move_down <= '0;
    end else begin
      entry_valid[0] <= accept | entry_valid[1] | entry_valid[0] & ~leave;
      entry_valid[1] <= full_next;
      move_down <= {QUARTERS{full_next}};
    end
  end

  // Count the middle station's free entries
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count <= 2'(STATION_CREDITS);
    end else begin
      credit_count <= credit_count - {1'b0, leave} + {1'b0, credit_return};
    end
  end

  // Mark slots with a beat at the pins, in the ingress or in the middle station
  always_comb begin
    pending_next = '0;
    if (accept) begin
      pending_next[in_slot] = 1'b1;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (entry_valid[entry]) begin
        pending_next[entry_slot[entry]] = 1'b1;
      end
    end
    for (int entry = 0; entry < 2; entry++) begin
      if (station_valid[entry]) begin
        pending_next[station_slot[entry]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pending <= '0;
    end else begin
      wr_pending <= pending_next;
    end
  end

  // Empty when no entry waits and every credit is home
  assign idle = ~|entry_valid & (credit_count == 2'(STATION_CREDITS));

  // No credit returns to a full count
  // The check waits for a known low reset, because a four-state simulation starts with the reset tree unknown.
  credit_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    credit_return |-> credit_count != 2'(STATION_CREDITS));

endmodule
