// One replica of the bank table, with one SRAM per slot addressed by the
// bucket. A lookup reads every slot of its bucket, captures the words with
// their syndromes, and then corrects each slot and checks its key and state
// against the request. A table read marks its one slot as the hit, so the same
// slot select returns the key half or the interface ID half of that slot.
module lwaftr_bank_replica
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // table clear
  input  logic clearing,
  input  logic [BUCKET_W-1:0] clear_bucket,

  // lookup from T1
  input  logic look_valid,
  input  logic [KEY_W-1:0] look_key,
  input  logic [BUCKET_W-1:0] look_bucket,
  input  logic [1:0] look_view,

  // table operation from T1
  input  logic op_write,
  input  logic op_read,
  input  logic op_key_half,
  input  logic [BUCKET_W-1:0] op_bucket,
  input  logic [SLOT_W-1:0] op_slot,
  input  logic [SLOT_WORD_W-1:0] op_data,

  // result from T4
  output logic res_look,
  output logic res_read,
  output logic res_hit,
  output logic [SLOT_W-1:0] res_slot,
  output logic res_err,
  output logic [RES_DATA_W-1:0] res_data
);

  localparam int CHECK_W = SLOT_WORD_W - SLOT_DATA_W;
  localparam int HALF_PAD_W = IID_W - KEY_W;

  // T2 SRAM access
  logic [SLOTS-1:0] sram_enable;
  logic [SLOTS-1:0] sram_write;
  logic [BUCKET_W-1:0] sram_address;
  logic [SLOT_WORD_W-1:0] sram_read_data [SLOTS];

  assign sram_address = clearing ? clear_bucket : (look_valid ? look_bucket : op_bucket);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      sram_write[slot] = clearing || (op_write && op_slot == SLOT_W'(slot));
      sram_enable[slot] = sram_write[slot] || look_valid || (op_read && op_slot == SLOT_W'(slot));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_sram
    lwaftr_sram_256x128 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .enable(sram_enable[slot]),
      .write(sram_write[slot]),
      .address(sram_address),
      .write_data(op_data),
      .read_data(sram_read_data[slot])
    );
  end

  // T2 request registers
  logic [SLOTS-1:0] t2_slot_read;
  logic t2_look;
  logic t2_read;
  logic [KEY_W-1:0] t2_key;
  logic [1:0] t2_view;
  logic [SLOT_W-1:0] t2_slot;
  logic t2_key_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t2_slot_read <= '0;
      t2_look <= 1'b0;
      t2_read <= 1'b0;
    end else begin
      t2_slot_read <= sram_enable & ~sram_write;
      t2_look <= look_valid;
      t2_read <= op_read;
    end
  end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      t2_key <= look_key;
      t2_view <= look_view;
    end
  end

  always_ff @(posedge clk) begin
    if (op_read) begin
      t2_slot <= op_slot;
      t2_key_half <= op_key_half;
    end
  end

  // T3 request registers
  logic [SLOTS-1:0] t3_slot_captured;
  logic t3_look;
  logic t3_read;
  logic [KEY_W-1:0] t3_key;
  logic [1:0] t3_view;
  logic [SLOT_W-1:0] t3_slot;
  logic t3_key_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t3_slot_captured <= '0;
      t3_look <= 1'b0;
      t3_read <= 1'b0;
    end else begin
      t3_slot_captured <= t2_slot_read;
      t3_look <= t2_look;
      t3_read <= t2_read;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_look) begin
      t3_key <= t2_key;
      t3_view <= t2_view;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_read) begin
      t3_slot <= t2_slot;
      t3_key_half <= t2_key_half;
    end
  end

  // T4 request registers
  logic t3_valid;
  logic t4_look;
  logic t4_read;

  assign t3_valid = t3_look || t3_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t4_look <= 1'b0;
      t4_read <= 1'b0;
    end else begin
      t4_look <= t3_look;
      t4_read <= t3_read;
    end
  end

  // slot capture, correction and compare
  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] slot_uncorrectable;
  logic [RES_DATA_W-1:0] slot_data [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [SLOT_DATA_W-1:0] stored_data;
    logic [CHECK_W-1:0] stored_check;
    logic [CHECK_W-1:0] expected_check;
    logic [SLOT_DATA_W-1:0] capture_data;
    logic [CHECK_W-1:0] capture_syndrome;
    logic [SLOT_DATA_W-1:0] corrected;
    logic uncorrectable;
    logic [KEY_W-1:0] key;
    logic [PIDX_W-1:0] pidx;
    logic [IID_W-1:0] iid;
    logic [STATE_W-1:0] state;
    logic key_match;
    logic view_match;
    logic select;
    logic [RES_DATA_W-IID_W-1:0] data_high;
    logic [IID_W-1:0] data_low;
    logic hit_q;
    logic uncorrectable_q;
    logic [RES_DATA_W-1:0] data_q;

    // syndrome
    assign stored_data = sram_read_data[slot][SLOT_DATA_W-1:0];
    assign stored_check = sram_read_data[slot][SLOT_WORD_W-1:SLOT_DATA_W];

    lwaftr_secded128_enc u_enc (
      .data(stored_data),
      .check(expected_check)
    );

    // The macro output is only defined in the cycle after an enabled read,
    // so the capture loads exactly then.
    always_ff @(posedge clk) begin
      if (t2_slot_read[slot]) begin
        capture_data <= stored_data;
        capture_syndrome <= expected_check ^ stored_check;
      end
    end

    // correction
    lwaftr_secded128_fix u_fix (
      .data(capture_data),
      .syndrome(capture_syndrome),
      .corrected(corrected),
      .uncorrectable(uncorrectable)
    );

    assign key = corrected[SLOT_KEY_LSB +: KEY_W];
    assign pidx = corrected[SLOT_PIDX_LSB +: PIDX_W];
    assign iid = corrected[SLOT_IID_LSB +: IID_W];
    assign state = corrected[SLOT_STATE_LSB +: STATE_W];

    // key and view rule
    assign key_match = key == t3_key;
    assign view_match = (state & t3_view) != '0;

    // A read marks its own slot as the hit and loads one half of the word,
    // with the other half zeroed, because each replica answers one half.
    assign select = t3_read ? t3_slot == SLOT_W'(slot) : !uncorrectable && key_match && view_match;
    assign data_high = (t3_read && !t3_key_half) ? '0 : {state, pidx};
    assign data_low = (t3_read && t3_key_half) ? {{HALF_PAD_W{1'b0}}, key} : iid;

    always_ff @(posedge clk) begin
      if (t3_valid) begin
        hit_q <= select;
        uncorrectable_q <= uncorrectable;
      end
    end

    always_ff @(posedge clk) begin
      if (t3_slot_captured[slot]) begin
        data_q <= {data_high, data_low};
      end
    end

    assign slot_hit[slot] = hit_q;
    assign slot_uncorrectable[slot] = uncorrectable_q;
    assign slot_data[slot] = data_q;
  end

  // slot select
  logic [SLOTS-1:0] pick;
  logic [SLOTS-1:0] error_mask;
  logic found;
  logic [SLOT_W-1:0] hit_slot;

  always_comb begin
    pick = '0;
    found = 1'b0;
    hit_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_hit[slot] && !found) begin
        pick[slot] = 1'b1;
        hit_slot = SLOT_W'(slot);
        found = 1'b1;
      end
    end
  end

  // a read reports its own slot only
  assign error_mask = t4_read ? slot_hit : '1;

  always_comb begin
    res_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pick[slot]) begin
        res_data = res_data | slot_data[slot];
      end
    end
  end

  assign res_look = t4_look;
  assign res_read = t4_read;
  assign res_hit = t4_look && found;
  assign res_slot = hit_slot;
  assign res_err = (slot_uncorrectable & error_mask) != '0;

endmodule
