// Sine and cosine table
module sincos
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic [23:0]            angle,
  output logic signed [15:0]     sine,
  output logic signed [15:0]     cosine
);

  always_ff @(posedge clk) begin
    sine <= 16'sd0;
    cosine <= 16'sd0;
  end

endmodule
