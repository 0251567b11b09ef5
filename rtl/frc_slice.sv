// One Peel-FRC slice: tile residency, fragment compare and allocation for the quads of its screen tiles.
module frc_slice
  import frc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,           // synchronous, from the top's core reset synchronizer

  // QUAD IN
  input  logic                       q_valid,
  output logic                       q_ready,         // registered
  input  logic [QUAD_DATA_W-1:0]     q_data,
  input  logic [TILE_W-1:0]          q_tile,
  input  logic [QUAD_W-1:0]          q_quad,
  input  logic [MASK_W-1:0]          q_mask,

  // EVICT BEATS AND FILL REQUESTS OUT
  output logic                       tx_valid,        // registered, with all tx_ fields
  input  logic                       tx_ready,
  output logic [L2_W-1:0]            tx_data,
  output logic [KIND_W-1:0]          tx_kind,
  output logic [TILE_W-1:0]          tx_tile,
  output logic                       tx_last,

  // FILL BEATS IN
  input  logic                       rx_valid,
  output logic                       rx_ready,        // registered
  input  logic [L2_W-1:0]            rx_data,
  input  logic                       rx_cleared,      // one-cycle notice: the requested tile is cleared

  // ENABLES AND COMMANDS
  input  logic                       cfg_enable,
  input  logic                       cfg_flush,       // one-cycle pulse
  input  logic [COLOR_W-1:0]         cfg_clear_color,

  // COUNTER EVENTS
  output logic                       evt_quad,
  output logic                       evt_hit,
  output logic                       evt_miss,
  output logic                       evt_evict,
  output logic                       evt_fill,
  output logic [2:0]                 evt_expand,      // pixels expanded this cycle
  output logic                       evt_spill_stall,
  output logic                       evt_flush_busy,

  // TEST
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SLICE_CHAINS-1:0]    scan_in,
  output logic [SLICE_CHAINS-1:0]    scan_out
);

endmodule
