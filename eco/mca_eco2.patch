diff --git a/rtl/mca.sv b/rtl/mca.sv
index ef5d5d0..2440c6b 100644
--- a/rtl/mca.sv
+++ b/rtl/mca.sv
@@ -104,6 +104,7 @@ module mca
   logic                                       timeout_enable;
   logic      [6:0]                            timeout_limit;
   logic      [3:0]                            tick_shift;
+  logic      [3:0]                            barrier_reserve;
 
   logic                                       command_valid;
   command_t                                   command;
@@ -156,6 +157,7 @@ module mca
     .command_valid      (command_valid),
     .command            (command),
     .command_taken      (command_taken),
+    .barrier_reserve    (barrier_reserve),
     .tick_shift         (tick_shift),
     .now                (now),
     .free_count         (free_count)
@@ -249,6 +251,7 @@ module mca
     .timeout_enable     (timeout_enable),
     .timeout_limit      (timeout_limit),
     .tick_shift         (tick_shift),
+    .barrier_reserve    (barrier_reserve),
     .command_valid      (command_valid),
     .command            (command),
     .command_taken      (command_taken),
diff --git a/rtl/mca_alloc.sv b/rtl/mca_alloc.sv
index 75265b6..ec47ad7 100644
--- a/rtl/mca_alloc.sv
+++ b/rtl/mca_alloc.sv
@@ -34,7 +34,8 @@ module mca_alloc
   input  command_t                             command,
   output logic                                 command_taken,
 
-  // Tick counter and free count
+  // Configuration, tick counter and free count
+  input  logic [3:0]                           barrier_reserve,
   input  logic [3:0]                           tick_shift,
   output logic [7:0]                           now,
   output logic [FREE_BITS-1:0]                 free_count
@@ -394,12 +395,34 @@ module mca_alloc
   // One R1 edge without a request for a pending command
   assign plan_bubble = command_valid & ~command_taken & ~cmd_bubble & ~r0_command & command_fits;
 
