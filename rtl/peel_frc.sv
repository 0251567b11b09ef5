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

  // CLOCKS, RESETS AND TEST
  logic                                  core_rst_n;
  logic                                  apb_rst_n;
  logic                                  test_enable;

  frc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .rst_n     (core_rst_n)
  );

  frc_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .raw_rst_n (presetn),
    .rst_n     (apb_rst_n)
  );

  // The synchronized reset closes the ports and drives the slices. The top's own logic takes it one
  // edge later from a register, which keeps the ports' gating off the reset's wide fan-out.
  logic                                  logic_rst_n;

  always_ff @(posedge clk) begin
    logic_rst_n <= core_rst_n;
  end

  assign test_enable = scan_en | test_mode;

  // SLICE CONNECTIONS
  logic [SLICE_COUNT-1:0]                q_valid;
  logic [SLICE_COUNT-1:0]                q_ready;
  logic [SLICE_COUNT-1:0][QUAD_DATA_W-1:0] q_data;
  logic [SLICE_COUNT-1:0][TILE_W-1:0]    q_tile;
  logic [SLICE_COUNT-1:0][QUAD_W-1:0]    q_quad;
  logic [SLICE_COUNT-1:0][MASK_W-1:0]    q_mask;

  logic [SLICE_COUNT-1:0]                tx_valid;
  logic [SLICE_COUNT-1:0]                tx_ready;
  logic [SLICE_COUNT-1:0][L2_W-1:0]      tx_data;
  logic [SLICE_COUNT-1:0][KIND_W-1:0]    tx_kind;
  logic [SLICE_COUNT-1:0][TILE_W-1:0]    tx_tile;
  logic [SLICE_COUNT-1:0]                tx_last;

  logic [SLICE_COUNT-1:0]                rx_valid;
  logic [SLICE_COUNT-1:0]                rx_ready;
  logic [L2_W-1:0]                       rx_data_west;
  logic [L2_W-1:0]                       rx_data_east;
  logic [SLICE_COUNT-1:0]                rx_cleared;

  logic [SLICE_COUNT-1:0]                evt_quad;
  logic [SLICE_COUNT-1:0]                evt_hit;
  logic [SLICE_COUNT-1:0]                evt_miss;
  logic [SLICE_COUNT-1:0]                evt_evict;
  logic [SLICE_COUNT-1:0]                evt_fill;
  logic [SLICE_COUNT-1:0][2:0]           evt_expand;
  logic [SLICE_COUNT-1:0]                evt_spill_stall;
  logic [SLICE_COUNT-1:0]                evt_flush_busy;

  logic [SLICE_COUNT-1:0][SLICE_CHAINS-1:0] slice_scan_in;
  logic [SLICE_COUNT-1:0][SLICE_CHAINS-1:0] slice_scan_out;

  // CONTROL
  logic                                  init_done;
  logic                                  core_ready;
  logic                                  block_enable;
  logic [SLICE_COUNT-1:0]                slice_enable;
  logic [COLOR_W-1:0]                    clear_color;
  logic                                  flush_busy;
  logic                                  flush_pulse;
  logic                                  pool_idle;

  logic                                  apb_block_enable;
  logic [SLICE_COUNT-1:0]                apb_slice_enable;
  logic                                  request;
  logic [3:0]                            request_index;
  logic                                  request_write;
  logic [APB_DATA_W-1:0]                 request_wdata;
  logic                                  acknowledge;
  logic [APB_DATA_W-1:0]                 acknowledge_rdata;

  logic                                  lookup_valid;
  logic                                  lookup_mark;
  logic [TILE_W-1:0]                     lookup_tile;
  logic                                  lookup_cleared;

  // EXPORT POOL
  frc_export_pool u_export_pool (
    .clk           (clk),
    .rst_n         (logic_rst_n),
    .port_rst_n    (core_rst_n),
    .test_enable   (test_enable),
    .accept_enable (init_done & block_enable & !flush_busy),
    .exp_valid     ({exp1_valid, exp0_valid}),
    .exp_ready     ({exp1_ready, exp0_ready}),
    .exp_data      ({exp1_data, exp0_data}),
    .exp_tile      ({exp1_tile, exp0_tile}),
    .exp_quad      ({exp1_quad, exp0_quad}),
    .exp_mask      ({exp1_mask, exp0_mask}),
    .q_valid       (q_valid),
    .q_ready       (q_ready),
    .q_data        (q_data),
    .q_tile        (q_tile),
    .q_quad        (q_quad),
    .q_mask        (q_mask),
    .pool_idle     (pool_idle)
  );

  // L2 LINK AND TILE STATE
  frc_l2_link u_l2_link (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .port_rst_n     (core_rst_n),
    .test_enable    (test_enable),
    .init_done      (init_done),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .tx_kind        (tx_kind),
    .tx_tile        (tx_tile),
    .tx_last        (tx_last),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data_west   (rx_data_west),
    .rx_data_east   (rx_data_east),
    .rx_cleared     (rx_cleared),
    .lookup_valid   (lookup_valid),
    .lookup_mark    (lookup_mark),
    .lookup_tile    (lookup_tile),
    .lookup_cleared (lookup_cleared),
    .l2_req_valid   (l2_req_valid),
    .l2_req_data    (l2_req_data),
    .l2_req_slice   (l2_req_slice),
    .l2_req_kind    (l2_req_kind),
    .l2_req_tile    (l2_req_tile),
    .l2_req_last    (l2_req_last),
    .l2_req_credit  (l2_req_credit),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_data    (l2_rsp_data),
    .l2_rsp_slice   (l2_rsp_slice),
    .l2_rsp_credit  (l2_rsp_credit),
    .l2_link_up     (l2_link_up)
  );

  frc_tile_state u_tile_state (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .init_done      (init_done),
    .lookup_valid   (lookup_valid),
    .lookup_mark    (lookup_mark),
    .lookup_tile    (lookup_tile),
    .lookup_cleared (lookup_cleared)
  );

  // DEPTH-RETURN BUS
  logic               depth_west_valid;
  logic [DEP_W-1:0]   depth_west_data;
  logic               depth_centre_valid;
  logic [DEP_W-1:0]   depth_centre_data;

  frc_depth_stage u_depth_west (
    .clk         (clk),
    .test_enable (test_enable),
    .in_valid    (dep_in_valid),
    .in_data     (dep_in_data),
    .out_valid   (depth_west_valid),
    .out_data    (depth_west_data)
  );

  frc_depth_stage u_depth_centre (
    .clk         (clk),
    .test_enable (test_enable),
    .in_valid    (depth_west_valid),
    .in_data     (depth_west_data),
    .out_valid   (depth_centre_valid),
    .out_data    (depth_centre_data)
  );

  frc_depth_stage u_depth_east (
    .clk         (clk),
    .test_enable (test_enable),
    .in_valid    (depth_centre_valid),
    .in_data     (depth_centre_data),
    .out_valid   (dep_out_valid),
    .out_data    (dep_out_data)
  );

  // REGISTERS
  frc_apb_regs u_apb_regs (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .block_enable      (apb_block_enable),
    .slice_enable      (apb_slice_enable),
    .core_ready        (core_ready),
    .request           (request),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  frc_core_regs u_core_regs (
    .clk                (clk),
    .rst_n              (logic_rst_n),
    .init_done          (init_done),
    .core_ready         (core_ready),
    .block_enable_async (apb_block_enable),
    .slice_enable_async (apb_slice_enable),
    .request_async      (request),
    .request_index      (request_index),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .acknowledge_rdata  (acknowledge_rdata),
    .block_enable       (block_enable),
    .slice_enable       (slice_enable),
    .clear_color        (clear_color),
    .flush_busy         (flush_busy),
    .flush_pulse        (flush_pulse),
    .pool_idle          (pool_idle),
    .evt_quad           (evt_quad),
    .evt_hit            (evt_hit),
    .evt_miss           (evt_miss),
    .evt_evict          (evt_evict),
    .evt_fill           (evt_fill),
    .evt_expand         (evt_expand),
    .evt_spill_stall    (evt_spill_stall),
    .evt_flush_busy     (evt_flush_busy)
  );

  // SCAN
  // The top's own chains are stitched after synthesis, so their outputs are tied low here.
  logic [TOP_CHAINS-1:0] top_scan_in_unused;

  assign top_scan_in_unused = scan_in[TOP_CHAINS-1:0];
  assign scan_out[TOP_CHAINS-1:0] = '0;

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice_scan
    assign slice_scan_in[s] = scan_in[TOP_CHAINS + s * SLICE_CHAINS +: SLICE_CHAINS];
    assign scan_out[TOP_CHAINS + s * SLICE_CHAINS +: SLICE_CHAINS] = slice_scan_out[s];
  end

  // SLICES
  frc_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .q_valid         (q_valid[0]),
    .q_ready         (q_ready[0]),
    .q_data          (q_data[0]),
    .q_tile          (q_tile[0]),
    .q_quad          (q_quad[0]),
    .q_mask          (q_mask[0]),
    .tx_valid        (tx_valid[0]),
    .tx_ready        (tx_ready[0]),
    .tx_data         (tx_data[0]),
    .tx_kind         (tx_kind[0]),
    .tx_tile         (tx_tile[0]),
    .tx_last         (tx_last[0]),
    .rx_valid        (rx_valid[0]),
    .rx_ready        (rx_ready[0]),
    .rx_data         (rx_data_west),
    .rx_cleared      (rx_cleared[0]),
    .cfg_enable      (slice_enable[0]),
    .cfg_flush       (flush_pulse),
    .cfg_clear_color (clear_color),
    .evt_quad        (evt_quad[0]),
    .evt_hit         (evt_hit[0]),
    .evt_miss        (evt_miss[0]),
    .evt_evict       (evt_evict[0]),
    .evt_fill        (evt_fill[0]),
    .evt_expand      (evt_expand[0]),
    .evt_spill_stall (evt_spill_stall[0]),
    .evt_flush_busy  (evt_flush_busy[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_in[0]),
    .scan_out        (slice_scan_out[0])
  );

  frc_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .q_valid         (q_valid[1]),
    .q_ready         (q_ready[1]),
    .q_data          (q_data[1]),
    .q_tile          (q_tile[1]),
    .q_quad          (q_quad[1]),
    .q_mask          (q_mask[1]),
    .tx_valid        (tx_valid[1]),
    .tx_ready        (tx_ready[1]),
    .tx_data         (tx_data[1]),
    .tx_kind         (tx_kind[1]),
    .tx_tile         (tx_tile[1]),
    .tx_last         (tx_last[1]),
    .rx_valid        (rx_valid[1]),
    .rx_ready        (rx_ready[1]),
    .rx_data         (rx_data_east),
    .rx_cleared      (rx_cleared[1]),
    .cfg_enable      (slice_enable[1]),
    .cfg_flush       (flush_pulse),
    .cfg_clear_color (clear_color),
    .evt_quad        (evt_quad[1]),
    .evt_hit         (evt_hit[1]),
    .evt_miss        (evt_miss[1]),
    .evt_evict       (evt_evict[1]),
    .evt_fill        (evt_fill[1]),
    .evt_expand      (evt_expand[1]),
    .evt_spill_stall (evt_spill_stall[1]),
    .evt_flush_busy  (evt_flush_busy[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_in[1]),
    .scan_out        (slice_scan_out[1])
  );

  frc_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .q_valid         (q_valid[2]),
    .q_ready         (q_ready[2]),
    .q_data          (q_data[2]),
    .q_tile          (q_tile[2]),
    .q_quad          (q_quad[2]),
    .q_mask          (q_mask[2]),
    .tx_valid        (tx_valid[2]),
    .tx_ready        (tx_ready[2]),
    .tx_data         (tx_data[2]),
    .tx_kind         (tx_kind[2]),
    .tx_tile         (tx_tile[2]),
    .tx_last         (tx_last[2]),
    .rx_valid        (rx_valid[2]),
    .rx_ready        (rx_ready[2]),
    .rx_data         (rx_data_west),
    .rx_cleared      (rx_cleared[2]),
    .cfg_enable      (slice_enable[2]),
    .cfg_flush       (flush_pulse),
    .cfg_clear_color (clear_color),
    .evt_quad        (evt_quad[2]),
    .evt_hit         (evt_hit[2]),
    .evt_miss        (evt_miss[2]),
    .evt_evict       (evt_evict[2]),
    .evt_fill        (evt_fill[2]),
    .evt_expand      (evt_expand[2]),
    .evt_spill_stall (evt_spill_stall[2]),
    .evt_flush_busy  (evt_flush_busy[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_in[2]),
    .scan_out        (slice_scan_out[2])
  );

  frc_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .q_valid         (q_valid[3]),
    .q_ready         (q_ready[3]),
    .q_data          (q_data[3]),
    .q_tile          (q_tile[3]),
    .q_quad          (q_quad[3]),
    .q_mask          (q_mask[3]),
    .tx_valid        (tx_valid[3]),
    .tx_ready        (tx_ready[3]),
    .tx_data         (tx_data[3]),
    .tx_kind         (tx_kind[3]),
    .tx_tile         (tx_tile[3]),
    .tx_last         (tx_last[3]),
    .rx_valid        (rx_valid[3]),
    .rx_ready        (rx_ready[3]),
    .rx_data         (rx_data_east),
    .rx_cleared      (rx_cleared[3]),
    .cfg_enable      (slice_enable[3]),
    .cfg_flush       (flush_pulse),
    .cfg_clear_color (clear_color),
    .evt_quad        (evt_quad[3]),
    .evt_hit         (evt_hit[3]),
    .evt_miss        (evt_miss[3]),
    .evt_evict       (evt_evict[3]),
    .evt_fill        (evt_fill[3]),
    .evt_expand      (evt_expand[3]),
    .evt_spill_stall (evt_spill_stall[3]),
    .evt_flush_busy  (evt_flush_busy[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (slice_scan_in[3]),
    .scan_out        (slice_scan_out[3])
  );

endmodule
