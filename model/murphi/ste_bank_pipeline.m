-- Swellfish-STE resumption-table bank pipeline

const
  NTAG   : 3;
  NDATA  : 4;
  MAXAGE : 7;

  -- each true restores a hazard that run.sh expects to be caught
  MUTANT_NO_HOLD   : false;
  MUTANT_TIE_ORDER : false;

type
  tag_t   : 0..NTAG-1;
  way_t   : 0..1;
  data_t  : 0..NDATA-1;
  age_t   : 0..MAXAGE;
  state_t : enum { IDLE, READ, DECIDE, WRITE };

  entry_t : record
    valid : boolean;
    tag   : tag_t;
    data  : data_t;
  end;

  set_t : array [way_t] of entry_t;

  -- outcome of a lookup in the reference table at its transfer
  expect_t : record
    hit  : boolean;
    way  : way_t;
    data : data_t;
  end;

  install_t : record
    state  : state_t;
    tag    : tag_t;
    victim : way_t;
    data   : data_t;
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
    quiet  : boolean;
    age    : age_t;
  end;

var
  sram      : set_t;
  rdata     : set_t;
  reference : set_t;
  install   : install_t;
  lookup    : lookup_t;
  sense     : sense_t;
  next_data : data_t;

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

function install_way(s : set_t; t : tag_t; victim : way_t) : way_t;
begin
  for w : way_t do
    if s[w].valid & s[w].tag = t then
      return w;
    end;
  end;
  if !s[0].valid then
    return 0;
  end;
  if !s[1].valid then
    return 1;
  end;
  return victim;
end;

function older(a : age_t) : age_t;
begin
  return a < MAXAGE ? a + 1 : MAXAGE;
end;

procedure clear_install();
begin
  install.state := IDLE;
  undefine install.tag;
  undefine install.victim;
  undefine install.data;
  undefine install.way;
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
  undefine sense.quiet;
  undefine sense.age;
end;

startstate
begin
  for w : way_t do
    sram[w].valid := false;
    undefine sram[w].tag;
    undefine sram[w].data;
    reference[w].valid := false;
    undefine reference[w].tag;
    undefine reference[w].data;
    undefine rdata[w];
  end;
  clear_install();
  clear_lookup();
  clear_sense();
  next_data := 0;
end;

-- One rule firing is one clk edge. The inputs of the cycle are the rule's
-- parameters. Every register takes its next value from the values that
-- the registers held during the cycle.

