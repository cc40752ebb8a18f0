`timescale 1ns / 1ps

module xcheck_tb;

  // Block under test and its stream count, ulrx unless the run names another
`ifndef XCHECK_TOP
  `define XCHECK_TOP ulrx
`endif
`ifndef XCHECK_STREAMS
  `define XCHECK_STREAMS 8
`endif

  localparam real CORE_PERIOD = 0.941;
  localparam real LANE_PERIOD = 8.136;
  localparam real SCAN_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int LANE_RESET_CYCLES = 8;
  localparam int ACT_CYCLES = 4;                   // synchronizer and the register behind it
  localparam int TRAFFIC_CYCLES = 6000;
  localparam int MARKER_SPACING = 200;
  localparam int FILL_SPACING = 23;
  localparam int REPORT_LIMIT = 10;
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_LANE_STATUS = 12'h010;
  localparam logic [11:0] A_ERROR = 12'h014;

  // DUT PORTS
  // Clocks and resets are left unknown until their start time.
  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  lane_rclk;
  logic [3:0]  lane_rst_n;
  logic [3:0]  lane_lock;
  logic [31:0] lane_data [4];
  logic [3:0]  lane_ctrl [4];
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [11:0] out_tag;
  logic        ret_valid;
  logic        ret_ready;
  logic [63:0] ret_data;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  `XCHECK_TOP dut (
    .lane_rclk0  (lane_rclk[0]),
    .lane_rclk1  (lane_rclk[1]),
    .lane_rclk2  (lane_rclk[2]),
    .lane_rclk3  (lane_rclk[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .lane_ctrl0  (lane_ctrl[0]),
    .lane_ctrl1  (lane_ctrl[1]),
    .lane_ctrl2  (lane_ctrl[2]),
    .lane_ctrl3  (lane_ctrl[3]),
    .lane_lock0  (lane_lock[0]),
    .lane_lock1  (lane_lock[1]),
    .lane_lock2  (lane_lock[2]),
    .lane_lock3  (lane_lock[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_data    (ret_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int failures;
  int beats;
  int accesses;
  bit checking;
  bit core_running;
  logic [31:0] lane_status;

  // CLOCKS
  // Each clock starts at its own random time within its first period, from unknown.
  initial begin
    #(CORE_PERIOD * $urandom_range(1000) / 1000.0);
    forever begin
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    real period;

    initial begin
      period = LANE_PERIOD * (1.0 + (int'($urandom_range(400)) - 200) * 1.0e-6);
      #(period * $urandom_range(1000) / 1000.0);
      forever begin
        lane_rclk[lane] = 1'b0;
        #(period / 2);
        lane_rclk[lane] = 1'b1;
        #(period / 2);
      end
    end
  end

  initial begin
    #(SCAN_PERIOD * $urandom_range(1000) / 1000.0);
    forever begin
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
    end
  end

  // LANE WORDS
  // A marker every MARKER_SPACING words and fill words at the same places after it on every lane,
  // so that the lanes carry equal samples between markers; each lane starts at its own small skew.
  // Words are driven away from the clock edge.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_words
    int count;

    initial begin
      count = $urandom_range(5);
      forever begin
        @(posedge lane_rclk[lane]);
        #(0.5);
        if (!lane_rst_n[lane] || !lane_lock[lane]) begin
          lane_ctrl[lane] = 4'b1111;
          lane_data[lane] = 32'hF7F7F7F7;
        end else if (count % MARKER_SPACING == 0) begin
          lane_ctrl[lane] = 4'b1111;
          lane_data[lane] = 32'h7C7C7C7C;
        end else if (count % MARKER_SPACING % FILL_SPACING == 0) begin
          lane_ctrl[lane] = 4'b1111;
          lane_data[lane] = 32'hF7F7F7F7;
        end else begin
          lane_ctrl[lane] = 4'b0000;
          lane_data[lane] = $urandom;
        end
        count++;
      end
    end
  end

  // CORE INPUTS
  always @(negedge core_clk) begin
    if (core_running) begin
      out_ready <= $urandom_range(3) != 0;
      ret_data <= {$urandom, $urandom};
    end
  end

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(negedge core_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge core_clk);
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 200) begin
      $display("XCHECK: register access to %03h got no complete handshake", address);
      failures++;
    end
    accesses++;
  endtask

  // CONTROL OUTPUTS
  // Sampled just before every rising core edge once the core reset has acted. In a netlist with
  // stitched chains each scan_out bit is the last flop of its chain, which in functional mode can be
  // a data register without reset, so scan_out is only checked in the RTL, where it is tied low.
  task automatic report(input string name, input logic [15:0] value);
    if (failures < REPORT_LIMIT) begin
      $display("XCHECK: %s unknown (%b) at %0.3f ns", name, value, $realtime);
    end
    failures++;
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown(out_valid)) report("out_valid", 16'(out_valid));
      if ($isunknown(ret_ready)) report("ret_ready", 16'(ret_ready));
      if ($isunknown(reg_ack)) report("reg_ack", 16'(reg_ack));
      if (out_valid === 1'b1 && $isunknown(out_tag)) report("out_tag", 16'(out_tag));
`ifndef STITCHED_SCAN
      if ($isunknown(scan_out)) report("scan_out", scan_out);
`endif
      if (out_valid === 1'b1 && out_ready === 1'b1) beats++;
    end
  end

  // SEQUENCE
  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;

    // Resets stay unknown for a random time, then assert.
    #($urandom_range(5000) / 1000.0);
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    lane_lock = 4'b0000;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    ret_valid = 1'b0;
    ret_data = '0;
    out_ready = 1'b0;
    scan_in = 16'($urandom);
    core_running = 1'b1;

    repeat (ACT_CYCLES) @(posedge core_clk);
    checking = 1'b1;

    // Every lane clock has started by now, so each lane sees at least LANE_RESET_CYCLES edges in reset.
    #(LANE_PERIOD * (LANE_RESET_CYCLES + 1) * 1.001);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      #($urandom_range(2000) / 1000.0);
      lane_lock[lane] = 1'b1;
      lane_rst_n[lane] = 1'b1;
    end

    // Traffic with every stream enabled
    access(1'b0, A_ID, '0);
    access(1'b1, A_CONTROL, (32'd1 << `XCHECK_STREAMS) - 32'd1);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);
    access(1'b0, A_LANE_STATUS, '0);
    lane_status = reg_rdata;
    access(1'b0, A_ERROR, '0);
    checking = 1'b0;

    $display("XCHECK: %0d register accesses, %0d output beats, LANE_STATUS %08h, ERROR %08h",
             accesses, beats, lane_status, reg_rdata);
`ifdef STITCHED_SCAN
    $display("XCHECK: scan_out %b at the end, not checked", scan_out);
`endif
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d faults", failures);
      $error("unknown control outputs or a stuck handshake");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CORE_PERIOD * (TRAFFIC_CYCLES + CORE_RESET_CYCLES + 2000) + LANE_PERIOD * (LANE_RESET_CYCLES + 10));
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
