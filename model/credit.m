-- SIZES
const
  PORTS: 2;
  POOL: 6;                  -- granules
  SLOT: 2;                  -- slot_size
  BB_MAX: 2;
  FRAMES: 3;                -- frames in a sequence
  EXCH: 2;                  -- exchange indexes in use on a port
  PARK: 1;                  -- parked frames per port
  CHAN: 3;
  RQ: 2;                    -- complete sequences waiting for release
  LR_MAX: 1;                -- link resets the fabric may start, per port
  QUOTA_MIN: 2;
  QUOTA_MAX: 4;
  LIGHT: 1;                 -- ports from 1 up send in order, one granule a frame, no LR

  -- Configurations: 0 only those the proposed quota rule allows, 1 every
  -- quota from QUOTA_MIN whose sum fits the pool
  ALL_CONFIGS: 0;

  -- Accept rule: 0 waits for held + owed >= BB_CREDIT, 1 for held >= BB_CREDIT
  ACCEPT_HOLD: 0;

  -- Seeded faults, 0 for the real model
  FAULT: 0;

-- TYPES
type
  PortId: 0..PORTS-1;
  Xid: 0..EXCH-1;
  Cnt: 0..FRAMES-1;
  Next: 0..FRAMES;
  Size: 1..SLOT;
  Gran: 0..POOL;
  Slots: 0..BB_MAX+1;
  Credit: 0..BB_MAX;
  Fill: 0..CHAN;

  FabricKind: enum { F_FRAME, F_ELS, F_LR, F_LRR, F_IDLE };
  FabricMsg: record
    kind: FabricKind;
    x: Xid;
    tag: boolean;           -- SEQ_ID, alternating per sequence of an exchange
    cnt: Cnt;               -- SEQ_CNT
    size: Size;
  end;
  FabricChan: record
    n: Fill;
    m: array[0..CHAN-1] of FabricMsg;
  end;

  PortKind: enum { P_RRDY, P_ACC, P_LR, P_LRR };
  PortChan: record
    n: Fill;
    m: array[0..CHAN-1] of PortKind;
  end;

  FabricState: enum { FB_OFFLINE, FB_ACTIVE, FB_LR_WAIT };
  LoginState: enum { LG_NONE, LG_SENT, LG_DONE };
  Fabric: record
    st: FabricState;
    limit: 1..BB_MAX;
    outstanding: Credit;
    login: LoginState;
    resets: 0..LR_MAX;
    seq: array[Xid] of record
      tag: boolean;
      sent: array[Cnt] of boolean;
    end;
  end;

  LinkState: enum { LS_LR_SEND, LS_LRR_SEND, LS_ACTIVE };
  AccState: enum { AC_NONE, AC_WAIT, AC_SENT };
  Port: record
    link: LinkState;
    answered: boolean;      -- LR sent in LR_SEND, LRR sent in LRR_SEND
    held: Slots;
    owed: Credit;
    armed: boolean;         -- slot_ready seen low since the last take
    acc: AccState;
  end;

  Top: record
    ready: boolean;         -- slot_ready
    held: Slots;
    used: Gran;             -- POOL_USED
  end;

  Context: record
    open: boolean;
    tag: boolean;
    expected: Next;
    granules: Gran;
    rank: Xid;              -- 0 for the oldest open sequence of the port
    list: array[Cnt] of Cnt;
    ltag: array[Cnt] of boolean;
    parked: array[Cnt] of boolean;
    psize: array[Cnt] of Size;
  end;

  Complete: record
    p: PortId;
    x: Xid;
    tag: boolean;
    list: array[Cnt] of Cnt;
    ltag: array[Cnt] of boolean;
    granules: Gran;
  end;

