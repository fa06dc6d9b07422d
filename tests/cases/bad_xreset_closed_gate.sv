// Stand-in clock gate that never opens outside scan shift, so the wide
// registers behind it keep their power-up X through reset (DR-6). The xreset
// bench must fail with it.
module ipg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (1'b0),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
