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
  input  logic                   release_realign,
  input  logic [15:0]            release_index,

  // READ REQUESTS FROM ALL READERS
  input  logic [NSTREAM-1:0]     read_request,     // held until granted
  input  logic [2*NSTREAM-1:0]   read_antenna,     // antenna of each reader; only ANTENNA is served here
  input  logic [8*NSTREAM-1:0]   read_address,     // word address of each reader

  // READ RESULTS AND RING STATE
  output logic [NSTREAM-1:0]     read_grant,       // one-hot, the cycle the read is at the macro pins
  output logic [NSTREAM-1:0]     read_data_valid,  // two cycles after the grant
  output logic [63:0]            read_data,
  output logic [1:0]             read_down,        // lane down in each sample's vector, with read_data
  output logic [15:0]            next_index,       // index of the next vector; words below it are written
  output logic                   released,         // a vector was released since the core reset
  output logic                   realign_strobe,   // a realigned vector was released
  output logic [15:0]            realign_index     // its index
);

  // SAMPLE PAIRING
  // The even sample waits here for its odd partner, and the pair is written as one word.
  logic [31:0] even_sample;
  logic        even_down;
  logic        write_now;

  assign write_now = release_valid && release_index[0];

  always_ff @(posedge clk) begin
    if (release_valid && !release_index[0]) begin
      even_sample <= release_sample;
      even_down <= release_down;
    end
  end

  // RING STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      next_index <= 16'd0;
      released <= 1'b0;
      realign_strobe <= 1'b0;
    end else begin
      if (release_valid) begin
        next_index <= release_index + 16'd1;
        released <= 1'b1;
      end
      realign_strobe <= release_valid && release_realign;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid && release_realign) begin
      realign_index <= release_index;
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

  // MACRO INPUT REGISTERS
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_data;
  logic [1:0]  macro_down;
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
    if (write_now) begin
      macro_data <= {release_sample, even_sample};
      macro_down <= {release_down, even_down};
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

  // DOWN BITS
  // The macro word has no spare bit, so each vector's down bit is kept in flops beside it, written and
  // read in the macro's own cycle from the same address.
  logic [1:0] down_store [256];
  logic [1:0] down_word;

  always_ff @(posedge clk) begin
    if (macro_enable && macro_write) begin
      down_store[macro_address] <= macro_down;
    end
    down_word <= down_store[macro_address];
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
