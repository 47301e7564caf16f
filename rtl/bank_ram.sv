// SRAM bank
module bank_ram (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic bank_clk;

  // gate the bank clock by its accesses
  clock_gate u_bank_gate (
    .clk(clk),
    .enable(ce | !rst_n),
    .test_enable(test_enable),
    .gated_clk(bank_clk)
  );

  fakeram_256x64 u_ram (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(bank_clk),
    .ce_in(ce)
  );

endmodule
