// Correction from a (128,120) Hsiao syndrome
module lwaftr_secded128_fix
  import lwaftr_pkg::*;
(
  input  logic [119:0] data,
  input  logic [7:0] syndrome,
  output logic [119:0] corrected,
  output logic uncorrectable
);

  for (genvar bit_index = 0; bit_index < 120; bit_index++) begin : g_bit
    localparam logic [7:0] COLUMN = hsiao128_column(bit_index);
    assign corrected[bit_index] = data[bit_index] ^ (syndrome == COLUMN);
  end

  // every odd syndrome names a data or check bit, so only even ones fail
  assign uncorrectable = (syndrome != 8'h00) && !(^syndrome);

endmodule
