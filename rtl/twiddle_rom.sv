// Twiddle ROM
module twiddle_rom (
  input  logic        clk,
  input  logic [8:0]  index,
  input  logic        swap,
  input  logic        negate,
  output logic [15:0] twiddle_real,
  output logic [15:0] twiddle_imag
);

  `include "twiddle_table.svh"

  logic [31:0] entry;
  logic [15:0] first;
  logic [15:0] second;
  logic        first_negate;

  // look up the octant entry
  assign entry = octant_twiddle(index);

  always_ff @(posedge clk) begin
    first <= swap ? entry[15:0] : entry[31:16];
    second <= swap ? entry[31:16] : entry[15:0];
    first_negate <= negate;
  end

  // negate, then clamp 32768
  always_ff @(posedge clk) begin
    if (first_negate) begin
      twiddle_real <= 16'd0 - first;
    end else if (first == 16'h8000) begin
      twiddle_real <= 16'h7FFF;
    end else begin
      twiddle_real <= first;
    end
    twiddle_imag <= (second == 16'h8000) ? 16'h7FFF : second;
  end

endmodule
