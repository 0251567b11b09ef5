// Tile transfers of a slice: eviction, fill, spill-room eviction and flush, with the tx_ and rx_ registers.
module frc_tile_xfer
  import frc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,           // synchronous, slice-internal
  input  logic                       port_rst_n,      // the slice's reset input, for the ready flops
  input  logic                       test_enable,

  // PIPELINE STATE
  input  logic                       p0_valid,
  input  logic [TILE_W-1:0]          p0_tile,
  input  logic                       p0_hit,
  input  logic                       touch_valid,     // a quad of this slot left P0 in the last cycle
  input  logic [TSLOT_W-1:0]         touch_slot,
  input  logic                       drained,         // no quad between P1 and P4, no spill work
  input  logic                       reserve_short,   // fewer than 4 free spill rows and another tile owns some
  output logic                       idle,

  // COMMANDS
  input  logic                       cfg_flush,
  input  logic [COLOR_W-1:0]         cfg_clear_color,
  output logic                       flush_busy,

  // TAG TABLE
  input  logic [RESIDENT_TILES-1:0]  tag_valid,
  input  logic [RESIDENT_TILES*TILE_W-1:0] tag_tiles,
  input  logic [TSLOT_W-1:0]         victim_slot,
  input  logic [TSLOT_W-1:0]         owner_slot,      // least recently used spill owner
  input  logic                       owner_found,
  output logic                       insert_valid,
  output logic [TSLOT_W-1:0]         insert_slot,
  output logic [TILE_W-1:0]          insert_tile,
  output logic                       invalidate_valid,
  output logic [TSLOT_W-1:0]         invalidate_slot,

  // SPILL TABLE
  input  logic [6:0]                 free_count,
  input  logic [SPILL_ROW_W-1:0]     alloc_row,
  output logic                       alloc_valid,
  output logic [TSLOT_W-1:0]         alloc_tslot,
  output logic                       release_valid,
  output logic [TSLOT_W-1:0]         release_tslot,

  // BANKS
  output logic                       own,             // the transfer drives every bank
  output logic [PIXELS-1:0]          frag_ce,
  output logic [PIXELS-1:0]          frag_we,
  output logic [PIXELS-1:0]          ptr_ce,
  output logic [PIXELS-1:0]          ptr_we,
  output logic [ROW_W-1:0]           row,
  output logic [PIXELS*FRAG_W-1:0]   frag_wdata,
  output logic [PIXELS*PTR_W-1:0]    ptr_wdata,
  input  logic [PIXELS*FRAG_W-1:0]   frag_rdata,
  input  logic [PIXELS*PTR_W-1:0]    ptr_rdata,
  output logic                       spill_ce,
  output logic                       spill_we,
  output logic [SPILL_ROW_W-1:0]     spill_addr,
  output logic [PIXEL_DATA_W-1:0]    spill_wdata,
  input  logic [PIXEL_DATA_W-1:0]    spill_rdata,

  // L2 LINK
  output logic                       tx_valid,
  input  logic                       tx_ready,
  output logic [L2_W-1:0]            tx_data,
  output logic [KIND_W-1:0]          tx_kind,
  output logic [TILE_W-1:0]          tx_tile,
  output logic                       tx_last,
  input  logic                       rx_valid,
  output logic                       rx_ready,
  input  logic [L2_W-1:0]            rx_data,
  input  logic                       rx_cleared,

  // EVENTS
  output logic                       evict_start,
  output logic                       fill_start,
  output logic                       spill_stall
);

  localparam int GROUP_W = L2_W / 4;
  localparam int PTR_BEAT_QUADS = QUADS_PER_TILE / PTR_BEATS;
  localparam logic [PTR_W-1:0] EXPANDED_WORD = PTR_W'(1) << PW_EXPANDED;
  localparam logic [PTR_W-1:0] CLEARED_WORD = PTR_W'(1) << PW_VALID_LSB;

  typedef enum logic [3:0] {
    X_IDLE,
    X_EVICT_FRAG,
    X_EVICT_PTR,
    X_EVICT_SPILL,
    X_DROP,
    X_FILL_REQUEST,
    X_FILL,
    X_CLEAR,
    X_ROOM,
    X_SPILL_REQUEST,
    X_SPILL_FILL,
    X_INSERT
  } state_t;

  state_t                    state;
  state_t                    state_next;
  state_t                    after_drop;
  state_t                    after_drop_next;

  logic [TSLOT_W-1:0]        evict_slot;
  logic [TSLOT_W-1:0]        evict_slot_next;
  logic                      evict_drop;
  logic                      evict_drop_next;
  logic [TSLOT_W-1:0]        fill_slot;
  logic [TSLOT_W-1:0]        fill_slot_next;
  logic [TILE_W-1:0]         fill_tile;
  logic [TILE_W-1:0]         fill_tile_next;
  logic [3:0]                beat;                    // beat or row counter
  logic [3:0]                beat_next;
  logic [2:0]                step;
  logic [2:0]                step_next;
  logic                      half;
  logic                      half_next;
  logic [63:0]               evict_map;               // expanded pixels of the evicted tile, bit quad*4 + pixel
  logic [63:0]               evict_map_next;
  logic [63:0]               fill_map;
  logic [63:0]               fill_map_next;
  logic [6:0]                expanded;                // expanded pixels of the filled tile
  logic [6:0]                expanded_next;
  logic [RESIDENT_TILES-1:0] dirty;
  logic [RESIDENT_TILES-1:0] dirty_next;
  logic                      flush_pending;
  logic                      flush_pending_next;
  logic                      flush_busy_next;
  logic [COLOR_W-1:0]        clear_color;
  logic                      miss_seen;               // the P0 quad missed in the last cycle
  logic                      short_seen;              // the P0 quad hit but the spill reserve was short

  // RX STATE
  logic [L2_W-1:0]           rx_beat;
  logic [5:0]                rx_count;                // beats taken in this response
  logic [5:0]                rx_count_next;
  logic [5:0]                rx_index;                // beat held in rx_beat
  logic [2:0]                rx_left;                 // write cycles left for rx_beat
  logic [2:0]                rx_left_next;
  logic                      rx_take;
  logic                      rx_restart;
  logic [2:0]                rx_cost;
  logic [5:0]                rx_total;
  logic                      rx_open;
  logic                      rx_clk;

  // TX STATE
  logic                      tx_valid_next;
  logic [3:0]                tx_group_load;
  logic [3:0][GROUP_W-1:0]   tx_group_data;
  logic                      tx_head_load;
  logic [KIND_W-1:0]         tx_kind_next;
  logic [TILE_W-1:0]         tx_tile_next;
  logic                      tx_last_next;
  logic                      tx_clk;

  logic [5:0]                evict_first;
  logic [5:0]                fill_first;
  logic [RESIDENT_TILES-1:0] flush_candidates;
  logic [TSLOT_W-1:0]        flush_slot;
  logic [TILE_W-1:0]         evict_tile;              // the tag stays in the table until the drop
  logic [3:0]                read_expanded;
  logic [1:0]                ptr_step;
  logic [6:0]                spill_beats;
  logic [63:0]               map_after;
  logic [1:0]                spill_pixel;

  function automatic logic [5:0] lowest_set(input logic [63:0] map);
    lowest_set = '0;
    for (int i = 63; i >= 0; i--) begin
      if (map[i]) begin
        lowest_set = 6'(i);
      end
    end
  endfunction

  function automatic logic [TSLOT_W-1:0] lowest_slot(input logic [RESIDENT_TILES-1:0] mask);
    lowest_slot = '0;
    for (int i = RESIDENT_TILES - 1; i >= 0; i--) begin
      if (mask[i]) begin
        lowest_slot = TSLOT_W'(i);
      end
    end
  endfunction

  function automatic logic [2:0] count4(input logic [3:0] bits);
    count4 = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  assign idle = state == X_IDLE;
  assign own = state != X_IDLE;
  assign evict_first = lowest_set(evict_map);
  assign fill_first = lowest_set(fill_map);
  assign flush_candidates = tag_valid & dirty;
  assign flush_slot = lowest_slot(flush_candidates);
  assign spill_beats = (expanded + 7'd1) >> 1;
  assign spill_pixel = evict_first[1:0];
  assign evict_tile = tag_tiles[evict_slot*TILE_W +: TILE_W];

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      read_expanded[p] = ptr_rdata[p*PTR_W + PW_EXPANDED];
    end
  end

  // RX BEAT ACCOUNTING
  // rx_ready is raised only when the held beat finishes writing in the next cycle, so a taken beat never waits.
  assign rx_take = rx_valid && rx_ready;
  assign rx_restart = state == X_FILL_REQUEST || state == X_SPILL_REQUEST;
  assign rx_total = state == X_SPILL_FILL ? 6'(spill_beats) : 6'(FRAG_BEATS + PTR_BEATS);
  assign rx_open = state == X_FILL || state == X_SPILL_FILL;

  always_comb begin
    if (state == X_SPILL_FILL) begin
      rx_cost = 3'd2;
    end else if (rx_count < 6'(FRAG_BEATS)) begin
      rx_cost = 3'd1;
    end else begin
      rx_cost = 3'(PTR_BEAT_QUADS);
    end
    rx_count_next = rx_count + 6'(rx_take);
    if (rx_take) begin
      rx_left_next = rx_cost;
    end else if (rx_left != 3'd0) begin
      rx_left_next = rx_left - 3'd1;
    end else begin
      rx_left_next = 3'd0;
    end
  end

  // TRANSFER SEQUENCER
  always_comb begin
    state_next = state;
    after_drop_next = after_drop;
    evict_slot_next = evict_slot;
    evict_drop_next = evict_drop;
    fill_slot_next = fill_slot;
    fill_tile_next = fill_tile;
    beat_next = beat;
    step_next = step;
    half_next = half;
    evict_map_next = evict_map;
    fill_map_next = fill_map;
    expanded_next = expanded;
    dirty_next = dirty;
    flush_pending_next = flush_pending || cfg_flush;
    map_after = evict_map;
    ptr_step = 2'(PTR_BEAT_QUADS - int'(rx_left));

    frag_ce = '0;
    frag_we = '0;
    ptr_ce = '0;
    ptr_we = '0;
    row = '0;
    frag_wdata = '0;
    ptr_wdata = '0;
    spill_ce = 1'b0;
    spill_we = 1'b0;
    spill_addr = '0;
    spill_wdata = '0;
    alloc_valid = 1'b0;
    alloc_tslot = fill_slot;
    release_valid = 1'b0;
    release_tslot = evict_slot;
    insert_valid = 1'b0;
    insert_slot = fill_slot;
    insert_tile = fill_tile;
    invalidate_valid = 1'b0;
    invalidate_slot = evict_slot;

    tx_group_load = '0;
    tx_group_data = '0;
    tx_head_load = 1'b0;
    tx_kind_next = KIND_EVICT;
    tx_tile_next = evict_tile;
    tx_last_next = 1'b0;
    tx_valid_next = tx_valid && !tx_ready;

    evict_start = 1'b0;
    fill_start = 1'b0;
    spill_stall = 1'b0;

    if (touch_valid) begin
      dirty_next[touch_slot] = 1'b1;
    end

    case (state)
      X_IDLE: begin
        if (drained && miss_seen) begin
          fill_slot_next = victim_slot;
          fill_tile_next = p0_tile;
          if (tag_valid[victim_slot]) begin
            evict_slot_next = victim_slot;
            evict_drop_next = 1'b1;
            after_drop_next = X_FILL_REQUEST;
            state_next = dirty[victim_slot] ? X_EVICT_FRAG : X_DROP;
            evict_start = dirty[victim_slot];
          end else begin
            state_next = X_FILL_REQUEST;
          end
        end else if (drained && short_seen) begin
          evict_slot_next = owner_slot;
          evict_drop_next = 1'b1;
          after_drop_next = X_IDLE;
          state_next = dirty[owner_slot] ? X_EVICT_FRAG : X_DROP;
          evict_start = dirty[owner_slot];
          spill_stall = 1'b1;
        end else if (drained && !p0_valid && flush_pending) begin
          if (|flush_candidates) begin
            evict_slot_next = flush_slot;
            evict_drop_next = 1'b0;
            state_next = X_EVICT_FRAG;
            evict_start = 1'b1;
          end else begin
            flush_pending_next = cfg_flush;
          end
        end
        beat_next = '0;
        step_next = '0;
        half_next = 1'b0;
        evict_map_next = '0;
      end

      // The next fragment row is read while the current one is loaded into the tx register, so the beats
      // stream at one a cycle while tx_ready stays high.
      X_EVICT_FRAG: begin
        row = {evict_slot, beat};
        if (step == 3'd0) begin
          frag_ce = '1;
          step_next = 3'd1;
        end else if (!tx_valid || tx_ready) begin
          for (int g = 0; g < 4; g++) begin
            tx_group_data[g] = frag_rdata[g*FRAG_W +: FRAG_W];
          end
          tx_group_load = '1;
          tx_head_load = 1'b1;
          tx_valid_next = 1'b1;
          beat_next = beat + 4'd1;
          if (beat == 4'(FRAG_BEATS - 1)) begin
            step_next = 3'd0;
            state_next = X_EVICT_PTR;
          end else begin
            row = {evict_slot, beat + 4'd1};
            frag_ce = '1;
          end
        end
      end

      // Four pointer reads fill the four 128-bit groups of a pointer beat, then the beat is sent.
      X_EVICT_PTR: begin
        row = {evict_slot, beat[1:0], step[1:0]};
        if (step == 3'd0) begin
          if (!tx_valid) begin
            ptr_ce = '1;
            step_next = 3'd1;
          end
        end else begin
          tx_group_load[step[1:0] - 2'd1] = 1'b1;
          tx_group_data[step[1:0] - 2'd1] = ptr_rdata;
          for (int p = 0; p < PIXELS; p++) begin
            evict_map_next[{beat[1:0], step[1:0] - 2'd1, 2'(p)}] = read_expanded[p];
          end
          if (step == 3'd4) begin
            tx_head_load = 1'b1;
            tx_valid_next = 1'b1;
            beat_next = beat + 4'd1;
            step_next = 3'd0;
            if (beat == 4'(PTR_BEATS - 1)) begin
              beat_next = '0;
              tx_last_next = evict_map_next == '0;
              if (evict_map_next == '0) begin
                state_next = evict_drop ? X_DROP : X_IDLE;
              end else begin
                state_next = X_EVICT_SPILL;
              end
            end
          end else begin
            row = {evict_slot, beat[1:0], step[1:0]};
            ptr_ce = '1;
            step_next = step + 3'd1;
          end
        end
      end

      // Each half of a spill beat reads the pixel's pointer word, then its spill row.
      X_EVICT_SPILL: begin
        row = {evict_slot, evict_first[5:2]};
        spill_addr = ptr_rdata[spill_pixel*PTR_W + PW_SPILL_LSB +: SPILL_ROW_W];
        case (step)
          3'd0: begin
            if (!tx_valid) begin
              step_next = 3'd1;
            end
          end
          3'd1: begin
            if (evict_map == '0) begin
              tx_group_load[{half, 1'b0}] = 1'b1;
              tx_group_load[{half, 1'b1}] = 1'b1;
            end else begin
              ptr_ce[spill_pixel] = 1'b1;
              step_next = 3'd2;
            end
          end
          3'd2: begin
            spill_ce = 1'b1;
            step_next = 3'd3;
          end
          default: begin
            tx_group_load[{half, 1'b0}] = 1'b1;
            tx_group_load[{half, 1'b1}] = 1'b1;
            tx_group_data[{half, 1'b0}] = spill_rdata[0 +: GROUP_W];
            tx_group_data[{half, 1'b1}] = spill_rdata[GROUP_W +: GROUP_W];
            map_after[evict_first] = 1'b0;
            evict_map_next = map_after;
          end
        endcase
        if (tx_group_load[{half, 1'b0}]) begin
          step_next = 3'd1;
          half_next = !half;
          if (half) begin
            tx_head_load = 1'b1;
            tx_valid_next = 1'b1;
            tx_last_next = map_after == '0;
            step_next = 3'd0;
            if (map_after == '0) begin
              state_next = evict_drop ? X_DROP : X_IDLE;
            end
          end
        end
      end

      X_DROP: begin
        invalidate_valid = 1'b1;
        release_valid = 1'b1;
        dirty_next[evict_slot] = 1'b0;
        state_next = after_drop;
        beat_next = '0;
        step_next = '0;
        half_next = 1'b0;
        evict_map_next = '0;
      end

      X_FILL_REQUEST: begin
        if (!tx_valid) begin
          tx_group_load = '1;
          tx_head_load = 1'b1;
          tx_kind_next = KIND_FILL;
          tx_tile_next = fill_tile;
          tx_last_next = 1'b1;
          tx_valid_next = 1'b1;
          fill_start = 1'b1;
          fill_map_next = '0;
          expanded_next = '0;
          beat_next = '0;
          state_next = X_FILL;
        end
      end

      // A fill is 16 fragment beats, then 4 pointer beats of 4 write cycles each.
      X_FILL: begin
        if (rx_left != 3'd0) begin
          if (rx_index < 6'(FRAG_BEATS)) begin
            row = {fill_slot, rx_index[3:0]};
            frag_ce = '1;
            frag_we = '1;
            frag_wdata = rx_beat;
          end else begin
            row = {fill_slot, rx_index[1:0], ptr_step};
            ptr_ce = '1;
            ptr_we = '1;
            ptr_wdata = rx_beat[ptr_step*GROUP_W +: GROUP_W];
            for (int p = 0; p < PIXELS; p++) begin
              fill_map_next[{rx_index[1:0], ptr_step, 2'(p)}] = ptr_wdata[p*PTR_W + PW_EXPANDED];
            end
            expanded_next = expanded + 7'(count4({ptr_wdata[3*PTR_W + PW_EXPANDED], ptr_wdata[2*PTR_W + PW_EXPANDED],
                                                  ptr_wdata[PTR_W + PW_EXPANDED], ptr_wdata[PW_EXPANDED]}));
          end
        end
        if (rx_cleared && rx_count == '0) begin
          state_next = X_CLEAR;
        end else if (rx_count == rx_total && rx_left == 3'd0) begin
          state_next = expanded == '0 ? X_INSERT : X_ROOM;
        end
      end

      X_CLEAR: begin
        row = {fill_slot, beat};
        frag_ce = '1;
        frag_we = '1;
        ptr_ce = '1;
        ptr_we = '1;
        for (int p = 0; p < PIXELS; p++) begin
          frag_wdata[p*FRAG_W +: FRAG_W] = FRAG_W'(clear_color);
          ptr_wdata[p*PTR_W +: PTR_W] = CLEARED_WORD;
        end
        beat_next = beat + 4'd1;
        if (beat == 4'(QUADS_PER_TILE - 1)) begin
          state_next = X_INSERT;
        end
      end

      // Other spill owners are evicted until the filled tile's expanded pixels fit.
      X_ROOM: begin
        if (free_count >= expanded) begin
          state_next = X_SPILL_REQUEST;
        end else begin
          evict_slot_next = owner_slot;
          evict_drop_next = 1'b1;
          after_drop_next = X_ROOM;
          state_next = dirty[owner_slot] ? X_EVICT_FRAG : X_DROP;
          evict_start = dirty[owner_slot];
        end
        beat_next = '0;
        step_next = '0;
        half_next = 1'b0;
        evict_map_next = '0;
      end

      X_SPILL_REQUEST: begin
        if (!tx_valid) begin
          tx_group_load = '1;
          tx_group_data[0] = GROUP_W'(spill_beats);
          tx_head_load = 1'b1;
          tx_kind_next = KIND_FILL_SPILL;
          tx_tile_next = fill_tile;
          tx_last_next = 1'b1;
          tx_valid_next = 1'b1;
          state_next = X_SPILL_FILL;
        end
      end

      // Two expanded pixels a beat, each given a fresh spill row.
      X_SPILL_FILL: begin
        row = {fill_slot, fill_first[5:2]};
        spill_addr = alloc_row;
        spill_wdata = rx_left == 3'd2 ? rx_beat[0 +: PIXEL_DATA_W] : rx_beat[PIXEL_DATA_W +: PIXEL_DATA_W];
        if (rx_left != 3'd0 && fill_map != '0) begin
          alloc_valid = 1'b1;
          spill_ce = 1'b1;
          spill_we = 1'b1;
          ptr_ce[fill_first[1:0]] = 1'b1;
          ptr_we[fill_first[1:0]] = 1'b1;
          for (int p = 0; p < PIXELS; p++) begin
            ptr_wdata[p*PTR_W +: PTR_W] = EXPANDED_WORD | (PTR_W'(alloc_row) << PW_SPILL_LSB);
          end
          fill_map_next[fill_first] = 1'b0;
        end
        if (rx_count == rx_total && rx_left == 3'd0) begin
          state_next = X_INSERT;
        end
      end

      X_INSERT: begin
        insert_valid = 1'b1;
        dirty_next[fill_slot] = 1'b0;
        state_next = X_IDLE;
      end

      default: begin
        state_next = X_IDLE;
      end
    endcase

    if (evict_start) begin
      dirty_next[evict_slot_next] = 1'b0;
    end


    flush_busy_next = flush_pending_next || flush_busy && (state != X_IDLE || tx_valid_next);
  end

  // SEQUENCER STATE
  // Misses and short reserves start a transfer one cycle after the lookup, to keep the tag compare off the
  // transfer's decision. Both are cleared while a transfer runs, so a finished fill is looked up afresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_seen <= 1'b0;
      short_seen <= 1'b0;
    end else begin
      miss_seen <= idle && p0_valid && !p0_hit;
      short_seen <= idle && p0_valid && p0_hit && reserve_short;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= X_IDLE;
      after_drop <= X_IDLE;
      dirty <= '0;
      flush_pending <= 1'b0;
      flush_busy <= 1'b0;
      tx_valid <= 1'b0;
      rx_count <= '0;
      rx_left <= '0;
    end else begin
      state <= state_next;
      after_drop <= after_drop_next;
      dirty <= dirty_next;
      flush_pending <= flush_pending_next;
      flush_busy <= flush_busy_next;
      tx_valid <= tx_valid_next;
      rx_count <= rx_restart ? '0 : rx_count_next;
      rx_left <= rx_left_next;
    end
  end

  always_ff @(posedge clk) begin
    evict_slot <= evict_slot_next;
    evict_drop <= evict_drop_next;
    fill_slot <= fill_slot_next;
    fill_tile <= fill_tile_next;
    beat <= beat_next;
    step <= step_next;
    half <= half_next;
    evict_map <= evict_map_next;
    fill_map <= fill_map_next;
    expanded <= expanded_next;
    clear_color <= cfg_clear_color;
    if (rx_take) begin
      rx_index <= rx_count;
    end
  end

  // RX READY AND BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= rx_open && !(state == X_FILL && rx_cleared) && rx_count_next < rx_total && rx_left_next <= 3'd1;
    end
  end

  frc_clock_gate u_rx_gate (
    .clk         (clk),
    .enable      (rx_ready),
    .test_enable (test_enable),
    .gated_clk   (rx_clk)
  );

  always_ff @(posedge rx_clk) begin
    rx_beat <= rx_data;
  end

  // TX BEAT REGISTER
  frc_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (|tx_group_load),
    .test_enable (test_enable),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    for (int g = 0; g < 4; g++) begin
      if (tx_group_load[g]) begin
        tx_data[g*GROUP_W +: GROUP_W] <= tx_group_data[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_kind <= KIND_EVICT;
      tx_tile <= '0;
      tx_last <= 1'b0;
    end else if (tx_head_load) begin
      tx_kind <= tx_kind_next;
      tx_tile <= tx_tile_next;
      tx_last <= tx_last_next;
    end
  end

  // CHECKS
  room_has_an_owner: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n)
    && state == X_ROOM && free_count < expanded |-> owner_found);

  tx_loads_only_when_free: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n)
    && tx_head_load |-> !tx_valid || tx_ready);

  rx_beat_never_overwritten: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n)
    && rx_take |-> rx_left <= 3'd1);

endmodule
