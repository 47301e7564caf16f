// Vectoring CORDIC unit bench
`timescale 1ns / 1ps
module tb_cordic_vector;

  localparam int COUNT = 3014;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic signed [41:0] x;
  logic signed [41:0] y;
  logic done;
  logic [23:0] angle;
  logic [111:0] vectors [COUNT];
  string folder;
  int errors = 0;
  int latency;
  int longest = 0;

  always #1 clk = ~clk;

  cordic_vector dut (
    .clk   (clk),
    .rst_n (rst_n),
    .start (start),
    .x     (x),
    .y     (y),
    .done  (done),
    .angle (angle)
  );

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_front";
    $readmemh({folder, "/cordic.hex"}, vectors);
    $display("cordic_vector: %0d vectors", COUNT);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int index = 0; index < COUNT; index++) begin
      @(negedge clk);
      x = vectors[index][109:68];
      y = vectors[index][65:24];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;

      // change the inputs while the unit runs, as the estimator may
      x = ~x;
      y = ~y;
      latency = 1;
      while (done !== 1'b1) begin
        @(negedge clk);
        latency++;
      end
      if (latency > longest) begin
        longest = latency;
      end
      if (angle !== vectors[index][23:0]) begin
        if (errors < 10) begin
          $display("  x %011h y %011h: got %06h expected %06h", vectors[index][109:68], vectors[index][65:24], angle, vectors[index][23:0]);
        end
        errors++;
      end
      @(negedge clk);
      if (done !== 1'b0 || angle !== vectors[index][23:0]) begin
        $display("  done is not a pulse or the angle did not hold");
        errors++;
      end
    end
    $display("cordic_vector: %0d mismatches, longest latency %0d edges", errors, longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
