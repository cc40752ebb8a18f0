// ULRX uplink front end: four lanes in, NSTREAM derotated and ISI-corrected streams out.
// ulrx carries eight streams; ulrx10 is the same design at ten. Both take their ports and body from
// ulrx_top.svh.
module ulrx #(
  parameter int NSTREAM = 8
)
`include "ulrx_top.svh"
endmodule
