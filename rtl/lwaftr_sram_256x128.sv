// Table slot SRAM, with the chip enable held off in scan shift
module lwaftr_sram_256x128
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [BUCKET_W-1:0] address,
  input  logic [SLOT_WORD_W-1:0] write_data,
  output logic [SLOT_WORD_W-1:0] read_data
);

  logic chip_enable;

  assign chip_enable = enable && !scan_en;

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
