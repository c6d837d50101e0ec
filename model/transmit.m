-- SIZES
const
  BB_MAX: 2;                -- transmit credit limit
  CHAN: 4;
  REQUESTS: 1;              -- logins and class 2 frames the fabric sends
  LR_MAX: 1;                -- link resets the fabric may start

  -- Keep window: 0 may close while a started first beat is held (as
  -- written), 1 stays open until that beat is in the TX FIFO
  KEEP_RULE: 1;

  -- Login: 0 loads the new limit into the credit (as written), 1 moves the
  -- credit by the change of the limit, so frames outstanding stay counted,
  -- 2 as 1 but never below the credits kept
  LOGIN_RULE: 1;

  -- Seeded faults, 0 for the real model
  FAULT: 0;

-- TYPES
type
  Limit: 1..BB_MAX;
  Credit: -BB_MAX..BB_MAX+1;
  Frames: 0..BB_MAX+1;
  Count: -BB_MAX-2..BB_MAX+2;
  Fill: 0..CHAN;

  FabricKind: enum { F_RRDY, F_LOGIN, F_CLASS2, F_LR, F_IDLE };
  FabricMsg: record
    kind: FabricKind;
    limit: Limit;           -- BB_Credit field of a login request
  end;
  FabricChan: record
    n: Fill;
    m: array[0..CHAN-1] of FabricMsg;
  end;

  PortKind: enum { P_FRAME, P_ANSWER, P_LRR };
  PortChan: record
    n: Fill;
    m: array[0..CHAN-1] of PortKind;
  end;

  FabricState: enum { FB_ACTIVE, FB_LR_WAIT };
  LinkState: enum { LS_ACTIVE, LS_LRR_SEND };
  AnswerState: enum { AN_NONE, AN_QUEUED, AN_READY };

-- STATE
var
  fabric: record
    st: FabricState;
    requests: 0..REQUESTS;
    waiting: boolean;       -- for the answer to its last request
    resets: 0..LR_MAX;
  end;

  port: record
    link: LinkState;
    answered: boolean;      -- LRR sent in LRR_SEND
    limit: Limit;
    credit: Credit;
    kept: Frames;           -- frames whose first beat is in the TX FIFO
    keep: boolean;          -- keep window open
    full: boolean;          -- fewer than 8 beats free in the TX FIFO
    answer: AnswerState;
  end;

  held: boolean;            -- first beat started on the flag, not yet queued
  flag: boolean;            -- emu_tx_port_ready as the emulator samples it
  shortfall: Frames;        -- started frames a login left without a credit

  to_port: FabricChan;
  to_fabric: PortChan;

-- CHANNELS
procedure SendFabric(k: FabricKind; limit: Limit);
begin
  assert to_port.n < CHAN "fabric channel overflow";
  to_port.m[to_port.n].kind := k;
  if k = F_LOGIN then to_port.m[to_port.n].limit := limit; endif;
  to_port.n := to_port.n + 1;
end;

procedure PopFabric();
begin
  for i := 0 to CHAN-2 do
    if i + 1 < to_port.n then
      to_port.m[i] := to_port.m[i+1];
    else
      undefine to_port.m[i];
    endif;
  endfor;
  undefine to_port.m[CHAN-1];
  to_port.n := to_port.n - 1;
end;

procedure SendPort(k: PortKind);
begin
  assert to_fabric.n < CHAN "port channel overflow";
  to_fabric.m[to_fabric.n] := k;
  to_fabric.n := to_fabric.n + 1;
end;

procedure PopPort();
begin
  for i := 0 to CHAN-2 do
    if i + 1 < to_fabric.n then
      to_fabric.m[i] := to_fabric.m[i+1];
    else
      undefine to_fabric.m[i];
    endif;
  endfor;
  undefine to_fabric.m[CHAN-1];
  to_fabric.n := to_fabric.n - 1;
end;

-- HELPERS
function Max(a: Count; b: Count): Count;
begin
  if a > b then return a; endif;
  return b;
end;

function Min(a: Count; b: Count): Count;
begin
  if a < b then return a; endif;
  return b;
end;

