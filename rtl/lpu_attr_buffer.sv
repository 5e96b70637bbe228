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
  logic [GROUPS-1:0] wcred_mid;
  logic              ingress_idle;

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
    .credit_return (wcred_mid),
    .wr_pending    (wr_pending),
    .idle          (ingress_idle)
  );

  // Write bus middle station
  logic              wbus_mid_valid;
  logic [6:0]        wbus_mid_slot;
  logic [GROUPS-1:0] wbus_mid_target;
  logic [255:0]      wbus_mid_data;
  logic              wbus_mid_clk;

  always_ff @(posedge clk) begin
    if (rst_mid) begin
      wbus_mid_valid <= 1'b0;
    end else begin
      wbus_mid_valid <= ingress_valid;
    end
  end

  always_ff @(posedge clk) begin
    wbus_mid_slot <= ingress_slot;
    wbus_mid_target <= ingress_group;
  end

  lpu_clock_gate u_wbus_mid_gate (
    .clk         (clk),
    .enable      (ingress_valid),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (wbus_mid_clk)
  );

  always_ff @(posedge wbus_mid_clk) begin
    wbus_mid_data <= ingress_data;
  end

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
  logic [GROUPS-1:0]        group_credit;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    lpu_attr_group u_group (
      .clk      (clk),
      .rst      (rst_mid),
      .scan_en  (scan_en),
      .wr_valid (wbus_mid_valid & wbus_mid_target[group]),
      .wr_slot  (wbus_mid_slot),
      .wr_data  (wbus_mid_data),
      .rd_valid (rreq_east_valid & (rreq_east_target == 3'(group))),
      .rd_slot  (rreq_east_slot),
      .rd_data  (group_data[group]),
      .credit   (group_credit[group])
    );
  end

  // Credit return middle station
  always_ff @(posedge clk) begin
    if (rst_mid) begin
      wcred_mid <= '0;
    end else begin
      wcred_mid <= group_credit;
    end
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
  assign idle = ingress_idle & ~read_busy_mid & ~rreq_east_valid;

  // Two reads never meet at the output
  // The check waits for a known low reset, because a four-state simulation starts with the reset tree unknown.
  output_collision : assert property (@(posedge clk) disable iff (rst_east !== 1'b0)
    !(rdata_mid_valid && rdata_east_valid));

endmodule
