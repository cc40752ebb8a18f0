--- a/rtl/ulrx.sv
+++ b/rtl/ulrx.sv
@@ -140,6 +140,7 @@
   logic [3:0]       lane_joining;
   logic             lanes_released;
   logic [3:0]       lane_buffer_error;
+  logic [3:0]       lane_underflow_error;
   logic [3:0]       lane_watchdog_error;
   logic [3:0]       lane_alignment_error;
 
@@ -161,6 +162,7 @@
     .lane_joining         (lane_joining),
     .lanes_released       (lanes_released),
     .lane_buffer_error    (lane_buffer_error),
+    .lane_underflow_error (lane_underflow_error),
     .lane_watchdog_error  (lane_watchdog_error),
     .lane_alignment_error (lane_alignment_error)
   );
@@ -215,6 +217,7 @@
     .lane_joining         (lane_joining),
     .lanes_released       (lanes_released),
     .lane_buffer_error    (lane_buffer_error),
+    .lane_underflow_error (lane_underflow_error),
     .lane_watchdog_error  (lane_watchdog_error),
     .lane_alignment_error (lane_alignment_error),
     .error_link_format    (error_link_format),
--- a/rtl/ulrx_deskew.sv
+++ b/rtl/ulrx_deskew.sv
@@ -22,7 +22,8 @@
   output logic [3:0]       lane_running,
   output logic [3:0]       lane_joining,
   output logic             lanes_released,        // a release since the core reset
-  output logic [3:0]       lane_buffer_error,     // strobe, overflow or underflow
+  output logic [3:0]       lane_buffer_error,     // strobe, overflow
+  output logic [3:0]       lane_underflow_error,  // strobe
   output logic [3:0]       lane_watchdog_error,   // strobe
   output logic [3:0]       lane_alignment_error   // strobe
 );
@@ -94,6 +95,7 @@
   logic [3:0] marker;
   logic [3:0] sample;
   logic [3:0] sequence_error;
+  logic [3:0] sequence_behind;          // head word older than expected, read before written
   logic [3:0] watchdog_fault;
   logic [3:0] fault;
   logic [3:0] live;                     // running and not failing this cycle
@@ -106,6 +108,7 @@
       joining[lane]        = state[lane] == JOINING;
       up[lane]             = running[lane] || joining[lane];
       sequence_error[lane] = head_current[lane] && head_word[lane][45:37] != read_count[lane];
+      sequence_behind[lane] = sequence_error[lane] && 9'(head_word[lane][45:37] - read_count[lane]) >= 9'd256;
       marker[lane]         = head_current[lane] && !sequence_error[lane] && head_word[lane][36];
       sample[lane]         = head_current[lane] && !sequence_error[lane] && !head_word[lane][36];
       watchdog_fault[lane] = running[lane] && !moved[lane] && idle_count[lane] == 5'd31;
@@ -308,10 +311,12 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       lane_buffer_error    <= '0;
+      lane_underflow_error <= '0;
       lane_watchdog_error  <= '0;
       lane_alignment_error <= '0;
     end else begin
-      lane_buffer_error    <= up & (overflow_flag | sequence_error);
+      lane_buffer_error    <= up & (overflow_flag | sequence_error & ~sequence_behind);
+      lane_underflow_error <= up & sequence_behind;
       lane_watchdog_error  <= watchdog_fault;
       lane_alignment_error <= alignment_fault;
     end
--- a/rtl/ulrx_regs.sv
+++ b/rtl/ulrx_regs.sv
@@ -36,6 +36,7 @@
 
   // ERROR EVENTS, LEVELS OR STROBES
   input  logic [3:0]            lane_buffer_error,
+  input  logic [3:0]            lane_underflow_error,
   input  logic [3:0]            lane_watchdog_error,
   input  logic [3:0]            lane_alignment_error,
   input  logic                  error_link_format,
@@ -46,7 +47,7 @@
 );
 
   localparam logic [6:0]  STREAM_BLOCK = 7'h08;      // stream s at 100 + 20s
-  localparam int          ERROR_BITS = 16 + NSTREAM;
+  localparam int          ERROR_BITS = 16 + NSTREAM;   // underflow bits start at 28
 
   localparam logic [1:0]  IDLE = 2'd0;
   localparam logic [1:0]  SETTLE = 2'd1;             // address and data settle after the request
@@ -181,6 +182,18 @@
     end
   end
 
+  logic [3:0] underflow_bits;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      underflow_bits <= '0;
+    end else if (write_error) begin
+      underflow_bits <= (underflow_bits & ~access_data[31:28]) | lane_underflow_error;
+    end else begin
+      underflow_bits <= underflow_bits | lane_underflow_error;
+    end
+  end
+
   // STREAM REGISTERS
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -241,12 +254,12 @@
       read_value = stream_value;
     end else begin
       case (access_address)
-        10'h000: read_value = {16'h5552, 8'(NSTREAM), 8'h01};
+        10'h000: read_value = {16'h5552, 8'(NSTREAM), 8'h02};
         10'h001: read_value = 32'(stream_enable);
         10'h002: read_value = {8'd0, head_length, 4'd0, symbol_length};
         10'h003: read_value = {19'd0, loop_ki, 3'd0, loop_kp};
         10'h004: read_value = {23'd0, lanes_released, lane_joining, lane_running};
-        10'h005: read_value = 32'(error_bits);
+        10'h005: read_value = {underflow_bits, 28'(error_bits)};
         default: read_value = 32'h0;
       endcase
     end
