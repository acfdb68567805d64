// Integrated clock gate model

module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // Latch the enable while the clock is low. The implicit sensitivity keeps
  // the simulator's lint from taking an enable that also drives a memory's
  // ce_in for a net that is both flopped and used as an asynchronous input.
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
