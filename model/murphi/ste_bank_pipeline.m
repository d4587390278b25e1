-- Swellfish-STE resumption-table bank pipeline

const
  NTAG        : 3;
  NDATA       : 6;
  MAXAGE      : 5;
  QMAX        : 2;

  -- steps from an IDENTITY message's transfer to its lookup's offer to the table
  LOOKUP_DELAY : 2;
  REMOVE_BOUND : LOOKUP_DELAY + 10;

  -- false gives release 1.2, in which the ports keep taking messages while a remove waits
  HOLD_FOR_REMOVE : true;

  -- each true puts in a hazard that run.sh expects to be caught
  MUTANT_NO_HOLD           : false;
  MUTANT_REMOVE_NO_CLEAR   : false;
  MUTANT_REMOVE_BESIDE     : false;
  MUTANT_REMOVE_NO_STALL   : false;
  MUTANT_REMOVE_NO_HOLD    : false;
  MUTANT_REMOVE_DATA       : false;
  MUTANT_REMOVE_EARLY_DONE : false;
  MUTANT_REMOVE_EARLY_TAKE : false;

type
  tag_t   : scalarset(NTAG);
  way_t   : 0..1;
  data_t  : scalarset(NDATA);
  age_t   : 0..MAXAGE;
  delay_t : 0..LOOKUP_DELAY-1;
  bound_t : 0..REMOVE_BOUND+1;
  count_t : 0..QMAX;
  slot_index_t : 0..QMAX-1;
  state_t : enum { IDLE, READ, DECIDE, WRITE };
  head_t  : enum { STAY, FORWARD, DROP };

  -- tag SRAM word of the set, both ways
  slot_t : record
    valid : boolean;
    tag   : tag_t;
  end;

  word_t : array [way_t] of slot_t;

  -- data SRAM words of the set, one per way
  block_t : array [way_t] of data_t;

  entry_t : record
    valid : boolean;
    tag   : tag_t;
    data  : data_t;
  end;

  set_t : array [way_t] of entry_t;

  -- outcome of a lookup in the reference table at its port transfer
  expect_t : record
    hit  : boolean;
    way  : way_t;
    data : data_t;
  end;

  -- IDENTITY message taken at the ports whose lookup has not reached the table
  candidate_t : record
    tag    : tag_t;
    expect : expect_t;
    age    : delay_t;
  end;

  -- install taken at the port and held by the ingest
  held_t : record
    valid  : boolean;
    tag    : tag_t;
    victim : way_t;
    data   : data_t;
  end;

  -- install machine, which also carries removes
  operation_t : record
    state  : state_t;
    remove : boolean;
    tag    : tag_t;
    victim : way_t;
    data   : data_t;
    word   : word_t;
    way    : way_t;
  end;

  lookup_t : record
    pending : boolean;
    behind  : boolean;
    tag     : tag_t;
    expect  : expect_t;
    quiet   : boolean;
    age     : age_t;
  end;

  sense_t : record
    valid  : boolean;
    tag    : tag_t;
    expect : expect_t;
  end;

var
  tag_sram        : word_t;
  data_sram       : block_t;
  tag_rdata       : word_t;
  data_rdata      : block_t;
  reference       : set_t;

  -- ingest
  ch_ready        : boolean;
  candidates      : count_t;
  queue           : array [slot_index_t] of candidate_t;
  held            : held_t;
  ins_ready       : boolean;
  remove_clear    : boolean;

  -- lookup unit
  table_ins_ready : boolean;
  install         : operation_t;
  side            : operation_t;
  lookup          : lookup_t;
  sense           : sense_t;
  remove_request  : boolean;
  remove_busy     : boolean;
  remove_pending  : boolean;
  remove_armed    : boolean;
  remove_done     : boolean;

  -- register slave
  remove_valid    : boolean;
  remove_tag      : tag_t;

  remove_age      : bound_t;

-- table rules

function find(s : set_t; t : tag_t) : expect_t;
var e : expect_t;
begin
  e.hit := false;
  undefine e.way;
  undefine e.data;
  for w : way_t do
    if !e.hit & s[w].valid & s[w].tag = t then
      e.hit := true;
      e.way := w;
      e.data := s[w].data;
    end;
  end;
  return e;
