// Check bits of the (39,32) Hsiao code of a shadow word
module lwaftr_secded39_enc
  import lwaftr_pkg::*;
(
  input  logic [31:0] data,
  output logic [6:0] check
);

  for (genvar check_bit = 0; check_bit < 7; check_bit++) begin : g_check
    localparam logic [31:0] MASK = hsiao39_mask(3'(check_bit));
    assign check[check_bit] = ^(data & MASK);
  end

endmodule
