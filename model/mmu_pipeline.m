-- ---------------------------------------------------------------------------
-- mmu_pipeline.m  Cycle model of the miss and refill pipeline
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and switches
-- ---------------------------------------------------------------------------

const
  PORTS        : 2;
  PAGES        : 2;
  SLOTS        : 2;
  WAYS         : 2;
  ERAT_ENTRIES : 2;
  QUEUE        : 2;
  LSU_DEPTH    : 2;

  MNT_GAP      : 4;
  ACK_DELAY    : 2;

  -- mnt_busy held until the acknowledge, not only until the SLB write.
  BUSY_UNTIL_ACK          : true;

  -- Walk-id busy bit cleared at the response handshake.
  BUSY_CLEAR_AT_HANDSHAKE : true;

  -- Walk id chosen among ids whose busy bit is clear and that are not
  -- waiting in the walker request register.
  ID_HELD_IN_REGISTER     : true;

  -- Lookup age bound. 0 checks every property; above 0 the environment is
  -- cut to a page-0 lookup stream on port 0 and tlbie_va of page 1.
  PROGRESS_BOUND          : 0;

  -- The op stays pending until the fabric has sampled its acknowledge, so
  -- an acknowledge hidden by rst_n is sent again after the reset.
  ACK_SURVIVES_RESET      : true;

  -- Broken variant: tlbie_va restarts every request, not only its page.
  BROKEN_MARK_ALL         : false;

  -- Refill request rules of release 1.2, of the flush gate alone, and of
  -- release 1.3
  RELEASE_1_2             : 0;
  FLUSH_ONLY              : 1;
  FIX                     : 2;
  REFILL_RULE             : FIX;

  -- Configuration writes per run, and the checks of their effect
  CONFIG_WRITES           : 0;
  CHECK_RESTART           : true;
  CHECK_OLD_VALUES        : true;

  RESETS                  : 1;
  OPS                     : 1;
  LOOKUPS                 : 2;
  AGE_MAX                 : 31;

type
  port_t   : 0..PORTS-1;
  page_t   : 0..PAGES-1;
  slot_t   : 0..SLOTS-1;
  way_t    : 0..WAYS-1;
  entry_t  : 0..ERAT_ENTRIES-1;
  toggle_t : 0..1;
  seq_t    : 0..1;
  count_t  : 0..LSU_DEPTH;
  queue_t  : 0..QUEUE;
  gap_t    : 0..MNT_GAP;
  delay_t  : 0..ACK_DELAY;
  age_t    : 0..AGE_MAX;
  input_t  : 0..PAGES;
  op_t     : 0..6;
  walker_t : 0..4;

  op_kind_t : enum { SLBMTE, SLBIE, TLBIE_VA, TLBIE_LPID };

  -- pending: from the register write w to w+1; flush: from w+1 to w+2
  config_t  : enum { CONFIG_IDLE, CONFIG_PENDING, CONFIG_FLUSH };

  -- doomed: removed by the op in progress; dead: by an acknowledged op;
  -- restarted: held at a configuration flush; old: made before a
  -- configuration write and still held after it
  ea_copy_t : record
    page      : page_t;
    slot      : slot_t;
    doomed    : boolean;
    dead      : boolean;
    restarted : boolean;
    old       : boolean;
  end;

  va_copy_t : record
    page      : page_t;
    doomed    : boolean;
    dead      : boolean;
    restarted : boolean;
    old       : boolean;
  end;

  s0_t : record
    valid : boolean;
    page  : page_t;
    seq   : seq_t;
  end;

  s1_t : record
    valid    : boolean;
    page     : page_t;
    seq      : seq_t;
    erat_hit : boolean;
    hit      : ea_copy_t;
    slb_hit  : boolean;
    segment  : ea_copy_t;
  end;

  response_t : record
    valid : boolean;
    seq   : seq_t;
    fault : boolean;
    copy  : ea_copy_t;
  end;

  mc_state_t : enum { MC_IDLE, MC_RESTART, MC_BANK, MC_RESULT, MC_WALK_REQUEST, MC_WALK_WAIT };

  miss_t : record
    state      : mc_state_t;
    seq        : seq_t;
    segment    : ea_copy_t;
    stale      : boolean;
    result_hit : boolean;
    result     : va_copy_t;
    toggle     : toggle_t;
  end;

  source_t : enum { SOURCE_MISS0, SOURCE_MISS1, SOURCE_REFILL, SOURCE_PROBE };

  bank_stage_t : record
    valid  : boolean;
    source : source_t;
    copy   : va_copy_t;
  end;

  result_t : record
    valid : boolean;
    port  : port_t;
    hit   : boolean;
    copy  : va_copy_t;
  end;

  install_t : record
    valid : boolean;
    way   : way_t;
    copy  : va_copy_t;
  end;

  erat_entry_t : record
    valid : boolean;
    copy  : ea_copy_t;
  end;

  way_entry_t : record
    valid : boolean;
    copy  : va_copy_t;
  end;

  slb_entry_t : record
    valid : boolean;
    esid  : page_t;
  end;

  walk_t : record
    valid : boolean;
    copy  : va_copy_t;
  end;

  walker_request_t : record
    valid  : boolean;
    port   : port_t;
    toggle : toggle_t;
    copy   : va_copy_t;
  end;

  walker_response_t : record
    valid  : boolean;
    port   : port_t;
    toggle : toggle_t;
    copy   : va_copy_t;
  end;

  refill_t : record
    valid : boolean;
    stale : boolean;
    copy  : va_copy_t;
  end;

  mnt_phase_t : enum { MNT_IDLE, MNT_BROADCAST, MNT_SLB_CLEAR, MNT_PROBE, MNT_PROBE_WAIT,
                       MNT_DONE, MNT_ACKING, MNT_AFTER_RESET };

  maintenance_t : record
    phase     : mnt_phase_t;
    kind      : op_kind_t;
    slot      : slot_t;
    page      : page_t;
    slb_valid : boolean;
    busy      : boolean;
    since     : delay_t;
    wait      : 0..2;
    ack       : boolean;
    gap       : gap_t;
    mask      : array [slot_t] of boolean;
  end;

  lsu_t : record
    outstanding : count_t;
    expect      : seq_t;
    next        : seq_t;
    age         : age_t;
    left        : 0..LOOKUPS;
  end;

  state_t : record
    reset_stage : boolean;
    reset       : boolean;
    resets_left : 0..RESETS;
    ops_left    : 0..OPS;
    lsu         : array [port_t] of lsu_t;
    s0          : array [port_t] of s0_t;
    s1          : array [port_t] of s1_t;
    response    : array [port_t] of response_t;
    miss        : array [port_t] of miss_t;
    xbar        : array [port_t] of boolean;
    miss_turn   : port_t;
    stage_a     : bank_stage_t;
    stage_b     : result_t;
    install     : install_t;
    refill_wait : 0..2;
    erat        : array [entry_t] of erat_entry_t;
    erat_next   : entry_t;
    slb         : array [slot_t] of slb_entry_t;
    ways        : array [way_t] of way_entry_t;
    busy        : array [toggle_t] of array [port_t] of boolean;
    walks       : array [toggle_t] of array [port_t] of walk_t;
    walker_out  : walker_request_t;
    walker_in   : walker_response_t;
    queue       : array [0..QUEUE-1] of refill_t;
    mnt         : maintenance_t;
    fabric_pending : boolean;
    config      : config_t;
    config_left : 0..CONFIG_WRITES;
  end;

