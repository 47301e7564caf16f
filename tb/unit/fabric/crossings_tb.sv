// Crossing unit bench
`timescale 1ps / 10fs
module crossings_tb;
  import prs_pkg::*;

  // clk_core at 1228.8 MHz and clk_fab at 400 MHz drift through every phase
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;

  always #406.9 clk_core = !clk_core;

  initial begin
    #317;
    forever #1250 clk_fab = !clk_fab;
  end

  // resets as the block takes them
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .rst_out_n(core_rst_n)
  );

  always_ff @(posedge clk_fab) begin
    fab_rst_n <= rst_fab_n;
  end

  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic enable;
  logic [2:0] hop_count;
  logic [3:0][10:0] hop_start;
  logic [3:0][9:0] hop_length;
  logic [4:0] gain;
  logic [10:0] noise_start;
  logic [3:0] noise_log2;
  logic [15:0] k_noise;
  logic [15:0] k_peak;
  logic ir_enable;
  logic status_idle;
  logic core_in_reset;
  logic capture;
  logic overrun;
  logic done_flag;
  logic [2:0] cfg_hop_count;
  logic [3:0][10:0] cfg_hop_start;
  logic [3:0][9:0] cfg_hop_length;
  logic [4:0] cfg_gain;
  logic [10:0] cfg_noise_start;
  logic [3:0] cfg_noise_log2;
  logic [15:0] cfg_k_noise;
  logic [15:0] cfg_k_peak;
  logic cfg_ir_enable;
  logic run_enable;
  logic between_occasions;
  logic report_valid;
  logic report_idle;
  logic [7:0][63:0] report_data;

  ahb_master u_master (
    .clk(clk_fab),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata)
  );

  ahb_regs u_regs (
    .clk_fab(clk_fab),
    .fab_rst_n(fab_rst_n),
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
    .enable(enable),
    .hop_count(hop_count),
    .hop_start(hop_start),
    .hop_length(hop_length),
    .gain(gain),
    .noise_start(noise_start),
    .noise_log2(noise_log2),
    .k_noise(k_noise),
    .k_peak(k_peak),
    .ir_enable(ir_enable),
    .status_idle(status_idle),
    .core_in_reset(core_in_reset),
    .capture(capture),
    .overrun(overrun),
    .report_data(report_data),
    .done_flag(done_flag)
  );

  config_crossing u_config (
    .clk_fab(clk_fab),
    .fab_rst_n(fab_rst_n),
    .enable(enable),
    .hop_count(hop_count),
    .hop_start(hop_start),
    .hop_length(hop_length),
    .gain(gain),
    .noise_start(noise_start),
    .noise_log2(noise_log2),
    .k_noise(k_noise),
    .k_peak(k_peak),
    .ir_enable(ir_enable),
    .status_idle(status_idle),
    .core_in_reset(core_in_reset),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .between_occasions(between_occasions),
    .cfg_hop_count(cfg_hop_count),
    .cfg_hop_start(cfg_hop_start),
    .cfg_hop_length(cfg_hop_length),
    .cfg_gain(cfg_gain),
    .cfg_noise_start(cfg_noise_start),
    .cfg_noise_log2(cfg_noise_log2),
    .cfg_k_noise(cfg_k_noise),
    .cfg_k_peak(cfg_k_peak),
    .cfg_ir_enable(cfg_ir_enable),
    .run_enable(run_enable)
  );

  report_crossing u_report (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .report_valid(report_valid),
    .report_idle(report_idle),
    .clk_fab(clk_fab),
    .fab_rst_n(fab_rst_n),
    .done_flag(done_flag),
    .capture(capture),
    .overrun(overrun)
  );

  int passed = 0;
  int failed = 0;

  // count one check
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // core model: occasions of random length, or single reports on request
  typedef struct {
    int serial;
    logic [7:0][63:0] data;
    bit droppable;
  } offer_t;

  offer_t offers[$];
  bit automatic_occasions = 0;
  bit offer_request = 0;
  int report_serial = 0;
  int occasion_timer = 0;
  int restart_hold = 0;
  int occasions_started = 0;
  realtime offer_time = 0;

  // build the held report of one occasion
  function automatic logic [7:0][63:0] report_pattern(input int serial);
    for (int word = 0; word < 8; word++) begin
      report_pattern[word] = {16'hC0DE, 16'(serial), 16'(word), ~16'(serial)};
    end
  endfunction

  // The report registers keep their value through a core reset, as the report must stay
  // stable while a request that the reset cut short may still be captured.
  initial begin
    report_data = '0;
  end

  always @(posedge clk_core) begin
    report_valid <= 1'b0;
    if (!core_rst_n) begin
      between_occasions <= 1'b1;
      occasion_timer = 0;
      restart_hold = 0;
      offer_request = 0;
    end else if (!automatic_occasions && between_occasions) begin
      if (offer_request) begin
        offer_t offer;
        offer_request = 0;
        report_serial++;
        offer.serial = report_serial;
        offer.data = report_pattern(report_serial);
        offer.droppable = !fab_rst_n || !u_report.fab_running_core;
        offers.push_back(offer);
        offer_time = $realtime;
        report_data <= offer.data;
        report_valid <= 1'b1;
      end
    end else if (between_occasions) begin
      if (restart_hold != 0) begin
        restart_hold--;
      end else if (run_enable && report_idle) begin
        between_occasions <= 1'b0;
        occasion_timer = 5 + int'($urandom_range(0, 60));
        occasions_started++;
      end
    end else if (occasion_timer != 0) begin
      occasion_timer--;
    end else begin
      offer_t offer;
      report_serial++;
      offer.serial = report_serial;
      offer.data = report_pattern(report_serial);
      offer.droppable = !fab_rst_n || !u_report.fab_running_core;
      offers.push_back(offer);
      offer_time = $realtime;
      report_data <= offer.data;
      report_valid <= 1'b1;
      between_occasions <= 1'b1;
      restart_hold = 2;
    end
  end

  // A reset may drop every report offered before it.
  always @(negedge core_rst_n or negedge fab_rst_n) begin
    foreach (offers[index]) begin
      offers[index].droppable = 1;
    end
  end

  // Capture and overrun only for the report the core holds, which is its latest offer.
  // Older offers still queued must have been dropped by a reset.
  int captured = 0;
  int overruns = 0;
  int captured_serial = 0;
  logic [7:0][63:0] captured_data;
  logic [7:0][63:0] report_before;
  bit check_copy = 0;
  bit check_kept = 0;

  always @(posedge clk_fab) begin
    if (check_copy && fab_rst_n) begin
      check(u_regs.report === captured_data && u_regs.event_done, "capture copies the offered report and sets DONE");
    end
    if (check_kept && fab_rst_n) begin
      check(u_regs.report === report_before && u_regs.event_overrun, "overrun keeps REPORT and sets OVERRUN");
    end
    check_copy = 0;
    check_kept = 0;

    // A pulse on an edge that resets the registers is lost with them.
    if ((capture || overrun) && !fab_rst_n) begin
      void'(offers.pop_back());
    end else if (capture || overrun) begin
      check(offers.size() != 0 && offers[offers.size() - 1].serial == report_serial,
            "capture or overrun of the offered report");
      while (offers.size() > 1) begin
        check(offers[0].droppable, $sformatf("report %0d lost without a reset", offers[0].serial));
        void'(offers.pop_front());
      end
      if (offers.size() != 0) begin
        offer_t offer;
        offer = offers.pop_front();
        if (capture) begin
          captured++;
          captured_serial = offer.serial;
          captured_data = offer.data;
          check_copy = 1;
        end else begin
          overruns++;
          report_before = u_regs.report;
          check_kept = 1;
        end
      end
    end
  end

  // irq is DONE and IRQ_ENABLE at every edge
  always @(negedge clk_fab) begin
    if (fab_rst_n) begin
      check(irq === (u_regs.event_done & u_regs.irq_enable), "irq follows DONE and IRQ_ENABLE");
    end
  end

  // configuration copies: a confirmed copy holds the configuration of the last ENABLE
  typedef logic [139:0] config_t;

  config_t fab_config;
  config_t core_config;
  config_t enabled_config;
  config_t copied_config;
  realtime enable_time = 0;
  realtime change_time = 0;
  bit copy_clean = 0;
  int confirmed_copies = 0;

  assign fab_config = {hop_count, hop_start, hop_length, gain, noise_start, noise_log2, k_noise, k_peak, ir_enable};
  assign core_config = {cfg_hop_count, cfg_hop_start, cfg_hop_length, cfg_gain, cfg_noise_start, cfg_noise_log2,
                        cfg_k_noise, cfg_k_peak, cfg_ir_enable};

  logic last_enable = 1'b0;
  config_t last_fab_config = '0;
  bit idle_seen = 0;

  always @(posedge clk_fab) begin
    #1;
    if (enable && !last_enable) begin
      enable_time = $realtime;
      enabled_config = fab_config;
      idle_seen = 0;
    end
    if (status_idle && fab_rst_n) begin
      idle_seen = 1;
    end
    if (fab_config !== last_fab_config) begin
      change_time = $realtime;
    end
    last_enable = enable;
    last_fab_config = fab_config;
  end

  logic last_run_enable = 1'b0;

  // once IDLE has been shown, the core neither copies nor runs until ENABLE rises again
  always @(posedge clk_core) begin
    if (idle_seen && core_rst_n) begin
      check(!u_config.copy_enable && !run_enable, "no copy or run after IDLE was shown");
    end
    if (u_config.copy_enable && core_rst_n) begin
      copied_config = fab_config;
      copy_clean = change_time < enable_time && enable_time != 0;
    end
    #1;
    if (run_enable && !last_run_enable) begin
      confirmed_copies++;
      check(copy_clean, "a confirmed copy follows the last ENABLE with no configuration change since");
      check(core_config === copied_config && core_config === enabled_config,
            "the core holds the configuration of the last ENABLE");
    end
    last_run_enable = run_enable;
  end

  // The core's copy changes only on a copy or in core reset, whatever the fabric's fields do.
  config_t config_before;
  bit copy_at_edge;
  bit reset_at_edge;

  always @(posedge clk_core) begin
    config_before = core_config;
    copy_at_edge = u_config.copy_enable;
    reset_at_edge = !core_rst_n;
    #1;
    if (core_config !== config_before) begin
      check(copy_at_edge || reset_at_edge, "the core's copy changes only on a copy or a core reset");
    end
  end

  // software side
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic error, output logic [31:0] read_data);
    u_master.push(write, address, data);
    u_master.drain();
    u_master.take_result(error, read_data);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input bit error_expected, input string what);
    logic error;
    logic [31:0] read_data;
    transfer(1'b1, address, data, error, read_data);
    check(error === error_expected, $sformatf("%s: write 0x%03h response %0d", what, address, error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic error;
    transfer(1'b0, address, 32'h0, error, value);
    check(error === 1'b0 && !$isunknown(value), $sformatf("read 0x%03h answered OKAY with known data", address));
  endtask

  // wait for IDLE, giving up after a bound
  task automatic wait_idle(output bit reached);
    logic [31:0] status;
    reached = 0;
    for (int attempt = 0; attempt < 400 && !reached; attempt++) begin
      read_register(ADDR_STATUS, status);
      reached = status[0];
    end
  endtask

  // write a random valid plan and set ENABLE
  task automatic configure(input bit irq_enable);
    bit reached;
    int count;
    int next_start;
    int length;
    logic [31:0] control;
    write_expect(ADDR_CTRL, {30'h0, irq_enable, 1'b0}, 1'b0, "configure: clear ENABLE");
    wait_idle(reached);
    check(reached, "configure: IDLE reached");
    count = $urandom_range(1, 4);
    write_expect(ADDR_HOPS, count, !reached, "configure: HOPS");

    // Each hop overlaps the next by at most half of either, so only adjacent hops share.
    next_start = $urandom_range(0, 100);
    length = $urandom_range(2, 480);
    for (int hop = 0; hop < MAX_HOPS; hop++) begin
      int next_length;
      int overlap;
      write_expect(ADDR_HOP_BASE + 12'(8 * hop), next_start, !reached, "configure: HOP_START");
      write_expect(ADDR_HOP_BASE + 12'(8 * hop + 4), length, !reached, "configure: HOP_LENGTH");
      next_length = $urandom_range(2, 480);
      overlap = $urandom_range(0, (length < next_length ? length : next_length) / 2);
      next_start = next_start + length - overlap;
      length = next_length;
    end
    write_expect(ADDR_GAIN, $urandom, !reached, "configure: GAIN");
    write_expect(ADDR_NOISE, $urandom, !reached, "configure: NOISE");
    write_expect(ADDR_K_NOISE, $urandom, !reached, "configure: K_NOISE");
    write_expect(ADDR_K_PEAK, $urandom, !reached, "configure: K_PEAK");
    write_expect(ADDR_OUTPUT, $urandom, !reached, "configure: OUTPUT");
    write_expect(ADDR_CTRL, {30'h0, irq_enable, 1'b1}, 1'b0, "configure: set ENABLE");
    read_register(ADDR_CTRL, control);
    check(control[0] === 1'b1, "configure: plan accepted");
  endtask

  // read a delivered report and clear the events
  int delivered = 0;

  task automatic service();
    logic [31:0] events;
    logic [31:0] word;
    logic [7:0][63:0] pattern;
    read_register(ADDR_EVENT, events);
    if (events[0]) begin
      pattern = report_pattern(captured_serial);
      for (int index = 0; index < 16; index++) begin
        read_register(ADDR_REPORT_BASE + 12'(4 * index), word);
        check(word === pattern[index / 2][32 * (index % 2) +: 32], "service: REPORT word");
      end
      delivered++;
    end
    if (events !== 0) begin
      write_expect(ADDR_EVENT, events, 1'b0, "service: clear events");
    end
  endtask

  // assert the core reset at the pin, asynchronously
  task automatic pulse_core_reset(input int delay_ps, input int length_ps);
    #(delay_ps);
    rst_core_n = 1'b0;
    #(length_ps);
    rst_core_n = 1'b1;
  endtask

  // hold the bus reset for some cycles, with the master held too
  task automatic pulse_fab_reset(input int cycles);
    @(posedge clk_fab);
    #10;
    rst_fab_n = 1'b0;
    u_master.clear();
    repeat (cycles) @(posedge clk_fab);
    #10;
    rst_fab_n = 1'b1;
    #5;
  endtask

  // forget reports that a reset dropped, once the handshake is idle again
  task automatic settle();
    int cycles = 0;
    repeat (20) @(posedge clk_fab);
    while (!(report_idle && !u_report.report_ack && !report_valid) && cycles < 200) begin
      @(posedge clk_core);
      cycles++;
    end
    check(cycles < 200, "settle: report handshake idle");
  endtask

  // check that every offer not dropped by a reset was answered
  task automatic expect_no_lost_report();
    foreach (offers[index]) begin
      check(offers[index].droppable, $sformatf("report %0d neither captured nor overrun", offers[index].serial));
    end
    offers.delete();
  endtask

  // offer one report by hand and wait for the handshake to finish
  task automatic offer_report();
    int cycles = 0;
    offer_request = 1;
    @(posedge clk_core);
    @(posedge clk_core);
    while (!(report_idle && !report_valid) && cycles < 100) begin
      @(posedge clk_core);
      cycles++;
    end
    check(cycles < 100, "offer: handshake finished");
    repeat (4) @(posedge clk_fab);
  endtask

  // bring both domains out of reset with a plan loaded
  task automatic start_up();
    #5000;
    check(!$isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq, enable, status_idle, core_in_reset, capture,
                       overrun, done_flag, run_enable, report_idle, core_config, fab_config}),
          "every output known in reset");
    rst_core_n = 1'b1;
    @(posedge clk_fab);
    #10;
    rst_fab_n = 1'b1;
    #5;
    configure(1'b1);
  endtask

  // R10: core reset after odd and even report counts
  task automatic test_core_reset_counts();
    logic [31:0] events;
    $display("core reset after odd and even report counts, over clock phases");
    for (int count = 1; count <= 4; count++) begin
      for (int phase = 0; phase < 12; phase++) begin
        for (int report = 0; report < count; report++) begin
          offer_report();
          service();
        end
        write_expect(ADDR_CTRL, 32'h2, 1'b0, "counts: clear ENABLE");
        pulse_core_reset(phase * 211, 300 + phase * 417);
        repeat (40) @(posedge clk_fab);
        read_register(ADDR_EVENT, events);
        check(events === 32'h0 && irq === 1'b0, $sformatf("counts: no DONE or irq after %0d reports, phase %0d", count, phase));
        write_expect(ADDR_CTRL, 32'h3, 1'b0, "counts: set ENABLE");
      end
    end
    settle();
    expect_no_lost_report();
  endtask

  // core reset while a request is in flight
  task automatic test_core_reset_in_flight();
    logic [31:0] events;
    $display("core reset while a report request is in flight");
    for (int delay = 0; delay < 24; delay++) begin
      offer_request = 1;
      @(posedge clk_core);
      pulse_core_reset(delay * 193, 900);

      // offer the next report as soon as the handshake reads idle, as the core would
      wait (core_rst_n && report_idle);
      offer_request = 1;
      settle();
      service();
      expect_no_lost_report();
      read_register(ADDR_EVENT, events);
      check(events === 32'h0, "in flight: events clear after service");
    end
  endtask

  // C4: a report while DONE is set, and one just after DONE is cleared
  task automatic test_overrun_and_clear();
    logic [31:0] events;
    logic [31:0] word;
    logic [7:0][63:0] pattern;
    $display("overrun while DONE is set, delivery just after DONE is cleared");
    offer_report();
    read_register(ADDR_EVENT, events);
    check(events === 32'h1, "overrun: DONE after the first report");
    offer_report();
    read_register(ADDR_EVENT, events);
    check(events === 32'h3, "overrun: OVERRUN with DONE kept");
    read_register(ADDR_REPORT_BASE + 12'h4, word);
    pattern = report_pattern(report_serial - 1);
    check(word === pattern[0][63:32], "overrun: REPORT keeps the first report");
    write_expect(ADDR_EVENT, 32'h3, 1'b0, "overrun: clear");

    // Offer the report a few core cycles either side of the edge at which the W1C lands,
    // the second clk_fab edge after the master takes it.
    for (int offset = -6; offset <= 12; offset++) begin
      realtime clear_time;
      offer_report();
      u_master.push(1'b1, ADDR_EVENT, 32'h1);
      if (offset < 0) begin
        repeat (-offset) @(posedge clk_core);
        offer_request = 1;
      end
      @(posedge clk_fab);
      @(posedge clk_fab);
      clear_time = $realtime;
      if (offset >= 0) begin
        repeat (offset) @(posedge clk_core);
        offer_request = 1;
      end
      @(posedge clk_core);
      @(posedge clk_core);
      u_master.drain();
      begin
        bit error;
        logic [31:0] read_data;
        u_master.take_result(error, read_data);
      end
      repeat (20) @(posedge clk_fab);
      read_register(ADDR_EVENT, events);
      if (offer_time > clear_time) begin
        check(events === 32'h1, $sformatf("clear: report offered %0d cycles after the clear is delivered", offset));
      end else begin
        check(events === 32'h1 || events === 32'h3, "clear: report offered before the clear is counted once");
      end
      service();
    end
    settle();
    expect_no_lost_report();
  endtask

  // a report offered while the previous one is still in its handshake
  task automatic test_report_while_busy();
    int busy_offers = 0;
    $display("report offered while the previous handshake is busy");
    for (int delay = 0; delay < 12; delay++) begin
      offer_request = 1;
      @(posedge clk_fab);
      while (!(capture || overrun)) @(posedge clk_fab);
      repeat (delay) @(posedge clk_core);
      busy_offers += int'(!report_idle);
      offer_request = 1;
      settle();
      service();
      expect_no_lost_report();
    end
    check(busy_offers >= 6, $sformatf("busy: %0d of 12 reports offered while the handshake was busy", busy_offers));
  endtask

  // short ENABLE pulses from IDLE, with configuration written as soon as IDLE returns
  task automatic test_enable_pulses();
    bit reached;
    $display("short ENABLE pulses from IDLE");
    automatic_occasions = 1;
    for (int trial = 0; trial < 40; trial++) begin
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "pulses: clear ENABLE");
      wait_idle(reached);
      check(reached, "pulses: IDLE before the pulse");
      u_master.push(1'b1, ADDR_CTRL, 32'h1);
      repeat (trial % 6) u_master.push(1'b0, ADDR_CTRL, 32'h0);
      u_master.push(1'b1, ADDR_CTRL, 32'h0);
      u_master.drain();
      while (u_master.result_error.size() != 0) begin
        bit error;
        logic [31:0] read_data;
        u_master.take_result(error, read_data);
      end
      wait_idle(reached);
      check(reached, "pulses: IDLE after the pulse");
      write_expect(ADDR_GAIN, 32'(trial), 1'b0, "pulses: config write once IDLE is shown");
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "pulses: set ENABLE");
      repeat ($urandom_range(0, 30)) @(posedge clk_fab);
    end
    automatic_occasions = 0;
    settle();
    service();
    expect_no_lost_report();
  endtask

  // fabric reset alone, in and around an occasion
  task automatic test_fab_reset();
    logic [31:0] status;
    bit reached;
    $display("fabric reset alone during occasions");
    automatic_occasions = 1;
    for (int trial = 0; trial < 16; trial++) begin
      repeat ($urandom_range(10, 60)) @(posedge clk_fab);
      pulse_fab_reset($urandom_range(1, 6));
      read_register(ADDR_STATUS, status);
      check(status[2:1] === 2'b00, "fabric reset: STATUS after reset");
      repeat (100) @(posedge clk_fab);
      check(!run_enable && between_occasions, "fabric reset: the core takes no new occasion");
      check(!irq, "fabric reset: irq masked");
      settle();
      service();
      expect_no_lost_report();
      configure(1'b0);
    end
    automatic_occasions = 0;
    write_expect(ADDR_CTRL, 32'h2, 1'b0, "fabric reset: clear ENABLE");
    wait_idle(reached);
    check(reached, "fabric reset: IDLE");
  endtask

  // random traffic: reconfiguration, ENABLE pulses and resets of each domain
  task automatic test_random();
    bit reached;
    logic [31:0] status;
    $display("random traffic with ENABLE pulses and resets of each domain");
    automatic_occasions = 1;
    configure(1'b1);
    for (int step = 0; step < 300; step++) begin
      case ($urandom_range(0, 9))
        0, 1, 2, 3: service();
        4: configure(1'($urandom));
        5: begin
          // a short ENABLE pulse, then a configuration write that must wait for IDLE
          u_master.push(1'b1, ADDR_CTRL, 32'h3);
          u_master.push(1'b1, ADDR_CTRL, 32'h2);
          u_master.push(1'b1, ADDR_GAIN, 32'h11);
          u_master.drain();
          begin
            logic error;
            logic [31:0] read_data;
            u_master.take_result(error, read_data);
            u_master.take_result(error, read_data);
            u_master.take_result(error, read_data);
            check(error === 1'b1, "random: config write right after an ENABLE pulse is refused");
          end
          configure(1'b1);
        end
        6: begin
          pulse_core_reset($urandom_range(0, 2500), $urandom_range(100, 20000));
          read_register(ADDR_STATUS, status);
          settle();
        end
        7: begin
          pulse_fab_reset($urandom_range(1, 4));
          settle();
          configure(1'b1);
        end
        default: repeat ($urandom_range(1, 80)) @(posedge clk_fab);
      endcase
    end
    automatic_occasions = 0;
    write_expect(ADDR_CTRL, 32'h2, 1'b0, "random: clear ENABLE");
    wait_idle(reached);
    settle();
    service();
    expect_no_lost_report();
  endtask

  initial begin
    $display("crossings bench");
    start_up();
    test_core_reset_counts();
    test_core_reset_in_flight();
    test_overrun_and_clear();
    test_report_while_busy();
    test_enable_pulses();
    test_fab_reset();
    test_random();
    $display("reports captured %0d, overruns %0d, delivered to software %0d, confirmed copies %0d, occasions %0d",
             captured, overruns, delivered, confirmed_copies, occasions_started);
    check(captured > 100 && overruns > 5 && confirmed_copies > 50, "bench reached every outcome");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #200ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
