// Merge of the four banks' results (T6). In each direction the lowest-numbered
// bank that hits gives the data, bank and slot, and err is the OR over all
// banks. A table READ answers only in its own bank, on both buses, and takes
// the same select. The engine's LOOKUP and READ results leave on lk_* and rd_*,
// which share the merged registers, and never reach a request output.
module lwaftr_merge
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,

  // bank results, bit or word b from u_bank<b>
  input  logic [3:0] up_res_valid,
  input  logic [3:0] up_res_hit,
  input  logic [3:0] up_res_read,
  input  logic [3:0] up_res_err,
  input  logic [3:0][RES_DATA_W-1:0] up_res_data,
  input  logic [3:0] dn_res_valid,
  input  logic [3:0] dn_res_hit,
  input  logic [3:0] dn_res_read,
  input  logic [3:0][SLOT_W-1:0] dn_res_slot,
  input  logic [3:0] dn_res_err,
  input  logic [3:0][RES_DATA_W-1:0] dn_res_data,

  // T5 delay line ends
  input  logic us_t5_valid,
  input  logic [15:0] us_t5_tag,
  input  logic [127:0] us_t5_ip6_src,
  input  logic ds_t5_valid,
  input  logic ds_t5_engine,
  input  logic [15:0] ds_t5_tag,
  input  logic wr_t5_read,
  input  logic rd_swap,

  // T6 upstream
  output logic us_t6_valid,
  output logic [15:0] us_t6_tag,
  output logic [127:0] us_t6_ip6_src,
  output logic us_t6_hit,
  output logic us_t6_err,
  output logic [PIDX_W-1:0] us_t6_index,
  output logic [IID_W-1:0] us_t6_iid,

  // T6 downstream
  output logic ds_t6_valid,
  output logic [15:0] ds_t6_tag,
  output logic ds_t6_hit,
  output logic [PIDX_W-1:0] ds_t6_index,
  output logic [IID_W-1:0] ds_t6_iid,

  // engine LOOKUP result
  output logic lk_valid,
  output logic lk_hit,
  output logic [1:0] lk_bank,
  output logic [SLOT_W-1:0] lk_slot,
  output logic lk_err,
  output logic [RES_DATA_W-1:0] lk_data,

  // engine READ result
  output logic rd_valid,
  output logic [RES_DATA_W-1:0] rd_key_half,
  output logic rd_key_err,
  output logic [RES_DATA_W-1:0] rd_iid_half,
  output logic rd_iid_err
);

  // Result flags and read marks hold their last value while res_valid is
  // low, so every bank bit is qualified with it.
  logic [3:0] up_hit;
  logic [3:0] up_take;
  logic [3:0] up_first;
  logic [3:0] dn_hit;
  logic [3:0] dn_take;
  logic [3:0] dn_first;

  assign up_hit = up_res_valid & up_res_hit;
  assign up_take = up_res_valid & (up_res_hit | up_res_read);
  assign dn_hit = dn_res_valid & dn_res_hit;
  assign dn_take = dn_res_valid & (dn_res_hit | dn_res_read);

  // lowest bank first
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      up_first[bank] = up_take[bank] && ((up_take & ((4'd1 << bank) - 4'd1)) == 4'd0);
      dn_first[bank] = dn_take[bank] && ((dn_take & ((4'd1 << bank) - 4'd1)) == 4'd0);
    end
  end

  logic [RES_DATA_W-1:0] up_data;
  logic [RES_DATA_W-1:0] dn_data;
  logic [SLOT_W-1:0] dn_slot;

  always_comb begin
    up_data = '0;
    dn_data = '0;
    dn_slot = '0;
    for (int bank = 0; bank < 4; bank++) begin
      up_data = up_data | ({RES_DATA_W{up_first[bank]}} & up_res_data[bank]);
      dn_data = dn_data | ({RES_DATA_W{dn_first[bank]}} & dn_res_data[bank]);
      dn_slot = dn_slot | ({SLOT_W{dn_first[bank]}} & dn_res_slot[bank]);
    end
  end

  logic [1:0] dn_bank;

  assign dn_bank[0] = dn_first[1] || dn_first[3];
  assign dn_bank[1] = dn_first[2] || dn_first[3];

  // T6 registers
  logic [RES_DATA_W-1:0] us_t6_data;
  logic [RES_DATA_W-1:0] ds_t6_data;
  logic ds_t6_err;
  logic [1:0] ds_t6_bank;
  logic [SLOT_W-1:0] ds_t6_slot;
  logic us_load;
  logic ds_load;

  assign us_load = us_t5_valid || wr_t5_read;
  assign ds_load = ds_t5_valid || ds_t5_engine || wr_t5_read;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      us_t6_valid <= 1'b0;
      ds_t6_valid <= 1'b0;
      lk_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      us_t6_valid <= us_t5_valid;
      ds_t6_valid <= ds_t5_valid;
      lk_valid <= ds_t5_engine;
      rd_valid <= wr_t5_read;
    end
  end

  always_ff @(posedge clk) begin
    if (us_t5_valid) begin
      us_t6_tag <= us_t5_tag;
      us_t6_ip6_src <= us_t5_ip6_src;
    end
  end

  always_ff @(posedge clk) begin
    if (ds_t5_valid) begin
      ds_t6_tag <= ds_t5_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (us_load) begin
      us_t6_hit <= |up_hit;
      us_t6_err <= |(up_res_valid & up_res_err);
      us_t6_data <= up_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ds_load) begin
      ds_t6_hit <= |dn_hit;
      ds_t6_err <= |(dn_res_valid & dn_res_err);
      ds_t6_bank <= dn_bank;
      ds_t6_slot <= dn_slot;
      ds_t6_data <= dn_data;
    end
  end

  assign us_t6_index = us_t6_data[IID_W + PIDX_W - 1:IID_W];
  assign us_t6_iid = us_t6_data[IID_W-1:0];
  assign ds_t6_index = ds_t6_data[IID_W + PIDX_W - 1:IID_W];
  assign ds_t6_iid = ds_t6_data[IID_W-1:0];

  // engine results
  assign lk_hit = ds_t6_hit;
  assign lk_bank = ds_t6_bank;
  assign lk_slot = ds_t6_slot;
  assign lk_err = ds_t6_err;
  assign lk_data = ds_t6_data;
  // A swapped read brings the key half on the downstream bus. The swap
  // comes from the operation's hold register, steady until the next op.
  assign rd_key_half = rd_swap ? ds_t6_data : us_t6_data;
  assign rd_key_err = rd_swap ? ds_t6_err : us_t6_err;
  assign rd_iid_half = rd_swap ? us_t6_data : ds_t6_data;
  assign rd_iid_err = rd_swap ? us_t6_err : ds_t6_err;

`ifndef SYNTHESIS
  // held read swap
  // rd_swap is the T0 hold register, so it is right for a READ only if no
  // later operation reloads it before the READ's T6. Operations are paced
  // 32 cycles apart, and fewer than 11 could break this. At T6 we look back
  // over the six cycles from T0, once a reset has been seen.
  logic reset_seen = 1'b0;
  logic [5:0] swap_history;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
    swap_history <= {swap_history[4:0], rd_swap};
  end

  always_ff @(posedge clk) begin
    if (core_rst_n && reset_seen && rd_valid) begin
      assert (swap_history == {6{rd_swap}})
        else $error("held read swap changed between T0 and T6 of a READ");
    end
  end
`endif

endmodule