var
  st : state_t;

-- ---------------------------------------------------------------------------
-- Ground truth and the stale rule
-- ---------------------------------------------------------------------------

function removes_ea(m : maintenance_t; copy : ea_copy_t) : boolean;
begin
  switch m.kind
  case SLBMTE:     return copy.slot = m.slot;
  case SLBIE:      return copy.page = m.page;
  case TLBIE_VA:   return copy.page = m.page;
  case TLBIE_LPID: return true;
  end;
  return false;
end;

function removes_va(m : maintenance_t; copy : va_copy_t) : boolean;
begin
  switch m.kind
  case TLBIE_VA:   return copy.page = m.page;
  case TLBIE_LPID: return true;
  end;
  return false;
end;

function marks(m : maintenance_t; page : page_t) : boolean;
begin
  switch m.kind
  case SLBMTE, SLBIE: return true;
  case TLBIE_VA:      return BROKEN_MARK_ALL | page = m.page;
  case TLBIE_LPID:    return true;
  end;
  return false;
end;

procedure doom_ea(m : maintenance_t; var copy : ea_copy_t);
begin
  if removes_ea(m, copy) then copy.doomed := true; end;
end;

procedure doom_va(m : maintenance_t; var copy : va_copy_t);
begin
  if removes_va(m, copy) then copy.doomed := true; end;
end;

procedure bury_ea(var copy : ea_copy_t);
begin
  if copy.doomed then copy.dead := true; copy.doomed := false; end;
end;

procedure bury_va(var copy : va_copy_t);
begin
  if copy.doomed then copy.dead := true; copy.doomed := false; end;
end;

-- ---------------------------------------------------------------------------
-- Idle fields
-- ---------------------------------------------------------------------------

procedure idle_s0(var x : s0_t);
begin
  x.valid := false; undefine x.page; undefine x.seq;
end;

procedure idle_s1(var x : s1_t);
begin
  x.valid := false; undefine x.page; undefine x.seq; undefine x.erat_hit;
  undefine x.hit; undefine x.slb_hit; undefine x.segment;
end;

procedure idle_response(var x : response_t);
begin
  x.valid := false; undefine x.seq; undefine x.fault; undefine x.copy;
end;

procedure idle_miss(var x : miss_t);
begin
  x.state := MC_IDLE; undefine x.seq; undefine x.segment; undefine x.stale;
  undefine x.result_hit; undefine x.result; undefine x.toggle;
end;

procedure idle_stage_a(var x : bank_stage_t);
begin
  x.valid := false; undefine x.source; undefine x.copy;
end;

procedure idle_stage_b(var x : result_t);
begin
  x.valid := false; undefine x.port; undefine x.hit; undefine x.copy;
end;

procedure idle_install(var x : install_t);
begin
  x.valid := false; undefine x.way; undefine x.copy;
end;

procedure idle_walker_out(var x : walker_request_t);
begin
  x.valid := false; undefine x.port; undefine x.toggle; undefine x.copy;
end;

procedure idle_walker_in(var x : walker_response_t);
begin
  x.valid := false; undefine x.port; undefine x.toggle; undefine x.copy;
end;

procedure idle_refill(var x : refill_t);
begin
  x.valid := false; undefine x.stale; undefine x.copy;
end;

procedure idle_op(var m : maintenance_t);
begin
  m.phase := MNT_IDLE; undefine m.kind; undefine m.slot; undefine m.page;
  undefine m.slb_valid; undefine m.since; undefine m.wait;
  for s : slot_t do undefine m.mask[s]; end;
end;

-- ---------------------------------------------------------------------------
-- Combinational views of the present cycle
-- ---------------------------------------------------------------------------

function holds_request(m : miss_t) : boolean;
begin
  return m.state = MC_BANK | m.state = MC_RESULT | m.state = MC_WALK_REQUEST | m.state = MC_WALK_WAIT;
end;

function erat_hit(page : page_t) : boolean;
begin
  return exists e : entry_t do st.erat[e].valid & st.erat[e].copy.page = page end;
end;

function slb_hit(page : page_t) : boolean;
begin
  return exists k : slot_t do st.slb[k].valid & st.slb[k].esid = page end;
end;

function slb_slot(page : page_t) : slot_t;
begin
  for k : slot_t do
    if st.slb[k].valid & st.slb[k].esid = page then return k; end;
  end;
  return 0;
end;

function port_gated() : boolean;
begin
  return st.reset_stage | st.reset;
end;

-- s1 holds a request bound for the miss controller
function s1_to_miss(p : port_t) : boolean;
begin
  return st.s1[p].valid & !st.s1[p].erat_hit & (st.mnt.busy | st.s1[p].slb_hit);
end;

function injecting(p : port_t) : boolean;
begin
  return st.miss[p].state = MC_RESTART & !st.mnt.busy;
end;

function s0_advances(p : port_t) : boolean;
begin
  return st.miss[p].state = MC_IDLE & !s1_to_miss(p);
