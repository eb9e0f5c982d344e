-- ============================================================================
-- mca_messages.m : tag, ack, command and credit messages
-- ============================================================================
--
-- One tag of one bank, used twice (two uses), two egress ports on two lanes.
-- Each bank operation is atomic here; the stage timing is in mca_bank_pipe.m.
-- Fields of the form "use" are model bookkeeping and do not exist in the
-- hardware, where an ack carries no generation.

-- ============================================================================
-- Constants
-- ============================================================================

const
  -- block rules
  RETIRE_HOLDS_TAG    : true;
  RETIRE_CHECKS_TXN   : true;

  -- integration rules
  RESET_SHARED        : true;
  RELEASE_DEAD_ONLY   : true;
  REPEAT_BEFORE_REUSE : true;

  -- sizes
  USES                : 2;
  DESTS               : 2;
  CREDITS             : 2;
  RSP_ENTRIES         : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  Dest        : 0..DESTS-1;
  Use         : 0..USES-1;
  UseCount    : 0..USES;
  Credit      : 0..CREDITS;
  Slot        : 0..CREDITS-1;
  RspSlot     : 0..RSP_ENTRIES-1;
  RspCount    : 0..RSP_ENTRIES;
  Mask        : array [Dest] of boolean;

  TagState    : enum { FREE, ALLOCATED, ALLOCATED_ERROR, RETIRED };
  AckStatus   : enum { ACK_OK, ACK_ERROR };
  RspStatus   : enum { RSP_OK, RSP_ERROR, RSP_TIMEOUT };
  CopyState   : enum { NO_COPY, HOLDS_COPY, ACKED, LOST };
  SourceState : enum { NOT_SENT, WAITING, ANSWERED, ABORTED };

  LaneEntry : record
    status : AckStatus;
    use    : Use;
    repeat : boolean;
  end;

  -- lane buffer with the sender's and the block's credit counts
  Lane : record
    count          : Credit;
    entry          : array [Slot] of LaneEntry;
    senderCredits  : Credit;
    pendingCredits : Credit;
  end;

  Port : record
    state       : CopyState;
    use         : Use;
    status      : AckStatus;
    repeatsLeft : boolean;
  end;

  Response : record
    status : RspStatus;
    txn    : Use;
  end;

  Bank : record
    state : TagState;
    mask  : Mask;
    txn   : Use;
  end;

  -- what each use was sent and acked with, for the checks
  Ledger : record
    source    : SourceState;
    mask      : Mask;
    ackSeen   : Mask;
    ackStatus : array [Dest] of AckStatus;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  bank         : Bank;
  lane         : array [Dest] of Lane;
  port         : array [Dest] of Port;
  rspCount     : RspCount;
  rsp          : array [RspSlot] of Response;
  nextUse      : UseCount;
  ledger       : array [Use] of Ledger;
  resetPlanned : boolean;
  resetsLeft   : 0..1;

-- ============================================================================
-- Functions
-- ============================================================================

function MaskEmpty(m : Mask) : boolean;
begin
  return forall d : Dest do !m[d] endforall;
end;

function RspFree() : RspCount;
begin
  return RSP_ENTRIES - rspCount;
end;

procedure FreeTag();
begin
  bank.state := FREE;
  for d : Dest do
    bank.mask[d] := false;
  endfor;
  undefine bank.txn;
end;

-- Every OK or ERROR response must follow the last ack of its use and carry
-- ERROR exactly when one of those acks did.
procedure PushResponse(status : RspStatus; txn : Use; named : Use);
var
  sawError : boolean;
begin
  assert rspCount < RSP_ENTRIES "response buffer overflow";
  assert ledger[txn].source = WAITING "response for a use that is not waiting";

  if status = RSP_TIMEOUT then
    assert txn = named "TIMEOUT response for a use that the retire did not name";
  else
    sawError := false;
    for d : Dest do
      if ledger[txn].mask[d] then
        assert ledger[txn].ackSeen[d] "response before the last ack";
        if ledger[txn].ackStatus[d] = ACK_ERROR then
          sawError := true;
        endif;
      endif;
    endfor;
    assert (status = RSP_ERROR) = sawError "response status does not match the acks";
  endif;

  rsp[rspCount].status := status;
  rsp[rspCount].txn := txn;
  rspCount := rspCount + 1;
end;

procedure LaneSend(d : Dest; status : AckStatus; use : Use; repeat : boolean);
var
  n : Credit;
