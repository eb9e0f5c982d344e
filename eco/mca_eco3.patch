diff -ruN a/rtl/mca.sv b/rtl/mca.sv
--- a/rtl/mca.sv
+++ b/rtl/mca.sv
@@ -106,6 +106,7 @@
   logic      [6:0]                            timeout_limit;
   logic      [3:0]                            tick_shift;
   logic      [3:0]                            barrier_reserve;
+  logic                                       reserve_in_force;
 
   logic                                       command_valid;
   command_t                                   command;
@@ -161,7 +162,8 @@
     .barrier_reserve    (barrier_reserve),
     .tick_shift         (tick_shift),
     .now                (now),
-    .free_count         (free_count)
+    .free_count         (free_count),
+    .reserve_in_force   (reserve_in_force)
   );
 
   // ---------------------------------------------------------------------------
@@ -264,6 +266,7 @@
     .duplicate          (duplicate),
     .command_dropped    (command_dropped),
     .free_count         (free_count),
+    .reserve_in_force   (reserve_in_force),
     .expired_valid      (expired_valid),
     .expired            (expired),
     .expired_taken      (expired_taken)
diff -ruN a/rtl/mca_alloc.sv b/rtl/mca_alloc.sv
--- a/rtl/mca_alloc.sv
+++ b/rtl/mca_alloc.sv
@@ -38,7 +38,8 @@
   input  logic [3:0]                           barrier_reserve,
   input  logic [3:0]                           tick_shift,
   output logic [7:0]                           now,
-  output logic [FREE_BITS-1:0]                 free_count
+  output logic [FREE_BITS-1:0]                 free_count,
+  output logic                                 reserve_in_force
 );
 
   localparam int BANK_BITS      = 4;
@@ -417,6 +418,11 @@
   assign barrier_next  = req_valid & req_data[87] & ~req_ready;
   assign reserve_open  = handshake ? ~within_taken : (~within_idle | barrier_next);
 
+  // STATUS[3] samples the compare of a cycle without a handshake. The
+  // compare that the handshake selects arrives too late in the cycle for
+  // the register file (specification, section 11.3).
+  assign reserve_in_force = within_idle;
+
   always_ff @(posedge clk) begin
     if (alloc_reset) begin
       req_ready  <= 1'b0;
diff -ruN a/rtl/mca_regs.sv b/rtl/mca_regs.sv
--- a/rtl/mca_regs.sv
+++ b/rtl/mca_regs.sv
@@ -42,6 +42,7 @@
   input  logic [NUM_BANKS-1:0]            duplicate,
   input  logic [NUM_BANKS-1:0]            command_dropped,
   input  logic [FREE_BITS-1:0]            free_count,
+  input  logic                            reserve_in_force,
 
   // Timeout log
   input  logic [NUM_BANKS-1:0]            expired_valid,
@@ -87,6 +88,7 @@
   logic [TXN_BITS-1:0]               snapshot_log_txn;
   logic                              snapshot_core_ready;
   logic                              snapshot_command_ack;
+  logic                              snapshot_reserve;
 
   // ---------------------------------------------------------------------------
   // APB half
@@ -123,7 +125,8 @@
     .snapshot_log_tag      (snapshot_log_tag),
     .snapshot_log_txn      (snapshot_log_txn),
     .snapshot_core_ready   (snapshot_core_ready),
-    .snapshot_command_ack  (snapshot_command_ack)
+    .snapshot_command_ack  (snapshot_command_ack),
+    .snapshot_reserve      (snapshot_reserve)
   );
 
   // ---------------------------------------------------------------------------
@@ -153,6 +156,7 @@
     .snapshot_log_txn      (snapshot_log_txn),
     .snapshot_core_ready   (snapshot_core_ready),
     .snapshot_command_ack  (snapshot_command_ack),
+    .snapshot_reserve      (snapshot_reserve),
     .timeout_enable        (timeout_enable),
     .timeout_limit         (timeout_limit),
     .tick_shift            (tick_shift),
@@ -167,6 +171,7 @@
     .duplicate             (duplicate),
     .command_dropped       (command_dropped),
     .free_count            (free_count),
+    .reserve_in_force      (reserve_in_force),
     .expired_valid         (expired_valid),
     .expired               (expired),
     .expired_taken         (expired_taken)
diff -ruN a/rtl/mca_regs_apb.sv b/rtl/mca_regs_apb.sv
--- a/rtl/mca_regs_apb.sv
+++ b/rtl/mca_regs_apb.sv
@@ -43,7 +43,8 @@
   input  logic [TAG_BITS-1:0]             snapshot_log_tag,
   input  logic [TXN_BITS-1:0]             snapshot_log_txn,
   input  logic                            snapshot_core_ready,
-  input  logic                            snapshot_command_ack
+  input  logic                            snapshot_command_ack,
+  input  logic                            snapshot_reserve
 );
 
   // ---------------------------------------------------------------------------
@@ -156,6 +157,17 @@
     end
   end
 
+  // Copy of the reserve sample, loaded with the other copies. It is clocked
+  // by the plain pclk and holds its value between loads, with a synchronous
+  // reset: it is made from a spare flip-flop (specification, section 11.3).
+  logic reserve_copy;
+
+  always_ff @(posedge pclk) begin
+    if (copy_load) begin
+      reserve_copy <= ~copy_reset & snapshot_reserve;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Access decode
   // ---------------------------------------------------------------------------
@@ -174,6 +186,7 @@
   logic [3:0]  tick_shift_reg;
   logic [3:0]  reserve_reg;
   logic        irq_enable_reg;
+  logic        irq_reserve_enable;
   logic [6:0]  limit_written;
 
   assign word   = apb_addr[11:2];
@@ -205,16 +218,16 @@
     read_value = '0;
     case (word)
       WORD_ID: begin
