// H3 bucket of one key in each of the four banks
module lwaftr_hash
  import lwaftr_h3_pkg::*;
(
  input  logic [47:0] key,
  output logic [3:0][7:0] bucket
);

  // key bits that feed one bucket bit
  function automatic logic [47:0] row_mask(int bank, logic [2:0] bucket_bit);
    logic [47:0] mask;
    logic [7:0] row_value;
    for (int row = 0; row < 48; row++) begin
      row_value = h3_row(bank, row);
      mask[row] = row_value[bucket_bit];
    end
    return mask;
  endfunction

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar bucket_bit = 0; bucket_bit < 8; bucket_bit++) begin : g_bit
      localparam logic [47:0] MASK = row_mask(bank, 3'(bucket_bit));
      assign bucket[bank][bucket_bit] = ^(key & MASK);
    end
  end

endmodule
