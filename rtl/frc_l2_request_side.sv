// Request preselect of one side of the spine: the offers to its two slices and the beat taken from them.
module frc_l2_request_side
  import frc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   port_rst_n,
  input  logic                                   test_enable,
  input  logic [1:0]                             offer_next,
  output logic [1:0]                             offer,           // tx_ready of the two slices
  input  logic [1:0][L2_W+KIND_W+TILE_W:0]       tx_beat,         // last, tile, kind and data
  output logic [KIND_W+TILE_W:0]                 offer_control,   // last, tile and kind of the offered beat
  output logic [L2_W+KIND_W+TILE_W:0]            beat
);

  localparam int BEAT_W = L2_W + KIND_W + TILE_W + 1;

  // OFFERS
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      offer <= '0;
    end else begin
      offer <= offer_next;
    end
  end

  // PRESELECT
  logic [BEAT_W-1:0] offered_beat;

  assign offered_beat = (tx_beat[0] & {BEAT_W{offer[0]}}) | (tx_beat[1] & {BEAT_W{offer[1]}});
  assign offer_control = offered_beat[BEAT_W-1:L2_W];

  // BEAT REGISTER
  logic beat_clk;

  frc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (|offer),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= offered_beat;
  end

endmodule
