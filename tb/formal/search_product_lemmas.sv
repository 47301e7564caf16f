// Multiply steps of the first-path search

module search_product_lemmas #(
  parameter bit ASSUME = 1'b0
) (
  input  logic        enable,
  input  logic [3:0]  phase,
  input  logic [9:0]  issue_count,
  input  logic [4:0]  multiply_count,
  output logic        product_live
);

  localparam logic [3:0] PEAK_DRAIN = 4'd2;
  localparam logic [3:0] NOISE = 4'd3;
  localparam logic [3:0] THRESHOLD = 4'd4;
  localparam logic [3:0] FIRST_PASS = 4'd5;

  // Flag the cycles whose noise product is read later. The threshold takes it in the first cycle of the first-path
  // pass, and each multiply step after the first builds on it.
  assign product_live = (phase == THRESHOLD && multiply_count != 5'd0) ||
                        (phase == FIRST_PASS && issue_count == 10'd0);

  logic [1:0] holds;

  // pass count wrapped before the noise step
  assign holds[0] = (phase == PEAK_DRAIN || phase == NOISE || phase == THRESHOLD) -> issue_count == 10'd0;

  // multiply steps bounded
  assign holds[1] = (phase == THRESHOLD) -> multiply_count <= 5'd16;

  for (genvar index = 0; index < 2; index++) begin : lemma
    always_comb begin
      if (enable) begin
        if (ASSUME) assume (holds[index]);
        else assert (holds[index]);
      end
    end
  end

endmodule
