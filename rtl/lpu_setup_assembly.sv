// Primitive assembly

module lpu_setup_assembly
  import lpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Headers
  input  logic        hdr_valid,
  input  header_t     hdr_data,
  output logic        hdr_take,

  // Line state and write hazards
  output logic        state_rd_en,
  output logic [5:0]  state_rd_version,
  input  line_state_t state_rd_data,
  input  logic        state_port_busy,
  input  logic [127:0] wr_pending,

  // Descriptor credits
  input  logic        desc_credit,

  // Primitive, stage 0
  output logic        prim_valid,
  output logic        prim_line,
  output logic        prim_point,
  output logic        prim_restart,
  output logic [6:0]  prim_slot0,
  output logic [6:0]  prim_slot1,
  output logic        prim_retire1,
  output line_state_t prim_state,

  // Vertex 0 (held) and vertex 1 (incoming)
  output logic [23:0] vertex0_x,
  output logic [23:0] vertex0_y,
  output logic [23:0] vertex0_z,
  output logic [7:0]  vertex0_exponent,
  output logic [11:0] vertex0_mantissa,
  output logic [23:0] vertex1_x,
  output logic [23:0] vertex1_y,
  output logic [23:0] vertex1_z,
  output logic [7:0]  vertex1_exponent,
  output logic [11:0] vertex1_mantissa,
  output logic [15:0] vertex1_size,

  // A header or a vertex is held
  output logic        busy
);

  // Incoming header, processed in the cycle after it is taken
  logic        header_valid_q;
  logic [23:0] header_x_q;
  logic [23:0] header_y_q;
  logic [23:0] header_z_q;
  logic [7:0]  header_exponent_q;
  logic [11:0] header_mantissa_q;
  logic [15:0] header_size_q;
  logic [1:0]  header_type_q;
  logic        header_first_q;
  logic        header_last_q;
  logic [5:0]  header_version_q;
  logic [6:0]  header_slot_q;

  // Held vertex, the open end of a strip or list
  logic        held_valid_q;
  logic [23:0] held_x_q;
  logic [23:0] held_y_q;
  logic [23:0] held_z_q;
  logic [7:0]  held_exponent_q;
  logic [11:0] held_mantissa_q;
  logic [5:0]  held_version_q;
  logic [6:0]  held_slot_q;
  logic        held_list_q;
  logic        held_joined_q;

  // Decode the incoming header against the held vertex
  logic is_point;
  logic is_list;
  logic is_strip;
  logic is_reserved;
  logic pair;
  logic retire_held;
  logic own_primitive;
  logic two_primitives;
  logic hold_header;
  logic keep_second;

  assign is_point = header_type_q == TYPE_POINT;
  assign is_list = header_type_q == TYPE_LIST;
  assign is_strip = header_type_q == TYPE_STRIP;
  assign is_reserved = header_type_q == TYPE_RESERVED;
  assign pair = held_valid_q && !header_first_q && ((is_list && held_list_q) || (is_strip && !held_list_q));
  assign retire_held = held_valid_q && !pair;
  assign own_primitive = is_point || is_reserved || (!pair && header_last_q);
  assign two_primitives = header_valid_q && retire_held && own_primitive;
  assign hold_header = !pair && (is_list || is_strip) && !header_last_q;
  assign keep_second = pair && is_strip && !header_last_q;

  // Emit one primitive a cycle
  // A header that gives two primitives stays one more cycle, in which the held vertex is already gone.
  always_comb begin
    prim_valid = header_valid_q && (pair || retire_held || own_primitive);
    prim_line = pair;
    prim_point = !pair && !retire_held && is_point;
    prim_restart = !(is_strip && held_joined_q && held_version_q == header_version_q);
    prim_slot0 = pair || retire_held ? held_slot_q : header_slot_q;
    prim_slot1 = retire_held ? held_slot_q : header_slot_q;
    prim_retire1 = pair && (is_list || header_last_q);
  end

  // Count the descriptor credits
  // A point, a reserved header or a last vertex may give two primitives in the two cycles after it is taken,
  // if a vertex is then held, and needs two credits in hand.
  logic [6:0] credits_q;
  logic       held_next;
  logic       may_give_two;
  logic       credit_ok;

  assign held_next = header_valid_q ? hold_header || keep_second : held_valid_q;
  assign may_give_two = held_next && (hdr_data.prim_type == TYPE_POINT || hdr_data.prim_type == TYPE_RESERVED || hdr_data.last);
  assign credit_ok = credits_q >= 7'd1 + 7'(prim_valid) + 7'(may_give_two);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 7'(DESC_CREDITS);
    end else begin
      credits_q <= credits_q - 7'(prim_valid) + 7'(desc_credit);
    end
  end

  // Take a header
  assign hdr_take = hdr_valid && !two_primitives && credit_ok && !state_port_busy && !wr_pending[hdr_data.slot];
  assign state_rd_en = hdr_take;
  assign state_rd_version = hdr_data.version;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_valid_q <= 1'b0;
    end else begin
      header_valid_q <= hdr_take || two_primitives;
    end
  end

  // Reduce 1/w to its exponent and a 12-bit mantissa
  // The register loads whatever is offered while it is free, and header_valid_q tells a taken header, which keeps
  // the late take off the enables of these registers.
  always_ff @(posedge clk) begin
    if (!two_primitives) begin
      header_x_q <= hdr_data.x;
      header_y_q <= hdr_data.y;
      header_z_q <= hdr_data.z;
      header_exponent_q <= hdr_data.inv_w[30:23];
      header_mantissa_q <= {hdr_data.inv_w[30:23] != 8'd0, hdr_data.inv_w[22:12]};
      header_size_q <= hdr_data.size;
      header_type_q <= hdr_data.prim_type;
      header_first_q <= hdr_data.first;
      header_last_q <= hdr_data.last;
      header_version_q <= hdr_data.version;
      header_slot_q <= hdr_data.slot;
    end
  end

  // Hold the open vertex
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid_q <= 1'b0;
    end else if (header_valid_q) begin
      held_valid_q <= hold_header || keep_second;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid_q && (hold_header || keep_second)) begin
      held_x_q <= header_x_q;
      held_y_q <= header_y_q;
      held_z_q <= header_z_q;
      held_exponent_q <= header_exponent_q;
      held_mantissa_q <= header_mantissa_q;
      held_version_q <= header_version_q;
      held_slot_q <= header_slot_q;
      held_list_q <= is_list;
      held_joined_q <= keep_second;
    end
  end

  // Keep the line state
  // The table answers in the cycle after the read, so the second primitive of a header keeps the sprite bits
  // of that answer for one more cycle.
  logic second_q;
  logic sprite_enable_q;
  logic sprite_origin_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else begin
      second_q <= two_primitives;
    end
  end

  always_ff @(posedge clk) begin
    if (two_primitives) begin
      sprite_enable_q <= state_rd_data.sprite_enable;
      sprite_origin_q <= state_rd_data.sprite_origin_lower;
    end
  end

  always_comb begin
    prim_state = state_rd_data;
    if (second_q) begin
      prim_state.sprite_enable = sprite_enable_q;
      prim_state.sprite_origin_lower = sprite_origin_q;
    end
  end

  // Present the vertices
  assign vertex0_x = held_x_q;
  assign vertex0_y = held_y_q;
  assign vertex0_z = held_z_q;
  assign vertex0_exponent = held_exponent_q;
  assign vertex0_mantissa = held_mantissa_q;
  assign vertex1_x = header_x_q;
  assign vertex1_y = header_y_q;
  assign vertex1_z = header_z_q;
  assign vertex1_exponent = header_exponent_q;
  assign vertex1_mantissa = header_mantissa_q;
  assign vertex1_size = header_size_q;

  assign busy = header_valid_q || held_valid_q;

endmodule
