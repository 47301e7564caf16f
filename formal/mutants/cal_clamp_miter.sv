// Calibration loop against its unclamped copy

module cal_clamp_miter #(
  parameter bit PAIR_BOUND = 1'b1,
  parameter bit LEMMAS = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4:0]             gain,
  input  logic                   meas_valid,
  input  logic [1:0]             meas_pair,
  input  logic [23:0]            meas_phase,
  input  logic [23:0]            meas_slope,
  input  logic [10:0]            meas_center,
  input  logic                   derive_start
);

  typedef struct packed {
    logic              meas_ready;
    logic              derive_done;
    logic [2:0][23:0]  state_phase;
    logic [2:0][23:0]  state_slope;
    logic [2:0][10:0]  state_center;
    logic [3:0][23:0]  hop_phase;
    logic [3:0][23:0]  hop_slope;
  } outputs_t;

  outputs_t golden;
  outputs_t mutant;

  cal_loop u_golden (
    .clk          (clk),
    .rst_n        (rst_n),
    .gain         (gain),
    .meas_valid   (meas_valid),
    .meas_ready   (golden.meas_ready),
    .meas_pair    (meas_pair),
    .meas_phase   (meas_phase),
    .meas_slope   (meas_slope),
    .meas_center  (meas_center),
    .derive_start (derive_start),
    .derive_done  (golden.derive_done),
    .state_phase  (golden.state_phase),
    .state_slope  (golden.state_slope),
    .state_center (golden.state_center),
    .hop_phase    (golden.hop_phase),
    .hop_slope    (golden.hop_slope)
  );

  cal_loop_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .gain         (gain),
    .meas_valid   (meas_valid),
    .meas_ready   (mutant.meas_ready),
    .meas_pair    (meas_pair),
    .meas_phase   (meas_phase),
    .meas_slope   (meas_slope),
    .meas_center  (meas_center),
    .derive_start (derive_start),
    .derive_done  (mutant.derive_done),
    .state_phase  (mutant.state_phase),
    .state_slope  (mutant.state_slope),
    .state_center (mutant.state_center),
    .hop_phase    (mutant.hop_phase),
    .hop_slope    (mutant.hop_slope)
  );

  // start in reset from any power-up, each copy from its own
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // name the loop's phases
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] REFERENCE = 3'd1;
  localparam logic [2:0] APPLY = 3'd4;

  logic [2:0] phase;
  logic loaded;

  assign phase = u_golden.phase;
  assign loaded = phase >= REFERENCE && phase <= APPLY;

  // Assume only what the estimator was proved to give, so that every other input stays free. Besides the outputs,
  // the copies' registers are asserted equal where they are read, which makes the comparison inductive.
  always_comb begin
    if (!started) assume (!rst_n);
    if (started && PAIR_BOUND) assume (!meas_valid || meas_pair <= 2'd2);
    if (started) begin
      assert (golden == mutant);
    end
    if (started && LEMMAS) begin
      assert (u_golden.phase == u_mutant.phase);
      assert (u_golden.derive_pending == u_mutant.derive_pending);
      assert (u_golden.pair == u_mutant.pair);
      if (phase != IDLE) begin
        assert (u_golden.target_phase == u_mutant.target_phase);
        assert (u_golden.target_slope == u_mutant.target_slope);
        assert (u_golden.target_center == u_mutant.target_center);
        assert (u_golden.multiplicand == u_mutant.multiplicand);
        assert (u_golden.multiplier == u_mutant.multiplier);
        assert (u_golden.product == u_mutant.product);
        assert (u_golden.bit_index == u_mutant.bit_index);
      end
      if (loaded) begin
        assert (u_golden.work_phase == u_mutant.work_phase);
        assert (u_golden.work_slope == u_mutant.work_slope);
      end
      if (phase == APPLY) begin
        assert (u_golden.phase_step == u_mutant.phase_step);
        assert (u_golden.slope_step == u_mutant.slope_step);
      end
    end
  end

endmodule
