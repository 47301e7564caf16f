// PRS engine constants
package prs_pkg;

  // grid and memory
  localparam int POINTS = 2048;
  localparam int WORDS = 1024;
  localparam int BANKS = 8;
  localparam int ROWS = 256;
  localparam int MAX_HOPS = 4;
  localparam int MAX_TONES = 512;
  localparam int ANGLE_BITS = 24;
  localparam int REPORT_WORDS = 8;

  // report status codes
  localparam logic [3:0] STATUS_FOUND = 4'd0;
  localparam logic [3:0] STATUS_NO_PATH = 4'd1;
  localparam logic [3:0] STATUS_BAD_HOP = 4'd2;
  localparam logic [3:0] STATUS_BAD_LENGTH = 4'd3;

  // register offsets
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_EVENT = 12'h008;
  localparam logic [11:0] ADDR_HOPS = 12'h010;
  localparam logic [11:0] ADDR_GAIN = 12'h014;
  localparam logic [11:0] ADDR_NOISE = 12'h018;
  localparam logic [11:0] ADDR_K_NOISE = 12'h01C;
  localparam logic [11:0] ADDR_K_PEAK = 12'h020;
  localparam logic [11:0] ADDR_OUTPUT = 12'h024;
  localparam logic [11:0] ADDR_HOP_BASE = 12'h040;
  localparam logic [11:0] ADDR_REPORT_BASE = 12'h100;

  // bank of a word within its set: low bits folded with parity(w[9:2]) and w[9]
  function automatic logic [1:0] bank_of(input logic [9:0] word);
    bank_of = word[1:0] ^ {^word[9:2], word[9]};
  endfunction

  // row of a word within its bank
  function automatic logic [7:0] row_of(input logic [9:0] word);
    row_of = word[9:2];
  endfunction

  // tap order of the transform output
  function automatic logic [10:0] bitrev11(input logic [10:0] index);
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      bitrev11[bit_index] = index[10 - bit_index];
    end
  endfunction

endpackage
