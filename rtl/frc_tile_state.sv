// Tile compression state: a nibble per screen tile in two banks, cleared after every core reset.
module frc_tile_state
  import frc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,            // synchronized core reset
  output logic                init_done,

  // LOOKUP
  input  logic                lookup_valid,     // read the tile's row at this edge
  input  logic                lookup_mark,      // and write the tile as stored at the next edge
  input  logic [TILE_W-1:0]   lookup_tile,
  output logic                lookup_cleared    // for the tile read at the last edge
);

  localparam logic [TILE_STATE_W-1:0] STATE_STORED = 4'h1;

  logic [7:0]          init_row;
  logic                init_active;
  logic                mark_q;
  logic [TILE_W-1:0]   read_tile_q;
  logic [1:0][63:0]    bank_rdata;
  logic [63:0]         read_word;
  logic [63:0]         marked_word;
  logic [TILE_STATE_W-1:0] read_state;
  logic [1:0]          bank_ce;
  logic [1:0]          bank_we;
  logic [1:0][7:0]     bank_addr;
  logic [63:0]         bank_wdata;

  // INITIALISATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_active <= 1'b1;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hFF) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // READ RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_q <= 1'b0;
    end else begin
      mark_q <= lookup_valid & lookup_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      read_tile_q <= lookup_tile;
    end
  end

  assign read_word = bank_rdata[read_tile_q[0]];
  assign read_state = read_word[read_tile_q[4:1] * TILE_STATE_W +: TILE_STATE_W];
  assign lookup_cleared = (read_state == '0);

  // The field is written through a decode rather than a variable part-select. Yosys writes that
  // part-select out as a select with a negative offset, which Verilator reads at offset 0, so the
  // netlist simulated for the mutant check would lose the mark.
  always_comb begin
    marked_word = read_word;
    for (int f = 0; f < 64 / TILE_STATE_W; f++) begin
      if (read_tile_q[4:1] == 4'(f)) begin
        marked_word[f*TILE_STATE_W +: TILE_STATE_W] = STATE_STORED;
      end
    end
  end

  // BANKS
  // The write-back of a mark takes the bank the cycle after its read, and the link offers no
  // lookup in that cycle, so the write never meets a read.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (init_active) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = init_row;
      end else if (mark_q && read_tile_q[0] == b[0]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = read_tile_q[12:5];
      end else begin
        bank_ce[b] = lookup_valid && lookup_tile[0] == b[0];
        bank_we[b] = 1'b0;
        bank_addr[b] = lookup_tile[12:5];
      end
    end
  end

  assign bank_wdata = init_active ? '0 : marked_word;

  // CHECKS
  // A check starts once rst_n has been high for four samples. The first three samples of a
  // simulation come from the reset synchronizer's unset flops, and $past reads 0 before the first.
  mark_write_alone: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n) && mark_q |-> !lookup_valid);

  lookup_after_init: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n) && lookup_valid |-> init_done);

  frc_sram_256x64 u_tstate0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  frc_sram_256x64 u_tstate1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

endmodule
