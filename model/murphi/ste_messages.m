-- Swellfish-STE message model

const
  NCTX  : 2;
  NSLOT : 2;
  BLK   : 2;
  BEAT  : 2;
  MAXT  : 3;
  VQ    : 3;
  RES   : 2;

  -- each false restores a hazard that run.sh expects to be caught
  FIX_A : true;
  FIX_B : true;
  FIX_C : true;
  FIX_D : true;

type
  ctx_t    : scalarset(NCTX);
  slot_t   : 0..NSLOT-1;
  slotref  : 0..NSLOT;
  gen_t    : 0..1;
  msg_t    : enum { TRANSCRIPT, TICKET, IDENTITY, BINDER };
  hs_t     : enum { FREE, TRANS, CLOSED, BOUND };
  sst_t    : enum { S_FREE, S_PART, S_FULL, S_HASHED, S_KEYS };
  chk_t    : enum { C_NONE, C_RUN, C_OK, C_FAIL };
  key_t    : enum { K_NONE, K_PSK, K_RUN, K_FIN };
  job_t    : enum { J_COMP, J_HKDF, J_MAC, J_CHECK };
  code_t   : enum { ACCEPT, BINDER_MISMATCH, CHECK_FAIL, TICKET_FORMAT, PROTOCOL, ABORTED };

  context_t : record
    hs       : hs_t;
    gen      : gen_t;
    given    : boolean;
    fill     : 0..BLK-1;
    part     : slotref;
    queue    : array [0..NSLOT-1] of slotref;
    qlen     : 0..NSLOT;
    padded   : boolean;
    hashed   : boolean;
    comp     : boolean;
    key      : slotref;
    chk      : chk_t;
    keys     : key_t;
    mac      : boolean;
    inflight : 0..3;
  end;

  slot_rec : record
    st    : sst_t;
    owner : ctx_t;
    gen   : gen_t;
  end;

  beat_t : record
    valid : boolean;
    ctx   : ctx_t;
    kind  : msg_t;
    first : boolean;
    fresh : boolean;
    head  : boolean;
    last  : boolean;
    bytes : 0..BEAT;
    bad   : boolean;
  end;

  engine_t : record
    busy  : boolean;
    job   : job_t;
    ctx   : ctx_t;
    gen   : gen_t;
    slot  : slotref;
    final : boolean;
  end;

  unit_t : record
    busy    : boolean;
    running : boolean;
    ctx     : ctx_t;
    gen     : gen_t;
  end;

var
  contexts : array [ctx_t] of context_t;
  slots    : array [slot_t] of slot_rec;
  stage    : beat_t;
  dropping : boolean;
  engine   : engine_t;
  ticket   : unit_t;
  lookup   : unit_t;
  table    : boolean;
  vcount   : 0..VQ;

  -- stream source
  msg_open : boolean;
  msg_ctx  : ctx_t;
  msg_kind : msg_t;
  sent     : array [ctx_t] of 0..MAXT;

-- slot pool

function free_slot() : slotref;
begin
  for s : slot_t do
    if slots[s].st = S_FREE then
      return s;
    end;
  end;
  return NSLOT;
end;

procedure take_slot(s : slot_t; c : ctx_t; st : sst_t);
begin
  assert slots[s].st = S_FREE "slot taken twice";
  slots[s].st := st;
  slots[s].owner := c;
  slots[s].gen := contexts[c].gen;
end;

procedure release_slot(s : slot_t);
begin
  slots[s].st := S_FREE;
  undefine slots[s].owner;
  undefine slots[s].gen;
end;

procedure release_all(c : ctx_t; g : gen_t);
begin
  for s : slot_t do
    if slots[s].st != S_FREE & slots[s].owner = c & slots[s].gen = g then
      release_slot(s);
    end;
  end;
end;

procedure enqueue(c : ctx_t; s : slot_t);
begin
  assert contexts[c].qlen < NSLOT "block queue overflow";
  contexts[c].queue[contexts[c].qlen] := s;
  contexts[c].qlen := contexts[c].qlen + 1;
end;

