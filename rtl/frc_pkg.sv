// Sizes, field layouts and link codes shared by every Peel-FRC module.
package frc_pkg;

  // SIZING
  localparam int ENGINES = 2;              // compare engines per slice, 1 or 2

  // QUAD FORMAT
  localparam int COLOR_W = 32;
  localparam int SAMPLES = 8;
  localparam int PIXELS = 4;
  localparam int SLOTS = 4;
  localparam int QUAD_DATA_W = PIXELS * SAMPLES * COLOR_W;   // 1024
  localparam int PIXEL_DATA_W = SAMPLES * COLOR_W;           // 256
  localparam int MASK_W = PIXELS * SAMPLES;                  // 32
  localparam int TILE_W = 13;
  localparam int QUAD_W = 4;
  localparam int QUADS_PER_TILE = 16;

  // SLICE STORAGE
  localparam int RESIDENT_TILES = 16;
  localparam int TSLOT_W = 4;
  localparam int ROW_W = TSLOT_W + QUAD_W;                   // bank row {tile slot, quad}
  localparam int FRAG_W = SLOTS * COLOR_W;                   // 128
  localparam int PTR_W = 32;
  localparam int SPILL_ROWS = 64;
  localparam int SPILL_ROW_W = 6;

  // POINTER WORD FIELDS
  localparam int PW_PTR_LSB = 0;                             // 8 x 2-bit sample pointers
  localparam int PW_VALID_LSB = 16;                          // 4 slot-valid bits
  localparam int PW_EXPANDED = 20;
  localparam int PW_SPILL_LSB = 21;                          // 6-bit spill row

  // L2 LINK
  localparam int L2_W = 512;
  localparam int KIND_W = 2;
  localparam logic [1:0] KIND_EVICT = 2'd0;
  localparam logic [1:0] KIND_FILL = 2'd1;
  localparam logic [1:0] KIND_FILL_SPILL = 2'd2;
  localparam int FRAG_BEATS = 16;
  localparam int PTR_BEATS = 4;
  localparam int REQ_CREDIT_W = 5;

  // DEPTH-RETURN BUS
  localparam int DEP_W = 512;

  // TOP
  localparam int SLICE_COUNT = 4;
  localparam int POOL_PER_LINK = 3;
  localparam int TILE_STATE_W = 4;

  // SCAN
  localparam int SLICE_CHAINS = 24;
  localparam int TOP_CHAINS = 30;
  localparam int ALL_CHAINS = TOP_CHAINS + SLICE_COUNT * SLICE_CHAINS;

  // APB
  localparam int APB_ADDR_W = 12;
  localparam int APB_DATA_W = 32;

endpackage
