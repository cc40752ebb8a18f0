// Register port: four-phase handshake, configuration and status registers.
module ulrx_regs #(
  parameter int NSTREAM = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  // HOST PORT
  input  logic                  reg_req,            // asynchronous, synchronized here
  output logic                  reg_ack,
  input  logic                  reg_write,
  input  logic [11:2]           reg_addr,           // byte address, bits 1:0 ignored
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  // CONFIGURATION
  output logic [NSTREAM-1:0]    stream_enable,
  output logic [2*NSTREAM-1:0]  stream_antenna,
  output logic [8*NSTREAM-1:0]  stream_offset,
  output logic [32*NSTREAM-1:0] stream_freq,
  output logic [11:0]           symbol_length,      // L
  output logic [7:0]            head_length,        // H
  output logic [4:0]            loop_kp,
  output logic [4:0]            loop_ki,
  output logic [NSTREAM-1:0]    integ_write,        // strobe per stream
  output logic [31:0]           integ_data,

  // STATUS
  input  logic [32*NSTREAM-1:0] integ_value,
  input  logic [32*NSTREAM-1:0] phase_value,
  input  logic [8*NSTREAM-1:0]  oldest_symbol,      // symbol number of the next head to correct
  input  logic [2*NSTREAM-1:0]  heads_held,
  input  logic [3:0]            lane_running,
  input  logic [3:0]            lane_joining,
  input  logic                  lanes_released,     // a release happened since the core reset

  // ERROR EVENTS, LEVELS OR STROBES
  input  logic [3:0]            lane_buffer_error,
  input  logic [3:0]            lane_underflow_error,
  input  logic [3:0]            lane_watchdog_error,
  input  logic [3:0]            lane_alignment_error,
  input  logic                  error_link_format,
  input  logic                  error_tail_mismatch,
  input  logic                  error_tail_timeout,
  input  logic [NSTREAM-1:0]    phase_error_late,
  input  logic [NSTREAM-1:0]    ring_overrun
);

  localparam logic [6:0]  STREAM_BLOCK = 7'h08;      // stream s at 100 + 20s
  localparam int          ERROR_BITS = 16 + NSTREAM;   // underflow bits start at 28
  localparam int          STREAM_SLOTS = 2 ** $clog2(NSTREAM);

  localparam logic [1:0]  IDLE = 2'd0;
  localparam logic [1:0]  SETTLE = 2'd1;             // address and data settle after the request
  localparam logic [1:0]  SAMPLE = 2'd2;
  localparam logic [1:0]  ACCESS = 2'd3;

  // HANDSHAKE
  // The request synchronizer has no reset, so that an acknowledge held across a core reset
  // falls only once the host has lowered its request.
  logic        request_level;
  logic [1:0]  state;
  logic        access_write;
  logic [9:0]  access_address;                       // word address
  logic [31:0] access_data;

  ulrx_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request_level)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      reg_ack <= reg_ack && request_level;
    end else begin
      case (state)
        IDLE: begin
          if (reg_ack && !request_level) begin
            reg_ack <= 1'b0;
          end else if (!reg_ack && request_level) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= SAMPLE;
        end
        SAMPLE: begin
          state <= ACCESS;
        end
        default: begin
          reg_ack <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  // Address, data and the write bit are stable while the request is high; they are taken
  // here two cycles after the synchronized request and reach this register within two cycles.
  always_ff @(posedge clk) begin
    if (state == SAMPLE) begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_data <= reg_wdata;
    end
  end

  // DECODE
  logic                        access_now;
  logic                        write_now;
  logic [6:0]                  block;
  logic [2:0]                  stream_register;
  logic                        stream_hit;
  logic [$clog2(NSTREAM)-1:0]  stream_index;

  assign access_now = state == ACCESS;
  assign write_now = access_now && access_write;
  assign block = access_address[9:3];
  assign stream_register = access_address[2:0];
  assign stream_hit = block >= STREAM_BLOCK && block < STREAM_BLOCK + 7'(NSTREAM);
  assign stream_index = $clog2(NSTREAM)'(block - STREAM_BLOCK);

  logic write_control;
  logic write_symbol;
  logic write_loop;
  logic write_error;

  assign write_control = write_now && access_address == 10'h001;
  assign write_symbol = write_now && access_address == 10'h002;
  assign write_loop = write_now && access_address == 10'h003;
  assign write_error = write_now && access_address == 10'h005;

  // GLOBAL REGISTERS
  logic [ERROR_BITS-1:0] error_bits;
  logic [ERROR_BITS-1:0] error_events;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_enable <= '0;
      symbol_length <= 12'd1024;
      head_length <= 8'd128;
      loop_kp <= 5'd4;
      loop_ki <= 5'd10;
    end else begin
      if (write_control) begin
        stream_enable <= access_data[NSTREAM-1:0];
      end
      if (write_symbol) begin
        symbol_length <= access_data[11:0];
        head_length <= access_data[23:16];
      end
      if (write_loop) begin
        loop_kp <= access_data[4:0];
        loop_ki <= access_data[12:8];
      end
    end
  end

  // ERROR
  // A new event wins over a clear of the same bit in the same cycle.
  assign error_events = {
    ring_overrun,
    error_tail_timeout,
    |phase_error_late,
    error_tail_mismatch,
    error_link_format,
    lane_alignment_error,
    lane_watchdog_error,
    lane_buffer_error
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      error_bits <= '0;
    end else if (write_error) begin
      error_bits <= (error_bits & ~access_data[ERROR_BITS-1:0]) | error_events;
    end else begin
      error_bits <= error_bits | error_events;
    end
  end

  logic [3:0] underflow_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      underflow_bits <= '0;
    end else if (write_error) begin
      underflow_bits <= (underflow_bits & ~access_data[31:28]) | lane_underflow_error;
    end else begin
      underflow_bits <= underflow_bits | lane_underflow_error;
    end
  end

  // STREAM REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_antenna <= '0;
      stream_offset <= '0;
      stream_freq <= '0;
      integ_write <= '0;
    end else begin
      integ_write <= '0;
      // Written stream by stream: a part-select at a variable offset simulated wrongly once
      // Yosys had read the RTL, which the mutant runs do.
      for (int stream = 0; stream < NSTREAM; stream++) begin
        if (write_now && stream_hit && stream_index == $clog2(NSTREAM)'(stream)) begin
          case (stream_register)
            3'd0: begin
              stream_antenna[2*stream +: 2] <= access_data[1:0];
              stream_offset[8*stream +: 8] <= access_data[15:8];
            end
            3'd1: begin
              stream_freq[32*stream +: 32] <= access_data;
            end
            3'd2: begin
              integ_write[stream] <= 1'b1;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      integ_data <= access_data;
    end
  end

  // READ
  // Every access, a write too, returns the register as it was before the access.
  logic [31:0] read_value;
  logic [31:0] stream_value;

  // The stream index reaches 2^n - 1, so each status vector is read with zeros past its last stream.
  // Only a stream hit takes the result, and at eight streams the vectors are unchanged.
  logic [2*STREAM_SLOTS-1:0]  antenna_slots;
  logic [8*STREAM_SLOTS-1:0]  offset_slots;
  logic [32*STREAM_SLOTS-1:0] freq_slots;
  logic [32*STREAM_SLOTS-1:0] integ_slots;
  logic [32*STREAM_SLOTS-1:0] phase_slots;
  logic [2*STREAM_SLOTS-1:0]  held_slots;
  logic [8*STREAM_SLOTS-1:0]  symbol_slots;

  assign antenna_slots = (2*STREAM_SLOTS)'(stream_antenna);
  assign offset_slots = (8*STREAM_SLOTS)'(stream_offset);
  assign freq_slots = (32*STREAM_SLOTS)'(stream_freq);
  assign integ_slots = (32*STREAM_SLOTS)'(integ_value);
  assign phase_slots = (32*STREAM_SLOTS)'(phase_value);
  assign held_slots = (2*STREAM_SLOTS)'(heads_held);
  assign symbol_slots = (8*STREAM_SLOTS)'(oldest_symbol);

  always_comb begin
    case (stream_register)
      3'd0: stream_value = {16'h0000, offset_slots[8*stream_index +: 8], 6'd0, antenna_slots[2*stream_index +: 2]};
      3'd1: stream_value = freq_slots[32*stream_index +: 32];
      3'd2: stream_value = integ_slots[32*stream_index +: 32];
      3'd3: stream_value = phase_slots[32*stream_index +: 32];
      3'd4: stream_value = {22'd0, held_slots[2*stream_index +: 2], symbol_slots[8*stream_index +: 8]};
      default: stream_value = 32'h0;
    endcase
  end

  always_comb begin
    read_value = 32'h0;
    if (stream_hit) begin
      read_value = stream_value;
    end else begin
      case (access_address)
        10'h000: read_value = {16'h5552, 8'(NSTREAM), 8'h02};
        10'h001: read_value = 32'(stream_enable);
        10'h002: read_value = {8'd0, head_length, 4'd0, symbol_length};
        10'h003: read_value = {19'd0, loop_ki, 3'd0, loop_kp};
        10'h004: read_value = {23'd0, lanes_released, lane_joining, lane_running};
        10'h005: read_value = {underflow_bits, 28'(error_bits)};
        default: read_value = 32'h0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_now) begin
      reg_rdata <= read_value;
    end
  end

endmodule
