-- ============================================================================
-- mca_bank_pipe.m : bank read-merge-write pipeline, cycle by cycle
-- ============================================================================
--
-- One bank with one tag and two mask bits. Every step is one clock edge.
-- The crossbar output register (A2) takes any operation, or none, at every
-- edge. Responses leave the bank at once and the buffer room rule is not
-- modelled (mca_messages.m holds it).

-- ============================================================================
-- Constants
-- ============================================================================

const
  -- bypass and completion choices
  M_BYPASS        : true;
  W_BYPASS        : true;
  STATE_BYPASS    : true;
  COMPLETE_ON_SET : true;

  -- sizes
  TAGS            : 1;
  BITS            : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  Tag       : 0..TAGS-1;
  Bit       : 0..BITS-1;
  Txn       : 0..1;
  Mask      : array [Bit] of boolean;

  TagState  : enum { FREE, ALLOCATED, ALLOCATED_ERROR, RETIRED };
  OpKind    : enum { NOP, ACK, ALLOC, RETIRE, RELEASE };
  AckStatus : enum { ACK_OK, ACK_ERROR };
  RspStatus : enum { RSP_OK, RSP_ERROR, RSP_TIMEOUT };

  -- bits: ack group, allocation mask or the released destination
  Op : record
    kind   : OpKind;
    tag    : Tag;
    bits   : Mask;
    status : AckStatus;
    txn    : Txn;
  end;

  -- B0 register: the operation, its tag state, read data and bypass selects
  Read : record
    op    : Op;
    state : TagState;
    data  : Mask;
    selM  : boolean;
    selW  : boolean;
  end;

  -- outcome of one operation, held in M
  Outcome : record
    op        : Op;
    mask      : Mask;
    state     : TagState;
    respond   : boolean;
    rspStatus : RspStatus;
    free      : boolean;
  end;

  -- the value written one edge earlier
  Written : record
    valid : boolean;
    tag   : Tag;
    mask  : Mask;
    state : TagState;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  a2        : Op;
  b0        : Read;
  m         : Outcome;
  w         : Written;
  maskRam   : array [Tag] of Mask;
  tagState  : array [Tag] of TagState;
  ctxTxn    : array [Tag] of Txn;

  -- reference, updated in operation order as each one enters M
  refMask   : array [Tag] of Mask;
  refState  : array [Tag] of TagState;
  refTxn    : array [Tag] of Txn;

  -- one use of each tag, counted at B2
  inUse     : array [Tag] of boolean;
  responded : array [Tag] of boolean;

-- ============================================================================
-- Functions
-- ============================================================================

function Empty(x : Mask) : boolean;
begin
  return forall b : Bit do !x[b] endforall;
end;

function Overlap(x : Mask; y : Mask) : boolean;
begin
  return exists b : Bit do x[b] & y[b] endexists;
end;

function AndNot(x : Mask; y : Mask) : Mask;
var
  r : Mask;
begin
  for b : Bit do
    r[b] := x[b] & !y[b];
  endfor;
  return r;
end;

function Busy(o : Op; t : Tag) : boolean;
begin
  return o.kind = ALLOC & o.tag = t;
end;

procedure Idle(var o : Outcome);
begin
  undefine o;
  o.op.kind := NOP;
end;

-- ============================================================================
-- Bank datapath at B1
-- ============================================================================

-- The bank's own merge: base mask and state come from the SRAM read and the
-- flops unless a select picks M or W. Context SRAM is read here too.
procedure Merge(r : Read; var out : Outcome);
var
  base    : Mask;
  state   : TagState;
  cleared : boolean;
begin
  undefine out;
  out.op := r.op;

  base := r.data;
  state := r.state;
  if r.selM & M_BYPASS then
    base := m.mask;
  elsif r.selW & W_BYPASS then
    base := w.mask;
  endif;
  if r.selM & STATE_BYPASS then
    state := m.state;
  elsif r.selW & STATE_BYPASS then
    state := w.state;
  endif;

  out.mask := base;
  out.state := state;
  out.respond := false;
  out.free := false;

  switch r.op.kind
  case ACK:
    if state != FREE then
      cleared := Overlap(base, r.op.bits);
      out.mask := AndNot(base, r.op.bits);
      if cleared & r.op.status = ACK_ERROR & state = ALLOCATED then
        out.state := ALLOCATED_ERROR;
      endif;
      if Empty(out.mask) & (cleared | !COMPLETE_ON_SET) then
        if out.state != RETIRED then
          out.respond := true;
          out.rspStatus := (out.state = ALLOCATED_ERROR) ? RSP_ERROR : RSP_OK;
        endif;
        out.free := true;
        out.state := FREE;
      endif;
    endif;

  case ALLOC:
    ctxTxn[r.op.tag] := r.op.txn;
    out.mask := r.op.bits;
    out.respond := Empty(r.op.bits);
    if out.respond then
      out.rspStatus := RSP_OK;
    endif;
    out.free := Empty(r.op.bits);
    out.state := Empty(r.op.bits) ? FREE : ALLOCATED;

  case RETIRE:
    if (state = ALLOCATED | state = ALLOCATED_ERROR) then
      if ctxTxn[r.op.tag] = r.op.txn then
        out.respond := true;
        out.rspStatus := RSP_TIMEOUT;
        out.state := RETIRED;
      endif;
    endif;

  case RELEASE:
    if state = RETIRED then
      cleared := Overlap(base, r.op.bits);
      out.mask := AndNot(base, r.op.bits);
      if Empty(out.mask) & (cleared | !COMPLETE_ON_SET) then
        out.free := true;
        out.state := FREE;
      endif;
    endif;
  endswitch;
