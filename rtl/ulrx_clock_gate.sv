// Clock gate on the kit's integrated clock-gating cell.
module ulrx_clock_gate (
  input  logic clk,
  input  logic enable,      // sampled while clk is low
  input  logic scan_en,     // forces the clock on during scan shift
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
