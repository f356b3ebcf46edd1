// Two table READs through the ingress and the merge at a chosen spacing
`timescale 1ns/1ps

module lwaftr_pacing_tb
  import lwaftr_pkg::*;
;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // engine side, driven by the bench
  logic op_start = 1'b0;
  logic [1:0] op_kind = TOP_READ;
  logic op_swap = 1'b0;

  // ingress to merge
  logic wr_t0_swap;
  logic wr_t5_read;
  logic us_t5_valid;
  logic ds_t5_valid;
  logic ds_t5_engine;

  /* verilator lint_off PINCONNECTEMPTY */
  lwaftr_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .us_req_valid(1'b0),
    .us_req_ready(),
    .us_req_ip6_src('0),
    .us_req_ip4_src('0),
    .us_req_port('0),
    .us_req_tag('0),
    .ds_req_valid(1'b0),
    .ds_req_ready(),
    .ds_req_ip4_dst('0),
    .ds_req_port('0),
    .ds_req_tag('0),
    .clear_done(1'b1),
    .view(VIEW_CURRENT),
    .op_start(op_start),
    .op_kind(op_kind),
    .op_key('0),
    .op_buckets('0),
    .op_bank(2'd1),
    .op_replica(2'b11),
    .op_swap(op_swap),
    .op_bucket(8'd5),
    .op_slot('0),
    .op_data('0),
    .us_u0_valid(),
    .us_u0_address(),
    .us_u0_port(),
    .us_u1_valid(),
    .us_u2_key('0),
    .us_u2_miss(1'b0),
    .ds_u0_valid(),
    .ds_u0_address(),
    .ds_u0_port(),
    .ds_u1_valid(),
    .ds_u2_key('0),
    .ds_u2_miss(1'b0),
    .us_t0_lookup(),
    .us_t0_key(),
    .us_t0_buckets(),
    .us_t0_view(),
    .ds_t0_lookup(),
    .ds_t0_key(),
    .ds_t0_buckets(),
    .ds_t0_view(),
    .wr_t0_valid(),
    .wr_t0_read(),
    .wr_t0_swap(wr_t0_swap),
    .wr_t0_replica(),
    .wr_t0_bucket(),
    .wr_t0_slot(),
    .wr_t0_data(),
    .us_t5_valid(us_t5_valid),
    .us_t5_tag(),
    .us_t5_ip6_src(),
    .ds_t5_valid(ds_t5_valid),
    .ds_t5_engine(ds_t5_engine),
    .ds_t5_tag(),
    .wr_t5_read(wr_t5_read)
  );

  // The banks answer nothing, so the READ's halves come back empty. Only
  // the timing of rd_valid against the held swap matters here.
  logic rd_valid;

  lwaftr_merge u_merge (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .up_res_valid('0),
    .up_res_hit('0),
    .up_res_read('0),
    .up_res_err('0),
    .up_res_data('0),
    .dn_res_valid('0),
    .dn_res_hit('0),
    .dn_res_read('0),
    .dn_res_slot('0),
    .dn_res_err('0),
    .dn_res_data('0),
    .us_t5_valid(us_t5_valid),
    .us_t5_tag('0),
    .us_t5_ip6_src('0),
    .ds_t5_valid(ds_t5_valid),
    .ds_t5_engine(ds_t5_engine),
    .ds_t5_tag('0),
    .wr_t5_read(wr_t5_read),
    .rd_swap(wr_t0_swap),
    .us_t6_valid(),
    .us_t6_tag(),
    .us_t6_ip6_src(),
    .us_t6_hit(),
    .us_t6_err(),
    .us_t6_index(),
    .us_t6_iid(),
    .ds_t6_valid(),
    .ds_t6_tag(),
    .ds_t6_hit(),
    .ds_t6_index(),
    .ds_t6_iid(),
    .lk_valid(),
    .lk_hit(),
    .lk_bank(),
    .lk_slot(),
    .lk_err(),
    .lk_data(),
    .rd_valid(rd_valid),
    .rd_key_half(),
    .rd_key_err(),
    .rd_iid_half(),
    .rd_iid_err()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // read answers
  int reads = 0;
  int read_edge [2];
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (rd_valid) begin
      if (reads < 2) begin
        read_edge[reads] <= edge_count;
      end
      reads <= reads + 1;
    end
  end

  // A READ with swap 0, then one with swap 1 after the given number of
  // cycles. The engine itself paces them 32 cycles apart.
  int gap = 32;
  int start_edge;

  task automatic start_read(input logic swap);
    op_kind <= TOP_READ;
    op_swap <= swap;
    op_start <= 1'b1;
    @(posedge clk);
    op_start <= 1'b0;
  endtask

  initial begin
    void'($value$plusargs("gap=%d", gap));
    if (gap < 1) begin
      $display("PACING FAIL gap %0d is not a spacing", gap);
      $finish;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    start_edge = edge_count;
    start_read(1'b0);
    repeat (gap - 1) @(posedge clk);
    start_read(1'b1);
    repeat (40) @(posedge clk);

    // Each READ answers at T6, eleven edges after its op_start.
    if (reads != 2) begin
      $display("PACING FAIL %0d read answers for 2 READs", reads);
    end else begin
      $display("PACING DONE gap %0d, reads answered %0d and %0d cycles after the first start", gap,
               read_edge[0] - start_edge, read_edge[1] - start_edge);
    end
    $finish;
  end

endmodule
