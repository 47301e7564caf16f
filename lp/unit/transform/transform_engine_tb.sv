// Gated transform engine unit bench
`timescale 1ns / 1ps
module transform_engine_tb;
  import prs_pkg::*;

  parameter int LANES = 2;

  localparam int EXPECTED_CYCLES = 10 * ((WORDS + LANES - 1) / LANES + 9);
  localparam int LATENCY_LIMIT = 10;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic             done;
  logic [15:0]      transform_cycles;
  logic [7:0]       unit_ce = '0;
  logic [7:0]       unit_we = '0;
  logic [7:0][7:0]  unit_addr = '0;
  logic [7:0][63:0] unit_wdata = '0;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;

  always #0.4069 clk = ~clk;

  transform_engine #(
    .LANES(LANES)
  ) dut (
    .network_clk(clk),
    .transform_clk(clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .transform_cycles(transform_cycles),
    .unit_ce(unit_ce),
    .unit_we(unit_we),
    .unit_addr(unit_addr),
    .unit_wdata(unit_wdata),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .test_enable(1'b0)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    fakeram_256x64 u_ram (
      .rd_out(bank_rdata[bank]),
      .addr_in(bank_addr[bank]),
      .we_in(bank_we[bank]),
      .wd_in(bank_wdata[bank]),
      .clk(clk),
      .ce_in(bank_ce[bank])
    );
  end

  // find the word in a bank row
  function automatic logic [9:0] word_at(input int bank, input logic [7:0] row);
    word_at = {row, 2'(bank) ^ {^row, row[7]}};
  endfunction

  // watch bank reads and writes
  logic    transform_busy = 1'b0;
  longint  edge_number = 0;
  longint  first_read = -1;
  longint  last_write = -1;
  longint  read_edge [WORDS];
  int      worst_latency = 0;
  int      write_count = 0;

  always @(posedge clk) begin
    edge_number = edge_number + 1;
    if (rst_n && $isunknown({bank_ce, bank_we, done})) begin
      $error("bank requests ce %b we %b or done %b unknown", bank_ce, bank_we, done);
    end
    if (transform_busy) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_ce[bank] && !bank_we[bank]) begin
          if (first_read < 0) begin
            first_read = edge_number;
          end
          read_edge[word_at(bank, bank_addr[bank])] = edge_number;
        end
        if (bank_ce[bank] && bank_we[bank]) begin
          longint latency;
          latency = edge_number - read_edge[word_at(bank, bank_addr[bank])];
          assert (latency >= 1 && latency <= LATENCY_LIMIT)
            else $error("bank %0d row %0d written %0d edges after its read", bank, bank_addr[bank], latency);
          if (latency > worst_latency) begin
            worst_latency = int'(latency);
          end
          last_write = edge_number;
          write_count = write_count + 1;
        end
      end
    end
  end

  // hold vectors and results
  logic [63:0] set_a [WORDS];
  logic [63:0] set_b [WORDS];
  logic [63:0] expected [WORDS];
  logic [63:0] result [WORDS];
  string       directory;
  int          cases;
  int          failures = 0;

  // The bench drives requests at the falling edge, so the bank input
  // registers take them at the next rising edge.
  task automatic load_sets();
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      for (int word = 4 * row; word < 4 * row + 4; word++) begin
        unit_ce[bank_of(10'(word))] = 1'b1;
        unit_we[bank_of(10'(word))] = 1'b1;
        unit_addr[bank_of(10'(word))] = 8'(row);
        unit_wdata[bank_of(10'(word))] = set_a[word];
        unit_ce[4 + bank_of(10'(word))] = 1'b1;
        unit_we[4 + bank_of(10'(word))] = 1'b1;
        unit_addr[4 + bank_of(10'(word))] = 8'(row);
        unit_wdata[4 + bank_of(10'(word))] = set_b[word];
      end
    end
    @(negedge clk);
    unit_ce = '0;
    unit_we = '0;
    unit_addr = '0;
    unit_wdata = '0;
    repeat (3) @(negedge clk);
  endtask

  // Data for a request driven at one falling edge is sampled two falling edges later.
  task automatic read_set_b();
    for (int row = 0; row < 256 + 2; row++) begin
      @(negedge clk);
      if (row >= 2) begin
        for (int bank = 0; bank < 4; bank++) begin
          result[word_at(bank, 8'(row - 2))] = bank_rdata[4 + bank];
        end
      end
      for (int bank = 0; bank < 4; bank++) begin
        unit_ce[4 + bank] = row < 256;
        unit_addr[4 + bank] = (row < 256) ? 8'(row) : 8'd0;
      end
    end
    unit_ce = '0;
    unit_addr = '0;
  endtask

  task automatic run_case(input int number);
    int mismatches;
    $readmemh($sformatf("%s/case%0d_a.hex", directory, number), set_a);
    $readmemh($sformatf("%s/case%0d_b.hex", directory, number), set_b);
    $readmemh($sformatf("%s/case%0d_expect.hex", directory, number), expected);
    $display("case %0d: loading both sets", number);
    load_sets();

    first_read = -1;
    last_write = -1;
    worst_latency = 0;
    write_count = 0;
    transform_busy = 1'b1;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    $display("case %0d: transform started", number);
    fork
      begin
        wait (done === 1'b1);
      end
      begin
        repeat (4 * EXPECTED_CYCLES) @(posedge clk);
        $error("case %0d: no done after %0d cycles", number, 4 * EXPECTED_CYCLES);
        $display("BENCH FAIL");
        $finish;
      end
    join_any
    disable fork;
    @(negedge clk);
    transform_busy = 1'b0;

    // check cycles and writes
    $display("case %0d: transform_cycles %0d, bank edges %0d, expected %0d, %0d word writes, worst read to write %0d edges",
             number, transform_cycles, last_write - first_read + 1, EXPECTED_CYCLES, write_count, worst_latency);
    if (transform_cycles !== 16'(EXPECTED_CYCLES) || last_write - first_read + 1 !== EXPECTED_CYCLES) begin
      $error("case %0d: cycle count wrong", number);
      failures++;
    end
    if (write_count !== 10 * WORDS) begin
      $error("case %0d: %0d word writes, expected %0d", number, write_count, 10 * WORDS);
      failures++;
    end

    // compare set B with the model
    read_set_b();
    mismatches = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (result[word] !== expected[word]) begin
        if (mismatches < 5) begin
          $display("case %0d: word %0d is %h, expected %h", number, word, result[word], expected[word]);
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $error("case %0d: %0d of %0d words differ", number, mismatches, WORDS);
      failures++;
    end else begin
      $display("case %0d: all %0d words of set B match the reference model", number, WORDS);
    end
  endtask

  // Reset in mid-transform must leave every bank request low, and the next run must be clean.
  task automatic abort_transform();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (EXPECTED_CYCLES / 3) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (bank_ce !== 8'd0 || bank_we !== 8'd0 || done !== 1'b0 || transform_cycles !== 16'd0) begin
      $error("reset in mid-transform left ce %b, we %b, done %b, cycles %0d", bank_ce, bank_we, done, transform_cycles);
      failures++;
    end
    for (int cycle = 0; cycle < 3 * WORDS; cycle++) begin
      @(negedge clk);
      if (bank_ce !== 8'd0 || done !== 1'b0) begin
        $error("bank requests %b or done %b, %0d cycles after reset in mid-transform", bank_ce, done, cycle + 1);
        failures++;
        break;
      end
    end
    $display("reset in mid-transform: bank requests low, transform stopped");
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "vectors";
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 1;
    end
    $display("LANES %0d, %0d cases from %s", LANES, cases, directory);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    abort_transform();
    for (int number = 0; number < cases; number++) begin
      run_case(number);
    end

    $display("FIGURE transform_cycles %0d", transform_cycles);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
