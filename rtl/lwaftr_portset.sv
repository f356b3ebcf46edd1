// Port-set map of both directions. Rule writes land in the staged set, and
// a publish copies the whole staged set into the current set in one cycle.
// U1 finds the lowest-numbered valid rule whose prefix covers the address,
// in the set that the request's view selects. U2 takes the PSID out of the
// port, flags a map miss and forms the 48-bit key.
module lwaftr_portset
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic core_rst_n,

  // rule writes from the engine
  input  logic rule_wr_valid,
  input  logic [3:0] rule_wr_index,
  input  rule_t rule_wr_data,
  input  logic rule_publish,
  input  logic [1:0] view,

  // upstream
  input  logic us_u0_valid,
  input  logic [31:0] us_u0_address,
  input  logic [15:0] us_u0_port,
  input  logic us_u1_valid,
  output logic [KEY_W-1:0] us_u2_key,
  output logic us_u2_miss,

  // downstream
  input  logic ds_u0_valid,
  input  logic [31:0] ds_u0_address,
  input  logic [15:0] ds_u0_port,
  input  logic ds_u1_valid,
  output logic [KEY_W-1:0] ds_u2_key,
  output logic ds_u2_miss
);

  typedef struct packed {
    logic [31:0] prefix;
    logic [5:0] length;
    logic [3:0] psid_offset;
    logic [4:0] psid_length;
  } rule_fields_t;

  // rule sets
  logic [RULES-1:0] staged_valid;
  logic [RULES-1:0] current_valid;
  rule_fields_t [RULES-1:0] staged_fields;
  rule_fields_t [RULES-1:0] current_fields;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      staged_valid <= '0;
      current_valid <= '0;
    end else begin
      if (rule_wr_valid) begin
        staged_valid[rule_wr_index] <= rule_wr_data.valid;
      end
      if (rule_publish) begin
        current_valid <= staged_valid;
      end
    end
  end

  rule_fields_t written_fields;

  assign written_fields.prefix = rule_wr_data.prefix;
  assign written_fields.length = rule_wr_data.length;
  assign written_fields.psid_offset = rule_wr_data.psid_offset;
  assign written_fields.psid_length = rule_wr_data.psid_length;

  always_ff @(posedge clk) begin
    if (rule_wr_valid) begin
      staged_fields[rule_wr_index] <= written_fields;
    end
  end

  always_ff @(posedge clk) begin
    if (rule_publish) begin
      current_fields <= staged_fields;
    end
  end

  // The set that the view selects is copied into its own register at the
  // edge that stamps the view at U0, so U1 starts from a flop instead of a
  // view multiplexer with a fanout of several hundred. The copy is reloaded
  // after any change of the view or of either set.
  logic [1:0] view_last;
  logic sets_changed;
  logic reload;
  logic [RULES-1:0] view_valid;
  rule_fields_t [RULES-1:0] view_fields;

  assign reload = sets_changed || (view != view_last);

  always_ff @(posedge clk) begin
    view_last <= view;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      sets_changed <= 1'b1;
      view_valid <= '0;
    end else begin
      sets_changed <= rule_wr_valid || rule_publish;
      if (reload) begin
        view_valid <= view[1] ? staged_valid : current_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      view_fields <= view[1] ? staged_fields : current_fields;
    end
  end

  // prefix masks for both directions
  logic [RULES-1:0][31:0] view_mask;

  always_comb begin
    for (int index = 0; index < RULES; index++) begin
      view_mask[index] = ~(32'hffffffff >> view_fields[index].length);
    end
  end

  // both directions side by side, upstream at index 0
  logic [1:0] u0_valid;
  logic [1:0][31:0] u0_address;
  logic [1:0][15:0] u0_port;
  logic [1:0] u1_valid;
  logic [1:0][KEY_W-1:0] u2_key;
  logic [1:0] u2_miss;

  assign u0_valid = {ds_u0_valid, us_u0_valid};
  assign u0_address = {ds_u0_address, us_u0_address};
  assign u0_port = {ds_u0_port, us_u0_port};
  assign u1_valid = {ds_u1_valid, us_u1_valid};
  assign us_u2_key = u2_key[0];
  assign us_u2_miss = u2_miss[0];
  assign ds_u2_key = u2_key[1];
  assign ds_u2_miss = u2_miss[1];

  for (genvar dir = 0; dir < 2; dir++) begin : g_dir

    // U1 rule match
    logic [RULES-1:0] match;

    always_comb begin
      for (int index = 0; index < RULES; index++) begin
        match[index] = view_valid[index] && (((u0_address[dir] ^ view_fields[index].prefix) & view_mask[index]) == 32'h0);
      end
    end

    // The priority select is a tree of 2:1 multiplexers that prefers its
    // lower half, so the PSID fields pass four multiplexers after the match.
    // Node n has children 2n + 1 and 2n + 2, and rule r is leaf RULES - 1 + r.
    logic [2*RULES-2:0] node_found;
    logic [2*RULES-2:0][3:0] node_offset;
    logic [2*RULES-2:0][4:0] node_length;

    always_comb begin
      for (int index = 0; index < RULES; index++) begin
        node_found[RULES - 1 + index] = match[index];
        node_offset[RULES - 1 + index] = view_fields[index].psid_offset;
        node_length[RULES - 1 + index] = view_fields[index].psid_length;
      end
      for (int node = RULES - 2; node >= 0; node--) begin
        node_found[node] = node_found[2 * node + 1] || node_found[2 * node + 2];
        node_offset[node] = node_found[2 * node + 1] ? node_offset[2 * node + 1] : node_offset[2 * node + 2];
        node_length[node] = node_found[2 * node + 1] ? node_length[2 * node + 1] : node_length[2 * node + 2];
      end
    end

    logic u1_found;
    logic [3:0] u1_offset;
    logic [4:0] u1_length;
    logic [31:0] u1_address;
    logic [15:0] u1_port;

    always_ff @(posedge clk) begin
      if (u0_valid[dir]) begin
        u1_found <= node_found[0];
        u1_offset <= node_offset[0];
        u1_length <= node_length[0];
        u1_address <= u0_address[dir];
        u1_port <= u0_port[dir];
      end
    end

    // U2 PSID and map miss
    logic [5:0] psid_end;
    logic too_long;
    logic system_port;
    logic [4:0] psid_shift;
    logic [15:0] psid;

    assign psid_end = 6'(u1_offset) + 6'(u1_length);
    assign too_long = psid_end > 6'd16;
    assign system_port = (u1_offset != 4'd0) && ((u1_port & ~(16'hffff >> u1_offset)) == 16'h0);
    assign psid_shift = 5'(6'd16 - psid_end);
    assign psid = (u1_port >> psid_shift) & ~(16'hffff << u1_length);

    always_ff @(posedge clk) begin
      if (u1_valid[dir]) begin
        u2_key[dir] <= {u1_address, psid};
        u2_miss[dir] <= !u1_found || too_long || system_port;
      end
    end

  end

endmodule