end;

function request_ready(p : port_t) : boolean;
begin
  return !port_gated() & (!st.s0[p].valid | s0_advances(p)) & st.lsu[p].outstanding < LSU_DEPTH &
         st.lsu[p].left > 0;
end;

function mnt_ready() : boolean;
begin
  return !port_gated() & st.mnt.phase = MNT_IDLE & !st.mnt.ack & st.mnt.gap = 0;
end;

function queue_count() : queue_t;
var
  n : queue_t;
begin
  n := 0;
  for i : 0..QUEUE-1 do
    if st.queue[i].valid then n := n + 1; end;
  end;
  return n;
end;

-- The 4-entry queue of the design is cut to 2, so ready needs room for
-- the response already in the input register.
function response_ready() : boolean;
begin
  return !port_gated() & queue_count() + (st.walker_in.valid ? 1 : 0) < QUEUE;
end;

function refill_request() : boolean;
begin
  if !st.queue[0].valid | st.queue[0].stale | st.mnt.busy then
    return false;
  end;
  if REFILL_RULE != RELEASE_1_2 & st.config = CONFIG_FLUSH then
    return false;
  end;
  if REFILL_RULE = FIX & st.config = CONFIG_PENDING then
    return false;
  end;
  return true;
end;

function config_ready() : boolean;
begin
  return !port_gated() & st.config = CONFIG_IDLE & st.config_left > 0;
end;

function refill_active() : boolean;
begin
  return st.refill_wait > 0 | st.install.valid |
         (st.stage_a.valid & st.stage_a.source = SOURCE_REFILL);
end;

function way_match(page : page_t) : boolean;
begin
  return exists w : way_t do st.ways[w].valid & st.ways[w].copy.page = page end;
end;

-- ---------------------------------------------------------------------------
-- One clock edge
-- ---------------------------------------------------------------------------

procedure erat_invalidate(var n : state_t; all : boolean; mask : array [slot_t] of boolean);
begin
  for e : entry_t do
    if n.erat[e].valid then
      if all | mask[n.erat[e].copy.slot] then
        n.erat[e].valid := false;
        undefine n.erat[e].copy;
      end;
    end;
  end;
end;

procedure bury_all(var n : state_t);
begin
  for p : port_t do
    if n.s1[p].valid then
      if n.s1[p].erat_hit then bury_ea(n.s1[p].hit); end;
      if n.s1[p].slb_hit then bury_ea(n.s1[p].segment); end;
    end;
    if n.response[p].valid & !n.response[p].fault then bury_ea(n.response[p].copy); end;
    if holds_request(n.miss[p]) then bury_ea(n.miss[p].segment); end;
    if n.miss[p].state = MC_RESULT then
      if n.miss[p].result_hit then bury_va(n.miss[p].result); end;
    end;
  end;
  for e : entry_t do
    if n.erat[e].valid then bury_ea(n.erat[e].copy); end;
  end;
  for w : way_t do
    if n.ways[w].valid then bury_va(n.ways[w].copy); end;
  end;
  if n.stage_a.valid & n.stage_a.source = SOURCE_REFILL then bury_va(n.stage_a.copy); end;
  if n.stage_b.valid then
    if n.stage_b.hit then bury_va(n.stage_b.copy); end;
  end;
  if n.install.valid then bury_va(n.install.copy); end;
  for t : toggle_t do
    for p : port_t do
      if n.walks[t][p].valid then bury_va(n.walks[t][p].copy); end;
    end;
  end;
  if n.walker_out.valid then bury_va(n.walker_out.copy); end;
  if n.walker_in.valid then bury_va(n.walker_in.copy); end;
  for i : 0..QUEUE-1 do
    if n.queue[i].valid then bury_va(n.queue[i].copy); end;
  end;
end;

-- Copies present at the accept edge are doomed there; later reads of doomed
-- entries carry the flag along.
procedure doom_all(var n : state_t; m : maintenance_t);
begin
  for p : port_t do
    if n.s1[p].valid then
      if n.s1[p].erat_hit then doom_ea(m, n.s1[p].hit); end;
      if n.s1[p].slb_hit then doom_ea(m, n.s1[p].segment); end;
    end;
    if n.response[p].valid & !n.response[p].fault then doom_ea(m, n.response[p].copy); end;
    if holds_request(n.miss[p]) then doom_ea(m, n.miss[p].segment); end;
    if n.miss[p].state = MC_RESULT then
      if n.miss[p].result_hit then doom_va(m, n.miss[p].result); end;
    end;
  end;
  for e : entry_t do
    if n.erat[e].valid then doom_ea(m, n.erat[e].copy); end;
  end;
  for w : way_t do
    if n.ways[w].valid then doom_va(m, n.ways[w].copy); end;
  end;
  if n.stage_a.valid & n.stage_a.source = SOURCE_REFILL then doom_va(m, n.stage_a.copy); end;
  if n.stage_b.valid then
    if n.stage_b.hit then doom_va(m, n.stage_b.copy); end;
  end;
  if n.install.valid then doom_va(m, n.install.copy); end;
  for t : toggle_t do
    for p : port_t do
      if n.walks[t][p].valid then doom_va(m, n.walks[t][p].copy); end;
    end;
  end;
  if n.walker_out.valid then doom_va(m, n.walker_out.copy); end;
  if n.walker_in.valid then doom_va(m, n.walker_in.copy); end;
  for i : 0..QUEUE-1 do
    if n.queue[i].valid then doom_va(m, n.queue[i].copy); end;
  end;
end;

