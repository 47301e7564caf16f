// Bank array for the front-end unit benches
module front_banks (
  input  logic                   clk,
  input  logic [7:0]             ce,
  input  logic [7:0]             we,
  input  logic [7:0][7:0]        addr,
  input  logic [7:0][63:0]       wdata,
  output logic [7:0][63:0]       rdata
);

  logic [7:0] ce_q;
  logic [7:0] we_q;
  logic [7:0][7:0] addr_q;
  logic [7:0][63:0] wdata_q;
  logic [63:0] image [2048];
  logic [63:0] contents [2048];
  logic loading = 1'b0;
  logic [7:0] load_row = '0;
  logic [7:0][63:0] load_words = '0;
  event dump_request;

  // Register the bank inputs, as the bank network does. While the bench loads an image, its rows take the write
  // port of every bank, so that the memories keep one writer.
  always_ff @(posedge clk) begin
    ce_q <= loading ? 8'hff : ce;
    we_q <= loading ? 8'hff : we;
    addr_q <= loading ? {8{load_row}} : addr;
    wdata_q <= loading ? load_words : wdata;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    fakeram_256x64 u_ram (
      .rd_out  (rdata[bank]),
      .addr_in (addr_q[bank]),
      .we_in   (we_q[bank]),
      .wd_in   (wdata_q[bank]),
      .clk     (clk),
      .ce_in   (ce_q[bank])
    );

    always @(dump_request) begin
      for (int row = 0; row < 256; row++) begin
        contents[bank * 256 + row] = u_ram.memory[row];
      end
    end
  end

  // Write a whole image, one row of every bank a cycle, while the unit is idle. The last row lands two edges after
  // it is driven.
  task automatic load(input string path);
    $readmemh(path, image);
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      loading = 1'b1;
      load_row = 8'(row);
      for (int bank = 0; bank < 8; bank++) begin
        load_words[bank] = image[bank * 256 + row];
      end
    end
    @(negedge clk);
    loading = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // compare a whole image, bank by bank
  task automatic compare(input string path, input int first_bank, input int last_bank, output int errors);
    $readmemh(path, image);
    -> dump_request;
    #0.1;
    errors = 0;
    for (int index = first_bank * 256; index < (last_bank + 1) * 256; index++) begin
      if (contents[index] !== image[index]) begin
        if (errors < 8) begin
          $display("  bank %0d row %0d: got %016h expected %016h", index / 256, index % 256, contents[index], image[index]);
        end
        errors++;
      end
    end
  endtask

endmodule
