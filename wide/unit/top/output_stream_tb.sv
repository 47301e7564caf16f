// output_stream unit bench on the wide banks
`timescale 1ns/1ps
module output_stream_tb;
  import prs_pkg::*;

  localparam int CASE_LINES = 2 + 8 + 4 * 256 + 1032;

  logic             clk = 1'b0;
  logic             rst_n;
  logic             start;
  logic             done;
  logic             ir_enable;
  logic [7:0][63:0] report;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tlast;
  logic             m_axis_tvalid;
  logic             m_axis_tready;
  logic [3:0]        mem_ce;
  logic [3:0]        mem_we;
  logic [3:0][7:0]   mem_addr;
  logic [3:0][127:0] mem_wdata;
  logic [3:0][127:0] mem_rdata;

  logic [128:0] vector [CASE_LINES];
  string       directory;
  int          cases;
  int          ready_percent;
  int          errors;
  int          reads;
  bit          busy;
  logic [63:0] held_data;
  logic        held_last;
  logic        held_valid;

  always #0.5 clk = !clk;

  unit_banks u_banks (
    .clk       (clk),
    .mem_ce    (mem_ce),
    .mem_we    (mem_we),
    .mem_addr  (mem_addr),
    .mem_wdata (mem_wdata),
    .mem_rdata (mem_rdata)
  );

  output_stream dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .done          (done),
    .ir_enable     (ir_enable),
    .report        (report),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .mem_ce        (mem_ce),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_wdata     (mem_wdata),
    .mem_rdata     (mem_rdata),
    .test_enable   (1'b0)
  );

  // drive tready at random
  always @(posedge clk) begin
    m_axis_tready <= ($urandom_range(99) < ready_percent);
  end

  // check the stream and bank rules
  always @(posedge clk) begin
    if (rst_n && (mem_we !== '0 || mem_wdata !== '0)) begin
      $error("output wrote to a bank");
    end
    if (rst_n && !busy && (mem_ce !== '0 || mem_addr !== '0 || m_axis_tvalid !== 1'b0)) begin
      $error("activity while idle: ce %h valid %b", mem_ce, m_axis_tvalid);
    end
    if (rst_n && $isunknown({m_axis_tvalid, done})) begin
      $error("tvalid %b or done %b unknown", m_axis_tvalid, done);
    end
    if (rst_n && held_valid && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last)) begin
      $error("word changed or dropped while stalled");
    end
    if (rst_n && mem_ce[1:0] !== '0) begin
      $error("output read set A");
    end
    if (rst_n && $isunknown(mem_ce)) begin
      $error("chip enable unknown: %b", mem_ce);
    end
    if (rst_n && busy) begin
      reads += int'(mem_ce[2]) + int'(mem_ce[3]);
    end
    held_valid <= m_axis_tvalid && !m_axis_tready;
    held_data <= m_axis_tdata;
    held_last <= m_axis_tlast;
  end

  task automatic run_case(input int index);
    string file;
    int    expected;
    int    received;
    int    cycles;
    file = $sformatf("%s/output_%02d.hex", directory, index);
    $readmemh(file, vector);
    ir_enable = vector[0][0];
    expected = int'(vector[1]);
    for (int word = 0; word < 8; word++) begin
      report[word] = vector[2 + word][63:0];
    end
    for (int row = 0; row < 256; row++) begin
      u_banks.g_bank[0].u_ram.memory[row] = vector[10 + row][127:0];
      u_banks.g_bank[1].u_ram.memory[row] = vector[10 + 256 + row][127:0];
      u_banks.g_bank[2].u_ram.memory[row] = vector[10 + 512 + row][127:0];
      u_banks.g_bank[3].u_ram.memory[row] = vector[10 + 768 + row][127:0];
    end
    @(posedge clk);
    start <= 1'b1;
    busy = 1'b1;
    reads = 0;
    @(posedge clk);
    start <= 1'b0;
    @(negedge clk);
    received = 0;
    cycles = 1;
    while (done !== 1'b1) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tready) begin
        if (received >= expected) begin
          $error("case %0d: word beyond the last", index);
          errors++;
        end else if ({m_axis_tlast, m_axis_tdata} !== vector[10 + 1024 + received][64:0]) begin
          $display("case %0d word %0d: got %b %016h expected %017h", index, received, m_axis_tlast, m_axis_tdata,
                   vector[10 + 1024 + received][64:0]);
          errors++;
        end
        received++;
      end
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $error("case %0d: no done after %0d cycles", index, cycles);
        $finish;
      end
    end
    @(negedge clk);
    busy = 1'b0;
    if (received !== expected) begin
      $display("case %0d: %0d words, expected %0d", index, received, expected);
      errors++;
    end
    $display("case %0d: %0d words in %0d cycles, %0d bank reads, tready %0d%%", index, received, cycles, reads,
             ready_percent);

    // give the idle checks a few edges between cases
    repeat (4) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "vectors";
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      cases = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    errors = 0;
    reads = 0;
    busy = 1'b0;
    held_valid = 1'b0;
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
