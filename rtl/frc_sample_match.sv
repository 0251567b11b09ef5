// Sample-against-sample color compares of one pixel.
module frc_sample_match
  import frc_pkg::*;
(
  input  logic [PIXEL_DATA_W-1:0]    colors,          // sample s at [s*32 +: 32]
  output logic [27:0]                same             // pairs (0,1), (0,2) .. (6,7)
);

  // PAIR COMPARES
  for (genvar a = 0; a < SAMPLES - 1; a++) begin : g_first
    for (genvar b = a + 1; b < SAMPLES; b++) begin : g_second
      localparam int PAIR = a * (2 * SAMPLES - 1 - a) / 2 + b - a - 1;
      assign same[PAIR] = colors[a*COLOR_W +: COLOR_W] == colors[b*COLOR_W +: COLOR_W];
    end
  end

endmodule
