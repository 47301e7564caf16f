// Offset estimator and calibration loop unit bench, wide banks
`timescale 1ns / 1ps
module tb_offset_estimator;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic done;
  logic [2:0] hop_count;
  logic [3:0][10:0] hop_start;
  logic [3:0][9:0] hop_length;
  logic [4:0] gain;
  logic meas_valid;
  logic meas_ready;
  logic [1:0] meas_pair;
  logic [23:0] meas_phase;
  logic [23:0] meas_slope;
  logic [10:0] meas_center;
  logic derive_start = 1'b0;
  logic derive_done;
  logic [2:0][23:0] state_phase;
  logic [2:0][23:0] state_slope;
  logic [2:0][10:0] state_center;
  logic [3:0][23:0] hop_phase;
  logic [3:0][23:0] hop_slope;
  logic [3:0] mem_ce;
  logic [3:0] mem_we;
  logic [3:0][7:0] mem_addr;
  logic [3:0][127:0] mem_wdata;
  logic [3:0][127:0] mem_rdata;

  logic [31:0] config_words [11];
  logic [71:0] measures [4];
  logic [23:0] final_values [15];
  logic [23:0] seen [15];
  logic [31:0] cases [1];
  string folder;
  string prefix;
  int errors = 0;
  int measured;
  int cycles;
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

  offset_estimator dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .done        (done),
    .hop_count   (hop_count),
    .hop_start   (hop_start),
    .hop_length  (hop_length),
    .meas_valid  (meas_valid),
    .meas_ready  (meas_ready),
    .meas_pair   (meas_pair),
    .meas_phase  (meas_phase),
    .meas_slope  (meas_slope),
    .meas_center (meas_center),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_rdata)
  );

  cal_loop u_loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .gain          (gain),
    .meas_valid    (meas_valid),
    .meas_ready    (meas_ready),
    .meas_pair     (meas_pair),
    .meas_phase    (meas_phase),
    .meas_slope    (meas_slope),
    .meas_center   (meas_center),
    .derive_start  (derive_start),
    .derive_done   (derive_done),
    .state_phase   (state_phase),
    .state_slope   (state_slope),
    .state_center  (state_center),
    .hop_phase     (hop_phase),
    .hop_slope     (hop_slope)
  );

  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // compare measurements as the loop takes them
  always @(posedge clk) begin
    if (rst_n && $isunknown({meas_valid, meas_ready, done, derive_done})) begin
      $display("  handshake unknown: meas_valid %b meas_ready %b done %b derive_done %b", meas_valid, meas_ready, done, derive_done);
      errors++;
    end
    if (rst_n && meas_valid && meas_ready) begin
      if ({6'd0, meas_pair, meas_phase, meas_slope, 5'd0, meas_center} !== measures[measured]) begin
        $display("  measurement %0d: pair %0d phase %06h slope %06h centre %0d, expected %018h", measured, meas_pair, meas_phase,
                 meas_slope, meas_center, measures[measured]);
        errors++;
      end
      measured++;
    end
  end

  // check that the bank bundle never writes and is idle outside the step
  always @(posedge clk) begin
    if (rst_n && (mem_we !== 4'd0 || (!busy && (mem_ce !== 4'd0 || mem_addr !== '0)))) begin
      $display("  bank bundle not idle: ce %02h we %02h", mem_ce, mem_we);
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_front";
    $readmemh({folder, "/estimate_cases.hex"}, cases);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < int'(cases[0]); index++) begin
      prefix = $sformatf("%s/estimate_%0d", folder, index);
      $readmemh({prefix, "_config.hex"}, config_words);
      $readmemh({prefix, "_measure.hex"}, measures);
      $readmemh({prefix, "_expect.hex"}, final_values);
      u_banks.load({prefix, "_image.hex"});
      u_banks.expect_writes({prefix, "_image.hex"}, u_banks.CHECK_WORD);
      hop_count = config_words[0][2:0];
      gain = config_words[1][4:0];
      for (int hop = 0; hop < 4; hop++) begin
        hop_start[hop] = config_words[2 + hop][10:0];
        hop_length[hop] = config_words[6 + hop][9:0];
      end

      // estimate, then derive the hop terms
      measured = 0;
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
      busy = 1'b0;
      derive_start = 1'b1;
      @(negedge clk);
      derive_start = 1'b0;
      while (derive_done !== 1'b1) @(negedge clk);

      for (int slot = 0; slot < 3; slot++) begin
        seen[slot] = state_phase[slot];
        seen[3 + slot] = state_slope[slot];
        seen[6 + slot] = {13'd0, state_center[slot]};
        seen[9 + slot] = hop_phase[1 + slot];
        seen[12 + slot] = hop_slope[1 + slot];
      end
      for (int slot = 0; slot < 15; slot++) begin
        if (seen[slot] !== final_values[slot]) begin
          $display("  case %0d value %0d: got %06h expected %06h", index, slot, seen[slot], final_values[slot]);
          errors++;
        end
      end
      errors += u_banks.write_errors;
      if (measured !== int'(config_words[10])) begin
        $display("  case %0d: %0d measurements, expected %0d", index, measured, config_words[10]);
        errors++;
      end
      $display("offset_estimator: case %0d, %0d hops, %0d measurements, %0d cycles start to done, %0d reads", index, hop_count,
               measured, cycles, u_banks.reads);
    end
    $display("offset_estimator: %0d mismatches", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
