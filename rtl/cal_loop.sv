// Calibration loops
module cal_loop
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4:0]             gain,
  input  logic                   meas_valid,
  output logic                   meas_ready,
  input  logic [1:0]             meas_pair,
  input  logic [23:0]            meas_phase,
  input  logic [23:0]            meas_slope,
  input  logic [10:0]            meas_center,
  input  logic                   derive_start,
  output logic                   derive_done,
  output logic [2:0][23:0]       state_phase,
  output logic [2:0][23:0]       state_slope,
  output logic [2:0][10:0]       state_center,
  output logic [3:0][23:0]       hop_phase,
  output logic [3:0][23:0]       hop_slope
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meas_ready <= 1'b0;
      derive_done <= 1'b0;
      state_phase <= '0;
      state_slope <= '0;
      state_center <= '0;
      hop_phase <= '0;
      hop_slope <= '0;
    end else begin
      meas_ready <= 1'b1;
      derive_done <= derive_start;
    end
  end

endmodule
