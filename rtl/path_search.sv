// First-path search
module path_search
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   done,
  input  logic                   failed,
  input  logic [3:0]             fail_status,
  input  logic [10:0]            noise_start,
  input  logic [3:0]             noise_log2,
  input  logic [15:0]            k_noise,
  input  logic [15:0]            k_peak,
  input  logic [15:0]            transform_cycles,
  input  logic [7:0]             occasion_number,
  input  logic [2:0][23:0]       state_phase,
  input  logic [2:0][23:0]       state_slope,
  input  logic [2:0][10:0]       state_center,
  output logic [7:0][63:0]       report,
  output logic [7:0]             mem_ce,
  output logic [7:0]             mem_we,
  output logic [7:0][7:0]        mem_addr,
  output logic [7:0][63:0]       mem_wdata,
  input  logic [7:0][63:0]       mem_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    PEAK_PASS,
    PEAK_DRAIN,
    NOISE,
    THRESHOLD,
    FIRST_PASS,
    FIRST_DRAIN,
    SELECT,
    NEIGHBOURS,
    NEIGHBOUR_DRAIN,
    REPORT,
    FINISH
  } phase_t;

  phase_t phase;

  // tag stages for the input register and bank
  localparam int READ_STAGES = 2;

  logic [9:0]  issue_count;
  logic        issue_valid;
  logic [9:0]  issue_word;
  logic        issue_half;
  logic        issue_last;

  logic [READ_STAGES-1:0]       tag_valid;
  logic [READ_STAGES-1:0][1:0]  tag_bank;
  logic [READ_STAGES-1:0]       tag_half;
  logic [READ_STAGES-1:0]       tag_last;

  logic        data_valid;
  logic        data_last;
  logic        data_half;
  logic [63:0] data_word;

  logic        square_valid;
  logic        square_last;
  logic [30:0] square_low_i;
  logic [30:0] square_low_q;
  logic [30:0] square_high_i;
  logic [30:0] square_high_q;

  logic        power_valid;
  logic        power_last;
  logic [31:0] power_low;
  logic [31:0] power_high;

  logic [9:0]  scan_index;
  logic [10:0] window_offset;
  logic [11:0] window_limit;
  logic [3:0]  window_log2;
  logic        pair_valid;
  logic        pair_last;
  logic [32:0] pair_sum;
  logic [42:0] noise_sum;
  logic        noise_complete;

  logic [31:0] peak_low_power;
  logic [9:0]  peak_low_index;
  logic [31:0] peak_high_power;
  logic [9:0]  peak_high_index;
  logic [31:0] peak_power;
  logic [10:0] peak_index;
  logic [31:0] noise;

  logic [4:0]  multiply_count;
  logic [47:0] noise_product;
  logic [47:0] peak_product;
  logic [32:0] noise_partial;
  logic [32:0] peak_partial;
  logic [39:0] threshold;

  logic        hit_low;
  logic        hit_high;
  logic [9:0]  candidate_index;
  logic [31:0] candidate_low_power;
  logic [31:0] candidate_high_power;
  logic        found_low;
  logic [9:0]  first_low_index;
  logic [31:0] first_low_power;
  logic        found_high;
  logic [9:0]  first_high_index;
  logic [31:0] first_high_power;
  logic        first_found;
  logic [10:0] first_index;
  logic [31:0] first_power;

  logic [1:0]  fetch_count;
  logic [1:0]  gather_count;
  logic [3:0][31:0] neighbour;
  logic [3:0]  status;
  logic [7:0]  occasion;
  logic [15:0] cycles;

  logic        read_pass;
  logic        pass_number;
  logic        clear;

  // Reading word bitrev10(t) gives taps t and t + 1024 together, since tap n lies at position bitrev11(n).
  function automatic logic [9:0] bitrev10(input logic [9:0] index);
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      bitrev10[bit_index] = index[9 - bit_index];
    end
  endfunction

  logic [10:0] fetch_tap;
  logic [10:0] fetch_position;

  // pick the next neighbour
  always_comb begin
    case (fetch_count)
      2'd0: fetch_tap = first_index - 11'd1;
      2'd1: fetch_tap = first_index + 11'd1;
      2'd2: fetch_tap = peak_index - 11'd1;
      default: fetch_tap = peak_index + 11'd1;
    endcase
    fetch_position = bitrev11(fetch_tap);
  end

  assign read_pass = (phase == PEAK_PASS) || (phase == FIRST_PASS);

  // sequence the passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done <= 1'b0;
      issue_count <= '0;
      issue_valid <= 1'b0;
      issue_word <= '0;
      issue_half <= 1'b0;
      issue_last <= 1'b0;
      pass_number <= 1'b0;
      multiply_count <= '0;
      fetch_count <= '0;
    end else begin
      done <= 1'b0;
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            issue_count <= '0;
            pass_number <= 1'b0;
            phase <= failed ? REPORT : PEAK_PASS;
          end
        end
        PEAK_PASS,
        FIRST_PASS: begin
          issue_valid <= 1'b1;
          issue_word <= bitrev10(issue_count);
          issue_half <= 1'b0;
          issue_last <= (issue_count == 10'd1023);
          issue_count <= issue_count + 10'd1;
          if (issue_count == 10'd1023) begin
            phase <= (phase == PEAK_PASS) ? PEAK_DRAIN : FIRST_DRAIN;
          end
        end
        PEAK_DRAIN: begin
          if (noise_complete) begin
            phase <= NOISE;
          end
        end
        NOISE: begin
          multiply_count <= '0;
          phase <= THRESHOLD;
        end
        THRESHOLD: begin
          multiply_count <= multiply_count + 5'd1;
          if (multiply_count == 5'd16) begin
            pass_number <= 1'b1;
            phase <= FIRST_PASS;
          end
        end
        FIRST_DRAIN: begin
          if (pair_valid && pair_last) begin
            phase <= SELECT;
          end
        end
        SELECT: begin
          fetch_count <= '0;
          phase <= NEIGHBOURS;
        end
        NEIGHBOURS: begin
          issue_valid <= 1'b1;
          issue_word <= fetch_position[10:1];
          issue_half <= fetch_position[0];
          issue_last <= (fetch_count == 2'd3);
          fetch_count <= fetch_count + 2'd1;
          if (fetch_count == 2'd3) begin
            phase <= NEIGHBOUR_DRAIN;
          end
        end
        NEIGHBOUR_DRAIN: begin
          if (data_valid && data_last) begin
            phase <= REPORT;
          end
        end
        REPORT: begin
          phase <= FINISH;
        end
        FINISH: begin
          done <= 1'b1;
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Clear the results one cycle after start, from a register, to keep the start decode off the accumulator paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= (phase == IDLE) && start;
    end
  end

  // request set B rows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= '0;
      mem_addr <= '0;
    end else begin
      mem_ce <= '0;
      mem_addr <= '0;
      if (read_pass) begin
        mem_ce[4 + bank_of(bitrev10(issue_count))] <= 1'b1;
        for (int bank = 4; bank < 8; bank++) begin
          mem_addr[bank] <= row_of(bitrev10(issue_count));
        end
      end else if (phase == NEIGHBOURS) begin
        mem_ce[4 + bank_of(fetch_position[10:1])] <= 1'b1;
        for (int bank = 4; bank < 8; bank++) begin
          mem_addr[bank] <= row_of(fetch_position[10:1]);
        end
      end
    end
  end

  assign mem_we = '0;
  assign mem_wdata = '0;

  // follow the reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_STAGES-2:0], issue_valid};
      tag_last <= {tag_last[READ_STAGES-2:0], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    tag_bank <= {tag_bank[READ_STAGES-2:0], bank_of(issue_word)};
    tag_half <= {tag_half[READ_STAGES-2:0], issue_half};
  end

  // Capture the read word on the edge right after the bank took the address, because the bank output is lost at the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_valid <= tag_valid[READ_STAGES-1];
      data_last <= tag_last[READ_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[READ_STAGES-1]) begin
      data_word <= mem_rdata[4 + tag_bank[READ_STAGES-1]];
      data_half <= tag_half[READ_STAGES-1];
    end
  end

  // compute tap powers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_last <= 1'b0;
      power_valid <= 1'b0;
      power_last <= 1'b0;
    end else begin
      square_valid <= data_valid && !(phase == NEIGHBOUR_DRAIN || phase == NEIGHBOURS);
      square_last <= data_last;
      power_valid <= square_valid;
      power_last <= square_last;
    end
  end

  always_ff @(posedge clk) begin
    square_low_i <= 31'($signed(data_word[15:0]) * $signed(data_word[15:0]));
    square_low_q <= 31'($signed(data_word[31:16]) * $signed(data_word[31:16]));
    square_high_i <= 31'($signed(data_word[47:32]) * $signed(data_word[47:32]));
    square_high_q <= 31'($signed(data_word[63:48]) * $signed(data_word[63:48]));
    power_low <= {1'b0, square_low_i} + {1'b0, square_low_q};
    power_high <= {1'b0, square_high_i} + {1'b0, square_high_q};
  end

  // track peak, noise and first path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_index <= '0;
      window_offset <= '0;
      window_limit <= '0;
      window_log2 <= '0;
      pair_valid <= 1'b0;
      pair_last <= 1'b0;
      pair_sum <= '0;
      noise_sum <= '0;
      noise_complete <= 1'b0;
      peak_low_power <= '0;
      peak_low_index <= '0;
      peak_high_power <= '0;
      peak_high_index <= '0;
      found_low <= 1'b0;
      first_low_index <= '0;
      first_low_power <= '0;
      found_high <= 1'b0;
      first_high_index <= '0;
      first_high_power <= '0;
      hit_low <= 1'b0;
      hit_high <= 1'b0;
      candidate_index <= '0;
      candidate_low_power <= '0;
      candidate_high_power <= '0;
    end else begin
      pair_valid <= power_valid;
      pair_last <= power_last;
      noise_complete <= 1'b0;
      if (clear) begin
        scan_index <= '0;
        window_offset <= 11'd0 - noise_start;
        window_log2 <= (noise_log2 > 4'd11) ? 4'd11 : noise_log2;
        window_limit <= 12'd1 << ((noise_log2 > 4'd11) ? 4'd11 : noise_log2);
        noise_sum <= '0;
        peak_low_power <= '0;
        peak_low_index <= '0;
        peak_high_power <= '0;
        peak_high_index <= '0;
        found_low <= 1'b0;
        found_high <= 1'b0;
        first_low_index <= '0;
        first_low_power <= '0;
        first_high_index <= '0;
        first_high_power <= '0;
      end else if (power_valid) begin
        scan_index <= scan_index + 10'd1;
        window_offset <= window_offset + 11'd1;
        if (!pass_number) begin
          pair_sum <= ({1'b0, power_low} & {33{{1'b0, window_offset} < window_limit}})
                    + ({1'b0, power_high} & {33{{1'b0, window_offset ^ 11'h400} < window_limit}});
          if (power_low > peak_low_power) begin
            peak_low_power <= power_low;
            peak_low_index <= scan_index;
          end
          if (power_high > peak_high_power) begin
            peak_high_power <= power_high;
            peak_high_index <= scan_index;
          end
        end else begin
          hit_low <= {8'd0, power_low} > threshold;
          hit_high <= {8'd0, power_high} > threshold;
          candidate_index <= scan_index;
          candidate_low_power <= power_low;
          candidate_high_power <= power_high;
        end
      end
      if (pair_valid && !pass_number) begin
        noise_sum <= noise_sum + {10'd0, pair_sum};
        noise_complete <= pair_last;
      end
      if (pair_valid && pass_number) begin
        if (!found_low && hit_low) begin
          found_low <= 1'b1;
          first_low_index <= candidate_index;
          first_low_power <= candidate_low_power;
        end
        if (!found_high && hit_high) begin
          found_high <= 1'b1;
          first_high_index <= candidate_index;
          first_high_power <= candidate_high_power;
        end
      end
    end
  end

  // Form noise * k_noise and peak * k_peak by shift and add, one multiplier bit a cycle from the low end.
  assign noise_partial = {1'b0, noise_product[47:16]} + (noise_product[0] ? {1'b0, noise} : 33'd0);
  assign peak_partial = {1'b0, peak_product[47:16]} + (peak_product[0] ? {1'b0, peak_power} : 33'd0);

  // form noise and peak
  // The report's fields have no reset, so that a core reset during the report handshake leaves the report that the
  // fabric may still copy. Each search clears them at its start or loads them at its report step.
  always_ff @(posedge clk) begin
    if (clear) begin
      peak_power <= '0;
      peak_index <= '0;
      noise <= '0;
    end

    if (phase == NOISE) begin
      noise <= 32'(noise_sum >> window_log2);
      if (peak_high_power > peak_low_power) begin
        peak_power <= peak_high_power;
        peak_index <= {1'b1, peak_high_index};
      end else begin
        peak_power <= peak_low_power;
        peak_index <= {1'b0, peak_low_index};
      end
    end
  end

  // form thresholds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noise_product <= '0;
      peak_product <= '0;
      threshold <= '0;
    end else begin
      if (phase == THRESHOLD) begin
        if (multiply_count == 5'd0) begin
          noise_product <= {32'd0, k_noise};
          peak_product <= {32'd0, k_peak};
        end else begin
          noise_product <= {noise_partial, noise_product[15:1]};
          peak_product <= {peak_partial, peak_product[15:1]};
        end
      end

      if (phase == FIRST_PASS && issue_count == 10'd0) begin
        if ({8'd0, peak_product[47:16]} > noise_product[47:8]) begin
          threshold <= {8'd0, peak_product[47:16]};
        end else begin
          threshold <= noise_product[47:8];
        end
      end
    end
  end

  // select the first path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_found <= 1'b0;
    end else if (clear) begin
      first_found <= 1'b0;
    end else if (phase == SELECT) begin
      first_found <= found_low || found_high;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      first_index <= '0;
      first_power <= '0;
    end else if (phase == SELECT) begin
      if (found_low) begin
        first_index <= {1'b0, first_low_index};
        first_power <= first_low_power;
      end else if (found_high) begin
        first_index <= {1'b1, first_high_index};
        first_power <= first_high_power;
      end else begin
        first_index <= '0;
        first_power <= '0;
      end
    end
  end

  // gather neighbour taps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_count <= '0;
    end else if (clear) begin
      gather_count <= '0;
    end else if (data_valid && (phase == NEIGHBOURS || phase == NEIGHBOUR_DRAIN)) begin
      gather_count <= gather_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      neighbour <= '0;
    end else if (data_valid && (phase == NEIGHBOURS || phase == NEIGHBOUR_DRAIN)) begin
      neighbour[gather_count] <= data_half ? data_word[63:32] : data_word[31:0];
    end else if (phase == REPORT && !first_found) begin
      neighbour[0] <= '0;
      neighbour[1] <= '0;
    end
  end

  // hold status, occasion and transform cycles
  always_ff @(posedge clk) begin
    if (phase == REPORT) begin
      occasion <= occasion_number;
      cycles <= failed ? 16'd0 : transform_cycles;
      if (failed) begin
        status <= fail_status;
      end else begin
        status <= first_found ? STATUS_FOUND : STATUS_NO_PATH;
      end
    end
  end

  // Build the report from the held results. Words 0 to 4 hold through a core reset, and the calibration state of
  // words 5 to 7 stays unchanged until the next occasion starts, which waits for the report to be taken.
  always_comb begin
    report = '0;
    report[0][10:0] = first_index;
    report[0][26:16] = peak_index;
    report[0][35:32] = status;
    report[0][47:40] = occasion;
    report[0][63:48] = cycles;
    report[1] = {peak_power, first_power};
    report[2] = {neighbour[1], neighbour[0]};
    report[3] = {neighbour[3], neighbour[2]};
    report[4] = {32'd0, noise};
    for (int pair = 0; pair < 3; pair++) begin
      report[5 + pair][23:0] = state_phase[pair];
      report[5 + pair][47:24] = state_slope[pair];
      report[5 + pair][58:48] = state_center[pair];
    end
  end

endmodule