-- A configuration write restarts every request in flight. Copies held at
-- the flush edge are marked restarted there, with the ERAT entries and a
-- refill granted at that edge. Copies held just after the register write
-- are marked old.
procedure mark_config(var n : state_t; flush : boolean);
begin
  for p : port_t do
    if holds_request(n.miss[p]) then
      if flush then n.miss[p].segment.restarted := true; else n.miss[p].segment.old := true; end;
      if n.miss[p].state = MC_RESULT then
        if n.miss[p].result_hit then
          if flush then n.miss[p].result.restarted := true; else n.miss[p].result.old := true; end;
        end;
      end;
    end;
  end;
  for t : toggle_t do
    for p : port_t do
      if n.walks[t][p].valid then
        if flush then n.walks[t][p].copy.restarted := true; else n.walks[t][p].copy.old := true; end;
      end;
    end;
  end;
  if n.walker_out.valid then
    if flush then n.walker_out.copy.restarted := true; else n.walker_out.copy.old := true; end;
  end;
  if n.walker_in.valid then
    if flush then n.walker_in.copy.restarted := true; else n.walker_in.copy.old := true; end;
  end;
  for i : 0..QUEUE-1 do
    if n.queue[i].valid then
      if flush then n.queue[i].copy.restarted := true; else n.queue[i].copy.old := true; end;
    end;
  end;
  if flush then
    if n.stage_a.valid & n.stage_a.source = SOURCE_REFILL then n.stage_a.copy.restarted := true; end;
    for e : entry_t do
      if n.erat[e].valid then n.erat[e].copy.restarted := true; end;
    end;
  end;
end;

procedure clear_for_reset(var n : state_t);
begin
  for p : port_t do
    idle_s0(n.s0[p]);
    idle_s1(n.s1[p]);
    idle_response(n.response[p]);
    idle_miss(n.miss[p]);
    n.xbar[p] := false;
  end;
  n.miss_turn := 0;
  idle_stage_a(n.stage_a);
  idle_stage_b(n.stage_b);
  idle_install(n.install);
  n.refill_wait := 0;
  for e : entry_t do
    n.erat[e].valid := false;
    undefine n.erat[e].copy;
  end;
  n.erat_next := 0;
  for k : slot_t do
    n.slb[k].valid := false;
    undefine n.slb[k].esid;
  end;
  for w : way_t do
    n.ways[w].valid := false;
    undefine n.ways[w].copy;
  end;
  idle_walker_out(n.walker_out);
  if n.walker_in.valid & !BUSY_CLEAR_AT_HANDSHAKE then
    n.busy[n.walker_in.toggle][n.walker_in.port] := false;
  end;
  idle_walker_in(n.walker_in);
  for i : 0..QUEUE-1 do
    idle_refill(n.queue[i]);
  end;
  n.mnt.busy := false;
  n.mnt.ack := false;
  n.mnt.gap := 0;
  n.config := CONFIG_IDLE;
  if n.mnt.phase != MNT_IDLE then
    n.mnt.phase := MNT_AFTER_RESET;
    undefine n.mnt.since;
    undefine n.mnt.wait;
    for s : slot_t do undefine n.mnt.mask[s]; end;
  end;
end;

procedure erat_fill(var n : state_t; p : port_t; copy : ea_copy_t;
                    inval_now : boolean; other_fill : boolean; other_entry : entry_t;
                    var used : entry_t; var filled : boolean);
var
  target : entry_t;
  found  : boolean;
begin
  filled := false;
  assert !copy.dead "ERAT fill of a translation that an acknowledged op removed";
  if inval_now | erat_hit(copy.page) then
    return;
  end;
  found := false;
  for e : entry_t do
    if !found & !st.erat[e].valid & !(other_fill & e = other_entry) then
      target := e;
      found := true;
    end;
  end;
  if !found then
    target := st.erat_next;
    if other_fill & target = other_entry then
      target := (target + 1) % ERAT_ENTRIES;
    end;
    n.erat_next := (target + 1) % ERAT_ENTRIES;
  end;
  n.erat[target].valid := true;
  n.erat[target].copy := copy;
  used := target;
  filled := true;
end;

procedure clock(request : array [port_t] of input_t; op : op_t;
                wk_ready : boolean; wk_response : walker_t; rst : boolean;
                config_write : boolean);
var
  n           : state_t;
  m           : maintenance_t;
  grant       : boolean;
  granted     : source_t;
  accept_op   : boolean;
  inval_all   : boolean;
  inval_slots : boolean;
  inval_mask  : array [slot_t] of boolean;
  fill_valid  : array [port_t] of boolean;
  fill_copy   : array [port_t] of ea_copy_t;
  used        : entry_t;
  filled      : boolean;
  used_other  : entry_t;
  filled_other : boolean;
  pushed      : boolean;
  pushed_at   : 0..QUEUE-1;
  popped      : boolean;
  mc          : miss_t;
  copy        : ea_copy_t;
  vcopy       : va_copy_t;
  p           : port_t;
  t           : toggle_t;
  page        : page_t;
  enters      : array [port_t] of boolean;
  ack_now     : boolean;
  taken       : boolean;
  done        : boolean;
  hit         : boolean;
  target      : way_t;
  found       : boolean;
  count       : queue_t;
  flushing    : boolean;
