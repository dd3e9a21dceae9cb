// Clock gate: wraps the kit's integrated clock gate so that every gated register group
// hangs on exactly one ICG. The latch inside the cell holds the enable while clk is high.
// scan_en drives the cell's test enable, so every gated register shifts in scan mode.
module spd_clkgate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
