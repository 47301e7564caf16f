// Bank array for the front-end unit benches
module front_banks (
  input  logic                   clk,
  input  logic [7:0]             ce,
  input  logic [7:0]             we,
  input  logic [7:0][7:0]        addr,
  input  logic [7:0][63:0]       wdata,
  output logic [7:0][63:0]       rdata
);

  logic [63:0] memory [8][256];
  logic [7:0] ce_q;
  logic [7:0] we_q;
  logic [7:0][7:0] addr_q;
  logic [7:0][63:0] wdata_q;

  // bank input registers, as in the bank network
  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // single-port banks: read before write; read data is unknown after an idle edge
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (ce_q[bank]) begin
        rdata[bank] <= memory[bank][addr_q[bank]];
        if (we_q[bank]) begin
          memory[bank][addr_q[bank]] <= wdata_q[bank];
        end
      end else begin
        rdata[bank] <= 'x;
      end
    end
  end

  // load and compare whole images
  task automatic load(input string path);
    logic [63:0] image [2048];
    $readmemh(path, image);
    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < 256; row++) begin
        memory[bank][row] = image[bank * 256 + row];
      end
    end
  endtask

  function automatic int compare(input string path, input int first_bank, input int last_bank);
    logic [63:0] image [2048];
    int errors;
    $readmemh(path, image);
    errors = 0;
    for (int bank = first_bank; bank <= last_bank; bank++) begin
      for (int row = 0; row < 256; row++) begin
        if (memory[bank][row] !== image[bank * 256 + row]) begin
          if (errors < 8) begin
            $display("  bank %0d row %0d: got %016h expected %016h", bank, row, memory[bank][row], image[bank * 256 + row]);
          end
          errors++;
        end
      end
    end
    return errors;
  endfunction

endmodule
