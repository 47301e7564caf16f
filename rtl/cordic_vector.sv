// Vectoring CORDIC
module cordic_vector
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic signed [41:0]     x,
  input  logic signed [41:0]     y,
  output logic                   done,
  output logic [23:0]            angle
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      angle <= 24'd0;
    end else begin
      done <= start;
    end
  end

endmodule
