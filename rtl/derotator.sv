// Derotator
module derotator
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   done,
  input  logic [2:0]             hop_count,
  input  logic [3:0][10:0]       hop_start,
  input  logic [3:0][9:0]        hop_length,
  input  logic [3:0][23:0]       hop_phase,
  input  logic [3:0][23:0]       hop_slope,
  output logic [7:0]             mem_ce,
  output logic [7:0]             mem_we,
  output logic [7:0][7:0]        mem_addr,
  output logic [7:0][63:0]       mem_wdata,
  input  logic [7:0][63:0]       mem_rdata
);

  // name the sample modes
  localparam logic [1:0] MODE_ZERO = 2'd0;
  localparam logic [1:0] MODE_KEEP = 2'd1;
  localparam logic [1:0] MODE_TURN = 2'd2;

  logic running;
  logic [10:0] index;
  logic [3:0][11:0] hop_end;

  // register the hop ends, static while the step runs
  always_ff @(posedge clk) begin
    for (int hop = 0; hop < 4; hop++) begin
      hop_end[hop] <= {1'b0, hop_start[hop]} + {2'b0, hop_length[hop]} - 12'd1;
    end
  end

  // walk the grid, one sample a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      index <= 11'd0;
    end else if (start) begin
      running <= 1'b1;
      index <= 11'd0;
    end else if (running) begin
      index <= index + 11'd1;
      if (index == 11'd2047) begin
        running <= 1'b0;
      end
    end
  end

  // find the owner of each index, the lowest covering hop
  logic [3:0] covers;
  logic [1:0] owner;

  always_comb begin
    for (int hop = 0; hop < 4; hop++) begin
      covers[hop] = (3'(hop) < hop_count) && ({1'b0, index} >= {1'b0, hop_start[hop]}) && ({1'b0, index} <= hop_end[hop]);
    end
    if (covers[0]) begin
      owner = 2'd0;
    end else if (covers[1]) begin
      owner = 2'd1;
    end else if (covers[2]) begin
      owner = 2'd2;
    end else begin
      owner = 2'd3;
    end
  end

  // stage 1: register the owner and step each hop's phase PHI[h] + S[h] * index
  logic stage1_valid;
  logic [10:0] stage1_index;
  logic [1:0] stage1_mode;
  logic [1:0] stage1_owner;
  logic [3:1][23:0] accumulated;
  logic [1:0] rotated_owner;

  // hop 0 passes unrotated, so its angle only needs to stay inside the array
  assign rotated_owner = (stage1_owner == 2'd0) ? 2'd1 : stage1_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= running;
    end
    stage1_index <= index;
    stage1_owner <= owner;
    if (!(|covers)) begin
      stage1_mode <= MODE_ZERO;
    end else if (covers[0]) begin
      stage1_mode <= MODE_KEEP;
    end else begin
      stage1_mode <= MODE_TURN;
    end
    for (int hop = 1; hop < 4; hop++) begin
      accumulated[hop] <= (index == 11'd0) ? hop_phase[hop] : accumulated[hop] + hop_slope[hop];
    end
  end

  // stage 2: take the owner's angle
  logic stage2_valid;
  logic [10:0] stage2_index;
  logic [1:0] stage2_mode;
  logic [23:0] theta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_index <= stage1_index;
    stage2_mode <= stage1_mode;
    theta <= -accumulated[rotated_owner];
  end

  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  sincos u_sincos (
    .clk    (clk),
    .angle  (theta),
    .sine   (sine),
    .cosine (cosine)
  );

  // stages 3 and 4: wait for the table
  logic stage3_valid;
  logic stage4_valid;
  logic [10:0] stage3_index;
  logic [10:0] stage4_index;
  logic [1:0] stage3_mode;
  logic [1:0] stage4_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
    stage3_index <= stage2_index;
    stage4_index <= stage3_index;
    stage3_mode <= stage2_mode;
    stage4_mode <= stage3_mode;
  end

  // Set A read of each word, issued at its even index. The word is registered three edges
  // later and serves both of its samples on the next two cycles.
  logic [2:0] read_valid;
  logic [2:0][1:0] read_bank;
  logic [63:0] word;
  logic [9:0] index_word;

  assign index_word = index[10:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 3'd0;
      read_bank <= '0;
    end else begin
      read_valid <= {read_valid[1:0], running && !index[0]};
      read_bank <= {read_bank[1:0], bank_of(index_word)};
    end
    if (read_valid[2]) begin
      word <= mem_rdata[{1'b0, read_bank[2]}];
    end
  end

  // stage 5: pick the sample's half of the word and hold the table output
  logic stage5_valid;
  logic [10:0] stage5_index;
  logic [1:0] stage5_mode;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic signed [15:0] held_sine;
  logic signed [15:0] held_cosine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
    stage5_index <= stage4_index;
    stage5_mode <= stage4_mode;
    sample_real <= stage4_index[0] ? word[47:32] : word[15:0];
    sample_imag <= stage4_index[0] ? word[63:48] : word[31:16];
    held_sine <= sine;
    held_cosine <= cosine;
  end

  // stage 6: multiply
  logic stage6_valid;
  logic [10:0] stage6_index;
  logic [1:0] stage6_mode;
  logic [31:0] stage6_sample;
  logic signed [31:0] real_by_cosine;
  logic signed [31:0] imag_by_sine;
  logic signed [31:0] real_by_sine;
  logic signed [31:0] imag_by_cosine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
    stage6_index <= stage5_index;
    stage6_mode <= stage5_mode;
    stage6_sample <= {sample_imag, sample_real};
    real_by_cosine <= sample_real * held_cosine;
    imag_by_sine <= sample_imag * held_sine;
    real_by_sine <= sample_real * held_sine;
    imag_by_cosine <= sample_imag * held_cosine;
  end

  // stage 7: add
  logic stage7_valid;
  logic [10:0] stage7_index;
  logic [1:0] stage7_mode;
  logic [31:0] stage7_sample;
  logic signed [32:0] rotated_real;
  logic signed [32:0] rotated_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
    stage7_index <= stage6_index;
    stage7_mode <= stage6_mode;
    stage7_sample <= stage6_sample;
    rotated_real <= 33'(real_by_cosine) - 33'(imag_by_sine);
    rotated_imag <= 33'(real_by_sine) + 33'(imag_by_cosine);
  end

  // round half even by 2^15 and saturate to 16 bits
  function automatic logic [15:0] round_saturate(input logic signed [32:0] value);
    logic signed [17:0] quotient;
    logic round_up;
    logic signed [17:0] rounded;
    quotient = value[32:15];
    round_up = value[14] && ((|value[13:0]) || quotient[0]);
    rounded = quotient + 18'(round_up);
    if (rounded > 18'sd32767) begin
      round_saturate = 16'h7FFF;
    end else if (rounded < -18'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  // select the output sample and hold the low half
  logic [31:0] result;
  logic [31:0] low_result;

  always_comb begin
    case (stage7_mode)
      MODE_KEEP: result = stage7_sample;
      MODE_TURN: result = {round_saturate(rotated_imag), round_saturate(rotated_real)};
      default: result = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (stage7_valid && !stage7_index[0]) begin
      low_result <= result;
    end
  end

  // write each set B word at its odd index
  logic [9:0] write_word;
  logic [7:0] read_row;
  logic [7:0] write_row;
  logic [63:0] write_data;

  assign write_word = stage7_index[10:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 8'd0;
      mem_we <= 8'd0;
      read_row <= 8'd0;
      write_row <= 8'd0;
      write_data <= 64'd0;
      done <= 1'b0;
    end else begin
      mem_ce <= 8'd0;
      mem_we <= 8'd0;
      read_row <= 8'd0;
      write_row <= 8'd0;
      write_data <= 64'd0;
      done <= 1'b0;
      if (running && !index[0]) begin
        mem_ce[{1'b0, bank_of(index_word)}] <= 1'b1;
        read_row <= row_of(index_word);
      end
      if (stage7_valid && stage7_index[0]) begin
        mem_ce[{1'b1, bank_of(write_word)}] <= 1'b1;
        mem_we[{1'b1, bank_of(write_word)}] <= 1'b1;
        write_row <= row_of(write_word);
        write_data <= {result, low_result};
        done <= (stage7_index == 11'd2047);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      mem_addr[bank] = read_row;
      mem_addr[bank + 4] = write_row;
      mem_wdata[bank] = 64'd0;
      mem_wdata[bank + 4] = write_data;
    end
  end

endmodule