-        read_value = {16'h4D43, 8'h03, 8'(NUM_BANKS)};
+        read_value = {16'h4D43, 8'h04, 8'(NUM_BANKS)};
       end
       WORD_STATUS: begin
-        read_value = {29'd0, log_valid_copy, command_busy, core_ready_copy};
+        read_value = {28'd0, reserve_copy, log_valid_copy, command_busy, core_ready_copy};
       end
       WORD_TIMEOUT: begin
         read_value = {timeout_enable_reg, 16'd0, timeout_limit_reg, 4'd0, tick_shift_reg};
       end
       WORD_IRQ_ENABLE: begin
-        read_value = {31'd0, irq_enable_reg};
+        read_value = {30'd0, irq_reserve_enable, irq_enable_reg};
       end
       WORD_LOG_TAG: begin
         read_value = {log_valid_copy, 19'd0, log_tag_copy};
@@ -251,7 +264,7 @@
       apb_ready  <= access;
       apb_slverr <= access & error;
       apb_rdata  <= (access && !apb_write && !error) ? read_value : '0;
-      apb_irq    <= log_valid_copy & irq_enable_reg;
+      apb_irq    <= (log_valid_copy & irq_enable_reg) | (reserve_copy & irq_reserve_enable);
     end
   end
 
@@ -282,6 +295,17 @@
     end
   end
 
+  // Reserve interrupt enable, IRQ_ENABLE[1]. Made from a spare flip-flop on
+  // the plain pclk, so it has its own process with a synchronous reset
+  // (specification, section 11.3).
+  logic reserve_enable_write;
+
+  assign reserve_enable_write = access & apb_write & ~error & (word == WORD_IRQ_ENABLE);
+
+  always_ff @(posedge pclk) begin
+    irq_reserve_enable <= ~apb_reset & (reserve_enable_write ? apb_wdata[1] : irq_reserve_enable);
+  end
+
   // The configuration is sent round after round, so every write, an APB reset
   // and a core reset all reach the core within two rounds.
   always_ff @(posedge pclk) begin
diff -ruN a/rtl/mca_regs_core.sv b/rtl/mca_regs_core.sv
--- a/rtl/mca_regs_core.sv
+++ b/rtl/mca_regs_core.sv
@@ -33,6 +33,7 @@
   output logic [TXN_BITS-1:0]             snapshot_log_txn,
   output logic                            snapshot_core_ready,
   output logic                            snapshot_command_ack,
+  output logic                            snapshot_reserve,
 
   // Core units
   output logic                            timeout_enable,
@@ -49,6 +50,7 @@
   input  logic [NUM_BANKS-1:0]            duplicate,
   input  logic [NUM_BANKS-1:0]            command_dropped,
   input  logic [FREE_BITS-1:0]            free_count,
+  input  logic                            reserve_in_force,
   input  logic [NUM_BANKS-1:0]            expired_valid,
   input  expired_t [NUM_BANKS-1:0]        expired,
   output logic [NUM_BANKS-1:0]            expired_taken
@@ -388,6 +390,16 @@
     end
   end
 
+  // Sample of the reserve for STATUS[3], loaded with the snapshot. It is
+  // clocked by the plain clk and holds its value between loads, with a
+  // synchronous reset: it is made from a spare flip-flop, which has neither
+  // a reset pin nor the snapshot's clock gate (specification, section 11.3).
+  always_ff @(posedge clk) begin
+    if (snapshot_load) begin
+      snapshot_reserve <= ~core_reset & reserve_in_force;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Assertions
   // ---------------------------------------------------------------------------
diff -ruN a/tb/mca_apb_agent.sv b/tb/mca_apb_agent.sv
--- a/tb/mca_apb_agent.sv
+++ b/tb/mca_apb_agent.sv
@@ -30,12 +30,21 @@
   // State
   // ==========================================================================
   logic [31:0] timeout_reg = TIMEOUT_DEFAULT;
-  logic        irq_enable  = 1'b1;
+  logic [1:0]  irq_enable  = 2'b01;
   logic [3:0]  reserve_reg = 4'(RESERVE_DEFAULT);
   logic        irq_seen    = 1'b0;
   longint      accesses    = 0;
   longint      last_done   = -1;
+  longint      done_pcycle = -1;
   bit          busy        = 1'b0;
+  int          waiting     = 0;
+
+  // apb_irq in the completing cycle of the last access, and the last
+  // completions that the interrupt checks look at
+  logic        irq_at_done      = 1'b0;
+  longint      enable_written   = -1;
+  longint      command_written  = -1;
+  longint      reserve_read_at  = -1;
 
   initial begin
     apb_sel    = 1'b0;
@@ -52,16 +61,24 @@
   // ==========================================================================
   // Access
   // ==========================================================================
+  // With chain set, an access that follows a completion at once is set up
+  // in the next cycle, which gives one setup every three cycles.
   task automatic access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
-                        output logic [31:0] rdata, output bit slverr);
+                        output logic [31:0] rdata, output bit slverr, input bit chain = 1'b0);
     longint setup;
+    longint setup_cycle;
     longint expected;
     int     waited;
 
-    while (busy) @(posedge pclk);
+    if (busy) begin
+      waiting++;
+      while (busy) @(posedge pclk);
+      waiting--;
+    end
     busy = 1'b1;
-    @(posedge pclk);
-    setup = pcycle + 1;
+    if (!(chain && done_pcycle == pcycle)) @(posedge pclk);
+    setup       = pcycle + 1;
+    setup_cycle = cycle;
     #(DRIVE_DELAY);
     apb_sel    = 1'b1;
     apb_enable = 1'b0;
@@ -86,8 +103,9 @@
     if (pcycle != expected)
       model.fail($sformatf("APB access to 0x%03h set up in pclk cycle %0d completed in %0d, expected %0d",
                            addr, setup, pcycle, expected));
-    rdata  = apb_rdata;
-    slverr = apb_slverr;
+    rdata       = apb_rdata;
+    slverr      = apb_slverr;
+    irq_at_done = apb_irq;
     if ((write || slverr) && rdata != 32'h0)
       model.fail($sformatf("APB rdata 0x%08h on a %s", rdata, write ? "write" : "failed read"));
     #(DRIVE_DELAY);
@@ -95,14 +113,20 @@
     apb_enable = 1'b0;
     apb_write  = 1'b0;
     accesses++;
-    last_done = cycle;
+    last_done   = cycle;
+    done_pcycle = pcycle;
+    if (!write && !slverr && addr[11:2] == REG_STATUS[11:2]) status_read(rdata, setup, setup_cycle);
 
     // bench view of the configuration
     if (write && !slverr && addr[11:2] == REG_TIMEOUT[11:2]) begin
       timeout_reg = {wdata[31], 16'h0, (wdata[14:8] == 7'd0) ? 7'd1 : wdata[14:8], 4'h0, wdata[3:0]};
       model.configure_shift(int'(wdata[3:0]), cycle, cycle + 18 * clk_per_pclk);
     end
-    if (write && !slverr && addr[11:2] == REG_IRQ_ENABLE[11:2]) irq_enable = wdata[0];
+    if (write && !slverr && addr[11:2] == REG_IRQ_ENABLE[11:2]) begin
+      irq_enable     = wdata[1:0];
+      enable_written = pcycle;
+    end
+    if (write && !slverr && addr[11:2] == REG_CMD[11:2]) command_written = cycle;
     if (write && !slverr && addr[11:2] == REG_RESERVE[11:2]) begin
       reserve_reg = wdata[3:0];
       model.configure_reserve(int'(wdata[3:0]), cycle + 16 * clk_per_pclk + 2);
@@ -110,6 +134,26 @@
     busy = 1'b0;
   endtask
 
+  // STATUS against the reference model, and apb_irq in the same cycle
+  // against the two sources that the read returns. Reads set up before
+  // cycle p+16 of an APB reset may return an older snapshot.
+  function automatic void status_read(logic [31:0] value, longint setup, longint setup_cycle);
+    logic irq_expected;
+    if (value[31:4] != '0)
+      model.fail($sformatf("STATUS reads 0x%08h with reserved bits set", value));
+    if (!value[1]) model.not_busy_seen(cycle);
+    if (value[3]) reserve_read_at = pcycle;
+    if (!(setup >= reset_from && setup < reset_until + 16))
+      model.check_reserve_bit(value[3], setup_cycle - 16 * clk_per_pclk - 2, cycle, setup);
+    irq_expected = (value[2] & irq_enable[0]) | (value[3] & irq_enable[1]);
+    if (irq_at_done && !irq_expected)
+      model.fail($sformatf("apb_irq high in pclk cycle %0d from neither source: STATUS 0x%08h, IRQ_ENABLE 0x%0h",
+                           pcycle, value, irq_enable));
+    if (!irq_at_done && irq_expected)
+      model.fail($sformatf("apb_irq low in pclk cycle %0d with an enabled source: STATUS 0x%08h, IRQ_ENABLE 0x%0h",
+                           pcycle, value, irq_enable));
+  endfunction
+
   task automatic read(input logic [11:0] addr, output logic [31:0] data);
     bit slverr;
     access(1'b0, addr, 32'h0, data, slverr);
@@ -142,7 +186,7 @@
   // register file returns to its defaults
   function automatic void apb_reset_seen();
     timeout_reg = TIMEOUT_DEFAULT;
-    irq_enable  = 1'b1;
+    irq_enable  = 2'b01;
     reserve_reg = 4'(RESERVE_DEFAULT);
   endfunction
 
diff -ruN a/tb/mca_ref_pkg.sv b/tb/mca_ref_pkg.sv
--- a/tb/mca_ref_pkg.sv
+++ b/tb/mca_ref_pkg.sv
@@ -19,7 +19,7 @@
   localparam logic [2:0] ACK_RETRY   = 3'd1;
   localparam logic [2:0] ACK_ERROR   = 3'd2;
 
-  localparam logic [7:0] ID_REVISION = 8'h03;
+  localparam logic [7:0] ID_REVISION = 8'h04;
 
   localparam logic [1:0] RSP_OK      = 2'd0;
   localparam logic [1:0] RSP_ERROR   = 2'd1;
@@ -58,6 +58,9 @@
   } counter_e;
   localparam int NUM_COUNTERS = 6;
 
+  // clk cycles of early and late free counts kept for STATUS reads
+  localparam int STATUS_HISTORY = 1024;
+
   typedef enum int {
     CLASS_OK,
     CLASS_RETRY,
@@ -93,6 +96,7 @@
     int          stamp_hi;
     longint      earliest;
     bit          frees_tag;
+    bit          empty_mask;
     bit          racing;
   } expected_t;
 
@@ -242,6 +246,24 @@
     bit          port_barrier_before;
     bit          port_handshake_before;
 
+    // Early and late counts of FREE tags for STATUS.reserve. The early count
+    // frees a tag at its completing ack or its release, the late count from
+    // the cycle after its response, or later where that cycle is open.
+    int          early_busy;
+    int          late_busy;
+    longint      late_due[$];
+    int          late_on_idle;
+    int          late_on_not_busy;
+    bit          retired_quiet;
+    longint      history_cycle[STATUS_HISTORY];
+    int          history_early[STATUS_HISTORY];
+    int          history_late [STATUS_HISTORY];
+    int          history_low  [STATUS_HISTORY];
+    int          history_high [STATUS_HISTORY];
+    int          status_bound_one;
+    int          status_bound_zero;
+    int          status_free;
+
     // statistics
     longint      grants;
     longint      responses;
@@ -261,6 +283,11 @@
       reserve_high   = RESERVE_DEFAULT;
       reserve_next   = RESERVE_DEFAULT;
       reserve_settle = -1;
+      retired_quiet  = 1'b0;
+      for (int i = 0; i < STATUS_HISTORY; i++) history_cycle[i] = -1;
+      status_bound_one  = 0;
+      status_bound_zero = 0;
+      status_free       = 0;
       reset_core(0);
     endfunction
 
@@ -307,6 +334,11 @@
       port_valid_before     = 1'b0;
       port_barrier_before   = 1'b0;
       port_handshake_before = 1'b0;
+      early_busy       = 0;
+      late_busy        = 0;
+      late_on_idle     = 0;
+      late_on_not_busy = 0;
+      late_due.delete();
     endfunction
 
     function void set_banks(int banks);
@@ -435,6 +467,8 @@
     // Request and grant
     // ------------------------------------------------------------------------
     function void note_handshake(request_t req, longint h);
+      if (req.mask != '0) early_busy++;
+      late_busy++;
       accepted.push_back(req);
       accepted_cycle.push_back(h);
       accepted_stamp_lo.push_back(now_lo());
@@ -506,6 +540,7 @@
         e.statuses      = 4'b0001 << RSP_OK;
         e.earliest      = h + 8;
         e.frees_tag     = 1'b0;
+        e.empty_mask    = 1'b1;
         e.racing        = 1'b0;
         expected[int'(req.txn_id)] = e;
       end else begin
@@ -536,6 +571,7 @@
         e.stamp_hi      = now_hi();
         e.earliest      = h + 8;
         e.frees_tag     = 1'b0;
+        e.empty_mask    = 1'b1;
         e.racing        = 1'b0;
         expected[int'(req.txn_id)] = e;
         return;
@@ -639,7 +675,10 @@
       freed_cycle[tag] = a;
       freed_lane[tag]  = lane;
       live_tags--;
+      early_busy--;
       if (state[tag] == TAG_RETIRED || race_timeout_seen[tag]) begin
+        if (retired_quiet) late_due.push_back(a + 9);
+        else               late_on_idle++;
         state[tag]             = TAG_FREE;
         racing[tag]            = 1'b0;
         race_timeout_seen[tag] = 1'b0;
@@ -666,6 +705,7 @@
       e.stamp_hi      = stamp_hi[tag];
       e.earliest      = a + 8;
       e.frees_tag     = 1'b1;
+      e.empty_mask    = 1'b0;
       e.racing        = 1'b0;
       expected[txn]   = e;
       state[tag]      = TAG_FREE;
@@ -694,6 +734,7 @@
       e.stamp_hi      = stamp_hi[tag];
       e.earliest      = 0;
       e.frees_tag     = 1'b0;
+      e.empty_mask    = 1'b0;
       e.racing        = 1'b0;
       expected[int'(txn)] = e;
       state[tag] = TAG_RETIRED;
@@ -714,6 +755,7 @@
       e.stamp_hi      = stamp_hi[tag];
       e.earliest      = 0;
       e.frees_tag     = 1'b0;
+      e.empty_mask    = 1'b0;
       e.racing        = 1'b1;
       expected[int'(txn)] = e;
       racing[tag] = 1'b1;
@@ -730,6 +772,8 @@
         if (pending[tag] == '0) begin
           state[tag] = TAG_FREE;
           live_tags--;
+          early_busy--;
+          late_on_not_busy++;
           free_view[tag >> 8]++;
           freed_cycle[tag] = cycle;
           freed_lane[tag]  = -1;
@@ -792,6 +836,13 @@
         end
       end
       if (e.frees_tag) free_view[e.tag >> 8]++;
+
+      // A retire that won its race leaves the free to a later ack, or to
+      // the ack already taken, which gave no response.
+      if (e.frees_tag || e.empty_mask || (e.racing && status != RSP_TIMEOUT))
+        late_due.push_back(first_seen + 1);
+      else if (e.racing && state[e.tag] == TAG_FREE)
+        late_on_idle++;
     endfunction
 
     function bit counter_ok(counter_e c, int value);
@@ -803,6 +854,70 @@
     function int free_tags();
       return num_banks * TAGS_PER_BANK - live_tags;
     endfunction
+
+    // ------------------------------------------------------------------------
+    // Reserve status
+    // ------------------------------------------------------------------------
+    // A STATUS read that returns cmd_busy 0 marks the release before it.
+    function void not_busy_seen(longint c);
+      repeat (late_on_not_busy) late_due.push_back(c);
+      late_on_not_busy = 0;
+    endfunction
+
+    function void idle_seen(longint c);
+      repeat (late_on_idle) late_due.push_back(c);
+      late_on_idle = 0;
+    endfunction
+
+    // Both counts as a request in cycle c sees them.
+    function void record_status_cycle(longint c);
+      int index;
+      for (int i = late_due.size() - 1; i >= 0; i--) begin
+        if (late_due[i] <= c) begin
+          late_busy--;
+          late_due.delete(i);
+        end
+      end
+      step_reserve();
+      index = int'(c % STATUS_HISTORY);
+      history_cycle[index] = c;
+      history_early[index] = num_banks * TAGS_PER_BANK - early_busy;
+      history_late[index]  = num_banks * TAGS_PER_BANK - late_busy;
+      history_low[index]   = reserve_low;
+      history_high[index]  = reserve_high;
+    endfunction
+
+    // Bit 3 of a read whose span holds clk cycles first to last. It must be
+    // 1 when the early count stays at most RESERVE, and 0 when the late
+    // count stays above it or RESERVE is 0, for every value the core may use.
+    function void check_reserve_bit(logic value, longint first, longint last, longint setup);
+      bit one  = 1'b1;
+      bit zero = 1'b1;
+      int index;
+      int early_high = 0;
+      int late_low   = MAX_TAGS;
+      int low        = 15;
+      int high       = 0;
+      for (longint c = first; c <= last; c++) begin
+        index = int'(c % STATUS_HISTORY);
+        if (c < 0 || history_cycle[index] != c) return;
+        if (history_early[index] > early_high) early_high = history_early[index];
+        if (history_late[index] < late_low)    late_low   = history_late[index];
+        if (history_low[index] < low)          low        = history_low[index];
+        if (history_high[index] > high)        high       = history_high[index];
+        if (!(history_low[index] != 0 && history_early[index] <= history_low[index])) one = 1'b0;
+        if (!(history_high[index] == 0 || history_late[index] > history_high[index])) zero = 1'b0;
+      end
+      if (one)       status_bound_one++;
+      else if (zero) status_bound_zero++;
+      else           status_free++;
+      if (one && value !== 1'b1)
+        fail($sformatf("STATUS.reserve reads 0 in pclk cycle %0d, early count at most %0d, RESERVE %0d to %0d",
+                       setup + 2, early_high, low, high));
+      if (zero && value !== 1'b0)
+        fail($sformatf("STATUS.reserve reads 1 in pclk cycle %0d, late count at least %0d, RESERVE %0d to %0d",
+                       setup + 2, late_low, low, high));
+    endfunction
   endclass
 
   // shared by the agents and the test
diff -ruN a/tb/mca_tb.sv b/tb/mca_tb.sv
--- a/tb/mca_tb.sv
+++ b/tb/mca_tb.sv
@@ -246,6 +246,54 @@
   end
 
   // ==========================================================================
+  // Reserve status and interrupt
+  // ==========================================================================
+  // The free counts are recorded at the falling edge, once the agents have
+  // taken the rising one, as a request in the next cycle sees them; the
+  // falling edge is a time step that the simulator evaluates anyway, so the
+  // record costs no step of its own. The idle time needs 512 quiet cycles,
+  // and a few more are waited for the sake of the edge.
+  longint last_activity = 0;
+
+  always @(negedge clk) begin
+    if (req_valid || ack_valid != '0 || rsp_ready != 4'hF) last_activity = cycle + 1;
+    if (u_apb.command_written > last_activity) last_activity = u_apb.command_written;
+    if (cycle >= last_activity + 520) model.idle_seen(cycle + 1);
+    model.record_status_cycle(cycle + 1);
+  end
+
+  // With only the reserve interrupt enabled, a sample of 1 holds apb_irq
+  // high for three pclk cycles at least, unless a reset or a write of
+  // IRQ_ENABLE cuts it. With STATUS read back to back, some read in that
+  // time returns the bit.
+  longint irq_rise       = -1;
+  longint irq_rise_cycle = -1;
+  bit     irq_before     = 1'b0;
+  bit     stream_strict  = 1'b0;
+  int     stream_pulses  = 0;
+
+  always @(posedge pclk) begin
+    if (apb_irq && !irq_before) begin
+      irq_rise       = pcycle;
+      irq_rise_cycle = cycle;
+    end
+    if (!apb_irq && irq_before && u_apb.irq_enable == 2'b10 && u_apb.enable_written < irq_rise - 1 &&
+        !(cycle >= core_reset_from && irq_rise_cycle <= core_reset_until + 8 * clk_per_pclk) &&
+        !(pcycle >= apb_reset_from && irq_rise <= apb_reset_until + 3)) begin
+      if (pcycle - irq_rise < 3)
+        model.fail($sformatf("apb_irq high for only %0d pclk cycles from pclk cycle %0d with IRQ_ENABLE 0x2",
+                             pcycle - irq_rise, irq_rise));
+      if (stream_strict) begin
+        stream_pulses++;
+        if (u_apb.reserve_read_at < irq_rise)
+          model.fail($sformatf("short reserve: apb_irq high in pclk cycles %0d to %0d and no STATUS read in that time returned bit 3",
+                               irq_rise, pcycle - 1));
+      end
+    end
+    irq_before = apb_irq;
+  end
+
+  // ==========================================================================
   // Test tasks
   // ==========================================================================
   string test_name = "workload";
@@ -454,6 +502,77 @@
     $display("FIGURE %s %0.3f", name, value);
   endtask
 
+  task automatic expect_irq_enable(logic [31:0] value, string what);
+    logic [31:0] data;
+    u_apb.read(REG_IRQ_ENABLE, data);
+    if (data !== value)
+      model.fail($sformatf("%s: IRQ_ENABLE reads 0x%08h, expected 0x%08h", what, data, value));
+  endtask
+
+  // The write acts on apb_irq from the cycle after its completion, which is
+  // the cycle in which the write task returns.
+  task automatic write_irq_enable(logic [1:0] value, logic level_then, logic level_next, string what);
+    u_apb.write(REG_IRQ_ENABLE, 32'(value));
+    if (u_apb.irq_at_done !== level_then || apb_irq !== level_next)
+      model.fail($sformatf("%s: apb_irq %b in the cycle of the IRQ_ENABLE write and %b in the cycle after, expected %b and %b",
+                           what, u_apb.irq_at_done, apb_irq, level_then, level_next));
+    after_access();
+  endtask
+
+  // A read set up 18 pclk cycles after the change already follows it.
+  task automatic settle_irq(logic value, string what, int wait_for = 24);
+    wait_pclk(wait_for);
+    if (u_apb.irq_seen !== value) model.fail($sformatf("%s: apb_irq %b, expected %b", what, u_apb.irq_seen, value));
+  endtask
+
+  // for a reserve that traffic keeps in force with short breaks
+  task automatic wait_irq_high(string what, int limit);
+    longint deadline;
+    deadline = pcycle + limit;
+    while (apb_irq !== 1'b1 && pcycle < deadline) @(posedge pclk);
+    if (apb_irq !== 1'b1) model.fail($sformatf("%s: apb_irq never high in %0d pclk cycles", what, limit));
+  endtask
+
+  // The first access after a reset sees the reset value of STATUS bit 3.
+  task automatic first_status_read(string what);
+    logic [31:0] value;
+    bit          slverr;
+    u_apb.access(1'b0, REG_STATUS, 32'h0, value, slverr);
+    if (slverr || value[3])
+      model.fail($sformatf("%s: STATUS reads 0x%08h as the first access after the reset, slverr %0d",
+                           what, value, slverr));
+  endtask
+
+  // STATUS read back to back, until the flag falls. An access of another
+  // thread that waits for the bus goes first, or the stream would keep it.
+  bit status_stream  = 1'b0;
+  bit stream_running = 1'b0;
+
+  task automatic read_status_stream();
+    logic [31:0] value;
+    bit          slverr;
+    stream_running = 1'b1;
+    while (status_stream) begin
+      wait (u_apb.waiting == 0);
+      u_apb.access(1'b0, REG_STATUS, 32'h0, value, slverr, 1'b1);
+    end
+    stream_running = 1'b0;
+  endtask
+
+  task automatic start_stream();
+    status_stream = 1'b1;
+    fork
+      read_status_stream();
+    join_none
+    wait_pclk(1);
+  endtask
+
+  task automatic stop_stream();
+    status_stream = 1'b0;
+    wait (!stream_running);
+    after_access();
+  endtask
+
   // ==========================================================================
   // Test: workload
   // ==========================================================================
@@ -871,9 +990,65 @@
     wait_cycles(1500);
     stop_traffic();
     finish_checks("after the core reset");
+
+    core_reset_in_reserve();
     $display("FIGURE cycles %0d", cycle);
   endtask
 
+  // Bulk requests fill to RESERVE 12 and stay waiting, barriers and acks
+  // keep the count at the edge, and the reserve interrupt is high when the
+  // core reset falls.
+  task automatic core_reset_in_reserve();
+    longint fall;
+    set_reserve(12);
+    u_apb.write(REG_IRQ_ENABLE, 32'h2);
+    u_ack.auto_ack = 1'b0;
+    settle_at_reserve(12, "core reset: fill to RESERVE 12");
+    u_req.fo_percent      = 20;
+    u_req.replace_percent = 30;
+    u_ack.auto_ack        = 1'b1;
+    u_ack.delay_min       = 20;
+    u_ack.delay_span      = 100;
+    u_req.generate_on     = 1'b1;
+    wait_irq_high("core reset: reserve interrupt before the reset", 200);
+
+    // the bit and its term fall within 4 pclk cycles, IRQ_ENABLE is kept
+    schedule_core_reset(2, 300);
+    wait (cycle >= core_reset_from);
+    fall = pcycle;
+    u_req.fo_percent      = 0;
+    u_req.replace_percent = 0;
+    u_ack.auto_ack        = 1'b0;
+    fork
+      while (cycle < core_reset_until) begin
+        @(posedge pclk);
+        if (pcycle >= fall + 5 && apb_irq !== 1'b0)
+          model.fail($sformatf("core reset: apb_irq still high in pclk cycle %0d, rst_n fell in pclk cycle %0d",
+                               pcycle, fall));
+      end
+      begin
+        wait_pclk(5);
+        u_apb.expect_read(REG_STATUS, 32'h0, "STATUS in the core reset with the reserve in force");
+        expect_irq_enable(32'h2, "core reset");
+      end
+    join
+    wait_core_ready();
+    expect_irq_enable(32'h2, "after the core reset");
+
+    // Every tag is FREE after the reset, and the bit stays 0 until the bulk
+    // requests take the count down to RESERVE again.
+    start_stream();
+    settle_at_reserve(12, "core reset: fill to RESERVE 12 again");
+    stop_stream();
+    settle_irq(1'b1, "core reset: reserve interrupt with the next reserve", 4);
+
+    u_ack.auto_ack = 1'b1;
+    free_all_tags();
+    u_apb.write(REG_IRQ_ENABLE, 32'h0);
+    set_reserve(RESERVE_DEFAULT);
+    finish_checks("core reset with the reserve");
+  endtask
+
   // ==========================================================================
   // Test: APB reset in mid-traffic
   // ==========================================================================
@@ -901,9 +1076,56 @@
     wait_cycles(1200);
     stop_traffic();
     finish_checks("after the APB reset");
+
+    apb_reset_in_reserve();
     $display("FIGURE cycles %0d", cycle);
   endtask
 
+  // RESERVE 15, with barriers and their acks keeping 12 to 15 tags FREE, so
+  // that the bit is 1 before the reset and 0 once the core uses 8.
+  task automatic apb_reset_in_reserve();
+    logic [31:0] value;
+    bit          slverr;
+    set_reserve(15);
+    u_apb.write(REG_IRQ_ENABLE, 32'h2);
+    u_ack.auto_ack = 1'b0;
+    settle_at_reserve(15, "APB reset: fill to RESERVE 15");
+    u_req.fo_percent      = 100;
+    u_req.replace_percent = 100;
+    u_req.live_cap        = model.num_banks * TAGS_PER_BANK - 12;
+    u_ack.auto_ack        = 1'b1;
+    u_ack.delay_min       = 20;
+    u_ack.delay_span      = 60;
+    u_req.generate_on     = 1'b1;
+    wait_cycles(400);
+    wait_irq_high("APB reset: reserve interrupt before the reset", 100);
+
+    // a long reset in mid-traffic, STATUS read first after it
+    schedule_apb_reset(2, 100);
+    wait (pcycle + 1 >= apb_reset_until);
+    first_status_read("APB reset in the reserve");
+    expect_irq_enable(32'h1, "after the APB reset in the reserve");
+    u_apb.expect_read(REG_RESERVE, 32'(RESERVE_DEFAULT), "RESERVE after the APB reset in the reserve");
+
+    // reads from p+32 follow RESERVE 8, which the count stays above
+    start_stream();
+    wait_pclk(80);
+    u_apb.write(REG_IRQ_ENABLE, 32'h2);
+    settle_irq(1'b0, "APB reset: reserve interrupt with RESERVE 8");
+    u_apb.write(REG_RESERVE, 32'd15);
+    wait_irq_high("APB reset: RESERVE 15 written again", 60);
+    stop_stream();
+
+    u_req.generate_on     = 1'b0;
+    u_req.fo_percent      = 0;
+    u_req.replace_percent = 0;
+    wait_port_quiet(200, 4000);
+    free_all_tags();
+    u_apb.write(REG_IRQ_ENABLE, 32'h0);
+    set_reserve(RESERVE_DEFAULT);
+    finish_checks("APB reset with the reserve");
+  endtask
+
   // ==========================================================================
   // Test: accesses in the first cycle after each reset
   // ==========================================================================
@@ -931,6 +1153,51 @@
     wait_until_idle(2000, what);
   endtask
 
+  // The reserve is in force with a bulk request waiting when each reset
+  // falls, and STATUS or IRQ_ENABLE is the first access after it.
+  task automatic first_accesses_in_reserve();
+    logic [31:0] value;
+    bit          slverr;
+    u_req.generate_on = 1'b0;
+    u_ack.auto_ack    = 1'b0;
+    wait_until_idle(2000, "before the reserve");
+    settle_at_reserve(RESERVE_DEFAULT, "first accesses: fill to the reserve");
+    u_apb.write(REG_IRQ_ENABLE, 32'h2);
+    settle_irq(1'b1, "first accesses: reserve interrupt");
+
+    // APB reset, IRQ_ENABLE written first
+    schedule_apb_reset(3, 5);
+    wait (pcycle + 1 >= apb_reset_until);
+    u_apb.access(1'b1, REG_IRQ_ENABLE, 32'h2, value, slverr);
+    if (slverr) model.fail("IRQ_ENABLE write as the first access after the APB reset failed");
+    expect_irq_enable(32'h2, "written first after the APB reset");
+    settle_irq(1'b1, "reserve interrupt after IRQ_ENABLE was written first");
+
+    // APB reset, STATUS read first
+    schedule_apb_reset(3, 5);
+    wait (pcycle + 1 >= apb_reset_until);
+    first_status_read("APB reset");
+    wait_pclk(20);
+
+    // core reset, STATUS read first, then IRQ_ENABLE kept
+    schedule_core_reset(2, 6);
+    wait (cycle >= core_reset_until);
+    first_status_read("core reset");
+    expect_irq_enable(32'h1, "after the core reset in the reserve");
+    wait_core_ready();
+
+    // core reset, IRQ_ENABLE written first
+    schedule_core_reset(2, 6);
+    wait (cycle >= core_reset_until);
+    u_apb.access(1'b1, REG_IRQ_ENABLE, 32'h0, value, slverr);
+    if (slverr) model.fail("IRQ_ENABLE write as the first access after the core reset failed");
+    expect_irq_enable(32'h0, "written first after the core reset");
+    wait_core_ready();
+    check_counters("after the resets in the reserve");
+    u_req.mask_kind = u_req.MASK_SMALL;
+    u_req.live_cap  = 64;
+  endtask
+
   task automatic test_reset_first_cycle();
     logic [31:0] value;
     bit          slverr;
@@ -976,6 +1243,8 @@
     u_apb.write(REG_IRQ_ENABLE, 32'h0);
     u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE write after the APB reset");
 
+    first_accesses_in_reserve();
+
     u_ack.auto_ack = 1'b1;
     u_req.generate_on = 1'b1;
     wait_cycles(400);
@@ -1247,7 +1516,7 @@
     u_apb.expect_read(REG_TIMEOUT, 32'h8000_010C, "TIMEOUT limit 0");
     u_apb.write(REG_TIMEOUT, TIMEOUT_DEFAULT);
     u_apb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
-    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reserved bits");
+    u_apb.expect_read(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE reserved bits");
     u_apb.write(REG_IRQ_ENABLE, 32'h1);
 
     // a second command right behind the first is either refused or dropped
@@ -1386,6 +1655,10 @@
     $display("timeout: the retire won %0d of 8 races", model.rsp_by_status[RSP_TIMEOUT] - timeouts_before);
 
     finish_checks("timeout");
+
+    // The design takes twelve runs at most, so the reserve status cases,
+    // with the log as the second interrupt source, run here.
+    reserve_status_cases();
     $display("FIGURE cycles %0d", cycle);
   endtask
 
@@ -2357,6 +2630,252 @@
   endtask
 
   // ==========================================================================
+  // Test: reserve status and interrupt
+  // ==========================================================================
+  // Every STATUS read is held to the early and late counts in the APB agent,
+  // and apb_irq in its completing cycle to the two sources that it returns.
+  // The cases below take the count across the reserve in every way that the
+  // interface names and read STATUS all along.
+
+  // The block must be idle for the whole span of both reads.
+  task automatic idle_status(string what);
+    logic [31:0] free;
+    logic [31:0] status;
+    int          reserve;
+    wait_cycles(640);
+    u_apb.read(REG_FREE_TAGS, free);
+    u_apb.read(REG_STATUS, status);
+    reserve = int'(u_apb.reserve_reg);
+    if (status[3] !== (int'(free) <= reserve && reserve != 0))
+      model.fail($sformatf("%s: STATUS.reserve %0d beside FREE_TAGS %0d with RESERVE %0d in an idle time",
+                           what, status[3], free, reserve));
+    if (int'(free) != model.free_tags())
+      model.fail($sformatf("%s: FREE_TAGS reads %0d in an idle time, expected %0d", what, free, model.free_tags()));
+  endtask
+
+  // one request of a single destination, returned with its tag
+  task automatic edge_request(input logic fo, output int tag, output logic [17:0] txn);
+    logic [63:0] mask;
+    logic [4:0]  src;
+    reserve_mask(mask, src);
+    txn = u_req.push(fo, src, mask);
+    wait_grant(txn, tag);
+  endtask
+
+  function automatic int first_dest(int tag);
+    for (int d = 0; d < DESTS; d++) if (model.pending[tag][d]) return d;
+    return 0;
+  endfunction
+
+  // completes a tag and waits for its response
+  task automatic edge_free(int tag, logic [17:0] txn);
+    longint seen;
+    for (int d = 0; d < DESTS; d++) if (model.pending[tag][d]) u_ack.push_ack(tag, d, ACK_OK, 0);
+    wait_response(txn, seen);
+  endtask
+
+  task automatic reserve_status_cases();
+    int          total;
+    int          tag;
+    int          held;
+    logic [17:0] txn;
+    logic [17:0] held_txn;
+    logic [31:0] value;
+    longint      seen;
+    bit          found;
+    int          pulses_before;
+    total = model.num_banks * TAGS_PER_BANK;
+    u_rsp.set_ready(100);
+    u_ack.auto_ack = 1'b0;
+    u_apb.write(REG_TIMEOUT, TIMEOUT_DEFAULT);
+
+    // IRQ_ENABLE, both bits apart
+    expect_irq_enable(32'h1, "reset value");
+    u_apb.write(REG_IRQ_ENABLE, 32'h2);
+    expect_irq_enable(32'h2, "reserve enable alone");
+    u_apb.write(REG_IRQ_ENABLE, 32'h3);
+    expect_irq_enable(32'h3, "both enables");
+    u_apb.write(REG_IRQ_ENABLE, 32'h1);
+    expect_irq_enable(32'h1, "timeout enable alone");
+    u_apb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFC);
+    expect_irq_enable(32'h0, "reserved bits");
+    u_apb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
+    expect_irq_enable(32'h2, "reserved bits with the reserve enable");
+    after_access();
+
+    // fill with the reserve off, one tag above RESERVE 8 left
+    set_reserve(0);
+    u_req.mask_kind   = u_req.MASK_SINGLE;
+    u_req.fo_percent  = 0;
+    u_req.live_cap    = total - 9;
+    u_req.generate_on = 1'b1;
+    while (model.live_tags != total - 9 && cycle < watchdog) @(posedge clk);
+    u_req.generate_on = 1'b0;
+    wait_port_quiet(50, 500);
+    set_reserve(8);
+    idle_status("one tag above the reserve");
+
+    // a bulk request and a barrier each take the count to RESERVE and a
+    // completion lifts it again
+    start_stream();
+    for (int fo = 0; fo < 2; fo++) begin
+      edge_request(1'(fo), tag, txn);
+      settle_irq(1'b1, fo ? "barrier takes the count to RESERVE" : "bulk request takes the count to RESERVE");
+      edge_free(tag, txn);
+      settle_irq(1'b0, fo ? "completion lifts the barrier's reserve" : "completion lifts the bulk request's reserve");
+    end
+
+    // A barrier's handshake and a completion land a few cycles apart at the
+    // edge, so the count takes a free and a grant in or around the sampled
+    // cycles.
+    edge_request(1'b1, held, held_txn);
+    wait_cycles(40);
+    for (int offset = 0; offset < 16; offset++) begin
+      u_ack.push_ack(held, first_dest(held), ACK_OK, cycle + 2);
+      wait_cycles(offset % 12);
+      edge_request(1'b1, tag, txn);
+      wait_response(held_txn, seen);
+      held     = tag;
+      held_txn = txn;
+      wait_cycles(12 + 7 * offset % 23);
+    end
+    edge_free(held, held_txn);
+    stop_stream();
+
+    // Short reserves, one barrier held for a few cycles each, with STATUS
+    // read back to back. Whether a reserve shows is free, but every pulse of
+    // the interrupt must be seen by a read.
+    // A pulse left from the cases before is let pass first.
+    start_stream();
+    wait_pclk(30);
+    pulses_before = stream_pulses;
+    stream_strict = 1'b1;
+    for (int hold = 0; hold < 60; hold += 5) begin
+      edge_request(1'b1, tag, txn);
+      ack_at(tag, first_dest(tag), ACK_OK, cycle + 1 + hold);
+      wait_response(txn, seen);
+      wait_cycles(130);
+    end
+    stream_strict = 1'b0;
+    stop_stream();
+    $display("reserve status: %0d of 12 short reserves raised apb_irq", stream_pulses - pulses_before);
+
+    // empty-mask bulk requests one tag above the reserve
+    start_stream();
+    for (int i = 0; i < 3; i++) begin
+      txn = u_req.push(1'b0, 5'(3 + 8 * i), 64'h0);
+      wait_response(txn, seen);
+      wait_cycles(150 + 40 * i);
+    end
+
+    // the last ack of a RETIRED tag lifts the reserve, without contention
+    txn = u_req.push(1'b0, 5'd6, (64'h1 << 20) | (64'h1 << 45));
+    wait_grant(txn, tag);
+    settle_irq(1'b1, "two-destination tag takes the count to RESERVE");
+    model.note_retire(tag, txn);
+    command(retire_word(tag, txn), "retire at the reserve");
+    ack_at(tag, 20, ACK_OK, cycle + 3);
+    settle_irq(1'b1, "RETIRED tag still in use");
+    model.retired_quiet = 1'b1;
+    ack_at(tag, 45, ACK_OK, cycle + 3);
+    model.retired_quiet = 1'b0;
+    settle_irq(1'b0, "last ack of a RETIRED tag");
+
+    // a release lifts the reserve
+    txn = u_req.push(1'b0, 5'd9, (64'h1 << 7) | (64'h1 << 58));
+    wait_grant(txn, tag);
+    settle_irq(1'b1, "second two-destination tag takes the count to RESERVE");
+    model.note_retire(tag, txn);
+    command(retire_word(tag, txn), "second retire at the reserve");
+    command(release_word(tag, 7), "first release");
+    model.note_release(tag, 7);
+    settle_irq(1'b1, "RETIRED tag with one bit left");
+    u_apb.write(REG_CMD, release_word(tag, 58));
+    model.note_release(tag, 58);
+    wait_not_busy("last release");
+    settle_irq(1'b0, "release of the last bit");
+    stop_stream();
+
+    // RESERVE 0: bulk requests take all but one tag and then the last ones
+    set_reserve(0);
+    start_stream();
+    for (int i = 0; i < 8; i++) edge_request(1'b0, tag, txn);
+    settle_irq(1'b0, "RESERVE 0 with one tag FREE", 30);
+    u_req.live_cap    = total + 1;
+    u_req.generate_on = 1'b1;
+    wait_port_quiet(50, 1000);
+    u_req.generate_on = 1'b0;
+    if (model.free_tags() != 0) model.fail($sformatf("RESERVE 0: %0d tags left FREE", model.free_tags()));
+    settle_irq(1'b0, "RESERVE 0 with every tag in use", 30);
+    free_some(10);
+    wait_port_quiet(50, 1000);
+    stop_stream();
+    set_reserve(8);
+    if (model.tags_ahead() != 9) model.fail($sformatf("reserve status: %0d tags FREE after RESERVE 0, expected 9", model.tags_ahead()));
+
+    // a logged tag, with no new entries after it
+    start_stream();
+    u_apb.write(REG_TIMEOUT, 32'h8000_0100);
+    wait_log(4 * 256 + 272 + 40 * clk_per_pclk, seen, found);
+    if (!found) model.fail("reserve status: no tag logged");
+    u_apb.write(REG_TIMEOUT, 32'h0000_0100);
+    after_access();
+
+    // each source alone, both, and a log clear beside the reserve
+    write_irq_enable(2'b01, 1'b0, 1'b1, "timeout source alone");
+    write_irq_enable(2'b10, 1'b1, 1'b0, "reserve enable with the count above RESERVE");
+    edge_request(1'b1, held, held_txn);
+    settle_irq(1'b1, "reserve source alone");
+    write_irq_enable(2'b00, 1'b1, 1'b0, "enables cleared while the bit is 1");
+    write_irq_enable(2'b10, 1'b0, 1'b1, "reserve enable set while the bit is 1");
+    write_irq_enable(2'b01, 1'b1, 1'b1, "timeout enable alone beside the reserve");
+    write_irq_enable(2'b11, 1'b1, 1'b1, "both sources");
+    stop_stream();
+    u_apb.expect_read(REG_STATUS, 32'hD, "STATUS with both sources");
+    clear_log();
+    settle_irq(1'b1, "log cleared, reserve still in force");
+    u_apb.expect_read(REG_STATUS, 32'h9, "STATUS after the log clear");
+    start_stream();
+    u_apb.write(REG_TIMEOUT, TIMEOUT_DEFAULT);
+
+    // RESERVE written while the bit is 1
+    u_apb.write(REG_RESERVE, 32'd4);
+    settle_irq(1'b0, "RESERVE lowered below the count while the bit is 1", 36);
+    u_apb.write(REG_RESERVE, 32'd8);
+    settle_irq(1'b1, "RESERVE raised to the count again", 36);
+    u_apb.write(REG_RESERVE, 32'd0);
+    settle_irq(1'b0, "RESERVE 0 written while the bit is 1", 36);
+    u_apb.write(REG_RESERVE, 32'd12);
+    settle_irq(1'b1, "RESERVE 12 written while the bit is 0", 36);
+    u_apb.write(REG_RESERVE, 32'd8);
+    settle_irq(1'b1, "RESERVE 8 written while the bit is 1", 36);
+    stop_stream();
+
+    // FREE_TAGS beside the bit in an idle time, at and below the reserve
+    idle_status("count at the reserve");
+    set_reserve(0);
+    idle_status("RESERVE 0");
+    set_reserve(8);
+    edge_free(held, held_txn);
+
+    // drain
+    u_apb.write(REG_IRQ_ENABLE, 32'h1);
+    u_ack.auto_ack = 1'b1;
+    free_all_tags();
+    finish_checks("reserve status");
+    $display("reserve status: STATUS reads bound to 1 %0d, bound to 0 %0d, free %0d",
+             model.status_bound_one, model.status_bound_zero, model.status_free);
+    if (model.status_bound_one == 0 || model.status_bound_zero == 0)
+      model.fail("reserve status: no STATUS read was bound to both values");
+  endtask
+
+  task automatic test_reserve_status();
+    start();
+    reserve_status_cases();
+    $display("FIGURE cycles %0d", cycle);
+  endtask
+
+  // ==========================================================================
   // Run
   // ==========================================================================
   initial begin
@@ -2368,13 +2887,14 @@
       "apb_reset":         begin watchdog = 60000;  test_apb_reset();         end
       "reset_first_cycle": begin watchdog = 40000;  test_reset_first_cycle(); end
       "errors":            begin watchdog = 40000;  test_errors();            end
-      "timeout":           begin watchdog = 60000;  test_timeout();           end
+      "timeout":           begin watchdog = 100000; test_timeout();           end
       "rsp_stall":         begin watchdog = 60000;  test_rsp_stall();         end
       "one_bank":          begin watchdog = 60000;  test_one_bank();          end
       "random":            begin watchdog = 80000;  test_random();            end
       "models":            begin watchdog = 40000;  test_models();            end
       "fill":              begin watchdog = 100000;  test_fill();              end
       "reserve":           begin watchdog = 60000;  test_reserve();           end
+      "reserve_status":    begin watchdog = 60000;  test_reserve_status();    end
       default:             model.fail($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s: %0d grants, %0d responses, %0d acks, %0d errors",
