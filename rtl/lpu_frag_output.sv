// Fragment output

module lpu_frag_output #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,

  // Words from the lanes, taken at every edge without stall
  input  logic [LANES-1:0]    word_valid,
  input  logic [96*LANES-1:0] word_data,
  output logic                stall,

  // Fragment pins
  output logic [LANES-1:0]    frag_valid,
  output logic [96*LANES-1:0] frag_data,
  input  logic                frag_ready,

  output logic                idle
);

  // Two-entry skid in the east band, written and read by pointer so that
  // frag_ready reaches only the bank and the read side
  logic [LANES-1:0]    skid_valid [2];
  logic [96*LANES-1:0] skid_data [2];
  logic                skid_write_ptr;
  logic                skid_read_ptr;
  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;
  logic                push;
  logic                bank_load;
  logic                bank_take;

  // A word with no valid lane is dropped here
  assign push = ~stall & (word_valid != '0);

  // frag_ready holds the bank, which reloads whenever it is empty
  assign bank_load = frag_ready | (frag_valid == '0);
  assign bank_take = bank_load & (skid_count != 2'd0);

  assign skid_count_next = skid_count + 2'(push) - 2'(bank_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      skid_count <= 2'd0;
      stall <= 1'b0;
    end else begin
      if (push) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (bank_take) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
      skid_count <= skid_count_next;
      stall <= skid_count_next == 2'd2;
    end
  end

  // Skid entries
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && (skid_write_ptr == entry[0])) begin
        skid_valid[entry] <= word_valid;
        skid_data[entry] <= word_data;
      end
    end
  end

  // Output bank. The data holds while no lane is valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      frag_valid <= '0;
    end else if (bank_load) begin
      frag_valid <= bank_take ? skid_valid[skid_read_ptr] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (bank_take) begin
      frag_data <= skid_data[skid_read_ptr];
    end
  end

  assign idle = (frag_valid == '0) & (skid_count == 2'd0);

  // The stall leaves room for the word in flight
  skid_room: assert property (@(posedge clk) disable iff (rst) push |-> (skid_count != 2'd2) | bank_take);

endmodule
