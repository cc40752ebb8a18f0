// Tail store of one canceller lane: a 256x128 single-port macro.
module ulrx_sram_tail (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,        // {symbol bit 0, local stream, word}
  input  logic [127:0] write_data,
  output logic [127:0] read_data       // one cycle after chip_enable
);

  // CLOCK GATE
  // The macro sees an edge only in cycles that access it.
  logic macro_clk;

  ulrx_clock_gate u_macro_clk_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
