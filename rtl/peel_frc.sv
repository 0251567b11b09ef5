// Peel-FRC: the sample-shading fragment recompressor of one render backend, four slices around a spine.
module peel_frc
  import frc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       pclk,
  input  logic                       presetn,

  // EXPORT LINK 0
  input  logic                       exp0_valid,
  output logic                       exp0_ready,
  input  logic [QUAD_DATA_W-1:0]     exp0_data,
  input  logic [TILE_W-1:0]          exp0_tile,
  input  logic [QUAD_W-1:0]          exp0_quad,
  input  logic [MASK_W-1:0]          exp0_mask,

  // EXPORT LINK 1
  input  logic                       exp1_valid,
  output logic                       exp1_ready,
  input  logic [QUAD_DATA_W-1:0]     exp1_data,
  input  logic [TILE_W-1:0]          exp1_tile,
  input  logic [QUAD_W-1:0]          exp1_quad,
  input  logic [MASK_W-1:0]          exp1_mask,

  // L2 REQUESTS
  output logic                       l2_req_valid,
  output logic [L2_W-1:0]            l2_req_data,
  output logic [1:0]                 l2_req_slice,
  output logic [KIND_W-1:0]          l2_req_kind,
  output logic [TILE_W-1:0]          l2_req_tile,
  output logic                       l2_req_last,
  input  logic                       l2_req_credit,

  // L2 RESPONSES
  input  logic                       l2_rsp_valid,
  input  logic [L2_W-1:0]            l2_rsp_data,
  input  logic [1:0]                 l2_rsp_slice,
  output logic                       l2_rsp_credit,
  output logic                       l2_link_up,

  // DEPTH-RETURN BUS
  input  logic                       dep_in_valid,
  input  logic [DEP_W-1:0]           dep_in_data,
  output logic                       dep_out_valid,
  output logic [DEP_W-1:0]           dep_out_data,

  // APB
  input  logic [APB_ADDR_W-1:0]      apb_paddr,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [APB_DATA_W-1:0]      apb_pwdata,
  output logic [APB_DATA_W-1:0]      apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // TEST
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [ALL_CHAINS-1:0]      scan_in,
  output logic [ALL_CHAINS-1:0]      scan_out
);

endmodule
