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
    end else if (open && enables != 7'h7f) begin
      failures++;
      $error("%s: clock gate enables %b, every gate must be open in core reset", phase, enables);
    end
  endtask

  // read one register over AHB and check the response is known
  task automatic read_register(input logic [11:0] address, input string name);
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
        $error("read of %s: hreadyout is %b", name, ahb_hreadyout);
        return;
      end
      @(negedge clk_fab);
    end
    if ($isunknown({ahb_hresp, ahb_hrdata})) begin
      failures++;
      $error("read of %s: hresp %b, hrdata %h", name, ahb_hresp, ahb_hrdata);
    end else begin
      $display("four-state: %s reads %h, response %0d", name, ahb_hrdata, ahb_hresp);
    end
  endtask

  initial begin
    $display("four-state: both resets low from an unknown start");

    // hold both resets
    repeat (RESET_FAB_CYCLES) @(negedge clk_fab);
    $display("four-state: %0d clk_core and %0d clk_fab edges in reset", core_edges, fab_edges);
    check_gates("in reset", 1'b1);
    check_outputs("in reset");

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
    end
    $display("four-state: %0d clk_core and %0d clk_fab edges watched after release", core_edges, fab_edges);

    // read the status registers that the crossings feed
    read_register(12'h004, "STATUS");
    read_register(12'h008, "EVENT");
    read_register(12'h100, "REPORT[0]");
    check_outputs("after the reads");

    if (failures == 0) begin
      $display("FOUR-STATE PASS: every output and clock gate enable is known after reset");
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
