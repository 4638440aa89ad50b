package mvi_pkg;

  // lane arithmetic
  localparam int FMA_LATENCY = 7;

  // slots, components and tags
  localparam int SLOTS = 64;
  localparam int SLOT_WIDTH = 6;
  localparam int COMPONENT_WIDTH = 4;
  localparam int DESTINATION_WIDTH = 6;
  localparam int TAG_WIDTH = 12;
  localparam int RESULT_WIDTH = 44;

  // plane store
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int BANK_WIDTH = 128;

  // fragment buffers and quad table
  localparam int QUADS = 128;
  localparam int QUAD_INDEX_WIDTH = 7;
  localparam int FRAGMENT_ROWS = 256;
  localparam int FRAGMENT_WIDTH = 64;

  // result channels
  localparam int CREDITS = 8;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

endpackage