end;

-- ============================================================================
-- Reference
-- ============================================================================

-- The same rules applied to the reference set, in operation order.
procedure Reference(o : Op; var out : Outcome);
var
  t       : Tag;
  left    : Mask;
  cleared : boolean;
begin
  undefine out;
  out.op := o;
  t := o.tag;
  out.respond := false;
  out.free := false;

  switch o.kind
  case ACK:
    if refState[t] != FREE then
      cleared := Overlap(refMask[t], o.bits);
      left := AndNot(refMask[t], o.bits);
      refMask[t] := left;
      if cleared & o.status = ACK_ERROR & refState[t] = ALLOCATED then
        refState[t] := ALLOCATED_ERROR;
      endif;
      if cleared & Empty(left) then
        if refState[t] = ALLOCATED then
          out.respond := true;
          out.rspStatus := RSP_OK;
        elsif refState[t] = ALLOCATED_ERROR then
          out.respond := true;
          out.rspStatus := RSP_ERROR;
        endif;
        out.free := true;
        refState[t] := FREE;
      endif;
    endif;

  case ALLOC:
    assert refState[t] = FREE "allocation of a tag in use";
    refTxn[t] := o.txn;
    refMask[t] := o.bits;
    if Empty(o.bits) then
      out.respond := true;
      out.rspStatus := RSP_OK;
      out.free := true;
    else
      refState[t] := ALLOCATED;
    endif;

  case RETIRE:
    if (refState[t] = ALLOCATED | refState[t] = ALLOCATED_ERROR) & refTxn[t] = o.txn then
      out.respond := true;
      out.rspStatus := RSP_TIMEOUT;
      refState[t] := RETIRED;
    endif;

  case RELEASE:
    if refState[t] = RETIRED then
      cleared := Overlap(refMask[t], o.bits);
      refMask[t] := AndNot(refMask[t], o.bits);
      if cleared & Empty(refMask[t]) then
        out.free := true;
        refState[t] := FREE;
      endif;
    endif;
  endswitch;

  out.mask := refMask[t];
  out.state := refState[t];
end;

-- ============================================================================
-- B2 bookkeeping
-- ============================================================================

procedure Account(o : Outcome);
var
  t : Tag;
begin
  t := o.op.tag;

  if o.op.kind = ALLOC & !o.free then
    assert !inUse[t] "tag allocated twice";
    inUse[t] := true;
    responded[t] := false;
  endif;

  if o.respond then
    if o.op.kind = ALLOC then
      assert !inUse[t] "empty allocation of a tag in use";
    else
      assert inUse[t] "response for a tag not in use";
      assert !responded[t] "second response for one use";
      responded[t] := true;
    endif;
  endif;

  if o.free & o.op.kind != ALLOC then
    assert inUse[t] "free of a tag not in use";
    assert responded[t] "tag freed without a response";
    inUse[t] := false;
    undefine responded[t];
  endif;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure Edge(next : Op);
var
  merged : Outcome;
  expect : Outcome;
  t      : Tag;