begin
  n := st;

  -- ------------------------------------------------------------------------
  -- Load-store unit samples the responses
  -- ------------------------------------------------------------------------

  for q : port_t do
    if st.response[q].valid & !port_gated() then
      assert st.lsu[q].outstanding > 0 "response with no request outstanding";
      assert st.response[q].seq = st.lsu[q].expect "response out of request order";
      if !st.response[q].fault then
        assert !st.response[q].copy.dead "response uses a translation removed by an acknowledged op";
      end;
      n.lsu[q].outstanding := n.lsu[q].outstanding - 1;
      n.lsu[q].expect := 1 - n.lsu[q].expect;
      n.lsu[q].age := 0;
    end;
    idle_response(n.response[q]);
  end;
  if st.mnt.ack & !port_gated() then
    assert st.fabric_pending "acknowledge not expected by the fabric";
    n.fabric_pending := false;
  end;

  -- ------------------------------------------------------------------------
  -- Reset
  -- ------------------------------------------------------------------------

  n.reset_stage := rst;
  n.reset := st.reset_stage;
  if rst then
    n.resets_left := st.resets_left - 1;
    for q : port_t do
      n.lsu[q].outstanding := 0;
      n.lsu[q].expect := n.lsu[q].next;
      n.lsu[q].age := 0;
    end;
  end;
  if st.reset then
    clear_for_reset(n);
    if st.walker_out.valid then
      idle_walker_out(n.walker_out);
    end;
    st := n;
    return;
  end;

  -- ------------------------------------------------------------------------
  -- Maintenance accept and invalidation broadcast
  -- ------------------------------------------------------------------------

  accept_op := op != 0 & mnt_ready();
  m := st.mnt;
  inval_all := false;
  inval_slots := false;
  for k : slot_t do inval_mask[k] := false; end;
  ack_now := false;

  switch m.phase
  case MNT_BROADCAST:
    switch m.kind
    case SLBMTE:
      inval_slots := true;
      inval_mask[m.slot] := true;
      if m.slb_valid then
        n.slb[m.slot].valid := true;
        n.slb[m.slot].esid := m.page;
      else
        n.slb[m.slot].valid := false;
        undefine n.slb[m.slot].esid;
      end;
      n.mnt.phase := MNT_DONE;
      n.mnt.since := 0;
    case SLBIE:
      for k : slot_t do
        n.mnt.mask[k] := st.slb[k].valid & st.slb[k].esid = m.page;
      end;
      n.mnt.phase := MNT_SLB_CLEAR;
    case TLBIE_VA, TLBIE_LPID:
      inval_all := true;
      n.mnt.phase := MNT_PROBE;
      n.mnt.since := 0;
    end;
  case MNT_SLB_CLEAR:
    inval_slots := true;
    for k : slot_t do
      inval_mask[k] := m.mask[k];
      if m.mask[k] then
        n.slb[k].valid := false;
        undefine n.slb[k].esid;
      end;
      undefine n.mnt.mask[k];
    end;
    n.mnt.phase := MNT_DONE;
    n.mnt.since := 0;
  case MNT_PROBE:
    if n.mnt.since < ACK_DELAY then n.mnt.since := n.mnt.since + 1; end;
  case MNT_PROBE_WAIT:
    if n.mnt.since < ACK_DELAY then n.mnt.since := n.mnt.since + 1; end;
    if m.wait = 1 then
      n.mnt.phase := MNT_DONE;
      undefine n.mnt.wait;
    else
      n.mnt.wait := m.wait - 1;
    end;
  case MNT_DONE:
    if m.since + 1 >= ACK_DELAY then
      ack_now := true;
    else
      n.mnt.since := m.since + 1;
    end;
  case MNT_AFTER_RESET:
    ack_now := true;
  case MNT_ACKING:
    if !port_gated() then
      idle_op(n.mnt);
    end;
  end;

  if st.mnt.ack then
    n.mnt.ack := false;
  end;
  if st.mnt.gap > 0 then
    n.mnt.gap := st.mnt.gap - 1;
  end;
  if ack_now then
    n.mnt.ack := true;
    n.mnt.gap := MNT_GAP;
    n.mnt.busy := false;
    if ACK_SURVIVES_RESET then
      n.mnt.phase := MNT_ACKING;
      undefine n.mnt.since;
      undefine n.mnt.wait;
    else
      idle_op(n.mnt);
    end;
  end;
  if !BUSY_UNTIL_ACK & (n.mnt.phase = MNT_DONE) then
    n.mnt.busy := false;
  end;

  -- Configuration write and flush
  flushing := st.config = CONFIG_FLUSH;
  switch st.config
  case CONFIG_PENDING:
    n.config := CONFIG_FLUSH;
  case CONFIG_FLUSH:
    n.config := CONFIG_IDLE;
  end;
  if config_write then
    assert config_ready() "configuration write while not ready";
    n.config := CONFIG_PENDING;
    n.config_left := st.config_left - 1;
  end;
  if flushing then
    inval_all := true;
  end;

  -- ------------------------------------------------------------------------
  -- Bank arbitration: probe, refill, then misses in turn
  -- ------------------------------------------------------------------------

  grant := false;
  if st.refill_wait = 0 then
    if m.phase = MNT_PROBE & !refill_active() then
      grant := true;
      granted := SOURCE_PROBE;
      n.mnt.phase := MNT_PROBE_WAIT;
      n.mnt.wait := 2;
    elsif refill_request() then
      grant := true;
      granted := SOURCE_REFILL;
    elsif st.xbar[0] & (st.miss_turn = 0 | !st.xbar[1]) then
      grant := true;
      granted := SOURCE_MISS0;
    elsif st.xbar[1] then
      grant := true;
      granted := SOURCE_MISS1;
    end;
  end;
  if st.refill_wait > 0 then
    n.refill_wait := st.refill_wait - 1;
  end;

  -- stale refills leave the queue without a grant
  popped := false;
  if st.queue[0].valid then
    if st.queue[0].stale then
      popped := true;
    elsif grant then
      popped := granted = SOURCE_REFILL;
    end;
  end;
  if popped then
    for i : 0..QUEUE-2 do
      n.queue[i] := st.queue[i + 1];
    end;
    idle_refill(n.queue[QUEUE-1]);
  end;

  idle_stage_a(n.stage_a);
  if grant then
    n.stage_a.valid := true;
    n.stage_a.source := granted;
    switch granted
    case SOURCE_REFILL:
      n.stage_a.copy := st.queue[0].copy;
      n.refill_wait := 2;
    case SOURCE_MISS0:
      n.xbar[0] := false;
      n.miss_turn := 1;
    case SOURCE_MISS1:
      n.xbar[1] := false;
      n.miss_turn := 0;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Way compare (E4) and install (E5)
  -- ------------------------------------------------------------------------

  idle_stage_b(n.stage_b);
  idle_install(n.install);
  if st.install.valid then
    assert !st.install.copy.dead "refill of a translation that an acknowledged op removed";
    n.ways[st.install.way].valid := true;
    n.ways[st.install.way].copy := st.install.copy;
  end;
  if st.stage_a.valid then
    switch st.stage_a.source
    case SOURCE_PROBE:
      for w : way_t do
        if st.ways[w].valid & (m.kind = TLBIE_LPID | st.ways[w].copy.page = m.page) then
          n.ways[w].valid := false;
          undefine n.ways[w].copy;
        end;
      end;
    case SOURCE_REFILL:
      if !way_match(st.stage_a.copy.page) then
        found := false;
        for w : way_t do
          if !found & !st.ways[w].valid then
            target := w;
            found := true;
          end;
        end;
        if !found then
          target := 0;
        end;
        n.install.valid := true;
        n.install.way := target;
        n.install.copy := st.stage_a.copy;
      end;
    case SOURCE_MISS0, SOURCE_MISS1:
      n.stage_b.valid := true;
      n.stage_b.port := (st.stage_a.source = SOURCE_MISS0) ? 0 : 1;
      n.stage_b.hit := false;
      for w : way_t do
        if st.ways[w].valid & st.ways[w].copy.page = st.miss[n.stage_b.port].segment.page then
          n.stage_b.hit := true;
          n.stage_b.copy := st.ways[w].copy;
        end;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Miss controllers
  -- ------------------------------------------------------------------------

  for q : port_t do
    fill_valid[q] := false;
    enters[q] := false;
  end;

  for q : port_t do
    mc := st.miss[q];
    switch mc.state
    case MC_BANK:
      if st.stage_b.valid & st.stage_b.port = q then
        n.miss[q].state := MC_RESULT;
        n.miss[q].result_hit := st.stage_b.hit;
        if st.stage_b.hit then
          n.miss[q].result := st.stage_b.copy;
        end;
      end;
    case MC_RESULT:
      if mc.stale then
        idle_miss(n.miss[q]);
        n.miss[q].state := MC_RESTART;
        n.miss[q].seq := mc.seq;
        n.miss[q].segment := mc.segment;
      elsif mc.result_hit then
        copy := mc.segment;
        copy.doomed := copy.doomed | mc.result.doomed;
        copy.dead := copy.dead | mc.result.dead;
        copy.restarted := copy.restarted | mc.result.restarted;
        copy.old := copy.old | mc.result.old;
        assert !n.response[q].valid "response register written twice";
        n.response[q].valid := true;
        n.response[q].seq := mc.seq;
        n.response[q].fault := false;
        n.response[q].copy := copy;
        fill_valid[q] := true;
        fill_copy[q] := copy;
        idle_miss(n.miss[q]);
      else
        n.miss[q].state := MC_WALK_REQUEST;
        undefine n.miss[q].result_hit;
        undefine n.miss[q].result;
      end;
    case MC_WALK_REQUEST:
      if mc.stale then
        idle_miss(n.miss[q]);
        n.miss[q].state := MC_RESTART;
        n.miss[q].seq := mc.seq;
        n.miss[q].segment := mc.segment;
      end;
    case MC_WALK_WAIT:
      if mc.stale then
        idle_miss(n.miss[q]);
        n.miss[q].state := MC_RESTART;
        n.miss[q].seq := mc.seq;
        n.miss[q].segment := mc.segment;
      end;
    end;
    if st.stage_b.valid & st.stage_b.port = q then
      assert mc.state = MC_BANK "bank result for a miss controller not waiting for it";
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Walker interface
  -- ------------------------------------------------------------------------

  -- request register handshake
  if st.walker_out.valid & wk_ready & !port_gated() then
    assert !st.busy[st.walker_out.toggle][st.walker_out.port] "walk issued on a busy id";
    n.busy[st.walker_out.toggle][st.walker_out.port] := true;
    n.walks[st.walker_out.toggle][st.walker_out.port].valid := true;
    n.walks[st.walker_out.toggle][st.walker_out.port].copy := st.walker_out.copy;
    idle_walker_out(n.walker_out);
  end;

  -- take a walk request, port 0 first
  taken := false;
  for q : port_t do
    if !taken & st.miss[q].state = MC_WALK_REQUEST & !st.miss[q].stale &
       (!st.walker_out.valid | !n.walker_out.valid) then
      for k : toggle_t do
        if !taken & !st.busy[k][q] &
           !(ID_HELD_IN_REGISTER & st.walker_out.valid & st.walker_out.port = q & st.walker_out.toggle = k) then
          taken := true;
          n.walker_out.valid := true;
          n.walker_out.port := q;
          n.walker_out.toggle := k;
          n.walker_out.copy.page := st.miss[q].segment.page;
          n.walker_out.copy.doomed := false;
          n.walker_out.copy.dead := false;
          n.walker_out.copy.restarted := st.miss[q].segment.restarted;
          n.walker_out.copy.old := st.miss[q].segment.old;
          n.miss[q].state := MC_WALK_WAIT;
          n.miss[q].toggle := k;
        end;
      end;
    end;
  end;

  -- response delivered from the input register
  pushed := false;
  if st.walker_in.valid then
    p := st.walker_in.port;
    t := st.walker_in.toggle;
    if !BUSY_CLEAR_AT_HANDSHAKE then
      n.busy[t][p] := false;
    end;
    mc := st.miss[p];
    if mc.state = MC_WALK_WAIT & mc.toggle = t & !mc.stale then
      assert st.walker_in.copy.page = mc.segment.page "walk response answers another walk";
      copy := mc.segment;
      copy.doomed := copy.doomed | st.walker_in.copy.doomed;
      copy.dead := copy.dead | st.walker_in.copy.dead;
      copy.restarted := copy.restarted | st.walker_in.copy.restarted;
      copy.old := copy.old | st.walker_in.copy.old;
      assert !n.response[p].valid "response register written twice";
      n.response[p].valid := true;
      n.response[p].seq := mc.seq;
      n.response[p].fault := false;
      n.response[p].copy := copy;
      fill_valid[p] := true;
      fill_copy[p] := copy;
      idle_miss(n.miss[p]);
      count := 0;
      for i : 0..QUEUE-1 do
        if n.queue[i].valid then count := count + 1; end;
      end;
      assert count < QUEUE "refill queue overflow";
      pushed := true;
      pushed_at := count;
      n.queue[count].valid := true;
      n.queue[count].stale := false;
      n.queue[count].copy := st.walker_in.copy;
    end;
    idle_walker_in(n.walker_in);
  end;

  -- walker answers
  if wk_response != 0 then
    t := (wk_response - 1) / 2;
    p := (wk_response - 1) % 2;
    assert st.busy[t][p] "walk response on an idle id";
    n.walker_in.valid := true;
    n.walker_in.port := p;
    n.walker_in.toggle := t;
    n.walker_in.copy := st.walks[t][p].copy;
    n.walks[t][p].valid := false;
    undefine n.walks[t][p].copy;
    if BUSY_CLEAR_AT_HANDSHAKE then
      n.busy[t][p] := false;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Lookup ports: s1 decision (E1 to E2)
  -- ------------------------------------------------------------------------

  for q : port_t do
    if st.s1[q].valid then
      if st.s1[q].erat_hit then
        n.response[q].valid := true;
        n.response[q].seq := st.s1[q].seq;
        n.response[q].fault := false;
        n.response[q].copy := st.s1[q].hit;
      elsif st.mnt.busy then
        n.miss[q].state := MC_RESTART;
        n.miss[q].seq := st.s1[q].seq;
        n.miss[q].segment.page := st.s1[q].page;
        undefine n.miss[q].segment.slot;
        n.miss[q].segment.doomed := false;
        n.miss[q].segment.dead := false;
        n.miss[q].segment.restarted := false;
        n.miss[q].segment.old := false;
      elsif !st.s1[q].slb_hit then
        n.response[q].valid := true;
        n.response[q].seq := st.s1[q].seq;
        n.response[q].fault := true;
        undefine n.response[q].copy;
      else
        n.miss[q].state := MC_BANK;
        n.miss[q].seq := st.s1[q].seq;
        n.miss[q].segment := st.s1[q].segment;
        n.miss[q].stale := false;
        n.xbar[q] := true;
        enters[q] := true;
      end;
      idle_s1(n.s1[q]);
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Lookup ports: search (E0 to E1)
  -- ------------------------------------------------------------------------

  for q : port_t do
    if injecting(q) | (st.s0[q].valid & s0_advances(q)) then
      n.s1[q].valid := true;
      if injecting(q) then
        page := st.miss[q].segment.page;
        n.s1[q].seq := st.miss[q].seq;
        idle_miss(n.miss[q]);
      else
        page := st.s0[q].page;
        n.s1[q].seq := st.s0[q].seq;
        idle_s0(n.s0[q]);
      end;
      n.s1[q].page := page;
      n.s1[q].erat_hit := erat_hit(page);
      if n.s1[q].erat_hit then
        for e : entry_t do
          if st.erat[e].valid & st.erat[e].copy.page = page then
            n.s1[q].hit := st.erat[e].copy;
          end;
        end;
      else
        undefine n.s1[q].hit;
      end;

      -- slbie borrows port 0's SLB search, so port 0 sees its answer
      if q = 0 & m.phase = MNT_BROADCAST & m.kind = SLBIE then
        n.s1[q].slb_hit := slb_hit(m.page);
        page := m.page;
      else
        n.s1[q].slb_hit := slb_hit(page);
      end;
      if n.s1[q].slb_hit then
        n.s1[q].segment.page := page;
        n.s1[q].segment.slot := slb_slot(page);
        n.s1[q].segment.doomed := false;
        n.s1[q].segment.dead := false;
        n.s1[q].segment.restarted := false;
        n.s1[q].segment.old := false;
        if m.phase = MNT_BROADCAST | m.phase = MNT_SLB_CLEAR then
          if m.kind = SLBMTE | m.kind = SLBIE then
            doom_ea(m, n.s1[q].segment);
          end;
        end;
      else
        undefine n.s1[q].segment;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- ERAT fills at E6
  -- ------------------------------------------------------------------------

  used := 0;
  filled := false;
  if fill_valid[0] then
    erat_fill(n, 0, fill_copy[0], inval_all | inval_slots, false, 0, used, filled);
  end;
  if fill_valid[1] then
    if filled & fill_copy[1].page = fill_copy[0].page then
      filled_other := false;
    else
      erat_fill(n, 1, fill_copy[1], inval_all | inval_slots, filled, used, used_other, filled_other);
    end;
  end;
  if inval_all | inval_slots then
    erat_invalidate(n, inval_all, inval_mask);
  end;

  -- ------------------------------------------------------------------------
  -- Broadcast marks holders at a+1, and requests entering then
  -- ------------------------------------------------------------------------

  if m.phase = MNT_BROADCAST then
    for q : port_t do
      if holds_request(st.miss[q]) & holds_request(n.miss[q]) then
        if marks(m, st.miss[q].segment.page) then
          n.miss[q].stale := true;
        end;
      end;
      if enters[q] then
        n.miss[q].stale := true;
      end;
    end;
    for i : 0..QUEUE-1 do
      if n.queue[i].valid then
        if marks(m, n.queue[i].copy.page) | (pushed & i = pushed_at) then
          n.queue[i].stale := true;
        end;
      end;
    end;
  end;

  -- The configuration flush marks every request, like an op of kind all
  if flushing then
    for q : port_t do
      if (holds_request(st.miss[q]) & holds_request(n.miss[q])) | enters[q] then
        n.miss[q].stale := true;
      end;
    end;
    for i : 0..QUEUE-1 do
      if n.queue[i].valid then
        n.queue[i].stale := true;
      end;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- New requests
  -- ------------------------------------------------------------------------

  -- a request accepted at the edge that first samples rst_n low is dropped
  for q : port_t do
    if request[q] != 0 then
      assert request_ready(q) "request while not ready";
      n.s0[q].valid := true;
      n.s0[q].page := request[q] - 1;
      n.s0[q].seq := st.lsu[q].next;
      if PROGRESS_BOUND = 0 then
        n.lsu[q].left := st.lsu[q].left - 1;
      end;
      if !rst then
        n.lsu[q].next := 1 - st.lsu[q].next;
        n.lsu[q].expect := n.lsu[q].expect;
        n.lsu[q].outstanding := n.lsu[q].outstanding + 1;
      end;
    end;
    if PROGRESS_BOUND > 0 & n.lsu[q].outstanding > 0 & n.lsu[q].age < AGE_MAX then
      n.lsu[q].age := n.lsu[q].age + 1;
    end;
  end;

  if accept_op then
    if PROGRESS_BOUND = 0 then
      n.ops_left := st.ops_left - 1;
    end;
    n.fabric_pending := true;
    n.mnt.phase := MNT_BROADCAST;
    n.mnt.busy := true;
    n.mnt.since := 0;
    undefine n.mnt.wait;
    undefine n.mnt.slot;
    undefine n.mnt.page;
    undefine n.mnt.slb_valid;
    switch op
    case 1:
      n.mnt.kind := SLBIE;
      n.mnt.page := 0;
    case 2:
      n.mnt.kind := SLBMTE;
      n.mnt.slot := 0;
      n.mnt.slb_valid := false;
    case 3:
      n.mnt.kind := SLBMTE;
      n.mnt.slot := 0;
      n.mnt.slb_valid := true;
      n.mnt.page := 0;
    case 4, 5:
      n.mnt.kind := TLBIE_VA;
      n.mnt.page := op - 4;
    else
      n.mnt.kind := TLBIE_LPID;
    end;
    doom_all(n, n.mnt);
  end;

  if ack_now then
    bury_all(n);
  end;

  if config_write then
    mark_config(n, false);
  end;
  if flushing then
    mark_config(n, true);
  end;

  st := n;
