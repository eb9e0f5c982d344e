diff --git a/model/mca_bank_pipe.m b/model/mca_bank_pipe.m
index d95e122..2b9fa80 100644
--- a/model/mca_bank_pipe.m
+++ b/model/mca_bank_pipe.m
@@ -18,6 +18,10 @@ const
   STATE_BYPASS    : true;
   COMPLETE_ON_SET : true;
 
+  -- RETRY choices: the class masks the clear, the duplicate test does not
+  RETRY_KEEPS_BIT : true;
+  DUP_ON_GROUP    : true;
+
   -- sizes
   TAGS            : 1;
   BITS            : 2;
@@ -34,7 +38,7 @@ type
 
   TagState  : enum { FREE, ALLOCATED, ALLOCATED_ERROR, RETIRED };
   OpKind    : enum { NOP, ACK, ALLOC, RETIRE, RELEASE };
-  AckStatus : enum { ACK_OK, ACK_ERROR };
+  AckStatus : enum { ACK_OK, ACK_RETRY, ACK_ERROR };
   RspStatus : enum { RSP_OK, RSP_ERROR, RSP_TIMEOUT };
 
   -- bits: ack group, allocation mask or the released destination
@@ -63,6 +67,8 @@ type
     respond   : boolean;
     rspStatus : RspStatus;
     free      : boolean;
+    stale     : boolean;
+    duplicate : boolean;
   end;
 
   -- the value written one edge earlier
@@ -140,6 +146,7 @@ procedure Merge(r : Read; var out : Outcome);
 var
   base    : Mask;
   state   : TagState;
+  cut     : Mask;
   cleared : boolean;
 begin
   undefine out;
@@ -162,12 +169,26 @@ begin
   out.state := state;
   out.respond := false;
   out.free := false;
+  out.stale := false;
+  out.duplicate := false;
 
   switch r.op.kind
   case ACK:
+    cut := r.op.bits;
+    if r.op.status = ACK_RETRY & RETRY_KEEPS_BIT then
+      for b : Bit do
+        cut[b] := false;
+      endfor;
+    endif;
+    out.stale := state = FREE;
     if state != FREE then
-      cleared := Overlap(base, r.op.bits);
-      out.mask := AndNot(base, r.op.bits);
+      if DUP_ON_GROUP then
+        out.duplicate := Overlap(AndNot(r.op.bits, base), r.op.bits);
+      else
+        out.duplicate := Overlap(AndNot(cut, base), cut);
+      endif;
+      cleared := Overlap(base, cut);
+      out.mask := AndNot(base, cut);
       if cleared & r.op.status = ACK_ERROR & state = ALLOCATED then
         out.state := ALLOCATED_ERROR;
       endif;
@@ -228,10 +249,16 @@ begin
   t := o.tag;
   out.respond := false;
   out.free := false;
+  out.stale := false;
+  out.duplicate := false;
 
   switch o.kind
   case ACK:
+    out.stale := refState[t] = FREE;
     if refState[t] != FREE then
+      out.duplicate := Overlap(AndNot(o.bits, refMask[t]), o.bits);
+    endif;
+    if refState[t] != FREE & o.status != ACK_RETRY then
       cleared := Overlap(refMask[t], o.bits);
       left := AndNot(refMask[t], o.bits);
       refMask[t] := left;
@@ -343,6 +370,11 @@ begin
     cover b0.selM & m.op.kind = RETIRE & m.respond & b0.op.kind = ACK & expect.free "last ack one cycle behind an accepted retire";
     cover b0.selM & m.op.kind = RETIRE & m.respond & b0.op.kind = RELEASE & expect.free "release one cycle behind an accepted retire";
     cover b0.selW & !b0.selM & b0.state = FREE & w.state = ALLOCATED & b0.op.kind = ACK "ack two cycles behind the allocation";
+    cover b0.selM & m.op.kind = ACK & m.op.status = ACK_OK & b0.op.kind = ACK & b0.op.status = ACK_RETRY & expect.state != FREE "RETRY one cycle behind an OK";
+    cover b0.selW & !b0.selM & w.state != FREE & b0.op.kind = ACK & b0.op.status = ACK_RETRY & expect.duplicate "RETRY on a bit cleared two cycles ahead";
+    cover b0.selM & m.op.kind = ACK & m.op.status = ACK_RETRY & b0.op.kind = ACK & b0.op.status = ACK_OK & expect.respond "completing OK one cycle behind a RETRY";
+    cover b0.op.kind = ACK & b0.op.status = ACK_RETRY & expect.state != FREE & Empty(AndNot(expect.mask, b0.op.bits)) & !Empty(expect.mask) "RETRY on the last set bit";
+    cover b0.selM & m.free & b0.op.kind = ACK & b0.op.status = ACK_RETRY & expect.stale "RETRY one cycle behind the last ack";
 
     assert merged.mask = expect.mask "mask differs from the reference";
     assert merged.state = expect.state "tag state differs from the reference";
