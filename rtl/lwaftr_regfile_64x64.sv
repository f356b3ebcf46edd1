// Prefix table register file, with both enables held off in scan shift
module lwaftr_regfile_64x64
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [IID_W-1:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [IID_W-1:0] write_data
);

  logic read_chip_enable;
  logic write_chip_enable;

  assign read_chip_enable = read_enable && !scan_en;
  assign write_chip_enable = write_enable && !scan_en;

  fakeregfile_64x64 u_macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .ren_in(read_chip_enable),
    .rclk(clk),
    .waddr_in(write_address),
    .wen_in(write_chip_enable),
    .wdata_in(write_data),
    .wmask_in({IID_W{1'b1}}),
    .wclk(clk)
  );

endmodule
