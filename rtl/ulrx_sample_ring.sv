// Antenna sample ring: pairs released samples into words and serves the stream readers.
module ulrx_sample_ring #(
  parameter int NSTREAM = 8,
  parameter int ANTENNA = 0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,          // opens the clock gates in scan shift

  // RELEASE FROM DESKEW
  input  logic                   release_valid,
  input  logic [31:0]            release_sample,   // this antenna's sample
  input  logic                   release_down,     // this antenna's lane not running
  input  logic [15:0]            release_index,

  // READ REQUESTS FROM ALL READERS
  input  logic [NSTREAM-1:0]     read_request,     // held until granted
  input  logic [2*NSTREAM-1:0]   read_antenna,     // antenna of each reader; only ANTENNA is served here
  input  logic [8*NSTREAM-1:0]   read_address,     // word address of each reader
  input  logic [NSTREAM-1:0]     read_lap,         // bit 8 of each reader's word index

  // READ RESULTS AND RING STATE
  output logic [NSTREAM-1:0]     read_grant,       // one-hot, the cycle the read is at the macro pins
  output logic [NSTREAM-1:0]     read_data_valid,  // two cycles after the grant
  output logic [63:0]            read_data,
  output logic [1:0]             read_down,        // lane down in each sample's vector, with read_data
  output logic [15:0]            next_index,       // index of the next vector; words below it are written
  output logic                   released          // a vector was released since the core reset
);

  // SAMPLE PAIRING
  // The even sample waits here for its odd partner, and the pair is written as one word.
  logic [31:0] even_sample;
  logic        write_now;

  assign write_now = release_valid && release_index[0];

  always_ff @(posedge clk) begin
    if (release_valid && !release_index[0]) begin
      even_sample <= release_sample;
    end
  end

  // RING STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= 16'd0;
      released <= 1'b0;
    end else begin
      if (release_valid) begin
        next_index <= release_index + 16'd1;
        released <= 1'b1;
      end
    end
  end

  // READ ARBITER
  // The write takes the port first. Readers take turns: those above the last one served come
  // first, then the rest from the bottom. The reader granted in this cycle is masked, because its
  // request falls only in the next cycle.
  logic [NSTREAM-1:0] eligible;
  logic [NSTREAM-1:0] turn_mask;          // readers above the last one served
  logic [NSTREAM-1:0] eligible_in_turn;
  logic [NSTREAM-1:0] choice_in_turn;
  logic [NSTREAM-1:0] choice_from_bottom;
  logic [NSTREAM-1:0] choice;
  logic               choice_found;
  logic [7:0]         choice_address;
  logic               choice_lap;

  always_comb begin
    for (int s = 0; s < NSTREAM; s++) begin
      eligible[s] = read_request[s] && read_antenna[2*s +: 2] == 2'(ANTENNA) && !read_grant[s];
    end
  end

  assign eligible_in_turn = eligible & turn_mask;
  assign choice_in_turn = eligible_in_turn & (~eligible_in_turn + 1'b1);
  assign choice_from_bottom = eligible & (~eligible + 1'b1);
  assign choice = (eligible_in_turn != '0) ? choice_in_turn : choice_from_bottom;
  assign choice_found = eligible != '0;

  always_comb begin
    choice_address = 8'h00;
    for (int s = 0; s < NSTREAM; s++) begin
      choice_address = choice_address | (read_address[8*s +: 8] & {8{choice[s]}});
    end
  end

  assign choice_lap = |(read_lap & choice);

  // MACRO INPUT REGISTERS
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;
  logic        macro_lap;
  logic [63:0] macro_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= 1'b0;
      read_grant <= '0;
      turn_mask <= '0;
    end else begin
      macro_enable <= write_now || choice_found;
      if (write_now) begin
        read_grant <= '0;
      end else begin
        read_grant <= choice;
      end
      if (!write_now && choice_found) begin
        turn_mask <= ~(choice | (choice - 1'b1));
      end
    end
  end

  always_ff @(posedge clk) begin
    macro_write <= write_now;
    if (write_now) begin
      macro_address <= release_index[8:1];
    end else begin
      macro_address <= choice_address;
    end
    macro_lap <= choice_lap;
    if (write_now) begin
      macro_data <= {release_sample, even_sample};
    end
  end

  ulrx_sram_ring u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_data),
    .read_data  (macro_read_data)
  );

  // DOWN STRETCHES
  // The macro word has no spare bit, so the ring keeps its lane's down time as stretches of vectors,
  // from the first down vector to the first running one, by index modulo 1,024. A stretch ends only
  // where the lane rejoins at a marker, so eight cover a reader 448 samples behind with markers 64 or
  // more samples apart, and a new stretch takes the entry of the oldest. A stretch is dropped 512
  // vectors after its end, and one that began 512 vectors ago counts as begun before every vector in
  // the ring, so that no compare spans more than the ring.
  localparam int STRETCHES = 8;

  logic                 lane_down;                     // lane down in the latest vector
  logic [9:0]           stretch_start [STRETCHES];
  logic [9:0]           stretch_stop [STRETCHES];      // first running vector after it
  logic [STRETCHES-1:0] stretch_valid;
  logic [STRETCHES-1:0] stretch_open;                  // lane still down
  logic [STRETCHES-1:0] stretch_long;                  // began 512 or more vectors ago
  logic [2:0]           stretch_next;                  // entry of the next stretch
  logic [2:0]           stretch_latest;
  logic [9:0]           latest_index;                  // latest released vector
  logic                 down_begins;                   // in the cycle after the release
  logic                 down_ends;

  assign stretch_latest = stretch_next - 3'd1;

  always_ff @(posedge clk) begin
    if (release_valid) begin
      latest_index <= release_index[9:0];
    end
  end

  // Entry 0 starts as a stretch that began before the core reset. The entries are written and aged
  // from a copy of the release index, a cycle after the release, to keep them off the release
  // register's fan-out.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_down <= 1'b1;
      down_begins <= 1'b0;
      down_ends <= 1'b0;
      stretch_valid <= STRETCHES'(1);
      stretch_open <= STRETCHES'(1);
      stretch_long <= STRETCHES'(1);
      stretch_next <= 3'd1;
    end else begin
      down_begins <= release_valid && release_down && !lane_down;
      down_ends <= release_valid && !release_down && lane_down;
      for (int k = 0; k < STRETCHES; k++) begin
        if (!stretch_open[k] && latest_index == {!stretch_stop[k][9], stretch_stop[k][8:0]}) begin
          stretch_valid[k] <= 1'b0;
        end
        if (latest_index == {!stretch_start[k][9], stretch_start[k][8:0]}) begin
          stretch_long[k] <= 1'b1;
        end
      end
      if (release_valid) begin
        lane_down <= release_down;
      end
      if (down_ends) begin
        stretch_open[stretch_latest] <= 1'b0;
      end
      if (down_begins) begin
        stretch_valid[stretch_next] <= 1'b1;
        stretch_open[stretch_next] <= 1'b1;
        stretch_long[stretch_next] <= 1'b0;
        stretch_next <= stretch_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (down_begins) begin
      stretch_start[stretch_next] <= latest_index;
    end
    if (down_ends) begin
      stretch_stop[stretch_latest] <= latest_index;
    end
  end

  // DOWN LOOKUP
  // Both samples of the word at the macro pins are tested against every stretch, by word and then
  // by the low bit of its bounds.
  logic [8:0]           query_word;
  logic [STRETCHES-1:0] within_even;
  logic [STRETCHES-1:0] within_odd;
  logic [1:0]           down_word;

  assign query_word = {macro_lap, macro_address};

  for (genvar k = 0; k < STRETCHES; k++) begin : g_stretch
    logic [8:0] from_start;
    logic [8:0] from_stop;
    logic       after_even;
    logic       after_odd;
    logic       before_even;
    logic       before_odd;

    assign from_start = query_word - stretch_start[k][9:1];
    assign from_stop = query_word - stretch_stop[k][9:1];
    assign after_even = stretch_long[k] || !from_start[8] && (from_start != 9'd0 || !stretch_start[k][0]);
    assign after_odd = stretch_long[k] || !from_start[8];
    assign before_even = stretch_open[k] || from_stop[8] || (from_stop == 9'd0 && stretch_stop[k][0]);
    assign before_odd = stretch_open[k] || from_stop[8];
    assign within_even[k] = stretch_valid[k] && after_even && before_even;
    assign within_odd[k] = stretch_valid[k] && after_odd && before_odd;
  end

  always_ff @(posedge clk) begin
    down_word <= {|within_odd, |within_even};
  end

  // READ DATA
  logic [NSTREAM-1:0] grant_delayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_delayed <= '0;
      read_data_valid <= '0;
    end else begin
      grant_delayed <= read_grant;
      read_data_valid <= grant_delayed;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
    read_down <= down_word;
  end

  // The checks wait for the first reset, since the flops start at random values. The
  // flag serves the assertions alone, and synthesis drops it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  // The macro cannot write and read in one cycle, and a read is granted only without a write.
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert ((read_grant & (read_grant - 1'b1)) == '0);
      assert (!(macro_enable && macro_write && (|read_grant)));
    end
  end

endmodule
