// Four-state reset bench
`timescale 1ns / 1ps
module four_state_tb;

  localparam realtime CORE_HALF = 0.4069;
  localparam realtime FAB_HALF = 1.25;
  localparam int RESET_FAB_CYCLES = 40;
  localparam int WATCH_FAB_CYCLES = 40;

  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tid = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  always #CORE_HALF clk_core = ~clk_core;
  always #FAB_HALF clk_fab = ~clk_fab;

  prs_engine dut (.*);

  // count clock edges
  int core_edges = 0;
  int fab_edges = 0;
  always @(posedge clk_core) core_edges++;
  always @(posedge clk_fab) fab_edges++;

  // check the control outputs and the data outputs that reset clears
  int failures = 0;

  task automatic check_outputs(input string phase);
    string unknown;
    unknown = "";
    if ($isunknown(s_axis_tready)) unknown = {unknown, " s_axis_tready"};
    if ($isunknown(m_axis_tvalid)) unknown = {unknown, " m_axis_tvalid"};
    if ($isunknown(m_axis_tlast)) unknown = {unknown, " m_axis_tlast"};
    if ($isunknown(m_axis_tdata)) unknown = {unknown, " m_axis_tdata"};
    if ($isunknown(ahb_hreadyout)) unknown = {unknown, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) unknown = {unknown, " ahb_hresp"};
    if ($isunknown(ahb_hrdata)) unknown = {unknown, " ahb_hrdata"};
    if ($isunknown(irq)) unknown = {unknown, " irq"};
    if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
    if (unknown != "") begin
      failures++;
      $error("%s: unknown outputs:%s", phase, unknown);
    end
  endtask

  // check the step clock gates' enables
  task automatic check_gates(input string phase, input bit open);
    logic [6:0] enables;
    enables = {dut.u_ingest_gate.enable, dut.u_estimate_gate.enable, dut.u_derotate_gate.enable,
               dut.u_transform_gate.enable, dut.u_search_gate.enable, dut.u_output_gate.enable,
               dut.u_network_gate.enable};
    if ($isunknown(enables)) begin
      failures++;
      $error("%s: clock gate enables %b (ingest, estimate, derotate, transform, search, output, network)", phase, enables);
    end else if (open && enables !== 7'h7f) begin
      failures++;
      $error("%s: clock gate enables %b, every gate must be open in core reset", phase, enables);
    end
  endtask

  // compare a value with the one the interface defines, so an X bit fails
  // A check that fails again in the same phase is counted and reported only once, so that a
  // stuck output does not bury the rest of the log.
  bit reported[string];
  int repeats = 0;

  task automatic expect_value(input string phase, input string name, input logic [63:0] value,
                              input logic [63:0] expected);
    string bits;
    if (value !== expected) begin
      if (reported.exists({phase, ": ", name})) begin
        repeats++;
        return;
      end
      reported[{phase, ": ", name}] = 1'b1;
      bits = "";
      for (int bit_index = 63; bit_index >= 0; bit_index--) begin
        if (value[bit_index] !== expected[bit_index]) bits = {bits, $sformatf(" %0d", bit_index)};
      end
      failures++;
      $error("%s: %s is %0h, expected %0h, bits differ:%s", phase, name, value, expected, bits);
    end
  endtask

  // check the outputs that rest at a fixed value with no transfer or occasion running
  task automatic check_idle(input string phase);
    expect_value(phase, "s_axis_tready", s_axis_tready, 1'b0);
    expect_value(phase, "m_axis_tvalid", m_axis_tvalid, 1'b0);
    expect_value(phase, "ahb_hreadyout", ahb_hreadyout, 1'b1);
    expect_value(phase, "ahb_hresp", ahb_hresp, 1'b0);
    expect_value(phase, "ahb_hrdata", ahb_hrdata, 32'h0);
    expect_value(phase, "irq", irq, 1'b0);
    expect_value(phase, "scan_out", scan_out, 12'h000);
  endtask

  // read one register over AHB, check the response is known and compare the data
  int reads = 0;
  int read_failures = 0;

  task automatic read_register(input logic [11:0] address, input string name, input logic [31:0] expected);
    int failures_before;
    failures_before = failures;
    reads++;
    @(negedge clk_fab);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(negedge clk_fab);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    while (ahb_hreadyout !== 1'b1) begin
      if ($isunknown(ahb_hreadyout) || fab_edges > 1000) begin
        failures++;
        read_failures++;
        $error("read of %s: hreadyout is %b", name, ahb_hreadyout);
        return;
      end
      @(negedge clk_fab);
    end
    if ($isunknown({ahb_hresp, ahb_hrdata})) begin
      failures++;
      $error("read of %s: hresp %b, hrdata %h", name, ahb_hresp, ahb_hrdata);
    end
    expect_value($sformatf("read of %s at %h", name, address), "hresp", ahb_hresp, 1'b0);
    expect_value($sformatf("read of %s at %h", name, address), "hrdata", ahb_hrdata, expected);
    $display("  %s reads %h, response %b", name, ahb_hrdata, ahb_hresp);
    if (failures != failures_before) read_failures++;
  endtask

  initial begin
    $display("four-state: both resets low from an unknown start");

    // hold both resets
    repeat (RESET_FAB_CYCLES) @(negedge clk_fab);
    $display("four-state: %0d clk_core and %0d clk_fab edges in reset", core_edges, fab_edges);
    check_gates("in reset", 1'b1);
    check_outputs("in reset");
    check_idle("in reset");

    // release both resets, the core's away from its clock edges
    rst_fab_n = 1'b1;
    #0.2;
    rst_core_n = 1'b1;
    $display("four-state: resets released at %0t", $realtime);

    // watch the outputs after release
    repeat (WATCH_FAB_CYCLES) begin
      @(negedge clk_fab);
      check_outputs("after reset");
      check_gates("after reset", 1'b0);
      check_idle("after reset");
    end
    $display("four-state: %0d clk_core and %0d clk_fab edges watched after release", core_edges, fab_edges);

    // read every register against its value after both resets
    // STATUS is the exception to the zero reset values. IDLE reads 1 once the core has left reset
    // and has seen ENABLE at 0, which the watch above leaves ample time for.
    $display("four-state: reading the registers, %0d failed checks so far", failures);
    read_register(12'h000, "CTRL", 32'h0000_0000);
    read_register(12'h004, "STATUS", 32'h0000_0001);
    read_register(12'h008, "EVENT", 32'h0000_0000);
    read_register(12'h010, "HOPS", 32'h0000_0000);
    read_register(12'h014, "GAIN", 32'h0000_0000);
    read_register(12'h018, "NOISE", 32'h0000_0000);
    read_register(12'h01c, "K_NOISE", 32'h0000_0000);
    read_register(12'h020, "K_PEAK", 32'h0000_0000);
    read_register(12'h024, "OUTPUT", 32'h0000_0000);
    for (int hop = 0; hop < 4; hop++) begin
      read_register(12'h040 + 12'(8 * hop), $sformatf("HOP_START[%0d]", hop), 32'h0000_0000);
      read_register(12'h044 + 12'(8 * hop), $sformatf("HOP_LENGTH[%0d]", hop), 32'h0000_0000);
    end
    for (int index = 0; index < 16; index++) begin
      read_register(12'h100 + 12'(4 * index), $sformatf("REPORT[%0d]", index), 32'h0000_0000);
    end
    $display("four-state: %0d registers read, %0d of them wrong or unknown", reads, read_failures);

    check_outputs("after the reads");

    // check the idle outputs again once the last data phase has ended
    @(negedge clk_fab);
    check_idle("after the reads");

    if (repeats > 0) $display("four-state: %0d repeats of failed checks not counted", repeats);

    if (failures == 0) begin
      $display("FOUR-STATE PASS: every output and clock gate enable is known after reset, and every register and idle output holds its reset value");
    end else begin
      $display("FOUR-STATE FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #5000;
    $error("watchdog: the bench did not finish");
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
