// Walker, lanes and fragment output

module lpu_raster
  import lpu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                desc_valid,
  input  logic [255:0]        desc_data,
  output logic                desc_take,
  output logic [LANES-1:0]    frag_valid,
  output logic [96*LANES-1:0] frag_data,
  input  logic                frag_ready,
  output logic                idle
);

  // Register stages of a lane, from the walker's word to the lane's output
  localparam int LANE_LATENCY = 23;

  logic stall;
  logic advance;
  logic walker_idle;
  logic output_idle;

  assign advance = ~stall;

  // Word from the walker
  logic [6:0]          word_slot0;
  logic [6:0]          word_slot1;
  logic                word_point;
  logic                word_retire0;
  logic                word_retire1;
  logic                word_x_major;
  logic                word_negative;
  logic                word_antialias;
  logic                word_sprite;
  logic                word_origin_lower;
  logic [32:0]         word_acc0;
  logic [32:0]         word_acc1;
  logic [30:0]         word_acc2;
  logic [31:0]         word_acc3;
  logic [32:0]         word_step0;
  logic [32:0]         word_step1;
  logic [14:0]         word_step2;
  logic [14:0]         word_step3;
  logic                word_z_saturated;
  logic [12:0]         word_major;
  logic [12:0]         word_column;
  logic [3:0]          word_phase_bit;
  logic [7:0]          word_phase_count;
  logic [8:0]          word_factor;
  logic [10:0]         word_factor3;
  logic [15:0]         word_pattern;
  logic [4:0]          word_span_low;
  logic [9:0]          word_nrm;
  logic [7:0]          word_width;
  logic [LANES-1:0]    lane_valid;
  logic [LANES-1:0]    lane_last;
  logic [LANES-1:0]    lane_null;
  logic [3*LANES-1:0]  lane_outer;
  logic [13*LANES-1:0] lane_inner;
  logic [3*LANES-1:0]  lane_inner_step;
  logic [LANES-1:0]    lane_rebase;

  lpu_walker #(
    .LANES (LANES)
  ) u_walker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .advance           (advance),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_take         (desc_take),
    .word_slot0        (word_slot0),
    .word_slot1        (word_slot1),
    .word_point        (word_point),
    .word_retire0      (word_retire0),
    .word_retire1      (word_retire1),
    .word_x_major      (word_x_major),
    .word_negative     (word_negative),
    .word_antialias    (word_antialias),
    .word_sprite       (word_sprite),
    .word_origin_lower (word_origin_lower),
    .word_acc0         (word_acc0),
    .word_acc1         (word_acc1),
    .word_acc2         (word_acc2),
    .word_acc3         (word_acc3),
    .word_step0        (word_step0),
    .word_step1        (word_step1),
    .word_step2        (word_step2),
    .word_step3        (word_step3),
    .word_z_saturated  (word_z_saturated),
    .word_major        (word_major),
    .word_column       (word_column),
    .word_phase_bit    (word_phase_bit),
    .word_phase_count  (word_phase_count),
    .word_factor       (word_factor),
    .word_factor3      (word_factor3),
    .word_pattern      (word_pattern),
    .word_span_low     (word_span_low),
    .word_nrm          (word_nrm),
    .word_width        (word_width),
    .lane_valid        (lane_valid),
    .lane_last         (lane_last),
    .lane_null         (lane_null),
    .lane_outer        (lane_outer),
    .lane_inner        (lane_inner),
    .lane_inner_step   (lane_inner_step),
    .lane_rebase       (lane_rebase),
    .idle              (walker_idle)
  );

  // Lanes
  logic [LANES-1:0]    result_valid;
  logic [LANES-1:0]    result_last;
  logic [78*LANES-1:0] result_fields;
  logic [LANES-1:0]    lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lpu_lane u_lane (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .advance         (advance),
      .in_valid        (lane_valid[lane]),
      .in_last         (lane_last[lane]),
      .in_null         (lane_null[lane]),
      .in_outer        (lane_outer[3*lane +: 3]),
      .in_inner        (lane_inner[13*lane +: 13]),
      .in_inner_step   (lane_inner_step[3*lane +: 3]),
      .in_rebase       (lane_rebase[lane]),
      .in_point        (word_point),
      .in_x_major      (word_x_major),
      .in_negative     (word_negative),
      .in_antialias    (word_antialias),
      .in_sprite       (word_sprite),
      .in_origin_lower (word_origin_lower),
      .in_acc0         (word_acc0),
      .in_acc1         (word_acc1),
      .in_acc2         (word_acc2),
      .in_acc3         (word_acc3),
      .in_step0        (word_step0),
      .in_step1        (word_step1),
      .in_step2        (word_step2),
      .in_step3        (word_step3),
      .in_z_saturated  (word_z_saturated),
      .in_major        (word_major),
      .in_column       (word_column),
      .in_phase_bit    (word_phase_bit),
      .in_phase_count  (word_phase_count),
      .in_factor       (word_factor),
      .in_factor3      (word_factor3),
      .in_pattern      (word_pattern),
      .in_span_low     (word_span_low),
      .in_nrm          (word_nrm),
      .in_width        (word_width),
      .out_valid       (result_valid[lane]),
      .out_last        (result_last[lane]),
      .out_fields      (result_fields[78*lane +: 78]),
      .idle            (lane_idle[lane])
    );
  end

  // Slots, kind and retire bits of each word, beside the lanes
  localparam int WORD_BITS = 17;

  logic                 word_clk;
  logic [WORD_BITS-1:0] word_pipe [LANE_LATENCY];
  logic [WORD_BITS-1:0] word_out;

  lpu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (1'b0),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_pipe[0] <= {word_retire1, word_retire0, word_point, word_slot1, word_slot0};
    for (int stage = 1; stage < LANE_LATENCY; stage++) begin
      word_pipe[stage] <= word_pipe[stage-1];
    end
  end

  assign word_out = word_pipe[LANE_LATENCY-1];

  // Pack the records, with the retire bits on the last one only
  logic [96*LANES-1:0] records;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      records[96*lane +: 96] = {word_out[16] & result_last[lane], word_out[15] & result_last[lane],
                                result_last[lane], word_out[14:0], result_fields[78*lane +: 78]};
    end
  end

  lpu_frag_output #(
    .LANES (LANES)
  ) u_frag_output (
    .clk        (clk),
    .rst        (rst),
    .word_valid (result_valid),
    .word_data  (records),
    .stall      (stall),
    .frag_valid (frag_valid),
    .frag_data  (frag_data),
    .frag_ready (frag_ready),
    .idle       (output_idle)
  );

  assign idle = walker_idle & (lane_idle == '1) & output_idle;

endmodule
