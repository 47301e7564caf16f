// Register slave unit bench
`timescale 1ps / 10fs
module ahb_regs_tb;
  import prs_pkg::*;

  localparam int FAB_HALF_PS = 1250;

  logic clk_fab = 1'b0;
  logic rst_fab_n = 1'b0;
  logic fab_rst_n;

  always #FAB_HALF_PS clk_fab = !clk_fab;

  // register the bus reset once, as the block does
  always_ff @(posedge clk_fab) begin
    fab_rst_n <= rst_fab_n;
  end

  // core-side inputs driven by the bench
  logic idle_input = 1'b1;
  logic core_in_reset = 1'b0;
  logic capture = 1'b0;
  logic overrun = 1'b0;
  logic [7:0][63:0] report_data = '0;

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
  logic done_flag;

  // The crossing drops IDLE in the cycle after ENABLE is set, so the model does too.
  assign status_idle = idle_input & !enable;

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

  ahb_regs u_dut (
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

  int passed = 0;
  int failed = 0;

  // count one check
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // run one transfer to completion
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic error, output logic [31:0] read_data,
                          input logic [2:0] size = 3'b010);
    u_master.push(write, address, data, size);
    u_master.drain();
    u_master.take_result(error, read_data);
  endtask

  // write and expect the given response
  task automatic write_expect(input logic [11:0] address, input logic [31:0] data,
                              input bit error_expected, input string what);
    logic error;
    logic [31:0] read_data;
    transfer(1'b1, address, data, error, read_data);
    check(error === error_expected, $sformatf("%s: write 0x%03h response %0d", what, address, error));
  endtask

  // read and compare
  task automatic read_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic error;
    logic [31:0] read_data;
    transfer(1'b0, address, 32'h0, error, read_data);
    check(error === 1'b0 && read_data === value,
          $sformatf("%s: read 0x%03h gave %08h error %0d, expected %08h", what, address, read_data, error, value));
  endtask

  // collect the queued results and compare them with the expected ones
  task automatic expect_results(input bit errors[$], input logic [31:0] values[$], input string what);
    logic error;
    logic [31:0] read_data;
    u_master.drain();
    foreach (errors[index]) begin
      u_master.take_result(error, read_data);
      check(error === errors[index], $sformatf("%s: transfer %0d response %0d", what, index, error));
      if (!errors[index] && !$isunknown(values[index])) begin
        check(read_data === values[index],
              $sformatf("%s: transfer %0d read %08h, expected %08h", what, index, read_data, values[index]));
      end
    end
  endtask

  // check the two-cycle error response and the absence of wait states
  logic last_ready = 1'b1;
  logic last_resp = 1'b0;
  logic last_reset_n = 1'b0;
  int protocol_errors = 0;

  always @(negedge clk_fab) begin
    if (fab_rst_n && $isunknown({ahb_hreadyout, ahb_hresp, irq})) begin
      protocol_errors++;
      $display("FAIL hreadyout %b, hresp %b or irq %b unknown at %0t", ahb_hreadyout, ahb_hresp, irq, $time);
    end
    if (fab_rst_n && last_reset_n) begin
      if (!ahb_hreadyout && !ahb_hresp) begin
        protocol_errors++;
        $display("FAIL wait state without ERROR at %0t", $time);
      end
      if (!last_ready && last_resp && !(ahb_hreadyout && ahb_hresp)) begin
        protocol_errors++;
        $display("FAIL ERROR response not completed in its second cycle at %0t", $time);
      end
      if (last_ready && ahb_hresp && ahb_hreadyout) begin
        protocol_errors++;
        $display("FAIL ERROR response without its first cycle at %0t", $time);
      end
      if (irq !== (u_dut.event_done & u_dut.irq_enable)) begin
        protocol_errors++;
        $display("FAIL irq differs from DONE and IRQ_ENABLE at %0t", $time);
      end
    end else if (!fab_rst_n && !last_reset_n && (!ahb_hreadyout || ahb_hresp || irq)) begin
      protocol_errors++;
      $display("FAIL outputs not at rest in reset at %0t", $time);
    end
    last_ready = ahb_hreadyout;
    last_resp = ahb_hresp;
    last_reset_n = fab_rst_n;
  end

  // pulse a core event for one cycle
  task automatic pulse_capture();
    @(posedge clk_fab);
    #10;
    capture = 1'b1;
    @(posedge clk_fab);
    #10;
    capture = 1'b0;
    #5;
  endtask

  task automatic pulse_overrun();
    @(posedge clk_fab);
    #10;
    overrun = 1'b1;
    @(posedge clk_fab);
    #10;
    overrun = 1'b0;
    #5;
  endtask

  // hold the bus reset for some cycles
  task automatic apply_reset(input int cycles);
    @(posedge clk_fab);
    #10;
    rst_fab_n = 1'b0;
    u_master.clear();
    repeat (cycles) @(posedge clk_fab);
    #10;
    rst_fab_n = 1'b1;
    #5;
  endtask

  // load a hop plan with ENABLE low
  task automatic load_plan(input int count, input int starts[4], input int lengths[4]);
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "plan: clear ENABLE");
    write_expect(ADDR_HOPS, count, 1'b0, "plan: HOPS");
    for (int hop = 0; hop < MAX_HOPS; hop++) begin
      write_expect(ADDR_HOP_BASE + 12'(8 * hop), starts[hop], 1'b0, "plan: HOP_START");
      write_expect(ADDR_HOP_BASE + 12'(8 * hop + 4), lengths[hop], 1'b0, "plan: HOP_LENGTH");
    end
  endtask

  // check a plan against the expected verdict
  task automatic plan_case(input string name, input int count, input int starts[4], input int lengths[4],
                           input bit valid);
    load_plan(count, starts, lengths);
    write_expect(ADDR_CTRL, 32'h1, 1'b0, {name, ": set ENABLE"});
    read_expect(ADDR_CTRL, {31'h0, valid}, {name, ": ENABLE"});
    read_expect(ADDR_STATUS, {29'h0, !valid, 1'b0, !valid}, {name, ": PLAN_ERROR"});
    $display("  plan %s: %s", name, valid ? "accepted" : "refused");
  endtask

  // reset values and the first transfers after reset
  task automatic test_reset();
    bit errors[$];
    logic [31:0] values[$];
    $display("reset: defaults and the first cycle after rst_fab_n rises");
    apply_reset(4);

    // Queue before the first edge that sees rst_fab_n high, so the master starts its
    // address phase in the cycle after that edge, the first in which a master may.
    u_master.push(1'b1, ADDR_CTRL, 32'h2);
    u_master.push(1'b0, ADDR_CTRL, 32'h0);
    u_master.push(1'b1, ADDR_GAIN, 32'h15);
    u_master.push(1'b0, ADDR_GAIN, 32'h0);
    u_master.push(1'b0, ADDR_STATUS, 32'h0);
    errors = '{0, 0, 0, 0, 0};
    values = '{'x, 32'h2, 'x, 32'h15, 32'h1};
    expect_results(errors, values, "first cycle after reset");

    apply_reset(3);
    read_expect(ADDR_CTRL, 32'h0, "defaults");
    read_expect(ADDR_STATUS, 32'h1, "defaults");
    read_expect(ADDR_EVENT, 32'h0, "defaults");
    read_expect(ADDR_HOPS, 32'h0, "defaults");
    read_expect(ADDR_GAIN, 32'h0, "defaults");
    read_expect(ADDR_NOISE, 32'h0, "defaults");
    read_expect(ADDR_K_NOISE, 32'h0, "defaults");
    read_expect(ADDR_K_PEAK, 32'h0, "defaults");
    read_expect(ADDR_OUTPUT, 32'h0, "defaults");
    for (int index = 0; index < 8; index++) begin
      read_expect(ADDR_HOP_BASE + 12'(4 * index), 32'h0, "defaults");
    end
    for (int index = 0; index < 16; index++) begin
      read_expect(ADDR_REPORT_BASE + 12'(4 * index), 32'h0, "defaults");
    end
  endtask

  // back-to-back transfers see the write still in its data phase
  task automatic test_back_to_back();
    bit errors[$];
    logic [31:0] values[$];
    $display("back to back: write-write and write-read with no idle cycle");
    u_master.push(1'b1, ADDR_HOPS, 32'h3);
    u_master.push(1'b0, ADDR_HOPS, 32'h0);
    u_master.push(1'b1, ADDR_GAIN, 32'hFFFF_FFE7);
    u_master.push(1'b1, ADDR_NOISE, 32'hFFFF_FFFF);
    u_master.push(1'b0, ADDR_GAIN, 32'h0);
    u_master.push(1'b0, ADDR_NOISE, 32'h0);
    u_master.push(1'b1, ADDR_K_NOISE, 32'h1234_5678);
    u_master.push(1'b1, ADDR_K_PEAK, 32'h8765_4321);
    u_master.push(1'b1, ADDR_OUTPUT, 32'h3);
    u_master.push(1'b0, ADDR_K_NOISE, 32'h0);
    u_master.push(1'b0, ADDR_K_PEAK, 32'h0);
    u_master.push(1'b0, ADDR_OUTPUT, 32'h0);
    errors = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    values = '{'x, 32'h3, 'x, 'x, 32'h7, 32'h000F_07FF, 'x, 'x, 'x, 32'h5678, 32'h4321, 32'h1};
    expect_results(errors, values, "config write-read");

    for (int hop = 0; hop < MAX_HOPS; hop++) begin
      u_master.push(1'b1, ADDR_HOP_BASE + 12'(8 * hop), 32'(400 * hop));
      u_master.push(1'b1, ADDR_HOP_BASE + 12'(8 * hop + 4), 32'h200);
      u_master.push(1'b0, ADDR_HOP_BASE + 12'(8 * hop), 32'h0);
      u_master.push(1'b0, ADDR_HOP_BASE + 12'(8 * hop + 4), 32'h0);
    end
    errors = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    values = '{'x, 'x, 32'd0, 32'h200, 'x, 'x, 32'd400, 32'h200,
               'x, 'x, 32'd800, 32'h200, 'x, 'x, 32'd1200, 32'h200};
    expect_results(errors, values, "hop write-read");

    // Setting ENABLE refuses the configuration write right behind it.
    u_master.push(1'b1, ADDR_CTRL, 32'h1);
    u_master.push(1'b1, ADDR_GAIN, 32'h9);
    u_master.push(1'b0, ADDR_GAIN, 32'h0);
    u_master.push(1'b0, ADDR_CTRL, 32'h0);
    u_master.push(1'b0, ADDR_STATUS, 32'h0);
    errors = '{0, 1, 0, 0, 0};
    values = '{'x, 'x, 32'h7, 32'h1, 32'h0};
    expect_results(errors, values, "ENABLE then config write");

    // Clearing ENABLE does not admit a configuration write until IDLE is back.
    u_master.push(1'b1, ADDR_CTRL, 32'h0);
    u_master.push(1'b1, ADDR_GAIN, 32'h9);
    u_master.push(1'b0, ADDR_GAIN, 32'h0);
    u_master.push(1'b0, ADDR_STATUS, 32'h0);
    u_master.push(1'b1, ADDR_GAIN, 32'h9);
    u_master.push(1'b0, ADDR_GAIN, 32'h0);
    errors = '{0, 1, 0, 0, 0, 0};
    values = '{'x, 'x, 32'h7, 32'h1, 'x, 32'h9};
    expect_results(errors, values, "clear ENABLE then config write");
  endtask

  // every ERROR case, with no effect on the registers
  task automatic test_errors();
    bit errors[$];
    logic [31:0] values[$];
    logic [11:0] unlisted[$];
    $display("errors: size, address, read-only, config while enabled or busy");
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "errors: clear ENABLE");
    write_expect(ADDR_GAIN, 32'h5, 1'b0, "errors: GAIN");

    // wrong sizes
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        u_master.push(1'b1, ADDR_GAIN, 32'h1F, 3'(size));
        u_master.push(1'b0, ADDR_GAIN, 32'h0, 3'(size));
        u_master.push(1'b0, ADDR_GAIN, 32'h0);
        errors = '{1, 1, 0};
        values = '{'x, 'x, 32'h5};
        expect_results(errors, values, $sformatf("size %0d", size));
      end
    end

    // addresses not in the map
    unlisted = '{12'h00C, 12'h028, 12'h03C, 12'h060, 12'h0FC, 12'h140, 12'h800, 12'hFFC,
                 12'h001, 12'h002, 12'h016, 12'h041, 12'h102, 12'h13F};
    foreach (unlisted[index]) begin
      u_master.push(1'b1, unlisted[index], 32'hFFFF_FFFF);
      u_master.push(1'b0, unlisted[index], 32'h0);
    end
    errors = {};
    values = {};
    foreach (unlisted[index]) begin
      errors.push_back(1);
      errors.push_back(1);
      values.push_back('x);
      values.push_back('x);
    end
    expect_results(errors, values, "unlisted address");

    // read-only registers
    u_master.push(1'b1, ADDR_STATUS, 32'h7);
    u_master.push(1'b1, ADDR_REPORT_BASE, 32'h1);
    u_master.push(1'b1, ADDR_REPORT_BASE + 12'h03C, 32'h1);
    u_master.push(1'b0, ADDR_STATUS, 32'h0);
    u_master.push(1'b0, ADDR_REPORT_BASE, 32'h0);
    errors = '{1, 1, 1, 0, 0};
    values = '{'x, 'x, 'x, 32'h1, 32'h0};
    expect_results(errors, values, "read-only write");

    // configuration while IDLE is low
    idle_input = 1'b0;
    u_master.push(1'b1, ADDR_GAIN, 32'h1);
    u_master.push(1'b1, ADDR_HOP_BASE, 32'h1);
    u_master.push(1'b1, ADDR_CTRL, 32'h2);
    u_master.push(1'b0, ADDR_GAIN, 32'h0);
    u_master.push(1'b0, ADDR_HOP_BASE, 32'h0);
    u_master.push(1'b0, ADDR_STATUS, 32'h0);
    u_master.push(1'b0, ADDR_CTRL, 32'h0);
    errors = '{1, 1, 0, 0, 0, 0, 0};
    values = '{'x, 'x, 'x, 32'h5, 32'h0, 32'h0, 32'h2};
    expect_results(errors, values, "config while busy");
    idle_input = 1'b1;

    // configuration while ENABLE is set
    load_plan(1, '{0, 0, 0, 0}, '{512, 0, 0, 0});
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "errors: set ENABLE");
    u_master.push(1'b1, ADDR_HOPS, 32'h2);
    u_master.push(1'b1, ADDR_OUTPUT, 32'h1);
    u_master.push(1'b1, ADDR_HOP_BASE + 12'h01C, 32'h7);
    u_master.push(1'b0, ADDR_HOPS, 32'h0);
    u_master.push(1'b0, ADDR_OUTPUT, 32'h0);
    u_master.push(1'b0, ADDR_HOP_BASE + 12'h004, 32'h0);
    u_master.push(1'b1, ADDR_EVENT, 32'h3);
    u_master.push(1'b0, ADDR_CTRL, 32'h0);
    errors = '{1, 1, 1, 0, 0, 0, 0, 0};
    values = '{'x, 'x, 'x, 32'h1, 32'h1, 32'h200, 'x, 32'h1};
    expect_results(errors, values, "config while enabled");
    check(hop_count === 3'd1 && ir_enable === 1'b1 && hop_length[3] === 10'd0, "errors: outputs unchanged");
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "errors: clear ENABLE");
  endtask

  // hop plan validity on the ENABLE write
  task automatic test_plans();
    $display("plans: validity checked when ENABLE is written");
    plan_case("three hops in one tone", 3, '{0, 400, 500, 0}, '{512, 201, 512, 0}, 1'b0);
    plan_case("three chained hops", 3, '{0, 400, 800, 0}, '{512, 512, 512, 0}, 1'b1);
    plan_case("no hops", 0, '{0, 0, 0, 0}, '{512, 0, 0, 0}, 1'b0);
    write_expect(ADDR_CTRL, 32'h2, 1'b0, "plans: CTRL without ENABLE");
    read_expect(ADDR_STATUS, 32'h5, "plans: CTRL without ENABLE keeps PLAN_ERROR");
    plan_case("five hops", 5, '{0, 0, 0, 0}, '{16, 16, 16, 16}, 1'b0);
    plan_case("seven hops", 7, '{0, 0, 0, 0}, '{16, 16, 16, 16}, 1'b0);
    plan_case("one hop", 1, '{1536, 0, 0, 0}, '{512, 0, 0, 0}, 1'b1);
    plan_case("length zero", 1, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 1'b0);
    plan_case("length 513", 1, '{0, 0, 0, 0}, '{513, 0, 0, 0}, 1'b0);
    plan_case("past the grid", 1, '{1537, 0, 0, 0}, '{512, 0, 0, 0}, 1'b0);
    plan_case("last hop past the grid", 2, '{0, 2000, 0, 0}, '{100, 49, 0, 0}, 1'b0);
    plan_case("last hop at the grid end", 2, '{0, 2000, 0, 0}, '{100, 48, 0, 0}, 1'b1);
    plan_case("hops 1 and 3 overlap", 4, '{0, 50, 120, 140}, '{100, 100, 100, 5}, 1'b0);
    plan_case("hops 0 and 3 overlap", 4, '{0, 600, 300, 90}, '{100, 100, 400, 10}, 1'b0);
    plan_case("four chained hops", 4, '{0, 200, 400, 600}, '{300, 300, 300, 300}, 1'b1);
    plan_case("hops 0 and 2 touch", 3, '{0, 50, 99, 0}, '{100, 100, 100, 0}, 1'b0);
    plan_case("hops 0 and 2 adjoin", 3, '{0, 50, 100, 0}, '{100, 100, 100, 0}, 1'b1);
    plan_case("unused hops ignored", 2, '{0, 5, 0, 0}, '{10, 10, 0, 1023}, 1'b1);
    plan_case("length too long in hop 3", 4, '{0, 512, 1024, 1536}, '{512, 512, 512, 1023}, 1'b0);
    plan_case("gap between hops", 2, '{0, 100, 0, 0}, '{10, 10, 0, 0}, 1'b1);
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "plans: clear ENABLE");
  endtask

  // report capture, overrun, W1C and irq
  task automatic test_events();
    bit errors[$];
    logic [31:0] values[$];
    logic error;
    logic [31:0] read_data;
    $display("events: capture, overrun, write-1-to-clear, irq");
    for (int word = 0; word < 8; word++) begin
      report_data[word] = {32'hA000_0000 + 32'(word * 2 + 1), 32'hA000_0000 + 32'(word * 2)};
    end
    pulse_capture();
    report_data = '0;
    read_expect(ADDR_EVENT, 32'h1, "events: DONE after capture");
    check(!irq, "events: irq masked");
    for (int index = 0; index < 16; index++) begin
      read_expect(ADDR_REPORT_BASE + 12'(4 * index), 32'hA000_0000 + 32'(index), "events: REPORT");
    end
    write_expect(ADDR_CTRL, 32'h2, 1'b0, "events: IRQ_ENABLE");
    check(irq, "events: irq with DONE and IRQ_ENABLE");
    write_expect(ADDR_EVENT, 32'h2, 1'b0, "events: clear OVERRUN only");
    read_expect(ADDR_EVENT, 32'h1, "events: DONE kept");
    pulse_overrun();
    read_expect(ADDR_EVENT, 32'h3, "events: OVERRUN set");
    read_expect(ADDR_REPORT_BASE, 32'hA000_0000, "events: REPORT kept");

    // W1C of DONE back to back with a read, and irq falls with DONE
    u_master.push(1'b1, ADDR_EVENT, 32'h1);
    u_master.push(1'b0, ADDR_EVENT, 32'h0);
    errors = '{0, 0};
    values = '{'x, 32'h2};
    expect_results(errors, values, "events: clear DONE");
    check(!irq, "events: irq falls with DONE");
    write_expect(ADDR_EVENT, 32'h2, 1'b0, "events: clear OVERRUN");

    // capture on the edge at which DONE is cleared sets DONE again
    // The master takes the queued write into its address phase at the next edge and into
    // its data phase at the one after.
    pulse_capture();
    check(irq, "events: irq on capture");
    u_master.push(1'b1, ADDR_EVENT, 32'h1);
    @(posedge clk_fab);
    @(posedge clk_fab);
    @(negedge clk_fab);
    check(u_dut.data_write && !done_flag && u_dut.event_done, "events: done_flag shows DONE as the W1C leaves it");
    capture = 1'b1;
    @(posedge clk_fab);
    #10;
    capture = 1'b0;
    u_master.drain();
    u_master.take_result(error, read_data);
    check(error === 1'b0, "events: W1C response");
    read_expect(ADDR_EVENT, 32'h1, "events: capture wins over the clear");

    // CORE_RESET follows the synchronized core reset
    core_in_reset = 1'b1;
    read_expect(ADDR_STATUS, 32'h3, "events: CORE_RESET");
    core_in_reset = 1'b0;
    write_expect(ADDR_EVENT, 32'h3, 1'b0, "events: clear all");
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "events: clear IRQ_ENABLE");
  endtask

  // reset in the middle of traffic
  task automatic test_reset_in_traffic();
    $display("reset in traffic: burst and ERROR response cut by rst_fab_n");
    pulse_capture();
    write_expect(ADDR_CTRL, 32'h2, 1'b0, "traffic: IRQ_ENABLE");
    for (int index = 0; index < 20; index++) begin
      u_master.push(1'b1, ADDR_GAIN, 32'(index));
    end
    repeat (6) @(posedge clk_fab);
    apply_reset(2);
    read_expect(ADDR_GAIN, 32'h0, "traffic: GAIN default");
    read_expect(ADDR_EVENT, 32'h0, "traffic: EVENT default");
    read_expect(ADDR_CTRL, 32'h0, "traffic: CTRL default");
    check(!irq, "traffic: irq low");

    u_master.push(1'b1, ADDR_STATUS, 32'h0);
    wait (!ahb_hreadyout);
    apply_reset(1);
    read_expect(ADDR_STATUS, 32'h1, "traffic: slave answers after an ERROR cut by reset");
  endtask

  initial begin
    $display("ahb_regs bench");
    test_reset();
    test_back_to_back();
    test_errors();
    test_plans();
    test_events();
    test_reset_in_traffic();
    check(protocol_errors == 0, "bus protocol monitor");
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
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