@@ -351,6 +383,8 @@ begin
       assert merged.rspStatus = expect.rspStatus "response status differs from the reference";
     endif;
     assert merged.free = expect.free "free differs from the reference";
+    assert merged.stale = expect.stale "DROP_STALE count differs from the reference";
+    assert merged.duplicate = expect.duplicate "DUPLICATE count differs from the reference";
   else
     Idle(merged);
   endif;
@@ -388,6 +422,8 @@ begin
   if merged.op.kind != NOP then
     undefine merged.op.bits;
     undefine merged.op.txn;
+    undefine merged.stale;
+    undefine merged.duplicate;
   endif;
   m := merged;
   a2 := next;
diff --git a/model/mca_messages.m b/model/mca_messages.m
index 7ea0e8b..c7677e0 100644
--- a/model/mca_messages.m
+++ b/model/mca_messages.m
@@ -15,6 +15,7 @@ const
   -- block rules
   RETIRE_HOLDS_TAG    : true;
   RETIRE_CHECKS_TXN   : true;
+  RETRY_KEEPS_BIT     : true;
 
   -- integration rules
   RESET_SHARED        : true;
@@ -42,7 +43,7 @@ type
   Mask        : array [Dest] of boolean;
 
   TagState    : enum { FREE, ALLOCATED, ALLOCATED_ERROR, RETIRED };
-  AckStatus   : enum { ACK_OK, ACK_ERROR };
+  AckStatus   : enum { ACK_OK, ACK_RETRY, ACK_ERROR };
   RspStatus   : enum { RSP_OK, RSP_ERROR, RSP_TIMEOUT };
   CopyState   : enum { NO_COPY, HOLDS_COPY, ACKED, LOST };
   SourceState : enum { NOT_SENT, WAITING, ANSWERED, ABORTED };
@@ -141,6 +142,7 @@ begin
     for d : Dest do
       if ledger[txn].mask[d] then
         assert ledger[txn].ackSeen[d] "response before the last ack";
+        assert !isundefined(ledger[txn].ackStatus[d]) "response on a RETRY, before the copy's final ack";
         if ledger[txn].ackStatus[d] = ACK_ERROR then
           sawError := true;
         endif;
@@ -274,14 +276,19 @@ ruleset d : Dest; status : AckStatus do
     port[d].state = HOLDS_COPY & lane[d].senderCredits > 0
   ==>
   begin
-    port[d].state := ACKED;
-    port[d].status := status;
-    port[d].repeatsLeft := true;
-    ledger[port[d].use].ackStatus[d] := status;
+    if status != ACK_RETRY then
+      port[d].state := ACKED;
+      port[d].status := status;
+      port[d].repeatsLeft := true;
+      ledger[port[d].use].ackStatus[d] := status;
+    endif;
     LaneSend(d, status, port[d].use, false);
   end;
 endruleset;
 
+-- A port that sent RETRY still holds its copy and acks it again later, by
+-- the rule above.
+
 ruleset d : Dest do
   rule "repeated ack"
     port[d].state = ACKED & port[d].repeatsLeft & lane[d].senderCredits > 0
@@ -314,7 +321,9 @@ endruleset;
 -- Bank
 -- ============================================================================
 
--- An ack, retire or release needs two free response entries.
+-- An ack, retire or release needs two free response entries. A RETRY
+-- changes nothing, also when its port died after sending it and a release
+-- let the tag's next use take the same destination.
 ruleset d : Dest do
   rule "bank takes ack"
     lane[d].count > 0 & RspFree() >= 2
@@ -326,7 +335,9 @@ ruleset d : Dest do
     e := lane[d].entry[0];
     LanePop(d);
 
-    if bank.state != FREE then
+    if e.status = ACK_RETRY & RETRY_KEEPS_BIT then
+      cover bank.state != FREE & bank.mask[d] & e.use != bank.txn "RETRY of an earlier use meets a later use";
+    elsif bank.state != FREE then
       wasSet := bank.mask[d];
       if wasSet then
         assert e.use = bank.txn "ack of an earlier use clears a bit of a later use";
