// Butterfly lane
module butterfly_lane (
  input  logic        clk,
  input  logic [31:0] sample_a,
  input  logic [31:0] sample_b,
  input  logic        exact_one,
  input  logic        exact_j,
  input  logic [15:0] twiddle_real,
  input  logic [15:0] twiddle_imag,
  output logic [31:0] upper,
  output logic [31:0] lower
);

  // clamp to 16 bits
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'h7FFF;
    end else if (value < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // halve, round and saturate
  function automatic logic [15:0] round_one(input logic signed [16:0] value);
    logic signed [18:0] extended;
    logic signed [18:0] shifted;
    logic signed [18:0] rounded;
    extended = value;
    shifted = extended >>> 1;
    rounded = shifted + {18'd0, value[0] & value[1]};
    round_one = saturate(rounded);
  endfunction

  // scale by 2^-16, round and saturate
  function automatic logic [15:0] round_sixteen(input logic signed [33:0] value);
    logic signed [17:0] quotient;
    logic signed [18:0] extended;
    logic signed [18:0] rounded;
    logic               round_up;
    quotient = value[33:16];
    extended = quotient;
    round_up = value[15] & ((|value[14:0]) | value[16]);
    rounded = extended + {18'd0, round_up};
    round_sixteen = saturate(rounded);
  endfunction

  // add and subtract the inputs
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] diff_real;
  logic signed [16:0] diff_imag;
  logic               one_2;
  logic               j_2;

  always_ff @(posedge clk) begin
    sum_real <= $signed(sample_a[15:0]) + $signed(sample_b[15:0]);
    sum_imag <= $signed(sample_a[31:16]) + $signed(sample_b[31:16]);
    diff_real <= $signed(sample_a[15:0]) - $signed(sample_b[15:0]);
    diff_imag <= $signed(sample_a[31:16]) - $signed(sample_b[31:16]);
    one_2 <= exact_one;
    j_2 <= exact_j;
  end

  // round the sum, form half products
  logic signed [24:0] rr_high;
  logic signed [25:0] rr_low;
  logic signed [24:0] ii_high;
  logic signed [25:0] ii_low;
  logic signed [24:0] ri_high;
  logic signed [25:0] ri_low;
  logic signed [24:0] ir_high;
  logic signed [25:0] ir_low;
  logic signed [16:0] diff_real_3;
  logic signed [16:0] diff_imag_3;
  logic [31:0]        upper_3;
  logic               one_3;
  logic               j_3;

  always_ff @(posedge clk) begin
    rr_high <= diff_real * $signed(twiddle_real[15:8]);
    rr_low <= diff_real * $signed({1'b0, twiddle_real[7:0]});
    ii_high <= diff_imag * $signed(twiddle_imag[15:8]);
    ii_low <= diff_imag * $signed({1'b0, twiddle_imag[7:0]});
    ri_high <= diff_real * $signed(twiddle_imag[15:8]);
    ri_low <= diff_real * $signed({1'b0, twiddle_imag[7:0]});
    ir_high <= diff_imag * $signed(twiddle_real[15:8]);
    ir_low <= diff_imag * $signed({1'b0, twiddle_real[7:0]});
    diff_real_3 <= diff_real;
    diff_imag_3 <= diff_imag;
    upper_3 <= {round_one(sum_imag), round_one(sum_real)};
    one_3 <= one_2;
    j_3 <= j_2;
  end

  // join the half products
  logic signed [32:0] product_rr;
  logic signed [32:0] product_ii;
  logic signed [32:0] product_ri;
  logic signed [32:0] product_ir;
  logic signed [16:0] diff_real_4;
  logic signed [16:0] diff_imag_4;
  logic [31:0]        upper_4;
  logic               one_4;
  logic               j_4;

  always_ff @(posedge clk) begin
    product_rr <= (rr_high <<< 8) + rr_low;
    product_ii <= (ii_high <<< 8) + ii_low;
    product_ri <= (ri_high <<< 8) + ri_low;
    product_ir <= (ir_high <<< 8) + ir_low;
    diff_real_4 <= diff_real_3;
    diff_imag_4 <= diff_imag_3;
    upper_4 <= upper_3;
    one_4 <= one_3;
    j_4 <= j_3;
  end

  // combine products or apply exact twiddles
  logic signed [33:0] scaled_real;
  logic signed [33:0] scaled_imag;
  logic signed [33:0] negated_imag;
  logic signed [33:0] lower_real;
  logic signed [33:0] lower_imag;
  logic [31:0]        upper_5;

  // Exact twiddles enter shifted left by 15, so the shared rounding by 2^16 halves them.
  assign scaled_real = diff_real_4 <<< 15;
  assign scaled_imag = diff_imag_4 <<< 15;
  assign negated_imag = -scaled_imag;

  always_ff @(posedge clk) begin
    if (one_4) begin
      lower_real <= scaled_real;
      lower_imag <= scaled_imag;
    end else if (j_4) begin
      lower_real <= negated_imag;
      lower_imag <= scaled_real;
    end else begin
      lower_real <= product_rr - product_ii;
      lower_imag <= product_ri + product_ir;
    end
    upper_5 <= upper_4;
  end

  // round and saturate the difference
  always_ff @(posedge clk) begin
    lower <= {round_sixteen(lower_imag), round_sixteen(lower_real)};
    upper <= upper_5;
  end

endmodule
