// Stream reader: start rule, read index, symbol counter and credits of one stream.
module ulrx_stream_reader #(
  parameter int BODY_CREDITS = 4,    // body-queue samples that the output holds for this stream
  parameter int DRAIN_CYCLES = 32    // wait after a stop, longer than the engine pipeline
) (
  input  logic              clk,
  input  logic              reset,

  // CONFIGURATION
  input  logic              enable,
  input  logic [1:0]        antenna,
  input  logic [7:0]        offset,
  input  logic [11:0]       symbol_length,      // L
  input  logic [7:0]        head_length,        // H

  // RINGS, ALL FOUR
  output logic              read_request,
  output logic [1:0]        read_antenna,
  output logic [7:0]        read_address,
  output logic              read_lap,           // bit 8 of the word index
  input  logic [3:0]        ring_grant,         // this reader's grant bit from each ring
  input  logic [3:0]        ring_data_valid,    // this reader's data valid bit from each ring
  input  logic [4*64-1:0]   ring_data,
  input  logic [4*2-1:0]    ring_down,          // down bits of the read word's two samples
  input  logic [4*16-1:0]   ring_next_index,
  input  logic [3:0]        ring_released,

  // REALIGN LIST
  input  logic [79:0]       realign_list,       // latest eight realign indices, modulo 1,024
  input  logic [3:0]        realign_count,      // realign vectors released, modulo 16

  // SAMPLES TO THE DEROTATOR
  output logic              sample_valid,
  input  logic              sample_ready,
  output logic [31:0]       sample_data,
  output logic [11:0]       sample_position,
  output logic [7:0]        sample_symbol,
  output logic              sample_head,        // position below H
  output logic              sample_last,        // last sample of its head or body
  output logic              sample_down,
  output logic              sample_realign,
  output logic              sample_start,       // first sample after the stream starts

  // CREDITS
  output logic              stream_active,      // stream running; low for DRAIN_CYCLES after a stop
  output logic              head_wait,          // a head start waits for a head-hold bank
  input  logic              head_consume,       // head hold freed a bank
  input  logic [1:0]        body_taken,         // body samples left the output queue
  input  logic              body_dropped,       // derotator dropped a body sample of a stopped stream

  // ERRORS
  output logic              ring_overrun        // strobe, read more than 448 samples behind
);

  localparam int CREDIT_BITS = $clog2(BODY_CREDITS + 1);
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);
  localparam logic [14:0] OVERRUN_WORDS = 15'd224;   // 448 samples

  // STREAM STATE
  logic                   running;
  logic [DRAIN_BITS-1:0]  drain_count;
  logic [1:0]             antenna_current;
  logic [15:0]            index;
  logic [11:0]            position;
  logic [7:0]             symbol;
  logic [11:0]            length_last;        // L - 1 of this symbol
  logic [7:0]             head_last;          // H - 1 of this symbol
  logic [7:0]             offset_current;
  logic [7:0]             offset_next;
  logic [15:0]            symbol_step;        // index step into the next symbol
  logic                   first_pending;
  logic [1:0]             head_credit;
  logic [CREDIT_BITS-1:0] body_credit;

  // RING SELECT
  logic        ring_grant_selected;
  logic        ring_valid_selected;
  logic [63:0] ring_data_selected;
  logic [1:0]  ring_down_selected;
  logic [14:0] ring_next_word;
  logic [7:0]  start_block;          // next vector index over 256
  logic        start_released;

  assign ring_grant_selected = ring_grant[antenna_current];
  assign ring_valid_selected = ring_data_valid[antenna_current];
  assign ring_data_selected = ring_data[64*antenna_current +: 64];
  assign ring_down_selected = ring_down[2*antenna_current +: 2];
  assign start_block = ring_next_index[16*antenna + 8 +: 8];
  assign start_released = ring_released[antenna];

  // START AND STOP
  // A stop drains the derotator before the stream may run again, so that none of the old
  // samples can pass for new ones.
  logic start_now;

  assign start_now = enable && !running;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      drain_count <= '0;
      stream_active <= 1'b0;
    end else begin
      running <= enable;
      if (running && !enable) begin
        drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
      stream_active <= enable && running && drain_count == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      antenna_current <= antenna;
    end
    ring_next_word <= ring_next_index[16*antenna_current + 1 +: 15];
  end

  // WORD STORE
  // Two words, placed by the low bit of the word address: the word of the next sample and
  // the one after it.
  logic [1:0]  entry_valid;
  logic [14:0] entry_word [2];
  logic [63:0] entry_data [2];
  logic [1:0]  entry_down [2];
  logic [14:0] word_needed;
  logic [14:0] word_after;
  logic        have_needed;
  logic        have_after;

  assign word_needed = index[15:1];
  assign word_after = word_needed + 15'd1;
  assign have_needed = entry_valid[word_needed[0]] && entry_word[word_needed[0]] == word_needed;
  assign have_after = entry_valid[word_after[0]] && entry_word[word_after[0]] == word_after;

  // FETCH
  logic        pending;
  logic [14:0] request_word;
  logic [14:0] fetch_word;
  logic [14:0] words_ahead;          // written words from the needed one on
  logic [14:0] words_behind;         // written words from the requested one on
  logic        fetch_wanted;
  logic        fetch_written;
  logic        overrun_check;
  logic        word_filled;

  assign fetch_word = have_needed ? word_after : word_needed;
  assign fetch_wanted = !have_needed || !have_after;
  assign words_ahead = ring_next_word - word_needed;
  assign fetch_written = !words_ahead[14] && (have_needed ? words_ahead > 15'd1 : words_ahead != 15'd0);
  assign words_behind = ring_next_word - request_word;
  assign word_filled = pending && ring_valid_selected;

  assign read_antenna = antenna_current;
  assign read_address = request_word[7:0];
  assign read_lap = request_word[8];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_request <= 1'b0;
      pending <= 1'b0;
      overrun_check <= 1'b0;
      ring_overrun <= 1'b0;
    end else begin
      overrun_check <= 1'b0;
      ring_overrun <= overrun_check && !words_behind[14] && words_behind > OVERRUN_WORDS;
      if (!stream_active) begin
        read_request <= 1'b0;
        pending <= 1'b0;
      end else if (read_request) begin
        if (ring_grant_selected) begin
          read_request <= 1'b0;
          pending <= 1'b1;
        end
      end else if (pending) begin
        if (ring_valid_selected) begin
          pending <= 1'b0;
        end
      end else if (fetch_wanted && fetch_written) begin
        read_request <= 1'b1;
        overrun_check <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_request && !pending) begin
      request_word <= fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 2'b00;
    end else if (!stream_active) begin
      entry_valid <= 2'b00;
    end else if (word_filled) begin
      entry_valid[request_word[0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (word_filled) begin
      entry_word[request_word[0]] <= request_word;
      entry_data[request_word[0]] <= ring_data_selected;
      entry_down[request_word[0]] <= ring_down_selected;
    end
  end

  // ISSUE
  // The tests on the next sample are registered. A cycle in which the index, the position or a
  // word changes is followed by one without issue, so that the registered tests are never stale.
  logic        next_present;
  logic        next_head;
  logic        next_head_last;
  logic        next_symbol_start;
  logic        next_symbol_end;
  logic        settling;
  logic        credit_ok;
  logic        output_free;
  logic        issue;
  logic        next_realign;
  logic        realign_passed;
  logic        realign_lost;

  always_ff @(posedge clk) begin
    next_present <= have_needed;
    next_head <= position <= {4'd0, head_last};
    next_head_last <= position == {4'd0, head_last};
    next_symbol_start <= position == 12'd0;
    next_symbol_end <= position == length_last;
  end


  always_ff @(posedge clk) begin
    if (reset) begin
      settling <= 1'b1;
    end else begin
      settling <= issue || word_filled || start_now || realign_passed || realign_lost;
    end
  end

  assign credit_ok = next_head ? (!next_symbol_start || head_credit != 2'd0) : body_credit != '0;
  assign output_free = !sample_valid || sample_ready;
  assign issue = stream_active && next_present && !settling && output_free && credit_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      sample_valid <= 1'b0;
    end else if (!stream_active) begin
      sample_valid <= 1'b0;
    end else if (output_free) begin
      sample_valid <= issue;
    end
  end

  // The sample registers load whenever the output is free; sample_valid says whether they hold a sample.
  always_ff @(posedge clk) begin
    if (output_free) begin
      sample_data <= index[0] ? entry_data[word_needed[0]][63:32] : entry_data[word_needed[0]][31:0];
      sample_position <= position;
      sample_symbol <= symbol;
      sample_head <= next_head;
      sample_last <= next_symbol_end || next_head_last;
      sample_down <= entry_down[word_needed[0]][index[0]];
    end
  end

  // SYMBOL COUNT AND READ INDEX
  // OFFSET, L and H are taken at every symbol start, so the index moves by the change of OFFSET.
  always_ff @(posedge clk) begin
    offset_next <= offset;
    symbol_step <= 16'd1 + {8'd0, offset} - {8'd0, offset_current};
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      index <= start_released ? {start_block + 8'd1, offset} : {8'd0, offset};
      position <= 12'd0;
      symbol <= 8'd0;
      length_last <= symbol_length - 12'd1;
      head_last <= head_length - 8'd1;
      offset_current <= offset;
    end else if (issue) begin
      if (next_symbol_end) begin
        index <= index + symbol_step;
        position <= 12'd0;
        symbol <= symbol + 8'd1;
        length_last <= symbol_length - 12'd1;
        head_last <= head_length - 8'd1;
        offset_current <= offset_next;
      end else begin
        index <= index + 16'd1;
        position <= position + 12'd1;
      end
    end
  end

  // REALIGN LIST POSITION
  // The realign vectors from the stream's own count up to the list's count are those that it has not
  // yet read up to, oldest first. The first sample at or after the oldest is flagged and takes it. A
  // sample that jumps past several at a symbol start takes them all, so the others are dropped in the
  // cycles after it, each of which holds the issue. A ninth overwrites the oldest in the list, which
  // is dropped unflagged. Every distance compared here is below the ring's 512 vectors, so indices
  // modulo 1,024 suffice.
  logic [3:0] realign_read;            // realigns taken or dropped, modulo 16
  logic [3:0] realign_ahead;
  logic       realign_held;
  logic [9:0] realign_from;            // oldest held
  logic [9:0] realign_taken;           // index of the last flagged sample
  logic       realign_sweep;           // dropping the realigns that it passed
  logic [9:0] index_past;              // index beyond the oldest
  logic [9:0] taken_past;              // last flagged index beyond the oldest
  logic       realign_pop;

  assign realign_ahead = realign_count - realign_read;
  assign realign_held = realign_ahead != 4'd0;
  assign realign_lost = realign_ahead > 4'd8;
  assign realign_from = realign_list[10*realign_read[2:0] +: 10];
  assign index_past = index[9:0] - realign_from;
  assign taken_past = realign_taken - realign_from;
  assign realign_passed = realign_held && !realign_lost && realign_sweep && !taken_past[9];
  assign realign_pop = realign_lost || realign_passed || issue && next_realign;

  always_ff @(posedge clk) begin
    next_realign <= realign_held && !realign_lost && !realign_passed && !index_past[9];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      realign_read <= 4'd0;
      realign_sweep <= 1'b0;
    end else if (start_now) begin
      realign_read <= realign_count;
      realign_sweep <= 1'b0;
    end else begin
      if (realign_pop) begin
        realign_read <= realign_read + 4'd1;
      end
      if (issue && next_realign) begin
        realign_sweep <= 1'b1;
      end else if (!realign_passed) begin
        realign_sweep <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && next_realign) begin
      realign_taken <= index[9:0];
    end
  end

  // START AND REALIGN FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      first_pending <= 1'b0;
      sample_start <= 1'b0;
      sample_realign <= 1'b0;
    end else begin
      if (start_now) begin
        first_pending <= 1'b1;
      end else if (issue) begin
        first_pending <= 1'b0;
      end

      if (issue) begin
        sample_start <= first_pending;
        sample_realign <= next_realign;
      end
    end
  end

  // CREDITS
  // Both head banks are free while the stream is stopped, because the head hold drops its heads.
  logic head_taken;
  logic body_issued;

  logic body_unsent;

  assign head_taken = issue && next_symbol_start;
  assign body_issued = issue && !next_head;

  // A body sample still waiting for its derotator slot when the stream stops is dropped here,
  // so its credit comes back here too; one that the derotator took comes back as body_dropped.
  assign body_unsent = sample_valid && !sample_ready && !stream_active && !sample_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_credit <= 2'd2;
      body_credit <= CREDIT_BITS'(BODY_CREDITS);
      head_wait <= 1'b0;
    end else begin
      if (!stream_active) begin
        head_credit <= 2'd2;
      end else begin
        head_credit <= head_credit - 2'(head_taken) + 2'(head_consume);
      end
      body_credit <= body_credit - CREDIT_BITS'(body_issued) + CREDIT_BITS'(body_taken) + CREDIT_BITS'(body_dropped)
                     + CREDIT_BITS'(body_unsent);
      head_wait <= stream_active && next_present && next_symbol_start && head_credit == 2'd0;
    end
  end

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
      assert (head_credit <= 2'd2);
      assert (body_credit <= CREDIT_BITS'(BODY_CREDITS));
    end
  end

endmodule
