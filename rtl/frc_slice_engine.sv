// One compare engine of a slice: fragment compare, slot allocation and the registered pixel update.
module frc_slice_engine
  import frc_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,           // synchronous, slice-internal
  input  logic                       test_enable,
  input  logic                       advance,         // pipeline not frozen
  input  logic [1:0]                 phase,

  // QUAD IN P1
  input  logic                       p1_valid,
  input  logic [ROW_W-1:0]           p1_row,
  input  logic [QUAD_DATA_W-1:0]     p1_data,
  input  logic [MASK_W-1:0]          p1_mask,
  input  logic [PIXELS*28-1:0]       p1_same,

  // BANK READ DATA OF THIS ENGINE'S PIXELS, IN PASS ORDER
  input  logic [PIXELS/ENGINES*FRAG_W-1:0] frag_rdata,
  input  logic [PIXELS/ENGINES*PTR_W-1:0]  ptr_rdata,

  // REGISTERED UPDATE (P4 WRITE)
  output logic                       w_valid,
  output logic [1:0]                 w_pixel,
  output logic [ROW_W-1:0]           w_row,
  output logic                       w_last,          // last pass of its quad
  output logic [FRAG_W-1:0]          w_frag,
  output logic [PTR_W-1:0]           w_ptr,
  output logic [PIXEL_DATA_W-1:0]    w_colors,        // final colors
  output logic                       w_keep_frag,     // expanded pixel: its fragment row is not written
  output logic [SAMPLES-1:0]         w_mask,
  output logic                       w_expand,        // waits for a new spill row
  output logic                       w_merge,         // waits for a spill read-modify-write

  // SPILL WORK DONE
  input  logic                       expand_done,
  input  logic [SPILL_ROW_W-1:0]     expand_row,
  input  logic                       merge_done,

  // SPILL READ AHEAD
  output logic                       merge_ahead,     // P3 holds an expanded pixel that needs its spill row read
  output logic [SPILL_ROW_W-1:0]     merge_row,
  input  logic                       read_ahead,      // that row was read in this cycle
  output logic                       w_read_ahead,

  // ROW AS COMPARED, FOR CHECKS
  output logic                       compared_valid,
  output logic [1:0]                 compared_pixel,
  output logic [ROW_W-1:0]           compared_row,
  output logic [FRAG_W-1:0]          compared_frag,
  output logic [PTR_W-1:0]           compared_ptr
);

  localparam int PASSES = PIXELS / ENGINES;
  localparam int PASS_W = $clog2(PASSES);
  localparam logic [PTR_W-1:0] EXPANDED_WORD = PTR_W'(1) << PW_EXPANDED;

  // P2 REGISTER
  logic                      p2_valid;
  logic                      p2_last;
  logic [SLOTS:0]            p2_forward;              // the P4 register holds this pixel's newest row, a copy per slot and word
  logic [SLOTS:0][PASS_W-1:0] p2_pass;                // a copy per slot and word
  logic [1:0]                p2_pixel;
  logic [ROW_W-1:0]          p2_row;
  logic [PIXEL_DATA_W-1:0]   p2_colors;
  logic [SAMPLES-1:0]        p2_mask;
  logic [27:0]               p2_same;

  // P3 REGISTER
  logic                      p3_valid;
  logic                      p3_last;
  logic [1:0]                p3_pixel;
  logic [ROW_W-1:0]          p3_row;
  logic [PIXEL_DATA_W-1:0]   p3_colors;
  logic [SAMPLES-1:0]        p3_mask;
  logic [27:0]               p3_same;
  logic [SAMPLES*SLOTS-1:0]  p3_match;
  logic [FRAG_W-1:0]         p3_frag;
  logic [PTR_W-1:0]          p3_ptr;

  logic [1:0]                pixel_in;
  logic                      forward_in;
  logic [FRAG_W-1:0]         bank_frag;
  logic [PTR_W-1:0]          bank_ptr;
  logic [FRAG_W-1:0]         newest_frag;
  logic [PTR_W-1:0]          newest_ptr;
  logic [SAMPLES*SLOTS-1:0]  match;
  logic                      old_expanded;
  logic [FRAG_W-1:0]         new_frag;
  logic [PTR_W-1:0]          new_ptr;
  logic                      expand;
  logic [PIXEL_DATA_W-1:0]   final_colors;
  logic [2:0]                new_colors;
  logic                      p2_clk;
  logic                      p3_clk;
  logic                      w_clk;

  // P1 PIXEL SELECT
  // The P4 register is loaded from P3 on the same edge, so forwarding is decided one cycle early.
  assign pixel_in = 2'(int'(phase) * ENGINES + ENGINE);
  assign forward_in = p3_valid && p3_pixel == pixel_in && p3_row == p1_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else if (advance) begin
      p2_valid <= p1_valid;
    end
  end

  frc_clock_gate u_p2_gate (
    .clk         (clk),
    .enable      (advance && p1_valid),
    .test_enable (test_enable),
    .gated_clk   (p2_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_last <= phase == 2'(PASSES - 1);
    p2_forward <= {(SLOTS+1){forward_in}};
    p2_pass <= {(SLOTS+1){phase[PASS_W-1:0]}};
    p2_pixel <= pixel_in;
    p2_row <= p1_row;
    p2_colors <= p1_data[pixel_in*PIXEL_DATA_W +: PIXEL_DATA_W];
    p2_mask <= p1_mask[pixel_in*SAMPLES +: SAMPLES];
    p2_same <= p1_same[pixel_in*28 +: 28];
  end

  // P2 COMPARE ON THE NEWEST ROW
  // The forward and pass selects are copied per 32-bit slot, because each drives eight compares a bit.
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      bank_frag[j*COLOR_W +: COLOR_W] = frag_rdata[p2_pass[j]*FRAG_W + j*COLOR_W +: COLOR_W];
      newest_frag[j*COLOR_W +: COLOR_W] = p2_forward[j] ? w_frag[j*COLOR_W +: COLOR_W] : bank_frag[j*COLOR_W +: COLOR_W];
    end
    bank_ptr = ptr_rdata[p2_pass[SLOTS]*PTR_W +: PTR_W];
    newest_ptr = p2_forward[SLOTS] ? w_ptr : bank_ptr;
  end

  frc_frag_match u_frag_match (
    .colors     (p2_colors),
    .frags      (newest_frag),
    .slot_valid (newest_ptr[PW_VALID_LSB +: SLOTS]),
    .match      (match)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else if (advance) begin
      p3_valid <= p2_valid;
    end
  end

  frc_clock_gate u_p3_gate (
    .clk         (clk),
    .enable      (advance && p2_valid),
    .test_enable (test_enable),
    .gated_clk   (p3_clk)
  );

  always_ff @(posedge p3_clk) begin
    p3_last <= p2_last;
    p3_pixel <= p2_pixel;
    p3_row <= p2_row;
    p3_colors <= p2_colors;
    p3_mask <= p2_mask;
    p3_same <= p2_same;
    p3_match <= match;
    p3_frag <= newest_frag;
    p3_ptr <= newest_ptr;
  end

  assign compared_valid = p3_valid;
  assign compared_pixel = p3_pixel;
  assign compared_row = p3_row;
  assign compared_frag = p3_frag;
  assign compared_ptr = p3_ptr;

  // P3 ALLOCATE
  assign old_expanded = p3_ptr[PW_EXPANDED];

  frc_allocate u_allocate (
    .covered      (p3_mask),
    .colors       (p3_colors),
    .same         (p3_same),
    .match        (p3_match),
    .old_frag     (p3_frag),
    .old_ptr      (p3_ptr & ~EXPANDED_WORD),
    .new_frag     (new_frag),
    .new_ptr      (new_ptr),
    .expand       (expand),
    .final_colors (final_colors),
    .new_colors   (new_colors)
  );

  assign merge_ahead = p3_valid && old_expanded && |p3_mask && !(&p3_mask);
  assign merge_row = p3_ptr[PW_SPILL_LSB +: SPILL_ROW_W];

  // P4 REGISTER
  // An expanded pixel keeps its pointer word, and its covered samples take their new colors from final_colors.
  // A new expansion takes the allocator's word, which has only the expanded bit set, and gets its row later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_expand <= 1'b0;
      w_merge <= 1'b0;
      w_read_ahead <= 1'b0;
    end else if (advance) begin
      w_valid <= p3_valid;
      w_expand <= p3_valid && !old_expanded && expand;
      w_merge <= p3_valid && old_expanded && |p3_mask;
      w_read_ahead <= read_ahead;
    end else begin
      w_expand <= w_expand && !expand_done;
      w_merge <= w_merge && !merge_done;
    end
  end

  frc_clock_gate u_w_gate (
    .clk         (clk),
    .enable      ((advance && p3_valid) || expand_done),
    .test_enable (test_enable),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (advance) begin
      w_last <= p3_last;
      w_pixel <= p3_pixel;
      w_row <= p3_row;
      w_mask <= p3_mask;
      w_keep_frag <= old_expanded;
      w_frag <= new_frag;
      w_colors <= final_colors;
      w_ptr <= old_expanded ? p3_ptr : new_ptr;
    end else if (expand_done) begin
      w_ptr[PW_SPILL_LSB +: SPILL_ROW_W] <= expand_row;
    end
  end

  // CHECKS
  function automatic logic [SLOTS-1:0] referenced(input logic [15:0] pointers);
    referenced = '0;
    for (int s = 0; s < SAMPLES; s++) begin
      referenced[pointers[2*s +: 2]] = 1'b1;
    end
  endfunction

  pointer_valid_is_referenced: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n)
    && w_valid && !w_ptr[PW_EXPANDED] |-> w_ptr[PW_VALID_LSB +: SLOTS] == referenced(w_ptr[15:0]));

  expand_done_only_when_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 4) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n)
    && expand_done |-> w_expand && !advance);

endmodule