begin
  assert lane[d].senderCredits > 0 "ack sent without a credit";
  lane[d].senderCredits := lane[d].senderCredits - 1;
  n := lane[d].count;

  -- an ack with the tag and status of the newest waiting entry merges into it
  if n > 0 & lane[d].entry[n-1].status = status then
    lane[d].pendingCredits := lane[d].pendingCredits + 1;
  else
    assert n < CREDITS "lane buffer overflow";
    lane[d].entry[n].status := status;
    lane[d].entry[n].use := use;
    lane[d].entry[n].repeat := repeat;
    lane[d].count := n + 1;
  endif;
end;

procedure LanePop(d : Dest);
begin
  for i : Slot do
    if i + 1 < lane[d].count then
      lane[d].entry[i] := lane[d].entry[i+1];
    endif;
  endfor;
  lane[d].count := lane[d].count - 1;
  undefine lane[d].entry[lane[d].count];
  lane[d].pendingCredits := lane[d].pendingCredits + 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset planned : boolean do
  startstate "after reset"
  begin
    undefine bank;
    bank.state := FREE;
    for d : Dest do
      bank.mask[d] := false;
    endfor;

    undefine lane;
    undefine port;
    for d : Dest do
      lane[d].count := 0;
      lane[d].senderCredits := 0;
      lane[d].pendingCredits := CREDITS;
      port[d].state := NO_COPY;
    endfor;

    undefine rsp;
    rspCount := 0;

    undefine ledger;
    for u : Use do
      ledger[u].source := NOT_SENT;
    endfor;
    nextUse := 0;

    resetPlanned := planned;
    resetsLeft := 1;
  end;
endruleset;

-- ============================================================================
-- Request and grant
-- ============================================================================

-- Allocation keeps one response entry, so it needs only one free entry.
ruleset m0 : boolean; m1 : boolean do
  rule "request"
    nextUse < USES & bank.state = FREE & RspFree() >= 1
  ==>
  var
    u    : Use;
    mask : Mask;
  begin
    u := nextUse;
    nextUse := nextUse + 1;
    mask[0] := m0;
    mask[1] := m1;

    ledger[u].source := WAITING;
    ledger[u].mask := mask;
    for d : Dest do
      ledger[u].ackSeen[d] := false;
    endfor;

    if MaskEmpty(mask) then
      PushResponse(RSP_OK, u, u);
    else
      bank.state := ALLOCATED;
      bank.mask := mask;
      bank.txn := u;
      for d : Dest do
        if mask[d] then
          assert port[d].state != HOLDS_COPY "copy for a port that still holds the last one";
          port[d].state := HOLDS_COPY;
          port[d].use := u;
          undefine port[d].status;
          undefine port[d].repeatsLeft;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- ============================================================================
-- Egress ports
-- ============================================================================

ruleset d : Dest; status : AckStatus do
  rule "ack"
    port[d].state = HOLDS_COPY & lane[d].senderCredits > 0
  ==>
  begin
    port[d].state := ACKED;
    port[d].status := status;
    port[d].repeatsLeft := true;
    ledger[port[d].use].ackStatus[d] := status;
    LaneSend(d, status, port[d].use, false);
  end;
endruleset;

ruleset d : Dest do
  rule "repeated ack"
    port[d].state = ACKED & port[d].repeatsLeft & lane[d].senderCredits > 0
  ==>
  begin
    port[d].repeatsLeft := false;
    LaneSend(d, port[d].status, port[d].use, true);
  end;

  -- the port dies or drops the copy and never acks it
  rule "copy lost"
    port[d].state = HOLDS_COPY
  ==>
  begin
    port[d].state := LOST;
    undefine port[d].use;
  end;

  rule "credit"
    lane[d].pendingCredits > 0
  ==>
  begin
    assert lane[d].senderCredits < CREDITS "credit that the sender cannot hold";
    lane[d].pendingCredits := lane[d].pendingCredits - 1;
    lane[d].senderCredits := lane[d].senderCredits + 1;
  end;
endruleset;

-- ============================================================================
-- Bank
-- ============================================================================

