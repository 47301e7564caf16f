// AHB-Lite register slave
module ahb_regs
  import prs_pkg::*;
(
  input  logic clk_fab,
  input  logic fab_rst_n,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic irq,
  output logic enable,
  output logic [2:0] hop_count,
  output logic [3:0][10:0] hop_start,
  output logic [3:0][9:0] hop_length,
  output logic [4:0] gain,
  output logic [10:0] noise_start,
  output logic [3:0] noise_log2,
  output logic [15:0] k_noise,
  output logic [15:0] k_peak,
  output logic ir_enable,
  input  logic status_idle,
  input  logic core_in_reset,
  input  logic capture,
  input  logic overrun,
  input  logic [7:0][63:0] report_data,
  output logic done_flag
);

  logic irq_enable;
  logic plan_error;
  logic event_done;
  logic event_overrun;
  logic [7:0][63:0] report;

  logic data_write;
  logic [11:0] data_address;

  // decode the write that completes in this cycle
  logic write_now;
  logic write_hop_register;
  logic [1:0] write_hop;

  assign write_now = data_write & ahb_hready;
  assign write_hop_register = write_now && data_address[11:5] == ADDR_HOP_BASE[11:5];
  assign write_hop = data_address[4:3];

  // check the hop plan held in the registers
  logic plan_valid;
  logic [3:0][11:0] hop_end;

  always_comb begin
    plan_valid = hop_count >= 3'd1 && hop_count <= 3'd4;
    for (int hop = 0; hop < MAX_HOPS; hop++) begin
      hop_end[hop] = {1'b0, hop_start[hop]} + {2'b0, hop_length[hop]} - 12'd1;
      if (hop < int'(hop_count)) begin
        if (hop_length[hop] == 10'd0 || hop_length[hop] > 10'd512) begin
          plan_valid = 1'b0;
        end
        if (hop_end[hop] > 12'd2047) begin
          plan_valid = 1'b0;
        end
      end
    end
    for (int first = 0; first < MAX_HOPS - 2; first++) begin
      for (int second = first + 2; second < MAX_HOPS; second++) begin
        if (second < int'(hop_count)
            && {1'b0, hop_start[first]} <= hop_end[second]
            && {1'b0, hop_start[second]} <= hop_end[first]) begin
          plan_valid = 1'b0;
        end
      end
    end
  end

  // apply the write in its data phase
  logic enable_next;
  logic irq_enable_next;
  logic plan_error_next;
  logic done_next;
  logic overrun_next;
  logic [2:0] hop_count_next;
  logic [3:0][10:0] hop_start_next;
  logic [3:0][9:0] hop_length_next;
  logic [4:0] gain_next;
  logic [10:0] noise_start_next;
  logic [3:0] noise_log2_next;
  logic [15:0] k_noise_next;
  logic [15:0] k_peak_next;
  logic ir_enable_next;

  always_comb begin
    enable_next = enable;
    irq_enable_next = irq_enable;
    plan_error_next = plan_error;
    done_next = event_done;
    overrun_next = event_overrun;
    hop_count_next = hop_count;
    hop_start_next = hop_start;
    hop_length_next = hop_length;
    gain_next = gain;
    noise_start_next = noise_start;
    noise_log2_next = noise_log2;
    k_noise_next = k_noise;
    k_peak_next = k_peak;
    ir_enable_next = ir_enable;

    if (write_now && data_address == ADDR_CTRL) begin
      enable_next = ahb_hwdata[0] & plan_valid;
      irq_enable_next = ahb_hwdata[1];
      if (ahb_hwdata[0]) begin
        plan_error_next = !plan_valid;
      end
    end
    if (write_now && data_address == ADDR_EVENT) begin
      done_next = event_done & !ahb_hwdata[0];
      overrun_next = event_overrun & !ahb_hwdata[1];
    end
    if (write_now && data_address == ADDR_HOPS) begin
      hop_count_next = ahb_hwdata[2:0];
    end
    if (write_now && data_address == ADDR_GAIN) begin
      gain_next = ahb_hwdata[4:0];
    end
    if (write_now && data_address == ADDR_NOISE) begin
      noise_start_next = ahb_hwdata[10:0];
      noise_log2_next = ahb_hwdata[19:16];
    end
    if (write_now && data_address == ADDR_K_NOISE) begin
      k_noise_next = ahb_hwdata[15:0];
    end
    if (write_now && data_address == ADDR_K_PEAK) begin
      k_peak_next = ahb_hwdata[15:0];
    end
    if (write_now && data_address == ADDR_OUTPUT) begin
      ir_enable_next = ahb_hwdata[0];
    end
    if (write_hop_register && !data_address[2]) begin
      hop_start_next[write_hop] = ahb_hwdata[10:0];
    end
    if (write_hop_register && data_address[2]) begin
      hop_length_next[write_hop] = ahb_hwdata[9:0];
    end
  end

  // The report crossing decides between capture and overrun on DONE as the write in
  // its data phase leaves it, so a report arriving as DONE is cleared is delivered.
  assign done_flag = done_next;

  // register the control, event and configuration state
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      enable <= 1'b0;
      irq_enable <= 1'b0;
      plan_error <= 1'b0;
      event_done <= 1'b0;
      event_overrun <= 1'b0;
      irq <= 1'b0;
      hop_count <= '0;
      hop_start <= '0;
      hop_length <= '0;
      gain <= '0;
      noise_start <= '0;
      noise_log2 <= '0;
      k_noise <= '0;
      k_peak <= '0;
      ir_enable <= 1'b0;
    end else begin
      enable <= enable_next;
      irq_enable <= irq_enable_next;
      plan_error <= plan_error_next;
      event_done <= done_next | capture;
      event_overrun <= overrun_next | overrun;
      irq <= (done_next | capture) & irq_enable_next;
      hop_count <= hop_count_next;
      hop_start <= hop_start_next;
      hop_length <= hop_length_next;
      gain <= gain_next;
      noise_start <= noise_start_next;
      noise_log2 <= noise_log2_next;
      k_noise <= k_noise_next;
      k_peak <= k_peak_next;
      ir_enable <= ir_enable_next;
    end
  end

  // copy the report held by the core
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      report <= '0;
    end else if (capture) begin
      report <= report_data;
    end
  end

  // decode the address phase
  logic take;
  logic address_hop;
  logic address_report;
  logic address_config;
  logic address_read_only;
  logic address_known;
  logic idle_view;
  logic transfer_error;

  assign take = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign address_hop = ahb_haddr[11:5] == ADDR_HOP_BASE[11:5] && ahb_haddr[1:0] == 2'b00;
  assign address_report = ahb_haddr[11:6] == ADDR_REPORT_BASE[11:6] && ahb_haddr[1:0] == 2'b00;
  assign address_config = address_hop
                          || ahb_haddr == ADDR_HOPS
                          || ahb_haddr == ADDR_GAIN
                          || ahb_haddr == ADDR_NOISE
                          || ahb_haddr == ADDR_K_NOISE
                          || ahb_haddr == ADDR_K_PEAK
                          || ahb_haddr == ADDR_OUTPUT;
  assign address_read_only = address_report || ahb_haddr == ADDR_STATUS;
  assign address_known = address_config
                         || address_read_only
                         || ahb_haddr == ADDR_CTRL
                         || ahb_haddr == ADDR_EVENT;
  assign idle_view = status_idle & !enable_next;
  assign transfer_error = ahb_hsize != 3'b010
                          || !address_known
                          || (ahb_hwrite && address_read_only)
                          || (ahb_hwrite && address_config && !idle_view);

  // select the read data
  logic [31:0] read_value;
  logic [1:0] read_hop;
  logic [3:0] read_half;

  assign read_hop = ahb_haddr[4:3];
  assign read_half = ahb_haddr[5:2];

  always_comb begin
    read_value = '0;
    if (address_hop && !ahb_haddr[2]) begin
      read_value[10:0] = hop_start_next[read_hop];
    end
    if (address_hop && ahb_haddr[2]) begin
      read_value[9:0] = hop_length_next[read_hop];
    end
    if (address_report) begin
      read_value = report[read_half[3:1]][32 * read_half[0] +: 32];
    end
    case (ahb_haddr)
      ADDR_CTRL: begin
        read_value[0] = enable_next;
        read_value[1] = irq_enable_next;
      end
      ADDR_STATUS: begin
        read_value[0] = idle_view;
        read_value[1] = core_in_reset;
        read_value[2] = plan_error_next;
      end
      ADDR_EVENT: begin
        read_value[0] = done_next;
        read_value[1] = overrun_next;
      end
      ADDR_HOPS: read_value[2:0] = hop_count_next;
      ADDR_GAIN: read_value[4:0] = gain_next;
      ADDR_NOISE: begin
        read_value[10:0] = noise_start_next;
        read_value[19:16] = noise_log2_next;
      end
      ADDR_K_NOISE: read_value[15:0] = k_noise_next;
      ADDR_K_PEAK: read_value[15:0] = k_peak_next;
      ADDR_OUTPUT: read_value[0] = ir_enable_next;
      default: ;
    endcase
  end

  // register the data phase and the response
  always_ff @(posedge clk_fab) begin
    if (!fab_rst_n) begin
      data_write <= 1'b0;
      data_address <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      if (ahb_hready) begin
        data_write <= take & ahb_hwrite & !transfer_error;
        data_address <= ahb_haddr;
      end
      if (ahb_hresp && !ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else if (take && transfer_error) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
      if (take && !ahb_hwrite && !transfer_error) begin
        ahb_hrdata <= read_value;
      end else begin
        ahb_hrdata <= '0;
      end
    end
  end

endmodule
