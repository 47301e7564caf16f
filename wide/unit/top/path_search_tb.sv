// path_search unit bench on the wide banks
`timescale 1ns/1ps
module path_search_tb;
  import prs_pkg::*;

  localparam int CASE_LINES = 17 + 4 * 256 + 8;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              start;
  logic              done;
  logic              failed;
  logic [3:0]        fail_status;
  logic [10:0]       noise_start;
  logic [3:0]        noise_log2;
  logic [15:0]       k_noise;
  logic [15:0]       k_peak;
  logic [15:0]       transform_cycles;
  logic [7:0]        occasion_number;
  logic [2:0][23:0]  state_phase;
  logic [2:0][23:0]  state_slope;
  logic [2:0][10:0]  state_center;
  logic [7:0][63:0]  report;
  logic [3:0]        mem_ce;
  logic [3:0]        mem_we;
  logic [3:0][7:0]   mem_addr;
  logic [3:0][127:0] mem_wdata;
  logic [3:0][127:0] mem_rdata;

  logic [127:0] vector [CASE_LINES];
  string        directory;
  int           cases;
  int           errors;
  int           cycles;
  int           reads;
  bit           busy;
  logic [7:0][63:0] held;

  always #0.5 clk = !clk;

  unit_banks u_banks (
    .clk       (clk),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata)
  );

  path_search dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .done             (done),
    .failed           (failed),
    .fail_status      (fail_status),
    .noise_start      (noise_start),
    .noise_log2       (noise_log2),
    .k_noise          (k_noise),
    .k_peak           (k_peak),
    .transform_cycles (transform_cycles),
    .occasion_number  (occasion_number),
    .state_phase      (state_phase),
    .state_slope      (state_slope),
    .state_center     (state_center),
    .report           (report),
    .mem_ce           (mem_ce),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (mem_wdata),
    .mem_rdata        (mem_rdata),
    .test_enable      (1'b0)
  );

  // check the bank bundle rules and count the reads
  always @(posedge clk) begin
    if (rst_n && (mem_we !== '0 || mem_wdata !== '0)) begin
      $error("search wrote to a bank");
    end
    if (rst_n && !busy && (mem_ce !== '0 || mem_addr !== '0)) begin
      $error("bank requests while idle: ce %h", mem_ce);
    end
    if (rst_n && mem_ce[1:0] !== '0) begin
      $error("search read set A");
    end
    if (rst_n && $isunknown(mem_ce)) begin
      $error("chip enable unknown: %b", mem_ce);
    end
    if (rst_n && busy) begin
      reads += int'(mem_ce[2]) + int'(mem_ce[3]);
    end
  end

  task automatic run_case(input int index);
    string file;
    file = $sformatf("%s/search_%02d.hex", directory, index);
    $readmemh(file, vector);
    failed = vector[0][0];
    fail_status = vector[1][3:0];
    noise_start = vector[2][10:0];
    noise_log2 = vector[3][3:0];
    k_noise = vector[4][15:0];
    k_peak = vector[5][15:0];
    transform_cycles = vector[6][15:0];
    occasion_number = vector[7][7:0];
    for (int pair = 0; pair < 3; pair++) begin
      state_phase[pair] = vector[8 + 3 * pair][23:0];
      state_slope[pair] = vector[9 + 3 * pair][23:0];
      state_center[pair] = vector[10 + 3 * pair][10:0];
    end
    for (int row = 0; row < 256; row++) begin
      u_banks.g_bank[0].u_ram.memory[row] = vector[17 + row];
      u_banks.g_bank[1].u_ram.memory[row] = vector[17 + 256 + row];
      u_banks.g_bank[2].u_ram.memory[row] = vector[17 + 512 + row];
      u_banks.g_bank[3].u_ram.memory[row] = vector[17 + 768 + row];
    end
    @(posedge clk);
    start <= 1'b1;
    busy = 1'b1;
    reads = 0;
    @(posedge clk);
    start <= 1'b0;
    @(negedge clk);
    cycles = 1;
    while (done !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles > 10000) begin
        $error("case %0d: no done after %0d cycles", index, cycles);
        $finish;
      end
    end
    @(negedge clk);
    busy = 1'b0;
    if (done !== 1'b0) begin
      $error("case %0d: done longer than one cycle", index);
      errors++;
    end
    for (int word = 0; word < 8; word++) begin
      if (report[word] !== vector[17 + 1024 + word][63:0]) begin
        $display("case %0d word %0d: got %016h expected %016h", index, word, report[word],
                 vector[17 + 1024 + word][63:0]);
        errors++;
      end
    end
    $display("case %0d: %0d cycles, %0d bank reads, status %0d, first %0d, peak %0d", index, cycles, reads,
             report[0][35:32], report[0][10:0], report[0][26:16]);

    // The report must hold while the search is idle, since the output reads it later.
    held = report;
    repeat (5) begin
      @(negedge clk);
      if (report !== held) begin
        $display("case %0d: report changed while idle, word 0 %016h after %016h", index, report[0], held[0]);
        errors++;
        break;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "vectors";
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 1;
    end
    errors = 0;
    reads = 0;
    busy = 1'b0;
    rst_n = 1'b0;
    start = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    for (int index = 0; index < cases; index++) begin
      run_case(index);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