-- An ack, retire or release needs two free response entries.
ruleset d : Dest do
  rule "bank takes ack"
    lane[d].count > 0 & RspFree() >= 2
  ==>
  var
    e      : LaneEntry;
    wasSet : boolean;
  begin
    e := lane[d].entry[0];
    LanePop(d);

    if bank.state != FREE then
      wasSet := bank.mask[d];
      if wasSet then
        assert e.use = bank.txn "ack of an earlier use clears a bit of a later use";
        ledger[e.use].ackSeen[d] := true;
      endif;
      bank.mask[d] := false;

      if wasSet & e.status = ACK_ERROR & bank.state = ALLOCATED then
        bank.state := ALLOCATED_ERROR;
      endif;

      if wasSet & MaskEmpty(bank.mask) then
        if bank.state = ALLOCATED then
          PushResponse(RSP_OK, bank.txn, bank.txn);
        elsif bank.state = ALLOCATED_ERROR then
          PushResponse(RSP_ERROR, bank.txn, bank.txn);
        endif;
        FreeTag();
      endif;
    endif;
  end;
endruleset;

-- ============================================================================
-- Software commands
-- ============================================================================

-- Software may retire any use it has seen, including one logged before a
-- core reset, and at any time.
ruleset u : Use do
  rule "retire"
    u < nextUse & RspFree() >= 2
  ==>
  var
    accept : boolean;
  begin
    accept := false;
    if bank.state = ALLOCATED | bank.state = ALLOCATED_ERROR then
      accept := !RETIRE_CHECKS_TXN | bank.txn = u;
    endif;

    if accept then
      PushResponse(RSP_TIMEOUT, bank.txn, u);
      if RETIRE_HOLDS_TAG then
        bank.state := RETIRED;
      else
        FreeTag();
      endif;
    endif;
  end;
endruleset;

ruleset d : Dest do
  rule "release"
    (!RELEASE_DEAD_ONLY | port[d].state = LOST) & RspFree() >= 2
  ==>
  begin
    if bank.state = RETIRED & bank.mask[d] then
      bank.mask[d] := false;
      if MaskEmpty(bank.mask) then
        FreeTag();
      endif;
    endif;
  end;
endruleset;

-- ============================================================================
-- Responses and reset
-- ============================================================================

ruleset k : RspSlot do
  rule "source takes response"
    k < rspCount
  ==>
  var
    r : Response;
  begin
    r := rsp[k];
    assert ledger[r.txn].source = WAITING "unexpected response";
    ledger[r.txn].source := ANSWERED;

    for i : RspSlot do
      if i >= k & i + 1 < rspCount then
        rsp[i] := rsp[i+1];
      endif;
    endfor;
    rspCount := rspCount - 1;
    undefine rsp[rspCount];
  end;
endruleset;

-- The ack senders, the response receivers and the replicator share rst_n.
rule "core reset"
  resetPlanned & resetsLeft > 0
==>
begin
  resetsLeft := 0;
  undefine bank;
  bank.state := FREE;
  for d : Dest do
    bank.mask[d] := false;
  endfor;

  for d : Dest do
    undefine lane[d].entry;
    lane[d].count := 0;
    lane[d].senderCredits := 0;
    lane[d].pendingCredits := CREDITS;
    if RESET_SHARED then
      undefine port[d];
      port[d].state := NO_COPY;
    endif;
  endfor;

  undefine rsp;
  rspCount := 0;

  for u : Use do
    if ledger[u].source = WAITING then
      ledger[u].source := ABORTED;
    endif;
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- An egress port sends one ack per copy. The block cannot tell a repeat from
-- an ack of the tag's next use, so a repeat is only modelled while its own
-- use of the tag is still open or the tag is free.
assume "repeated ack never meets a later use"
  !REPEAT_BEFORE_REUSE
  | bank.state = FREE
  | forall d : Dest do
      forall i : Slot do
        i >= lane[d].count | !lane[d].entry[i].repeat | lane[d].entry[i].use = bank.txn
      endforall
    endforall;

invariant "retired tag holds a set bit"
  bank.state != RETIRED | !MaskEmpty(bank.mask);

invariant "allocated tag holds a set bit"
  bank.state = FREE | bank.state = RETIRED | !MaskEmpty(bank.mask);

invariant "credits conserved"
  forall d : Dest do
    lane[d].senderCredits + lane[d].pendingCredits + lane[d].count = CREDITS
  endforall;

liveness "every use answered and the tag back in the pool"
  nextUse = USES
  & bank.state = FREE
  & rspCount = 0
  & (forall d : Dest do lane[d].count = 0 endforall)
  & (forall u : Use do ledger[u].source != WAITING endforall);