-- STATE
var
  bb: array[PortId] of 1..BB_MAX;
  quota: array[PortId] of QUOTA_MIN..QUOTA_MAX;
  fabric: array[PortId] of Fabric;
  port: array[PortId] of Port;
  top: array[PortId] of Top;
  to_port: array[PortId] of FabricChan;
  to_fabric: array[PortId] of PortChan;
  take: array[PortId] of boolean;   -- slot_take pulse not yet seen by the top
  ctx: array[PortId] of array[Xid] of Context;
  parked: array[PortId] of 0..PARK;
  free: Gran;               -- POOL_FREE
  rq: record
    n: 0..RQ;
    e: array[0..RQ-1] of Complete;
  end;

-- CHANNELS
procedure SendFabric(p: PortId; k: FabricKind; x: Xid; tag: boolean; cnt: Cnt; size: Size);
begin
  assert to_port[p].n < CHAN "fabric channel overflow";
  alias s: to_port[p].m[to_port[p].n] do
    s.kind := k;
    if k = F_FRAME then
      s.x := x; s.tag := tag; s.cnt := cnt; s.size := size;
    elsif k = F_ELS then
      s.size := 1;
    endif;
  endalias;
  to_port[p].n := to_port[p].n + 1;
end;

procedure PopFabric(p: PortId);
begin
  for i := 0 to CHAN-2 do
    if i + 1 < to_port[p].n then
      to_port[p].m[i] := to_port[p].m[i+1];
    else
      undefine to_port[p].m[i];
    endif;
  endfor;
  undefine to_port[p].m[CHAN-1];
  to_port[p].n := to_port[p].n - 1;
end;

procedure SendPort(p: PortId; k: PortKind);
begin
  assert to_fabric[p].n < CHAN "port channel overflow";
  to_fabric[p].m[to_fabric[p].n] := k;
  to_fabric[p].n := to_fabric[p].n + 1;
end;

procedure PopPort(p: PortId);
begin
  for i := 0 to CHAN-2 do
    if i + 1 < to_fabric[p].n then
      to_fabric[p].m[i] := to_fabric[p].m[i+1];
    else
      undefine to_fabric[p].m[i];
    endif;
  endfor;
  undefine to_fabric[p].m[CHAN-1];
  to_fabric[p].n := to_fabric[p].n - 1;
end;

-- HELPERS
function Target(p: PortId): Slots;
begin
  if port[p].acc = AC_SENT then return bb[p]; endif;
  return 1;
end;

function HasComplete(p: PortId): boolean;
begin
  for i := 0 to RQ-1 do
    if i < rq.n then
      if rq.e[i].p = p then return true; endif;
    endif;
  endfor;
  return false;
end;

function HasOpen(p: PortId): boolean;
begin
  return exists x: Xid do ctx[p][x].open endexists;
end;

procedure FreeGranules(p: PortId; g: Gran);
begin
  assert top[p].used >= g "port releases more than it holds";
  free := free + g;
  top[p].used := top[p].used - g;
end;

procedure Close(p: PortId; x: Xid);
begin
  alias c: ctx[p][x] do
    for y: Xid do
      if y != x & ctx[p][y].open & ctx[p][y].rank > c.rank then
        ctx[p][y].rank := ctx[p][y].rank - 1;
      endif;
    endfor;
    for i: Cnt do
      if c.parked[i] then parked[p] := parked[p] - 1; endif;
    endfor;
    c.open := false;
    undefine c.tag; undefine c.expected; undefine c.granules; undefine c.rank;
    undefine c.list; undefine c.ltag; undefine c.psize;
    for i: Cnt do c.parked[i] := false; endfor;
  endalias;
end;

procedure DropSequence(p: PortId; x: Xid);
begin
  FreeGranules(p, ctx[p][x].granules);
  Close(p, x);
end;

procedure Append(p: PortId; x: Xid; cnt: Cnt; tag: boolean);
begin
  alias c: ctx[p][x] do
    c.list[c.expected] := cnt;
    c.ltag[c.expected] := tag;
    c.expected := c.expected + 1;
  endalias;
end;

