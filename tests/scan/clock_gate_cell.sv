// Kit clock gate, which the Liberty describes only by a statetable.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always_latch begin
    if (!CLK) begin
      enabled <= ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule

// The tree step gives the clock gates the SLVT flavour at twice the drive.
module ICGx2_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
