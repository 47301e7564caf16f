// Clock gate enable bench
`timescale 1ns / 1ps

`ifndef DESIGN_TOP
`define DESIGN_TOP prs_engine
`endif

package gate_enables_pkg;
  int probes = 0;
  int probes_read = 0;
  int gates_unknown = 0;
  int unknown_reads = 0;
  int reads = 0;
  event sample;
endpackage

module gate_enable_probe (
  input logic enable
);
  import gate_enables_pkg::*;

  string gate;
  int own_reads = 0;
  bit unknown_seen = 1'b0;

  // register the probe under its gate's path
  initial begin
    string path;
    path = $sformatf("%m");
    gate = path;
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == ".") begin
        gate = path.substr(0, index - 1);
        break;
      end
    end
    probes++;
    $display("gate-enables: probe %s", gate);
  end

  // read the enable at each sample
  always @(sample) begin
    if (own_reads == 0) probes_read++;
    own_reads++;
    reads++;
    if ($isunknown(enable)) begin
      unknown_reads++;
      if (!unknown_seen) begin
        unknown_seen = 1'b1;
        gates_unknown++;
        $error("%s: enable is %b at %0.3f ns", gate, enable, $realtime);
      end
    end
  end

endmodule

bind clock_gate gate_enable_probe u_enable_probe (.enable(enable));

module gate_enables_tb;
  import gate_enables_pkg::*;

  localparam realtime CORE_HALF = 0.4069;
  localparam realtime FAB_HALF = 1.25;
  localparam int RESET_FAB_CYCLES = 40;
  localparam int SETTLE_FAB_CYCLES = 10;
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

  `DESIGN_TOP dut (.*);

  // sample every enable at both clocks' falling edges while watching
  // The falling edge keeps the reads clear of the rising edges, where registers and enables change. The bench
  // drives the samples, because a gate behind a closed gate sees no edges of its own clock.
  bit watching = 1'b0;

  always @(negedge clk_core) if (watching) -> sample;
  always @(negedge clk_fab) if (watching) -> sample;

  int gates = 0;

  initial begin
    if (!$value$plusargs("gates=%d", gates)) gates = 0;
    $display("gate-enables: both resets low from an unknown start, %0d clock gates expected", gates);

    // hold both resets
    repeat (RESET_FAB_CYCLES) @(negedge clk_fab);
    $display("gate-enables: %0d probes bound to clock gates", probes);

    // release both resets, the core's away from its clock edges
    rst_fab_n = 1'b1;
    #0.2;
    rst_core_n = 1'b1;
    $display("gate-enables: resets released at %0.1f ns", $realtime);

    // let the synchronized resets end, then read the enables
    repeat (SETTLE_FAB_CYCLES) @(negedge clk_fab);
    watching = 1'b1;
    $display("gate-enables: reading the enables from %0.1f ns", $realtime);
    repeat (WATCH_FAB_CYCLES) @(negedge clk_fab);
    #0.1;
    watching = 1'b0;
    $display("gate-enables: %0d reads of %0d probes, %0d unknown", reads, probes_read, unknown_reads);

    // judge the reads and the count of gates
    if (gates <= 0) begin
      $display("GATE-ENABLES FAIL: no count of clock gates given (+gates=N), %0d probes read", probes_read);
    end else if (probes != gates) begin
      $display("GATE-ENABLES FAIL: %0d probes for %0d clock gates", probes, gates);
    end else if (probes_read != probes) begin
      $display("GATE-ENABLES FAIL: %0d of %0d clock gates read", probes_read, probes);
    end else if (gates_unknown > 0) begin
      $display("GATE-ENABLES FAIL: %0d of %0d clock gate enables unknown after reset", gates_unknown, probes_read);
    end else begin
      $display("GATE-ENABLES PASS: %0d of %0d clock gate enables known after reset, %0d reads", probes_read, gates,
               reads);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #5000;
    $error("watchdog: the bench did not finish");
    $display("GATE-ENABLES FAIL: watchdog");
    $finish;
  end

endmodule
