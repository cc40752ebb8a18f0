// Clock root mux that passes scan_clk in scan mode.
module ulrx_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,   // static within a mode
  output logic out_clk
);

  logic functional_select;

  // Select inverter
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (scan_mode),
    .Y (functional_select)
  );

  // The kit has no 2:1 mux, so the root is one AO22x2_ASAP7_75t_R, with
  // Y = clk & !scan_mode | scan_clk & scan_mode. Only the select passes
  // the inverter, so each clock sees one cell between its pin and the tree.
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk),
    .A2 (functional_select),
    .B1 (scan_clk),
    .B2 (scan_mode),
    .Y  (out_clk)
  );

endmodule