end;

function sense_find(tags : word_t; data : block_t; t : tag_t) : expect_t;
var e : expect_t;
begin
  e.hit := false;
  undefine e.way;
  undefine e.data;
  for w : way_t do
    if !e.hit & tags[w].valid & tags[w].tag = t then
      e.hit := true;
      e.way := w;
      e.data := data[w];
    end;
  end;
  return e;
end;

function install_way(tags : word_t; t : tag_t; victim : way_t) : way_t;
begin
  for w : way_t do
    if tags[w].valid & tags[w].tag = t then
      return w;
    end;
  end;
  if !tags[0].valid then
    return 0;
  end;
  if !tags[1].valid then
    return 1;
  end;
  return victim;
end;

function installed(tags : word_t; t : tag_t; way : way_t) : word_t;
var result : word_t;
begin
  result := tags;
  result[way].valid := true;
  result[way].tag := t;
  return result;
end;

-- An invalid way's tag is never compared, so it is dropped to keep states few.
function removed(tags : word_t; t : tag_t) : word_t;
var result : word_t;
begin
  result := tags;
  for w : way_t do
    if result[w].valid & result[w].tag = t then
      result[w].valid := false;
      undefine result[w].tag;
    end;
  end;
  return result;
end;

function holds(tags : word_t; t : tag_t) : boolean;
begin
  return exists w : way_t do tags[w].valid & tags[w].tag = t end;
end;

function tags_of(s : set_t) : word_t;
var result : word_t;
begin
  for w : way_t do
    result[w].valid := s[w].valid;
    if s[w].valid then
      result[w].tag := s[w].tag;
    else
      undefine result[w].tag;
    end;
  end;
  return result;
end;

function present(s : set_t; t : tag_t) : boolean;
begin
  return exists w : way_t do s[w].valid & s[w].tag = t end;
end;

-- Secrets are symmetric, and each install takes one that no register or
-- SRAM word holds, so that a secret read from the table names its install.
function holds_data(var x : data_t; d : data_t) : boolean;
begin
  return !isundefined(x) & x = d;
end;

function data_in_use(d : data_t) : boolean;
begin
  return exists w : way_t do
           holds_data(reference[w].data, d) | holds_data(data_sram[w], d)
           | holds_data(data_rdata[w], d)
         end
       | holds_data(held.data, d) | holds_data(install.data, d)
       | holds_data(lookup.expect.data, d) | holds_data(sense.expect.data, d)
       | exists i : slot_index_t do holds_data(queue[i].expect.data, d) end;
end;

function fresh_data() : data_t;
begin
  for d : data_t do
    if !data_in_use(d) then
      return d;
    end;
  end;
  error "no free secret value";
end;

procedure clear_operation(var op : operation_t);
begin
  op.state := IDLE;
  undefine op.remove;
  undefine op.tag;
  undefine op.victim;
  undefine op.word;
  undefine op.way;
  -- the secret register keeps its value, which a remove that writes data uses
  if !MUTANT_REMOVE_DATA then
    undefine op.data;
  end;
end;

procedure clear_lookup();
begin
  lookup.pending := false;
  lookup.behind := false;
  undefine lookup.tag;
  undefine lookup.expect;
  undefine lookup.quiet;
  undefine lookup.age;
end;

procedure clear_sense();
begin
  sense.valid := false;
  undefine sense.tag;
  undefine sense.expect;
end;

procedure clear_held();
begin
  held.valid := false;
  undefine held.tag;
  undefine held.victim;
  undefine held.data;
end;

startstate
begin
  for w : way_t do
    tag_sram[w].valid := false;
    undefine tag_sram[w].tag;
    undefine data_sram[w];
    reference[w].valid := false;
    undefine reference[w].tag;
    undefine reference[w].data;
  end;
  undefine tag_rdata;
  undefine data_rdata;

  ch_ready := true;
  candidates := 0;
  undefine queue;
  clear_held();
  ins_ready := true;
  remove_clear := true;

  table_ins_ready := true;
  clear_operation(install);
  undefine install.data;
  clear_operation(side);
  undefine side.data;
  clear_lookup();
  clear_sense();
  remove_request := false;
  remove_busy := false;
  remove_pending := false;
  remove_armed := false;
  remove_done := false;

  remove_valid := false;
  undefine remove_tag;

  undefine remove_age;
