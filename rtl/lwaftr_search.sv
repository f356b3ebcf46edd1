// Cuckoo path search over the shadow. It first reads the 16 candidate slots of
// the new key and takes the first free one. Otherwise it searches depth first
// with a depth limit of one, two and then three moves, so the shortest path is
// found, and within one length the first in bank and slot order. The only
// marks are the path itself, so a slot is never visited twice on one path.
module lwaftr_search
  import lwaftr_pkg::*;
#(
  parameter int INDEX_W = 2 + BUCKET_W + SLOT_W
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [3:0][BUCKET_W-1:0] key_buckets,
  input  logic resume,
  input  logic exclude_valid,
  input  logic [INDEX_W-1:0] exclude_index,
  input  logic cancel,
  output logic done,
  output logic found,
  output logic [1:0] moves,
  output logic [INDEX_W-1:0] target_index,
  output logic [3:1][INDEX_W-1:0] path_index,
  output logic [3:0][3:0][BUCKET_W-1:0] path_buckets,
  output logic [1:0] read_valid,
  output logic [1:0][10:0] read_addr,
  output logic [1:0][3:0] read_tag,
  input  logic [1:0] rsp_valid,
  input  logic [1:0][SHADOW_DATA_W-1:0] rsp_data,
  input  logic [1:0] rsp_err,
  input  logic [1:0][3:0] rsp_tag
);

  typedef enum logic [2:0] {
    P_IDLE,
    P_EXPAND,
    P_ROOT_WAIT,
    P_SELECT,
    P_DESCEND,
    P_DESCEND_WAIT,
    P_BACKTRACK,
    P_DONE
  } phase_t;

  phase_t phase;
  logic [1:0] level;
  logic [1:0] limit;
  logic [3:0] count;
  logic resumed;
  logic [15:0] exclude_root_bit;
  logic [INDEX_W-1:0] exclude_index_q;
  logic exclude_valid_q;
  logic [15:0] free_mask;
  logic [15:0] eligible_mask;
  logic [15:0] root_mask;
  logic [2:0][15:0] masks;

  // the other three buckets of a shadow word around the slot's own bucket
  function automatic logic [3:0][BUCKET_W-1:0] spread(logic [23:0] others, logic [1:0] bank,
                                                      logic [BUCKET_W-1:0] own);
    case (bank)
      2'd0: return {others[23:16], others[15:8], others[7:0], own};
      2'd1: return {others[23:16], others[15:8], own, others[7:0]};
      2'd2: return {others[23:16], own, others[15:8], others[7:0]};
      default: return {own, others[23:16], others[15:8], others[7:0]};
    endcase
  endfunction

  // lowest set bit
  function automatic logic [3:0] first_bit(logic [15:0] mask);
    for (int position = 15; position >= 0; position--) begin
      if (mask[position]) begin
        first_bit = 4'(position);
      end
    end
    if (mask == '0) begin
      first_bit = '0;
    end
  endfunction

  // node being expanded
  logic [3:0][BUCKET_W-1:0] node_buckets;
  logic node_is_root;
  logic [1:0] node_bank;

  assign node_buckets = path_buckets[level];
  assign node_is_root = (level == 2'd0);
  assign node_bank = 2'(path_index[level == 2'd0 ? 2'd1 : level] >> (INDEX_W - 2));

  // child reads
  logic [3:0] select_child;
  logic [INDEX_W-1:0] select_index;

  assign select_child = first_bit(masks[level]);
  assign select_index = {select_child[3:2], node_buckets[select_child[3:2]], select_child[1:0]};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] bank;
      bank = {1'(lane), count[2]};
      read_valid[lane] = 1'b0;
      read_tag[lane] = {bank, count[1:0]};
      read_addr[lane] = {bank[0], node_buckets[bank], count[1:0]};
      if (phase == P_EXPAND && count < 4'd8) begin
        read_valid[lane] = node_is_root || (bank != node_bank);
      end else if (phase == P_DESCEND) begin
        read_valid[lane] = (select_child[3] == 1'(lane));
        read_tag[lane] = select_child;
        read_addr[lane] = select_index[10:0];
      end
    end
  end

  // results of an expansion
  logic [1:0][15:0] result_free;
  logic [1:0][15:0] result_eligible;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0] tag;
      logic [1:0] state;
      logic [15:0] free;
      logic [15:0] eligible;
      logic [INDEX_W-1:0] child_index;
      logic on_path;
      tag = rsp_tag[lane];
      state = 2'(rsp_data[lane] >> SHADOW_STATE_LSB);
      child_index = {tag[3:2], node_buckets[tag[3:2]], tag[1:0]};
      on_path = (level >= 2'd1 && child_index == path_index[1])
              || (level >= 2'd2 && child_index == path_index[2])
              || (exclude_valid_q && child_index == exclude_index_q);
      free = '0;
      eligible = '0;
      if (phase == P_EXPAND && rsp_valid[lane] && !rsp_err[lane]) begin
        free[tag] = (state == ST_FREE);
        eligible[tag] = (state != ST_FREE) && !on_path;
      end
      result_free[lane] = free;
      result_eligible[lane] = eligible;
    end
  end

  // decision after an expansion
  logic [15:0] free_all;
  logic [15:0] eligible_all;
  logic [3:0] free_child;

  assign free_all = free_mask | result_free[0] | result_free[1];
  assign eligible_all = eligible_mask | result_eligible[0] | result_eligible[1];
  assign free_child = first_bit(free_all);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= P_IDLE;
      done <= 1'b0;
      found <= 1'b0;
      resumed <= 1'b0;
      exclude_valid_q <= 1'b0;
    end else begin
      if (resume) begin
        resumed <= 1'b1;
        exclude_valid_q <= exclude_valid;
        exclude_index_q <= exclude_index;
        exclude_root_bit <= exclude_valid ? 16'(1) << {exclude_index[INDEX_W-1 -: 2], exclude_index[SLOT_W-1:0]} : '0;
      end

      case (phase)
        P_EXPAND: begin
          count <= count + 4'd1;
          free_mask <= free_all;
          eligible_mask <= eligible_all;
          if (count == 4'd12) begin
            if (free_all != '0) begin
              phase <= P_DONE;
              done <= 1'b1;
              found <= 1'b1;
              moves <= level;
              target_index <= {free_child[3:2], node_buckets[free_child[3:2]], free_child[1:0]};
            end else if (node_is_root) begin
              root_mask <= eligible_all;
              phase <= P_ROOT_WAIT;
            end else if (level == limit) begin
              phase <= P_BACKTRACK;
            end else begin
              masks[level] <= eligible_all;
              phase <= P_SELECT;
            end
          end
        end

        P_ROOT_WAIT: begin
          if (resumed) begin
            root_mask <= root_mask & ~exclude_root_bit;
            masks[0] <= root_mask & ~exclude_root_bit;
            phase <= P_SELECT;
          end
        end

        P_SELECT: begin
          if (masks[level] != '0) begin
            phase <= P_DESCEND;
          end else begin
            phase <= P_BACKTRACK;
          end
        end

        P_DESCEND: begin
          phase <= P_DESCEND_WAIT;
        end

        P_DESCEND_WAIT: begin
          if (rsp_valid[select_child[3]]) begin
            if (rsp_err[select_child[3]]) begin
              masks[level] <= masks[level] & (masks[level] - 16'd1);
              phase <= P_SELECT;
            end else begin
              path_index[level + 2'd1] <= select_index;
              path_buckets[level + 2'd1] <= spread(24'(rsp_data[select_child[3]]), select_child[3:2],
                                                   node_buckets[select_child[3:2]]);
              level <= level + 2'd1;
              count <= '0;
              free_mask <= '0;
              eligible_mask <= '0;
              phase <= P_EXPAND;
            end
          end
        end

        P_BACKTRACK: begin
          if (level != 2'd0) begin
            level <= level - 2'd1;
            masks[level - 2'd1] <= masks[level - 2'd1] & (masks[level - 2'd1] - 16'd1);
            phase <= P_SELECT;
          end else if (limit != 2'd3) begin
            limit <= limit + 2'd1;
            masks[0] <= root_mask;
            phase <= P_SELECT;
          end else begin
            phase <= P_DONE;
            done <= 1'b1;
            found <= 1'b0;
          end
        end

        default: ;
      endcase

      // a new search or a cancel overrides everything above
      if (cancel) begin
        phase <= P_IDLE;
        done <= 1'b0;
      end
      if (start) begin
        phase <= P_EXPAND;
        done <= 1'b0;
        found <= 1'b0;
        resumed <= 1'b0;
        exclude_valid_q <= 1'b0;
        level <= 2'd0;
        limit <= 2'd1;
        count <= '0;
        free_mask <= '0;
        eligible_mask <= '0;
        path_buckets[0] <= key_buckets;
      end
    end
  end

endmodule
