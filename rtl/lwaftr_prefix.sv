// Prefix table and output stages (T7, T8). Each direction has its own copy of
// the 64 B4 prefixes, written together and read at T7 with the hit's prefix
// index. The upstream interface ID is compared with the IPv6 source already
// at T7, so T8 compares only the prefix half and sets the verdict. The
// downstream result is the B4 address of a hit, zero without one.
module lwaftr_prefix
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // prefix writes from the engine
  input  logic pfx_wr_valid,
  input  logic [PIDX_W-1:0] pfx_wr_index,
  input  logic [IID_W-1:0] pfx_wr_data,

  // T6 upstream
  input  logic us_t6_valid,
  input  logic [15:0] us_t6_tag,
  input  logic [127:0] us_t6_ip6_src,
  input  logic us_t6_hit,
  input  logic us_t6_err,
  input  logic [PIDX_W-1:0] us_t6_index,
  input  logic [IID_W-1:0] us_t6_iid,

  // T6 downstream
  input  logic ds_t6_valid,
  input  logic [15:0] ds_t6_tag,
  input  logic ds_t6_hit,
  input  logic [PIDX_W-1:0] ds_t6_index,
  input  logic [IID_W-1:0] ds_t6_iid,

  // upstream verdict
  output logic us_vdt_valid,
  output logic [1:0] us_vdt_code,
  output logic [15:0] us_vdt_tag,

  // downstream result
  output logic ds_res_valid,
  output logic [127:0] ds_res_b4,
  output logic ds_res_hit,
  output logic [15:0] ds_res_tag
);

  // T7 prefix reads
  logic [IID_W-1:0] us_t7_prefix;
  logic [IID_W-1:0] ds_t7_prefix;

  lwaftr_regfile_64x64 u_us_prefix (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(us_t6_valid && us_t6_hit),
    .read_address(us_t6_index),
    .read_data(us_t7_prefix),
    .write_enable(pfx_wr_valid),
    .write_address(pfx_wr_index),
    .write_data(pfx_wr_data)
  );

  lwaftr_regfile_64x64 u_ds_prefix (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(ds_t6_valid && ds_t6_hit),
    .read_address(ds_t6_index),
    .read_data(ds_t7_prefix),
    .write_enable(pfx_wr_valid),
    .write_address(pfx_wr_index),
    .write_data(pfx_wr_data)
  );

  // T7 registers
  logic us_t7_valid;
  logic [15:0] us_t7_tag;
  logic us_t7_hit;
  logic us_t7_err;
  logic us_t7_iid_equal;
  logic [63:0] us_t7_src_prefix;
  logic ds_t7_valid;
  logic [15:0] ds_t7_tag;
  logic ds_t7_hit;
  logic [IID_W-1:0] ds_t7_iid;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      us_t7_valid <= 1'b0;
      ds_t7_valid <= 1'b0;
    end else begin
      us_t7_valid <= us_t6_valid;
      ds_t7_valid <= ds_t6_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (us_t6_valid) begin
      us_t7_tag <= us_t6_tag;
      us_t7_hit <= us_t6_hit;
      us_t7_err <= us_t6_err;
      us_t7_iid_equal <= us_t6_iid == us_t6_ip6_src[63:0];
      us_t7_src_prefix <= us_t6_ip6_src[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (ds_t6_valid) begin
      ds_t7_tag <= ds_t6_tag;
      ds_t7_hit <= ds_t6_hit;
      ds_t7_iid <= ds_t6_iid;
    end
  end

  // T8 verdict
  logic spoofed;
  logic [1:0] code;

  assign spoofed = !us_t7_iid_equal || (us_t7_prefix != us_t7_src_prefix);

  always_comb begin
    if (us_t7_hit) begin
      code = spoofed ? VDT_SPOOFED : VDT_FORWARD;
    end else begin
      code = us_t7_err ? VDT_TABLE_ERROR : VDT_NO_BINDING;
    end
  end

  // T8 output registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      us_vdt_valid <= 1'b0;
      ds_res_valid <= 1'b0;
    end else begin
      us_vdt_valid <= us_t7_valid;
      ds_res_valid <= ds_t7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (us_t7_valid) begin
      us_vdt_code <= code;
      us_vdt_tag <= us_t7_tag;
    end
  end

  // The prefix read data is undefined without a hit, so the hit gates it.
  always_ff @(posedge clk) begin
    if (ds_t7_valid) begin
      ds_res_hit <= ds_t7_hit;
      ds_res_b4 <= ds_t7_hit ? {ds_t7_prefix, ds_t7_iid} : 128'h0;
      ds_res_tag <= ds_t7_tag;
    end
  end

endmodule