procedure Stage(p: PortId; x: Xid; tag: boolean; cnt: Cnt; size: Size);
var opened: 0..EXCH;
begin
  alias c: ctx[p][x] do
    if cnt = 0 then
      -- SOFi replaces an incomplete sequence of the index
      if c.open then DropSequence(p, x); endif;
      opened := 0;
      for y: Xid do
        if ctx[p][y].open then opened := opened + 1; endif;
      endfor;
      c.open := true;
      c.tag := tag;
      c.expected := 0;
      c.granules := size;
      c.rank := opened;
      Append(p, x, cnt, tag);
    elsif !c.open | c.tag != tag then
      FreeGranules(p, size);
    elsif cnt = c.expected | (FAULT = 5 & cnt > c.expected) then
      c.granules := c.granules + size;
      Append(p, x, cnt, tag);
    elsif cnt > c.expected & parked[p] < PARK then
      c.granules := c.granules + size;
      c.parked[cnt] := true;
      c.psize[cnt] := size;
      parked[p] := parked[p] + 1;
    else
      FreeGranules(p, size);
    endif;

    -- close the gap from the parking table
    if c.open then
      while c.expected < FRAMES & c.parked[c.expected] do
        c.parked[c.expected] := false;
        undefine c.psize[c.expected];
        parked[p] := parked[p] - 1;
        Append(p, x, c.expected, c.tag);
      endwhile;
    endif;

    -- complete at End_Sequence
    if c.open then
      if c.expected = FRAMES | (FAULT = 5 & c.list[c.expected-1] = FRAMES-1) then
        assert rq.n < RQ "release queue overflow";
        rq.e[rq.n].p := p;
        rq.e[rq.n].x := x;
        rq.e[rq.n].tag := c.tag;
        rq.e[rq.n].list := c.list;
        rq.e[rq.n].ltag := c.ltag;
        rq.e[rq.n].granules := c.granules;
        rq.n := rq.n + 1;
        Close(p, x);
      endif;
    endif;
  endalias;
end;

-- frame's last burst written, descriptor taken
procedure WriteFrame(p: PortId; els: boolean; x: Xid; tag: boolean; cnt: Cnt; size: Size);
begin
  alias t: top[p] do
    assert t.held > 0 "frame written with no slot";
    t.held := t.held - 1;
    -- rest of the slot goes back at frame end
    if FAULT = 6 then
      FreeGranules(p, SLOT);
    else
      FreeGranules(p, SLOT - size);
    endif;
    if els then
      FreeGranules(p, size);
    else
      Stage(p, x, tag, cnt, size);
    endif;
  endalias;
end;

-- START
ruleset b0: 1..BB_MAX; b1: 1..BB_MAX; q0: QUOTA_MIN..QUOTA_MAX; q1: QUOTA_MIN..QUOTA_MAX do
startstate "configuration"
begin
  for p: PortId do
    if p = 0 then bb[p] := b0; quota[p] := q0; else bb[p] := b1; quota[p] := q1; endif;
  endfor;
  free := POOL;
  rq.n := 0;
  undefine rq.e;
  for p: PortId do
    fabric[p].st := FB_OFFLINE;
    fabric[p].limit := 1;
    fabric[p].outstanding := 0;
    fabric[p].login := LG_NONE;
    fabric[p].resets := (p > 0 & LIGHT = 1 ? 0 : LR_MAX);
    for x: Xid do
      fabric[p].seq[x].tag := false;
      for i: Cnt do fabric[p].seq[x].sent[i] := false; endfor;
    endfor;

    port[p].link := LS_LR_SEND;
    port[p].answered := false;
    port[p].held := 0;
    port[p].owed := 0;
    port[p].armed := true;
    port[p].acc := AC_NONE;

    top[p].ready := false;
    top[p].held := 0;
    top[p].used := 0;

    to_port[p].n := 0; undefine to_port[p].m;
    to_fabric[p].n := 0; undefine to_fabric[p].m;
    take[p] := false;

    parked[p] := 0;
    for x: Xid do
      ctx[p][x].open := false;
      undefine ctx[p][x].tag; undefine ctx[p][x].expected; undefine ctx[p][x].granules;
      undefine ctx[p][x].rank; undefine ctx[p][x].list; undefine ctx[p][x].ltag;
      undefine ctx[p][x].psize;
      for i: Cnt do ctx[p][x].parked[i] := false; endfor;
    endfor;
  endfor;

  -- quotas must fit the pool, and the proposed rule asks for BB_CREDIT slots
  if PORTS = 1 then
    assume b1 = 1 & q1 = QUOTA_MIN & q0 <= POOL;
    if ALL_CONFIGS = 0 then assume q0 >= b0 * SLOT; endif;
  else
    assume q0 + q1 <= POOL;
    if LIGHT = 1 then assume b1 = 1; endif;
    if ALL_CONFIGS = 0 then assume q0 >= b0 * SLOT & q1 >= b1 * SLOT; endif;
  endif;
