// L2 link: round-robin over the slices' requests, tile-state lookup, and the request and response registers.
module frc_l2_link
  import frc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,           // core reset for the link's logic
  input  logic                                   port_rst_n,      // synchronized core reset, one edge ahead of rst_n
  input  logic                                   test_enable,
  input  logic                                   init_done,

  // SLICE REQUESTS
  input  logic [SLICE_COUNT-1:0]                 tx_valid,
  output logic [SLICE_COUNT-1:0]                 tx_ready,
  input  logic [SLICE_COUNT-1:0][L2_W-1:0]       tx_data,
  input  logic [SLICE_COUNT-1:0][KIND_W-1:0]     tx_kind,
  input  logic [SLICE_COUNT-1:0][TILE_W-1:0]     tx_tile,
  input  logic [SLICE_COUNT-1:0]                 tx_last,

  // SLICE FILL BEATS
  output logic [SLICE_COUNT-1:0]                 rx_valid,
  input  logic [SLICE_COUNT-1:0]                 rx_ready,
  output logic [L2_W-1:0]                        rx_data_west,    // slices 0 and 2
  output logic [L2_W-1:0]                        rx_data_east,    // slices 1 and 3
  output logic [SLICE_COUNT-1:0]                 rx_cleared,

  // TILE STATE
  output logic                                   lookup_valid,
  output logic                                   lookup_mark,
  output logic [TILE_W-1:0]                      lookup_tile,
  input  logic                                   lookup_cleared,

  // L2 REQUESTS
  output logic                                   l2_req_valid,
  output logic [L2_W-1:0]                        l2_req_data,
  output logic [1:0]                             l2_req_slice,
  output logic [KIND_W-1:0]                      l2_req_kind,
  output logic [TILE_W-1:0]                      l2_req_tile,
  output logic                                   l2_req_last,
  input  logic                                   l2_req_credit,

  // L2 RESPONSES
  input  logic                                   l2_rsp_valid,
  input  logic [L2_W-1:0]                        l2_rsp_data,
  input  logic [1:0]                             l2_rsp_slice,
  output logic                                   l2_rsp_credit,
  output logic                                   l2_link_up
);

  localparam int BEAT_W = L2_W + KIND_W + TILE_W + 1;

  // LINK STATE
  logic                          link_up_q;
  logic                          link_up_seen;
  logic                          req_credit_q;
  logic [REQ_CREDIT_W-1:0]       credits;
  logic [REQ_CREDIT_W:0]         credits_next;

  // REQUEST PATH
  logic [SLICE_COUNT-1:0][BEAT_W-1:0] tx_beat;
  logic [1:0]                    west_offer;
  logic [1:0]                    east_offer;
  logic [BEAT_W-L2_W-1:0]        west_control;
  logic [BEAT_W-L2_W-1:0]        east_control;
  logic [BEAT_W-1:0]             west_beat;
  logic [BEAT_W-1:0]             east_beat;
  logic [SLICE_COUNT-1:0]        offer_q;
  logic [1:0]                    last_slice;
  logic [SLICE_COUNT-1:0]        first_beat;
  logic                          transfer;
  logic [1:0]                    transfer_slice;
  logic [BEAT_W-L2_W-1:0]        transfer_control;     // last, tile and kind
  logic                          transfer_fill;
  logic                          transfer_mark;
  logic                          offer_allowed;
  logic [SLICE_COUNT-1:0]        offer_next;
  logic [1:0]                    offer_slice;

  logic                          lookup_stage_valid;
  logic [1:0]                    lookup_stage_slice;
  logic                          lookup_stage_fill;
  logic [BEAT_W-1:0]             lookup_stage_beat;
  logic                          drop_fill;

  logic                          request_valid;
  logic [1:0]                    request_slice;
  logic [L2_W-1:0]               request_data;
  logic [BEAT_W-L2_W-1:0]        request_control;      // last, tile and kind

  // RESPONSE PATH
  logic                          response_valid;
  logic [1:0]                    response_slice;
  logic                          response_taken;
  logic                          response_credit_q;

  // LINK UP AND CREDITS
  // Link up and the offers leave reset one edge ahead of the link's logic, so they fall before it
  // is cleared and come from flops alone.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      link_up_q <= 1'b0;
    end else begin
      link_up_q <= init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_seen <= 1'b0;
      req_credit_q <= 1'b0;
    end else begin
      link_up_seen <= link_up_q;
      req_credit_q <= l2_req_credit;
    end
  end

  assign l2_link_up = link_up_q;

  assign credits_next = {1'b0, credits} + (REQ_CREDIT_W + 1)'(req_credit_q & link_up_q)
                      + (REQ_CREDIT_W + 1)'(drop_fill) - (REQ_CREDIT_W + 1)'(transfer);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up_q) begin
      credits <= '0;
    end else begin
      credits <= credits_next[REQ_CREDIT_W-1:0];
    end
  end

  // SIDE PRESELECTS
  // Slices 0 and 2 lie west of the die's centre and 1 and 3 east. Each side registers the beat of
  // its offered slice next to its slices, so only the final choice brings one side's beat across.
  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      tx_beat[s] = {tx_last[s], tx_tile[s], tx_kind[s], tx_data[s]};
    end
  end

  frc_l2_request_side u_request_west (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .test_enable   (test_enable),
    .offer_next    ({offer_next[2], offer_next[0]}),
    .offer         (west_offer),
    .tx_beat       ({tx_beat[2], tx_beat[0]}),
    .offer_control (west_control),
    .beat          (west_beat)
  );

  frc_l2_request_side u_request_east (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .test_enable   (test_enable),
    .offer_next    ({offer_next[3], offer_next[1]}),
    .offer         (east_offer),
    .tx_beat       ({tx_beat[3], tx_beat[1]}),
    .offer_control (east_control),
    .beat          (east_beat)
  );

  assign offer_q = {east_offer[1], west_offer[1], east_offer[0], west_offer[0]};

  // SLICE SELECT
  always_comb begin
    transfer = |(offer_q & tx_valid);
    transfer_slice = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (offer_q[s]) begin
        transfer_slice = s[1:0];
      end
    end
  end

  assign transfer_control = west_control | east_control;
  assign transfer_fill = (transfer_control[KIND_W-1:0] == KIND_FILL);
  assign transfer_mark = (transfer_control[KIND_W-1:0] == KIND_EVICT) && first_beat[transfer_slice];

  assign lookup_valid = transfer & (transfer_fill | transfer_mark);
  assign lookup_mark = transfer_mark;
  assign lookup_tile = transfer_control[KIND_W +: TILE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_beat <= '1;
    end else if (transfer) begin
      first_beat[transfer_slice] <= transfer_control[KIND_W + TILE_W];
    end
  end

  // ROUND ROBIN
  // Offers are registered, so tx_ready is a flop at the slice. A slice that sent its last beat can
  // get one offer that it leaves unused. No offer follows an evict's first beat, so its tile-state
  // write-back has the bank to itself.
  assign offer_allowed = link_up_q && (credits_next != '0) && !(transfer && transfer_mark);

  always_comb begin
    offer_slice = last_slice;
    for (int k = SLICE_COUNT; k >= 1; k--) begin
      if (tx_valid[2'(last_slice + k)]) begin
        offer_slice = 2'(last_slice + k);
      end
    end
    offer_next = '0;
    offer_next[offer_slice] = offer_allowed & (|tx_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_slice <= 2'd3;
    end else if (|offer_next) begin
      last_slice <= offer_slice;
    end
  end

  assign tx_ready = offer_q;

  // LOOKUP STAGE
  // The side registers hold the beat in this stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_stage_valid <= 1'b0;
    end else begin
      lookup_stage_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (|offer_q) begin
      lookup_stage_slice <= transfer_slice;
      lookup_stage_fill <= transfer_fill;
    end
  end

  // A fill of a cleared tile goes no further: its credit returns and the slice is told at once.
  assign drop_fill = lookup_stage_valid & lookup_stage_fill & lookup_cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_cleared <= '0;
    end else begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        rx_cleared[s] <= drop_fill && lookup_stage_slice == s[1:0];
      end
    end
  end

  // FINAL CHOICE
  assign lookup_stage_beat = lookup_stage_slice[0] ? east_beat : west_beat;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= lookup_stage_valid & !drop_fill;
    end
  end

  logic request_clk;

  frc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (lookup_stage_valid),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_data <= lookup_stage_beat[L2_W-1:0];
  end

  // The control fields are reset, so no request output but the data is unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_control <= '0;
      request_slice <= '0;
    end else if (lookup_stage_valid) begin
      request_control <= lookup_stage_beat[BEAT_W-1:L2_W];
      request_slice <= lookup_stage_slice;
    end
  end

  assign l2_req_valid = request_valid;
  assign l2_req_data = request_data;
  assign l2_req_kind = request_control[KIND_W-1:0];
  assign l2_req_tile = request_control[KIND_W +: TILE_W];
  assign l2_req_last = request_control[KIND_W + TILE_W];
  assign l2_req_slice = request_slice;

  // RESPONSE REGISTER
  // One response credit is out at a time, so a beat only arrives into an empty register.
  assign response_taken = response_valid & rx_ready[response_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else if (response_valid) begin
      response_valid <= !response_taken;
    end else begin
      response_valid <= l2_rsp_valid & link_up_q;
    end
  end

  // Both copies load together, so no rx_data bus crosses the die's centre.
  frc_l2_response_side u_response_west (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (!response_valid),
    .l2_rsp_data (l2_rsp_data),
    .rx_data     (rx_data_west)
  );

  frc_l2_response_side u_response_east (
    .clk         (clk),
    .test_enable (test_enable),
    .load        (!response_valid),
    .l2_rsp_data (l2_rsp_data),
    .rx_data     (rx_data_east)
  );

  always_ff @(posedge clk) begin
    if (!response_valid) begin
      response_slice <= l2_rsp_slice;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      rx_valid[s] = response_valid && response_slice == s[1:0];
    end
  end

  // RESPONSE CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_credit_q <= 1'b0;
    end else begin
      response_credit_q <= (link_up_q & !link_up_seen) | response_taken;
    end
  end

  assign l2_rsp_credit = response_credit_q;

  // CHECKS
  // A check starts once rst_n has been high for four samples. The first three samples of a
  // simulation come from the reset synchronizer's unset flops, and $past reads 0 before the first.
  request_credits_in_range: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n) && link_up_q |-> !credits_next[REQ_CREDIT_W]);

  response_into_empty_register: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n) && response_valid |-> !l2_rsp_valid);

endmodule
