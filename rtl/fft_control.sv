// Transform sequencer
module fft_control
  import prs_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   done,
  output logic [15:0]            transform_cycles,
  output logic [7:0]             request_ce,
  output logic [7:0]             request_we,
  output logic [7:0][7:0]        request_row,
  output logic [7:0][3:0]        write_select,
  output logic                   read_load,
  output logic [3:0][7:0]        read_select,
  output logic [LANES-1:0][1:0]  lane_position,
  output logic [LANES-1:0]       lane_previous,
  output logic [LANES-1:0]       lane_exact_one,
  output logic [LANES-1:0]       lane_exact_j,
  output logic [LANES-1:0][8:0]  twiddle_index,
  output logic [LANES-1:0]       twiddle_swap,
  output logic [LANES-1:0]       twiddle_negate,
  output logic                   pair_fused,
  output logic [1:0]             pair_rotation
);

  // At one and three lanes the last butterfly of a group issues one cycle
  // after the group is read, so its write comes one edge later than at two
  // or four lanes. Three lanes issue in the four-word groups of four lanes.
  localparam int POSITIONS = (LANES > 2) ? 4 : 2;
  localparam int GROUPS = WORDS / POSITIONS;
  localparam int ISSUE_CYCLES = (WORDS + LANES - 1) / LANES;
  localparam int PASS_CYCLES = ISSUE_CYCLES + 9;
  localparam int WRITE_DELAY = (LANES % 2 == 1) ? 10 : 9;

  // place the lower-half bit at bit 9 - stage
  function automatic logic [9:0] word_address(input logic [8:0] pair, input logic bottom, input logic [3:0] stage);
    logic [9:0] bit_mask;
    logic [9:0] low_mask;
    bit_mask = 10'd1 << (4'd9 - stage);
    low_mask = bit_mask - 10'd1;
    word_address = ({pair, 1'b0} & ~(low_mask | bit_mask)) | ({1'b0, pair} & low_mask);
    if (bottom) begin
      word_address = word_address | bit_mask;
    end
  endfunction

  // find the butterfly pair of a position
  function automatic logic [8:0] pair_of(input logic [9:0] group, input int position);
    if (POSITIONS == 4) begin
      pair_of = {group[7:0], 1'(position / 2)};
    end else begin
      pair_of = group[8:0];
    end
  endfunction

  // count passes, cycles and groups
  logic        running;
  logic [3:0]  pass_index;
  logic [10:0] cycle;
  logic [10:0] slot_base;
  logic [9:0]  group;
  logic        read_now;
  logic        pass_end;

  assign read_now = running && (group < 10'(GROUPS)) && ((11'(group) * 11'(POSITIONS)) < (slot_base + 11'(LANES)));
  assign pass_end = cycle == 11'(PASS_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass_index <= '0;
      cycle <= '0;
      slot_base <= '0;
      group <= '0;
    end else if (start) begin
      running <= 1'b1;
      pass_index <= '0;
      cycle <= '0;
      slot_base <= '0;
      group <= '0;
    end else if (running) begin
      if (pass_end) begin
        running <= pass_index != 4'd9;
        pass_index <= pass_index + 4'd1;
        cycle <= '0;
        slot_base <= '0;
        group <= '0;
      end else begin
        cycle <= cycle + 11'd1;
        slot_base <= slot_base + 11'(LANES);
        if (read_now) begin
          group <= group + 10'd1;
        end
      end
    end
  end

  // request the group that issues now
  logic [3:0][9:0] read_word;
  logic [7:0]      read_ce;
  logic [7:0][7:0] read_row;
  logic [POSITIONS-1:0][7:0] read_bank;

  always_comb begin
    read_word = '0;
    read_ce = '0;
    read_row = '0;
    read_bank = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      read_word[position] = word_address(pair_of(group, position), 1'(position % 2), pass_index);
      if (read_now) begin
        read_ce[{~pass_index[0], bank_of(read_word[position])}] = 1'b1;
        read_row[{~pass_index[0], bank_of(read_word[position])}] = row_of(read_word[position]);
        read_bank[position][{~pass_index[0], bank_of(read_word[position])}] = 1'b1;
      end
    end
  end

  // queue each read for its write
  typedef struct packed {
    logic       valid;
    logic       last;
    logic       fused;
    logic [3:0] stage;
    logic [9:0] group;
  } write_entry_t;

  write_entry_t write_queue [WRITE_DELAY];
  write_entry_t write_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < WRITE_DELAY; stage++) begin
        write_queue[stage] <= '0;
      end
    end else begin
      write_queue[0].valid <= read_now;
      write_queue[0].last <= read_now && (pass_index == 4'd9) && (group == 10'(GROUPS - 1));
      write_queue[0].fused <= pass_index == 4'd9;
      write_queue[0].stage <= pass_index;
      write_queue[0].group <= group;
      for (int stage = 1; stage < WRITE_DELAY; stage++) begin
        write_queue[stage] <= write_queue[stage - 1];
      end
    end
  end

  assign write_head = write_queue[WRITE_DELAY - 1];

  // request the write of the paired group
  logic [3:0][9:0] write_word;
  logic [7:0]      write_ce;
  logic [7:0][7:0] write_row;
  logic [7:0][POSITIONS-1:0] write_position;
  logic [7:0][POSITIONS-1:0] write_position_q;

  always_comb begin
    write_word = '0;
    write_ce = '0;
    write_row = '0;
    write_position = '0;
    for (int position = 0; position < POSITIONS; position++) begin
      write_word[position] = word_address(pair_of(write_head.group, position), 1'(position % 2), write_head.stage);
      if (write_head.valid) begin
        write_ce[{write_head.stage[0], bank_of(write_word[position])}] = 1'b1;
        write_row[{write_head.stage[0], bank_of(write_word[position])}] = row_of(write_word[position]);
        write_position[{write_head.stage[0], bank_of(write_word[position])}][position] = 1'b1;
      end
    end
  end

  // register the bank requests
  logic request_first;
  logic request_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_ce <= '0;
      request_we <= '0;
      request_row <= '0;
      write_position_q <= '0;
      request_first <= 1'b0;
      request_last <= 1'b0;
    end else begin
      request_ce <= read_ce | write_ce;
      request_we <= write_ce;
      request_row <= read_row | write_row;
      write_position_q <= write_position;
      request_first <= read_now && (pass_index == 4'd0) && (group == 10'd0);
      request_last <= write_head.valid && write_head.last;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_write_select
    assign write_select[bank] = 4'(write_position_q[bank]);
  end

  // The read and write sets differ in every pass, so a bank never gets both.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read_ce & write_ce) == 8'd0);
    end
  end

  // align the read select with the data
  logic [POSITIONS-1:0][7:0] read_bank_1;
  logic [POSITIONS-1:0][7:0] read_bank_2;
  logic [POSITIONS-1:0][7:0] read_bank_3;
  logic                      read_load_1;
  logic                      read_load_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank_1 <= '0;
      read_bank_2 <= '0;
      read_bank_3 <= '0;
      read_load_1 <= 1'b0;
      read_load_2 <= 1'b0;
      read_load <= 1'b0;
    end else begin
      read_bank_1 <= read_bank;
      read_bank_2 <= read_bank_1;
      read_bank_3 <= read_bank_2;
      read_load_1 <= read_now;
      read_load_2 <= read_load_1;
      read_load <= read_load_2;
    end
  end

  assign read_select = 32'(read_bank_3);

  // find each lane's twiddle step
  logic [LANES-1:0][9:0] issue_step;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_step[lane] <= 10'((slot_base + 11'(lane)) << pass_index);
    end
  end

  // fold the step into the octant
  logic [LANES-1:0]      exact_one_1;
  logic [LANES-1:0]      exact_j_1;
  logic [LANES-1:0]      exact_one_2;
  logic [LANES-1:0]      exact_j_2;
  logic [LANES-1:0][8:0] octant_step_1;
  logic [LANES-1:0]      swap_1;
  logic [LANES-1:0]      negate_1;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [8:0] offset;
      logic       mirror;
      offset = issue_step[lane][8:0];
      mirror = offset > 9'd256;
      octant_step_1[lane] <= mirror ? 9'd0 - offset : offset;
      swap_1[lane] <= issue_step[lane][9] ^ mirror;
      negate_1[lane] <= issue_step[lane][9];
      exact_one_1[lane] <= issue_step[lane] == 10'd0;
      exact_j_1[lane] <= issue_step[lane] == 10'd512;
    end
    twiddle_index <= octant_step_1;
    twiddle_swap <= swap_1;
    twiddle_negate <= negate_1;
    exact_one_2 <= exact_one_1;
    exact_j_2 <= exact_j_1;
    lane_exact_one <= exact_one_2;
    lane_exact_j <= exact_j_2;
  end

  // At two and four lanes lane n always takes slot position n of the group
  // read in the same cycle, so only odd lane counts need the selects.
  if (LANES % 2 == 1) begin : g_lane_select
    logic [LANES-1:0][1:0] position_0;
    logic [LANES-1:0]      previous_0;
    logic [LANES-1:0][1:0] position_1;
    logic [LANES-1:0]      previous_1;
    logic [LANES-1:0][1:0] position_2;
    logic [LANES-1:0]      previous_2;

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [10:0] slot;
        slot = slot_base + 11'(lane);
        position_0[lane] <= 2'(slot % 11'(POSITIONS));
        previous_0[lane] <= read_now && ((slot & ~11'(POSITIONS - 1)) < slot_base);
      end
      position_1 <= position_0;
      previous_1 <= previous_0;
      position_2 <= position_1;
      previous_2 <= previous_1;
      lane_position <= position_2;
      lane_previous <= previous_2;
    end
  end else begin : g_fixed_lanes
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_position[lane] = 2'(lane % POSITIONS);
      assign lane_previous[lane] = 1'b0;
    end
  end

  // mark the fused pass for pairing
  always_ff @(posedge clk) begin
    pair_fused <= write_queue[WRITE_DELAY - 2].fused;
  end

  // A three-lane group of four slots starts on lane (group mod 3).
  if (LANES == 3) begin : g_rotation
    logic [1:0] rotation;
    logic [1:0] rotation_queue [WRITE_DELAY];

    always_ff @(posedge clk) begin
      if (!rst_n || start || (running && pass_end)) begin
        rotation <= '0;
      end else if (read_now) begin
        rotation <= (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      rotation_queue[0] <= rotation;
      for (int stage = 1; stage < WRITE_DELAY; stage++) begin
        rotation_queue[stage] <= rotation_queue[stage - 1];
      end
    end

    assign pair_rotation = rotation_queue[WRITE_DELAY - 1];
  end else begin : g_no_rotation
    assign pair_rotation = 2'd0;
  end

  // count from first read to last write
  logic bank_first;
  logic bank_last;
  logic counting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_first <= 1'b0;
      bank_last <= 1'b0;
      counting <= 1'b0;
      done <= 1'b0;
      transform_cycles <= '0;
    end else begin
      bank_first <= request_first;
      bank_last <= request_last;
      counting <= (counting | bank_first) & ~bank_last;
      done <= bank_last;
      if (start) begin
        transform_cycles <= '0;
      end else if (counting | bank_first) begin
        transform_cycles <= transform_cycles + 16'd1;
      end
    end
  end

endmodule
