// Single-ported 64 x 256 SRAM behind one wrapper, so the macro can be swapped in one place.
module frc_sram_64x256 (
  input  logic          clk,
  input  logic          ce,        // one access per cycle
  input  logic          we,        // write when set, read otherwise
  input  logic [5:0]  addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata      // valid the cycle after a read, held until the next read
);

  fakeram7_64x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
