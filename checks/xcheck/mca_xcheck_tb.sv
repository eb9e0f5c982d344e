// ============================================================================
// mca_xcheck_tb.sv : four-state reset check of control outputs
// ============================================================================
`timescale 1ns/1ps

module mca_xcheck_tb;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  localparam real CLK_PERIOD  = 0.8;
  localparam real PCLK_PERIOD = 5.0;

  logic   clk  = 1'b0;
  logic   pclk = 1'b0;
  longint cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // The clocks are unrelated, so pclk starts off the clk grid
  initial begin
    #(1.3);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design
  // ==========================================================================
  // Every input is driven on the falling edge of its clock and holds a known
  // idle value whenever the testbench has nothing to send.
  logic         rst_n      = 1'b0;
  logic         presetn    = 1'b0;
  logic [15:0]  ack_valid  = '0;
  logic [351:0] ack_data   = '0;
  logic         req_valid  = 1'b0;
  logic [87:0]  req_data   = '0;
  logic [3:0]   rsp_ready  = 4'hF;
  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = 1'b0;
  logic [11:0]  apb_addr   = '0;
  logic [31:0]  apb_wdata  = '0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;

  logic [15:0]  ack_credit;
  logic         req_ready;
  logic         grant_valid;
  logic [15:0]  grant_tag;
  logic [3:0]   rsp_valid;
  logic [191:0] rsp_data;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         apb_irq;
  logic [15:0]  scan_out;

  mca dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .ack_valid   (ack_valid),
    .ack_data    (ack_data),
    .ack_credit  (ack_credit),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .grant_valid (grant_valid),
    .grant_tag   (grant_tag),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_ready   (rsp_ready),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Unknown-value check
  // ==========================================================================
  localparam int PRINT_LIMIT = 20;

  int  unknowns    = 0;
  int  failures    = 0;
  int  core_edges  = 0;
  int  apb_edges   = 0;
  bit  armed       = 1'b0;

  // Armed once both resets have been seen by three edges of their clocks
  always @(posedge clk) begin
    if (!rst_n) core_edges <= core_edges + 1;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_edges <= apb_edges + 1;
  end

  always @(core_edges or apb_edges) begin
    if (core_edges >= 3 && apb_edges >= 3) armed = 1'b1;
  end

  // The design's own assertions are held off until then too, because a
  // disable iff on a registered reset reads x at the first edge.
  initial begin
    $assertoff(0, dut);
    wait (armed);
    $asserton(0, dut);
  end

  function automatic void expect_known(string clock_name, string name, bit unknown, string value);
    if (!unknown) return;
    unknowns++;
    if (unknowns <= PRINT_LIMIT) begin
      $display("xcheck: %0.1f ns, %s falling edge: %s unknown (%s)", $realtime, clock_name, name, value);
    end
  endfunction

  `define XCHECK_KNOWN(clock_name, signal) \
    expect_known(clock_name, `"signal`", $isunknown(signal), $sformatf("%b", signal))

  // Outputs are registered, so one sample after each rising edge sees every
  // value that they take.
  task automatic check_outputs(string clock_name);
    `XCHECK_KNOWN(clock_name, req_ready);
    `XCHECK_KNOWN(clock_name, grant_valid);
    `XCHECK_KNOWN(clock_name, ack_credit);
    `XCHECK_KNOWN(clock_name, rsp_valid);
    `XCHECK_KNOWN(clock_name, apb_ready);
    `XCHECK_KNOWN(clock_name, apb_slverr);
    `XCHECK_KNOWN(clock_name, apb_irq);
    `XCHECK_KNOWN(clock_name, scan_out);
    if (grant_valid === 1'b1) begin
      `XCHECK_KNOWN(clock_name, grant_tag);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (rsp_valid[lane] === 1'b1) begin
        expect_known(clock_name, $sformatf("rsp_data lane %0d", lane), $isunknown(rsp_data[48*lane +: 48]),
                     $sformatf("%h", rsp_data[48*lane +: 48]));
      end
    end
    if (apb_ready === 1'b1) begin
      `XCHECK_KNOWN(clock_name, apb_rdata);
    end
  endtask

  `undef XCHECK_KNOWN

  always @(negedge clk) begin
    if (armed) check_outputs("clk");
  end

  always @(negedge pclk) begin
    if (armed) check_outputs("pclk");
  end

  function automatic void fail(string message);
    failures++;
    $display("xcheck: %0.1f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Requests and grants
  // ==========================================================================
  typedef struct {
    logic [17:0] txn_id;
    logic [63:0] mask;
    int          withheld;
  } request_t;

  request_t granted_next[$];
  int       responses[int];
  int       timeout_responses = 0;
  int       requests_sent     = 0;
  logic [11:0] withheld_tag;
  int          withheld_destination = -1;

  task automatic send_request(logic flush_ordered, logic [17:0] txn_id, logic [4:0] src_port,
                              logic [63:0] mask, int withheld);
    request_t request;
    int       waited;

    @(negedge clk);
    req_valid = 1'b1;
    req_data  = {flush_ordered, txn_id, src_port, mask};
    waited    = 0;
    while (req_ready !== 1'b1) begin
      waited++;
      if (waited > 500) begin
        fail($sformatf("request %0d not taken", txn_id));
        break;
      end
      @(negedge clk);
    end
    request.txn_id   = txn_id;
    request.mask     = mask;
    request.withheld = withheld;
    granted_next.push_back(request);
    requests_sent++;
    @(negedge clk);
    req_valid = 1'b0;
    req_data  = '0;
  endtask

  // ==========================================================================
  // Ack lanes
  // ==========================================================================
  // The sender starts with no credit after each core reset
  logic [21:0] lane_queue[16][$];
  int          credits[16];

  function automatic logic [21:0] ack_word(logic [11:0] tag, int destination);
    logic [20:0] body;
    body = {3'd0, 6'(destination), tag};
    return {^body, body};
  endfunction

  always @(negedge clk) begin
    if (grant_valid === 1'b1) begin
      request_t request;
      if (granted_next.size() == 0) begin
        fail("grant without a request");
      end else begin
        request = granted_next.pop_front();
        for (int destination = 0; destination < 64; destination++) begin
          if (request.mask[destination]) begin
            if (destination == request.withheld) begin
              withheld_tag         = grant_tag[11:0];
              withheld_destination = destination;
            end else begin
              lane_queue[destination / 4].push_back(ack_word(grant_tag[11:0], destination));
            end
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      if (!rst_n) begin
        credits[lane] = 0;
      end else if (ack_credit[lane] === 1'b1) begin
        credits[lane]++;
      end
      ack_valid[lane]            = 1'b0;
      ack_data[22*lane +: 22]    = '0;
      if (rst_n && credits[lane] > 0 && lane_queue[lane].size() > 0) begin
        ack_valid[lane]          = 1'b1;
        ack_data[22*lane +: 22]  = lane_queue[lane].pop_front();
        credits[lane]--;
      end
    end
  end

  task automatic send_withheld_ack();
    lane_queue[withheld_destination / 4].push_back(ack_word(withheld_tag, withheld_destination));
  endtask

  // ==========================================================================
  // Responses
  // ==========================================================================
  bit stall_lane0 = 1'b0;

  always @(negedge clk) begin
    rsp_ready = (stall_lane0 && (cycle % 3 == 0)) ? 4'b1110 : 4'b1111;
    for (int lane = 0; lane < 4; lane++) begin
      if (rsp_valid[lane] === 1'b1 && rsp_ready[lane]) begin
        logic [47:0] word;
        int          txn_id;
        word   = rsp_data[48*lane +: 48];
        txn_id = int'(word[22:5]);
        if (responses.exists(txn_id)) responses[txn_id]++;
        else responses[txn_id] = 1;
        if (word[36:35] == 2'd2) timeout_responses++;
      end
    end
  end

  function automatic int responses_seen();
    return responses.num();
  endfunction

  task automatic wait_responses(int count, int limit, string what);
    int waited = 0;
    while (responses_seen() < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d responses", what, responses_seen(), count));
        return;
      end
    end
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_TIMEOUT    = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_LOG_TAG    = 12'h010;
  localparam logic [11:0] ADDR_LOG_TXN    = 12'h014;
  localparam logic [11:0] ADDR_CMD        = 12'h018;
  localparam logic [11:0] ADDR_FREE_TAGS  = 12'h01C;
  localparam logic [11:0] ADDR_COUNTER    = 12'h020;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    int waited = 0;

    @(negedge pclk);
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = address;
    apb_wdata  = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_ready !== 1'b1 && waited < 20);
    if (apb_ready !== 1'b1) fail($sformatf("APB access to 0x%03h not completed", address));
    rdata  = apb_rdata;
    slverr = apb_slverr;
    @(negedge pclk);
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, address, '0, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("read of 0x%03h ended in slverr", address));
  endtask

  task automatic apb_write_word(logic [11:0] address, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    apb_access(1'b1, address, wdata, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("write of 0x%03h ended in slverr", address));
  endtask

  // Polls STATUS until the masked bits read as the value
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      apb_read(ADDR_STATUS, status);
      if ((status & mask) === value) return;
    end
    fail($sformatf("STATUS never showed %s", what));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  localparam longint WATCHDOG_NS = 40000;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog");
    $display("XCHECK FAIL");
    $error("xcheck: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] data;
    int          waited;

    // Both resets from power-up
    fork
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(negedge pclk);
        presetn = 1'b1;
      end
    join

    // Idle long enough for every scrubber to sweep its context SRAM twice
    repeat (600) @(negedge clk);

    // Registers
    apb_read(ADDR_ID, data);
    if (data[31:16] !== 16'h4D43) fail($sformatf("ID reads 0x%08h", data));
    wait_status(32'h1, 32'h1, "core_ready");
    apb_read(ADDR_FREE_TAGS, data);
    apb_write_word(ADDR_IRQ_ENABLE, 32'h1);

    // Limit of one tick of 256 cycles, so that the withheld ack expires soon
    apb_write_word(ADDR_TIMEOUT, {1'b1, 16'd0, 7'd1, 4'd0, 4'd0});
    apb_read(ADDR_TIMEOUT, data);

    // Traffic, with one response lane stalled a third of the time
    stall_lane0 = 1'b1;
    send_request(1'b0, 18'd1,  5'd0,  64'h0000_0000_0000_0001, -1);
    send_request(1'b1, 18'd2,  5'd8,  64'h0000_0000_0000_00F0, -1);
    send_request(1'b0, 18'd3,  5'd16, 64'h0000_0000_0000_0000, -1);
    send_request(1'b0, 18'd4,  5'd24, 64'hFFFF_FFFF_FFFF_FFFF, -1);
    send_request(1'b1, 18'd5,  5'd3,  64'h8000_0000_0000_0001, -1);
    send_request(1'b0, 18'd6,  5'd12, 64'h0000_0F00_00F0_0000, -1);
    send_request(1'b0, 18'd7,  5'd20, 64'h0000_0000_0000_0003, 1);
    send_request(1'b0, 18'd8,  5'd31, 64'h5555_5555_5555_5555, -1);
    wait_responses(7, 2000, "traffic");
    stall_lane0 = 1'b0;

    // Timeout, log and retire of the withheld tag
    waited = 0;
    while (apb_irq !== 1'b1 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (apb_irq !== 1'b1) fail("timeout interrupt never raised");
    apb_read(ADDR_LOG_TAG, data);
    if (data[31] !== 1'b1 || data[11:0] !== withheld_tag) fail($sformatf("LOG_TAG reads 0x%08h", data));
    apb_read(ADDR_LOG_TXN, data);
    apb_write_word(ADDR_CMD, {2'd1, withheld_tag, 18'd7});
    wait_status(32'h2, 32'h0, "cmd_busy clear after retire");
    wait_responses(8, 2000, "retire");
    send_withheld_ack();
    apb_write_word(ADDR_LOG_TAG, 32'h8000_0000);
    wait_status(32'h6, 32'h0, "log and cmd_busy clear");
    for (int counter = 0; counter < 6; counter++) begin
      apb_read(ADDR_COUNTER + 12'(4 * counter), data);
    end

    // Core reset alone
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait_status(32'h1, 32'h1, "core_ready after core reset");
    send_request(1'b0, 18'd9,  5'd1,  64'h0000_0000_0000_0F0F, -1);
    send_request(1'b1, 18'd10, 5'd9,  64'h0000_0000_0000_0000, -1);
    send_request(1'b0, 18'd11, 5'd17, 64'hF000_0000_0000_0000, -1);
    send_request(1'b0, 18'd12, 5'd25, 64'h0123_4567_89AB_CDEF, -1);
    wait_responses(12, 2000, "after core reset");

    // APB reset alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    wait_status(32'h1, 32'h1, "core_ready after APB reset");
    apb_read(ADDR_TIMEOUT, data);
    apb_read(ADDR_FREE_TAGS, data);
    repeat (200) @(negedge clk);

    // Result
    foreach (responses[txn_id]) begin
      if (responses[txn_id] != 1) fail($sformatf("txn %0d answered %0d times", txn_id, responses[txn_id]));
    end
    if (responses_seen() != requests_sent) fail($sformatf("%0d requests, %0d answered", requests_sent, responses_seen()));
    if (timeout_responses != 1) fail($sformatf("%0d TIMEOUT responses", timeout_responses));

    $display("xcheck: %0d clk cycles, %0d requests, %0d unknown samples", cycle, requests_sent, unknowns);
    if (unknowns != 0 || failures != 0) begin
      $display("XCHECK FAIL");
      $error("xcheck: %0d unknown samples, %0d other failures", unknowns, failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
