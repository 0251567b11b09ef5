// One register stage of the depth-return bus, without a reset.
module frc_depth_stage
  import frc_pkg::*;
(
  input  logic               clk,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic [DEP_W-1:0]   in_data,
  output logic               out_valid,
  output logic [DEP_W-1:0]   out_data
);

  logic data_clk;

  // Data moves only with a valid beat and otherwise holds the last one.
  frc_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
