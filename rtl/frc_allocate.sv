// Fragment slot update of one unexpanded pixel: reuse, free, allocate or expand.
module frc_allocate
  import frc_pkg::*;
(
  input  logic [SAMPLES-1:0]         covered,
  input  logic [PIXEL_DATA_W-1:0]    colors,          // sample s at [s*32 +: 32]
  input  logic [27:0]                same,            // from frc_sample_match
  input  logic [SAMPLES*SLOTS-1:0]   match,           // from frc_frag_match
  input  logic [FRAG_W-1:0]          old_frag,
  input  logic [PTR_W-1:0]           old_ptr,         // expanded bit clear
  output logic [FRAG_W-1:0]          new_frag,
  output logic [PTR_W-1:0]           new_ptr,
  output logic                       expand,
  output logic [PIXEL_DATA_W-1:0]    final_colors,
  output logic [2:0]                 new_colors       // saturates at 7
);

  function automatic int pair_index(input int first, input int second);
    return first * (2 * SAMPLES - 1 - first) / 2 + second - first - 1;
  endfunction

  logic [SLOTS-1:0]   old_valid;
  logic [SLOTS-1:0]   old_onehot [SAMPLES];
  logic [SAMPLES-1:0] hit;
  logic [SAMPLES-1:0] repeated;                       // an earlier covered sample has this color
  logic [SAMPLES-1:0] first_new;                      // first sample of a color that needs a slot
  logic [SLOTS-1:0]   kept;
  logic [SLOTS-1:0]   claimed;
  logic [SLOTS-1:0]   free;
  logic [1:0]         free_before [SLOTS];
  logic [2:0]         new_before [SAMPLES];
  logic [SLOTS-1:0]   first_take [SAMPLES];
  logic [SLOTS-1:0]   take [SAMPLES];
  logic [SLOTS-1:0]   ptr_onehot [SAMPLES];
  logic [SLOTS-1:0]   new_valid;
  logic [15:0]        new_pointers;
  logic [SLOTS-1:0]   written;
  logic [COLOR_W-1:0] written_color [SLOTS];
  logic [2:0]         free_total;
  logic [3:0]         new_total;

  // OLD POINTERS AND MATCHES
  always_comb begin
    old_valid = old_ptr[PW_VALID_LSB +: SLOTS];
    for (int s = 0; s < SAMPLES; s++) begin
      old_onehot[s] = '0;
      old_onehot[s][old_ptr[PW_PTR_LSB + 2*s +: 2]] = 1'b1;
      hit[s] = |match[s*SLOTS +: SLOTS];
    end
  end

  // FIRST SAMPLE OF EACH NEW COLOR
  // A covered sample equal to an unmatched one is unmatched too, so the repeat test needs no match term.
  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      repeated[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        repeated[s] = repeated[s] | (covered[t] & same[pair_index(t, s)]);
      end
      first_new[s] = covered[s] & ~hit[s] & ~repeated[s];
    end
  end

  // FREE SLOTS
  always_comb begin
    kept = '0;
    claimed = '0;
    for (int s = 0; s < SAMPLES; s++) begin
      kept = kept | (old_onehot[s] & {SLOTS{~covered[s]}});
      claimed = claimed | (match[s*SLOTS +: SLOTS] & {SLOTS{covered[s]}});
    end
    free = ~old_valid | ~(kept | claimed);
    for (int j = 0; j < SLOTS; j++) begin
      free_before[j] = '0;
      for (int i = 0; i < j; i++) begin
        free_before[j] = free_before[j] + 2'(free[i]);
      end
    end
  end

  // NEW COLORS TO FREE SLOTS
  // The k-th new color takes the k-th free slot; a new color left without one expands the pixel.
  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      new_before[s] = '0;
      for (int t = 0; t < s; t++) begin
        new_before[s] = new_before[s] + 3'(first_new[t]);
      end
    end
    for (int s = 0; s < SAMPLES; s++) begin
      for (int j = 0; j < SLOTS; j++) begin
        first_take[s][j] = first_new[s] & free[j] & (new_before[s] == {1'b0, free_before[j]});
      end
    end
    free_total = '0;
    new_total = '0;
    for (int j = 0; j < SLOTS; j++) begin
      free_total = free_total + 3'(free[j]);
    end
    for (int s = 0; s < SAMPLES; s++) begin
      new_total = new_total + 4'(first_new[s]);
    end
    expand = new_total > {1'b0, free_total};
  end

  // SAMPLE POINTERS
  // Valid slots always hold distinct colors, so a covered sample matches at most one slot.
  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      take[s] = first_take[s];
      for (int t = 0; t < s; t++) begin
        take[s] = take[s] | (first_take[t] & {SLOTS{same[pair_index(t, s)]}});
      end
      ptr_onehot[s] = covered[s] ? (match[s*SLOTS +: SLOTS] | take[s]) : old_onehot[s];
    end
    for (int s = 0; s < SAMPLES; s++) begin
      new_pointers[2*s] = ptr_onehot[s][1] | ptr_onehot[s][3];
      new_pointers[2*s+1] = ptr_onehot[s][2] | ptr_onehot[s][3];
    end
  end

  // POINTER WORD
  always_comb begin
    new_ptr = '0;
    if (expand) begin
      new_ptr[PW_EXPANDED] = 1'b1;
    end else begin
      new_ptr[PW_PTR_LSB +: 16] = new_pointers;
      new_ptr[PW_VALID_LSB +: SLOTS] = new_valid;
    end
  end

  // FRAGMENT ROW
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      written[j] = 1'b0;
      written_color[j] = '0;
      for (int s = 0; s < SAMPLES; s++) begin
        written[j] = written[j] | first_take[s][j];
        written_color[j] = written_color[j] | (colors[s*COLOR_W +: COLOR_W] & {COLOR_W{first_take[s][j]}});
      end
      new_frag[j*COLOR_W +: COLOR_W] = written[j] ? written_color[j] : old_frag[j*COLOR_W +: COLOR_W];
    end
    new_valid = (old_valid & (kept | claimed)) | written;
  end

  // FINAL SAMPLE COLORS
  always_comb begin
    for (int s = 0; s < SAMPLES; s++) begin
      final_colors[s*COLOR_W +: COLOR_W] = covered[s] ? colors[s*COLOR_W +: COLOR_W] : old_frag[old_ptr[PW_PTR_LSB + 2*s +: 2]*COLOR_W +: COLOR_W];
    end
  end

  // NEW COLOR COUNT
  assign new_colors = new_total[3] ? 3'd7 : new_total[2:0];

endmodule
