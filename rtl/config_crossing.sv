// Configuration crossing
module config_crossing (
  input  logic clk_fab,
  input  logic fab_rst_n,
  input  logic enable,
  input  logic [2:0] hop_count,
  input  logic [3:0][10:0] hop_start,
  input  logic [3:0][9:0] hop_length,
  input  logic [4:0] gain,
  input  logic [10:0] noise_start,
  input  logic [3:0] noise_log2,
  input  logic [15:0] k_noise,
  input  logic [15:0] k_peak,
  input  logic ir_enable,
  output logic status_idle,
  output logic core_in_reset,
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic between_occasions,
  output logic [2:0] cfg_hop_count,
  output logic [3:0][10:0] cfg_hop_start,
  output logic [3:0][9:0] cfg_hop_length,
  output logic [4:0] cfg_gain,
  output logic [10:0] cfg_noise_start,
  output logic [3:0] cfg_noise_log2,
  output logic [15:0] cfg_k_noise,
  output logic [15:0] cfg_k_peak,
  output logic cfg_ir_enable,
  output logic run_enable
);

  logic config_request;
  logic config_ack;
  logic core_idle;

  // synchronize the core side into the fabric
  logic core_running_fab;
  logic ack_fab;
  logic idle_fab;

  sync_cell u_core_reset_sync (
    .clk(clk_fab),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_running_fab)
  );

  sync_cell u_ack_sync (
    .clk(clk_fab),
    .rst_n(fab_rst_n),
    .d(config_ack),
    .q(ack_fab)
  );

  sync_cell u_idle_sync (
    .clk(clk_fab),
    .rst_n(fab_rst_n),
    .d(core_idle),
    .q(idle_fab)
  );

  assign core_in_reset = !core_running_fab;

  // Hold the request until the core acknowledges it, so that a short ENABLE pulse is
  // never missed, and report idle only after the core has answered the falling request.
  logic fab_side_rst_n;
  logic idle_flag;

  assign fab_side_rst_n = fab_rst_n & core_running_fab;

  always_ff @(posedge clk_fab) begin
    if (!fab_side_rst_n) begin
      config_request <= 1'b0;
      idle_flag <= 1'b0;
    end else begin
      if (config_request) begin
        config_request <= enable | !ack_fab;
      end else begin
        config_request <= enable & !ack_fab;
      end
      idle_flag <= !enable & !config_request & !ack_fab & idle_fab;
    end
  end

  assign status_idle = idle_flag & !enable;

  // synchronize the fabric side into the core
  logic fab_running_core;
  logic request_core;

  sync_cell u_fab_reset_sync (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(fab_rst_n),
    .q(fab_running_core)
  );

  sync_cell u_request_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(config_request),
    .q(request_core)
  );

  // The copy is taken on the first cycle of a request and confirmed three cycles later.
  // A fabric reset clears the fields one clk_fab edge before it drops the request, and
  // the core sees that reset before it confirms, so a copy of cleared fields is never used.
  logic core_side_rst_n;
  logic [1:0] arm_count;
  logic copy_enable;

  assign core_side_rst_n = core_rst_n & fab_running_core;
  assign copy_enable = request_core & between_occasions & !run_enable & arm_count == 2'd0;

  always_ff @(posedge clk_core) begin
    if (!core_side_rst_n) begin
      arm_count <= '0;
      run_enable <= 1'b0;
      config_ack <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      if (!request_core) begin
        arm_count <= '0;
        run_enable <= 1'b0;
      end else if (!run_enable && between_occasions) begin
        if (arm_count == 2'd3) begin
          run_enable <= 1'b1;
        end else begin
          arm_count <= arm_count + 2'd1;
        end
      end
      config_ack <= request_core;
      core_idle <= !request_core & !run_enable & between_occasions;
    end
  end

  // copy the held configuration
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cfg_hop_count <= '0;
      cfg_hop_start <= '0;
      cfg_hop_length <= '0;
      cfg_gain <= '0;
      cfg_noise_start <= '0;
      cfg_noise_log2 <= '0;
      cfg_k_noise <= '0;
      cfg_k_peak <= '0;
      cfg_ir_enable <= 1'b0;
    end else if (copy_enable) begin
      cfg_hop_count <= hop_count;
      cfg_hop_start <= hop_start;
      cfg_hop_length <= hop_length;
      cfg_gain <= gain;
      cfg_noise_start <= noise_start;
      cfg_noise_log2 <= noise_log2;
      cfg_k_noise <= k_noise;
      cfg_k_peak <= k_peak;
      cfg_ir_enable <= ir_enable;
    end
  end

endmodule
