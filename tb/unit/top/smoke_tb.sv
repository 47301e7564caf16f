// Whole-engine smoke bench
`timescale 1ns/1ps
module smoke_tb;
  import prs_pkg::*;

  localparam int MAX_LINES = 65536;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n;
  logic        rst_fab_n;
  logic [31:0] s_axis_tdata;
  logic [1:0]  s_axis_tid;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  logic [67:0] vector [MAX_LINES];
  int          line;
  int          errors;
  int          gate_errors = 0;
  int          ready_percent;
  longint      core_cycle;
  bit          expecting;

  always #0.4069 clk_core = !clk_core;
  always #1.25 clk_fab = !clk_fab;

  prs_engine dut (
    .clk_core      (clk_core),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // The bench is the only master, so the bus is ready when the slave is.
  assign ahb_hready = ahb_hreadyout;

  // count core cycles and report each step
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  longint step_start [7];

  task automatic step_event(input int step, input bit start, input string name);
    if (start) begin
      step_start[step] = core_cycle;
    end else begin
      $display("  %-9s %6d cycles (from cycle %0d)", name, core_cycle - step_start[step], step_start[step]);
    end
  endtask

  // Sample between edges, where every register of the engine is settled.
  always @(negedge clk_core) begin
    if (dut.start_ingest) step_event(0, 1'b1, "ingest");
    if (dut.ingest_done) step_event(0, 1'b0, dut.ingest_failed ? "ingest (failed)" : "ingest");
    if (dut.start_estimate) step_event(1, 1'b1, "estimate");
    if (dut.estimate_done) step_event(1, 1'b0, "estimate");
    if (dut.start_derive) step_event(2, 1'b1, "derive");
    if (dut.derive_done) step_event(2, 1'b0, "derive");
    if (dut.start_derotate) step_event(3, 1'b1, "derotate");
    if (dut.derotate_done) step_event(3, 1'b0, "derotate");
    if (dut.start_transform) step_event(4, 1'b1, "transform");
    if (dut.transform_done) step_event(4, 1'b0, "transform");
    if (dut.start_search) step_event(5, 1'b1, "search");
    if (dut.search_done) step_event(5, 1'b0, "search");
    if (dut.start_output) step_event(6, 1'b1, "output");
    if (dut.output_done) step_event(6, 1'b0, "output");
  end

  // Every step clock is gated while its step is idle and the core is out of reset, so between occasions every gate
  // must be closed.
  always @(negedge clk_core) begin
    if (dut.core_rst_n && dut.between_occasions) begin
      if ({dut.u_ingest_gate.enable, dut.u_estimate_gate.enable, dut.u_derotate_gate.enable,
           dut.u_transform_gate.enable, dut.u_search_gate.enable, dut.u_output_gate.enable,
           dut.u_network_gate.enable} !== 7'd0) begin
        if (gate_errors < 5) begin
          $error("a step clock gate is open between occasions at cycle %0d", core_cycle);
        end
        gate_errors++;
        errors++;
      end
    end
  end

  // AHB-Lite master, driving and sampling on the falling edge, away from the registers of the engine
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data, output logic [31:0] read_data, output logic error);
    @(negedge clk_fab);
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (ahb_hreadyout !== 1'b1) @(negedge clk_fab);
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    ahb_transfer(address, 1'b1, data, unused, error);
    if (error !== 1'b0) begin
      $error("AHB write %03h = %08h got ERROR", address, data);
      errors++;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(address, 1'b0, 32'd0, data, error);
    if (error !== 1'b0) begin
      $error("AHB read %03h got ERROR", address);
      errors++;
    end
  endtask

  // stream beats of one occasion
  task automatic send_beats(input int first, input int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk_core);
      s_axis_tdata = vector[first + beat][31:0];
      s_axis_tid = vector[first + beat][34:33];
      s_axis_tlast = vector[first + beat][35];
      s_axis_tvalid = 1'b1;
      while (s_axis_tready !== 1'b1) @(negedge clk_core);
    end
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // check that no word leaves outside the expected ones
  always @(negedge clk_core) begin
    if (rst_core_n && !expecting && m_axis_tvalid !== 1'b0) begin
      $error("unexpected output word %016h at cycle %0d", m_axis_tdata, core_cycle);
      errors++;
    end
  end

  // collect and compare the output words, with tready at random
  task automatic take_words(input int occasion, input int first, input int count);
    int received;
    received = 0;
    expecting = 1'b1;
    while (received < count) begin
      @(negedge clk_core);
      m_axis_tready = ($urandom_range(99) < ready_percent);
      if (m_axis_tvalid !== 1'b0 && m_axis_tready) begin
        if ({m_axis_tvalid, m_axis_tlast, m_axis_tdata} !== {1'b1, vector[first + received][64:0]}) begin
          if (errors < 20) begin
            $display("occasion %0d word %0d at cycle %0d: got %b %016h expected %017h", occasion, received, core_cycle, m_axis_tlast, m_axis_tdata, vector[first + received][64:0]);
          end
          errors++;
        end
        received++;
      end
    end
    @(negedge clk_core);
    expecting = 1'b0;
    m_axis_tready = 1'b1;
  endtask

  // Reset the core halfway through the transform and check that the occasion leaves nothing behind.
  task automatic reset_in_transform(input int occasion);
    logic [31:0] value;
    while (!dut.transform_active) @(negedge clk_core);
    repeat (2000) @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (20) @(negedge clk_core);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      $error("occasion %0d: stream handshakes active in core reset", occasion);
      errors++;
    end
    ahb_read(ADDR_STATUS, value);
    if (value[1:0] !== 2'b10) begin
      $error("occasion %0d: STATUS %08h in core reset", occasion, value);
      errors++;
    end
    rst_core_n = 1'b1;
    repeat (200) @(negedge clk_core);
    ahb_read(ADDR_EVENT, value);
    if (value[0] !== 1'b0 || irq !== 1'b0) begin
      $error("occasion %0d: DONE or irq after a dropped occasion", occasion);
      errors++;
    end
    $display("occasion %0d: core reset in the transform at cycle %0d, no output", occasion, core_cycle);
  endtask

  task automatic run_occasion(input int occasion);
    int writes;
    int beats;
    int beat_line;
    int words;
    int word_line;
    int status_errors;
    bit reset_core;
    logic [31:0] status;
    logic [31:0] report_half;

    // configure with ENABLE low, then wait for IDLE
    writes = int'(vector[line]);
    line++;
    status = '0;
    for (int poll = 0; poll < 1000 && status[0] !== 1'b1; poll++) begin
      ahb_read(ADDR_STATUS, status);
    end
    if (status[0] !== 1'b1) begin
      $error("occasion %0d: STATUS.IDLE never set", occasion);
      errors++;
    end
    for (int write = 0; write < writes; write++) begin
      ahb_write(vector[line][43:32], vector[line][31:0]);
      line++;
    end
    ahb_write(ADDR_CTRL, 32'd3);
    $display("occasion %0d: %0d configuration writes, enabled at core cycle %0d", occasion, writes, core_cycle);

    beats = int'(vector[line]);
    beat_line = line + 1;
    line = beat_line + beats;
    words = int'(vector[line][31:0]);
    reset_core = vector[line][64];
    word_line = line + 1;
    line = word_line + words;

    // Clear ENABLE once the beats are in, so that the engine stops after this occasion for the next configuration.
    fork
      begin
        send_beats(beat_line, beats);
        ahb_write(ADDR_CTRL, 32'd2);
      end
      if (!reset_core) begin
        take_words(occasion, word_line, words);
      end
    join
    if (reset_core) begin
      reset_in_transform(occasion);
      return;
    end
    $display("occasion %0d: %0d beats in, %0d words out, %0d mismatches so far", occasion, beats, words, errors);

    // check the report copy in the registers
    status = '0;
    for (int poll = 0; poll < 1000 && status[0] !== 1'b1; poll++) begin
      ahb_read(ADDR_EVENT, status);
    end
    if (status[0] !== 1'b1) begin
      $error("occasion %0d: EVENT.DONE never set", occasion);
      errors++;
    end
    if (irq !== 1'b1) begin
      $error("occasion %0d: irq low with DONE and IRQ_ENABLE set", occasion);
      errors++;
    end
    status_errors = 0;
    for (int half = 0; half < 16; half++) begin
      ahb_read(ADDR_REPORT_BASE + 12'(4 * half), report_half);
      if (report_half !== vector[word_line + half / 2][32 * (half % 2) +: 32]) begin
        $display("occasion %0d REPORT[%0d]: got %08h expected %08h", occasion, half, report_half, vector[word_line + half / 2][32 * (half % 2) +: 32]);
        status_errors++;
      end
    end
    errors += status_errors;
    ahb_write(ADDR_EVENT, 32'd1);
  endtask

  initial begin
    string file;
    int occasions;
    if (!$value$plusargs("vectors=%s", file)) begin
      file = "build/unit_top/smoke.hex";
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    $readmemh(file, vector);
    errors = 0;
    expecting = 1'b0;
    core_cycle = 0;
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tid = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    repeat (8) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk_fab);

    occasions = int'(vector[0]);
    line = 1;
    for (int occasion = 0; occasion < occasions; occasion++) begin
      run_occasion(occasion);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #400us;
    $display("BENCH FAIL: watchdog at core cycle %0d", core_cycle);
    $finish;
  end

endmodule
