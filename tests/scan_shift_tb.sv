`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths, inversions and the top module, written for the netlist under test
  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam int REPORT_LIMIT = 3;

  // DUT PORTS
  // Functional clocks stay low, since every root mux passes scan_clk in shift.
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        out_valid;
  logic [63:0] out_data;
  logic [11:0] out_tag;
  logic        ret_ready;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  `SCAN_TOP dut (
    .lane_rclk0  (1'b0),
    .lane_rclk1  (1'b0),
    .lane_rclk2  (1'b0),
    .lane_rclk3  (1'b0),
    .lane_data0  (32'd0),
    .lane_data1  (32'd0),
    .lane_data2  (32'd0),
    .lane_data3  (32'd0),
    .lane_ctrl0  (4'd0),
    .lane_ctrl1  (4'd0),
    .lane_ctrl2  (4'd0),
    .lane_ctrl3  (4'd0),
    .lane_lock0  (1'b0),
    .lane_lock1  (1'b0),
    .lane_lock2  (1'b0),
    .lane_lock3  (1'b0),
    .lane_rst_n0 (1'b0),
    .lane_rst_n1 (1'b0),
    .lane_rst_n2 (1'b0),
    .lane_rst_n3 (1'b0),
    .core_clk    (1'b0),
    .core_rst_n  (1'b0),
    .out_valid   (out_valid),
    .out_ready   (1'b0),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .ret_valid   (1'b0),
    .ret_ready   (ret_ready),
    .ret_data    (64'd0),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // PATTERN
  // 0011 repeated, then zeros with a single one at a place of the chain's own, so that a chain
  // one flop short or long, stuck, inverted or swapped with another shows.
  function automatic logic pattern(input int chain, input int position);
    if (position < 0 || position >= PATTERN_BITS) begin
      return 1'b0;
    end
    if (position < 32) begin
      return position % 4 >= 2;
    end
    return position == 40 + chain;
  endfunction

  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed;

  // SHIFT
  // After n rising edges, scan_out[i] shows the bit that entered CHAIN_LENGTH[i] edges earlier,
  // inverted when the chain inverts. The first CHAIN_LENGTH[i] outputs are the flops' start state.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    #(SCAN_PERIOD);

    for (int edge_count = 1; edge_count <= LONGEST + PATTERN_BITS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_count - 1);
      end
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int position = edge_count - CHAIN_LENGTH[chain];
        automatic logic expected = pattern(chain, position) ^ CHAIN_INVERTS[chain];

        if (position >= 0 && position < PATTERN_BITS && scan_out[chain] !== expected) begin
          if (mismatches[chain] < REPORT_LIMIT) begin
            $display("chain %0d: bit %0d of the pattern is %b, expected %b", chain, position, scan_out[chain], expected);
          end
          if (first_mismatch[chain] < 0) begin
            first_mismatch[chain] = position;
          end
          mismatches[chain]++;
        end
      end
    end

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("CHAIN %2d length %5d PASS", chain, CHAIN_LENGTH[chain]);
      end else begin
        $display("CHAIN %2d length %5d FAIL (%0d of %0d bits wrong, first at bit %0d)", chain,
                 CHAIN_LENGTH[chain], mismatches[chain], PATTERN_BITS, first_mismatch[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d chains", failed);
    end
    $finish;
  end

endmodule
