// Tone ingest unit bench, wide banks
`timescale 1ns / 1ps
module tb_tone_ingest;

  localparam int BEATS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic [2:0] hop_count;
  logic [3:0][10:0] hop_start;
  logic [3:0][9:0] hop_length;
  logic [31:0] s_axis_tdata;
  logic [1:0] s_axis_tid;
  logic s_axis_tlast;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic failed;
  logic [3:0] fail_status;
  logic [3:0] mem_ce;
  logic [3:0] mem_we;
  logic [3:0][7:0] mem_addr;
  logic [3:0][127:0] mem_wdata;
  logic [3:0][127:0] mem_rdata;

  logic [31:0] config_words [13];
  logic [34:0] stream [BEATS];
  logic [31:0] cases [1];
  string folder;
  string prefix;
  int errors = 0;
  int mismatches;
  int write_mismatches;
  int cycles;
  int next_beat = 0;
  int accepted = 0;
  int idle_percent = 0;
  bit busy = 1'b0;

  always #1 clk = ~clk;

  front_banks u_banks (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  tone_ingest dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .done          (done),
    .hop_count     (hop_count),
    .hop_start     (hop_start),
    .hop_length    (hop_length),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .failed        (failed),
    .fail_status   (fail_status),
    .mem_ce        (mem_ce),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_rdata     (mem_rdata)
  );

  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // send the beats of every occasion back to back, with random gaps
  bit taken = 1'b0;

  always @(posedge clk) begin
    taken <= s_axis_tvalid && s_axis_tready;
    if (s_axis_tvalid && s_axis_tready) begin
      accepted <= accepted + 1;
      if (!busy) begin
        $display("  beat taken outside the step");
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (taken) begin
        next_beat = next_beat + 1;
        s_axis_tvalid = 1'b0;
      end
      if (!s_axis_tvalid && next_beat < BEATS && stream[next_beat] !== 35'bx && $urandom_range(0, 99) >= idle_percent) begin
        {s_axis_tlast, s_axis_tid, s_axis_tdata} = {stream[next_beat][34], stream[next_beat][33:32], stream[next_beat][31:0]};
        s_axis_tvalid = 1'b1;
      end
    end
  end

  // check that the bank bundle and tready are idle outside the step
  always @(posedge clk) begin
    if (rst_n && !busy && (mem_ce !== 4'd0 || mem_addr !== '0 || mem_wdata !== '0 || s_axis_tready !== 1'b0)) begin
      $display("  bank bundle or tready not idle outside the step");
      errors++;
    end
    if (rst_n && $isunknown({s_axis_tready, done})) begin
      $display("  tready %b or done %b unknown", s_axis_tready, done);
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_front";
    $readmemh({folder, "/ingest_cases.hex"}, cases);
    $readmemh({folder, "/ingest_stream.hex"}, stream);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < int'(cases[0]); index++) begin
      prefix = $sformatf("%s/ingest_%0d", folder, index);
      $readmemh({prefix, "_config.hex"}, config_words);
      u_banks.load({prefix, "_before.hex"});
      u_banks.expect_writes({prefix, "_after.hex"}, u_banks.CHECK_SLOTS);
      hop_count = config_words[0][2:0];
      for (int hop = 0; hop < 4; hop++) begin
        hop_start[hop] = config_words[2 + hop][10:0];
        hop_length[hop] = config_words[6 + hop][9:0];
      end
      idle_percent = (index % 3 == 0) ? 0 : 30;
      accepted = 0;
      cycles = 0;
      repeat (4) @(negedge clk);
      busy = 1'b1;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      while (done !== 1'b1) begin
        @(negedge clk);
        cycles++;
      end
      busy = 1'b0;
      repeat (4) @(negedge clk);

      // check the outcome, the beat count, every write and, for a clean stream, every bank word
      write_mismatches = u_banks.write_errors;
      errors += write_mismatches;
      if (failed !== config_words[11][0] || (failed && fail_status !== config_words[12][3:0])) begin
        $display("  case %0d: failed %0d status %0d, expected %0d %0d", index, failed, fail_status, config_words[11][0], config_words[12]);
        errors++;
      end
      if (accepted !== int'(config_words[10])) begin
        $display("  case %0d: %0d beats taken, expected %0d", index, accepted, config_words[10]);
        errors++;
      end
      mismatches = 0;
      if (!failed) begin
        u_banks.compare({prefix, "_after.hex"}, 0, 3, mismatches);
      end
      errors += mismatches;
      $display("tone_ingest: case %0d, %0d hops, %0d beats, %0d%% gaps, %0d cycles, %s, %0d reads, %0d writes, %0d bad writes, %0d word mismatches",
               index, hop_count, accepted, idle_percent, cycles, failed ? $sformatf("failed %0d", fail_status) : "clean",
               u_banks.reads, u_banks.writes, write_mismatches, mismatches);
    end
    $display("tone_ingest: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
