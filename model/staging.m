-- SIZES
const
  EXCH: 2;                  -- exchange indexes
  FRAMES: 3;                -- frames in a sequence, one granule each
  PARK: 2;                  -- parked frames
  DONE: 2;                  -- completed sequences waiting for the re-sequencer
  GRANULES: EXCH * 2 * FRAMES;

  -- Seeded faults, 0 for the real model
  FAULT: 0;

-- TYPES
type
  Xid: 0..EXCH-1;
  Cnt: 0..FRAMES-1;
  Next: 0..FRAMES;
  Gid: 0..GRANULES-1;
  Choice: 0..EXCH*FRAMES;   -- EXCH*FRAMES means no arrival

  Desc: record
    x: Xid;
    tag: boolean;
    cnt: Cnt;
  end;

  Context: record
    open: boolean;
    tag: boolean;
    expected: Next;
    head: Gid;
    tail: Gid;
  end;

  Stage: record
    valid: boolean;
    d: Desc;
    c: Context;             -- context as read, with forwarding applied
  end;

  Done: record
    x: Xid;
    tag: boolean;
    head: Gid;
    tail: Gid;
    count: Next;
  end;

-- STATE
var
  ctx: array[Xid] of Context;
  read: Stage;              -- context read, holds while the link write waits
  write: Stage;             -- link write and context write-back
  reinject: array[Xid] of record valid: boolean; d: Desc; end;  -- parked frames whose gap closed
  park: array[0..PARK-1] of record valid: boolean; d: Desc; end;
  link: array[Gid] of record written: boolean; next: Gid; end;
  busy: array[Gid] of boolean;
  done: record n: 0..DONE; e: array[0..DONE-1] of Done; end;
  fabric: array[Xid] of record tag: boolean; sent: array[Cnt] of boolean; end;

-- HELPERS
function G(x: Xid; tag: boolean; cnt: Cnt): Gid;
begin
  return (x * 2 + (tag ? 1 : 0)) * FRAMES + cnt;
end;

procedure ClearContext(var c: Context);
begin
  c.open := false;
  undefine c.tag; undefine c.expected; undefine c.head; undefine c.tail;
end;

procedure FreeGranule(g: Gid);
begin
  assert busy[g] "granule freed twice";
  busy[g] := false;
  link[g].written := false;
  undefine link[g].next;
end;

-- frees a sequence through its link list, and its parked frames
procedure DropSequence(x: Xid; c: Context);
var g: Gid; h: Gid;
begin
  g := c.head;
  for i := 1 to c.expected do
    if i < c.expected then
      assert link[g].written "open sequence with a broken link list";
      h := link[g].next;
      FreeGranule(g);
      g := h;
    else
      assert g = c.tail "open sequence does not end at its tail";
      FreeGranule(g);
    endif;
  endfor;
  for i := 0 to PARK-1 do
    if park[i].valid then
      if park[i].d.x = x & park[i].d.tag = c.tag then
        FreeGranule(G(x, c.tag, park[i].d.cnt));
        park[i].valid := false;
        undefine park[i].d;
      endif;
    endif;
  endfor;
end;

function Parked(x: Xid; tag: boolean; cnt: Cnt): 0..PARK;
begin
  for i := 0 to PARK-1 do
    if park[i].valid then
      if park[i].d.x = x & park[i].d.tag = tag & park[i].d.cnt = cnt then return i; endif;
    endif;
  endfor;
  return PARK;
end;

function ParkFree(): 0..PARK;
begin
  for i := 0 to PARK-1 do
    if !park[i].valid then return i; endif;
  endfor;
  return PARK;
end;

function NeedsLink(s: Stage): boolean;
begin
  return s.d.cnt != 0 & s.c.open & s.c.tag = s.d.tag & s.d.cnt = s.c.expected;
end;

-- START
startstate
begin
  for x: Xid do
    ClearContext(ctx[x]);
    fabric[x].tag := false;
    for i: Cnt do fabric[x].sent[i] := false; endfor;
  endfor;
  read.valid := false; undefine read.d; undefine read.c;
  write.valid := false; undefine write.d; undefine write.c;
  for x: Xid do reinject[x].valid := false; undefine reinject[x].d; endfor;
  for i := 0 to PARK-1 do park[i].valid := false; undefine park[i].d; endfor;
  for g: Gid do link[g].written := false; undefine link[g].next; busy[g] := false; endfor;
  done.n := 0; undefine done.e;
end;

-- CYCLE
-- arrive: frame x * FRAMES + cnt of the fabric's current sequences, or none
-- other: the other requester wins the link memory this cycle
-- release: the re-sequencer takes a completed sequence
ruleset arrive: Choice; other: boolean; release: boolean do
rule "cycle"
  (arrive = EXCH*FRAMES
   | (!fabric[arrive / FRAMES].sent[arrive % FRAMES]
      & !busy[G(arrive / FRAMES, fabric[arrive / FRAMES].tag, arrive % FRAMES)]))
  & (!release | done.n > 0)
