// Transform engine
module transform_engine
  import prs_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic             network_clk,
  input  logic             transform_clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             done,
  output logic [15:0]      transform_cycles,
  input  logic [7:0]       unit_ce,
  input  logic [7:0]       unit_we,
  input  logic [7:0][7:0]  unit_addr,
  input  logic [7:0][63:0] unit_wdata,
  output logic [7:0]       bank_ce,
  output logic [7:0]       bank_we,
  output logic [7:0][7:0]  bank_addr,
  output logic [7:0][63:0] bank_wdata,
  input  logic [7:0][63:0] bank_rdata
);

  logic [7:0]             request_ce;
  logic [7:0]             request_we;
  logic [7:0][7:0]        request_row;
  logic [7:0][3:0]        write_select;
  logic                   read_load;
  logic [3:0][7:0]        read_select;
  logic [LANES-1:0][1:0]  lane_position;
  logic [LANES-1:0]       lane_previous;
  logic [LANES-1:0]       lane_exact_one;
  logic [LANES-1:0]       lane_exact_j;
  logic [LANES-1:0][8:0]  twiddle_index;
  logic [LANES-1:0]       twiddle_swap;
  logic [LANES-1:0]       twiddle_negate;
  logic                   pair_fused;
  logic [1:0]             pair_rotation;
  logic [LANES-1:0][31:0] lane_a;
  logic [LANES-1:0][31:0] lane_b;
  logic [LANES-1:0][31:0] lane_upper;
  logic [LANES-1:0][31:0] lane_lower;

  fft_control #(
    .LANES(LANES)
  ) u_control (
    .clk(transform_clk),
    .rst_n(rst_n),
    .start(start),
    .done(done),
    .transform_cycles(transform_cycles),
    .request_ce(request_ce),
    .request_we(request_we),
    .request_row(request_row),
    .write_select(write_select),
    .read_load(read_load),
    .read_select(read_select),
    .lane_position(lane_position),
    .lane_previous(lane_previous),
    .lane_exact_one(lane_exact_one),
    .lane_exact_j(lane_exact_j),
    .twiddle_index(twiddle_index),
    .twiddle_swap(twiddle_swap),
    .twiddle_negate(twiddle_negate),
    .pair_fused(pair_fused),
    .pair_rotation(pair_rotation)
  );

  bank_network #(
    .LANES(LANES)
  ) u_network (
    .network_clk(network_clk),
    .transform_clk(transform_clk),
    .rst_n(rst_n),
    .unit_ce(unit_ce),
    .unit_we(unit_we),
    .unit_addr(unit_addr),
    .unit_wdata(unit_wdata),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata),
    .request_ce(request_ce),
    .request_we(request_we),
    .request_row(request_row),
    .write_select(write_select),
    .read_load(read_load),
    .read_select(read_select),
    .lane_position(lane_position),
    .lane_previous(lane_previous),
    .lane_a(lane_a),
    .lane_b(lane_b),
    .lane_upper(lane_upper),
    .lane_lower(lane_lower),
    .pair_fused(pair_fused),
    .pair_rotation(pair_rotation)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0] twiddle_real;
    logic [15:0] twiddle_imag;

    twiddle_rom u_twiddle (
      .clk(transform_clk),
      .index(twiddle_index[lane]),
      .swap(twiddle_swap[lane]),
      .negate(twiddle_negate[lane]),
      .twiddle_real(twiddle_real),
      .twiddle_imag(twiddle_imag)
    );

    butterfly_lane u_lane (
      .clk(transform_clk),
      .sample_a(lane_a[lane]),
      .sample_b(lane_b[lane]),
      .exact_one(lane_exact_one[lane]),
      .exact_j(lane_exact_j[lane]),
      .twiddle_real(twiddle_real),
      .twiddle_imag(twiddle_imag),
      .upper(lane_upper[lane]),
      .lower(lane_lower[lane])
    );
  end

endmodule
