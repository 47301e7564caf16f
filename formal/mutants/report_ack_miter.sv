// Report crossing against its copy without the acknowledge reset

module report_ack_miter #(
  parameter bit OFFER_WHEN_IDLE = 1'b1,
  parameter bit CLOCK_RATIO = 1'b1
) (
  input  logic clk_core,
  input  logic clk_fab,
  input  logic rst_core_n,
  input  logic rst_fab_n,
  input  logic report_valid,
  input  logic done_flag
);

  logic core_rst_n;
  logic fab_rst_n;

  // register each reset in its own domain, as the block does
  always_ff @(posedge clk_core) core_rst_n <= rst_core_n;
  always_ff @(posedge clk_fab) fab_rst_n <= rst_fab_n;

  logic golden_idle;
  logic golden_capture;
  logic golden_overrun;
  logic mutant_idle;
  logic mutant_capture;
  logic mutant_overrun;

  report_crossing u_golden (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .report_valid (report_valid),
    .report_idle  (golden_idle),
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .done_flag    (done_flag),
    .capture      (golden_capture),
    .overrun      (golden_overrun)
  );

  report_crossing_mutant u_mutant (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .report_valid (report_valid),
    .report_idle  (mutant_idle),
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .done_flag    (done_flag),
    .capture      (mutant_capture),
    .overrun      (mutant_overrun)
  );

  clock_ratio #(
    .ENABLE (CLOCK_RATIO)
  ) u_clock_ratio (
    .clk_core (clk_core),
    .clk_fab  (clk_fab)
  );

  // power up with both resets low until each domain has seen its reset
  logic fab_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk_fab) if (!fab_rst_n) fab_reset_seen <= 1'b1;
  always_ff @(posedge clk_core) if (!core_rst_n) core_reset_seen <= 1'b1;

  logic started;
  logic core_first = 1'b1;
  logic fab_first = 1'b1;

  always_ff @(posedge clk_core) core_first <= 1'b0;
  always_ff @(posedge clk_fab) fab_first <= 1'b0;

  assign started = fab_reset_seen && core_reset_seen;

  always_comb begin
    if (!fab_reset_seen) assume (!fab_rst_n);
    if (!core_reset_seen) assume (!core_rst_n);
    // The synchronizers of the other domain's reset have no reset, so both copies power them up alike.
    if (core_first) begin
      assume (u_golden.u_fab_reset_sync.first_stage == u_mutant.u_fab_reset_sync.first_stage);
      assume (u_golden.u_fab_reset_sync.second_stage == u_mutant.u_fab_reset_sync.second_stage);
    end
    if (fab_first) begin
      assume (u_golden.u_core_reset_sync.first_stage == u_mutant.u_core_reset_sync.first_stage);
      assume (u_golden.u_core_reset_sync.second_stage == u_mutant.u_core_reset_sync.second_stage);
    end
    if (OFFER_WHEN_IDLE) assume (!report_valid || golden_idle);
    if (started) begin
      assert (golden_idle == mutant_idle);
      assert (golden_capture == mutant_capture);
      assert (golden_overrun == mutant_overrun);
    end
  end

endmodule