==>
var
  c: Context;
  next_read: Stage;
  next_write: Stage;
  wrote: boolean;
  g: Gid;
  h: Gid;
  slot: 0..PARK;
  d: Desc;
begin
  next_read := read;
  next_write := write;
  wrote := false;

  -- RE-SEQUENCER
  if release then
    alias e: done.e[0] do
      g := e.head;
      for i := 0 to FRAMES-1 do
        assert g = G(e.x, e.tag, i) "link list out of SEQ_CNT order";
        if i < e.count - 1 then
          assert link[g].written "frame not linked";
          h := link[g].next;
          FreeGranule(g);
          g := h;
        else
          assert g = e.tail "link list does not end at the tail";
          assert !link[g].written "tail linked";
          FreeGranule(g);
        endif;
      endfor;
    endalias;
    for i := 0 to DONE-2 do
      if i + 1 < done.n then done.e[i] := done.e[i+1]; else undefine done.e[i]; endif;
    endfor;
    undefine done.e[DONE-1];
    done.n := done.n - 1;
  endif;

  -- LINK WRITE AND WRITE-BACK
  if write.valid & !(NeedsLink(write) & other) & !(NeedsLink(write) & write.c.expected = FRAMES-1 & done.n = DONE) then
    assert write.c = ctx[write.d.x] "context update lost";
    c := write.c;
    g := G(write.d.x, write.d.tag, write.d.cnt);
    if write.d.cnt = 0 then
      -- SOFi replaces an incomplete sequence of the index
      if c.open then DropSequence(write.d.x, c); endif;
      c.open := true;
      c.tag := write.d.tag;
      c.expected := 1;
      c.head := g;
      c.tail := g;
    elsif NeedsLink(write) then
      assert !link[c.tail].written "granule linked twice";
      link[c.tail].written := true;
      link[c.tail].next := g;
      c.tail := g;
      c.expected := c.expected + 1;
    elsif c.open & c.tag = write.d.tag & write.d.cnt > c.expected & ParkFree() < PARK then
      slot := ParkFree();
      park[slot].valid := true;
      park[slot].d := write.d;
    else
      FreeGranule(g);
    endif;

    -- complete at End_Sequence
    if c.open then
      if c.expected = FRAMES then
        done.e[done.n].x := write.d.x;
        done.e[done.n].tag := c.tag;
        done.e[done.n].head := c.head;
        done.e[done.n].tail := c.tail;
        done.e[done.n].count := c.expected;
        done.n := done.n + 1;
        ClearContext(c);
      else
        -- gap closed: the parked frame goes round again
        slot := Parked(write.d.x, c.tag, c.expected);
        if slot < PARK then
          assert !reinject[write.d.x].valid "second frame to reinject";
          reinject[write.d.x].valid := true;
          reinject[write.d.x].d := park[slot].d;
          park[slot].valid := false;
          undefine park[slot].d;
        endif;
      endif;
    endif;

    ctx[write.d.x] := c;
    wrote := true;
    next_write.valid := false;
    undefine next_write.d; undefine next_write.c;

    -- forward the written-back context
    if read.valid & FAULT != 1 then
      if read.d.x = write.d.x then next_read.c := c; endif;
    endif;
  endif;

  -- READ TO WRITE
  if read.valid & !next_write.valid then
    next_write := next_read;
    next_read.valid := false;
    undefine next_read.d; undefine next_read.c;
  endif;

  -- CONTEXT READ
  -- A read in the cycle of a write-back returns the old entry, so the
  -- forwarding above covers it as well.
  if !read.valid then
    for x: Xid do
      if reinject[x].valid & !next_read.valid then
        next_read.valid := true;
        next_read.d := reinject[x].d;
        reinject[x].valid := false;
        undefine reinject[x].d;
      endif;
    endfor;
    if !next_read.valid & arrive < EXCH*FRAMES then
      d.x := arrive / FRAMES;
      d.cnt := arrive % FRAMES;
      d.tag := fabric[d.x].tag;
      busy[G(d.x, d.tag, d.cnt)] := true;
      fabric[d.x].sent[d.cnt] := true;
      if forall i: Cnt do fabric[d.x].sent[i] endforall then
        fabric[d.x].tag := !fabric[d.x].tag;
        for i: Cnt do fabric[d.x].sent[i] := false; endfor;
      endif;
      next_read.valid := true;
      next_read.d := d;
    endif;
    if next_read.valid then
      if wrote & next_read.d.x = write.d.x & FAULT = 2 then
        next_read.c := write.c;
      else
        next_read.c := ctx[next_read.d.x];
      endif;
    endif;
  endif;

  read := next_read;
  write := next_write;
end;
endruleset;

-- PROPERTIES
invariant "parked frames belong to open sequences"
  forall i: 0..PARK-1 do
    park[i].valid -> ctx[park[i].d.x].open & ctx[park[i].d.x].tag = park[i].d.tag
      & park[i].d.cnt > ctx[park[i].d.x].expected
  endforall;

liveness "pipeline drains and every sequence can finish"
  !read.valid & !write.valid & done.n = 0
  & forall x: Xid do !reinject[x].valid endforall
  & forall g: Gid do !busy[g] endforall;
