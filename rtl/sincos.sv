// Sine and cosine table
module sincos
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic [23:0]            angle,
  output logic signed [15:0]     sine,
  output logic signed [15:0]     cosine
);

  `include "sine_table.svh"

  logic [1:0] quadrant;
  logic [14:0] rising;
  logic [14:0] falling;

  // look up both quarter-wave samples
  always_ff @(posedge clk) begin
    quadrant <= angle[23:22];
    {rising, falling} <= quarter_sine(angle[21:12]);
  end

  // fold into the quadrant
  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        sine <= {1'b0, rising};
        cosine <= {1'b0, falling};
      end
      2'd1: begin
        sine <= {1'b0, falling};
        cosine <= -{1'b0, rising};
      end
      2'd2: begin
        sine <= -{1'b0, rising};
        cosine <= -{1'b0, falling};
      end
      default: begin
        sine <= -{1'b0, falling};
        cosine <= {1'b0, rising};
      end
    endcase
  end

endmodule
