// Handshake testbench
`timescale 1ns / 1ps

`ifndef DUT_MODULE
`define DUT_MODULE prs_engine
`endif

module handshake_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] EVENT = 12'h008;
  localparam logic [11:0] HOPS = 12'h010;
  localparam logic [11:0] OUTPUT = 12'h024;
  localparam logic [11:0] HOP_START = 12'h040;
  localparam logic [11:0] HOP_LENGTH = 12'h044;
  localparam logic [11:0] REPORT = 12'h100;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] PLAN_ERROR = 32'h4;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  localparam logic [3:0] BAD_HOP = 4'd2;
  localparam logic [3:0] BAD_LENGTH = 4'd3;

  // limits, in clk_fab cycles unless named otherwise
  // The interface guide (Configuration handshake) gives IDLE 5 to 7 cycles after ENABLE is written 0 with the core
  // between occasions. A waiting core first drops its occasion, which adds two core edges, so IDLE_LIMIT allows two
  // cycles more.
  localparam int IDLE_LIMIT = 9;
  localparam int PULSE_IDLE_LIMIT = 16;
  localparam int RELEASE_IDLE_LIMIT = 40;
  localparam int READY_LIMIT_CORE = 12;
  localparam int REPORT_LIMIT = 12000;
  localparam int QUIET_CYCLES = 60;
  localparam real CLOCK_STOP_NS = 10.0;
  localparam real WATCHDOG_NS = 3.0e6;

  // phases of clk_fab against clk_core at each restart of the clocks, spread over one clk_core period
  localparam int PHASE_COUNT = 8;

  // plan of the short occasions: two hops of four tones
  localparam int HOP_COUNT = 2;

  // full occasion from a case of the main testbench
  localparam string CASE_FOLDER = "tests/cases/hops1/";
  localparam int INPUT_DEPTH = 1024;
  localparam int CONFIG_DEPTH = 64;

  // clocks
  // Both clocks stop and restart together, so that every trial from a restart sees the same phases between them.
  real core_period_ns = 0.8138;
  localparam real FAB_PERIOD_NS = 2.5;
  real fab_phase_ns = 0.37;

  function automatic real fab_phase(input int phase);
    return 0.37 + phase * core_period_ns / PHASE_COUNT;
  endfunction

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  bit clocks_on = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      wait (clocks_on);
      while (clocks_on) begin
        #(core_period_ns / 2.0) clk_core = 1'b1;
        #(core_period_ns / 2.0) clk_core = 1'b0;
      end
    end
  end

  initial begin
    forever begin
      wait (clocks_on);
      #(fab_phase_ns);
      while (clocks_on) begin
        #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b1;
        #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b0;
      end
    end
  end

  // design ports
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tid = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = TRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = SIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  `DUT_MODULE dut (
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
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // results
  int error_count = 0;
  string test_name = "report_reset";
  string episode = "power-up";

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0t: %s: %s", $realtime, episode, message);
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

  // count the edges of both clocks
  int core_edges = 0;
  int fab_edges = 0;

  always @(posedge clk_fab) begin
    fab_edges++;
  end

  // record every beat taken and every output word sent, at the edge that moves it
  int beats_taken = 0;
  int last_take_edge = -1;
  logic [63:0] stream_words [$];
  int w0_edge = -1;

  always @(posedge clk_core) begin
    core_edges++;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats_taken++;
      last_take_edge = core_edges;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (stream_words.size() == 0) begin
        w0_edge = core_edges;
      end
      stream_words.push_back(m_axis_tdata);
    end
  end

  // AHB-Lite master, driving at falling edges of clk_fab
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
  endtask

  task automatic bus_address(input logic [11:0] address, input logic write);
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = SIZE_WORD;
  endtask

  // wait out the data phase that the last edge started, from a falling edge inside it
  task automatic finish_data_phase(output logic [31:0] rdata, output logic error);
    int waits;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 2) begin
        abort_run($sformatf("HREADYOUT low for %0d cycles", waits));
      end
      @(negedge clk_fab);
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic transfer(input logic [11:0] address, input logic write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic error);
    @(negedge clk_fab);
    bus_address(address, write);
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = wdata;
    finish_data_phase(rdata, error);
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    transfer(address, 1'b1, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write %08h to %03h: response %b, expected OKAY", data, address, error));
    end
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(address, 1'b0, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read %03h: response %b, expected OKAY", address, error));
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

  // Write a register and read STATUS in every cycle from the edge at which the write takes effect, until IDLE reads
  // 1. The result is the count of clk_fab edges from that edge to the edge that ended the address phase of the first
  // read with IDLE at 1, or -1 past the limit.
  task automatic write_and_watch_idle(input logic [11:0] address, input logic [31:0] data, input int limit,
                                      output int write_edge, output int cycles);
    @(negedge clk_fab);
    bus_address(address, 1'b1);
    @(negedge clk_fab);
    ahb_hwdata = data;
    bus_address(STATUS, 1'b0);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("write %08h to %03h: HREADYOUT %b, HRESP %b, expected OKAY", data, address, ahb_hreadyout,
                     ahb_hresp));
    end
    write_edge = fab_edges + 1;
    cycles = -1;
    for (int count = 0; count <= limit; count++) begin
      @(negedge clk_fab);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("read of STATUS %0d edges after the write: HREADYOUT %b, HRESP %b", count, ahb_hreadyout,
                       ahb_hresp));
      end
      if (ahb_hrdata[0] === 1'b1) begin
        cycles = fab_edges - write_edge;
        break;
      end
    end
    bus_idle();
    @(negedge clk_fab);
  endtask

  // poll STATUS until IDLE reads 1
  task automatic wait_idle(input int limit, input string what, output int cycles);
    logic [31:0] data;
    int start;
    start = fab_edges;
    cycles = -1;
    while (fab_edges - start <= limit) begin
      read_okay(STATUS, data);
      if (data[0] === 1'b1) begin
        cycles = fab_edges - start;
        return;
      end
    end
    fail($sformatf("%s: STATUS still %08h after %0d clk_fab cycles", what, data, limit));
  endtask

  // resets
  // rst_fab_n is released at a falling edge and rst_core_n a quarter cycle after a core edge.
  task automatic power_up();
    repeat (24) @(posedge clk_core);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
  endtask

  int restart_edge = 0;

  // Stop both clocks in reset and start them again with clk_fab at the given phase, so that a trial repeats the
  // last one edge for edge up to the point where it differs.
  task automatic restart_clocks(input real phase_ns);
    int cycles;
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    rst_core_n = 1'b0;
    bus_idle();
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    repeat (8) @(negedge clk_fab);
    clocks_on = 1'b0;
    #(CLOCK_STOP_NS);
    fab_phase_ns = phase_ns;
    restart_edge = core_edges;
    clocks_on = 1'b1;
    power_up();
    wait_idle(RELEASE_IDLE_LIMIT, "IDLE after the restart", cycles);
  endtask

  // input stream
  task automatic offer_beat(input logic [31:0] data, input logic [1:0] tid, input logic tlast);
    @(negedge clk_core);
    s_axis_tdata = data;
    s_axis_tid = tid;
    s_axis_tlast = tlast;
    s_axis_tvalid = 1'b1;
  endtask

  task automatic send_beat(input logic [31:0] data, input logic [1:0] tid, input logic tlast, input int limit,
                           input string what);
    int taken;
    int waited;
    taken = beats_taken;
    offer_beat(data, tid, tlast);
    waited = 0;
    while (beats_taken == taken) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        s_axis_tvalid = 1'b0;
        fail($sformatf("%s: beat not taken in %0d clk_core cycles", what, limit));
        return;
      end
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic wait_ready(input int limit, input string what);
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        abort_run($sformatf("%s: s_axis_tready stayed low for %0d clk_core cycles", what, limit));
      end
    end
  endtask

  // short plan: hop 0 at 0 and hop 1 at 100, four tones each, no impulse response
  task automatic write_plan(input logic [31:0] control);
    write_okay(HOPS, HOP_COUNT);
    write_okay(HOP_START, 32'd0);
    write_okay(HOP_LENGTH, 32'd4);
    write_okay(HOP_START + 12'h8, 32'd100);
    write_okay(HOP_LENGTH + 12'h8, 32'd4);
    write_okay(OUTPUT, 32'h0);
    write_okay(CTRL, control);
    if (control[0]) begin
      read_expect(STATUS, PLAN_ERROR, 32'h0, "plan of two hops");
    end
  endtask

  // wait for DONE, check the report's status and number, and clear DONE
  task automatic take_report(input int number, input logic [3:0] status, input string what);
    logic [31:0] data;
    int start;
    start = fab_edges;
    read_okay(EVENT, data);
    while (data[0] !== 1'b1) begin
      if (fab_edges - start > REPORT_LIMIT) begin
        abort_run($sformatf("%s: no report within %0d clk_fab cycles", what, REPORT_LIMIT));
      end
      repeat (4) @(negedge clk_fab);
      read_okay(EVENT, data);
    end
    read_okay(REPORT + 12'h4, data);
    if (data[3:0] !== status) begin
      fail($sformatf("%s: REPORT[1] %08h, expected status %0d", what, data, status));
    end
    if (data[15:8] !== 8'(number)) begin
      fail($sformatf("%s: REPORT[1] %08h carries occasion %0d, expected %0d", what, data, data[15:8], number));
    end
    write_okay(EVENT, DONE);
  endtask

  // The single beat of a failing occasion: tid hop_count - 1 with tlast, where hop 0 is expected.
  task automatic bad_hop_occasion(input int number, input string what);
    wait_ready(400, what);
    send_beat(32'h0000_0001, 2'(HOP_COUNT - 1), 1'b1, 400, what);
    take_report(number, BAD_HOP, what);
  endtask

  task automatic read_report_words(output logic [63:0] words [5]);
    logic [31:0] low;
    logic [31:0] high;
    for (int word = 0; word < 5; word++) begin
      read_okay(REPORT + 12'(8 * word), low);
      read_okay(REPORT + 12'(8 * word + 4), high);
      words[word] = {high, low};
    end
  endtask

  // case data
  logic [35:0] input_beats [INPUT_DEPTH];
  logic [31:0] config_words [CONFIG_DEPTH];
  int input_count = 0;
  int config_count = 0;

  task automatic load_case();
    for (int index = 0; index < INPUT_DEPTH; index++) begin
      input_beats[index] = 36'h1_0000_0000;
    end
    for (int index = 0; index < CONFIG_DEPTH; index++) begin
      config_words[index] = 32'hFFFF_FFFF;
    end
    $readmemh({CASE_FOLDER, "input.hex"}, input_beats);
    $readmemh({CASE_FOLDER, "config.hex"}, config_words);
    input_count = 0;
    while (input_count < INPUT_DEPTH && input_beats[input_count][32] == 1'b0) begin
      input_count++;
    end
    config_count = 0;
    while (2 * config_count < CONFIG_DEPTH - 1 && config_words[2 * config_count] != 32'hFFFF_FFFF) begin
      config_count++;
    end
    $display("case %s: %0d register writes, %0d beats", CASE_FOLDER, config_count, input_count);
    if (input_count == 0 || input_count == INPUT_DEPTH || config_count == 0) begin
      abort_run($sformatf("case %s could not be read", CASE_FOLDER));
    end
  endtask

  // stream the whole case, one beat offered at each falling edge while the last was taken
  bit feed_on = 1'b0;
  int feed_next = 0;
  int feed_base = 0;

  always @(negedge clk_core) begin
    if (feed_on) begin
      feed_next = beats_taken - feed_base;
      if (feed_next < input_count) begin
        s_axis_tdata = input_beats[feed_next][31:0];
        s_axis_tid = input_beats[feed_next][34:33];
        s_axis_tlast = input_beats[feed_next][35];
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // core reset
  // rst_core_n falls a quarter cycle after a core edge, is held for the given count of core edges and rises a
  // quarter cycle after the last.
  task automatic core_reset_after(input int edge_number, input int hold);
    while (core_edges < edge_number) begin
      @(posedge clk_core);
    end
    #(core_period_ns / 4.0);
    rst_core_n = 1'b0;
    repeat (hold) @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
  endtask

  // Judge a trial after its core reset: either DONE stayed 0, or REPORT W0 to W4 equal the reference report and
  // the words of it that the stream sent.
  int copied_count = 0;
  int dropped_count = 0;
  int wrong_count = 0;

  task automatic judge_report(input logic [63:0] reference [5], input string trial);
    logic [31:0] event_bits;
    logic [63:0] words [5];
    read_okay(EVENT, event_bits);
    if (event_bits[0] !== 1'b1) begin
      dropped_count++;
      if (event_bits !== 32'h0) begin
        fail($sformatf("%s: EVENT %08h", trial, event_bits));
      end
      if (irq !== 1'b0) begin
        fail($sformatf("%s: irq high with DONE 0", trial));
      end
      return;
    end
    copied_count++;
    if (irq !== 1'b1) begin
      fail($sformatf("%s: irq low with DONE 1 and IRQ_ENABLE set", trial));
    end
    read_report_words(words);
    for (int word = 0; word < 5; word++) begin
      if (words[word] !== reference[word] || (word < stream_words.size() && words[word] !== stream_words[word])) begin
        wrong_count++;
        break;
      end
    end
    for (int word = 0; word < 5; word++) begin
      if (words[word] !== reference[word]) begin
        fail($sformatf("%s: REPORT W%0d %016h, the report was %016h", trial, word, words[word], reference[word]));
      end
      if (word < stream_words.size() && words[word] !== stream_words[word]) begin
        fail($sformatf("%s: REPORT W%0d %016h, the stream sent %016h", trial, word, words[word],
                       stream_words[word]));
      end
    end
  endtask

  // Fault 1, short occasion
  // Two failing occasions come first, so the report under test carries occasion number 2. The core reset falls
  // the given count of core edges after the edge that took the beat, or never with offset -1.
  localparam int WARM_OCCASIONS = 2;
  localparam int OFFSET_LAST = 40;

  task automatic short_report_trial(input int phase, input int offset, output logic [63:0] words [5]);
    string trial;
    trial = $sformatf("phase %0.2f ns, offset %0d", fab_phase(phase), offset);
    episode = "report reset, short occasion";
    restart_clocks(fab_phase(phase));
    write_plan(ENABLE | IRQ_ENABLE);
    for (int number = 0; number < WARM_OCCASIONS; number++) begin
      bad_hop_occasion(number, $sformatf("%s, occasion %0d", trial, number));
    end
    wait_ready(400, trial);
    stream_words.delete();
    send_beat(32'h0000_0001, 2'(HOP_COUNT - 1), 1'b1, 400, trial);
    if (offset >= 0) begin
      core_reset_after(last_take_edge + offset, 12 + offset % 5);
    end
    repeat (QUIET_CYCLES) @(negedge clk_fab);
    for (int word = 0; word < 5; word++) begin
      words[word] = word < stream_words.size() ? stream_words[word] : 'x;
    end
  endtask

  task automatic test_report_reset();
    logic [63:0] reference [5];
    logic [63:0] words [5];
    logic [63:0] expected_w0;
    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      // take the report with no reset
      short_report_trial(phase, -1, reference);
      judge_report(reference, $sformatf("phase %0.2f ns, no reset", fab_phase(phase)));
      expected_w0 = {16'h0, 8'(WARM_OCCASIONS), 4'h0, BAD_HOP, 32'h0};
      if (stream_words.size() != 8 || reference[0] !== expected_w0) begin
        abort_run($sformatf("no reset: %0d words sent, W0 %016h, expected 8 words and W0 %016h",
                            stream_words.size(), reference[0], expected_w0));
      end
      copied_count = 0;
      dropped_count = 0;
      wrong_count = 0;

      // sweep the core reset
      for (int offset = 0; offset <= OFFSET_LAST; offset++) begin
        short_report_trial(phase, offset, words);
        judge_report(reference, $sformatf("phase %0.2f ns, reset %0d core edges after the beat",
                                          fab_phase(phase), offset));
      end
      $display("short occasion, phase %0.2f ns: offsets 0 to %0d, DONE 0 at %0d, report copied at %0d, %0d of them wrong",
               fab_phase(phase), OFFSET_LAST, dropped_count, copied_count, wrong_count);
      if (copied_count == 0) begin
        fail($sformatf("phase %0.2f ns: no offset took the report, so the sweep missed the capture",
                       fab_phase(phase)));
      end
      if (dropped_count == 0) begin
        fail($sformatf("phase %0.2f ns: no offset dropped the report, so the sweep began too late",
                       fab_phase(phase)));
      end
    end
  endtask

  // Fault 1, full occasion of the case with the impulse response off. The core reset falls the given count of core
  // edges after the edge that sent W0 in the trial with no reset, which every trial from the same restart repeats.
  localparam int FULL_PHASE_STEP = 4;
  localparam int FULL_OFFSET_FIRST = -32;
  localparam int FULL_OFFSET_LAST = 8;
  localparam int NO_RESET = -1000;

  int full_w0_edge = 0;

  task automatic full_report_trial(input int phase, input int offset, output logic [63:0] words [5]);
    int start;
    episode = "report reset, full occasion";
    restart_clocks(fab_phase(phase));
    for (int index = 0; index < config_count; index++) begin
      write_okay(config_words[2 * index][11:0], config_words[2 * index + 1]);
    end
    write_okay(OUTPUT, 32'h0);
    write_okay(CTRL, ENABLE | IRQ_ENABLE);
    read_expect(STATUS, PLAN_ERROR, 32'h0, "plan of the case");
    stream_words.delete();
    w0_edge = -1;
    feed_base = beats_taken;
    feed_on = 1'b1;
    start = core_edges;
    if (offset == NO_RESET) begin
      while (w0_edge < 0) begin
        @(posedge clk_core);
        if (core_edges - start > 4 * REPORT_LIMIT) begin
          abort_run("no report word on the stream");
        end
      end
      full_w0_edge = w0_edge - restart_edge;
    end else begin
      core_reset_after(restart_edge + full_w0_edge + offset, 12 + (offset - FULL_OFFSET_FIRST) % 5);
      if (w0_edge >= 0 && w0_edge - restart_edge != full_w0_edge) begin
        fail($sformatf("W0 sent at clk_core edge %0d of the restart, and at %0d with no reset", w0_edge - restart_edge,
                       full_w0_edge));
      end
    end
    feed_on = 1'b0;
    s_axis_tvalid = 1'b0;
    repeat (QUIET_CYCLES) @(negedge clk_fab);
    for (int word = 0; word < 5; word++) begin
      words[word] = word < stream_words.size() ? stream_words[word] : 'x;
    end
  endtask

  task automatic test_report_reset_full();
    logic [63:0] reference [5];
    logic [63:0] words [5];
    load_case();
    for (int phase = 0; phase < PHASE_COUNT; phase += FULL_PHASE_STEP) begin
      full_report_trial(phase, NO_RESET, reference);
      judge_report(reference, $sformatf("phase %0.2f ns, no reset", fab_phase(phase)));
      if (stream_words.size() != 8 || reference[0][35:32] !== 4'h0) begin
        abort_run($sformatf("no reset: %0d words sent, W0 %016h, expected 8 words and status FOUND",
                            stream_words.size(), reference[0]));
      end
      copied_count = 0;
      dropped_count = 0;
      wrong_count = 0;
      for (int offset = FULL_OFFSET_FIRST; offset <= FULL_OFFSET_LAST; offset++) begin
        full_report_trial(phase, offset, words);
        judge_report(reference, $sformatf("phase %0.2f ns, reset %0d core edges after W0", fab_phase(phase),
                                          offset));
      end
      $display("full occasion, phase %0.2f ns: offsets %0d to %0d, DONE 0 at %0d, report copied at %0d, %0d of them wrong",
               fab_phase(phase), FULL_OFFSET_FIRST, FULL_OFFSET_LAST, dropped_count, copied_count, wrong_count);
      if (copied_count == 0) begin
        fail($sformatf("phase %0.2f ns: no offset took the report, so the sweep missed the capture",
                       fab_phase(phase)));
      end
      if (dropped_count == 0) begin
        fail($sformatf("phase %0.2f ns: no offset dropped the report, so the sweep began too late",
                       fab_phase(phase)));
      end
    end
  endtask

  // Fault 2
  // Each episode starts from a restart with one failing occasion sent and its report taken, so the core waits for
  // the first beat of occasion 1 with s_axis_tready high.
  task automatic waiting_core(input int phase, input string name);
    episode = $sformatf("%s, phase %0.2f ns", name, fab_phase(phase));
    restart_clocks(fab_phase(phase));
    write_plan(ENABLE | IRQ_ENABLE);
    bad_hop_occasion(0, "first occasion");
    wait_ready(400, "waiting for the first beat");
    repeat (20) @(negedge clk_core);
    if (s_axis_tready !== 1'b1) begin
      fail("s_axis_tready fell with no input and ENABLE set");
    end
  endtask

  int beats_at_drop = 0;

  // s_axis_tready low, a configuration write taken with no input, no report, and occasion 1 next
  task automatic after_drop(input logic [31:0] control);
    logic [31:0] data;
    if (s_axis_tready !== 1'b0) begin
      fail("s_axis_tready high with IDLE at 1");
    end
    write_okay(HOPS, HOP_COUNT);
    repeat (QUIET_CYCLES) @(negedge clk_fab);
    read_expect(EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT after the drop");
    if (beats_taken != beats_at_drop) begin
      fail("a beat was taken with no occasion");
    end
    write_okay(CTRL, control | ENABLE);
    read_expect(STATUS, PLAN_ERROR, 32'h0, "plan again");
    bad_hop_occasion(1, "occasion after the drop");
  endtask

  // figures over the phases
  int idle_between_min = 1000;
  int idle_between_max = -1;
  int idle_waiting_min = 1000;
  int idle_waiting_max = -1;
  int ready_fab_reset_min = 1000;
  int ready_fab_reset_max = -1;

  task automatic note_figure(input int value, inout int low, inout int high);
    if (value < low) begin
      low = value;
    end
    if (value > high) begin
      high = value;
    end
  endtask

  // ENABLE cleared by a write of the given control word
  task automatic enable_cleared(input int phase, input logic [31:0] control);
    int write_edge;
    int cycles;
    waiting_core(phase, $sformatf("CTRL written %0d", control));
    beats_at_drop = beats_taken;
    write_and_watch_idle(CTRL, control, IDLE_LIMIT, write_edge, cycles);
    if (cycles < 0) begin
      fail($sformatf("IDLE still 0 %0d clk_fab cycles after the write, s_axis_tready %b", IDLE_LIMIT,
                     s_axis_tready));
      wait_idle(400, "IDLE long after the write", cycles);
      return;
    end
    note_figure(cycles, idle_waiting_min, idle_waiting_max);
    $display("%s: IDLE read 1 %0d clk_fab cycles after the write", episode, cycles);
    after_drop(control);
  endtask

  // ENABLE written 1 and back to 0 from IDLE, one clk_fab cycle apart
  task automatic short_pulse(input int phase);
    int write_edge;
    int cycles;
    bit ready_seen;
    waiting_core(phase, "short ENABLE pulse");
    write_and_watch_idle(CTRL, IRQ_ENABLE, IDLE_LIMIT, write_edge, cycles);
    if (cycles < 0) begin
      fail("IDLE still 0 before the pulse");
      return;
    end
    beats_at_drop = beats_taken;
    @(negedge clk_fab);
    bus_address(CTRL, 1'b1);
    @(negedge clk_fab);
    ahb_hwdata = ENABLE | IRQ_ENABLE;
    bus_address(CTRL, 1'b1);
    @(negedge clk_fab);
    ahb_hwdata = IRQ_ENABLE;
    bus_idle();
    @(negedge clk_fab);
    ready_seen = 1'b0;
    fork
      begin
        repeat (40) begin
          @(negedge clk_core);
          ready_seen |= s_axis_tready === 1'b1;
        end
      end
      begin
        wait_idle(PULSE_IDLE_LIMIT, "IDLE after the pulse", cycles);
      end
    join
    $display("%s: IDLE read 1 within %0d clk_fab cycles of the pulse, s_axis_tready %s", episode, cycles,
             ready_seen ? "rose and fell" : "stayed low");
    if (cycles < 0) begin
      return;
    end
    after_drop(IRQ_ENABLE);
  endtask

  // rst_fab_n low for the given count of clk_fab edges
  task automatic fab_reset(input int phase, input int cycles);
    int ready_edge;
    int idle_cycles;
    waiting_core(phase, $sformatf("fabric reset of %0d cycles", cycles));
    beats_at_drop = beats_taken;
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    @(posedge clk_fab);
    ready_edge = -1;
    fork
      begin
        for (int count = 1; count <= 40; count++) begin
          @(posedge clk_core);
          @(negedge clk_core);
          if (s_axis_tready === 1'b0) begin
            ready_edge = count;
            break;
          end
        end
      end
      begin
        repeat (cycles) @(negedge clk_fab);
        rst_fab_n = 1'b1;
      end
    join
    if (ready_edge < 0) begin
      fail("s_axis_tready still high 40 clk_core edges after the first edge with rst_fab_n low");
    end else begin
      note_figure(ready_edge, ready_fab_reset_min, ready_fab_reset_max);
      $display("%s: s_axis_tready low after clk_core edge %0d from the first edge with rst_fab_n low", episode,
               ready_edge);
    end
    wait_idle(RELEASE_IDLE_LIMIT, "IDLE after the release", idle_cycles);
    if (idle_cycles < 0) begin
      return;
    end
    $display("%s: IDLE read 1 within %0d clk_fab cycles of the release", episode, idle_cycles);
    write_plan(IRQ_ENABLE);
    after_drop(IRQ_ENABLE);
  endtask

  // CTRL written 2 at a delay after W0 of an occasion, counted in clk_fab cycles. The state of the core at the
  // edge at which the write takes effect is judged from the ports: busy while the output is still being sent,
  // between occasions once the last word is sent and until s_axis_tready rises again, and waiting after that.
  task automatic between_trial(input int phase, input int delay);
    int write_edge;
    int cycles;
    string state;
    episode = $sformatf("CTRL written 2 after W0, phase %0.2f ns, delay %0d", fab_phase(phase), delay);
    restart_clocks(fab_phase(phase));
    write_plan(ENABLE | IRQ_ENABLE);
    wait_ready(400, episode);
    stream_words.delete();
    send_beat(32'h0000_0001, 2'(HOP_COUNT - 1), 1'b1, 400, episode);
    while (stream_words.size() == 0) begin
      @(negedge clk_core);
    end
    repeat (delay) @(negedge clk_fab);
    fork
      write_and_watch_idle(CTRL, IRQ_ENABLE, PULSE_IDLE_LIMIT, write_edge, cycles);
      begin
        // the write's data phase ends at the second rising edge from here
        @(posedge clk_fab);
        @(posedge clk_fab);
        if (stream_words.size() < 8) begin
          state = "busy";
        end else if (s_axis_tready !== 1'b1) begin
          state = "between occasions";
        end else begin
          state = "waiting";
        end
      end
    join
    if (cycles < 0) begin
      fail($sformatf("core %s: IDLE still 0 %0d cycles after the write", state, PULSE_IDLE_LIMIT));
      return;
    end
    if (state == "between occasions") begin
      note_figure(cycles, idle_between_min, idle_between_max);
    end else if (state == "waiting") begin
      note_figure(cycles, idle_waiting_min, idle_waiting_max);
    end
    $display("%s: core %s, IDLE read 1 %0d clk_fab cycles after the write", episode, state, cycles);
  endtask

  task automatic report_figure(input string what, input int low, input int high, input bit fabric_cycles);
    if (high < 0) begin
      fail($sformatf("no trial measured %s", what));
    end else if (fabric_cycles) begin
      $display("figure: %s %0d to %0d clk_fab cycles (%0.1f to %0.1f ns)", what, low, high, low * FAB_PERIOD_NS,
               high * FAB_PERIOD_NS);
    end else begin
      $display("figure: %s %0d to %0d from the first clk_fab edge with rst_fab_n low", what, low, high);
    end
  endtask

  task automatic test_drop();
    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      enable_cleared(phase, 32'h0);
      enable_cleared(phase, IRQ_ENABLE);
      short_pulse(phase);
      fab_reset(phase, 8 + phase);
      for (int delay = 0; delay < 6; delay++) begin
        between_trial(phase, delay);
      end
    end
    report_figure("ENABLE written 0, core waiting for the first beat: IDLE read 1 after", idle_waiting_min,
                  idle_waiting_max, 1);
    report_figure("ENABLE written 0, core between occasions: IDLE read 1 after", idle_between_min, idle_between_max, 1);
    report_figure("fabric reset: s_axis_tready low and no beat taken after clk_core edge", ready_fab_reset_min,
                  ready_fab_reset_max, 0);
  endtask

  // A beat offered at a clk_core offset from the edge at which ENABLE is cleared: either it is taken and the
  // occasion goes on to its report with ENABLE at 0, or it is never taken and IDLE returns.
  localparam int EDGE_OFFSET_FIRST = -4;
  localparam int EDGE_OFFSET_LAST = 10;

  int taken_count = 0;
  int left_count = 0;

  // Send the rest of hop 0 and then one beat of hop 1 with tlast, which fails the occasion with BAD_LENGTH alone.
  task automatic rest_of_occasion();
    for (int beat = 1; beat < 4; beat++) begin
      send_beat(32'(beat + 1), 2'd0, beat == 3, 400, "rest of hop 0");
    end
    send_beat(32'h0000_0010, 2'(HOP_COUNT - 1), 1'b1, 400, "short hop 1");
  endtask

  task automatic beat_at_drop(input int phase, input int offset);
    int write_edge;
    int cycles;
    int taken;
    real effect_time;
    waiting_core(phase, $sformatf("beat at the drop, offset %0d", offset));
    taken = beats_taken;

    // the write's data phase ends at the second rising edge after the falling edge that starts it
    @(negedge clk_fab);
    effect_time = $realtime + 1.5 * FAB_PERIOD_NS;
    fork
      begin
        bus_address(CTRL, 1'b1);
        @(negedge clk_fab);
        ahb_hwdata = IRQ_ENABLE;
        bus_idle();
        @(negedge clk_fab);
        write_edge = fab_edges;
      end
      begin
        #(effect_time + offset * core_period_ns - $realtime);
        offer_beat(32'h0000_0001, 2'd0, 1'b0);
      end
    join
    repeat (40) @(negedge clk_core);

    if (beats_taken > taken) begin
      taken_count++;
      s_axis_tvalid = 1'b0;
      rest_of_occasion();
      take_report(1, BAD_LENGTH, "occasion whose first beat was taken at the drop");
      wait_idle(400, "IDLE after the report", cycles);
      write_okay(HOPS, HOP_COUNT);
      $display("%s: beat taken at clk_core edge %0d, report of occasion 1 made", episode, last_take_edge);
    end else begin
      left_count++;
      if (s_axis_tready !== 1'b0) begin
        fail("beat not taken, with s_axis_tready high");
      end
      wait_idle(IDLE_LIMIT, "IDLE with the beat left waiting", cycles);
      beats_at_drop = beats_taken;
      write_okay(HOPS, HOP_COUNT);
      repeat (QUIET_CYCLES) @(negedge clk_fab);
      read_expect(EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT with the beat left waiting");
      if (beats_taken != beats_at_drop) begin
        fail("the waiting beat was taken with ENABLE at 0");
      end
      write_okay(CTRL, ENABLE | IRQ_ENABLE);
      wait_ready(400, "after ENABLE set again");
      while (beats_taken == taken) begin
        @(negedge clk_core);
      end
      s_axis_tvalid = 1'b0;
      rest_of_occasion();
      take_report(1, BAD_LENGTH, "occasion of the waiting beat");
      $display("%s: beat left waiting, IDLE read 1, then occasion 1 took it", episode);
    end
  endtask

  task automatic test_drop_edge();
    for (int phase = 0; phase < PHASE_COUNT; phase++) begin
      for (int offset = EDGE_OFFSET_FIRST; offset <= EDGE_OFFSET_LAST; offset++) begin
        beat_at_drop(phase, offset);
      end
    end
    $display("beat at the drop: offsets %0d to %0d at %0d phases, taken %0d, left waiting %0d", EDGE_OFFSET_FIRST,
             EDGE_OFFSET_LAST, PHASE_COUNT, taken_count, left_count);
    if (taken_count == 0 || left_count == 0) begin
      fail("the sweep did not cross the drop edge");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_core period %0.4f ns", test_name, core_period_ns);
    power_up();
    case (test_name)
      "report_reset": test_report_reset();
      "report_reset_full": test_report_reset_full();
      "drop": test_drop();
      "drop_edge": test_drop_edge();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
