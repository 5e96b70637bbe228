// Line and point unit

module lpu
  import lpu_pkg::*;
#(
  parameter int LANES = 2
) (
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // Headers
  input  logic                   hdr_valid,
  input  logic [191:0]           hdr_data,
  output logic                   hdr_ready,

  // Attribute writes
  input  logic                   attr_wr_valid,
  input  logic [6:0]             attr_wr_slot,
  input  logic [2:0]             attr_wr_beat,
  input  logic [255:0]           attr_wr_data,
  output logic                   attr_wr_ready,

  // Slot credits
  output logic                   attr_cred_valid,
  output logic [6:0]             attr_cred_slot,

  // AHB-Lite
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic                   ahb_hmastlock,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Feedthrough
  input  logic                   ft_in_valid,
  input  logic [255:0]           ft_in_data,
  output logic                   ft_out_valid,
  output logic [255:0]           ft_out_data,

  // Fragments
  output logic [LANES-1:0]       frag_valid,
  output logic [96*LANES-1:0]    frag_data,
  input  logic                   frag_ready,

  // Attribute reads
  input  logic                   attr_rreq_valid,
  input  logic [6:0]             attr_rreq_slot,
  input  logic [2:0]             attr_rreq_beat,
  input  logic                   attr_rreq_last,
  output logic                   attr_rdata_valid,
  output logic [255:0]           attr_rdata,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [16:0]            scan_in,
  output logic [16:0]            scan_out
);

  // Core reset synchronizer and tree
  logic core_rst_n;
  logic [RESET_BRANCHES-1:0] core_rst;

  lpu_reset_sync #(
    .STAGES (RESET_SYNC_STAGES)
  ) u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  lpu_reset_tree #(
    .DEPTH    (RESET_TREE_DEPTH),
    .BRANCHES (RESET_BRANCHES)
  ) u_core_reset_tree (
    .clk     (clk),
    .rst_n_in(core_rst_n),
    .rst     (core_rst)
  );

  // Fabric reset
  logic fabric_rst;

  lpu_fabric_reset u_fabric_reset (
    .hclk    (hclk),
    .hresetn (hresetn),
    .rst     (fabric_rst)
  );

  // Header ingress
  logic         hdr_in_valid;
  logic [191:0] hdr_in_data;
  logic         hdr_in_take;
  logic         header_idle;

  lpu_header_ingress u_header_ingress (
    .clk       (clk),
    .rst       (core_rst[RST_HEADER]),
    .scan_en   (scan_en),
    .hdr_valid (hdr_valid),
    .hdr_data  (hdr_data),
    .hdr_ready (hdr_ready),
    .out_valid (hdr_in_valid),
    .out_data  (hdr_in_data),
    .out_take  (hdr_in_take),
    .idle      (header_idle)
  );

  // Line state
  logic        state_rd_en;
  logic [5:0]  state_rd_version;
  logic [63:0] state_rd_data;
  logic        state_port_busy;
  logic        core_idle;

  lpu_line_state #(
    .LANES (LANES)
  ) u_line_state (
    .hclk           (hclk),
    .hrst           (fabric_rst),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk            (clk),
    .rst            (core_rst[RST_HEADER]),
    .scan_en        (scan_en),
    .rd_en          (state_rd_en),
    .rd_version     (state_rd_version),
    .rd_data        (state_rd_data),
    .port_busy      (state_port_busy),
    .core_idle      (core_idle)
  );

  // Setup and stipple
  logic         desc_credit;
  logic         setup_desc_valid;
  logic [255:0] setup_desc_data;
  logic [127:0] wr_pending;
  logic         setup_idle;

  lpu_setup u_setup (
    .clk              (clk),
    .rst              (core_rst[RST_SETUP]),
    .scan_en          (scan_en),
    .hdr_valid        (hdr_in_valid),
    .hdr_data         (hdr_in_data),
    .hdr_take         (hdr_in_take),
    .state_rd_en      (state_rd_en),
    .state_rd_version (state_rd_version),
    .state_rd_data    (state_rd_data),
    .state_port_busy  (state_port_busy),
    .wr_pending       (wr_pending),
    .desc_credit      (desc_credit),
    .desc_valid       (setup_desc_valid),
    .desc_data        (setup_desc_data),
    .idle             (setup_idle)
  );

  // Descriptor path to the queue
  logic         queue_in_valid;
  logic [255:0] queue_in_data;
  logic         queue_credit;
  logic         desc_path_idle;

  lpu_desc_path u_desc_path (
    .clk          (clk),
    .rst          (core_rst[RST_QUEUE]),
    .scan_en      (scan_en),
    .in_valid     (setup_desc_valid),
    .in_data      (setup_desc_data),
    .in_credit    (desc_credit),
    .out_valid    (queue_in_valid),
    .out_data     (queue_in_data),
    .out_credit   (queue_credit),
    .idle         (desc_path_idle)
  );

  // Setup queue
  logic         queue_out_valid;
  logic [255:0] queue_out_data;
  logic         queue_out_take;
  logic         queue_idle;

  lpu_setup_queue u_setup_queue (
    .clk       (clk),
    .rst       (core_rst[RST_QUEUE]),
    .scan_en   (scan_en),
    .in_valid  (queue_in_valid),
    .in_data   (queue_in_data),
    .credit    (queue_credit),
    .out_valid (queue_out_valid),
    .out_data  (queue_out_data),
    .out_take  (queue_out_take),
    .idle      (queue_idle)
  );

  // Walker, lanes and fragment output
  logic raster_idle;

  lpu_raster #(
    .LANES (LANES)
  ) u_raster (
    .clk        (clk),
    .rst        (core_rst[RST_RASTER]),
    .scan_en    (scan_en),
    .desc_valid (queue_out_valid),
    .desc_data  (queue_out_data),
    .desc_take  (queue_out_take),
    .frag_valid (frag_valid),
    .frag_data  (frag_data),
    .frag_ready (frag_ready),
    .idle       (raster_idle)
  );

  // Attribute buffer
  logic attr_idle;

  lpu_attr_buffer u_attr_buffer (
    .clk              (clk),
    .rst_west         (core_rst[RST_ATTR_WEST]),
    .rst_mid          (core_rst[RST_ATTR_MID]),
    .rst_east         (core_rst[RST_ATTR_EAST]),
    .scan_en          (scan_en),
    .attr_wr_valid    (attr_wr_valid),
    .attr_wr_slot     (attr_wr_slot),
    .attr_wr_beat     (attr_wr_beat),
    .attr_wr_data     (attr_wr_data),
    .attr_wr_ready    (attr_wr_ready),
    .attr_cred_valid  (attr_cred_valid),
    .attr_cred_slot   (attr_cred_slot),
    .attr_rreq_valid  (attr_rreq_valid),
    .attr_rreq_slot   (attr_rreq_slot),
    .attr_rreq_beat   (attr_rreq_beat),
    .attr_rreq_last   (attr_rreq_last),
    .attr_rdata_valid (attr_rdata_valid),
    .attr_rdata       (attr_rdata),
    .wr_pending       (wr_pending),
    .idle             (attr_idle)
  );

  // Feedthrough
  lpu_feedthrough u_feedthrough (
    .clk       (clk),
    .rst       (core_rst[RST_FEEDTHROUGH]),
    .scan_en   (scan_en),
    .in_valid  (ft_in_valid),
    .in_data   (ft_in_data),
    .out_valid (ft_out_valid),
    .out_data  (ft_out_data)
  );

  // Register each unit's idle flag beside the unit, since the units span the
  // whole strip. Every flag takes the same one clock, so their AND is the
  // unit-wide idle one clock late and never shows idle between two units.
  logic header_idle_q;
  logic setup_idle_q;
  logic desc_path_idle_q;
  logic queue_idle_q;
  logic raster_idle_q;
  logic attr_idle_q;

  always_ff @(posedge clk) begin
    header_idle_q <= header_idle;
    setup_idle_q <= setup_idle;
    desc_path_idle_q <= desc_path_idle;
    queue_idle_q <= queue_idle;
    raster_idle_q <= raster_idle;
    attr_idle_q <= attr_idle;
  end

  assign core_idle = header_idle_q & setup_idle_q & desc_path_idle_q & queue_idle_q & raster_idle_q & attr_idle_q;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
