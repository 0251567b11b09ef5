// Two-flop synchronizer for one level signal from another clock domain.
module frc_sync2 #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,         // synchronous, from this domain's reset synchronizer
  input  logic async_in,
  output logic sync_out
);

  logic meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      sync_out <= RESET_VALUE;
    end else begin
      meta <= async_in;
      sync_out <= meta;
    end
  end

endmodule