end;
endruleset;

ruleset p: PortId do

-- FABRIC PEER
rule "fabric answers LR"
  fabric[p].st = FB_OFFLINE & to_fabric[p].n > 0 & to_fabric[p].m[0] = P_LR
==>
begin
  PopPort(p);
  SendFabric(p, F_LRR, 0, false, 0, 1);
  fabric[p].st := FB_ACTIVE;
  fabric[p].outstanding := 0;
end;

rule "fabric receives"
  fabric[p].st != FB_OFFLINE & to_fabric[p].n > 0
==>
begin
  switch to_fabric[p].m[0]
  case P_RRDY:
    -- R_RDYs sent before the port saw LR are void once LRR arrives
    if fabric[p].st = FB_ACTIVE then
      assert fabric[p].outstanding > 0 "R_RDY with no frame outstanding";
      fabric[p].outstanding := fabric[p].outstanding - 1;
    endif;
  case P_ACC:
    assert fabric[p].login = LG_SENT "accept without a login";
    fabric[p].login := LG_DONE;
    fabric[p].limit := bb[p];
  case P_LRR:
    assert fabric[p].st = FB_LR_WAIT "LRR without LR";
    fabric[p].st := FB_ACTIVE;
    fabric[p].outstanding := 0;
    SendFabric(p, F_IDLE, 0, false, 0, 1);
  else
    assert false "unexpected word at the fabric";
  endswitch;
  PopPort(p);
end;

rule "fabric sends FLOGI"
  fabric[p].st = FB_ACTIVE & fabric[p].login = LG_NONE
  & fabric[p].outstanding < fabric[p].limit
==>
begin
  SendFabric(p, F_ELS, 0, false, 0, 1);
  fabric[p].outstanding := fabric[p].outstanding + 1;
  fabric[p].login := LG_SENT;
end;

ruleset x: Xid; c: Cnt; s: Size do
rule "fabric sends frame"
  fabric[p].st = FB_ACTIVE & fabric[p].login = LG_DONE
  & fabric[p].outstanding < fabric[p].limit & !fabric[p].seq[x].sent[c]
  & (p = 0 | LIGHT = 0 | (s = 1 & x = 0 & (c = 0 | fabric[p].seq[x].sent[c-1])))
==>
begin
  alias q: fabric[p].seq[x] do
    SendFabric(p, F_FRAME, x, q.tag, c, s);
    fabric[p].outstanding := fabric[p].outstanding + 1;
    q.sent[c] := true;
    if forall i: Cnt do q.sent[i] endforall then
      q.tag := !q.tag;
      for i: Cnt do q.sent[i] := false; endfor;
    endif;
  endalias;
end;
endruleset;

rule "fabric sends LR"
  fabric[p].st = FB_ACTIVE & fabric[p].resets > 0
==>
begin
  SendFabric(p, F_LR, 0, false, 0, 1);
  fabric[p].st := FB_LR_WAIT;
  fabric[p].resets := fabric[p].resets - 1;
end;

