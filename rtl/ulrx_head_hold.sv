// Head hold of one stream: two banks of up to 128 head samples awaiting correction.
module ulrx_head_hold #(
  parameter int STREAM = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,               // opens the clock gate in scan shift
  input  logic        stream_active,         // from the stream's reader

  // ROTATED SAMPLES OF THIS STREAM'S ENGINE
  input  logic        rotated_valid,
  input  logic [3:0]  rotated_stream,        // global stream number
  input  logic [31:0] rotated_data,
  input  logic [11:0] rotated_position,
  input  logic [7:0]  rotated_symbol,
  input  logic        rotated_head,
  input  logic [3:0]  rotated_flags,         // start, last, realign, down

  // READER CREDITS
  input  logic        head_wait,             // reader holds a head start for want of a bank
  output logic        head_consume,          // strobe, a bank was freed

  // OLDEST HEAD, TO THE CANCELLER
  output logic        oldest_valid,          // a head has started in the oldest bank
  output logic [7:0]  oldest_symbol,         // symbol of the next head to correct, held or not
  output logic [7:0]  oldest_count,          // samples written, 0 to 128
  output logic        oldest_complete,       // its last sample is written
  output logic        oldest_uncorrected,    // the next head leaves without a tail
  output logic        tail_timeout,          // strobe, the oldest head timed out
  input  logic        head_busy,             // a canceller lane owns the oldest head
  input  logic        consume,               // strobe, every sample of the oldest head was read

  // CANCELLER READ PORT
  input  logic        read_valid,
  input  logic [6:0]  read_position,         // in the oldest bank
  output logic        read_accept,           // no write this cycle, the read goes ahead
  output logic [31:0] read_data,             // three cycles after read_accept
  output logic [1:0]  read_flags,            // realign, down; with read_data

  // STATUS
  output logic [1:0]  heads_held
);

  // WRITE DECODE
  logic       write;
  logic       write_start;
  logic [6:0] write_position;
  logic       write_last;
  logic       write_realign;
  logic       write_down;

  assign write = rotated_valid && rotated_head && rotated_stream == 4'(STREAM) && stream_active;
  assign write_position = rotated_position[6:0];
  assign write_start = write && rotated_position == 12'd0;
  assign write_last = rotated_flags[2];
  assign write_realign = rotated_flags[1];
  assign write_down = rotated_flags[0];

  // BANKS
  // The oldest bank holds the next head to correct; a head start takes the other bank when the oldest is in use.
  logic       oldest;
  logic       newest;
  logic       start_bank;
  logic       write_bank;
  logic [1:0] bank_valid;
  logic [1:0] bank_complete;
  logic [1:0] bank_uncorrected;
  logic [7:0] bank_symbol [2];
  logic [7:0] bank_count [2];
  logic       first_pending;                 // no head yet since the stream started
  logic [7:0] next_symbol;                   // symbol of the next head to start
  logic       timeout;

  assign start_bank = bank_valid[oldest] ? !oldest : oldest;
  assign write_bank = write_start ? start_bank : newest;
  assign timeout = head_wait && bank_valid == 2'b11 && !head_busy && !bank_uncorrected[oldest];

  always_ff @(posedge clk) begin
    if (reset || !stream_active) begin
      oldest <= 1'b0;
      newest <= 1'b0;
      bank_valid <= 2'b00;
      bank_uncorrected <= 2'b00;
      first_pending <= 1'b1;
      next_symbol <= 8'd0;
    end else begin
      if (consume && bank_valid[oldest]) begin
        bank_valid[oldest] <= 1'b0;
        oldest <= !oldest;
      end
      if (timeout) begin
        bank_uncorrected[oldest] <= 1'b1;
      end
      if (write_start) begin
        newest <= start_bank;
        bank_valid[start_bank] <= 1'b1;
        bank_uncorrected[start_bank] <= first_pending;
        first_pending <= 1'b0;
        next_symbol <= rotated_symbol + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      bank_count[write_bank] <= {1'b0, write_position} + 8'd1;
      bank_complete[write_bank] <= write_last;
    end
    if (write_start) begin
      bank_symbol[start_bank] <= rotated_symbol;
    end
  end

  assign oldest_valid = bank_valid[oldest];
  assign oldest_symbol = bank_valid[oldest] ? bank_symbol[oldest] : next_symbol;
  assign oldest_count = bank_valid[oldest] ? bank_count[oldest] : 8'd0;
  assign oldest_complete = bank_valid[oldest] && bank_complete[oldest];
  assign oldest_uncorrected = bank_valid[oldest] ? bank_uncorrected[oldest] : first_pending;
  assign heads_held = 2'(bank_valid[0]) + 2'(bank_valid[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_timeout <= 1'b0;
      head_consume <= 1'b0;
    end else begin
      tail_timeout <= timeout && stream_active;
      head_consume <= consume && bank_valid[oldest] && stream_active;
    end
  end

  // SAMPLE FLAGS
  // Each bank keeps the span of its down samples and the positions of its first two realigned
  // samples, the later replaced by any third. With markers 64 or more samples apart a head of 128
  // holds at most two.
  logic [1:0] down_seen;
  logic [6:0] down_first [2];
  logic [6:0] down_last [2];
  logic [1:0] realign_seen;
  logic [1:0] realign_second_seen;
  logic [6:0] realign_position [2];
  logic [6:0] realign_second_position [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      down_seen <= 2'b00;
      realign_seen <= 2'b00;
      realign_second_seen <= 2'b00;
    end else if (write) begin
      if (write_start) begin
        down_seen[write_bank] <= write_down;
        realign_seen[write_bank] <= write_realign;
        realign_second_seen[write_bank] <= 1'b0;
      end else begin
        down_seen[write_bank] <= down_seen[write_bank] || write_down;
        realign_seen[write_bank] <= realign_seen[write_bank] || write_realign;
        realign_second_seen[write_bank] <= realign_second_seen[write_bank] || (write_realign && realign_seen[write_bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write && write_down) begin
      if (write_start || !down_seen[write_bank]) begin
        down_first[write_bank] <= write_position;
      end
      down_last[write_bank] <= write_position;
    end
    if (write && write_realign) begin
      if (write_start || !realign_seen[write_bank]) begin
        realign_position[write_bank] <= write_position;
      end else begin
        realign_second_position[write_bank] <= write_position;
      end
    end
  end

  // MACRO PORT
  // A derotator write takes the cycle; the canceller's read goes ahead only in a cycle without one.
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;
  logic        read_down;
  logic        read_realign;
  logic [1:0]  flags_pipe [2];

  assign read_accept = read_valid && !write;
  assign read_down = down_seen[oldest] && read_position >= down_first[oldest] && read_position <= down_last[oldest];
  assign read_realign = (realign_seen[oldest] && read_position == realign_position[oldest])
                     || (realign_second_seen[oldest] && read_position == realign_second_position[oldest]);

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else begin
      macro_enable <= write || read_valid;
      macro_write <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      macro_address <= {write_bank, write_position};
      macro_write_data <= rotated_data;
    end else begin
      macro_address <= {oldest, read_position};
    end
  end

  ulrx_sram_head u_head_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (macro_enable),
    .write_enable (macro_write),
    .address      (macro_address),
    .write_data   (macro_write_data),
    .read_data    (macro_read_data)
  );

  always_ff @(posedge clk) begin
    flags_pipe[0] <= {read_realign, read_down};
    flags_pipe[1] <= flags_pipe[0];
    read_flags <= flags_pipe[1];
    read_data <= macro_read_data;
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
      assert (!(write_start && stream_active && bank_valid == 2'b11)) else $error("head start with both banks held");
      assert (!(read_valid && !bank_valid[oldest] && stream_active)) else $error("head read with no head held");
    end
  end

endmodule
