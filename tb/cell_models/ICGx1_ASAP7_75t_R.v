// Integrated clock gate model

module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  // Latch the enable while the clock is low
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
