// Hop count bound of the configuration copy

module hop_count_bound #(
  parameter logic [2:0] HOP_LIMIT = 3'd4,
  parameter bit CLOCK_RATIO = 1'b1
) (
  input  logic              clk_fab,
  input  logic              clk_core,
  input  logic              rst_fab_n,
  input  logic              rst_core_n,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  input  logic              capture,
  input  logic              overrun,
  input  logic [7:0][63:0]  report_data,
  input  logic              between_occasions
);

  logic             fab_rst_n;
  logic             core_rst_n;

  // Register each reset in its own domain, as the block does, so that a domain never misses its own reset.
  always_ff @(posedge clk_fab) fab_rst_n <= rst_fab_n;
  always_ff @(posedge clk_core) core_rst_n <= rst_core_n;

  logic             ahb_hreadyout;
  logic             ahb_hresp;
  logic [31:0]      ahb_hrdata;
  logic             irq;
  logic             enable;
  logic [2:0]       hop_count;
  logic [3:0][10:0] hop_start;
  logic [3:0][9:0]  hop_length;
  logic [4:0]       gain;
  logic [10:0]      noise_start;
  logic [3:0]       noise_log2;
  logic [15:0]      k_noise;
  logic [15:0]      k_peak;
  logic             ir_enable;
  logic             status_idle;
  logic             core_in_reset;
  logic             done_flag;

  logic [2:0]       cfg_hop_count;
  logic [3:0][10:0] cfg_hop_start;
  logic [3:0][9:0]  cfg_hop_length;
  logic [4:0]       cfg_gain;
  logic [10:0]      cfg_noise_start;
  logic [3:0]       cfg_noise_log2;
  logic [15:0]      cfg_k_noise;
  logic [15:0]      cfg_k_peak;
  logic             cfg_ir_enable;
  logic             run_enable;

  ahb_regs u_regs (
    .clk_fab       (clk_fab),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .enable        (enable),
    .hop_count     (hop_count),
    .hop_start     (hop_start),
    .hop_length    (hop_length),
    .gain          (gain),
    .noise_start   (noise_start),
    .noise_log2    (noise_log2),
    .k_noise       (k_noise),
    .k_peak        (k_peak),
    .ir_enable     (ir_enable),
    .status_idle   (status_idle),
    .core_in_reset (core_in_reset),
    .capture       (capture),
    .overrun       (overrun),
    .report_data   (report_data),
    .done_flag     (done_flag)
  );

  config_crossing u_config_crossing (
    .clk_fab           (clk_fab),
    .fab_rst_n         (fab_rst_n),
    .enable            (enable),
    .hop_count         (hop_count),
    .hop_start         (hop_start),
    .hop_length        (hop_length),
    .gain              (gain),
    .noise_start       (noise_start),
    .noise_log2        (noise_log2),
    .k_noise           (k_noise),
    .k_peak            (k_peak),
    .ir_enable         (ir_enable),
    .status_idle       (status_idle),
    .core_in_reset     (core_in_reset),
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n),
    .between_occasions (between_occasions),
    .cfg_hop_count     (cfg_hop_count),
    .cfg_hop_start     (cfg_hop_start),
    .cfg_hop_length    (cfg_hop_length),
    .cfg_gain          (cfg_gain),
    .cfg_noise_start   (cfg_noise_start),
    .cfg_noise_log2    (cfg_noise_log2),
    .cfg_k_noise       (cfg_k_noise),
    .cfg_k_peak        (cfg_k_peak),
    .cfg_ir_enable     (cfg_ir_enable),
    .run_enable        (run_enable)
  );

  // Power up with both resets low. The core leaves reset only once both domains have seen a reset edge, as
  // when both resets are held together, and either reset may come again at any time after that.
  logic fab_reset_seen = 1'b0;
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk_fab) if (!fab_rst_n) fab_reset_seen <= 1'b1;
  always_ff @(posedge clk_core) if (!core_rst_n) core_reset_seen <= 1'b1;

  clock_ratio #(
    .ENABLE (CLOCK_RATIO)
  ) u_clock_ratio (
    .clk_core (clk_core),
    .clk_fab  (clk_fab)
  );

  // bound the copied hop count in every state after that
  always_comb begin
    if (!fab_reset_seen) assume (!fab_rst_n);
    if (!(fab_reset_seen && core_reset_seen)) assume (!core_rst_n);
    if (fab_reset_seen && core_reset_seen) assert (cfg_hop_count <= HOP_LIMIT);
  end

endmodule
