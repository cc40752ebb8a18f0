// Ports and body of the ULRX top, shared by ulrx (eight streams) and ulrx10 (ten streams), which differ
// only in NSTREAM. Included between a top's parameter list and its endmodule.
(
  // LANES
  input  logic        lane_rclk0,
  input  logic        lane_rclk1,
  input  logic        lane_rclk2,
  input  logic        lane_rclk3,
  input  logic [31:0] lane_data0,
  input  logic [31:0] lane_data1,
  input  logic [31:0] lane_data2,
  input  logic [31:0] lane_data3,
  input  logic [3:0]  lane_ctrl0,
  input  logic [3:0]  lane_ctrl1,
  input  logic [3:0]  lane_ctrl2,
  input  logic [3:0]  lane_ctrl3,
  input  logic        lane_lock0,
  input  logic        lane_lock1,
  input  logic        lane_lock2,
  input  logic        lane_lock3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,

  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // STREAM OUTPUT
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [11:0] out_tag,

  // RETURN LINK
  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic [63:0] ret_data,

  // REGISTER PORT
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // TEST
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,        // chains are stitched in layout
  output logic [15:0] scan_out
);

  localparam int NENGINE = (NSTREAM + 3) / 4;
  localparam int NLANE = (NSTREAM + 3) / 4;
  localparam int HEAD_QUEUE_BEATS = 4;
  localparam int BODY_QUEUE_BEATS = 2;

  // The scan chains replace this tie when they are stitched.
  assign scan_out = '0;

  // CORE CLOCK AND RESET
  logic clk;
  logic reset;
  logic core_reset_n;

  ulrx_clock_mux u_core_clock_mux (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .out_clk   (clk)
  );

  ulrx_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk),
    .d   (core_rst_n),
    .q   (core_reset_n)
  );

  assign reset = !core_reset_n;

  // LANES
  logic [3:0]        lane_rclk;
  logic [3:0][31:0]  lane_data;
  logic [3:0][3:0]   lane_ctrl;
  logic [3:0]        lane_lock;
  logic [3:0]        lane_rst_n;
  logic [3:0][5:0]   write_gray;
  logic [3:0]        lane_ready;
  logic [3:0]        request_seen;
  logic [3:0]        reset_request;
  logic [3:0]        read_enable;
  logic [3:0][4:0]   read_address;
  logic [3:0][45:0]  read_data;

  assign lane_rclk  = {lane_rclk3, lane_rclk2, lane_rclk1, lane_rclk0};
  assign lane_data  = {lane_data3, lane_data2, lane_data1, lane_data0};
  assign lane_ctrl  = {lane_ctrl3, lane_ctrl2, lane_ctrl1, lane_ctrl0};
  assign lane_lock  = {lane_lock3, lane_lock2, lane_lock1, lane_lock0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_clk;

    ulrx_clock_mux u_clock_mux (
      .clk       (lane_rclk[lane]),
      .scan_clk  (scan_clk),
      .scan_mode (scan_mode),
      .out_clk   (lane_clk)
    );

    ulrx_lane_ingress u_ingress (
      .lane_clk      (lane_clk),
      .lane_rst_n    (lane_rst_n[lane]),
      .lane_lock     (lane_lock[lane]),
      .reset_request (reset_request[lane]),
      .lane_data     (lane_data[lane]),
      .lane_ctrl     (lane_ctrl[lane]),
      .write_gray    (write_gray[lane]),
      .ready         (lane_ready[lane]),
      .request_seen  (request_seen[lane]),
      .core_clk      (clk),
      .read_enable   (read_enable[lane]),
      .scan_en       (scan_en),
      .read_address  (read_address[lane]),
      .read_data     (read_data[lane])
    );
  end

  // DESKEW
  logic             release_valid;
  logic [3:0][31:0] release_sample;
  logic [3:0]       release_down;
  logic             release_realign;
  logic [15:0]      release_index;
  logic [79:0]      realign_list;
  logic [3:0]       realign_count;
  logic [3:0]       lane_running;
  logic [3:0]       lane_joining;
  logic             lanes_released;
  logic [3:0]       lane_buffer_error;
  logic [3:0]       lane_underflow_error;
  logic [3:0]       lane_watchdog_error;
  logic [3:0]       lane_alignment_error;

  ulrx_deskew u_deskew (
    .clk                  (clk),
    .reset                (reset),
    .write_gray           (write_gray),
    .lane_ready           (lane_ready),
    .request_seen         (request_seen),
    .reset_request        (reset_request),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .release_valid        (release_valid),
    .release_sample       (release_sample),
    .release_down         (release_down),
    .release_realign      (release_realign),
    .release_index        (release_index),
    .realign_list         (realign_list),
    .realign_count        (realign_count),
    .lane_running         (lane_running),
    .lane_joining         (lane_joining),
    .lanes_released       (lanes_released),
    .lane_buffer_error    (lane_buffer_error),
    .lane_underflow_error (lane_underflow_error),
    .lane_watchdog_error  (lane_watchdog_error),
    .lane_alignment_error (lane_alignment_error)
  );

  // REGISTERS
  logic [NSTREAM-1:0]    stream_enable;
  logic [2*NSTREAM-1:0]  stream_antenna;
  logic [8*NSTREAM-1:0]  stream_offset;
  logic [32*NSTREAM-1:0] stream_freq;
  logic [11:0]           symbol_length;
  logic [7:0]            head_length;
  logic [4:0]            loop_kp;
  logic [4:0]            loop_ki;
  logic [NSTREAM-1:0]    integ_write;
  logic [31:0]           integ_data;
  logic [32*NSTREAM-1:0] integ_value;
  logic [32*NSTREAM-1:0] phase_value;
  logic [8*NSTREAM-1:0]  oldest_symbol;
  logic [2*NSTREAM-1:0]  heads_held;
  logic                  error_link_format;
  logic                  error_tail_mismatch;
  logic                  error_tail_timeout;
  logic [NSTREAM-1:0]    phase_error_late;
  logic [NSTREAM-1:0]    ring_overrun;

  ulrx_regs #(
    .NSTREAM (NSTREAM)
  ) u_regs (
    .clk                  (clk),
    .reset                (reset),
    .reg_req              (reg_req),
    .reg_ack              (reg_ack),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr[11:2]),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .stream_enable        (stream_enable),
    .stream_antenna       (stream_antenna),
    .stream_offset        (stream_offset),
    .stream_freq          (stream_freq),
    .symbol_length        (symbol_length),
    .head_length          (head_length),
    .loop_kp              (loop_kp),
    .loop_ki              (loop_ki),
    .integ_write          (integ_write),
    .integ_data           (integ_data),
    .integ_value          (integ_value),
    .phase_value          (phase_value),
    .oldest_symbol        (oldest_symbol),
    .heads_held           (heads_held),
    .lane_running         (lane_running),
    .lane_joining         (lane_joining),
    .lanes_released       (lanes_released),
    .lane_buffer_error    (lane_buffer_error),
    .lane_underflow_error (lane_underflow_error),
    .lane_watchdog_error  (lane_watchdog_error),
    .lane_alignment_error (lane_alignment_error),
    .error_link_format    (error_link_format),
    .error_tail_mismatch  (error_tail_mismatch),
    .error_tail_timeout   (error_tail_timeout),
    .phase_error_late     (phase_error_late),
    .ring_overrun         (ring_overrun)
  );

  // SAMPLE RINGS
  logic [NSTREAM-1:0]   read_request;
  logic [2*NSTREAM-1:0] read_antenna;
  logic [8*NSTREAM-1:0] ring_read_address;
  logic [NSTREAM-1:0]   ring_read_lap;
  logic [3:0][NSTREAM-1:0] ring_grant;
  logic [3:0][NSTREAM-1:0] ring_data_valid;
  logic [4*64-1:0]      ring_data;
  logic [4*2-1:0]       ring_down;
  logic [4*16-1:0]      ring_next_index;
  logic [3:0]           ring_released;

  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_ring
    ulrx_sample_ring #(
      .NSTREAM (NSTREAM),
      .ANTENNA (antenna)
    ) u_ring (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .release_valid   (release_valid),
      .release_sample  (release_sample[antenna]),
      .release_down    (release_down[antenna]),
      .release_index   (release_index),
      .read_request    (read_request),
      .read_antenna    (read_antenna),
      .read_address    (ring_read_address),
      .read_lap        (ring_read_lap),
      .read_grant      (ring_grant[antenna]),
      .read_data_valid (ring_data_valid[antenna]),
      .read_data       (ring_data[64*antenna +: 64]),
      .read_down       (ring_down[2*antenna +: 2]),
      .next_index      (ring_next_index[16*antenna +: 16]),
      .released        (ring_released[antenna])
    );
  end

  // STREAMS
  // Engine E serves streams 4E to 4E + 3; slots of absent streams stay idle.
  logic [4*NENGINE-1:0]    sample_valid;
  logic [4*NENGINE-1:0]    sample_ready;
  logic [4*NENGINE*32-1:0] sample_data;
  logic [4*NENGINE*12-1:0] sample_position;
  logic [4*NENGINE*8-1:0]  sample_symbol;
  logic [4*NENGINE-1:0]    sample_head;
  logic [4*NENGINE-1:0]    sample_last;
  logic [4*NENGINE-1:0]    sample_down;
  logic [4*NENGINE-1:0]    sample_realign;
  logic [4*NENGINE-1:0]    sample_start;
  logic [4*NENGINE-1:0]    stream_active;
  logic [4*NENGINE-1:0]    body_dropped;
  logic [4*NENGINE-1:0]    engine_phase_late;
  logic [4*NENGINE*32-1:0] engine_freq;
  logic [4*NENGINE-1:0]    engine_integ_write;
  logic [4*NENGINE*32-1:0] engine_integ_value;
  logic [4*NENGINE*32-1:0] engine_phase_value;
  logic [NSTREAM*2-1:0]    body_taken;
  logic [NSTREAM-1:0]      head_wait;
  logic [NSTREAM-1:0]      head_consume;

  // Head holds and canceller
  logic [NSTREAM-1:0]      oldest_valid;
  logic [NSTREAM*8-1:0]    oldest_count;
  logic [NSTREAM-1:0]      oldest_complete;
  logic [NSTREAM-1:0]      oldest_uncorrected;
  logic [NSTREAM-1:0]      tail_timeout;
  logic [NSTREAM-1:0]      head_busy;
  logic [NSTREAM-1:0]      consume;
  logic [NSTREAM-1:0]      head_read_valid;
  logic [NSTREAM*7-1:0]    head_read_position;
  logic [NSTREAM-1:0]      head_read_accept;
  logic [NSTREAM*32-1:0]   head_read_data;
  logic [NSTREAM*2-1:0]    head_read_flags;

  // Engine outputs
  logic [NENGINE-1:0]      rotated_valid;
  logic [NENGINE*4-1:0]    rotated_stream;
  logic [NENGINE*32-1:0]   rotated_data;
  logic [NENGINE*12-1:0]   rotated_position;
  logic [NENGINE*8-1:0]    rotated_symbol;
  logic [NENGINE-1:0]      rotated_head;
  logic [NENGINE*4-1:0]    rotated_flags;

  // Return link
  logic                    phase_error_valid;
  logic [3:0]              phase_error_stream;
  logic [7:0]              phase_error_symbol;
  logic [15:0]             phase_error_value;

  for (genvar stream = 0; stream < 4 * NENGINE; stream++) begin : g_slot
    if (stream < NSTREAM) begin : g_present
      assign engine_freq[32*stream +: 32]       = stream_freq[32*stream +: 32];
      assign engine_integ_write[stream]         = integ_write[stream];
      assign integ_value[32*stream +: 32]       = engine_integ_value[32*stream +: 32];
      assign phase_value[32*stream +: 32]       = engine_phase_value[32*stream +: 32];
      assign phase_error_late[stream]           = engine_phase_late[stream];
    end else begin : g_absent
      assign sample_valid[stream]               = 1'b0;
      assign sample_data[32*stream +: 32]       = '0;
      assign sample_position[12*stream +: 12]   = '0;
      assign sample_symbol[8*stream +: 8]       = '0;
      assign sample_head[stream]                = 1'b0;
      assign sample_last[stream]                = 1'b0;
      assign sample_down[stream]                = 1'b0;
      assign sample_realign[stream]             = 1'b0;
      assign sample_start[stream]               = 1'b0;
      assign stream_active[stream]              = 1'b0;
      assign engine_freq[32*stream +: 32]       = '0;
      assign engine_integ_write[stream]         = 1'b0;
    end
  end

  for (genvar stream = 0; stream < NSTREAM; stream++) begin : g_stream
    localparam int ENGINE = stream / 4;

    logic [3:0] reader_grant;
    logic [3:0] reader_data_valid;

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_ring_bit
      assign reader_grant[antenna]      = ring_grant[antenna][stream];
      assign reader_data_valid[antenna] = ring_data_valid[antenna][stream];
    end

    ulrx_stream_reader #(
      .BODY_CREDITS (2 * BODY_QUEUE_BEATS)
    ) u_reader (
      .clk                 (clk),
      .reset               (reset),
      .enable              (stream_enable[stream]),
      .antenna             (stream_antenna[2*stream +: 2]),
      .offset              (stream_offset[8*stream +: 8]),
      .symbol_length       (symbol_length),
      .head_length         (head_length),
      .read_request        (read_request[stream]),
      .read_antenna        (read_antenna[2*stream +: 2]),
      .read_address        (ring_read_address[8*stream +: 8]),
      .read_lap            (ring_read_lap[stream]),
      .ring_grant          (reader_grant),
      .ring_data_valid     (reader_data_valid),
      .ring_data           (ring_data),
      .ring_down           (ring_down),
      .ring_next_index     (ring_next_index),
      .ring_released       (ring_released),
      .realign_list        (realign_list),
      .realign_count       (realign_count),
      .sample_valid        (sample_valid[stream]),
      .sample_ready        (sample_ready[stream]),
      .sample_data         (sample_data[32*stream +: 32]),
      .sample_position     (sample_position[12*stream +: 12]),
      .sample_symbol       (sample_symbol[8*stream +: 8]),
      .sample_head         (sample_head[stream]),
      .sample_last         (sample_last[stream]),
      .sample_down         (sample_down[stream]),
      .sample_realign      (sample_realign[stream]),
      .sample_start        (sample_start[stream]),
      .stream_active       (stream_active[stream]),
      .head_wait           (head_wait[stream]),
      .head_consume        (head_consume[stream]),
      .body_taken          (body_taken[2*stream +: 2]),
      .body_dropped        (body_dropped[stream]),
      .ring_overrun        (ring_overrun[stream])
    );

    ulrx_head_hold #(
      .STREAM (stream)
    ) u_head_hold (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .stream_active      (stream_active[stream]),
      .rotated_valid      (rotated_valid[ENGINE]),
      .rotated_stream     (rotated_stream[4*ENGINE +: 4]),
      .rotated_data       (rotated_data[32*ENGINE +: 32]),
      .rotated_position   (rotated_position[12*ENGINE +: 12]),
      .rotated_symbol     (rotated_symbol[8*ENGINE +: 8]),
      .rotated_head       (rotated_head[ENGINE]),
      .rotated_flags      (rotated_flags[4*ENGINE +: 4]),
      .head_wait          (head_wait[stream]),
      .head_consume       (head_consume[stream]),
      .oldest_valid       (oldest_valid[stream]),
      .oldest_symbol      (oldest_symbol[8*stream +: 8]),
      .oldest_count       (oldest_count[8*stream +: 8]),
      .oldest_complete    (oldest_complete[stream]),
      .oldest_uncorrected (oldest_uncorrected[stream]),
      .tail_timeout       (tail_timeout[stream]),
      .head_busy          (head_busy[stream]),
      .consume            (consume[stream]),
      .read_valid         (head_read_valid[stream]),
      .read_position      (head_read_position[7*stream +: 7]),
      .read_accept        (head_read_accept[stream]),
      .read_data          (head_read_data[32*stream +: 32]),
      .read_flags         (head_read_flags[2*stream +: 2]),
      .heads_held         (heads_held[2*stream +: 2])
    );
  end

  // DEROTATOR ENGINES
  for (genvar engine = 0; engine < NENGINE; engine++) begin : g_engine
    localparam int STREAMS = NSTREAM - 4 * engine < 4 ? NSTREAM - 4 * engine : 4;

    ulrx_derotator #(
      .ENGINE  (engine),
      .STREAMS (STREAMS)
    ) u_engine (
      .clk                (clk),
      .reset              (reset),
      .sample_valid       (sample_valid[4*engine +: 4]),
      .sample_ready       (sample_ready[4*engine +: 4]),
      .sample_data        (sample_data[128*engine +: 128]),
      .sample_position    (sample_position[48*engine +: 48]),
      .sample_symbol      (sample_symbol[32*engine +: 32]),
      .sample_head        (sample_head[4*engine +: 4]),
      .sample_last        (sample_last[4*engine +: 4]),
      .sample_down        (sample_down[4*engine +: 4]),
      .sample_realign     (sample_realign[4*engine +: 4]),
      .sample_start       (sample_start[4*engine +: 4]),
      .stream_active      (stream_active[4*engine +: 4]),
      .stream_freq        (engine_freq[128*engine +: 128]),
      .loop_kp            (loop_kp),
      .loop_ki            (loop_ki),
      .integ_write        (engine_integ_write[4*engine +: 4]),
      .integ_data         (integ_data),
      .integ_value        (engine_integ_value[128*engine +: 128]),
      .phase_value        (engine_phase_value[128*engine +: 128]),
      .phase_error_valid  (phase_error_valid),
      .phase_error_stream (phase_error_stream),
      .phase_error_symbol (phase_error_symbol),
      .phase_error_value  (phase_error_value),
      .phase_error_late   (engine_phase_late[4*engine +: 4]),
      .rotated_valid      (rotated_valid[engine]),
      .rotated_stream     (rotated_stream[4*engine +: 4]),
      .rotated_data       (rotated_data[32*engine +: 32]),
      .rotated_position   (rotated_position[12*engine +: 12]),
      .rotated_symbol     (rotated_symbol[8*engine +: 8]),
      .rotated_head       (rotated_head[engine]),
      .rotated_flags      (rotated_flags[4*engine +: 4]),
      .body_dropped       (body_dropped[4*engine +: 4])
    );
  end

  // RETURN LINK
  logic [NLANE-1:0]   lane_idle;
  logic               tail_take;
  logic [3:0]         tail_stream;
  logic [7:0]         tail_symbol;
  logic               tail_beat_valid;
  logic [5:0]         tail_beat_index;
  logic [63:0]        tail_beat_data;
  logic               taps_write_valid;
  logic [6:0]         taps_write_address;
  logic [63:0]        taps_write_data;
  logic [NSTREAM-1:0] taps_bank;
  logic [NSTREAM-1:0] taps_loaded;

  ulrx_return_rx #(
    .NSTREAM (NSTREAM)
  ) u_return_rx (
    .clk                (clk),
    .reset              (reset),
    .stream_active      (stream_active[NSTREAM-1:0]),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_data           (ret_data),
    .lane_idle          (lane_idle),
    .tail_take          (tail_take),
    .tail_stream        (tail_stream),
    .tail_symbol        (tail_symbol),
    .tail_beat_valid    (tail_beat_valid),
    .tail_beat_index    (tail_beat_index),
    .tail_beat_data     (tail_beat_data),
    .taps_write_valid   (taps_write_valid),
    .taps_write_address (taps_write_address),
    .taps_write_data    (taps_write_data),
    .taps_bank          (taps_bank),
    .taps_loaded        (taps_loaded),
    .phase_error_valid  (phase_error_valid),
    .phase_error_stream (phase_error_stream),
    .phase_error_symbol (phase_error_symbol),
    .phase_error_value  (phase_error_value),
    .error_link_format  (error_link_format)
  );

  // ISI CANCELLER
  logic [NLANE-1:0]    head_valid;
  logic [NLANE*4-1:0]  head_stream;
  logic [NLANE*32-1:0] head_data;
  logic [NLANE*7-1:0]  head_position;
  logic [NLANE*8-1:0]  head_symbol;
  logic [NLANE*4-1:0]  head_flags;
  logic [NLANE-1:0]    head_beat_taken;

  ulrx_canceller #(
    .NSTREAM          (NSTREAM),
    .HEAD_QUEUE_BEATS (HEAD_QUEUE_BEATS)
  ) u_canceller (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .stream_active       (stream_active[NSTREAM-1:0]),
    .lane_idle           (lane_idle),
    .tail_take           (tail_take),
    .tail_stream         (tail_stream),
    .tail_symbol         (tail_symbol),
    .tail_beat_valid     (tail_beat_valid),
    .tail_beat_index     (tail_beat_index),
    .tail_beat_data      (tail_beat_data),
    .taps_write_valid    (taps_write_valid),
    .taps_write_address  (taps_write_address),
    .taps_write_data     (taps_write_data),
    .taps_bank           (taps_bank),
    .taps_loaded         (taps_loaded),
    .oldest_valid        (oldest_valid),
    .oldest_symbol       (oldest_symbol),
    .oldest_count        (oldest_count),
    .oldest_complete     (oldest_complete),
    .oldest_uncorrected  (oldest_uncorrected),
    .tail_timeout        (tail_timeout),
    .head_busy           (head_busy),
    .consume             (consume),
    .head_read_valid     (head_read_valid),
    .head_read_position  (head_read_position),
    .head_read_accept    (head_read_accept),
    .head_read_data      (head_read_data),
    .head_read_flags     (head_read_flags),
    .head_valid          (head_valid),
    .head_stream         (head_stream),
    .head_data           (head_data),
    .head_position       (head_position),
    .head_symbol         (head_symbol),
    .head_flags          (head_flags),
    .head_beat_taken     (head_beat_taken),
    .error_tail_mismatch (error_tail_mismatch),
    .error_tail_timeout  (error_tail_timeout)
  );

  // OUTPUT
  ulrx_output #(
    .NSTREAM          (NSTREAM),
    .HEAD_QUEUE_BEATS (HEAD_QUEUE_BEATS),
    .BODY_QUEUE_BEATS (BODY_QUEUE_BEATS)
  ) u_output (
    .clk              (clk),
    .reset            (reset),
    .rotated_valid    (rotated_valid),
    .rotated_stream   (rotated_stream),
    .rotated_data     (rotated_data),
    .rotated_position (rotated_position),
    .rotated_symbol   (rotated_symbol),
    .rotated_head     (rotated_head),
    .rotated_flags    (rotated_flags),
    .stream_active    (stream_active[NSTREAM-1:0]),
    .body_taken       (body_taken),
    .head_valid       (head_valid),
    .head_stream      (head_stream),
    .head_data        (head_data),
    .head_position    (head_position),
    .head_symbol      (head_symbol),
    .head_flags       (head_flags),
    .head_beat_taken  (head_beat_taken),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_tag          (out_tag)
  );

