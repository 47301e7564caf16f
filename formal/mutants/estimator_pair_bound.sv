// Pair bound of the offset estimator

module estimator_pair_bound #(
  parameter logic [2:0] HOP_LIMIT = 3'd4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic [2:0]             hop_count,
  input  logic [3:0][10:0]       hop_start,
  input  logic [3:0][9:0]        hop_length,
  input  logic                   meas_ready,
  input  logic [7:0][63:0]       mem_rdata
);

  logic                   done;
  logic                   meas_valid;
  logic [1:0]             meas_pair;
  logic [23:0]            meas_phase;
  logic [23:0]            meas_slope;
  logic [10:0]            meas_center;
  logic [7:0]             mem_ce;
  logic [7:0]             mem_we;
  logic [7:0][7:0]        mem_addr;
  logic [7:0][63:0]       mem_wdata;

  offset_estimator u_estimator (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .done        (done),
    .hop_count   (hop_count),
    .hop_start   (hop_start),
    .hop_length  (hop_length),
    .meas_valid  (meas_valid),
    .meas_ready  (meas_ready),
    .meas_pair   (meas_pair),
    .meas_phase  (meas_phase),
    .meas_slope  (meas_slope),
    .meas_center (meas_center),
    .mem_ce      (mem_ce),
    .mem_we      (mem_we),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_rdata   (mem_rdata)
  );

  // start in reset from any power-up
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // name the sequencer's phases
  localparam logic [3:0] NEXT = 4'd1;
  localparam logic [3:0] MEASURE = 4'd9;

  logic [3:0] phase;
  logic [1:0] pair;
  logic in_pair;
  logic past_check;

  assign phase = u_estimator.phase;
  assign pair = u_estimator.pair;
  assign in_pair = phase > NEXT && phase <= MEASURE;
  assign past_check = phase > 4'd4 && phase <= MEASURE;

  // Assume the hop count that the configuration copy gives. The bound is asserted with the two steps that make it
  // inductive.
  always_comb begin
    if (!started) assume (!rst_n);
    assume (hop_count <= HOP_LIMIT);
    if (started) begin
      assert (!meas_valid || phase == MEASURE);
      assert (!in_pair || pair <= 2'd2);
      assert (!past_check || meas_pair == pair);
      assert (!meas_valid || meas_pair <= 2'd2);
    end
  end

endmodule
