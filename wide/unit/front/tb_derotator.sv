// Derotator unit bench, wide banks
`timescale 1ns / 1ps
module tb_derotator;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic [2:0] hop_count;
  logic [3:0][10:0] hop_start;
  logic [3:0][9:0] hop_length;
  logic [3:0][23:0] hop_phase;
  logic [3:0][23:0] hop_slope;
  logic [3:0] mem_ce;
  logic [3:0] mem_we;
  logic [3:0][7:0] mem_addr;
  logic [3:0][127:0] mem_wdata;
  logic [3:0][127:0] mem_rdata;

  logic [31:0] config_words [18];
  logic [31:0] cases [1];
  string folder;
  string prefix;
  int errors = 0;
  int mismatches;
  int write_mismatches;
  int count_mismatches;
  int cycles;
  int writes;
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

  derotator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .done       (done),
    .hop_count  (hop_count),
    .hop_start  (hop_start),
    .hop_length (hop_length),
    .hop_phase  (hop_phase),
    .hop_slope  (hop_slope),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (mem_rdata)
  );

  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // check reads from set A only, writes to set B only, and an idle bundle outside the step
  always @(posedge clk) begin
    if (rst_n) begin
      if ((mem_we[1:0] !== 2'd0) || ((mem_ce[3:2] & ~mem_we[3:2]) !== 2'd0)) begin
        $display("  set A written or set B read: ce %h we %h", mem_ce, mem_we);
        errors++;
      end
      if (!busy && (mem_ce !== 4'd0 || mem_addr !== '0 || mem_wdata !== '0)) begin
        $display("  bank bundle not idle");
        errors++;
      end
      if ($isunknown({mem_ce, mem_we, done})) begin
        $display("  bank requests ce %b we %b or done %b unknown", mem_ce, mem_we, done);
        errors++;
      end
      writes += $countones(mem_we);
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_front";
    $readmemh({folder, "/derotate_cases.hex"}, cases);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < int'(cases[0]); index++) begin
      prefix = $sformatf("%s/derotate_%0d", folder, index);
      $readmemh({prefix, "_config.hex"}, config_words);
      u_banks.load({prefix, "_before.hex"});
      u_banks.expect_writes({prefix, "_after.hex"}, u_banks.CHECK_WORD);
      hop_count = config_words[0][2:0];
      for (int hop = 0; hop < 4; hop++) begin
        hop_start[hop] = config_words[2 + hop][10:0];
        hop_length[hop] = config_words[6 + hop][9:0];
        hop_phase[hop] = config_words[10 + hop][23:0];
        hop_slope[hop] = config_words[14 + hop][23:0];
      end
      writes = 0;
      cycles = 0;
      busy = 1'b1;
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      while (done !== 1'b1) begin
        @(negedge clk);
        cycles++;
      end
      @(negedge clk);
      busy = 1'b0;
      repeat (3) @(negedge clk);
      u_banks.compare({prefix, "_after.hex"}, 0, 3, mismatches);
      write_mismatches = u_banks.write_errors;
      u_banks.count_writes(2, 3, 1, count_mismatches);
      errors += mismatches + write_mismatches + count_mismatches;
      if (u_banks.reads !== 512) begin
        $display("  case %0d: %0d word reads, expected 512", index, u_banks.reads);
        errors++;
      end
      if (writes !== 512) begin
        $display("  case %0d: %0d word writes, expected 512", index, writes);
        errors++;
      end
      $display("derotator: case %0d, %0d hops, %0d cycles start to done, %0d writes, %0d bad writes, %0d words not written once, %0d word mismatches",
               index, hop_count, cycles, writes, write_mismatches, count_mismatches, mismatches);
    end
    $display("derotator: %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
