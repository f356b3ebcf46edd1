// Response sender, one packet of up to two beats
module lwaftr_cfg_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic response_valid,
  input  logic [63:0] response_header,
  input  logic [63:0] response_beat1,
  input  logic response_two_beats,
  output logic idle,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic cfg_out_last
);

  logic second_pending;
  logic [63:0] second_beat;

  assign idle = ~cfg_out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      cfg_out_last <= 1'b0;
      second_pending <= 1'b0;
    end else if (response_valid) begin
      cfg_out_valid <= 1'b1;
      cfg_out_last <= ~response_two_beats;
      second_pending <= response_two_beats;
    end else if (cfg_out_valid && cfg_out_ready) begin
      cfg_out_valid <= second_pending;
      cfg_out_last <= 1'b1;
      second_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      cfg_out_data <= response_header;
      second_beat <= response_beat1;
    end else if (cfg_out_valid && cfg_out_ready && second_pending) begin
      cfg_out_data <= second_beat;
    end
  end

endmodule
