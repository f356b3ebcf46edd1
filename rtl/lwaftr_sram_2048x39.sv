// Shadow SRAM, with the chip enable held off in scan shift
module lwaftr_sram_2048x39
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [10:0] address,
  input  logic [SHADOW_WORD_W-1:0] write_data,
  output logic [SHADOW_WORD_W-1:0] read_data
);

  logic chip_enable;

  assign chip_enable = enable && !scan_en;

  fakeram7_2048x39 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