end;

-- ---------------------------------------------------------------------------
-- Environment choices of one cycle
-- ---------------------------------------------------------------------------

-- ops: 1 slbie of page 0, 2 and 3 slbmte clearing and restoring slot 0,
-- 4 and 5 tlbie_va of page 0 and 1, 6 tlbie_lpid
function op_allowed(op : op_t) : boolean;
begin
  if op = 0 then return true; end;
  if !mnt_ready() | st.ops_left = 0 then return false; end;
  if PROGRESS_BOUND > 0 then return op = 5; end;
  return true;
end;

ruleset r0 : input_t; r1 : 0..1; op : op_t; wk_ready : boolean; wk_response : walker_t; rst : boolean;
        cw : 0..CONFIG_WRITES do
  rule "clock"
    (cw = 0 | (config_ready() & !rst)) &
    (r0 = 0 | request_ready(0)) &
    (r1 = 0 | request_ready(1)) &
    op_allowed(op) &
    (st.walker_out.valid | !wk_ready) &
    (wk_response = 0 |
     (response_ready() & st.walks[(wk_response - 1) / 2][(wk_response - 1) % 2].valid)) &
    (!rst | st.resets_left > 0) &
    (PROGRESS_BOUND = 0 | (r0 != 2 & r1 = 0 & !rst))
  ==>
  var
    request : array [port_t] of input_t;
  begin
    request[0] := r0;
    request[1] := r1;
    clock(request, op, wk_ready, wk_response, rst, cw != 0);
  end;
