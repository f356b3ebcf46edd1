// Shared sizes, field positions and codes of the slice
package lwaftr_pkg;

  // table size
  localparam int SLOTS = 4;
  localparam int SLOT_W = (SLOTS > 4) ? 3 : 2;
  localparam int BANKS = 4;
  localparam int BUCKETS = 256;
  localparam int BUCKET_W = 8;

  // binding fields
  localparam int KEY_W = 48;
  localparam int IID_W = 64;
  localparam int PIDX_W = 6;
  localparam int STATE_W = 2;

  // table slot word: 120 data bits and 8 check bits
  localparam int SLOT_DATA_W = 120;
  localparam int SLOT_WORD_W = 128;
  localparam int SLOT_KEY_LSB = 0;
  localparam int SLOT_PIDX_LSB = 48;
  localparam int SLOT_IID_LSB = 54;
  localparam int SLOT_STATE_LSB = 118;

  // shadow word: 32 data bits and 7 check bits
  localparam int SHADOW_DATA_W = 32;
  localparam int SHADOW_WORD_W = 39;
  localparam int SHADOW_STATE_LSB = 24;

  // bank result data
  localparam int RES_DATA_W = 72;

  // slot states, written {staged, current}
  localparam logic [1:0] ST_FREE = 2'b00;
  localparam logic [1:0] ST_DELETED = 2'b01;
  localparam logic [1:0] ST_ADDED = 2'b10;
  localparam logic [1:0] ST_LIVE = 2'b11;

  // request views
  localparam logic [1:0] VIEW_CURRENT = 2'b01;
  localparam logic [1:0] VIEW_STAGED = 2'b10;

  // upstream verdicts
  localparam logic [1:0] VDT_FORWARD = 2'b00;
  localparam logic [1:0] VDT_NO_BINDING = 2'b01;
  localparam logic [1:0] VDT_SPOOFED = 2'b10;
  localparam logic [1:0] VDT_TABLE_ERROR = 2'b11;

  // configuration opcodes
  localparam logic [7:0] OP_RULE_WRITE = 8'h01;
  localparam logic [7:0] OP_PREFIX_WRITE = 8'h02;
  localparam logic [7:0] OP_BIND_ADD = 8'h03;
  localparam logic [7:0] OP_BIND_DELETE = 8'h04;
  localparam logic [7:0] OP_BIND_READ = 8'h05;
  localparam logic [7:0] OP_RAW_WRITE = 8'h06;
  localparam logic [7:0] OP_COMMIT = 8'h07;
  localparam logic [7:0] OP_STATUS_READ = 8'h08;

  // response status codes
  localparam logic [7:0] STS_OK = 8'h00;
  localparam logic [7:0] STS_NOT_FOUND = 8'h01;
  localparam logic [7:0] STS_TABLE_FULL = 8'h02;
  localparam logic [7:0] STS_MALFORMED = 8'h03;
  localparam logic [7:0] STS_BAD_ARG = 8'h04;
  localparam logic [7:0] STS_DAMAGED = 8'h05;

  // table operations between the engine and the banks
  localparam logic [1:0] TOP_LOOKUP = 2'd1;
  localparam logic [1:0] TOP_READ = 2'd2;
  localparam logic [1:0] TOP_WRITE = 2'd3;

  // timing of the slice
  localparam int LOOKUP_LATENCY = 11;
  localparam int OP_SPACING = 32;
  localparam int BANK_CLEAR_CYCLES = 256;
  localparam int SHADOW_CLEAR_CYCLES = 2048;

  // port-set rule
  typedef struct packed {
    logic valid;
    logic [31:0] prefix;
    logic [5:0] length;
    logic [3:0] psid_offset;
    logic [4:0] psid_length;
  } rule_t;

  localparam int RULES = 16;
  localparam int PREFIXES = 64;

  // Hsiao columns of data bit index: weight-3 bytes, then weight 5, then weight 7, each ascending
  function automatic logic [7:0] hsiao128_column(int index);
    int found;
    found = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value) == weight) begin
          if (found == index) begin
            return value[7:0];
          end
          found++;
        end
      end
    end
    return 8'h00;
  endfunction

  // shadow code: the first 32 weight-3 values of 7 bits, ascending
  function automatic logic [6:0] hsiao39_column(int index);
    int found;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value) == 3) begin
        if (found == index) begin
          return value[6:0];
        end
        found++;
      end
    end
    return 7'h00;
  endfunction

  // Check-bit masks. Take these and the columns only as localparams, because
  // a column search at run time slows the slice's simulation about 200 times.
  function automatic logic [119:0] hsiao128_mask(logic [2:0] check_bit);
    logic [119:0] mask;
    logic [7:0] column;
    for (int index = 0; index < 120; index++) begin
      column = hsiao128_column(index);
      mask[index] = column[check_bit];
    end
    return mask;
  endfunction

  function automatic logic [31:0] hsiao39_mask(logic [2:0] check_bit);
    logic [31:0] mask;
    logic [6:0] column;
    for (int index = 0; index < 32; index++) begin
      column = hsiao39_column(index);
      mask[index] = column[check_bit];
    end
    return mask;
  endfunction

endpackage