ruleset ins_valid : boolean; ins_tag : tag_t; ins_bit40 : way_t;
        lk_valid : boolean; lk_tag : tag_t do
  rule "clock edge"
    (ins_valid | (ins_tag = 0 & ins_bit40 = 0)) & (lk_valid | lk_tag = 0)
  ==>
  var ins_ready    : boolean;
      lk_ready     : boolean;
      ins_fire     : boolean;
      lk_fire      : boolean;
      lookup_issue : boolean;
      install_read : boolean;
      result       : expect_t;
      old_install  : install_t;
      old_lookup   : lookup_t;
      old_rdata    : set_t;
      port_users   : 0..3;
      way          : way_t;
  begin
    old_install := install;
    old_lookup := lookup;
    old_rdata := rdata;

    -- port handshakes, ins_ready from a register, lk_ready from the request register
    ins_ready := old_install.state = IDLE | old_install.state = WRITE;
    lookup_issue := old_lookup.pending & !old_lookup.behind;
    lk_ready := !old_lookup.pending | lookup_issue;
    ins_fire := ins_valid & ins_ready;
    lk_fire := lk_valid & lk_ready;
    install_read := old_install.state = READ & !lookup_issue;

    -- single-port SRAMs: one read or write a cycle
    port_users := 0;
    if lookup_issue then port_users := port_users + 1; end;
    if install_read then port_users := port_users + 1; end;
    if old_install.state = WRITE then port_users := port_users + 1; end;
    assert port_users <= 1 "two accesses in one cycle on a single-port SRAM";

    -- compare and way select in the read data cycle, result registered
    if sense.valid then
      result := find(old_rdata, sense.tag);
      assert result.hit = sense.expect.hit
        "lookup hit differs from the latest install transferred before it";
      if result.hit then
        assert result.way = sense.expect.way & result.data = sense.expect.data
          "lookup returned data of another install than the latest before it";
      end;
      assert !sense.quiet | sense.age = 1
        "lookup without contention missed its registered hit three cycles after transfer";
      assert sense.age < MAXAGE "lookup waited without bound";
    end;

    -- SRAM read data for the next cycle, write at this edge
    if lookup_issue | install_read then
      rdata := sram;
    else
      for w : way_t do
        undefine rdata[w];
      end;
    end;
    if old_install.state = WRITE then
      sram[old_install.way].valid := true;
      sram[old_install.way].tag := old_install.tag;
      sram[old_install.way].data := old_install.data;
    end;

    -- sense stage
    if lookup_issue then
      sense.valid := true;
      sense.tag := old_lookup.tag;
      sense.expect := old_lookup.expect;
      sense.quiet := old_lookup.quiet;
      sense.age := older(old_lookup.age);
    else
      clear_sense();
    end;

    -- install: read the set, choose the way, write
    switch old_install.state
    case IDLE:
      if ins_fire then
        install.state := READ;
      end;
    case READ:
      if install_read then
        install.state := DECIDE;
      end;
    case DECIDE:
      install.way := install_way(old_rdata, old_install.tag, old_install.victim);
      install.state := WRITE;
    case WRITE:
      if ins_fire then
        install.state := READ;
      else
        clear_install();
      end;
    end;
    if ins_fire then
      install.tag := ins_tag;
      install.victim := ins_bit40;
      install.data := next_data;
      undefine install.way;
    end;

    -- lookup request register, held behind every install taken before it or with it
    if lk_fire then
      lookup.pending := true;
      if MUTANT_NO_HOLD then
        lookup.behind := false;
      elsif MUTANT_TIE_ORDER then
        lookup.behind := old_install.state = READ | old_install.state = DECIDE;
      else
        lookup.behind := ins_fire | old_install.state = READ | old_install.state = DECIDE;
      end;
      lookup.tag := lk_tag;
      lookup.quiet := !ins_fire & old_install.state = IDLE & !old_lookup.pending & !sense.valid;
      lookup.age := 0;
    elsif lookup_issue then
      clear_lookup();
    else
      if old_lookup.pending then
        lookup.age := older(old_lookup.age);
      end;
      if old_install.state = WRITE then
        lookup.behind := false;
      end;
    end;

    -- reference table: installs and lookups apply at transfer, install first
    if ins_fire then
      way := install_way(reference, ins_tag, ins_bit40);
      reference[way].valid := true;
      reference[way].tag := ins_tag;
      reference[way].data := next_data;
      next_data := next_data = NDATA - 1 ? 0 : next_data + 1;
    end;
    if lk_fire then
      lookup.expect := find(reference, lk_tag);
    end;
  end;
end;

-- Properties

invariant "idle bank holds the reference table"
  (install.state != IDLE | lookup.pending | sense.valid)
  | forall w : way_t do
      sram[w].valid = reference[w].valid
      & (!sram[w].valid | sram[w].tag = reference[w].tag & sram[w].data = reference[w].data)
    end;

invariant "a tag sits in one way only"
  !(sram[0].valid & sram[1].valid & sram[0].tag = sram[1].tag);

liveness "requests drain"
  install.state = IDLE & !lookup.pending & !sense.valid;

cover "lookup held behind an install"
  lookup.pending & lookup.behind;

cover "install waits to read while a lookup issues"
  install.state = READ & lookup.pending & !lookup.behind;

cover "install to a full set evicts by bit 40"
  install.state = DECIDE & reference[0].valid & reference[1].valid;
