// Attribute buffer

module lpu_attr_buffer
  import lpu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_west,
  input  logic             rst_mid,
  input  logic             rst_east,
  input  logic             scan_en,

  // Attribute writes, west
  input  logic             attr_wr_valid,
  input  logic [6:0]       attr_wr_slot,
  input  logic [2:0]       attr_wr_beat,
  input  logic [255:0]     attr_wr_data,
  output logic             attr_wr_ready,

  // Slot credits, west
  output logic             attr_cred_valid,
  output logic [6:0]       attr_cred_slot,

  // Attribute reads, east
  input  logic             attr_rreq_valid,
  input  logic [6:0]       attr_rreq_slot,
  input  logic [2:0]       attr_rreq_beat,
  input  logic             attr_rreq_last,
  output logic             attr_rdata_valid,
  output logic [255:0]     attr_rdata,

  // To setup
  output logic [SLOTS-1:0] wr_pending,
  output logic             idle
);

  localparam int HALF = GROUPS / 2;

  // West ingress
  logic              ingress_valid;
  logic [6:0]        ingress_slot;
  logic [GROUPS-1:0] ingress_group;
  logic [255:0]      ingress_data;
  logic              ingress_idle;
  logic              wbus_depart;
  logic [1:0]        wbus_mid_valid;
  logic [1:0][6:0]   wbus_mid_slot;

  lpu_attr_write_ingress u_write_ingress (
    .clk           (clk),
    .rst           (rst_west),
    .scan_en       (scan_en),
    .in_valid      (attr_wr_valid),
    .in_slot       (attr_wr_slot),
    .in_beat       (attr_wr_beat),
    .in_data       (attr_wr_data),
    .in_ready      (attr_wr_ready),
    .out_valid     (ingress_valid),
    .out_slot      (ingress_slot),
    .out_group     (ingress_group),
    .out_data      (ingress_data),
    .credit_return (wbus_depart),
    .station_valid (wbus_mid_valid),
    .station_slot  (wbus_mid_slot),
    .wr_pending    (wr_pending),
    .idle          (ingress_idle)
  );

  // Write bus middle station
  // Two entries, the oldest on the bus. Each group's credits are counted here, and a group returns its credit in
  // the cycle in which it writes a beat into its macros, so two credits let a group take a beat every clock.
  logic [1:0][GROUPS-1:0]  wbus_mid_target;
  logic [1:0][255:0]       wbus_mid_data;
  logic [3:0]              wbus_mid_move;
  logic [GROUPS-1:0][1:0]  wcred_mid;
  logic [GROUPS-1:0]       wbus_has_credit;
  logic [GROUPS-1:0]       wbus_write;
  logic [GROUPS-1:0]       group_credit;
  logic [1:0]              wbus_load;
  logic                    wbus_full_next;

  for (genvar group = 0; group < GROUPS; group++) begin : g_wbus_credit
    assign wbus_has_credit[group] = wcred_mid[group] != 2'd0;
    assign wbus_write[group] = wbus_mid_valid[0] & wbus_mid_target[0][group] & wbus_has_credit[group];
  end

  assign wbus_depart = |wbus_write;

  // Keep the oldest beat in entry 0, so that the bus leaves straight from registers
  assign wbus_load[0] = ingress_valid & ~wbus_mid_valid[0] | wbus_depart & (wbus_mid_valid[1] | ingress_valid);
  assign wbus_load[1] = ingress_valid & wbus_mid_valid[0] & ~wbus_depart;
  assign wbus_full_next = wbus_mid_valid[0] & ~wbus_depart & (wbus_mid_valid[1] | ingress_valid);

  // wbus_mid_move holds a copy of entry 1's valid bit for each quarter of entry 0's multiplexer
  always_ff @(posedge clk) begin
    if (rst_mid) begin
      wbus_mid_valid <= '0;
      wbus_mid_move <= '0;
    end else begin
      wbus_mid_valid[0] <= ingress_valid | wbus_mid_valid[1] | wbus_mid_valid[0] & ~wbus_depart;
      wbus_mid_valid[1] <= wbus_full_next;
      wbus_mid_move <= {4{wbus_full_next}};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_wbus_entry
    logic entry_clk;

    lpu_clock_gate u_wbus_mid_gate (
      .clk         (clk),
      .enable      (wbus_load[entry]),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    if (entry == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        wbus_mid_slot[0] <= wbus_mid_move[0] ? wbus_mid_slot[1] : ingress_slot;
        wbus_mid_target[0] <= wbus_mid_move[0] ? wbus_mid_target[1] : ingress_group;
        for (int quarter = 0; quarter < 4; quarter++) begin
          wbus_mid_data[0][64*quarter +: 64] <= wbus_mid_move[quarter] ? wbus_mid_data[1][64*quarter +: 64]
                                                                       : ingress_data[64*quarter +: 64];
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        wbus_mid_slot[1] <= ingress_slot;
        wbus_mid_target[1] <= ingress_group;
        wbus_mid_data[1] <= ingress_data;
      end
    end
  end

  // Count each group's credits
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (rst_mid) begin
        wcred_mid[group] <= 2'd2;
      end else begin
        wcred_mid[group] <= wcred_mid[group] - {1'b0, wbus_write[group]} + {1'b0, group_credit[group]};
      end
    end
  end

  // The west ingress holds a credit for each entry here, so no beat arrives at a full station
  // The checks wait for a known low reset, because a four-state simulation starts with the reset tree unknown.
  station_overflow : assert property (@(posedge clk) disable iff (rst_mid !== 1'b0)
    ingress_valid |-> !wbus_mid_valid[1]);

  group_credit_overflow : assert property (@(posedge clk) disable iff (rst_mid !== 1'b0)
    (group_credit & ~wbus_write & {wcred_mid[7] == 2'd2, wcred_mid[6] == 2'd2, wcred_mid[5] == 2'd2,
                                   wcred_mid[4] == 2'd2, wcred_mid[3] == 2'd2, wcred_mid[2] == 2'd2,
                                   wcred_mid[1] == 2'd2, wcred_mid[0] == 2'd2}) == '0);

  // Read request east ingress
  // Only the group of the beat, (3 slot + beat) mod 8, is computed ahead of this register. Each group decodes it
  // after the hop across the strip.
  logic       rreq_east_valid;
  logic [2:0] rreq_east_target;
  logic [6:0] rreq_east_slot;
  logic       rreq_east_last;

  always_ff @(posedge clk) begin
    if (rst_east) begin
      rreq_east_valid <= 1'b0;
    end else begin
      rreq_east_valid <= attr_rreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    rreq_east_target <= attr_rreq_slot[2:0] + {attr_rreq_slot[1:0], 1'b0} + attr_rreq_beat;
    rreq_east_slot <= attr_rreq_slot;
    rreq_east_last <= attr_rreq_last;
  end

  // Read request middle station, for the release and the data station selects
  logic       rreq_mid_valid;
  logic       rreq_mid_west;
  logic [6:0] rreq_mid_slot;
  logic       rreq_mid_last;

  always_ff @(posedge clk) begin
    if (rst_mid) begin
      rreq_mid_valid <= 1'b0;
    end else begin
      rreq_mid_valid <= rreq_east_valid;
    end
  end

  always_ff @(posedge clk) begin
    rreq_mid_west <= rreq_east_target < 3'(HALF);
    rreq_mid_slot <= rreq_east_slot;
    rreq_mid_last <= rreq_east_last;
  end

  // Groups
  logic [GROUPS-1:0][255:0] group_data;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    lpu_attr_group u_group (
      .clk      (clk),
      .rst      (rst_mid),
      .scan_en  (scan_en),
      .wr_valid (wbus_write[group]),
      .wr_slot  (wbus_mid_slot[0]),
      .wr_data  (wbus_mid_data[0]),
      .rd_valid (rreq_east_valid & (rreq_east_target == 3'(group))),
      .rd_slot  (rreq_east_slot),
      .rd_data  (group_data[group]),
      .credit   (group_credit[group])
    );
  end

  // Data station valids, west half and east half
  logic rsel_west_valid;
  logic rsel_east_valid;

  always_ff @(posedge clk) begin
    if (rst_mid) begin
      rsel_west_valid <= 1'b0;
      rsel_east_valid <= 1'b0;
    end else begin
      rsel_west_valid <= rreq_mid_valid & rreq_mid_west;
      rsel_east_valid <= rreq_mid_valid & ~rreq_mid_west;
    end
  end

  // Nearest data stations
  // A group drives zeros unless it answers a read, so each station only ORs its four groups.
  logic [255:0] near_west_data;
  logic [255:0] near_east_data;
  logic         rdata_near_west_valid;
  logic [255:0] rdata_near_west_data;
  logic         rdata_near_west_clk;
  logic         rdata_near_east_valid;
  logic [255:0] rdata_near_east_data;
  logic         rdata_near_east_clk;

  always_comb begin
    near_west_data = '0;
    near_east_data = '0;
    for (int group = 0; group < HALF; group++) begin
      near_west_data = near_west_data | group_data[group];
      near_east_data = near_east_data | group_data[HALF + group];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_mid) begin
      rdata_near_west_valid <= 1'b0;
      rdata_near_east_valid <= 1'b0;
    end else begin
      rdata_near_west_valid <= rsel_west_valid;
      rdata_near_east_valid <= rsel_east_valid;
    end
  end

  lpu_clock_gate u_rdata_near_west_gate (
    .clk         (clk),
    .enable      (rsel_west_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (rdata_near_west_clk)
  );

  always_ff @(posedge rdata_near_west_clk) begin
    rdata_near_west_data <= near_west_data;
  end

  lpu_clock_gate u_rdata_near_east_gate (
    .clk         (clk),
    .enable      (rsel_east_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (rdata_near_east_clk)
  );

  always_ff @(posedge rdata_near_east_clk) begin
    rdata_near_east_data <= near_east_data;
  end

  // Middle station for the west half, east station for the east half
  logic         rdata_mid_valid;
  logic [255:0] rdata_mid_data;
  logic         rdata_mid_clk;
  logic         rdata_east_valid;
  logic [255:0] rdata_east_data;
  logic         rdata_east_clk;

  always_ff @(posedge clk) begin
    if (rst_mid) begin
      rdata_mid_valid <= 1'b0;
    end else begin
      rdata_mid_valid <= rdata_near_west_valid;
    end
  end

  lpu_clock_gate u_rdata_mid_gate (
    .clk         (clk),
    .enable      (rdata_near_west_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (rdata_mid_clk)
  );

  always_ff @(posedge rdata_mid_clk) begin
    rdata_mid_data <= rdata_near_west_data;
  end

  // rdata_east_select is a copy of rdata_east_valid for the output multiplexer, so that the clock gate's enable
  // stays off the select's buffer tree of 256 loads.
  logic rdata_east_select;

  always_ff @(posedge clk) begin
    if (rst_east) begin
      rdata_east_valid <= 1'b0;
      rdata_east_select <= 1'b0;
    end else begin
      rdata_east_valid <= rdata_near_east_valid;
      rdata_east_select <= rdata_near_east_valid;
    end
  end

  lpu_clock_gate u_rdata_east_gate (
    .clk         (clk),
    .enable      (rdata_near_east_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (rdata_east_clk)
  );

  always_ff @(posedge rdata_east_clk) begin
    rdata_east_data <= rdata_near_east_data;
  end

  // East output register, held between reads and through reset
  logic rdata_out_valid;
  logic rdata_out_load;
  logic rdata_out_clk;

  assign rdata_out_load = (rdata_mid_valid | rdata_east_valid) & ~rst_east;

  always_ff @(posedge clk) begin
    if (rst_east) begin
      rdata_out_valid <= 1'b0;
    end else begin
      rdata_out_valid <= rdata_out_load;
    end
  end

  lpu_clock_gate u_rdata_out_gate (
    .clk         (clk),
    .enable      (rdata_out_load),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (rdata_out_clk)
  );

  // Select by the east station, which lies beside this register, rather than by the far middle one
  always_ff @(posedge rdata_out_clk) begin
    if (rdata_east_select) begin
      attr_rdata <= rdata_east_data;
    end else begin
      attr_rdata <= rdata_mid_data;
    end
  end

  // The stations clear one edge into reset, so reset masks the valid pins at once
  assign attr_rdata_valid = rdata_out_valid & ~rst_east;

  // Release from the read middle station to the west output
  logic cred_out_valid;
  logic release_slot;

  assign release_slot = rreq_mid_valid & rreq_mid_last & ~rst_west;

  always_ff @(posedge clk) begin
    if (rst_west) begin
      cred_out_valid <= 1'b0;
    end else begin
      cred_out_valid <= release_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (release_slot) begin
      attr_cred_slot <= rreq_mid_slot;
    end
  end

  assign attr_cred_valid = cred_out_valid & ~rst_west;

  // Track reads in the east band for idle
  logic [3:0] read_track;
  logic       read_busy_east;
  logic       read_busy_mid;

  always_ff @(posedge clk) begin
    if (rst_east) begin
      read_track <= '0;
    end else begin
      read_track <= {read_track[2:0], rreq_east_valid};
    end
  end

  assign read_busy_east = rreq_east_valid | |read_track | rdata_out_valid;

  always_ff @(posedge clk) begin
    if (rst_mid) begin
      read_busy_mid <= 1'b0;
    end else begin
      read_busy_mid <= read_busy_east;
    end
  end

  // Count the east register's read at once, as the other units count theirs, so that a read taken at the edge that
  // empties the fragment output already shows in the idle flag registered after that edge.
  assign idle = ingress_idle & ~|wbus_mid_valid & (wcred_mid == {GROUPS{2'd2}}) & ~read_busy_mid & ~rreq_east_valid;

  // Two reads never meet at the output
  // The check waits for a known low reset, because a four-state simulation starts with the reset tree unknown.
  output_collision : assert property (@(posedge clk) disable iff (rst_east !== 1'b0)
    !(rdata_mid_valid && rdata_east_valid));

endmodule
