// ============================================================================
// mca_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module mca_tb;
  import mca_ref_pkg::*;

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================
  real    clk_period   = 0.8;
  real    pclk_period  = 5.0;
  int     clk_per_pclk = 7;
  logic   clk          = 1'b0;
  logic   pclk         = 1'b0;
  longint cycle        = 0;
  longint pcycle       = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_per_pclk = int'($ceil(pclk_period / clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid, as the two clocks are unrelated
  initial begin
    #(1.3);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // At edge n both counters hold n-1, the pin cycle that the edge ends.
  always @(negedge clk)  cycle  <= cycle + 1;
  always @(negedge pclk) pcycle <= pcycle + 1;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each reset is a window of pin cycles [from, until) of its own clock.
  longint core_reset_from  = 0;
  longint core_reset_until = 40;
  longint apb_reset_from   = 0;
  longint apb_reset_until  = 8;
  logic   rst_n            = 1'b1;
  logic   presetn          = 1'b1;

  // Both resets fall just after time 0, so that their synchronizers see an
  // asserting edge before the first clock edge.
  initial begin
    #(0.1);
    rst_n   = 1'b0;
    presetn = 1'b0;
  end

  wire     core_quiet_next  = cycle + 1 >= core_reset_from && cycle + 1 < core_reset_until;
  // The core ports first act in cycle r+4 after a release in cycle r.
  localparam int CORE_WAKE = 4;

  wire     core_ignore      = cycle >= core_reset_from && cycle < core_reset_until + CORE_WAKE;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic [15:0]  ack_valid;
  logic [351:0] ack_data;
  logic [15:0]  ack_credit;
  logic         req_valid;
  logic [87:0]  req_data;
  logic         req_ready;
  logic         grant_valid;
  logic [15:0]  grant_tag;
  logic [3:0]   rsp_valid;
  logic [191:0] rsp_data;
  logic [3:0]   rsp_ready;
  logic         apb_sel;
  logic         apb_enable;
  logic         apb_write;
  logic [11:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         apb_irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mca dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_credit (ack_credit),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .grant_valid(grant_valid),
    .grant_tag  (grant_tag),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .apb_irq    (apb_irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Agents
  // ==========================================================================
  mca_req_agent u_req (
    .clk        (clk),
    .cycle      (cycle),
    .quiet_next (core_quiet_next),
    .ignore     (core_ignore),
    .req_valid  (req_valid),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .grant_valid(grant_valid),
    .grant_tag  (grant_tag)
  );

  mca_ack_agent u_ack (
    .clk        (clk),
    .cycle      (cycle),
    .quiet_next (core_quiet_next),
    .ignore     (core_ignore),
    .ack_valid  (ack_valid),
    .ack_data   (ack_data),
    .ack_credit (ack_credit),
    .handshake  (req_valid && req_ready),
    .handshake_txn(req_data[86:69])
  );

  mca_rsp_agent u_rsp (
    .clk        (clk),
    .cycle      (cycle),
    .quiet_next (core_quiet_next),
    .ignore     (core_ignore),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_ready  (rsp_ready)
  );

  mca_apb_agent u_apb (
    .pclk        (pclk),
    .pcycle      (pcycle),
    .cycle       (cycle),
    .clk_per_pclk(clk_per_pclk),
    .reset_from  (apb_reset_from),
    .reset_until (apb_reset_until),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .apb_irq     (apb_irq)
  );

  // ==========================================================================
  // Core-side checks and reset sequencing
  // ==========================================================================
  longint watchdog = 200000;
  longint first_ready;
  longint first_credit;
  bit     credit_shape;

  initial model = new(MAX_BANKS);

  // model counter ranges of the last 256 cycles, for reads under traffic
  int counter_history[256][NUM_COUNTERS];

  always @(posedge clk) begin
    model.cycle = cycle;
    rst_n <= !core_quiet_next;
    for (int c = 0; c < NUM_COUNTERS; c++) counter_history[cycle % 256][c] = model.count_min[c];

    // The model resets one edge late, after the last cycle before the
    // reset has been scored.
    if (cycle == core_reset_from) begin
      model.reset_core(cycle);
      model.core_released(core_reset_until, int'(u_apb.timeout_reg[3:0]),
                          core_reset_until + 2 + 34 * clk_per_pclk);
    end

    if (cycle >= core_reset_from + 1) begin
      if ($isunknown({req_ready, grant_valid, ack_credit, rsp_valid, scan_out}))
        model.fail("core control output unknown");
      if (grant_valid && $isunknown(grant_tag))
        model.fail("grant_tag unknown while grant_valid");
    end
    if (cycle >= core_reset_from + 1 && cycle < core_reset_until + CORE_WAKE &&
        {req_ready, grant_valid, ack_credit, rsp_valid} != '0)
      model.fail($sformatf("core port active in reset: req_ready %b grant_valid %b credit %h rsp_valid %b",
                           req_ready, grant_valid, ack_credit, rsp_valid));

    // release timing, reported once per reset
    if (cycle == core_reset_until + CORE_WAKE - 1) begin
      first_ready  = -1;
      first_credit = -1;
      credit_shape = 1'b1;
    end
    if (cycle >= core_reset_until + CORE_WAKE && cycle <= core_reset_until + 40) begin
      if (req_ready && first_ready < 0) first_ready = cycle;
      if (ack_credit != '0 && first_credit < 0) first_credit = cycle;
      if (cycle < core_reset_until + CORE_WAKE + 8 && ack_credit != 16'hFFFF) credit_shape = 1'b0;
    end
    if (cycle == core_reset_until + 40) begin
      if (first_ready != core_reset_until + CORE_WAKE)
        model.fail($sformatf("first req_ready after the core reset in cycle r+%0d, expected r+%0d (r = %0d)",
                             first_ready - core_reset_until, CORE_WAKE, core_reset_until));
      if (!credit_shape)
        model.fail($sformatf("credit pulses after the core reset start in cycle r+%0d, expected every lane in r+%0d to r+%0d",
                             first_credit - core_reset_until, CORE_WAKE, CORE_WAKE + 7));
    end

    if (cycle > watchdog) begin
      $display("watchdog: cycle %0d passed the limit of test %s", cycle, test_name);
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  always @(posedge pclk) begin
    presetn <= !(pcycle + 1 >= apb_reset_from && pcycle + 1 < apb_reset_until);
    if (pcycle + 1 == apb_reset_from && apb_reset_from != 0) u_apb.apb_reset_seen();
    if (pcycle + 1 == apb_reset_until && apb_reset_from != 0)
      model.configure_shift(SHIFT_DEFAULT, cycle, cycle + 20 * clk_per_pclk);
  end

  // ==========================================================================
  // Test tasks
  // ==========================================================================
  string test_name = "workload";
  int    seed      = 1;

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_pclk(int n);
    repeat (n) @(posedge pclk);
  endtask

  task automatic schedule_core_reset(int delay, int length);
    core_reset_from  = cycle + delay;
    core_reset_until = cycle + delay + length;
  endtask

  task automatic schedule_apb_reset(int delay, int length);
    apb_reset_from  = pcycle + delay;
    apb_reset_until = pcycle + delay + length;
  endtask

  // STATUS.core_ready within 32 pclk of the release
  task automatic wait_core_ready();
    logic [31:0] status;
    longint      limit;
    limit = pcycle + 40;
    do u_apb.read(REG_STATUS, status); while (!status[0] && pcycle < limit);
    if (!status[0]) model.fail("STATUS.core_ready not set after the core reset");
  endtask

  task automatic start();
    logic [31:0] id;
    void'($value$plusargs("seed=%d", seed));
    u_req.seed(seed * 7 + 1);
    u_ack.seed(seed * 11 + 3);
    u_rsp.seed(seed * 13 + 5);
    wait (cycle > core_reset_until + 12 && pcycle > apb_reset_until + 2);
    u_apb.read(REG_ID, id);
    if (id[31:8] != 24'h4D43_01 || id[7:0] < 1 || id[7:0] > 16)
      model.fail($sformatf("ID reads 0x%08h", id));
    else
      model.set_banks(int'(id[7:0]));
    $display("test %s: NUM_BANKS %0d, seed %0d", test_name, model.num_banks, seed);
    wait_core_ready();
  endtask

  task automatic wait_until_idle(int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    u_rsp.set_ready(100);
    while (cycle < deadline &&
           !(u_req.idle() && model.accepted.size() == 0 && u_ack.queues_empty() &&
             model.expected.size() == 0))
      @(posedge clk);
    if (model.expected.size() != 0) begin
      int shown = 0;
      model.fail($sformatf("%s: %0d responses missing", what, model.expected.size()));
      foreach (model.expected[txn]) begin
        if (shown++ < 8)
          $display("  missing: txn 0x%05h tag 0x%03h lane %0d statuses 0b%04b", txn,
                   model.expected[txn].tag, model.expected[txn].src_port[4:3], model.expected[txn].statuses);
      end
    end
    if (!u_ack.queues_empty()) model.fail($sformatf("%s: acks still queued", what));
    if (!u_req.idle()) model.fail($sformatf("%s: requests still waiting", what));
  endtask

  // every lane holds its eight credits within 512 quiet cycles
  task automatic wait_credits_home();
    longint deadline;
    deadline = cycle + 520;
    while (cycle < deadline && !u_ack.credits_home()) @(posedge clk);
    for (int l = 0; l < ACK_LANES; l++)
      if (u_ack.credits[l] != LANE_CREDITS)
        model.fail($sformatf("lane %0d holds %0d credits when quiet", l, u_ack.credits[l]));
  endtask

  task automatic check_counters(string what);
    logic [31:0] value;
    string       names[NUM_COUNTERS] = '{"DROP_PARITY", "DROP_DEST", "DROP_BANK",
                                         "DROP_STALE", "DUPLICATE", "CMD_DROPPED"};
    wait_pclk(20);
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      u_apb.read(REG_DROP_PARITY + 12'(4 * c), value);
      if (value[31:16] != 16'h0 || !model.counter_ok(counter_e'(c), int'(value[15:0])))
        model.fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, names[c], value,
                             model.count_min[c], model.count_max[c]));
    end
  endtask

  // A snapshot may be up to 16 pclk cycles older than the read's setup.
  task automatic check_counters_live(string what);
    logic [31:0] value;
    longint      setup;
    int          lag;
    int          lowest;
    string       names[NUM_COUNTERS] = '{"DROP_PARITY", "DROP_DEST", "DROP_BANK",
                                         "DROP_STALE", "DUPLICATE", "CMD_DROPPED"};
    lag = 18 * clk_per_pclk;
    for (int c = 0; c < NUM_COUNTERS; c++) begin
      setup = cycle;
      u_apb.read(REG_DROP_PARITY + 12'(4 * c), value);
      lowest = (setup < lag) ? 0 : counter_history[(setup - lag) % 256][c];
      if (int'(value) < lowest || int'(value) > model.count_max[c])
        model.fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, names[c], value,
                             lowest, model.count_max[c]));
    end
  endtask

  task automatic check_free_tags(string what);
    wait_pclk(20);
    u_apb.expect_read(REG_FREE_TAGS, 32'(model.free_tags()), {what, ": FREE_TAGS"});
  endtask

  task automatic finish_checks(string what);
    wait_until_idle(30000, what);
    wait_credits_home();
    check_counters(what);
    check_free_tags(what);
  endtask

  task automatic wait_grant(input logic [17:0] txn, output int tag);
    longint deadline;
    deadline = cycle + 2000;
    while (!model.tag_of_txn.exists(int'(txn)) && cycle < deadline) @(posedge clk);
    if (!model.tag_of_txn.exists(int'(txn))) begin
      model.fail($sformatf("no grant for txn 0x%05h", txn));
      tag = 0;
    end else begin
      tag = model.tag_of_txn[int'(txn)];
    end
  endtask

  task automatic wait_response(input logic [17:0] txn, output longint seen);
    longint deadline;
    deadline = cycle + 4000;
    while (!model.response_seen.exists(int'(txn)) && cycle < deadline) @(posedge clk);
    if (!model.response_seen.exists(int'(txn))) begin
      model.fail($sformatf("no response for txn 0x%05h", txn));
      seen = 0;
    end else begin
      seen = model.response_seen[int'(txn)];
    end
  endtask

  task automatic one_tag(input logic [4:0] src, input logic [63:0] mask,
                         output int tag, output logic [17:0] txn);
    txn = u_req.push(1'b0, src, mask);
    wait_grant(txn, tag);
  endtask

  // sends one ack in a given cycle and returns once it is at the pin
  task automatic ack_at(int tag, int dest, logic [2:0] status, longint when);
    u_ack.push_ack(tag, dest, status, when);
    while (cycle < when) @(posedge clk);
    @(posedge clk);
    if (u_ack.last_sent[dest >> 2] != when)
      model.fail($sformatf("ack to tag 0x%03h dest %0d went out in cycle %0d, planned %0d",
                           tag, dest, u_ack.last_sent[dest >> 2], when));
  endtask

  task automatic wait_not_busy(input string what);
    logic [31:0] status;
    longint      deadline;
    deadline = pcycle + 200;
    do u_apb.read(REG_STATUS, status); while (status[1] && pcycle < deadline);
    if (status[1]) model.fail($sformatf("%s: command still busy", what));
  endtask

  task automatic command(input logic [31:0] word, input string what);
    u_apb.write(REG_CMD, word);
    wait_not_busy(what);
  endtask

  function automatic logic [31:0] retire_word(int tag, logic [17:0] txn);
    return {2'd1, tag[11:0], txn};
  endfunction

  function automatic logic [31:0] release_word(int tag, int dest);
    return {2'd2, tag[11:0], 12'h0, dest[5:0]};
  endfunction

  task automatic clear_log();
    u_apb.write(REG_LOG_TAG, 32'h8000_0000);
    wait_not_busy("log clear");
  endtask

  task automatic print_figure(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    longint acks_before, acks_after, from, to;
    int     starved[ACK_LANES];
    real    ack_rate, request_rate;
    start();
    u_req.mask_kind   = u_req.MASK_WORKLOAD;
    u_req.fo_percent  = 10;
    u_req.live_cap    = model.num_banks * 64;
    u_req.measuring   = 1'b1;
    u_ack.auto_ack    = 1'b1;
    u_ack.window      = 1;
    u_ack.delay_min   = 3;
    u_ack.delay_span  = 4;
    u_rsp.set_ready(100);
    u_req.generate_on = 1'b1;

    wait_cycles(1500);
    acks_before = u_ack.acks_sent;
    from        = cycle;
    for (int l = 0; l < ACK_LANES; l++) starved[l] = 0;
    repeat (4000) begin
      @(posedge clk);
      for (int l = 0; l < ACK_LANES; l++)
        if (model.lane_queue[l].size() == 0) starved[l]++;
    end
    acks_after = u_ack.acks_sent;
    to         = cycle;
    u_req.generate_on = 1'b0;
    u_req.measuring   = 1'b0;

    for (int l = 0; l < ACK_LANES; l++)
      if (starved[l] != 0) model.fail($sformatf("ack lane %0d ran dry for %0d cycles", l, starved[l]));
    finish_checks("workload");

    ack_rate     = real'(acks_after - acks_before) / real'(to - from) / real'(model.num_banks);
    request_rate = (u_req.count_valid == 0) ? 0.0 : real'(u_req.count_taken) / real'(u_req.count_valid);
    $display("workload: %0d requests, %0d acks, %0d responses, window %0d to %0d",
             u_req.handshakes, u_ack.acks_sent, model.responses, from, to);
    print_figure("acks_per_bank_cycle", ack_rate);
    print_figure("requests_per_cycle", request_rate);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Crossbar round robin against two busy lanes
  // ==========================================================================
  // Lanes L-1 and L+1 keep one bank busy with repeated acks of an anchor tag
  // while lane L sends the last ack of a probe tag. The per-bank round-robin
  // pick (Korhogo-MCA specification, section 3.2) serves lane L after at most
  // one pick of each busy lane, and a forced scrub slot can take one more
  // cycle, so the probe's response rises no later than 8 + 2 + 1 cycles after
  // its ack. A pick that drops lane L from its pointer starves it instead,
  // for as long as the two busy lanes take turns.
  localparam int RR_STREAM = 16;
  localparam int RR_BOUND  = 11;

  // queued acks all sent, then time for them to pass the bank
  task automatic rr_settle(int quiet, string what);
    longint deadline;
    deadline = cycle + 400;
    while (!u_ack.queues_empty() && cycle < deadline) @(posedge clk);
    if (!u_ack.queues_empty()) model.fail($sformatf("%s: acks still queued", what));
    wait_cycles(quiet);
  endtask

  task automatic round_robin_bound();
    int          anchor[MAX_BANKS];
    int          next_lane[MAX_BANKS];
    logic [63:0] anchor_mask;
    logic [63:0] probe_mask;
    int          tag;
    int          bank;
    int          lane;
    int          tries;
    int          cases;
    int          worst;
    bit          left;
    logic [17:0] txn;
    longint      when;
    longint      seen;

    // The anchor holds destination 3 back, so that it never completes here.
    anchor_mask = 64'h1 << 3;
    probe_mask  = '0;
    for (int l = 0; l < ACK_LANES; l++) begin
      anchor_mask |= 64'h1 << (4 * l + 2);
      probe_mask  |= 64'h1 << (4 * l + 1);
    end

    // one anchor tag in every bank
    for (int b = 0; b < MAX_BANKS; b++) begin
      anchor[b]    = -1;
      next_lane[b] = 1;
    end
    tries = 0;
    do begin
      one_tag(5'd9, anchor_mask, tag, txn);
      if (anchor[tag >> 8] < 0) anchor[tag >> 8] = tag;
      left = 1'b0;
      for (int b = 0; b < model.num_banks; b++) if (anchor[b] < 0) left = 1'b1;
      tries++;
    end while (left && tries < 4 * model.num_banks);
    if (left) model.fail("round robin: no anchor tag in some bank");

    // lanes 1 to 14 of every bank, one probe tag each
    cases = 0;
    worst = 0;
    tries = 0;
    while (!left && cases < 14 * model.num_banks && tries < 20 * model.num_banks) begin
      tries++;
      one_tag(5'd1, probe_mask, tag, txn);
      bank = tag >> 8;
      lane = next_lane[bank];

      // A probe granted in a finished bank stays in use until the end.
      if (lane <= 14) begin
        next_lane[bank]++;
        cases++;

        // every bit of the probe but its lane's
        for (int l = 0; l < ACK_LANES; l++)
          if (l != lane) u_ack.push_ack(tag, 4 * l + 1, ACK_OK, cycle + 2);
        rr_settle(24, "round robin probe set-up");

        // two busy lanes, then the probe's last ack
        when = cycle + 4;
        for (int k = 0; k < RR_STREAM; k++) begin
          u_ack.push_ack(anchor[bank], 4 * (lane - 1) + 2, ACK_OK, when);
          u_ack.push_ack(anchor[bank], 4 * (lane + 1) + 2, ACK_OK, when);
        end
        ack_at(tag, 4 * lane + 1, ACK_OK, when + 8);
        wait_response(txn, seen);
        if (seen - (when + 8) > worst) worst = int'(seen - (when + 8));
        if (seen - (when + 8) > RR_BOUND)
          model.fail($sformatf("round robin: bank %0d lane %0d answered %0d cycles after its ack, beside lanes %0d and %0d",
                               bank, lane, seen - (when + 8), lane - 1, lane + 1));
        rr_settle(24, "round robin streams");
      end
    end
    if (cases != 14 * model.num_banks)
      model.fail($sformatf("round robin: %0d of %0d lane and bank cases run", cases, 14 * model.num_banks));
    $display("latency: round robin, %0d cases, response at most %0d cycles after the ack", cases, worst);

    free_all_tags();
    wait_until_idle(4000, "round robin");
  endtask

  // ==========================================================================
  // Crossbar round robin on every wait
  // ==========================================================================
  // Lanes L-1, L and L+1 send to one bank together, each a probe and then two
  // acks of the anchor tag, once in one cycle and once with lane L-1 a cycle
  // behind. A lone ack on lane L+1 just before moves the bank's pointer past
  // that lane, so that the first pick passes over L+1. Each probe is the last
  // ack of a tag of its own and answers on a response lane of its own, and
  // nothing else in the case answers, so a probe's response shows how long it
  // waited in its slot. The bank takes an ack in every cycle of that wait,
  // because no request is in flight, it holds at most three responses and it
  // was idle just before, so no scrub slot is forced (Korhogo-MCA interface,
  // sections 5.4 and 8). With two other lanes, a wait of three cycles means
  // that one of them was taken twice ahead of the probe, which the round-robin
  // bound forbids (Korhogo-MCA interface, section 4.3).
  localparam int RR_WAIT_LIMIT = 2;
  localparam int RR_FILLERS    = 2;
  localparam int RR_LAGS       = 2;

  // every lane is a probe in three cases of each lag in every bank
  localparam int RR_PROBES_PER_LANE = 3 * RR_LAGS;

  task automatic round_robin_waits();
    int          anchor[MAX_BANKS];
    int          probe_tag[MAX_BANKS][ACK_LANES][$];
    logic [17:0] probe_txn[MAX_BANKS][ACK_LANES][$];
    logic [17:0] request_txn[$];
    int          request_lane[$];
    logic [63:0] anchor_mask;
    int          lanes[3];
    int          tags[3];
    logic [17:0] txns[3];
    longint      sent[3];
    longint      start;
    longint      seen;
    int          tag;
    int          bank;
    int          lacking;
    int          missing;
    int          waited;
    int          worst;
    int          cases;
    int          tries;
    bit          left;
    logic [17:0] txn;

    // one anchor tag in every bank, destination 3 held back
    anchor_mask = 64'h1 << 3;
    for (int l = 0; l < ACK_LANES; l++) anchor_mask |= 64'h1 << (4 * l + 2);
    for (int b = 0; b < MAX_BANKS; b++) anchor[b] = -1;
    tries = 0;
    do begin
      one_tag(5'd9, anchor_mask, tag, txn);
      if (anchor[tag >> 8] < 0) anchor[tag >> 8] = tag;
      left = 1'b0;
      for (int b = 0; b < model.num_banks; b++) if (anchor[b] < 0) left = 1'b1;
      tries++;
    end while (left && tries < 4 * model.num_banks);
    if (left) model.fail("round-robin waits: no anchor tag in some bank");

    // Probe tags hold one destination of their lane and answer on response
    // lane L mod 4, which differs for any three neighbor lanes. The bank of a
    // grant is the allocator's choice, so each round asks for every lane that
    // some bank still lacks and keeps what fits.
    missing = 1;
    for (int round = 0; round < 4 && missing != 0; round++) begin
      request_txn.delete();
      request_lane.delete();
      for (int l = 0; l < ACK_LANES; l++) begin
        lacking = 0;
        for (int b = 0; b < model.num_banks; b++)
          if (RR_PROBES_PER_LANE - probe_tag[b][l].size() > lacking)
            lacking = RR_PROBES_PER_LANE - probe_tag[b][l].size();
        for (int k = 0; k < lacking * model.num_banks; k++) begin
          request_txn.push_back(u_req.push(1'b0, 5'(8 * (l % RSP_LANES) + l / RSP_LANES), 64'h1 << (4 * l + 1)));
          request_lane.push_back(l);
        end
      end
      foreach (request_txn[i]) begin
        wait_grant(request_txn[i], tag);
        bank = tag >> 8;
        if (probe_tag[bank][request_lane[i]].size() < RR_PROBES_PER_LANE) begin
          probe_tag[bank][request_lane[i]].push_back(tag);
          probe_txn[bank][request_lane[i]].push_back(request_txn[i]);
        end
      end
      missing = 0;
      for (int b = 0; b < model.num_banks; b++)
        for (int l = 0; l < ACK_LANES; l++)
          if (probe_tag[b][l].size() < RR_PROBES_PER_LANE) missing++;
    end
    if (missing != 0) model.fail($sformatf("round-robin waits: %0d lane and bank pairs without their probe tags", missing));

    cases = 0;
    worst = 0;
    for (int b = 0; b < model.num_banks && missing == 0 && !left; b++) begin
      for (int middle = 0; middle < ACK_LANES; middle++) begin
        for (int lag = 0; lag < RR_LAGS; lag++) begin
          lanes[0] = (middle + ACK_LANES - 1) % ACK_LANES;
          lanes[1] = middle;
          lanes[2] = (middle + 1) % ACK_LANES;
          for (int k = 0; k < 3; k++) begin
            tags[k] = probe_tag[b][lanes[k]].pop_front();
            txns[k] = probe_txn[b][lanes[k]].pop_front();
          end

          // pointer above the three lanes, then the three lanes
          start = cycle + 2;
          u_ack.push_ack(anchor[b], 4 * lanes[2] + 2, ACK_OK, start);
          for (int k = 0; k < 3; k++) begin
            sent[k] = start + 4 + ((k == 0) ? lag : 0);
            u_ack.push_ack(tags[k], 4 * lanes[k] + 1, ACK_OK, sent[k]);
            for (int f = 0; f < RR_FILLERS; f++) u_ack.push_ack(anchor[b], 4 * lanes[k] + 2, ACK_OK, sent[k]);
          end

          // A probe must leave in its planned cycle, because its wait is
          // counted from there. The lagging lane is looked at last.
          for (int n = 1; n <= 3; n++) begin
            wait (cycle >= sent[n % 3]);
            if (u_ack.last_sent[lanes[n % 3]] != sent[n % 3])
              model.fail($sformatf("round-robin waits: probe on lane %0d went out in cycle %0d, planned %0d",
                                   lanes[n % 3], u_ack.last_sent[lanes[n % 3]], sent[n % 3]));
          end

          for (int k = 0; k < 3; k++) begin
            wait_response(txns[k], seen);
            waited = int'(seen - sent[k]) - 8;
            if (waited > worst) worst = waited;
            if (waited > RR_WAIT_LIMIT)
              model.fail($sformatf("latency: round-robin bound broken: bank %0d lane %0d waited %0d cycles in its slot beside lanes %0d and %0d (lag %0d), so one of them was taken twice ahead of it",
                                   b, lanes[k], waited, lanes[(k + 1) % 3], lanes[(k + 2) % 3], lag));
          end
          rr_settle(8, "round-robin waits");
          cases++;
        end
      end
    end
    if (cases != RR_LAGS * ACK_LANES * model.num_banks)
      model.fail($sformatf("round-robin waits: %0d of %0d cases run", cases, RR_LAGS * ACK_LANES * model.num_banks));
    $display("latency: round-robin waits, %0d cases of three lanes, probes waited at most %0d cycles", cases, worst);

    free_all_tags();
    wait_until_idle(4000, "round-robin waits");
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================
  task automatic expect_latency(logic [17:0] txn, longint last_ack, int cycles, string what);
    longint seen;
    wait_response(txn, seen);
    if (seen - last_ack != cycles)
      model.fail($sformatf("%s: rsp_valid %0d cycles after the last ack, expected %0d",
                           what, seen - last_ack, cycles));
  endtask

  task automatic test_latency();
    int          tag;
    logic [17:0] txn;
    longint      when, seen;
    int          first_latency;
    start();
    model.exact_order = 1'b1;
    u_ack.auto_ack    = 1'b0;
    u_rsp.set_ready(100);

    // last ack alone, one request per response lane
    first_latency = -1;
    for (int lane = 0; lane < RSP_LANES; lane++) begin
      one_tag(5'(8 * lane + 1), (64'h1 << 5) | (64'h1 << 40), tag, txn);
      ack_at(tag, 5, ACK_OK, cycle + 3);
      wait_cycles(20);
      when = cycle + 3;
      ack_at(tag, 40, ACK_OK, when);
      wait_response(txn, seen);
      if (first_latency < 0) first_latency = int'(seen - when);
      if (seen - when != 8)
        model.fail($sformatf("last ack latency %0d cycles on response lane %0d", seen - when, lane));
      if (u_ack.last_credit[10] < when || u_ack.last_credit[10] > when + 4)
        model.fail($sformatf("credit for the ack in cycle %0d came in cycle %0d", when, u_ack.last_credit[10]));
      wait_cycles(20);
    end

    // two acks one and two cycles apart
    for (int gap = 1; gap <= 2; gap++) begin
      one_tag(5'd2, (64'h1 << 1) | (64'h1 << 9), tag, txn);
      when = cycle + 4;
      u_ack.push_ack(tag, 1, ACK_OK, when);
      ack_at(tag, 9, ACK_OK, when + gap);
      expect_latency(txn, when + gap, 8, $sformatf("acks %0d apart", gap));
      wait_cycles(20);
    end

    // two acks to one bank in the same cycle
    one_tag(5'd3, (64'h1 << 2) | (64'h1 << 14), tag, txn);
    when = cycle + 4;
    u_ack.push_ack(tag, 2, ACK_OK, when);
    ack_at(tag, 14, ACK_OK, when);
    expect_latency(txn, when, 9, "acks in one cycle");
    wait_cycles(20);

    // empty mask
    txn = u_req.push(1'b0, 5'd30, 64'h0);
    wait_grant(txn, tag);
    expect_latency(txn, u_req.last_handshake, 8, "empty mask");
    wait_cycles(20);

    round_robin_bound();
    round_robin_waits();

    finish_checks("latency");
    $display("FIGURE last_ack_latency_cycles %0d", first_latency);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: core reset in mid-traffic
  // ==========================================================================
  task automatic mixed_traffic();
    u_req.mask_kind       = u_req.MASK_RANDOM;
    u_req.fo_percent      = 20;
    u_req.replace_percent = 30;
    u_req.live_cap        = 256;
    u_ack.auto_ack        = 1'b1;
    u_ack.window          = 4;
    u_ack.status_mix      = u_ack.STATUS_MIXED;
    u_ack.send_percent    = 85;
    u_ack.junk_permill    = 20;
    u_ack.dup_percent     = 5;
    u_rsp.set_ready(75);
    u_req.generate_on     = 1'b1;
  endtask

  task automatic stop_traffic();
    u_req.generate_on  = 1'b0;
    u_ack.junk_permill = 0;
  endtask

  task automatic test_core_reset();
    logic [31:0] timeout_value;
    start();
    timeout_value = 32'h8000_4D0B;
    u_apb.write(REG_TIMEOUT, timeout_value);
    u_apb.write(REG_IRQ_ENABLE, 32'h0);
    mixed_traffic();
    wait_cycles(800);
    check_counters_live("before the core reset");

    schedule_core_reset(3, 400);
    wait (cycle >= core_reset_from);
    wait_pclk(5);
    for (int c = 0; c < NUM_COUNTERS; c++)
      u_apb.expect_read(REG_DROP_PARITY + 12'(4 * c), 32'h0, "counter in core reset");
    u_apb.expect_read(REG_FREE_TAGS, 32'h0, "FREE_TAGS in core reset");
    u_apb.expect_read(REG_STATUS, 32'h0, "STATUS in core reset");
    u_apb.expect_error(1'b1, REG_CMD, retire_word(0, 18'h1), "CMD in core reset");
    u_apb.expect_error(1'b1, REG_LOG_TAG, 32'h8000_0000, "log clear in core reset");
    if (cycle >= core_reset_until) model.fail("core reset ended before its APB checks");
    wait (cycle >= core_reset_until);
    wait_core_ready();
    u_apb.expect_read(REG_TIMEOUT, timeout_value, "TIMEOUT kept through the core reset");
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE kept through the core reset");
    u_apb.expect_read(REG_LOG_TAG, 32'h0, "LOG_TAG after the core reset");

    wait_cycles(1500);
    stop_traffic();
    finish_checks("after the core reset");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: APB reset in mid-traffic
  // ==========================================================================
  task automatic test_apb_reset();
    logic [31:0] value;
    bit          slverr;
    start();
    u_apb.write(REG_TIMEOUT, 32'h0000_320A);
    u_apb.write(REG_IRQ_ENABLE, 32'h0);
    mixed_traffic();
    wait_cycles(1200);

    // an access that starts in reset waits for the release
    schedule_apb_reset(2, 8);
    wait (pcycle >= apb_reset_from + 1);
    u_apb.access(1'b0, REG_ID, 32'h0, value, slverr);
    if (slverr || value[31:8] != 24'h4D43_01)
      model.fail($sformatf("ID read across the APB reset gave 0x%08h", value));
    u_apb.expect_read(REG_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT after the APB reset");
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the APB reset");
    u_apb.expect_read(REG_LOG_TAG, 32'h0, "LOG_TAG after the APB reset");
    wait_core_ready();

    // counters are kept in the core
    wait_cycles(1200);
    stop_traffic();
    finish_checks("after the APB reset");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: accesses in the first cycle after each reset
  // ==========================================================================
  task automatic first_cycle_accesses(string what);
    logic [17:0] txn;
    int          tag;
    longint      r;
    r = core_reset_until;
    wait (cycle >= core_reset_from + 1);
    @(posedge clk);
    txn = u_req.push(1'b0, 5'd12, (64'h1 << 3) | (64'h1 << 33) | (64'h1 << 62));
    u_ack.push_raw(0, 12'h001, 6'd1, ACK_OK, 1'b1, 0);
    u_ack.push_raw(1, 12'h001, 6'd9, ACK_OK, 1'b0, 0);
    wait (cycle >= r + 12);
    if (u_req.last_handshake != r + CORE_WAKE)
      model.fail($sformatf("%s: first handshake in cycle %0d, expected r+%0d = %0d", what, u_req.last_handshake,
                           CORE_WAKE, r + CORE_WAKE));
    if (u_ack.last_sent[0] != r + CORE_WAKE + 1 || u_ack.last_sent[1] != r + CORE_WAKE + 1)
      model.fail($sformatf("%s: first acks in cycles %0d and %0d, expected r+%0d = %0d",
                           what, u_ack.last_sent[0], u_ack.last_sent[1], CORE_WAKE + 1, r + CORE_WAKE + 1));
    wait_grant(txn, tag);
    u_ack.push_ack(tag, 3, ACK_OK, 0);
    u_ack.push_ack(tag, 33, ACK_OK, 0);
    u_ack.push_ack(tag, 62, ACK_OK, 0);
    wait_until_idle(2000, what);
  endtask

  task automatic test_reset_first_cycle();
    logic [31:0] value;
    bit          slverr;
    longint      p;

    // power-on release of both resets
    u_rsp.set_ready(100);
    u_ack.auto_ack = 1'b0;
    fork
      first_cycle_accesses("power-on reset");
      begin
        wait (pcycle + 1 >= apb_reset_until);
        u_apb.access(1'b0, REG_TIMEOUT, 32'h0, value, slverr);
        if (slverr || value != TIMEOUT_DEFAULT)
          model.fail($sformatf("first APB read after the APB reset: 0x%08h slverr %0d", value, slverr));
      end
    join
    start();
    model.exact_order = 1'b1;
    check_counters("after the power-on reset");

    // core reset alone
    u_ack.auto_ack = 1'b1;
    u_req.mask_kind = u_req.MASK_SMALL;
    u_req.live_cap  = 64;
    u_req.generate_on = 1'b1;
    wait_cycles(400);
    u_req.generate_on = 1'b0;
    u_ack.auto_ack = 1'b0;
    schedule_core_reset(2, 6);
    wait (cycle >= core_reset_from + 1);
    first_cycle_accesses("core reset");
    wait_core_ready();
    check_counters("after the core reset");

    // APB reset alone, access set up in its first cycle
    schedule_apb_reset(3, 5);
    p = apb_reset_until;
    wait (pcycle + 1 >= p);
    u_apb.access(1'b0, REG_IRQ_ENABLE, 32'h0, value, slverr);
    if (slverr || value != 32'h1)
      model.fail($sformatf("first APB read after the APB reset: 0x%08h slverr %0d", value, slverr));
    u_apb.write(REG_IRQ_ENABLE, 32'h0);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE write after the APB reset");

    u_ack.auto_ack = 1'b1;
    u_req.generate_on = 1'b1;
    wait_cycles(400);
    u_req.generate_on = 1'b0;
    finish_checks("reset_first_cycle");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: errors and counters
  // ==========================================================================
  task automatic test_errors();
    int          tag;
    logic [17:0] txn;
    longint      when;
    logic [31:0] value;
    bit          slverr;
    start();
    model.exact_order = 1'b1;
    u_ack.auto_ack    = 1'b0;
    u_rsp.set_ready(100);

    // drops in the crossbar leave the tag alone
    one_tag(5'd4, (64'h1 << 1) | (64'h1 << 6), tag, txn);
    ack_at(tag, 1, ACK_OK, cycle + 3);
    u_ack.push_raw(1, tag[11:0], 6'd6, ACK_OK, 1'b1, 0);
    u_ack.push_raw(0, tag[11:0], 6'd6, ACK_OK, 1'b0, 0);
    u_ack.push_raw(2, tag[11:0], 6'd6, ACK_ERROR, 1'b0, 0);
    if (model.num_banks < MAX_BANKS) begin
      u_ack.push_raw(1, {4'(model.num_banks), tag[7:0]}, 6'd6, ACK_OK, 1'b0, 0);
      u_ack.push_raw(3, {4'hF, tag[7:0]}, 6'd13, ACK_OK, 1'b0, 0);
    end else begin
      $display("errors: NUM_BANKS is 16, so no ack can name a missing bank");
    end
    wait_cycles(40);
    if (model.state[tag] != TAG_ALLOCATED) model.fail("dropped acks changed the model");
    if (model.expected.size() != 0) model.fail("dropped acks completed the model's tag");
    ack_at(tag, 6, ACK_OK, cycle + 3);
    wait_until_idle(500, "crossbar drops");

    // stale ack to a free tag
    wait_cycles(30);
    ack_at(tag, 1, ACK_OK, cycle + 3);
    wait_cycles(30);

    // duplicate one and two cycles behind the completing ack, same lane
    for (int gap = 1; gap <= 2; gap++) begin
      one_tag(5'd9, (64'h1 << 8) | (64'h1 << 13), tag, txn);
      ack_at(tag, 8, ACK_OK, cycle + 3);
      when = cycle + 10;
      u_ack.push_ack(tag, 13, ACK_OK, when);
      ack_at(tag, 13, ACK_OK, when + gap);
      wait_until_idle(500, "duplicate behind the last ack");
      wait_cycles(20);
    end

    // duplicate one and two cycles behind the completing ack, other lane
    for (int gap = 1; gap <= 2; gap++) begin
      one_tag(5'd10, (64'h1 << 8) | (64'h1 << 13), tag, txn);
      ack_at(tag, 8, ACK_OK, cycle + 3);
      when = cycle + 10;
      u_ack.push_ack(tag, 13, ACK_OK, when);
      ack_at(tag, 8, ACK_ERROR, when + gap);
      wait_until_idle(500, "duplicate on another lane");
      wait_cycles(20);
    end

    // duplicates while in use, OK and ERROR, then an OK completion
    one_tag(5'd11, (64'h1 << 8) | (64'h1 << 13) | (64'h1 << 20), tag, txn);
    ack_at(tag, 8, ACK_OK, cycle + 3);
    ack_at(tag, 8, ACK_OK, cycle + 10);
    ack_at(tag, 8, ACK_ERROR, cycle + 10);
    ack_at(tag, 13, ACK_OK, cycle + 10);
    ack_at(tag, 20, ACK_OK, cycle + 10);
    wait_until_idle(500, "duplicates in use");

    // ERROR ack one and two cycles ahead of the completing ack
    for (int gap = 1; gap <= 2; gap++) begin
      one_tag(5'd12, (64'h1 << 8) | (64'h1 << 13), tag, txn);
      when = cycle + 4;
      u_ack.push_ack(tag, 8, ACK_ERROR, when);
      ack_at(tag, 13, ACK_OK, when + gap);
      wait_until_idle(500, "ERROR ahead on another lane");
      one_tag(5'd13, (64'h1 << 8) | (64'h1 << 9), tag, txn);
      when = cycle + 4;
      u_ack.push_ack(tag, 8, ACK_ERROR, when);
      ack_at(tag, 9, ACK_OK, when + gap);
      wait_until_idle(500, "ERROR ahead on the same lane");
    end

    // status codes: 3 to 7 complete as ERROR, RETRY as OK
    for (int status = 1; status < 8; status++) begin
      one_tag(5'(status + 16), 64'h1 << (4 * status + 2), tag, txn);
      ack_at(tag, 4 * status + 2, 3'(status), cycle + 3);
    end
    one_tag(5'd24, 64'h0, tag, txn);
    wait_until_idle(800, "status codes");

    // bad parity on a live tag's own bit does not clear it
    one_tag(5'd25, 64'h1 << 50, tag, txn);
    u_ack.push_raw(12, tag[11:0], 6'd50, ACK_OK, 1'b1, 0);
    wait_cycles(40);
    ack_at(tag, 50, ACK_OK, cycle + 3);
    wait_until_idle(500, "bad parity on a live bit");
    check_counters("errors");

    // register access errors
    u_apb.expect_read(REG_ID, {24'h4D43_01, 8'(model.num_banks)}, "ID");
    u_apb.expect_read(REG_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT default");
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE default");
    u_apb.expect_read(REG_LOG_TAG, 32'h0, "LOG_TAG default");
    u_apb.expect_read(REG_LOG_TXN, 32'h0, "LOG_TXN default");
    u_apb.expect_read(REG_CMD, 32'h0, "CMD read");
    u_apb.expect_read(REG_STATUS, 32'h1, "STATUS when idle");
    for (int i = 0; i < 5; i++) begin
      logic [11:0] unmapped[5] = '{12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
      u_apb.expect_error(1'b0, unmapped[i], 32'h0, "unmapped read");
      u_apb.expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped write");
    end
    for (int a = 0; a < 14; a++) begin
      logic [11:0] addr = 12'(4 * a);
      if (addr == REG_TIMEOUT || addr == REG_IRQ_ENABLE || addr == REG_LOG_TAG || addr == REG_CMD) continue;
      u_apb.expect_error(1'b1, addr, 32'hFFFF_FFFF, "write to a read-only register");
    end
    u_apb.expect_error(1'b1, REG_CMD, 32'h0000_0001, "CMD op 0");
    u_apb.expect_error(1'b1, REG_CMD, 32'hC000_0001, "CMD op 3");
    u_apb.write(REG_LOG_TAG, 32'h7FFF_FFFF);
    u_apb.expect_read(REG_LOG_TAG, 32'h0, "LOG_TAG write without bit 31");
    u_apb.write(REG_TIMEOUT, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_TIMEOUT, 32'h8000_7F0F, "TIMEOUT reserved bits");
    u_apb.write(REG_TIMEOUT, 32'h8000_000C);
    u_apb.expect_read(REG_TIMEOUT, 32'h8000_010C, "TIMEOUT limit 0");
    u_apb.write(REG_TIMEOUT, TIMEOUT_DEFAULT);
    u_apb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reserved bits");
    u_apb.write(REG_IRQ_ENABLE, 32'h1);

    // a second command right behind the first is either refused or dropped
    u_apb.write(REG_CMD, retire_word(12'h0FE, 18'h3FFFF));
    model.count(CNT_CMD_DROPPED, 1'b1);
    u_apb.access(1'b1, REG_CMD, release_word(12'h0FD, 0), value, slverr);
    if (!slverr) model.count(CNT_CMD_DROPPED, 1'b1);
    wait_pclk(40);

    finish_checks("errors");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: timeout, log, retire and release
  // ==========================================================================
  // Polls STATUS until log_valid and returns the pin cycle of the read.
  task automatic wait_log(input longint limit, output longint seen, output bit found);
    logic [31:0] status;
    longint      deadline;
    deadline = cycle + limit;
    found    = 1'b0;
    while (!found && cycle < deadline) begin
      u_apb.read(REG_STATUS, status);
      found = status[2];
    end
    seen = cycle;
  endtask

  task automatic expect_irq(logic value, string what);
    wait_pclk(20);
    if (u_apb.irq_seen !== value) model.fail($sformatf("%s: apb_irq %b, expected %b", what, u_apb.irq_seen, value));
  endtask

  task automatic test_timeout();
    int          tag_k, tag_l, tag_m;
    logic [17:0] txn_k, txn_l, txn_m;
    longint      handshake_k, seen, bound;
    bit          found;
    int          timeouts_before;
    start();
    model.exact_order = 1'b1;
    u_ack.auto_ack    = 1'b0;
    u_rsp.set_ready(100);

    // limit 1 tick of 256 cycles
    u_apb.write(REG_TIMEOUT, 32'h8000_0100);
    wait_pclk(20);
    one_tag(5'd1, (64'h1 << 0) | (64'h1 << 1), tag_k, txn_k);
    handshake_k = u_req.last_handshake;
    ack_at(tag_k, 0, ACK_OK, cycle + 3);
    bound = 2 * 256 + 272 + 40 * clk_per_pclk;
    wait_log(bound + 200, seen, found);
    if (!found) model.fail("timeout: tag K was never logged");
    if (seen < handshake_k + 256)
      model.fail($sformatf("timeout: tag K logged in cycle %0d, handshake %0d", seen, handshake_k));
    if (seen > handshake_k + bound)
      model.fail($sformatf("timeout: tag K logged in cycle %0d, later than %0d", seen, handshake_k + bound));
    u_apb.expect_read(REG_LOG_TAG, {1'b1, 19'h0, 12'(tag_k)}, "log of tag K");
    u_apb.expect_read(REG_LOG_TXN, 32'(txn_k), "log txn of tag K");
    expect_irq(1'b1, "log of tag K");

    // retire with the wrong txn_id, then the right one
    command(retire_word(tag_k, txn_k ^ 18'h00100), "retire K, wrong txn_id");
    model.note_retire(tag_k, txn_k ^ 18'h00100);
    model.note_retire(tag_k, txn_k);
    command(retire_word(tag_k, txn_k), "retire K");
    command(retire_word(tag_k, txn_k), "retire K again");
    model.note_retire(tag_k, txn_k);
    clear_log();
    expect_irq(1'b0, "log cleared");

    // expiry with the timeout disabled is not logged
    u_apb.write(REG_TIMEOUT, 32'h0000_0100);
    one_tag(5'd17, (64'h1 << 2) | (64'h1 << 7) | (64'h1 << 12), tag_l, txn_l);
    ack_at(tag_l, 2, ACK_OK, cycle + 3);
    wait_cycles(3 * 256 + 300);
    u_apb.expect_read(REG_STATUS, 32'h1, "expired tag with the timeout disabled");
    u_apb.write(REG_IRQ_ENABLE, 32'h0);
    u_apb.write(REG_TIMEOUT, 32'h8000_0100);
    wait_log(272 + 40 * clk_per_pclk, seen, found);
    if (!found) model.fail("timeout: tag L not logged after the enable");
    u_apb.expect_read(REG_LOG_TAG, {1'b1, 19'h0, 12'(tag_l)}, "log of tag L");
    u_apb.expect_read(REG_LOG_TXN, 32'(txn_l), "log txn of tag L");
    expect_irq(1'b0, "IRQ_ENABLE 0");
    u_apb.write(REG_IRQ_ENABLE, 32'h1);
    expect_irq(1'b1, "IRQ_ENABLE 1");

    // a tag still in use after a log clear is logged again
    clear_log();
    wait_log(272 + 40 * clk_per_pclk, seen, found);
    if (!found) model.fail("timeout: tag L not logged again after the clear");
    u_apb.expect_read(REG_LOG_TAG, {1'b1, 19'h0, 12'(tag_l)}, "second log of tag L");
    model.note_retire(tag_l, txn_l);
    command(retire_word(tag_l, txn_l), "retire L");
    clear_log();
    wait_cycles(600);
    u_apb.expect_read(REG_STATUS, 32'h1, "no log after L was retired");

    // late ack frees K, releases free L
    ack_at(tag_k, 1, ACK_OK, cycle + 3);
    wait_cycles(20);
    command(release_word(tag_l, 7), "release L 7");
    model.note_release(tag_l, 7);
    command(release_word(tag_l, 7), "release L 7 again");
    model.note_release(tag_l, 7);
    check_free_tags("retired tag L");
    command(release_word(tag_l, 12), "release L 12");
    model.note_release(tag_l, 12);
    check_free_tags("released tag L");

    // commands on free tags are dropped
    command(release_word(tag_k, 1), "release of free K");
    model.note_release(tag_k, 1);
    command(retire_word(tag_k, txn_k), "retire of free K");
    model.note_retire(tag_k, txn_k);
    command(retire_word(tag_l, txn_l), "retire of free L");
    model.note_retire(tag_l, txn_l);
    if (model.num_banks < MAX_BANKS) begin
      command(retire_word({4'hF, 8'h00}, 18'h0), "retire in a missing bank");
      model.note_retire({4'hF, 8'h00}, 18'h0);
    end

    // completion racing a retire, at a spread of offsets
    timeouts_before = model.rsp_by_status[RSP_TIMEOUT];
    for (int offset = 0; offset < 24; offset += 3) begin
      one_tag(5'(offset % 32), (64'h1 << 3) | (64'h1 << 9), tag_m, txn_m);
      ack_at(tag_m, 3, ACK_OK, cycle + 3);
      wait_cycles(10);
      model.note_racing_retire(tag_m, txn_m);
      u_apb.write(REG_CMD, retire_word(tag_m, txn_m));
      u_ack.push_ack(tag_m, 9, ACK_OK, u_apb.last_done + offset);
      wait_until_idle(2000, "completion racing a retire");
      wait_not_busy("completion racing a retire");
    end
    $display("timeout: the retire won %0d of 8 races", model.rsp_by_status[RSP_TIMEOUT] - timeouts_before);

    finish_checks("timeout");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: one response lane held not-ready
  // ==========================================================================
  function automatic int held_in_bank(int bank, int lane);
    int n = 0;
    foreach (model.expected[txn])
      if (int'(model.expected[txn].tag[11:8]) == bank && int'(model.expected[txn].src_port[4:3]) == lane) n++;
    return n;
  endfunction

  task automatic test_rsp_stall();
    int          tag_x;
    logic [17:0] txn_x;
    logic [31:0] status;
    int          full_banks;
    int          most;
    start();
    u_ack.auto_ack = 1'b1;
    u_ack.window   = 2;
    u_req.mask_kind = u_req.MASK_SMALL;
    u_req.live_cap  = 96;
    u_rsp.set_ready(100);
    u_rsp.ready_percent[3] = 0;

    // lanes 0 to 2 drain while lane 3 holds a few responses per bank
    u_req.generate_on = 1'b1;
    while (u_req.handshakes < 100) @(posedge clk);
    u_req.generate_on = 1'b0;
    wait_cycles(400);
    most = 0;
    for (int b = 0; b < model.num_banks; b++) if (held_in_bank(b, 3) > most) most = held_in_bank(b, 3);
    $display("rsp_stall: at most %0d lane 3 responses in one bank", most);
    if (most <= 6) begin
      foreach (model.expected[txn])
        if (model.expected[txn].src_port[4:3] != 2'd3)
          model.fail($sformatf("response for txn 0x%05h on lane %0d held behind lane 3",
                               txn, model.expected[txn].src_port[4:3]));
    end

    // a tag to retire later, one of its acks held back
    u_ack.auto_ack = 1'b0;
    one_tag(5'd2, (64'h1 << 20) | (64'h1 << 44), tag_x, txn_x);
    u_ack.push_ack(tag_x, 20, ACK_OK, 0);
    wait_cycles(30);
    u_ack.auto_ack = 1'b1;

    // fill the banks with lane 3 responses
    u_req.src_lanes = 4'b1000;
    u_req.mask_kind = u_req.MASK_SINGLE;
    u_req.live_cap  = model.num_banks * 9;
    u_req.generate_on = 1'b1;
    wait_cycles(800);
    u_req.mask_kind = u_req.MASK_EMPTY;
    u_req.src_lanes = 4'b1001;
    u_req.live_cap  = model.num_banks * 9 + 40;
    wait_cycles(400);
    u_req.generate_on = 1'b0;
    wait_cycles(300);
    full_banks = 0;
    for (int b = 0; b < model.num_banks; b++) if (held_in_bank(b, 3) >= 7) full_banks++;
    $display("rsp_stall: %0d banks hold seven or more lane 3 responses", full_banks);
    if (held_in_bank(tag_x >> 8, 3) < 7)
      $display("rsp_stall: bank %0d of tag X holds only %0d", tag_x >> 8, held_in_bank(tag_x >> 8, 3));

    // a retire waits for room
    model.note_retire(tag_x, txn_x);
    u_apb.write(REG_CMD, retire_word(tag_x, txn_x));
    wait_pclk(40);
    u_apb.read(REG_STATUS, status);
    if (held_in_bank(tag_x >> 8, 3) >= 7 && !status[1])
      model.fail("retire to a full bank did not wait");
    if (status[1]) begin
      u_apb.expect_error(1'b1, REG_CMD, retire_word(tag_x, txn_x), "CMD while busy");
      u_apb.expect_error(1'b1, REG_LOG_TAG, 32'h8000_0000, "log clear while busy");
    end

    // release lane 3
    u_rsp.ready_percent[3] = 100;
    wait_until_idle(20000, "rsp_stall drain");
    u_ack.push_ack(tag_x, 44, ACK_OK, 0);
    u_req.src_lanes = 4'hF;
    finish_checks("rsp_stall");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: free tags in one bank only
  // ==========================================================================
  task automatic test_one_bank();
    int     bank;
    int     freed;
    int     total;
    longint previous;
    longint count_before;
    longint seen_count;
    start();
    total = model.num_banks * TAGS_PER_BANK;
    u_ack.auto_ack    = 1'b0;
    u_req.mask_kind   = u_req.MASK_SINGLE;
    u_req.live_cap    = total;
    u_req.generate_on = 1'b1;
    while (model.live_tags != total && cycle < 20000) @(posedge clk);
    wait_cycles(100);
    u_req.generate_on = 1'b0;
    if (model.live_tags != total) model.fail("one_bank: the tags did not all fill");
    check_free_tags("all tags in use");

    // free twelve tags of the far bank
    bank  = model.num_banks - 1;
    freed = 0;
    for (int index = 0; index < TAGS_PER_BANK && freed < 12; index++) begin
      int tag = bank * TAGS_PER_BANK + index;
      for (int d = 0; d < DESTS; d++)
        if (model.pending[tag][d]) u_ack.push_ack(tag, d, ACK_OK, 0);
      freed++;
    end
    wait_until_idle(2000, "one_bank freeing");
    wait_cycles(50);
    check_free_tags("twelve tags free in one bank");

    // one handshake every fourth cycle
    count_before = u_req.handshakes;
    seen_count   = count_before;
    previous     = -1;
    u_req.live_cap    = total + 8;
    u_req.generate_on = 1'b1;
    while (u_req.handshakes < count_before + 12 && cycle < 30000) begin
      @(posedge clk);
      if (u_req.handshakes != seen_count) begin
        seen_count = u_req.handshakes;
        if (previous >= 0 && u_req.last_handshake - previous != 4)
          model.fail($sformatf("one_bank: handshakes in cycles %0d and %0d", previous, u_req.last_handshake));
        previous = u_req.last_handshake;
      end
    end
    wait_cycles(100);
    if (u_req.handshakes != count_before + 12)
      model.fail($sformatf("one_bank: %0d handshakes for 12 free tags", u_req.handshakes - count_before));
    for (int b = 0; b < model.num_banks; b++)
      if (b != bank && model.free_view[b] != 0) model.fail($sformatf("one_bank: bank %0d got a tag back", b));

    // free everything, the waiting request included
    u_ack.auto_ack    = 1'b1;
    u_req.live_cap    = 0;
    for (int tag = 0; tag < total; tag++)
      for (int d = 0; d < DESTS; d++)
        if (model.state[tag] != TAG_FREE && model.pending[tag][d]) u_ack.push_ack(tag, d, ACK_OK, 0);
    finish_checks("one_bank");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: counterexample cases of the protocol models
  // ==========================================================================
  // The request takes the only free tag, so the model holds it in use
  // from the handshake on and acks can follow the handshake before the grant.
  task automatic planned_request(input int tag, input logic [4:0] src, input logic [63:0] mask,
                                 output logic [17:0] txn);
    request_t request;
    request = u_req.make_directed(1'b0, src, mask);
    txn     = request.txn_id;
    model.preallocate(tag, request, cycle);
    u_req.directed.push_back(request);
  endtask

  task automatic fill_all_tags();
    int total;
    total = model.num_banks * TAGS_PER_BANK;
    u_ack.auto_ack    = 1'b0;
    u_req.mask_kind   = u_req.MASK_SINGLE;
    u_req.live_cap    = total;
    u_req.generate_on = 1'b1;
    while (model.live_tags != total && cycle < 20000) @(posedge clk);
    u_req.generate_on = 1'b0;
    wait_cycles(50);
    if (model.live_tags != total) model.fail("the tags did not all fill");
  endtask

  task automatic free_all_tags();
    for (int tag = 0; tag < model.num_banks * TAGS_PER_BANK; tag++)
      for (int d = 0; d < DESTS; d++)
        if (model.state[tag] != TAG_FREE && model.pending[tag][d]) u_ack.push_ack(tag, d, ACK_OK, 0);
  endtask

  task automatic test_models();
    int          tag;
    int          other;
    logic [17:0] txn, txn_a, txn_f;
    longint      when;
    longint      handshakes_before;
    start();
    model.exact_order = 1'b1;
    u_rsp.set_ready(100);

    // one free tag in the whole block
    fill_all_tags();
    tag = (model.num_banks / 2) * TAGS_PER_BANK + 17;
    for (int d = 0; d < DESTS; d++) if (model.pending[tag][d]) u_ack.push_ack(tag, d, ACK_OK, 0);
    wait_until_idle(2000, "one free tag");
    check_free_tags("one free tag");

    // ack one and two cycles behind the allocation
    planned_request(tag, 5'd3, 64'h3, txn);
    u_ack.push_after(tag, 0, ACK_ERROR, txn, 1);
    u_ack.push_after(tag, 1, ACK_OK, txn, 2);
    wait_grant(txn, other);
    wait_until_idle(500, "ack behind the allocation");
    planned_request(tag, 5'd4, 64'h3, txn);
    u_ack.push_after(tag, 1, ACK_OK, txn, 2);
    u_ack.push_after(tag, 0, ACK_ERROR, txn, 4);
    wait_grant(txn, other);
    wait_until_idle(500, "ack two cycles behind the allocation");
    check_free_tags("after the acks behind the allocation");

    // repeated ERROR ack after the completion
    planned_request(tag, 5'd5, 64'h2, txn);
    wait_grant(txn, other);
    when = cycle + 4;
    u_ack.push_ack(tag, 1, ACK_ERROR, when);
    u_ack.push_ack(tag, 1, ACK_ERROR, when + 1);
    u_ack.push_ack(tag, 1, ACK_ERROR, when + 10);
    wait_until_idle(500, "repeated ack");
    wait_cycles(20);

    // retire checks txn_id, release of a dead port
    planned_request(tag, 5'd6, 64'h0, txn_a);
    wait_grant(txn_a, other);
    wait_until_idle(500, "empty mask on the free tag");
    planned_request(tag, 5'd7, 64'h1, txn);
    wait_grant(txn, other);
    command(retire_word(tag, txn_a), "retire with the earlier txn_id");
    model.note_retire(tag, txn_a);
    model.note_retire(tag, txn);
    command(retire_word(tag, txn), "retire");
    wait_until_idle(500, "retire");
    command(release_word(tag, 0), "release of the dead port");
    model.note_release(tag, 0);
    check_free_tags("released tag");
    planned_request(tag, 5'd8, 64'h40, txn);
    wait_grant(txn, other);
    u_ack.push_ack(tag, 6, ACK_OK, 0);
    wait_until_idle(500, "request after the release");

    // a retired tag stays out of the pool until its late ack
    planned_request(tag, 5'd9, 64'h2, txn);
    wait_grant(txn, other);
    model.note_retire(tag, txn);
    command(retire_word(tag, txn), "retire holds the tag");
    wait_until_idle(500, "retire holds the tag");
    handshakes_before = u_req.handshakes;
    txn_f = u_req.push(1'b0, 5'd10, 64'h4);
    wait_cycles(100);
    if (u_req.handshakes != handshakes_before) model.fail("a request was taken while the only tag was retired");
    check_free_tags("retired tag out of the pool");
    u_ack.push_ack(tag, 1, ACK_OK, 0);
    wait_grant(txn_f, other);
    if (other != tag) model.fail($sformatf("request after the late ack got tag 0x%03h, expected 0x%03h", other, tag));
    u_ack.push_ack(tag, 2, ACK_OK, 0);
    wait_until_idle(500, "late ack frees the retired tag");

    free_all_tags();
    finish_checks("models");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: random traffic of every kind
  // ==========================================================================
  task automatic random_apb();
    logic [31:0] value;
    bit          slverr;
    int          last_count[NUM_COUNTERS];
    mca_random   rng;
    rng = new(seed * 17 + 9);
    for (int c = 0; c < NUM_COUNTERS; c++) last_count[c] = 0;
    while (random_running) begin
      case (rng.below(8))
        0: u_apb.expect_read(REG_ID, {24'h4D43_01, 8'(model.num_banks)}, "ID");
        1: u_apb.expect_read(REG_TIMEOUT, u_apb.timeout_reg, "TIMEOUT");
        2: begin
          // enabled only with a limit far beyond the run
          value = {1'(rng.below(2)), 16'h0, 7'(100 + rng.below(28)), 4'h0, 4'(4 + rng.below(9))};
          u_apb.write(REG_TIMEOUT, value);
        end
        3: begin
          u_apb.write(REG_IRQ_ENABLE, 32'(rng.below(2)));
          u_apb.expect_read(REG_IRQ_ENABLE, 32'(u_apb.irq_enable), "IRQ_ENABLE");
        end
        4: begin
          int c = int'(rng.below(NUM_COUNTERS));
          u_apb.read(REG_DROP_PARITY + 12'(4 * c), value);
          if (int'(value) < last_count[c] || int'(value) > model.count_max[c])
            model.fail($sformatf("counter %0d reads %0d, last %0d, most %0d", c, value, last_count[c],
                                 model.count_max[c]));
          last_count[c] = int'(value);
        end
        5: begin
          u_apb.read(REG_FREE_TAGS, value);
          if (value > model.num_banks * TAGS_PER_BANK) model.fail($sformatf("FREE_TAGS reads %0d", value));
        end
        6: begin
          // a txn_id that no request carries
          u_apb.access(1'b1, REG_CMD, retire_word(int'(rng.below(model.num_banks * 256)),
                       {1'b1, 17'(rng.next())}), value, slverr);
          if (!slverr) model.count(CNT_CMD_DROPPED, 1'b1);
        end
        default: begin
          u_apb.access(1'b1, REG_CMD, release_word(int'(rng.below(model.num_banks * 256)),
                       int'(rng.below(64))), value, slverr);
          if (!slverr) model.count(CNT_CMD_DROPPED, 1'b1);
        end
      endcase
    end
  endtask

  bit random_running = 1'b0;

  task automatic test_random();
    start();
    mixed_traffic();
    random_running = 1'b1;
    fork
      random_apb();
      begin
        wait_cycles(2500);
        u_rsp.ready_percent[1] = 0;
        wait_cycles(400);
        u_rsp.ready_percent[1] = 75;
        u_req.empty_percent    = 10;
        wait_cycles(2500);
        stop_traffic();
        wait_until_idle(20000, "random traffic");
        random_running = 1'b0;
      end
    join

    // stale acks while nothing is in flight
    model.exact_order = 1'b1;
    u_ack.window = 1;
    for (int l = 0; l < ACK_LANES; l++) begin
      int tag = int'(u_ack.rng.below(model.num_banks * 256));
      if (model.state[tag] == TAG_FREE) u_ack.push_ack(tag, 4 * l + int'(u_ack.rng.below(4)), ACK_OK, cycle + 2 + l);
    end
    wait_cycles(100);
    u_apb.write(REG_TIMEOUT, TIMEOUT_DEFAULT);
    finish_checks("random");
    $display("random: %0d requests (%0d replaced), %0d acks (%0d junk, %0d duplicates), %0d responses",
             u_req.handshakes, u_req.replaced, u_ack.acks_sent, u_ack.junk_sent, u_ack.dups_sent, model.responses);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Test: every tag in use, errors on every lane and bank
  // ==========================================================================
  int        grants_of_tag[MAX_TAGS];
  mca_random fill_rng;

  always @(posedge clk)
    if (!core_ignore && grant_valid) grants_of_tag[int'(grant_tag[11:0])]++;

  function automatic logic [2:0] fill_status(int error_percent);
    if (fill_rng.chance(error_percent)) return fill_rng.chance(50) ? ACK_ERROR : 3'(3 + fill_rng.below(5));
    return fill_rng.chance(20) ? ACK_RETRY : ACK_OK;
  endfunction

  // Queues the pending acks of the tags in use in a random order. With
  // hold_last set, one ack of each tag stays back, so no tag completes.
  task automatic shuffle_acks(bit hold_last, int error_percent, int only_bank = -1, int tag_percent = 100,
                             int index_limit = TAGS_PER_BANK);
    int tags[$];
    int dests[$];
    int own[$];
    for (int tag = 0; tag < model.num_banks * TAGS_PER_BANK; tag++) begin
      if (model.state[tag] == TAG_FREE) continue;
      if (only_bank >= 0 && (tag >> 8) != only_bank) continue;
      if ((tag % TAGS_PER_BANK) >= index_limit) continue;
      if (!fill_rng.chance(tag_percent)) continue;
      own.delete();
      for (int d = 0; d < DESTS; d++) if (model.pending[tag][d]) own.push_back(d);
      own.shuffle();
      for (int k = int'(hold_last); k < own.size(); k++) begin
        tags.push_back(tag);
        dests.push_back(own[k]);
      end
    end
    for (int i = tags.size() - 1; i > 0; i--) begin
      int j = int'(fill_rng.below(i + 1));
      int swap_tag  = tags[i];
      int swap_dest = dests[i];
      tags[i]  = tags[j];
      dests[i] = dests[j];
      tags[j]  = swap_tag;
      dests[j] = swap_dest;
    end
    for (int i = 0; i < tags.size(); i++) u_ack.push_ack(tags[i], dests[i], fill_status(error_percent), 0);
  endtask

  task automatic wait_acks_sent(int limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (!u_ack.queues_empty() && cycle < deadline) @(posedge clk);
    if (!u_ack.queues_empty()) model.fail($sformatf("%s: acks still queued", what));
    wait_cycles(40);
  endtask

  // a tag in use whose only pending destination is on the given lane
  function automatic int tag_on_lane(int lane, output int dest);
    int start_tag;
    int total;
    total     = model.num_banks * TAGS_PER_BANK;
    start_tag = int'(fill_rng.below(total));
    for (int i = 0; i < total; i++) begin
      int tag = (start_tag + i) % total;
      if (model.state[tag] == TAG_FREE) continue;
      for (int k = 0; k < 4; k++)
        if (model.pending[tag][4 * lane + k]) begin
          dest = 4 * lane + k;
          return tag;
        end
    end
    dest = -1;
    return -1;
  endfunction

  task automatic hold_full(string what);
    bit rose;
    rose = 1'b0;
    repeat (200) begin
      @(posedge clk);
      if (req_ready) rose = 1'b1;
    end
    if (rose) model.fail($sformatf("%s: req_ready high with every tag in use", what));
    if (!req_valid) model.fail($sformatf("%s: no request waiting", what));
    check_free_tags(what);
  endtask

  // Bad parity, a wrong destination and a missing bank on every lane, each
  // naming the last pending bit of a live tag, so a lost drop completes it.
  task automatic lane_errors();
    int     tag, dest, other_tag, other_dest, other_lane;
    longint when;
    when = cycle + 4;
    for (int lane = 0; lane < ACK_LANES; lane++) begin
      tag        = tag_on_lane(lane, dest);
      other_lane = (lane + 1 + int'(fill_rng.below(ACK_LANES - 1))) % ACK_LANES;
      other_tag  = tag_on_lane(other_lane, other_dest);
      if (tag < 0 || other_tag < 0) begin
        model.fail($sformatf("no live tag pending on lane %0d or %0d", lane, other_lane));
        continue;
      end
      u_ack.push_raw(lane, tag[11:0], 6'(dest), fill_status(50), 1'b1, when);
      u_ack.push_raw(lane, other_tag[11:0], 6'(other_dest), fill_status(50), 1'b0, when + 12);
      if (model.num_banks < MAX_BANKS)
        u_ack.push_raw(lane, {4'(model.num_banks + int'(fill_rng.below(MAX_BANKS - model.num_banks))), tag[7:0]},
                       6'(dest), fill_status(50), 1'b0, when + 24);
      when += 2;
    end
    wait_acks_sent(2000, "lane errors");
    wait_cycles(40);
    if (model.expected.size() != 0) model.fail("lane errors: dropped acks completed a tag");
  endtask

  // stale acks of every bank on every lane, spaced so that each is alone
  task automatic stale_everywhere();
    longint when;
    when = cycle + 4;
    for (int bank = 0; bank < model.num_banks; bank++)
      for (int lane = 0; lane < ACK_LANES; lane++) begin
        int tag = bank * TAGS_PER_BANK + int'(fill_rng.below(TAGS_PER_BANK));
        if (model.state[tag] == TAG_FREE)
          u_ack.push_ack(tag, 4 * lane + int'(fill_rng.below(4)), fill_status(30), when + 8 * bank);
      end
    wait_acks_sent(3000, "stale acks");
  endtask

  // STATUS, counters, log and free count all read 0 while the core is in reset
  task automatic expect_core_state_clear(string what, bit core_ready_allowed);
    logic [31:0] value;
    logic [11:0] addresses[10] = '{REG_STATUS, REG_LOG_TAG, REG_LOG_TXN, REG_FREE_TAGS,
                                   REG_DROP_PARITY, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034};
    for (int i = 0; i < 10; i++) begin
      u_apb.read(addresses[i], value);
      if (addresses[i] == REG_STATUS && core_ready_allowed) value[0] = 1'b0;
      if (addresses[i] == REG_FREE_TAGS && core_ready_allowed) continue;
      if (value != 32'h0)
        model.fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0", what, value, addresses[i]));
    end
  endtask

  task automatic long_core_reset();
    int          tag;
    logic [17:0] txn;
    longint      seen, fall, limit;
    bit          found;
    logic [31:0] status;

    // a logged tag and counters that are not zero
    u_apb.write(REG_TIMEOUT, 32'h8000_0100);
    wait_pclk(20);
    one_tag(5'd21, (64'h1 << 5) | (64'h1 << 60), tag, txn);
    u_ack.push_raw(1, tag[11:0], 6'd5, ACK_OK, 1'b1, 0);
    u_ack.push_raw(3, tag[11:0], 6'd60, ACK_ERROR, 1'b0, 0);
    if (model.num_banks < MAX_BANKS) u_ack.push_raw(15, {4'hF, tag[7:0]}, 6'd60, ACK_OK, 1'b0, 0);
    limit = u_req.last_handshake;
    wait_log(limit + 2 * 256 + 272 + 40 * clk_per_pclk - cycle, seen, found);
    if (!found) model.fail("core reset: tag was not logged within the bound");
    $display("fill: tag 0x%03h logged %0d cycles after its handshake", tag, seen - limit);
    u_apb.expect_read(REG_LOG_TAG, {1'b1, 19'h0, 12'(tag)}, "log before the core reset");
    check_counters("before the long core reset");

    // A command still crossing to the core when the reset falls is aborted,
    // so cmd_busy must clear in the reset.
    u_apb.write(REG_CMD, release_word(12'h0C8, 3));
    schedule_core_reset(1, 150 * clk_per_pclk);

    // reads from 4 pclk cycles after the fall to the release
    wait (cycle >= core_reset_from);
    fall = pcycle;
    wait (pcycle >= fall + 3);
    while (cycle + 40 * clk_per_pclk < core_reset_until) expect_core_state_clear("in the core reset", 1'b0);
    wait (cycle >= core_reset_until);

    // right after the release, until core_ready
    limit = pcycle + 32;
    do begin
      u_apb.read(REG_STATUS, status);
      if (status[2:1] != 2'b00) model.fail($sformatf("STATUS reads 0x%08h right after the core reset", status));
      expect_core_state_clear("right after the core reset", 1'b1);
    end while (!status[0] && pcycle < limit);
    wait_core_ready();
    expect_core_state_clear("after core_ready", 1'b1);
    u_apb.expect_read(REG_TIMEOUT, 32'h8000_0100, "TIMEOUT kept through the core reset");
    u_apb.write(REG_TIMEOUT, TIMEOUT_DEFAULT);
    check_counters("after the long core reset");
    check_free_tags("after the long core reset");
  endtask

  // A tag left in use after the traffic is logged within the bound of the
  // Korhogo-MCA interface, section 8, as at the start of the run. The drain
  // before it turns automatic acks on, and they would complete the tag, so
  // they are turned off here.
  task automatic log_after_traffic();
    int          tag;
    logic [17:0] txn;
    longint      handshake, seen, bound;
    bit          found;

    u_ack.auto_ack = 1'b0;
    u_apb.write(REG_TIMEOUT, 32'h8000_0100);
    wait_pclk(20);
    one_tag(5'd22, (64'h1 << 6) | (64'h1 << 61), tag, txn);
    handshake = u_req.last_handshake;

    // two ticks to pass the limit, 272 cycles to the log, one snapshot
    bound = 2 * 256 + 272 + 40 * clk_per_pclk;
    wait_log(bound + 200, seen, found);
    if (!found)
      model.fail("after the traffic: tag was never logged");
    else if (seen > handshake + bound)
      model.fail($sformatf("after the traffic: tag logged %0d cycles after its handshake, bound %0d",
                           seen - handshake, bound));
    else
      $display("fill: tag 0x%03h logged %0d cycles after its handshake, after the traffic", tag, seen - handshake);
    u_apb.expect_read(REG_LOG_TAG, {1'b1, 19'h0, 12'(tag)}, "log after the traffic");
    u_apb.expect_read(REG_LOG_TXN, 32'(txn), "log txn after the traffic");

    // retire, clear, then late acks free it without a response
    model.note_retire(tag, txn);
    command(retire_word(tag, txn), "retire after the traffic");
    clear_log();
    u_apb.write(REG_TIMEOUT, TIMEOUT_DEFAULT);
    u_ack.push_ack(tag, 6, ACK_OK, 0);
    u_ack.push_ack(tag, 61, ACK_OK, 0);
    wait_acks_sent(2000, "late acks after the traffic");
  endtask

  task automatic test_fill();
    int total;
    int reused;
    start();
    fill_rng = new(seed * 19 + 7);
    total = model.num_banks * TAGS_PER_BANK;
    for (int t = 0; t < MAX_TAGS; t++) grants_of_tag[t] = 0;
    u_rsp.set_ready(90);
    u_ack.auto_ack    = 1'b0;
    u_ack.window      = 4;
    u_req.mask_kind   = u_req.MASK_SMALL;
    u_req.fo_percent  = 10;

    // counters off zero and a logged tag through a long core reset
    long_core_reset();

    // every tag in use, one more request waiting
    u_req.live_cap    = total + 1;
    u_req.generate_on = 1'b1;
    while (model.live_tags != total && cycle < 30000) @(posedge clk);
    if (model.live_tags != total) model.fail("fill: the tags did not all fill");
    hold_full("first fill");

    // all acks but one per tag, errors on every lane
    shuffle_acks(1'b1, 30);
    wait_acks_sent(20000, "first acks");
    if (model.expected.size() != 0) model.fail("fill: a tag completed with an ack held back");
    lane_errors();

    // last acks in a random order, each freed tag granted again at once
    shuffle_acks(1'b0, 30);
    while ((model.live_tags != total || !u_ack.queues_empty() || model.expected.size() != 0) &&
           cycle < 60000) @(posedge clk);
    if (model.live_tags != total) model.fail("fill: the tags did not all fill again");
    hold_full("second fill");
    reused = 0;
    for (int t = 0; t < total; t++) if (grants_of_tag[t] >= 2) reused++;
    if (reused != total) model.fail($sformatf("fill: only %0d of %0d tags granted twice", reused, total));
    $display("fill: %0d tags granted twice, %0d grants", reused, model.grants);

    // Each bank in turn frees a random third, then all of its tags, then
    // half of its lower rows while the others stay full, so that it alone
    // refills from scattered rows, from empty rows and from wrapped rows.
    for (int bank = 0; bank < model.num_banks; bank++)
      for (int pass = 0; pass < 3; pass++) begin
        shuffle_acks(1'b0, 30, bank, (pass == 0) ? 33 : (pass == 1) ? 100 : 50,
                     (pass == 2) ? TAGS_PER_BANK / 2 : TAGS_PER_BANK);
        while ((model.live_tags != total || !u_ack.queues_empty() || model.expected.size() != 0) &&
               cycle < 90000) @(posedge clk);
        if (model.live_tags != total) model.fail($sformatf("fill: bank %0d did not fill again", bank));
      end
    hold_full("bank by bank");

    // second use: errors held in the tag state, then a random drain
    u_req.generate_on = 1'b0;
    shuffle_acks(1'b1, 40);
    wait_acks_sent(20000, "second acks");
    lane_errors();
    u_ack.auto_ack = 1'b1;
    shuffle_acks(1'b0, 20);
    wait_until_idle(20000, "fill drain");
    if (model.live_tags != 0) model.fail($sformatf("fill: %0d tags still in use", model.live_tags));
    wait_cycles(100);
    stale_everywhere();
    log_after_traffic();
    finish_checks("fill");
    $display("fill: %0d responses, %0d OK, %0d ERROR", model.responses, model.rsp_by_status[RSP_OK],
             model.rsp_by_status[RSP_ERROR]);

    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":          begin watchdog = 60000;  test_workload();          end
      "latency":           begin watchdog = 40000;  test_latency();           end
      "core_reset":        begin watchdog = 60000;  test_core_reset();        end
      "apb_reset":         begin watchdog = 60000;  test_apb_reset();         end
      "reset_first_cycle": begin watchdog = 40000;  test_reset_first_cycle(); end
      "errors":            begin watchdog = 40000;  test_errors();            end
      "timeout":           begin watchdog = 60000;  test_timeout();           end
      "rsp_stall":         begin watchdog = 60000;  test_rsp_stall();         end
      "one_bank":          begin watchdog = 60000;  test_one_bank();          end
      "random":            begin watchdog = 80000;  test_random();            end
      "models":            begin watchdog = 40000;  test_models();            end
      "fill":              begin watchdog = 100000;  test_fill();              end
      default:             model.fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d grants, %0d responses, %0d acks, %0d errors",
             test_name, model.grants, model.responses, model.acks, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else                   $display("BENCH FAIL");
    $finish;
  end

endmodule
