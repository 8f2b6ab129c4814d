-- ============================================================================
-- l1d_messages.m
-- Miss, fill, core reset and DTLB miss messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------

const
  PORTS          : 2;
  LINES          : 3;
  WAYS           : 2;
  ENTRIES        : 2;
  BEATS          : 2;
  TLB_ENTRIES    : 2;
  PAGES          : 3;
  FAULT_PAGE     : 2;
  STARVE_LIMIT   : 1;

  -- Design rules
  CANCEL_FILLS   : true;
  CANCEL_REFILLS : true;
  KEEP_FILLED    : true;
  RECORD_ON      : true;

  -- The L2 TLB answers later than one replay loop
  SLOW_L2TLB     : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  port_t    : scalarset(PORTS);
  line_t    : scalarset(LINES);
  entry_t   : scalarset(ENTRIES);
  tlb_t     : scalarset(TLB_ENTRIES);
  page_t    : 0 .. PAGES - 1;
  beat_t    : 0 .. BEATS - 1;
  age_t     : 0 .. 2 * PORTS + 2;
  starve_t  : 0 .. STARVE_LIMIT;

  phase_t   : enum { IDLE, READY, PIPE };
  state_t   : enum { FREE, WAITING, SENT, FILLING, FILLED };

  -- READY covers issue and the replay loop, PIPE covers B1 to W
  load_r : record
    phase   : phase_t;
    age     : age_t;
    page    : page_t;
    line    : line_t;
    hit     : boolean;
    early   : boolean;
    waiting : boolean;
    polled  : boolean;
    faulted : boolean;
    passed  : starve_t;
  end;

  entry_r : record
    state : state_t;
    line  : line_t;
  end;

  tlb_r : record
    valid : boolean;
    page  : page_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  port        : array [port_t] of load_r;
  held        : array [line_t] of boolean;
  mq          : array [entry_t] of entry_r;

  -- Miss request port
  mvalid      : boolean;
  mentry      : entry_t;

  -- Fill receiver
  filling     : boolean;
  fillentry   : entry_t;
  fillnext    : beat_t;
  dropping    : boolean;

  -- DTLB and its miss slot
  tlb         : array [tlb_t] of tlb_r;
  slotbusy    : boolean;
  slotpage    : page_t;
  refusal     : boolean;
  refusalpage : page_t;
  refusalage  : age_t;

  -- L2 and L2 TLB
  l2pending   : array [line_t] of boolean;
  l2filling   : boolean;
  l2line      : line_t;
  l2beat      : beat_t;
  l2tlb       : boolean;
  l2tlbpage   : page_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function live(p : port_t) : boolean;
begin
  return port[p].phase != IDLE;
end;

function translated(page : page_t) : boolean;
begin
  return exists t : tlb_t do tlb[t].valid & tlb[t].page = page end;
end;

function held_count() : 0 .. LINES;
var
  n : 0 .. LINES;
begin
  n := 0;
  for x : line_t do
    if held[x] then
      n := n + 1;
    end;
  end;
  return n;
end;

function oldest(p : port_t) : boolean;
begin
  return forall q : port_t do
    q = p | !live(q) | port[p].age < port[q].age
  end;
end;

procedure normalize_ages();
var
  used : array [age_t] of boolean;
  rank : array [age_t] of age_t;
  next : age_t;
begin
  for a : age_t do
    used[a] := false;
  end;
  for p : port_t do
    if live(p) then
      used[port[p].age] := true;
    end;
  end;
  if refusal then
    used[refusalage] := true;
  end;

  next := 0;
  for a : age_t do
    rank[a] := next;
    if used[a] then
      next := next + 1;
    end;
  end;

  for p : port_t do
    if live(p) then
      port[p].age := rank[port[p].age];
    end;
  end;
  if refusal then
    refusalage := rank[refusalage];
  end;
end;

procedure clear_load(p : port_t);
begin
  undefine port[p];
  port[p].phase := IDLE;
end;

procedure free_entry(e : entry_t);
begin
  assert "miss request withdrawn before miss_ready"
    !(mvalid & mentry = e);
  undefine mq[e];
  mq[e].state := FREE;
end;

-- A new DTLB request passes over the oldest load only a bounded number of
-- times while that load waits for the slot
procedure request_page(page : page_t);
begin
  for p : port_t do
    if port[p].phase = READY & port[p].waiting & oldest(p)
       & port[p].page != page & !translated(port[p].page) then
      assert "older load starved of the DTLB miss slot"
        port[p].passed < STARVE_LIMIT;
      port[p].passed := port[p].passed + 1;
    end;
    if live(p) then
      port[p].polled := false;
    end;
  end;
  slotbusy := true;
  slotpage := page;
  l2tlb := true;
  l2tlbpage := page;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

