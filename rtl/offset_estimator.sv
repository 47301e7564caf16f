// Offset estimator
module offset_estimator
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   done,
  input  logic [2:0]             hop_count,
  input  logic [3:0][10:0]       hop_start,
  input  logic [3:0][9:0]        hop_length,
  output logic                   meas_valid,
  input  logic                   meas_ready,
  output logic [1:0]             meas_pair,
  output logic [23:0]            meas_phase,
  output logic [23:0]            meas_slope,
  output logic [10:0]            meas_center,
  output logic [7:0]             mem_ce,
  output logic [7:0]             mem_we,
  output logic [7:0][7:0]        mem_addr,
  output logic [7:0][63:0]       mem_wdata,
  input  logic [7:0][63:0]       mem_rdata
);

  localparam int PIPE = 10;

  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    ENDS,
    RANGE,
    CHECK,
    PASS,
    DRAIN,
    SOLVE,
    AIM,
    MEASURE
  } phase_t;

  phase_t phase;
  logic [1:0] pair;
  logic second_pass;
  logic second_beat;
  logic [11:0] first_start;
  logic [11:0] first_end;
  logic [11:0] second_start;
  logic [11:0] second_end;
  logic [11:0] low;
  logic [11:0] high;
  logic [10:0] grid;
  logic [7:0] read_row;
  logic [2:0] aim_count;
  logic [23:0] aim_multiplicand;
  logic [7:0] aim_multiplier;
  logic [23:0] theta_start;
  logic [23:0] theta;
  logic solve_start;
  logic solve_done;
  logic [23:0] solve_angle;

  // carry per-tone tags along the pipeline, one tone every second cycle
  logic [PIPE-1:0] tag_valid;
  logic [PIPE-1:0] tag_first;
  logic [PIPE-1:0] tag_last;
  logic [2:0] tag_half;
  logic [2:0][1:0] tag_bank;

  logic [9:0] grid_word;

  assign grid_word = grid[10:1];

  // sequence the pairs and passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      pair <= 2'd0;
      second_pass <= 1'b0;
      second_beat <= 1'b0;
      meas_valid <= 1'b0;
      solve_start <= 1'b0;
      grid <= 11'd0;
      aim_count <= 3'd0;
    end else begin
      done <= 1'b0;
      solve_start <= 1'b0;
      case (phase)
        IDLE: begin
          pair <= 2'd0;
          if (start) begin
            phase <= NEXT;
          end
        end

        NEXT: begin
          if ({1'b0, pair} + 3'd1 < hop_count) begin
            phase <= ENDS;
          end else begin
            done <= 1'b1;
            phase <= IDLE;
          end
        end

        ENDS: begin
          phase <= RANGE;
        end

        RANGE: begin
          phase <= CHECK;
        end

        // skip a pair with fewer than two shared tones
        CHECK: begin
          second_pass <= 1'b0;
          second_beat <= 1'b0;
          grid <= low[10:0];
          if (high > low) begin
            phase <= PASS;
          end else begin
            pair <= pair + 2'd1;
            phase <= NEXT;
          end
        end

        // read on the first beat of a tone, step on the second
        PASS: begin
          second_beat <= !second_beat;
          if (second_beat) begin
            grid <= grid + 11'd1;
            if (grid == high[10:0]) begin
              phase <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (tag_valid[PIPE-1] && tag_last[PIPE-1]) begin
            solve_start <= 1'b1;
            phase <= SOLVE;
          end
        end

        SOLVE: begin
          if (solve_done) begin
            if (second_pass) begin
              meas_valid <= 1'b1;
              phase <= MEASURE;
            end else begin
              aim_count <= 3'd0;
              phase <= AIM;
            end
          end
        end

        // form theta at the low end, slope times (centre - low)
        AIM: begin
          aim_count <= aim_count + 3'd1;
          if (aim_count == 3'd7) begin
            second_pass <= 1'b1;
            second_beat <= 1'b0;
            grid <= low[10:0];
            phase <= PASS;
          end
        end

        MEASURE: begin
          if (meas_ready) begin
            meas_valid <= 1'b0;
            pair <= pair + 2'd1;
            phase <= NEXT;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // find the pair's ends and shared range
  always_ff @(posedge clk) begin
    if (phase == ENDS) begin
      first_start <= {1'b0, hop_start[pair]};
      first_end <= {1'b0, hop_start[pair]} + {2'b0, hop_length[pair]} - 12'd1;
      second_start <= {1'b0, hop_start[pair + 2'd1]};
      second_end <= {1'b0, hop_start[pair + 2'd1]} + {2'b0, hop_length[pair + 2'd1]} - 12'd1;
    end
    if (phase == RANGE) begin
      low <= (first_start > second_start) ? first_start : second_start;
      high <= (first_end < second_end) ? first_end : second_end;
    end
    if (phase == CHECK) begin
      meas_center <= 11'((low + high) >> 1);
      meas_pair <= pair;
    end
  end

  // multiply serially for the first theta of the phase pass
  always_ff @(posedge clk) begin
    if (phase == SOLVE) begin
      aim_multiplicand <= solve_angle;
      aim_multiplier <= 8'({1'b0, meas_center} - low);
      theta_start <= 24'd0;
    end else if (phase == AIM) begin
      if (aim_multiplier[0]) begin
        theta_start <= theta_start + aim_multiplicand;
      end
      aim_multiplicand <= aim_multiplicand << 1;
      aim_multiplier <= aim_multiplier >> 1;
    end
  end

  // keep the angles from the CORDIC
  always_ff @(posedge clk) begin
    if (phase == SOLVE && solve_done) begin
      if (second_pass) begin
        meas_phase <= solve_angle;
      end else begin
        meas_slope <= solve_angle;
      end
    end
  end

  // read word grid/2 of both sets in one cycle
  logic issue;

  assign issue = (phase == PASS) && !second_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 8'd0;
      read_row <= 8'd0;
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_half <= '0;
      tag_bank <= '0;
    end else begin
      mem_ce <= 8'd0;
      read_row <= 8'd0;
      if (issue) begin
        mem_ce[{1'b0, bank_of(grid_word)}] <= 1'b1;
        mem_ce[{1'b1, bank_of(grid_word)}] <= 1'b1;
        read_row <= row_of(grid_word);
      end
      tag_valid <= {tag_valid[PIPE-2:0], issue};
      tag_first <= {tag_first[PIPE-2:0], grid == low[10:0]};
      tag_last <= {tag_last[PIPE-2:0], grid == high[10:0]};
      tag_half <= {tag_half[1:0], grid[0]};
      tag_bank <= {tag_bank[1:0], bank_of(grid_word)};
    end
  end

  assign mem_we = 8'd0;
  assign mem_wdata = '0;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mem_addr[bank] = read_row;
    end
  end

  // take the read words
  logic [63:0] word_a;
  logic [63:0] word_b;
  logic [31:0] sample_a;
  logic [31:0] sample_b;

  assign word_a = mem_rdata[{1'b0, tag_bank[2]}];
  assign word_b = mem_rdata[{1'b1, tag_bank[2]}];
  assign sample_a = tag_half[2] ? word_a[63:32] : word_a[31:0];
  assign sample_b = tag_half[2] ? word_b[63:32] : word_b[31:0];

  // multiply b by conj(a) on two multipliers: br*ar and bi*ai, then bi*ar and br*ai
  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_first;
  logic signed [15:0] b_second;
  logic signed [31:0] tone_product_a;
  logic signed [31:0] tone_product_b;

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      a_real <= sample_a[15:0];
      a_imag <= sample_a[31:16];
      b_first <= sample_b[15:0];
      b_second <= sample_b[31:16];
    end else if (tag_valid[3]) begin
      b_first <= b_second;
      b_second <= b_first;
    end
    tone_product_a <= b_first * a_real;
    tone_product_b <= b_second * a_imag;
  end

  // turn the carried rest by the quarter turn nearest the slope in the phase pass
  logic [1:0] rest_turn;

  always_ff @(posedge clk) begin
    if (phase == CHECK) begin
      rest_turn <= 2'd0;
    end else if (phase == SOLVE && solve_done && !second_pass) begin
      rest_turn <= solve_angle[23:22] + {1'b0, solve_angle[21]};
    end
  end

  // Carry the 16 bits that each shift drops into the next tone's sum of the same part, or of
  // the other part when the rest is turned by an odd number of quarter turns. Each carry is
  // selected and complemented into a register a cycle or more ahead of its sum, so that only
  // a carry-save row stands in front of the adders. A negated rest enters as its complement
  // plus a carry of one.
  logic [15:0] rest_real;
  logic [16:0] carry_real;
  logic [16:0] carry_imag;
  logic carry_real_one;
  logic carry_imag_one;
  logic signed [16:0] add_real;
  logic signed [16:0] add_imag;
  logic add_real_one;
  logic add_imag_one;

  // the first tone of a pass takes no carry, whatever the registers hold
  assign add_real = tag_first[4] ? 17'sd0 : $signed(carry_real);
  assign add_imag = tag_first[5] ? 17'sd0 : $signed(carry_imag);
  assign add_real_one = carry_real_one && !tag_first[4];
  assign add_imag_one = carry_imag_one && !tag_first[5];

  // Tone product plus the carry, shifted down by 16 bits. The real part takes 17 bits
  // (-32768 to +32768), the imaginary part is limited to 16.
  logic signed [32:0] p_real;
  logic signed [32:0] p_imag;
  logic signed [16:0] q_real;
  logic signed [16:0] q_imag;

  assign p_real = 33'(tone_product_a) + 33'(tone_product_b) + 33'(add_real) + 33'(add_real_one);
  assign p_imag = 33'(tone_product_a) - 33'(tone_product_b) + 33'(add_imag) + 33'(add_imag_one);

  always_comb begin
    case (p_imag[32:31])
      2'b01: q_imag = 17'sd32767;
      2'b10: q_imag = -17'sd32768;
      default: q_imag = p_imag[32:16];
    endcase
  end

  always_ff @(posedge clk) begin
    if (tag_valid[4]) begin
      q_real <= p_real[32:16];
      rest_real <= p_real[15:0];
    end
  end

  // select the carries: turn 0 and 2 keep the part, 1 and 3 swap it (j times the rest)
  always_ff @(posedge clk) begin
    if (tag_valid[4]) begin
      if (!rest_turn[0]) begin
        carry_real <= rest_turn[1] ? ~{1'b0, p_real[15:0]} : {1'b0, p_real[15:0]};
        carry_real_one <= rest_turn[1];
      end else begin
        carry_imag <= rest_turn[1] ? ~{1'b0, rest_real} : {1'b0, rest_real};
        carry_imag_one <= rest_turn[1];
      end
    end
    if (tag_valid[5]) begin
      if (!rest_turn[0]) begin
        carry_imag <= rest_turn[1] ? ~{1'b0, p_imag[15:0]} : {1'b0, p_imag[15:0]};
        carry_imag_one <= rest_turn[1];
      end else begin
        carry_real <= rest_turn[1] ? {1'b0, p_imag[15:0]} : ~{1'b0, p_imag[15:0]};
        carry_real_one <= !rest_turn[1];
      end
    end
  end

  // step theta by -slope a tone, so that the table output meets the tone product
  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      theta <= tag_first[2] ? theta_start : theta - meas_slope;
    end
  end

  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  sincos u_sincos (
    .clk    (clk),
    .angle  (theta),
    .sine   (sine),
    .cosine (cosine)
  );

  // Accumulate on two multipliers: the real term from qr and qi, then the imaginary term
  // from the same pair swapped. Before the swap, the pair still holds the previous tone's
  // product as (qi, qr), which is the slope pass's factor.
  logic signed [16:0] pair_first;
  logic signed [16:0] pair_second;
  logic signed [15:0] factor_real;
  logic signed [15:0] factor_imag;
  logic prior_big;

  always_ff @(posedge clk) begin
    if (tag_valid[5]) begin
      pair_first <= q_real;
      pair_second <= q_imag;
      if (second_pass) begin
        factor_real <= cosine;
        factor_imag <= sine;
      end else begin
        factor_real <= (pair_second == 17'sd32768) ? 16'sd32767 : pair_second[15:0];
        factor_imag <= pair_first[15:0];
      end
      prior_big <= !second_pass && (pair_second == 17'sd32768);
    end else if (tag_valid[6]) begin
      pair_first <= pair_second;
      pair_second <= pair_first;
    end
  end

  // A previous real part of +32768 does not fit the 16-bit factor, so it is taken as 32767
  // and the missing one times the other operand is added back in the next stage.
  logic signed [32:0] by_factor_real;
  logic signed [32:0] by_factor_imag;
  logic signed [16:0] fix;
  logic signed [34:0] with_fix;
  logic signed [34:0] term;

  always_ff @(posedge clk) begin
    by_factor_real <= pair_first * factor_real;
    by_factor_imag <= pair_second * factor_imag;
    fix <= prior_big ? pair_first : 17'sd0;
  end

  assign with_fix = 35'(by_factor_real) + 35'(fix);

  // add the real term from the first product pair, the imaginary term from the swapped pair
  always_ff @(posedge clk) begin
    if (second_pass == tag_valid[7]) begin
      term <= with_fix - 35'(by_factor_imag);
    end else begin
      term <= with_fix + 35'(by_factor_imag);
    end
  end

  // accumulate from the second tone in the slope pass, from the first in the phase pass
  logic signed [41:0] sum_real;
  logic signed [41:0] sum_imag;

  always_ff @(posedge clk) begin
    if (phase == CHECK || phase == AIM) begin
      sum_real <= 42'sd0;
      sum_imag <= 42'sd0;
    end else begin
      if (tag_valid[8] && (second_pass || !tag_first[8])) begin
        sum_real <= sum_real + 42'(term);
      end
      if (tag_valid[9] && (second_pass || !tag_first[9])) begin
        sum_imag <= sum_imag + 42'(term);
      end
    end
  end

  cordic_vector u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (solve_start),
    .x     (sum_real),
    .y     (sum_imag),
    .done  (solve_done),
    .angle (solve_angle)
  );

endmodule
