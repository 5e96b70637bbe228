// LPU shared types and sizes

package lpu_pkg;

  // Screen and slot sizes
  localparam int SLOTS = 128;
  localparam int BEATS = 8;
  localparam int GROUPS = 8;
  localparam int SCREEN_MAX = 8191;

  // Descriptor credits between setup and the setup queue
  localparam int DESC_CREDITS = 32;

  // Core reset: synchronizer stages and reset tree depth
  localparam int RESET_SYNC_STAGES = 2;
  localparam int RESET_TREE_DEPTH = 3;
  localparam int RESET_BRANCHES = 8;

  // Reset tree branches
  localparam int RST_HEADER = 0;
  localparam int RST_SETUP = 1;
  localparam int RST_QUEUE = 2;
  localparam int RST_RASTER = 3;
  localparam int RST_ATTR_WEST = 4;
  localparam int RST_ATTR_MID = 5;
  localparam int RST_ATTR_EAST = 6;
  localparam int RST_FEEDTHROUGH = 7;

  // Primitive types in the header
  localparam logic [1:0] TYPE_POINT = 2'd0;
  localparam logic [1:0] TYPE_LIST = 2'd1;
  localparam logic [1:0] TYPE_STRIP = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // Vertex header, 192 bits
  typedef struct packed {
    logic [54:0] reserved;
    logic [6:0]  slot;
    logic [5:0]  version;
    logic        last;
    logic        first;
    logic [1:0]  prim_type;
    logic [15:0] size;
    logic [31:0] inv_w;
    logic [23:0] z;
    logic [23:0] y;
    logic [23:0] x;
  } header_t;

  // Line-state table entry, 64 bits
  typedef struct packed {
    logic [27:0] reserved;
    logic        sprite_origin_lower;
    logic        sprite_enable;
    logic        stipple_enable;
    logic        antialias;
    logic [7:0]  width;
    logic [7:0]  factor_m1;
    logic [15:0] pattern;
  } line_state_t;

  // Line descriptor, 256 bits; also carries null primitives (count of zero)
  typedef struct packed {
    logic [7:0]  phase_count;
    logic [3:0]  phase_bit;
    logic [7:0]  factor_m1;
    logic [15:0] pattern;
    logic [9:0]  nrm;
    logic [26:0] z_step;
    logic [25:0] z_first;
    logic [11:0] q1;
    logic [11:0] q0;
    logic [16:0] k_full;
    logic [16:0] k_skip;
    logic [7:0]  width;
    logic [14:0] slope;
    logic [28:0] m_first;
    logic [13:0] count;
    logic [12:0] c_first;
    logic        negative;
    logic        x_major;
    logic        antialias;
    logic        retire1;
    logic        retire0;
    logic [6:0]  slot1;
    logic [6:0]  slot0;
    logic        point;
  } line_desc_t;

  // Point descriptor, 256 bits, in the same word
  typedef struct packed {
    logic [86:0] zero;
    logic [28:0] rcp;
    logic [20:0] off_y;
    logic [20:0] off_x;
    logic [23:0] z;
    logic [13:0] count_y;
    logic [12:0] r_first;
    logic [13:0] count_x;
    logic [12:0] c_first;
    logic        spare;
    logic        origin_lower;
    logic        sprite;
    logic        retire1;
    logic        retire0;
    logic [6:0]  slot1;
    logic [6:0]  slot0;
    logic        point;
  } point_desc_t;

  // Fragment record, 96 bits a lane
  typedef struct packed {
    logic        retire1;
    logic        retire0;
    logic        last;
    logic        kind;
    logic [6:0]  slot1;
    logic [6:0]  slot0;
    logic [19:0] param;
    logic [7:0]  coverage;
    logic [23:0] z;
    logic [12:0] y;
    logic [12:0] x;
  } fragment_t;

endpackage
