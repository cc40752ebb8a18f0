// Pipelined 16-step CORDIC giving cosine and sine of a 16-bit angle.
module ulrx_cordic (
  input  logic               clk,
  input  logic [15:0]        angle,      // units of 2^-16 turn
  output logic signed [15:0] cosine,     // nine cycles after angle
  output logic signed [15:0] sine
);

  localparam int STAGES = 8;             // two steps a stage

  function automatic logic signed [19:0] arctangent(input int step);
    case (step)
      0:       arctangent = 20'sd131072;
      1:       arctangent = 20'sd77376;
      2:       arctangent = 20'sd40884;
      3:       arctangent = 20'sd20753;
      4:       arctangent = 20'sd10417;
      5:       arctangent = 20'sd5213;
      6:       arctangent = 20'sd2607;
      7:       arctangent = 20'sd1304;
      8:       arctangent = 20'sd652;
      9:       arctangent = 20'sd326;
      10:      arctangent = 20'sd163;
      11:      arctangent = 20'sd81;
      12:      arctangent = 20'sd41;
      13:      arctangent = 20'sd20;
      14:      arctangent = 20'sd10;
      default: arctangent = 20'sd5;
    endcase
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'sd32767;
    end else if (value < -18'sd32767) begin
      saturate = -16'sd32767;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  logic signed [17:0] x_stage [STAGES];
  logic signed [17:0] y_stage [STAGES];
  logic signed [19:0] z_stage [STAGES];
  logic [1:0]         quadrant_stage [STAGES];

  // ROTATION STEPS
  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic signed [17:0] x_in;
    logic signed [17:0] y_in;
    logic signed [19:0] z_in;
    logic [1:0]         quadrant_in;
    logic signed [17:0] x_mid;
    logic signed [17:0] y_mid;
    logic signed [19:0] z_mid;
    logic signed [17:0] x_out;
    logic signed [17:0] y_out;
    logic signed [19:0] z_out;

    if (k == 0) begin : g_start
      assign x_in = 18'sd19898;
      assign y_in = 18'sd0;
      assign z_in = {2'b00, angle[13:0], 4'b0000};
      assign quadrant_in = angle[15:14];
    end else begin : g_chain
      assign x_in = x_stage[k-1];
      assign y_in = y_stage[k-1];
      assign z_in = z_stage[k-1];
      assign quadrant_in = quadrant_stage[k-1];
    end

    always_comb begin
      if (!z_in[19]) begin
        x_mid = x_in - (y_in >>> (2 * k));
        y_mid = y_in + (x_in >>> (2 * k));
        z_mid = z_in - arctangent(2 * k);
      end else begin
        x_mid = x_in + (y_in >>> (2 * k));
        y_mid = y_in - (x_in >>> (2 * k));
        z_mid = z_in + arctangent(2 * k);
      end

      if (!z_mid[19]) begin
        x_out = x_mid - (y_mid >>> (2 * k + 1));
        y_out = y_mid + (x_mid >>> (2 * k + 1));
        z_out = z_mid - arctangent(2 * k + 1);
      end else begin
        x_out = x_mid + (y_mid >>> (2 * k + 1));
        y_out = y_mid - (x_mid >>> (2 * k + 1));
        z_out = z_mid + arctangent(2 * k + 1);
      end
    end

    always_ff @(posedge clk) begin
      x_stage[k] <= x_out;
      y_stage[k] <= y_out;
      z_stage[k] <= z_out;
      quadrant_stage[k] <= quadrant_in;
    end
  end

  // QUADRANT AND SATURATION
  logic signed [17:0] x_final;
  logic signed [17:0] y_final;

  assign x_final = x_stage[STAGES-1];
  assign y_final = y_stage[STAGES-1];

  always_ff @(posedge clk) begin
    case (quadrant_stage[STAGES-1])
      2'd0: begin
        cosine <= saturate(x_final);
        sine <= saturate(y_final);
      end
      2'd1: begin
        cosine <= saturate(-y_final);
        sine <= saturate(x_final);
      end
      2'd2: begin
        cosine <= saturate(-x_final);
        sine <= saturate(-y_final);
      end
      default: begin
        cosine <= saturate(y_final);
        sine <= saturate(-x_final);
      end
    endcase
  end

endmodule
