// Simulation model of the kit macro fakeram7_2048x39: a write replaces the word
module fakeram7_2048x39 (
  output reg [38:0] rd_out,
  input [10:0] addr_in,
  input we_in,
  input [38:0] wd_in,
  input clk,
  input ce_in
);

  reg [38:0] mem [0:2047];

  // the read returns the old word; a disabled cycle leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
