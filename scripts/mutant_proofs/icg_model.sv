// Kit clock gate for the mutant proofs
module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The test pin is left out, because scan_en is 0 in functional mode. The latch and AND gate
  // are the form that formalff -declockgate turns into register enables.
  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA;
  end

  assign GCLK = CLK & enable_latched;

endmodule
