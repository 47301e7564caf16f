// PRS engine testbench
`timescale 1ns / 1ps

module prs_engine_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] EVENT = 12'h008;
  localparam logic [11:0] HOPS = 12'h010;
  localparam logic [11:0] GAIN = 12'h014;
  localparam logic [11:0] NOISE = 12'h018;
  localparam logic [11:0] K_NOISE = 12'h01C;
  localparam logic [11:0] K_PEAK = 12'h020;
  localparam logic [11:0] OUTPUT = 12'h024;
  localparam logic [11:0] HOP_START = 12'h040;
  localparam logic [11:0] HOP_LENGTH = 12'h044;
  localparam logic [11:0] REPORT = 12'h100;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] CORE_RESET = 32'h2;
  localparam logic [31:0] PLAN_ERROR = 32'h4;
  localparam logic [31:0] DONE = 32'h1;
  localparam logic [31:0] OVERRUN = 32'h2;

  // case storage
  localparam int INPUT_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int CONFIG_DEPTH = 256;
  localparam int OCCASION_DEPTH = 256;

  // waits, in core cycles unless named otherwise
  localparam int QUIET_LIMIT = 60000;
  localparam int IDLE_LIMIT_FAB = 40000;
  localparam real WATCHDOG_NS = 6.0e5;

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

  // the bench is the only master, so HREADY is the slave's own
  assign ahb_hready = ahb_hreadyout;

  prs_engine dut (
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
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core clock period %0.4f ns", core_period_ns);
    end
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // The fabric clock starts at an odd offset so that its edges drift across the core clock.
  initial begin
    #(FAB_PHASE_NS);
    forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
  end

  // results
  int error_count = 0;
  string test_name = "workload";
  int seed = 1;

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

  // random numbers that every simulator draws alike
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] input_random = 32'h2545_F491;
  logic [31:0] output_random = 32'h9E37_79B9;
  logic [31:0] main_random = 32'h6A09_E667;

  function automatic int main_draw(input int range);
    main_random = xorshift(main_random);
    return int'(main_random % range);
  endfunction

  // case data
  logic [35:0] input_beats [INPUT_DEPTH];
  logic [67:0] expect_words [EXPECT_DEPTH];
  logic [31:0] config_words [CONFIG_DEPTH];
  int input_count;
  int expect_count;
  int config_count;
  int occasion_count;
  int input_occasion_end [OCCASION_DEPTH];
  int expect_occasion_start [OCCASION_DEPTH + 1];
  int hop_count;
  int hop_starts [4];
  int hop_lengths [4];
  string case_name;

  task automatic load_case(input string name);
    string folder;
    int input_occasions;
    folder = {"tests/cases/", name, "/"};
    case_name = name;

    // mark unused entries so the ends can be found
    for (int index = 0; index < INPUT_DEPTH; index++) begin
      input_beats[index] = 36'h1_0000_0000;
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_words[index] = {4'hF, 64'h0};
    end
    for (int index = 0; index < CONFIG_DEPTH; index++) begin
      config_words[index] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "input.hex"}, input_beats);
    $readmemh({folder, "expect.hex"}, expect_words);

    // count configuration writes and find the hop count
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

    // split the input into occasions at the last hop's tlast
    input_count = 0;
    input_occasions = 0;
    while (input_count < INPUT_DEPTH && input_beats[input_count][32] == 1'b0) begin
      if (input_beats[input_count][35] && int'(input_beats[input_count][34:33]) == hop_count - 1) begin
        if (input_occasions < OCCASION_DEPTH) begin
          input_occasion_end[input_occasions] = input_count + 1;
        end
        input_occasions++;
      end
      input_count++;
    end

    // split the expected output into occasions at tlast
    expect_count = 0;
    occasion_count = 0;
    expect_occasion_start[0] = 0;
    while (expect_count < EXPECT_DEPTH && expect_words[expect_count][67:65] == 3'b000) begin
      if (expect_words[expect_count][64] && occasion_count < OCCASION_DEPTH) begin
        occasion_count++;
        expect_occasion_start[occasion_count] = expect_count + 1;
      end
      expect_count++;
    end

    $display("case %s: %0d register writes, %0d beats, %0d words, %0d occasions", name, config_count, input_count,
             expect_count, occasion_count);
    if (input_occasions != occasion_count || occasion_count == 0 || occasion_count >= OCCASION_DEPTH) begin
      abort_run($sformatf("case %s: %0d input occasions against %0d expected", name, input_occasions,
                          occasion_count));
    end
  endtask

  // AHB-Lite master
  //
  // Every bench signal changes at a falling edge of its clock and every design output is sampled there, so that
  // no run depends on the order of events at a rising edge.
  localparam int AHB_MAX = 64;
  logic [11:0] transfer_address [AHB_MAX];
  logic transfer_write [AHB_MAX];
  logic [2:0] transfer_size [AHB_MAX];
  logic [31:0] transfer_wdata [AHB_MAX];
  logic [31:0] transfer_rdata [AHB_MAX];
  logic transfer_error [AHB_MAX];
  int transfer_count = 0;
  bit ahb_busy = 1'b0;

  task automatic ahb_clear();
    transfer_count = 0;
  endtask

  task automatic ahb_add(input logic [11:0] address, input logic write, input logic [2:0] size,
                         input logic [31:0] data);
    transfer_address[transfer_count] = address;
    transfer_write[transfer_count] = write;
    transfer_size[transfer_count] = size;
    transfer_wdata[transfer_count] = data;
    transfer_rdata[transfer_count] = 'x;
    transfer_error[transfer_count] = 1'bx;
    transfer_count++;
  endtask

  task automatic ahb_add_write(input logic [11:0] address, input logic [31:0] data);
    ahb_add(address, 1'b1, 3'd2, data);
  endtask

  task automatic ahb_add_read(input logic [11:0] address);
    ahb_add(address, 1'b0, 3'd2, 32'h0);
  endtask

  // run the listed transfers back to back, with no idle cycle between them
  task automatic ahb_run();
    int address_slot;
    int data_slot;
    int next;
    int wait_cycles;
    logic ready_seen;
    logic resp_seen;
    logic [31:0] rdata_seen;

    if (ahb_busy) begin
      abort_run("two processes use the AHB master at once");
    end
    ahb_busy = 1'b1;
    address_slot = -1;
    data_slot = -1;
    next = 0;
    wait_cycles = 0;
    ready_seen = 1'b1;
    resp_seen = 1'b0;
    rdata_seen = '0;

    while (next < transfer_count || address_slot >= 0 || data_slot >= 0) begin
      @(negedge clk_fab);

      // the edge just passed ended a data phase and took an address if HREADY was high before it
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
          ahb_hsize = transfer_size[next];
          address_slot = next;
          next++;
        end else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
          ahb_hsize = 3'd2;
          address_slot = -1;
        end
      end else begin
        wait_cycles++;
        if (wait_cycles > 16) begin
          abort_run($sformatf("HREADY low for %0d cycles at address %03h", wait_cycles,
                              transfer_address[data_slot]));
        end
      end

      ready_seen = ahb_hreadyout;
      resp_seen = ahb_hresp;
      rdata_seen = ahb_hrdata;
      if ($isunknown(ready_seen) || (ready_seen && data_slot >= 0 && $isunknown(resp_seen))) begin
        fail("HREADYOUT or HRESP unknown");
      end
    end
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    ahb_clear();
    ahb_add_write(address, data);
    ahb_run();
    error = transfer_error[0];
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    ahb_clear();
    ahb_add_read(address);
    ahb_run();
    data = transfer_rdata[0];
    error = transfer_error[0];
  endtask

  // write and expect OKAY
  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic error;
    ahb_write(address, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write %08h to %03h: response %b, expected OKAY", data, address, error));
    end
  endtask

  // write and expect ERROR
  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    logic error;
    ahb_write(address, data, error);
    if (error !== 1'b1) begin
      fail($sformatf("write %08h to %03h (%s): response %b, expected ERROR", data, address, why, error));
    end
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_read(address, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read %03h: response %b, expected OKAY", address, error));
    end
  endtask

  // read and compare the bits under a mask
  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read_okay(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, address, data, value, mask));
    end
  endtask

  // check one transfer of the last list
  task automatic check_transfer(input int index, input logic error, input logic [31:0] mask,
                                input logic [31:0] value, input string what);
    if (transfer_error[index] !== error) begin
      fail($sformatf("%s: transfer %0d to %03h gave response %b, expected %b", what, index,
                     transfer_address[index], transfer_error[index], error));
    end else if (!error && !transfer_write[index] && (transfer_rdata[index] & mask) !== (value & mask)) begin
      fail($sformatf("%s: read %03h gave %08h, expected %08h under mask %08h", what, transfer_address[index],
                     transfer_rdata[index], value, mask));
    end
  endtask

  task automatic wait_fab(input int cycles);
    repeat (cycles) @(negedge clk_fab);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // wait until a STATUS bit reads the given value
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

  // Follow the stream rules of the interface to find each occasion's first failing beat. From that beat on, every
  // beat is discarded, so the input must not stall. Only a read-modify-write stalls the input, and one started by
  // any of the three beats before the failing beat may still run, so such a failure is not checked.
  int rule_hop = 0;
  int rule_tone = 0;
  bit rule_failed = 1'b0;
  bit [2:0] rule_lone = '0;
  bit discard_watch = 1'b0;
  int discard_checked = 0;
  int failures_seen = 0;

  function automatic bit in_copy(input int hop, input int grid);
    return hop > 0 && grid >= hop_starts[hop - 1] && grid < hop_starts[hop - 1] + hop_lengths[hop - 1];
  endfunction

  // a tone that shares no write with its partner index needs a read-modify-write
  function automatic bit written_alone(input int hop, input int tone);
    int grid;
    grid = hop_starts[hop] + tone;
    if (grid % 2 == 0) begin
      return tone == hop_lengths[hop] - 1 || in_copy(hop, grid) != in_copy(hop, grid + 1);
    end
    return tone == 0 || in_copy(hop, grid - 1) != in_copy(hop, grid);
  endfunction

  task automatic rule_restart();
    rule_hop = 0;
    rule_tone = 0;
    rule_failed = 1'b0;
    rule_lone = '0;
    discard_watch = 1'b0;
  endtask

  task automatic follow_beat(input logic [1:0] tid, input logic tlast);
    bit closing;
    closing = tlast && int'(tid) == hop_count - 1;
    if (rule_failed) begin
      if (closing) begin
        rule_restart();
      end
    end else if (int'(tid) != rule_hop || tlast != (rule_tone == hop_lengths[rule_hop] - 1)) begin
      failures_seen++;
      if (closing) begin
        rule_restart();
      end else begin
        rule_failed = 1'b1;
        discard_watch = (rule_lone == '0);
      end
    end else begin
      rule_lone = {rule_lone[1:0], written_alone(rule_hop, rule_tone)};
      rule_tone++;
      if (rule_tone == hop_lengths[rule_hop]) begin
        rule_tone = 0;
        rule_hop++;
        if (rule_hop == hop_count) begin
          rule_restart();
        end
      end
    end
  endtask

  // input stream driver
  int feed_next = 0;
  int feed_end = 0;
  bit feed_on = 1'b0;
  bit feed_gaps = 1'b0;
  int gap_left = 0;
  bit beat_pending = 1'b0;
  longint core_cycle = 0;
  longint last_beat_cycle = 0;
  longint first_beat_cycle = 0;
  int beats_taken = 0;
  bit armed = 1'b0;
  bit expect_quiet = 1'b0;
  int quiet_cycles = 0;

  always @(negedge clk_core) begin
    core_cycle++;

    // the edge just passed took the beat if tready was high with it
    if (beat_pending) begin
      follow_beat(input_beats[feed_next][34:33], input_beats[feed_next][35]);
      beat_pending = 1'b0;
      feed_next++;
      beats_taken++;
      last_beat_cycle = core_cycle;
      if (beats_taken == 1) begin
        first_beat_cycle = core_cycle;
      end
      quiet_cycles = 0;
      s_axis_tvalid = 1'b0;
    end

    // present the next beat, or keep the one not yet taken
    if (!feed_on || feed_next >= feed_end) begin
      s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid) begin
      if (feed_gaps && gap_left == 0) begin
        input_random = xorshift(input_random);
        if (input_random[5:0] == 6'd0) begin
          gap_left = 40 + int'(input_random[16:8]);
        end else if (input_random[7:6] == 2'd0) begin
          gap_left = 1 + int'(input_random[10:8]);
        end
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        s_axis_tdata = input_beats[feed_next][31:0];
        s_axis_tid = input_beats[feed_next][34:33];
        s_axis_tlast = input_beats[feed_next][35];
        s_axis_tvalid = 1'b1;
      end
    end

    if (armed && $isunknown(s_axis_tready)) begin
      fail("s_axis_tready unknown");
    end

    // restart the rules in core reset, and past a failing beat expect tready high for every offered beat
    if (!rst_core_n) begin
      rule_restart();
    end else if (discard_watch && s_axis_tvalid) begin
      discard_checked++;
      if (s_axis_tready !== 1'b1) begin
        fail($sformatf("input stalled at beat %0d while a failed occasion's beats are discarded", feed_next));
        discard_watch = 1'b0;
      end
    end
    beat_pending = s_axis_tvalid && (s_axis_tready === 1'b1);
  end

  // output stream monitor
  int expect_next = 0;
  int expect_end = 0;
  bit ready_random = 1'b0;
  int words_seen = 0;
  logic [15:0] transform_cycles_max = '0;
  bit held_valid = 1'b0;
  logic [64:0] held_word;
  longint last_word_cycle = 0;
  longint first_word_cycle = 0;
  int stall_left = 0;

  always @(negedge clk_core) begin
    logic ready;

    // choose tready for the next edge
    if (!ready_random) begin
      ready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else begin
      output_random = xorshift(output_random);
      if (output_random[6:0] == 7'd0) begin
        stall_left = 20 + int'(output_random[15:8]);
        ready = 1'b0;
      end else begin
        ready = output_random[9];
      end
    end
    m_axis_tready = ready;

    if (armed) begin
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid unknown");
      end

      // a word offered and not taken stays until it is taken
      if (held_valid && rst_core_n) begin
        if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== held_word) begin
          fail($sformatf("output word %0d withdrawn or changed before it was taken", expect_next));
        end
      end

      if (m_axis_tvalid === 1'b1 && ready) begin
        quiet_cycles = 0;
        words_seen++;
        last_word_cycle = core_cycle;
        if (expect_next >= expect_end) begin
          fail($sformatf("unexpected output word %017h", {m_axis_tlast, m_axis_tdata}));
        end else begin
          if ({m_axis_tlast, m_axis_tdata} !== expect_words[expect_next][64:0]) begin
            fail($sformatf("case %s output word %0d: got %017h, expected %017h", case_name, expect_next,
                           {m_axis_tlast, m_axis_tdata}, expect_words[expect_next][64:0]));
          end
          if (expect_next == 0 || expect_words[expect_next - 1][64]) begin
            if (expect_next == 0) begin
              first_word_cycle = core_cycle;
            end
            if (m_axis_tdata[63:48] > transform_cycles_max) begin
              transform_cycles_max = m_axis_tdata[63:48];
            end
          end
          expect_next++;
        end
      end
      held_valid = (m_axis_tvalid === 1'b1) && !ready;
      held_word = {m_axis_tlast, m_axis_tdata};
    end

    // stop a run in which neither stream moves for too long
    if (expect_quiet) begin
      quiet_cycles++;
      if (quiet_cycles > QUIET_LIMIT) begin
        abort_run($sformatf("no stream transfer for %0d cycles (word %0d of %0d, beat %0d of %0d)", QUIET_LIMIT,
                            expect_next, expect_end, feed_next, feed_end));
      end
    end else begin
      quiet_cycles = 0;
    end
  end

  // interrupt stays known once armed, and the scan outputs stay low with scan_en low
  always @(negedge clk_fab) begin
    if (armed && $isunknown(irq)) begin
      fail("irq unknown");
    end
    if (armed && scan_out !== 12'h000) begin
      fail($sformatf("scan_out %03h with scan_en low", scan_out));
    end
  end

  // reports
  int report_next = 0;
  int report_end = 0;
  bit stop_at_end = 1'b0;

  // read REPORT[0..15] in one burst and compare them with the expected words of an occasion
  task automatic check_report_registers(input int occasion, input string what);
    logic [63:0] expected;
    ahb_clear();
    for (int index = 0; index < 16; index++) begin
      ahb_add_read(REPORT + 12'(4 * index));
    end
    ahb_run();
    for (int index = 0; index < 16; index++) begin
      expected = expect_words[expect_occasion_start[occasion] + index / 2][63:0];
      check_transfer(index, 1'b0, 32'hFFFF_FFFF, (index % 2 == 1) ? expected[63:32] : expected[31:0],
                     $sformatf("%s REPORT[%0d] of occasion %0d", what, index, occasion));
    end
  endtask

  // take one report after DONE: check it, clear DONE and see irq fall
  task automatic take_report();
    logic [31:0] event_bits;
    read_okay(EVENT, event_bits);
    if (event_bits[0] !== 1'b1) begin
      fail($sformatf("irq high with EVENT %08h", event_bits));
    end
    if (event_bits[1] !== 1'b0) begin
      fail($sformatf("OVERRUN set at report %0d", report_next));
    end
    if (report_next >= report_end) begin
      fail($sformatf("DONE for report %0d, only %0d expected", report_next, report_end));
    end else begin
      check_report_registers(report_next, case_name);
    end
    report_next++;

    // clear DONE and read EVENT back at once
    ahb_clear();
    ahb_add_write(EVENT, DONE);
    ahb_add_read(EVENT);
    ahb_run();
    check_transfer(0, 1'b0, 32'h0, 32'h0, "EVENT clear");
    check_transfer(1, 1'b0, DONE, 32'h0, "EVENT after clear");
    wait_fab(3);
    if (irq !== 1'b0) begin
      fail("irq still high three cycles after DONE was cleared");
    end
  endtask

  // serve DONE until every word and report of the loaded range has arrived
  task automatic serve_until_complete(input bit irq_enabled, input string what);
    logic [31:0] event_bits;
    expect_quiet = 1'b1;
    quiet_cycles = 0;
    while (report_next < report_end || expect_next < expect_end || (feed_on && feed_next < feed_end)) begin

      // Clear ENABLE once the last beat is in, as software does, so that the core goes idle after the occasion
      // instead of waiting in the ingest of another.
      if (stop_at_end && feed_on && feed_next >= feed_end) begin
        stop_at_end = 1'b0;
        write_okay(CTRL, irq_enabled ? IRQ_ENABLE : 32'h0);
      end
      if (irq_enabled) begin
        @(negedge clk_fab);
        if (irq === 1'b1) begin
          take_report();
        end
      end else begin
        wait_fab(8);
        read_okay(EVENT, event_bits);
        if (event_bits[0] === 1'b1) begin
          if (irq !== 1'b0) begin
            fail("irq high with IRQ_ENABLE clear");
          end
          take_report();
        end
      end
    end
    expect_quiet = 1'b0;

    // nothing more may follow
    wait_core(300);
    if (irq !== 1'b0) begin
      fail($sformatf("%s: irq high after the last report", what));
    end
    read_expect(EVENT, DONE | OVERRUN, 32'h0, $sformatf("%s: EVENT after the last report", what));
    $display("%s: %0d words and %0d reports checked at %0t", what, expect_next, report_next, $time);
  endtask

  // write the case's registers, with ENABLE clear and the core idle
  task automatic apply_config();
    for (int index = 0; index < config_count; index++) begin
      write_okay(config_words[2 * index][11:0], config_words[2 * index + 1]);
    end
  endtask

  task automatic enable_core(input logic [31:0] control);
    write_okay(CTRL, control);
    read_expect(CTRL, 32'h3, control, "CTRL after enable");
    read_expect(STATUS, PLAN_ERROR, 32'h0, "PLAN_ERROR after a valid plan");
  endtask

  // start the whole loaded case on both streams
  task automatic expect_case();
    feed_next = 0;
    feed_end = input_count;
    expect_next = 0;
    expect_end = expect_count;
    report_next = 0;
    report_end = occasion_count;
    beats_taken = 0;
    feed_on = 1'b1;
  endtask

  // configure, run and check one case from the core's reset state
  task automatic run_case(input string name, input bit gaps, input bit ready_random_on);
    load_case(name);
    wait_status(IDLE, 1'b1, {name, " IDLE before configuration"});
    apply_config();
    feed_gaps = gaps;
    ready_random = ready_random_on;
    enable_core(ENABLE | IRQ_ENABLE);
    expect_case();
    stop_at_end = 1'b1;
    serve_until_complete(1'b1, name);
    feed_on = 1'b0;
  endtask

  // resets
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

  // assert rst_core_n at a phase offset from a core edge and hold it; check the ports while it acts
  task automatic core_reset_pulse(input real phase_ns, input int cycles);
    @(posedge clk_core);
    #(phase_ns);
    rst_core_n = 1'b0;
    feed_on = 1'b0;
    $display("core reset at %0t", $time);
    wait_core(6);
    for (int cycle = 6; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      if (s_axis_tready !== 1'b0) begin
        fail("s_axis_tready not low in core reset");
      end
      if (m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid not low in core reset");
      end
    end
    read_expect(STATUS, CORE_RESET | IDLE, CORE_RESET, "STATUS in core reset");
    write_refused(GAIN, 32'h1, "configuration write in core reset");
  endtask

  // release the core reset a quarter cycle after an edge, with the next beat already offered
  task automatic core_reset_release();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    held_valid = 1'b0;
  endtask

  // tests
  task automatic test_workload();
    longint span;
    run_case("workload", 1'b0, 1'b0);
    span = last_word_cycle - first_beat_cycle;
    $display("FIGURE transform_cycles %0d", transform_cycles_max);
    $display("FIGURE occasion_cycles %0d", span / longint'(occasion_count));
  endtask

  task automatic test_stalls();
    input_random = xorshift(32'h2545_F491 ^ seed);
    output_random = xorshift(32'h9E37_79B9 + seed);
    run_case("stalls", 1'b1, 1'b1);
  endtask

  task automatic test_single(input string name);
    run_case(name, 1'b0, 1'b0);
  endtask

  // failed occasions, each with its discarded beats checked
  task automatic test_malformed();
    test_single("malformed");
    $display("malformed: %0d failing beats, %0d discarded beats offered and taken without a stall", failures_seen,
             discard_checked);
    if (failures_seen != 3 || discard_checked == 0) begin
      fail("malformed: the three failures and their discarded beats were not all seen");
    end
  endtask

  // a plan in which hops 0 and 2 share tones is refused
  task automatic refused_plan();
    write_okay(CTRL, 32'h0);
    wait_status(IDLE, 1'b1, "IDLE before the refused plan");
    write_okay(HOPS, 32'd3);
    write_okay(HOP_START + 12'h00, 32'd0);
    write_okay(HOP_LENGTH + 12'h00, 32'd512);
    write_okay(HOP_START + 12'h08, 32'd400);
    write_okay(HOP_LENGTH + 12'h08, 32'd201);
    write_okay(HOP_START + 12'h10, 32'd500);
    write_okay(HOP_LENGTH + 12'h10, 32'd512);
    write_okay(CTRL, ENABLE);
    read_expect(CTRL, ENABLE, 32'h0, "ENABLE after an overlapping plan");
    read_expect(STATUS, PLAN_ERROR, PLAN_ERROR, "PLAN_ERROR after an overlapping plan");

    // move hop 2 clear of hop 0 and the plan is taken
    write_okay(HOP_START + 12'h10, 32'd512);
    write_okay(CTRL, ENABLE);
    read_expect(CTRL, ENABLE, ENABLE, "ENABLE after the corrected plan");
    read_expect(STATUS, PLAN_ERROR, 32'h0, "PLAN_ERROR after the corrected plan");
    write_okay(CTRL, 32'h0);
    $display("overlapping plan refused");
  endtask

  // Reset the core between cases, because every case starts from the calibration state and occasion count of a
  // core reset.
  task automatic next_case_from_reset();
    write_okay(CTRL, 32'h0);
    wait_status(IDLE, 1'b1, "IDLE after the case");
    core_reset_pulse(0.1, 12);
    core_reset_release();
    wait_core(8);
  endtask

  // run cases in turn, each from a core reset
  task automatic run_cases(input string names [$]);
    foreach (names[index]) begin
      if (index > 0) begin
        next_case_from_reset();
      end
      run_case(names[index], 1'b0, 1'b0);
    end
  endtask

  task automatic test_hops();
    run_cases('{"hops1", "hops2", "hops3", "hops3b", "hops4", "offset12", "wrap", "hops_nested"});
    refused_plan();
  endtask

  // Case round_saturate starts from the calibration state that round_prepare leaves, so no core reset comes
  // between them.
  task automatic test_fullscale();
    run_cases('{"fullscale", "estimator_edge", "round_prepare"});
    run_case("round_saturate", 1'b0, 1'b0);
  endtask

  // register access, responses and the interrupt
  task automatic test_ahb();
    logic [11:0] unmapped [$];
    logic [11:0] address;
    logic [31:0] data;

    // defaults
    read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL default");
    read_expect(STATUS, 32'hFFFF_FFFF, IDLE, "STATUS default");
    read_expect(EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT default");
    for (int index = 0; index < 6; index++) begin
      read_expect(HOPS + 12'(4 * index), 32'hFFFF_FFFF, 32'h0, "configuration default");
    end
    for (int hop = 0; hop < 4; hop++) begin
      read_expect(HOP_START + 12'(8 * hop), 32'hFFFF_FFFF, 32'h0, "HOP_START default");
      read_expect(HOP_LENGTH + 12'(8 * hop), 32'hFFFF_FFFF, 32'h0, "HOP_LENGTH default");
    end
    for (int index = 0; index < 16; index++) begin
      read_expect(REPORT + 12'(4 * index), 32'hFFFF_FFFF, 32'h0, "REPORT default");
    end

    // field widths: all ones in, unused bits read 0
    ahb_clear();
    ahb_add_write(HOPS, 32'hFFFF_FFFF);
    ahb_add_write(GAIN, 32'hFFFF_FFFF);
    ahb_add_write(NOISE, 32'hFFFF_FFFF);
    ahb_add_write(K_NOISE, 32'hFFFF_FFFF);
    ahb_add_write(K_PEAK, 32'hFFFF_FFFF);
    ahb_add_write(OUTPUT, 32'hFFFF_FFFF);
    ahb_add_read(HOPS);
    ahb_add_read(GAIN);
    ahb_add_read(NOISE);
    ahb_add_read(K_NOISE);
    ahb_add_read(K_PEAK);
    ahb_add_read(OUTPUT);
    ahb_run();
    for (int index = 0; index < 6; index++) begin
      check_transfer(index, 1'b0, 32'h0, 32'h0, "configuration write");
    end
    check_transfer(6, 1'b0, 32'hFFFF_FFFF, 32'h0000_0007, "HOPS width");
    check_transfer(7, 1'b0, 32'hFFFF_FFFF, 32'h0000_001F, "GAIN width");
    check_transfer(8, 1'b0, 32'hFFFF_FFFF, 32'h000F_07FF, "NOISE width");
    check_transfer(9, 1'b0, 32'hFFFF_FFFF, 32'h0000_FFFF, "K_NOISE width");
    check_transfer(10, 1'b0, 32'hFFFF_FFFF, 32'h0000_FFFF, "K_PEAK width");
    check_transfer(11, 1'b0, 32'hFFFF_FFFF, 32'h0000_0001, "OUTPUT width");
    for (int hop = 0; hop < 4; hop++) begin
      ahb_clear();
      ahb_add_write(HOP_START + 12'(8 * hop), 32'hFFFF_FFFF);
      ahb_add_write(HOP_LENGTH + 12'(8 * hop), 32'hFFFF_FFFF);
      ahb_add_read(HOP_START + 12'(8 * hop));
      ahb_add_read(HOP_LENGTH + 12'(8 * hop));
      ahb_run();
      check_transfer(2, 1'b0, 32'hFFFF_FFFF, 32'h0000_07FF, "HOP_START width");
      check_transfer(3, 1'b0, 32'hFFFF_FFFF, 32'h0000_03FF, "HOP_LENGTH width");
    end

    // a read right after a write, and a write right after a write, see the new value
    ahb_clear();
    ahb_add_write(GAIN, 32'h0000_0005);
    ahb_add_read(GAIN);
    ahb_add_write(NOISE, 32'h0003_0100);
    ahb_add_write(NOISE, 32'h0004_0200);
    ahb_add_read(NOISE);
    ahb_add_write(HOP_LENGTH + 12'h18, 32'h0000_0123);
    ahb_add_read(HOP_LENGTH + 12'h18);
    ahb_run();
    check_transfer(1, 1'b0, 32'hFFFF_FFFF, 32'h0000_0005, "GAIN read right after its write");
    check_transfer(4, 1'b0, 32'hFFFF_FFFF, 32'h0004_0200, "NOISE read right after two writes");
    check_transfer(6, 1'b0, 32'hFFFF_FFFF, 32'h0000_0123, "HOP_LENGTH[3] read right after its write");
    write_okay(GAIN, 32'hFFFF_FFFF);

    // wrong size, with no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2) begin
        continue;
      end
      ahb_clear();
      ahb_add(GAIN, 1'b1, 3'(size), 32'h0000_0003);
      ahb_add(GAIN, 1'b0, 3'(size), 32'h0);
      ahb_add_read(GAIN);
      ahb_run();
      check_transfer(0, 1'b1, 32'h0, 32'h0, $sformatf("write of size %0d", size));
      check_transfer(1, 1'b1, 32'h0, 32'h0, $sformatf("read of size %0d", size));
      check_transfer(2, 1'b0, 32'hFFFF_FFFF, 32'h0000_001F, "GAIN after writes of a wrong size");
    end

    // unmapped addresses, read and write
    unmapped = '{12'h00C, 12'h028, 12'h02C, 12'h03C, 12'h0A0, 12'h060, 12'h064, 12'h0FC, 12'h140, 12'h200,
                 12'h800, 12'hFFC, 12'h002, 12'h101};
    foreach (unmapped[index]) begin
      address = unmapped[index];
      ahb_clear();
      ahb_add_write(address, 32'hFFFF_FFFF);
      ahb_add_read(address);
      ahb_run();
      check_transfer(0, 1'b1, 32'h0, 32'h0, $sformatf("write to unmapped %03h", address));
      check_transfer(1, 1'b1, 32'h0, 32'h0, $sformatf("read of unmapped %03h", address));
    end
    read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");

    // read-only registers
    write_refused(STATUS, 32'hFFFF_FFFF, "STATUS is read-only");
    write_refused(REPORT, 32'hFFFF_FFFF, "REPORT[0] is read-only");
    write_refused(REPORT + 12'h01C, 32'hFFFF_FFFF, "REPORT[7] is read-only");
    write_refused(REPORT + 12'h03C, 32'hFFFF_FFFF, "REPORT[15] is read-only");
    read_expect(STATUS, 32'hFFFF_FFFF, IDLE, "STATUS after refused writes");
    read_expect(REPORT + 12'h03C, 32'hFFFF_FFFF, 32'h0, "REPORT[15] after a refused write");

    // plans that are refused at ENABLE
    invalid_plan("hop count 0", 0, '{0, 0, 0, 0}, '{1, 1, 1, 1});
    invalid_plan("hop count 5", 5, '{0, 100, 200, 300}, '{100, 100, 100, 100});
    invalid_plan("length 0", 2, '{0, 100, 0, 0}, '{100, 0, 0, 0});
    invalid_plan("length 513", 1, '{0, 0, 0, 0}, '{513, 0, 0, 0});
    invalid_plan("hop 0 past the grid", 1, '{1537, 0, 0, 0}, '{512, 0, 0, 0});
    invalid_plan("hop 1 past the grid", 2, '{0, 1600, 0, 0}, '{512, 449, 0, 0});
    invalid_plan("hop 2 past the grid", 3, '{0, 500, 1537, 0}, '{512, 512, 512, 0});
    invalid_plan("hop 3 past the grid", 4, '{0, 500, 1000, 2047}, '{512, 512, 512, 2});
    invalid_plan("hops 0 and 2 share tone 511", 3, '{0, 400, 511, 0}, '{512, 200, 100, 0});
    invalid_plan("hops 0 and 3 share tone 100", 4, '{100, 600, 1100, 0}, '{400, 400, 400, 101});
    invalid_plan("hops 1 and 3 overlap", 4, '{0, 500, 1000, 900}, '{512, 512, 512, 50});
    valid_plan("hop 0 on the last tone", 1, '{1536, 0, 0, 0}, '{512, 0, 0, 0});
    valid_plan("hop 1 on the last tone", 2, '{0, 1536, 0, 0}, '{512, 512, 0, 0});
    valid_plan("hop 2 on the last tone", 3, '{1024, 1200, 1536, 0}, '{512, 400, 512, 0});
    valid_plan("four hops that abut", 4, '{0, 512, 1024, 1536}, '{512, 512, 512, 512});
    valid_plan("hop 3 after hop 1 ends", 4, '{0, 400, 800, 912}, '{512, 512, 512, 512});

    // configuration of the case, then ENABLE and a configuration write back to back
    load_case("base");
    apply_config();
    ahb_clear();
    ahb_add_write(CTRL, ENABLE);
    ahb_add_write(K_PEAK, 32'h0000_1234);
    ahb_add_read(CTRL);
    ahb_add_read(STATUS);
    ahb_run();
    check_transfer(0, 1'b0, 32'h0, 32'h0, "ENABLE write");
    check_transfer(1, 1'b1, 32'h0, 32'h0, "configuration write right after ENABLE");
    check_transfer(2, 1'b0, 32'h3, ENABLE, "CTRL read right after a write");
    check_transfer(3, 1'b0, IDLE | PLAN_ERROR, 32'h0, "STATUS right after ENABLE");
    for (int index = 0; index < config_count; index++) begin
      if (config_words[2 * index][11:0] == K_PEAK) begin
        read_expect(K_PEAK, 32'hFFFF_FFFF, config_words[2 * index + 1], "K_PEAK after a refused write");
      end
    end
    write_refused(HOP_START, 32'h1, "configuration write with ENABLE set");

    // back-to-back writes, then a read of the last
    ahb_clear();
    ahb_add_write(CTRL, ENABLE | IRQ_ENABLE);
    ahb_add_write(CTRL, ENABLE);
    ahb_add_read(CTRL);
    ahb_add_write(CTRL, ENABLE | IRQ_ENABLE);
    ahb_add_write(CTRL, ENABLE);
    ahb_add_read(CTRL);
    ahb_run();
    check_transfer(2, 1'b0, 32'h3, ENABLE, "CTRL after two writes");
    check_transfer(5, 1'b0, 32'h3, ENABLE, "CTRL after two more writes");

    // first occasion with the interrupt masked: DONE without irq
    feed_next = 0;
    feed_end = input_occasion_end[0];
    expect_next = 0;
    expect_end = expect_occasion_start[1];
    report_next = 0;
    report_end = 1;
    feed_on = 1'b1;
    expect_quiet = 1'b1;
    data = 32'h0;
    while (data[0] !== 1'b1) begin
      wait_fab(8);
      read_okay(EVENT, data);
      if (irq !== 1'b0) begin
        fail("irq high with IRQ_ENABLE clear");
      end
    end
    check_report_registers(0, "masked DONE");

    // writes of 0 and of OVERRUN leave DONE set
    ahb_clear();
    ahb_add_write(EVENT, 32'h0);
    ahb_add_read(EVENT);
    ahb_add_write(EVENT, OVERRUN);
    ahb_add_read(EVENT);
    ahb_run();
    check_transfer(1, 1'b0, DONE | OVERRUN, DONE, "EVENT after writing 0");
    check_transfer(3, 1'b0, DONE | OVERRUN, DONE, "EVENT after writing OVERRUN");

    // irq follows IRQ_ENABLE while DONE is set
    write_okay(CTRL, ENABLE | IRQ_ENABLE);
    wait_fab(3);
    if (irq !== 1'b1) begin
      fail("irq low with DONE and IRQ_ENABLE set");
    end
    write_okay(CTRL, ENABLE);
    wait_fab(3);
    if (irq !== 1'b0) begin
      fail("irq high after IRQ_ENABLE was cleared");
    end

    // a second occasion while DONE is set: OVERRUN, and the report registers keep the first report
    while (expect_next < expect_end) begin
      wait_fab(8);
    end
    feed_end = input_occasion_end[1];
    expect_end = expect_occasion_start[2];
    while (expect_next < expect_end || feed_next < feed_end) begin
      wait_fab(8);
    end
    expect_quiet = 1'b0;
    wait_fab(400);
    read_expect(EVENT, DONE | OVERRUN, DONE | OVERRUN, "EVENT after a report met DONE");
    check_report_registers(0, "report registers after OVERRUN");
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE clear after OVERRUN");
    end

    // clear OVERRUN alone, then DONE, each read back at once
    write_okay(CTRL, ENABLE | IRQ_ENABLE);
    ahb_clear();
    ahb_add_write(EVENT, OVERRUN);
    ahb_add_read(EVENT);
    ahb_run();
    check_transfer(1, 1'b0, DONE | OVERRUN, DONE, "EVENT after clearing OVERRUN");
    wait_fab(3);
    if (irq !== 1'b1) begin
      fail("irq low with DONE and IRQ_ENABLE set");
    end
    ahb_clear();
    ahb_add_write(EVENT, DONE | OVERRUN);
    ahb_add_read(EVENT);
    ahb_run();
    check_transfer(1, 1'b0, DONE | OVERRUN, 32'h0, "EVENT after clearing DONE");
    wait_fab(3);
    if (irq !== 1'b0) begin
      fail("irq high after DONE was cleared");
    end

    feed_on = 1'b0;
  endtask

  task automatic invalid_plan(input string what, input int count, input int starts [4], input int lengths [4]);
    write_plan(count, starts, lengths);
    write_okay(CTRL, ENABLE);
    read_expect(CTRL, ENABLE, 32'h0, {"ENABLE after ", what});
    read_expect(STATUS, PLAN_ERROR, PLAN_ERROR, {"PLAN_ERROR after ", what});
  endtask

  task automatic valid_plan(input string what, input int count, input int starts [4], input int lengths [4]);
    write_plan(count, starts, lengths);
    write_okay(CTRL, ENABLE);
    read_expect(CTRL, ENABLE, ENABLE, {"ENABLE after ", what});
    read_expect(STATUS, PLAN_ERROR, 32'h0, {"PLAN_ERROR after ", what});

    // The core copies the plan and starts an occasion that gets no input. Clearing ENABLE drops that occasion, so IDLE
    // returns without input, and a core reset then gives the next plan the calibration state of a reset.
    write_okay(CTRL, 32'h0);
    wait_status(IDLE, 1'b1, {"IDLE after ENABLE was cleared with no input, ", what});
    core_reset_pulse(0.2, 12);
    core_reset_release();
    wait_status(IDLE, 1'b1, {"IDLE after ", what});
  endtask

  task automatic write_plan(input int count, input int starts [4], input int lengths [4]);
    write_okay(HOPS, 32'(count));
    for (int hop = 0; hop < 4; hop++) begin
      write_okay(HOP_START + 12'(8 * hop), 32'(starts[hop]));
      write_okay(HOP_LENGTH + 12'(8 * hop), 32'(lengths[hop]));
    end
  endtask

  // core reset in mid-transform, mid-ingest and mid-output, each followed by a fresh occasion
  task automatic test_core_reset();
    longint latency;
    load_case("base_ir");
    wait_status(IDLE, 1'b1, "IDLE before configuration");
    apply_config();
    enable_core(ENABLE | IRQ_ENABLE);

    // undisturbed occasion, which also gives the latency from the last beat to the first word
    fresh_occasion("first occasion");
    latency = first_word_cycle - last_beat_cycle;
    $display("latency from the last beat to the first word: %0d cycles", latency);

    // reset in mid-transform after one report
    feed_next = 0;
    feed_end = input_occasion_end[0];
    beats_taken = 0;
    feed_on = 1'b1;
    wait (beats_taken == input_occasion_end[0]);
    wait_core(int'(latency / 2));
    core_reset_pulse(0.05, 16);
    restart_after_reset("after a reset in mid-transform");

    // reset in mid-ingest after two reports
    feed_next = 0;
    feed_end = input_occasion_end[0];
    beats_taken = 0;
    feed_on = 1'b1;
    wait (beats_taken == input_occasion_end[0] / 2);
    core_reset_pulse(0.31, 16);
    restart_after_reset("after a reset in mid-ingest");

    // reset in mid-output of the second occasion after the reset, four reports in
    feed_next = input_occasion_end[0];
    feed_end = input_occasion_end[1];
    expect_next = expect_occasion_start[1];
    expect_end = expect_occasion_start[2];
    report_next = 1;
    report_end = 2;
    feed_on = 1'b1;
    expect_quiet = 1'b1;
    wait (expect_next == (expect_occasion_start[1] + expect_occasion_start[2]) / 2);
    expect_quiet = 1'b0;
    core_reset_pulse(0.57, 16);
    if (irq === 1'b1) begin
      take_report();
    end
    restart_after_reset("after a reset in mid-output");
  endtask

  task automatic fresh_occasion(input string what);
    feed_next = 0;
    feed_end = input_occasion_end[0];
    beats_taken = 0;
    expect_next = 0;
    expect_end = expect_occasion_start[1];
    report_next = 0;
    report_end = 1;
    feed_on = 1'b1;
    serve_until_complete(1'b1, what);
    feed_on = 1'b0;
  endtask

  // release the reset with the first beat of a fresh occasion offered, and see no report before it completes
  task automatic restart_after_reset(input string what);
    feed_next = 0;
    feed_end = input_occasion_end[0];
    beats_taken = 0;
    expect_next = 0;
    expect_end = expect_occasion_start[1];
    report_next = 0;
    report_end = 1;
    @(posedge clk_core);
    feed_on = 1'b1;
    core_reset_release();
    while (beats_taken < feed_end) begin
      @(negedge clk_fab);
      if (irq !== 1'b0) begin
        fail({what, ": irq before the fresh occasion completed"});
        break;
      end
    end
    read_expect(EVENT, DONE | OVERRUN, 32'h0, {what, ": EVENT before the fresh occasion completed"});
    read_expect(STATUS, CORE_RESET, 32'h0, {what, ": CORE_RESET after the reset"});
    serve_until_complete(1'b1, what);
    feed_on = 1'b0;
  endtask

  // fabric reset in mid-occasion, short and then long enough to drop the report
  task automatic test_fab_reset();
    logic [31:0] data;
    load_case("base");
    wait_status(IDLE, 1'b1, "IDLE before configuration");
    apply_config();
    enable_core(ENABLE | IRQ_ENABLE);

    // first occasion, fabric reset after its input
    feed_next = 0;
    feed_end = input_occasion_end[0];
    expect_next = 0;
    expect_end = expect_occasion_start[1];
    report_next = 0;
    report_end = 1;
    beats_taken = 0;
    feed_on = 1'b1;
    expect_quiet = 1'b1;
    wait (feed_next == feed_end);
    wait_core(2000);
    if (expect_next != 0) begin
      fail("the first occasion sent output before its fabric reset");
    end
    fab_reset_pulse(8);

    // write and read back in the first cycle after the reset
    ahb_clear();
    ahb_add_write(CTRL, IRQ_ENABLE);
    ahb_add_read(CTRL);
    ahb_add_write(CTRL, 32'h0);
    ahb_add_read(CTRL);
    ahb_add_read(EVENT);
    ahb_add_read(STATUS);
    for (int index = 0; index < 6; index++) begin
      ahb_add_read(HOPS + 12'(4 * index));
    end
    for (int index = 0; index < 8; index++) begin
      ahb_add_read(HOP_START + 12'(4 * index));
    end
    for (int index = 0; index < 16; index++) begin
      ahb_add_read(REPORT + 12'(4 * index));
    end
    ahb_run();
    check_transfer(0, 1'b0, 32'h0, 32'h0, "CTRL write right after the fabric reset");
    check_transfer(1, 1'b0, 32'hFFFF_FFFF, IRQ_ENABLE, "CTRL read right after the fabric reset");
    check_transfer(3, 1'b0, 32'hFFFF_FFFF, 32'h0, "CTRL cleared after the fabric reset");
    check_transfer(4, 1'b0, 32'hFFFF_FFFF, 32'h0, "EVENT default after the fabric reset");
    check_transfer(5, 1'b0, IDLE | PLAN_ERROR, 32'h0, "STATUS in an occasion after the fabric reset");
    for (int index = 6; index < transfer_count; index++) begin
      check_transfer(index, 1'b0, 32'hFFFF_FFFF, 32'h0, "default after the fabric reset");
    end

    // the core finishes the occasion and its report arrives with irq masked
    data = 32'h0;
    while (data[0] !== 1'b1 || expect_next < expect_end) begin
      wait_fab(8);
      read_okay(EVENT, data);
      if (irq !== 1'b0) begin
        fail("irq high after a fabric reset cleared IRQ_ENABLE");
      end
    end
    expect_quiet = 1'b0;
    check_report_registers(0, "report after the fabric reset");
    report_next = 1;

    // no new occasion until ENABLE is set again
    feed_end = input_occasion_end[1];
    wait_core(4000);
    if (feed_next != input_occasion_end[0]) begin
      fail($sformatf("beat %0d taken with ENABLE clear after a fabric reset", feed_next));
    end
    wait_status(IDLE, 1'b1, "IDLE after the fabric reset");
    apply_config();
    enable_core(ENABLE | IRQ_ENABLE);

    // DONE is left set, so irq is high until the next fabric reset
    wait_fab(3);
    if (irq !== 1'b1) begin
      fail("irq low with DONE and IRQ_ENABLE set");
    end

    // second occasion, fabric reset held from after its input until its output has been sent
    expect_end = expect_occasion_start[2];
    expect_quiet = 1'b1;
    wait (feed_next == feed_end);
    wait_core(2000);
    if (expect_next != expect_occasion_start[1]) begin
      fail("the second occasion sent output before its fabric reset");
    end
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    wait_fab(3);
    while (expect_next < expect_end) begin
      @(negedge clk_fab);
      if (irq !== 1'b0) begin
        fail("irq high in fabric reset");
        break;
      end
    end
    expect_quiet = 1'b0;
    wait_fab(200);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;

    // the report offered in reset is dropped
    wait_fab(2000);
    read_expect(EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT after a report offered in fabric reset");
    read_expect(REPORT, 32'hFFFF_FFFF, 32'h0, "REPORT[0] after a report offered in fabric reset");
    read_expect(STATUS, IDLE, IDLE, "IDLE after the long fabric reset");
    if (irq !== 1'b0) begin
      fail("irq high after a report offered in fabric reset");
    end
    $display("fabric reset runs: %0d words checked, one report dropped as specified", expect_next);
    feed_on = 1'b0;
    short_reset_at_report();
  endtask

  // Rerun the first occasion from a core reset and give the fabric a one-cycle reset as the report is offered.
  // The registers return to their defaults and the core drops its request in the reset, so the report is lost.
  task automatic short_reset_at_report();
    next_case_from_reset();
    wait_status(IDLE, 1'b1, "IDLE before the short fabric reset");
    apply_config();
    enable_core(ENABLE | IRQ_ENABLE);
    feed_next = 0;
    feed_end = input_occasion_end[0];
    beats_taken = 0;
    expect_next = 0;
    expect_end = expect_occasion_start[1];
    feed_on = 1'b1;
    expect_quiet = 1'b1;

    // Drop rst_fab_n as soon as the first word is valid, not at a fabric edge, so that the reset lands while the
    // report request, raised as the report was complete, still waits for its acknowledge. The short delay keeps the
    // change off any fabric edge.
    @(posedge m_axis_tvalid);
    #0.05;
    rst_fab_n = 1'b0;
    $display("one-cycle fabric reset at %0t, as the report is offered", $time);
    @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    while (expect_next < expect_end) begin
      @(negedge clk_fab);
      if (irq !== 1'b0) begin
        fail("irq high after a fabric reset as the report was offered");
        break;
      end
    end
    expect_quiet = 1'b0;
    wait_fab(200);
    read_expect(EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT after a fabric reset as the report was offered");
    read_expect(REPORT, 32'hFFFF_FFFF, 32'h0, "REPORT[0] after a fabric reset as the report was offered");
    $display("short fabric reset: %0d words checked, the report offered before it dropped", expect_next);
    feed_on = 1'b0;
  endtask

  task automatic fab_reset_pulse(input int cycles);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    $display("fabric reset at %0t", $time);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_fab);
      if (cycle >= 2 && irq !== 1'b0) begin
        fail("irq high in fabric reset");
      end
    end
    rst_fab_n = 1'b1;
  endtask

  // configuration writes during every step of an occasion are refused and change nothing
  task automatic test_config();
    logic error;
    int attempts;
    int in_ingest;
    int in_processing;
    int in_output;
    int config_index;
    bit enable_cleared;
    load_case("workload");
    wait_status(IDLE, 1'b1, "IDLE before configuration");
    apply_config();
    enable_core(ENABLE | IRQ_ENABLE);
    expect_case();
    expect_quiet = 1'b1;
    attempts = 0;
    in_ingest = 0;
    in_processing = 0;
    in_output = 0;
    enable_cleared = 1'b0;

    while (report_next < report_end || expect_next < expect_end) begin
      if (irq === 1'b1) begin
        take_report();
        continue;
      end

      // attempt a write of a changed value to one configuration register
      config_index = main_draw(config_count);
      ahb_write(config_words[2 * config_index][11:0], ~config_words[2 * config_index + 1], error);
      if (error !== 1'b1) begin
        fail($sformatf("configuration write to %03h accepted in an occasion", config_words[2 * config_index][11:0]));
      end
      read_expect(config_words[2 * config_index][11:0], 32'hFFFF_FFFF, config_words[2 * config_index + 1],
                  "configuration register after a refused write");
      attempts++;
      if (core_cycle - last_beat_cycle < 40) begin
        in_ingest++;
      end else if (core_cycle - last_word_cycle < 40) begin
        in_output++;
      end else begin
        in_processing++;
      end
      wait_fab(10 + main_draw(40));

      // clear ENABLE once the second occasion has all its input; IDLE must wait for its output
      if (!enable_cleared && occasion_count > 2 && feed_next >= input_occasion_end[1]) begin
        enable_cleared = 1'b1;
        clear_enable_in_occasion(1);
      end
    end
    expect_quiet = 1'b0;
    $display("%0d configuration writes refused: %0d in ingest, %0d in processing, %0d in output", attempts,
             in_ingest, in_processing, in_output);
    serve_until_complete(1'b1, "configuration run");
  endtask

  // ENABLE cleared while an occasion runs: writes are refused until IDLE, which needs the occasion's end
  task automatic clear_enable_in_occasion(input int occasion);
    logic [31:0] status;
    write_okay(CTRL, IRQ_ENABLE);
    $display("ENABLE cleared in occasion %0d at %0t", occasion, $time);
    status = 32'h0;
    while (status[0] !== 1'b1) begin
      if (irq === 1'b1) begin
        take_report();
      end

      // IDLE cannot fall again with ENABLE clear, so an accepted write must be followed by IDLE
      ahb_clear();
      ahb_add_write(config_words[0][11:0], ~config_words[1]);
      ahb_add_read(STATUS);
      ahb_run();
      status = transfer_rdata[1];
      if (transfer_error[0] === 1'b0 && status[0] !== 1'b1) begin
        fail("configuration write accepted with ENABLE clear before IDLE");
      end
      if (status[0] === 1'b1 && expect_next < expect_occasion_start[occasion + 1]) begin
        fail($sformatf("IDLE with %0d words of occasion %0d still to send",
                       expect_occasion_start[occasion + 1] - expect_next, occasion));
      end
      wait_fab(4);
    end
    if (feed_next != input_occasion_end[occasion]) begin
      fail("a new occasion started with ENABLE clear");
    end

    // rewrite the same configuration and go on
    apply_config();
    enable_core(ENABLE | IRQ_ENABLE);
  endtask

  // run selection
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("test %s, seed %0d", test_name, seed);
    main_random = xorshift(main_random ^ seed);
    power_up();
    case (test_name)
      "workload": test_workload();
      "hops": test_hops();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "fab_reset": test_fab_reset();
      "ahb": test_ahb();
      "config": test_config();
      "fullscale": test_fullscale();
      "single_tap": run_cases('{"single_tap", "far_path"});
      "no_path": run_cases('{"no_path", "noise_edge"});
      "malformed": test_malformed();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
