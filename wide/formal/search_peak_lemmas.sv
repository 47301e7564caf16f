// Read stream and peak hold of the wide first-path search

module search_peak_lemmas #(
  parameter bit ASSUME = 1'b0
) (
  input  logic        clk,
  input  logic        enable,
  input  logic [3:0]  phase,
  input  logic [9:0]  issue_count,
  input  logic [1:0]  fetch_count,
  input  logic        pass_number,
  input  logic        clear,
  input  logic        issue_valid,
  input  logic [1:0]  tag_valid,
  input  logic        data_valid,
  input  logic        square_valid,
  input  logic        power_valid,
  input  logic        pair_valid,
  input  logic        issue_last,
  input  logic [1:0]  tag_last,
  input  logic        data_last,
  input  logic        square_last,
  input  logic        power_last,
  input  logic        pair_last,
  input  logic        noise_complete,
  input  logic [9:0]  scan_index,
  input  logic [9:0]  peak_high_index,
  input  logic [31:0] peak_high_power,
  input  logic [31:0] power_high,
  input  logic [63:0] data_word,
  input  logic [30:0] square_high_i,
  input  logic [30:0] square_high_q
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] PEAK_PASS = 4'd1;
  localparam logic [3:0] PEAK_DRAIN = 4'd2;
  localparam logic [3:0] NOISE = 4'd3;
  localparam logic [3:0] THRESHOLD = 4'd4;
  localparam logic [3:0] FIRST_PASS = 4'd5;
  localparam logic [3:0] FIRST_DRAIN = 4'd6;
  localparam logic [3:0] SELECT = 4'd7;
  localparam logic [3:0] NEIGHBOURS = 4'd8;
  localparam logic [3:0] NEIGHBOUR_DRAIN = 4'd9;
  localparam logic [3:0] REPORT = 4'd10;
  localparam logic [3:0] FINISH = 4'd11;

  // Number the read stages from the issue (0) to the pair sum (6).
  logic [6:0] valid;
  logic [6:0] last;
  logic [6:0] count_mark;
  logic [6:0] newest;
  logic       peak_scan;
  logic       product_scan;
  logic       read_pass;
  logic       drain;
  logic [9:0] scan_tap;

  assign valid = {pair_valid, power_valid, square_valid, data_valid, tag_valid[1], tag_valid[0], issue_valid};
  assign last = {pair_last, power_last, square_last, data_last, tag_last[1], tag_last[0], issue_last};
  assign peak_scan = (phase == PEAK_PASS || phase == PEAK_DRAIN || phase == NOISE || phase == THRESHOLD);
  assign product_scan = (phase == FIRST_PASS || phase == FIRST_DRAIN || phase == SELECT ||
                         phase == NEIGHBOURS || phase == NEIGHBOUR_DRAIN);
  assign read_pass = (phase == PEAK_PASS || phase == FIRST_PASS);
  assign drain = (phase == PEAK_DRAIN || phase == FIRST_DRAIN);

  // Name the tap within its half that the scan index points at. Odd powers come from the word's second cycle, 512
  // taps higher.
  assign scan_tap = {scan_index[0], scan_index[9:1]};

  // In a pass, stage s holds a word once s + 1 words have been issued.
  always_comb begin
    for (int stage = 0; stage < 7; stage++) begin
      count_mark[stage] = issue_count > 10'(stage);
    end
  end

  // A drain marks its newest word as the last.
  always_comb begin
    newest[0] = valid[0];
    for (int stage = 1; stage < 7; stage++) begin
      newest[stage] = valid[stage] && !valid[stage - 1];
    end
  end

  // Keep the last two high words and the last squares, and count the first two cycles.
  logic [1:0]  age = 2'd0;
  logic [31:0] word_before;
  logic [31:0] word_before_last;
  logic [30:0] square_i_before;
  logic [30:0] square_q_before;

  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
    word_before <= data_word[63:32];
    word_before_last <= word_before;
    square_i_before <= square_high_i;
    square_q_before <= square_high_q;
  end

  localparam int LEMMAS = 23;
  localparam int PEAK_INDEX = 22;

  logic [LEMMAS-1:0] holds;

  // phase, pass number and counts
  assign holds[0] = phase <= FINISH;
  assign holds[1] = (peak_scan -> !pass_number) && (product_scan -> pass_number);
  assign holds[2] = clear -> ((phase == PEAK_PASS && issue_count == 10'd0) || phase == REPORT);
  assign holds[3] = (phase == PEAK_PASS && issue_count == 10'd0) -> clear;
  assign holds[4] = (peak_scan && phase != PEAK_PASS) -> issue_count == 10'd0;

  // stream during a pass
  assign holds[5] = read_pass -> valid == count_mark;
  assign holds[6] = (phase == PEAK_PASS) -> (last[5:0] == '0 && (issue_count != 10'd0 -> !last[6]));
  assign holds[7] = (phase == FIRST_PASS) -> last == '0;

  // stream during a drain
  assign holds[8] = drain -> ((valid[5:0] & ~valid[6:1]) == '0 && last == newest);
  assign holds[9] = noise_complete -> (phase == PEAK_DRAIN && valid == '0);

  // stream between the passes
  assign holds[10] = (phase == NOISE || phase == THRESHOLD || phase == SELECT) -> (valid == '0 && last == '0);
  assign holds[11] = (phase == NEIGHBOURS) ->
                     (valid == {4'd0, fetch_count == 2'd3, fetch_count >= 2'd2, fetch_count >= 2'd1} && last == '0);
  assign holds[12] = (phase == NEIGHBOUR_DRAIN) ->
                     ((valid[2:0] & ~valid[3:1]) == '0 && valid[6:4] == '0 && last == {3'd0, newest[3:0]});
  assign holds[13] = (phase == REPORT) -> (valid == '0 && last[3:0] == '0);
  assign holds[14] = (phase == FINISH || phase == IDLE) -> (valid == '0 && last[4:0] == '0);

  // The power is the sum of the last squares, and after the peak pass drains its word stays put.
  assign holds[15] = (phase != IDLE) -> age >= 2'd2;
  assign holds[16] = (age != 2'd0) -> power_high == {1'b0, square_i_before} + {1'b0, square_q_before};
  assign holds[17] = (peak_scan && phase != PEAK_PASS && !data_valid) -> data_word[63:32] == word_before;
  assign holds[18] = (peak_scan && phase != PEAK_PASS && !square_valid) -> word_before == word_before_last;
  assign holds[19] = ((phase == PEAK_DRAIN && !power_valid) || phase == NOISE || phase == THRESHOLD) ->
                     power_high <= peak_high_power;

  // peak index before the first power
  assign holds[20] = (!pass_number && !clear && (phase == IDLE || phase == REPORT || phase == FINISH)) ->
                     (scan_index == '0 && peak_high_index == '0);
  assign holds[21] = (phase == PEAK_PASS && issue_count != 10'd0 && issue_count <= 10'd6) ->
                     (scan_index == '0 && peak_high_index == '0);

  // A power above the peak outside the stream finds the peak index equal to the scan tap.
  assign holds[PEAK_INDEX] = (!clear && !power_valid && !pass_number && power_high > peak_high_power) ->
                             scan_tap == peak_high_index;

  // Assume equal words give equal squares. The proof of these lemmas cuts the multipliers, which leaves the squares
  // free otherwise.
  if (!ASSUME) begin : squares
    always_comb begin
      if (age >= 2'd2 && word_before == word_before_last) begin
        assume (square_high_i == square_i_before && square_high_q == square_q_before);
      end
    end
  end

  // Assert every lemma, or assume the peak index lemma alone, which is all the miter needs.
  for (genvar index = 0; index < LEMMAS; index++) begin : lemma
    always_comb begin
      if (enable) begin
        if (!ASSUME) assert (holds[index]);
        else if (index == PEAK_INDEX) assume (holds[index]);
      end
    end
  end

endmodule
