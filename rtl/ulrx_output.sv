// Stream output: beat queues, priority arbiter and the registered valid/ready port.
module ulrx_output #(
  parameter int NSTREAM = 8,
  parameter int NLANE = (NSTREAM + 3) / 4,
  parameter int NENGINE = (NSTREAM + 3) / 4,
  parameter int HEAD_QUEUE_BEATS = 4,           // head beats held for each canceller lane
  parameter int BODY_QUEUE_BEATS = 2            // body beats held for each stream
) (
  input  logic                   clk,
  input  logic                   reset,

  // ROTATED SAMPLES FROM THE ENGINES, ONE SLICE AN ENGINE
  input  logic [NENGINE-1:0]     rotated_valid,
  input  logic [NENGINE*4-1:0]   rotated_stream,
  input  logic [NENGINE*32-1:0]  rotated_data,
  input  logic [NENGINE*12-1:0]  rotated_position,
  input  logic [NENGINE*8-1:0]   rotated_symbol,
  input  logic [NENGINE-1:0]     rotated_head,
  input  logic [NENGINE*4-1:0]   rotated_flags,  // start, last, realign, down

  // STREAMS RUNNING, AND BODY CREDITS: TWO SAMPLES A BODY BEAT, ONE FOR A DROPPED HALF PAIR
  input  logic [NSTREAM-1:0]     stream_active,
  output logic [NSTREAM*2-1:0]   body_taken,

  // CORRECTED HEAD SAMPLES, ONE SLICE A LANE
  input  logic [NLANE-1:0]       head_valid,
  input  logic [NLANE*4-1:0]     head_stream,
  input  logic [NLANE*32-1:0]    head_data,
  input  logic [NLANE*7-1:0]     head_position,
  input  logic [NLANE*8-1:0]     head_symbol,
  input  logic [NLANE*4-1:0]     head_flags,     // last, uncorrected, realign, down
  output logic [NLANE-1:0]       head_beat_taken,

  // STREAM OUTPUT PORT
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [63:0]            out_data,
  output logic [11:0]            out_tag
);

  localparam int HEAD_BITS = HEAD_QUEUE_BEATS > 1 ? $clog2(HEAD_QUEUE_BEATS) : 1;
  localparam int BODY_BITS = BODY_QUEUE_BEATS > 1 ? $clog2(BODY_QUEUE_BEATS) : 1;
  localparam int STREAM_BITS = NSTREAM > 1 ? $clog2(NSTREAM) : 1;
  localparam int LANE_BITS = NLANE > 1 ? $clog2(NLANE) : 1;
  localparam int STREAM_SLOTS = 2 ** STREAM_BITS;
  localparam int LANE_SLOTS = 2 ** LANE_BITS;

  // Tag fields: 11:10 symbol, 9 realign, 8 uncorrected, 7 down, 6 first, 5 single, 4 head, 3:0 stream.

  // ROUND ROBIN
  function automatic logic [STREAM_BITS-1:0] pick_stream(input logic [NSTREAM-1:0] request,
                                                         input logic [STREAM_BITS-1:0] pointer);
    logic [STREAM_BITS-1:0] choice;
    choice = pointer;
    for (int i = NSTREAM - 1; i >= 0; i--) begin
      if (request[(32'(pointer) + i) % NSTREAM]) begin
        choice = STREAM_BITS'((32'(pointer) + i) % NSTREAM);
      end
    end
    return choice;
  endfunction

  function automatic logic [LANE_BITS-1:0] pick_lane(input logic [NLANE-1:0] request,
                                                     input logic [LANE_BITS-1:0] pointer);
    logic [LANE_BITS-1:0] choice;
    choice = pointer;
    for (int i = NLANE - 1; i >= 0; i--) begin
      if (request[(32'(pointer) + i) % NLANE]) begin
        choice = LANE_BITS'((32'(pointer) + i) % NLANE);
      end
    end
    return choice;
  endfunction

  // ARBITER SIGNALS
  logic                   skid_valid;
  logic                   issue;
  logic                   grant_head;
  logic                   grant_body;
  logic [LANE_BITS-1:0]   grant_lane;
  logic [STREAM_BITS-1:0] grant_stream;
  logic [LANE_BITS-1:0]   head_pointer;
  logic [STREAM_BITS-1:0] body_pointer;
  logic [63:0]            new_data;
  logic [11:0]            new_tag;

  // The checks wait for the first reset, since the flops start at random values. The
  // flag serves the assertions alone, and synthesis drops it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // BODY QUEUES
  // Body samples come in pairs, the even position first; a pair is one queue entry. A pair is flagged
  // down if either sample is, and in ulrx if its first sample is, as the interface states for each block.
  // An even sample whose odd partner the derotator dropped at a stop is a half pair: it is dropped once
  // the stream is stopped, and its credit goes back with body_taken.
  localparam bit SECOND_SAMPLE_DOWN = NLANE > 2;

  logic [NSTREAM-1:0] body_request;
  logic [63:0]        body_front_data [STREAM_SLOTS];
  logic [11:0]        body_front_tag [STREAM_SLOTS];

  for (genvar s = 0; s < NSTREAM; s++) begin : g_body
    localparam int ENGINE = s / 4;

    logic                 sample_in;
    logic                 body_in;
    logic                 head_seen;
    logic [63:0]          entry_data [BODY_QUEUE_BEATS];
    logic [4:0]           entry_tag [BODY_QUEUE_BEATS];   // symbol, realign, down, first
    logic [BODY_BITS-1:0] write_pointer;
    logic [BODY_BITS-1:0] read_pointer;
    logic [BODY_BITS:0]   fill;
    logic                 odd;
    logic                 pop;
    logic                 half;                   // an even sample waits for its partner
    logic                 half_drop;
    logic [1:0]           flags;                  // realign, down

    assign sample_in = rotated_valid[ENGINE] && rotated_stream[4*ENGINE +: 4] == 4'(s);
    assign body_in = sample_in && !rotated_head[ENGINE] && fill != (BODY_BITS+1)'(BODY_QUEUE_BEATS);
    assign odd = rotated_position[12*ENGINE];
    assign flags = rotated_flags[4*ENGINE +: 2];
    assign pop = issue && grant_body && grant_stream == STREAM_BITS'(s);
    assign half_drop = half && !stream_active[s] && !body_in;

    always_ff @(posedge clk) begin
      if (reset) begin
        head_seen <= 1'b0;
      end else if (sample_in) begin
        head_seen <= rotated_head[ENGINE];
      end
    end

    always_ff @(posedge clk) begin
      if (body_in) begin
        if (odd) begin
          entry_data[write_pointer][63:32] <= rotated_data[32*ENGINE +: 32];
          entry_tag[write_pointer][2] <= entry_tag[write_pointer][2] || flags[1];
          if (SECOND_SAMPLE_DOWN) begin
            entry_tag[write_pointer][1] <= entry_tag[write_pointer][1] || flags[0];
          end
        end else begin
          entry_data[write_pointer][31:0] <= rotated_data[32*ENGINE +: 32];
          entry_tag[write_pointer] <= {rotated_symbol[8*ENGINE +: 2], flags[1], flags[0], head_seen};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        if (body_in && odd) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        fill <= fill + (BODY_BITS+1)'(body_in && odd) - (BODY_BITS+1)'(pop);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        half <= 1'b0;
      end else if (body_in) begin
        half <= !odd;
      end else if (half_drop) begin
        half <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        body_taken[2*s +: 2] <= 2'd0;
      end else begin
        body_taken[2*s +: 2] <= (pop ? 2'd2 : 2'd0) + (half_drop ? 2'd1 : 2'd0);
      end
    end

    assign body_request[s] = fill != '0;
    assign body_front_data[s] = entry_data[read_pointer];
    assign body_front_tag[s] = {entry_tag[read_pointer][4:3], entry_tag[read_pointer][2], 1'b0,
                                entry_tag[read_pointer][1], entry_tag[read_pointer][0], 2'b00, 4'(s)};

    always_ff @(posedge clk) begin
      if (!reset && reset_seen) begin
        assert (!(sample_in && !rotated_head[ENGINE] && !body_in)) else $error("body queue overflow");
      end
    end
  end

  // HEAD QUEUES
  // Sample 0 and the last sample leave alone, the rest in pairs. A beat completed in this cycle can go
  // straight to the port, so a head's first beat waits for no queue.
  logic [NLANE-1:0] head_request;
  logic [NLANE-1:0] first_request;
  logic [63:0]      head_front_data [LANE_SLOTS];
  logic [11:0]      head_front_tag [LANE_SLOTS];

  for (genvar l = 0; l < NLANE; l++) begin : g_head
    logic                 last;
    logic                 single;
    logic [6:0]           position;
    logic [31:0]          sample;
    logic                 pending_valid;
    logic [31:0]          pending_data;
    logic                 pending_down;
    logic                 pending_realign;
    logic                 arrival_valid;
    logic [63:0]          arrival_data;
    logic [11:0]          arrival_tag;
    logic [63:0]          entry_data [HEAD_QUEUE_BEATS];
    logic [11:0]          entry_tag [HEAD_QUEUE_BEATS];
    logic [HEAD_BITS-1:0] write_pointer;
    logic [HEAD_BITS-1:0] read_pointer;
    logic [HEAD_BITS:0]   fill;
    logic                 granted;
    logic                 push;
    logic                 pop;

    assign last = head_flags[4*l + 3];
    assign position = head_position[7*l +: 7];
    assign sample = head_data[32*l +: 32];
    assign single = position == 7'd0 || (position[0] && last);
    assign arrival_valid = head_valid[l] && (single || (!position[0] && pending_valid));
    assign arrival_data = single ? {32'h0, sample} : {sample, pending_data};
    assign arrival_tag = {head_symbol[8*l +: 2],
                          single ? head_flags[4*l + 1] : pending_realign || head_flags[4*l + 1],
                          head_flags[4*l + 2],
                          single ? head_flags[4*l] : pending_down,
                          position == 7'd0, single, 1'b1, head_stream[4*l +: 4]};

    always_ff @(posedge clk) begin
      if (reset) begin
        pending_valid <= 1'b0;
      end else if (head_valid[l]) begin
        pending_valid <= position[0] && !last;
      end
    end

    always_ff @(posedge clk) begin
      if (head_valid[l]) begin
        pending_data <= sample;
        pending_down <= head_flags[4*l];
        pending_realign <= head_flags[4*l + 1];
      end
    end

    assign granted = issue && grant_head && grant_lane == LANE_BITS'(l);
    assign pop = granted && fill != '0;
    assign push = arrival_valid && !(granted && fill == '0);

    always_ff @(posedge clk) begin
      if (push) begin
        entry_data[write_pointer] <= arrival_data;
        entry_tag[write_pointer] <= arrival_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
        head_beat_taken[l] <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        fill <= fill + (HEAD_BITS+1)'(push) - (HEAD_BITS+1)'(pop);
        head_beat_taken[l] <= granted;
      end
    end

    assign head_request[l] = fill != '0 || arrival_valid;
    assign head_front_data[l] = fill != '0 ? entry_data[read_pointer] : arrival_data;
    assign head_front_tag[l] = fill != '0 ? entry_tag[read_pointer] : arrival_tag;
    assign first_request[l] = head_request[l] && head_front_tag[l][6];

    always_ff @(posedge clk) begin
      if (!reset && reset_seen) begin
        assert (!(push && !pop && fill == (HEAD_BITS+1)'(HEAD_QUEUE_BEATS))) else $error("head queue overflow");
      end
    end
  end

  // SPARE ENTRIES
  // The grant indices are as wide as a power of two, so the fronts have an entry for every index. The
  // entries past the last stream and lane are never granted and read as zero.
  for (genvar s = NSTREAM; s < STREAM_SLOTS; s++) begin : g_spare_stream
    assign body_front_data[s] = '0;
    assign body_front_tag[s] = '0;
  end

  for (genvar l = NLANE; l < LANE_SLOTS; l++) begin : g_spare_lane
    assign head_front_data[l] = '0;
    assign head_front_tag[l] = '0;
  end

  // ARBITER
  // A head's first beat goes before every other beat, then other head beats, then body beats.
  assign issue = !skid_valid && (|head_request || |body_request);
  assign grant_head = |head_request;
  assign grant_body = !grant_head;

  // With three lanes or more, two uncorrected first beats can hold a corrected one past the turnaround
  // bound, so the first beat of a corrected head ranks above them. Tails end at least 66 cycles apart,
  // so at most one such beat waits.
  if (NLANE > 2) begin : g_corrected_rank
    logic [NLANE-1:0] corrected_request;

    for (genvar l = 0; l < NLANE; l++) begin : g_corrected
      assign corrected_request[l] = first_request[l] && !head_front_tag[l][8];
    end

    always_comb begin
      if (|corrected_request) begin
        grant_lane = pick_lane(corrected_request, head_pointer);
      end else if (|first_request) begin
        grant_lane = pick_lane(first_request, head_pointer);
      end else begin
        grant_lane = pick_lane(head_request, head_pointer);
      end
    end
  end else begin : g_first_rank
    assign grant_lane = |first_request ? pick_lane(first_request, head_pointer) : pick_lane(head_request, head_pointer);
  end

  assign grant_stream = pick_stream(body_request, body_pointer);
  assign new_data = grant_head ? head_front_data[grant_lane] : body_front_data[grant_stream];
  assign new_tag = grant_head ? head_front_tag[grant_lane] : body_front_tag[grant_stream];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= '0;
      body_pointer <= '0;
    end else if (issue) begin
      if (grant_head) begin
        head_pointer <= LANE_BITS'((32'(grant_lane) + 1) % NLANE);
      end else begin
        body_pointer <= STREAM_BITS'((32'(grant_stream) + 1) % NSTREAM);
      end
    end
  end

  // PORT REGISTER
  // The skid register takes the beat chosen in a cycle in which out_ready holds the port, so the
  // arbiter never looks at out_ready.
  logic        transfer;
  logic [63:0] skid_data;
  logic [11:0] skid_tag;

  assign transfer = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || transfer) begin
      out_valid <= skid_valid || issue;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || transfer) begin
      out_data <= skid_valid ? skid_data : new_data;
      out_tag <= skid_valid ? skid_tag : new_tag;
    end else if (issue) begin
      skid_data <= new_data;
      skid_tag <= new_tag;
    end
  end

endmodule
