// Owner table of the spill rows: lowest-free allocation and release by tile slot.
module frc_spill_table
  import frc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,           // synchronous

  // ALLOCATE
  input  logic                       alloc_valid,     // only while free_count is not zero
  input  logic [TSLOT_W-1:0]         alloc_tslot,
  output logic [SPILL_ROW_W-1:0]     alloc_row,       // lowest free row

  // RELEASE
  input  logic                       release_valid,   // frees every row of release_tslot
  input  logic [TSLOT_W-1:0]         release_tslot,

  // STATUS
  output logic [6:0]                 free_count,      // registered
  output logic [RESIDENT_TILES-1:0]  owners           // registered
);

  logic [SPILL_ROWS-1:0]   row_used;
  logic [TSLOT_W-1:0]      row_owner [SPILL_ROWS];
  logic [SPILL_ROWS-1:0]   lowest_free;
  logic                    any_free;
  logic                    alloc_take;
  logic [SPILL_ROWS-1:0]   released;
  logic [SPILL_ROWS-1:0]   row_kept;
  logic [6:0]              kept_free;
  logic [RESIDENT_TILES-1:0] kept_owners;
  logic [RESIDENT_TILES-1:0] alloc_owner;

  // LOWEST FREE ROW
  always_comb begin
    any_free = 1'b0;
    alloc_row = '0;
    for (int r = 0; r < SPILL_ROWS; r++) begin
      lowest_free[r] = ~row_used[r] & ~any_free;
      any_free = any_free | ~row_used[r];
    end
    for (int r = 0; r < SPILL_ROWS; r++) begin
      alloc_row = alloc_row | (SPILL_ROW_W'(r) & {SPILL_ROW_W{lowest_free[r]}});
    end
    alloc_take = alloc_valid & any_free;
  end

  // RELEASE AND NEXT STATUS
  // The allocation enters the status registers last because alloc_valid arrives late from the allocator.
  always_comb begin
    kept_free = '0;
    kept_owners = '0;
    for (int r = 0; r < SPILL_ROWS; r++) begin
      released[r] = release_valid & row_used[r] & (row_owner[r] == release_tslot);
      row_kept[r] = row_used[r] & ~released[r];
      kept_free = kept_free + 7'(~row_kept[r]);
    end
    for (int t = 0; t < RESIDENT_TILES; t++) begin
      for (int r = 0; r < SPILL_ROWS; r++) begin
        kept_owners[t] = kept_owners[t] | (row_kept[r] & (row_owner[r] == TSLOT_W'(t)));
      end
    end
    alloc_owner = '0;
    alloc_owner[alloc_tslot] = 1'b1;
  end

  // ROW STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_used <= '0;
      for (int r = 0; r < SPILL_ROWS; r++) begin
        row_owner[r] <= '0;
      end
    end else begin
      row_used <= row_kept | (lowest_free & {SPILL_ROWS{alloc_take}});
      for (int r = 0; r < SPILL_ROWS; r++) begin
        if (alloc_take && lowest_free[r]) begin
          row_owner[r] <= alloc_tslot;
        end
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(SPILL_ROWS);
      owners <= '0;
    end else begin
      free_count <= alloc_take ? kept_free - 7'd1 : kept_free;
      owners <= kept_owners | (alloc_owner & {RESIDENT_TILES{alloc_take}});
    end
  end

endmodule
