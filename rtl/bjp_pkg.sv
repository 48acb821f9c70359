`ifndef BJP_LANES
`define BJP_LANES 4
`endif

package bjp_pkg;

  // lane count, set from trial synthesis
  // The lane runs of the testbench (tests/lanes.mk) define BJP_LANES to build 2 and 8 lanes.
  localparam int LANES = `BJP_LANES;

  // lane pipeline
  localparam int FMA_LATENCY = 4;
  localparam int CONTEXTS = 4;
  localparam int GROUPS = 8 / LANES;
  localparam int APPLY_SLOTS = LANES / 2;
  localparam int INVERT_TAG_BITS = 16;

  // memories
  localparam int QUEUE_SLOTS = 8;
  localparam int MAX_BLOCKS = 32;
  localparam int QUEUE_READ_LATENCY = 3;
  localparam int STORE_READ_LATENCY = 3;

  // stream widths
  localparam int STREAM_BITS = 128;
  localparam int PASS_BITS = 528;

  // CSR tag fields
  localparam int TAG_BLOCK_START = 24;
  localparam int TAG_ROWS_LOW = 25;
  localparam int TAG_ROW_END = 28;
  localparam int TAG_SYSTEM_END = 29;
  localparam logic [23:0] PADDING_COLUMN = 24'hFFFFFF;

  // FP32 constants
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;
  localparam logic [31:0] POSITIVE_ZERO = 32'h00000000;
  localparam logic [31:0] NEGATIVE_ZERO = 32'h80000000;
  localparam logic [31:0] ONE = 32'h3F800000;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_SINGULAR_ACTIVE = 8'h0C;
  localparam logic [7:0] ADDRESS_SINGULAR_SETUP = 8'h10;
  localparam logic [7:0] ADDRESS_ITERATIONS = 8'h14;
  localparam logic [7:0] ADDRESS_INVERT_CYCLES = 8'h18;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h424A5000 + LANES;

endpackage
