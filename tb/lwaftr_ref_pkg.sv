// Reference model of the lookup slice
package lwaftr_ref_pkg;

  import lwaftr_h3_pkg::h3_row;

  // sizes
  localparam int BANKS = 4;
  localparam int BUCKETS = 256;
  localparam int SLOTS = 4;
  localparam int TABLE_SLOTS = BANKS * BUCKETS * SLOTS;
  localparam int RULES = 16;
  localparam int PREFIXES = 64;
  localparam int LATENCY = 11;
  localparam int OP_SPACING = 32;
  localparam int CLEAR_CYCLES = 2048;
  localparam int MAX_MOVES = 3;

  // opcodes
  localparam logic [7:0] OP_RULE = 8'h01;
  localparam logic [7:0] OP_PREFIX = 8'h02;
  localparam logic [7:0] OP_ADD = 8'h03;
  localparam logic [7:0] OP_DELETE = 8'h04;
  localparam logic [7:0] OP_READ = 8'h05;
  localparam logic [7:0] OP_RAW = 8'h06;
  localparam logic [7:0] OP_COMMIT = 8'h07;
  localparam logic [7:0] OP_STATUS = 8'h08;

  // response status
  localparam logic [7:0] ST_OK = 8'h00;
  localparam logic [7:0] ST_NOT_FOUND = 8'h01;
  localparam logic [7:0] ST_FULL = 8'h02;
  localparam logic [7:0] ST_MALFORMED = 8'h03;
  localparam logic [7:0] ST_BAD_ARG = 8'h04;
  localparam logic [7:0] ST_DAMAGED = 8'h05;

  // verdicts
  localparam logic [1:0] FORWARD = 2'b00;
  localparam logic [1:0] NO_BINDING = 2'b01;
  localparam logic [1:0] SPOOFED = 2'b10;
  localparam logic [1:0] TABLE_ERROR = 2'b11;

  // slot states and views
  localparam logic [1:0] FREE = 2'b00;
  localparam logic [1:0] DELETED = 2'b01;
  localparam logic [1:0] ADDED = 2'b10;
  localparam logic [1:0] LIVE = 2'b11;
  localparam logic [1:0] VIEW_CURRENT = 2'b01;
  localparam logic [1:0] VIEW_STAGED = 2'b10;

  // replicas
  localparam int UP = 0;
  localparam int DOWN = 1;

  typedef logic [47:0] key_t;
  typedef logic [127:0] word_t;

  typedef struct packed {
    logic valid;
    logic [31:0] prefix;
    logic [5:0] length;
    logic [3:0] offset;
    logic [4:0] psid_length;
  } rule_t;

  typedef rule_t [RULES-1:0] rule_set_t;

  typedef struct packed {
    logic bad;
    logic [1:0] state;
    logic [63:0] iid;
    logic [5:0] pidx;
    key_t key;
  } slot_t;

  typedef struct packed {
    logic miss;
    key_t key;
  } map_t;

  typedef struct packed {
    logic upstream;
    logic [127:0] ip6;
    logic [31:0] address;
    logic [15:0] port;
    logic [15:0] tag;
  } request_t;

  typedef struct packed {
    logic [1:0] code;
    logic hit;
    logic [127:0] b4;
  } answer_t;

  // Code tables
  logic [7:0][119:0] slot_masks;
  logic [6:0][31:0] shadow_masks;
  int syndrome_bit [256];

  function automatic void init_codes();
    int index;
    slot_masks = '0;
    shadow_masks = '0;
    for (int value = 0; value < 256; value++) begin
      syndrome_bit[value] = -1;
    end

    index = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int value = 0; value < 256; value++) begin
        if ($countones(value) == weight) begin
          for (int j = 0; j < 8; j++) begin
            slot_masks[j][index] = value[j];
          end
          syndrome_bit[value] = index;
          index++;
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      syndrome_bit[1 << j] = 120 + j;
    end

    index = 0;
    for (int value = 0; value < 128 && index < 32; value++) begin
      if ($countones(value) == 3) begin
        for (int j = 0; j < 7; j++) begin
          shadow_masks[j][index] = value[j];
        end
        index++;
      end
    end
  endfunction

  // Slot code
  function automatic logic [7:0] slot_check(logic [119:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & slot_masks[j]);
    end
    return check;
  endfunction

  function automatic word_t slot_word(key_t key, logic [5:0] pidx, logic [63:0] iid, logic [1:0] state);
    logic [119:0] data;
    data = {state, iid, pidx, key};
    return {slot_check(data), data};
  endfunction

  function automatic slot_t slot_decode(word_t word);
    logic [119:0] data;
    logic [7:0] syndrome;
    slot_t slot;
    data = word[119:0];
    syndrome = slot_check(data) ^ word[127:120];
    slot.bad = 1'b0;
    if (syndrome != 8'h00) begin
      if ($countones(syndrome) % 2 == 0) begin
        slot.bad = 1'b1;
      end else if (syndrome_bit[syndrome] < 120) begin
        data[syndrome_bit[syndrome]] = ~data[syndrome_bit[syndrome]];
      end
    end
    {slot.state, slot.iid, slot.pidx, slot.key} = data;
    return slot;
  endfunction

  // Shadow code
  function automatic logic [38:0] shadow_word(logic [23:0] others, logic [1:0] state);
    logic [31:0] data;
    logic [6:0] check;
    data = {6'b0, state, others};
    for (int j = 0; j < 7; j++) begin
      check[j] = ^(data & shadow_masks[j]);
    end
    return {check, data};
  endfunction

  function automatic bit shadow_ok(logic [38:0] word);
    return shadow_word(word[23:0], word[25:24]) == word;
  endfunction

  // Correction of a shadow word as read. A syndrome of weight one is a check
  // bit error. Returns 0 for an uncorrectable word.
  function automatic bit shadow_decode(logic [38:0] word, output logic [31:0] data);
    logic [6:0] syndrome;
    data = word[31:0];
    for (int j = 0; j < 7; j++) begin
      syndrome[j] = ^(word[31:0] & shadow_masks[j]) ^ word[32 + j];
    end
    if (syndrome == '0 || $countones(syndrome) == 1) begin
      return 1;
    end
    for (int index = 0; index < 32; index++) begin
      logic [6:0] column;
      for (int j = 0; j < 7; j++) begin
        column[j] = shadow_masks[j][index];
      end
      if (syndrome == column) begin
        data[index] = ~data[index];
        return 1;
      end
    end
    return 0;
  endfunction

  // H3 hash
  function automatic logic [7:0] bucket_of(int bank, key_t key);
    logic [7:0] bucket;
    bucket = 8'h00;
    for (int i = 0; i < 48; i++) begin
      if (key[i]) begin
        bucket ^= h3_row(bank, i);
      end
    end
    return bucket;
  endfunction

  function automatic int slot_id(int bank, int bucket, int slot);
    return bank * BUCKETS * SLOTS + bucket * SLOTS + slot;
  endfunction

  // Buckets of the key in the three other banks, in bank order
  function automatic logic [23:0] other_buckets(int bank, key_t key);
    logic [23:0] others;
    int place;
    others = '0;
    place = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (b != bank) begin
        others[place*8 +: 8] = bucket_of(b, key);
        place++;
      end
    end
    return others;
  endfunction

  // Key with chosen buckets in the banks of the mask. The hash is linear over
  // GF(2), so we solve for the key by elimination; the seed picks one of the
  // 2^16 or more solutions.
  function automatic key_t key_for(logic [3:0] banks, logic [3:0][7:0] target, key_t seed, output bit solved);
    logic [47:0] rows [32];
    logic rhs [32];
    int count;
    int rank;
    int pivot [32];
    key_t delta;

    count = 0;
    for (int b = 0; b < BANKS; b++) begin
      if (banks[b]) begin
        for (int j = 0; j < 8; j++) begin
          for (int i = 0; i < 48; i++) begin
            logic [7:0] row;
            row = h3_row(b, i);
            rows[count][i] = row[j];
          end
          rhs[count] = target[b][j] ^ (^(rows[count] & seed));
          count++;
        end
      end
    end

    rank = 0;
    for (int column = 0; column < 48 && rank < count; column++) begin
      int found;
      found = -1;
      for (int r = rank; r < count; r++) begin
        if (found < 0 && rows[r][column]) begin
          found = r;
        end
      end
      if (found >= 0) begin
        logic [47:0] row_swap;
        logic rhs_swap;
        row_swap = rows[found];
        rows[found] = rows[rank];
        rows[rank] = row_swap;
        rhs_swap = rhs[found];
        rhs[found] = rhs[rank];
        rhs[rank] = rhs_swap;
        for (int r = 0; r < count; r++) begin
          if (r != rank && rows[r][column]) begin
            rows[r] ^= rows[rank];
            rhs[r] ^= rhs[rank];
          end
        end
        pivot[rank] = column;
        rank++;
      end
    end

    solved = 1'b1;
    for (int r = rank; r < count; r++) begin
      if (rhs[r]) begin
        solved = 1'b0;
      end
    end
    delta = '0;
    for (int r = 0; r < rank; r++) begin
      delta[pivot[r]] = rhs[r];
    end
    return seed ^ delta;
  endfunction

  // Port-set map
  function automatic map_t map_request(rule_set_t rules, logic [31:0] address, logic [15:0] port);
    map_t result;
    result.miss = 1'b1;
    result.key = '0;
    for (int index = 0; index < RULES; index++) begin
      rule_t rule;
      rule = rules[index];
      if (rule.valid && (rule.length == 0 || (address >> (32 - rule.length)) == (rule.prefix >> (32 - rule.length)))) begin
        int offset;
        int length;
        int psid;
        offset = rule.offset;
        length = rule.psid_length;
        if (offset + length > 16) begin
          return result;
        end
        if (offset > 0 && (int'(port) >> (16 - offset)) == 0) begin
          return result;
        end
        psid = (int'(port) >> (16 - offset - length)) & ((1 << length) - 1);
        result.miss = 1'b0;
        result.key = {address, psid[15:0]};
        return result;
      end
    end
    return result;
  endfunction

  // Small PRNG, so that a run does not depend on the simulator's seed
  class lwaftr_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction
  endclass

  // A change that lookups can see, kept until every lookup that might see it
  // either way has been checked
  typedef enum int {CHANGE_WORD, CHANGE_SWITCH, CHANGE_BACK, CHANGE_PREFIX} change_kind_t;

  typedef struct {
    change_kind_t kind;
    int command_id;
    longint first;
    longint last;
    int bank;
    int replica;
    int bucket;
    int slot;
    word_t old_word;
    rule_set_t old_rules;
    logic [1:0] old_view;
    int prefix_index;
    logic [63:0] old_prefix;
    longint latest_old;
    longint earliest_new;
  } change_t;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  class lwaftr_model;
    // table contents as stored, per replica, and the engine's own records
    word_t words [BANKS][2][BUCKETS][SLOTS];
    logic [38:0] shadow [TABLE_SLOTS];
    logic [38:0] stuck_mask [int];
    logic [38:0] stuck_value [int];
    rule_set_t rules_current;
    rule_set_t rules_staged;
    logic [1:0] view;
    logic [63:0] prefixes [PREFIXES];
    bit prefix_written [PREFIXES];
    int unsigned lost;
    int unsigned refused;

    change_t changes [$];
    longint change_base;
    longint old_answers;
    longint new_answers;
    bit keep_changes;
    int command_id;
    longint command_edge;

    // search results
    int path [$];
    int search_cycles;
    int add_ops;
    int add_moves;

    function new();
      init_codes();
      keep_changes = 1;
      for (int index = 0; index < PREFIXES; index++) begin
        prefixes[index] = '0;
        prefix_written[index] = 0;
      end
      old_answers = 0;
      new_answers = 0;
      reset();
    endfunction

    // Reset clears all but the prefix table
    function void reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int r = 0; r < 2; r++) begin
          for (int u = 0; u < BUCKETS; u++) begin
            for (int s = 0; s < SLOTS; s++) begin
              words[b][r][u][s] = '0;
            end
          end
        end
      end
      for (int index = 0; index < TABLE_SLOTS; index++) begin
        shadow[index] = '0;
      end
      rules_current = '0;
      rules_staged = '0;
      view = VIEW_CURRENT;
      lost = 0;
      refused = 0;
      changes.delete();
      change_base = 0;
    endfunction

    // Change records
    function void push_change(change_t change);
      if (!keep_changes) begin
        return;
      end
      change.command_id = command_id;
      change.first = command_edge;
      change.last = NEVER;
      change.latest_old = -1;
      change.earliest_new = NEVER;
      changes.push_back(change);
    endfunction

    function void store(int bank, int replica, int bucket, int slot, word_t word);
      change_t change;
      if (words[bank][replica][bucket][slot] === word) begin
        return;
      end
      change.kind = CHANGE_WORD;
      change.bank = bank;
      change.replica = replica;
      change.bucket = bucket;
      change.slot = slot;
      change.old_word = words[bank][replica][bucket][slot];
      push_change(change);
      words[bank][replica][bucket][slot] = word;
    endfunction

    function void store_both(int bank, int bucket, int slot, word_t word);
      store(bank, UP, bucket, slot, word);
      store(bank, DOWN, bucket, slot, word);
    endfunction

    function logic [1:0] shadow_state(int id);
      return shadow[id][25:24];
    endfunction

    // Stuck cells of the shadow SRAMs. A lane address holds a word in each
    // lane, so a cell damages the same place in both.
    function void add_stuck(int address, logic [38:0] mask, logic [38:0] value);
      for (int lane = 0; lane < 2; lane++) begin
        int id;
        id = lane * 2048 + address;
        if (!stuck_mask.exists(id)) begin
          stuck_mask[id] = '0;
          stuck_value[id] = '0;
        end
        stuck_mask[id] |= mask;
        stuck_value[id] = (stuck_value[id] & ~mask) | (value & mask);
      end
    endfunction

    // The shadow word as the engine reads it: stuck cells applied, then
    // corrected. Returns 0 when it is uncorrectable.
    function bit shadow_read(int id, output logic [31:0] data);
      logic [38:0] word;
      if (!stuck_mask.exists(id)) begin
        data = shadow[id][31:0];
        return 1;
      end
      word = (shadow[id] & ~stuck_mask[id]) | (stuck_value[id] & stuck_mask[id]);
      return shadow_decode(word, data);
    endfunction

    function bit shadow_lost(int id);
      logic [31:0] data;
      return !shadow_read(id, data);
    endfunction

    function bit shadow_free(int id);
      logic [31:0] data;
      return shadow_read(id, data) && data[25:24] == FREE;
    endfunction

    function void set_shadow(int bank, int bucket, int slot, key_t key, logic [1:0] state);
      if (state == FREE) begin
        shadow[slot_id(bank, bucket, slot)] = '0;
      end else begin
        shadow[slot_id(bank, bucket, slot)] = shadow_word(other_buckets(bank, key), state);
      end
    endfunction

    function void response_done(int command, longint at_edge);
      foreach (changes[index]) begin
        if (changes[index].command_id == command && changes[index].last == NEVER) begin
          changes[index].last = at_edge;
        end
      end
    endfunction

    // Drop changes that no lookup still in flight can see either way
    function void prune(longint oldest);
      while (changes.size() > 0 && changes[0].last < oldest) begin
        void'(changes.pop_front());
        change_base++;
      end
    endfunction

    // The engine's LOOKUP: downstream replica, staged view
    function void engine_lookup(key_t key, output bit hit, output int bank, output int bucket, output int slot,
                                output slot_t data, output bit damaged);
      hit = 0;
      damaged = 0;
      bank = 0;
      bucket = 0;
      slot = 0;
      data = '0;
      for (int b = 0; b < BANKS; b++) begin
        int u;
        u = bucket_of(b, key);
        for (int s = 0; s < SLOTS; s++) begin
          slot_t found;
          found = slot_decode(words[b][DOWN][u][s]);
          if (found.bad) begin
            damaged = 1;
          end else if (!hit && found.key == key && (found.state & VIEW_STAGED) != 0) begin
            hit = 1;
            bank = b;
            bucket = u;
            slot = s;
            data = found;
          end
        end
      end
    endfunction

    // The engine's READ: each half from the replica without an uncorrectable error
    function bit engine_read(int bank, int bucket, int slot, output slot_t data);
      slot_t upstream;
      slot_t downstream;
      upstream = slot_decode(words[bank][UP][bucket][slot]);
      downstream = slot_decode(words[bank][DOWN][bucket][slot]);
      data = upstream.bad ? downstream : upstream;
      data.iid = downstream.bad ? upstream.iid : downstream.iid;
      data.bad = upstream.bad && downstream.bad;
      return !data.bad;
    endfunction

    // The twelve slots of the buckets that a slot's entry has in the other
    // three banks, from its shadow word
    function void children(int node, output int child [12]);
      int bank;
      logic [38:0] record;
      bank = node / (BUCKETS * SLOTS);
      record = shadow[node];
      if (!shadow_ok(record)) begin
        $display("BENCH FAIL model: shadow word %0d is not a codeword", node);
      end
      for (int place = 0; place < 3; place++) begin
        int other;
        other = place < bank ? place : place + 1;
        for (int s = 0; s < SLOTS; s++) begin
          child[place * SLOTS + s] = slot_id(other, record[place*8 +: 8], s);
        end
      end
    endfunction

    function bit movable(int node, int excluded);
      if (node == excluded || shadow_lost(node) || shadow_state(node) == FREE) begin
        return 0;
      end
      foreach (path[index]) begin
        if (path[index] == node) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // A free child of the last slot of path[], at the depth limit
    function bit free_child();
      int child [12];
      children(path[path.size() - 1], child);
      search_cycles += 20;
      foreach (child[index]) begin
        if (shadow_free(child[index])) begin
          path.push_back(child[index]);
          return 1;
        end
      end
      return 0;
    endfunction

    // Place a new entry for the key, as the engine's search does: the first
    // free candidate, else the shortest path of moves and among those the
    // first in bank and slot order, by depth-first passes with a depth limit
    // of one, two and three. Leaves the slots in path[] (path[0] takes the
    // key, the last is the free slot) and returns the number of moves, or -1.
    // The cycles follow the engine's step costs (13 to expand a node, 6 to
    // descend, 1 to decide or backtrack).
    function int find_place(key_t key, int excluded);
      int roots [$];
      path.delete();
      search_cycles = 14;

      for (int b = 0; b < BANKS; b++) begin
        int u;
        u = bucket_of(b, key);
        for (int s = 0; s < SLOTS; s++) begin
          int id;
          id = slot_id(b, u, s);
          if (id != excluded && shadow_free(id)) begin
            path.push_back(id);
            return 0;
          end
          roots.push_back(id);
        end
      end

      for (int limit = 1; limit <= MAX_MOVES; limit++) begin
        search_cycles += 2;
        foreach (roots[first]) begin
          int second [12];
          if (!movable(roots[first], excluded)) begin
            continue;
          end
          path.push_back(roots[first]);
          if (limit == 1) begin
            if (free_child()) begin
              return 1;
            end
          end else begin
            search_cycles += 21;
            children(roots[first], second);
            foreach (second[index]) begin
              int third [12];
              if (!movable(second[index], excluded)) begin
                continue;
              end
              path.push_back(second[index]);
              if (limit == 2) begin
                if (free_child()) begin
                  return 2;
                end
              end else begin
                search_cycles += 21;
                children(second[index], third);
                foreach (third[entry]) begin
                  if (movable(third[entry], excluded)) begin
                    path.push_back(third[entry]);
                    if (free_child()) begin
                      return 3;
                    end
                    void'(path.pop_back());
                  end
                end
              end
              void'(path.pop_back());
            end
          end
          void'(path.pop_back());
        end
      end
      return -1;
    endfunction

    // Carry out the moves of path[] and write the new entry into path[0]
    function void apply_path(int moves, word_t entry_word, key_t key, logic [1:0] state);
      for (int step = moves - 1; step >= 0; step--) begin
        int from;
        int to;
        slot_t mover;
        from = path[step];
        to = path[step + 1];
        void'(engine_read(from / 1024, (from / SLOTS) % BUCKETS, from % SLOTS, mover));
        store_both(to / 1024, (to / SLOTS) % BUCKETS, to % SLOTS, slot_word(mover.key, mover.pidx, mover.iid, mover.state));
        set_shadow(to / 1024, (to / SLOTS) % BUCKETS, to % SLOTS, mover.key, mover.state);
        add_ops += 2;
      end
      store_both(path[0] / 1024, (path[0] / SLOTS) % BUCKETS, path[0] % SLOTS, entry_word);
      set_shadow(path[0] / 1024, (path[0] / SLOTS) % BUCKETS, path[0] % SLOTS, key, state);
      add_ops += 1;
    endfunction

    // Binding add. Returns the response header.
    function logic [63:0] add(key_t key, logic [5:0] pidx, logic [63:0] iid);
      bit hit;
      bit damaged;
      int bank;
      int bucket;
      int slot;
      slot_t found;
      int moves;
      logic [63:0] header;

      add_ops = 1;
      add_moves = 0;
      search_cycles = 0;
      engine_lookup(key, hit, bank, bucket, slot, found, damaged);

      if (hit && found.state == ADDED) begin
        store_both(bank, bucket, slot, slot_word(key, pidx, iid, ADDED));
        add_ops += 1;
        header = {OP_ADD, ST_OK, 48'h0};
        header[17:16] = 2'(bank);
        header[15:8] = 8'(bucket);
        header[2:0] = 3'(slot);
        return header;
      end

      if (!hit && damaged) begin
        refused++;
        return {OP_ADD, ST_DAMAGED, 48'h0};
      end

      moves = find_place(key, hit ? slot_id(bank, bucket, slot) : -1);
      if (moves < 0) begin
        return {OP_ADD, ST_FULL, 48'h0};
      end

      // every victim is read before the first write
      for (int step = 0; step < moves; step++) begin
        slot_t victim;
        if (!engine_read(path[step] / 1024, (path[step] / SLOTS) % BUCKETS, path[step] % SLOTS, victim)) begin
          refused++;
          return {OP_ADD, ST_DAMAGED, 48'h0};
        end
      end
      apply_path(moves, slot_word(key, pidx, iid, ADDED), key, ADDED);
      if (hit) begin
        store_both(bank, bucket, slot, slot_word(key, found.pidx, found.iid, DELETED));
        set_shadow(bank, bucket, slot, key, DELETED);
        add_ops += 1;
      end
      add_moves = moves;
      header = {OP_ADD, ST_OK, 48'h0};
      header[21:20] = 2'(moves);
      header[17:16] = 2'(path[0] / 1024);
      header[15:8] = 8'((path[0] / SLOTS) % BUCKETS);
      header[2:0] = 3'(path[0] % SLOTS);
      return header;
    endfunction

    function logic [63:0] delete_key(key_t key);
      bit hit;
      bit damaged;
      int bank;
      int bucket;
      int slot;
      slot_t found;
      logic [63:0] header;

      engine_lookup(key, hit, bank, bucket, slot, found, damaged);
      if (!hit) begin
        if (damaged) begin
          refused++;
          return {OP_DELETE, ST_DAMAGED, 48'h0};
        end
        return {OP_DELETE, ST_NOT_FOUND, 48'h0};
      end
      if (found.state == LIVE) begin
        store_both(bank, bucket, slot, slot_word(key, found.pidx, found.iid, DELETED));
        set_shadow(bank, bucket, slot, key, DELETED);
      end else begin
        store_both(bank, bucket, slot, '0);
        set_shadow(bank, bucket, slot, key, FREE);
      end
      header = {OP_DELETE, ST_OK, 48'h0};
      header[17:16] = 2'(bank);
      header[15:8] = 8'(bucket);
      header[2:0] = 3'(slot);
      return header;
    endfunction

    function void read_key(key_t key, output logic [63:0] header, output logic [63:0] iid);
      bit hit;
      bit damaged;
      int bank;
      int bucket;
      int slot;
      slot_t found;
      slot_t data;

      engine_lookup(key, hit, bank, bucket, slot, found, damaged);
      header = {OP_READ, ST_NOT_FOUND, 48'h0};
      iid = '0;
      if (hit && !engine_read(bank, bucket, slot, data)) begin
        refused++;
        header = {OP_READ, ST_DAMAGED, 48'h0};
      end else if (hit) begin
        header = {OP_READ, ST_OK, 48'h0};
        header[25:24] = data.state;
        header[23:18] = data.pidx;
        header[17:16] = 2'(bank);
        header[15:8] = 8'(bucket);
        header[2:0] = 3'(slot);
        iid = data.iid;
      end
    endfunction

    // Commit: switch, settle in address order, switch back
    function void commit();
      change_t change;
      change.kind = CHANGE_SWITCH;
      change.old_rules = rules_current;
      change.old_view = view;
      push_change(change);
      rules_current = rules_staged;
      view = VIEW_STAGED;

      for (int id = 0; id < TABLE_SLOTS; id++) begin
        int bank;
        int bucket;
        int slot;
        bank = id / 1024;
        bucket = (id / SLOTS) % BUCKETS;
        slot = id % SLOTS;
        if (shadow_lost(id)) begin
          continue;
        end
        if (shadow_state(id) == ADDED) begin
          slot_t data;
          if (engine_read(bank, bucket, slot, data)) begin
            store_both(bank, bucket, slot, slot_word(data.key, data.pidx, data.iid, LIVE));
            shadow[id] = shadow_word(shadow[id][23:0], LIVE);
          end else begin
            store_both(bank, bucket, slot, '0);
            shadow[id] = '0;
            lost++;
          end
        end else if (shadow_state(id) == DELETED) begin
          store_both(bank, bucket, slot, '0);
          shadow[id] = '0;
        end
      end

      change.kind = CHANGE_BACK;
      change.old_view = view;
      push_change(change);
      view = VIEW_CURRENT;
    endfunction

    // One command packet, taken at the edge that accepts its last beat.
    // Fills the expected response beats and a mask of the bits to compare.
    function void command(logic [63:0] beats [$], int command_number, longint at_edge,
                          output logic [63:0] response [$], output logic [63:0] mask [$]);
      logic [7:0] opcode;
      int length;
      logic [63:0] header;
      logic [63:0] second;

      command_id = command_number;
      command_edge = at_edge;
      response.delete();
      mask.delete();
      opcode = beats[0][63:56];
      case (opcode)
        OP_RULE, OP_DELETE, OP_READ, OP_COMMIT, OP_STATUS: length = 1;
        OP_PREFIX, OP_ADD: length = 2;
        OP_RAW: length = 3;
        default: length = 0;
      endcase

      if (beats.size() != length) begin
        response.push_back({opcode, ST_MALFORMED, 48'h0});
        mask.push_back('1);
        return;
      end

      case (opcode)
        OP_RULE: begin
          rule_t rule;
          rule.valid = beats[0][51];
          rule.length = beats[0][50:45];
          rule.offset = beats[0][44:41];
          rule.psid_length = beats[0][40:36];
          rule.prefix = beats[0][31:0];
          if (rule.length > 32) begin
            response.push_back({opcode, ST_BAD_ARG, 48'h0});
          end else begin
            rules_staged[beats[0][55:52]] = rule;
            response.push_back({opcode, ST_OK, 48'h0});
          end
          mask.push_back('1);
        end

        OP_PREFIX: begin
          change_t change;
          int index;
          index = beats[0][53:48];
          change.kind = CHANGE_PREFIX;
          change.prefix_index = index;
          change.old_prefix = prefixes[index];
          push_change(change);
          prefixes[index] = beats[1];
          prefix_written[index] = 1;
          response.push_back({opcode, ST_OK, 48'h0});
          mask.push_back('1);
        end

        OP_ADD: begin
          response.push_back(add(beats[0][47:0], beats[0][53:48], beats[1]));
          mask.push_back('1);
        end

        OP_DELETE: begin
          response.push_back(delete_key(beats[0][47:0]));
          mask.push_back('1);
        end

        OP_READ: begin
          read_key(beats[0][47:0], header, second);
          response.push_back(header);
          response.push_back(second);
          mask.push_back('1);
          mask.push_back('1);
        end

        OP_RAW: begin
          int bank;
          int bucket;
          int slot;
          logic [1:0] replicas;
          bank = beats[0][21:20];
          replicas = beats[0][19:18];
          bucket = beats[0][15:8];
          slot = beats[0][2:0];
          if (slot >= SLOTS || replicas == 2'b00) begin
            response.push_back({opcode, ST_BAD_ARG, 48'h0});
          end else begin
            if (replicas[0]) begin
              store(bank, UP, bucket, slot, {beats[1], beats[2]});
            end
            if (replicas[1]) begin
              store(bank, DOWN, bucket, slot, {beats[1], beats[2]});
            end
            response.push_back({opcode, ST_OK, 48'h0});
          end
          mask.push_back('1);
        end

        OP_COMMIT: begin
          commit();
          response.push_back({opcode, ST_OK, 48'h0});
          mask.push_back('1);
        end

        default: begin
          // status read: the bench checks the operation count itself
          response.push_back({opcode, ST_OK, 46'h0, VIEW_CURRENT});
          response.push_back({32'h0, 16'(lost), 16'(refused)});
          mask.push_back('1);
          mask.push_back({32'h0, 32'hffff_ffff});
        end
      endcase
    endfunction

    // Lookup answer in the state that has every change before absolute
    // index level, and none from level on
    function answer_t answer_at(request_t request, longint level, output map_t mapped);
      logic [1:0] use_view;
      rule_set_t rules;
      word_t candidate [BANKS][SLOTS];
      logic [7:0] buckets [BANKS];
      int replica;
      answer_t answer;
      bit hit;
      bit damaged;
      slot_t found;

      use_view = view;
      rules = rules_current;
      for (int index = changes.size() - 1; index >= 0 && change_base + index >= level; index--) begin
        if (changes[index].kind == CHANGE_SWITCH) begin
          use_view = changes[index].old_view;
          rules = changes[index].old_rules;
        end else if (changes[index].kind == CHANGE_BACK) begin
          use_view = changes[index].old_view;
        end
      end

      answer.code = NO_BINDING;
      answer.hit = 0;
      answer.b4 = '0;
      mapped = map_request(rules, request.address, request.port);
      if (mapped.miss) begin
        return answer;
      end

      replica = request.upstream ? UP : DOWN;
      for (int b = 0; b < BANKS; b++) begin
        buckets[b] = bucket_of(b, mapped.key);
        for (int s = 0; s < SLOTS; s++) begin
          candidate[b][s] = words[b][replica][buckets[b]][s];
        end
      end
      for (int index = changes.size() - 1; index >= 0 && change_base + index >= level; index--) begin
        if (changes[index].kind == CHANGE_WORD && changes[index].replica == replica
            && changes[index].bucket == int'(buckets[changes[index].bank])) begin
          candidate[changes[index].bank][changes[index].slot] = changes[index].old_word;
        end
      end

      hit = 0;
      damaged = 0;
      found = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          slot_t slot;
          slot = slot_decode(candidate[b][s]);
          if (slot.bad) begin
            damaged = 1;
          end else if (!hit && slot.key == mapped.key && (slot.state & use_view) != 0) begin
            hit = 1;
            found = slot;
          end
        end
      end

      if (hit) begin
        logic [63:0] prefix;
        prefix = prefixes[found.pidx];
        for (int index = changes.size() - 1; index >= 0 && change_base + index >= level; index--) begin
          if (changes[index].kind == CHANGE_PREFIX && changes[index].prefix_index == int'(found.pidx)) begin
            prefix = changes[index].old_prefix;
          end
        end
        answer.hit = 1;
        answer.b4 = {prefix, found.iid};
        answer.code = answer.b4 == request.ip6 ? FORWARD : SPOOFED;
      end else if (damaged) begin
        answer.code = TABLE_ERROR;
      end
      return answer;
    endfunction

    function bit change_touches(int index, request_t request, map_t mapped);
      change_t change;
      change = changes[index];
      if (change.kind != CHANGE_WORD) begin
        return 1;
      end
      if (mapped.miss) begin
        return 0;
      end
      return change.replica == (request.upstream ? UP : DOWN) && change.bucket == int'(bucket_of(change.bank, mapped.key));
    endfunction

    // Check one answer of a request accepted at edge accepted. Changes
    // taken before that edge may or may not be seen, in command order, and a
    // commit's switch must divide the requests by acceptance.
    function bit check_answer(request_t request, longint accepted, answer_t seen, output answer_t expected);
      longint low;
      longint high;
      longint level [$];
      answer_t answers [$];
      bit matched [$];
      map_t mapped;
      bit any;

      low = change_base;
      high = change_base;
      foreach (changes[index]) begin
        if (changes[index].last < accepted) begin
          low = change_base + index + 1;
        end
        if (changes[index].first < accepted) begin
          high = change_base + index + 1;
        end
      end

      level.push_back(low);
      answers.push_back(answer_at(request, low, mapped));
      for (longint index = low; index < high; index++) begin
        if (change_touches(int'(index - change_base), request, mapped)) begin
          level.push_back(index + 1);
          answers.push_back(answer_at(request, index + 1, mapped));
        end
      end

      any = 0;
      foreach (answers[index]) begin
        bit same;
        if (request.upstream) begin
          same = answers[index].code == seen.code;
        end else begin
          same = answers[index].hit == seen.hit && answers[index].b4 == seen.b4;
        end
        matched.push_back(same);
        any |= same;
      end
      expected = answers[answers.size() - 1];
      if (!any) begin
        return 0;
      end

      // switches: all matching states before it, or all after it
      for (longint index = low; index < high; index++) begin
        int position;
        position = int'(index - change_base);
        if (changes[position].kind == CHANGE_SWITCH) begin
          bit seen_before;
          bit seen_after;
          seen_before = 0;
          seen_after = 0;
          foreach (level[entry]) begin
            if (matched[entry]) begin
              if (level[entry] <= index) begin
                seen_before = 1;
              end else begin
                seen_after = 1;
              end
            end
          end
          if (seen_before && !seen_after) begin
            old_answers++;
            if (accepted > changes[position].latest_old) begin
              changes[position].latest_old = accepted;
            end
          end
          if (seen_after && !seen_before) begin
            new_answers++;
            if (accepted < changes[position].earliest_new) begin
              changes[position].earliest_new = accepted;
            end
          end
          if (changes[position].latest_old >= changes[position].earliest_new) begin
            expected = answers[0];
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // Where the engine holds a key in the staged view, or -1
    function int staged_slot(key_t key);
      bit hit;
      bit damaged;
      int bank;
      int bucket;
      int slot;
      slot_t found;
      engine_lookup(key, hit, bank, bucket, slot, found, damaged);
      return hit ? slot_id(bank, bucket, slot) : -1;
    endfunction

    // Record a read answer that shows where the key really is, after moves
    // whose path the specification leaves open. Whatever the model held in
    // that slot takes the key's old place.
    function void relocate(key_t key, int bank, int bucket, int slot);
      int old;
      int id;
      word_t moved [2];
      logic [38:0] moved_shadow;
      old = staged_slot(key);
      id = slot_id(bank, bucket, slot);
      if (old < 0 || old == id) begin
        return;
      end
      $display("model: key %h found in bank %0d bucket %h slot %0d, not in slot %0d", key, bank, bucket, slot, old);
      keep_changes = 0;
      for (int r = 0; r < 2; r++) begin
        moved[r] = words[bank][r][bucket][slot];
        store(bank, r, bucket, slot, words[old / 1024][r][(old / SLOTS) % BUCKETS][old % SLOTS]);
      end
      moved_shadow = shadow[id];
      shadow[id] = shadow_word(other_buckets(bank, key), shadow_state(old));
      for (int r = 0; r < 2; r++) begin
        slot_t other;
        store(old / 1024, r, (old / SLOTS) % BUCKETS, old % SLOTS, moved[r]);
        other = slot_decode(moved[r]);
        if (moved_shadow[25:24] != FREE) begin
          shadow[old] = shadow_word(other_buckets(old / 1024, other.key), moved_shadow[25:24]);
        end else begin
          shadow[old] = '0;
        end
      end
      keep_changes = 1;
    endfunction
  endclass

  // Fill an empty model with random keys until the first add that finds no
  // place, and report the load reached and the longest add. An add costs its
  // table operations at the pacing interval plus its search.
  function automatic void measure_load(longint unsigned seed, output int entries, output int worst_cycles,
                                       output int worst_moves);
    lwaftr_model model;
    lwaftr_random random;
    logic [63:0] header;
    model = new();
    model.keep_changes = 0;
    random = new(seed);
    entries = 0;
    worst_cycles = 0;
    worst_moves = 0;
    forever begin
      key_t key;
      int cycles;
      key = random.next();
      header = model.add(key, 6'd0, 64'(entries));
      if (header[55:48] != ST_OK) begin
        break;
      end
      entries++;
      cycles = model.add_ops * OP_SPACING + model.search_cycles;
      if (cycles > worst_cycles) begin
        worst_cycles = cycles;
      end
      if (model.add_moves > worst_moves) begin
        worst_moves = model.add_moves;
      end
    end
  endfunction

endpackage
