// Softwire lookup slice: ingress, port-set map and hashes on the west side,
// four bank partitions on one request and write crossbar, and merge,
// prefix table and update engine on the east side. Every request leaves its
// verdict or result eleven edges after it was accepted.
module lwaftr_top
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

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

  // upstream verdicts
  output logic us_vdt_valid,
  output logic [1:0] us_vdt_code,
  output logic [15:0] us_vdt_tag,

  // downstream results
  output logic ds_res_valid,
  output logic [127:0] ds_res_b4,
  output logic ds_res_hit,
  output logic [15:0] ds_res_tag,

  // configuration packets
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic cfg_in_last,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic cfg_out_last,

  // scan
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // core reset
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // engine to the datapath
  logic clear_done;
  logic [1:0] view;
  logic rule_wr_valid;
  logic [3:0] rule_wr_index;
  rule_t rule_wr_data;
  logic rule_publish;
  logic pfx_wr_valid;
  logic [PIDX_W-1:0] pfx_wr_index;
  logic [IID_W-1:0] pfx_wr_data;
  logic op_start;
  logic [1:0] op_kind;
  logic [KEY_W-1:0] op_key;
  logic [3:0][BUCKET_W-1:0] op_buckets;
  logic [1:0] op_bank;
  logic [1:0] op_replica;
  logic op_swap;
  logic [BUCKET_W-1:0] op_bucket;
  logic [SLOT_W-1:0] op_slot;
  logic [SLOT_WORD_W-1:0] op_data;

  // datapath to the engine
  logic lk_valid;
  logic lk_hit;
  logic [1:0] lk_bank;
  logic [SLOT_W-1:0] lk_slot;
  logic lk_err;
  logic [RES_DATA_W-1:0] lk_data;
  logic rd_valid;
  logic [RES_DATA_W-1:0] rd_key_half;
  logic rd_key_err;
  logic [RES_DATA_W-1:0] rd_iid_half;
  logic rd_iid_err;

  lwaftr_engine u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .clear_done(clear_done),
    .view(view),
    .rule_wr_valid(rule_wr_valid),
    .rule_wr_index(rule_wr_index),
    .rule_wr_data(rule_wr_data),
    .rule_publish(rule_publish),
    .pfx_wr_valid(pfx_wr_valid),
    .pfx_wr_index(pfx_wr_index),
    .pfx_wr_data(pfx_wr_data),
    .op_start(op_start),
    .op_kind(op_kind),
    .op_key(op_key),
    .op_buckets(op_buckets),
    .op_bank(op_bank),
    .op_replica(op_replica),
    .op_swap(op_swap),
    .op_bucket(op_bucket),
    .op_slot(op_slot),
    .op_data(op_data),
    .lk_valid(lk_valid),
    .lk_hit(lk_hit),
    .lk_bank(lk_bank),
    .lk_slot(lk_slot),
    .lk_err(lk_err),
    .lk_data(lk_data),
    .rd_valid(rd_valid),
    .rd_key_half(rd_key_half),
    .rd_key_err(rd_key_err),
    .rd_iid_half(rd_iid_half),
    .rd_iid_err(rd_iid_err)
  );

  // ingress, U0 to T0
  logic us_u0_valid;
  logic [31:0] us_u0_address;
  logic [15:0] us_u0_port;
  logic us_u1_valid;
  logic [KEY_W-1:0] us_u2_key;
  logic us_u2_miss;
  logic ds_u0_valid;
  logic [31:0] ds_u0_address;
  logic [15:0] ds_u0_port;
  logic ds_u1_valid;
  logic [KEY_W-1:0] ds_u2_key;
  logic ds_u2_miss;
  logic us_t0_lookup;
  logic [KEY_W-1:0] us_t0_key;
  logic [3:0][BUCKET_W-1:0] us_t0_buckets;
  logic [1:0] us_t0_view;
  logic ds_t0_lookup;
  logic [KEY_W-1:0] ds_t0_key;
  logic [3:0][BUCKET_W-1:0] ds_t0_buckets;
  logic [1:0] ds_t0_view;
  logic [3:0] wr_t0_valid;
  logic wr_t0_read;
  logic wr_t0_swap;
  logic [1:0] wr_t0_replica;
  logic [BUCKET_W-1:0] wr_t0_bucket;
  logic [SLOT_W-1:0] wr_t0_slot;
  logic [SLOT_WORD_W-1:0] wr_t0_data;
  logic us_t5_valid;
  logic [15:0] us_t5_tag;
  logic [127:0] us_t5_ip6_src;
  logic ds_t5_valid;
  logic ds_t5_engine;
  logic [15:0] ds_t5_tag;
  logic wr_t5_read;

  lwaftr_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .us_req_valid(us_req_valid),
    .us_req_ready(us_req_ready),
    .us_req_ip6_src(us_req_ip6_src),
    .us_req_ip4_src(us_req_ip4_src),
    .us_req_port(us_req_port),
    .us_req_tag(us_req_tag),
    .ds_req_valid(ds_req_valid),
    .ds_req_ready(ds_req_ready),
    .ds_req_ip4_dst(ds_req_ip4_dst),
    .ds_req_port(ds_req_port),
    .ds_req_tag(ds_req_tag),
    .clear_done(clear_done),
    .view(view),
    .op_start(op_start),
    .op_kind(op_kind),
    .op_key(op_key),
    .op_buckets(op_buckets),
    .op_bank(op_bank),
    .op_replica(op_replica),
    .op_swap(op_swap),
    .op_bucket(op_bucket),
    .op_slot(op_slot),
    .op_data(op_data),
    .us_u0_valid(us_u0_valid),
    .us_u0_address(us_u0_address),
    .us_u0_port(us_u0_port),
    .us_u1_valid(us_u1_valid),
    .us_u2_key(us_u2_key),
    .us_u2_miss(us_u2_miss),
    .ds_u0_valid(ds_u0_valid),
    .ds_u0_address(ds_u0_address),
    .ds_u0_port(ds_u0_port),
    .ds_u1_valid(ds_u1_valid),
    .ds_u2_key(ds_u2_key),
    .ds_u2_miss(ds_u2_miss),
    .us_t0_lookup(us_t0_lookup),
    .us_t0_key(us_t0_key),
    .us_t0_buckets(us_t0_buckets),
    .us_t0_view(us_t0_view),
    .ds_t0_lookup(ds_t0_lookup),
    .ds_t0_key(ds_t0_key),
    .ds_t0_buckets(ds_t0_buckets),
    .ds_t0_view(ds_t0_view),
    .wr_t0_valid(wr_t0_valid),
    .wr_t0_read(wr_t0_read),
    .wr_t0_swap(wr_t0_swap),
    .wr_t0_replica(wr_t0_replica),
    .wr_t0_bucket(wr_t0_bucket),
    .wr_t0_slot(wr_t0_slot),
    .wr_t0_data(wr_t0_data),
    .us_t5_valid(us_t5_valid),
    .us_t5_tag(us_t5_tag),
    .us_t5_ip6_src(us_t5_ip6_src),
    .ds_t5_valid(ds_t5_valid),
    .ds_t5_engine(ds_t5_engine),
    .ds_t5_tag(ds_t5_tag),
    .wr_t5_read(wr_t5_read)
  );

  // port-set map, U1 and U2
  lwaftr_portset u_portset (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .rule_wr_valid(rule_wr_valid),
    .rule_wr_index(rule_wr_index),
    .rule_wr_data(rule_wr_data),
    .rule_publish(rule_publish),
    .view(view),
    .us_u0_valid(us_u0_valid),
    .us_u0_address(us_u0_address),
    .us_u0_port(us_u0_port),
    .us_u1_valid(us_u1_valid),
    .us_u2_key(us_u2_key),
    .us_u2_miss(us_u2_miss),
    .ds_u0_valid(ds_u0_valid),
    .ds_u0_address(ds_u0_address),
    .ds_u0_port(ds_u0_port),
    .ds_u1_valid(ds_u1_valid),
    .ds_u2_key(ds_u2_key),
    .ds_u2_miss(ds_u2_miss)
  );

  // Top scan chain i runs through chains 2j and 2j+1 of bank i / 4, with
  // j = i % 4. Synthesis stitches the top's own flops into these chains.
  logic [3:0][7:0] bank_scan_in;
  logic [3:0][7:0] bank_scan_out;

  for (genvar chain = 0; chain < 16; chain++) begin : g_scan
    assign bank_scan_in[chain / 4][2 * (chain % 4)] = scan_in[chain];
    assign bank_scan_in[chain / 4][2 * (chain % 4) + 1] = bank_scan_out[chain / 4][2 * (chain % 4)];
    assign scan_out[chain] = bank_scan_out[chain / 4][2 * (chain % 4) + 1];
  end

  // Crossbar. The T0 registers drive all four banks over the spine with no
  // flop in between, and each bank gets its own bucket and wr_valid.
  logic [3:0] up_res_valid;
  logic [3:0] up_res_hit;
  logic [3:0] up_res_read;
  logic [3:0] up_res_err;
  logic [3:0][RES_DATA_W-1:0] up_res_data;
  logic [3:0] dn_res_valid;
  logic [3:0] dn_res_hit;
  logic [3:0] dn_res_read;
  logic [3:0][SLOT_W-1:0] dn_res_slot;
  logic [3:0] dn_res_err;
  logic [3:0][RES_DATA_W-1:0] dn_res_data;

  // Upstream answers need no slot number, so up_res_slot stays open on every bank.
  lwaftr_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .up_req_valid(us_t0_lookup),
    .up_req_key(us_t0_key),
    .up_req_bucket(us_t0_buckets[0]),
    .up_req_view(us_t0_view),
    .dn_req_valid(ds_t0_lookup),
    .dn_req_key(ds_t0_key),
    .dn_req_bucket(ds_t0_buckets[0]),
    .dn_req_view(ds_t0_view),
    .wr_valid(wr_t0_valid[0]),
    .wr_read(wr_t0_read),
    .wr_swap(wr_t0_swap),
    .wr_replica(wr_t0_replica),
    .wr_bucket(wr_t0_bucket),
    .wr_slot(wr_t0_slot),
    .wr_data(wr_t0_data),
    .up_res_valid(up_res_valid[0]),
    .up_res_hit(up_res_hit[0]),
    .up_res_read(up_res_read[0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .up_res_slot(),
    /* verilator lint_on PINCONNECTEMPTY */
    .up_res_err(up_res_err[0]),
    .up_res_data(up_res_data[0]),
    .dn_res_valid(dn_res_valid[0]),
    .dn_res_hit(dn_res_hit[0]),
    .dn_res_read(dn_res_read[0]),
    .dn_res_slot(dn_res_slot[0]),
    .dn_res_err(dn_res_err[0]),
    .dn_res_data(dn_res_data[0]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0])
  );

  lwaftr_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .up_req_valid(us_t0_lookup),
    .up_req_key(us_t0_key),
    .up_req_bucket(us_t0_buckets[1]),
    .up_req_view(us_t0_view),
    .dn_req_valid(ds_t0_lookup),
    .dn_req_key(ds_t0_key),
    .dn_req_bucket(ds_t0_buckets[1]),
    .dn_req_view(ds_t0_view),
    .wr_valid(wr_t0_valid[1]),
    .wr_read(wr_t0_read),
    .wr_swap(wr_t0_swap),
    .wr_replica(wr_t0_replica),
    .wr_bucket(wr_t0_bucket),
    .wr_slot(wr_t0_slot),
    .wr_data(wr_t0_data),
    .up_res_valid(up_res_valid[1]),
    .up_res_hit(up_res_hit[1]),
    .up_res_read(up_res_read[1]),
    /* verilator lint_off PINCONNECTEMPTY */
    .up_res_slot(),
    /* verilator lint_on PINCONNECTEMPTY */
    .up_res_err(up_res_err[1]),
    .up_res_data(up_res_data[1]),
    .dn_res_valid(dn_res_valid[1]),
    .dn_res_hit(dn_res_hit[1]),
    .dn_res_read(dn_res_read[1]),
    .dn_res_slot(dn_res_slot[1]),
    .dn_res_err(dn_res_err[1]),
    .dn_res_data(dn_res_data[1]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1])
  );

  lwaftr_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .up_req_valid(us_t0_lookup),
    .up_req_key(us_t0_key),
    .up_req_bucket(us_t0_buckets[2]),
    .up_req_view(us_t0_view),
    .dn_req_valid(ds_t0_lookup),
    .dn_req_key(ds_t0_key),
    .dn_req_bucket(ds_t0_buckets[2]),
    .dn_req_view(ds_t0_view),
    .wr_valid(wr_t0_valid[2]),
    .wr_read(wr_t0_read),
    .wr_swap(wr_t0_swap),
    .wr_replica(wr_t0_replica),
    .wr_bucket(wr_t0_bucket),
    .wr_slot(wr_t0_slot),
    .wr_data(wr_t0_data),
    .up_res_valid(up_res_valid[2]),
    .up_res_hit(up_res_hit[2]),
    .up_res_read(up_res_read[2]),
    /* verilator lint_off PINCONNECTEMPTY */
    .up_res_slot(),
    /* verilator lint_on PINCONNECTEMPTY */
    .up_res_err(up_res_err[2]),
    .up_res_data(up_res_data[2]),
    .dn_res_valid(dn_res_valid[2]),
    .dn_res_hit(dn_res_hit[2]),
    .dn_res_read(dn_res_read[2]),
    .dn_res_slot(dn_res_slot[2]),
    .dn_res_err(dn_res_err[2]),
    .dn_res_data(dn_res_data[2]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2])
  );

  lwaftr_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .up_req_valid(us_t0_lookup),
    .up_req_key(us_t0_key),
    .up_req_bucket(us_t0_buckets[3]),
    .up_req_view(us_t0_view),
    .dn_req_valid(ds_t0_lookup),
    .dn_req_key(ds_t0_key),
    .dn_req_bucket(ds_t0_buckets[3]),
    .dn_req_view(ds_t0_view),
    .wr_valid(wr_t0_valid[3]),
    .wr_read(wr_t0_read),
    .wr_swap(wr_t0_swap),
    .wr_replica(wr_t0_replica),
    .wr_bucket(wr_t0_bucket),
    .wr_slot(wr_t0_slot),
    .wr_data(wr_t0_data),
    .up_res_valid(up_res_valid[3]),
    .up_res_hit(up_res_hit[3]),
    .up_res_read(up_res_read[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .up_res_slot(),
    /* verilator lint_on PINCONNECTEMPTY */
    .up_res_err(up_res_err[3]),
    .up_res_data(up_res_data[3]),
    .dn_res_valid(dn_res_valid[3]),
    .dn_res_hit(dn_res_hit[3]),
    .dn_res_read(dn_res_read[3]),
    .dn_res_slot(dn_res_slot[3]),
    .dn_res_err(dn_res_err[3]),
    .dn_res_data(dn_res_data[3]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3])
  );

  // merge, T6
  logic us_t6_valid;
  logic [15:0] us_t6_tag;
  logic [127:0] us_t6_ip6_src;
  logic us_t6_hit;
  logic us_t6_err;
  logic [PIDX_W-1:0] us_t6_index;
  logic [IID_W-1:0] us_t6_iid;
  logic ds_t6_valid;
  logic [15:0] ds_t6_tag;
  logic ds_t6_hit;
  logic [PIDX_W-1:0] ds_t6_index;
  logic [IID_W-1:0] ds_t6_iid;

  lwaftr_merge u_merge (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .up_res_valid(up_res_valid),
    .up_res_hit(up_res_hit),
    .up_res_read(up_res_read),
    .up_res_err(up_res_err),
    .up_res_data(up_res_data),
    .dn_res_valid(dn_res_valid),
    .dn_res_hit(dn_res_hit),
    .dn_res_read(dn_res_read),
    .dn_res_slot(dn_res_slot),
    .dn_res_err(dn_res_err),
    .dn_res_data(dn_res_data),
    .us_t5_valid(us_t5_valid),
    .us_t5_tag(us_t5_tag),
    .us_t5_ip6_src(us_t5_ip6_src),
    .ds_t5_valid(ds_t5_valid),
    .ds_t5_engine(ds_t5_engine),
    .ds_t5_tag(ds_t5_tag),
    .wr_t5_read(wr_t5_read),
    .rd_swap(wr_t0_swap),
    .us_t6_valid(us_t6_valid),
    .us_t6_tag(us_t6_tag),
    .us_t6_ip6_src(us_t6_ip6_src),
    .us_t6_hit(us_t6_hit),
    .us_t6_err(us_t6_err),
    .us_t6_index(us_t6_index),
    .us_t6_iid(us_t6_iid),
    .ds_t6_valid(ds_t6_valid),
    .ds_t6_tag(ds_t6_tag),
    .ds_t6_hit(ds_t6_hit),
    .ds_t6_index(ds_t6_index),
    .ds_t6_iid(ds_t6_iid),
    .lk_valid(lk_valid),
    .lk_hit(lk_hit),
    .lk_bank(lk_bank),
    .lk_slot(lk_slot),
    .lk_err(lk_err),
    .lk_data(lk_data),
    .rd_valid(rd_valid),
    .rd_key_half(rd_key_half),
    .rd_key_err(rd_key_err),
    .rd_iid_half(rd_iid_half),
    .rd_iid_err(rd_iid_err)
  );

  // prefix table and outputs, T7 and T8
  lwaftr_prefix u_prefix (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .pfx_wr_valid(pfx_wr_valid),
    .pfx_wr_index(pfx_wr_index),
    .pfx_wr_data(pfx_wr_data),
    .us_t6_valid(us_t6_valid),
    .us_t6_tag(us_t6_tag),
    .us_t6_ip6_src(us_t6_ip6_src),
    .us_t6_hit(us_t6_hit),
    .us_t6_err(us_t6_err),
    .us_t6_index(us_t6_index),
    .us_t6_iid(us_t6_iid),
    .ds_t6_valid(ds_t6_valid),
    .ds_t6_tag(ds_t6_tag),
    .ds_t6_hit(ds_t6_hit),
    .ds_t6_index(ds_t6_index),
    .ds_t6_iid(ds_t6_iid),
    .us_vdt_valid(us_vdt_valid),
    .us_vdt_code(us_vdt_code),
    .us_vdt_tag(us_vdt_tag),
    .ds_res_valid(ds_res_valid),
    .ds_res_b4(ds_res_b4),
    .ds_res_hit(ds_res_hit),
    .ds_res_tag(ds_res_tag)
  );

endmodule
