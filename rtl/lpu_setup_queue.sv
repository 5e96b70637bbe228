// Setup queue

module lpu_setup_queue
  import lpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         credit,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_take,
  output logic         idle
);

  localparam int DEPTH = 64;

  // The tail takes every descriptor that setup can send on the credits it
  // holds, because the macro's port may be busy with reads for as long as
  // they arrive.
  localparam int TAIL_DEPTH = DESC_CREDITS;

  // Head stage, the head that the walker reads and a second entry behind it
  logic         head_valid;
  logic         second_valid;
  logic [255:0] head_data;
  logic [255:0] second_data;
  logic         head_load;
  logic         head_clk;
  logic         second_clk;
  logic         head_enable;
  logic         second_enable;

  // Macro
  logic         read_valid;
  logic [255:0] read_data;
  logic [5:0]   sram_read_ptr;
  logic [5:0]   sram_write_ptr;
  logic [6:0]   sram_count;
  logic         sram_empty;
  logic         sram_full;
  logic         read;
  logic         write;

  // Tail
  logic [5:0]   tail_next_ptr;
  logic [5:0]   tail_write_ptr;
  logic [6:0]   tail_count;
  logic         tail_empty;
  logic         tail_push;
  logic         tail_pop;
  logic [255:0] tail_head;
  logic [255:0] tail_after;
  logic         tail_head_clk;
  logic [255:0] tail_bank [TAIL_DEPTH];

  // Source of the head stage, oldest first
  logic         from_read;
  logic         from_tail;
  logic         from_input;
  logic         accept;
  logic [255:0] source_data;

  // Credits
  logic [6:0]   spare;
  logic         issue;
  logic         returned;

  assign sram_empty = sram_count == 7'd0;
  assign sram_full = sram_count == 7'(DEPTH);
  assign tail_empty = tail_count == 7'd0;

  // Arbitrate the single port. A read is issued only when the entry that the
  // macro holds now is sure to move at this edge, so the new read cannot
  // overwrite it, and reads always win the port. The tail is written into
  // the macro only while the macro holds older entries or the head stage is
  // full.
  assign read = ~sram_empty & (~read_valid | ~second_valid);
  assign write = ~read & ~tail_empty & ~sram_full & (~sram_empty | second_valid);

  // Pick the next entry for the head stage in queue order
  assign from_read = read_valid;
  assign from_tail = ~read_valid & sram_empty & ~tail_empty & ~write;
  assign from_input = ~read_valid & sram_empty & tail_empty & in_valid;
  assign accept = (from_read | from_tail | from_input) & (~second_valid | out_take);

  always_comb begin
    if (read_valid) begin
      source_data = read_data;
    end else if (!tail_empty) begin
      source_data = tail_head;
    end else begin
      source_data = in_data;
    end
  end

  // Head stage occupancy
  assign head_load = ~head_valid | out_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_load ? (second_valid | accept) : 1'b1;
      second_valid <= head_load ? (second_valid & accept) : (second_valid | accept);
    end
  end

  // Head stage data
  assign head_enable = head_load & (second_valid | accept);
  assign second_enable = accept & (second_valid | ~head_load);

  lpu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  lpu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= second_valid ? second_data : source_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= source_data;
  end

  // Macro pointers and the entry held at its output
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      sram_read_ptr <= '0;
      sram_write_ptr <= '0;
      sram_count <= '0;
    end else begin
      read_valid <= read | (read_valid & ~accept);
      if (read) begin
        sram_read_ptr <= sram_read_ptr + 6'd1;
      end
      if (write) begin
        sram_write_ptr <= sram_write_ptr + 6'd1;
      end
      sram_count <= sram_count + 7'(write) - 7'(read);
    end
  end

  lpu_sram_64x256 u_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (read | write),
    .we      (write),
    .addr    (write ? sram_write_ptr : sram_read_ptr),
    .wdata   (tail_head),
    .rdata   (read_data)
  );

  // Tail entries, each behind its own write gate
  assign tail_push = in_valid & ~(from_input & accept);
  assign tail_pop = (from_tail & accept) | write;

  for (genvar entry = 0; entry < TAIL_DEPTH; entry++) begin : g_tail
    logic         entry_clk;
    logic [255:0] entry_data;

    lpu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (tail_push & (tail_write_ptr == 6'(entry))),
      .reset       (1'b0),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign tail_bank[entry] = entry_data;
  end

  // Keep the oldest tail entry in its own register, so that the macro's write
  // data and the head stage never wait for the wide read multiplexer
  assign tail_after = tail_bank[tail_next_ptr];

  lpu_clock_gate u_tail_head_gate (
    .clk         (clk),
    .enable      (tail_pop | (tail_push & tail_empty)),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (tail_head_clk)
  );

  always_ff @(posedge tail_head_clk) begin
    if (tail_pop && !(tail_push && tail_count == 7'd1)) begin
      tail_head <= tail_after;
    end else begin
      tail_head <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_next_ptr <= 6'd1;
      tail_write_ptr <= '0;
      tail_count <= '0;
    end else begin
      if (tail_push) begin
        tail_write_ptr <= (tail_write_ptr == 6'(TAIL_DEPTH - 1)) ? 6'd0 : tail_write_ptr + 6'd1;
      end
      if (tail_pop) begin
        tail_next_ptr <= (tail_next_ptr == 6'(TAIL_DEPTH - 1)) ? 6'd0 : tail_next_ptr + 6'd1;
      end
      if (tail_push && !tail_pop) begin
        tail_count <= tail_count + 7'd1;
      end else if (tail_pop && !tail_push) begin
        tail_count <= tail_count - 7'd1;
      end
    end
  end

  // Return a credit only while the tail can take every descriptor that the
  // credits outstanding can bring. Spare counts the tail entries that no
  // entry and no credit claims, and an arrival that passes the tail or an
  // entry that leaves it frees one.
  assign returned = (from_input & accept) | tail_pop;
  assign issue = spare != 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      spare <= 7'(TAIL_DEPTH - DESC_CREDITS);
      credit <= 1'b0;
    end else begin
      spare <= spare - 7'(issue) + 7'(returned);
      credit <= issue;
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_data;
  assign idle = ~head_valid & ~read_valid & sram_empty & tail_empty;

  // Queue rules
  tail_room: assert property (@(posedge clk) disable iff (rst) tail_push |-> (tail_count != 7'(TAIL_DEPTH)) | tail_pop);
  read_moves: assert property (@(posedge clk) disable iff (rst) (read & read_valid) |-> accept);
  take_offered: assert property (@(posedge clk) disable iff (rst) out_take |-> head_valid);

endmodule