begin
  -- B1: merge the operation in B0, check it against the reference
  if b0.op.kind != NOP then
    Merge(b0, merged);
    Reference(b0.op, expect);
    t := b0.op.tag;

    cover b0.selM & m.op.kind = ACK & m.free & b0.op.kind = ACK "ack one cycle behind the last ack";
    cover b0.selW & !b0.selM & w.state = FREE & b0.state != FREE & b0.op.kind = ACK "ack two cycles behind the last ack";
    cover b0.selM & m.op.kind = ACK & m.op.status = ACK_ERROR & m.state = ALLOCATED_ERROR & b0.op.kind = ACK & expect.respond & b0.op.status = ACK_OK "ERROR one cycle ahead of the completing ack";
    cover b0.selW & !b0.selM & w.state = ALLOCATED_ERROR & b0.state = ALLOCATED & b0.op.kind = ACK & expect.respond & b0.op.status = ACK_OK "ERROR two cycles ahead of the completing ack";
    cover b0.selM & m.op.kind = ACK & m.free & m.respond & b0.op.kind = RETIRE & b0.op.txn = ctxTxn[t] "retire one cycle behind the last ack";
    cover b0.selM & m.op.kind = RETIRE & m.respond & b0.op.kind = ACK & expect.free "last ack one cycle behind an accepted retire";
    cover b0.selM & m.op.kind = RETIRE & m.respond & b0.op.kind = RELEASE & expect.free "release one cycle behind an accepted retire";
    cover b0.selW & !b0.selM & b0.state = FREE & w.state = ALLOCATED & b0.op.kind = ACK "ack two cycles behind the allocation";

    assert merged.mask = expect.mask "mask differs from the reference";
    assert merged.state = expect.state "tag state differs from the reference";
    assert merged.respond = expect.respond "response differs from the reference";
    if expect.respond then
      assert merged.rspStatus = expect.rspStatus "response status differs from the reference";
    endif;
    assert merged.free = expect.free "free differs from the reference";
  else
    Idle(merged);
  endif;

  -- B2: write the mask SRAM and tag state, hand out the response
  if m.op.kind != NOP then
    Account(m);
  endif;

  -- B0: the read returns old data when it meets the B2 write
  if a2.kind != NOP then
    b0.op := a2;
    b0.data := maskRam[a2.tag];
    b0.state := tagState[a2.tag];
    b0.selM := merged.op.kind != NOP & merged.op.tag = a2.tag;
    b0.selW := m.op.kind != NOP & m.op.tag = a2.tag;
  else
    undefine b0;
    b0.op.kind := NOP;
  endif;

  if m.op.kind != NOP then
    maskRam[m.op.tag] := m.mask;
    tagState[m.op.tag] := m.state;
  endif;

  undefine w;
  w.valid := m.op.kind != NOP;
  if w.valid then
    w.tag := m.op.tag;
    w.mask := m.mask;
    w.state := m.state;
  endif;

  if merged.op.kind != NOP then
    undefine merged.op.bits;
    undefine merged.op.txn;
  endif;
  m := merged;
  a2 := next;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "after reset"
begin
  undefine a2;
  a2.kind := NOP;
  undefine b0;
  b0.op.kind := NOP;
  Idle(m);
  undefine w;
  w.valid := false;

  for t : Tag do
    for b : Bit do
      maskRam[t][b] := false;
      refMask[t][b] := false;
    endfor;
    tagState[t] := FREE;
    refState[t] := FREE;
    ctxTxn[t] := 0;
    refTxn[t] := 0;
    inUse[t] := false;
    undefine responded[t];
  endfor;
end;

-- ============================================================================
-- Inputs at the crossbar output register
-- ============================================================================

rule "idle"
  true
==>
var
  o : Op;
begin
  undefine o;
  o.kind := NOP;
  Edge(o);
end;

ruleset t : Tag; g0 : boolean; g1 : boolean; status : AckStatus do
  rule "ack"
    g0 | g1
  ==>
  var
    o : Op;
  begin
    undefine o;
    o.kind := ACK;
    o.tag := t;
    o.bits[0] := g0;
    o.bits[1] := g1;
    o.status := status;
    Edge(o);
  end;
endruleset;

-- The allocator offers a tag only when its state reads FREE and no
-- allocation of it is already on its way.
ruleset t : Tag; g0 : boolean; g1 : boolean do
  rule "allocation"
    tagState[t] = FREE & !Busy(a2, t) & !Busy(b0.op, t) & !Busy(m.op, t)
  ==>
  var
    o : Op;
  begin
    undefine o;
    o.kind := ALLOC;
    o.tag := t;
    o.bits[0] := g0;
    o.bits[1] := g1;
    o.txn := 1 - ctxTxn[t];
    Edge(o);
  end;
endruleset;

ruleset t : Tag; txn : Txn do
  rule "retire"
    true
  ==>
  var
    o : Op;
  begin
    undefine o;
    o.kind := RETIRE;
    o.tag := t;
    o.txn := txn;
    Edge(o);
  end;
endruleset;

ruleset t : Tag; d : Bit do
  rule "release"
    true
  ==>
  var
    o : Op;
  begin
    undefine o;
    o.kind := RELEASE;
    o.tag := t;
    for b : Bit do
      o.bits[b] := b = d;
    endfor;
    Edge(o);
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "mask matches the reference after every edge"
  forall t : Tag do
    (m.op.kind != NOP & m.op.tag = t) ? m.mask = refMask[t] : maskRam[t] = refMask[t]
  endforall;

invariant "tag state matches the reference after every edge"
  forall t : Tag do
    (m.op.kind != NOP & m.op.tag = t) ? m.state = refState[t] : tagState[t] = refState[t]
  endforall;

invariant "a tag in use holds a set bit"
  forall t : Tag do
    tagState[t] = FREE | !Empty(maskRam[t])
  endforall;

invariant "tag state agrees with the use count"
  forall t : Tag do
    (tagState[t] != FREE) = inUse[t]
  endforall;