-- txq_room, high while the link is not ACTIVE
function Room(): boolean;
begin
  return port.link != LS_ACTIVE
    | !port.full & port.credit > port.kept + (port.answer = AN_READY ? 1 : 0);
end;

function Spare(): boolean;
begin
  if FAULT = 1 then return port.credit > (Room() | port.keep ? 1 : 0); endif;
  return port.credit > port.kept + (Room() | port.keep ? 1 : 0);
end;

-- frames started on the flag, and a start the flag still offers
function Started(): Count;
begin
  return port.kept + (held ? 1 : 0) + (flag ? 1 : 0);
end;

function Uncovered(): Count;
begin
  return Max(0, Started() - Max(port.credit, 0));
end;

-- The keep timer reloads while txq_room is high. Only a login may leave a
-- started frame without a credit, so the shortfall follows every other
-- change downwards only.
procedure Settle();
begin
  if Room() then port.keep := true; endif;
  shortfall := Min(shortfall, Uncovered());
end;

-- START
ruleset l: Limit do
startstate "link active"
begin
  fabric.st := FB_ACTIVE;
  fabric.requests := REQUESTS;
  fabric.waiting := false;
  fabric.resets := LR_MAX;

  port.link := LS_ACTIVE;
  port.answered := false;
  port.limit := l;
  port.credit := l;
  port.kept := 0;
  port.keep := true;
  port.full := false;
  port.answer := AN_NONE;

  held := false;
  flag := true;
  shortfall := 0;

  to_port.n := 0; undefine to_port.m;
  to_fabric.n := 0; undefine to_fabric.m;
end;
endruleset;

-- FABRIC PEER
rule "fabric receives"
  to_fabric.n > 0
==>
begin
  switch to_fabric.m[0]
  case P_FRAME, P_ANSWER:
    -- frames that meet a link reset are discarded without an R_RDY
    if fabric.st = FB_ACTIVE then
      SendFabric(F_RRDY, 1);
      if to_fabric.m[0] = P_ANSWER then
        assert fabric.waiting "answer without a request";
        fabric.waiting := false;
      endif;
    endif;
  case P_LRR:
    assert fabric.st = FB_LR_WAIT "LRR without LR";
    fabric.st := FB_ACTIVE;
    SendFabric(F_IDLE, 1);
  endswitch;
  PopPort();
end;

ruleset l: Limit do
rule "fabric sends login"
  fabric.st = FB_ACTIVE & fabric.requests > 0 & !fabric.waiting
==>
begin
  SendFabric(F_LOGIN, l);
  fabric.requests := fabric.requests - 1;
  fabric.waiting := true;
end;
endruleset;

rule "fabric sends class 2 frame"
  fabric.st = FB_ACTIVE & fabric.requests > 0 & !fabric.waiting
==>
begin
  SendFabric(F_CLASS2, 1);
  fabric.requests := fabric.requests - 1;
  fabric.waiting := true;
end;

rule "fabric sends LR"
  fabric.st = FB_ACTIVE & fabric.resets > 0
==>
begin
  SendFabric(F_LR, 1);
  fabric.st := FB_LR_WAIT;
  fabric.resets := fabric.resets - 1;
end;

-- PORT
procedure Login(limit: Limit);
var moved: Count;
begin
  alias o: port do
    moved := o.credit + limit - o.limit;
    switch LOGIN_RULE
    case 0: o.credit := limit;
    case 1: o.credit := moved;
    else
      o.credit := Max(moved, Min(o.credit, o.kept + (Room() | o.keep ? 1 : 0)));
    endswitch;
    o.limit := limit;
  endalias;
  shortfall := Max(shortfall, Uncovered());
end;

rule "port receives"
  to_port.n > 0
