// Correction from a (39,32) Hsiao syndrome
module lwaftr_secded39_fix
  import lwaftr_pkg::*;
(
  input  logic [31:0] data,
  input  logic [6:0] syndrome,
  output logic [31:0] corrected,
  output logic uncorrectable
);

  logic [31:0] hit;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
    localparam logic [6:0] COLUMN = hsiao39_column(bit_index);
    assign hit[bit_index] = (syndrome == COLUMN);
    assign corrected[bit_index] = data[bit_index] ^ hit[bit_index];
  end

  // a single check-bit error has weight 1; anything else unmatched is lost
  assign uncorrectable = (syndrome != 7'h00) && ($countones(syndrome) != 1) && (hit == 32'h0);

endmodule
