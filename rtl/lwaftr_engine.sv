// Update engine of the slice. It takes configuration packets one at a time,
// runs each command against the table through LOOKUP, READ and WRITE
// operations paced at one per 32 cycles, and answers every command with one
// response packet. The shadow records each slot's state and alternate
// buckets, so the engine finds free slots and cuckoo paths without reading
// the table.
module lwaftr_engine
  import lwaftr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic cfg_in_valid,
  output logic cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic cfg_in_last,
  output logic cfg_out_valid,
  input  logic cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic cfg_out_last,
  output logic clear_done,
  output logic [1:0] view,
  output logic rule_wr_valid,
  output logic [3:0] rule_wr_index,
  output rule_t rule_wr_data,
  output logic rule_publish,
  output logic pfx_wr_valid,
  output logic [5:0] pfx_wr_index,
  output logic [63:0] pfx_wr_data,
  output logic op_start,
  output logic [1:0] op_kind,
  output logic [47:0] op_key,
  output logic [3:0][7:0] op_buckets,
  output logic [1:0] op_bank,
  output logic [1:0] op_replica,
  output logic op_swap,
  output logic [7:0] op_bucket,
  output logic [SLOT_W-1:0] op_slot,
  output logic [127:0] op_data,
  input  logic lk_valid,
  input  logic lk_hit,
  input  logic [1:0] lk_bank,
  input  logic [SLOT_W-1:0] lk_slot,
  input  logic lk_err,
  input  logic [71:0] lk_data,
  input  logic rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] rd_key_half,
  input  logic rd_key_err,
  input  logic [71:0] rd_iid_half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic rd_iid_err
);

  // packet receiver
  logic packet_valid;
  logic [63:0] packet_header;
  logic [63:0] packet_beat1;
  logic [63:0] packet_beat2;
  logic packet_malformed;
  logic packet_take;

  lwaftr_cfg_rx u_rx (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_n(core_rst_n),
    .clear_done(clear_done),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .packet_valid(packet_valid),
    .packet_header(packet_header),
    .packet_beat1(packet_beat1),
    .packet_beat2(packet_beat2),
    .packet_malformed(packet_malformed),
    .packet_take(packet_take)
  );

  // response sender
  logic response_valid;
  logic [63:0] response_header;
  logic [63:0] response_beat1;
  logic response_two_beats;
  logic tx_idle;

  lwaftr_cfg_tx u_tx (
    .clk(clk),
    .rst_n(core_rst_n),
    .response_valid(response_valid),
    .response_header(response_header),
    .response_beat1(response_beat1),
    .response_two_beats(response_two_beats),
    .idle(tx_idle),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last)
  );

  // pacer, with the op pending one cycle after its request while the check
  // bits of a WRITE are computed from the registered entry
  logic op_pending;
  logic op_request;
  logic op_request_q;
  logic [4:0] op_wait;
  logic [5:0] op_age;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      op_start <= 1'b0;
      op_request_q <= 1'b0;
      op_pending <= 1'b0;
      op_wait <= '0;
      op_age <= '1;
    end else begin
      op_start <= op_pending & ~op_start & (op_wait == 5'd0);
      op_request_q <= op_request;
      if (op_request_q) begin
        op_pending <= 1'b1;
      end else if (op_start) begin
        op_pending <= 1'b0;
      end
      if (op_start) begin
        op_wait <= 5'(OP_SPACING - 2);
        op_age <= 6'd1;
      end else begin
        if (op_wait != 5'd0) begin
          op_wait <= op_wait - 5'd1;
        end
        if (op_age != '1) begin
          op_age <= op_age + 6'd1;
        end
      end
    end
  end

  // status counters
  logic [31:0] table_ops;
  logic [15:0] settle_losses;
  logic [15:0] damaged_refusals;
  logic count_loss;
  logic count_damaged;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      table_ops <= '0;
      settle_losses <= '0;
      damaged_refusals <= '0;
    end else begin
      table_ops <= table_ops + 32'(op_start);
      settle_losses <= settle_losses + 16'(count_loss);
      damaged_refusals <= damaged_refusals + 16'(count_damaged);
    end
  end

  // the other three buckets of an entry placed in one bank, in bank order
  function automatic logic [23:0] alternates(logic [3:0][BUCKET_W-1:0] buckets, logic [1:0] bank);
    case (bank)
      2'd0: return {buckets[3], buckets[2], buckets[1]};
      2'd1: return {buckets[3], buckets[2], buckets[0]};
      2'd2: return {buckets[3], buckets[1], buckets[0]};
      default: return {buckets[2], buckets[1], buckets[0]};
    endcase
  endfunction

  // sequencer states
  typedef enum logic [4:0] {
    S_IDLE,
    S_LOOKUP_SEND,
    S_LOOKUP_WAIT,
    S_DECIDE,
    S_SEARCH,
    S_READ_SEND,
    S_READ_WAIT,
    S_READ_CHECK,
    S_MOVE_WRITE,
    S_NEW_WRITE,
    S_RETIRE_WRITE,
    S_LAST_OP,
    S_COMMIT_WAIT,
    S_SETTLE,
    S_SETTLE_WRITE,
    S_PUBLISH,
    S_PREFIX_WAIT,
    S_RESPOND
  } state_t;

  localparam int INDEX_W = 2 + BUCKET_W + SLOT_W;

  state_t state;
  logic [7:0] opcode;
  logic [7:0] status;
  logic [47:0] response_fields;
  logic [63:0] response_data;
  logic start;
  logic command_ok;
  logic [5:0] rule_length;
  logic raw_ok;

  assign start = (state == S_IDLE) && packet_valid && tx_idle;
  assign packet_take = start;
  assign rule_length = packet_header[50:45];
  assign raw_ok = (packet_header[2:0] < 3'(SLOTS)) && (packet_header[19:18] != 2'b00);
  assign command_ok = start && !packet_malformed;

  // command arguments
  logic [KEY_W-1:0] key;
  logic [PIDX_W-1:0] pidx;
  logic [IID_W-1:0] iid;
  logic [3:0][BUCKET_W-1:0] key_buckets;
  logic [3:0][BUCKET_W-1:0] hashed;

  lwaftr_hash u_hash (
    .key(packet_header[47:0]),
    .bucket(hashed)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      key <= packet_header[47:0];
      pidx <= packet_header[53:48];
      iid <= packet_beat1;
      key_buckets <= hashed;
    end
  end

  // LOOKUP answer
  logic hit;
  logic hit_err;
  logic [1:0] hit_state;
  logic [PIDX_W-1:0] hit_pidx;
  logic [IID_W-1:0] hit_iid;
  logic [INDEX_W-1:0] hit_index;

  always_ff @(posedge clk) begin
    if (state == S_LOOKUP_WAIT && lk_valid) begin
      hit <= lk_hit;
      hit_err <= lk_err;
      hit_state <= lk_data[71:70];
      hit_pidx <= lk_data[69:64];
      hit_iid <= lk_data[63:0];
      hit_index <= {lk_bank, key_buckets[lk_bank], lk_slot};
    end
  end

  // cuckoo search
  logic search_start;
  logic search_resume;
  logic search_cancel;
  logic search_done;
  logic search_found;
  logic [1:0] moves;
  logic [INDEX_W-1:0] target_index;
  logic [3:1][INDEX_W-1:0] path_index;
  logic [3:0][3:0][BUCKET_W-1:0] path_buckets;
  logic [1:0] search_read_valid;
  logic [1:0][10:0] search_read_addr;
  logic [1:0][3:0] search_read_tag;
  logic [1:0] shadow_rsp_valid;
  logic [1:0][SHADOW_DATA_W-1:0] shadow_rsp_data;
  logic [1:0] shadow_rsp_err;
  logic [1:0][3:0] shadow_rsp_tag;

  assign search_start = (state == S_LOOKUP_SEND) && (opcode == OP_BIND_ADD);

  lwaftr_search u_search (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(search_start),
    .key_buckets(key_buckets),
    .resume(search_resume),
    .exclude_valid(hit),
    .exclude_index(hit_index),
    .cancel(search_cancel),
    .done(search_done),
    .found(search_found),
    .moves(moves),
    .target_index(target_index),
    .path_index(path_index),
    .path_buckets(path_buckets),
    .read_valid(search_read_valid),
    .read_addr(search_read_addr),
    .read_tag(search_read_tag),
    .rsp_valid(shadow_rsp_valid),
    .rsp_data(shadow_rsp_data),
    .rsp_err(shadow_rsp_err),
    .rsp_tag(shadow_rsp_tag)
  );

  // settle scan
  logic [INDEX_W-1:0] write_index;
  logic settle_start;
  logic settle_hold;
  logic settle_busy;
  logic [1:0] settle_read_valid;
  logic [10:0] settle_read_addr;
  logic settle_head_valid;
  logic [INDEX_W-1:0] settle_head_index;
  logic [SHADOW_STATE_LSB+1:0] settle_head_data;
  logic settle_pop;
  logic mark_valid;
  logic [INDEX_W-1:0] settle_index;
  logic [23:0] settle_alternates;

  assign settle_start = command_ok && (packet_header[63:56] == OP_COMMIT);
  assign settle_pop = (state == S_SETTLE) && settle_head_valid;

  lwaftr_settle u_settle (
    .clk(clk),
    .rst_n(core_rst_n),
    .mark_valid(mark_valid),
    .mark_group(write_index[10:5]),
    .start(settle_start),
    .hold(settle_hold),
    .busy(settle_busy),
    .read_valid(settle_read_valid),
    .read_addr(settle_read_addr),
    .rsp_valid(shadow_rsp_valid),
    .rsp_data(shadow_rsp_data),
    .rsp_err(shadow_rsp_err),
    .head_valid(settle_head_valid),
    .head_index(settle_head_index),
    .head_data(settle_head_data),
    .pop(settle_pop)
  );

  always_ff @(posedge clk) begin
    if (settle_pop) begin
      settle_index <= settle_head_index;
      settle_alternates <= settle_head_data[23:0];
    end
  end

  // READ answers, each half kept from the first read that has it correct
  logic read_swap;
  logic key_half_ok;
  logic iid_half_ok;
  logic [1:0] read_state;
  logic [PIDX_W-1:0] read_pidx;
  logic [KEY_W-1:0] read_key;
  logic [IID_W-1:0] read_iid;
  logic read_complete;

  always_ff @(posedge clk) begin
    if (state == S_DECIDE || state == S_SETTLE || (state == S_READ_CHECK && read_complete)) begin
      key_half_ok <= 1'b0;
      iid_half_ok <= 1'b0;
    end else if (state == S_READ_WAIT && rd_valid) begin
      if (!key_half_ok && !rd_key_err) begin
        key_half_ok <= 1'b1;
        read_state <= rd_key_half[71:70];
        read_pidx <= rd_key_half[69:64];
        read_key <= rd_key_half[47:0];
      end
      if (!iid_half_ok && !rd_iid_err) begin
        iid_half_ok <= 1'b1;
        read_iid <= rd_iid_half[63:0];
      end
    end
  end

  assign read_complete = key_half_ok && iid_half_ok;

  // moved entries, read before the first write
  logic [1:0] step;
  logic [3:1][SLOT_DATA_W-1:0] victim;

  always_ff @(posedge clk) begin
    if (state == S_READ_CHECK && read_complete && opcode == OP_BIND_ADD) begin
      victim[step] <= {read_state, read_iid, read_pidx, read_key};
    end
  end

  // table operation of the current step
  logic send_lookup;
  logic send_read;
  logic send_write;
  logic [INDEX_W-1:0] read_index;
  logic write_zero;
  logic [1:0] write_state;
  logic [SLOT_DATA_W-1:0] write_entry;
  logic [23:0] write_alternates;
  logic [INDEX_W-1:0] move_target;

  logic write_sent;

  assign move_target = (step == moves) ? target_index : path_index[step + 2'd1];

  // a write state requests its op once and then waits for op_start
  always_ff @(posedge clk) begin
    if (!core_rst_n || op_start) begin
      write_sent <= 1'b0;
    end else if (op_request) begin
      write_sent <= 1'b1;
    end
  end

  always_comb begin
    send_lookup = (state == S_LOOKUP_SEND);
    send_read = (state == S_READ_SEND);
    send_write = 1'b0;
    read_index = hit_index;
    write_index = hit_index;
    write_zero = 1'b0;
    write_state = ST_ADDED;
    write_entry = {ST_ADDED, iid, pidx, key};
    write_alternates = alternates(key_buckets, hit_index[INDEX_W-1 -: 2]);

    if (opcode == OP_BIND_ADD) begin
      read_index = path_index[step];
    end else if (opcode == OP_COMMIT) begin
      read_index = settle_index;
    end

    case (state)
      S_DECIDE: begin
        if (hit && opcode == OP_BIND_ADD && hit_state == ST_ADDED) begin
          send_write = 1'b1;
        end
        if (hit && opcode == OP_BIND_DELETE) begin
          send_write = 1'b1;
          write_zero = (hit_state == ST_ADDED);
          write_state = ST_DELETED;
          write_entry = {ST_DELETED, hit_iid, hit_pidx, key};
        end
      end
      S_MOVE_WRITE: begin
        send_write = !write_sent;
        write_index = move_target;
        write_entry = victim[step];
        write_state = write_entry[SLOT_DATA_W-1 -: 2];
        write_alternates = alternates(path_buckets[step], move_target[INDEX_W-1 -: 2]);
      end
      S_NEW_WRITE: begin
        send_write = !write_sent;
        write_index = (moves == 2'd0) ? target_index : path_index[1];
        write_alternates = alternates(key_buckets, write_index[INDEX_W-1 -: 2]);
      end
      S_RETIRE_WRITE: begin
        send_write = !write_sent;
        write_state = ST_DELETED;
        write_entry = {ST_DELETED, hit_iid, hit_pidx, key};
      end
      S_SETTLE: begin
        if (settle_head_valid && settle_head_data[SHADOW_STATE_LSB +: 2] != ST_ADDED) begin
          send_write = 1'b1;
          write_index = settle_head_index;
          write_zero = 1'b1;
        end
      end
      S_READ_CHECK: begin
        if (opcode == OP_COMMIT && (read_complete || read_swap)) begin
          send_write = 1'b1;
          write_index = settle_index;
          write_zero = !read_complete;
          write_state = ST_LIVE;
          write_entry = {ST_LIVE, read_iid, read_pidx, read_key};
          write_alternates = settle_alternates;
        end
      end
      default: ;
    endcase
  end

  // shadow words follow every table write when it is sent
  logic [1:0] shadow_write;
  logic [SHADOW_DATA_W-1:0] shadow_write_data;

  assign shadow_write_data = write_zero ? '0 : {6'd0, write_state, write_alternates};
  assign shadow_write = send_write ? {write_index[INDEX_W-1], !write_index[INDEX_W-1]} : 2'b00;
  assign mark_valid = send_write && !write_zero && (write_state == ST_ADDED || write_state == ST_DELETED);

  // op fields
  logic [7:0] write_check;
  logic encode;

  lwaftr_secded128_enc u_encode (
    .data(op_data[SLOT_DATA_W-1:0]),
    .check(write_check)
  );

  assign op_request = send_lookup || send_read || send_write
                   || (command_ok && packet_header[63:56] == OP_RAW_WRITE && raw_ok);

  // the key registers hold still from the LOOKUP request to op_start
  assign op_key = key;
  assign op_buckets = key_buckets;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      op_kind <= TOP_LOOKUP;
      op_bank <= '0;
      op_replica <= 2'b11;
      op_swap <= 1'b0;
      op_bucket <= '0;
      op_slot <= '0;
    end else if (op_request) begin
      op_replica <= 2'b11;
      op_swap <= read_swap;
      if (send_lookup) begin
        op_kind <= TOP_LOOKUP;
      end else if (send_read) begin
        op_kind <= TOP_READ;
        op_bank <= read_index[INDEX_W-1 -: 2];
        op_bucket <= read_index[SLOT_W +: BUCKET_W];
        op_slot <= read_index[SLOT_W-1:0];
      end else if (send_write) begin
        op_kind <= TOP_WRITE;
        op_bank <= write_index[INDEX_W-1 -: 2];
        op_bucket <= write_index[SLOT_W +: BUCKET_W];
        op_slot <= write_index[SLOT_W-1:0];
      end else begin
        op_kind <= TOP_WRITE;
        op_bank <= packet_header[21:20];
        op_replica <= packet_header[19:18];
        op_bucket <= packet_header[15:8];
        op_slot <= packet_header[SLOT_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    encode <= send_write;
    if (send_write) begin
      op_data[SLOT_DATA_W-1:0] <= write_zero ? '0 : write_entry;
    end else if (op_request && !send_lookup && !send_read) begin
      op_data <= {packet_beat1, packet_beat2};
    end
    if (encode) begin
      op_data[SLOT_WORD_W-1:SLOT_DATA_W] <= write_check;
    end
  end

  // prefix write delay
  logic [3:0] prefix_delay;

  always_ff @(posedge clk) begin
    if (state == S_PREFIX_WAIT) begin
      prefix_delay <= prefix_delay + 4'd1;
    end else begin
      prefix_delay <= '0;
    end
  end

  // sequencer
  logic add_in_place;
  logic read_retry;

  assign add_in_place = hit && (hit_state == ST_ADDED);
  assign read_retry = !read_complete && !read_swap;
  assign search_resume = (state == S_DECIDE) && (opcode == OP_BIND_ADD) && !add_in_place && (hit || !hit_err);
  assign search_cancel = (state == S_DECIDE) && (opcode == OP_BIND_ADD) && !search_resume;
  assign settle_hold = (shadow_write != 2'b00);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= S_IDLE;
      rule_wr_valid <= 1'b0;
      rule_publish <= 1'b0;
      pfx_wr_valid <= 1'b0;
      view <= VIEW_CURRENT;
      count_loss <= 1'b0;
      count_damaged <= 1'b0;
    end else begin
      rule_wr_valid <= 1'b0;
      rule_publish <= 1'b0;
      pfx_wr_valid <= 1'b0;
      count_loss <= 1'b0;
      count_damaged <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start) begin
            state <= S_RESPOND;
            if (!packet_malformed) begin
              case (packet_header[63:56])
                OP_RULE_WRITE: rule_wr_valid <= (rule_length <= 6'd32);
                OP_PREFIX_WRITE: state <= S_PREFIX_WAIT;
                OP_RAW_WRITE: if (raw_ok) state <= S_LAST_OP;
                OP_BIND_ADD: state <= S_LOOKUP_SEND;
                OP_BIND_DELETE: state <= S_LOOKUP_SEND;
                OP_BIND_READ: state <= S_LOOKUP_SEND;
                OP_COMMIT: state <= S_COMMIT_WAIT;
                default: ;
              endcase
            end
          end
        end

        // LOOKUP in the staged view
        S_LOOKUP_SEND: begin
          state <= S_LOOKUP_WAIT;
        end

        S_LOOKUP_WAIT: begin
          if (lk_valid) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          state <= S_RESPOND;
          if (!hit && hit_err && opcode != OP_BIND_READ) begin
            count_damaged <= 1'b1;
          end else if (!hit) begin
            state <= state_t'((opcode == OP_BIND_ADD) ? S_SEARCH : S_RESPOND);
          end else if (opcode == OP_BIND_READ) begin
            state <= S_READ_SEND;
          end else if (opcode == OP_BIND_DELETE || add_in_place) begin
            state <= S_LAST_OP;
          end else begin
            state <= S_SEARCH;
          end
        end

        S_SEARCH: begin
          if (search_done) begin
            if (!search_found) begin
              state <= S_RESPOND;
            end else if (moves == 2'd0) begin
              state <= S_NEW_WRITE;
            end else begin
              state <= S_READ_SEND;
            end
          end
        end

        // READ of a victim, of a settled slot or of a binding
        S_READ_SEND: begin
          state <= S_READ_WAIT;
        end

        S_READ_WAIT: begin
          if (rd_valid) begin
            state <= S_READ_CHECK;
          end
        end

        S_READ_CHECK: begin
          if (read_retry) begin
            state <= S_READ_SEND;
          end else if (opcode == OP_BIND_READ) begin
            state <= S_RESPOND;
            count_damaged <= !read_complete;
          end else if (opcode == OP_COMMIT) begin
            state <= S_SETTLE_WRITE;
            count_loss <= !read_complete;
          end else if (!read_complete) begin
            state <= S_RESPOND;
            count_damaged <= 1'b1;
          end else if (step == moves) begin
            state <= S_MOVE_WRITE;
          end else begin
            state <= S_READ_SEND;
          end
        end

        // writes of a cuckoo path from its free end
        S_MOVE_WRITE: begin
          if (op_start) begin
            state <= state_t'((step == 2'd1) ? S_NEW_WRITE : S_MOVE_WRITE);
          end
        end

        S_NEW_WRITE: begin
          if (op_start) begin
            state <= state_t'(hit ? S_RETIRE_WRITE : S_RESPOND);
          end
        end

        S_RETIRE_WRITE: begin
          if (op_start) begin
            state <= S_RESPOND;
          end
        end

        S_LAST_OP: begin
          if (op_start) begin
            state <= S_RESPOND;
          end
        end

        // commit and settle
        S_COMMIT_WAIT: begin
          if (op_age >= 6'd8) begin
            view <= VIEW_STAGED;
            state <= S_SETTLE;
          end
        end

        S_SETTLE: begin
          if (settle_head_valid) begin
            state <= state_t'((settle_head_data[SHADOW_STATE_LSB +: 2] == ST_ADDED) ? S_READ_SEND : S_SETTLE_WRITE);
          end else if (!settle_busy) begin
            rule_publish <= 1'b1;
            state <= S_PUBLISH;
          end
        end

        S_SETTLE_WRITE: begin
          if (op_start) begin
            state <= S_SETTLE;
          end
        end

        // The view returns to 01 only after the last settle write has passed
        // T2, because the shadow is updated six edges ahead of the table.
        S_PUBLISH: begin
          if (op_age >= 6'd12) begin
            view <= VIEW_CURRENT;
            state <= S_RESPOND;
          end
        end

        // A request accepted with the packet's last beat reads the prefix
        // table ten edges later, so the write waits until it has passed.
        S_PREFIX_WAIT: begin
          if (prefix_delay == 4'd9) begin
            pfx_wr_valid <= 1'b1;
            state <= S_RESPOND;
          end
        end

        S_RESPOND: begin
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // path step and read swap
  always_ff @(posedge clk) begin
    if (!core_rst_n || state == S_DECIDE || state == S_SETTLE) begin
      step <= 2'd1;
      read_swap <= 1'b0;
    end else if (state == S_READ_CHECK) begin
      read_swap <= read_retry;
      if (read_complete && step != moves) begin
        step <= step + 2'd1;
      end
    end else if (state == S_MOVE_WRITE && op_start) begin
      step <= step - 2'd1;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (start) begin
      opcode <= packet_header[63:56];
      response_fields <= '0;
      response_data <= '0;
      rule_wr_index <= packet_header[55:52];
      rule_wr_data.valid <= packet_header[51];
      rule_wr_data.prefix <= packet_header[31:0];
      rule_wr_data.length <= rule_length;
      rule_wr_data.psid_offset <= packet_header[44:41];
      rule_wr_data.psid_length <= packet_header[40:36];
      pfx_wr_index <= packet_header[53:48];
      pfx_wr_data <= packet_beat1;
      if (packet_malformed) begin
        status <= STS_MALFORMED;
      end else if (packet_header[63:56] == OP_RULE_WRITE && rule_length > 6'd32) begin
        status <= STS_BAD_ARG;
      end else if (packet_header[63:56] == OP_RAW_WRITE && !raw_ok) begin
        status <= STS_BAD_ARG;
      end else begin
        status <= STS_OK;
      end
      if (packet_header[63:56] == OP_STATUS_READ && !packet_malformed) begin
        response_fields <= {46'd0, view};
        response_data <= {table_ops, settle_losses, damaged_refusals};
      end
    end

    // binding commands
    if (state == S_DECIDE) begin
      if (hit) begin
        response_fields[17:0] <= {hit_index[INDEX_W-1 -: 2], hit_index[SLOT_W +: BUCKET_W], 5'd0,
                                  3'(hit_index[SLOT_W-1:0])};
      end else if (hit_err && opcode != OP_BIND_READ) begin
        status <= STS_DAMAGED;
      end else if (opcode != OP_BIND_ADD) begin
        status <= STS_NOT_FOUND;
      end
    end
    if (state == S_SEARCH && search_done) begin
      if (!search_found) begin
        status <= STS_TABLE_FULL;
        response_fields <= '0;
      end else begin
        response_fields[21:20] <= moves;
        response_fields[17:0] <= moves == 2'd0
          ? {target_index[INDEX_W-1 -: 2], target_index[SLOT_W +: BUCKET_W], 5'd0, 3'(target_index[SLOT_W-1:0])}
          : {path_index[1][INDEX_W-1 -: 2], path_index[1][SLOT_W +: BUCKET_W], 5'd0, 3'(path_index[1][SLOT_W-1:0])};
      end
    end
    if (state == S_READ_CHECK && !read_retry && opcode != OP_COMMIT) begin
      if (!read_complete) begin
        status <= STS_DAMAGED;
        response_fields <= '0;
      end else if (opcode == OP_BIND_READ) begin
        response_fields[25:18] <= {read_state, read_pidx};
        response_data <= read_iid;
      end
    end
  end

  assign response_valid = (state == S_RESPOND);
  assign response_header = {opcode, status, response_fields};
  assign response_beat1 = response_data;
  assign response_two_beats = (status != STS_MALFORMED) && (opcode == OP_STATUS_READ || opcode == OP_BIND_READ);

  // shadow lanes, writes ahead of the search and the scan
  logic [1:0] shadow_req_valid;
  logic [1:0] shadow_req_write;
  logic [1:0][10:0] shadow_req_addr;
  logic [1:0][SHADOW_DATA_W-1:0] shadow_req_data;
  logic [1:0][3:0] shadow_req_tag;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      shadow_req_write[lane] = shadow_write[lane];
      shadow_req_data[lane] = shadow_write_data;
      shadow_req_tag[lane] = search_read_tag[lane];
      if (shadow_write[lane]) begin
        shadow_req_addr[lane] = write_index[10:0];
      end else if (search_read_valid[lane]) begin
        shadow_req_addr[lane] = search_read_addr[lane];
      end else begin
        shadow_req_addr[lane] = settle_read_addr;
      end
      shadow_req_valid[lane] = shadow_write[lane] || search_read_valid[lane] || settle_read_valid[lane];
    end
  end

  lwaftr_shadow #(
    .TAG_W(4)
  ) u_shadow (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear_done(clear_done),
    .req_valid(shadow_req_valid),
    .req_write(shadow_req_write),
    .req_addr(shadow_req_addr),
    .req_data(shadow_req_data),
    .req_tag(shadow_req_tag),
    .rsp_valid(shadow_rsp_valid),
    .rsp_data(shadow_rsp_data),
    .rsp_err(shadow_rsp_err),
    .rsp_tag(shadow_rsp_tag)
  );

endmodule