diff --git a/rtl/mca_bank.sv b/rtl/mca_bank.sv
index 1bf9d61..1340f4e 100644
--- a/rtl/mca_bank.sv
+++ b/rtl/mca_bank.sv
@@ -90,6 +90,7 @@ module mca_bank
   logic [1:0]                    b0_kind;
   logic [INDEX_BITS-1:0]         b0_index;
   logic                          b0_error;
+  logic                          b0_retry;
   logic [15:0][1:0]              b0_state_row;
   logic [15:0]                   b0_column;
   logic [1:0]                    b0_state;
@@ -260,6 +261,7 @@ module mca_bank
       b0_kind          <= KIND_ACK;
       b0_index         <= '0;
       b0_error         <= 1'b0;
+      b0_retry         <= 1'b0;
       b0_state_row     <= '0;
       b0_column        <= 16'd1;
       b0_sel_m         <= 1'b0;
@@ -279,6 +281,7 @@ module mca_bank
       b0_kind          <= slot_kind;
       b0_index         <= read_index;
       b0_error         <= ~mask_hit & (bank_ack.status == CLASS_ERROR);
+      b0_retry         <= ~mask_hit & (bank_ack.status == CLASS_RETRY);
       b0_state_row     <= state_row;
       b0_column        <= 16'b1 << read_index[3:0];
       b0_sel_m         <= slot_take_m;
@@ -406,18 +409,21 @@ module mca_bank
   end
 
   assign release_refused = (b0_kind == OP_RELEASE) & ~state_retired;
-  // Each slice of the clear vector has its own copy of the release flag
+  // Each slice of the clear vector has its own copy of the release flag. A
+  // RETRY operation keeps its group in b0_operand for the duplicate test and
+  // is masked here, so that it clears nothing and never completes the tag.
   always_comb begin
     for (int i = 0; i < NUM_DESTS; i++) begin
-      clear[i] = b0_operand[i] & ~(b0_slice_release[i / SLICE_BITS] & ~state_retired);
+      clear[i] = b0_operand[i] & ~((b0_slice_release[i / SLICE_BITS] & ~state_retired) | b0_retry);
     end
   end
 
   assign merged          = (prior & ~clear) | (b0_operand & slice_new);
 
   assign cleared_set   = ~release_refused
+                       & ~b0_retry
                        & ((b0_sel_m & hit_m) | (b0_sel_w & hit_w) | (b0_sel_ram0 & hit_ram0) | (b0_sel_ram1 & hit_ram1));
-  // Read only for an ack, whose clear is its operand
+  // Read only for an ack, on the unqualified group
   assign already_clear = |(~prior & b0_operand);
   assign mask_zero     = (b0_sel_m & zero_m)
                        | (b0_sel_w & zero_w)
diff --git a/rtl/mca_regs_apb.sv b/rtl/mca_regs_apb.sv
index 4b28094..75be815 100644
--- a/rtl/mca_regs_apb.sv
+++ b/rtl/mca_regs_apb.sv
@@ -199,7 +199,7 @@ module mca_regs_apb
     read_value = '0;
     case (word)
       WORD_ID: begin
