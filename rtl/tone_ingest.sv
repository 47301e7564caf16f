// Tone ingest
module tone_ingest
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   done,
  input  logic [2:0]             hop_count,
  input  logic [3:0][10:0]       hop_start,
  input  logic [3:0][9:0]        hop_length,
  input  logic [31:0]            s_axis_tdata,
  input  logic [1:0]             s_axis_tid,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  output logic                   failed,
  output logic [3:0]             fail_status,
  output logic [7:0]             mem_ce,
  output logic [7:0]             mem_we,
  output logic [7:0][7:0]        mem_addr,
  output logic [7:0][63:0]       mem_wdata,
  input  logic [7:0][63:0]       mem_rdata
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      s_axis_tready <= 1'b0;
      failed <= 1'b0;
      fail_status <= 4'd0;
      mem_ce <= '0;
      mem_we <= '0;
      mem_addr <= '0;
      mem_wdata <= '0;
    end else begin
      done <= start;
    end
  end

endmodule
