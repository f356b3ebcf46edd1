// Check bits of the (128,120) Hsiao code
module lwaftr_secded128_enc
  import lwaftr_pkg::*;
(
  input  logic [119:0] data,
  output logic [7:0] check
);

  for (genvar check_bit = 0; check_bit < 8; check_bit++) begin : g_check
    localparam logic [119:0] MASK = hsiao128_mask(3'(check_bit));
    assign check[check_bit] = ^(data & MASK);
  end

endmodule