+  // ---------------------------------------------------------------------------
+  // Reserve for barriers
+  // ---------------------------------------------------------------------------
+  // The free count does not yet hold the requests of the last two cycles:
+  // the one at R0 (r0_valid) and a handshake in this cycle. Both compares
+  // start from flops, and the handshake from the pins only selects one.
+  // Inside the reserve the ready register takes flush_ordered from the pins,
+  // so a barrier is accepted only in a cycle after one without a handshake.
+  logic [4:0] reserve_floor;
+  logic       reserve_on;
+  logic       within_idle;
+  logic       within_taken;
+  logic       barrier_next;
+  logic       reserve_open;
+
+  assign reserve_on    = |barrier_reserve;
+  assign reserve_floor = {1'b0, barrier_reserve} + {4'b0, r0_valid};
+  assign within_idle   = reserve_on & (free_count <= FREE_BITS'(reserve_floor));
+  assign within_taken  = reserve_on & (free_count <= FREE_BITS'(reserve_floor) + 1'b1);
+  assign barrier_next  = req_valid & req_data[87] & ~req_ready;
+  assign reserve_open  = handshake ? ~within_taken : (~within_idle | barrier_next);
+
   always_ff @(posedge clk) begin
     if (alloc_reset) begin
       req_ready  <= 1'b0;
       cmd_bubble <= 1'b0;
     end else begin
-      req_ready  <= enough & ~plan_bubble;
+      req_ready  <= enough & ~plan_bubble & reserve_open;
       cmd_bubble <= plan_bubble;
     end
   end
diff --git a/rtl/mca_regs.sv b/rtl/mca_regs.sv
index 789e268..b1a8d10 100644
--- a/rtl/mca_regs.sv
+++ b/rtl/mca_regs.sv
@@ -27,6 +27,7 @@ module mca_regs
   output logic                            timeout_enable,
   output logic [6:0]                      timeout_limit,
   output logic [3:0]                      tick_shift,
+  output logic [3:0]                      barrier_reserve,
 
   // Commands
   output logic                            command_valid,
@@ -73,6 +74,7 @@ module mca_regs
   logic                              config_enable;
   logic [6:0]                        config_limit;
   logic [3:0]                        config_shift;
+  logic [3:0]                        config_reserve;
   logic                              command_request;
   logic [31:0]                       command_word;
   logic                              snapshot_request;
@@ -109,6 +111,7 @@ module mca_regs
     .config_enable         (config_enable),
     .config_limit          (config_limit),
     .config_shift          (config_shift),
+    .config_reserve        (config_reserve),
     .command_request       (command_request),
     .command_word          (command_word),
     .snapshot_request      (snapshot_request),
@@ -137,6 +140,7 @@ module mca_regs
     .config_enable         (config_enable),
     .config_limit          (config_limit),
     .config_shift          (config_shift),
+    .config_reserve        (config_reserve),
     .command_request       (command_request),
     .command_word          (command_word),
     .snapshot_request      (snapshot_request),
@@ -151,6 +155,7 @@ module mca_regs
     .timeout_enable        (timeout_enable),
     .timeout_limit         (timeout_limit),
     .tick_shift            (tick_shift),
+    .barrier_reserve       (barrier_reserve),
     .command_valid         (command_valid),
     .command               (command),
     .command_taken         (command_taken),
diff --git a/rtl/mca_regs_apb.sv b/rtl/mca_regs_apb.sv
index 75be815..b3e5ed8 100644
--- a/rtl/mca_regs_apb.sv
+++ b/rtl/mca_regs_apb.sv
@@ -28,6 +28,7 @@ module mca_regs_apb
   output logic                            config_enable,
   output logic [6:0]                      config_limit,
   output logic [3:0]                      config_shift,
+  output logic [3:0]                      config_reserve,
 
   // Commands to the core
   output logic                            command_request,
@@ -57,11 +58,14 @@ module mca_regs_apb
   localparam logic [9:0] WORD_CMD         = 10'd6;
   localparam logic [9:0] WORD_FREE_TAGS   = 10'd7;
   localparam logic [9:0] WORD_COUNTER     = 10'd8;
-  localparam logic [9:0] WORD_LAST        = 10'd13;
+  localparam logic [9:0] WORD_COUNT_LAST  = 10'd13;
+  localparam logic [9:0] WORD_RESERVE     = 10'd14;
+  localparam logic [9:0] WORD_LAST        = 10'd14;
 
   localparam logic       ENABLE_RESET     = 1'b1;
   localparam logic [6:0] LIMIT_RESET      = 7'd100;
   localparam logic [3:0] SHIFT_RESET      = 4'd12;
+  localparam logic [3:0] RESERVE_RESET    = 4'd8;
 
   // ---------------------------------------------------------------------------
   // Crossings into pclk
@@ -168,6 +172,7 @@ module mca_regs_apb
   logic        timeout_enable_reg;
   logic [6:0]  timeout_limit_reg;
   logic [3:0]  tick_shift_reg;
+  logic [3:0]  reserve_reg;
   logic        irq_enable_reg;
   logic [6:0]  limit_written;
 
@@ -175,7 +180,8 @@ module mca_regs_apb
   assign access = apb_sel & apb_enable & ~apb_ready;
   assign mapped = (word <= WORD_LAST);
 
-  assign read_only = (word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_LOG_TXN) | (word >= WORD_FREE_TAGS);
+  assign read_only = (word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_LOG_TXN) |
+                     ((word >= WORD_FREE_TAGS) & (word <= WORD_COUNT_LAST));
 
   // Commands need an idle command path and a ready core
   assign command_blocked = command_busy | ~core_ready_copy;
@@ -199,7 +205,7 @@ module mca_regs_apb
     read_value = '0;
     case (word)
       WORD_ID: begin
-        read_value = {16'h4D43, 8'h02, 8'(NUM_BANKS)};
+        read_value = {16'h4D43, 8'h03, 8'(NUM_BANKS)};
       end
       WORD_STATUS: begin
         read_value = {29'd0, log_valid_copy, command_busy, core_ready_copy};
@@ -219,6 +225,9 @@ module mca_regs_apb
       WORD_FREE_TAGS: begin
         read_value = {19'd0, free_count_copy};
       end
+      WORD_RESERVE: begin
+        read_value = {28'd0, reserve_reg};
+      end
       default: begin
         for (int counter = 0; counter < 6; counter++) begin
           if (word == WORD_COUNTER + 10'(counter)) begin
@@ -256,6 +265,7 @@ module mca_regs_apb
       timeout_enable_reg <= ENABLE_RESET;
       timeout_limit_reg  <= LIMIT_RESET;
       tick_shift_reg     <= SHIFT_RESET;
+      reserve_reg        <= RESERVE_RESET;
       irq_enable_reg     <= 1'b1;
     end else if (access && apb_write && !error) begin
       if (word == WORD_TIMEOUT) begin
@@ -266,6 +276,9 @@ module mca_regs_apb
       if (word == WORD_IRQ_ENABLE) begin
         irq_enable_reg     <= apb_wdata[0];
       end
+      if (word == WORD_RESERVE) begin
+        reserve_reg        <= apb_wdata[3:0];
+      end
     end
   end
 
@@ -277,11 +290,13 @@ module mca_regs_apb
       config_enable  <= ENABLE_RESET;
       config_limit   <= LIMIT_RESET;
       config_shift   <= SHIFT_RESET;
+      config_reserve <= RESERVE_RESET;
     end else if (config_ack_synced == config_request) begin
       config_request <= ~config_request;
       config_enable  <= timeout_enable_reg;
       config_limit   <= timeout_limit_reg;
       config_shift   <= tick_shift_reg;
+      config_reserve <= reserve_reg;
     end
   end
 
diff --git a/rtl/mca_regs_core.sv b/rtl/mca_regs_core.sv
index c04d97d..87b8545 100644
--- a/rtl/mca_regs_core.sv
+++ b/rtl/mca_regs_core.sv
@@ -17,6 +17,7 @@ module mca_regs_core
   input  logic                            config_enable,
   input  logic [6:0]                      config_limit,
   input  logic [3:0]                      config_shift,
+  input  logic [3:0]                      config_reserve,
 
   // Commands from the APB half
   input  logic                            command_request,
@@ -37,6 +38,7 @@ module mca_regs_core
   output logic                            timeout_enable,
   output logic [6:0]                      timeout_limit,
   output logic [3:0]                      tick_shift,
+  output logic [3:0]                      barrier_reserve,
   output logic                            command_valid,
   output command_t                        command,
   input  logic                            command_taken,
@@ -113,19 +115,21 @@ module mca_regs_core
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
-      timeout_enable <= 1'b1;
-      timeout_limit  <= 7'd100;
-      tick_shift     <= 4'd12;
-      config_ack     <= 1'b0;
-      config_loaded  <= 1'b0;
+      timeout_enable  <= 1'b1;
+      timeout_limit   <= 7'd100;
+      tick_shift      <= 4'd12;
+      barrier_reserve <= 4'd8;
+      config_ack      <= 1'b0;
+      config_loaded   <= 1'b0;
     end else if (apb_in_reset) begin
-      config_loaded  <= 1'b0;
+      config_loaded   <= 1'b0;
     end else if (config_new) begin
-      timeout_enable <= config_enable;
-      timeout_limit  <= config_limit;
-      tick_shift     <= config_shift;
-      config_ack     <= config_request_synced;
-      config_loaded  <= 1'b1;
+      timeout_enable  <= config_enable;
+      timeout_limit   <= config_limit;
+      tick_shift      <= config_shift;
+      barrier_reserve <= config_reserve;
+      config_ack      <= config_request_synced;
+      config_loaded   <= 1'b1;
     end
   end
 
diff --git a/tb/mca_apb_agent.sv b/tb/mca_apb_agent.sv
index 40852e8..3989e5f 100644
--- a/tb/mca_apb_agent.sv
+++ b/tb/mca_apb_agent.sv
@@ -31,6 +31,7 @@ module mca_apb_agent
   // ==========================================================================
   logic [31:0] timeout_reg = TIMEOUT_DEFAULT;
   logic        irq_enable  = 1'b1;
+  logic [3:0]  reserve_reg = 4'(RESERVE_DEFAULT);
   logic        irq_seen    = 1'b0;
   longint      accesses    = 0;
   longint      last_done   = -1;
@@ -101,8 +102,12 @@ module mca_apb_agent
       timeout_reg = {wdata[31], 16'h0, (wdata[14:8] == 7'd0) ? 7'd1 : wdata[14:8], 4'h0, wdata[3:0]};
       model.configure_shift(int'(wdata[3:0]), cycle, cycle + 18 * clk_per_pclk);
     end
-    if (write && !slverr && addr[11:2] == REG_IRQ_ENABLE[11:2]) irq_enable = wdata[0];
     if (write && !slverr && addr[11:2] == REG_CMD[11:2]) model.note_command_word(wdata);
+    if (write && !slverr && addr[11:2] == REG_IRQ_ENABLE[11:2]) irq_enable = wdata[0];
+    if (write && !slverr && addr[11:2] == REG_RESERVE[11:2]) begin
+      reserve_reg = wdata[3:0];
+      model.configure_reserve(int'(wdata[3:0]), cycle + 16 * clk_per_pclk + 2);
+    end
     busy = 1'b0;
   endtask
 
@@ -139,6 +144,7 @@ module mca_apb_agent
   function automatic void apb_reset_seen();
     timeout_reg = TIMEOUT_DEFAULT;
     irq_enable  = 1'b1;
+    reserve_reg = 4'(RESERVE_DEFAULT);
   endfunction
 
   // ==========================================================================
diff --git a/tb/mca_ref_pkg.sv b/tb/mca_ref_pkg.sv
index bb0c881..acccf8f 100644
--- a/tb/mca_ref_pkg.sv
+++ b/tb/mca_ref_pkg.sv
@@ -19,7 +19,7 @@ package mca_ref_pkg;
   localparam logic [2:0] ACK_RETRY   = 3'd1;
   localparam logic [2:0] ACK_ERROR   = 3'd2;
 
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
 
   localparam logic [1:0] RSP_OK      = 2'd0;
   localparam logic [1:0] RSP_ERROR   = 2'd1;
@@ -34,9 +34,11 @@ package mca_ref_pkg;
   localparam logic [11:0] REG_CMD         = 12'h018;
   localparam logic [11:0] REG_FREE_TAGS   = 12'h01C;
   localparam logic [11:0] REG_DROP_PARITY = 12'h020;
+  localparam logic [11:0] REG_RESERVE     = 12'h038;
 
   localparam logic [31:0] TIMEOUT_DEFAULT = 32'h8000_640C;
   localparam int          SHIFT_DEFAULT   = 12;
+  localparam int          RESERVE_DEFAULT = 8;
 
   typedef enum logic [1:0] {
     TAG_FREE,
@@ -239,6 +241,16 @@ package mca_ref_pkg;
     int          shift_next;
     longint      late_switch;
 
+    // RESERVE as the core may hold it: the lowest and highest of the values
+    // that can be in use until reserve_settle, and the value from then on
+    int          reserve_low;
+    int          reserve_high;
+    int          reserve_next;
+    longint      reserve_settle;
+    bit          port_valid_before;
+    bit          port_barrier_before;
+    bit          port_handshake_before;
+
     // statistics
     longint      grants;
     longint      responses;
@@ -254,6 +266,10 @@ package mca_ref_pkg;
       shift_late  = SHIFT_DEFAULT;
       shift_next  = SHIFT_DEFAULT;
       late_switch = -1;
+      reserve_low    = RESERVE_DEFAULT;
+      reserve_high   = RESERVE_DEFAULT;
+      reserve_next   = RESERVE_DEFAULT;
+      reserve_settle = -1;
       reset_core(0);
     endfunction
 
@@ -305,6 +321,9 @@ package mca_ref_pkg;
       ticking   = 1'b0;
       now_early = 0;
       now_late  = 0;
+      port_valid_before     = 1'b0;
+      port_barrier_before   = 1'b0;
+      port_handshake_before = 1'b0;
     endfunction
 
     function void set_banks(int banks);
@@ -349,6 +368,79 @@ package mca_ref_pkg;
         now_late++;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Reserve for barriers
+    // ------------------------------------------------------------------------
+    // A new value is in use by cycle by_cycle. Until then the core may hold
+    // it or any value it held since the last settled one.
+    function void configure_reserve(int value, longint by_cycle);
+      step_reserve();
+      if (value < reserve_low)  reserve_low  = value;
+      if (value > reserve_high) reserve_high = value;
+      reserve_next   = value;
+      reserve_settle = by_cycle;
+    endfunction
+
+    // The core's copy takes its reset value with the core, then the register
+    // file's value.
+    function void reserve_core_reset(int regfile_value, longint by_cycle);
+      step_reserve();
+      reserve_low  = (RESERVE_DEFAULT < regfile_value) ? RESERVE_DEFAULT : regfile_value;
+      reserve_high = (RESERVE_DEFAULT > regfile_value) ? RESERVE_DEFAULT : regfile_value;
+      reserve_next   = regfile_value;
+      reserve_settle = by_cycle;
+    endfunction
+
+    function void step_reserve();
+      if (reserve_settle >= 0 && cycle >= reserve_settle) begin
+        reserve_low    = reserve_next;
+        reserve_high   = reserve_next;
+        reserve_settle = -1;
+      end
+    endfunction
+
+    // Tags that a request in this cycle finds FREE, counting every earlier
+    // handshake as in use and every completion at its ack. The design frees
+    // later, so its own count is never above this one.
+    function int tags_ahead();
+      int taken = 0;
+      for (int i = 0; i < accepted.size(); i++)
+        if (!preallocated.exists(int'(accepted[i].txn_id))) taken++;
+      return num_banks * TAGS_PER_BANK - live_tags - taken;
+    endfunction
+
+    // A bulk request may take a tag only when RESERVE tags stay FREE after
+    // it, for the lowest value the core may hold. RESERVE 0 turns the
+    // reserve off.
+    function bit bulk_allowed(int ahead);
+      return reserve_low == 0 || ahead > reserve_low;
+    endfunction
+
+    // in force for every value the core may hold
+    function bit reserve_in_force(int ahead);
+      return reserve_low != 0 && ahead <= reserve_low;
+    endfunction
+
+    function bit above_reserve(int ahead);
+      return reserve_high == 0 || ahead > reserve_high;
+    endfunction
+
+    // Within the reserve req_ready may be high only after a cycle in which a
+    // barrier was presented and no handshake took place.
+    function void check_reserve_port(bit valid, bit barrier, bit ready, int ahead);
+      step_reserve();
+      if (valid && ready && !barrier && !bulk_allowed(ahead))
+        fail($sformatf("bulk request taken with %0d tags FREE ahead of it, RESERVE %0d",
+                       ahead, reserve_low));
+      if (ready && reserve_in_force(ahead) &&
+          !(port_valid_before && port_barrier_before && !port_handshake_before))
+        fail($sformatf("req_ready within the reserve (%0d tags FREE, RESERVE %0d) without a barrier presented alone before",
+                       ahead, reserve_low));
+      port_valid_before     = valid;
+      port_barrier_before   = valid && barrier;
+      port_handshake_before = valid && ready;
+    endfunction
+
     function int now_lo();
       return (now_early < now_late) ? now_early : now_late;
     endfunction
diff --git a/tb/mca_req_agent.sv b/tb/mca_req_agent.sv
index d60b260..cf26058 100644
--- a/tb/mca_req_agent.sv
+++ b/tb/mca_req_agent.sv
@@ -43,6 +43,8 @@ module mca_req_agent
   request_t    directed[$];
   request_t    current;
   bit          presenting      = 1'b0;
+  request_t    replacement;
+  bit          replace_next    = 1'b0;
   logic [17:0] next_txn        = 18'h0_0001;
 
   longint      handshakes      = 0;
@@ -126,6 +128,14 @@ module mca_req_agent
     return r;
   endfunction
 
+  // Puts a request in the place of the waiting bulk request, in the first
+  // cycle that the port rules allow.
+  function automatic logic [17:0] replace(logic fo, logic [4:0] src, logic [63:0] mask);
+    replacement  = make_directed(fo, src, mask);
+    replace_next = 1'b1;
+    return replacement.txn_id;
+  endfunction
+
   function automatic bit idle();
     return !presenting && directed.size() == 0;
   endfunction
@@ -140,10 +150,13 @@ module mca_req_agent
   always @(posedge clk) begin
     request_t granted;
     int       tag;
+    int       ahead;
 
     // sample
     if (!ignore) begin
-      if (measuring && req_valid && model.banks_with_free() >= 4) begin
+      ahead = model.tags_ahead();
+      model.check_reserve_port(req_valid, current.flush_ordered, req_ready, ahead);
+      if (measuring && req_valid && model.banks_with_free() >= 4 && model.above_reserve(ahead)) begin
         count_valid++;
         if (req_ready) count_taken++;
       end
@@ -164,7 +177,8 @@ module mca_req_agent
 
     // drive
     if (quiet_next) begin
-      presenting = 1'b0;
+      presenting   = 1'b0;
+      replace_next = 1'b0;
       req_valid <= 1'b0;
     end else begin
       if (!presenting) begin
@@ -175,6 +189,10 @@ module mca_req_agent
           current    = make_request();
           presenting = 1'b1;
         end
+      end else if (replace_next && !req_ready && !current.flush_ordered) begin
+        current      = replacement;
+        replace_next = 1'b0;
+        replaced++;
       end else if (!req_ready && !current.flush_ordered && generate_on && directed.size() == 0 &&
                    replace_percent != 0 && rng.chance(replace_percent)) begin
         current = make_request();
diff --git a/tb/mca_tb.sv b/tb/mca_tb.sv
index 001bc02..2261401 100644
--- a/tb/mca_tb.sv
+++ b/tb/mca_tb.sv
@@ -199,6 +199,7 @@ module mca_tb;
       model.reset_core(cycle);
       model.core_released(core_reset_until, int'(u_apb.timeout_reg[3:0]),
                           core_reset_until + 2 + 34 * clk_per_pclk);
+      model.reserve_core_reset(int'(u_apb.reserve_reg), core_reset_until + 2 + 34 * clk_per_pclk);
     end
 
     if (cycle >= core_reset_from + 1) begin
@@ -243,8 +244,10 @@ module mca_tb;
   always @(posedge pclk) begin
     presetn <= !(pcycle + 1 >= apb_reset_from && pcycle + 1 < apb_reset_until);
     if (pcycle + 1 == apb_reset_from && apb_reset_from != 0) u_apb.apb_reset_seen();
-    if (pcycle + 1 == apb_reset_until && apb_reset_from != 0)
+    if (pcycle + 1 == apb_reset_until && apb_reset_from != 0) begin
       model.configure_shift(SHIFT_DEFAULT, cycle, cycle + 20 * clk_per_pclk);
+      model.configure_reserve(RESERVE_DEFAULT, cycle + 20 * clk_per_pclk);
+    end
   end
 
   // ==========================================================================
@@ -437,6 +440,21 @@ module mca_tb;
     wait_not_busy("log clear");
   endtask
 
+  // An APB access can end in the same time step as a clk falling edge. A
+  // wait for a clk edge started in that step made the simulator skip the
+  // falling edge's processes and the cycle count with them, so the reserve
+  // cases wait for the next pclk edge after an access first.
+  task automatic after_access();
+    wait_pclk(1);
+  endtask
+
+  // written, and in use by the core once the transfer's bound has passed
+  task automatic set_reserve(int value);
+    u_apb.write(REG_RESERVE, 32'(value));
+    after_access();
+    wait_cycles(16 * clk_per_pclk + 4);
+  endtask
+
   task automatic print_figure(string name, real value);
     $display("FIGURE %s %0.3f", name, value);
   endtask
@@ -1501,7 +1519,7 @@ module mca_tb;
     u_apb.expect_read(REG_CMD, 32'h0, "CMD read");
     u_apb.expect_read(REG_STATUS, 32'h1, "STATUS when idle");
     for (int i = 0; i < 5; i++) begin
-      logic [11:0] unmapped[5] = '{12'h038, 12'h03C, 12'h100, 12'h7FC, 12'hFFC};
+      logic [11:0] unmapped[5] = '{12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
       u_apb.expect_error(1'b0, unmapped[i], 32'h0, "unmapped read");
       u_apb.expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped write");
     end
@@ -2027,7 +2045,20 @@ module mca_tb;
     u_ack.auto_ack    = 1'b0;
     u_req.mask_kind   = u_req.MASK_SINGLE;
     u_req.live_cap    = total;
+    u_req.fo_percent  = 0;
     u_req.generate_on = 1'b1;
+
+    // Bulk requests stop at the reserve, and barriers put in the waiting
+    // bulk request's place take the last tags.
+    while (model.tags_ahead() > RESERVE_DEFAULT && cycle < 20000) @(posedge clk);
+    wait_cycles(100);
+    if (model.tags_ahead() != RESERVE_DEFAULT || u_req.current.flush_ordered)
+      model.fail($sformatf("one_bank: %0d tags FREE with a bulk request waiting, RESERVE %0d",
+                           model.tags_ahead(), RESERVE_DEFAULT));
+    check_free_tags("bulk requests at the reserve");
+    after_access();
+    u_req.fo_percent      = 100;
+    u_req.replace_percent = 100;
     while (model.live_tags != total && cycle < 20000) @(posedge clk);
     wait_cycles(100);
     u_req.generate_on = 1'b0;
@@ -2047,7 +2078,7 @@ module mca_tb;
     wait_cycles(50);
     check_free_tags("twelve tags free in one bank");
 
-    // one handshake every fourth cycle
+    // one handshake every fourth cycle, barriers within the reserve
     count_before = u_req.handshakes;
     seen_count   = count_before;
     previous     = -1;
@@ -2075,6 +2106,9 @@ module mca_tb;
       for (int d = 0; d < DESTS; d++)
         if (model.state[tag] != TAG_FREE && model.pending[tag][d]) u_ack.push_ack(tag, d, ACK_OK, 0);
     finish_checks("one_bank");
+
+    // The design takes twelve runs at most, so the reserve's cases run here.
+    reserve_cases();
     $display("FIGURE cycles %0d", cycle);
   endtask
 
@@ -2121,6 +2155,9 @@ module mca_tb;
     model.exact_order = 1'b1;
     u_rsp.set_ready(100);
 
+    // Bulk requests take the last tags here, so the reserve is off.
+    set_reserve(0);
+
     // one free tag in the whole block
     fill_all_tags();
     tag = (model.num_banks / 2) * TAGS_PER_BANK + 17;
@@ -2519,6 +2556,9 @@ module mca_tb;
     // counters off zero and a logged tag through a long core reset
     long_core_reset();
 
+    // Bulk requests take every tag here, so the reserve is off.
+    set_reserve(0);
+
     // every tag in use, one more request waiting
     u_req.live_cap    = total + 1;
     u_req.generate_on = 1'b1;
@@ -2575,6 +2615,303 @@ module mca_tb;
     $display("FIGURE cycles %0d", cycle);
   endtask
 
+  // ==========================================================================
+  // Test: reserve for barriers
+  // ==========================================================================
+  // The model checks every handshake against the reserve in every run. The
+  // cases below bring the free count to the reserve's edge and check where
+  // bulk requests stop, how barriers pass, and when a bulk request goes on.
+  logic [63:0] reserve_dest_mask = 64'h1;
+
+  task automatic reserve_mask(output logic [63:0] mask, output logic [4:0] src);
+    reserve_dest_mask = {reserve_dest_mask[62:0], reserve_dest_mask[63]};
+    mask = reserve_dest_mask;
+    src  = 5'(u_req.rng.below(32));
+  endtask
+
+  // Waits until no handshake has been seen for a while.
+  task automatic wait_port_quiet(int quiet, int limit);
+    longint deadline;
+    deadline = cycle + limit;
+    wait_cycles(10);
+    while (cycle < deadline && (cycle < u_req.last_handshake + quiet || !u_ack.queues_empty()))
+      @(posedge clk);
+  endtask
+
+  // Presents taken + 1 bulk requests back to back. Exactly taken of them
+  // have their handshake, and the last waits with RESERVE tags FREE.
+  task automatic bulk_to_reserve(int taken, int reserve, string what);
+    longint      handshakes_before;
+    logic [63:0] mask;
+    logic [4:0]  src;
+    handshakes_before = u_req.handshakes;
+    for (int i = 0; i <= taken; i++) begin
+      reserve_mask(mask, src);
+      void'(u_req.push(1'b0, src, mask));
+    end
+    wait_port_quiet(100, 2000);
+    if (u_req.handshakes - handshakes_before != taken)
+      model.fail($sformatf("%s: %0d bulk requests taken, expected %0d", what, u_req.handshakes - handshakes_before, taken));
+    if (model.tags_ahead() != reserve)
+      model.fail($sformatf("%s: %0d tags FREE at the reserve, expected %0d", what, model.tags_ahead(), reserve));
+    if (!u_req.presenting || u_req.current.flush_ordered)
+      model.fail($sformatf("%s: no bulk request waits at the reserve", what));
+    check_free_tags(what);
+    after_access();
+  endtask
+
+  // A barrier in the waiting bulk request's place is taken.
+  task automatic barrier_in_place();
+    logic [63:0] mask;
+    logic [4:0]  src;
+    logic [17:0] txn;
+    int          tag;
+    reserve_mask(mask, src);
+    txn = u_req.replace(1'b1, src, mask);
+    wait_grant(txn, tag);
+  endtask
+
+  // Barriers held valid within the reserve: one handshake every second
+  // cycle while four banks hold free tags, never two in a row.
+  task automatic barrier_stream(int count, string what);
+    longint      handshakes_before;
+    longint      seen;
+    longint      previous;
+    int          banks;
+    logic [63:0] mask;
+    logic [4:0]  src;
+    handshakes_before = u_req.handshakes;
+    seen              = handshakes_before;
+    previous          = -1;
+    banks             = model.banks_with_free();
+    for (int i = 0; i < count; i++) begin
+      reserve_mask(mask, src);
+      void'(u_req.push(1'b1, src, mask));
+    end
+    while (u_req.handshakes < handshakes_before + count && cycle < watchdog) begin
+      @(posedge clk);
+      if (u_req.handshakes != seen) begin
+        seen = u_req.handshakes;
+        if (previous >= 0 && (u_req.last_handshake - previous < 2 ||
+                              (banks >= 4 && u_req.last_handshake - previous != 2)))
+          model.fail($sformatf("%s: barrier handshakes in cycles %0d and %0d with %0d banks holding free tags",
+                               what, previous, u_req.last_handshake, banks));
+        previous = u_req.last_handshake;
+        banks    = model.banks_with_free();
+      end
+    end
+  endtask
+
+  // Completes tags one at a time until the count passes the reserve. The
+  // waiting bulk request must be taken no later than two cycles after the
+  // response of that completion is first valid. The model's port check
+  // catches it taken earlier.
+  task automatic lift_reserve(int reserve, string what);
+    logic [63:0] mask;
+    logic [4:0]  src;
+    logic [17:0] lifting;
+    longint      handshakes_before;
+    longint      seen;
+    bit          lifted;
+    handshakes_before = u_req.handshakes;
+    reserve_mask(mask, src);
+    void'(u_req.push(1'b0, src, mask));
+    wait_cycles(20);
+    lifted = 1'b0;
+    seen   = cycle;
+    for (int tag = 0; tag < model.num_banks * TAGS_PER_BANK && !lifted; tag++) begin
+      if (model.state[tag] != TAG_ALLOCATED) continue;
+      lifted  = model.tags_ahead() + 1 > reserve;
+      lifting = model.source[tag].txn_id;
+      for (int d = 0; d < DESTS; d++) if (model.pending[tag][d]) u_ack.push_ack(tag, d, ACK_OK, 0);
+      wait_response(lifting, seen);
+    end
+    wait (cycle >= seen + 6);
+    if (u_req.handshakes != handshakes_before + 1)
+      model.fail($sformatf("%s: the waiting bulk request was not taken after the reserve lifted", what));
+    else if (u_req.last_handshake > seen + 2)
+      model.fail($sformatf("%s: bulk request taken in cycle %0d, response of the lifting completion in %0d",
+                           what, u_req.last_handshake, seen));
+    else
+      $display("%s: bulk request taken %0d cycles after the response of the lifting completion",
+               what, u_req.last_handshake - seen);
+  endtask
+
+  // completes count tags of the fill
+  task automatic free_some(int count);
+    int freed;
+    freed = 0;
+    for (int tag = 0; tag < model.num_banks * TAGS_PER_BANK && freed < count; tag++) begin
+      if (model.state[tag] != TAG_ALLOCATED) continue;
+      for (int d = 0; d < DESTS; d++) if (model.pending[tag][d]) u_ack.push_ack(tag, d, ACK_OK, 0);
+      freed++;
+    end
+  endtask
+
+  // Barriers and bulk requests, each waiting bulk request replaced at
+  // random, with acks freeing tags a while after their grant.
+  task automatic reserve_traffic();
+    u_req.mask_kind       = u_req.MASK_SMALL;
+    u_req.fo_percent      = 50;
+    u_req.replace_percent = 30;
+    u_req.live_cap        = model.num_banks * TAGS_PER_BANK - 2;
+    u_ack.auto_ack        = 1'b1;
+    u_ack.delay_min       = 20;
+    u_ack.delay_span      = 200;
+    u_req.generate_on     = 1'b1;
+  endtask
+
+  // Bulk requests only, no acks: the count falls to the reserve and stops.
+  task automatic settle_at_reserve(int reserve, string what);
+    u_req.generate_on     = 1'b0;
+    u_req.replace_percent = 0;
+    u_ack.auto_ack        = 1'b0;
+    wait_port_quiet(50, 4000);
+    u_req.fo_percent  = 0;
+    u_req.mask_kind   = u_req.MASK_SINGLE;
+    u_req.live_cap    = model.num_banks * TAGS_PER_BANK + 1;
+    u_req.generate_on = 1'b1;
+    wait_port_quiet(200, 6000);
+    u_req.generate_on = 1'b0;
+    if (model.tags_ahead() != reserve)
+      model.fail($sformatf("%s: bulk requests stopped with %0d tags FREE, RESERVE %0d", what,
+                           model.tags_ahead(), reserve));
+    check_free_tags(what);
+    after_access();
+  endtask
+
+  task automatic reserve_cases();
+    int          reserve_values[5] = '{0, 1, 8, 12, 15};
+    int          total;
+    int          in_reserve;
+    logic [31:0] value;
+    bit          slverr;
+    longint      handshakes_before;
+    longint      written;
+    total = model.num_banks * TAGS_PER_BANK;
+    u_rsp.set_ready(100);
+    u_ack.auto_ack = 1'b0;
+
+    // register
+    u_apb.expect_read(REG_RESERVE, 32'(RESERVE_DEFAULT), "RESERVE after reset");
+    u_apb.write(REG_RESERVE, 32'hFFFF_FFF3);
+    u_apb.expect_read(REG_RESERVE, 32'h3, "RESERVE keeps bits 3:0");
+    u_apb.expect_error(1'b0, 12'h03C, 32'h0, "read after RESERVE");
+    after_access();
+
+    // fill with the reserve off, 18 tags left
+    set_reserve(0);
+    u_req.mask_kind   = u_req.MASK_SINGLE;
+    u_req.fo_percent  = 0;
+    u_req.live_cap    = total - 18;
+    u_req.generate_on = 1'b1;
+    while (model.live_tags != total - 18 && cycle < 20000) @(posedge clk);
+    u_req.generate_on = 1'b0;
+    wait_port_quiet(50, 500);
+    check_free_tags("18 tags left");
+    after_access();
+
+    // RESERVE 15: barrier in place, barrier stream, lift
+    set_reserve(15);
+    bulk_to_reserve(3, 15, "RESERVE 15");
+    barrier_in_place();
+    barrier_stream(6, "RESERVE 15");
+    lift_reserve(15, "RESERVE 15");
+
+    // RESERVE 8, then lowered to 6 while a bulk request waits
+    set_reserve(8);
+    bulk_to_reserve(7, 8, "RESERVE 8");
+    handshakes_before = u_req.handshakes;
+    u_apb.write(REG_RESERVE, 32'h6);
+    written = cycle;
+    after_access();
+    while (u_req.handshakes == handshakes_before && cycle < written + 16 * clk_per_pclk + 8) @(posedge clk);
+    if (u_req.handshakes == handshakes_before)
+      model.fail($sformatf("RESERVE 6: the waiting bulk request was not taken within 16 pclk of the write in cycle %0d",
+                           written));
+    bulk_to_reserve(1, 6, "RESERVE 6");
+
+    // RESERVE 1, then 0, which leaves the port as in the first revision
+    set_reserve(1);
+    bulk_to_reserve(4, 1, "RESERVE 1");
+    barrier_in_place();
+    set_reserve(0);
+    lift_reserve(0, "RESERVE 0");
+
+    // mixed traffic on the last 40 tags while RESERVE changes
+    free_some(40);
+    reserve_traffic();
+    in_reserve = 0;
+    repeat (20) begin
+      u_apb.write(REG_RESERVE, 32'(reserve_values[u_req.rng.below(5)]));
+      after_access();
+      repeat (300) begin
+        @(posedge clk);
+        if (req_valid && req_ready && model.reserve_in_force(model.tags_ahead())) in_reserve++;
+      end
+    end
+    $display("reserve: %0d handshakes within the reserve during mixed traffic", in_reserve);
+    if (in_reserve == 0) model.fail("mixed traffic never reached the reserve");
+
+    // APB reset alone with the reserve in force, RESERVE read in the first
+    // cycle after it
+    set_reserve(12);
+    wait_cycles(600);
+    schedule_apb_reset(2, 6);
+    wait (pcycle + 1 >= apb_reset_until);
+    u_apb.access(1'b0, REG_RESERVE, 32'h0, value, slverr);
+    if (slverr || value != 32'(RESERVE_DEFAULT))
+      model.fail($sformatf("first RESERVE read after the APB reset: 0x%08h slverr %0d", value, slverr));
+    after_access();
+    wait_cycles(600);
+
+    // APB reset alone again, RESERVE written in the first cycle after it
+    schedule_apb_reset(2, 6);
+    wait (pcycle + 1 >= apb_reset_until);
+    u_apb.access(1'b1, REG_RESERVE, 32'h3, value, slverr);
+    if (slverr) model.fail("first RESERVE write after the APB reset failed");
+    after_access();
+    wait_cycles(16 * clk_per_pclk + 4);
+    settle_at_reserve(3, "RESERVE 3 written after the APB reset");
+
+    // core reset alone with the reserve in force, a request, acks and an
+    // APB access in the first cycle after it
+    set_reserve(12);
+    reserve_traffic();
+    wait_cycles(600);
+    stop_traffic();
+    u_req.replace_percent = 0;
+    u_ack.auto_ack        = 1'b0;
+    schedule_core_reset(2, 6);
+    fork
+      first_cycle_accesses("core reset with the reserve");
+      begin
+        wait (cycle >= core_reset_until);
+        u_apb.access(1'b0, REG_RESERVE, 32'h0, value, slverr);
+        if (slverr || value != 32'd12)
+          model.fail($sformatf("RESERVE after the core reset: 0x%08h slverr %0d", value, slverr));
+      end
+    join
+    wait_core_ready();
+    after_access();
+    wait_cycles(16 * clk_per_pclk + 4);
+    settle_at_reserve(12, "RESERVE 12 after the core reset");
+
+    // drain
+    u_req.generate_on = 1'b0;
+    u_ack.auto_ack    = 1'b1;
+    wait_port_quiet(20, 2000);
+    free_all_tags();
+    finish_checks("reserve");
+  endtask
+
+  // the reserve's cases alone
+  task automatic test_reserve();
+    start();
+    reserve_cases();
+    $display("FIGURE cycles %0d", cycle);
+  endtask
+
   // ==========================================================================
   // Run
   // ==========================================================================
@@ -2594,6 +2931,7 @@ module mca_tb;
       "random":            begin watchdog = 80000;  test_random();            end
       "models":            begin watchdog = 40000;  test_models();            end
       "fill":              begin watchdog = 100000;  test_fill();              end
+      "reserve":           begin watchdog = 60000;  test_reserve();           end
       default:             model.fail($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s: %0d grants, %0d responses, %0d acks, %0d errors",
