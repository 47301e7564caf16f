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
  event load_request;
  event dump_request;

  // register the bank inputs, as the bank network does
  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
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

    always @(load_request) begin
      for (int row = 0; row < 256; row++) begin
        u_ram.memory[row] = image[bank * 256 + row];
      end
    end

    always @(dump_request) begin
      for (int row = 0; row < 256; row++) begin
        contents[bank * 256 + row] = u_ram.memory[row];
      end
    end
  end

  // load and compare whole images, bank by bank
  task automatic load(input string path);
    $readmemh(path, image);
    -> load_request;
    #0.1;
  endtask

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
