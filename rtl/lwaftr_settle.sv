// Settle scan of a commit, which finds the batch's slots (shadow state 10 or
// 01). Every shadow write of state 10 or 01 marks its group of 32 addresses,
// and the scan reads both lanes of the marked groups only. Found slots wait in
// a four-entry queue, and a pair of results that does not fit rewinds the scan
// to its address, so the scan can read every cycle without credits.
module lwaftr_settle
  import lwaftr_pkg::*;
#(
  parameter int INDEX_W = 2 + BUCKET_W + SLOT_W,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mark_valid,
  input  logic [5:0] mark_group,
  input  logic start,
  input  logic hold,
  output logic busy,
  output logic [1:0] read_valid,
  output logic [10:0] read_addr,
  input  logic [1:0] rsp_valid,
  input  logic [1:0][SHADOW_DATA_W-1:0] rsp_data,
  input  logic [1:0] rsp_err,
  output logic head_valid,
  output logic [INDEX_W-1:0] head_index,
  output logic [SHADOW_STATE_LSB+1:0] head_data,
  input  logic pop
);

  localparam int GROUPS = 64;

  logic [GROUPS-1:0] marks;
  logic scanning;
  logic reading_groups;
  logic [5:0] group;
  logic [4:0] offset;
  logic finished;

  // next marked group
  logic [GROUPS-1:0] later_marks;
  logic later_found;
  logic [5:0] later_group;

  always_comb begin
    later_marks = marks & ~((GROUPS'(2) << group) - GROUPS'(1));
    later_found = (later_marks != '0);
    later_group = '0;
    for (int index = GROUPS - 1; index >= 0; index--) begin
      if (later_marks[index]) begin
        later_group = 6'(index);
      end
    end
  end

  logic [GROUPS-1:0] first_marks;
  logic first_found;
  logic [5:0] first_group;

  always_comb begin
    first_marks = marks | (mark_valid ? GROUPS'(1) << mark_group : '0);
    first_found = (first_marks != '0);
    first_group = '0;
    for (int index = GROUPS - 1; index >= 0; index--) begin
      if (first_marks[index]) begin
        first_group = 6'(index);
      end
    end
  end

  // reads in flight, oldest last
  logic [3:0] pipe_valid;
  logic [3:0][10:0] pipe_addr;

  // queue
  logic [DEPTH-1:0][INDEX_W-1:0] queue_index;
  logic [DEPTH-1:0][SHADOW_STATE_LSB+1:0] queue_data;
  logic [$clog2(DEPTH):0] queue_count;

  // batch slots in the arriving pair
  logic [1:0] batch;
  logic [1:0] need;
  logic [$clog2(DEPTH):0] room;
  logic rewind;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] state;
      state = 2'(rsp_data[lane] >> SHADOW_STATE_LSB);
      batch[lane] = pipe_valid[3] && rsp_valid[lane] && !rsp_err[lane]
                 && (state == ST_ADDED || state == ST_DELETED);
    end
    need = 2'(batch[0]) + 2'(batch[1]);
    room = ($clog2(DEPTH) + 1)'(DEPTH) - queue_count + (($clog2(DEPTH) + 1)'(pop));
    rewind = (($clog2(DEPTH) + 1)'(need) > room);
  end

  assign read_valid = {2{reading_groups && !hold && !rewind}};
  assign read_addr = {group, offset};
  assign finished = scanning && !reading_groups && (pipe_valid == '0) && (queue_count == '0);
  assign busy = scanning;

  // scan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks <= '0;
      scanning <= 1'b0;
      reading_groups <= 1'b0;
      pipe_valid <= '0;
    end else begin
      if (mark_valid) begin
        marks[mark_group] <= 1'b1;
      end

      if (start) begin
        scanning <= 1'b1;
        reading_groups <= first_found;
        group <= first_group;
        offset <= '0;
      end else if (rewind) begin
        reading_groups <= 1'b1;
        group <= pipe_addr[3][10:5];
        offset <= pipe_addr[3][4:0];
      end else if (read_valid[0]) begin
        offset <= offset + 5'd1;
        if (offset == 5'd31) begin
          reading_groups <= later_found;
          group <= later_group;
        end
      end

      if (rewind) begin
        pipe_valid <= '0;
      end else begin
        pipe_valid <= {pipe_valid[2:0], read_valid[0]};
      end

      if (finished) begin
        scanning <= 1'b0;
        marks <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_addr <= {pipe_addr[2:0], read_addr};
  end

  // queue, two pushes per cycle
  logic [$clog2(DEPTH):0] base;

  assign base = queue_count - (($clog2(DEPTH) + 1)'(pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (!rewind) begin
      queue_count <= base + ($clog2(DEPTH) + 1)'(need);
    end else begin
      queue_count <= base;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      for (int entry = 0; entry < DEPTH - 1; entry++) begin
        queue_index[entry] <= queue_index[entry + 1];
        queue_data[entry] <= queue_data[entry + 1];
      end
    end
    if (!rewind) begin
      if (batch[0]) begin
        queue_index[base[$clog2(DEPTH)-1:0]] <= {1'b0, pipe_addr[3]};
        queue_data[base[$clog2(DEPTH)-1:0]] <= rsp_data[0][SHADOW_STATE_LSB+1:0];
      end
      if (batch[1]) begin
        queue_index[base[$clog2(DEPTH)-1:0] + 2'(batch[0])] <= {1'b1, pipe_addr[3]};
        queue_data[base[$clog2(DEPTH)-1:0] + 2'(batch[0])] <= rsp_data[1][SHADOW_STATE_LSB+1:0];
      end
    end
  end

  assign head_valid = (queue_count != '0);
  assign head_index = queue_index[0];
  assign head_data = queue_data[0];

endmodule
