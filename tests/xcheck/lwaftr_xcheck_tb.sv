// Four-state check of the slice's outputs after reset
`timescale 1ns/1ps

module lwaftr_xcheck_tb;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  // ports
  logic us_req_valid = 1'b0;
  logic us_req_ready;
  logic [127:0] us_req_ip6_src = '0;
  logic [31:0] us_req_ip4_src = '0;
  logic [15:0] us_req_port = '0;
  logic [15:0] us_req_tag = '0;
  logic ds_req_valid = 1'b0;
  logic ds_req_ready;
  logic [31:0] ds_req_ip4_dst = '0;
  logic [15:0] ds_req_port = '0;
  logic [15:0] ds_req_tag = '0;
  logic us_vdt_valid;
  logic [1:0] us_vdt_code;
  logic [15:0] us_vdt_tag;
  logic ds_res_valid;
  logic [127:0] ds_res_b4;
  logic ds_res_hit;
  logic [15:0] ds_res_tag;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [63:0] cfg_in_data = '0;
  logic cfg_in_last = 1'b0;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b1;
  logic [63:0] cfg_out_data;
  logic cfg_out_last;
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // One binding. Rule 0 is 192.0.2.0/24 with a = 6 and k = 6, so the host
  // and port give key 0xC000_0201_0023.
  localparam logic [31:0] HOST = 32'hC000_0201;
  localparam logic [31:0] OTHER_HOST = 32'hC633_6407;
  localparam logic [15:0] PORT = 16'h1234;
  localparam logic [15:0] SYSTEM_PORT = 16'd53;
  localparam logic [63:0] PREFIX = 64'h2001_0DB8_0000_0100;
  localparam logic [63:0] IID = 64'h0000_C000_0201_0023;

  // X and Z checks
  int cycle = 0;
  bit checking = 1'b0;
  int errors = 0;

  task automatic check_known(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10) begin
        $display("xcheck: cycle %0d: %s is unknown (%0b)", cycle, name, value);
      end
    end
  endtask

  // Each signal is tested on its own, because $isunknown of a concatenation
  // reports known values as unknown in Icarus 13.
  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      check_known("us_req_ready", us_req_ready);
      check_known("ds_req_ready", ds_req_ready);
      check_known("cfg_in_ready", cfg_in_ready);
      check_known("us_vdt_valid", us_vdt_valid);
      check_known("ds_res_valid", ds_res_valid);
      check_known("cfg_out_valid", cfg_out_valid);
      check_known("cfg_out_last", cfg_out_last);
      if (us_vdt_valid === 1'b1) begin
        check_known("us_vdt_code", us_vdt_code);
        check_known("us_vdt_tag", us_vdt_tag);
      end
      if (ds_res_valid === 1'b1) begin
        check_known("ds_res_b4", ds_res_b4);
        check_known("ds_res_hit", ds_res_hit);
        check_known("ds_res_tag", ds_res_tag);
      end
      if (cfg_out_valid === 1'b1) begin
        check_known("cfg_out_data", cfg_out_data);
      end
    end
  end

  // upstream traffic: forward, map miss, no binding and spoofed in turn once the binding is live
  int us_sent = 0;
  int us_answered = 0;
  int us_codes [4];

  task automatic load_upstream(input int index);
    us_req_tag <= 16'(index);
    us_req_ip4_src <= (index % 4 == 2) ? OTHER_HOST : HOST;
    us_req_port <= (index % 4 == 1) ? SYSTEM_PORT : PORT;
    us_req_ip6_src <= {PREFIX, IID ^ ((index % 4 == 3) ? 64'h1 : 64'h0)};
  endtask

  always @(posedge clk) begin
    if (us_req_valid && us_req_ready === 1'b1) begin
      us_sent = us_sent + 1;
      load_upstream(us_sent);
    end
  end

  always @(negedge clk) begin
    if (checking && us_vdt_valid === 1'b1) begin
      us_answered++;
      us_codes[us_vdt_code]++;
    end
  end

  // downstream traffic: the bound host and an unmapped one in turn
  int ds_sent = 0;
  int ds_answered = 0;
  int ds_hits = 0;

  task automatic load_downstream(input int index);
    ds_req_tag <= 16'(index);
    ds_req_ip4_dst <= (index % 2 == 1) ? OTHER_HOST : HOST;
    ds_req_port <= PORT;
  endtask

  always @(posedge clk) begin
    if (ds_req_valid && ds_req_ready === 1'b1) begin
      ds_sent = ds_sent + 1;
      load_downstream(ds_sent);
    end
  end

  always @(negedge clk) begin
    if (checking && ds_res_valid === 1'b1) begin
      ds_answered++;
      if (ds_res_hit === 1'b1) begin
        ds_hits++;
      end
    end
  end

  // configuration packets
  int commands = 0;
  int responses = 0;
  int refused = 0;
  logic response_header = 1'b1;

  task automatic send_beat(input logic [63:0] data, input logic last);
    @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data = data;
    cfg_in_last = last;
    while (cfg_in_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(posedge clk);
  endtask

  task automatic end_packet();
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_last = 1'b0;
    commands++;
  endtask

  task automatic wait_responses();
    while (responses < commands) begin
      @(negedge clk);
    end
  endtask

  always @(posedge clk) begin
    if (checking && cfg_out_valid === 1'b1 && cfg_out_ready) begin
      if (response_header && cfg_out_data[55:48] !== 8'h00) begin
        refused++;
        $display("xcheck: cycle %0d: command 0x%h answered status 0x%h", cycle, cfg_out_data[63:56],
                 cfg_out_data[55:48]);
      end
      response_header = (cfg_out_last === 1'b1);
      if (cfg_out_last === 1'b1) begin
        responses++;
      end
    end
  end

  // stimulus
  int cycles = 8000;

  initial begin
    if ($value$plusargs("cycles=%d", cycles)) begin
      $display("xcheck: %0d cycles", cycles);
    end
    load_upstream(0);
    load_downstream(0);

    // reset with every input known, checked from its second edge on
    repeat (2) begin
      @(negedge clk);
    end
    checking = 1'b1;
    repeat (2) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    us_req_valid = 1'b1;
    ds_req_valid = 1'b1;

    // binding of the example, committed
    send_beat({8'h01, 4'd0, 1'b1, 6'd24, 4'd6, 5'd6, 4'd0, HOST & 32'hFFFF_FF00}, 1'b1);
    end_packet();
    send_beat({8'h02, 2'b00, 6'd5, 48'd0}, 1'b0);
    send_beat(PREFIX, 1'b1);
    end_packet();
    send_beat({8'h03, 2'b00, 6'd5, HOST, 16'h0023}, 1'b0);
    send_beat(IID, 1'b1);
    end_packet();
    send_beat({8'h07, 56'd0}, 1'b1);
    end_packet();
    wait_responses();

    // read back under traffic, with responses held for a while
    cfg_out_ready = 1'b0;
    send_beat({8'h05, 8'h00, HOST, 16'h0023}, 1'b1);
    end_packet();
    send_beat({8'h08, 56'd0}, 1'b1);
    end_packet();
    repeat (200) begin
      @(negedge clk);
    end
    cfg_out_ready = 1'b1;
    wait_responses();

    while (cycle < cycles) begin
      @(negedge clk);
    end

    // drain
    us_req_valid = 1'b0;
    ds_req_valid = 1'b0;
    repeat (20) begin
      @(negedge clk);
    end
    report();
  end

  // A stalled command sequence must end the run, so the watchdog reports too.
  always @(negedge clk) begin
    if (cycle == cycles + 5000) begin
      errors++;
      $display("xcheck: watchdog at cycle %0d, the command sequence stalled", cycle);
      report();
    end
  end

  task automatic report();
    $display("xcheck: %0d cycles checked, %0d commands, %0d responses", cycle, commands, responses);
    $display("xcheck: upstream %0d sent, %0d answered (forward %0d, no binding %0d, spoofed %0d, table error %0d)",
             us_sent, us_answered, us_codes[0], us_codes[1], us_codes[2], us_codes[3]);
    $display("xcheck: downstream %0d sent, %0d answered, %0d hits", ds_sent, ds_answered, ds_hits);

    // a run that never reached traffic proves nothing
    if (us_sent == 0 || us_answered != us_sent || ds_answered != ds_sent) begin
      errors++;
      $display("xcheck: requests sent and answered differ");
    end
    if (us_codes[0] == 0 || us_codes[1] == 0 || us_codes[2] == 0 || ds_hits == 0) begin
      errors++;
      $display("xcheck: the binding was never seen by lookups");
    end
    if (responses != commands || refused != 0) begin
      errors++;
      $display("xcheck: configuration did not complete");
    end

    if (errors == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL: %0d errors", errors);
    $fatal(1);
  endtask

endmodule
