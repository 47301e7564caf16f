// Report and impulse-response output
module output_stream
  import prs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  output logic                   done,
  input  logic                   ir_enable,
  input  logic [7:0][63:0]       report,
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic [7:0]             mem_ce,
  output logic [7:0]             mem_we,
  output logic [7:0][7:0]        mem_addr,
  output logic [7:0][63:0]       mem_wdata,
  input  logic [7:0][63:0]       mem_rdata
);

  // Reads are issued only while the buffer has room for every word in flight, so a stalled stream loses nothing.
  localparam int DEPTH = 8;
  localparam int READ_STAGES = 2;

  logic        active;
  logic [10:0] issue_count;
  logic [10:0] word_count;
  logic [3:0]  reserved;
  logic        issue;
  logic [9:0]  ir_index;
  logic [9:0]  low_word;
  logic [9:0]  high_word;

  logic        issue_valid;
  logic        issue_report;
  logic [2:0]  issue_report_index;
  logic        issue_half;
  logic [1:0]  issue_low_bank;
  logic [1:0]  issue_high_bank;
  logic        issue_last;

  logic [READ_STAGES-1:0]      tag_valid;
  logic [READ_STAGES-1:0]      tag_report;
  logic [READ_STAGES-1:0][2:0] tag_report_index;
  logic [READ_STAGES-1:0]      tag_half;
  logic [READ_STAGES-1:0][1:0] tag_low_bank;
  logic [READ_STAGES-1:0][1:0] tag_high_bank;
  logic [READ_STAGES-1:0]      tag_last;

  logic        data_valid;
  logic        data_last;
  logic [63:0] data_word;
  logic [31:0] low_sample;
  logic [31:0] high_sample;

  logic [DEPTH-1:0][63:0] fifo_data;
  logic [DEPTH-1:0]       fifo_last;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic        push;

  logic        skid_valid;
  logic        skid_last;
  logic [63:0] skid_data;
  logic        final_accepted;

  // decide each issue
  assign word_count = ir_enable ? 11'd1032 : 11'd8;
  assign issue = active && (issue_count != word_count) && (reserved < 4'(DEPTH));
  assign ir_index = 10'(issue_count - 11'd8);

  // Word j takes tap 2j from position bitrev11(2j), which lies below 1024, and tap 2j + 1 from 1024 above
  // it, so it reads word w = bitrev11(2j) / 2 and word w + 512, which always lie in different banks.
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_word
    assign low_word[bit_index] = ir_index[8 - bit_index];
  end
  assign low_word[9] = 1'b0;
  assign high_word = {1'b1, low_word[8:0]};

  assign push = (fifo_count != 4'd0) && !skid_valid;
  assign final_accepted = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  // track the occasion output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      issue_count <= '0;
      reserved <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        issue_count <= '0;
      end else if (issue) begin
        issue_count <= issue_count + 11'd1;
      end
      if (final_accepted) begin
        active <= 1'b0;
        done <= 1'b1;
      end
      reserved <= reserved + 4'(issue) - 4'(push);
    end
  end

  // request bank reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= '0;
      mem_addr <= '0;
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      mem_ce <= '0;
      mem_addr <= '0;
      issue_valid <= issue;
      issue_last <= issue && (issue_count == word_count - 11'd1);
      if (issue && issue_count >= 11'd8) begin
        mem_ce[4 + bank_of(low_word)] <= 1'b1;
        mem_ce[4 + bank_of(high_word)] <= 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          if (2'(bank) == bank_of(low_word)) begin
            mem_addr[4 + bank] <= row_of(low_word);
          end else begin
            mem_addr[4 + bank] <= row_of(high_word);
          end
        end
      end
    end
  end

  // tag each issue
  always_ff @(posedge clk) begin
    issue_report <= issue_count < 11'd8;
    issue_report_index <= issue_count[2:0];
    issue_half <= ir_index[9];
    issue_low_bank <= bank_of(low_word);
    issue_high_bank <= bank_of(high_word);
  end

  assign mem_we = '0;
  assign mem_wdata = '0;

  // follow the reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_STAGES-2:0], issue_valid};
      tag_last <= {tag_last[READ_STAGES-2:0], issue_last};
    end
  end

  always_ff @(posedge clk) begin
    tag_report <= {tag_report[READ_STAGES-2:0], issue_report};
    tag_report_index <= {tag_report_index[READ_STAGES-2:0], issue_report_index};
    tag_half <= {tag_half[READ_STAGES-2:0], issue_half};
    tag_low_bank <= {tag_low_bank[READ_STAGES-2:0], issue_low_bank};
    tag_high_bank <= {tag_high_bank[READ_STAGES-2:0], issue_high_bank};
  end

  // Capture the read words on the edge right after the banks took the address, because their outputs are lost at the next edge.
  always_comb begin
    if (tag_half[READ_STAGES-1]) begin
      low_sample = mem_rdata[4 + tag_low_bank[READ_STAGES-1]][63:32];
      high_sample = mem_rdata[4 + tag_high_bank[READ_STAGES-1]][63:32];
    end else begin
      low_sample = mem_rdata[4 + tag_low_bank[READ_STAGES-1]][31:0];
      high_sample = mem_rdata[4 + tag_high_bank[READ_STAGES-1]][31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_last <= 1'b0;
    end else begin
      data_valid <= tag_valid[READ_STAGES-1];
      data_last <= tag_last[READ_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[READ_STAGES-1]) begin
      if (tag_report[READ_STAGES-1]) begin
        data_word <= report[tag_report_index[READ_STAGES-1]];
      end else begin
        data_word <= {high_sample, low_sample};
      end
    end
  end

  // buffer the words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (data_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (push) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(data_valid) - 4'(push);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      fifo_data[write_pointer] <= data_word;
      fifo_last[write_pointer] <= data_last;
    end
  end

  // drive the stream through a skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      m_axis_tdata <= '0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_data <= '0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= skid_last;
        m_axis_tdata <= skid_data;
        skid_valid <= 1'b0;
      end else if (push) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tlast <= fifo_last[read_pointer];
        m_axis_tdata <= fifo_data[read_pointer];
      end else begin
        m_axis_tvalid <= 1'b0;
        m_axis_tlast <= 1'b0;
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_last <= fifo_last[read_pointer];
      skid_data <= fifo_data[read_pointer];
    end
  end

endmodule
