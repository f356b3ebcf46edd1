// H3 bucket of one key in each of the four banks
module lwaftr_hash
  import lwaftr_h3_pkg::*;
(
  input  logic [47:0] key,
  output logic [3:0][7:0] bucket
);

  // key bits that feed each bucket bit
  function automatic logic [3:0][7:0][47:0] row_masks();
    for (int bank = 0; bank < 4; bank++) begin
      for (int bucket_bit = 0; bucket_bit < 8; bucket_bit++) begin
        for (int row = 0; row < 48; row++) begin
          row_masks[bank][bucket_bit][row] = H3_ROWS[bank][row][bucket_bit];
        end
      end
    end
  endfunction

  localparam logic [3:0][7:0][47:0] MASKS = row_masks();

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int bucket_bit = 0; bucket_bit < 8; bucket_bit++) begin
        bucket[bank][bucket_bit] = ^(key & MASKS[bank][bucket_bit]);
      end
    end
  end

endmodule
