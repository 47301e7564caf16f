// Unit rate bench
`timescale 1ns / 1ps

`ifndef RATE_TOP
`define RATE_TOP prs_engine_lp
`endif

module rate_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] HOPS = 12'h010;
  localparam logic [11:0] HOP_START = 12'h040;
  localparam logic [11:0] HOP_LENGTH = 12'h044;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] PLAN_ERROR = 32'h4;

  // case storage
  localparam int INPUT_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int CONFIG_DEPTH = 256;
  localparam int OCCASION_DEPTH = 16;
  localparam int PASS_DEPTH = 8;

  // waits, in core cycles unless named otherwise
  localparam int QUIET_LIMIT = 60000;
  localparam int IDLE_LIMIT_FAB = 40000;
  localparam real WATCHDOG_NS = 6.0e5;

  // Estimator reads more than this many cycles apart belong to different passes.
  localparam int PASS_GAP = 16;

  // clocks
  real core_period_ns = 0.8138;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_PHASE_NS = 0.37;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // design ports
  logic [31:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tid = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  `RATE_TOP dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tid(s_axis_tid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock generation
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // start the fabric clock at the testbench's odd offset, so that the crossings see the same phases
  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // results
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 30) begin
      $display("ERROR %0t: %s", $realtime, message);
    end
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  initial begin
    #(WATCHDOG_NS);
    abort_run("watchdog expired");
  end

  // case data
  logic [35:0] input_beats [INPUT_DEPTH];
  logic [67:0] expect_words [EXPECT_DEPTH];
  logic [31:0] config_words [CONFIG_DEPTH];
  int input_count;
  int expect_count;
  int config_count;
  int occasion_count;
  int hop_count;
  int hop_starts [4];
  int hop_lengths [4];
  int pair_tones [3];
  int estimated_pairs;
  string case_folder;

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_folder)) begin
      abort_run("no +case=FOLDER given");
    end
    for (int index = 0; index < INPUT_DEPTH; index++) begin
      input_beats[index] = 36'h1_0000_0000;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_words[index] = {4'hF, 64'h0};
    end
    for (int index = 0; index < CONFIG_DEPTH; index++) begin
      config_words[index] = 32'hFFFF_FFFF;
    end
    $readmemh({case_folder, "/config.hex"}, config_words);
    $readmemh({case_folder, "/input.hex"}, input_beats);
    $readmemh({case_folder, "/expect.hex"}, expect_words);

    // count the register writes and read the plan
    config_count = 0;
    hop_count = 0;
    while (config_count < CONFIG_DEPTH - 1 && config_words[config_count] != 32'hFFFF_FFFF) begin
      if (config_words[config_count][11:0] == HOPS) begin
        hop_count = int'(config_words[config_count + 1][2:0]);
      end
      for (int hop = 0; hop < 4; hop++) begin
        if (config_words[config_count][11:0] == HOP_START + 12'(8 * hop)) begin
          hop_starts[hop] = int'(config_words[config_count + 1][10:0]);
        end
        if (config_words[config_count][11:0] == HOP_LENGTH + 12'(8 * hop)) begin
          hop_lengths[hop] = int'(config_words[config_count + 1][9:0]);
        end
      end
      config_count += 2;
    end
    config_count /= 2;

    // count the shared tones of each pair, as the estimator sees them
    estimated_pairs = 0;
    for (int pair = 0; pair < 3; pair++) begin
      int low;
      int high;
      pair_tones[pair] = 0;
      if (pair + 1 < hop_count) begin
        low = (hop_starts[pair] > hop_starts[pair + 1]) ? hop_starts[pair] : hop_starts[pair + 1];
        high = (hop_starts[pair] + hop_lengths[pair] < hop_starts[pair + 1] + hop_lengths[pair + 1]) ?
            hop_starts[pair] + hop_lengths[pair] - 1 : hop_starts[pair + 1] + hop_lengths[pair + 1] - 1;
        if (high > low) begin
          pair_tones[pair] = high - low + 1;
          estimated_pairs++;
        end
      end
    end

    input_count = 0;
    while (input_count < INPUT_DEPTH && input_beats[input_count][32] == 1'b0) begin
      input_count++;
    end
    expect_count = 0;
    occasion_count = 0;
    while (expect_count < EXPECT_DEPTH && expect_words[expect_count][67:65] == 3'b000) begin
      if (expect_words[expect_count][64]) begin
        occasion_count++;
      end
      expect_count++;
    end
    $display("case %s: %0d register writes, %0d beats, %0d words, %0d occasions", case_folder, config_count,
             input_count, expect_count, occasion_count);
    $display("plan: %0d hops, shared tones %0d, %0d and %0d", hop_count, pair_tones[0], pair_tones[1],
             pair_tones[2]);
    if (occasion_count == 0 || occasion_count > OCCASION_DEPTH || input_count == 0) begin
      abort_run("the case holds no occasion or too many");
    end
  endtask

  // AHB-Lite master, as in the testbench: signals change at a falling fabric edge
  localparam int AHB_MAX = 64;
  logic [11:0] transfer_address [AHB_MAX];
  logic transfer_write [AHB_MAX];
  logic [31:0] transfer_wdata [AHB_MAX];
  logic [31:0] transfer_rdata [AHB_MAX];
  logic transfer_error [AHB_MAX];
  int transfer_count = 0;

  task automatic ahb_clear();
    transfer_count = 0;
  endtask

  task automatic ahb_add(input logic [11:0] address, input logic write, input logic [31:0] data);
    transfer_address[transfer_count] = address;
    transfer_write[transfer_count] = write;
    transfer_wdata[transfer_count] = data;
    transfer_rdata[transfer_count] = 'x;
    transfer_error[transfer_count] = 1'bx;
    transfer_count++;
  endtask

  task automatic ahb_run();
    int address_slot;
    int data_slot;
    int next;
    int wait_cycles;
    logic ready_seen;
    logic resp_seen;
    logic [31:0] rdata_seen;
    address_slot = -1;
    data_slot = -1;
    next = 0;
    wait_cycles = 0;
    ready_seen = 1'b1;
    resp_seen = 1'b0;
    rdata_seen = '0;

    while (next < transfer_count || address_slot >= 0 || data_slot >= 0) begin
      @(negedge clk_fab);
      if (ready_seen === 1'b1) begin
        wait_cycles = 0;
        if (data_slot >= 0) begin
          transfer_error[data_slot] = resp_seen;
          transfer_rdata[data_slot] = rdata_seen;
        end
        data_slot = address_slot;
        if (data_slot >= 0) begin
          ahb_hwdata = transfer_wdata[data_slot];
        end
        if (next < transfer_count) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_haddr = transfer_address[next];
          ahb_hwrite = transfer_write[next];
          ahb_hsize = 3'd2;
          address_slot = next;
          next++;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
          address_slot = -1;
        end
      end else begin
        wait_cycles++;
        if (wait_cycles > 16) begin
          abort_run("HREADY stuck low");
        end
      end
      ready_seen = ahb_hreadyout;
      resp_seen = ahb_hresp;
      rdata_seen = ahb_hrdata;
    end
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    ahb_clear();
    ahb_add(address, 1'b1, data);
    ahb_run();
    if (transfer_error[0] !== 1'b0) begin
      fail($sformatf("write %08h to %03h not OKAY", data, address));
    end
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    ahb_clear();
    ahb_add(address, 1'b0, 32'h0);
    ahb_run();
    data = transfer_rdata[0];
    if (transfer_error[0] !== 1'b0) begin
      fail($sformatf("read %03h not OKAY", address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read_okay(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge clk_fab);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_status(input logic [31:0] bit_mask, input bit value, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    read_okay(STATUS, data);
    while ((data & bit_mask) !== (value ? bit_mask : 32'h0)) begin
      polls++;
      if (polls * 8 > IDLE_LIMIT_FAB) begin
        abort_run($sformatf("%s: STATUS stayed %08h", what, data));
      end
      wait_fab(6);
      read_okay(STATUS, data);
    end
  endtask

  // input stream driver, without gaps
  int feed_next = 0;
  bit feed_on = 1'b0;
  bit beat_pending = 1'b0;
  longint core_cycle = 0;
  longint first_beat_cycle = 0;
  int beats_taken = 0;

  always @(negedge clk_core) begin
    core_cycle++;
    if (beat_pending) begin
      beat_pending = 1'b0;
      feed_next++;
      beats_taken++;
      if (beats_taken == 1) begin
        first_beat_cycle = core_cycle;
      end
      s_axis_tvalid = 1'b0;
    end
    if (!feed_on || feed_next >= input_count) begin
      s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid) begin
      s_axis_tdata = input_beats[feed_next][31:0];
      s_axis_tid = input_beats[feed_next][34:33];
      s_axis_tlast = input_beats[feed_next][35];
      s_axis_tvalid = 1'b1;
    end
    beat_pending = s_axis_tvalid && (s_axis_tready === 1'b1);
  end

  // output stream monitor, ready on every cycle
  int expect_next = 0;
  int words_done = 0;
  longint last_word_cycle = 0;
  int quiet_cycles = 0;
  bit armed = 1'b0;
  logic [15:0] report_transform_cycles [OCCASION_DEPTH];

  always @(negedge clk_core) begin
    m_axis_tready = 1'b1;
    if (armed) begin
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid unknown");
      end
      quiet_cycles++;
      if (m_axis_tvalid === 1'b1) begin
        quiet_cycles = 0;
        last_word_cycle = core_cycle;
        if (expect_next >= expect_count) begin
          fail($sformatf("unexpected output word %017h", {m_axis_tlast, m_axis_tdata}));
        end else begin
          if ({m_axis_tlast, m_axis_tdata} !== expect_words[expect_next][64:0]) begin
            fail($sformatf("output word %0d: got %017h, expected %017h", expect_next, {m_axis_tlast, m_axis_tdata},
                           expect_words[expect_next][64:0]));
          end
          if ((expect_next == 0 || expect_words[expect_next - 1][64]) && words_done < OCCASION_DEPTH) begin
            report_transform_cycles[words_done] = m_axis_tdata[63:48];
          end
          if (m_axis_tlast === 1'b1) begin
            words_done++;
          end
          expect_next++;
        end
      end
      if (quiet_cycles > QUIET_LIMIT) begin
        abort_run($sformatf("no output for %0d cycles (word %0d of %0d, beat %0d of %0d)", QUIET_LIMIT, expect_next,
                            expect_count, feed_next, input_count));
      end
    end
  end

  // Step timing, from the sequencer's start pulses and the units' done pulses. Index 0 to 6 are ingest, estimate,
  // derive, derotate, transform, search and output.
  localparam int STEPS = 7;
  localparam string STEP_NAMES [STEPS] = '{"ingest", "estimate", "derive", "derotate", "transform", "search",
                                           "output"};
  int occasion = -1;
  logic [STEPS-1:0] step_start;
  logic [STEPS-1:0] step_done;
  longint start_cycle [STEPS];
  longint step_cycles [OCCASION_DEPTH][STEPS];
  longint occasion_cycles [OCCASION_DEPTH];
  longint occasion_start;

  assign step_start = {dut.start_output, dut.start_search, dut.start_transform, dut.start_derotate,
                       dut.start_derive, dut.start_estimate, dut.start_ingest};
  assign step_done = {dut.output_done, dut.search_done, dut.transform_done, dut.derotate_done, dut.derive_done,
                      dut.estimate_done, dut.ingest_done};

  // Estimator passes, from its own bank requests: every cycle with a request is one read of both sets.
  int estimator_reads [OCCASION_DEPTH][PASS_DEPTH];
  longint estimator_first [OCCASION_DEPTH][PASS_DEPTH];
  longint estimator_last [OCCASION_DEPTH][PASS_DEPTH];
  int estimator_passes [OCCASION_DEPTH];

  // Derotator reads of set A and writes of set B, from its own bank requests
  int derotator_reads [OCCASION_DEPTH];
  int derotator_writes [OCCASION_DEPTH];
  longint derotator_first [OCCASION_DEPTH];
  longint derotator_last_read [OCCASION_DEPTH];
  longint derotator_last_write [OCCASION_DEPTH];

  // Transform passes at the bank inputs: a pass begins where the read set changes.
  int transform_pass [OCCASION_DEPTH];
  longint transform_first [OCCASION_DEPTH][12];
  longint transform_last_write [OCCASION_DEPTH];
  int transform_read_set;
  bit in_transform = 1'b0;

  always @(negedge clk_core) begin
    logic [7:0] reads;
    logic [7:0] writes;
    if (armed && rst_core_n) begin

      // time the steps
      for (int step = 0; step < STEPS; step++) begin
        if (step_start[step] === 1'b1) begin
          if (step == 0) begin
            occasion++;
            occasion_start = core_cycle;
            if (occasion < OCCASION_DEPTH) begin
              estimator_passes[occasion] = 0;
              derotator_reads[occasion] = 0;
              derotator_writes[occasion] = 0;
              transform_pass[occasion] = 0;
              for (int index = 0; index < STEPS; index++) begin
                step_cycles[occasion][index] = 0;
              end
            end
            $display("occasion %0d: ingest starts at cycle %0d", occasion, core_cycle);
          end
          start_cycle[step] = core_cycle;
          if (step == 4) begin
            in_transform = 1'b1;
            transform_read_set = 0;
          end
          if (step == 5) begin
            in_transform = 1'b0;
          end
        end
        if (step_done[step] === 1'b1 && occasion >= 0 && occasion < OCCASION_DEPTH) begin
          step_cycles[occasion][step] = core_cycle - start_cycle[step];
          $display("occasion %0d: %s took %0d cycles", occasion, STEP_NAMES[step], step_cycles[occasion][step]);
          if (step == STEPS - 1) begin
            occasion_cycles[occasion] = core_cycle - occasion_start;
          end
        end
      end

      if (occasion >= 0 && occasion < OCCASION_DEPTH) begin

        // split the estimator's reads into passes
        if (dut.estimate_mem_ce !== 8'd0) begin
          if (estimator_passes[occasion] == 0 ||
              core_cycle - estimator_last[occasion][estimator_passes[occasion] - 1] > PASS_GAP) begin
            if (estimator_passes[occasion] < PASS_DEPTH) begin
              estimator_passes[occasion]++;
              estimator_reads[occasion][estimator_passes[occasion] - 1] = 0;
              estimator_first[occasion][estimator_passes[occasion] - 1] = core_cycle;
            end else begin
              fail("more estimator passes than the bench can hold");
            end
          end
          estimator_reads[occasion][estimator_passes[occasion] - 1]++;
          estimator_last[occasion][estimator_passes[occasion] - 1] = core_cycle;
        end

        // count the derotator's words
        reads = dut.derotate_mem_ce & ~dut.derotate_mem_we;
        writes = dut.derotate_mem_ce & dut.derotate_mem_we;
        if (reads !== 8'd0) begin
          if (derotator_reads[occasion] == 0) begin
            derotator_first[occasion] = core_cycle;
          end
          derotator_reads[occasion]++;
          derotator_last_read[occasion] = core_cycle;
        end
        if (writes !== 8'd0) begin
          derotator_writes[occasion]++;
          derotator_last_write[occasion] = core_cycle;
        end

        // follow the transform's passes by the set that it reads
        if (in_transform) begin
          reads = dut.bank_ce & ~dut.bank_we;
          writes = dut.bank_ce & dut.bank_we;
          if (reads !== 8'd0) begin
            if (reads[3:0] !== 4'd0 && reads[7:4] !== 4'd0) begin
              fail("the transform reads both sets in one cycle");
            end
            if (transform_read_set != (reads[7:4] !== 4'd0 ? 2 : 1)) begin
              transform_read_set = (reads[7:4] !== 4'd0) ? 2 : 1;
              if (transform_pass[occasion] < 12) begin
                transform_first[occasion][transform_pass[occasion]] = core_cycle;
              end
              transform_pass[occasion]++;
            end
          end
          if (writes !== 8'd0) begin
            transform_last_write[occasion] = core_cycle;
          end
        end
      end
    end
  end

  // figures
  function automatic longint max_of(input longint first, input longint second);
    return (first > second) ? first : second;
  endfunction

  // Stretch a read span by one read interval, so that n reads every k cycles count n * k cycles.
  function automatic longint span_cycles(input longint first, input longint last, input int reads);
    if (reads < 2) begin
      return reads;
    end
    return ((last - first) * reads + (reads - 1) / 2) / (reads - 1);
  endfunction

  task automatic report_figures();
    longint figure;
    longint pass_cycles;
    int pass_count;
    int pass_pair [PASS_DEPTH];
    real per_tone;
    real per_word;
    real worst;
    int occasions;

    occasions = (occasion + 1 < OCCASION_DEPTH) ? occasion + 1 : OCCASION_DEPTH;
    if (occasions != occasion_count) begin
      fail($sformatf("%0d occasions seen, %0d expected", occasions, occasion_count));
      return;
    end

    // whole steps
    for (int step = 0; step < STEPS; step++) begin
      figure = 0;
      for (int index = 0; index < occasions; index++) begin
        figure = max_of(figure, step_cycles[index][step]);
      end
      $display("RATE step_%s %0d", STEP_NAMES[step], figure);
    end

    // estimator passes, two for every pair with two or more shared tones
    pass_count = 0;
    for (int pair = 0; pair < 3; pair++) begin
      if (pair_tones[pair] >= 2) begin
        pass_pair[pass_count] = pair;
        pass_pair[pass_count + 1] = pair;
        pass_count += 2;
      end
    end
    worst = 0.0;
    for (int pass = 0; pass < pass_count; pass++) begin
      figure = 0;
      for (int index = 0; index < occasions; index++) begin
        if (estimator_passes[index] != pass_count) begin
          fail($sformatf("occasion %0d: %0d estimator passes, expected %0d", index, estimator_passes[index],
                         pass_count));
          return;
        end
        pass_cycles = span_cycles(estimator_first[index][pass], estimator_last[index][pass],
                                  estimator_reads[index][pass]);
        figure = max_of(figure, pass_cycles);
      end
      per_tone = real'(figure) / real'(pair_tones[pass_pair[pass]]);
      if (per_tone > worst) begin
        worst = per_tone;
      end
      $display("RATE estimator_pass%0d %0d", pass + 1, figure);
      $display("RATE estimator_pass%0d_tone %0.3f", pass + 1, per_tone);
    end
    $display("RATE estimator_tone %0.3f", worst);

    // derotator, over the 1,024 words of a set
    figure = 0;
    pass_cycles = 0;
    for (int index = 0; index < occasions; index++) begin
      if (derotator_reads[index] == 0 || derotator_writes[index] == 0) begin
        fail($sformatf("occasion %0d: the derotator made no bank access", index));
        return;
      end
      figure = max_of(figure, derotator_last_write[index] - derotator_first[index] + 1);
      pass_cycles = max_of(pass_cycles, span_cycles(derotator_first[index], derotator_last_read[index],
                                                    derotator_reads[index]));
    end
    per_word = real'(pass_cycles) / 1024.0;
    $display("RATE derotator_pass %0d", figure);
    $display("RATE derotator_read_span %0d", pass_cycles);
    $display("RATE derotator_word %0.3f", per_word);

    // transform passes: first read to the next pass's first read, the last to its last write
    for (int pass = 0; pass < 10; pass++) begin
      figure = 0;
      for (int index = 0; index < occasions; index++) begin
        if (transform_pass[index] != 10) begin
          fail($sformatf("occasion %0d: %0d transform passes, expected 10", index, transform_pass[index]));
          return;
        end
        pass_cycles = (pass < 9) ? transform_first[index][pass + 1] - transform_first[index][pass] :
            transform_last_write[index] - transform_first[index][pass] + 1;
        figure = max_of(figure, pass_cycles);
      end
      $display("RATE transform_pass%0d %0d", pass + 1, figure);
    end
    figure = 0;
    for (int index = 0; index < occasions; index++) begin
      figure = max_of(figure, longint'(report_transform_cycles[index]));
    end
    $display("RATE transform_report %0d", figure);

    // whole occasions, and the testbench's figure from the first beat to the last word
    figure = 0;
    for (int index = 0; index < occasions; index++) begin
      figure = max_of(figure, occasion_cycles[index]);
    end
    $display("RATE occasion %0d", figure);
    $display("RATE occasion_stream %0d", (last_word_cycle - first_beat_cycle) / longint'(occasions));
  endtask

  // power up as the testbench does, so that the clocks meet at the same phases
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    wait_core(24);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    wait_core(2);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    wait_core(8);
    armed = 1'b1;
    wait_status(IDLE, 1'b1, "IDLE after power-up");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    power_up();
    load_case();
    wait_status(IDLE, 1'b1, "IDLE before configuration");
    for (int index = 0; index < config_count; index++) begin
      write_okay(config_words[2 * index][11:0], config_words[2 * index + 1]);
    end
    write_okay(CTRL, ENABLE | IRQ_ENABLE);
    read_expect(CTRL, 32'h3, ENABLE | IRQ_ENABLE, "CTRL after enable");
    read_expect(STATUS, PLAN_ERROR, 32'h0, "PLAN_ERROR after the plan");
    feed_on = 1'b1;
    $display("plan taken, feeding %0d beats", input_count);

    // clear ENABLE once the last beat is in, so that no further occasion starts
    wait (feed_next >= input_count);
    write_okay(CTRL, IRQ_ENABLE);

    // wait for every word, then for the last output step to end
    wait (expect_next >= expect_count);
    wait_core(64);
    feed_on = 1'b0;
    $display("%0d words checked, %0d occasions, last word at cycle %0d", expect_next, occasion + 1,
             last_word_cycle);
    report_figures();
    finish_run();
  end

endmodule
