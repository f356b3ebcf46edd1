// Self-checking testbench of lwaftr_top
`timescale 1ns/1ps

module lwaftr_tb;

  import lwaftr_ref_pkg::*;

  // clock
  real period_ns;
  logic clk;
  logic rst_n = 1'b0;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // design
  logic us_req_valid;
  logic us_req_ready;
  logic [127:0] us_req_ip6_src;
  logic [31:0] us_req_ip4_src;
  logic [15:0] us_req_port;
  logic [15:0] us_req_tag;
  logic ds_req_valid;
  logic ds_req_ready;
  logic [31:0] ds_req_ip4_dst;
  logic [15:0] ds_req_port;
  logic [15:0] ds_req_tag;
  logic us_vdt_valid;
  logic [1:0] us_vdt_code;
  logic [15:0] us_vdt_tag;
  logic ds_res_valid;
  logic [127:0] ds_res_b4;
  logic ds_res_hit;
  logic [15:0] ds_res_tag;
  logic cfg_in_valid;
  logic cfg_in_ready;
  logic [63:0] cfg_in_data;
  logic cfg_in_last;
  logic cfg_out_valid;
  logic cfg_out_ready;
  logic [63:0] cfg_out_data;
  logic cfg_out_last;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  lwaftr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .us_req_valid(us_req_valid),
    .us_req_ready(us_req_ready),
    .us_req_ip6_src(us_req_ip6_src),
    .us_req_ip4_src(us_req_ip4_src),
    .us_req_port(us_req_port),
    .us_req_tag(us_req_tag),
    .ds_req_valid(ds_req_valid),
    .ds_req_ready(ds_req_ready),
    .ds_req_ip4_dst(ds_req_ip4_dst),
    .ds_req_port(ds_req_port),
    .ds_req_tag(ds_req_tag),
    .us_vdt_valid(us_vdt_valid),
    .us_vdt_code(us_vdt_code),
    .us_vdt_tag(us_vdt_tag),
    .ds_res_valid(ds_res_valid),
    .ds_res_b4(ds_res_b4),
    .ds_res_hit(ds_res_hit),
    .ds_res_tag(ds_res_tag),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_last(cfg_in_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_last(cfg_out_last),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  typedef struct packed {
    logic [31:0] address;
    logic [15:0] port;
    logic [15:0] port_mask;
    logic [127:0] ip6;
  } flow_t;

  typedef struct packed {
    request_t request;
    longint accepted;
    logic optional;
  } flight_t;

  typedef struct packed {
    logic [63:0] data;
    logic last;
    logic learn;
  } beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [63:0] mask;
    logic last;
    logic header;
    logic status;
    logic learn;
    key_t key;
    int command_id;
  } expect_t;

  string test_name;
  lwaftr_model model;
  lwaftr_random random;
  longint cycle;
  int errors;
  int error_limit;
  bit verbose;

  // requests
  flow_t flows [$];
  request_t us_script [$];
  request_t ds_script [$];
  bit traffic;
  int spoof_percent;
  int stray_percent;
  request_t us_current;
  request_t ds_current;
  bit us_have;
  bit ds_have;
  logic [15:0] us_tag_next;
  logic [15:0] ds_tag_next;
  flight_t us_flight [$];
  flight_t ds_flight [$];
  longint us_count;
  longint ds_count;

  // configuration
  beat_t tx [$];
  beat_t tx_current;
  bit tx_have;
  int tx_gap_percent;
  int out_ready_mode;
  logic [63:0] rx_packet [$];
  int command_count;
  expect_t expected [$];
  longint last_status_edge;
  longint last_response_edge;
  longint drop_responses_edge;
  bit out_stalled;
  logic [63:0] out_stalled_data;
  int out_stall_cycles;

  // readies and table operations
  int phase;
  longint reset_edge;
  longint release_edge;
  longint us_rise;
  longint ds_rise;
  longint cfg_rise;
  longint holes;
  longint us_holes;
  longint last_hole;

  // first two status responses, for the workload figures
  longint figure_edges [2];
  longint figure_ops [2];
  longint figure_us [2];
  longint figure_ds [2];
  int figure_count;

  // answers seen
  longint verdicts [4];
  longint hits;

  // model outcome of the last command taken
  int command_moves;
  logic [7:0] command_status;

  function automatic void note_error(string message);
    errors++;
    $display("BENCH FAIL at %0t ns, edge %0d: %s", $time, cycle, message);
  endfunction

  function automatic void fail(string message);
    note_error(message);
    if (errors == error_limit) begin
      $display("BENCH FAIL too many errors");
      finish_run();
    end
  endfunction

  // Request sources
  function automatic request_t random_request(bit upstream);
    request_t request;
    request.upstream = upstream;
    if (flows.size() > 0 && random.below(100) >= stray_percent) begin
      flow_t flow;
      flow = flows[random.below(flows.size())];
      request.address = flow.address;
      request.port = flow.port | (16'(random.next()) & flow.port_mask);
      request.ip6 = flow.ip6;
      if (random.below(100) < spoof_percent) begin
        request.ip6[random.below(128)] ^= 1'b1;
      end
    end else begin
      request.address = 32'(random.next());
      request.port = 16'(random.next());
      request.ip6 = {random.next(), random.next()};
    end
    request.tag = '0;
    return request;
  endfunction

  always @(negedge clk) begin
    if (!us_have) begin
      if (us_script.size() > 0) begin
        us_current = us_script.pop_front();
        us_have = 1;
      end else if (traffic) begin
        us_current = random_request(1);
        us_have = 1;
      end
      us_current.upstream = 1;
      us_current.tag = us_tag_next;
      if (us_have) begin
        us_tag_next++;
      end
    end
    us_req_valid = us_have;
    us_req_ip6_src = us_current.ip6;
    us_req_ip4_src = us_current.address;
    us_req_port = us_current.port;
    us_req_tag = us_current.tag;

    if (!ds_have) begin
      if (ds_script.size() > 0) begin
        ds_current = ds_script.pop_front();
        ds_have = 1;
      end else if (traffic) begin
        ds_current = random_request(0);
        ds_have = 1;
      end
      ds_current.upstream = 0;
      ds_current.tag = ds_tag_next;
      if (ds_have) begin
        ds_tag_next++;
      end
    end
    ds_req_valid = ds_have;
    ds_req_ip4_dst = ds_current.address;
    ds_req_port = ds_current.port;
    ds_req_tag = ds_current.tag;

    if (!tx_have && tx.size() > 0 && random.below(100) >= tx_gap_percent) begin
      tx_current = tx.pop_front();
      tx_have = 1;
    end
    cfg_in_valid = tx_have;
    cfg_in_data = tx_current.data;
    cfg_in_last = tx_current.last;

    case (out_ready_mode)
      0: cfg_out_ready = 1'b0;
      1: cfg_out_ready = 1'b1;
      default: cfg_out_ready = random.below(100) < 50;
    endcase
  end

  // Monitor: everything is sampled at the rising edge, from the values of
  // the cycle before it
  always @(posedge clk) begin
    bit reset_now;
    cycle++;
    reset_now = rst_n === 1'b0;

    if (reset_now && phase != 1) begin
      reset_begin();
    end
    check_readies(reset_now);
    check_requests(reset_now);
    check_verdicts();
    check_results();
    check_config(reset_now);
    if (phase == 1 && cycle == reset_edge) begin
      model.reset();
    end
    if (cycle == drop_responses_edge) begin
      expected.delete();
    end
    prune_changes();
  end

  function automatic void reset_begin();
    flight_t keep [$];
    reset_edge = cycle;
    phase = 1;
    $display("reset sampled at edge %0d, valids %b%b%b, %0d requests and %0d response beats in flight", cycle,
             us_req_valid, ds_req_valid, cfg_in_valid, us_flight.size() + ds_flight.size(), expected.size());

    // the answer sampled at this edge is still due, and the one loaded at
    // it may show or not
    foreach (us_flight[index]) begin
      if (us_flight[index].accepted <= cycle - LATENCY) begin
        flight_t entry;
        entry = us_flight[index];
        entry.optional = entry.accepted == cycle - LATENCY;
        keep.push_back(entry);
      end
    end
    us_flight = keep;
    keep.delete();
    foreach (ds_flight[index]) begin
      if (ds_flight[index].accepted <= cycle - LATENCY) begin
        flight_t entry;
        entry = ds_flight[index];
        entry.optional = entry.accepted == cycle - LATENCY;
        keep.push_back(entry);
      end
    end
    ds_flight = keep;

    tx.delete();
    tx_have = 0;
    rx_packet.delete();
    drop_responses_edge = cycle + 1;
    holes = 0;
    us_holes = 0;
    last_hole = -OP_SPACING;
  endfunction

  function automatic bit command_active();
    return rx_packet.size() > 0 || expected.size() > 0 || cycle - last_response_edge <= 4;
  endfunction

  function automatic void check_readies(bit reset_now);
    case (phase)
      0: begin
      end

      1: begin
        if (!reset_now) begin
          phase = 2;
          release_edge = cycle;
          us_rise = -1;
          ds_rise = -1;
          cfg_rise = -1;
        end
        if (cycle > reset_edge && (us_req_ready !== 1'b0 || ds_req_ready !== 1'b0 || cfg_in_ready !== 1'b0)) begin
          fail($sformatf("readies %b%b%b after the edge that sampled reset at %0d", us_req_ready, ds_req_ready,
                         cfg_in_ready, reset_edge));
        end
      end

      2: begin
        if ($isunknown({us_req_ready, ds_req_ready, cfg_in_ready})) begin
          fail("ready unknown after reset");
        end
        check_rise(us_req_ready, us_rise, "us_req_ready");
        check_rise(ds_req_ready, ds_rise, "ds_req_ready");
        check_rise(cfg_in_ready, cfg_rise, "cfg_in_ready");
        if (us_rise >= 0 && ds_rise >= 0 && cfg_rise >= 0) begin
          $display("clear ended: readies high %0d, %0d and %0d edges after the release of reset",
                   us_rise - release_edge, ds_rise - release_edge, cfg_rise - release_edge);
          phase = 3;
        end else if (cycle - release_edge > CLEAR_CYCLES + 64) begin
          fail("readies still low 64 cycles after the clear");
          phase = 3;
        end
      end

      default: begin
        if ($isunknown({us_req_ready, ds_req_ready})) begin
          fail("request ready unknown");
        end
        if (us_req_ready === 1'b0 && ds_req_ready === 1'b1) begin
          fail("us_req_ready low while ds_req_ready is high");
        end
        if (ds_req_ready === 1'b0) begin
          if (cycle - last_hole < OP_SPACING) begin
            fail($sformatf("table operations %0d cycles apart", cycle - last_hole));
          end
          if (!command_active()) begin
            fail("request ready low with no command in progress");
          end
          if (out_stall_cycles > 8) begin
            fail("table operation while a response waits");
          end
          holes++;
          if (us_req_ready === 1'b0) begin
            us_holes++;
          end
          last_hole = cycle;
        end
      end
    endcase
  endfunction

  function automatic void check_rise(logic ready, ref longint rise, input string name);
    if (ready === 1'b1 && rise < 0) begin
      rise = cycle;
      if (cycle - release_edge < CLEAR_CYCLES) begin
        fail($sformatf("%s high %0d edges after reset, before the clear ended", name, cycle - release_edge));
      end
    end else if (ready === 1'b0 && rise >= 0) begin
      fail($sformatf("%s fell again during the clear", name));
    end
  endfunction

  function automatic void check_requests(bit reset_now);
    if (us_req_valid && us_req_ready === 1'b1) begin
      us_have = 0;
      if (!reset_now) begin
        flight_t entry;
        entry.request = us_current;
        entry.accepted = cycle;
        entry.optional = 0;
        us_flight.push_back(entry);
        us_count++;
      end
    end
    if (ds_req_valid && ds_req_ready === 1'b1) begin
      ds_have = 0;
      if (!reset_now) begin
        flight_t entry;
        entry.request = ds_current;
        entry.accepted = cycle;
        entry.optional = 0;
        ds_flight.push_back(entry);
        ds_count++;
      end
    end
  endfunction

  function automatic void check_verdicts();
    if (phase == 0) begin
      return;
    end
    if (us_flight.size() > 0 && us_flight[0].accepted == cycle - LATENCY - 1) begin
      flight_t entry;
      answer_t seen;
      answer_t expected_answer;
      entry = us_flight.pop_front();
      if (entry.optional) begin
        if (us_vdt_valid === 1'b1 && us_vdt_tag !== entry.request.tag) begin
          fail($sformatf("verdict at the reset edge with tag %h, expected %h", us_vdt_tag, entry.request.tag));
        end
        return;
      end
      if (us_vdt_valid !== 1'b1) begin
        fail($sformatf("no verdict for upstream tag %h accepted at %0d", entry.request.tag, entry.accepted));
        return;
      end
      if (us_vdt_tag !== entry.request.tag) begin
        fail($sformatf("verdict tag %h, expected %h", us_vdt_tag, entry.request.tag));
      end
      seen = '0;
      seen.code = us_vdt_code;
      if (!$isunknown(us_vdt_code)) begin
        verdicts[us_vdt_code]++;
      end
      if ($isunknown(us_vdt_code) || !model.check_answer(entry.request, entry.accepted, seen, expected_answer)) begin
        fail($sformatf("verdict %b for %h port %h tag %h accepted at %0d, expected %b", us_vdt_code,
                       entry.request.address, entry.request.port, entry.request.tag, entry.accepted,
                       expected_answer.code));
      end
    end else if (us_vdt_valid !== 1'b0 && phase >= 1 && cycle > reset_edge + 1) begin
      fail($sformatf("unexpected verdict valid %b, tag %h", us_vdt_valid, us_vdt_tag));
    end
  endfunction

  function automatic void check_results();
    if (phase == 0) begin
      return;
    end
    if (ds_flight.size() > 0 && ds_flight[0].accepted == cycle - LATENCY - 1) begin
      flight_t entry;
      answer_t seen;
      answer_t expected_answer;
      entry = ds_flight.pop_front();
      if (entry.optional) begin
        if (ds_res_valid === 1'b1 && ds_res_tag !== entry.request.tag) begin
          fail($sformatf("result at the reset edge with tag %h, expected %h", ds_res_tag, entry.request.tag));
        end
        return;
      end
      if (ds_res_valid !== 1'b1) begin
        fail($sformatf("no result for downstream tag %h accepted at %0d", entry.request.tag, entry.accepted));
        return;
      end
      if (ds_res_tag !== entry.request.tag) begin
        fail($sformatf("result tag %h, expected %h", ds_res_tag, entry.request.tag));
      end
      seen = '0;
      seen.hit = ds_res_hit;
      if (ds_res_hit === 1'b1) begin
        hits++;
      end
      seen.b4 = ds_res_b4;
      if ($isunknown({ds_res_hit, ds_res_b4}) || !model.check_answer(entry.request, entry.accepted, seen, expected_answer)) begin
        fail($sformatf("result hit %b b4 %h for %h port %h tag %h accepted at %0d, expected hit %b b4 %h", ds_res_hit,
                       ds_res_b4, entry.request.address, entry.request.port, entry.request.tag, entry.accepted,
                       expected_answer.hit, expected_answer.b4));
      end
    end else if (ds_res_valid !== 1'b0 && phase >= 1 && cycle > reset_edge + 1) begin
      fail($sformatf("unexpected result valid %b, tag %h", ds_res_valid, ds_res_tag));
    end
  endfunction

  function automatic void take_command(bit learn);
    logic [63:0] response [$];
    logic [63:0] mask [$];
    command_count++;
    if (verbose) begin
      $display("edge %0d: command %0d, header %h", cycle, command_count, rx_packet[0]);
    end
    model.command(rx_packet, command_count, cycle, response, mask);
    command_status = response[0][55:48];
    command_moves = response[0][21:20];
    foreach (response[index]) begin
      expect_t entry;
      entry.data = response[index];
      entry.mask = mask[index];
      entry.last = index == response.size() - 1;
      entry.header = index == 0;
      entry.status = response[0][63:56] == OP_STATUS && response[0][55:48] == ST_OK && index == 1;
      entry.learn = (learn || (response[0][63:56] == OP_ADD && response[0][21:20] != 0)) && index == 0
                    && response[0][55:48] == ST_OK;
      entry.command_id = command_count;
      entry.key = rx_packet[0][47:0];
      if (entry.learn) begin
        entry.mask[17:0] = '0;
      end
      expected.push_back(entry);
    end
    rx_packet.delete();
  endfunction

  function automatic void check_config(bit reset_now);
    if (cfg_in_valid && cfg_in_ready === 1'b1) begin
      tx_have = 0;
      if (!reset_now) begin
        rx_packet.push_back(cfg_in_data);
        if (cfg_in_last) begin
          take_command(tx_current.learn);
        end
      end
    end

    if (phase >= 2 && $isunknown(cfg_out_valid)) begin
      fail("cfg_out_valid unknown");
    end
    if (phase == 3 && out_stalled && cfg_out_valid !== 1'b1) begin
      fail("response beat withdrawn before it was taken");
    end
    if (phase == 3 && out_stalled && cfg_out_valid === 1'b1 && cfg_out_data !== out_stalled_data) begin
      fail("response beat changed before it was taken");
    end
    out_stalled = cfg_out_valid === 1'b1 && cfg_out_ready === 1'b0;
    out_stalled_data = cfg_out_data;
    out_stall_cycles = out_stalled ? out_stall_cycles + 1 : 0;

    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1 && phase >= 1) begin
      if (expected.size() == 0) begin
        if (cycle > reset_edge + 1) begin
          fail($sformatf("unexpected response beat %h", cfg_out_data));
        end
      end else begin
        expect_t entry;
        entry = expected.pop_front();
        if (((cfg_out_data ^ entry.data) & entry.mask) != 0 || cfg_out_last !== entry.last) begin
          fail($sformatf("response beat %h last %b, expected %h last %b (mask %h)", cfg_out_data, cfg_out_last,
                         entry.data, entry.last, entry.mask));
        end
        if (entry.header) begin
          if (verbose) begin
            $display("edge %0d: response %h to command %0d", cycle, cfg_out_data, entry.command_id);
          end
          model.response_done(entry.command_id, cycle);
        end
        if (entry.learn) begin
          model.relocate(entry.key, cfg_out_data[17:16], cfg_out_data[15:8], cfg_out_data[2:0]);
        end
        if (entry.status) begin
          longint counted;
          counted = cfg_out_data[63:32];
          last_status_edge = cycle;
          if (figure_count < 2) begin
            figure_edges[figure_count] = cycle;
            figure_ops[figure_count] = counted;
            figure_us[figure_count] = us_count;
            figure_ds[figure_count] = ds_count;
            figure_count++;
          end
          if (expected.size() == 0 && tx.size() == 0 && !tx_have && rx_packet.size() == 0) begin
            if (counted != holes) begin
              fail($sformatf("status counts %0d table operations, the request readies showed %0d", counted, holes));
            end
          end else if (counted > holes || counted + 2 < holes) begin
            fail($sformatf("status counts %0d table operations, the request readies showed %0d", counted, holes));
          end
        end
        if (entry.last) begin
          last_response_edge = cycle;
        end
      end
    end
  endfunction

  function automatic void prune_changes();
    longint oldest;
    oldest = cycle;
    if (us_flight.size() > 0 && us_flight[0].accepted < oldest) begin
      oldest = us_flight[0].accepted;
    end
    if (ds_flight.size() > 0 && ds_flight[0].accepted < oldest) begin
      oldest = ds_flight[0].accepted;
    end
    model.prune(oldest);
  endfunction

  // Commands
  function automatic void send(logic [63:0] beats [$], bit learn = 0);
    foreach (beats[index]) begin
      beat_t beat;
      beat.data = beats[index];
      beat.last = index == beats.size() - 1;
      beat.learn = learn;
      tx.push_back(beat);
    end
  endfunction

  function automatic void send_rule(int index, bit valid, logic [31:0] prefix, int length, int offset, int psid_length);
    send('{{OP_RULE, 4'(index), valid, 6'(length), 4'(offset), 5'(psid_length), 4'h0, prefix}});
  endfunction

  function automatic void send_prefix(int index, logic [63:0] value);
    send('{{OP_PREFIX, 2'b00, 6'(index), 48'h0}, value});
  endfunction

  function automatic void send_add(key_t key, int pidx, logic [63:0] iid);
    send('{{OP_ADD, 2'b00, 6'(pidx), key}, iid});
  endfunction

  function automatic void send_delete(key_t key);
    send('{{OP_DELETE, 8'h00, key}});
  endfunction

  function automatic void send_read(key_t key, bit learn = 0);
    send('{{OP_READ, 8'h00, key}}, learn);
  endfunction

  function automatic void send_raw(int bank, logic [1:0] replicas, int bucket, int slot, word_t word);
    send('{{OP_RAW, 34'h0, 2'(bank), replicas, 2'b00, 8'(bucket), 5'h0, 3'(slot)}, word[127:64], word[63:0]});
  endfunction

  function automatic void send_commit();
    send('{{OP_COMMIT, 56'h0}});
  endfunction

  function automatic void send_status();
    send('{{OP_STATUS, 56'h0}});
  endfunction

  // Waits
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_config(int limit = 100000);
    int waited;
    waited = 0;
    @(negedge clk);
    while (tx.size() > 0 || tx_have || rx_packet.size() > 0 || expected.size() > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("configuration still busy after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_drain();
    traffic = 0;
    while (us_have || ds_have || us_script.size() > 0 || ds_script.size() > 0 || us_flight.size() > 0
           || ds_flight.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    while (phase != 3) begin
      @(negedge clk);
    end
  endtask

  // Test data
  function automatic logic [63:0] b4_prefix(int index);
    return 64'h2001_0db8_0000_0000 | (64'(index) << 20);
  endfunction

  function automatic logic [63:0] make_iid(int number);
    return 64'h0200_5eff_fe00_0000 ^ (64'(number) * 64'h9e37_79b9_0000_0001);
  endfunction

  // A flow that the catch-all rule maps to the key
  function automatic flow_t key_flow(key_t key, int pidx, logic [63:0] iid);
    flow_t flow;
    flow.address = key[47:16];
    flow.port = key[15:0];
    flow.port_mask = '0;
    flow.ip6 = {b4_prefix(pidx), iid};
    return flow;
  endfunction

  // A flow for a port-set rule: the PSID is placed under the offset bits,
  // and the bits below it vary
  function automatic flow_t psid_flow(logic [31:0] address, int offset, int psid_length, int psid, int pidx,
                                      logic [63:0] iid);
    flow_t flow;
    int low;
    low = 16 - offset - psid_length;
    flow.address = address;
    flow.port = 16'(psid << low);
    if (offset > 0) begin
      flow.port |= 16'(1 << (16 - offset));
    end
    flow.port_mask = 16'((1 << low) - 1);
    flow.ip6 = {b4_prefix(pidx), iid};
    return flow;
  endfunction

  function automatic request_t script_request(flow_t flow);
    request_t request;
    request.upstream = 0;
    request.address = flow.address;
    request.port = flow.port;
    request.ip6 = flow.ip6;
    request.tag = '0;
    return request;
  endfunction

  task automatic probe(flow_t flow, int count = 2);
    repeat (count) begin
      us_script.push_back(script_request(flow));
      ds_script.push_back(script_request(flow));
    end
  endtask

  function automatic key_t cluster_key(logic [3:0] banks, logic [3:0][7:0] buckets);
    key_t key;
    bit solved;
    key = key_for(banks, buckets, {random.next()}[47:0], solved);
    if (!solved) begin
      fail($sformatf("bench: no key for buckets %h", buckets));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (banks[b] && bucket_of(b, key) != buckets[b]) begin
        fail($sformatf("bench: key %h misses bucket %h in bank %0d", key, buckets[b], b));
      end
    end
    return key;
  endfunction

  function automatic void expect_model(bit condition, string what);
    if (!condition) begin
      fail({"bench: scenario not as planned: ", what});
    end
  endfunction

  task automatic catch_all();
    send_rule(15, 1, 32'h0, 0, 0, 16);
    for (int index = 0; index < 8; index++) begin
      send_prefix(index, b4_prefix(index));
    end
  endtask

  // PSID offset and length of each rule slot in the sweep
  localparam int sweep_offset [RULES] = '{0, 0, 0, 1, 2, 3, 4, 4, 5, 6, 7, 8, 9, 12, 15, 1};
  localparam int sweep_length [RULES] = '{1, 8, 16, 15, 3, 5, 4, 12, 2, 6, 9, 8, 7, 4, 1, 0};

  // Lookups both ways: port-set map, verdicts, reads, prefix writes, replace
  task automatic test_lookup();
    start_up();

    // a request before any rule is a miss
    probe(key_flow(48'h0a00_0001_1234, 0, 0), 2);
    send_rule(0, 1, 32'hc000_0200, 24, 6, 6);
    send_rule(1, 1, 32'hc633_6400, 24, 4, 8);
    send_rule(2, 1, 32'hcb00_7100, 26, 10, 8);
    send_rule(3, 1, 32'hcb00_7140, 26, 0, 0);
    send_rule(4, 1, 32'hc633_0000, 16, 0, 16);
    send_rule(5, 0, 32'h6440_0000, 10, 0, 16);
    send_rule(6, 1, 32'hcb00_71c8, 32, 8, 8);
    for (int index = 0; index < 4; index++) begin
      send_prefix(index, b4_prefix(index));
    end
    send_add({32'hc000_020a, 16'h0023}, 0, make_iid(1));
    send_add({32'hc000_020a, 16'h0000}, 1, make_iid(2));
    send_add({32'hc000_020a, 16'h0003}, 1, make_iid(3));
    send_add({32'hc633_6407, 16'h00a5}, 2, make_iid(4));
    send_add({32'hcb00_7146, 16'h0000}, 3, make_iid(5));
    send_add({32'hc633_0707, 16'h5555}, 0, make_iid(6));
    send_add({32'hcb00_7105, 16'h0000}, 2, make_iid(7));
    send_add({32'h6440_0101, 16'h1234}, 2, make_iid(8));
    send_add({32'hc633_6407, 16'h5555}, 3, make_iid(9));
    send_add({32'hcb00_71c8, 16'h0042}, 1, make_iid(10));
    wait_config();

    // staged, so still unseen
    probe(psid_flow(32'hc000_020a, 6, 6, 16'h23, 0, make_iid(1)), 2);
    send_commit();
    wait_config();

    flows.delete();
    flows.push_back(psid_flow(32'hc000_020a, 6, 6, 16'h23, 0, make_iid(1)));
    flows.push_back(psid_flow(32'hc000_020a, 6, 6, 16'h00, 1, make_iid(2)));
    flows.push_back(psid_flow(32'hc000_020a, 6, 6, 16'h03, 1, make_iid(3)));
    flows.push_back(psid_flow(32'hc000_020a, 6, 6, 16'h07, 1, make_iid(3)));
    flows.push_back(psid_flow(32'hc633_6407, 4, 8, 16'ha5, 2, make_iid(4)));
    flows.push_back(psid_flow(32'hc633_6407, 4, 8, 16'h55, 3, make_iid(9)));
    flows.push_back(psid_flow(32'hcb00_7146, 0, 0, 0, 3, make_iid(5)));
    flows.push_back(key_flow({32'hc633_0707, 16'h5555}, 0, make_iid(6)));
    flows.push_back(key_flow({32'hcb00_7105, 16'h0000}, 2, make_iid(7)));
    flows.push_back(key_flow({32'h6440_0101, 16'h1234}, 2, make_iid(8)));
    flows.push_back(key_flow({32'h0a01_0203, 16'h1234}, 0, make_iid(1)));
    flows.push_back(psid_flow(32'hcb00_71c8, 8, 8, 16'h42, 1, make_iid(10)));
    flows.push_back(psid_flow(32'hcb00_71c9, 8, 8, 16'h42, 1, make_iid(10)));
    spoof_percent = 15;
    stray_percent = 5;
    traffic = 1;

    // map cases, in both directions
    probe(key_flow({32'hc000_020a, 16'd53}, 1, make_iid(3)), 2);
    probe(key_flow({32'hc000_020a, 16'h1234}, 0, make_iid(1)), 2);
    probe(key_flow({32'hc000_020a, 16'h0400}, 1, make_iid(2)), 2);
    probe(key_flow({32'hc000_020a, 16'h03ff}, 1, make_iid(2)), 2);
    probe(key_flow({32'hcb00_7105, 16'h8000}, 2, make_iid(7)), 2);
    probe(key_flow({32'hcb00_7146, 16'hffff}, 3, make_iid(5)), 2);
    probe(key_flow({32'hcb00_7146, 16'h0000}, 3, make_iid(5)), 2);
    probe(key_flow({32'hc633_6407, 16'h5555}, 3, make_iid(9)), 2);
    probe(key_flow({32'hc633_0707, 16'h5555}, 0, make_iid(6)), 2);
    probe(key_flow({32'h6440_0101, 16'h1234}, 2, make_iid(8)), 2);
    cycles(200);

    // reads
    send_read({32'hc000_020a, 16'h0023});
    send_read({32'hc633_6407, 16'h00a5});
    send_read({32'hc000_020a, 16'h0011});
    wait_config();

    // a prefix in use rewritten under traffic, and the proper way: a free
    // index, then the bindings re-pointed in a batch
    send_prefix(2, 64'h2001_0db8_ffff_0000);
    wait_config();
    cycles(100);
    send_prefix(9, 64'h2001_0db8_0009_0000);
    send_add({32'hc633_6407, 16'h00a5}, 9, make_iid(4));
    send_add({32'hc000_020a, 16'h0023}, 0, make_iid(21));
    send_delete({32'hc000_020a, 16'h0000});
    wait_config();
    flows.push_back(psid_flow(32'hc633_6407, 4, 8, 16'ha5, 9, make_iid(4)));
    flows.push_back(psid_flow(32'hc000_020a, 6, 6, 16'h23, 0, make_iid(21)));
    cycles(100);
    send_commit();
    wait_config();
    cycles(200);
    send_status();
    wait_config();

    // every rule slot, with offsets and lengths that give every shift
    flows.delete();
    for (int index = 0; index < RULES; index++) begin
      logic [31:0] prefix;
      int length;
      prefix = {8'd10, 8'(index), 16'(random.next())};
      length = 16 + (index * 5) % 17;
      send_rule(index, 1, prefix, length, sweep_offset[index], sweep_length[index]);
      for (int entry = 0; entry < 2; entry++) begin
        logic [31:0] address;
        int psid;
        address = length < 32 ? prefix ^ (32'(random.next()) & ((32'd1 << (32 - length)) - 1)) : prefix;
        psid = random.below(1 << sweep_length[index]);
        send_add({address, 16'(psid)}, index % 4, make_iid(index * 2 + entry));
        flows.push_back(psid_flow(address, sweep_offset[index], sweep_length[index], psid, index % 4,
                                  make_iid(index * 2 + entry)));
      end
    end
    send_commit();
    wait_config();
    cycles(600);
    wait_drain();
    cycles(20);
  endtask

  // Cuckoo moves, table full, replace, delete, repeated adds
  task automatic test_cuckoo();
    int entries;
    int worst_cycles;
    int worst_moves;
    logic [3:0][7:0] tuple_a;
    logic [3:0][7:0] tuple_c;
    logic [3:0][7:0] tuple_f;
    logic [3:0][7:0] bridge_3;
    logic [3:0][7:0] bridge_2;
    logic [3:0][7:0] bridge_1;
    key_t keys [$];
    key_t bridges [$];
    key_t k1;
    key_t k2;
    key_t k3;
    key_t k4;
    key_t lone;
    key_t twice;
    key_t transient;
    key_t victim;
    key_t follower;
    int first;
    int second;
    flow_t saved_flows [$];
    int number;

    measure_load(64'd7, entries, worst_cycles, worst_moves);
    $display("FIGURE model_load_factor_pct %0.1f", 100.0 * entries / TABLE_SLOTS);
    $display("FIGURE model_add_cycles_max %0d", worst_cycles);
    $display("FIGURE model_add_moves_max %0d", worst_moves);

    start_up();
    catch_all();
    send_commit();
    wait_config();

    // buckets: A is full and bridges to C, C to F, F to the empty bucket in bank 3
    tuple_a = {8'h40, 8'h30, 8'h20, 8'h10};
    tuple_c = {8'h63, 8'h62, 8'h61, 8'h50};
    tuple_f = {8'h83, 8'h82, 8'h71, 8'h70};
    bridge_3 = {8'h93, 8'h82, 8'h71, 8'h70};
    bridge_2 = {8'h83, 8'h82, 8'h61, 8'h50};
    bridge_1 = {8'h63, 8'h62, 8'h61, 8'h10};
    number = 0;
    for (int index = 0; index < 16; index++) begin
      key_t key;
      key = cluster_key(4'hf, (index >= 8 && index < 11) ? bridge_3 : tuple_f);
      keys.push_back(key);
      if (index >= 8 && index < 11) begin
        bridges.push_back(key);
      end
      send_add(key, number % 8, make_iid(number));
      number++;
    end
    for (int index = 0; index < 16; index++) begin
      key_t key;
      key = cluster_key(4'hf, (index == 4 || index == 5) ? bridge_2 : tuple_c);
      keys.push_back(key);
      if (index == 4 || index == 5) begin
        bridges.push_back(key);
      end
      send_add(key, number % 8, make_iid(number));
      number++;
    end
    for (int index = 0; index < 16; index++) begin
      key_t key;
      key = cluster_key(4'hf, index == 0 ? bridge_1 : tuple_a);
      keys.push_back(key);
      if (index == 0) begin
        bridges.push_back(key);
      end
      send_add(key, number % 8, make_iid(number));
      number++;
    end
    wait_config();
    expect_model(model.staged_slot(bridges[0]) == slot_id(2, 8'h82, 0), "F bridge in bank 2");
    expect_model(model.staged_slot(bridges[3]) == slot_id(1, 8'h61, 0), "C bridge in bank 1");
    expect_model(model.staged_slot(bridges[5]) == slot_id(0, 8'h10, 0), "A bridge in bank 0");
    send_commit();
    wait_config();

    flows.delete();
    foreach (keys[index]) begin
      flows.push_back(key_flow(keys[index], index % 8, make_iid(index)));
    end
    spoof_percent = 5;
    stray_percent = 10;
    traffic = 1;
    cycles(100);

    // one, two and three moves
    k1 = cluster_key(4'hf, tuple_f);
    send_add(k1, 1, make_iid(101));
    wait_config();
    expect_model(command_moves == 1 && command_status == ST_OK, "one move");
    foreach (bridges[index]) begin
      send_read(bridges[index], 1);
    end
    wait_config();

    // a victim lost in both replicas refuses the add, before any write
    k2 = cluster_key(4'hf, tuple_c);
    expect_model(model.find_place(k2, -1) == 2, "two-move path");
    first = model.path[0];
    second = model.path[1];
    victim = slot_decode(model.words[first / 1024][DOWN][(first / SLOTS) % BUCKETS][first % SLOTS]).key;
    follower = slot_decode(model.words[second / 1024][DOWN][(second / SLOTS) % BUCKETS][second % SLOTS]).key;
    plant(victim, UP, 5, 6);
    plant(victim, DOWN, 5, 6);
    wait_config();
    send_add(k2, 2, make_iid(102));
    wait_config();
    expect_model(command_status == ST_DAMAGED, "add refused past a lost victim");
    send_read(follower);
    restore(victim, UP);
    restore(victim, DOWN);
    send_delete(follower);
    send_delete(follower);
    wait_config();

    send_add(k2, 2, make_iid(102));
    wait_config();
    expect_model(command_moves == 2 && command_status == ST_OK, "two moves");
    foreach (bridges[index]) begin
      send_read(bridges[index], 1);
    end
    wait_config();

    // every key that moves is requested in every cycle
    saved_flows = flows;
    flows.delete();
    foreach (bridges[index]) begin
      flows.push_back(saved_flows[keys_index(keys, bridges[index])]);
    end
    stray_percent = 0;
    spoof_percent = 0;
    k3 = cluster_key(4'hf, tuple_a);

    // the same for a victim further along the path, outside the key's own
    // buckets, which only the reads of the path can find
    expect_model(model.find_place(k3, -1) == 3, "three-move path");
    second = model.path[1];
    victim = slot_decode(model.words[second / 1024][DOWN][(second / SLOTS) % BUCKETS][second % SLOTS]).key;
    plant(victim, UP, 9, 10);
    plant(victim, DOWN, 9, 10);
    wait_config();
    send_add(k3, 3, make_iid(103));
    wait_config();
    expect_model(command_status == ST_DAMAGED, "add refused past a lost second victim");
    restore(victim, UP);
    restore(victim, DOWN);
    wait_config();

    send_add(k3, 3, make_iid(103));
    wait_config();
    expect_model(command_moves == 3 && command_status == ST_OK, "three moves");
    cycles(20);
    flows = saved_flows;
    stray_percent = 10;
    spoof_percent = 5;
    foreach (bridges[index]) begin
      send_read(bridges[index], 1);
    end
    send_read(k1);
    send_read(k2);
    send_read(k3);
    wait_config();

    // no path: a new key, while a slot deleted in the batch stays taken
    // until the commit, and a live key being replaced
    k4 = cluster_key(4'hf, tuple_c);
    send_delete(keys[25]);
    send_add(k4, 4, make_iid(104));
    wait_config();
    expect_model(command_status == ST_FULL, "table full for a new key");
    send_add(keys[24], 5, make_iid(105));
    wait_config();
    expect_model(command_status == ST_FULL, "table full for a replace");
    send_read(keys[24]);
    send_read(k4);
    send_status();
    wait_config();
    send_commit();
    send_add(k4, 4, make_iid(104));
    wait_config();
    expect_model(command_status == ST_OK, "add after the commit");

    // replace with a place, deletes of 11 and 10, two adds in one batch
    lone = 48'h0102_0304_0506;
    twice = 48'h0a0b_0c0d_0e0f;
    transient = 48'h1111_2222_3333;
    send_add(lone, 6, make_iid(106));
    send_commit();
    wait_config();
    flows.push_back(key_flow(lone, 6, make_iid(106)));
    flows.push_back(key_flow(lone, 7, make_iid(107)));
    flows.push_back(key_flow(lone, 0, make_iid(111)));
    flows.push_back(key_flow(twice, 1, make_iid(109)));
    flows.push_back(key_flow(transient, 1, make_iid(110)));
    flows.push_back(key_flow(k1, 1, make_iid(101)));
    flows.push_back(key_flow(k4, 4, make_iid(104)));
    send_add(lone, 7, make_iid(107));
    send_add(lone, 0, make_iid(111));
    send_delete(keys[33]);
    send_add(transient, 1, make_iid(110));
    send_delete(transient);
    send_delete(transient);
    send_add(twice, 0, make_iid(108));
    send_add(twice, 1, make_iid(109));
    wait_config();
    send_read(lone);
    send_read(keys[33]);
    send_read(twice);
    send_read(transient);
    send_read(keys[2]);
    cycles(200);
    send_commit();
    wait_config();
    cycles(200);
    send_read(lone);
    send_read(keys[24]);
    send_status();
    wait_config();
    wait_drain();
    cycles(20);
  endtask

  function automatic int keys_index(key_t keys [$], key_t key);
    foreach (keys[index]) begin
      if (keys[index] == key) begin
        return index;
      end
    end
    return 0;
  endfunction

  // Commit and settle under traffic, with rules re-keyed in the batch
  task automatic test_commit();
    key_t others [$];
    flow_t saved_flows [$];
    start_up();
    send_rule(0, 1, 32'hc000_0200, 24, 4, 6);
    catch_all();
    for (int host = 0; host < 6; host++) begin
      for (int set = 0; set < 2; set++) begin
        send_add({32'hc000_0210 + 32'(host), 16'(host * 5 + set * 17)}, host % 4, make_iid(host * 2 + set));
      end
    end
    for (int index = 0; index < 8; index++) begin
      others.push_back({32'h0a00_0000 + 32'(index * 77), 16'(index * 1111)});
      send_add(others[index], 4, make_iid(50 + index));
    end
    send_commit();
    wait_config();

    flows.delete();
    for (int host = 0; host < 6; host++) begin
      for (int set = 0; set < 2; set++) begin
        flows.push_back(psid_flow(32'hc000_0210 + 32'(host), 4, 6, host * 5 + set * 17, host % 4,
                                  make_iid(host * 2 + set)));
      end
    end
    for (int index = 0; index < 8; index++) begin
      flows.push_back(key_flow(others[index], 4, make_iid(50 + index)));
      flows.push_back(key_flow(others[index], 5, make_iid(60 + index)));
    end
    flows.push_back(key_flow({32'h0a00_1000, 16'h7777}, 5, make_iid(70)));
    spoof_percent = 5;
    stray_percent = 5;
    traffic = 1;
    cycles(100);

    // the rule's PSID grows by one bit, and each binding splits in two
    send_rule(0, 1, 32'hc000_0200, 24, 4, 7);
    for (int host = 0; host < 6; host++) begin
      for (int set = 0; set < 2; set++) begin
        int psid;
        psid = host * 5 + set * 17;
        send_delete({32'hc000_0210 + 32'(host), 16'(psid)});
        send_add({32'hc000_0210 + 32'(host), 16'(psid * 2)}, host % 4, make_iid(host * 2 + set));
        send_add({32'hc000_0210 + 32'(host), 16'(psid * 2 + 1)}, host % 4, make_iid(host * 2 + set));
      end
    end
    send_delete(others[0]);
    send_add(others[1], 5, make_iid(61));
    send_add({32'h0a00_1000, 16'h7777}, 5, make_iid(70));
    send_commit();
    wait_config();
    cycles(100);

    send_delete({32'h0a00_1000, 16'h7777});
    send_add(others[2], 5, make_iid(62));
    send_add(others[3], 5, make_iid(63));
    send_delete(others[3]);
    send_add(others[0], 4, make_iid(50));
    send_commit();
    wait_config();
    cycles(50);

    // a commit right behind an add, with the key requested in every cycle
    saved_flows = flows;
    flows.delete();
    flows.push_back(key_flow({32'h0a00_2000, 16'h1111}, 6, make_iid(80)));
    stray_percent = 0;
    spoof_percent = 0;
    cycles(20);
    send_add({32'h0a00_2000, 16'h1111}, 6, make_iid(80));
    wait_config();
    send_commit();
    wait_config();
    cycles(20);

    // an add and a replace in one batch, both requested until well after
    flows.push_back(key_flow({32'h0a00_2000, 16'h2222}, 6, make_iid(81)));
    flows.push_back(key_flow({32'h0a00_2000, 16'h1111}, 7, make_iid(82)));
    send_add({32'h0a00_2000, 16'h2222}, 6, make_iid(81));
    send_add({32'h0a00_2000, 16'h1111}, 7, make_iid(82));
    send_commit();
    wait_config();
    cycles(100);
    flows = saved_flows;
    stray_percent = 5;
    spoof_percent = 5;

    // an empty batch, then a rule change alone
    send_commit();
    wait_config();
    send_rule(0, 1, 32'hc000_0200, 24, 4, 6);
    cycles(100);
    send_commit();
    wait_config();
    cycles(100);
    send_status();
    wait_config();
    wait_drain();
    cycles(20);
  endtask

  // ECC: planted single and double errors. The clean word is kept from the
  // first plant, because the model's copies may both be damaged later.
  word_t clean_word [key_t];
  int clean_slot [key_t];

  task automatic plant(key_t key, int replica, int first_bit, int second_bit);
    int id;
    slot_t data;
    word_t word;
    if (!clean_word.exists(key)) begin
      id = model.staged_slot(key);
      if (id < 0) begin
        fail($sformatf("bench: key %h has no entry to damage", key));
        return;
      end
      void'(model.engine_read(id / 1024, (id / SLOTS) % BUCKETS, id % SLOTS, data));
      clean_word[key] = slot_word(data.key, data.pidx, data.iid, data.state);
      clean_slot[key] = id;
    end
    id = clean_slot[key];
    word = clean_word[key];
    word[first_bit] = ~word[first_bit];
    if (second_bit >= 0) begin
      word[second_bit] = ~word[second_bit];
    end
    send_raw(id / 1024, replica == UP ? 2'b01 : 2'b10, (id / SLOTS) % BUCKETS, id % SLOTS, word);
  endtask

  task automatic restore(key_t key, int replica);
    int id;
    id = clean_slot[key];
    send_raw(id / 1024, replica == UP ? 2'b01 : 2'b10, (id / SLOTS) % BUCKETS, id % SLOTS, clean_word[key]);
  endtask

  task automatic test_ecc();
    key_t keys [$];
    int copy;
    int copy_bank;
    int field_bits [10];
    key_t fresh;
    key_t sharing;
    key_t spare_1;
    key_t spare_2;
    key_t doomed;
    key_t replaced;
    key_t repeated;
    int bucket;
    start_up();
    catch_all();
    for (int index = 0; index < 8; index++) begin
      keys.push_back({32'hc612_0000 + 32'(index * 4099), 16'(index * 313)});
      send_add(keys[index], index % 8, make_iid(index));
    end
    send_commit();
    wait_config();

    flows.delete();
    foreach (keys[index]) begin
      flows.push_back(key_flow(keys[index], index % 8, make_iid(index)));
    end
    spoof_percent = 5;
    stray_percent = 10;
    traffic = 1;
    send_read(keys[0]);
    wait_config();

    // double errors in every field of each replica: key, state, prefix index,
    // interface ID, check bits
    field_bits = '{3, 40, 118, 119, 48, 52, 60, 100, 121, 125};
    for (int replica = 0; replica < 2; replica++) begin
      for (int field = 0; field < 5; field++) begin
        plant(keys[0], replica, field_bits[field * 2], field_bits[field * 2 + 1]);
        if (replica == UP) begin
          send_read(keys[0]);
        end
        wait_config();
        probe(flows[0], 3);
        cycles(40);
        restore(keys[0], replica);
        wait_config();
      end
    end
    probe(flows[0], 2);

    // a copy in a higher bank answers while the lower one is damaged
    copy = model.staged_slot(keys[0]);
    copy_bank = copy / 1024 + 1;
    send_raw(copy_bank, 2'b11, bucket_of(copy_bank, keys[0]), 3, clean_word[keys[0]]);
    plant(keys[0], UP, 60, 100);
    plant(keys[0], DOWN, 60, 100);
    wait_config();
    probe(flows[0], 3);
    cycles(40);
    restore(keys[0], UP);
    restore(keys[0], DOWN);
    send_raw(copy_bank, 2'b11, bucket_of(copy_bank, keys[0]), 3, '0);
    wait_config();

    // single errors stay in the stored word and are corrected
    plant(keys[1], UP, 7, -1);
    plant(keys[2], DOWN, 118, -1);
    plant(keys[3], UP, 122, -1);
    plant(keys[4], DOWN, 90, -1);
    plant(keys[5], DOWN, 50, -1);
    wait_config();
    for (int index = 1; index < 6; index++) begin
      probe(flows[index], 2);
      send_read(keys[index]);
    end
    wait_config();

    // a damaged downstream copy refuses add and delete
    plant(keys[6], DOWN, 70, 71);
    wait_config();
    send_delete(keys[6]);
    send_add(keys[6], 3, make_iid(66));
    send_status();
    wait_config();
    probe(flows[6], 3);
    restore(keys[6], DOWN);
    wait_config();

    // a damaged free slot among the candidates: downstream refuses the add,
    // upstream gives table error to keys that miss
    fresh = 48'h7777_0000_1234;
    bucket = bucket_of(1, fresh);
    send_raw(1, 2'b10, bucket, 3, 128'h3);
    send_add(fresh, 2, make_iid(80));
    send_raw(1, 2'b10, bucket, 3, 128'h0);
    send_add(fresh, 2, make_iid(80));
    send_commit();
    wait_config();
    flows.push_back(key_flow(fresh, 2, make_iid(80)));
    sharing = cluster_key(4'b0010, {24'h0, 8'(bucket), 8'h0});
    send_raw(1, 2'b01, bucket, 3, 128'h3);
    wait_config();
    probe(key_flow(sharing, 0, 0), 2);
    probe(key_flow(fresh, 2, make_iid(80)), 2);
    cycles(40);
    send_raw(1, 2'b01, bucket, 3, 128'h0);
    wait_config();

    // a live key with both copies lost
    plant(keys[7], UP, 1, 2);
    plant(keys[7], DOWN, 1, 2);
    wait_config();
    probe(flows[7], 3);
    send_delete(keys[7]);
    wait_config();
    restore(keys[7], UP);
    restore(keys[7], DOWN);
    wait_config();

    // settle with one copy damaged, and with both, for a new key and for a
    // replace, and a second add refused past a damaged staged copy
    spare_1 = 48'h5151_0000_0001;
    spare_2 = 48'h5252_0000_0002;
    doomed = 48'h5353_0000_0003;
    replaced = 48'h5454_0000_0004;
    repeated = 48'h5555_0000_0005;
    send_add(replaced, 4, make_iid(94));
    send_commit();
    wait_config();
    flows.push_back(key_flow(replaced, 4, make_iid(94)));
    flows.push_back(key_flow(replaced, 5, make_iid(95)));
    send_add(spare_1, 1, make_iid(91));
    send_add(spare_2, 2, make_iid(92));
    send_add(doomed, 3, make_iid(93));
    send_add(replaced, 5, make_iid(95));
    send_add(repeated, 6, make_iid(96));
    wait_config();
    plant(spare_1, UP, 20, 21);
    plant(spare_2, DOWN, 100, 101);
    plant(doomed, UP, 30, 31);
    plant(doomed, DOWN, 30, 31);
    plant(replaced, UP, 40, 41);
    plant(replaced, DOWN, 40, 41);
    plant(repeated, DOWN, 80, 81);
    wait_config();
    send_add(repeated, 7, make_iid(97));
    wait_config();
    expect_model(command_status == ST_DAMAGED, "second add past a damaged copy");
    flows.push_back(key_flow(spare_1, 1, make_iid(91)));
    flows.push_back(key_flow(spare_2, 2, make_iid(92)));
    flows.push_back(key_flow(doomed, 3, make_iid(93)));
    flows.push_back(key_flow(repeated, 6, make_iid(96)));
    send_commit();
    wait_config();
    probe(key_flow(spare_1, 1, make_iid(91)), 2);
    probe(key_flow(spare_2, 2, make_iid(92)), 2);
    probe(key_flow(doomed, 3, make_iid(93)), 2);
    probe(key_flow(replaced, 5, make_iid(95)), 2);
    probe(key_flow(repeated, 6, make_iid(96)), 2);
    send_status();
    send_read(spare_1);
    send_read(spare_2);
    send_read(replaced);
    send_read(repeated);
    wait_config();
    expect_model(model.lost == 2, "two slots lost in the settle");

    // entries in every slot of every bank, written behind the engine, clean
    // or with a single or double error in one replica
    for (int index = 0; index < PREFIXES; index++) begin
      send_prefix(index, b4_prefix(index));
    end
    flows.delete();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int entry = 0; entry < 8; entry++) begin
          key_t key;
          int pidx;
          logic [63:0] iid;
          word_t word;
          word_t damaged;
          key = {random.next()}[47:0];
          pidx = random.below(PREFIXES);
          iid = random.next();
          word = slot_word(key, 6'(pidx), iid, LIVE);
          damaged = word;
          damaged[random.below(128)] ^= 1'b1;
          if (entry % 4 == 3) begin
            int second;
            second = random.below(128);
            damaged[second] = ~word[second];
          end
          if (entry % 4 == 0) begin
            send_raw(bank, 2'b11, bucket_of(bank, key), slot, word);
          end else begin
            send_raw(bank, entry % 2 == 1 ? 2'b01 : 2'b10, bucket_of(bank, key), slot, damaged);
            send_raw(bank, entry % 2 == 1 ? 2'b10 : 2'b01, bucket_of(bank, key), slot, word);
          end
          flows.push_back(key_flow(key, pidx, iid));
        end
      end
    end
    wait_config();
    cycles(1000);
    wait_drain();
    cycles(20);
  endtask

  // Single errors at every bit of every slot position. The entry is written
  // to both replicas, so each write exercises the corrector of the same slot
  // in both directions, and only its key is requested meanwhile.
  task automatic test_sweep();
    start_up();
    catch_all();
    send_commit();
    wait_config();
    spoof_percent = 0;
    stray_percent = 0;
    traffic = 1;

    for (int bank = 0; bank < BANKS; bank++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        key_t key;
        int pidx;
        logic [63:0] iid;
        int bucket;
        word_t word;
        key = {random.next()}[47:0];
        pidx = random.below(8);
        iid = random.next();
        bucket = bucket_of(bank, key);
        word = slot_word(key, 6'(pidx), iid, LIVE);
        flows.delete();
        flows.push_back(key_flow(key, pidx, iid));
        for (int position = 0; position < 128; position++) begin
          word_t damaged;
          damaged = word;
          damaged[position] = ~damaged[position];
          send_raw(bank, 2'b11, bucket, slot, damaged);

          // An uncorrected staged bit leaves the entry 01, which still hits
          // in the current view, so the staged view of a binding read has
          // to show it.
          if (position == 119) begin
            send_read(key);
          end
        end
        send_raw(bank, 2'b11, bucket, slot, '0);
        wait_config();
      end
    end
    wait_drain();
    cycles(20);
  endtask

  // Shadow errors from stuck cells in the shadow SRAMs. The run's plusargs
  // name the cells, the SRAM model holds them, and the bench reads the same
  // plusargs. For every stuck address and both lanes, a key is added whose
  // first free candidate in search order is the damaged slot, so a single
  // error must leave the slot free and an uncorrectable one must not.
  int stuck_addresses [$];

  function automatic void read_stuck_cells();
    for (int entry = 0; entry < 8; entry++) begin
      string text;
      logic [10:0] address;
      logic [38:0] mask;
      logic [38:0] value;
      if ($value$plusargs($sformatf("fakeram7_2048x39_stuck%0d=%%s", entry), text)) begin
        if ($sscanf(text, "%h,%h,%h", address, mask, value) != 3) begin
          fail({"bench: unreadable stuck cell ", text});
          continue;
        end
        model.add_stuck(int'(address), mask, value);
        stuck_addresses.push_back(int'(address));
      end
    end
    if (stuck_addresses.size() == 0) begin
      fail("bench: no stuck cells given for the shadow run");
    end
  endfunction

  // Odd buckets that no stuck cell touches
  function automatic logic [7:0] spare_bucket(ref int next);
    forever begin
      bit taken;
      next += 2;
      taken = 0;
      foreach (stuck_addresses[index]) begin
        if ((stuck_addresses[index] / SLOTS) % BUCKETS == next % BUCKETS) begin
          taken = 1;
        end
      end
      if (!taken) begin
        return 8'(next);
      end
    end
  endfunction

  task automatic test_shadow_ecc();
    key_t targets [$];
    flow_t target_flows [$];
    int target_ids [$];
    int next_bucket;
    int number;
    start_up();
    read_stuck_cells();
    catch_all();
    send_commit();
    wait_config();
    flows.delete();
    spoof_percent = 5;
    stray_percent = 10;
    traffic = 1;

    next_bucket = -1;
    number = 0;
    foreach (stuck_addresses[index]) begin
      for (int lane = 0; lane < 2; lane++) begin
        int id;
        int bank;
        logic [3:0][7:0] buckets;
        key_t target;
        id = lane * 2048 + stuck_addresses[index];
        bank = id / 1024;
        for (int b = 0; b < BANKS; b++) begin
          buckets[b] = b == bank ? 8'((id / SLOTS) % BUCKETS) : spare_bucket(next_bucket);
        end

        // every candidate ahead of the damaged slot is taken first
        repeat (bank * SLOTS + id % SLOTS) begin
          key_t key;
          key = cluster_key(4'hf, buckets);
          send_add(key, number % 8, make_iid(number));
          flows.push_back(key_flow(key, number % 8, make_iid(number)));
          number++;
        end
        wait_config();
        target = cluster_key(4'hf, buckets);
        expect_model(model.find_place(target, -1) == 0 && (model.path[0] == id) != model.shadow_lost(id),
                     $sformatf("damaged shadow word %0d is the first candidate", id));
        send_add(target, number % 8, make_iid(number));
        flows.push_back(key_flow(target, number % 8, make_iid(number)));
        target_flows.push_back(key_flow(target, number % 8, make_iid(number)));
        targets.push_back(target);
        target_ids.push_back(id);
        number++;
        wait_config();
      end
    end

    // the settle reads every added slot through the shadow
    send_commit();
    wait_config();
    foreach (targets[index]) begin
      probe(target_flows[index], 1);
      send_read(targets[index]);
    end
    send_status();
    wait_config();
    cycles(200);

    // a lost slot at the head of a full candidate set is not moved
    foreach (targets[index]) begin
      int id;
      logic [3:0][7:0] buckets;
      key_t key;
      id = target_ids[index];
      if (id >= 1024 || model.staged_slot(targets[index]) != id || !model.shadow_lost(id)) begin
        continue;
      end
      buckets[0] = 8'((id / SLOTS) % BUCKETS);
      for (int b = 1; b < BANKS; b++) begin
        buckets[b] = spare_bucket(next_bucket);
      end
      for (int b = 0; b < BANKS; b++) begin
        repeat (b == 0 ? SLOTS - 1 - id % SLOTS : SLOTS) begin
          key = cluster_key(4'((2 << b) - 1), buckets);
          send_add(key, number % 8, make_iid(number));
          flows.push_back(key_flow(key, number % 8, make_iid(number)));
          number++;
        end
      end
      wait_config();
      key = cluster_key(4'hf, buckets);
      expect_model(model.find_place(key, -1) > 0 && model.path[0] != id, "a move past the lost slot");
      send_add(key, number % 8, make_iid(number));
      flows.push_back(key_flow(key, number % 8, make_iid(number)));
      number++;
      wait_config();
      expect_model(command_status == ST_OK && model.staged_slot(key) != id && model.staged_slot(targets[index]) == id,
                   "lost slot kept its entry");
      send_read(key);
      send_read(targets[index]);
      wait_config();
      break;
    end

    // An entry whose shadow word was lost stays added after the commit. A
    // delete writes the zero word, which frees the slot again.
    foreach (targets[index]) begin
      if (model.staged_slot(targets[index]) == target_ids[index] && model.shadow_lost(target_ids[index])) begin
        send_delete(targets[index]);
        send_add(targets[index], 7, make_iid(1000 + index));
        target_flows[index] = key_flow(targets[index], 7, make_iid(1000 + index));
      end
    end
    send_commit();
    wait_config();
    foreach (targets[index]) begin
      expect_model(model.staged_slot(targets[index]) == target_ids[index] || model.shadow_lost(target_ids[index]),
                   "target in its damaged slot");
      probe(target_flows[index], 1);
      send_read(targets[index]);
    end
    send_status();
    wait_config();
    cycles(200);
    wait_drain();
    cycles(20);
  endtask

  // Configuration flow: stalled responses, malformed packets, bad arguments
  task automatic test_config();
    key_t keys [$];
    int target;
    start_up();
    catch_all();
    send_commit();
    wait_config();
    spoof_percent = 5;
    stray_percent = 20;
    traffic = 1;

    // responses held back: order kept, and no command starts meanwhile
    out_ready_mode = 0;
    for (int index = 0; index < 10; index++) begin
      keys.push_back({32'hc0a8_0000 + 32'(index), 16'(index * 7)});
      send_add(keys[index], index % 8, make_iid(index));
      flows.push_back(key_flow(keys[index], index % 8, make_iid(index)));
    end
    send_read(keys[3]);
    send_status();
    cycles(700);
    out_ready_mode = 1;
    wait_config();
    out_ready_mode = 2;
    tx_gap_percent = 40;
    for (int index = 0; index < 10; index++) begin
      send_read(keys[index]);
      send_delete(keys[index]);
    end
    send_commit();
    wait_config();
    out_ready_mode = 0;
    cycles(300);
    out_ready_mode = 2;
    wait_config();
    out_ready_mode = 1;
    tx_gap_percent = 0;

    // malformed: unknown opcodes, short and long packets
    send('{64'h0000_0000_0000_0000});
    send('{64'h0900_0000_0000_0000, 64'h1});
    send('{64'hff00_0000_0000_0000});
    send('{{OP_ADD, 2'b00, 6'd1, 48'h1234_5678_9abc}});
    send('{{OP_ADD, 2'b00, 6'd1, 48'h1234_5678_9abc}, make_iid(1), make_iid(2)});
    send('{{OP_COMMIT, 56'h0}, 64'h0});
    send('{{OP_RAW, 34'h0, 2'd0, 2'b11, 2'b00, 8'd5, 5'h0, 3'd1}, 64'h0});
    send('{{OP_STATUS, 56'h0}, 64'h0});
    send('{{OP_RULE, 4'd15, 1'b1, 6'd8, 4'd0, 5'd16, 4'h0, 32'h0a00_0000}, 64'h0});
    send('{{OP_PREFIX, 2'b00, 6'd0, 48'h0}});
    send('{{OP_DELETE, 8'h00, 48'h1234_5678_9abc}, 64'h0});
    send('{{OP_READ, 8'h00, 48'h1234_5678_9abc}, 64'h0, 64'h0});
    send('{{OP_RAW, 34'h0, 2'd0, 2'b11, 2'b00, 8'd5, 5'h0, 3'd1}, 64'h0, 64'h0, 64'h0});
    send('{{OP_ADD, 2'b00, 6'd1, 48'h1234_5678_9abc}, make_iid(1), 64'h0, 64'h0, 64'h0});
    send('{64'h0a00_0000_0000_0000, 64'h1, 64'h2, 64'h3, 64'h4, 64'h5});
    wait_config();
    send_read(48'h1234_5678_9abc);

    // unused header bits are ignored
    send('{{OP_STATUS, 56'hff_ffff_ffff_ffff}});
    send_add(48'h0a0a_0a0a_0a0a, 2, make_iid(200));
    send('{{OP_COMMIT, 56'h12_3456_789a_bcde}});
    wait_config();
    flows.push_back(key_flow(48'h0a0a_0a0a_0a0a, 2, make_iid(200)));
    flows.push_back(key_flow(48'h1234_5678_9abc, 1, make_iid(1)));

    // bad arguments, aimed where a wrong write would show
    target = model.staged_slot(48'h0a0a_0a0a_0a0a);
    send_rule(15, 1, 32'h0a00_0000, 33, 0, 16);
    send_rule(15, 0, 32'h0a00_0000, 63, 0, 16);
    send_raw(target / 1024, 2'b11, (target / SLOTS) % BUCKETS, target % SLOTS + 4, 128'h0);
    send_raw(target / 1024, 2'b11, (target / SLOTS) % BUCKETS, 7, 128'h0);
    send_raw(target / 1024, 2'b00, (target / SLOTS) % BUCKETS, target % SLOTS, 128'h0);
    send_commit();
    wait_config();
    cycles(200);
    send_status();
    wait_config();

    // every rule slot again, now with full 16-bit PSIDs and other lengths.
    // The upper prefix bits are the complement of those in the lookup run,
    // so that every one of them is seen at both values in each rule slot.
    flows.delete();
    for (int index = 0; index < RULES; index++) begin
      logic [31:0] prefix;
      int length;
      logic [31:0] address;
      logic [15:0] port;
      prefix = {~8'd10, ~8'(index), 16'(random.next())};
      length = 32 - (index * 3) % 17;
      address = length < 32 ? prefix ^ (32'(random.next()) & ((32'd1 << (32 - length)) - 1)) : prefix;
      port = 16'(random.next());
      send_rule(index, 1, prefix, length, 0, 16);
      send_add({address, port}, index % 8, make_iid(300 + index));
      flows.push_back(key_flow({address, port}, index % 8, make_iid(300 + index)));
    end
    send_commit();
    wait_config();
    cycles(400);
    wait_drain();
    cycles(20);
  endtask

  // Resets in mid-traffic
  task automatic reload(int count);
    catch_all();
    for (int index = 0; index < count; index++) begin
      send_add({32'h6464_0000 + 32'(index * 313), 16'(index)}, index % 8, make_iid(index));
    end
    send_commit();
  endtask

  task automatic pulse_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic test_reset();
    key_t ghost;
    word_t ones;
    start_up();
    reload(12);
    wait_config();
    flows.delete();
    for (int index = 0; index < 12; index++) begin
      flows.push_back(key_flow({32'h6464_0000 + 32'(index * 313), 16'(index)}, index % 8, make_iid(index)));
    end
    spoof_percent = 5;
    stray_percent = 5;
    traffic = 1;

    // entries written behind the engine's back must be gone after reset
    ghost = 48'h6565_0000_4321;
    send_raw(2, 2'b11, bucket_of(2, ghost), 2, slot_word(ghost, 6'd1, make_iid(300), LIVE));
    ones = '1;
    send_raw(3, 2'b11, bucket_of(3, 48'hffff_ffff_ffff), 1, ones);
    wait_config();
    probe(key_flow(ghost, 1, make_iid(300)), 2);
    cycles(40);

    // one cycle of reset, with responses held back and every valid high
    out_ready_mode = 0;
    for (int index = 0; index < 12; index++) begin
      send_add({32'h6666_0000 + 32'(index), 16'(index)}, 1, make_iid(index));
    end
    cycles(150);
    pulse_reset(1);
    send_status();
    out_ready_mode = 1;
    while (phase != 3) begin
      @(negedge clk);
    end
    flows.push_back(key_flow(ghost, 1, make_iid(300)));
    flows.push_back(key_flow(48'hffff_ffff_ffff, 63, '1));
    wait_config();
    cycles(50);
    reload(12);
    wait_config();
    cycles(100);

    // several cycles of reset in the middle of a settle
    for (int index = 0; index < 20; index++) begin
      send_add({32'h6767_0000 + 32'(index * 7), 16'(index)}, 2, make_iid(index));
    end
    send_commit();
    while (tx.size() > 0 || tx_have || expected.size() != 1) begin
      @(negedge clk);
    end
    cycles(300);
    for (int index = 0; index < 3; index++) begin
      send_status();
    end
    cycles(10);
    pulse_reset(5);
    send_status();

    // and once more during the clear
    cycles(500);
    pulse_reset(2);
    while (phase != 3) begin
      @(negedge clk);
    end
    wait_config();
    reload(6);
    send_status();
    wait_config();
    cycles(100);
    wait_drain();
    cycles(20);
  endtask

  // Sustained workload: both request ports busy every cycle, the
  // configuration port adding and deleting without pause, a commit after
  // every 64 changes
  key_t pool [$];
  int pool_pidx [$];
  logic [63:0] pool_iid [$];
  bit pool_staged [$];

  function automatic bit workload_change();
    int pick;
    int place;
    pick = random.below(pool.size());
    if (pool_staged[pick] && random.below(100) < 60) begin
      send_delete(pool[pick]);
      pool_staged[pick] = 0;
      return 1;
    end
    place = model.find_place(pool[pick], model.staged_slot(pool[pick]));
    if (place != 0) begin
      return 0;
    end
    if (pool_staged[pick]) begin
      pool_iid[pick] ^= 64'h1;
    end
    send_add(pool[pick], pool_pidx[pick], pool_iid[pick]);
    pool_staged[pick] = 1;
    return 1;
  endfunction

  function automatic void workload_flows();
    flows.delete();
    foreach (pool[index]) begin
      if (pool_staged[index]) begin
        flows.push_back(psid_flow(pool[index][47:16], 6, 6, int'(pool[index][15:0]), pool_pidx[index],
                                  pool_iid[index]));
      end
    end
  endfunction

  task automatic test_workload();
    bit in_pool [key_t];
    int batch;
    int batches;
    bit opened;
    bit closed;

    start_up();
    for (int rule = 0; rule < 4; rule++) begin
      send_rule(rule, 1, 32'hc000_0200 + 32'(rule << 8), 24, 6, 6);
    end
    for (int index = 0; index < 16; index++) begin
      send_prefix(index, b4_prefix(index));
    end
    while (pool.size() < 1024) begin
      key_t key;
      key = {32'hc000_0200 + 32'(random.below(4) << 8) + 32'(random.below(256)), 16'(random.below(64))};
      if (in_pool.exists(key)) begin
        continue;
      end
      in_pool[key] = 1;
      pool.push_back(key);
      pool_pidx.push_back(random.below(16));
      pool_iid.push_back(random.next());
      pool_staged.push_back(0);
    end
    wait_config();

    flows.push_back(psid_flow(32'hc000_0201, 6, 6, 1, 0, 0));
    spoof_percent = 3;
    stray_percent = 8;
    traffic = 1;
    batch = 0;
    batches = 0;
    opened = 0;
    closed = 0;
    while (!closed || expected.size() > 0 || tx.size() > 0 || tx_have) begin
      if (tx.size() == 0 && !tx_have && !closed) begin
        if (!opened && batches == 1) begin
          send_status();
          opened = 1;
        end else if (opened && figure_count == 1 && cycle - figure_edges[0] >= 16384) begin
          send_status();
          closed = 1;
        end else if (batch == 64) begin
          send_commit();
          workload_flows();
          batch = 0;
          batches++;
        end else if (workload_change()) begin
          batch++;
        end
      end
      @(negedge clk);
    end
    wait_drain();
    cycles(20);
  endtask

  // Run
  initial begin
    longint unsigned seed;
    scan_en = 1'b0;
    scan_in = '0;
    us_req_valid = 1'b0;
    ds_req_valid = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    cycle = 0;
    errors = 0;
    us_have = 0;
    ds_have = 0;
    tx_have = 0;
    us_current = '0;
    ds_current = '0;
    tx_current = '0;
    us_tag_next = '0;
    ds_tag_next = '0;
    us_count = 0;
    ds_count = 0;
    holes = 0;
    us_holes = 0;
    out_stalled = 0;
    out_stall_cycles = 0;
    command_count = 0;
    command_moves = 0;
    hits = 0;
    for (int code = 0; code < 4; code++) begin
      verdicts[code] = 0;
    end
    command_status = '0;
    phase = 0;
    reset_edge = -100;
    release_edge = 0;
    drop_responses_edge = -1;
    last_response_edge = -100;
    last_status_edge = 0;
    last_hole = -OP_SPACING;
    out_ready_mode = 1;
    tx_gap_percent = 0;
    traffic = 0;
    spoof_percent = 0;
    stray_percent = 0;
    figure_count = 0;
    seed = 1;
    error_limit = 20;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lookup";
    end
    model = new();
    random = new(seed);

    case (test_name)
      "lookup": test_lookup();
      "cuckoo": test_cuckoo();
      "commit": test_commit();
      "ecc": test_ecc();
      "sweep": test_sweep();
      "shadow_ecc": test_shadow_ecc();
      "config": test_config();
      "reset": test_reset();
      "workload": test_workload();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    longint limit;
    @(negedge clk);
    limit = test_name == "cuckoo" || test_name == "sweep" ? 160000 : 60000;
    void'($value$plusargs("cycles=%d", limit));
    while (cycle < limit) begin
      @(negedge clk);
    end
    fail($sformatf("watchdog: %0d cycles", limit));
    finish_run();
  end

  function automatic void finish_run();
    if (test_name == "workload") begin
      if (figure_count == 2) begin
        real span;
        span = real'(figure_edges[1] - figure_edges[0]);
        $display("workload window: %0d cycles, %0d table operations", figure_edges[1] - figure_edges[0],
                 figure_ops[1] - figure_ops[0]);
        $display("FIGURE us_lookups_per_kcycle %0.2f", 1000.0 * real'(figure_us[1] - figure_us[0]) / span);
        $display("FIGURE ds_lookups_per_kcycle %0.2f", 1000.0 * real'(figure_ds[1] - figure_ds[0]) / span);
        $display("FIGURE table_ops_per_kcycle %0.2f", 1000.0 * real'(figure_ops[1] - figure_ops[0]) / span);
        if (figure_edges[1] - figure_edges[0] < 16384) begin
          note_error("workload window shorter than 16,384 cycles");
        end
      end else begin
        note_error("workload window not measured");
      end
    end
    $display("%0d cycles, %0d upstream and %0d downstream requests, %0d table operations seen (%0d READ or WRITE)",
             cycle, us_count, ds_count, holes, us_holes);
    $display("verdicts: %0d forward, %0d no binding, %0d spoofed, %0d table error; %0d downstream hits",
             verdicts[0], verdicts[1], verdicts[2], verdicts[3], hits);
    $display("requests answered across a commit: %0d from the old generation only, %0d from the new only",
             model.old_answers, model.new_answers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

endmodule
