// Types and helpers shared by the top-level testbench files.
package frc_tb_pkg;
  import frc_pkg::*;

  // QUAD AS SEEN ON AN EXPORT LINK
  typedef struct packed {
    logic [TILE_W-1:0]      tile;
    logic [QUAD_W-1:0]      quad;
    logic [MASK_W-1:0]      mask;
    logic [QUAD_DATA_W-1:0] data;
  } quad_t;

  // ERROR COUNT
  int errors = 0;
  int error_print_limit = 40;
  longint cycle = 0;
  bit     trace = 1'b0;                          // core clock falling edges since time zero

  function automatic void fail(string text);
    errors++;
    if (errors <= error_print_limit)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
    if (errors == error_print_limit)
      $display("BENCH NOTE further errors are counted but not printed");
  endfunction

  function automatic void note(string text);
    $display("BENCH NOTE cycle %0d: %s", cycle, text);
  endfunction

  // TILE NUMBERING
  function automatic int slice_of(int tile);
    return {tile[7], tile[0]};
  endfunction

  // Index 0..2047 within a slice, spread over both tile-state banks' rows.
  function automatic int tile_of(int slice, int index);
    int tile_x;
    int tile_y;
    tile_x = 2 * (index % 64) + (slice & 1);
    tile_y = 2 * (index / 64) + (slice >> 1);
    return (tile_y << 7) | tile_x;
  endfunction

  function automatic int ceil_half(int count);
    return (count + 1) / 2;
  endfunction

endpackage
