`timescale 1ns/1ps
module frc_slice_rx_tb;
  import frc_pkg::*;

  localparam int SETTLE_CYCLES = 300;
  localparam int RESET_CYCLES = 3;
  localparam real TIME_LIMIT_NS = 20000.0;
  localparam logic [COLOR_W-1:0] CLEAR_COLOR = 32'h1234_5678;
  localparam logic [PTR_W-1:0] ONE_SLOT_WORD = PTR_W'(1) << PW_VALID_LSB;

  // CLOCK
  real  period_ns = 1.11;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  // q_ and rx_ data are driven as X whenever their valid is low, since the slice samples them only
  // at a transfer.
  logic                    q_valid = 1'b0;
  logic                    q_ready;
  logic [QUAD_DATA_W-1:0]  q_data = 'x;
  logic [TILE_W-1:0]       q_tile = 'x;
  logic [QUAD_W-1:0]       q_quad = 'x;
  logic [MASK_W-1:0]       q_mask = 'x;
  logic                    tx_valid;
  logic                    tx_ready = 1'b0;
  logic [L2_W-1:0]         tx_data;
  logic [KIND_W-1:0]       tx_kind;
  logic [TILE_W-1:0]       tx_tile;
  logic                    tx_last;
  logic                    rx_valid = 1'b0;
  logic                    rx_ready;
  logic [L2_W-1:0]         rx_data = 'x;
  logic                    rx_cleared = 1'b0;
  logic                    cfg_enable = 1'b1;
  logic                    cfg_flush = 1'b0;
  logic [COLOR_W-1:0]      cfg_clear_color = CLEAR_COLOR;
  logic                    evt_quad;
  logic                    evt_hit;
  logic                    evt_miss;
  logic                    evt_evict;
  logic                    evt_fill;
  logic [2:0]              evt_expand;
  logic                    evt_spill_stall;
  logic                    evt_flush_busy;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  logic [SLICE_CHAINS-1:0] scan_out;

  frc_slice dut (.*);

  // CHECK STATE
  int     errors = 0;
  int     unknown_seen [string];
  longint edges = 0;
  longint low_edges = 0;
  bit     released = 1'b0;
  longint checked = 0;
  longint beats_checked = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s", message);
  endfunction

  function automatic void expect_known(string name, bit unknown);
    if (!unknown) return;
    errors++;
    if (!unknown_seen.exists(name)) unknown_seen[name] = 0;
    unknown_seen[name]++;
    if (unknown_seen[name] <= 3)
      $display("BENCH FAIL control output %s is unknown in core cycle %0d after the first reset edge", name, edges);
  endfunction

  // RESET EDGES
  always @(posedge clk) begin
    if (rst_n === 1'b0 || edges > 0) edges++;
    if (rst_n === 1'b0) low_edges++;
    if (rst_n === 1'b1 && low_edges >= RESET_CYCLES) released = 1'b1;
  end

  // CONTROL OUTPUTS
  // The reset input clears q_ready and rx_ready directly, so they are checked from the cycle after
  // the first reset edge; every other output from the cycle after the release edge.
  always @(negedge clk) begin
    if (edges >= 1) begin
      expect_known("q_ready", $isunknown(q_ready));
      expect_known("rx_ready", $isunknown(rx_ready));
    end
    if (released) begin
      checked++;
      expect_known("tx_valid", $isunknown(tx_valid));
      expect_known("tx_kind", $isunknown(tx_kind));
      expect_known("tx_last", $isunknown(tx_last));
      expect_known("evt_quad", $isunknown(evt_quad));
      expect_known("evt_hit", $isunknown(evt_hit));
      expect_known("evt_miss", $isunknown(evt_miss));
      expect_known("evt_evict", $isunknown(evt_evict));
      expect_known("evt_fill", $isunknown(evt_fill));
      expect_known("evt_expand", $isunknown(evt_expand));
      expect_known("evt_spill_stall", $isunknown(evt_spill_stall));
      expect_known("evt_flush_busy", $isunknown(evt_flush_busy));
      if (tx_valid === 1'b1) begin
        beats_checked++;
        expect_known("tx_tile (with tx_valid)", $isunknown(tx_tile));
      end
    end
  end

  // QUADS
  typedef struct packed {
    logic [TILE_W-1:0]      tile;
    logic [QUAD_W-1:0]      quad;
    logic [MASK_W-1:0]      mask;
    logic [QUAD_DATA_W-1:0] data;
  } quad_t;

  quad_t  quad_queue [$];
  bit     quad_taken = 1'b0;
  longint quads_taken = 0;

  always @(posedge clk)
    quad_taken = q_valid === 1'b1 && q_ready === 1'b1;

  always @(negedge clk) begin
    if (quad_taken) begin
      void'(quad_queue.pop_front());
      quad_taken = 1'b0;
      quads_taken++;
    end
    q_valid = quad_queue.size() > 0;
    {q_tile, q_quad, q_mask, q_data} = q_valid ? quad_queue[0] : 'x;
  end

  function automatic quad_t make_quad(int tile, int quad, bit noisy);
    quad_t q;
    q.tile = TILE_W'(tile);
    q.quad = QUAD_W'(quad);
    q.mask = noisy ? '1 : 32'h0F0F_F0F0;
    for (int i = 0; i < MASK_W; i++)
      q.data[i * COLOR_W +: COLOR_W] = noisy ? {8'(i), 8'(tile), 8'(quad), 8'h5A} : {8'(i % 3), 8'(tile), 8'(quad), 8'hC3};
    return q;
  endfunction

  // TOP SIDE OF THE LINKS
  // tx_ready is offered in three cycles of four. A FILL of an even tile is answered as cleared,
  // two edges after it is taken as the top's lookup does; one of an odd tile gets 20 beats, with
  // one valid slot in every pointer word.
  int      fill_tiles [$];
  longint  fills_cleared = 0;
  longint  fills_sent = 0;
  logic [L2_W-1:0] rx_queue [$];
  bit      rx_taken = 1'b0;
  int      cleared_delay = 0;
  longint  evict_beats = 0;

  always @(posedge clk) begin
    rx_taken = rx_valid === 1'b1 && rx_ready === 1'b1;
    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      if (tx_kind === KIND_FILL) fill_tiles.push_back(tx_tile);
      else if (tx_kind === KIND_EVICT) evict_beats++;
      else fail($sformatf("request of kind %0d, where only FILL and EVICT are expected", tx_kind));
    end
  end

  function automatic void queue_fill_beats(int tile);
    logic [L2_W-1:0] beat;
    for (int b = 0; b < FRAG_BEATS; b++) begin
      for (int w = 0; w < L2_W / 32; w++) beat[w * 32 +: 32] = {8'(w), 8'(b), 16'(tile)};
      rx_queue.push_back(beat);
    end
    for (int b = 0; b < PTR_BEATS; b++)
      rx_queue.push_back({(L2_W / PTR_W){ONE_SLOT_WORD}});
  endfunction

  always @(negedge clk) begin
    tx_ready = edges % 4 != 1;
    rx_cleared = 1'b0;
    if (rx_taken) begin
      void'(rx_queue.pop_front());
      rx_taken = 1'b0;
    end
    if (fill_tiles.size() > 0) begin
      if (fill_tiles[0] % 2 == 1) begin
        queue_fill_beats(fill_tiles.pop_front());
        fills_sent++;
      end else if (cleared_delay == 1) begin
        void'(fill_tiles.pop_front());
        rx_cleared = 1'b1;
        cleared_delay = 0;
        fills_cleared++;
      end else begin
        cleared_delay++;
      end
    end
    rx_valid = rx_queue.size() > 0;
    rx_data = rx_valid ? rx_queue[0] : 'x;
  end

  // RX READY RULE (proposed)
  // rx_ready is low except while a FILL or FILL_SPILL of the slice awaits its response: from the
  // cycle after the request is offered on tx_ until rx_cleared or the last beat.
  bit     awaiting = 1'b0;
  int     beats_left = 0;
  longint rx_ready_checked = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) awaiting = 1'b0;
    else begin
      if (rx_cleared === 1'b1) awaiting = 1'b0;
      if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
        beats_left--;
        if (beats_left <= 0) awaiting = 1'b0;
      end
      if (!awaiting && tx_valid === 1'b1 && (tx_kind === KIND_FILL || tx_kind === KIND_FILL_SPILL)) begin
        awaiting = 1'b1;
        beats_left = tx_kind === KIND_FILL ? FRAG_BEATS + PTR_BEATS : int'(tx_data[6:0]);
      end
    end
  end

  always @(negedge clk) begin
    if (released) begin
      rx_ready_checked++;
      if (rx_ready === 1'b1 && !awaiting) fail($sformatf("rx_ready high in cycle %0d while no FILL or FILL_SPILL awaits its response", edges));
    end
  end

  // WATCHDOG
  initial begin
    #(TIME_LIMIT_NS);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", TIME_LIMIT_NS));
    finish_run();
  end

  task automatic finish_run();
    $display("BENCH NOTE core cycles checked %0d (from the release edge)", checked);
    $display("BENCH NOTE quads taken %0d, fills cleared %0d and from L2 %0d, evict beats %0d, tx beats checked %0d",
             quads_taken, fills_cleared, fills_sent, evict_beats, beats_checked);
    $display("BENCH NOTE checked in every cycle: q_ready rx_ready tx_valid tx_kind tx_last evt_quad evt_hit evt_miss evt_evict evt_fill evt_expand evt_spill_stall evt_flush_busy");
    $display("BENCH NOTE checked with tx_valid: tx_tile; not checked: tx_data scan_out");
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  task automatic settle();
    longint start = checked;
    while (checked < start + SETTLE_CYCLES) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (quad_queue.size() > 0 || fill_tiles.size() > 0 || rx_queue.size() > 0) @(negedge clk);
    repeat (40) @(negedge clk);
  endtask

  task automatic flush();
    int waited = 0;
    @(negedge clk);
    cfg_flush = 1'b1;
    @(negedge clk);
    cfg_flush = 1'b0;
    while (evt_flush_busy !== 1'b0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (evt_flush_busy !== 1'b0) fail("evt_flush_busy never fell after the flush");
  endtask

  // SEQUENCE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Cleared and L2 fills, an expansion, then a flush
    for (int t = 0; t < 4; t++) begin
      quad_queue.push_back(make_quad(t, t, 1'b0));
      quad_queue.push_back(make_quad(t, t + 4, t == 2));
    end
    wait_idle();
    flush();
    settle();

    // Reset in mid-traffic, then more traffic
    for (int t = 4; t < 8; t++) quad_queue.push_back(make_quad(t, t, t == 5));
    repeat (30) @(negedge clk);
    rst_n = 1'b0;
    quad_queue.delete();
    fill_tiles.delete();
    rx_queue.delete();
    cleared_delay = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    for (int t = 8; t < 12; t++) quad_queue.push_back(make_quad(t, t, 1'b0));
    wait_idle();
    flush();
    settle();
    finish_run();
  end

endmodule
