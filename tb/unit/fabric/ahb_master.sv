// AHB-Lite bench master
`timescale 1ps / 10fs
module ahb_master (
  input  logic clk,
  input  logic ahb_hreadyout,
  input  logic ahb_hresp,
  input  logic [31:0] ahb_hrdata,
  output logic ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0] ahb_htrans,
  output logic ahb_hwrite,
  output logic [2:0] ahb_hsize,
  output logic [31:0] ahb_hwdata
);

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0] size;
  } transfer_t;

  transfer_t pending[$];
  logic result_error[$];
  logic [31:0] result_data[$];
  int issued;
  int completed;

  transfer_t address_item;
  transfer_t data_item;
  bit address_valid;
  bit data_valid;
  logic ready_seen;
  logic error_seen;
  logic [31:0] data_seen;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    address_valid = 0;
    data_valid = 0;
    issued = 0;
    completed = 0;
  end

  // queue one transfer
  task automatic push(input bit write, input logic [11:0] address, input logic [31:0] data,
                      input logic [2:0] size = 3'b010);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = size;
    pending.push_back(item);
    issued++;
  endtask

  // wait until every queued transfer has completed
  task automatic drain();
    while (completed != issued) begin
      @(posedge clk);
    end
  endtask

  // pop the oldest result
  task automatic take_result(output logic error, output logic [31:0] data);
    error = result_error.pop_front();
    data = result_data.pop_front();
  endtask

  // drop the bus state, as a master in reset does
  task automatic clear();
    pending.delete();
    result_error.delete();
    result_data.delete();
    address_valid = 0;
    data_valid = 0;
    issued = 0;
    completed = 0;
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
  endtask

  // sample the response in the middle of each cycle
  always @(negedge clk) begin
    ready_seen = ahb_hreadyout;
    error_seen = ahb_hresp;
    data_seen = ahb_hrdata;
  end

  // advance the pipeline just after each rising edge
  always @(posedge clk) begin
    #10;
    if (ready_seen === 1'b1) begin
      if (data_valid) begin
        result_error.push_back(error_seen);
        result_data.push_back(data_seen);
        completed++;
      end
      data_valid = address_valid;
      data_item = address_item;
      address_valid = pending.size() != 0;
      if (address_valid) begin
        address_item = pending.pop_front();
      end
    end
    ahb_hsel = address_valid;
    ahb_htrans = address_valid ? 2'b10 : 2'b00;
    ahb_haddr = address_valid ? address_item.address : 12'h000;
    ahb_hwrite = address_valid ? address_item.write : 1'b0;
    ahb_hsize = address_valid ? address_item.size : 3'b010;
    ahb_hwdata = data_valid && data_item.write ? data_item.data : 32'h0;
  end

endmodule
