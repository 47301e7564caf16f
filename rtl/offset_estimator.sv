// Offset estimator
module offset_estimator
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   done,
  input  logic [2:0]             hop_count,
  input  logic [3:0][10:0]       hop_start,
  input  logic [3:0][9:0]        hop_length,
  output logic                   meas_valid,
  input  logic                   meas_ready,
  output logic [1:0]             meas_pair,
  output logic [23:0]            meas_phase,
  output logic [23:0]            meas_slope,
  output logic [10:0]            meas_center,
  output logic [7:0]             mem_ce,
  output logic [7:0]             mem_we,
  output logic [7:0][7:0]        mem_addr,
  output logic [7:0][63:0]       mem_wdata,
  input  logic [7:0][63:0]       mem_rdata
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      meas_valid <= 1'b0;
      meas_pair <= 2'd0;
      meas_phase <= 24'd0;
      meas_slope <= 24'd0;
      meas_center <= 11'd0;
      mem_ce <= '0;
      mem_we <= '0;
      mem_addr <= '0;
      mem_wdata <= '0;
    end else begin
      done <= start;
    end
  end

endmodule
