// Check bits of the (39,32) Hsiao code of a shadow word
module lwaftr_secded39_enc
  import lwaftr_pkg::*;
(
  input  logic [31:0] data,
  output logic [6:0] check
);

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ hsiao39_column(bit_index);
      end
    end
  end

endmodule
