// Derotator engine: NCO, frequency loop and complex rotation for four streams.
module ulrx_derotator #(
  parameter int ENGINE = 0,      // serves streams 4*ENGINE to 4*ENGINE+3
  parameter int STREAMS = 4      // streams present, fewer in the last engine
) (
  input  logic              clk,
  input  logic              reset,

  // SAMPLES FROM THE READERS
  input  logic [3:0]        sample_valid,
  output logic [3:0]        sample_ready,       // slot k every fourth cycle
  input  logic [4*32-1:0]   sample_data,
  input  logic [4*12-1:0]   sample_position,
  input  logic [4*8-1:0]    sample_symbol,
  input  logic [3:0]        sample_head,
  input  logic [3:0]        sample_last,
  input  logic [3:0]        sample_down,
  input  logic [3:0]        sample_realign,
  input  logic [3:0]        sample_start,
  input  logic [3:0]        stream_active,

  // CONFIGURATION
  input  logic [4*32-1:0]   stream_freq,        // F
  input  logic [4:0]        loop_kp,
  input  logic [4:0]        loop_ki,
  input  logic [3:0]        integ_write,        // strobe per stream
  input  logic [31:0]       integ_data,
  output logic [4*32-1:0]   integ_value,        // I, for register reads
  output logic [4*32-1:0]   phase_value,        // P, for register reads

  // PHASE ERRORS FROM THE RETURN LINK
  input  logic              phase_error_valid,
  input  logic [3:0]        phase_error_stream, // global stream number
  input  logic [7:0]        phase_error_symbol,
  input  logic [15:0]       phase_error_value,
  output logic [3:0]        phase_error_late,   // strobe per stream

  // ROTATED SAMPLES
  output logic              rotated_valid,
  output logic [3:0]        rotated_stream,     // global stream number
  output logic [31:0]       rotated_data,
  output logic [11:0]       rotated_position,
  output logic [7:0]        rotated_symbol,
  output logic              rotated_head,
  output logic [3:0]        rotated_flags,      // start, last, realign, down
  output logic [3:0]        body_dropped        // strobe per stream, a body sample of a stopped stream
);

  localparam int CORDIC_LATENCY = 9;
  localparam int MULTIPLY_LATENCY = 3;
  localparam int TRAIL = CORDIC_LATENCY + MULTIPLY_LATENCY - 1;   // stages from the phase to the output register
  localparam int META_BITS = 2 + 12 + 8 + 1 + 4;

  // SLOT
  // Each stream owns every fourth cycle, so its phase update has four cycles to close.
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_ready
    if (k < STREAMS) begin : g_present
      assign sample_ready[k] = slot == 2'(k);
    end else begin : g_absent
      assign sample_ready[k] = 1'b0;
    end
  end

  // STREAM STATE
  logic [31:0] phase [4];
  logic [31:0] integrator [4];
  logic [3:0]  held_valid;
  logic [7:0]  held_symbol [4];
  logic [15:0] held_error [4];

  for (genvar k = 0; k < 4; k++) begin : g_readback
    assign integ_value[32*k +: 32] = integrator[k];
    assign phase_value[32*k +: 32] = phase[k];
  end

  // SLOT READS
  // The pipeline reads a slot's state by the slot number, every cycle. The idle slots of the last engine
  // read as zero, so that their state has no reader and synthesis removes it.
  logic [31:0] slot_phase [4];
  logic [3:0]  slot_held_valid;
  logic [7:0]  slot_held_symbol [4];
  logic [15:0] slot_held_error [4];

  for (genvar k = 0; k < 4; k++) begin : g_slot_read
    if (k < STREAMS) begin : g_present
      assign slot_phase[k] = phase[k];
      assign slot_held_valid[k] = held_valid[k];
      assign slot_held_symbol[k] = held_symbol[k];
      assign slot_held_error[k] = held_error[k];
    end else begin : g_absent
      assign slot_phase[k] = 32'h0;
      assign slot_held_valid[k] = 1'b0;
      assign slot_held_symbol[k] = 8'h00;
      assign slot_held_error[k] = 16'h0000;
    end
  end

  // ACCEPT
  logic        accept_valid;
  logic [1:0]  accept_stream;
  logic [31:0] accept_data;
  logic [11:0] accept_position;
  logic [7:0]  accept_symbol;
  logic        accept_head;
  logic [3:0]  accept_flags;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= sample_valid[slot] && sample_ready[slot];
    end
  end

  always_ff @(posedge clk) begin
    accept_stream <= slot;
    accept_data <= sample_data[32*slot +: 32];
    accept_position <= sample_position[12*slot +: 12];
    accept_symbol <= sample_symbol[8*slot +: 8];
    accept_head <= sample_head[slot];
    accept_flags <= {sample_start[slot], sample_last[slot], sample_realign[slot], sample_down[slot]};
  end

  // HELD PHASE ERROR
  // A phase error for symbol S is due at symbol m when (m - S) mod 256 is below 128.
  logic [1:0]  error_local_stream;
  logic        error_for_engine;
  logic [7:0]  symbol_distance;
  logic        error_due;
  logic [31:0] error_scaled;

  assign error_local_stream = phase_error_stream[1:0];
  assign error_for_engine = phase_error_valid && phase_error_stream[3:2] == 2'(ENGINE) && 32'(error_local_stream) < STREAMS;
  assign symbol_distance = accept_symbol - slot_held_symbol[accept_stream];
  assign error_due = accept_valid && accept_position == 12'd0 && slot_held_valid[accept_stream] && !symbol_distance[7];
  assign error_scaled = {slot_held_error[accept_stream], 16'h0000};

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 4'b0000;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!stream_active[k]) begin
          held_valid[k] <= 1'b0;
        end else if (error_for_engine && error_local_stream == 2'(k)) begin
          held_valid[k] <= 1'b1;
        end else if (error_due && accept_stream == 2'(k)) begin
          held_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (error_for_engine) begin
      held_symbol[error_local_stream] <= phase_error_symbol;
      held_error[error_local_stream] <= phase_error_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_error_late <= 4'b0000;
    end else begin
      for (int k = 0; k < 4; k++) begin
        phase_error_late[k] <= error_due && accept_stream == 2'(k) && symbol_distance != 8'd0;
      end
    end
  end

  // LOOP STEPS
  logic        step_valid;
  logic        step_due;
  logic [1:0]  step_stream;
  logic [31:0] step_phase;
  logic [31:0] step_proportional;
  logic [31:0] step_integral;
  logic [31:0] step_sample;
  logic [META_BITS-1:0] step_meta;

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      step_due <= 1'b0;
    end else begin
      step_valid <= accept_valid;
      step_due <= error_due;
    end
  end

  always_ff @(posedge clk) begin
    step_stream <= accept_stream;
    step_phase <= slot_phase[accept_stream];
    step_proportional <= $signed(error_scaled) >>> loop_kp;
    step_integral <= $signed(error_scaled) >>> loop_ki;
    step_sample <= accept_data;
    step_meta <= {accept_stream, accept_position, accept_symbol, accept_head, accept_flags};
  end

  // INTEGRATOR
  // A register write wins over the loop update in the same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        integrator[k] <= 32'h0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (integ_write[k]) begin
          integrator[k] <= integ_data;
        end else if (step_valid && step_due && step_stream == 2'(k) && stream_active[k]) begin
          integrator[k] <= integrator[k] + step_integral;
        end
      end
    end
  end

  // SAMPLE PHASE
  logic        angle_valid;
  logic [1:0]  angle_stream;
  logic [31:0] angle_phase;
  logic [31:0] angle_sample;
  logic [META_BITS-1:0] angle_meta;

  always_ff @(posedge clk) begin
    if (reset) begin
      angle_valid <= 1'b0;
    end else begin
      angle_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    angle_stream <= step_stream;
    angle_phase <= step_phase + (step_due ? step_proportional : 32'h0);
    angle_sample <= step_sample;
    angle_meta <= step_meta;
  end

  // PHASE ADVANCE
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < 4; k++) begin
        phase[k] <= 32'h0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (!stream_active[k]) begin
          phase[k] <= 32'h0;
        end else if (angle_valid && angle_stream == 2'(k)) begin
          phase[k] <= angle_phase + stream_freq[32*k +: 32] + integrator[k];
        end
      end
    end
  end

  // SINE AND COSINE
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  ulrx_cordic u_cordic (
    .clk    (clk),
    .angle  (angle_phase[31:16]),
    .cosine (cosine),
    .sine   (sine)
  );

  // SAMPLE AND TAG DELAY
  logic [TRAIL-1:0]     trail_valid;
  logic [META_BITS-1:0] trail_meta [TRAIL];
  logic [31:0]          trail_sample [CORDIC_LATENCY];

  always_ff @(posedge clk) begin
    if (reset) begin
      trail_valid <= '0;
    end else begin
      trail_valid <= {trail_valid[TRAIL-2:0], angle_valid};
    end
  end

  always_ff @(posedge clk) begin
    trail_meta[0] <= angle_meta;
    for (int n = 1; n < TRAIL; n++) begin
      trail_meta[n] <= trail_meta[n-1];
    end
    trail_sample[0] <= angle_sample;
    for (int n = 1; n < CORDIC_LATENCY; n++) begin
      trail_sample[n] <= trail_sample[n-1];
    end
  end

  // ROTATION
  ulrx_complex_multiply u_multiply (
    .clk     (clk),
    .sample  (trail_sample[CORDIC_LATENCY-1]),
    .cosine  (cosine),
    .sine    (sine),
    .rotated (rotated_data)
  );

  // OUTPUT
  // Samples of a stream that stopped while they were in flight are dropped here.
  logic [1:0]  out_stream;
  logic        out_head;
  logic        out_valid;
  logic        out_active;

  assign out_stream = trail_meta[TRAIL-1][META_BITS-1 -: 2];
  assign out_head = trail_meta[TRAIL-1][4];
  assign out_valid = trail_valid[TRAIL-1];
  assign out_active = stream_active[out_stream];

  always_ff @(posedge clk) begin
    if (reset) begin
      rotated_valid <= 1'b0;
      body_dropped <= 4'b0000;
    end else begin
      rotated_valid <= out_valid && out_active;
      for (int k = 0; k < 4; k++) begin
        body_dropped[k] <= out_valid && !out_active && !out_head && out_stream == 2'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    rotated_stream <= 4'(4 * ENGINE) + 4'(out_stream);
    {rotated_position, rotated_symbol, rotated_head, rotated_flags} <= trail_meta[TRAIL-1][META_BITS-3:0];
  end

endmodule
