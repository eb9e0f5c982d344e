// ============================================================================
// mca_scan_tb.sv : scan shift flush through every chain
// ============================================================================
`timescale 1ns/1ps

module mca_scan_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int  CHAINS       = 16;
  localparam int  CORE_CHAINS  = 15;
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  TAIL_CYCLES  = 256;
  localparam int  CHAIN_OFFSET = 97;
  localparam int  CYCLE_LIMIT  = 20000;
  localparam int  PRINT_LIMIT  = 5;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks shift at 10 ns, in phase
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) begin
    clk  = ~clk;
    pclk = ~pclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  // Resets stay released and every functional input idles at 0.
  logic         rst_n      = 1'b1;
  logic         presetn    = 1'b1;
  logic [15:0]  ack_valid  = '0;
  logic [351:0] ack_data   = '0;
  logic         req_valid  = 1'b0;
  logic [87:0]  req_data   = '0;
  logic [3:0]   rsp_ready  = '0;
  logic         apb_sel    = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write  = 1'b0;
  logic [11:0]  apb_addr   = '0;
  logic [31:0]  apb_wdata  = '0;
  logic         scan_en    = 1'b1;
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
  // Chain table
  // ==========================================================================
  // The layout flow's chain listing gives one line per flop in chain order,
  // with the inversions counted from scan_in up to that flop's output.
  int failures = 0;
  int chain_length  [CHAINS];
  bit chain_inverts [CHAINS];

  function automatic void fail(string message);
    failures++;
    $display("scan: %s", message);
  endfunction

  task automatic read_chain_table(string path);
    int    file;
    int    line_number = 0;
    string line;
    string word;
    string clock_name;
    string instance_name;
    int    chain;
    int    index;
    int    inversions;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("chain table %s cannot be opened", path));
      return;
    end

    while ($fgets(line, file) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", word) < 1 || word.substr(0, 0) == "#") continue;
      if ($sscanf(line, "%d %d %s %d %s", chain, index, clock_name, inversions, instance_name) != 5) begin
        fail($sformatf("chain table line %0d not understood: %s", line_number, line));
        continue;
      end
      if (chain < 0 || chain >= CHAINS) begin
        fail($sformatf("chain table line %0d names chain %0d", line_number, chain));
        continue;
      end
      if (index != chain_length[chain]) begin
        fail($sformatf("chain table line %0d gives index %0d where %0d was due", line_number, index,
                       chain_length[chain]));
      end
      if (clock_name != (chain < CORE_CHAINS ? "clk" : "pclk")) begin
        fail($sformatf("chain table line %0d puts chain %0d on %s", line_number, chain, clock_name));
      end
      chain_length[chain]++;
      chain_inverts[chain] = inversions[0];
    end
    $fclose(file);

    if (line_number == 0) fail($sformatf("chain table %s is empty", path));
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_length[i] == 0) fail($sformatf("chain %0d is missing from the table", i));
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // A 16-bit maximal-length sequence, so that a chain one or more flops too
  // long or too short never lines up with it. Chain i starts i * 97 bits into
  // the sequence, which keeps two swapped chains apart too.
  bit pattern [];

  function automatic void make_pattern(int length);
    logic [15:0] state = 16'hACE1;
    pattern = new[length];
    for (int i = 0; i < length; i++) begin
      pattern[i] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  function automatic bit pattern_bit(int chain, int cycle);
    return pattern[cycle + chain * CHAIN_OFFSET];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // The bit on scan_in before rising edge n + 1 leaves the chain of length L
  // after edge n + L, and is sampled at the falling edge that follows.
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknowns   [CHAINS];

  task automatic check_chain(int chain, int cycle);
    logic actual;
    logic expected;
    int   shifted_in;

    shifted_in = cycle - chain_length[chain];
    if (shifted_in < 0) return;

    actual   = scan_out[chain];
    expected = pattern_bit(chain, shifted_in) ^ chain_inverts[chain];
    checked[chain]++;

    if ($isunknown(actual)) begin
      unknowns[chain]++;
      if (unknowns[chain] <= PRINT_LIMIT) begin
        $display("scan: chain %0d, cycle %0d: scan_out unknown (%b)", chain, cycle, actual);
      end
    end
    else if (actual !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= PRINT_LIMIT) begin
        $display("scan: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, actual, expected);
      end
    end
  endtask

  function automatic void drive_scan_in(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, cycle);
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string chain_table;
    int    longest;
    int    cycles;
    bit    shifted;

    if (!$value$plusargs("chains=%s", chain_table)) begin
      fail("no chain table given (+chains=FILE)");
    end
    else begin
      read_chain_table(chain_table);
    end

    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (chain_length[i] > longest) longest = chain_length[i];
    end
    cycles = longest + TAIL_CYCLES;
    if (cycles > CYCLE_LIMIT) fail($sformatf("%0d shift cycles exceed the limit of %0d", cycles, CYCLE_LIMIT));

    shifted = (failures == 0);
    if (shifted) begin
      make_pattern(cycles + CHAINS * CHAIN_OFFSET);
      drive_scan_in(0);
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        @(posedge clk);
        @(negedge clk);
        for (int chain = 0; chain < CHAINS; chain++) check_chain(chain, cycle);
        drive_scan_in(cycle);
      end
    end

    // Summary
    if (shifted) $display("scan: %0d shift cycles of %0.1f ns", cycles, SHIFT_PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  %5d flops  %s  %5d bits checked  %5d mismatches  %5d unknown",
               chain, chain_length[chain], chain_inverts[chain] ? "inverting    " : "non-inverting",
               checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] > 0 || unknowns[chain] > 0) begin
        failures++;
      end
      else if (shifted && checked[chain] < TAIL_CYCLES) begin
        fail($sformatf("chain %0d was checked only %0d times", chain, checked[chain]));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end
    else begin
      $display("SCAN FAIL");
      $error("scan: %0d failures", failures);
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(SHIFT_PERIOD * (CYCLE_LIMIT + 10));
    $display("SCAN FAIL");
    $error("scan: watchdog after %0d cycles", CYCLE_LIMIT);
    $finish;
  end

endmodule
