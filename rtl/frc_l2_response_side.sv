// Copy of the L2 response register on one side of the spine, driving that side's two slices.
module frc_l2_response_side
  import frc_pkg::*;
(
  input  logic               clk,
  input  logic               test_enable,
  input  logic               load,
  input  logic [L2_W-1:0]    l2_rsp_data,
  output logic [L2_W-1:0]    rx_data
);

  logic data_clk;

  frc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rx_data <= l2_rsp_data;
  end

endmodule
