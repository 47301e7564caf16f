// Wide bank array for the front-end unit benches
module front_banks (
  input  logic                   clk,
  input  logic [3:0]             ce,
  input  logic [3:0]             we,
  input  logic [3:0][7:0]        addr,
  input  logic [3:0][127:0]      wdata,
  output logic [3:0][127:0]      rdata
);

  // write checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_WORD = 1;
  localparam int CHECK_SLOTS = 2;

  logic [3:0] ce_q;
  logic [3:0] we_q;
  logic [3:0][7:0] addr_q;
  logic [3:0][127:0] wdata_q;
  logic loading_q = 1'b0;
  logic [127:0] image [1024];
  logic [127:0] contents [1024];
  logic [127:0] target [1024];
  logic [127:0] shadow [1024];
  int written [1024];
  logic loading = 1'b0;
  logic [7:0] load_row = '0;
  logic [3:0][127:0] load_words = '0;
  event dump_request;
  int check_mode = CHECK_NONE;
  int write_errors = 0;
  int reads = 0;
  int writes = 0;

  // Register the bank inputs, as the bank network does. While the bench loads an image, its rows take the write
  // port of every bank, so that the memories keep one writer.
  always_ff @(posedge clk) begin
    ce_q <= loading ? 4'hf : ce;
    we_q <= loading ? 4'hf : we;
    addr_q <= loading ? {4{load_row}} : addr;
    wdata_q <= loading ? load_words : wdata;
    loading_q <= loading;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    fakeram_256x128 u_ram (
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

  // Check every unit write as the bank takes it. A whole-word check wants the target word, a slot check wants
  // each slot either unchanged or equal to the target's slot.
  function automatic bit slots_fit(input logic [127:0] word, input logic [127:0] previous, input logic [127:0] goal);
    slots_fit = 1'b1;
    for (int slot = 0; slot < 4; slot++) begin
      if (word[32 * slot +: 32] !== previous[32 * slot +: 32] && word[32 * slot +: 32] !== goal[32 * slot +: 32]) begin
        slots_fit = 1'b0;
      end
    end
  endfunction

  // checks start with the first expected image, after the unit has left reset
  always @(posedge clk) begin
    if (!loading_q && check_mode != CHECK_NONE) begin
      if ($isunknown(ce_q) || $isunknown(we_q) || (we_q & ~ce_q) != 4'd0) begin
        $display("  bank pins: ce %b we %b", ce_q, we_q);
        write_errors++;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (ce_q[bank] === 1'b1 && we_q[bank] === 1'b0) begin
          reads++;
        end
        if (ce_q[bank] === 1'b1 && $isunknown(addr_q[bank])) begin
          $display("  bank %0d: address %h unknown", bank, addr_q[bank]);
          write_errors++;
        end
        if (ce_q[bank] === 1'b1 && we_q[bank] === 1'b1) begin
          automatic int index = bank * 256 + int'(addr_q[bank]);
          automatic bit fits = 1'b1;
          if ($isunknown(wdata_q[bank])) begin
            fits = 1'b0;
          end else if (check_mode == CHECK_WORD) begin
            fits = wdata_q[bank] === target[index];
          end else if (check_mode == CHECK_SLOTS) begin
            fits = slots_fit(wdata_q[bank], shadow[index], target[index]);
          end
          if (!fits) begin
            if (write_errors < 8) begin
              $display("  bank %0d row %0d: wrote %032h over %032h, expected %032h", bank, addr_q[bank], wdata_q[bank],
                       shadow[index], target[index]);
            end
            write_errors++;
          end
          shadow[index] = wdata_q[bank];
          writes++;
          written[index]++;
        end
      end
    end
  end

  // Write a whole image, one row of every bank a cycle, while the unit is idle. The last row lands two edges after
  // it is driven.
  task automatic load(input string path);
    $readmemh(path, image);
    for (int index = 0; index < 1024; index++) begin
      shadow[index] = image[index];
      written[index] = 0;
    end
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      loading = 1'b1;
      load_row = 8'(row);
      for (int bank = 0; bank < 4; bank++) begin
        load_words[bank] = image[bank * 256 + row];
      end
    end
    @(negedge clk);
    loading = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // take the words that the writes must form, and clear the counts
  task automatic expect_writes(input string path, input int mode);
    $readmemh(path, target);
    check_mode = mode;
    write_errors = 0;
    reads = 0;
    writes = 0;
  endtask

  // count the words whose number of writes differs from the given one
  task automatic count_writes(input int first_bank, input int last_bank, input int times, output int errors);
    errors = 0;
    for (int index = first_bank * 256; index < (last_bank + 1) * 256; index++) begin
      if (written[index] != times) begin
        if (errors < 8) begin
          $display("  bank %0d row %0d: written %0d times, expected %0d", index / 256, index % 256, written[index], times);
        end
        errors++;
      end
    end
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
          $display("  bank %0d row %0d: got %032h expected %032h", index / 256, index % 256, contents[index], image[index]);
        end
        errors++;
      end
    end
  endtask

endmodule
