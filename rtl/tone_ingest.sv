// Tone ingest
module tone_ingest
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   run_enable = 1'b1,
  output logic                   done,
  output logic                   dropped,
  input  logic [2:0]             hop_count,
  input  logic [3:0][10:0]       hop_start,
  input  logic [3:0][9:0]        hop_length,
  input  logic [31:0]            s_axis_tdata,
  input  logic [1:0]             s_axis_tid,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  output logic                   failed,
  output logic [3:0]             fail_status,
  output logic [7:0]             mem_ce,
  output logic [7:0]             mem_we,
  output logic [7:0][7:0]        mem_addr,
  output logic [7:0][63:0]       mem_wdata,
  input  logic [7:0][63:0]       mem_rdata
);

  logic [1:0] last_hop;
  logic [3:0][11:0] hop_end;
  logic [3:0][11:0] copy_low;
  logic [3:0][11:0] copy_high;

  // register the plan values, static while the step runs
  always_ff @(posedge clk) begin
    last_hop <= 2'(hop_count - 3'd1);
    for (int hop = 0; hop < 4; hop++) begin
      hop_end[hop] <= {1'b0, hop_start[hop]} + {2'b0, hop_length[hop]} - 12'd1;
    end

    // find each hop's shared tones with the hop below, none for hop 0
    copy_low[0] <= 12'hFFF;
    copy_high[0] <= 12'd0;
    for (int hop = 1; hop < 4; hop++) begin
      copy_low[hop] <= (hop_start[hop] > hop_start[hop - 1]) ? {1'b0, hop_start[hop]} : {1'b0, hop_start[hop - 1]};
      copy_high[hop] <= (hop_end[hop] < hop_end[hop - 1]) ? hop_end[hop] : hop_end[hop - 1];
    end
  end

  // track the step
  logic running;
  logic [1:0] settle;
  logic closing;
  logic port_open;

  // hold beats in a skid buffer at the stream port
  logic main_valid;
  logic [31:0] main_data;
  logic [1:0] main_tid;
  logic main_tlast;
  logic skid_valid;
  logic [31:0] skid_data;
  logic [1:0] skid_tid;
  logic skid_tlast;
  logic accept;
  logic take;
  logic main_free;
  logic skid_next;
  logic final_beat;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign main_free = !main_valid || take;
  assign skid_next = skid_valid ? !main_free : (accept && !main_free);

  // The last hop's tlast ends the stream whatever else the beat carries, so the port
  // closes on it and never takes a beat of the next occasion.
  assign final_beat = accept && s_axis_tlast && (s_axis_tid == last_hop);

  // Drop an occasion that has taken no beat once the run is no longer enabled. A beat taken at the same edge keeps
  // the occasion going. run_enable defaults to 1, so that an instance that leaves it open, as the unit bench does,
  // keeps every occasion.
  logic beat_taken;
  logic drop;

  assign drop = running && !beat_taken && !run_enable && !accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
      port_open <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_next;
      if (start) begin
        port_open <= 1'b1;
      end else if (final_beat || drop) begin
        port_open <= 1'b0;
      end
      s_axis_tready <= port_open && !final_beat && !drop && (settle == 2'd0) && !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      if (skid_valid) begin
        main_data <= skid_data;
        main_tid <= skid_tid;
        main_tlast <= skid_tlast;
      end else begin
        main_data <= s_axis_tdata;
        main_tid <= s_axis_tid;
        main_tlast <= s_axis_tlast;
      end
    end
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
      skid_tid <= s_axis_tid;
      skid_tlast <= s_axis_tlast;
    end
  end

  // track the beat position
  logic [1:0] hop;
  logic [10:0] grid;
  logic [10:0] grid_next;
  logic [9:0] left;
  logic [11:0] low_copy;
  logic [11:0] high_copy;
  logic discarding;

  // merge a lone half word by read-modify-write
  logic [1:0] merge_stage;
  logic merge_half;
  logic [2:0] merge_bank;
  logic [7:0] merge_row;
  logic [31:0] merge_sample;

  // hold a low half for its partner
  logic hold_valid;
  logic [31:0] hold_sample;

  // judge and place the beat
  logic hop_bad;
  logic length_bad;
  logic ending;
  logic in_copy;
  logic next_in_copy;
  logic pairs;
  logic [9:0] word;
  logic [2:0] bank;

  assign take = main_valid && running && (merge_stage == 2'd0) && !closing;
  assign hop_bad = main_tid != hop;
  assign length_bad = main_tlast != (left == 10'd0);
  assign ending = main_tlast && (main_tid == last_hop);
  assign in_copy = ({1'b0, grid} >= low_copy) && ({1'b0, grid} <= high_copy);
  assign next_in_copy = ({1'b0, grid_next} >= low_copy) && ({1'b0, grid_next} <= high_copy);
  assign pairs = !grid[0] && (left != 10'd0) && (in_copy == next_in_copy);
  assign word = grid[10:1];
  assign bank = {in_copy, bank_of(word)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      settle <= 2'd0;
      closing <= 1'b0;
      done <= 1'b0;
      dropped <= 1'b0;
      beat_taken <= 1'b0;
      failed <= 1'b0;
      fail_status <= 4'd0;
      discarding <= 1'b0;
      hold_valid <= 1'b0;
      merge_stage <= 2'd0;
      hop <= 2'd0;
      mem_ce <= 8'd0;
      mem_we <= 8'd0;
    end else begin
      done <= 1'b0;
      dropped <= 1'b0;
      mem_ce <= 8'd0;
      mem_we <= 8'd0;
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (accept) begin
        beat_taken <= 1'b1;
      end

      // start with hop 0 after the plan values settle
      if (start) begin
        running <= 1'b1;
        settle <= 2'd2;
        closing <= 1'b0;
        failed <= 1'b0;
        fail_status <= 4'd0;
        discarding <= 1'b0;
        hold_valid <= 1'b0;
        hop <= 2'd0;
        beat_taken <= 1'b0;
      end

      // stop without a report
      if (drop) begin
        running <= 1'b0;
        dropped <= 1'b1;
      end

      // finish once the last write has issued
      if (running && closing && merge_stage == 2'd0) begin
        running <= 1'b0;
        done <= 1'b1;
      end

      if (take) begin
        if (discarding) begin
          closing <= ending;
        end else if (hop_bad || length_bad) begin
          failed <= 1'b1;
          fail_status <= hop_bad ? STATUS_BAD_HOP : STATUS_BAD_LENGTH;
          discarding <= 1'b1;
          hold_valid <= 1'b0;
          closing <= ending;
        end else begin
          if (pairs) begin
            hold_valid <= 1'b1;
          end else if (grid[0] && hold_valid) begin
            hold_valid <= 1'b0;
            mem_ce[bank] <= 1'b1;
            mem_we[bank] <= 1'b1;
          end else begin
            mem_ce[bank] <= 1'b1;
            merge_stage <= 2'd1;
          end
          if (left == 10'd0) begin
            hop <= hop + 2'd1;
            closing <= (hop == last_hop);
          end
        end
      end

      // merge the lone half into the word read three edges before
      if (merge_stage != 2'd0) begin
        merge_stage <= merge_stage + 2'd1;
        if (merge_stage == 2'd3) begin
          mem_ce[merge_bank] <= 1'b1;
          mem_we[merge_bank] <= 1'b1;
        end
      end
    end
  end

  // step to the next beat's grid index
  logic [1:0] hop_after;

  assign hop_after = hop + 2'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      grid <= hop_start[0];
      grid_next <= hop_start[0] + 11'd1;
      left <= hop_length[0] - 10'd1;
      low_copy <= 12'hFFF;
      high_copy <= 12'd0;
    end else if (take && !discarding && !hop_bad && !length_bad) begin
      if (left == 10'd0) begin
        grid <= hop_start[hop_after];
        grid_next <= hop_start[hop_after] + 11'd1;
        left <= hop_length[hop_after] - 10'd1;
        low_copy <= copy_low[hop_after];
        high_copy <= copy_high[hop_after];
      end else begin
        grid <= grid_next;
        grid_next <= grid_next + 11'd1;
        left <= left - 10'd1;
      end
    end
  end

  // form the write data and row
  logic [7:0] row;
  logic [63:0] data;
  logic [63:0] merged;
  logic [63:0] old_word;

  assign old_word = mem_rdata[merge_bank];
  assign merged = merge_half ? {merge_sample, old_word[31:0]} : {old_word[63:32], merge_sample};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row <= 8'd0;
      data <= 64'd0;
    end else begin
      row <= 8'd0;
      data <= 64'd0;
      if (take && !discarding && !hop_bad && !length_bad && !pairs) begin
        row <= row_of(word);
        data <= {main_data, hold_sample};
      end
      if (merge_stage == 2'd3) begin
        row <= merge_row;
        data <= merged;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && pairs) begin
      hold_sample <= main_data;
    end
    if (take && merge_stage == 2'd0) begin
      merge_half <= grid[0];
      merge_bank <= bank;
      merge_row <= row_of(word);
      merge_sample <= main_data;
    end
  end

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      mem_addr[index] = row;
      mem_wdata[index] = data;
    end
  end

endmodule
