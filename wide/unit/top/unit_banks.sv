// Wide bank network stand-in for unit benches
module unit_banks (
  input  logic              clk,
  input  logic [3:0]        mem_ce,
  input  logic [3:0]        mem_we,
  input  logic [3:0][7:0]   mem_addr,
  input  logic [3:0][127:0] mem_wdata,
  output logic [3:0][127:0] mem_rdata
);

  logic [3:0]        ce_q;
  logic [3:0]        we_q;
  logic [3:0][7:0]   addr_q;
  logic [3:0][127:0] wdata_q;

  // bank input registers
  always_ff @(posedge clk) begin
    ce_q <= mem_ce;
    we_q <= mem_we;
    addr_q <= mem_addr;
    wdata_q <= mem_wdata;
  end

  // The benches load the macros' contents from outside, through g_bank[b].u_ram.memory.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fakeram_256x128 u_ram (
      .rd_out  (mem_rdata[bank]),
      .addr_in (addr_q[bank]),
      .we_in   (we_q[bank]),
      .wd_in   (wdata_q[bank]),
      .clk     (clk),
      .ce_in   (ce_q[bank])
    );
  end

endmodule