procedure clear_context(c : ctx_t);
begin
  contexts[c].hs := FREE;
  contexts[c].fill := 0;
  contexts[c].part := NSLOT;
  for i : 0..NSLOT-1 do
    contexts[c].queue[i] := NSLOT;
  end;
  contexts[c].qlen := 0;
  contexts[c].padded := false;
  contexts[c].hashed := false;
  contexts[c].comp := false;
  contexts[c].key := NSLOT;
  contexts[c].chk := C_NONE;
  contexts[c].keys := K_NONE;
  contexts[c].mac := false;
end;

-- verdicts

procedure push_verdict();
begin
  assert vcount < VQ "verdict queue overflow";
  vcount := vcount + 1;
end;

-- A step that makes a verdict waits until the queue has a place. Without
-- the rule only the stream's threshold protects the queue.
function room() : boolean;
begin
  return !FIX_D | vcount < VQ;
end;

-- end the open handshake of c with its one verdict
procedure finish(c : ctx_t; code : code_t);
begin
  assert contexts[c].hs != FREE "verdict for a free context";
  assert !contexts[c].given "second verdict for one handshake";
  contexts[c].given := true;
  push_verdict();

  if FIX_C & contexts[c].inflight > 0 then
    clear_context(c);
  else
    release_all(c, contexts[c].gen);
    clear_context(c);
    contexts[c].inflight := 0;
  end;
end;

procedure consume_beat();
begin
  if stage.last then
    dropping := false;
  end;
  stage.valid := false;
  undefine stage.ctx;
  undefine stage.kind;
  undefine stage.first;
  undefine stage.fresh;
  undefine stage.head;
  undefine stage.last;
  undefine stage.bytes;
  undefine stage.bad;
end;

procedure drop_rest();
var rest : boolean;
begin
  rest := !stage.last;
  consume_beat();
  dropping := rest;
end;

startstate
begin
  for c : ctx_t do
    clear_context(c);
    contexts[c].gen := 0;
    contexts[c].given := true;
    contexts[c].inflight := 0;
    sent[c] := 0;
  end;
  for s : slot_t do
    release_slot(s);
  end;
  stage.valid := false;
  undefine stage.ctx;
  undefine stage.kind;
  undefine stage.first;
  undefine stage.fresh;
  undefine stage.head;
  undefine stage.last;
  undefine stage.bytes;
  undefine stage.bad;
  dropping := false;
  engine.busy := false;
  undefine engine.job;
  undefine engine.ctx;
  undefine engine.gen;
  undefine engine.slot;
  undefine engine.final;
  ticket.busy := false;
  ticket.running := false;
  undefine ticket.ctx;
  undefine ticket.gen;
  lookup.busy := false;
  lookup.running := false;
  undefine lookup.ctx;
  undefine lookup.gen;
  table := false;
  vcount := 0;
  msg_open := false;
  undefine msg_ctx;
  undefine msg_kind;
end;

-- Stream source. A beat is transferred into the staging register, which
-- holds one beat, while four (here RES) verdict places are free.

ruleset c : ctx_t; k : msg_t; f : boolean; b : 1..BEAT; l : boolean; bad : boolean do
  rule "message head"
    !stage.valid & !msg_open & vcount <= VQ - RES
    & (k = TRANSCRIPT | b = BEAT)
    & (k != TRANSCRIPT | b = BEAT | l)
    & (k = TRANSCRIPT | k = TICKET | l)
    & (k = TICKET & l | !bad)
    & (k != TRANSCRIPT | (f ? 0 : sent[c]) + b + (l ? 0 : 1) <= MAXT)
  ==>
  begin
    if f then
      sent[c] := 0;
    end;
    if k = TRANSCRIPT then
      sent[c] := sent[c] + b;
    end;
    stage.valid := true;
    stage.ctx := c;
    stage.kind := k;
    stage.first := f;
    stage.fresh := false;
    stage.head := true;
    stage.last := l;
    stage.bytes := b;
    stage.bad := bad;
    if !l then
      msg_open := true;
      msg_ctx := c;
      msg_kind := k;
    end;
  end;
end;