-        read_value = {16'h4D43, 8'h01, 8'(NUM_BANKS)};
+        read_value = {16'h4D43, 8'h02, 8'(NUM_BANKS)};
       end
       WORD_STATUS: begin
         read_value = {29'd0, log_valid_copy, command_busy, core_ready_copy};
diff --git a/tb/mca_ack_agent.sv b/tb/mca_ack_agent.sv
index 0df42f5..72d8aae 100644
--- a/tb/mca_ack_agent.sv
+++ b/tb/mca_ack_agent.sv
@@ -46,6 +46,7 @@ module mca_ack_agent
   longint      acks_sent  = 0;
   longint      junk_sent  = 0;
   longint      dups_sent  = 0;
+  longint      resends    = 0;
   int          waiting_triggers = 0;
 
   initial begin
@@ -99,6 +100,17 @@ module mca_ack_agent
     push_raw(dest >> 2, tag[11:0], dest[5:0], status, 1'b0, not_before);
   endfunction
 
+  // A RETRY leaves its bit set, so the port queues the copy's ack again right
+  // behind it on the same lane, where it keeps its order.
+  function automatic void push_copy(int tag, int dest, logic [2:0] status, longint not_before);
+    push_ack(tag, dest, status, not_before);
+    while (status == ACK_RETRY) begin
+      status = rng.chance(25) ? ACK_RETRY : ACK_OK;
+      push_ack(tag, dest, status, not_before);
+      resends++;
+    end
+  endfunction
+
   function automatic logic [2:0] pick_status();
     if (status_mix == STATUS_OK) return ACK_OK;
     case (rng.below(20))
@@ -129,7 +141,7 @@ module mca_ack_agent
         dests[j] = swap;
       end
       for (int k = 0; k < n; k++) begin
-        push_ack(tag, dests[k], pick_status(), when);
+        push_copy(tag, dests[k], pick_status(), when);
         if (k == 0 && n >= 2 && dup_percent != 0 && rng.chance(dup_percent)) begin
           push_ack(tag, dests[0], pick_status(), when);
           dups_sent++;
diff --git a/tb/mca_ref_pkg.sv b/tb/mca_ref_pkg.sv
index ecc8c46..23636ad 100644
--- a/tb/mca_ref_pkg.sv
+++ b/tb/mca_ref_pkg.sv
@@ -19,6 +19,8 @@ package mca_ref_pkg;
   localparam logic [2:0] ACK_RETRY   = 3'd1;
   localparam logic [2:0] ACK_ERROR   = 3'd2;
 
+  localparam logic [7:0] ID_REVISION = 8'h02;
+
   localparam logic [1:0] RSP_OK      = 2'd0;
   localparam logic [1:0] RSP_ERROR   = 2'd1;
   localparam logic [1:0] RSP_TIMEOUT = 2'd2;
@@ -524,6 +526,9 @@ package mca_ref_pkg;
         return;
       end
 
+      // a RETRY finds its bit set and leaves it for the resent ack
+      if (pending[tag][dest] && cls == CLASS_RETRY) return;
+
       if (pending[tag][dest]) begin
         pending[tag][dest] = 1'b0;
         if (cls == CLASS_ERROR && state[tag] == TAG_ALLOCATED) state[tag] = TAG_ALLOCATED_ERROR;
diff --git a/tb/mca_tb.sv b/tb/mca_tb.sv
index 2a2ca44..b36afad 100644
--- a/tb/mca_tb.sv
+++ b/tb/mca_tb.sv
@@ -283,7 +283,7 @@ module mca_tb;
     u_rsp.seed(seed * 13 + 5);
     wait (cycle > core_reset_until + 12 && pcycle > apb_reset_until + 2);
     u_apb.read(REG_ID, id);
-    if (id[31:8] != 24'h4D43_01 || id[7:0] < 1 || id[7:0] > 16)
+    if (id[31:8] != {16'h4D43, ID_REVISION} || id[7:0] < 1 || id[7:0] > 16)
       model.fail($sformatf("ID reads 0x%08h", id));
     else
       model.set_banks(int'(id[7:0]));
@@ -726,7 +726,7 @@ module mca_tb;
     schedule_apb_reset(2, 8);
     wait (pcycle >= apb_reset_from + 1);
     u_apb.access(1'b0, REG_ID, 32'h0, value, slverr);
-    if (slverr || value[31:8] != 24'h4D43_01)
+    if (slverr || value[31:8] != {16'h4D43, ID_REVISION})
       model.fail($sformatf("ID read across the APB reset gave 0x%08h", value));
     u_apb.expect_read(REG_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT after the APB reset");
     u_apb.expect_read(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after the APB reset");
@@ -823,8 +823,139 @@ module mca_tb;
   // ==========================================================================
   // Test: errors and counters
   // ==========================================================================
+  // RETRY leaves a tag open: no response may follow
+  task automatic expect_open(logic [17:0] txn, string what);
+    wait_cycles(40);
+    if (model.response_seen.exists(int'(txn)))
+      model.fail($sformatf("%s: RETRY completed txn 0x%05h", what, txn));
+  endtask
+
+  task automatic retry_cases();
+    int          tag;
+    int          bank;
+    int          extra_tag;
+    int          extra_tags[$];
+    int          rivals[$];
+    int          other;
+    logic [17:0] txn;
+    logic [17:0] extra_txn;
+    longint      when;
+
+    // RETRY leaves its bit set, and the resent OK completes the tag
+    one_tag(5'd1, (64'h1 << 8) | (64'h1 << 13), tag, txn);
+    ack_at(tag, 8, ACK_RETRY, cycle + 3);
+    ack_at(tag, 13, ACK_OK, cycle + 10);
+    expect_open(txn, "RETRY on an allocated tag");
+    when = cycle + 3;
+    ack_at(tag, 8, ACK_OK, when);
+    expect_latency(txn, when, 8, "OK resent after a RETRY");
+
+    // RETRY on the last set bit, twice
+    one_tag(5'd2, 64'h1 << 8, tag, txn);
+    ack_at(tag, 8, ACK_RETRY, cycle + 3);
+    ack_at(tag, 8, ACK_RETRY, cycle + 6);
+    expect_open(txn, "RETRY on the last set bit");
+    when = cycle + 3;
+    ack_at(tag, 8, ACK_OK, when);
+    expect_latency(txn, when, 8, "OK resent after a RETRY on the last set bit");
+
+    // RETRY to a FREE tag
+    wait_cycles(30);
+    ack_at(tag, 8, ACK_RETRY, cycle + 3);
+    check_counters("RETRY to a FREE tag");
+
+    // RETRY on a cleared bit, alone, then merged with a RETRY on a set bit
+    one_tag(5'd3, (64'h1 << 8) | (64'h1 << 9) | (64'h1 << 13), tag, txn);
+    ack_at(tag, 8, ACK_OK, cycle + 3);
+    ack_at(tag, 8, ACK_RETRY, cycle + 10);
+    check_counters("RETRY on a cleared bit");
+    when = cycle + 3;
+    u_ack.push_ack(tag, 8, ACK_RETRY, when);
+    ack_at(tag, 9, ACK_RETRY, when + 1);
+    expect_open(txn, "RETRY on a cleared and a set bit");
+    check_counters("RETRY on a cleared and a set bit");
+    ack_at(tag, 9, ACK_OK, cycle + 3);
+    ack_at(tag, 13, ACK_OK, cycle + 3);
+    wait_until_idle(500, "RETRY on a cleared bit");
+
+    // RETRY one and two cycles behind an OK of the same tag (M and W
+    // bypass), on another destination and on the OK's own destination
+    for (int gap = 1; gap <= 2; gap++) begin
+      one_tag(5'd5, (64'h1 << 8) | (64'h1 << 13) | (64'h1 << 20), tag, txn);
+      when = cycle + 4;
+      u_ack.push_ack(tag, 8, ACK_OK, when);
+      u_ack.push_ack(tag, 8, ACK_RETRY, when + gap);
+      ack_at(tag, 13, ACK_RETRY, when + gap);
+      expect_open(txn, "RETRY behind an OK");
+      check_counters("RETRY behind an OK");
+      ack_at(tag, 13, ACK_OK, cycle + 3);
+      ack_at(tag, 20, ACK_OK, cycle + 3);
+      wait_until_idle(500, "RETRY behind an OK");
+    end
+
+    // OK one and two cycles behind a RETRY, then a RETRY one and two
+    // cycles behind the completing OK
+    for (int gap = 1; gap <= 2; gap++) begin
+      one_tag(5'd6, (64'h1 << 8) | (64'h1 << 13), tag, txn);
+      when = cycle + 4;
+      u_ack.push_ack(tag, 13, ACK_RETRY, when);
+      ack_at(tag, 8, ACK_OK, when + gap);
+      expect_open(txn, "OK behind a RETRY");
+      when = cycle + 4;
+      u_ack.push_ack(tag, 13, ACK_OK, when);
+      ack_at(tag, 8, ACK_RETRY, when + gap);
+      wait_until_idle(500, "RETRY behind the completing OK");
+      check_counters("RETRY behind the completing OK");
+    end
+
+    // RETRY and the resent OK wait together in one lane's window for a
+    // busy slot, with an ack for another bank between them. Seven other
+    // lanes keep the bank busy.
+    one_tag(5'd7, 64'h1 << 8, tag, txn);
+    bank  = tag >> 8;
+    other = -1;
+    for (int i = 0; i < 3 * model.num_banks; i++) begin
+      one_tag(5'(8 + i % 8), 64'h0000_0011_1111_1600, extra_tag, extra_txn);
+      extra_tags.push_back(extra_tag);
+      if ((extra_tag >> 8) == bank) rivals.push_back(extra_tag);
+      else if (other < 0) other = extra_tag;
+    end
+    if (rivals.size() < 2 || other < 0) begin
+      model.fail("RETRY order: no two other tags in the bank");
+    end else begin
+      when = cycle + 4;
+      for (int lane = 3; lane < 10; lane++) begin
+        u_ack.push_ack(rivals[0], 4 * lane, ACK_OK, when);
+        u_ack.push_ack(rivals[1], 4 * lane, ACK_OK, when + 1);
+      end
+      u_ack.push_ack(rivals[0], 10, ACK_OK, when);
+      u_ack.push_ack(tag, 8, ACK_RETRY, when + 1);
+      u_ack.push_ack(other, 9, ACK_OK, when + 2);
+      u_ack.push_ack(tag, 8, ACK_OK, when + 3);
+      u_ack.push_ack(rivals[1], 10, ACK_OK, when + 4);
+      wait_response(txn, when);
+      check_counters("RETRY, then OK of one destination");
+    end
+    foreach (extra_tags[i])
+      for (int d = 0; d < DESTS; d++)
+        if (model.pending[extra_tags[i]][d]) u_ack.push_ack(extra_tags[i], d, ACK_OK, 0);
+    wait_until_idle(2000, "RETRY order");
+
+    // RETRY to a RETIRED tag keeps the bit, and the late acks free the tag
+    one_tag(5'd17, (64'h1 << 8) | (64'h1 << 13), tag, txn);
+    model.note_retire(tag, txn);
+    command(retire_word(tag, txn), "retire before a RETRY");
+    ack_at(tag, 8, ACK_RETRY, cycle + 3);
+    ack_at(tag, 8, ACK_OK, cycle + 10);
+    ack_at(tag, 13, ACK_OK, cycle + 10);
+    wait_until_idle(500, "RETRY to a RETIRED tag");
+    check_counters("RETRY to a RETIRED tag");
+    check_free_tags("RETRY to a RETIRED tag");
+  endtask
+
   task automatic test_errors();
     int          tag;
+    int          retry_tag;
     logic [17:0] txn;
     longint      when;
     logic [31:0] value;
@@ -902,14 +1033,20 @@ module mca_tb;
       wait_until_idle(500, "ERROR ahead on the same lane");
     end
 
-    // status codes: 3 to 7 complete as ERROR, RETRY as OK
+    // status codes: 3 to 7 complete as ERROR, RETRY leaves its bit set and
+    // the resent OK completes the tag
     for (int status = 1; status < 8; status++) begin
       one_tag(5'(status + 16), 64'h1 << (4 * status + 2), tag, txn);
       ack_at(tag, 4 * status + 2, 3'(status), cycle + 3);
+      if (status == 1) retry_tag = tag;
     end
     one_tag(5'd24, 64'h0, tag, txn);
+    wait_cycles(40);
+    ack_at(retry_tag, 6, ACK_OK, cycle + 3);
     wait_until_idle(800, "status codes");
 
+    retry_cases();
+
     // bad parity on a live tag's own bit does not clear it
     one_tag(5'd25, 64'h1 << 50, tag, txn);
     u_ack.push_raw(12, tag[11:0], 6'd50, ACK_OK, 1'b1, 0);
@@ -919,7 +1056,7 @@ module mca_tb;
     check_counters("errors");
 
     // register access errors
-    u_apb.expect_read(REG_ID, {24'h4D43_01, 8'(model.num_banks)}, "ID");
+    u_apb.expect_read(REG_ID, {16'h4D43, ID_REVISION, 8'(model.num_banks)}, "ID");
     u_apb.expect_read(REG_TIMEOUT, TIMEOUT_DEFAULT, "TIMEOUT default");
     u_apb.expect_read(REG_IRQ_ENABLE, 32'h1, "IRQ_ENABLE default");
     u_apb.expect_read(REG_LOG_TAG, 32'h0, "LOG_TAG default");
@@ -1365,7 +1502,7 @@ module mca_tb;
     for (int c = 0; c < NUM_COUNTERS; c++) last_count[c] = 0;
     while (random_running) begin
       case (rng.below(8))
-        0: u_apb.expect_read(REG_ID, {24'h4D43_01, 8'(model.num_banks)}, "ID");
+        0: u_apb.expect_read(REG_ID, {16'h4D43, ID_REVISION, 8'(model.num_banks)}, "ID");
         1: u_apb.expect_read(REG_TIMEOUT, u_apb.timeout_reg, "TIMEOUT");
         2: begin
           // enabled only with a limit far beyond the run
@@ -1482,7 +1619,7 @@ module mca_tb;
       tags[j]  = swap_tag;
       dests[j] = swap_dest;
     end
-    for (int i = 0; i < tags.size(); i++) u_ack.push_ack(tags[i], dests[i], fill_status(error_percent), 0);
+    for (int i = 0; i < tags.size(); i++) u_ack.push_copy(tags[i], dests[i], fill_status(error_percent), 0);
   endtask
 
   task automatic wait_acks_sent(int limit, string what);
