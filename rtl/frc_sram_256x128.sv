// Single-ported 256 x 128 SRAM behind one wrapper, so the macro can be swapped in one place.
module frc_sram_256x128 (
  input  logic          clk,
  input  logic          ce,        // one access per cycle
  input  logic          we,        // write when set, read otherwise
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata      // valid the cycle after a read, held until the next read
);

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
