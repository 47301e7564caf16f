// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // The stages have no reset of their own, so the raw reset reaches only the first stage.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = second_stage;

endmodule
