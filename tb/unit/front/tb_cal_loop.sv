// Calibration loop unit bench
`timescale 1ns / 1ps
module tb_cal_loop;

  localparam int COUNT = 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] gain;
  logic meas_valid = 1'b0;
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
  logic [103:0] operations [COUNT];
  logic [215:0] expect_table [COUNT];
  logic [215:0] seen;
  string folder;
  int errors = 0;
  int measures = 0;
  int derives = 0;
  int overlapped = 0;

  always #1 clk = ~clk;

  cal_loop dut (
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
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic check(input int index, input logic derived);
    seen[215:144] = {13'd0, state_center[2], 13'd0, state_center[1], 13'd0, state_center[0]};
    if (derived) begin
      seen[143:0] = {hop_slope[3], hop_slope[2], hop_slope[1], hop_phase[3], hop_phase[2], hop_phase[1]};
    end else begin
      seen[143:0] = {state_slope[2], state_slope[1], state_slope[0], state_phase[2], state_phase[1], state_phase[0]};
    end
    if (seen !== expect_table[index]) begin
      if (errors < 10) begin
        $display("  operation %0d (%s): got %054h expected %054h", index, derived ? "derive" : "measure", seen, expect_table[index]);
      end
      errors++;
    end
  endtask

  task automatic derive();
    @(negedge clk);
    derive_start = 1'b1;
    @(negedge clk);
    derive_start = 1'b0;
    while (derive_done !== 1'b1) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_front";
    $readmemh({folder, "/cal_operation.hex"}, operations);
    $readmemh({folder, "/cal_expect.hex"}, expect_table);
    $display("cal_loop: %0d operations", COUNT);
    gain = 5'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < COUNT; index++) begin
      if (operations[index][100]) begin
        derive();
        check(index, 1'b1);
        derives++;
        continue;
      end

      // offer a measurement, after a random wait
      repeat ($urandom_range(0, 3)) @(negedge clk);
      gain = operations[index][92:88];
      meas_pair = operations[index][81:80];
      meas_phase = operations[index][79:56];
      meas_slope = operations[index][55:32];
      meas_center = operations[index][10:0];
      meas_valid = 1'b1;

      // ready seen between edges means the next edge takes the measurement
      while (meas_ready !== 1'b1) @(negedge clk);
      @(negedge clk);
      meas_valid = 1'b0;
      meas_pair = 2'bx;
      meas_phase = 24'($urandom);
      meas_slope = 24'($urandom);
      measures++;

      // a derive that arrives while the update runs waits for it
      if (index + 1 < COUNT && operations[index + 1][100] && $urandom_range(0, 1) == 1) begin
        derive_start = 1'b1;
        @(negedge clk);
        derive_start = 1'b0;
        while (derive_done !== 1'b1) @(negedge clk);
        check(index, 1'b0);
        check(index + 1, 1'b1);
        index++;
        derives++;
        overlapped++;
        continue;
      end
      @(negedge clk);
      while (meas_ready !== 1'b1) @(negedge clk);
      check(index, 1'b0);
    end
    $display("cal_loop: %0d measurements, %0d derives (%0d during an update), %0d mismatches", measures, derives, overlapped, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
