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

  // Stuck cells, given as +fakeram7_2048x39_stuck<n>=ADDRESS,MASK,VALUE in hex
  // for n from 0 to 7. Every read of ADDRESS returns the bits of MASK at
  // VALUE, so a fault run can store a word with an error without a port
  // that writes one.
  localparam STUCK_ENTRIES = 8;

  reg [10:0] stuck_address [0:STUCK_ENTRIES-1];
  reg [38:0] stuck_mask [0:STUCK_ENTRIES-1];
  reg [38:0] stuck_value [0:STUCK_ENTRIES-1];

  initial begin : stuck_setup
    integer entry;
    string text;
    for (entry = 0; entry < STUCK_ENTRIES; entry = entry + 1) begin
      stuck_address[entry] = 11'd0;
      stuck_mask[entry] = 39'd0;
      stuck_value[entry] = 39'd0;
      if ($value$plusargs($sformatf("fakeram7_2048x39_stuck%0d=%%s", entry), text)) begin
        if ($sscanf(text, "%h,%h,%h", stuck_address[entry], stuck_mask[entry], stuck_value[entry]) != 3) begin
          $fatal(1, "fakeram7_2048x39: unreadable stuck cell %s", text);
        end
      end
    end
  end

  function [38:0] stored;
    input [10:0] address;
    integer entry;
    begin
      stored = mem[address];
      for (entry = 0; entry < STUCK_ENTRIES; entry = entry + 1) begin
        if (stuck_mask[entry] != 39'd0 && stuck_address[entry] == address) begin
          stored = (stored & ~stuck_mask[entry]) | (stuck_value[entry] & stuck_mask[entry]);
        end
      end
    end
  endfunction

  // the read returns the old word; a disabled cycle leaves the output unknown
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= stored(addr_in);
    end else begin
      rd_out <= {39{1'bx}};
    end
  end

endmodule
