// ULRX uplink front end at ten streams, for the larger sectors: the ports and body of ulrx
// (ulrx_top.svh) with NSTREAM = 10, three derotator engines and three canceller lanes.
module ulrx10 #(
  parameter int NSTREAM = 10
)
`include "ulrx_top.svh"
endmodule
