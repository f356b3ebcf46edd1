// The bank partition holds a quarter of the binding table twice, with the
// upstream replica serving upstream lookups and the downstream replica
// downstream ones. Requests are registered at the port (T1) and answered four
// edges later from result registers at the port (T5). After reset the bank
// writes zero to every address of its SRAMs before it takes requests.
module lwaftr_bank
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // upstream lookup
  input  logic up_req_valid,
  input  logic [KEY_W-1:0] up_req_key,
  input  logic [BUCKET_W-1:0] up_req_bucket,
  input  logic [1:0] up_req_view,

  // downstream lookup
  input  logic dn_req_valid,
  input  logic [KEY_W-1:0] dn_req_key,
  input  logic [BUCKET_W-1:0] dn_req_bucket,
  input  logic [1:0] dn_req_view,

  // table operation
  input  logic wr_valid,
  input  logic wr_read,
  input  logic wr_swap,
  input  logic [1:0] wr_replica,
  input  logic [BUCKET_W-1:0] wr_bucket,
  input  logic [SLOT_W-1:0] wr_slot,
  input  logic [SLOT_WORD_W-1:0] wr_data,

  // upstream result
  output logic up_res_valid,
  output logic up_res_hit,
  output logic up_res_read,
  output logic [SLOT_W-1:0] up_res_slot,
  output logic up_res_err,
  output logic [RES_DATA_W-1:0] up_res_data,

  // downstream result
  output logic dn_res_valid,
  output logic dn_res_hit,
  output logic dn_res_read,
  output logic [SLOT_W-1:0] dn_res_slot,
  output logic dn_res_err,
  output logic [RES_DATA_W-1:0] dn_res_data,

  // scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out
);

  // Scan chains are inserted and stitched by the flow, so the RTL ties them off.
  assign scan_out = '0;

  // clear after reset
  logic clearing;
  logic [BUCKET_W-1:0] clear_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_bucket <= '0;
    end else if (clearing) begin
      clearing <= clear_bucket != '1;
      clear_bucket <= clear_bucket + 1'b1;
    end
  end

  // T1 port registers
  logic up_look;
  logic [KEY_W-1:0] up_key;
  logic [BUCKET_W-1:0] up_bucket;
  logic [1:0] up_view;
  logic dn_look;
  logic [KEY_W-1:0] dn_key;
  logic [BUCKET_W-1:0] dn_bucket;
  logic [1:0] dn_view;
  logic op_valid;
  logic op_read;
  logic op_swap;
  logic [1:0] op_replica;
  logic [BUCKET_W-1:0] op_bucket;
  logic [SLOT_W-1:0] op_slot;
  logic [SLOT_WORD_W-1:0] op_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_look <= 1'b0;
      dn_look <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      up_look <= up_req_valid && !clearing;
      dn_look <= dn_req_valid && !clearing;
      op_valid <= wr_valid && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    if (up_req_valid) begin
      up_key <= up_req_key;
      up_bucket <= up_req_bucket;
      up_view <= up_req_view;
    end
  end

  always_ff @(posedge clk) begin
    if (dn_req_valid) begin
      dn_key <= dn_req_key;
      dn_bucket <= dn_req_bucket;
      dn_view <= dn_req_view;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      op_read <= wr_read;
      op_swap <= wr_swap;
      op_replica <= wr_replica;
      op_bucket <= wr_bucket;
      op_slot <= wr_slot;
      op_data <= wr_data;
    end
  end

  // table operation decode
  logic table_read;
  logic up_write;
  logic dn_write;
  logic [SLOT_WORD_W-1:0] write_word;

  assign table_read = op_valid && op_read;
  assign up_write = op_valid && !op_read && op_replica[0];
  assign dn_write = op_valid && !op_read && op_replica[1];
  assign write_word = clearing ? '0 : op_data;

  // T2 to T4 replicas
  logic up_rep_look;
  logic up_rep_read;
  logic up_rep_hit;
  logic [SLOT_W-1:0] up_rep_slot;
  logic up_rep_err;
  logic [RES_DATA_W-1:0] up_rep_data;
  logic dn_rep_look;
  logic dn_rep_read;
  logic dn_rep_hit;
  logic [SLOT_W-1:0] dn_rep_slot;
  logic dn_rep_err;
  logic [RES_DATA_W-1:0] dn_rep_data;

  lwaftr_bank_replica u_up (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_bucket(clear_bucket),
    .look_valid(up_look),
    .look_key(up_key),
    .look_bucket(up_bucket),
    .look_view(up_view),
    .op_write(up_write),
    .op_read(table_read),
    .op_key_half(!op_swap),
    .op_bucket(op_bucket),
    .op_slot(op_slot),
    .op_data(write_word),
    .res_look(up_rep_look),
    .res_read(up_rep_read),
    .res_hit(up_rep_hit),
    .res_slot(up_rep_slot),
    .res_err(up_rep_err),
    .res_data(up_rep_data)
  );

  lwaftr_bank_replica u_dn (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clearing(clearing),
    .clear_bucket(clear_bucket),
    .look_valid(dn_look),
    .look_key(dn_key),
    .look_bucket(dn_bucket),
    .look_view(dn_view),
    .op_write(dn_write),
    .op_read(table_read),
    .op_key_half(op_swap),
    .op_bucket(op_bucket),
    .op_slot(op_slot),
    .op_data(write_word),
    .res_look(dn_rep_look),
    .res_read(dn_rep_read),
    .res_hit(dn_rep_hit),
    .res_slot(dn_rep_slot),
    .res_err(dn_rep_err),
    .res_data(dn_rep_data)
  );

  // Each replica answers a read on its own bus, with the half that wr_swap
  // gives it, so no result bit crosses between the replicas' channels.
  logic up_next_valid;
  logic dn_next_valid;

  assign up_next_valid = up_rep_look || up_rep_read;
  assign dn_next_valid = dn_rep_look || dn_rep_read;

  // T5 result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_res_valid <= 1'b0;
      dn_res_valid <= 1'b0;
    end else begin
      up_res_valid <= up_next_valid;
      dn_res_valid <= dn_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (up_next_valid) begin
      up_res_read <= up_rep_read;
      up_res_hit <= up_rep_hit;
      up_res_slot <= up_rep_slot;
      up_res_err <= up_rep_err;
      up_res_data <= up_rep_data;
    end
  end

  always_ff @(posedge clk) begin
    if (dn_next_valid) begin
      dn_res_read <= dn_rep_read;
      dn_res_hit <= dn_rep_hit;
      dn_res_slot <= dn_rep_slot;
      dn_res_err <= dn_rep_err;
      dn_res_data <= dn_rep_data;
    end
  end

`ifndef SYNTHESIS
  // replica sharing
  // The checks start once reset has been seen: before it the registers
  // hold whatever they powered up with, and in a netlist simulation from a
  // random start the reset register above the bank may read high at the
  // first edge (top gate-level simulation, run top-signoff).
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(up_look && (table_read || up_write)))
        else $error("lookup and table operation on the upstream replica in one cycle");
      assert (!(dn_look && (table_read || dn_write)))
        else $error("lookup and table operation on the downstream replica in one cycle");
    end
  end
`endif

endmodule
