// Bank network stand-in for unit benches
module unit_banks (
  input  logic             clk,
  input  logic [7:0]       mem_ce,
  input  logic [7:0]       mem_we,
  input  logic [7:0][7:0]  mem_addr,
  input  logic [7:0][63:0] mem_wdata,
  output logic [7:0][63:0] mem_rdata
);

  // Drive this pattern whenever a bank was not read on the last edge, as the macro's unknown output.
  localparam logic [63:0] POISON = 64'hDEAD_BEEF_0BAD_F00D;

  logic [63:0]      contents [8][256];
  logic [7:0]       ce_q;
  logic [7:0]       we_q;
  logic [7:0][7:0]  addr_q;
  logic [7:0][63:0] wdata_q;

  // bank input registers
  always_ff @(posedge clk) begin
    ce_q <= mem_ce;
    we_q <= mem_we;
    addr_q <= mem_addr;
    wdata_q <= mem_wdata;
  end

  // Use a plain always block, because the benches load the contents from outside.
  always @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (ce_q[bank]) begin
        mem_rdata[bank] <= contents[bank][addr_q[bank]];
        if (we_q[bank]) begin
          contents[bank][addr_q[bank]] <= wdata_q[bank];
        end
      end else begin
        mem_rdata[bank] <= POISON;
      end
    end
  end

endmodule
