// Correction from a (39,32) Hsiao syndrome
module lwaftr_secded39_fix
  import lwaftr_pkg::*;
(
  input  logic [31:0] data,
  input  logic [6:0] syndrome,
  output logic [31:0] corrected,
  output logic uncorrectable
);

  localparam logic [31:0][6:0] COLUMNS = hsiao39_columns();

  logic [31:0] hit;

  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      hit[bit_index] = (syndrome == COLUMNS[bit_index]);
      corrected[bit_index] = data[bit_index] ^ hit[bit_index];
    end
  end

  // a single check-bit error has weight 1; anything else unmatched is lost
  assign uncorrectable = (syndrome != 7'h00) && ($countones(syndrome) != 1) && (hit == 32'h0);

endmodule
