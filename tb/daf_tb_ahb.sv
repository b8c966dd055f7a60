`timescale 1ns/1ps

module daf_tb_ahb (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  output int          transfers   // completed transfers, for the watchdog
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam realtime SKEW = 0.25ns;         // inputs change this long after a rising edge

  bit checking = 1'b0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
    transfers = 0;
  end

  // SLAVE RESPONSE CHECK
  // Slave outputs are sampled at the falling edge, half a cycle before the rising edge that takes them.
  always @(negedge clk) begin
    if (checking && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      $display("BENCH FAIL: %0t ahb_hreadyout %b ahb_hresp %b, expected 1 and 0", $realtime, hreadyout, hresp);
      $finish;
    end
  end

  // TRANSFERS
  // Inputs change SKEW after a rising edge and outputs are sampled at the falling edge, so that no
  // input moves at an edge where the slave samples it. transfer() is called in the skew window after
  // an edge and drives its address phase at once, so a caller can place it in the cycle that follows
  // that edge. It returns in the skew window after the edge that ends the data phase.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data);
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    @(posedge clk);
    #(SKEW);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    if (write) begin
      hwdata = data;
    end
    @(negedge clk);
    read_data = hrdata;
    @(posedge clk);
    #(SKEW);
    transfers++;
  endtask

  task automatic align();
    @(posedge clk);
    #(SKEW);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    align();
    transfer(1'b1, address, data, 3'd2, unused);
  endtask

  task automatic write_sized(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] unused;
    align();
    transfer(1'b1, address, data, size, unused);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    align();
    transfer(1'b0, address, '0, 3'd2, data);
  endtask

  // Write and read of one register in consecutive address phases: the read's data phase must see the write.
  task automatic write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    align();
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize = 3'd2;
    align();
    hwrite = 1'b0;
    hwdata = data;
    align();
    hsel = 1'b0;
    htrans = IDLE;
    @(negedge clk);
    read_data = hrdata;
    align();
    transfers += 2;
  endtask

endmodule
