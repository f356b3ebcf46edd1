// Check bits of the (128,120) Hsiao code
module lwaftr_secded128_enc
  import lwaftr_pkg::*;
(
  input  logic [119:0] data,
  output logic [7:0] check
);

  always_comb begin
    check = '0;
    for (int bit_index = 0; bit_index < 120; bit_index++) begin
      if (data[bit_index]) begin
        check = check ^ hsiao128_column(bit_index);
      end
    end
  end

endmodule
