// Integrated clock gate with a test enable, kept as the library cell so synthesis does not rebuild it.
module frc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en or test_mode: the clock runs in shift
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