-- PORT
-- The top sees slot_take the cycle after the pulse, long before a frame that
-- the slot backs can have its bursts written.
rule "port receives"
  to_port[p].n > 0
  & !(take[p] & (to_port[p].m[0].kind = F_FRAME | to_port[p].m[0].kind = F_ELS))
==>
begin
  alias m: to_port[p].m[0]; o: port[p] do
    switch m.kind
    case F_FRAME, F_ELS:
      assert o.link = LS_ACTIVE "frame outside ACTIVE";
      assert o.held > 0 "frame arrives with no slot held";
      o.held := o.held - 1;
      o.owed := o.owed + 1;
      if m.kind = F_ELS then
        assert o.acc = AC_NONE "second login";
        o.acc := AC_WAIT;
      endif;
      WriteFrame(p, m.kind = F_ELS, m.x, m.tag, m.cnt, m.size);
    case F_LR:
      assert o.link = LS_ACTIVE "LR outside ACTIVE";
      o.link := LS_LRR_SEND;
      o.answered := false;
      if FAULT != 2 then o.owed := 0; endif;
    case F_LRR:
      assert o.link = LS_LR_SEND & o.answered "LRR without LR";
      o.link := LS_ACTIVE;
    case F_IDLE:
      if o.link = LS_LRR_SEND & o.answered then o.link := LS_ACTIVE; endif;
    endswitch;
  endalias;
  PopFabric(p);
end;

rule "port sees slot_ready low"
  !top[p].ready & !port[p].armed
==>
begin
  port[p].armed := true;
end;

rule "port takes slot and sends R_RDY"
  port[p].link = LS_ACTIVE & port[p].owed > 0 & top[p].ready
  & (port[p].armed | FAULT = 1)
==>
begin
  port[p].armed := false;
  port[p].held := port[p].held + 1;
  port[p].owed := port[p].owed - 1;
  assert !take[p] "second slot_take before the first was seen";
  take[p] := true;
  SendPort(p, P_RRDY);
end;

rule "port takes slot to hold credit"
  top[p].ready & port[p].armed
  & (port[p].link != LS_ACTIVE | port[p].acc = AC_WAIT)
  & (port[p].link != LS_ACTIVE ? port[p].held < Target(p)
     : (ACCEPT_HOLD = 0 ? port[p].held + port[p].owed < bb[p] : port[p].held < bb[p]))
==>
begin
  port[p].armed := false;
  port[p].held := port[p].held + 1;
  assert !take[p] "second slot_take before the first was seen";
  take[p] := true;
end;

rule "port sends accept"
  port[p].link = LS_ACTIVE & port[p].acc = AC_WAIT
  & (ACCEPT_HOLD = 0 ? port[p].held + port[p].owed >= bb[p] : port[p].held >= bb[p])
==>
begin
  SendPort(p, P_ACC);
  port[p].acc := AC_SENT;
end;

rule "port sends LR"
  port[p].link = LS_LR_SEND & !port[p].answered & port[p].held >= Target(p)
==>
begin
  SendPort(p, P_LR);
  port[p].answered := true;
end;

rule "port sends LRR"
  port[p].link = LS_LRR_SEND & !port[p].answered
  & (port[p].held >= Target(p) | FAULT = 3)
==>
begin
  SendPort(p, P_LRR);
  port[p].answered := true;
end;

-- TOP ALLOCATOR
rule "top sets a slot aside"
  !top[p].ready & (port[p].armed | FAULT = 1)
  & top[p].used + SLOT <= quota[p]
==>
begin
  assert free >= SLOT "quota allows a slot that the pool lacks";
  free := free - SLOT;
  top[p].used := top[p].used + SLOT;
  top[p].ready := true;
end;

rule "top drops oldest incomplete sequence"
  FAULT != 4
  & !top[p].ready & top[p].used + SLOT > quota[p]
  & !HasComplete(p) & HasOpen(p)
==>
begin
  for x: Xid do
    if ctx[p][x].open then
      if ctx[p][x].rank = 0 then DropSequence(p, x); return; endif;
    endif;
  endfor;
  assert false "no oldest sequence";
