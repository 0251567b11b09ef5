// Unit testbench of the pixel compare, allocation, spill table and tag table modules.
`timescale 1ns/1ps

module frc_engine_unit_tb;
  import frc_pkg::*;

  typedef logic [COLOR_W-1:0] color_t;

  typedef struct packed {
    logic [PIXEL_DATA_W-1:0] final_colors;
    logic                    expand;
    logic [FRAG_W-1:0]       frag;
    logic [15:0]             pointers;
    logic [SLOTS-1:0]        valid;
    logic [2:0]              new_count;
  } expected_t;

  int unsigned seed = 1;
  int pixel_count = 40000;
  int chain_count = 2000;
  int table_cycles = 20000;
  int errors = 0;
  int checked_pixels = 0;
  int expansions = 0;
  int reuse_after_free = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // PIXEL UNDER TEST
  logic [SAMPLES-1:0]       covered;
  logic [PIXEL_DATA_W-1:0]  colors;
  logic [FRAG_W-1:0]        old_frag;
  logic [PTR_W-1:0]         old_ptr;
  logic [27:0]              same;
  logic [SAMPLES*SLOTS-1:0] match;
  logic [FRAG_W-1:0]        new_frag;
  logic [PTR_W-1:0]         new_ptr;
  logic                     expand;
  logic [PIXEL_DATA_W-1:0]  final_colors;
  logic [2:0]               new_colors;

  frc_sample_match u_sample_match (
    .colors (colors),
    .same   (same)
  );

  frc_frag_match u_frag_match (
    .colors     (colors),
    .frags      (old_frag),
    .slot_valid (old_ptr[PW_VALID_LSB +: SLOTS]),
    .match      (match)
  );

  frc_allocate u_allocate (
    .covered      (covered),
    .colors       (colors),
    .same         (same),
    .match        (match),
    .old_frag     (old_frag),
    .old_ptr      (old_ptr),
    .new_frag     (new_frag),
    .new_ptr      (new_ptr),
    .expand       (expand),
    .final_colors (final_colors),
    .new_colors   (new_colors)
  );

  // SPILL TABLE
  logic                       alloc_valid = 1'b0;
  logic [TSLOT_W-1:0]         alloc_tslot = '0;
  logic [SPILL_ROW_W-1:0]     alloc_row;
  logic                       release_valid = 1'b0;
  logic [TSLOT_W-1:0]         release_tslot = '0;
  logic [6:0]                 free_count;
  logic [RESIDENT_TILES-1:0]  owners;

  frc_spill_table u_spill_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_tslot   (alloc_tslot),
    .alloc_row     (alloc_row),
    .release_valid (release_valid),
    .release_tslot (release_tslot),
    .free_count    (free_count),
    .owners        (owners)
  );

  // TAG TABLE
  logic [TILE_W-1:0]               lookup_tile = '0;
  logic                            hit;
  logic [TSLOT_W-1:0]              hit_slot;
  logic                            touch_valid = 1'b0;
  logic [TSLOT_W-1:0]              touch_slot = '0;
  logic                            insert_valid = 1'b0;
  logic [TSLOT_W-1:0]              insert_slot = '0;
  logic [TILE_W-1:0]               insert_tile = '0;
  logic                            invalidate_valid = 1'b0;
  logic [TSLOT_W-1:0]              invalidate_slot = '0;
  logic [TSLOT_W-1:0]              victim_slot;
  logic [RESIDENT_TILES-1:0]       candidate_mask = '0;
  logic [TSLOT_W-1:0]              lru_in_mask_slot;
  logic                            lru_in_mask_found;
  logic [RESIDENT_TILES-1:0]       valid;
  logic [RESIDENT_TILES*TILE_W-1:0] tiles;

  frc_tag_table u_tag_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .lookup_tile       (lookup_tile),
    .hit               (hit),
    .hit_slot          (hit_slot),
    .touch_valid       (touch_valid),
    .touch_slot        (touch_slot),
    .insert_valid      (insert_valid),
    .insert_slot       (insert_slot),
    .insert_tile       (insert_tile),
    .invalidate_valid  (invalidate_valid),
    .invalidate_slot   (invalidate_slot),
    .victim_slot       (victim_slot),
    .candidate_mask    (candidate_mask),
    .lru_in_mask_slot  (lru_in_mask_slot),
    .lru_in_mask_found (lru_in_mask_found),
    .valid             (valid),
    .tiles             (tiles)
  );

  always #0.555 clk = ~clk;

  // WATCHDOG
  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // COLOR ALPHABET
  // Small alphabets make matches frequent; one-bit variants catch a partial compare.
  color_t alphabet [16];
  int alphabet_size;

  task automatic new_alphabet();
    color_t base;
    alphabet_size = $urandom_range(1, 12);
    base = $urandom();
    for (int k = 0; k < alphabet_size; k++) begin
      case ($urandom_range(0, 3))
        0: alphabet[k] = base ^ (color_t'(1) << $urandom_range(0, COLOR_W - 1));
        1: alphabet[k] = color_t'(k);
        2: alphabet[k] = base;
        default: alphabet[k] = $urandom();
      endcase
    end
  endtask

  function automatic color_t pick_color();
    return alphabet[$urandom_range(0, alphabet_size - 1)];
  endfunction

  // RANDOM OLD PIXEL STATE
  // Valid slots hold distinct colors and are exactly the referenced ones; invalid slots hold junk.
  task automatic random_state(output logic [FRAG_W-1:0] frag, output logic [PTR_W-1:0] ptr_word);
    color_t chosen [$];
    int slot_of_color [4];
    int order [4];
    int used;
    color_t candidate;
    logic [SLOTS-1:0] referenced;
    frag = '0;
    ptr_word = '0;
    used = $urandom_range(1, SLOTS);
    for (int tries = 0; tries < 40 && chosen.size() < used; tries++) begin
      candidate = pick_color();
      if (!(candidate inside {chosen})) begin
        chosen.push_back(candidate);
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      order[j] = j;
    end
    for (int j = SLOTS - 1; j > 0; j--) begin
      int other;
      int held;
      other = $urandom_range(0, j);
      held = order[j];
      order[j] = order[other];
      order[other] = held;
    end
    for (int j = 0; j < SLOTS; j++) begin
      frag[j*COLOR_W +: COLOR_W] = $urandom_range(0, 1) == 1 ? pick_color() : color_t'($urandom());
    end
    for (int k = 0; k < chosen.size(); k++) begin
      slot_of_color[k] = order[k];
      frag[order[k]*COLOR_W +: COLOR_W] = chosen[k];
    end
    referenced = '0;
    for (int s = 0; s < SAMPLES; s++) begin
      int slot;
      slot = slot_of_color[$urandom_range(0, chosen.size() - 1)];
      ptr_word[PW_PTR_LSB + 2*s +: 2] = 2'(slot);
      referenced[slot] = 1'b1;
    end
    ptr_word[PW_VALID_LSB +: SLOTS] = referenced;
  endtask

  task automatic random_quad(output logic [SAMPLES-1:0] mask, output logic [PIXEL_DATA_W-1:0] quad_colors);
    case ($urandom_range(0, 4))
      0: mask = '1;
      1: mask = 8'($urandom()) & 8'($urandom());
      2: mask = 8'($urandom()) | 8'($urandom());
      3: mask = 8'(1) << $urandom_range(0, SAMPLES - 1);
      default: mask = 8'($urandom());
    endcase
    for (int s = 0; s < SAMPLES; s++) begin
      quad_colors[s*COLOR_W +: COLOR_W] = pick_color();
    end
  endtask

  // REFERENCE UPDATE
  // Follows the pixel update rule sample by sample, with colors compared directly rather than through pair flags.
  function automatic expected_t reference_update(input logic [SAMPLES-1:0] mask, input logic [PIXEL_DATA_W-1:0] quad_colors,
                                                 input logic [FRAG_W-1:0] frag, input logic [PTR_W-1:0] ptr_word);
    expected_t result;
    int slot_of [SAMPLES];
    bit slot_free [SLOTS];
    color_t fresh [$];
    int fresh_slot [$];
    logic [SLOTS-1:0] valid_before;
    color_t sample_color;
    result = '0;
    result.frag = frag;
    valid_before = ptr_word[PW_VALID_LSB +: SLOTS];

    for (int s = 0; s < SAMPLES; s++) begin
      int old_slot;
      old_slot = int'(ptr_word[PW_PTR_LSB + 2*s +: 2]);
      sample_color = mask[s] ? quad_colors[s*COLOR_W +: COLOR_W] : frag[old_slot*COLOR_W +: COLOR_W];
      result.final_colors[s*COLOR_W +: COLOR_W] = sample_color;
      slot_of[s] = mask[s] ? -1 : old_slot;
      if (mask[s]) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (slot_of[s] < 0 && valid_before[j] && frag[j*COLOR_W +: COLOR_W] == sample_color) begin
            slot_of[s] = j;
          end
        end
      end
    end

    for (int j = 0; j < SLOTS; j++) begin
      bit in_use;
      in_use = 1'b0;
      for (int s = 0; s < SAMPLES; s++) begin
        if (slot_of[s] == j) begin
          in_use = 1'b1;
        end
      end
      slot_free[j] = !valid_before[j] || !in_use;
    end

    for (int s = 0; s < SAMPLES; s++) begin
      sample_color = quad_colors[s*COLOR_W +: COLOR_W];
      if (slot_of[s] < 0 && !(sample_color inside {fresh})) begin
        fresh.push_back(sample_color);
      end
    end
    result.new_count = fresh.size() > 7 ? 3'd7 : 3'(fresh.size());

    for (int k = 0; k < fresh.size(); k++) begin
      int target;
      target = -1;
      for (int j = SLOTS - 1; j >= 0; j--) begin
        if (slot_free[j]) begin
          target = j;
        end
      end
      if (target < 0) begin
        result.expand = 1'b1;
        break;
      end
      slot_free[target] = 1'b0;
      fresh_slot.push_back(target);
      result.frag[target*COLOR_W +: COLOR_W] = fresh[k];
    end
    if (result.expand) begin
      return result;
    end

    for (int s = 0; s < SAMPLES; s++) begin
      if (slot_of[s] < 0) begin
        for (int k = 0; k < fresh.size(); k++) begin
          if (fresh[k] == quad_colors[s*COLOR_W +: COLOR_W]) begin
            slot_of[s] = fresh_slot[k];
          end
        end
      end
      result.pointers[2*s +: 2] = 2'(slot_of[s]);
      result.valid[slot_of[s]] = 1'b1;
    end
    return result;
  endfunction

  function automatic int distinct_colors(input logic [PIXEL_DATA_W-1:0] sample_colors);
    color_t seen [$];
    for (int s = 0; s < SAMPLES; s++) begin
      if (!(sample_colors[s*COLOR_W +: COLOR_W] inside {seen})) begin
        seen.push_back(sample_colors[s*COLOR_W +: COLOR_W]);
      end
    end
    return seen.size();
  endfunction

  // PIXEL CHECK
  task automatic check_pixel(input string name);
    expected_t expected;
    logic [SLOTS-1:0] referenced;
    #1;
    checked_pixels++;
    expected = reference_update(covered, colors, old_frag, old_ptr);

    for (int a = 0; a < SAMPLES; a++) begin
      for (int b = a + 1; b < SAMPLES; b++) begin
        int pair;
        pair = a * (2 * SAMPLES - 1 - a) / 2 + b - a - 1;
        if (same[pair] !== (colors[a*COLOR_W +: COLOR_W] == colors[b*COLOR_W +: COLOR_W])) begin
          fail($sformatf("%s: same pair (%0d,%0d)", name, a, b));
        end
      end
      for (int j = 0; j < SLOTS; j++) begin
        if (match[a*SLOTS + j] !== (old_ptr[PW_VALID_LSB + j] && colors[a*COLOR_W +: COLOR_W] == old_frag[j*COLOR_W +: COLOR_W])) begin
          fail($sformatf("%s: match sample %0d slot %0d", name, a, j));
        end
      end
    end

    if (final_colors !== expected.final_colors) begin
      fail($sformatf("%s: final colors %h expected %h", name, final_colors, expected.final_colors));
    end
    if (expand !== expected.expand) begin
      fail($sformatf("%s: expand %b expected %b (cover %b ptr %h)", name, expand, expected.expand, covered, old_ptr));
    end
    if (expected.expand !== (distinct_colors(expected.final_colors) > SLOTS)) begin
      fail($sformatf("%s: reference expands %b with %0d final colors", name, expected.expand, distinct_colors(expected.final_colors)));
    end
    if (new_colors !== expected.new_count) begin
      fail($sformatf("%s: new colors %0d expected %0d", name, new_colors, expected.new_count));
    end

    if (expected.expand) begin
      expansions++;
      if (new_ptr !== PTR_W'(1) << PW_EXPANDED) begin
        fail($sformatf("%s: expanded pointer word %h", name, new_ptr));
      end
      return;
    end

    if (new_ptr[PTR_W-1:PW_EXPANDED] !== '0) begin
      fail($sformatf("%s: pointer word upper bits %h", name, new_ptr));
    end
    referenced = '0;
    for (int s = 0; s < SAMPLES; s++) begin
      int slot;
      slot = int'(new_ptr[PW_PTR_LSB + 2*s +: 2]);
      referenced[slot] = 1'b1;
      if (new_frag[slot*COLOR_W +: COLOR_W] !== final_colors[s*COLOR_W +: COLOR_W]) begin
        fail($sformatf("%s: sample %0d reads %h from slot %0d, final %h", name, s, new_frag[slot*COLOR_W +: COLOR_W], slot, final_colors[s*COLOR_W +: COLOR_W]));
      end
    end
    if (new_ptr[PW_VALID_LSB +: SLOTS] !== referenced) begin
      fail($sformatf("%s: valid %b referenced %b", name, new_ptr[PW_VALID_LSB +: SLOTS], referenced));
    end
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (referenced[i] && referenced[j] && new_frag[i*COLOR_W +: COLOR_W] == new_frag[j*COLOR_W +: COLOR_W]) begin
          fail($sformatf("%s: slots %0d and %0d both hold %h", name, i, j, new_frag[i*COLOR_W +: COLOR_W]));
        end
      end
    end

    // Slot placement follows the rule too, because fragment rows leave the block on eviction.
    if (new_ptr[PW_PTR_LSB +: 16] !== expected.pointers || new_ptr[PW_VALID_LSB +: SLOTS] !== expected.valid) begin
      fail($sformatf("%s: pointer word %h expected pointers %h valid %b", name, new_ptr, expected.pointers, expected.valid));
    end
    for (int j = 0; j < SLOTS; j++) begin
      if (expected.valid[j] && new_frag[j*COLOR_W +: COLOR_W] !== expected.frag[j*COLOR_W +: COLOR_W]) begin
        fail($sformatf("%s: slot %0d holds %h expected %h", name, j, new_frag[j*COLOR_W +: COLOR_W], expected.frag[j*COLOR_W +: COLOR_W]));
      end
    end
    for (int j = 0; j < SLOTS; j++) begin
      if (old_ptr[PW_VALID_LSB + j] && expected.valid[j] && expected.frag[j*COLOR_W +: COLOR_W] != old_frag[j*COLOR_W +: COLOR_W]) begin
        reuse_after_free++;
        break;
      end
    end
  endtask

  // DIRECTED PIXEL CASES
  localparam color_t COLOR_A = 32'hFF00_00FF;
  localparam color_t COLOR_B = 32'h00FF_00FF;
  localparam color_t COLOR_C = 32'h0000_FFFF;
  localparam color_t COLOR_D = 32'hFFFF_FFFF;
  localparam color_t COLOR_E = 32'h8080_8080;

  task automatic directed_pixels();
    // Slot 0 holds A for every sample; the quad covers all with A on 0..3 and B on 4..7.
    old_frag = {COLOR_A, COLOR_B, COLOR_B, COLOR_A};
    old_ptr = '0;
    old_ptr[PW_VALID_LSB +: SLOTS] = 4'b0001;
    covered = '1;
    colors = {{4{COLOR_B}}, {4{COLOR_A}}};
    check_pixel("matched slot is not free");
    if (expand || new_ptr[PW_PTR_LSB +: 16] !== 16'h5500 || new_ptr[PW_VALID_LSB +: SLOTS] !== 4'b0011
        || new_frag[0 +: COLOR_W] !== COLOR_A || new_frag[COLOR_W +: COLOR_W] !== COLOR_B) begin
      fail($sformatf("matched slot is not free: expand %b pointer word %h row %h", expand, new_ptr, new_frag));
    end

    // Four colors in use; the quad covers both samples of slot 0 with a fifth color.
    old_frag = {COLOR_D, COLOR_C, COLOR_B, COLOR_A};
    old_ptr = '0;
    old_ptr[PW_PTR_LSB +: 16] = 16'hFA50;
    old_ptr[PW_VALID_LSB +: SLOTS] = 4'b1111;
    covered = 8'b0000_0011;
    colors = {{6{COLOR_D}}, {2{COLOR_E}}};
    check_pixel("freed slot is reused");
    if (expand || new_ptr[PW_PTR_LSB +: 16] !== 16'hFA50 || new_frag[0 +: COLOR_W] !== COLOR_E) begin
      fail($sformatf("freed slot is reused: expand %b pointer word %h row %h", expand, new_ptr, new_frag));
    end

    // A fifth color on one sample of a shared slot must expand.
    covered = 8'b0000_0001;
    check_pixel("fifth color expands");
    if (!expand) begin
      fail("fifth color expands: no expansion");
    end

    // A new color equal to an invalid slot's junk takes a slot of its own.
    old_frag = {COLOR_E, COLOR_C, COLOR_B, COLOR_A};
    old_ptr = '0;
    old_ptr[PW_PTR_LSB +: 16] = 16'h0000;
    old_ptr[PW_VALID_LSB +: SLOTS] = 4'b0001;
    covered = 8'b1000_0000;
    colors = {COLOR_E, {7{COLOR_A}}};
    check_pixel("invalid slot never matches");
    if (new_ptr[PW_PTR_LSB + 14 +: 2] !== 2'd1 || new_frag[COLOR_W +: COLOR_W] !== COLOR_E) begin
      fail($sformatf("invalid slot never matches: pointer word %h", new_ptr));
    end

    // Eight distinct colors saturate the new color count.
    old_frag = {4{COLOR_A}};
    old_ptr = '0;
    old_ptr[PW_VALID_LSB +: SLOTS] = 4'b0001;
    covered = '1;
    for (int s = 0; s < SAMPLES; s++) begin
      colors[s*COLOR_W +: COLOR_W] = color_t'(32'h1000 + s);
    end
    check_pixel("eight new colors");
  endtask

  // RANDOM PIXELS
  task automatic random_pixels();
    for (int n = 0; n < pixel_count; n++) begin
      if (n % 64 == 0) begin
        new_alphabet();
      end
      random_state(old_frag, old_ptr);
      random_quad(covered, colors);
      check_pixel("random pixel");
    end
  endtask

  // CHAINED UPDATES
  // The result row and pointer word feed the next quad, as the slice forwards them.
  task automatic chained_pixels();
    for (int n = 0; n < chain_count; n++) begin
      new_alphabet();
      random_state(old_frag, old_ptr);
      for (int step = 0; step < 24; step++) begin
        random_quad(covered, colors);
        check_pixel("chained pixel");
        if (expand) begin
          random_state(old_frag, old_ptr);
        end else begin
          old_frag = new_frag;
          old_ptr = new_ptr;
        end
      end
    end
  endtask

  // SPILL TABLE MODEL
  bit spill_used [SPILL_ROWS];
  int spill_owner [SPILL_ROWS];

  task automatic spill_model_reset();
    for (int r = 0; r < SPILL_ROWS; r++) begin
      spill_used[r] = 1'b0;
      spill_owner[r] = 0;
    end
  endtask

  task automatic check_spill_status(input string name);
    int free_rows;
    logic [RESIDENT_TILES-1:0] expected_owners;
    free_rows = 0;
    expected_owners = '0;
    for (int r = 0; r < SPILL_ROWS; r++) begin
      if (spill_used[r]) begin
        expected_owners[spill_owner[r]] = 1'b1;
      end else begin
        free_rows++;
      end
    end
    if (int'(free_count) != free_rows) begin
      fail($sformatf("%s: free count %0d expected %0d", name, free_count, free_rows));
    end
    if (owners !== expected_owners) begin
      fail($sformatf("%s: owners %h expected %h", name, owners, expected_owners));
    end
  endtask

  task automatic spill_cycle(input bit do_alloc, input int alloc_owner, input bit do_release, input int release_owner);
    int lowest;
    alloc_valid = do_alloc;
    alloc_tslot = TSLOT_W'(alloc_owner);
    release_valid = do_release;
    release_tslot = TSLOT_W'(release_owner);
    #0.1;
    lowest = -1;
    for (int r = SPILL_ROWS - 1; r >= 0; r--) begin
      if (!spill_used[r]) begin
        lowest = r;
      end
    end
    if (lowest >= 0 && int'(alloc_row) != lowest) begin
      fail($sformatf("spill: alloc row %0d expected %0d", alloc_row, lowest));
    end
    @(posedge clk);
    if (do_release) begin
      for (int r = 0; r < SPILL_ROWS; r++) begin
        if (spill_used[r] && spill_owner[r] == release_owner) begin
          spill_used[r] = 1'b0;
        end
      end
    end
    if (do_alloc && lowest >= 0) begin
      spill_used[lowest] = 1'b1;
      spill_owner[lowest] = alloc_owner;
    end
    #0.1;
    alloc_valid = 1'b0;
    release_valid = 1'b0;
    check_spill_status("spill");
  endtask

  task automatic spill_test();
    int fill_bias;
    spill_model_reset();
    check_spill_status("spill after reset");
    for (int n = 0; n < table_cycles; n++) begin
      bit do_alloc;
      bit do_release;
      int alloc_owner;
      int release_owner;
      if (n % 500 == 0) begin
        fill_bias = $urandom_range(50, 98);
      end
      do_alloc = free_count != 0 && $urandom_range(0, 99) < fill_bias;
      do_release = $urandom_range(0, 99) < 100 - fill_bias;
      alloc_owner = $urandom_range(0, RESIDENT_TILES - 1);
      release_owner = $urandom_range(0, RESIDENT_TILES - 1);
      if (do_alloc && do_release && release_owner == alloc_owner) begin
        release_owner = (alloc_owner + $urandom_range(1, RESIDENT_TILES - 1)) % RESIDENT_TILES;
      end
      spill_cycle(do_alloc, alloc_owner, do_release, release_owner);
    end
  endtask

  // TAG TABLE MODEL
  bit tag_valid [RESIDENT_TILES];
  int tag_tile [RESIDENT_TILES];
  int tag_stamp [RESIDENT_TILES];
  int stamp_now;

  task automatic tag_model_reset();
    for (int t = 0; t < RESIDENT_TILES; t++) begin
      tag_valid[t] = 1'b0;
      tag_tile[t] = 0;
      tag_stamp[t] = t;
    end
    stamp_now = RESIDENT_TILES;
  endtask

  task automatic check_tag_outputs(input string name);
    int expected_hit;
    int expected_victim;
    int expected_lru;
    expected_hit = -1;
    for (int t = RESIDENT_TILES - 1; t >= 0; t--) begin
      if (tag_valid[t] && tag_tile[t] == int'(lookup_tile)) begin
        expected_hit = t;
      end
    end
    if (hit !== (expected_hit >= 0) || (expected_hit >= 0 && int'(hit_slot) != expected_hit)) begin
      fail($sformatf("%s: lookup %0d hit %b slot %0d expected %0d", name, lookup_tile, hit, hit_slot, expected_hit));
    end
    expected_victim = -1;
    for (int t = RESIDENT_TILES - 1; t >= 0; t--) begin
      if (!tag_valid[t]) begin
        expected_victim = t;
      end
    end
    if (expected_victim < 0) begin
      expected_victim = 0;
      for (int t = 1; t < RESIDENT_TILES; t++) begin
        if (tag_stamp[t] < tag_stamp[expected_victim]) begin
          expected_victim = t;
        end
      end
    end
    if (int'(victim_slot) != expected_victim) begin
      fail($sformatf("%s: victim %0d expected %0d", name, victim_slot, expected_victim));
    end
    expected_lru = -1;
    for (int t = 0; t < RESIDENT_TILES; t++) begin
      if (tag_valid[t] && candidate_mask[t] && (expected_lru < 0 || tag_stamp[t] < tag_stamp[expected_lru])) begin
        expected_lru = t;
      end
    end
    if (lru_in_mask_found !== (expected_lru >= 0) || (expected_lru >= 0 && int'(lru_in_mask_slot) != expected_lru)) begin
      fail($sformatf("%s: mask %h lru %b/%0d expected %0d", name, candidate_mask, lru_in_mask_found, lru_in_mask_slot, expected_lru));
    end
    for (int t = 0; t < RESIDENT_TILES; t++) begin
      if (valid[t] !== tag_valid[t] || (tag_valid[t] && int'(tiles[t*TILE_W +: TILE_W]) != tag_tile[t])) begin
        fail($sformatf("%s: entry %0d valid %b tile %0d expected %b %0d", name, t, valid[t], tiles[t*TILE_W +: TILE_W], tag_valid[t], tag_tile[t]));
      end
    end
  endtask

  task automatic tag_test();
    int tile_pool;
    logic [TILE_W-1:0] tile_salt;
    tag_model_reset();
    for (int n = 0; n < table_cycles; n++) begin
      int resident;
      if (n % 1000 == 0) begin
        tile_pool = $urandom_range(20, 200);
        tile_salt = TILE_W'($urandom());
      end
      touch_valid = $urandom_range(0, 2) == 0;
      touch_slot = TSLOT_W'($urandom_range(0, RESIDENT_TILES - 1));
      insert_valid = $urandom_range(0, 3) == 0;
      insert_slot = TSLOT_W'($urandom_range(0, RESIDENT_TILES - 1));
      if (touch_valid && insert_valid && insert_slot == touch_slot) begin
        insert_slot = insert_slot + TSLOT_W'($urandom_range(1, RESIDENT_TILES - 1));
      end
      insert_tile = TILE_W'($urandom_range(0, tile_pool)) ^ tile_salt;
      for (int t = 0; t < RESIDENT_TILES; t++) begin
        if (tag_valid[t] && tag_tile[t] == int'(insert_tile)) begin
          insert_valid = 1'b0;
        end
      end
      invalidate_valid = $urandom_range(0, 5) == 0;
      invalidate_slot = TSLOT_W'($urandom_range(0, RESIDENT_TILES - 1));
      resident = $urandom_range(0, RESIDENT_TILES - 1);
      // Near misses differ from a resident tile in one bit.
      case ($urandom_range(0, 3))
        0: lookup_tile = TILE_W'($urandom_range(0, tile_pool)) ^ tile_salt;
        1: lookup_tile = TILE_W'(tag_tile[resident]) ^ (TILE_W'(1) << $urandom_range(0, TILE_W - 1));
        default: lookup_tile = TILE_W'(tag_tile[resident]);
      endcase
      candidate_mask = $urandom_range(0, 3) == 0 ? RESIDENT_TILES'($urandom()) : RESIDENT_TILES'($urandom() & $urandom() & $urandom());
      #0.1;
      check_tag_outputs("tag");
      @(posedge clk);
      if (invalidate_valid) begin
        tag_valid[invalidate_slot] = 1'b0;
      end
      if (touch_valid) begin
        tag_stamp[touch_slot] = stamp_now;
      end
      if (insert_valid) begin
        tag_valid[insert_slot] = 1'b1;
        tag_tile[insert_slot] = int'(insert_tile);
        tag_stamp[insert_slot] = stamp_now + 1;
      end
      stamp_now += 2;
      #0.1;
      touch_valid = 1'b0;
      insert_valid = 1'b0;
      invalidate_valid = 1'b0;
    end
    #0.1;
    check_tag_outputs("tag final");
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    spill_model_reset();
    tag_model_reset();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pixels=%d", pixel_count));
    void'($value$plusargs("chains=%d", chain_count));
    void'($value$plusargs("cycles=%d", table_cycles));
    void'($urandom(seed));

    directed_pixels();
    random_pixels();
    chained_pixels();
    $display("pixels checked %0d, expanded %0d, freed slot reused %0d", checked_pixels, expansions, reuse_after_free);
    if (expansions == 0 || reuse_after_free == 0) begin
      fail("random pixels reached neither expansion nor slot reuse");
    end

    apply_reset();
    check_tag_outputs("tag after reset");
    spill_test();
    tag_test();
    apply_reset();
    check_spill_status("spill after second reset");
    check_tag_outputs("tag after second reset");

    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "unit bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