end;

-- ---------------------------------------------------------------------------
-- Start: each page mapped by its own SLB slot, page 0 in the array
-- ---------------------------------------------------------------------------

startstate
begin
  st.reset_stage := false;
  st.reset := false;
  st.resets_left := RESETS;
  st.ops_left := OPS;
  for p : port_t do
    st.lsu[p].outstanding := 0;
    st.lsu[p].expect := 0;
    st.lsu[p].next := 0;
    st.lsu[p].age := 0;
    st.lsu[p].left := (p = 0) ? LOOKUPS : 1;
    idle_s0(st.s0[p]);
    idle_s1(st.s1[p]);
    idle_response(st.response[p]);
    idle_miss(st.miss[p]);
    st.xbar[p] := false;
  end;
  st.miss_turn := 0;
  idle_stage_a(st.stage_a);
  idle_stage_b(st.stage_b);
  idle_install(st.install);
  st.refill_wait := 0;
  for e : entry_t do
    st.erat[e].valid := false;
    undefine st.erat[e].copy;
  end;
  st.erat_next := 0;
  for k : slot_t do
    st.slb[k].valid := true;
    st.slb[k].esid := k;
  end;
  for w : way_t do
    st.ways[w].valid := false;
    undefine st.ways[w].copy;
  end;
  st.ways[0].valid := true;
  st.ways[0].copy.page := 0;
  st.ways[0].copy.doomed := false;
  st.ways[0].copy.dead := false;
  st.ways[0].copy.restarted := false;
  st.ways[0].copy.old := false;
  for t : toggle_t do
    for p : port_t do
      st.busy[t][p] := false;
      st.walks[t][p].valid := false;
      undefine st.walks[t][p].copy;
    end;
  end;
  idle_walker_out(st.walker_out);
  idle_walker_in(st.walker_in);
  for i : 0..QUEUE-1 do
    idle_refill(st.queue[i]);
  end;
  idle_op(st.mnt);
  st.mnt.busy := false;
  st.mnt.ack := false;
  st.mnt.gap := 0;
  st.fabric_pending := false;
  st.config := CONFIG_IDLE;
  st.config_left := CONFIG_WRITES;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ERAT holds one entry per key"
  forall e : entry_t do forall f : entry_t do
    (e < f & st.erat[e].valid & st.erat[f].valid) -> st.erat[e].copy.page != st.erat[f].copy.page
  end end;

