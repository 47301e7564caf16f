// SRAM bank unit bench
`timescale 1ps / 10fs
module bank_ram_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_enable = 1'b0;
  logic ce = 1'b0;
  logic we = 1'b0;
  logic [7:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;

  always #406.9 clk = !clk;

  bank_ram u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  int passed = 0;
  int failed = 0;
  int bank_edges = 0;
  logic [63:0] expected [0:255];

  // count one check
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  always @(posedge u_dut.bank_clk) begin
    bank_edges++;
  end

  // drive one access for one cycle
  task automatic access(input bit write, input logic [7:0] row, input logic [63:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = row;
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  initial begin
    int edges_before;
    logic [63:0] old_word;
    $display("bank_ram bench");

    // the gate is open in reset, so the bank sees every edge
    repeat (4) @(posedge clk);
    check(bank_edges >= 3, "bank clock runs in reset");
    @(negedge clk);
    rst_n = 1'b1;

    // the gate is closed while the bank is idle
    edges_before = bank_edges;
    repeat (10) @(posedge clk);
    check(bank_edges == edges_before, "bank clock stopped while idle");

    $display("writes with read-before-write, then reads");
    for (int row = 0; row < 256; row++) begin
      expected[row] = {32'(row * 7919), 32'(~row)};
      access(1'b1, 8'(row), expected[row]);
    end
    for (int row = 0; row < 256; row += 37) begin
      old_word = expected[row];
      expected[row] = ~old_word;
      access(1'b1, 8'(row), expected[row]);
      check(rdata === old_word, "write returns the old word");
    end
    for (int row = 0; row < 256; row++) begin
      access(1'b0, 8'(row), 64'h0);
      check(rdata === expected[row], $sformatf("read row %0d", row));
      repeat (2) @(posedge clk);
      check(rdata === expected[row], "read data held while the gate is closed");
    end

    $display("test enable opens the gate");
    edges_before = bank_edges;
    test_enable = 1'b1;
    repeat (5) @(posedge clk);
    check(bank_edges - edges_before >= 4, "bank clock runs with test enable");
    test_enable = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