==>
begin
  alias m: to_port.m[0]; o: port do
    switch m.kind
    case F_RRDY:
      assert o.link = LS_ACTIVE "R_RDY outside ACTIVE";
      if o.credit < o.limit then o.credit := o.credit + 1; endif;
    case F_LOGIN:
      assert o.link = LS_ACTIVE & o.answer = AN_NONE "login outside ACTIVE or while answering";
      Login(m.limit);
      o.answer := AN_QUEUED;
    case F_CLASS2:
      assert o.link = LS_ACTIVE & o.answer = AN_NONE "frame outside ACTIVE or while answering";
      o.answer := AN_READY;
    case F_LR:
      assert o.link = LS_ACTIVE "LR outside ACTIVE";
      o.link := LS_LRR_SEND;
      o.answered := false;
      o.kept := 0;
      o.full := false;
      o.credit := o.limit;
    case F_IDLE:
      assert o.link = LS_LRR_SEND & o.answered "Idle without LRR";
      o.link := LS_ACTIVE;
    endswitch;
  endalias;
  PopFabric();
  Settle();
end;

rule "port sends LRR"
  port.link = LS_LRR_SEND & !port.answered
==>
begin
  SendPort(P_LRR);
  port.answered := true;
  Settle();
end;

-- the accept waits for its slots
rule "login accept ready"
  port.answer = AN_QUEUED
==>
begin
  port.answer := AN_READY;
  Settle();
end;

rule "framer sends answer"
  port.link = LS_ACTIVE & port.answer = AN_READY & port.credit > 0 & Spare()
==>
begin
  SendPort(P_ANSWER);
  if FAULT != 2 then port.credit := port.credit - 1; endif;
  port.answer := AN_NONE;
  Settle();
end;

rule "framer sends TX FIFO frame"
  port.link = LS_ACTIVE & port.kept > 0 & port.credit > 0
  & !(port.answer = AN_READY & Spare())
==>
begin
  SendPort(P_FRAME);
  port.credit := port.credit - 1;
  port.kept := port.kept - 1;
  port.full := false;
  Settle();
end;

-- The timer runs 30 CLK_SYS cycles, long after the flag has followed
-- txq_room down.
rule "keep window closes"
  port.keep & !Room() & !flag & (KEEP_RULE = 0 | !held)
==>
begin
  port.keep := false;
  Settle();
end;

-- A long frame can fill the FIFO until the framer starts it.
rule "TX FIFO fills"
  port.kept > 0 & !port.full
==>
begin
  port.full := true;
  Settle();
end;

-- EMULATOR AND STEERING
-- The flag is txq_room of an earlier cycle, low from a first beat until the
-- beat is queued.
rule "flag follows txq_room"
  flag != (Room() & !held)
==>
begin
  flag := Room() & !held;
  Settle();
end;

rule "emulator starts a frame"
  flag & !held
==>
begin
  held := true;
  if FAULT != 3 then flag := false; endif;
  Settle();
end;

-- beats that find the link down are discarded
rule "first beat queued"
  held
==>
begin
  held := false;
  if port.link = LS_ACTIVE then
    assert port.kept < BB_MAX + 1 "TX FIFO frame count overflow";
    port.kept := port.kept + 1;
  endif;
  Settle();
end;

-- INVARIANTS
function ToPort(k: FabricKind): Fill;
var n: Fill;
begin
  n := 0;
  for i := 0 to CHAN-1 do
    if i < to_port.n then
      if to_port.m[i].kind = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function ToFabric(k: PortKind): Fill;
var n: Fill;
begin
  n := 0;
  for i := 0 to CHAN-1 do
    if i < to_fabric.n then
      if to_fabric.m[i] = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function Quiet(): boolean;
begin
  return fabric.st = FB_ACTIVE & port.link = LS_ACTIVE
    & ToPort(F_LR) + ToPort(F_IDLE) + ToFabric(P_LRR) = 0;
end;

invariant "started frame keeps its credit"
  Started() <= Max(port.credit, 0) + shortfall;

invariant "transmit credit matches frames outstanding"
  Quiet() -> port.credit + ToFabric(P_FRAME) + ToFabric(P_ANSWER) + ToPort(F_RRDY) = port.limit;

liveness "transmit drains"
  port.link = LS_ACTIVE & port.answer = AN_NONE & port.kept = 0 & !held
  & to_port.n = 0 & to_fabric.n = 0 & port.credit = port.limit;

cover "a login leaves a started frame without credit"
  shortfall > 0;

cover "an answer waits for a held first beat"
  held & port.answer = AN_READY & port.credit > 0 & !Spare();
