// Complex rotation of a sample by a cosine and sine, with rounding and saturation.
module ulrx_complex_multiply (
  input  logic               clk,
  input  logic [31:0]        sample,     // Q in 31:16, I in 15:0
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic [31:0]        rotated     // three cycles after the inputs
);

  // Each 16 x 16 product is split at bit 8 of the cosine or sine, so that the
  // first stage holds 16 x 8 products and the second adds them.

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  cosine_high;
  logic signed [7:0]  sine_high;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];
  assign cosine_low = {1'b0, cosine[7:0]};
  assign sine_low = {1'b0, sine[7:0]};
  assign cosine_high = cosine[15:8];
  assign sine_high = sine[15:8];

  // PARTIAL PRODUCTS
  logic signed [24:0] i_cosine_low;
  logic signed [24:0] q_sine_low;
  logic signed [24:0] q_cosine_low;
  logic signed [24:0] i_sine_low;
  logic signed [23:0] i_cosine_high;
  logic signed [23:0] q_sine_high;
  logic signed [23:0] q_cosine_high;
  logic signed [23:0] i_sine_high;

  always_ff @(posedge clk) begin
    i_cosine_low <= sample_i * cosine_low;
    q_sine_low <= sample_q * sine_low;
    q_cosine_low <= sample_q * cosine_low;
    i_sine_low <= sample_i * sine_low;
    i_cosine_high <= sample_i * cosine_high;
    q_sine_high <= sample_q * sine_high;
    q_cosine_high <= sample_q * cosine_high;
    i_sine_high <= sample_i * sine_high;
  end

  // SUMS WITH ROUNDING
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= (34'(i_cosine_high) <<< 8) + (34'(q_sine_high) <<< 8) + 34'(i_cosine_low) + 34'(q_sine_low) + 34'sd16384;
    sum_q <= (34'(q_cosine_high) <<< 8) - (34'(i_sine_high) <<< 8) + 34'(q_cosine_low) - 34'(i_sine_low) + 34'sd16384;
  end

  // SCALING AND SATURATION
  function automatic logic [15:0] saturate(input logic signed [33:0] sum);
    logic signed [18:0] scaled;
    scaled = 19'(sum >>> 15);
    if (scaled > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (scaled < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = scaled[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    rotated <= {saturate(sum_q), saturate(sum_i)};
  end

endmodule
