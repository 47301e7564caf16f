// Clock ratio of the block's two domains

module clock_ratio #(
  parameter bit ENABLE = 1'b1
) (
  input  logic clk_core,
  input  logic clk_fab
);

  logic [2:0] core_count;
  logic [2:0] fab_mark;
  logic [2:0] fab_mark_last;
  logic [1:0] fab_edges = 2'd0;

  // count core edges, and mark the count at each fabric edge
  always_ff @(posedge clk_core) core_count <= core_count + 3'd1;

  always_ff @(posedge clk_fab) begin
    fab_mark <= core_count;
    fab_mark_last <= fab_mark;
    if (fab_edges != 2'd3) fab_edges <= fab_edges + 2'd1;
  end

  // A fabric period of 2.5 ns holds three or four core edges at 813.8 ps.
  always_comb begin
    if (ENABLE) begin
      assume (3'(core_count - fab_mark) <= 3'd4);
      if (fab_edges >= 2'd2) assume (3'(fab_mark - fab_mark_last) >= 3'd3);
    end
  end

endmodule