invariant "array holds one valid entry per probe"
  forall v : way_t do forall w : way_t do
    (v < w & st.ways[v].valid & st.ways[w].valid) -> st.ways[v].copy.page != st.ways[w].copy.page
  end end;

invariant "no removed translation stays in the ERAT"
  forall e : entry_t do st.erat[e].valid -> !st.erat[e].copy.dead end;

invariant "no removed translation stays in the array"
  forall w : way_t do st.ways[w].valid -> !st.ways[w].copy.dead end;

invariant "ERAT entry agrees with its SLB slot"
  forall e : entry_t do st.erat[e].valid ->
    (st.slb[st.erat[e].copy.slot].valid & st.slb[st.erat[e].copy.slot].esid = st.erat[e].copy.page)
  end;

invariant "array installs nothing restarted by a configuration write"
  CHECK_RESTART -> forall w : way_t do st.ways[w].valid -> !st.ways[w].copy.restarted end;

invariant "ERAT fills nothing restarted by a configuration write"
  CHECK_RESTART -> forall e : entry_t do st.erat[e].valid -> !st.erat[e].copy.restarted end;

invariant "no refill made before a configuration write is granted after it"
  CHECK_OLD_VALUES ->
    !(st.stage_a.valid & st.stage_a.source = SOURCE_REFILL & st.stage_a.copy.old);

invariant "lookup answered within the progress bound"
  PROGRESS_BOUND = 0 | forall p : port_t do st.lsu[p].age < PROGRESS_BOUND end;

liveness "every lookup answered"
  forall p : port_t do st.lsu[p].outstanding = 0 end;

liveness "every op acknowledged"
  !st.fabric_pending;

liveness "walk ids released"
  forall t : toggle_t do forall p : port_t do !st.busy[t][p] end end;
