// ISI canceller: tap store and one cancelling lane for every four streams.
module ulrx_canceller #(
  parameter int NSTREAM = 8,
  parameter int NLANE = (NSTREAM + 3) / 4,
  parameter int HEAD_QUEUE_BEATS = 4            // head beats that the output holds for each lane
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,         // opens the clock gates in scan shift
  input  logic [NSTREAM-1:0]   stream_active,

  // TAILS FROM THE RETURN LINK
  output logic [NLANE-1:0]     lane_idle,
  input  logic                 tail_take,
  input  logic [3:0]           tail_stream,
  input  logic [7:0]           tail_symbol,
  input  logic                 tail_beat_valid,
  input  logic [5:0]           tail_beat_index,
  input  logic [63:0]          tail_beat_data,

  // TAPS FROM THE RETURN LINK
  input  logic                 taps_write_valid,
  input  logic [6:0]           taps_write_address,
  input  logic [63:0]          taps_write_data,
  input  logic [NSTREAM-1:0]   taps_bank,
  input  logic [NSTREAM-1:0]   taps_loaded,

  // HEAD HOLDS, ONE SLICE A STREAM
  input  logic [NSTREAM-1:0]   oldest_valid,
  input  logic [NSTREAM*8-1:0] oldest_symbol,
  input  logic [NSTREAM*8-1:0] oldest_count,
  input  logic [NSTREAM-1:0]   oldest_complete,
  input  logic [NSTREAM-1:0]   oldest_uncorrected,
  input  logic [NSTREAM-1:0]   tail_timeout,
  output logic [NSTREAM-1:0]   head_busy,
  output logic [NSTREAM-1:0]   consume,
  output logic [NSTREAM-1:0]   head_read_valid,
  output logic [NSTREAM*7-1:0] head_read_position,
  input  logic [NSTREAM-1:0]   head_read_accept,
  input  logic [NSTREAM*32-1:0] head_read_data,
  input  logic [NSTREAM*2-1:0] head_read_flags,

  // CORRECTED HEAD SAMPLES, ONE SLICE A LANE
  output logic [NLANE-1:0]     head_valid,
  output logic [NLANE*4-1:0]   head_stream,
  output logic [NLANE*32-1:0]  head_data,
  output logic [NLANE*7-1:0]   head_position,
  output logic [NLANE*8-1:0]   head_symbol,
  output logic [NLANE*4-1:0]   head_flags,       // last, uncorrected, realign, down
  input  logic [NLANE-1:0]     head_beat_taken,  // strobe, a head beat of the lane left the output

  // ERRORS
  output logic                 error_tail_mismatch,  // strobe
  output logic                 error_tail_timeout    // strobe
);

  localparam int TAP_BANKS = NSTREAM <= 8 ? 2 : 1;
  localparam int STREAM_BITS = $clog2(NSTREAM);
  localparam int STREAM_SLOTS = 2 ** STREAM_BITS;

  // TAP STORE
  logic        copy_read_enable;
  logic [6:0]  copy_read_address;
  logic [63:0] copy_read_data;

  ulrx_sram_taps u_tap_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (taps_write_valid),
    .write_address (taps_write_address),
    .write_data    (taps_write_data),
    .read_enable   (copy_read_enable),
    .read_address  (copy_read_address),
    .read_data     (copy_read_data)
  );

  // TAP COPY
  // The link carries one tail at a time, so one copy serves every lane. The stream vectors are read
  // with zeros past the last stream, so that a stream number that no tail carries still reads a value.
  logic [STREAM_SLOTS-1:0] bank_slots;
  logic [STREAM_SLOTS-1:0] loaded_slots;

  assign bank_slots = STREAM_SLOTS'(taps_bank);
  assign loaded_slots = STREAM_SLOTS'(taps_loaded);

  logic       copy_active;
  logic [2:0] copy_tap;
  logic [3:0] copy_stream;
  logic       copy_bank;
  logic [1:0] copy_loaded;                   // per pipeline step, the stream has had a taps packet
  logic [1:0] copy_valid;
  logic [1:0] copy_lane [2];
  logic [42:0] tap_load_data;
  logic        tap_load_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_active <= 1'b0;
      copy_tap <= 3'd0;
    end else if (tail_take) begin
      copy_active <= 1'b1;
      copy_tap <= 3'd0;
    end else if (copy_active) begin
      copy_active <= copy_tap != 3'd7;
      copy_tap <= copy_tap + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_take) begin
      copy_stream <= tail_stream;
      copy_bank <= bank_slots[STREAM_BITS'(tail_stream)];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_read_enable <= 1'b0;
      copy_valid <= 2'b00;
    end else begin
      copy_read_enable <= copy_active;
      copy_valid <= {copy_valid[0], copy_read_enable};
    end
  end

  always_ff @(posedge clk) begin
    if (TAP_BANKS == 2) begin
      copy_read_address <= {copy_bank, copy_stream[2:0], copy_tap};
    end else begin
      copy_read_address <= {copy_stream, copy_tap};
    end
    copy_loaded <= {copy_loaded[0], loaded_slots[STREAM_BITS'(copy_stream)]};
    copy_lane[0] <= copy_stream[3:2];
    copy_lane[1] <= copy_lane[0];
    tap_load_data <= copy_read_data[42:0];
    tap_load_enable <= copy_read_data[43] && copy_loaded[1];
  end

  // LANES
  logic [NLANE-1:0] lane_mismatch;

  for (genvar k = 0; k < NLANE; k++) begin : g_lane
    localparam int FIRST = 4 * k;
    localparam int STREAMS = NSTREAM - FIRST < 4 ? NSTREAM - FIRST : 4;

    logic [3:0]   local_active;
    logic [3:0]   local_valid;
    logic [31:0]  local_symbol;
    logic [31:0]  local_count;
    logic [3:0]   local_complete;
    logic [3:0]   local_uncorrected;
    logic [3:0]   local_busy;
    logic [3:0]   local_consume;
    logic [3:0]   local_read_valid;
    logic [6:0]   local_read_position;
    logic [3:0]   local_read_accept;
    logic [127:0] local_read_data;
    logic [7:0]   local_read_flags;

    for (genvar r = 0; r < 4; r++) begin : g_slice
      if (r < STREAMS) begin : g_present
        assign local_active[r] = stream_active[FIRST + r];
        assign local_valid[r] = oldest_valid[FIRST + r];
        assign local_symbol[8*r +: 8] = oldest_symbol[8*(FIRST + r) +: 8];
        assign local_count[8*r +: 8] = oldest_count[8*(FIRST + r) +: 8];
        assign local_complete[r] = oldest_complete[FIRST + r];
        assign local_uncorrected[r] = oldest_uncorrected[FIRST + r];
        assign local_read_accept[r] = head_read_accept[FIRST + r];
        assign local_read_data[32*r +: 32] = head_read_data[32*(FIRST + r) +: 32];
        assign local_read_flags[2*r +: 2] = head_read_flags[2*(FIRST + r) +: 2];
        assign head_busy[FIRST + r] = local_busy[r];
        assign consume[FIRST + r] = local_consume[r];
        assign head_read_valid[FIRST + r] = local_read_valid[r];
        assign head_read_position[7*(FIRST + r) +: 7] = local_read_position;
      end else begin : g_absent
        assign local_active[r] = 1'b0;
        assign local_valid[r] = 1'b0;
        assign local_symbol[8*r +: 8] = 8'd0;
        assign local_count[8*r +: 8] = 8'd0;
        assign local_complete[r] = 1'b0;
        assign local_uncorrected[r] = 1'b0;
        assign local_read_accept[r] = 1'b0;
        assign local_read_data[32*r +: 32] = 32'd0;
        assign local_read_flags[2*r +: 2] = 2'd0;
      end
    end

    logic         store_enable;
    logic         store_write;
    logic [7:0]   store_address;
    logic [127:0] store_write_data;
    logic [127:0] store_read_data;

    ulrx_cancel_lane #(
      .LANE             (k),
      .STREAMS          (STREAMS),
      .HEAD_QUEUE_BEATS (HEAD_QUEUE_BEATS)
    ) u_lane (
      .clk                (clk),
      .reset              (reset),
      .stream_active      (local_active),
      .lane_idle          (lane_idle[k]),
      .tail_take          (tail_take && tail_stream[3:2] == 2'(k)),
      .tail_stream        (tail_stream[1:0]),
      .tail_symbol        (tail_symbol),
      .tail_beat_valid    (tail_beat_valid),
      .tail_beat_index    (tail_beat_index),
      .tail_beat_data     (tail_beat_data),
      .tail_mismatch      (lane_mismatch[k]),
      .tap_load_valid     (copy_valid[1] && copy_lane[1] == 2'(k)),
      .tap_load_enable    (tap_load_enable),
      .tap_load_data      (tap_load_data),
      .store_enable       (store_enable),
      .store_write        (store_write),
      .store_address      (store_address),
      .store_write_data   (store_write_data),
      .store_read_data    (store_read_data),
      .oldest_valid       (local_valid),
      .oldest_symbol      (local_symbol),
      .oldest_count       (local_count),
      .oldest_complete    (local_complete),
      .oldest_uncorrected (local_uncorrected),
      .head_busy          (local_busy),
      .consume            (local_consume),
      .head_read_valid    (local_read_valid),
      .head_read_position (local_read_position),
      .head_read_accept   (local_read_accept),
      .head_read_data     (local_read_data),
      .head_read_flags    (local_read_flags),
      .head_valid         (head_valid[k]),
      .head_stream        (head_stream[4*k +: 4]),
      .head_data          (head_data[32*k +: 32]),
      .head_position      (head_position[7*k +: 7]),
      .head_symbol        (head_symbol[8*k +: 8]),
      .head_flags         (head_flags[4*k +: 4]),
      .head_beat_taken    (head_beat_taken[k])
    );

    ulrx_sram_tail u_tail_store (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (store_enable),
      .write_enable (store_write),
      .address      (store_address),
      .write_data   (store_write_data),
      .read_data    (store_read_data)
    );
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (reset) begin
      error_tail_mismatch <= 1'b0;
      error_tail_timeout <= 1'b0;
    end else begin
      error_tail_mismatch <= |lane_mismatch;
      error_tail_timeout <= |tail_timeout;
    end
  end

  // CHECKS
  // The checks wait for the first reset, since the flops start at random values. The
  // flag serves the assertions alone, and synthesis drops it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  // A taps write into the words that the copy reads, between its first and last read, would leave the
  // lane with old and new taps. At ten streams the store keeps one bank a stream, and only the order of
  // the return link (one packet at a time, a tail held off while its lane is busy) keeps them apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(copy_read_enable && taps_write_valid && taps_write_address[6:3] == copy_read_address[6:3]))
        else $error("taps written to a stream during its tap copy");
    end
  end

endmodule
