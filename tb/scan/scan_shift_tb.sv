// Scan shift bench
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAX_LENGTH = 1024;
  localparam realtime HALF_PERIOD = 5.0;

  logic              clk_core;
  logic              clk_fab;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic              s_axis_tready;
  logic [63:0]       m_axis_tdata;
  logic              m_axis_tlast;
  logic              m_axis_tvalid;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic              irq;

  // Both clocks run at the shift period in phase, and either can be stopped between shifts.
  logic clock = 1'b0;
  logic core_running = 1'b1;
  logic fab_running = 1'b1;
  assign clk_core = clock & core_running;
  assign clk_fab = clock & fab_running;
  always #HALF_PERIOD clock = ~clock;

  prs_engine dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .rst_core_n(1'b1),
    .rst_fab_n(1'b1),
    .s_axis_tdata(32'h0),
    .s_axis_tid(2'h0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'h0),
    .ahb_htrans(2'h0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'h2),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift random patterns and record what leaves each chain
  // A chain records a shift only when its own clock runs, and its output must hold while that clock is stopped.
  localparam int FAB_CHAIN = 11;
  localparam int SHIFTS = 2 * MAX_LENGTH + 64;
  localparam int HELD_SHIFTS = 2 * MAX_LENGTH;
  bit sent [CHAINS][SHIFTS + HELD_SHIFTS];
  bit seen [CHAINS][SHIFTS + HELD_SHIFTS];
  bit known [CHAINS][SHIFTS + HELD_SHIFTS];
  int recorded [CHAINS];
  int late_unknowns [CHAINS];
  int hold_failures [CHAINS];
  int failures = 0;

  // find a chain's length from its pattern
  // A bit sent at shift t leaves the last of L flops after shift t + L - 1, inverted once a flop.
  // An unknown output bit fits no length.
  function automatic int fits(input int chain, input int length);
    for (int shift = length - 1; shift < recorded[chain]; shift++) begin
      if (!known[chain][shift] || seen[chain][shift] != (sent[chain][shift - length + 1] ^ length[0])) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic shift_once(input bit core, input bit fab);
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] previous;
    core_running = core;
    fab_running = fab;
    bits = CHAINS'($urandom);
    previous = scan_out;
    scan_in = bits;
    @(posedge clock);
    @(negedge clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == FAB_CHAIN) ? fab : core) begin
        sent[chain][recorded[chain]] = bits[chain];
        seen[chain][recorded[chain]] = scan_out[chain];
        known[chain][recorded[chain]] = !$isunknown(scan_out[chain]);
        if (recorded[chain] >= MAX_LENGTH && $isunknown(scan_out[chain])) begin
          late_unknowns[chain]++;
        end
        recorded[chain]++;
      end else if (scan_out[chain] !== previous[chain]) begin
        hold_failures[chain]++;
      end
    end
  endtask

  initial begin
    // count unknown outputs before the first shift
    // Only a four-state run starts its flops unknown, and the run script checks this line there.
    int unknown_outputs;
    @(negedge clock);
    unknown_outputs = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown_outputs += int'($isunknown(scan_out[chain]));
    end
    $display("scan: %0d of %0d chain outputs unknown at the start", unknown_outputs, CHAINS);

    // shift on both clocks
    $display("scan: shifting %0d random bits through %0d chains at a %0.1f ns period", SHIFTS, CHAINS, 2 * HALF_PERIOD);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      shift_once(1'b1, 1'b1);
      if (shift % 512 == 0) begin
        $display("scan: %0d shifts done", shift);
      end
    end

    // shift on each clock alone
    $display("scan: %0d shifts on clk_core alone, then %0d on clk_fab alone", HELD_SHIFTS, HELD_SHIFTS);
    repeat (HELD_SHIFTS) shift_once(1'b1, 1'b0);
    repeat (HELD_SHIFTS) shift_once(1'b0, 1'b1);
    core_running = 1'b1;
    fab_running = 1'b1;

    // report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int length;
      string lengths;
      found = 0;
      length = 0;
      lengths = "";
      for (int candidate = 1; candidate <= MAX_LENGTH; candidate++) begin
        if (fits(chain, candidate)) begin
          found++;
          length = candidate;
          if (found <= 4) lengths = $sformatf("%s %0d", lengths, candidate);
        end
      end
      if (found == 1 && hold_failures[chain] == 0) begin
        string clock_name;
        clock_name = (chain == FAB_CHAIN) ? "clk_fab" : "clk_core";
        $display("SCAN chain %0d length %0d, %0d pattern bits out unchanged, held while %0s was stopped", chain, length,
                 recorded[chain] - length + 1, clock_name);
      end else if (found == 1) begin
        failures++;
        $display("SCAN ERROR chain %0d: output changed in %0d shifts while its clock was stopped", chain,
                 hold_failures[chain]);
      end else begin
        failures++;
        $display("SCAN ERROR chain %0d: %0d output bits unknown after shift %0d, %0d lengths up to %0d fit the pattern:%s",
                 chain, late_unknowns[chain], MAX_LENGTH, found, MAX_LENGTH, lengths);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains shift end to end", CHAINS);
    end else begin
      $display("SCAN FAIL: %0d chains", failures);
      $error("%0d chains failed", failures);
    end
    $finish;
  end

endmodule
