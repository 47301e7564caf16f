// Report crossing
module report_crossing (
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic report_valid,
  output logic report_idle,
  input  logic clk_fab,
  input  logic fab_rst_n,
  input  logic done_flag,
  output logic capture,
  output logic overrun
);

  logic report_request;
  logic report_ack;

  // synchronize the fabric side into the core
  logic fab_running_core;
  logic ack_core;

  sync_cell u_fab_reset_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(fab_rst_n),
    .q(fab_running_core)
  );

  sync_cell u_ack_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(report_ack),
    .q(ack_core)
  );

  // raise the request for a finished report
  logic core_side_rst_n;
  logic report_pending;
  logic raise;

  assign core_side_rst_n = core_rst_n & fab_running_core;
  assign raise = !report_request & !ack_core & (report_pending | report_valid);

  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      report_request <= 1'b0;
      report_pending <= 1'b0;
    end else begin
      if (report_request) begin
        report_request <= !ack_core;
      end else begin
        report_request <= raise;
      end
      report_pending <= !raise & (report_pending | report_valid);
    end
  end

  // A reset can drop the request after the fabric has sampled it, so the fabric may still
  // capture the held report up to about 8.3 ns later. Stay busy for 15 cycles after any
  // reset, by which time such a capture has started and its acknowledge is visible here.
  logic [3:0] settle_count;

  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      settle_count <= 4'd15;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  assign report_idle = settle_count == 4'd0 & !report_request & !report_pending & !ack_core;

  // synchronize the core side into the fabric
  logic core_running_fab;
  logic request_fab;

  sync_cell u_core_reset_sync (
    .clk(clk_fab),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_running_fab)
  );

  sync_cell u_request_sync (
    .clk(clk_fab),
    .rst_n(fab_rst_n),
    .d(report_request),
    .q(request_fab)
  );

  // Acknowledge every new request at once, whether the report is captured or dropped,
  // so the core never waits for software.
  logic fab_side_rst_n;
  logic new_request;

  assign fab_side_rst_n = fab_rst_n & core_running_fab;
  assign new_request = request_fab & !report_ack;

  always_ff @(posedge clk_fab) begin
    if (!fab_side_rst_n) begin
      report_ack <= 1'b0;
      capture <= 1'b0;
      overrun <= 1'b0;
    end else begin
      report_ack <= request_fab;
      capture <= new_request & !done_flag;
      overrun <= new_request & done_flag;
    end
  end

endmodule
