// Elastic-buffer read sides, lane states, watchdog and the common release of the four lanes.
module ulrx_deskew (
  input  logic             clk,
  input  logic             reset,

  // LANE SIDE
  input  logic [3:0][5:0]  write_gray,            // lane clocks, words written
  input  logic [3:0]       lane_ready,            // lane clocks, write side out of reset
  input  logic [3:0]       request_seen,          // lane clocks, reset request passed by the lane's synchronizer
  output logic [3:0]       reset_request,         // to the lanes' reset synchronizers
  output logic [3:0]       read_enable,           // also opens the read clock
  output logic [3:0][4:0]  read_address,
  input  logic [3:0][45:0] read_data,             // one cycle after the read

  // RELEASE
  output logic             release_valid,
  output logic [3:0][31:0] release_sample,
  output logic [3:0]       release_down,          // lane not running, sample is zero
  output logic             release_realign,       // first vector after a stop or a join
  output logic [15:0]      release_index,
  output logic [79:0]      realign_list,          // latest eight realign indices, modulo 1,024
  output logic [3:0]       realign_count,         // realign vectors released, modulo 16

  // STATUS
  output logic [3:0]       lane_running,
  output logic [3:0]       lane_joining,
  output logic             lanes_released,        // a release since the core reset
  output logic [3:0]       lane_buffer_error,     // strobe, overflow
  output logic [3:0]       lane_underflow_error,  // strobe
  output logic [3:0]       lane_watchdog_error,   // strobe
  output logic [3:0]       lane_alignment_error   // strobe
);

  localparam logic [2:0] DOWN_CLEAR   = 3'd0;    // waiting for request_seen low
  localparam logic [2:0] DOWN_REQUEST = 3'd1;    // request held until request_seen stays high
  localparam logic [2:0] DOWN_WAIT    = 3'd2;    // request dropped, waiting for ready to rise
  localparam logic [2:0] JOINING      = 3'd3;
  localparam logic [2:0] RUNNING      = 3'd4;

  // A lane's synchronizer and request_seen can show power-up contents for three lane
  // edges after its clock starts. Holding the request for 32 core cycles (3.7 lane
  // periods) after request_seen rises lets every later value come from the request.
  localparam logic [4:0] HOLD_LAST    = 5'd31;

  // A joining lane that holds its marker with this many words behind it
  // holds a marker that the running lanes have already passed.
  localparam logic [5:0] STALE_FILL   = 6'd20;
  localparam int         FILLER_GAP   = 9;

  // SYNCHRONIZERS
  logic [3:0][5:0] pointer_gray;
  logic [3:0]      ready_level;
  logic [3:0]      seen_level;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    ulrx_sync #(
      .WIDTH (6)
    ) u_pointer_sync (
      .clk (clk),
      .d   (write_gray[lane]),
      .q   (pointer_gray[lane])
    );

    ulrx_sync #(
      .WIDTH (1)
    ) u_ready_sync (
      .clk (clk),
      .d   (lane_ready[lane]),
      .q   (ready_level[lane])
    );

    ulrx_sync #(
      .WIDTH (1)
    ) u_seen_sync (
      .clk (clk),
      .d   (request_seen[lane]),
      .q   (seen_level[lane])
    );
  end

  // LANE REGISTERS
  logic [3:0][2:0]  state;
  logic [3:0][4:0]  hold_count;
  logic [3:0][8:0]  read_count;         // words taken; also the expected sequence number
  logic [3:0][5:0]  gray_previous;
  logic [3:0][4:0]  idle_count;
  logic [3:0]       macro_valid;        // the macro's output holds the word at read_count, written
  logic [3:0]       head_current;       // head_word is the word at read_count
  logic [3:0][45:0] head_word;
  logic [3:0]       overflow_flag;
  logic [3:0]       stale_flag;

  // POINTER COMPARE
  logic [3:0][5:0] write_pointer;
  logic [3:0][5:0] fill;
  logic [3:0]      written;
  logic [3:0]      moved;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        write_pointer[lane][bit_index] = ^(pointer_gray[lane] >> bit_index);
      end
      fill[lane]    = write_pointer[lane] - read_count[lane][5:0];
      written[lane] = write_pointer[lane] != read_count[lane][5:0];
      moved[lane]   = pointer_gray[lane] != gray_previous[lane];
    end
  end

  // HEAD CLASSIFICATION
  logic [3:0] up;
  logic [3:0] running;
  logic [3:0] joining;
  logic [3:0] marker;
  logic [3:0] sample;
  logic [3:0] sequence_error;
  logic [3:0] sequence_behind;          // head word older than expected, read before written
  logic [3:0] watchdog_fault;
  logic [3:0] fault;
  logic [3:0] live;                     // running and not failing this cycle
  logic [3:0] holding;                  // joining, with a fresh marker at its head
  logic [3:0] dropping;                 // joining, head word to be dropped

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      running[lane]        = state[lane] == RUNNING;
      joining[lane]        = state[lane] == JOINING;
      up[lane]             = running[lane] || joining[lane];
      sequence_error[lane] = head_current[lane] && head_word[lane][45:37] != read_count[lane];
      sequence_behind[lane] = sequence_error[lane] && 9'(head_word[lane][45:37] - read_count[lane]) >= 9'd256;
      marker[lane]         = head_current[lane] && !sequence_error[lane] && head_word[lane][36];
      sample[lane]         = head_current[lane] && !sequence_error[lane] && !head_word[lane][36];
      watchdog_fault[lane] = running[lane] && !moved[lane] && idle_count[lane] == 5'd31;
      fault[lane]          = up[lane] && (!ready_level[lane] || overflow_flag[lane] || sequence_error[lane])
                             || watchdog_fault[lane];
      live[lane]           = running[lane] && !fault[lane];
      holding[lane]        = joining[lane] && !fault[lane] && marker[lane] && !stale_flag[lane];
      dropping[lane]       = joining[lane] && !fault[lane] && (sample[lane] || marker[lane] && stale_flag[lane]);
    end
  end

  // RELEASE DECISION
  // With lanes running, a marker event needs every running lane at its
  // marker. With none running, a joining lane holding its marker starts it.
  logic [6:0] stop_count;
  logic       any_running;
  logic       any_running_sample;
  logic       all_running_marker;
  logic       all_running_sample;
  logic       at_marker;
  logic       joining_pending;
  logic       marker_release;
  logic       marker_wait;
  logic       vector_release;
  logic [3:0] alignment_fault;

  always_comb begin
    any_running        = |live;
    any_running_sample = |(live & sample);
    all_running_marker = &(~live | marker);
    all_running_sample = &(~live | sample);
    at_marker          = any_running ? all_running_marker : |holding;
    joining_pending    = |(joining & ~holding);
    marker_release     = at_marker && (!joining_pending || stop_count == 7'd127);
    marker_wait        = at_marker && !marker_release;
    vector_release     = any_running && all_running_sample;
    alignment_fault    = live & marker & {4{any_running_sample}};
  end

  // FILLER
  // Once released, the streams keep their timing with zero vectors while no
  // lane runs.
  logic       released_once;
  logic [3:0] filler_count;
  logic       filler_release;

  assign filler_release = released_once && !any_running && filler_count == 4'(FILLER_GAP - 1);

  // TAKE
  logic [3:0] take;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      take[lane] = live[lane] && (vector_release || marker_release)
                   || holding[lane] && marker_release
                   || dropping[lane];
    end
  end

  // LANE STATE
  logic [3:0][2:0] state_next;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      state_next[lane] = state[lane];
      case (state[lane])
        DOWN_CLEAR: begin
          if (!seen_level[lane]) begin
            state_next[lane] = DOWN_REQUEST;
          end
        end
        DOWN_REQUEST: begin
          if (seen_level[lane] && hold_count[lane] == HOLD_LAST) begin
            state_next[lane] = DOWN_WAIT;
          end
        end
        DOWN_WAIT: begin
          if (ready_level[lane]) begin
            state_next[lane] = JOINING;
          end
        end
        JOINING: begin
          if (fault[lane]) begin
            state_next[lane] = DOWN_CLEAR;
          end else if (holding[lane] && marker_release) begin
            state_next[lane] = RUNNING;
          end
        end
        RUNNING: begin
          if (fault[lane] || alignment_fault[lane]) begin
            state_next[lane] = DOWN_CLEAR;
          end
        end
        default: begin
          state_next[lane] = DOWN_CLEAR;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (reset) begin
        state[lane]         <= DOWN_CLEAR;
        reset_request[lane] <= 1'b0;
        hold_count[lane]    <= '0;
        read_count[lane]    <= '0;
        macro_valid[lane]   <= 1'b0;
        head_current[lane]  <= 1'b0;
        idle_count[lane]    <= '0;
        overflow_flag[lane] <= 1'b0;
        stale_flag[lane]    <= 1'b0;
      end else begin
        state[lane]         <= state_next[lane];
        reset_request[lane] <= state_next[lane] == DOWN_REQUEST;

        if (state[lane] == DOWN_REQUEST && seen_level[lane]) begin
          hold_count[lane] <= hold_count[lane] + 5'd1;
        end else begin
          hold_count[lane] <= '0;
        end

        // The read pointer stays frozen while down and restarts with
        // the write side on its rising ready.
        if (state[lane] == DOWN_WAIT) begin
          read_count[lane] <= '0;
        end else if (take[lane]) begin
          read_count[lane] <= read_count[lane] + 9'd1;
        end

        // The macro keeps its output between reads. A take or a restart
        // voids the word that it holds.
        macro_valid[lane]  <= up[lane] && written[lane] && !take[lane];
        head_current[lane] <= macro_valid[lane] && !take[lane] && state[lane] != DOWN_WAIT;

        if (!running[lane] || moved[lane]) begin
          idle_count[lane] <= '0;
        end else begin
          idle_count[lane] <= idle_count[lane] + 5'd1;
        end

        overflow_flag[lane] <= up[lane] && fill[lane] > 6'd32;
        stale_flag[lane]    <= joining[lane] && fill[lane] >= STALE_FILL;
      end
    end
  end

  always_ff @(posedge clk) begin
    gray_previous <= pointer_gray;
    head_word     <= read_data;
  end

  // ON-DEMAND READ
  // The read is formed in the cycle from registers, so that a word is read at the edge after
  // the synchronized pointer first shows it written, and a release does not move.
  assign read_enable = up & written & ~macro_valid;

  assign read_address[0] = read_count[0][4:0];
  assign read_address[1] = read_count[1][4:0];
  assign read_address[2] = read_count[2][4:0];
  assign read_address[3] = read_count[3][4:0];

  // STOP, FILLER AND INDEX
  logic        realign_pending;
  logic [15:0] next_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      stop_count      <= '0;
      released_once   <= 1'b0;
      realign_pending <= 1'b0;
      filler_count    <= '0;
      next_index      <= '0;
      release_valid   <= 1'b0;
    end else begin
      if (marker_wait) begin
        stop_count <= stop_count + 7'd1;
      end else begin
        stop_count <= '0;
      end

      if (marker_release) begin
        released_once <= 1'b1;
      end

      if (marker_release && (|holding || stop_count != '0)) begin
        realign_pending <= 1'b1;
      end else if (vector_release || filler_release) begin
        realign_pending <= 1'b0;
      end

      if (any_running || !released_once || filler_release) begin
        filler_count <= '0;
      end else begin
        filler_count <= filler_count + 4'd1;
      end

      if (vector_release || filler_release) begin
        next_index <= next_index + 16'd1;
      end

      release_valid <= vector_release || filler_release;
    end
  end

  // RELEASE REGISTER
  // Loaded every cycle; the rings take it only with release_valid.
  always_ff @(posedge clk) begin
    release_index   <= next_index;
    release_realign <= realign_pending && vector_release;
    release_down    <= ~live;
    for (int lane = 0; lane < 4; lane++) begin
      release_sample[lane] <= live[lane] ? head_word[lane][31:0] : 32'd0;
    end
  end

  // REALIGN LIST
  // Each stream reader works through this list from its own count.
  always_ff @(posedge clk) begin
    if (reset) begin
      realign_count <= 4'd0;
    end else if (release_valid && release_realign) begin
      realign_count <= realign_count + 4'd1;
    end
  end

  // Each entry is written through a constant slice. A variable part-select here reads as a shift by a
  // negative amount, which the sign-off command's mutant model evaluates wrongly for every entry but 0.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (release_valid && release_realign && realign_count[2:0] == 3'(entry)) begin
        realign_list[10*entry +: 10] <= release_index[9:0];
      end
    end
  end

  // STATUS AND ERRORS
  // A lane that has dropped ready goes down by its own reset, which sets no error.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_buffer_error    <= '0;
      lane_underflow_error <= '0;
      lane_watchdog_error  <= '0;
      lane_alignment_error <= '0;
    end else begin
      lane_buffer_error    <= up & ready_level & (overflow_flag | sequence_error & ~sequence_behind);
      lane_underflow_error <= up & ready_level & sequence_behind;
      lane_watchdog_error  <= watchdog_fault;
      lane_alignment_error <= alignment_fault;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_running[lane] = state[lane] == RUNNING;
      lane_joining[lane] = state[lane] == JOINING;
    end
  end

  assign lanes_released = released_once;

  // DESKEW BOUND
  // Once every up lane holds a marker at its head, the lanes are released in
  // that cycle. With the two-cycle head read this keeps the core part of the
  // deskew latency to three cycles after the synchronized pointer.
  logic all_up_marker;

  assign all_up_marker = |up && &(~up | marker) && !(|(up & fault)) && !(|(joining & stale_flag));

  // READ CHECK
  // A copy of what the macro's output and head_word hold: the read pointer at the last read, and
  // whether the synchronized pointer then showed that word written. Only the assertion reads it.
  logic [3:0][8:0] read_shadow_count;
  logic [3:0]      read_shadow_written;
  logic [3:0][8:0] head_shadow_count;
  logic [3:0]      head_shadow_written;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (read_enable[lane]) begin
        read_shadow_count[lane]   <= read_count[lane];
        read_shadow_written[lane] <= written[lane];
      end
    end
    head_shadow_count   <= read_shadow_count;
    head_shadow_written <= read_shadow_written;
  end

  // The checks wait for the first reset, since the flops start at random values. The flag serves
  // the assertions alone, and synthesis drops it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!all_up_marker || marker_release);
      assert (!(vector_release && marker_release));
      for (int lane = 0; lane < 4; lane++) begin
        assert (!head_current[lane] || head_shadow_written[lane] && head_shadow_count[lane] == read_count[lane])
          else $error("lane %0d head taken as current without a read at its pointer once written", lane);
      end
    end
  end

endmodule
