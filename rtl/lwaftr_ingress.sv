// Request ingress of both directions, from the input registers (U0) to the
// hash registers (T0) that drive the four banks, and the delay lines that
// carry tag and IPv6 source on to T5. A table operation from the engine is
// held for four cycles while an empty request slot, the hole, runs from U0
// to T0. The edge that moves the hole into T0 puts the held operation there
// instead, a LOOKUP into the downstream stream and a READ or WRITE onto the
// write port.
module lwaftr_ingress
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,

  // upstream requests
  input  logic us_req_valid,
  output logic us_req_ready,
  input  logic [127:0] us_req_ip6_src,
  input  logic [31:0] us_req_ip4_src,
  input  logic [15:0] us_req_port,
  input  logic [15:0] us_req_tag,

  // downstream requests
  input  logic ds_req_valid,
  output logic ds_req_ready,
  input  logic [31:0] ds_req_ip4_dst,
  input  logic [15:0] ds_req_port,
  input  logic [15:0] ds_req_tag,

  // engine
  input  logic clear_done,
  input  logic [1:0] view,
  input  logic op_start,
  input  logic [1:0] op_kind,
  input  logic [KEY_W-1:0] op_key,
  input  logic [3:0][BUCKET_W-1:0] op_buckets,
  input  logic [1:0] op_bank,
  input  logic [1:0] op_replica,
  input  logic op_swap,
  input  logic [BUCKET_W-1:0] op_bucket,
  input  logic [SLOT_W-1:0] op_slot,
  input  logic [SLOT_WORD_W-1:0] op_data,

  // port-set map
  output logic us_u0_valid,
  output logic [31:0] us_u0_address,
  output logic [15:0] us_u0_port,
  output logic us_u1_valid,
  input  logic [KEY_W-1:0] us_u2_key,
  input  logic us_u2_miss,
  output logic ds_u0_valid,
  output logic [31:0] ds_u0_address,
  output logic [15:0] ds_u0_port,
  output logic ds_u1_valid,
  input  logic [KEY_W-1:0] ds_u2_key,
  input  logic ds_u2_miss,

  // T0 upstream lookup
  output logic us_t0_lookup,
  output logic [KEY_W-1:0] us_t0_key,
  output logic [3:0][BUCKET_W-1:0] us_t0_buckets,
  output logic [1:0] us_t0_view,

  // T0 downstream lookup
  output logic ds_t0_lookup,
  output logic [KEY_W-1:0] ds_t0_key,
  output logic [3:0][BUCKET_W-1:0] ds_t0_buckets,
  output logic [1:0] ds_t0_view,

  // T0 write port
  output logic [3:0] wr_t0_valid,
  output logic wr_t0_read,
  output logic wr_t0_swap,
  output logic [1:0] wr_t0_replica,
  output logic [BUCKET_W-1:0] wr_t0_bucket,
  output logic [SLOT_W-1:0] wr_t0_slot,
  output logic [SLOT_WORD_W-1:0] wr_t0_data,

  // T5 delay line ends
  output logic us_t5_valid,
  output logic [15:0] us_t5_tag,
  output logic [127:0] us_t5_ip6_src,
  output logic ds_t5_valid,
  output logic ds_t5_engine,
  output logic [15:0] ds_t5_tag,
  output logic wr_t5_read
);

  // ready flops
  logic write_port_start;

  assign write_port_start = op_start && (op_kind != TOP_LOOKUP);

  // The raw rst_n goes straight into the readies, so they fall at the
  // first edge that samples it, one cycle ahead of the core reset.
  always_ff @(posedge clk) begin
    us_req_ready <= rst_n && core_rst_n && clear_done && !write_port_start;
    ds_req_ready <= rst_n && core_rst_n && clear_done && !op_start;
  end

  logic us_accept;
  logic ds_accept;

  assign us_accept = us_req_valid && us_req_ready;
  assign ds_accept = ds_req_valid && ds_req_ready;

  // table operation hold
  logic op_taken;
  logic [1:0] hold_kind;
  logic [KEY_W-1:0] hold_key;
  logic [3:0][BUCKET_W-1:0] hold_buckets;
  logic [1:0] hold_bank;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      op_taken <= 1'b0;
    end else begin
      op_taken <= op_start;
    end
  end

  // The write port's address and data come straight from the hold register.
  // It is steady from the edge after op_start until the next operation, at
  // least 32 cycles on, so only wr_valid needs a T0 flop.
  always_ff @(posedge clk) begin
    if (op_start) begin
      hold_kind <= op_kind;
      hold_key <= op_key;
      hold_buckets <= op_buckets;
      hold_bank <= op_bank;
      wr_t0_read <= op_kind == TOP_READ;
      wr_t0_swap <= op_swap;
      wr_t0_replica <= op_replica;
      wr_t0_bucket <= op_bucket;
      wr_t0_slot <= op_slot;
      wr_t0_data <= op_data;
    end
  end

  // U0 to U2, index 0 is U0
  logic [2:0] us_valid_u;
  logic [2:0][15:0] us_tag_u;
  logic [2:0][127:0] us_ip6_u;
  logic [2:0][1:0] us_view_u;
  logic [2:0] ds_valid_u;
  logic [2:0] ds_hole_u;
  logic [2:0][15:0] ds_tag_u;
  logic [2:0][1:0] ds_view_u;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      us_valid_u <= '0;
      ds_valid_u <= '0;
      ds_hole_u <= '0;
    end else begin
      us_valid_u <= {us_valid_u[1:0], us_accept};
      ds_valid_u <= {ds_valid_u[1:0], ds_accept};
      ds_hole_u <= {ds_hole_u[1:0], op_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (us_accept) begin
      us_tag_u[0] <= us_req_tag;
      us_ip6_u[0] <= us_req_ip6_src;
      us_view_u[0] <= view;
      us_u0_address <= us_req_ip4_src;
      us_u0_port <= us_req_port;
    end
  end

  always_ff @(posedge clk) begin
    if (ds_accept) begin
      ds_tag_u[0] <= ds_req_tag;
      ds_view_u[0] <= view;
      ds_u0_address <= ds_req_ip4_dst;
      ds_u0_port <= ds_req_port;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 3; stage++) begin
      if (us_valid_u[stage - 1]) begin
        us_tag_u[stage] <= us_tag_u[stage - 1];
        us_ip6_u[stage] <= us_ip6_u[stage - 1];
        us_view_u[stage] <= us_view_u[stage - 1];
      end
      if (ds_valid_u[stage - 1]) begin
        ds_tag_u[stage] <= ds_tag_u[stage - 1];
        ds_view_u[stage] <= ds_view_u[stage - 1];
      end
    end
  end

  assign us_u0_valid = us_valid_u[0];
  assign us_u1_valid = us_valid_u[1];
  assign ds_u0_valid = ds_valid_u[0];
  assign ds_u1_valid = ds_valid_u[1];

  // bucket hashes
  logic [3:0][BUCKET_W-1:0] us_u2_buckets;
  logic [3:0][BUCKET_W-1:0] ds_u2_buckets;

  lwaftr_hash u_us_hash (
    .key(us_u2_key),
    .bucket(us_u2_buckets)
  );

  lwaftr_hash u_ds_hash (
    .key(ds_u2_key),
    .bucket(ds_u2_buckets)
  );

  // T0 to T5, index 0 is T0
  logic [5:0] us_valid_t;
  logic [5:0][15:0] us_tag_t;
  logic [5:0][127:0] us_ip6_t;
  logic [5:0] ds_valid_t;
  logic [5:0] ds_engine_t;
  logic [5:0][15:0] ds_tag_t;
  logic [5:0] wr_read_t;
  logic hole_lookup;
  logic hole_write_port;

  assign hole_lookup = ds_hole_u[2] && (hold_kind == TOP_LOOKUP);
  assign hole_write_port = ds_hole_u[2] && (hold_kind != TOP_LOOKUP);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      us_t0_lookup <= 1'b0;
      ds_t0_lookup <= 1'b0;
      wr_t0_valid <= '0;
      us_valid_t <= '0;
      ds_valid_t <= '0;
      ds_engine_t <= '0;
      wr_read_t <= '0;
    end else begin
      us_t0_lookup <= us_valid_u[2] && !us_u2_miss;
      ds_t0_lookup <= (ds_valid_u[2] && !ds_u2_miss) || hole_lookup;
      for (int bank = 0; bank < 4; bank++) begin
        wr_t0_valid[bank] <= hole_write_port && (hold_bank == 2'(bank));
      end
      us_valid_t <= {us_valid_t[4:0], us_valid_u[2]};
      ds_valid_t <= {ds_valid_t[4:0], ds_valid_u[2]};
      ds_engine_t <= {ds_engine_t[4:0], hole_lookup};
      wr_read_t <= {wr_read_t[4:0], hole_write_port && (hold_kind == TOP_READ)};
    end
  end

  always_ff @(posedge clk) begin
    if (us_valid_u[2]) begin
      us_t0_key <= us_u2_key;
      us_t0_buckets <= us_u2_buckets;
      us_t0_view <= us_view_u[2];
      us_tag_t[0] <= us_tag_u[2];
      us_ip6_t[0] <= us_ip6_u[2];
    end
  end

  // engine LOOKUPs see the staged table
  always_ff @(posedge clk) begin
    if (ds_hole_u[2]) begin
      ds_t0_key <= hold_key;
      ds_t0_buckets <= hold_buckets;
      ds_t0_view <= VIEW_STAGED;
    end else if (ds_valid_u[2]) begin
      ds_t0_key <= ds_u2_key;
      ds_t0_buckets <= ds_u2_buckets;
      ds_t0_view <= ds_view_u[2];
      ds_tag_t[0] <= ds_tag_u[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 6; stage++) begin
      if (us_valid_t[stage - 1]) begin
        us_tag_t[stage] <= us_tag_t[stage - 1];
        us_ip6_t[stage] <= us_ip6_t[stage - 1];
      end
      if (ds_valid_t[stage - 1]) begin
        ds_tag_t[stage] <= ds_tag_t[stage - 1];
      end
    end
  end

  assign us_t5_valid = us_valid_t[5];
  assign us_t5_tag = us_tag_t[5];
  assign us_t5_ip6_src = us_ip6_t[5];
  assign ds_t5_valid = ds_valid_t[5];
  assign ds_t5_engine = ds_engine_t[5];
  assign ds_t5_tag = ds_tag_t[5];
  assign wr_t5_read = wr_read_t[5];

endmodule
