// Check bits of the (39,32) Hsiao code of a shadow word
module lwaftr_secded39_enc
  import lwaftr_pkg::*;
(
  input  logic [31:0] data,
  output logic [6:0] check
);

  localparam logic [6:0][31:0] MASKS = hsiao39_masks();

  always_comb begin
    for (int check_bit = 0; check_bit < 7; check_bit++) begin
      check[check_bit] = ^(data & MASKS[check_bit]);
    end
  end

endmodule
