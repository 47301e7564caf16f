// Fabric reset entry testbench
`timescale 1ns / 1ps

`ifndef DUT_MODULE
`define DUT_MODULE prs_engine
`endif

module fab_reset_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] EVENT = 12'h008;
  localparam logic [11:0] HOPS = 12'h010;
  localparam logic [11:0] GAIN = 12'h014;
  localparam logic [11:0] K_NOISE = 12'h01C;
  localparam logic [11:0] K_PEAK = 12'h020;
  localparam logic [11:0] OUTPUT = 12'h024;
  localparam logic [11:0] HOP_START = 12'h040;
  localparam logic [11:0] REPORT = 12'h100;
  localparam logic [11:0] UNMAPPED = 12'h0A0;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] PLAN_ERROR = 32'h4;
  localparam logic [31:0] DONE = 32'h1;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam logic [2:0] SIZE_HALF = 3'd1;

  // register contents before each fabric reset, and write data that must never land
  localparam logic [31:0] GAIN_BEFORE = 32'h0000_0015;
  localparam logic [31:0] K_PEAK_BEFORE = 32'h0000_1234;
  localparam logic [31:0] STRAY_DATA = 32'hFFFF_FFFF;

  // limits, in clk_fab cycles unless named otherwise
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_LIMIT = 400;
  localparam int REPORT_LIMIT = 12000;
  localparam real CLOCK_STOP_NS = 10.0;
  localparam real WATCHDOG_NS = 2.0e5;

  // shortest case of the main testbench, one occasion
  localparam string CASE_FOLDER = "tests/cases/hops1/";
  localparam int INPUT_DEPTH = 1024;
  localparam int CONFIG_DEPTH = 64;

  // clocks
  // Both clocks stop and restart together, so that every report trial sees the same phases between them.
  real core_period_ns = 0.8138;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam real FAB_PHASE_NS = 0.37;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  bit clocks_on = 1'b1;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("core clock period %0.4f ns", core_period_ns);
    end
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
      #(FAB_PHASE_NS);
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
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic irq;
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // HREADY is the slave's own, except in the data phase of another slave that inserts wait states
  logic other_wait = 1'b0;

  assign ahb_hready = other_wait ? 1'b0 : ahb_hreadyout;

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
    .ahb_hready(ahb_hready),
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
  string test_name = "transfers";
  string episode = "power-up";

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 30) begin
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

  // clk_fab edges since the clocks last started, and rst_fab_n as the last edge sampled it
  int fab_edges = 0;
  int restart_edges = 0;
  logic rst_fab_sampled = 1'b0;

  always @(posedge clk_fab) begin
    fab_edges++;
    rst_fab_sampled <= rst_fab_n;
  end

  function automatic int fab_edge();
    return fab_edges - restart_edges;
  endfunction

  // From the first edge that samples rst_fab_n low until the release, the slave must be ready, OKAY and quiet.
  // The bench drives at falling edges and every output comes from a register, so they are read there.
  bit watch_reset = 1'b0;
  int reset_cycles_checked = 0;

  always @(negedge clk_fab) begin
    if (watch_reset && rst_fab_sampled === 1'b0) begin
      reset_cycles_checked++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("HREADYOUT %b and HRESP %b after edge %0d, with rst_fab_n sampled low",
                       ahb_hreadyout, ahb_hresp, fab_edge()));
      end
      if (ahb_hrdata !== 32'h0) begin
        fail($sformatf("HRDATA %08h after edge %0d in fabric reset", ahb_hrdata, fab_edge()));
      end
      if (irq !== 1'b0) begin
        fail($sformatf("irq high after edge %0d in fabric reset", fab_edge()));
      end
    end
  end

  // case data
  logic [35:0] input_beats [INPUT_DEPTH];
  logic [31:0] config_words [CONFIG_DEPTH];
  logic [67:0] expect_words [2048];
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
    $readmemh({CASE_FOLDER, "expect.hex"}, expect_words);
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

  // input stream, one beat offered at a time
  bit feed_on = 1'b0;
  int feed_next = 0;
  bit beat_pending = 1'b0;

  always @(negedge clk_core) begin
    if (beat_pending) begin
      feed_next++;
    end
    if (feed_on && feed_next < input_count) begin
      s_axis_tdata = input_beats[feed_next][31:0];
      s_axis_tid = input_beats[feed_next][34:33];
      s_axis_tlast = input_beats[feed_next][35];
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
    end
    beat_pending = s_axis_tvalid && s_axis_tready === 1'b1;
  end

  // AHB-Lite master
  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = SIZE_WORD;
  endtask

  task automatic bus_address(input logic select, input logic [1:0] trans, input logic [11:0] address,
                             input logic write, input logic [2:0] size);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  // wait out the data phase that the last edge started, from a falling edge inside it
  task automatic finish_data_phase(output logic [31:0] rdata, output logic error);
    int waits;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp !== 1'b1) begin
        fail("wait state without ERROR");
      end
      waits++;
      if (waits > 2) begin
        abort_run($sformatf("HREADYOUT low for %0d cycles", waits));
      end
      @(negedge clk_fab);
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error === 1'b1 && waits != 1) begin
      fail("ERROR response without its first cycle");
    end
  endtask

  // one transfer, alone on the bus
  task automatic transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    @(negedge clk_fab);
    bus_address(1'b1, TRANS_NONSEQ, address, write, size);
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = wdata;
    finish_data_phase(rdata, error);
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    transfer(address, 1'b1, SIZE_WORD, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write %08h to %03h: response %b, expected OKAY", data, address, error));
    end
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(address, 1'b0, SIZE_WORD, 32'h0, data, error);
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

  // check the outputs at a falling edge outside a data phase of this slave
  task automatic expect_quiet(input string what);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0) begin
      fail($sformatf("%s: HREADYOUT %b, HRESP %b, HRDATA %08h, expected 1, 0 and 0", what, ahb_hreadyout,
                     ahb_hresp, ahb_hrdata));
    end
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    read_okay(STATUS, data);
    while (data[0] !== 1'b1) begin
      polls++;
      if (polls * 8 > IDLE_LIMIT) begin
        abort_run($sformatf("%s: STATUS stayed %08h", what, data));
      end
      repeat (6) @(negedge clk_fab);
      read_okay(STATUS, data);
    end
  endtask

  // resets
  // Both resets are held while the clocks start. rst_fab_n is released at a falling edge and rst_core_n a
  // quarter cycle after a core edge, as in the main testbench.
  task automatic power_up();
    repeat (24) @(posedge clk_core);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #(core_period_ns / 4.0);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
  endtask

  // Stop both clocks in reset and start them again from the same phases, so that a trial repeats the last one
  // edge for edge.
  task automatic restart_clocks();
    watch_reset = 1'b0;
    feed_on = 1'b0;
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    rst_core_n = 1'b0;
    bus_idle();
    repeat (8) @(negedge clk_fab);
    clocks_on = 1'b0;
    #(CLOCK_STOP_NS);
    feed_next = 0;
    beat_pending = 1'b0;
    s_axis_tvalid = 1'b0;
    restart_edges = fab_edges;
    clocks_on = 1'b1;
    power_up();
  endtask

  // name an episode and leave the registers in a known state, with ENABLE 0 and IDLE 1
  task automatic begin_episode(input string name);
    episode = name;
    reset_cycles_checked = 0;
    wait_idle("IDLE before the episode");
    write_okay(GAIN, GAIN_BEFORE);
    write_okay(K_PEAK, K_PEAK_BEFORE);
    write_okay(CTRL, IRQ_ENABLE);
    read_expect(GAIN, 32'hFFFF_FFFF, GAIN_BEFORE, "GAIN before the reset");
    watch_reset = 1'b1;
  endtask

  // hold the reset that the last edge entered, then release rst_fab_n at a falling edge
  task automatic hold_and_release();
    repeat (RESET_CYCLES) @(negedge clk_fab);
    bus_idle();
    other_wait = 1'b0;
    rst_fab_n = 1'b1;
  endtask

  // The transfer whose address phase is sampled at the first edge after the release edge is taken.
  task automatic first_transfer_taken();
    logic [31:0] data;
    logic error;
    transfer(CTRL, 1'b1, SIZE_WORD, IRQ_ENABLE, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of CTRL at the first edge after the release: response %b, expected OKAY", error));
    end
    read_expect(CTRL, 32'hFFFF_FFFF, IRQ_ENABLE, "CTRL written at the first edge after the release");
    write_okay(CTRL, 32'h0);
  endtask

  // every register reads its reset value, and nothing that the reset met has landed
  task automatic registers_cleared();
    wait_idle("IDLE after the release");
    read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the reset");
    read_expect(STATUS, 32'hFFFF_FFFF, IDLE, "STATUS after the reset");
    read_expect(EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT after the reset");
    for (int index = 0; index < 6; index++) begin
      read_expect(HOPS + 12'(4 * index), 32'hFFFF_FFFF, 32'h0, "configuration after the reset");
    end
    for (int index = 0; index < 8; index++) begin
      read_expect(HOP_START + 12'(4 * index), 32'hFFFF_FFFF, 32'h0, "hop plan after the reset");
    end
    for (int index = 0; index < 16; index++) begin
      read_expect(REPORT + 12'(4 * index), 32'hFFFF_FFFF, 32'h0, "REPORT after the reset");
    end
    if (irq !== 1'b0) begin
      fail("irq high after the reset");
    end
  endtask

  task automatic end_episode();
    watch_reset = 1'b0;
    if (reset_cycles_checked < RESET_CYCLES) begin
      fail($sformatf("only %0d cycles of the reset were checked", reset_cycles_checked));
    end
    $display("%s: %0d reset cycles checked, done at %0t", episode, reset_cycles_checked, $time);
  endtask

  // A transfer whose address phase is sampled at E1, the first edge at which rst_fab_n is low.
  task automatic transfer_at_entry(input string name, input logic [11:0] address, input logic write,
                                   input logic [2:0] size);
    begin_episode(name);
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    bus_address(1'b1, TRANS_NONSEQ, address, write, size);
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = STRAY_DATA;
    hold_and_release();
    first_transfer_taken();
    registers_cleared();
    end_episode();
  endtask

  // An ERROR whose first cycle ends at E1: the bad transfer is sampled at E0, the edge before.
  task automatic error_at_entry();
    begin_episode("error response whose first cycle ends at entry");
    @(negedge clk_fab);
    bus_address(1'b1, TRANS_NONSEQ, UNMAPPED, 1'b1, SIZE_WORD);
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = STRAY_DATA;
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
      fail($sformatf("first ERROR cycle: HREADYOUT %b and HRESP %b, expected 0 and 1", ahb_hreadyout,
                     ahb_hresp));
    end
    rst_fab_n = 1'b0;
    hold_and_release();
    first_transfer_taken();
    registers_cleared();
    end_episode();
  endtask

  // Another slave holds HREADY low across E1 with a read of this slave waiting, and HREADY rises again while
  // rst_fab_n is still low. After the release the first transfer goes to the other slave, which inserts a
  // wait state, and the write of CTRL behind it is taken when HREADY rises.
  task automatic ready_low_at_entry();
    logic [31:0] data;
    logic error;
    begin_episode("HREADY low from another slave around the reset");
    @(negedge clk_fab);
    bus_address(1'b0, TRANS_NONSEQ, GAIN, 1'b0, SIZE_WORD);
    @(negedge clk_fab);
    other_wait = 1'b1;
    rst_fab_n = 1'b0;
    bus_address(1'b1, TRANS_NONSEQ, GAIN, 1'b0, SIZE_WORD);
    repeat (2) @(negedge clk_fab);
    other_wait = 1'b0;
    repeat (2) @(negedge clk_fab);
    bus_address(1'b1, TRANS_NONSEQ, UNMAPPED, 1'b1, SIZE_WORD);
    hold_and_release();

    @(negedge clk_fab);
    bus_address(1'b0, TRANS_NONSEQ, GAIN, 1'b0, SIZE_WORD);
    @(negedge clk_fab);
    other_wait = 1'b1;
    bus_address(1'b1, TRANS_NONSEQ, CTRL, 1'b1, SIZE_WORD);
    @(negedge clk_fab);
    expect_quiet("write of CTRL held by HREADY low after the release");
    other_wait = 1'b0;
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = IRQ_ENABLE;
    finish_data_phase(data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of CTRL after HREADY rose: response %b, expected OKAY", error));
    end
    read_expect(CTRL, 32'hFFFF_FFFF, IRQ_ENABLE, "CTRL written once HREADY rose after the release");
    write_okay(CTRL, 32'h0);
    registers_cleared();
    end_episode();
  endtask

  // BUSY at E1 and at the first edge after the release, with a write of CTRL right behind the second
  task automatic busy_at_entry();
    logic [31:0] data;
    logic error;
    begin_episode("BUSY around the reset");
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    bus_address(1'b1, TRANS_BUSY, UNMAPPED, 1'b1, SIZE_HALF);
    @(negedge clk_fab);
    ahb_hwdata = STRAY_DATA;
    bus_address(1'b1, TRANS_BUSY, GAIN, 1'b0, SIZE_WORD);
    hold_and_release();

    @(negedge clk_fab);
    bus_address(1'b1, TRANS_BUSY, UNMAPPED, 1'b1, SIZE_WORD);
    @(negedge clk_fab);
    bus_address(1'b1, TRANS_NONSEQ, CTRL, 1'b1, SIZE_WORD);
    ahb_hwdata = STRAY_DATA;
    expect_quiet("BUSY at the first edge after the release");
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = IRQ_ENABLE;
    finish_data_phase(data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of CTRL right after BUSY: response %b, expected OKAY", error));
    end
    read_expect(CTRL, 32'hFFFF_FFFF, IRQ_ENABLE, "CTRL written right after BUSY");
    write_okay(CTRL, 32'h0);
    registers_cleared();
    end_episode();
  endtask

  // The interface gives the first edge after the release as the earliest start of a transfer, and no outcome
  // for one sampled at the release edge itself. That outcome is printed and not checked.
  task automatic transfer_at_release();
    logic [31:0] control;
    begin_episode("transfer at the release edge");
    @(negedge clk_fab);
    rst_fab_n = 1'b0;
    repeat (RESET_CYCLES + 1) @(negedge clk_fab);
    rst_fab_n = 1'b1;
    bus_address(1'b1, TRANS_NONSEQ, CTRL, 1'b1, SIZE_WORD);
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = IRQ_ENABLE;
    $display("%s: HREADYOUT %b, HRESP %b after the release edge (not checked)", episode, ahb_hreadyout,
             ahb_hresp);
    repeat (2) @(negedge clk_fab);
    read_okay(CTRL, control);
    $display("%s: CTRL reads %08h, so the write was %s (not checked)", episode, control,
             control == IRQ_ENABLE ? "taken" : "not taken");
    write_okay(CTRL, 32'h0);
    registers_cleared();
    end_episode();
  endtask

  // BUSY and HREADY held low by another slave, with rst_fab_n high
  task automatic busy_and_wait_states();
    logic [31:0] data;
    logic error;
    begin_episode("BUSY and wait states of another slave");
    watch_reset = 1'b0;
    write_okay(K_NOISE, 32'h0000_0800);

    // BUSY to a register, to an unmapped address and with a bad size, none of them taken
    @(negedge clk_fab);
    bus_address(1'b1, TRANS_BUSY, K_PEAK, 1'b1, SIZE_WORD);
    @(negedge clk_fab);
    ahb_hwdata = STRAY_DATA;
    bus_address(1'b1, TRANS_BUSY, UNMAPPED, 1'b1, SIZE_WORD);
    expect_quiet("BUSY write of K_PEAK");
    @(negedge clk_fab);
    bus_address(1'b1, TRANS_BUSY, GAIN, 1'b0, SIZE_HALF);
    expect_quiet("BUSY write to an unmapped address");
    @(negedge clk_fab);
    bus_idle();
    expect_quiet("BUSY read of a bad size");
    @(negedge clk_fab);
    expect_quiet("idle after BUSY");
    read_expect(K_PEAK, 32'hFFFF_FFFF, K_PEAK_BEFORE, "K_PEAK after a BUSY write");

    // a burst of reads with a BUSY cycle between its beats
    @(negedge clk_fab);
    bus_address(1'b1, TRANS_NONSEQ, K_NOISE, 1'b0, SIZE_WORD);
    @(negedge clk_fab);
    bus_address(1'b1, TRANS_BUSY, K_PEAK, 1'b0, SIZE_WORD);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0000_0800) begin
      fail($sformatf("first beat of the burst: HRESP %b, HRDATA %08h", ahb_hresp, ahb_hrdata));
    end
    @(negedge clk_fab);
    bus_address(1'b1, TRANS_SEQ, K_PEAK, 1'b0, SIZE_WORD);
    expect_quiet("BUSY inside a burst");
    @(negedge clk_fab);
    bus_idle();
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== K_PEAK_BEFORE) begin
      fail($sformatf("beat after BUSY: HRESP %b, HRDATA %08h", ahb_hresp, ahb_hrdata));
    end

    // a read held by another slave's wait states is taken once HREADY rises
    @(negedge clk_fab);
    bus_address(1'b0, TRANS_NONSEQ, GAIN, 1'b0, SIZE_WORD);
    @(negedge clk_fab);
    other_wait = 1'b1;
    bus_address(1'b1, TRANS_NONSEQ, GAIN, 1'b0, SIZE_WORD);
    repeat (3) begin
      @(negedge clk_fab);
      expect_quiet("read held by HREADY low");
    end
    other_wait = 1'b0;
    @(negedge clk_fab);
    bus_idle();
    finish_data_phase(data, error);
    if (error !== 1'b0 || data !== GAIN_BEFORE) begin
      fail($sformatf("read of GAIN once HREADY rose: response %b, data %08h", error, data));
    end

    // an unmapped write held the same way gets its ERROR only once HREADY rises
    @(negedge clk_fab);
    bus_address(1'b0, TRANS_NONSEQ, GAIN, 1'b0, SIZE_WORD);
    @(negedge clk_fab);
    other_wait = 1'b1;
    bus_address(1'b1, TRANS_NONSEQ, UNMAPPED, 1'b1, SIZE_WORD);
    repeat (3) begin
      @(negedge clk_fab);
      expect_quiet("unmapped write held by HREADY low");
    end
    other_wait = 1'b0;
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = STRAY_DATA;
    finish_data_phase(data, error);
    if (error !== 1'b1) begin
      fail($sformatf("unmapped write once HREADY rose: response %b, expected ERROR", error));
    end

    // a write held the same way lands once
    @(negedge clk_fab);
    bus_address(1'b0, TRANS_NONSEQ, GAIN, 1'b0, SIZE_WORD);
    @(negedge clk_fab);
    other_wait = 1'b1;
    ahb_hwdata = STRAY_DATA;
    bus_address(1'b1, TRANS_NONSEQ, K_PEAK, 1'b1, SIZE_WORD);
    repeat (3) begin
      @(negedge clk_fab);
      expect_quiet("write held by HREADY low");
    end
    other_wait = 1'b0;
    @(negedge clk_fab);
    bus_idle();
    ahb_hwdata = 32'h0000_4321;
    finish_data_phase(data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of K_PEAK once HREADY rose: response %b, expected OKAY", error));
    end
    read_expect(K_PEAK, 32'hFFFF_FFFF, 32'h0000_4321, "K_PEAK written once HREADY rose");
    read_expect(GAIN, 32'hFFFF_FFFF, GAIN_BEFORE, "GAIN after the held transfers");
    write_okay(CTRL, 32'h0);
    $display("%s: done at %0t", episode, $time);
  endtask

  // One occasion from a restart of the clocks, with the report's irq watched at every falling edge. With
  // fall_edge at 0 or more, rst_fab_n is first sampled low at that edge and released RESET_CYCLES later.
  task automatic report_trial(input string name, input int fall_edge, output int rise_edge);
    int release_edge;
    episode = name;
    restart_clocks();
    wait_idle("IDLE before the occasion");
    for (int index = 0; index < config_count; index++) begin
      write_okay(config_words[2 * index][11:0], config_words[2 * index + 1]);
    end
    write_okay(OUTPUT, 32'h0);
    write_okay(CTRL, ENABLE | IRQ_ENABLE);
    read_expect(STATUS, PLAN_ERROR, 32'h0, "plan of the case");
    feed_on = 1'b1;
    reset_cycles_checked = 0;
    watch_reset = 1'b1;
    rise_edge = -1;
    release_edge = fall_edge + RESET_CYCLES;

    // run up to the report, or up to the release of the reset
    forever begin
      @(negedge clk_fab);
      if (irq === 1'b1 && rise_edge < 0) begin
        rise_edge = fab_edge();
      end
      if (fall_edge < 0 && rise_edge >= 0) begin
        break;
      end
      if (fall_edge >= 0 && fab_edge() == fall_edge - 1) begin
        rst_fab_n = 1'b0;
      end
      if (fall_edge >= 0 && fab_edge() == release_edge) begin
        rst_fab_n = 1'b1;
        break;
      end
      if (fab_edge() > REPORT_LIMIT) begin
        abort_run($sformatf("no report within %0d clk_fab cycles", REPORT_LIMIT));
      end
    end

    if (fall_edge < 0) begin
      $display("%s: irq rose at clk_fab edge %0d after the clocks started", name, rise_edge);
      read_expect(EVENT, DONE, DONE, "DONE with irq");
      read_expect(REPORT, 32'hFFFF_FFFF, expect_words[0][31:0], "REPORT[0] of the case");
    end else begin
      $display("%s: rst_fab_n first sampled low at edge %0d, irq %s", name, fall_edge,
               rise_edge < 0 ? "stayed low" : $sformatf("rose at edge %0d", rise_edge));
      first_transfer_taken();
      registers_cleared();
      end_episode();
    end
    watch_reset = 1'b0;
    feed_on = 1'b0;
  endtask

  // tests
  task automatic test_transfers();
    busy_and_wait_states();
    transfer_at_entry("configuration write at entry", GAIN, 1'b1, SIZE_WORD);
    transfer_at_entry("read at entry", GAIN, 1'b0, SIZE_WORD);
    transfer_at_entry("unmapped read at entry", UNMAPPED, 1'b0, SIZE_WORD);
    transfer_at_entry("write of a bad size at entry", CTRL, 1'b1, SIZE_HALF);
    error_at_entry();
    ready_low_at_entry();
    busy_at_entry();
    transfer_at_release();
  endtask

  // The capture edge is measured twice from the same start, then rst_fab_n is first sampled low at it, and in a
  // last trial one edge later, where the report must still be seen before the reset clears it.
  task automatic test_report();
    int measured;
    int repeated;
    int rise_edge;
    load_case();
    report_trial("report, measured", -1, measured);
    report_trial("report, repeated", -1, repeated);
    if (repeated != measured) begin
      abort_run($sformatf("irq rose at edge %0d and then at %0d from the same start", measured, repeated));
    end
    report_trial("report at entry", measured, rise_edge);
    if (rise_edge >= 0) begin
      fail($sformatf("irq rose at edge %0d with rst_fab_n low from edge %0d", rise_edge, measured));
    end
    report_trial("report one edge before entry", measured + 1, rise_edge);
    if (rise_edge != measured) begin
      fail($sformatf("irq rose at edge %0d, expected %0d as in the measured trial", rise_edge, measured));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    power_up();
    case (test_name)
      "transfers": test_transfers();
      "report": test_report();
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