ruleset b : 1..BEAT; l : boolean; bad : boolean do
  rule "message beat"
    !stage.valid & msg_open & vcount <= VQ - RES
    & (msg_kind != TRANSCRIPT | b = BEAT | l)
    & (msg_kind = TRANSCRIPT | b = BEAT)
    & (msg_kind = TRANSCRIPT | l)
    & (msg_kind = TICKET | !bad)
    & (msg_kind != TRANSCRIPT | sent[msg_ctx] + b + (l ? 0 : 1) <= MAXT)
  ==>
  begin
    if msg_kind = TRANSCRIPT then
      sent[msg_ctx] := sent[msg_ctx] + b;
    end;
    stage.valid := true;
    stage.ctx := msg_ctx;
    stage.kind := msg_kind;
    stage.first := false;
    stage.fresh := false;
    stage.head := false;
    stage.last := l;
    stage.bytes := b;
    stage.bad := bad;
    if l then
      msg_open := false;
      undefine msg_ctx;
      undefine msg_kind;
    end;
  end;
end;

rule "install"
  !table
==>
begin
  table := true;
end;

rule "verdict taken"
  vcount > 0
==>
begin
  vcount := vcount - 1;
end;

-- Ingest: ch_first

rule "abort open handshake"
  stage.valid & stage.first & contexts[stage.ctx].hs != FREE & room()
==>
begin
  finish(stage.ctx, ABORTED);
end;

rule "open handshake"
  stage.valid & stage.first & contexts[stage.ctx].hs = FREE
  & (!FIX_C | contexts[stage.ctx].inflight = 0)
==>
var c : ctx_t;
begin
  c := stage.ctx;
  assert contexts[c].given "handshake closed without a verdict";
  contexts[c].gen := 1 - contexts[c].gen;
  contexts[c].given := false;
  contexts[c].hs := TRANS;
  stage.first := false;
  stage.fresh := true;
end;

-- Ingest: first beat of a message that the state does not take

rule "drop on free context"
  stage.valid & !stage.first & stage.head & contexts[stage.ctx].hs = FREE
==>
begin
  drop_rest();
end;

rule "unexpected message"
  stage.valid & !stage.first & stage.head
  & contexts[stage.ctx].hs != FREE
  & ( (stage.fresh & stage.kind != TRANSCRIPT)
    | (contexts[stage.ctx].hs = TRANS & stage.kind = BINDER)
    | (contexts[stage.ctx].hs = CLOSED & stage.kind != BINDER)
    | contexts[stage.ctx].hs = BOUND )
  & room()
==>
begin
  finish(stage.ctx, PROTOCOL);
  drop_rest();
end;

rule "dropped beat"
  stage.valid & !stage.head & dropping
==>
begin
  consume_beat();
end;

-- Ingest: transcript bytes

rule "transcript bytes"
  stage.valid & !stage.first & stage.kind = TRANSCRIPT
  & (stage.head | !dropping)
  & contexts[stage.ctx].hs = TRANS
  & (contexts[stage.ctx].part != NSLOT | free_slot() != NSLOT)
  & (FIX_B | free_slot() != NSLOT
     | stage.bytes <= BLK - contexts[stage.ctx].fill)
==>
var c : ctx_t;
    s : slotref;
    room : 0..BLK;
    n : 0..BEAT;
begin
  c := stage.ctx;
  stage.head := false;
  stage.fresh := false;

  -- write what fits, then the rest into a new slot while one is free
  while stage.bytes > 0 & (contexts[c].part != NSLOT | free_slot() != NSLOT) do
    if contexts[c].part = NSLOT then
      s := free_slot();
      take_slot(s, c, S_PART);
      contexts[c].part := s;
      contexts[c].fill := 0;
    end;
    room := BLK - contexts[c].fill;
    n := stage.bytes < room ? stage.bytes : room;
    stage.bytes := stage.bytes - n;
    if n = room then
      slots[contexts[c].part].st := S_FULL;
      enqueue(c, contexts[c].part);
      contexts[c].part := NSLOT;
      contexts[c].fill := 0;
    else
      contexts[c].fill := contexts[c].fill + n;
    end;
  end;

  if stage.bytes = 0 then
    consume_beat();
  else
    assert FIX_B "beat taken without room for its bytes";
  end;
