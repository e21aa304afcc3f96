// Behavioural model of the integrated clock gating cell for simulation
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  // The enable passes while the clock is low and holds while it is high, so the gated clock has no glitch
  // verilator lint_off LATCH
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end
  // verilator lint_on LATCH

  assign GCLK = CLK & open;

endmodule
