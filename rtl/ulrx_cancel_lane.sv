// Cancelling lane: tail store control, tap registers and one complex MAC for up to four streams.
module ulrx_cancel_lane #(
  parameter int LANE = 0,
  parameter int STREAMS = 4,                 // streams present in this lane
  parameter int HEAD_QUEUE_BEATS = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   stream_active,

  // TAILS
  output logic         lane_idle,            // idle, and no head due uncorrected
  input  logic         tail_take,            // strobe, this lane takes a tail
  input  logic [1:0]   tail_stream,          // local stream
  input  logic [7:0]   tail_symbol,
  input  logic         tail_beat_valid,
  input  logic [5:0]   tail_beat_index,
  input  logic [63:0]  tail_beat_data,
  output logic         tail_mismatch,        // strobe

  // TAP COPY
  input  logic         tap_load_valid,
  input  logic         tap_load_enable,      // tap enabled and the stream has taps
  input  logic [42:0]  tap_load_data,        // delay, Q, I

  // TAIL STORE
  output logic         store_enable,
  output logic         store_write,
  output logic [7:0]   store_address,
  output logic [127:0] store_write_data,
  input  logic [127:0] store_read_data,

  // HEAD HOLDS OF THE LANE'S STREAMS
  input  logic [3:0]   oldest_valid,
  input  logic [31:0]  oldest_symbol,
  input  logic [31:0]  oldest_count,
  input  logic [3:0]   oldest_complete,
  input  logic [3:0]   oldest_uncorrected,
  output logic [3:0]   head_busy,
  output logic [3:0]   consume,
  output logic [3:0]   head_read_valid,
  output logic [6:0]   head_read_position,
  input  logic [3:0]   head_read_accept,
  input  logic [127:0] head_read_data,
  input  logic [7:0]   head_read_flags,

  // CORRECTED SAMPLES
  output logic         head_valid,
  output logic [3:0]   head_stream,
  output logic [31:0]  head_data,
  output logic [6:0]   head_position,
  output logic [7:0]   head_symbol,
  output logic [3:0]   head_flags,           // last, uncorrected, realign, down
  input  logic         head_beat_taken
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_BITS = $clog2(HEAD_QUEUE_BEATS + 1) + 1;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RECEIVE = 2'd1;
  localparam logic [1:0] SERVE = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // LANE STATE
  logic [1:0] state;
  logic [1:0] stream;
  logic       tail_bank;
  logic       uncorrected;
  logic       aborted;
  logic [7:0] symbol;

  logic       active;
  logic [7:0] count;
  logic       complete;

  assign active = stream_active[stream];
  assign count = oldest_count[8*stream +: 8];
  assign complete = oldest_complete[stream];

  // TAKE CHECK
  logic       take_active;
  logic [7:0] take_head_symbol;
  logic       take_match;

  assign take_active = stream_active[tail_stream] && 32'(tail_stream) < STREAMS;
  assign take_head_symbol = oldest_symbol[8*tail_stream +: 8];
  assign take_match = take_active && take_head_symbol - 8'd1 == tail_symbol && !oldest_uncorrected[tail_stream];

  // RELEASE CHOICE
  // An idle lane releases a head that is due uncorrected, streams in turn, ahead of any waiting tail. It
  // shows itself busy to the return link meanwhile, because tails that keep the lane busy would hold the
  // head off for good. The return link sees the due flag a cycle late, from a register that keeps the
  // head holds out of its ready path, so the lane waits that cycle too, and a tail taken in it goes first.
  // A lane whose taken tail waits for the first sample of its head releases due heads as well. It parks
  // the tail's stream, symbol and tap count, and returns to them once the release has drained, because
  // a tail sent early would otherwise hold a due head for up to a symbol and overrun its stream's ring.
  logic [3:0] release_candidate;
  logic       release_found;
  logic       release_due;                   // a head was due in the last cycle
  logic [1:0] release_stream;
  logic [1:0] release_pointer;

  for (genvar r = 0; r < 4; r++) begin : g_candidate
    if (r < STREAMS) begin : g_present
      assign release_candidate[r] = stream_active[r] && oldest_valid[r] && oldest_uncorrected[r] && oldest_complete[r];
    end else begin : g_absent
      assign release_candidate[r] = 1'b0;
    end
  end

  always_comb begin
    release_found = 1'b0;
    release_stream = release_pointer;
    for (int i = 3; i >= 0; i--) begin
      if (release_candidate[2'(release_pointer + 2'(i))]) begin
        release_found = 1'b1;
        release_stream = 2'(release_pointer + 2'(i));
      end
    end
  end

  logic       awaiting_head;                 // taken tail, no sample of its head written
  logic       start_receive;
  logic       start_release;
  logic       start_park;
  logic       pipeline_empty;
  logic       parked;                        // a taken tail waits behind the release
  logic [1:0] parked_stream;
  logic [7:0] parked_symbol;
  logic [3:0] parked_taps;
  logic       resume;

  assign awaiting_head = state == SERVE && active && !uncorrected && !oldest_valid[stream];
  assign start_receive = state == IDLE && tail_take && take_match;
  assign start_release = ((state == IDLE && !tail_take) || awaiting_head) && release_due && release_found;
  assign start_park = start_release && state == SERVE;
  assign resume = state == DRAIN && pipeline_empty && parked && stream_active[parked_stream];

  always_ff @(posedge clk) begin
    if (reset) begin
      release_due <= 1'b0;
    end else begin
      release_due <= release_found;
    end
  end

  // ISSUE
  logic [6:0]  issue_sample;
  logic [2:0]  issue_slot;
  logic        issue_busy;
  logic        issue_last_sample;
  logic [3:0]  tap_count;
  logic [2:0]  slot_last;
  logic        last_beat;
  logic        issue_enable;
  logic        begins_beat;
  logic        sample_due;
  logic        start_last;
  logic        issue_start;
  logic        issue_now;
  logic        current_last;
  logic        issue_final;

  logic [CREDIT_BITS-1:0] credits;
  logic [7:0]  fetch_position;

  assign slot_last = tap_count == 4'd0 ? 3'd0 : 3'(tap_count - 4'd1);
  assign last_beat = tail_beat_valid && tail_beat_index == 6'd63;
  assign issue_enable = active && (state == SERVE || (state == RECEIVE && last_beat));
  assign begins_beat = issue_sample == 7'd0 || issue_sample[0];
  assign sample_due = {1'b0, issue_sample} < fetch_position && ({1'b0, issue_sample} + 8'd1 < count || complete);
  assign start_last = complete && {1'b0, issue_sample} + 8'd1 == count;
  assign issue_start = issue_enable && !issue_busy && sample_due && (!begins_beat || credits != '0);
  assign issue_now = issue_start || issue_busy;
  assign current_last = issue_busy ? issue_last_sample : start_last;
  assign issue_final = issue_now && issue_slot == slot_last && current_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_busy <= 1'b0;
    end else if (issue_now) begin
      issue_busy <= issue_slot != slot_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start_receive || start_release || resume) begin
      issue_sample <= 7'd0;
      issue_slot <= 3'd0;
    end else if (issue_now) begin
      if (issue_slot == slot_last) begin
        issue_slot <= 3'd0;
        issue_sample <= issue_sample + 7'd1;
      end else begin
        issue_slot <= issue_slot + 3'd1;
      end
    end
    if (issue_start) begin
      issue_last_sample <= start_last;
    end
  end

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_receive) begin
            state <= RECEIVE;
          end else if (start_release) begin
            state <= SERVE;
          end
        end
        RECEIVE: begin
          if (!active) begin
            state <= DRAIN;
          end else if (last_beat) begin
            state <= SERVE;
          end
        end
        // A park stays in SERVE, since the parked tail has issued nothing yet.
        SERVE: begin
          if (!active || issue_final) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (resume) begin
            state <= SERVE;
          end else if (pipeline_empty) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_receive) begin
      stream <= tail_stream;
      tail_bank <= tail_symbol[0];
      uncorrected <= 1'b0;
      symbol <= take_head_symbol;
    end else if (start_release) begin
      stream <= release_stream;
      uncorrected <= 1'b1;
      symbol <= oldest_symbol[8*release_stream +: 8];
    end else if (resume) begin
      stream <= parked_stream;
      uncorrected <= 1'b0;
      symbol <= parked_symbol;
    end
  end

  // PARKED TAIL
  // The tail's words stay in the store and its taps in the tap registers, since an uncorrected release
  // touches neither. A stop of the parked stream drops the tail.
  always_ff @(posedge clk) begin
    if (reset) begin
      parked <= 1'b0;
    end else if (start_park) begin
      parked <= 1'b1;
    end else if (state == DRAIN && pipeline_empty) begin
      parked <= 1'b0;
    end else if (!stream_active[parked_stream]) begin
      parked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_park) begin
      parked_stream <= stream;
      parked_symbol <= symbol;
      parked_taps <= tap_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_pointer <= 2'd0;
    end else if (start_release) begin
      release_pointer <= release_stream + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      aborted <= 1'b0;
    end else if (start_receive || start_release || resume) begin
      aborted <= 1'b0;
    end else if (state != IDLE && !active) begin
      aborted <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_mismatch <= 1'b0;
    end else begin
      tail_mismatch <= state == IDLE && tail_take && take_active && !take_match;
    end
  end

  assign lane_idle = state == IDLE && !release_due;

  for (genvar r = 0; r < 4; r++) begin : g_busy
    assign head_busy[r] = (state != IDLE && stream == 2'(r)) || (parked && parked_stream == 2'(r));
  end

  // TAP REGISTERS
  // The copy packs the enabled taps into the lowest slots, so the MAC spends a cycle only on those.
  logic [35:0] tap_coefficient [8];
  logic [6:0]  tap_delay [8];

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_count <= 4'd0;
    end else if (start_receive || start_release) begin
      tap_count <= 4'd0;
    end else if (resume) begin
      tap_count <= parked_taps;
    end else if (state == RECEIVE && tap_load_valid && tap_load_enable && tap_count != 4'd8) begin
      tap_count <= tap_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RECEIVE && tap_load_valid && tap_load_enable && tap_count != 4'd8) begin
      tap_coefficient[tap_count[2:0]] <= tap_load_data[35:0];
      tap_delay[tap_count[2:0]] <= tap_load_data[42:36];
    end
  end

  // TAIL WRITE
  // Word 31 stays in the write register, so samples 124 to 127 are read from there.
  logic write_now;

  assign write_now = state == RECEIVE && tail_beat_valid && tail_beat_index[0] && tail_beat_index != 6'd63;

  always_ff @(posedge clk) begin
    if (state == RECEIVE && tail_beat_valid) begin
      if (tail_beat_index[0]) begin
        store_write_data[127:64] <= tail_beat_data;
      end else begin
        store_write_data[63:0] <= tail_beat_data;
      end
    end
  end

  // TAIL READ ADDRESS
  logic [6:0] slot_delay;
  logic [6:0] tail_index;
  logic       contribute;
  logic       bypass;

  assign slot_delay = tap_delay[issue_slot];
  assign tail_index = issue_sample - slot_delay;
  assign contribute = tap_count != 4'd0 && slot_delay > issue_sample;
  assign bypass = tail_index[6:2] == 5'd31;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_enable <= 1'b0;
      store_write <= 1'b0;
    end else begin
      store_enable <= write_now || (issue_now && contribute && !bypass);
      store_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      store_address <= {tail_bank, stream, tail_beat_index[5:1]};
    end else begin
      store_address <= {tail_bank, stream, tail_index[6:2]};
    end
  end

  // PIPELINE CONTROL
  // Stages: 0 address, 1 macro read, 2 tail word, 3 and 4 multiply, 5 accumulate.
  logic [5:0] stage_valid;
  logic [4:0] stage_first;
  logic [5:0] stage_final;
  logic [5:0] stage_last;
  logic [6:0] stage_position [6];
  logic [2:0] stage_slot [2];
  logic [1:0] stage_contribute;
  logic [1:0] stage_bypass;
  logic [1:0] stage_select [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 6'b0;
    end else begin
      stage_valid <= {stage_valid[4:0], issue_now};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[3:0], issue_slot == 3'd0};
    stage_final <= {stage_final[4:0], issue_slot == slot_last};
    stage_last <= {stage_last[4:0], current_last};
    stage_position[0] <= issue_sample;
    for (int n = 1; n < 6; n++) begin
      stage_position[n] <= stage_position[n-1];
    end
    stage_slot[0] <= issue_slot;
    stage_contribute[0] <= contribute;
    stage_bypass[0] <= bypass;
    stage_select[0] <= tail_index[1:0];
    for (int n = 1; n < 2; n++) begin
      stage_slot[n] <= stage_slot[n-1];
      stage_contribute[n] <= stage_contribute[n-1];
      stage_bypass[n] <= stage_bypass[n-1];
      stage_select[n] <= stage_select[n-1];
    end
  end

  // TAIL WORD AND COEFFICIENT
  // A tap that does not reach the sample gets a zero coefficient and picks no tail sample. The tail
  // word is read only in the cycle after a tap that takes a store sample, so it loads only then.
  logic [127:0] tail_word;
  logic         tail_word_load;
  logic [35:0]  coefficient;
  logic [7:0]   tail_pick [4];               // one-hot: store word samples 3:0, write register samples 7:4

  assign tail_word_load = stage_contribute[1] && !stage_bypass[1];

  always_ff @(posedge clk) begin
    if (tail_word_load) begin
      tail_word <= store_read_data;
    end
    coefficient <= stage_contribute[1] ? tap_coefficient[stage_slot[1]] : 36'h0;
  end

  // The select is kept four times, one copy a byte of the sample, so that its fan-out does not
  // take a buffer tree in the multiplier's first cycle.
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 4; copy++) begin
      if (!stage_contribute[1]) begin
        tail_pick[copy] <= 8'h00;
      end else if (stage_bypass[1]) begin
        tail_pick[copy] <= {4'b0001 << stage_select[1], 4'b0000};
      end else begin
        tail_pick[copy] <= {4'b0000, 4'b0001 << stage_select[1]};
      end
    end
  end

  // MULTIPLY, FIRST STAGE
  // Each 16 x 18 product is split on the coefficient into two 16 x 9 parts. A sample that no tap
  // reaches is zero as well, so that an unwritten store word never reaches the sum.
  logic [31:0]        tail_sample;
  logic signed [24:0] tail_i;
  logic signed [24:0] tail_q;
  logic signed [24:0] coefficient_i_high;
  logic signed [24:0] coefficient_q_high;
  logic signed [25:0] coefficient_i_low;
  logic signed [25:0] coefficient_q_low;
  logic signed [24:0] part_high [4];         // ii, qq, iq, qi
  logic signed [25:0] part_low [4];

  always_comb begin
    tail_sample = 32'h0;
    for (int k = 0; k < 4; k++) begin
      for (int copy = 0; copy < 4; copy++) begin
        tail_sample[8*copy +: 8] = tail_sample[8*copy +: 8]
                                   | ({8{tail_pick[copy][k]}} & tail_word[32*k + 8*copy +: 8])
                                   | ({8{tail_pick[copy][k+4]}} & store_write_data[32*k + 8*copy +: 8]);
      end
    end
  end
  assign tail_i = 25'($signed(tail_sample[15:0]));
  assign tail_q = 25'($signed(tail_sample[31:16]));
  assign coefficient_i_high = 25'($signed(coefficient[17:9]));
  assign coefficient_q_high = 25'($signed(coefficient[35:27]));
  assign coefficient_i_low = 26'($signed({1'b0, coefficient[8:0]}));
  assign coefficient_q_low = 26'($signed({1'b0, coefficient[26:18]}));

  always_ff @(posedge clk) begin
    part_high[0] <= coefficient_i_high * tail_i;
    part_high[1] <= coefficient_q_high * tail_q;
    part_high[2] <= coefficient_i_high * tail_q;
    part_high[3] <= coefficient_q_high * tail_i;
    part_low[0] <= coefficient_i_low * 26'(tail_i);
    part_low[1] <= coefficient_q_low * 26'(tail_q);
    part_low[2] <= coefficient_i_low * 26'(tail_q);
    part_low[3] <= coefficient_q_low * 26'(tail_i);
  end

  // MULTIPLY, SECOND STAGE
  logic signed [34:0] product [4];
  logic signed [34:0] product_real;
  logic signed [34:0] product_imag;

  for (genvar p = 0; p < 4; p++) begin : g_product
    assign product[p] = (35'(part_high[p]) <<< 9) + 35'(part_low[p]);
  end

  always_ff @(posedge clk) begin
    product_real <= product[0] - product[1];
    product_imag <= product[2] + product[3];
  end

  // ACCUMULATE
  // The sum starts at the rounding constant, so the result needs no rounding adder.
  logic signed [39:0] accumulator_real;
  logic signed [39:0] accumulator_imag;
  logic signed [39:0] accumulator_base_real;
  logic signed [39:0] accumulator_base_imag;

  assign accumulator_base_real = stage_first[4] ? 40'sd32768 : accumulator_real;
  assign accumulator_base_imag = stage_first[4] ? 40'sd32768 : accumulator_imag;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      accumulator_real <= accumulator_base_real + 40'(product_real);
      accumulator_imag <= accumulator_base_imag + 40'(product_imag);
    end
  end

  // HEAD FETCH
  // A sample is issued once its head-hold read is accepted. The data arrive three cycles later, ahead of
  // the result, which leaves the pipeline six cycles after the issue at the earliest. A queue entry is
  // held from the read until the result, eight cycles, so eight entries keep up with a sample a cycle.
  logic [QUEUE_BITS:0]   reserved;
  logic [2:0]            fetch_pipe;
  logic                  fetch_enable;
  logic                  fetch_request;
  logic                  fetch_accept;
  logic [33:0]           queue [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic                  result_now;

  assign fetch_enable = active && (state == RECEIVE || state == SERVE);
  assign fetch_request = fetch_enable && fetch_position < count && reserved != (QUEUE_BITS+1)'(QUEUE_DEPTH);
  assign fetch_accept = fetch_request && head_read_accept[stream];
  assign head_read_position = fetch_position[6:0];

  for (genvar r = 0; r < 4; r++) begin : g_read
    assign head_read_valid[r] = fetch_request && stream == 2'(r);
  end

  assign result_now = stage_valid[5] && stage_final[5];

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_pipe <= 3'b0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], fetch_accept};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_position <= 8'd0;
      reserved <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else if (start_receive || start_release || resume) begin
      fetch_position <= 8'd0;
      reserved <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (fetch_accept) begin
        fetch_position <= fetch_position + 8'd1;
      end
      reserved <= reserved + (QUEUE_BITS+1)'(fetch_accept) - (QUEUE_BITS+1)'(result_now);
      if (fetch_pipe[2]) begin
        queue_write <= queue_write + 1'b1;
      end
      if (result_now) begin
        queue_read <= queue_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pipe[2]) begin
      queue[queue_write] <= {head_read_flags[2*stream +: 2], head_read_data[32*stream +: 32]};
    end
  end

  // SUBTRACT AND SATURATE
  function automatic logic [15:0] saturate(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'h7fff;
    end else if (value < -25'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic [QUEUE_BITS-1:0] queue_read_next;
  logic [33:0]           head_entry;
  logic signed [24:0]    difference_real;
  logic signed [24:0]    difference_imag;
  logic                  result_emit;
  logic                  result_refund;

  // The head sample is taken from the queue a cycle before its result, so that the queue's read
  // multiplexer stays out of the subtraction's cycle. Its entry was written at least two cycles earlier.
  assign queue_read_next = result_now ? queue_read + 1'b1 : queue_read;

  always_ff @(posedge clk) begin
    if (stage_valid[4] && stage_final[4]) begin
      head_entry <= queue[queue_read_next];
    end
  end

  assign difference_real = 25'($signed(head_entry[15:0])) - 25'($signed(accumulator_real[39:16]));
  assign difference_imag = 25'($signed(head_entry[31:16])) - 25'($signed(accumulator_imag[39:16]));
  assign result_emit = result_now && active;
  assign result_refund = result_now && !active && (stage_position[5] == 7'd0 || stage_position[5][0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= result_emit;
    end
  end

  always_ff @(posedge clk) begin
    if (result_now) begin
      head_stream <= 4'(4 * LANE) + 4'(stream);
      head_data <= {saturate(difference_imag), saturate(difference_real)};
      head_position <= stage_position[5];
      head_symbol <= symbol;
      head_flags <= {stage_last[5], uncorrected, head_entry[33:32]};
    end
  end

  // OUTPUT CREDITS
  // A beat that was begun and then cut off by a stop is given back when the lane goes idle.
  logic beat_open;
  logic open_refund;

  assign open_refund = state == DRAIN && pipeline_empty && beat_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_open <= 1'b0;
    end else if (open_refund) begin
      beat_open <= 1'b0;
    end else if (result_emit) begin
      beat_open <= stage_position[5][0] && !stage_last[5];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(HEAD_QUEUE_BEATS);
    end else begin
      credits <= credits - CREDIT_BITS'(issue_start && begins_beat) + CREDIT_BITS'(head_beat_taken)
                 + CREDIT_BITS'(result_refund) + CREDIT_BITS'(open_refund);
    end
  end

  // DRAIN AND CONSUME
  assign pipeline_empty = !issue_busy && stage_valid == 6'b0 && fetch_pipe == 3'b0;

  // The head hold frees the bank in the cycle that the lane turns idle, so the lane never sees the head again.
  for (genvar r = 0; r < 4; r++) begin : g_consume
    assign consume[r] = state == DRAIN && pipeline_empty && !aborted && active && stream == 2'(r);
  end

  // CHECKS
  // The checks wait for the first reset, since the flops start at random values. The
  // flag serves the assertions alone, and synthesis drops it.
  logic reset_seen;
  logic tail_word_fresh;                     // the last edge loaded the tail word

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    tail_word_fresh <= tail_word_load;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(tail_take && state != IDLE)) else $error("tail taken by a busy lane");
      assert (!(start_park && (fetch_position != 8'd0 || !pipeline_empty))) else $error("tail parked after a read of its head");
      assert (!(store_enable && store_write && stage_valid[0])) else $error("tail store read and write in one cycle");
      assert (credits <= CREDIT_BITS'(HEAD_QUEUE_BEATS)) else $error("head credits above the queue size");
      assert (!(stage_valid[5] && !stage_final[5]) || (stage_valid[4] && !stage_first[4]))
        else $error("accumulator missed a product of its sample");
      assert (!(|{tail_pick[0][3:0], tail_pick[1][3:0], tail_pick[2][3:0], tail_pick[3][3:0]}) || tail_word_fresh)
        else $error("tail word read after a skipped load");
    end
  end

endmodule
