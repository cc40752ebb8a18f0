// Sample ring memory, one 256x64 single-port macro.
module ulrx_sram_ring (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,      // macro select, from a register
  input  logic        write,       // 1 writes write_data, 0 reads
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data    // one cycle after the enabled read
);

  // CLOCK GATE
  // The macro sees an edge only in cycles that access it.
  logic macro_clk;

  ulrx_clock_gate u_macro_clk_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
