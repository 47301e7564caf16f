// Bank network
module bank_network #(
  parameter int LANES = 2
) (
  input  logic                   network_clk,
  input  logic                   transform_clk,
  input  logic                   rst_n,
  input  logic [7:0]             unit_ce,
  input  logic [7:0]             unit_we,
  input  logic [7:0][7:0]        unit_addr,
  input  logic [7:0][63:0]       unit_wdata,
  output logic [7:0]             bank_ce,
  output logic [7:0]             bank_we,
  output logic [7:0][7:0]        bank_addr,
  output logic [7:0][63:0]       bank_wdata,
  input  logic [7:0][63:0]       bank_rdata,
  input  logic [7:0]             request_ce,
  input  logic [7:0]             request_we,
  input  logic [7:0][7:0]        request_row,
  input  logic [7:0][3:0]        write_select,
  input  logic                   read_load,
  input  logic [3:0][7:0]        read_select,
  input  logic [LANES-1:0][1:0]  lane_position,
  input  logic [LANES-1:0]       lane_previous,
  output logic [LANES-1:0][31:0] lane_a,
  output logic [LANES-1:0][31:0] lane_b,
  input  logic [LANES-1:0][31:0] lane_upper,
  input  logic [LANES-1:0][31:0] lane_lower,
  input  logic                   pair_fused,
  input  logic [1:0]             pair_rotation
);

  localparam int POSITIONS = (LANES > 2) ? 4 : 2;

  // halve, round and saturate
  function automatic logic [15:0] round_one(input logic signed [16:0] value);
    logic signed [18:0] extended;
    logic signed [18:0] shifted;
    logic signed [18:0] rounded;
    extended = value;
    shifted = extended >>> 1;
    rounded = shifted + {18'd0, value[0] & value[1]};
    if (rounded > 19'sd32767) begin
      round_one = 16'h7FFF;
    end else if (rounded < -19'sd32768) begin
      round_one = 16'h8000;
    end else begin
      round_one = rounded[15:0];
    end
  endfunction

  // run the last stage within a word
  function automatic logic [63:0] last_stage(input logic [63:0] word);
    logic signed [16:0] sum_real;
    logic signed [16:0] sum_imag;
    logic signed [16:0] diff_real;
    logic signed [16:0] diff_imag;
    sum_real = $signed(word[15:0]) + $signed(word[47:32]);
    sum_imag = $signed(word[31:16]) + $signed(word[63:48]);
    diff_real = $signed(word[15:0]) - $signed(word[47:32]);
    diff_imag = $signed(word[31:16]) - $signed(word[63:48]);
    last_stage = {round_one(diff_imag), round_one(diff_real), round_one(sum_imag), round_one(sum_real)};
  endfunction

  // select and register the read words
  logic [POSITIONS-1:0][63:0] read_words;
  logic [POSITIONS-1:0][63:0] crossbar_words;

  always_comb begin
    crossbar_words = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      for (int bank = 0; bank < 8; bank++) begin
        crossbar_words[position] = crossbar_words[position] | ({64{read_select[position][bank]}} & bank_rdata[bank]);
      end
    end
  end

  always_ff @(posedge transform_clk) begin
    if (read_load) begin
      read_words <= crossbar_words;
    end
  end

  // connect lanes to slot positions
  logic [POSITIONS-1:0][31:0] slot_upper;
  logic [POSITIONS-1:0][31:0] slot_lower;

  if (LANES == 2 || LANES == 4) begin : g_even_lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_a[lane] = read_words[2 * (lane / 2)][32 * (lane % 2) +: 32];
      assign lane_b[lane] = read_words[2 * (lane / 2) + 1][32 * (lane % 2) +: 32];
      assign slot_upper[lane] = lane_upper[lane];
      assign slot_lower[lane] = lane_lower[lane];
    end
  end else begin : g_odd_lanes
    logic [POSITIONS-1:0][63:0] previous_words;
    logic [LANES-1:0][31:0]     held_upper;
    logic [LANES-1:0][31:0]     held_lower;

    // A group read in one cycle can be taken by a lane in the next, after
    // the next group has replaced it in the word registers.
    if (LANES == 3) begin : g_previous
      always_ff @(posedge transform_clk) begin
        if (read_load) begin
          previous_words <= read_words;
        end
      end
    end else begin : g_no_previous
      assign previous_words = read_words;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [POSITIONS-1:0][63:0] source;
      logic                       pair;
      logic                       half;
      assign source = lane_previous[lane] ? previous_words : read_words;
      assign pair = lane_position[lane][1];
      assign half = lane_position[lane][0];
      assign lane_a[lane] = half ? source[2 * pair][63:32] : source[2 * pair][31:0];
      assign lane_b[lane] = half ? source[2 * pair + 1][63:32] : source[2 * pair + 1][31:0];
    end

    // hold lane results one cycle
    always_ff @(posedge transform_clk) begin
      held_upper <= lane_upper;
      held_lower <= lane_lower;
    end

    // Slot position p of a three-lane group ran on lane (rotation + p) mod 3,
    // in the group's last cycle when rotation + p >= 3.
    always_comb begin
      slot_upper = '0;
      slot_lower = '0;
      for (int position = 0; position < POSITIONS; position++) begin
        if (LANES == 1) begin
          slot_upper[position] = (position == 0) ? held_upper[0] : lane_upper[0];
          slot_lower[position] = (position == 0) ? held_lower[0] : lane_lower[0];
        end else begin
          for (int lane = 0; lane < LANES; lane++) begin
            if ((32'(pair_rotation) + 32'(position)) % 3 == lane) begin
              slot_upper[position] = (32'(pair_rotation) + 32'(position) >= 3) ? lane_upper[lane] : held_upper[lane];
              slot_lower[position] = (32'(pair_rotation) + 32'(position) >= 3) ? lane_lower[lane] : held_lower[lane];
            end
          end
        end
      end
    end
  end

  // pair results into whole words
  logic [POSITIONS-1:0][63:0] pair_words;

  always_ff @(posedge transform_clk) begin
    for (int pair = 0; pair < POSITIONS / 2; pair++) begin
      logic [63:0] top;
      logic [63:0] bottom;
      top = {slot_upper[2 * pair + 1], slot_upper[2 * pair]};
      bottom = {slot_lower[2 * pair + 1], slot_lower[2 * pair]};
      pair_words[2 * pair] <= pair_fused ? last_stage(top) : top;
      pair_words[2 * pair + 1] <= pair_fused ? last_stage(bottom) : bottom;
    end
  end

  // merge unit and transform requests
  logic [7:0][63:0] transform_wdata;

  always_comb begin
    transform_wdata = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int position = 0; position < POSITIONS; position++) begin
        transform_wdata[bank] = transform_wdata[bank] | ({64{write_select[bank][position]}} & pair_words[position]);
      end
    end
  end

  always_ff @(posedge network_clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      bank_addr <= '0;
      bank_wdata <= '0;
    end else begin
      bank_ce <= unit_ce | request_ce;
      bank_we <= unit_we | request_we;
      bank_addr <= unit_addr | request_row;
      bank_wdata <= unit_wdata | transform_wdata;
    end
  end

endmodule
