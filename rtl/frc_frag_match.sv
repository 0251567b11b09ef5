// Sample-against-fragment color compares of one pixel.
module frc_frag_match
  import frc_pkg::*;
(
  input  logic [PIXEL_DATA_W-1:0]    colors,          // sample s at [s*32 +: 32]
  input  logic [FRAG_W-1:0]          frags,           // slot j at [j*32 +: 32]
  input  logic [SLOTS-1:0]           slot_valid,
  output logic [SAMPLES*SLOTS-1:0]   match            // bit s*4 + j
);

  // SLOT COMPARES
  for (genvar s = 0; s < SAMPLES; s++) begin : g_sample
    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      assign match[s*SLOTS + j] = slot_valid[j] && colors[s*COLOR_W +: COLOR_W] == frags[j*COLOR_W +: COLOR_W];
    end
  end

endmodule
