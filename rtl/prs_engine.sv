// PRS stitching and first-path engine
module prs_engine
  import prs_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        clk_fab,
  input  logic        rst_core_n,
  input  logic        rst_fab_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        irq,

  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // synchronize the resets
  logic core_rst_n;
  logic fab_rst_n;
  logic core_in_reset;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_rst_n)
  );

  // Register rst_fab_n once only, because it is already synchronous to clk_fab and the slave must take the first transfer after it.
  always_ff @(posedge clk_fab) begin
    fab_rst_n <= rst_fab_n;
  end

  // The slave enters reset at the first edge at which rst_fab_n is low, and leaves it with the registered reset,
  // so that it takes no transfer while rst_fab_n is low and still takes the first transfer after it. The crossings
  // keep the registered reset alone, so no gate stands in front of their synchronizers.
  logic slave_rst_n;

  assign slave_rst_n = fab_rst_n & rst_fab_n;

  // connect the registers and crossings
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
  logic             capture;
  logic             overrun;
  logic             done_flag;
  logic [7:0][63:0] report;

  logic             cfg_run_enable;
  logic [2:0]       cfg_hop_count;
  logic [3:0][10:0] cfg_hop_start;
  logic [3:0][9:0]  cfg_hop_length;
  logic [4:0]       cfg_gain;
  logic [10:0]      cfg_noise_start;
  logic [3:0]       cfg_noise_log2;
  logic [15:0]      cfg_k_noise;
  logic [15:0]      cfg_k_peak;
  logic             cfg_ir_enable;
  logic             between_occasions;
  logic             report_valid;
  logic             report_idle;

  ahb_regs u_regs (
    .clk_fab       (clk_fab),
    .fab_rst_n     (slave_rst_n),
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
    .report_data   (report),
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
    .run_enable        (cfg_run_enable)
  );

  report_crossing u_report_crossing (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .report_valid (report_valid),
    .report_idle  (report_idle),
    .clk_fab      (clk_fab),
    .fab_rst_n    (fab_rst_n),
    .done_flag    (done_flag),
    .capture      (capture),
    .overrun      (overrun)
  );

  // sequence the occasion
  logic       start_ingest;
  logic       start_estimate;
  logic       start_derive;
  logic       start_derotate;
  logic       start_transform;
  logic       start_search;
  logic       start_output;
  logic       ingest_done;
  logic       ingest_dropped;
  logic       estimate_done;
  logic       derive_done;
  logic       derotate_done;
  logic       transform_done;
  logic       search_done;
  logic       output_done;
  logic       ingest_active;
  logic       estimate_active;
  logic       derotate_active;
  logic       transform_active;
  logic       search_active;
  logic       output_active;
  logic       any_active;
  logic       ingest_failed;
  logic [3:0] fail_status;
  logic [7:0] occasion_number;

  occasion_control u_control (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .run_enable        (cfg_run_enable),
    .report_idle       (report_idle),
    .ingest_done       (ingest_done),
    .ingest_dropped    (ingest_dropped),
    .ingest_failed     (ingest_failed),
    .estimate_done     (estimate_done),
    .derive_done       (derive_done),
    .derotate_done     (derotate_done),
    .transform_done    (transform_done),
    .search_done       (search_done),
    .output_done       (output_done),
    .start_ingest      (start_ingest),
    .start_estimate    (start_estimate),
    .start_derive      (start_derive),
    .start_derotate    (start_derotate),
    .start_transform   (start_transform),
    .start_search      (start_search),
    .start_output      (start_output),
    .ingest_active     (ingest_active),
    .estimate_active   (estimate_active),
    .derotate_active   (derotate_active),
    .transform_active  (transform_active),
    .search_active     (search_active),
    .output_active     (output_active),
    .any_active        (any_active),
    .between_occasions (between_occasions),
    .report_valid      (report_valid),
    .occasion_number   (occasion_number)
  );

  // gate the step clocks, open in core reset
  logic ingest_clk;
  logic estimate_clk;
  logic derotate_clk;
  logic transform_clk;
  logic search_clk;
  logic output_clk;
  logic network_clk;

  clock_gate u_ingest_gate (
    .clk         (clk_core),
    .enable      (ingest_active || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ingest_clk)
  );

  clock_gate u_estimate_gate (
    .clk         (clk_core),
    .enable      (estimate_active || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  clock_gate u_derotate_gate (
    .clk         (clk_core),
    .enable      (derotate_active || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (derotate_clk)
  );

  clock_gate u_transform_gate (
    .clk         (clk_core),
    .enable      (transform_active || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (transform_clk)
  );

  clock_gate u_search_gate (
    .clk         (clk_core),
    .enable      (search_active || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (output_active || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  clock_gate u_network_gate (
    .clk         (clk_core),
    .enable      (any_active || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (network_clk)
  );

  // collect the bank requests
  logic [7:0]       ingest_mem_ce;
  logic [7:0]       ingest_mem_we;
  logic [7:0][7:0]  ingest_mem_addr;
  logic [7:0][63:0] ingest_mem_wdata;
  logic [7:0]       estimate_mem_ce;
  logic [7:0]       estimate_mem_we;
  logic [7:0][7:0]  estimate_mem_addr;
  logic [7:0][63:0] estimate_mem_wdata;
  logic [7:0]       derotate_mem_ce;
  logic [7:0]       derotate_mem_we;
  logic [7:0][7:0]  derotate_mem_addr;
  logic [7:0][63:0] derotate_mem_wdata;
  logic [7:0]       search_mem_ce;
  logic [7:0]       search_mem_we;
  logic [7:0][7:0]  search_mem_addr;
  logic [7:0][63:0] search_mem_wdata;
  logic [7:0]       output_mem_ce;
  logic [7:0]       output_mem_we;
  logic [7:0][7:0]  output_mem_addr;
  logic [7:0][63:0] output_mem_wdata;
  logic [7:0]       unit_ce;
  logic [7:0]       unit_we;
  logic [7:0][7:0]  unit_addr;
  logic [7:0][63:0] unit_wdata;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_wdata;
  logic [7:0][63:0] bank_rdata;

  // Merge the unit requests by OR, because every unit drives zeros while another step owns the banks.
  assign unit_ce = ingest_mem_ce | estimate_mem_ce | derotate_mem_ce | search_mem_ce | output_mem_ce;
  assign unit_we = ingest_mem_we | estimate_mem_we | derotate_mem_we | search_mem_we | output_mem_we;
  assign unit_addr = ingest_mem_addr | estimate_mem_addr | derotate_mem_addr | search_mem_addr | output_mem_addr;
  assign unit_wdata = ingest_mem_wdata | estimate_mem_wdata | derotate_mem_wdata | search_mem_wdata | output_mem_wdata;

  // take in the tones
  tone_ingest u_ingest (
    .clk           (ingest_clk),
    .rst_n         (core_rst_n),
    .start         (start_ingest),
    .run_enable    (cfg_run_enable),
    .done          (ingest_done),
    .dropped       (ingest_dropped),
    .hop_count     (cfg_hop_count),
    .hop_start     (cfg_hop_start),
    .hop_length    (cfg_hop_length),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tid    (s_axis_tid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .failed        (ingest_failed),
    .fail_status   (fail_status),
    .mem_ce        (ingest_mem_ce),
    .mem_we        (ingest_mem_we),
    .mem_addr      (ingest_mem_addr),
    .mem_wdata     (ingest_mem_wdata),
    .mem_rdata     (bank_rdata)
  );

  // estimate and calibrate
  logic                  meas_valid;
  logic                  meas_ready;
  logic [1:0]            meas_pair;
  logic [23:0]           meas_phase;
  logic [23:0]           meas_slope;
  logic [10:0]           meas_center;
  logic [2:0][23:0]      state_phase;
  logic [2:0][23:0]      state_slope;
  logic [2:0][10:0]      state_center;
  logic [3:0][23:0]      hop_phase;
  logic [3:0][23:0]      hop_slope;

  offset_estimator u_estimator (
    .clk         (estimate_clk),
    .rst_n       (core_rst_n),
    .start       (start_estimate),
    .done        (estimate_done),
    .hop_count   (cfg_hop_count),
    .hop_start   (cfg_hop_start),
    .hop_length  (cfg_hop_length),
    .meas_valid  (meas_valid),
    .meas_ready  (meas_ready),
    .meas_pair   (meas_pair),
    .meas_phase  (meas_phase),
    .meas_slope  (meas_slope),
    .meas_center (meas_center),
    .mem_ce      (estimate_mem_ce),
    .mem_we      (estimate_mem_we),
    .mem_addr    (estimate_mem_addr),
    .mem_wdata   (estimate_mem_wdata),
    .mem_rdata   (bank_rdata)
  );

  cal_loop u_cal_loop (
    .clk          (estimate_clk),
    .rst_n        (core_rst_n),
    .gain         (cfg_gain),
    .meas_valid   (meas_valid),
    .meas_ready   (meas_ready),
    .meas_pair    (meas_pair),
    .meas_phase   (meas_phase),
    .meas_slope   (meas_slope),
    .meas_center  (meas_center),
    .derive_start (start_derive),
    .derive_done  (derive_done),
    .state_phase  (state_phase),
    .state_slope  (state_slope),
    .state_center (state_center),
    .hop_phase    (hop_phase),
    .hop_slope    (hop_slope)
  );

  // derotate the hops
  derotator u_derotator (
    .clk        (derotate_clk),
    .rst_n      (core_rst_n),
    .start      (start_derotate),
    .done       (derotate_done),
    .hop_count  (cfg_hop_count),
    .hop_start  (cfg_hop_start),
    .hop_length (cfg_hop_length),
    .hop_phase  (hop_phase),
    .hop_slope  (hop_slope),
    .mem_ce     (derotate_mem_ce),
    .mem_we     (derotate_mem_we),
    .mem_addr   (derotate_mem_addr),
    .mem_wdata  (derotate_mem_wdata),
    .mem_rdata  (bank_rdata)
  );

  // transform through the bank network
  logic [15:0] transform_cycles;

  transform_engine #(
    .LANES (LANES)
  ) u_transform (
    .network_clk      (network_clk),
    .transform_clk    (transform_clk),
    .rst_n            (core_rst_n),
    .start            (start_transform),
    .done             (transform_done),
    .transform_cycles (transform_cycles),
    .unit_ce          (unit_ce),
    .unit_we          (unit_we),
    .unit_addr        (unit_addr),
    .unit_wdata       (unit_wdata),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata)
  );

  // search for the first path
  path_search u_search (
    .clk              (search_clk),
    .rst_n            (core_rst_n),
    .start            (start_search),
    .done             (search_done),
    .failed           (ingest_failed),
    .fail_status      (fail_status),
    .noise_start      (cfg_noise_start),
    .noise_log2       (cfg_noise_log2),
    .k_noise          (cfg_k_noise),
    .k_peak           (cfg_k_peak),
    .transform_cycles (transform_cycles),
    .occasion_number  (occasion_number),
    .state_phase      (state_phase),
    .state_slope      (state_slope),
    .state_center     (state_center),
    .report           (report),
    .mem_ce           (search_mem_ce),
    .mem_we           (search_mem_we),
    .mem_addr         (search_mem_addr),
    .mem_wdata        (search_mem_wdata),
    .mem_rdata        (bank_rdata)
  );

  // send the report and response
  logic send_response;

  assign send_response = cfg_ir_enable && !ingest_failed;

  output_stream u_output (
    .clk           (output_clk),
    .rst_n         (core_rst_n),
    .start         (start_output),
    .done          (output_done),
    .ir_enable     (send_response),
    .report        (report),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .mem_ce        (output_mem_ce),
    .mem_we        (output_mem_we),
    .mem_addr      (output_mem_addr),
    .mem_wdata     (output_mem_wdata),
    .mem_rdata     (bank_rdata)
  );

  // place banks 0 to 3 (set A) and 4 to 7 (set B)
  bank_ram u_bank0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       (bank_wdata[0]),
    .rdata       (bank_rdata[0])
  );

  bank_ram u_bank1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       (bank_wdata[1]),
    .rdata       (bank_rdata[1])
  );

  bank_ram u_bank2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[2]),
    .wdata       (bank_wdata[2]),
    .rdata       (bank_rdata[2])
  );

  bank_ram u_bank3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[3]),
    .wdata       (bank_wdata[3]),
    .rdata       (bank_rdata[3])
  );

  bank_ram u_bank4 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .ce          (bank_ce[4]),
    .we          (bank_we[4]),
    .addr        (bank_addr[4]),
    .wdata       (bank_wdata[4]),
    .rdata       (bank_rdata[4])
  );

  bank_ram u_bank5 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .ce          (bank_ce[5]),
    .we          (bank_we[5]),
    .addr        (bank_addr[5]),
    .wdata       (bank_wdata[5]),
    .rdata       (bank_rdata[5])
  );

  bank_ram u_bank6 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .ce          (bank_ce[6]),
    .we          (bank_we[6]),
    .addr        (bank_addr[6]),
    .wdata       (bank_wdata[6]),
    .rdata       (bank_rdata[6])
  );

  bank_ram u_bank7 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_enable (scan_en),
    .ce          (bank_ce[7]),
    .we          (bank_we[7]),
    .addr        (bank_addr[7]),
    .wdata       (bank_wdata[7]),
    .rdata       (bank_rdata[7])
  );

  // Hold the scan outputs low until the chains are stitched after placement.
  assign scan_out = '0;

endmodule