end;

rule "top sees slot_take"
  take[p]
==>
begin
  assert top[p].ready "slot_take without slot_ready";
  top[p].ready := false;
  top[p].held := top[p].held + 1;
  take[p] := false;
end;

endruleset;

-- RE-SEQUENCER
rule "re-sequencer releases a sequence"
  rq.n > 0
==>
begin
  alias e: rq.e[0] do
    for i: Cnt do
      assert e.list[i] = i "frame released out of SEQ_CNT order";
      assert e.ltag[i] = e.tag "frame of another sequence released";
    endfor;
    FreeGranules(e.p, e.granules);
  endalias;
  for i := 0 to RQ-2 do
    if i + 1 < rq.n then rq.e[i] := rq.e[i+1]; else undefine rq.e[i]; endif;
  endfor;
  undefine rq.e[RQ-1];
  rq.n := rq.n - 1;
end;

-- INVARIANTS
function Staged(p: PortId): Gran;
var g: 0..POOL*2;
begin
  g := 0;
  for x: Xid do
    if ctx[p][x].open then g := g + ctx[p][x].granules; endif;
  endfor;
  for i := 0 to RQ-1 do
    if i < rq.n then
      if rq.e[i].p = p then g := g + rq.e[i].granules; endif;
    endif;
  endfor;
  return g;
end;

function InFlight(p: PortId; k: FabricKind): Fill;
var n: Fill;
begin
  n := 0;
  for i := 0 to CHAN-1 do
    if i < to_port[p].n then
      if to_port[p].m[i].kind = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function Returning(p: PortId; k: PortKind): Fill;
var n: Fill;
begin
  n := 0;
  for i := 0 to CHAN-1 do
    if i < to_fabric[p].n then
      if to_fabric[p].m[i] = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function Quiet(p: PortId): boolean;
begin
  return fabric[p].st = FB_ACTIVE & port[p].link = LS_ACTIVE
    & InFlight(p, F_LR) + InFlight(p, F_LRR) + InFlight(p, F_IDLE) = 0
    & Returning(p, P_LR) + Returning(p, P_LRR) = 0;
end;

function Used(): 0..POOL*PORTS;
var g: 0..POOL*PORTS;
begin
  g := 0;
  for p: PortId do g := g + top[p].used; endfor;
  return g;
end;

invariant "pool accounting adds up"
  free + Used() = POOL;

invariant "port count matches slots and staged granules"
  forall p: PortId do
    top[p].used = SLOT * (top[p].held + (top[p].ready ? 1 : 0)) + Staged(p)
  endforall;

invariant "port within quota"
  forall p: PortId do top[p].used <= quota[p] endforall;

invariant "slot counts agree"
  forall p: PortId do
    port[p].held = top[p].held + (take[p] ? 1 : 0)
  endforall;

-- credit the fabric can use now or once the R_RDYs and the accept in flight arrive
function Usable(p: PortId; planned: boolean): 0..BB_MAX+CHAN*2;
var limit: Credit;
begin
  limit := fabric[p].limit;
  if Returning(p, P_ACC) > 0 | (planned & port[p].acc = AC_WAIT) then limit := bb[p]; endif;
  return limit - fabric[p].outstanding
    + Returning(p, P_RRDY) + InFlight(p, F_FRAME) + InFlight(p, F_ELS);
end;

invariant "fabric credit backed by held slots"
  forall p: PortId do Quiet(p) -> Usable(p, false) <= port[p].held endforall;

-- slots held for a login accept still waiting count as planned credit
invariant "no held slot left without credit"
  forall p: PortId do Quiet(p) -> Usable(p, true) >= port[p].held endforall;

liveness "pool drains, credit returns and both logins finish"
  forall p: PortId do
    Staged(p) = 0 & port[p].owed = 0 & fabric[p].outstanding = 0
    & fabric[p].login = LG_DONE & to_port[p].n = 0
  endforall;

cover "a sequence is released"
  rq.n > 0;
