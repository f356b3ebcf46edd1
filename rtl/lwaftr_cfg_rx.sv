// Configuration packet receiver with room for one whole packet
module lwaftr_cfg_rx
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic clear_done,
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic cfg_in_last,
  output logic packet_valid,
  output logic [63:0] packet_header,
  output logic [63:0] packet_beat1,
  output logic [63:0] packet_beat2,
  output logic packet_malformed,
  input  logic packet_take
);

  logic accept;
  logic packet_valid_next;
  logic [1:0] beat_count;
  logic [1:0] expected_beats;
  logic overlong;

  assign accept = cfg_in_valid & cfg_in_ready;

  // A beat is taken only while no complete packet is held, and the ready flop
  // looks one edge ahead because the engine may free the buffer at that edge.
  assign packet_valid_next = packet_valid ? ~packet_take : (accept & cfg_in_last);

  always_ff @(posedge clk) begin
    cfg_in_ready <= rst_n & core_rst_n & clear_done & ~packet_valid_next;
  end

  // beat assembly
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      packet_valid <= 1'b0;
      beat_count <= '0;
      overlong <= 1'b0;
    end else begin
      packet_valid <= packet_valid_next;
      if (accept) begin
        if (cfg_in_last) begin
          beat_count <= '0;
        end else if (beat_count != 2'd3) begin
          beat_count <= beat_count + 2'd1;
        end
        if (beat_count == 2'd0) begin
          overlong <= 1'b0;
        end else if (beat_count == 2'd3) begin
          overlong <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      case (beat_count)
        2'd0: packet_header <= cfg_in_data;
        2'd1: packet_beat1 <= cfg_in_data;
        2'd2: packet_beat2 <= cfg_in_data;
        default: ;
      endcase
    end
  end

  // length check
  logic [1:0] received_beats;

  always_ff @(posedge clk) begin
    if (accept && cfg_in_last) begin
      received_beats <= beat_count;
    end
  end

  always_comb begin
    case (packet_header[63:56])
      OP_RULE_WRITE: expected_beats = 2'd0;
      OP_PREFIX_WRITE: expected_beats = 2'd1;
      OP_BIND_ADD: expected_beats = 2'd1;
      OP_BIND_DELETE: expected_beats = 2'd0;
      OP_BIND_READ: expected_beats = 2'd0;
      OP_RAW_WRITE: expected_beats = 2'd2;
      OP_COMMIT: expected_beats = 2'd0;
      OP_STATUS_READ: expected_beats = 2'd0;
      default: expected_beats = 2'd3;
    endcase
  end

  assign packet_malformed = overlong | (received_beats != expected_beats) | (expected_beats == 2'd3);

endmodule
