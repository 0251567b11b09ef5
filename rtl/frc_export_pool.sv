// Export pool: three entries per link, taken oldest first by each slice through a 6:1 select.
module frc_export_pool
  import frc_pkg::*;
#(
  localparam int ENTRIES = 2 * POOL_PER_LINK,
  localparam int ENTRY_W = MASK_W + QUAD_W + TILE_W + QUAD_DATA_W,
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2,
  localparam int GRANT_COPIES = 8,         // grant registers per slice and entry, one per group of bits
  localparam int GROUP_W = (ENTRY_W + GRANT_COPIES - 1) / GRANT_COPIES
) (
  input  logic                                       clk,
  input  logic                                       rst_n,           // core reset for the pool's logic
  input  logic                                       port_rst_n,      // synchronized core reset, one edge ahead of rst_n
  input  logic                                       test_enable,
  input  logic                                       accept_enable,   // initialised, enabled and not flushing

  // EXPORT LINKS
  input  logic [1:0]                                 exp_valid,
  output logic [1:0]                                 exp_ready,
  input  logic [1:0][QUAD_DATA_W-1:0]                exp_data,
  input  logic [1:0][TILE_W-1:0]                     exp_tile,
  input  logic [1:0][QUAD_W-1:0]                     exp_quad,
  input  logic [1:0][MASK_W-1:0]                     exp_mask,

  // SLICE QUAD PORTS
  output logic [SLICE_COUNT-1:0]                     q_valid,
  input  logic [SLICE_COUNT-1:0]                     q_ready,
  output logic [SLICE_COUNT-1:0][QUAD_DATA_W-1:0]    q_data,
  output logic [SLICE_COUNT-1:0][TILE_W-1:0]         q_tile,
  output logic [SLICE_COUNT-1:0][QUAD_W-1:0]         q_quad,
  output logic [SLICE_COUNT-1:0][MASK_W-1:0]         q_mask,

  output logic                                       pool_idle        // empty, and no entry can be written
);

  // STATE
  logic [ENTRIES-1:0]                entry_valid;
  logic [ENTRIES-1:0][ENTRY_W-1:0]   entry_word;
  logic [ENTRIES-1:0]                entry_target_write;   // the link's free entry that the next quad goes to
  logic [PAIRS-1:0]                  entry_older;          // per pair a < b: entry a arrived before entry b
  logic [1:0]                        ready_q;
  logic [SLICE_COUNT-1:0]            offer_valid_q;
  logic [SLICE_COUNT-1:0][GRANT_COPIES-1:0][ENTRIES-1:0] grant_q;

  logic [ENTRIES-1:0]                capture;
  logic [ENTRIES-1:0]                take;
  logic [ENTRIES-1:0]                occupied_next;
  logic [ENTRIES-1:0][1:0]           entry_slice;
  logic [SLICE_COUNT-1:0][ENTRIES-1:0] offer;
  logic [SLICE_COUNT-1:0][ENTRIES-1:0] waiting;
  logic [SLICE_COUNT-1:0][ENTRIES-1:0] runner_up;
  logic [SLICE_COUNT-1:0]            keep_pool_entry;
  logic [1:0][SLICE_COUNT-1:0]       arrival;              // a quad for the slice is taken at the edge
  logic [SLICE_COUNT-1:0][ENTRIES-1:0] grant_next;
  logic [SLICE_COUNT-1:0]            offer_valid_next;
  logic [SLICE_COUNT-1:0][ENTRY_W-1:0] select_word;

  function automatic int pair(input int a, input int b);
    return a * ENTRIES - (a * (a + 1)) / 2 + (b - a - 1);
  endfunction

  assign exp_ready = ready_q;

  // CAPTURE
  // The entry that a link writes next captures the port every cycle its ready is high, so the
  // late-arriving exp_valid reaches only the entry's valid flop and no write pointer or age bit.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      capture[e] = entry_target_write[e] & exp_ready[e / POOL_PER_LINK];
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic               gated_clk;

    frc_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[e]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    logic [ENTRY_W-1:0] word_q;

    always_ff @(posedge gated_clk) begin
      word_q <= {exp_mask[e / POOL_PER_LINK], exp_quad[e / POOL_PER_LINK],
                 exp_tile[e / POOL_PER_LINK], exp_data[e / POOL_PER_LINK]};
    end

    assign entry_word[e] = word_q;
  end

  // AGE ORDER
  // A capturing entry becomes the youngest. When both links capture, link 0 (the lower index) is older.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_older <= '0;
    end else begin
      for (int a = 0; a < ENTRIES; a++) begin
        for (int b = a + 1; b < ENTRIES; b++) begin
          if (capture[b]) begin
            entry_older[pair(a, b)] <= 1'b1;
          end else if (capture[a]) begin
            entry_older[pair(a, b)] <= 1'b0;
          end
        end
      end
    end
  end

  // ARBITRATION
  // The grant of the next cycle is registered. Each slice is offered the oldest entry for it, which
  // stays offered until the slice takes it; the entry behind it is then the oldest of the others,
  // and a quad arriving at the edge is offered only when no older entry for its slice remains.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_slice[e] = {entry_word[e][QUAD_DATA_W + 7], entry_word[e][QUAD_DATA_W]};
    end

    for (int s = 0; s < SLICE_COUNT; s++) begin
      offer[s] = grant_q[s][0];
      for (int i = 0; i < ENTRIES; i++) begin
        waiting[s][i] = entry_valid[i] & (entry_slice[i] == s[1:0]) & !offer[s][i];
      end
      for (int i = 0; i < ENTRIES; i++) begin
        runner_up[s][i] = waiting[s][i];
        for (int j = 0; j < ENTRIES; j++) begin
          if (j < i) begin
            runner_up[s][i] &= !(waiting[s][j] & entry_older[pair(j, i)]);
          end else if (j > i) begin
            runner_up[s][i] &= !(waiting[s][j] & !entry_older[pair(i, j)]);
          end
        end
      end
      keep_pool_entry[s] = offer_valid_q[s] & (!q_ready[s] | (|waiting[s]));
    end

    // Link 0 wins a tie for one slice. The late exp_valid and exp_tile enter only this last term.
    for (int s = 0; s < SLICE_COUNT; s++) begin
      arrival[0][s] = ready_q[0] & exp_valid[0] & ({exp_tile[0][7], exp_tile[0][0]} == s[1:0]);
      arrival[1][s] = ready_q[1] & exp_valid[1] & ({exp_tile[1][7], exp_tile[1][0]} == s[1:0]) & !arrival[0][s];
    end

    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        grant_next[s][i] = (offer[s][i] & offer_valid_q[s] & !q_ready[s]) |
                           (runner_up[s][i] & offer_valid_q[s] & q_ready[s]) |
                           (!keep_pool_entry[s] & capture[i] & arrival[i / POOL_PER_LINK][s]);
      end
      offer_valid_next[s] = keep_pool_entry[s] | arrival[0][s] | arrival[1][s];
    end

    for (int i = 0; i < ENTRIES; i++) begin
      take[i] = 1'b0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        take[i] |= offer[s][i] & q_ready[s];
      end
    end
  end

  // Every copy takes the same value and drives its own group of bits in the select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= '0;
      grant_q <= '0;
    end else begin
      offer_valid_q <= offer_valid_next;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        for (int c = 0; c < GRANT_COPIES; c++) begin
          grant_q[s][c] <= grant_next[s];
        end
      end
    end
  end

  // SLICE SELECTS
  // Each grant copy is widened over its own group of bits, so every bit is a plain 6:1 AND-OR.
  logic [SLICE_COUNT-1:0][ENTRIES-1:0][ENTRY_W-1:0] grant_mask;

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_mask_slice
    for (genvar i = 0; i < ENTRIES; i++) begin : g_mask_entry
      for (genvar c = 0; c < GRANT_COPIES; c++) begin : g_mask_copy
        localparam int LOW = c * GROUP_W;
        localparam int WIDTH = (ENTRY_W - LOW < GROUP_W) ? ENTRY_W - LOW : GROUP_W;

        assign grant_mask[s][i][LOW +: WIDTH] = {WIDTH{grant_q[s][c][i]}};
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      select_word[s] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        select_word[s] |= entry_word[i] & grant_mask[s][i];
      end
      q_valid[s] = offer_valid_q[s];
      q_data[s] = select_word[s][QUAD_DATA_W-1:0];
      q_tile[s] = select_word[s][QUAD_DATA_W +: TILE_W];
      q_quad[s] = select_word[s][QUAD_DATA_W + TILE_W +: QUAD_W];
      q_mask[s] = select_word[s][QUAD_DATA_W + TILE_W + QUAD_W +: MASK_W];
    end
  end

  // VALID AND READY
  // Planning assumes that a capturing entry is written, so one free entry stays in reserve and a link
  // that paused can lose one cycle of ready when its pool is nearly full.
  assign occupied_next = capture | (entry_valid & ~take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (capture[e]) begin
          entry_valid[e] <= exp_valid[e / POOL_PER_LINK];
        end else if (take[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_link
    logic [POOL_PER_LINK-1:0] free_next;
    logic [POOL_PER_LINK-1:0] first_free;

    assign free_next = ~occupied_next[l * POOL_PER_LINK +: POOL_PER_LINK];

    always_comb begin
      first_free = '0;
      for (int k = POOL_PER_LINK - 1; k >= 0; k--) begin
        if (free_next[k]) begin
          first_free = '0;
          first_free[k] = 1'b1;
        end
      end
    end

    // Ready leaves reset one edge ahead of the pool, so no quad is taken into a pool in reset.
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        ready_q[l] <= 1'b0;
      end else begin
        ready_q[l] <= accept_enable & (|free_next);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_target_write[l * POOL_PER_LINK +: POOL_PER_LINK] <= POOL_PER_LINK'(1);
      end else if (|free_next) begin
        entry_target_write[l * POOL_PER_LINK +: POOL_PER_LINK] <= first_free;
      end
    end
  end

  assign pool_idle = !(|entry_valid) && !(|ready_q);

endmodule