end;

-- One rule firing is one clk edge, and the rule's parameters are the inputs
-- of the cycle. Every register takes its next value from the values that the
-- registers held during the cycle. An IDENTITY message is one beat at the
-- ports, so every cycle is a message boundary. The oldest lookup in the
-- ingest reaches the table, waits or is dropped when the head parameter says
-- so, and it is offered to the table no later than LOOKUP_DELAY steps after
-- its transfer, which stands for the ingest's message states and the
-- sequencer. Installs and IDENTITY messages are offered only when the ports
-- can take them, and a remove request is the REMOVE write reaching the
-- register slave, which can only come once the response of the one before
-- has left. An idle input takes the tag of another input, so that each
-- cycle's inputs fire once and the tags stay symmetric.

ruleset ins_valid : boolean; ins_tag : tag_t; ins_bit40 : way_t;
        id_valid : boolean; id_tag : tag_t; head : head_t;
        rm_valid : boolean; rm_tag : tag_t do
  rule "clock edge"
    (ins_valid | ins_tag = id_tag & ins_bit40 = 0)
    & (id_valid | id_tag = rm_tag)
    & (rm_valid | rm_tag = ins_tag)
    & (!ins_valid | ins_ready)
    & (!id_valid | ch_ready & candidates < QMAX)
    & (candidates > 0 | head = STAY)
    & (candidates = 0 | head != STAY | queue[0].age < LOOKUP_DELAY - 1)
    & !(rm_valid & remove_valid)
  ==>
  var install_accept     : boolean;
      install_transfer   : boolean;
      held_next          : boolean;
      lk_ready           : boolean;
      lk_transfer        : boolean;
      candidate_out      : boolean;
      candidates_next    : count_t;
      remove_waiting     : boolean;
      remove_take        : boolean;
      op_transfer        : boolean;
      lookup_issue       : boolean;
      install_read       : boolean;
      install_write      : boolean;
      side_read          : boolean;
      side_write         : boolean;
      data_write         : array [way_t] of boolean;
      result             : expect_t;
      old_install        : operation_t;
      old_side           : operation_t;
      old_lookup         : lookup_t;
      old_held           : held_t;
      old_head           : candidate_t;
      old_tag_rdata      : word_t;
      old_data_rdata     : block_t;
      old_remove_valid   : boolean;
      old_remove_request : boolean;
      old_remove_pending : boolean;
      port_users         : 0..5;
      way                : way_t;
      secret             : data_t;
  begin
    secret := fresh_data();
    old_install := install;
    old_side := side;
    old_lookup := lookup;
    old_held := held;
    old_tag_rdata := tag_rdata;
    old_data_rdata := data_rdata;
    old_remove_valid := remove_valid;
    old_remove_request := remove_request;
    old_remove_pending := remove_pending;
    if candidates > 0 then
      old_head := queue[0];
    else
      undefine old_head;
    end;

    -- port install into the held slot, held install into the table
    install_accept := ins_valid & ins_ready;
    install_transfer := old_held.valid & table_ins_ready;
    held_next := install_accept | old_held.valid & !table_ins_ready;

    -- lookup handshake from the request register, lookups wait while an install is held
    lookup_issue := old_lookup.pending & !old_lookup.behind;
    lk_ready := !old_lookup.pending | lookup_issue;
    lk_transfer := head = FORWARD & !old_held.valid & lk_ready;
    candidate_out := lk_transfer | head = DROP;
    candidates_next := candidates + (id_valid ? 1 : 0) - (candidate_out ? 1 : 0);

    -- take an armed remove when the ingest is clear and the machine is free
    remove_waiting := remove_request & !remove_busy;
    if MUTANT_REMOVE_BESIDE then
      remove_take := remove_waiting & remove_armed & remove_clear & old_side.state = IDLE;
      op_transfer := install_transfer;
    else
      remove_take := remove_waiting & (remove_armed | MUTANT_REMOVE_EARLY_TAKE)
                   & (remove_clear | MUTANT_REMOVE_NO_CLEAR) & !install_transfer
                   & (old_install.state = IDLE | old_install.state = WRITE);
      op_transfer := install_transfer | remove_take;
    end;

    -- a message or install taken at the third edge after the arrival comes before the remove
    if remove_take then
      assert !isundefined(remove_age) "remove taken without a REMOVE write";
      assert remove_age >= 3 "remove taken before the fourth edge after the REMOVE write reaches the core";
    end;

    -- SRAM accesses of the cycle
    install_read := old_install.state = READ & !lookup_issue;
    install_write := old_install.state = WRITE;
    side_read := old_side.state = READ & !lookup_issue & !install_read & !install_write;
    side_write := old_side.state = WRITE & !lookup_issue & !install_read & !install_write;
    for w : way_t do
      data_write[w] := install_write
                     & (!old_install.remove | MUTANT_REMOVE_DATA)
                     & old_install.way = w;
    end;

    -- single-port SRAMs: one read or write a cycle
    port_users := 0;
    if lookup_issue then port_users := port_users + 1; end;
    if install_read then port_users := port_users + 1; end;
    if install_write then port_users := port_users + 1; end;
    if side_read then port_users := port_users + 1; end;
    if side_write then port_users := port_users + 1; end;
    assert port_users <= 1 "two accesses in one cycle on the single-port tag SRAM";
    for w : way_t do
      assert !(lookup_issue & data_write[w]) "two accesses in one cycle on a single-port data SRAM";
    end;

    -- compare and way select in the read data cycle, result registered
    if sense.valid then
      result := sense_find(old_tag_rdata, old_data_rdata, sense.tag);
      assert result.hit = sense.expect.hit
        "lookup hit differs from the reference table at its port transfer";
      if result.hit then
        assert result.way = sense.expect.way & result.data = sense.expect.data
          "lookup returned other data than the reference table at its port transfer";
      end;
    end;

    -- the result is registered two cycles after the issue
    if lookup_issue then
      assert !old_lookup.quiet | old_lookup.age = 0
        "lookup without contention missed its registered hit three cycles after transfer";
    end;

    -- remove response only once the tag word no longer holds the identity
    if remove_done then
      assert remove_valid "remove done without a remove outstanding";
      assert present(reference, remove_tag) | !holds(tag_sram, remove_tag)
        "remove done before its tag word was written";
    end;

    -- SRAM read data for the next cycle, writes at this edge
    if lookup_issue | install_read | side_read then
      tag_rdata := tag_sram;
    else
      undefine tag_rdata;
    end;
    if lookup_issue then
      data_rdata := data_sram;
    else
      undefine data_rdata;
    end;
    if install_write then
      tag_sram := old_install.word;
    end;
    if side_write then
      tag_sram := old_side.word;
    end;
    for w : way_t do
      if data_write[w] then
        if isundefined(old_install.data) then
          undefine data_sram[w];
        else
          data_sram[w] := old_install.data;
        end;
      end;
    end;

    -- drop the data word of an invalid way, which is never read, to keep states few
    for w : way_t do
      if !tag_sram[w].valid then
        undefine data_sram[w];
      end;
    end;

    -- sense stage
    if lookup_issue then
      sense.valid := true;
      sense.tag := old_lookup.tag;
      sense.expect := old_lookup.expect;
    else
      clear_sense();
    end;

    -- install machine: read the tag word, decide, write
    switch old_install.state
    case IDLE:
      if op_transfer then
        install.state := READ;
      end;
    case READ:
      if install_read then
        install.state := DECIDE;
      end;
    case DECIDE:
      if old_install.remove then
        install.word := removed(old_tag_rdata, old_install.tag);
        if MUTANT_REMOVE_DATA then
          install.way := install_way(old_tag_rdata, old_install.tag, old_install.victim);
        end;
      else
        install.way := install_way(old_tag_rdata, old_install.tag, old_install.victim);
        install.word := installed(old_tag_rdata, old_install.tag, install.way);
      end;
      install.state := WRITE;
    case WRITE:
      if op_transfer then
        install.state := READ;
      else
        clear_operation(install);
      end;
    end;
    if install_transfer then
      install.remove := false;
      install.tag := old_held.tag;
      install.victim := old_held.victim;
      install.data := old_held.data;
      undefine install.word;
      undefine install.way;
    elsif remove_take & !MUTANT_REMOVE_BESIDE then
      install.remove := true;
      install.tag := remove_tag;
      undefine install.word;
      undefine install.way;
      -- identity bit 40 is not in REMOVE_ID and loads as 0
      if MUTANT_REMOVE_DATA then
        install.victim := 0;
      else
        undefine install.victim;
        undefine install.data;
      end;
    end;

    -- remove machine of its own, used only by the hazard that runs beside the install
    switch old_side.state
    case IDLE:
      if remove_take & MUTANT_REMOVE_BESIDE then
        side.state := READ;
        side.remove := true;
        side.tag := remove_tag;
      end;
    case READ:
      if side_read then
        side.state := DECIDE;
      end;
    case DECIDE:
      side.word := removed(old_tag_rdata, old_side.tag);
      side.state := WRITE;
    case WRITE:
      if side_write then
        clear_operation(side);
      end;
    end;

    -- lookup request register, held behind every operation taken before it or with it
    if lk_transfer then
      lookup.pending := true;
      if MUTANT_NO_HOLD then
        lookup.behind := false;
      elsif MUTANT_REMOVE_NO_HOLD then
        lookup.behind := op_transfer
                       | (old_install.state = READ | old_install.state = DECIDE) & !old_install.remove;
      elsif MUTANT_REMOVE_BESIDE then
        lookup.behind := op_transfer | remove_take
                       | old_install.state = READ | old_install.state = DECIDE
                       | old_side.state != IDLE;
      else
        lookup.behind := op_transfer | old_install.state = READ | old_install.state = DECIDE;
      end;
      lookup.tag := old_head.tag;
      lookup.expect := old_head.expect;
      lookup.quiet := !op_transfer & !remove_take & old_install.state = IDLE & old_side.state = IDLE
                    & !old_lookup.pending & !sense.valid;
      lookup.age := 0;
    elsif lookup_issue then
      clear_lookup();
    else
      if old_lookup.pending then
        assert old_lookup.age < MAXAGE "lookup waited without bound";
        lookup.age := old_lookup.age + 1;
      end;
      if MUTANT_REMOVE_BESIDE then
        if old_install.state != READ & old_install.state != DECIDE
           & (old_side.state = IDLE | side_write) then
          lookup.behind := false;
        end;
      elsif install_write then
        lookup.behind := false;
      end;
    end;

    -- lookup unit's ins_ready as in release 1.0
    table_ins_ready := install.state = IDLE | install.state = WRITE;

    -- remove request path: register slave, request flop, busy, pending, armed, done
    if rm_valid then
      remove_valid := true;
      remove_tag := rm_tag;
    elsif remove_done then
      remove_valid := false;
      undefine remove_tag;
    end;
    remove_request := old_remove_valid;
    if remove_take then
      remove_busy := true;
    elsif !old_remove_request then
      remove_busy := false;
    end;
    remove_pending := remove_waiting & !remove_take;
    remove_armed := old_remove_pending & !remove_take;
    if MUTANT_REMOVE_EARLY_DONE then
      remove_done := old_install.state = DECIDE & old_install.remove;
    else
      remove_done := install_write & old_install.remove | side_write;
    end;

    -- count the cycles from the REMOVE write's arrival to its tag word's write
    if rm_valid then
      remove_age := 0;
    elsif install_write & old_install.remove | side_write then
      undefine remove_age;
    elsif !isundefined(remove_age) then
      remove_age := remove_age < REMOVE_BOUND + 1 ? remove_age + 1 : remove_age;
    end;

    -- reference table in port order: the remove at its take, then the port install, then the lookup
    if remove_take then
      for w : way_t do
        if reference[w].valid & reference[w].tag = remove_tag then
          reference[w].valid := false;
          undefine reference[w].tag;
          undefine reference[w].data;
        end;
      end;
    end;
    if install_accept then
      way := install_way(tags_of(reference), ins_tag, ins_bit40);
      reference[way].valid := true;
      reference[way].tag := ins_tag;
      reference[way].data := secret;
    end;

    -- candidate queue of the ingest, oldest first
    if candidate_out then
      for i : slot_index_t do
        if i < QMAX - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[QMAX - 1];
    end;
    for i : slot_index_t do
      if i < candidates_next & !isundefined(queue[i].age) & queue[i].age < LOOKUP_DELAY - 1 then
        queue[i].age := queue[i].age + 1;
      end;
    end;
    if id_valid then
      queue[candidates_next - 1].tag := id_tag;
      queue[candidates_next - 1].expect := find(reference, id_tag);
      queue[candidates_next - 1].age := 0;
    end;
    candidates := candidates_next;

    -- port takes no message while a remove waits
    ch_ready := !(HOLD_FOR_REMOVE & old_remove_pending);

    -- held install slot
    if install_accept then
      held.valid := true;
      held.tag := ins_tag;
      held.victim := ins_bit40;
      held.data := secret;
    elsif !held_next then
      clear_held();
    end;

    -- ingest registers, each from the cycle's next values
    remove_clear := !held_next & candidates_next = 0;
    ins_ready := !held_next & candidates_next = 0;
    if !MUTANT_REMOVE_NO_STALL then
      ins_ready := ins_ready & !old_remove_pending;
    end;
  end;
