// Two-port 128x64 register file of one price-table bank, with a bit write mask.
module daf_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,    // valid the cycle after a read
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask    // 1 writes the bit
);

  fakeregfile_128x64 u_rf (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
