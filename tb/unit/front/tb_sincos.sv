// Sine table unit bench
`timescale 1ns / 1ps
module tb_sincos;

  logic clk = 1'b0;
  logic [23:0] angle;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic [23:0] angles [6144];
  logic [31:0] expect_table [6144];
  string folder;
  int errors = 0;

  always #1 clk = ~clk;

  sincos dut (
    .clk    (clk),
    .angle  (angle),
    .sine   (sine),
    .cosine (cosine)
  );

  // drive a new angle every cycle and check each result exactly two edges later
  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/unit_front";
    $readmemh({folder, "/sincos_angle.hex"}, angles);
    $readmemh({folder, "/sincos_expect.hex"}, expect_table);
    $display("sincos: checking %0d angles at a latency of two edges", 6144);
    for (int index = 0; index < 6146; index++) begin
      @(negedge clk);
      if (index >= 2 && {sine, cosine} !== expect_table[index - 2]) begin
        if (errors < 10) begin
          $display("  angle %06h: got %04h %04h expected %08h", angles[index - 2], sine, cosine, expect_table[index - 2]);
        end
        errors++;
      end
      angle = (index < 6144) ? angles[index] : 24'd0;
    end
    $display("sincos: %0d mismatches", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
