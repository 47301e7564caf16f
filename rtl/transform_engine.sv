// Transform engine
module transform_engine
  import prs_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             network_clk,
  input  logic             transform_clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             done,
  output logic [15:0]      transform_cycles,
  input  logic [7:0]       unit_ce,
  input  logic [7:0]       unit_we,
  input  logic [7:0][7:0]  unit_addr,
  input  logic [7:0][63:0] unit_wdata,
  output logic [7:0]       bank_ce,
  output logic [7:0]       bank_we,
  output logic [7:0][7:0]  bank_addr,
  output logic [7:0][63:0] bank_wdata,
  input  logic [7:0][63:0] bank_rdata
);

  // bank input registers
  always_ff @(posedge network_clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      bank_addr <= '0;
      bank_wdata <= '0;
    end else begin
      bank_ce <= unit_ce;
      bank_we <= unit_we;
      bank_addr <= unit_addr;
      bank_wdata <= unit_wdata;
    end
  end

  // control placeholder
  always_ff @(posedge transform_clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      transform_cycles <= '0;
    end else begin
      done <= start;
    end
  end

endmodule
