// Resident tile tags of one slice with least-recently-used order.
module frc_tag_table
  import frc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,          // synchronous

  // LOOKUP
  input  logic [TILE_W-1:0]           lookup_tile,
  output logic                        hit,
  output logic [TSLOT_W-1:0]          hit_slot,

  // UPDATE
  input  logic                        touch_valid,    // make most recently used
  input  logic [TSLOT_W-1:0]          touch_slot,
  input  logic                        insert_valid,   // never on the touched slot
  input  logic [TSLOT_W-1:0]          insert_slot,
  input  logic [TILE_W-1:0]           insert_tile,    // never a tile that is already valid
  input  logic                        invalidate_valid,
  input  logic [TSLOT_W-1:0]          invalidate_slot,

  // REPLACEMENT
  output logic [TSLOT_W-1:0]          victim_slot,    // lowest invalid, else least recently used
  input  logic [RESIDENT_TILES-1:0]   candidate_mask,
  output logic [TSLOT_W-1:0]          lru_in_mask_slot,
  output logic                        lru_in_mask_found,

  // STATE
  output logic [RESIDENT_TILES-1:0]   valid,
  output logic [RESIDENT_TILES*TILE_W-1:0] tiles      // slot t at [t*13 +: 13]
);

  localparam int PAIRS = RESIDENT_TILES * (RESIDENT_TILES - 1) / 2;

  // Bit of slots i < j: slot i was used less recently than slot j.
  function automatic int pair_index(input int first, input int second);
    return first * (2 * RESIDENT_TILES - 1 - first) / 2 + second - first - 1;
  endfunction

  logic [PAIRS-1:0]           older;
  logic [RESIDENT_TILES-1:0]  older_than [RESIDENT_TILES];  // [i][j]: i less recent than j
  logic [RESIDENT_TILES-1:0]  hit_vector;
  logic [RESIDENT_TILES-1:0]  touched;
  logic [RESIDENT_TILES-1:0]  inserted;
  logic [RESIDENT_TILES-1:0]  invalidated;
  logic [RESIDENT_TILES-1:0]  recent;
  logic [PAIRS-1:0]           older_next;
  logic [RESIDENT_TILES-1:0]  lru_all;
  logic [RESIDENT_TILES-1:0]  lowest_invalid;
  logic                       any_invalid;
  logic [TSLOT_W-1:0]         invalid_slot;
  logic [TSLOT_W-1:0]         lru_slot;
  logic [RESIDENT_TILES-1:0]  candidates;
  logic [RESIDENT_TILES-1:0]  lru_candidate;

  // FULL ORDER MATRIX
  always_comb begin
    for (int i = 0; i < RESIDENT_TILES; i++) begin
      older_than[i] = '0;
      for (int j = 0; j < RESIDENT_TILES; j++) begin
        if (i < j) begin
          older_than[i][j] = older[pair_index(i, j)];
        end else if (i > j) begin
          older_than[i][j] = ~older[pair_index(j, i)];
        end
      end
    end
  end

  // LOOKUP
  always_comb begin
    hit_slot = '0;
    for (int t = 0; t < RESIDENT_TILES; t++) begin
      hit_vector[t] = valid[t] && tiles[t*TILE_W +: TILE_W] == lookup_tile;
    end
    for (int t = 0; t < RESIDENT_TILES; t++) begin
      hit_slot = hit_slot | (TSLOT_W'(t) & {TSLOT_W{hit_vector[t]}});
    end
    hit = |hit_vector;
  end

  // VICTIM
  always_comb begin
    any_invalid = 1'b0;
    invalid_slot = '0;
    lru_slot = '0;
    for (int t = 0; t < RESIDENT_TILES; t++) begin
      lowest_invalid[t] = ~valid[t] & ~any_invalid;
      any_invalid = any_invalid | ~valid[t];
      lru_all[t] = &(older_than[t] | (RESIDENT_TILES'(1) << t));
    end
    for (int t = 0; t < RESIDENT_TILES; t++) begin
      invalid_slot = invalid_slot | (TSLOT_W'(t) & {TSLOT_W{lowest_invalid[t]}});
      lru_slot = lru_slot | (TSLOT_W'(t) & {TSLOT_W{lru_all[t]}});
    end
    victim_slot = any_invalid ? invalid_slot : lru_slot;
  end

  // LEAST RECENTLY USED CANDIDATE
  always_comb begin
    candidates = valid & candidate_mask;
    lru_in_mask_slot = '0;
    for (int t = 0; t < RESIDENT_TILES; t++) begin
      lru_candidate[t] = candidates[t] & (&(older_than[t] | ~candidates | (RESIDENT_TILES'(1) << t)));
      lru_in_mask_slot = lru_in_mask_slot | (TSLOT_W'(t) & {TSLOT_W{lru_candidate[t]}});
    end
    lru_in_mask_found = |candidates;
  end

  // ORDER UPDATE
  // A slot inserted in the same cycle as a touch of another slot ends up the more recent of the two.
  always_comb begin
    touched = '0;
    inserted = '0;
    invalidated = '0;
    touched[touch_slot] = touch_valid;
    inserted[insert_slot] = insert_valid;
    invalidated[invalidate_slot] = invalidate_valid;
    recent = touched | inserted;
    for (int i = 0; i < RESIDENT_TILES; i++) begin
      for (int j = i + 1; j < RESIDENT_TILES; j++) begin
        if (recent[i] && recent[j]) begin
          older_next[pair_index(i, j)] = inserted[j];
        end else if (recent[j]) begin
          older_next[pair_index(i, j)] = 1'b1;
        end else if (recent[i]) begin
          older_next[pair_index(i, j)] = 1'b0;
        end else begin
          older_next[pair_index(i, j)] = older[pair_index(i, j)];
        end
      end
    end
  end

  // TAG STATE
  // Reset order puts lower slots as less recently used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      tiles <= '0;
      older <= '1;
    end else begin
      valid <= inserted | (valid & ~invalidated);
      older <= older_next;
      for (int t = 0; t < RESIDENT_TILES; t++) begin
        if (inserted[t]) begin
          tiles[t*TILE_W +: TILE_W] <= insert_tile;
        end
      end
    end
  end

endmodule
