// Line state

module lpu_line_state #(
  parameter int LANES = 4
) (
  // AHB-Lite on hclk
  input  logic        hclk,
  input  logic        hrst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core side on clk
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [5:0]  rd_version,
  output logic [63:0] rd_data,
  output logic        port_busy,
  input  logic        core_idle
);

  logic        table_wen;
  logic [5:0]  table_waddr;
  logic [63:0] table_wdata;
  logic [63:0] table_wmask;
  logic        table_ren;
  logic [5:0]  table_raddr;
  logic        readback_req;
  logic [5:0]  readback_entry;
  logic        readback_half;
  logic        readback_ack;
  logic [31:0] readback_data;
  logic        idle_hold;
  logic        reset_flag;
  logic        reset_seen;
  logic        reset_echo;

  // Register the idle term before it crosses, so that no glitch of the
  // combined idle signal can be sampled.
  always_ff @(posedge clk) begin
    idle_hold <= core_idle;
  end

  // Hold a core reset until the fabric side has seen it. A reset of a few
  // clk cycles can fall between two hclk edges, so the flag stays up after
  // the reset until the slave's synchronized copy comes back.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_flag <= 1'b1;
    end else if (reset_echo) begin
      reset_flag <= 1'b0;
    end
  end

  lpu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_reset_echo_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reset_seen),
    .q   (reset_echo)
  );

  lpu_ahb_slave #(
    .LANES (LANES)
  ) u_ahb_slave (
    .hclk              (hclk),
    .hrst              (hrst),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .core_reset_flag   (reset_flag),
    .core_idle         (idle_hold),
    .core_reset_seen   (reset_seen),
    .table_wen         (table_wen),
    .table_waddr       (table_waddr),
    .table_wdata       (table_wdata),
    .table_wmask       (table_wmask),
    .readback_req      (readback_req),
    .readback_entry    (readback_entry),
    .readback_half     (readback_half),
    .readback_ack      (readback_ack),
    .readback_data     (readback_data)
  );

  lpu_readback u_readback (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .readback_req   (readback_req),
    .readback_entry (readback_entry),
    .readback_half  (readback_half),
    .readback_ack   (readback_ack),
    .readback_data  (readback_data),
    .rd_en          (rd_en),
    .rd_version     (rd_version),
    .port_busy      (port_busy),
    .table_ren      (table_ren),
    .table_raddr    (table_raddr),
    .table_rdata    (rd_data)
  );

  // Write the table on hclk and read it on clk
  lpu_regfile_64x64 u_table (
    .scan_en (scan_en),
    .wclk    (hclk),
    .wen     (table_wen),
    .waddr   (table_waddr),
    .wdata   (table_wdata),
    .wmask   (table_wmask),
    .rclk    (clk),
    .ren     (table_ren),
    .raddr   (table_raddr),
    .rdata   (rd_data)
  );

endmodule
