// Lane input register, word filter and the write side of the lane's elastic buffer.
module ulrx_lane_ingress (
  input  logic        lane_clk,
  input  logic        lane_rst_n,      // asynchronous
  input  logic        lane_lock,       // asynchronous, low holds the lane in reset
  input  logic        reset_request,   // from the core, asynchronous here
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_ctrl,
  output logic [5:0]  write_gray,      // words written, Gray coded
  output logic        ready,           // write side out of reset
  output logic        request_seen,    // reset request as passed by the synchronizer
  input  logic        core_clk,
  input  logic        read_enable,
  input  logic        scan_en,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data        // one core cycle after the read
);

  localparam logic [31:0] MARKER_WORD = 32'h7C7C7C7C;

  // RESET
  // The three reset levels share one synchronizer and are combined after it.
  logic [2:0] reset_levels;
  logic       reset;

  ulrx_sync #(
    .WIDTH (3)
  ) u_reset_sync (
    .clk (lane_clk),
    .d   ({lane_rst_n, lane_lock, reset_request}),
    .q   (reset_levels)
  );

  assign reset = !reset_levels[2] || !reset_levels[1] || reset_levels[0];

  // The write pointer is cleared one lane edge after ready falls, so that the core
  // always sees the lane down before it sees the pointer go back to zero.
  logic pointer_reset;

  assign pointer_reset = reset && !ready;

  always_ff @(posedge lane_clk) begin
    ready        <= !reset;
    request_seen <= reset_levels[0];
  end

  // INPUT REGISTER
  // The word filter works on the pins, so that the input register is also the
  // buffer's write register and the write takes only the next lane cycle.
  logic        is_sample;
  logic        is_marker;
  logic        write_enable;
  logic        marker_in;
  logic [31:0] data_in;
  logic [3:0]  ctrl_in;

  assign is_sample = lane_ctrl == 4'b0000;
  assign is_marker = lane_ctrl == 4'b1111 && lane_data == MARKER_WORD;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= is_sample || is_marker;
    end
  end

  always_ff @(posedge lane_clk) begin
    marker_in <= is_marker;
    data_in   <= lane_data;
    ctrl_in   <= lane_ctrl;
  end

  // BUFFER WRITE
  // write_count is also the word's sequence number, which lets the core
  // see a word lost or repeated.
  logic [8:0] write_count;
  logic [8:0] write_count_next;

  assign write_count_next = write_count + 9'(write_enable);

  always_ff @(posedge lane_clk) begin
    if (pointer_reset) begin
      write_count <= '0;
    end else begin
      write_count <= write_count_next;
    end
  end

  // GRAY POINTER
  // Updated on the edge that writes the macro, so the core never sees a
  // word counted before it is stored.
  always_ff @(posedge lane_clk) begin
    if (pointer_reset) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_count_next[5:0] ^ (write_count_next[5:0] >> 1);
    end
  end

  // ELASTIC BUFFER
  ulrx_sram_elastic u_buffer (
    .write_clk     (lane_clk),
    .write_enable  (write_enable),
    .write_address (write_count[4:0]),
    .write_data    ({write_count, marker_in, ctrl_in, data_in}),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .scan_en       (scan_en),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