end;

-- Ingest: TICKET or IDENTITY closes the transcript

rule "pad final block"
  stage.valid & !stage.first & stage.head
  & (stage.kind = TICKET | stage.kind = IDENTITY)
  & contexts[stage.ctx].hs = TRANS & !stage.fresh
  & !contexts[stage.ctx].padded
  & (contexts[stage.ctx].part != NSLOT | free_slot() != NSLOT)
==>
var c : ctx_t;
    s : slotref;
begin
  c := stage.ctx;
  if contexts[c].part = NSLOT then
    s := free_slot();
    take_slot(s, c, S_FULL);
  else
    s := contexts[c].part;
    slots[s].st := S_FULL;
    contexts[c].part := NSLOT;
    contexts[c].fill := 0;
  end;
  enqueue(c, s);
  contexts[c].padded := true;
  if !FIX_A then
    contexts[c].key := s;
  end;
end;

rule "take key slot"
  FIX_A & stage.valid & !stage.first & stage.head
  & (stage.kind = TICKET | stage.kind = IDENTITY)
  & contexts[stage.ctx].hs = TRANS
  & contexts[stage.ctx].padded & contexts[stage.ctx].key = NSLOT
  & free_slot() != NSLOT
==>
var c : ctx_t;
    s : slotref;
begin
  c := stage.ctx;
  s := free_slot();
  take_slot(s, c, S_KEYS);
  contexts[c].key := s;
end;

procedure start_check(c : ctx_t; k : msg_t);
begin
  contexts[c].chk := C_RUN;
  contexts[c].inflight := contexts[c].inflight + 1;
  if k = TICKET then
    ticket.running := true;
  else
    lookup.busy := true;
    lookup.running := true;
    lookup.ctx := c;
    lookup.gen := contexts[c].gen;
  end;
end;

procedure ticket_last_beat(c : ctx_t);
begin
  if stage.bad then
    ticket.busy := false;
    undefine ticket.ctx;
    undefine ticket.gen;
    finish(c, TICKET_FORMAT);
  else
    start_check(c, TICKET);
  end;
end;

rule "close transcript"
  stage.valid & !stage.first & stage.head
  & (stage.kind = TICKET | stage.kind = IDENTITY)
  & contexts[stage.ctx].hs = TRANS
  & contexts[stage.ctx].padded & contexts[stage.ctx].key != NSLOT
  & (stage.kind = TICKET ? !ticket.busy : !lookup.busy)
  & (!(stage.kind = TICKET & stage.last & stage.bad) | room())
==>
var c : ctx_t;
begin
  c := stage.ctx;
  contexts[c].hs := CLOSED;
  if stage.kind = TICKET then
    ticket.busy := true;
    ticket.running := false;
    ticket.ctx := c;
    ticket.gen := contexts[c].gen;
    if stage.last then
      ticket_last_beat(c);
    end;
  else
    start_check(c, IDENTITY);
  end;
  consume_beat();
end;

rule "ticket beat"
  stage.valid & !stage.first & !stage.head & !dropping & stage.kind = TICKET
  & (!(stage.last & stage.bad) | room())
==>
var c : ctx_t;
begin
  c := stage.ctx;
  assert ticket.busy & !ticket.running & ticket.ctx = c
    & contexts[c].hs = CLOSED & ticket.gen = contexts[c].gen
    "ticket beat without its buffer";
  if stage.last then
    ticket_last_beat(c);
  end;
  consume_beat();
end;

-- Ingest: BINDER

rule "binder"
  stage.valid & !stage.first & stage.head & stage.kind = BINDER
  & contexts[stage.ctx].hs = CLOSED
  & (contexts[stage.ctx].chk != C_FAIL | room())
==>
var c : ctx_t;
    s : slotref;
begin
  c := stage.ctx;
  s := contexts[c].key;
  assert slots[s].st != S_FULL & slots[s].st != S_PART
    "BINDER written over a transcript block that is not hashed";
  assert slots[s].owner = c & slots[s].gen = contexts[c].gen "BINDER written into another handshake's slot";
  slots[s].st := S_KEYS;
  contexts[c].hs := BOUND;
  if contexts[c].chk = C_FAIL then
    finish(c, CHECK_FAIL);
  end;
  consume_beat();
