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

  localparam int PASSES = PIXELS / ENGINES;
  localparam int PAIRS = 28;
  localparam int ENGINE_W = ENGINES > 1 ? $clog2(ENGINES) : 1;

  logic                       core_rst_n;
  logic                       test_enable;

  // RESET STAGE
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // P0 QUAD REGISTER
  logic                       p0_clk;
  logic                       p0_valid;
  logic                       p0_valid_next;
  logic                       p0_first;               // first cycle in P0, when hits and misses count
  logic [QUAD_DATA_W-1:0]     p0_data;
  logic [TILE_W-1:0]          p0_tile;
  logic [QUAD_W-1:0]          p0_quad;
  logic [MASK_W-1:0]          p0_mask;
  logic                       accept;
  logic                       p0_go;

  assign accept = q_valid && q_ready;
  assign p0_valid_next = accept || p0_valid && !p0_go;

  // The quad register loads whenever q_ready is high, so q_valid gates only the valid flop.
  frc_clock_gate u_p0_gate (
    .clk         (clk),
    .enable      (q_ready),
    .test_enable (test_enable),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    p0_data <= q_data;
    p0_tile <= q_tile;
    p0_quad <= q_quad;
    p0_mask <= q_mask;
  end

  logic                       flush_busy;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      p0_valid <= 1'b0;
      p0_first <= 1'b0;
    end else begin
      p0_valid <= p0_valid_next;
      p0_first <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      q_ready <= 1'b0;
    end else begin
      q_ready <= cfg_enable && !cfg_flush && !flush_busy && !p0_valid_next;
    end
  end

  // TAG LOOKUP
  logic                       p0_hit;
  logic [TSLOT_W-1:0]         p0_hit_slot;
  logic                       insert_valid;
  logic [TSLOT_W-1:0]         insert_slot;
  logic [TILE_W-1:0]          insert_tile;
  logic                       invalidate_valid;
  logic [TSLOT_W-1:0]         invalidate_slot;
  logic [TSLOT_W-1:0]         victim_slot;
  logic [RESIDENT_TILES-1:0]  owner_candidates;
  logic [TSLOT_W-1:0]         owner_slot;
  logic                       owner_found;
  logic [RESIDENT_TILES-1:0]  tag_valid;
  logic [RESIDENT_TILES*TILE_W-1:0] tag_tiles;

  // The slot of a quad that left P0 becomes most recently used, and dirty, one cycle later, which keeps the
  // lookup off the order update. No victim is chosen in that cycle, because the quad is still in flight.
  logic                       touch_valid;
  logic [TSLOT_W-1:0]         touch_slot;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      touch_valid <= 1'b0;
    end else begin
      touch_valid <= p0_go;
    end
    touch_slot <= p0_hit_slot;
  end

  frc_tag_table u_tags (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lookup_tile       (p0_tile),
    .hit               (p0_hit),
    .hit_slot          (p0_hit_slot),
    .touch_valid       (touch_valid),
    .touch_slot        (touch_slot),
    .insert_valid      (insert_valid),
    .insert_slot       (insert_slot),
    .insert_tile       (insert_tile),
    .invalidate_valid  (invalidate_valid),
    .invalidate_slot   (invalidate_slot),
    .victim_slot       (victim_slot),
    .candidate_mask    (owner_candidates),
    .lru_in_mask_slot  (owner_slot),
    .lru_in_mask_found (owner_found),
    .valid             (tag_valid),
    .tiles             (tag_tiles)
  );

  // SAMPLE COMPARES
  logic [PIXELS*PAIRS-1:0]    p0_same;

  for (genvar p = 0; p < PIXELS; p++) begin : g_sample_match
    frc_sample_match u_sample_match (
      .colors (p0_data[p*PIXEL_DATA_W +: PIXEL_DATA_W]),
      .same   (p0_same[p*PAIRS +: PAIRS])
    );
  end

  // SPILL RESERVE
  // A quad leaves P0 only with 4 free spill rows for itself and for every quad in P1 to P3.
  logic [6:0]                 free_count;
  logic [RESIDENT_TILES-1:0]  spill_owners;
  logic [2:0]                 inflight;               // quads between P1 and P4
  logic [2:0]                 reserved;               // quads between P1 and P3
  logic                       spill_ok;
  logic                       reserve_short;
  logic [RESIDENT_TILES-1:0]  own_slot;
  logic [RESIDENT_TILES-1:0]  own_slot_seen;
  logic                       other_owner;            // a resident tile other than the P0 quad's owns spill rows

  always_comb begin
    own_slot = '0;
    own_slot[p0_hit_slot] = p0_hit;
  end

  // The victim among the spill owners is chosen a cycle after the lookup, when the transfer starts, so the
  // owners' order sees a registered copy of the quad's own slot.
  always_ff @(posedge clk) begin
    own_slot_seen <= own_slot;
  end

  assign owner_candidates = spill_owners & ~own_slot_seen;
  assign other_owner = |(spill_owners & tag_valid & ~own_slot);
  assign reserve_short = free_count < 7'd4 && other_owner;

  // PIPELINE TIMING
  // Every stage moves on the same edges, and spill work freezes them all.
  logic [1:0]                 phase;
  logic                       freeze;
  logic                       advance;
  logic                       drained;
  logic                       xfer_idle;
  logic [ENGINES-1:0]         w_valid;
  logic [ENGINES-1:0]         w_last;
  logic [ENGINES-1:0]         w_expand;
  logic [ENGINES-1:0]         w_merge;

  assign freeze = |w_expand || |w_merge;
  assign advance = !freeze;
  assign drained = inflight == '0 && !freeze;

  // A quad whose last pixel is in P4 has taken its spill rows by the time the pipeline moves again.
  assign reserved = inflight - 3'(&(w_valid & w_last));
  assign spill_ok = free_count >= {2'b00, reserved + 3'd1, 2'b00} || inflight == '0 && !other_owner;
  assign p0_go = p0_valid && p0_hit && spill_ok && phase == 2'(PASSES - 1) && advance && xfer_idle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= '0;
      inflight <= '0;
    end else begin
      if (advance) begin
        phase <= phase == 2'(PASSES - 1) ? 2'd0 : phase + 2'd1;
      end
      inflight <= inflight + 3'(p0_go) - 3'(advance && &(w_valid & w_last));
    end
  end

  // P1 QUAD REGISTER
  logic                       p1_clk;
  logic                       p1_valid;
  logic [ROW_W-1:0]           p1_row;
  logic [QUAD_DATA_W-1:0]     p1_data;
  logic [MASK_W-1:0]          p1_mask;
  logic [PIXELS*PAIRS-1:0]    p1_same;

  frc_clock_gate u_p1_gate (
    .clk         (clk),
    .enable      (p0_go),
    .test_enable (test_enable),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge p1_clk) begin
    p1_row <= {p0_hit_slot, p0_quad};
    p1_data <= p0_data;
    p1_mask <= p0_mask;
    p1_same <= p0_same;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      p1_valid <= 1'b0;
    end else if (advance && phase == 2'(PASSES - 1)) begin
      p1_valid <= p0_go;
    end
  end

  // ENGINES
  logic [PIXELS*FRAG_W-1:0]   frag_rdata;
  logic [PIXELS*PTR_W-1:0]    ptr_rdata;
  logic [1:0]                 w_pixel [ENGINES];
  logic [ROW_W-1:0]           w_row [ENGINES];
  logic [FRAG_W-1:0]          w_frag [ENGINES];
  logic [PTR_W-1:0]           w_ptr [ENGINES];
  logic [PIXEL_DATA_W-1:0]    w_colors [ENGINES];
  logic [SAMPLES-1:0]         w_mask [ENGINES];
  logic [ENGINES-1:0]         w_keep_frag;
  logic [ENGINES-1:0]         expand_done;
  logic [ENGINES-1:0]         merge_done;
  logic [ENGINES-1:0]         merge_ahead;
  logic [SPILL_ROW_W-1:0]     merge_row [ENGINES];
  logic [ENGINES-1:0]         read_ahead;
  logic [ENGINES-1:0]         w_read_ahead;
  logic [SPILL_ROW_W-1:0]     alloc_row;
  logic [ENGINES-1:0]         compared_valid;
  logic [1:0]                 compared_pixel [ENGINES];
  logic [ROW_W-1:0]           compared_row [ENGINES];
  logic [FRAG_W-1:0]          compared_frag [ENGINES];
  logic [PTR_W-1:0]           compared_ptr [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [PASSES*FRAG_W-1:0] engine_frag_rdata;
    logic [PASSES*PTR_W-1:0]  engine_ptr_rdata;

    for (genvar k = 0; k < PASSES; k++) begin : g_pass
      assign engine_frag_rdata[k*FRAG_W +: FRAG_W] = frag_rdata[(k*ENGINES + e)*FRAG_W +: FRAG_W];
      assign engine_ptr_rdata[k*PTR_W +: PTR_W] = ptr_rdata[(k*ENGINES + e)*PTR_W +: PTR_W];
    end

    frc_slice_engine #(
      .ENGINE (e)
    ) u_engine (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_enable    (test_enable),
      .advance        (advance),
      .phase          (phase),
      .p1_valid       (p1_valid),
      .p1_row         (p1_row),
      .p1_data        (p1_data),
      .p1_mask        (p1_mask),
      .p1_same        (p1_same),
      .frag_rdata     (engine_frag_rdata),
      .ptr_rdata      (engine_ptr_rdata),
      .w_valid        (w_valid[e]),
      .w_pixel        (w_pixel[e]),
      .w_row          (w_row[e]),
      .w_last         (w_last[e]),
      .w_frag         (w_frag[e]),
      .w_ptr          (w_ptr[e]),
      .w_colors       (w_colors[e]),
      .w_mask         (w_mask[e]),
      .w_keep_frag    (w_keep_frag[e]),
      .w_expand       (w_expand[e]),
      .w_merge        (w_merge[e]),
      .expand_done    (expand_done[e]),
      .expand_row     (alloc_row),
      .merge_done     (merge_done[e]),
      .merge_ahead    (merge_ahead[e]),
      .merge_row      (merge_row[e]),
      .read_ahead     (read_ahead[e]),
      .w_read_ahead   (w_read_ahead[e]),
      .compared_valid (compared_valid[e]),
      .compared_pixel (compared_pixel[e]),
      .compared_row   (compared_row[e]),
      .compared_frag  (compared_frag[e]),
      .compared_ptr   (compared_ptr[e])
    );
  end

  // SPILL WORK
  // One spill access a cycle: a new row for an expanding pixel, or a read then a write for an expanded one.
  // The spill has no write mask, so only a fully covered expanded pixel is written without its read.
  // While the pipeline runs, the spill is idle, so the first partly covered expanded pixel in P3 has its
  // row read there. The frozen cycles that follow write that row first, before any other read.
  logic [ENGINE_W-1:0]        spill_engine;
  logic                       merge_wait;
  logic                       merge_full;             // every sample covered: the row is written without a read
  logic                       seq_spill_ce;
  logic                       seq_spill_we;
  logic [SPILL_ROW_W-1:0]     seq_spill_addr;
  logic [PIXEL_DATA_W-1:0]    seq_spill_wdata;
  logic                       seq_alloc;
  logic [PIXEL_DATA_W-1:0]    spill_rdata;

  logic [ENGINE_W-1:0]        ahead_engine;
  logic                       merge_now;

  assign merge_full = &w_mask[spill_engine];
  assign merge_now = merge_wait || merge_full || w_read_ahead[spill_engine];

  always_comb begin
    ahead_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (merge_ahead[e]) begin
        ahead_engine = ENGINE_W'(e);
      end
    end
    read_ahead = '0;
    read_ahead[ahead_engine] = advance && |merge_ahead;
  end

  always_comb begin
    spill_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (w_expand[e] || w_merge[e]) begin
        spill_engine = ENGINE_W'(e);
      end
    end
  end

  always_comb begin
    seq_spill_ce = 1'b0;
    seq_spill_we = 1'b0;
    seq_spill_addr = w_ptr[spill_engine][PW_SPILL_LSB +: SPILL_ROW_W];
    seq_spill_wdata = w_colors[spill_engine];
    seq_alloc = 1'b0;
    expand_done = '0;
    merge_done = '0;
    if (w_expand[spill_engine]) begin
      seq_spill_ce = 1'b1;
      seq_spill_we = 1'b1;
      seq_spill_addr = alloc_row;
      seq_alloc = 1'b1;
      expand_done[spill_engine] = 1'b1;
    end else if (w_merge[spill_engine]) begin
      seq_spill_ce = 1'b1;
      seq_spill_we = merge_now;
      merge_done[spill_engine] = merge_now;
      for (int s = 0; s < SAMPLES; s++) begin
        if (!w_mask[spill_engine][s]) begin
          seq_spill_wdata[s*COLOR_W +: COLOR_W] = spill_rdata[s*COLOR_W +: COLOR_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      merge_wait <= 1'b0;
    end else begin
      merge_wait <= !w_expand[spill_engine] && w_merge[spill_engine] && !merge_now;
    end
  end

  // TILE TRANSFERS
  logic                       xfer_own;
  logic [PIXELS-1:0]          xfer_frag_ce;
  logic [PIXELS-1:0]          xfer_frag_we;
  logic [PIXELS-1:0]          xfer_ptr_ce;
  logic [PIXELS-1:0]          xfer_ptr_we;
  logic [ROW_W-1:0]           xfer_row;
  logic [PIXELS*FRAG_W-1:0]   xfer_frag_wdata;
  logic [PIXELS*PTR_W-1:0]    xfer_ptr_wdata;
  logic                       xfer_spill_ce;
  logic                       xfer_spill_we;
  logic [SPILL_ROW_W-1:0]     xfer_spill_addr;
  logic [PIXEL_DATA_W-1:0]    xfer_spill_wdata;
  logic                       xfer_alloc;
  logic [TSLOT_W-1:0]         xfer_alloc_tslot;
  logic                       release_valid;
  logic [TSLOT_W-1:0]         release_tslot;
  logic                       evict_start;
  logic                       fill_start;
  logic                       spill_stall;

  frc_tile_xfer u_xfer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .port_rst_n       (rst_n),
    .test_enable      (test_enable),
    .p0_valid         (p0_valid),
    .p0_tile          (p0_tile),
    .p0_hit           (p0_hit),
    .touch_valid      (touch_valid),
    .touch_slot       (touch_slot),
    .drained          (drained),
    .reserve_short    (reserve_short),
    .idle             (xfer_idle),
    .cfg_flush        (cfg_flush),
    .cfg_clear_color  (cfg_clear_color),
    .flush_busy       (flush_busy),
    .tag_valid        (tag_valid),
    .tag_tiles        (tag_tiles),
    .victim_slot      (victim_slot),
    .owner_slot       (owner_slot),
    .owner_found      (owner_found),
    .insert_valid     (insert_valid),
    .insert_slot      (insert_slot),
    .insert_tile      (insert_tile),
    .invalidate_valid (invalidate_valid),
    .invalidate_slot  (invalidate_slot),
    .free_count       (free_count),
    .alloc_row        (alloc_row),
    .alloc_valid      (xfer_alloc),
    .alloc_tslot      (xfer_alloc_tslot),
    .release_valid    (release_valid),
    .release_tslot    (release_tslot),
    .own              (xfer_own),
    .frag_ce          (xfer_frag_ce),
    .frag_we          (xfer_frag_we),
    .ptr_ce           (xfer_ptr_ce),
    .ptr_we           (xfer_ptr_we),
    .row              (xfer_row),
    .frag_wdata       (xfer_frag_wdata),
    .ptr_wdata        (xfer_ptr_wdata),
    .frag_rdata       (frag_rdata),
    .ptr_rdata        (ptr_rdata),
    .spill_ce         (xfer_spill_ce),
    .spill_we         (xfer_spill_we),
    .spill_addr       (xfer_spill_addr),
    .spill_wdata      (xfer_spill_wdata),
    .spill_rdata      (spill_rdata),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_data          (tx_data),
    .tx_kind          (tx_kind),
    .tx_tile          (tx_tile),
    .tx_last          (tx_last),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_cleared       (rx_cleared),
    .evict_start      (evict_start),
    .fill_start       (fill_start),
    .spill_stall      (spill_stall)
  );

  assign evt_flush_busy = flush_busy;

  // SPILL ROW OWNERS
  logic                       alloc_valid;
  logic [TSLOT_W-1:0]         alloc_tslot;

  assign alloc_valid = seq_alloc || xfer_alloc;
  assign alloc_tslot = xfer_own ? xfer_alloc_tslot : w_row[spill_engine][ROW_W-1 -: TSLOT_W];

  frc_spill_table u_spill_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_tslot   (alloc_tslot),
    .alloc_row     (alloc_row),
    .release_valid (release_valid),
    .release_tslot (release_tslot),
    .free_count    (free_count),
    .owners        (spill_owners)
  );

  // FRAGMENT AND POINTER BANKS
  // Bank p serves pixel p. It is read in pass p / ENGINES and written three cycles later.
  logic [PIXELS-1:0]          pipe_read;
  logic [PIXELS-1:0]          pipe_write;
  logic [PIXELS-1:0]          frag_ce;
  logic [PIXELS-1:0]          frag_we;
  logic [PIXELS-1:0]          ptr_ce;
  logic [PIXELS-1:0]          ptr_we;
  logic [ROW_W-1:0]           bank_addr [PIXELS];
  logic [PIXELS*FRAG_W-1:0]   frag_wdata;
  logic [PIXELS*PTR_W-1:0]    ptr_wdata;

  for (genvar p = 0; p < PIXELS; p++) begin : g_bank
    localparam int E = p % ENGINES;
    localparam int K = p / ENGINES;

    assign pipe_read[p] = p1_valid && phase == 2'(K) && advance;
    assign pipe_write[p] = w_valid[E] && w_pixel[E] == 2'(p) && advance;
    assign frag_ce[p] = xfer_own ? xfer_frag_ce[p] : pipe_read[p] || pipe_write[p] && !w_keep_frag[E];
    assign frag_we[p] = xfer_own ? xfer_frag_we[p] : pipe_write[p] && !w_keep_frag[E];
    assign ptr_ce[p] = xfer_own ? xfer_ptr_ce[p] : pipe_read[p] || pipe_write[p];
    assign ptr_we[p] = xfer_own ? xfer_ptr_we[p] : pipe_write[p];
    assign frag_wdata[p*FRAG_W +: FRAG_W] = xfer_own ? xfer_frag_wdata[p*FRAG_W +: FRAG_W] : w_frag[E];
    assign ptr_wdata[p*PTR_W +: PTR_W] = xfer_own ? xfer_ptr_wdata[p*PTR_W +: PTR_W] : w_ptr[E];

    always_comb begin
      if (xfer_own) begin
        bank_addr[p] = xfer_row;
      end else if (pipe_write[p]) begin
        bank_addr[p] = w_row[E];
      end else begin
        bank_addr[p] = p1_row;
      end
    end
  end

  frc_sram_256x128 u_frag0 (
    .clk   (clk),
    .ce    (frag_ce[0]),
    .we    (frag_we[0]),
    .addr  (bank_addr[0]),
    .wdata (frag_wdata[0*FRAG_W +: FRAG_W]),
    .rdata (frag_rdata[0*FRAG_W +: FRAG_W])
  );

  frc_sram_256x128 u_frag1 (
    .clk   (clk),
    .ce    (frag_ce[1]),
    .we    (frag_we[1]),
    .addr  (bank_addr[1]),
    .wdata (frag_wdata[1*FRAG_W +: FRAG_W]),
    .rdata (frag_rdata[1*FRAG_W +: FRAG_W])
  );

  frc_sram_256x128 u_frag2 (
    .clk   (clk),
    .ce    (frag_ce[2]),
    .we    (frag_we[2]),
    .addr  (bank_addr[2]),
    .wdata (frag_wdata[2*FRAG_W +: FRAG_W]),
    .rdata (frag_rdata[2*FRAG_W +: FRAG_W])
  );

  frc_sram_256x128 u_frag3 (
    .clk   (clk),
    .ce    (frag_ce[3]),
    .we    (frag_we[3]),
    .addr  (bank_addr[3]),
    .wdata (frag_wdata[3*FRAG_W +: FRAG_W]),
    .rdata (frag_rdata[3*FRAG_W +: FRAG_W])
  );

  frc_sram_256x32 u_ptr0 (
    .clk   (clk),
    .ce    (ptr_ce[0]),
    .we    (ptr_we[0]),
    .addr  (bank_addr[0]),
    .wdata (ptr_wdata[0*PTR_W +: PTR_W]),
    .rdata (ptr_rdata[0*PTR_W +: PTR_W])
  );

  frc_sram_256x32 u_ptr1 (
    .clk   (clk),
    .ce    (ptr_ce[1]),
    .we    (ptr_we[1]),
    .addr  (bank_addr[1]),
    .wdata (ptr_wdata[1*PTR_W +: PTR_W]),
    .rdata (ptr_rdata[1*PTR_W +: PTR_W])
  );

  frc_sram_256x32 u_ptr2 (
    .clk   (clk),
    .ce    (ptr_ce[2]),
    .we    (ptr_we[2]),
    .addr  (bank_addr[2]),
    .wdata (ptr_wdata[2*PTR_W +: PTR_W]),
    .rdata (ptr_rdata[2*PTR_W +: PTR_W])
  );

  frc_sram_256x32 u_ptr3 (
    .clk   (clk),
    .ce    (ptr_ce[3]),
    .we    (ptr_we[3]),
    .addr  (bank_addr[3]),
    .wdata (ptr_wdata[3*PTR_W +: PTR_W]),
    .rdata (ptr_rdata[3*PTR_W +: PTR_W])
  );

  // SPILL
  logic                       spill_ce;
  logic [SPILL_ROW_W-1:0]     spill_addr;

  always_comb begin
    if (xfer_own) begin
      spill_ce = xfer_spill_ce;
      spill_addr = xfer_spill_addr;
    end else if (freeze) begin
      spill_ce = seq_spill_ce;
      spill_addr = seq_spill_addr;
    end else begin
      spill_ce = |read_ahead;
      spill_addr = merge_row[ahead_engine];
    end
  end

  frc_sram_64x256 u_spill (
    .clk   (clk),
    .ce    (spill_ce),
    .we    (xfer_own ? xfer_spill_we : seq_spill_we),
    .addr  (spill_addr),
    .wdata (xfer_own ? xfer_spill_wdata : seq_spill_wdata),
    .rdata (spill_rdata)
  );

  // EVENTS
  // Spill work expands at most one pixel a cycle.
  assign evt_expand[2:1] = '0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      evt_quad <= 1'b0;
      evt_hit <= 1'b0;
      evt_miss <= 1'b0;
      evt_evict <= 1'b0;
      evt_fill <= 1'b0;
      evt_expand[0] <= 1'b0;
      evt_spill_stall <= 1'b0;
    end else begin
      evt_quad <= accept;
      evt_hit <= p0_first && p0_hit;
      evt_miss <= p0_first && !p0_hit;
      evt_evict <= evict_start;
      evt_fill <= fill_start;
      evt_expand[0] <= seq_alloc;
      evt_spill_stall <= spill_stall;
    end
  end

  // CHECKS
  // The last write to each bank is kept here, so the row compared at P2 can be checked against it.
  logic [PIXELS-1:0]          written_ptr_valid;
  logic [ROW_W-1:0]           written_ptr_row [PIXELS];
  logic [PTR_W-1:0]           written_ptr [PIXELS];
  logic [PIXELS-1:0]          written_frag_valid;
  logic [ROW_W-1:0]           written_frag_row [PIXELS];
  logic [FRAG_W-1:0]          written_frag [PIXELS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < PIXELS; p++) begin
      if (!core_rst_n) begin
        written_ptr_valid[p] <= 1'b0;
        written_frag_valid[p] <= 1'b0;
      end else begin
        if (ptr_ce[p] && ptr_we[p]) begin
          written_ptr_valid[p] <= 1'b1;
          written_ptr_row[p] <= bank_addr[p];
          written_ptr[p] <= ptr_wdata[p*PTR_W +: PTR_W];
        end
        if (frag_ce[p] && frag_we[p]) begin
          written_frag_valid[p] <= 1'b1;
          written_frag_row[p] <= bank_addr[p];
          written_frag[p] <= frag_wdata[p*FRAG_W +: FRAG_W];
        end
      end
    end
  end

  // A check starts once core_rst_n has been high for four samples: the reset stages start unset in a
  // simulation, and $past reads 0 before the first sample.
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine_check
    newest_pointer_word_compared: assert property (@(posedge clk) disable iff (!core_rst_n)
      $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
      && compared_valid[e] && written_ptr_valid[compared_pixel[e]] && written_ptr_row[compared_pixel[e]] == compared_row[e]
      |-> compared_ptr[e] == written_ptr[compared_pixel[e]]);

    newest_fragment_row_compared: assert property (@(posedge clk) disable iff (!core_rst_n)
      $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
      && compared_valid[e] && !compared_ptr[e][PW_EXPANDED] && written_frag_valid[compared_pixel[e]]
      && written_frag_row[compared_pixel[e]] == compared_row[e]
      |-> compared_frag[e] == written_frag[compared_pixel[e]]);
  end

  for (genvar p = 0; p < PIXELS; p++) begin : g_bank_check
    bank_read_and_write_apart: assert property (@(posedge clk) disable iff (!core_rst_n)
      $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
      |-> !(pipe_read[p] && pipe_write[p]));

    bank_write_to_resident_tile: assert property (@(posedge clk) disable iff (!core_rst_n)
      $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
      && pipe_write[p] |-> tag_valid[bank_addr[p][ROW_W-1 -: TSLOT_W]]);

    pipeline_idle_during_transfer: assert property (@(posedge clk) disable iff (!core_rst_n)
      $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
      && xfer_own |-> !pipe_read[p] && !pipe_write[p]);
  end

  spill_row_free_at_allocation: assert property (@(posedge clk) disable iff (!core_rst_n)
    $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
    && alloc_valid |-> free_count != '0);

  for (genvar e = 0; e < ENGINES; e++) begin : g_ahead_check
    read_ahead_lands_as_merge: assert property (@(posedge clk) disable iff (!core_rst_n)
      $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
      && read_ahead[e] |=> w_merge[e] && w_read_ahead[e]);
  end

  read_ahead_data_used_first: assert property (@(posedge clk) disable iff (!core_rst_n)
    $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
    && freeze && seq_spill_ce && !seq_spill_we |-> !(|(w_read_ahead & w_merge)));

  reserve_victim_is_another_owner: assert property (@(posedge clk) disable iff (!core_rst_n)
    $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
    && spill_stall |-> p0_hit && owner_slot != p0_hit_slot && tag_valid[owner_slot] && spill_owners[owner_slot]);

  spill_work_outside_transfer: assert property (@(posedge clk) disable iff (!core_rst_n)
    $past(core_rst_n, 4) && $past(core_rst_n, 3) && $past(core_rst_n, 2) && $past(core_rst_n)
    && freeze |-> !xfer_own);

endmodule
