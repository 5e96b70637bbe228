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

  // Group credits from the middle station
  input  logic [GROUPS-1:0] credit_return,

  output logic [SLOTS-1:0]  wr_pending,
  output logic              idle
);

  localparam int DEPTH = 2;
  localparam int GROUP_CREDITS = 2;

  logic                   ready_q;
  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][6:0]  entry_slot;
  logic [DEPTH-1:0][2:0]  entry_group;
  logic [DEPTH-1:0][255:0] entry_data;
  logic                   write_pointer;
  logic                   read_pointer;
  logic [GROUPS-1:0][1:0] credit_count;
  logic [GROUPS-1:0]      has_credit;
  logic [GROUPS-1:0]      credit_full;
  logic [SLOTS-1:0]       pending_next;

  logic             accept;
  logic [2:0]       in_group;
  logic             head_valid;
  logic [2:0]       head_group;
  logic             leave;
  logic [GROUPS-1:0] take;
  logic [DEPTH-1:0] entry_valid_next;

  // Accept on the registered ready, closed during reset
  assign in_ready = ready_q & ~rst;
  assign accept = in_valid & in_ready;

  // Group of the beat, (3 slot + beat) mod 8
  assign in_group = in_slot[2:0] + {in_slot[1:0], 1'b0} + in_beat;

  // Capture entries on a gated clock
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic load;
    logic entry_clk;

    assign load = accept & (write_pointer == entry[0]);

    lpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [6:0]   slot_q;
    logic [2:0]   group_q;
    logic [255:0] data_q;

    always_ff @(posedge entry_clk) begin
      slot_q <= in_slot;
      group_q <= in_group;
      data_q <= in_data;
    end

    assign entry_slot[entry] = slot_q;
    assign entry_group[entry] = group_q;
    assign entry_data[entry] = data_q;
  end

  // Leave in order once the head's group has a credit
  for (genvar group = 0; group < GROUPS; group++) begin : g_credit
    assign has_credit[group] = credit_count[group] != 2'd0;
    assign credit_full[group] = credit_count[group] == 2'(GROUP_CREDITS);
    assign take[group] = leave & (head_group == group[2:0]);
  end

  assign head_valid = entry_valid[read_pointer];
  assign head_group = entry_group[read_pointer];
  assign leave = head_valid & has_credit[head_group];

  assign out_valid = leave;
  assign out_slot = entry_slot[read_pointer];
  assign out_data = entry_data[read_pointer];

  always_comb begin
    out_group = '0;
    out_group[head_group] = 1'b1;
  end

  // Update occupancy and ready
  always_comb begin
    entry_valid_next = entry_valid;
    if (leave) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      entry_valid <= entry_valid_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ leave;
      ready_q <= ~&entry_valid_next;
    end
  end

  // Count credits per group
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (rst) begin
        credit_count[group] <= 2'(GROUP_CREDITS);
      end else begin
        credit_count[group] <= credit_count[group] - {1'b0, take[group]} + {1'b0, credit_return[group]};
      end
    end
  end

  // Mark slots with a beat at the pins or in the ingress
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
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pending <= '0;
    end else begin
      wr_pending <= pending_next;
    end
  end

  // Empty when no entry waits and every credit is home
  assign idle = ~|entry_valid & &credit_full;

  // No credit returns to a group that holds both
  credit_overflow : assert property (@(posedge clk) disable iff (rst)
    (credit_return & credit_full & ~take) == '0);

endmodule