end;

rule "stray continuation beat"
  stage.valid & !stage.head & !dropping
  & (stage.kind = IDENTITY | stage.kind = BINDER
     | (stage.kind = TRANSCRIPT & contexts[stage.ctx].hs != TRANS))
==>
begin
  error "continuation beat that no state expects";
end;

-- SHA-256 engine

procedure engine_idle();
begin
  engine.busy := false;
  undefine engine.job;
  undefine engine.ctx;
  undefine engine.gen;
  undefine engine.slot;
  undefine engine.final;
end;

ruleset c : ctx_t do
  rule "start compression"
    !engine.busy & contexts[c].hs != FREE
    & contexts[c].qlen > 0 & !contexts[c].comp
  ==>
  var s : slotref;
  begin
    s := contexts[c].queue[0];
    assert slots[s].st = S_FULL & slots[s].owner = c & slots[s].gen = contexts[c].gen
      "compression of a block that is not this handshake's";
    engine.busy := true;
    engine.job := J_COMP;
    engine.ctx := c;
    engine.gen := contexts[c].gen;
    engine.final := contexts[c].padded & contexts[c].qlen = 1;
    undefine engine.slot;
    if engine.final & !FIX_A then
      slots[s].st := S_HASHED;
    else
      release_slot(s);
    end;
    for i : 0..NSLOT-2 do
      contexts[c].queue[i] := contexts[c].queue[i+1];
    end;
    contexts[c].queue[NSLOT-1] := NSLOT;
    contexts[c].qlen := contexts[c].qlen - 1;
    contexts[c].comp := true;
    contexts[c].inflight := contexts[c].inflight + 1;
  end;

  rule "start key chain"
    !engine.busy & contexts[c].hs != FREE
    & contexts[c].chk = C_OK & contexts[c].keys = K_PSK
  ==>
  begin
    engine.busy := true;
    engine.job := J_HKDF;
    engine.ctx := c;
    engine.gen := contexts[c].gen;
    engine.slot := contexts[c].key;
    undefine engine.final;
    contexts[c].keys := K_RUN;
    contexts[c].inflight := contexts[c].inflight + 1;
  end;

  rule "start binder MAC"
    !engine.busy & contexts[c].hs = BOUND
    & contexts[c].keys = K_FIN & contexts[c].hashed & !contexts[c].mac
  ==>
  begin
    engine.busy := true;
    engine.job := J_MAC;
    engine.ctx := c;
    engine.gen := contexts[c].gen;
    engine.slot := contexts[c].key;
    undefine engine.final;
    contexts[c].mac := true;
    contexts[c].inflight := contexts[c].inflight + 1;
  end;
end;

-- Result of an ended handshake. With the fix it is dropped, and the
-- handshake's slots are freed with its last result. Without it the result
-- lands where the job was told to write, and the successor takes it.
procedure stale_result(c : ctx_t; g : gen_t; job : job_t; s : slotref);
begin
  if FIX_C then
    assert contexts[c].hs = FREE & contexts[c].gen = g & contexts[c].inflight > 0
      "result for a handshake that is no longer tracked";
    contexts[c].inflight := contexts[c].inflight - 1;
    if contexts[c].inflight = 0 then
      release_all(c, g);
    end;
  else
    if job = J_MAC then
      error "second verdict from the binder MAC of an ended handshake";
    end;
    if job = J_HKDF & slots[s].st != S_FREE then
      error "key chain of an ended handshake written into a reused slot";
    end;
    if contexts[c].hs != FREE then
      error "result of an ended handshake taken by its successor";
    end;
  end;
end;

