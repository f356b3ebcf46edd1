// Simulation model of the kit macro fakeregfile_64x64, with the pins of its LEF and Liberty
module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input [5:0] raddr_in,
  input ren_in,
  input rclk,
  input [5:0] waddr_in,
  input wen_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wclk
);

  reg [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read in the cycle of a write to the same word returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