procedure reset_top();
begin
  undefine port;
  for p : port_t do
    port[p].phase := IDLE;
  end;
  for x : line_t do
    held[x] := false;
  end;
  undefine mq;
  for e : entry_t do
    mq[e].state := FREE;
  end;

  mvalid := false;
  undefine mentry;

  filling := false;
  undefine fillentry;
  undefine fillnext;

  undefine tlb;
  for t : tlb_t do
    tlb[t].valid := false;
  end;
  slotbusy := false;
  undefine slotpage;
  refusal := false;
  undefine refusalpage;
  undefine refusalage;
end;

procedure cancel_fills();
begin
  for x : line_t do
    l2pending[x] := false;
  end;
  l2filling := false;
  undefine l2line;
  undefine l2beat;
end;

procedure cancel_refills();
begin
  l2tlb := false;
  undefine l2tlbpage;
end;

startstate "reset"
begin
  reset_top();
  cancel_fills();
  cancel_refills();
  dropping := false;
end;

-- ----------------------------------------------------------------------------
-- Core
-- ----------------------------------------------------------------------------

ruleset p : port_t; page : page_t; line : line_t; pos : age_t do
  rule "issue"
    !live(p) & pos % 2 = 0
  ==>
  begin
    for q : port_t do
      if live(q) then
        port[q].age := 2 * port[q].age + 1;
      end;
    end;
    if refusal then
      refusalage := 2 * refusalage + 1;
    end;

    port[p].phase := READY;
    port[p].age := pos;
    port[p].page := page;
    if page != FAULT_PAGE then
      port[p].line := line;
    end;
    port[p].waiting := false;
    port[p].polled := false;
    port[p].faulted := false;
    port[p].passed := 0;
    normalize_ages();
  end;
end;

-- The core removes a load whose page has faulted
ruleset p : port_t do
  rule "remove faulting load"
    port[p].phase = READY & port[p].faulted
  ==>
  begin
    clear_load(p);
    normalize_ages();
  end;
end;

-- ----------------------------------------------------------------------------
-- Load pipeline, T and B1 then W
-- ----------------------------------------------------------------------------

ruleset p : port_t do
  rule "lookup"
    port[p].phase = READY
  ==>
  begin
    port[p].polled := true;
    if !translated(port[p].page) then
      if !slotbusy then
        request_page(port[p].page);
      elsif slotpage != port[p].page then
        port[p].waiting := true;
        if RECORD_ON & (!refusal | port[p].age < refusalage) then
          refusal := true;
          refusalpage := port[p].page;
          refusalage := port[p].age;
        end;
      end;
    else
      port[p].waiting := false;
      port[p].passed := 0;
      port[p].phase := PIPE;
      port[p].hit := held[port[p].line];
      port[p].early := false;
    end;
  end;
end;

ruleset p : port_t do
  rule "writeback"
    port[p].phase = PIPE
  ==>
  var
    found  : boolean;
    placed : boolean;
    replay : boolean;
    line   : line_t;
  begin
    line := port[p].line;
    replay := false;
    if !port[p].hit then
      found := false;
      for e : entry_t do
        if mq[e].state != FREE & mq[e].line = line then
          found := true;
          if mq[e].state = FILLED then
            replay := true;
          end;
        end;
      end;

      if !found then
        placed := false;
        for e : entry_t do
          if !placed & mq[e].state = FREE then
            assert "line requested again while the cache holds it"
              !held[line];
            mq[e].state := WAITING;
            mq[e].line := line;
            placed := true;
          end;
        end;
        replay := !placed;
      end;
    end;

    if replay then
      port[p].phase := READY;
      undefine port[p].hit;
      undefine port[p].early;
    else
      clear_load(p);
      normalize_ages();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Miss request port
-- ----------------------------------------------------------------------------

ruleset e : entry_t do
  rule "miss valid"
    !mvalid & mq[e].state = WAITING
  ==>
  begin
    mvalid := true;
    mentry := e;
  end;
end;

rule "miss ready"
  mvalid
==>
var
  line : line_t;
begin
  line := mq[mentry].line;
  assert "second miss request for a line before its fill"
    !l2pending[line] & !(l2filling & l2line = line);
  l2pending[line] := true;
  mq[mentry].state := SENT;
  mvalid := false;
  undefine mentry;
end;

-- ----------------------------------------------------------------------------
-- L2 answers each accepted request with one fill, lines not interleaved
-- ----------------------------------------------------------------------------

ruleset x : line_t do
  rule "L2 starts fill"
    !l2filling & l2pending[x]
  ==>
  begin
    l2pending[x] := false;
    l2filling := true;
    l2line := x;
    l2beat := 0;
  end;
end;