ruleset ok : boolean do
  rule "engine result"
    engine.busy & (engine.job != J_MAC | room())
  ==>
  var c : ctx_t;
      g : gen_t;
  begin
    c := engine.ctx;
    g := engine.gen;
    if contexts[c].hs = FREE | contexts[c].gen != g then
      stale_result(c, g, engine.job, engine.slot);
    else
      contexts[c].inflight := contexts[c].inflight - 1;
      switch engine.job
      case J_COMP:
        assert contexts[c].comp "compression result not expected";
        contexts[c].comp := false;
        if engine.final then
          contexts[c].hashed := true;
        end;
      case J_HKDF:
        assert contexts[c].keys = K_RUN "key chain result not expected";
        assert slots[engine.slot].st = S_KEYS & slots[engine.slot].owner = c
          & slots[engine.slot].gen = g "key chain written into a slot it does not own";
        contexts[c].keys := K_FIN;
      case J_MAC:
        assert contexts[c].mac & contexts[c].hs = BOUND "binder MAC result not expected";
        finish(c, ok ? ACCEPT : BINDER_MISMATCH);
      end;
    end;
    engine_idle();
  end;
end;

-- Ticket lane and lookup return a PSK or a failure

procedure check_result(c : ctx_t; g : gen_t; pass : boolean);
var s : slotref;
begin
  if contexts[c].hs = FREE | contexts[c].gen != g then
    stale_result(c, g, J_CHECK, NSLOT);
  else
    assert contexts[c].chk = C_RUN "check result not expected";
    contexts[c].inflight := contexts[c].inflight - 1;
    if pass then
      s := contexts[c].key;
      assert slots[s].st != S_FULL & slots[s].st != S_PART
        "PSK written over a transcript block that is not hashed";
      assert slots[s].owner = c & slots[s].gen = g "PSK written into another handshake's slot";
      slots[s].st := S_KEYS;
      contexts[c].chk := C_OK;
      contexts[c].keys := K_PSK;
    else
      contexts[c].chk := C_FAIL;
      if contexts[c].hs = BOUND then
        finish(c, CHECK_FAIL);
      end;
    end;
  end;
end;

ruleset pass : boolean do
  rule "ticket result"
    ticket.busy & ticket.running & (pass | room())
  ==>
  var c : ctx_t;
      g : gen_t;
  begin
    c := ticket.ctx;
    g := ticket.gen;
    ticket.busy := false;
    ticket.running := false;
    undefine ticket.ctx;
    undefine ticket.gen;
    check_result(c, g, pass);
  end;
end;

rule "lookup result"
  lookup.busy & lookup.running & (table | room())
==>
var c : ctx_t;
    g : gen_t;
begin
  c := lookup.ctx;
  g := lookup.gen;
  lookup.busy := false;
  lookup.running := false;
  undefine lookup.ctx;
  undefine lookup.gen;
  check_result(c, g, table);
end;

-- Properties

invariant "slot references agree with owners"
  forall c : ctx_t do
    (contexts[c].part = NSLOT
      | slots[contexts[c].part].st = S_PART & slots[contexts[c].part].owner = c)
    & (contexts[c].key = NSLOT
      | slots[contexts[c].key].st != S_FREE & slots[contexts[c].key].owner = c)
  end;

invariant "open handshake has no verdict yet"
  forall c : ctx_t do
    contexts[c].hs = FREE | !contexts[c].given
  end;

liveness "staged beat is taken" !stage.valid;

liveness "work drains"
  !engine.busy & !lookup.busy & !ticket.running
  & forall c : ctx_t do contexts[c].qlen = 0 end;

cover "a beat waits while every context holds a partly filled slot"
  stage.valid & !stage.first & stage.kind = TRANSCRIPT & free_slot() = NSLOT
  & forall c : ctx_t do contexts[c].part != NSLOT end;

cover "ch_first waits for work in flight"
  stage.valid & stage.first & contexts[stage.ctx].hs = FREE & contexts[stage.ctx].inflight > 0;

cover "ended handshake still has work in flight"
  exists c : ctx_t do contexts[c].hs = FREE & contexts[c].inflight > 0 end;

cover "BINDER taken before the final block is hashed"
  exists c : ctx_t do contexts[c].hs = BOUND & !contexts[c].hashed end;

cover "PSK returned before the final block is hashed"
  exists c : ctx_t do contexts[c].keys = K_PSK & !contexts[c].hashed end;

cover "result waits for a verdict place"
  vcount = VQ & engine.busy & engine.job = J_MAC;
