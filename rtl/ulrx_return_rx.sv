// Return-link receiver: header decode and routing of tails, taps and phase errors.
module ulrx_return_rx #(
  parameter int NSTREAM = 8,
  parameter int NLANE = (NSTREAM + 3) / 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [NSTREAM-1:0] stream_active,

  // RETURN LINK PORT
  input  logic               ret_valid,
  output logic               ret_ready,
  input  logic [63:0]        ret_data,

  // TAILS, TO THE CANCELLER
  input  logic [NLANE-1:0]   lane_idle,         // lane free for a tail
  output logic               tail_take,         // strobe, the lane takes the tail
  output logic [3:0]         tail_stream,
  output logic [7:0]         tail_symbol,
  output logic               tail_beat_valid,
  output logic [5:0]         tail_beat_index,
  output logic [63:0]        tail_beat_data,

  // TAPS, TO THE TAP STORE IN THE CANCELLER
  output logic               taps_write_valid,
  output logic [6:0]         taps_write_address, // {spare bank, stream, tap}, or {stream, tap} above 8 streams
  output logic [63:0]        taps_write_data,
  output logic [NSTREAM-1:0] taps_bank,          // active bank
  output logic [NSTREAM-1:0] taps_loaded,        // a taps packet has arrived since the reset

  // PHASE ERRORS, TO THE ENGINES
  output logic               phase_error_valid,
  output logic [3:0]         phase_error_stream,
  output logic [7:0]         phase_error_symbol,
  output logic [15:0]        phase_error_value,

  // ERRORS
  output logic               error_link_format   // strobe
);

  localparam int TAP_BANKS = NSTREAM <= 8 ? 2 : 1;
  localparam int STREAM_BITS = $clog2(NSTREAM);
  localparam int LANE_BITS = NLANE > 1 ? $clog2(NLANE) : 1;
  localparam int STREAM_SLOTS = 2 ** STREAM_BITS;
  localparam int LANE_SLOTS = 2 ** LANE_BITS;
  localparam int READY_HOLD = 16;            // cycles of ret_ready low after a core reset

  localparam logic [1:0] KIND_TAIL = 2'b01;
  localparam logic [1:0] KIND_TAPS = 2'b10;
  localparam logic [1:0] KIND_PHASE = 2'b11;

  localparam logic [2:0] NONE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] TAIL = 3'd2;
  localparam logic [2:0] TAPS = 3'd3;
  localparam logic [2:0] DISCARD = 3'd4;

  // INPUT REGISTER
  // The port side counts payload beats itself, so that it knows a header as it is accepted.
  logic        port_accept;
  logic        port_header;
  logic [7:0]  payload_left;
  logic        beat_valid;
  logic        beat_header;
  logic [63:0] beat_data;

  assign port_accept = ret_valid && ret_ready;
  assign port_header = payload_left == 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= port_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_header <= port_header;
    beat_data <= ret_data;
  end

  // STREAM AND LANE READS
  // header_good discards a header of a stream past the last one (10 to 15 at ten streams), but its
  // stream and lane numbers are read in the same cycle. The vectors are therefore read with zeros past
  // the last stream and lane (inactive, not idle), so that every index reads a defined value.
  logic [STREAM_SLOTS-1:0] active_slots;
  logic [STREAM_SLOTS-1:0] bank_slots;
  logic [LANE_SLOTS-1:0]   idle_slots;

  assign active_slots = STREAM_SLOTS'(stream_active);
  assign bank_slots = STREAM_SLOTS'(taps_bank);
  assign idle_slots = LANE_SLOTS'(lane_idle);

  // HEADER DECODE
  logic       header_now;
  logic [1:0] header_kind;
  logic [3:0] header_stream;
  logic [7:0] header_symbol;
  logic [7:0] header_length;
  logic [7:0] expected_length;
  logic       header_good;
  logic       header_active;
  logic [1:0] header_lane;

  assign header_now = beat_valid && beat_header;
  assign header_kind = beat_data[63:62];
  assign header_stream = beat_data[59:56];
  assign header_symbol = beat_data[55:48];
  assign header_length = beat_data[47:40];
  assign header_lane = header_stream[3:2];
  assign header_active = active_slots[STREAM_BITS'(header_stream)];

  always_comb begin
    case (header_kind)
      KIND_TAIL: expected_length = 8'd64;
      KIND_TAPS: expected_length = 8'd8;
      default: expected_length = 8'd0;
    endcase
  end

  assign header_good = header_kind != 2'b00 && 32'(header_stream) < NSTREAM && header_length == expected_length;

  // PACKET STATE
  logic [2:0] mode;
  logic [2:0] mode_next;
  logic [3:0] packet_stream;
  logic [7:0] packet_length;
  logic [7:0] payload_index;
  logic       payload_now;
  logic       payload_end;
  logic       take_now;
  logic       header_tail;

  assign payload_now = beat_valid && !beat_header;
  assign payload_end = payload_now && payload_index == packet_length - 8'd1;
  assign header_tail = header_now && header_good && header_kind == KIND_TAIL;
  assign take_now = (header_tail && idle_slots[LANE_BITS'(header_lane)])
                    || (mode == WAIT && idle_slots[LANE_BITS'(packet_stream[3:2])]);

  always_comb begin
    mode_next = mode;
    if (header_now) begin
      if (!header_good) begin
        mode_next = header_length != 8'd0 ? DISCARD : NONE;
      end else if (header_kind == KIND_TAIL) begin
        mode_next = take_now ? TAIL : WAIT;
      end else if (header_kind == KIND_TAPS) begin
        mode_next = header_active ? TAPS : DISCARD;
      end else begin
        mode_next = NONE;
      end
    end else if (mode == WAIT) begin
      mode_next = take_now ? TAIL : WAIT;
    end else if (payload_end) begin
      mode_next = NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= NONE;
    end else begin
      mode <= mode_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      packet_stream <= header_stream;
      packet_length <= header_length;
      payload_index <= 8'd0;
    end else if (payload_now) begin
      payload_index <= payload_index + 8'd1;
    end
  end

  // READY
  // ret_ready falls after every header, stays low while a tail waits for its lane, and after a core reset.
  logic [4:0] hold_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count <= 5'(READY_HOLD - 1);
    end else if (hold_count != 5'd0) begin
      hold_count <= hold_count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_ready <= 1'b0;
      payload_left <= 8'd0;
    end else begin
      ret_ready <= hold_count == 5'd0 && !(port_accept && port_header) && mode_next != WAIT;
      if (header_now) begin
        payload_left <= header_length;
      end else if (port_accept && !port_header) begin
        payload_left <= payload_left - 8'd1;
      end
    end
  end

  // TAILS
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_take <= 1'b0;
    end else begin
      tail_take <= take_now;
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      tail_stream <= header_stream;
      tail_symbol <= header_symbol;
    end
  end

  assign tail_beat_valid = payload_now && mode == TAIL;
  assign tail_beat_index = payload_index[5:0];
  assign tail_beat_data = beat_data;

  // TAPS
  // A packet fills the spare bank, which becomes the active one after its last beat.
  logic       taps_beat;
  logic       taps_end;
  logic       spare_bank;

  assign taps_beat = payload_now && mode == TAPS;
  assign taps_end = taps_beat && payload_index == 8'd7;
  assign spare_bank = !bank_slots[STREAM_BITS'(packet_stream)];

  always_ff @(posedge clk) begin
    if (reset) begin
      taps_write_valid <= 1'b0;
      taps_bank <= '0;
      taps_loaded <= '0;
    end else begin
      taps_write_valid <= taps_beat;
      if (taps_end) begin
        if (TAP_BANKS == 2) begin
          taps_bank[STREAM_BITS'(packet_stream)] <= spare_bank;
        end
        taps_loaded[STREAM_BITS'(packet_stream)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (TAP_BANKS == 2) begin
      taps_write_address <= {spare_bank, packet_stream[2:0], payload_index[2:0]};
    end else begin
      taps_write_address <= {packet_stream, payload_index[2:0]};
    end
    taps_write_data <= beat_data;
  end

  // PHASE ERRORS
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_error_valid <= 1'b0;
      error_link_format <= 1'b0;
    end else begin
      phase_error_valid <= header_now && header_good && header_kind == KIND_PHASE && header_active;
      error_link_format <= header_now && !header_good;
    end
  end

  always_ff @(posedge clk) begin
    phase_error_stream <= header_stream;
    phase_error_symbol <= header_symbol;
    phase_error_value <= beat_data[15:0];
  end

  // CHECKS
  // The checks wait for the first reset, since the flops start at random values. The
  // flag serves the assertions alone, and synthesis drops it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(header_now && port_accept)) else $error("beat accepted in the cycle after a header");
    end
  end

endmodule
