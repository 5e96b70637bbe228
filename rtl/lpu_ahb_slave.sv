// Line-state AHB-Lite slave

module lpu_ahb_slave #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hrst,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Core status, in the core clock domain
  input  logic        core_reset_flag,
  input  logic        core_idle,

  // Synchronized core reset, echoed back to the core
  output logic        core_reset_seen,

  // Table write port
  output logic        table_wen,
  output logic [5:0]  table_waddr,
  output logic [63:0] table_wdata,
  output logic [63:0] table_wmask,

  // Readback crossing
  output logic        readback_req,
  output logic [5:0]  readback_entry,
  output logic        readback_half,
  input  logic        readback_ack,
  input  logic [31:0] readback_data
);

  localparam logic [31:0] ID_VALUE = {16'h4C50, 4'h0, 4'(LANES), 8'h01};

  // Synchronize the status and the acknowledge
  logic core_in_reset;
  logic core_idle_seen;
  logic ack_seen;

  lpu_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_status_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   ({core_reset_flag, core_idle}),
    .q   ({core_in_reset, core_idle_seen})
  );

  assign core_reset_seen = core_in_reset;

  lpu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_ack_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (readback_ack),
    .q   (ack_seen)
  );

  // Decode the address phase
  logic       take;
  logic       aligned;
  logic       select_id;
  logic       select_status;
  logic       select_table;
  logic       read_register;
  logic       write_table;
  logic       read_table;
  logic [3:0] byte_lanes;
  logic [7:0] byte_enable;
  logic [31:0] register_data;

  assign take = ahb_hsel & ahb_htrans_active & ahb_hready;

  assign aligned = (ahb_hsize == 3'd0)
                 | ((ahb_hsize == 3'd1) & ~ahb_haddr[0])
                 | ((ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0));

  assign select_id = ahb_haddr[11:2] == 10'd0;
  assign select_status = ahb_haddr[11:2] == 10'd1;
  assign select_table = ahb_haddr[11:9] == 3'b100;

  assign read_register = ~ahb_hwrite & (select_id | select_status) & aligned;
  assign write_table = ahb_hwrite & select_table & aligned;
  assign read_table = ~ahb_hwrite & select_table & aligned & ~core_in_reset;

  assign register_data = select_status ? {30'd0, core_in_reset, core_idle_seen} : ID_VALUE;

  always_comb begin
    case (ahb_hsize[1:0])
      2'd0: byte_lanes = 4'b0001 << ahb_haddr[1:0];
      2'd1: byte_lanes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: byte_lanes = 4'b1111;
    endcase
  end

  assign byte_enable = ahb_haddr[2] ? {byte_lanes, 4'b0000} : {4'b0000, byte_lanes};

  // Hold the address for the data phase
  logic [5:0] phase_entry;
  logic       phase_half;
  logic [7:0] phase_bytes;

  always_ff @(posedge hclk) begin
    if (take) begin
      phase_entry <= ahb_haddr[8:3];
      phase_half <= ahb_haddr[2];
      phase_bytes <= byte_enable;
    end
  end

  // Sequence the response
  logic readyout;
  logic response_error;
  logic [31:0] read_data;
  logic write_pending;
  logic readback_active;
  logic readback_issued;
  logic error_first;
  logic issue;
  logic done;
  logic abort;

  assign error_first = response_error & ~readyout;
  assign issue = readback_active & ~readback_issued & ~readback_req & ~ack_seen & ~core_in_reset & ~hrst;
  assign done = readback_active & readback_issued & ack_seen & ~core_in_reset;
  assign abort = readback_active & core_in_reset;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      readyout <= 1'b1;
      response_error <= 1'b0;
      read_data <= '0;
      write_pending <= 1'b0;
      readback_active <= 1'b0;
      readback_issued <= 1'b0;
    end else if (error_first) begin
      readyout <= 1'b1;
      response_error <= 1'b1;
      read_data <= '0;
      write_pending <= 1'b0;
    end else if (abort) begin
      readyout <= 1'b0;
      response_error <= 1'b1;
      readback_active <= 1'b0;
      readback_issued <= 1'b0;
    end else if (done) begin
      readyout <= 1'b1;
      response_error <= 1'b0;
      read_data <= readback_data;
      readback_active <= 1'b0;
      readback_issued <= 1'b0;
    end else if (readback_active) begin
      readback_issued <= readback_issued | issue;
    end else if (take) begin
      readyout <= read_register | write_table;
      response_error <= ~(read_register | write_table | read_table);
      read_data <= read_register ? register_data : '0;
      write_pending <= write_table;
      readback_active <= read_table;
    end else begin
      readyout <= 1'b1;
      response_error <= 1'b0;
      read_data <= '0;
      write_pending <= 1'b0;
    end
  end

  assign ahb_hreadyout = readyout;
  assign ahb_hresp = response_error;
  assign ahb_hrdata = read_data;

  // Register the write at the end of its data phase and write the table one
  // cycle later, so that the table's inputs come from registers and not from
  // the pins. Drop a write whose data phase meets the fabric reset, because
  // the master is then in reset too, but finish one that was registered.
  logic        write_valid;
  logic [5:0]  write_entry;
  logic [7:0]  write_bytes;
  logic [31:0] write_data;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_pending;
    end
  end

  always_ff @(posedge hclk) begin
    write_entry <= phase_entry;
    write_bytes <= phase_bytes;
    write_data <= ahb_hwdata;
  end

  assign table_wen = write_valid;
  assign table_waddr = write_entry;
  assign table_wdata = {write_data, write_data};

  for (genvar index = 0; index < 8; index++) begin : g_mask
    assign table_wmask[8*index +: 8] = {8{write_bytes[index]}};
  end

  // Keep a raised request through a fabric reset until the core answers it,
  // so that the handshake is never cut and a later request cannot meet a
  // late answer. Drop it on a core reset, because the core side ignores a
  // request that was already up when its reset ended.
  logic [5:0] request_entry;
  logic       request_half;

  always_ff @(posedge hclk) begin
    if (core_in_reset || ack_seen) begin
      readback_req <= 1'b0;
    end else if (issue) begin
      readback_req <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (issue) begin
      request_entry <= phase_entry;
      request_half <= phase_half;
    end
  end

  assign readback_entry = request_entry;
  assign readback_half = request_half;

endmodule
