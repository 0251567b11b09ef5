// Reset synchronizer: both edges of the raw reset pass two plain flops, since every flop resets synchronously.
module frc_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= raw_rst_n;
    rst_n <= meta;
  end

endmodule
