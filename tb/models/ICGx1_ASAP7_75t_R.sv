module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // Only the project's own simulator builds read this file. Sign-off makes the cell from the
  // kit's Liberty, so the file is never listed among the bench files, sim models or macro models.
  logic enable_held;

  // the latch is open while CLK is low, so GCLK never glitches
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_held = ENA | SE;

  assign GCLK = CLK & enable_held;

endmodule
