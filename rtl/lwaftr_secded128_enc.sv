// Check bits of the (128,120) Hsiao code
module lwaftr_secded128_enc
  import lwaftr_pkg::*;
(
  input  logic [119:0] data,
  output logic [7:0] check
);

  localparam logic [7:0][119:0] MASKS = hsiao128_masks();

  always_comb begin
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      check[check_bit] = ^(data & MASKS[check_bit]);
    end
  end

endmodule