-- Beat 0 may evict any line when the set is full, which covers every
-- pseudo-LRU state.
ruleset victim : line_t do
  rule "fill beat"
    l2filling
    & (l2beat != 0 | dropping | filling
       | held[l2line] | held_count() < WAYS
       | held[victim])
  ==>
  var
    line  : line_t;
    beat  : beat_t;
    found : boolean;
  begin
    line := l2line;
    beat := l2beat;
    if beat = BEATS - 1 then
      l2filling := false;
      undefine l2line;
      undefine l2beat;
    else
      l2beat := l2beat + 1;
    end;

    if dropping & beat != 0 then
      assert "beat dropped after a reset although the L2 cancels" !CANCEL_FILLS;

    elsif beat = 0 then
      dropping := false;
      assert "beat 0 inside another line's fill" !filling;
      found := false;
      for e : entry_t do
        if !found & (mq[e].state = WAITING | mq[e].state = SENT)
           & mq[e].line = line then
          found := true;
          assert "fill answers a miss request not yet accepted"
            mq[e].state = SENT;
          fillentry := e;
        end;
      end;
      assert "fill for a line with no miss entry" found;

      if held[line] then
        held[line] := false;
      elsif held_count() = WAYS then
        held[victim] := false;
      end;
      mq[fillentry].state := FILLING;
      filling := true;
      fillnext := 1;

    else
      assert "fill beat out of order"
        filling & mq[fillentry].line = line & fillnext = beat;
      if beat = BEATS - 1 then
        held[line] := true;
        for p : port_t do
          if port[p].phase = PIPE & port[p].line = line & !port[p].hit then
            port[p].early := true;
          end;
        end;
        if KEEP_FILLED then
          mq[fillentry].state := FILLED;
        else
          free_entry(fillentry);
        end;
        filling := false;
        undefine fillentry;
        undefine fillnext;
      else
        fillnext := fillnext + 1;
      end;
    end;
  end;
end;

-- The last beat's bank slot passes W after every load that read the tags
-- before it
ruleset e : entry_t do
  rule "filled entry freed"
    mq[e].state = FILLED
    & !exists p : port_t do
         port[p].phase = PIPE & port[p].line = mq[e].line & port[p].early
       end
  ==>
  begin
    free_entry(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- L2 TLB
-- ----------------------------------------------------------------------------

-- A refill rewrites the page's own entry, else an invalid entry, else any.
-- With a slow L2 TLB every waiting load looks up the DTLB again while the
-- request is outstanding.
ruleset t : tlb_t do
  rule "tlbfill"
    l2tlb
    & forall p : port_t do
        !SLOW_L2TLB
        | !(port[p].phase = READY & port[p].waiting) | port[p].polled
      end
    & (l2tlbpage = FAULT_PAGE
       | (translated(l2tlbpage) & tlb[t].valid & tlb[t].page = l2tlbpage)
       | (!translated(l2tlbpage) & !tlb[t].valid)
       | (!translated(l2tlbpage)
          & forall u : tlb_t do tlb[u].valid end))
  ==>
  var
    page : page_t;
  begin
    page := l2tlbpage;
    l2tlb := false;
    undefine l2tlbpage;
    assert "refill with no DTLB miss outstanding" slotbusy;
    assert "refill for another page" slotpage = page;

    if page = FAULT_PAGE then
      for p : port_t do
        if live(p) & port[p].page = page then
          port[p].faulted := true;
        end;
      end;
    else
      tlb[t].valid := true;
      tlb[t].page := page;
    end;

    slotbusy := false;
    undefine slotpage;
    if refusal then
      request_page(refusalpage);
      refusal := false;
      undefine refusalpage;
      undefine refusalage;
      normalize_ages();
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset
-- ----------------------------------------------------------------------------

-- Beats arriving later are accepted and dropped until a beat 0. The L2 and
-- L2 TLB drop this core's requests and answers during the reset.
rule "core reset"
  true
==>
begin
  reset_top();
  dropping := true;
  if CANCEL_FILLS then
    cancel_fills();
  end;
  if CANCEL_REFILLS then
    cancel_refills();
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "a line has at most one miss entry"
  forall e : entry_t do
    forall f : entry_t do
      e = f | mq[e].state = FREE | mq[f].state = FREE
      | mq[e].line != mq[f].line
    end
  end;

invariant "the cache holds at most one set of lines"
  held_count() <= WAYS;

invariant "a line is held or filling, never both"
  forall e : entry_t do
    mq[e].state != FILLING | !held[mq[e].line]
  end;

ruleset p : port_t do
  liveness "every load completes"
    !live(p);
end;

ruleset e : entry_t do
  liveness "every miss entry is freed"
    mq[e].state = FREE;
end;
