// Derotator
module derotator
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   done,
  input  logic [2:0]             hop_count,
  input  logic [3:0][10:0]       hop_start,
  input  logic [3:0][9:0]        hop_length,
  input  logic [3:0][23:0]       hop_phase,
  input  logic [3:0][23:0]       hop_slope,
  output logic [7:0]             mem_ce,
  output logic [7:0]             mem_we,
  output logic [7:0][7:0]        mem_addr,
  output logic [7:0][63:0]       mem_wdata,
  input  logic [7:0][63:0]       mem_rdata
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      mem_ce <= '0;
      mem_we <= '0;
      mem_addr <= '0;
      mem_wdata <= '0;
    end else begin
      done <= start;
    end
  end

endmodule
