// Short slice testbench: hits, misses with cleared and L2 fills, forwarding, expansion and flush.
`timescale 1ns/1ps
module frc_slice_smoke_tb;
  import frc_pkg::*;

  localparam real PERIOD = 1.11;
  localparam logic [31:0] CLEAR_COLOR = 32'h11223344;

  typedef logic [L2_W-1:0] beat_queue_t [$];

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     q_valid = 1'b0;
  logic                     q_ready;
  logic [QUAD_DATA_W-1:0]   q_data = '0;
  logic [TILE_W-1:0]        q_tile = '0;
  logic [QUAD_W-1:0]        q_quad = '0;
  logic [MASK_W-1:0]        q_mask = '0;
  logic                     tx_valid;
  logic                     tx_ready = 1'b0;
  logic [L2_W-1:0]          tx_data;
  logic [KIND_W-1:0]        tx_kind;
  logic [TILE_W-1:0]        tx_tile;
  logic                     tx_last;
  logic                     rx_valid = 1'b0;
  logic                     rx_ready;
  logic [L2_W-1:0]          rx_data = '0;
  logic                     rx_cleared = 1'b0;
  logic                     cfg_enable = 1'b1;
  logic                     cfg_flush = 1'b0;
  logic                     evt_quad;
  logic                     evt_hit;
  logic                     evt_miss;
  logic                     evt_evict;
  logic                     evt_fill;
  logic [2:0]               evt_expand;
  logic                     evt_spill_stall;
  logic                     evt_flush_busy;
  logic [SLICE_CHAINS-1:0]  scan_out;

  frc_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .q_valid         (q_valid),
    .q_ready         (q_ready),
    .q_data          (q_data),
    .q_tile          (q_tile),
    .q_quad          (q_quad),
    .q_mask          (q_mask),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (tx_data),
    .tx_kind         (tx_kind),
    .tx_tile         (tx_tile),
    .tx_last         (tx_last),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_cleared      (rx_cleared),
    .cfg_enable      (cfg_enable),
    .cfg_flush       (cfg_flush),
    .cfg_clear_color (CLEAR_COLOR),
    .evt_quad        (evt_quad),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_evict       (evt_evict),
    .evt_fill        (evt_fill),
    .evt_expand      (evt_expand),
    .evt_spill_stall (evt_spill_stall),
    .evt_flush_busy  (evt_flush_busy),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // REFERENCE STATE
  logic [COLOR_W-1:0]       model [int];              // key {tile, quad, pixel, sample}
  beat_queue_t              l2_main [int];
  beat_queue_t              l2_spill [int];
  int                       errors = 0;
  int                       quads_sent = 0;
  int                       packets_checked = 0;
  int                       count_quad = 0;
  int                       count_hit = 0;
  int                       count_miss = 0;
  int                       count_evict = 0;
  int                       count_fill = 0;
  int                       count_expand = 0;
  int                       count_spill_stall = 0;
  int                       fills_cleared = 0;
  int                       fills_from_l2 = 0;
  int                       spill_requests = 0;

  function automatic int key(input int tile, input int quad, input int pixel, input int sample);
    return ((tile * 16 + quad) * 4 + pixel) * 8 + sample;
  endfunction

  function automatic logic [COLOR_W-1:0] model_color(input int tile, input int quad, input int pixel, input int sample);
    int k = key(tile, quad, pixel, sample);
    return model.exists(k) ? model[k] : CLEAR_COLOR;
  endfunction

  // Decodes one EVICT packet and compares every sample with the reference.
  task automatic check_packet(input int tile, input beat_queue_t packet);
    int expanded = 0;
    logic [PTR_W-1:0] word;
    logic [FRAG_W-1:0] frag;
    logic [PIXEL_DATA_W-1:0] spill;
    logic [COLOR_W-1:0] color;
    for (int q = 0; q < 16; q++) begin
      for (int p = 0; p < 4; p++) begin
        word = packet[16 + q / 4][((q % 4) * 4 + p) * 32 +: 32];
        frag = packet[q][p * 128 +: 128];
        if (word[PW_EXPANDED]) begin
          spill = packet[20 + expanded / 2][(expanded % 2) * 256 +: 256];
          expanded++;
        end
        for (int s = 0; s < 8; s++) begin
          if (word[PW_EXPANDED]) begin
            color = spill[s * 32 +: 32];
          end else begin
            color = frag[word[2 * s +: 2] * 32 +: 32];
            if (!word[PW_VALID_LSB + word[2 * s +: 2]]) begin
              $display("ERROR tile %0d quad %0d pixel %0d sample %0d points to an invalid slot", tile, q, p, s);
              errors++;
            end
          end
          if (color !== model_color(tile, q, p, s)) begin
            if (errors < 20) begin
              $display("ERROR tile %0d quad %0d pixel %0d sample %0d: %h, expected %h", tile, q, p, s, color,
                       model_color(tile, q, p, s));
            end
            errors++;
          end
        end
      end
    end
    if (packet.size() != 20 + (expanded + 1) / 2) begin
      $display("ERROR tile %0d packet of %0d beats for %0d expanded pixels", tile, packet.size(), expanded);
      errors++;
    end
    packets_checked++;
  endtask

  // L2 REQUEST SIDE
  int                       request_tile [$];
  int                       request_kind [$];
  int                       request_count [$];
  beat_queue_t              packet;
  int                       tx_stall_percent = 20;

  initial begin
    bit taken;
    forever begin
      @(negedge clk);
      taken = tx_valid && tx_ready;
      if (taken) begin
        if (tx_kind == KIND_EVICT) begin
          packet.push_back(tx_data);
          if (tx_last) begin
            check_packet(int'(tx_tile), packet);
            l2_main[int'(tx_tile)] = packet[0:19];
            l2_spill[int'(tx_tile)] = {};
            for (int b = 20; b < packet.size(); b++) begin
              l2_spill[int'(tx_tile)].push_back(packet[b]);
            end
            packet = {};
          end
        end else begin
          if (!tx_last) begin
            $display("ERROR request without tx_last");
            errors++;
          end
          request_tile.push_back(int'(tx_tile));
          request_kind.push_back(int'(tx_kind));
          request_count.push_back(int'(tx_data[6:0]));
        end
      end
      @(posedge clk);
      #0.1;
      tx_ready = $urandom_range(99) >= tx_stall_percent;
    end
  end

  // L2 RESPONSE SIDE
  task automatic send_beat(input logic [L2_W-1:0] data);
    bit taken;
    rx_valid = 1'b1;
    rx_data = data;
    do begin
      @(negedge clk);
      taken = rx_ready;
      @(posedge clk);
      #0.1;
    end while (!taken);
    rx_valid = 1'b0;
    rx_data = 'x;
  endtask

  initial begin
    int tile;
    int kind;
    int count;
    forever begin
      @(posedge clk);
      #0.1;
      if (request_tile.size() != 0) begin
        tile = request_tile.pop_front();
        kind = request_kind.pop_front();
        count = request_count.pop_front();
        repeat ($urandom_range(6, 1)) @(posedge clk);
        #0.1;
        if (kind == int'(KIND_FILL)) begin
          if (!l2_main.exists(tile)) begin
            rx_cleared = 1'b1;
            @(posedge clk);
            #0.1;
            rx_cleared = 1'b0;
            fills_cleared++;
          end else begin
            fills_from_l2++;
            for (int b = 0; b < l2_main[tile].size(); b++) begin
              send_beat(l2_main[tile][b]);
              if ($urandom_range(3) == 0) begin
                @(posedge clk);
                #0.1;
              end
            end
          end
        end else begin
          spill_requests++;
          if (!l2_spill.exists(tile) || count != l2_spill[tile].size()) begin
            $display("ERROR spill request for tile %0d asks %0d beats", tile, count);
            errors++;
          end else begin
            for (int b = 0; b < l2_spill[tile].size(); b++) begin
              send_beat(l2_spill[tile][b]);
            end
          end
        end
      end
    end
  end

  // EVENT COUNTS
  always @(posedge clk) begin
    if (rst_n) begin
      count_quad += int'(evt_quad);
      count_hit += int'(evt_hit);
      count_miss += int'(evt_miss);
      count_evict += int'(evt_evict);
      count_fill += int'(evt_fill);
      count_expand += int'(evt_expand);
      count_spill_stall += int'(evt_spill_stall);
    end
  end

  // QUAD SOURCE
  logic [COLOR_W-1:0] palette [8];

  task automatic send_quad(input int tile, input int quad, input logic [MASK_W-1:0] mask,
                           input logic [QUAD_DATA_W-1:0] data);
    bit taken;
    q_valid = 1'b1;
    q_tile = TILE_W'(tile);
    q_quad = QUAD_W'(quad);
    q_mask = mask;
    q_data = data;
    do begin
      @(negedge clk);
      taken = q_ready;
      @(posedge clk);
      #0.1;
    end while (!taken);
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 8; s++) begin
        if (mask[p * 8 + s]) begin
          model[key(tile, quad, p, s)] = data[(p * 8 + s) * 32 +: 32];
        end
      end
    end
    quads_sent++;
    q_valid = 1'b0;
    q_data = 'x;
  endtask

  // Colors from a small palette, so that samples and fragments often match.
  task automatic send_palette_quad(input int tile, input int quad, input int colors);
    logic [QUAD_DATA_W-1:0] data;
    for (int i = 0; i < 32; i++) begin
      data[i * 32 +: 32] = palette[$urandom_range(colors - 1)];
    end
    send_quad(tile, quad, {$urandom, $urandom} >> $urandom_range(31), data);
  endtask

  // Eight distinct colors in every pixel, all covered: every pixel expands.
  task automatic send_expanding_quad(input int tile, input int quad);
    logic [QUAD_DATA_W-1:0] data;
    for (int i = 0; i < 32; i++) begin
      data[i * 32 +: 32] = {8'(tile), 8'(quad), 8'(i), 8'($urandom)};
    end
    send_quad(tile, quad, '1, data);
  endtask

  task automatic flush;
    @(posedge clk);
    #0.1;
    cfg_flush = 1'b1;
    @(posedge clk);
    #0.1;
    cfg_flush = 1'b0;
    @(posedge clk);
    #0.1;
    while (evt_flush_busy) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic wait_idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  int first_cycle;
  int tiles_touched [$];

  initial begin
    void'($value$plusargs("tx_stall=%d", tx_stall_percent));
    for (int i = 0; i < 8; i++) begin
      palette[i] = 32'hA000_0000 + 32'(i) * 32'h0101_0101;
    end
    palette[0] = CLEAR_COLOR;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_idle(5);

    // One row back to back, four colors so that no pixel expands
    send_palette_quad(5, 5, 4);
    tiles_touched.push_back(5);
    wait_idle(80);
    first_cycle = int'($time / PERIOD);
    for (int i = 0; i < 24; i++) begin
      send_palette_quad(5, 5, 4);
    end
    $display("INFO 24 quads to one row in %0d cycles", int'($time / PERIOD) - first_cycle);

    // Spill reserve: tile 50 owns 60 rows and tile 51 the other 4, then tile 50, now the least recently used
    // owner, must expand again; tile 51 is the one to go
    for (int q = 0; q < 15; q++) begin
      send_expanding_quad(50, q);
    end
    send_expanding_quad(51, 0);
    send_expanding_quad(50, 15);
    tiles_touched.push_back(50);
    tiles_touched.push_back(51);

    // Enable low: no quad is taken
    cfg_enable = 1'b0;
    wait_idle(2);
    repeat (20) begin
      @(negedge clk);
      if (q_ready) begin
        $display("ERROR q_ready high while cfg_enable is low");
        errors++;
      end
    end
    cfg_enable = 1'b1;

    // A few tiles, palette colors
    for (int i = 0; i < 60; i++) begin
      send_palette_quad($urandom_range(3), $urandom_range(15), 6);
    end
    for (int t = 0; t < 4; t++) tiles_touched.push_back(t);

    // Expansion, then updates of expanded pixels
    for (int q = 0; q < 3; q++) begin
      send_expanding_quad(1, q);
    end
    wait_idle(40);
    first_cycle = int'($time / PERIOD);
    for (int i = 0; i < 12; i++) begin
      send_palette_quad(1, $urandom_range(2), 8);
    end
    $display("INFO 12 quads to expanded pixels in %0d cycles", int'($time / PERIOD) - first_cycle);
    for (int i = 0; i < 12; i++) begin
      send_palette_quad(1, $urandom_range(3), 8);
    end

    // More tiles than slots: evictions, L2 and cleared fills
    for (int i = 0; i < 120; i++) begin
      send_palette_quad(8 + $urandom_range(19), $urandom_range(15), 5);
    end
    for (int t = 8; t < 28; t++) tiles_touched.push_back(t);

    // Spill pressure: two fully expanded tiles need every spill row
    for (int t = 40; t < 43; t++) begin
      for (int q = 0; q < 16; q++) begin
        send_expanding_quad(t, q);
      end
      tiles_touched.push_back(t);
    end
    for (int i = 0; i < 30; i++) begin
      send_palette_quad(40 + $urandom_range(2), $urandom_range(15), 8);
    end

    // Flush, then touch every tile again so that each is filled and checked
    wait_idle(20);
    flush;
    foreach (tiles_touched[i]) begin
      send_quad(tiles_touched[i], 0, '0, '0);
    end
    flush;
    foreach (tiles_touched[i]) begin
      send_quad(tiles_touched[i], 7, '0, '0);
    end
    for (int t = 100; t < 120; t++) begin
      send_quad(t, 3, '0, '0);
    end
    flush;
    wait_idle(20);

    if (count_quad != quads_sent) begin
      $display("ERROR evt_quad counted %0d of %0d quads", count_quad, quads_sent);
      errors++;
    end
    if (count_hit + count_miss != quads_sent) begin
      $display("ERROR %0d hits and %0d misses for %0d quads", count_hit, count_miss, quads_sent);
      errors++;
    end
    if (count_fill != fills_cleared + fills_from_l2) begin
      $display("ERROR evt_fill counted %0d fills, L2 saw %0d", count_fill, fills_cleared + fills_from_l2);
      errors++;
    end
    $display("INFO quads %0d hits %0d misses %0d evictions %0d fills %0d (cleared %0d, L2 %0d, spill requests %0d)",
             quads_sent, count_hit, count_miss, count_evict, count_fill, fills_cleared, fills_from_l2, spill_requests);
    $display("INFO expansions %0d spill stalls %0d packets checked %0d", count_expand, count_spill_stall,
             packets_checked);
    if (packets_checked == 0 || fills_from_l2 == 0 || fills_cleared == 0 || count_expand == 0 || spill_requests == 0
        || count_spill_stall == 0) begin
      $display("ERROR a feature was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
