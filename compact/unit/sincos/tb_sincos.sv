// Sine table unit bench
`timescale 1ns / 1ps
module tb_sincos;

  localparam int LATENCY = 2;
  localparam int MOST = 16384;

  logic clk = 1'b0;
  logic [23:0] angle = '0;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic [23:0] angles [MOST];
  logic [31:0] expected [MOST];
  string folder;
  int count;
  int errors = 0;

  always #1 clk = ~clk;

  sincos dut (
    .clk    (clk),
    .angle  (angle),
    .sine   (sine),
    .cosine (cosine)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("count=%d", count)) begin
      $display("sincos: +vectors and +count are needed");
      $display("BENCH FAIL");
      $finish;
    end
    if (count < 1 || count > MOST) begin
      $display("sincos: %0d angles do not fit the bench's %0d", count, MOST);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/angles.hex"}, angles, 0, count - 1);
    $readmemh({folder, "/expect.hex"}, expected, 0, count - 1);
    $display("sincos: checking %0d angles at a latency of %0d edges", count, LATENCY);

    // Drive one angle a cycle and check each result exactly two edges later
    // A new angle every cycle makes a result that comes one cycle early or late differ from the one expected.
    for (int index = 0; index < count + LATENCY; index++) begin
      @(negedge clk);
      if (index >= LATENCY && {sine, cosine} !== expected[index - LATENCY]) begin
        if (errors < 10) begin
          $display("  angle %06h: sine %04h cosine %04h, expected %04h %04h", angles[index - LATENCY], sine, cosine,
                   expected[index - LATENCY][31:16], expected[index - LATENCY][15:0]);
        end
        errors++;
      end
      if (index >= LATENCY && (index - LATENCY + 1) % 2048 == 0) begin
        $display("sincos: %0d of %0d checked, %0d mismatches", index - LATENCY + 1, count, errors);
      end
      angle = (index < count) ? angles[index] : 24'd0;
    end
    $display("sincos: %0d mismatches in %0d angles", errors, count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