end;

-- Properties

invariant "idle bank holds the reference tag word"
  install.state != IDLE | side.state != IDLE | held.valid
  | forall w : way_t do
      tag_sram[w].valid = reference[w].valid
      & (!tag_sram[w].valid | tag_sram[w].tag = reference[w].tag)
    end;

invariant "idle bank holds the reference data words"
  install.state != IDLE | side.state != IDLE | held.valid
  | forall w : way_t do
      isundefined(data_sram[w]) = isundefined(reference[w].data)
      & (isundefined(data_sram[w]) | data_sram[w] = reference[w].data)
    end;

invariant "remove written within its bound after the REMOVE write reaches the core"
  isundefined(remove_age) | remove_age <= REMOVE_BOUND;

invariant "a tag sits in one way only"
  !(tag_sram[0].valid & tag_sram[1].valid & tag_sram[0].tag = tag_sram[1].tag);

liveness "requests drain"
  install.state = IDLE & side.state = IDLE & !lookup.pending & !sense.valid
  & candidates = 0 & !held.valid
  & !remove_valid & !remove_request & !remove_busy & !remove_done;

cover "lookup held behind an install"
  lookup.pending & lookup.behind & install.state != IDLE & !install.remove;

cover "install waits to read while a lookup issues"
  install.state = READ & lookup.pending & !lookup.behind;

