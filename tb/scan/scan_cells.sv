// Scan flop and clock gate models for netlist runs
// The kit's models of these cells keep their state in UDP tables, which Verilator does not schedule as flops:
// there a shift passes two flops of a chain in one edge. The run script names a wrapper of these models after
// every SDFH and ICG cell of the netlist.

// scan flop with inverting output
module scan_flop_model (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

// latch-based clock gate with test enable
module clock_gate_model (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
