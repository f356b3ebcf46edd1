// H3 bucket of one key in each of the four banks
module lwaftr_hash
  import lwaftr_h3_pkg::*;
(
  input  logic [47:0] key,
  output logic [3:0][7:0] bucket
);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bucket[bank] = '0;
      for (int row = 0; row < 48; row++) begin
        if (key[row]) begin
          bucket[bank] = bucket[bank] ^ H3_ROWS[bank][row];
        end
      end
    end
  end

endmodule
