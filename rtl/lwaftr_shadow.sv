// Shadow store of two 2048x39 SRAMs with the (39,32) code and the clear after reset.
// Lane 0 holds banks 0 and 1, lane 1 banks 2 and 3, and each lane takes one
// read or write per cycle. A request in cycle k is answered in cycle k + 4
// with the corrected data and its tag. After reset both lanes write the
// all-zero word to every address, and no request is taken until clear_done.
module lwaftr_shadow
  import lwaftr_pkg::*;
#(
  parameter int TAG_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic clear_done,
  input  logic [1:0] req_valid,
  input  logic [1:0] req_write,
  input  logic [1:0][10:0] req_addr,
  input  logic [1:0][SHADOW_DATA_W-1:0] req_data,
  input  logic [1:0][TAG_W-1:0] req_tag,
  output logic [1:0] rsp_valid,
  output logic [1:0][SHADOW_DATA_W-1:0] rsp_data,
  output logic [1:0] rsp_err,
  output logic [1:0][TAG_W-1:0] rsp_tag
);

  // clear sequence
  logic clearing;
  logic [10:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 11'd1;
      if (clear_addr == 11'd2047) begin
        clearing <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    // access register at the macro pins
    logic access_ce;
    logic access_we;
    logic access_read;
    logic [10:0] access_addr;
    logic [SHADOW_DATA_W-1:0] access_data;
    logic [TAG_W-1:0] access_tag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_ce <= 1'b0;
        access_read <= 1'b0;
      end else if (clearing) begin
        access_ce <= 1'b1;
        access_read <= 1'b0;
      end else begin
        access_ce <= req_valid[lane];
        access_read <= req_valid[lane] & ~req_write[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (clearing) begin
        access_we <= 1'b1;
        access_addr <= clear_addr;
        access_data <= '0;
      end else begin
        access_we <= req_write[lane];
        access_addr <= req_addr[lane];
        access_data <= req_data[lane];
      end
      access_tag <= req_tag[lane];
    end

    // check bits behind the access register, so the request path stays short
    logic [6:0] check;

    lwaftr_secded39_enc u_enc (
      .data(access_data),
      .check(check)
    );

    // macro
    logic [38:0] read_word;

    lwaftr_sram_2048x39 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(access_ce),
      .write(access_we),
      .address(access_addr),
      .write_data({check, access_data}),
      .read_data(read_word)
    );

    // capture register
    logic capture_valid;
    logic [38:0] capture_word;
    logic [TAG_W-1:0] capture_tag;
    logic read_pending;
    logic [TAG_W-1:0] read_tag;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending <= 1'b0;
        capture_valid <= 1'b0;
      end else begin
        read_pending <= access_read;
        capture_valid <= read_pending;
      end
    end

    always_ff @(posedge clk) begin
      read_tag <= access_tag;
      if (read_pending) begin
        capture_word <= read_word;
      end
      capture_tag <= read_tag;
    end

    // syndrome and correction
    logic [6:0] recheck;
    logic [31:0] corrected;
    logic uncorrectable;

    lwaftr_secded39_enc u_recheck (
      .data(capture_word[31:0]),
      .check(recheck)
    );

    lwaftr_secded39_fix u_fix (
      .data(capture_word[31:0]),
      .syndrome(recheck ^ capture_word[38:32]),
      .corrected(corrected),
      .uncorrectable(uncorrectable)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rsp_valid[lane] <= 1'b0;
      end else begin
        rsp_valid[lane] <= capture_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_valid) begin
        rsp_data[lane] <= corrected;
        rsp_err[lane] <= uncorrectable;
      end
      rsp_tag[lane] <= capture_tag;
    end

  end

endmodule