cover "install to a full set evicts by bit 40"
  install.state = DECIDE & !install.remove & reference[0].valid & reference[1].valid;

cover "lookup held behind a remove"
  lookup.pending & lookup.behind & install.state != IDLE & install.remove;

cover "lookup waits in the ingest behind a held install"
  candidates > 0 & held.valid;

cover "two lookups in the ingest"
  candidates = QMAX;

cover "remove waits for a lookup in the ingest"
  remove_request & !remove_busy & candidates > 0;

cover "remove waits for a held install"
  remove_request & !remove_busy & held.valid & candidates = 0;

cover "install held behind a remove"
  held.valid & install.state != IDLE & install.remove;

cover "remove clears one way of a full set"
  install.state = DECIDE & install.remove & tag_rdata[0].valid & tag_rdata[1].valid
  & (tag_rdata[0].tag = install.tag | tag_rdata[1].tag = install.tag);

cover "install taken in the write cycle of a remove"
  install.state = READ & !install.remove & remove_done;

cover "remove waits for an install"
  remove_request & !remove_busy & install.state != IDLE & !install.remove;

cover "remove written at its bound"
  !isundefined(remove_age) & remove_age = REMOVE_BOUND & install.state = WRITE & install.remove;

cover "port holds messages while a remove waits"
  !ch_ready & remove_pending & candidates > 0;
