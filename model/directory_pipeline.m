-- ============================================================================
-- directory_pipeline.m : five-stage directory pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================
const
  IDS    : 2;    -- both IDs share one key
  KEYS   : 1;
  STORE  : 2;    -- collision store entries
  CMAX   : 2;    -- collision count at which inserts wait
  PAGES  : 3;
  SMOD   : 4;    -- lookup counters and stamps wrap
  PAUSE  : 1;    -- lookup age at which a port pauses
  PORTS  : 1;

  -- 0 intended design
  -- 1 forwarding from the two ops ahead only
  -- 2 issue in the cycle in which a search ends
  -- 3 no key compare with the address stage
  -- 4 third op behind a search not issued again
  BROKEN : 0;

-- ============================================================================
-- Types
-- ============================================================================
type
  id_t    : 0..IDS-1;
  key_t   : 0..KEYS-1;
  page_t  : scalarset(PAGES);
  port_t  : 0..PORTS-1;
  store_t : 0..STORE-1;
  stamp_t : 0..SMOD-1;
  order_t : 0..1;
  op_t    : enum { OP_NOP, OP_INSERT, OP_LOOKUP, OP_CLEAR };

  entry_t : record
    valid : boolean;
    id    : id_t;
    page  : page_t;
    count : 0..CMAX;
  end;

  slot_t : record
    valid : boolean;
    id    : id_t;
    page  : page_t;
  end;

  -- address, EBR and modify stages, and the reissue shadows
  stage_t : record
    op      : op_t;
    id      : id_t;
    port    : port_t;
    seq     : order_t;
    forward : array [1..3] of boolean;
    data    : entry_t;
  end;

  -- search payload
  scan_t : record
    op      : op_t;
    id      : id_t;
    port    : port_t;
    seq     : order_t;
    data    : entry_t;
    hit     : boolean;    -- primary entry cleared at the start
    page    : page_t;
  end;

  -- write stage
  write_t : record
    op      : op_t;
    id      : id_t;
    data    : entry_t;
    write   : boolean;
    take    : boolean;    -- collision slot written
    defer   : boolean;    -- primary page pushed to the deferred queue
    page    : page_t;
  end;

  deferred_t : record
    page  : page_t;
    stamp : array [port_t] of stamp_t;
  end;

  ih_state_t : enum { IH_IDLE, IH_OFFERED, IH_INFLIGHT, IH_BLOCKED, IH_DONE };

-- ============================================================================
-- State
-- ============================================================================
var
  mem         : array [key_t] of entry_t;
  store       : array [store_t] of slot_t;
  s0          : stage_t;
  s1          : stage_t;
  s2          : stage_t;
  w           : write_t;
  h1          : entry_t;
  h2          : entry_t;
  scan        : scan_t;
  replay      : array [0..2] of stage_t;
  replay_n    : 0..3;

  room        : array [port_t] of boolean;

  reference   : array [key_t] of entry_t;

  deferred    : array [0..PAGES-1] of deferred_t;
  deferred_n  : 0..PAGES;
  free_page   : array [page_t] of boolean;

  ih_state    : ih_state_t;
  ih_id       : id_t;
  ih_page     : page_t;

  accepted    : array [port_t] of stamp_t;
  done        : array [port_t] of stamp_t;
  waiting     : array [port_t] of boolean;    -- one lookup result not yet completed
  wait_found  : array [port_t] of boolean;
  wait_id     : array [port_t] of id_t;
  wait_page   : array [port_t] of page_t;
  next_seq    : array [port_t] of order_t;
  next_result : array [port_t] of order_t;

-- ============================================================================
-- Functions
-- ============================================================================
function key_of(i : id_t) : key_t;
begin
  return 0;
end;

function age(now : stamp_t; stamp : stamp_t) : stamp_t;
begin
  return (now + SMOD - stamp) % SMOD;
end;

function released(p : port_t) : boolean;
begin
  return age(done[p], deferred[0].stamp[p]) < SMOD / 2;
end;

function pause_next(p : port_t) : boolean;
begin
  if deferred_n = 0 then return false; endif;
  return age(accepted[p], deferred[0].stamp[p]) >= PAUSE;
end;

function bubble() : stage_t;
var b : stage_t;
begin
  undefine b;
  b.op := OP_NOP;
  return b;
end;

function scan_bubble() : scan_t;
var b : scan_t;
begin
  undefine b;
  b.op := OP_NOP;
  return b;
end;

function write_bubble() : write_t;
var b : write_t;
begin
  undefine b;
  b.op := OP_NOP;
  return b;
end;

function same_key(a : stage_t; k : key_t) : boolean;
begin
  if a.op = OP_NOP then return false; endif;
  return key_of(a.id) = k;
end;

function cleared(e : entry_t) : entry_t;
var c : entry_t;
begin
  c := e;
  c.valid := false;
  undefine c.id;
  undefine c.page;
  return c;
end;

procedure defer(pg : page_t);
begin
  assert deferred_n < PAGES "deferred queue overflow";
  deferred[deferred_n].page := pg;
  for p : port_t do deferred[deferred_n].stamp[p] := accepted[p]; end;
  deferred_n := deferred_n + 1;
end;

function free_slot_exists() : boolean;
begin
  return exists c : store_t do !store[c].valid end;
end;

function first_free_slot() : store_t;
begin
  for c : store_t do
    if !store[c].valid then return c; endif;
  end;
  error "no free slot";
end;

function lookup_in_flight(p : port_t) : boolean;
begin
  return (s0.op = OP_LOOKUP & s0.port = p) | (s1.op = OP_LOOKUP & s1.port = p) |
         (s2.op = OP_LOOKUP & s2.port = p) | (scan.op = OP_LOOKUP & scan.port = p) |
         (exists r : 0..2 do r < replay_n & replay[r].op = OP_LOOKUP & replay[r].port = p end);
end;

-- ============================================================================
-- Issue turns
-- ============================================================================
-- A search lasts one cycle here, so a search in the scan register ends in
-- this cycle and hands its op to the write stage.
function replay_turn() : boolean;
begin
  return replay_n > 0 & (scan.op = OP_NOP | BROKEN = 2);
end;

function normal_turn() : boolean;
begin
  return replay_n = 0 & (scan.op = OP_NOP | BROKEN = 2);
end;

-- An op whose entry is forwarded never uses its RAM word.
function reads_ram(s : stage_t) : boolean;
begin
  return s.op != OP_NOP & !s.forward[1] & !s.forward[2] & !(s.forward[3] & BROKEN != 1);
end;

function read_meets_write() : boolean;
begin
  return reads_ram(s0) & w.op != OP_NOP & w.write &
         key_of(s0.id) = key_of(w.id) & mem[key_of(w.id)] != w.data;
end;

-- ============================================================================
-- Start
-- ============================================================================
startstate "reset and sweep done"
  for k : key_t do
    undefine mem[k]; mem[k].valid := false; mem[k].count := 0;
    undefine reference[k]; reference[k].valid := false; reference[k].count := 0;
  end;
  for c : store_t do undefine store[c]; store[c].valid := false; end;
  s0 := bubble(); s1 := bubble(); s2 := bubble();
  w := write_bubble();
  undefine h1; undefine h2;
  scan := scan_bubble();
  undefine replay; replay_n := 0;
  undefine deferred; deferred_n := 0;
  for pg : page_t do free_page[pg] := true; end;
  ih_state := IH_IDLE; undefine ih_id; undefine ih_page;
  for p : port_t do
    room[p] := true;
    accepted[p] := 0; done[p] := 0;
    waiting[p] := false; undefine wait_found[p]; undefine wait_id[p]; undefine wait_page[p];
    next_seq[p] := 0; next_result[p] := 0;
  end;
end;

-- ============================================================================
-- Environment
-- ============================================================================
ruleset i : id_t; pg : page_t do
  rule "input handler offers an insert"
    ih_state = IH_IDLE & free_page[pg]
  ==>
  begin
    free_page[pg] := false;
    ih_state := IH_OFFERED;
    ih_id := i;
    ih_page := pg;
  end;
end;

ruleset p : port_t do
  rule "lookup completes"
    waiting[p]
  ==>
  begin
    waiting[p] := false;
    undefine wait_found[p]; undefine wait_id[p]; undefine wait_page[p];
    done[p] := (done[p] + 1) % SMOD;
  end;
end;

rule "deferred page freed"
  deferred_n > 0 & forall p : port_t do released(p) end
==>
begin
  assert !free_page[deferred[0].page] "page freed twice";
  free_page[deferred[0].page] := true;
  for d : 0..PAGES-1 do
    if d + 1 < deferred_n then deferred[d] := deferred[d + 1]; endif;
  end;
  undefine deferred[deferred_n - 1];
  deferred_n := deferred_n - 1;
end;

-- ============================================================================
-- Results
-- ============================================================================
procedure result(port : port_t; seq : order_t);
begin
  assert seq = next_result[port] "result out of request order";
  next_result[port] := (next_result[port] + 1) % 2;
end;

procedure lookup_result(port : port_t; id : id_t; found : boolean; pg : page_t);
begin
  waiting[port] := true;
  wait_id[port] := id;
  wait_found[port] := found;
  if found then wait_page[port] := pg; else undefine wait_page[port]; endif;
end;

function forwarded(s : stage_t) : entry_t;
begin
  if s.forward[1] then return w.data; endif;
  if s.forward[2] then return h1; endif;
  if s.forward[3] & BROKEN != 1 then return h2; endif;
  return s.data;
end;

-- ============================================================================
-- Clock
-- ============================================================================
-- One firing is one core clock edge. The environment picks the op offered at
-- this edge and, for a read that meets the write of its own entry at this
-- edge, whether the block RAM returns the new word.
ruleset op : op_t; i : id_t; p : port_t; rdw_new : boolean do
  rule "clock edge"
    ((op = OP_NOP & i = 0 & p = 0) |
     (op = OP_INSERT & normal_turn() & ih_state = IH_OFFERED & i = ih_id & p = 0) |
     (op = OP_LOOKUP & normal_turn() & room[p] & !waiting[p] & !lookup_in_flight(p)) |
     (op = OP_CLEAR & normal_turn())) &
    (rdw_new -> read_meets_write())
  ==>
  var room_next : array [port_t] of boolean;
      base      : entry_t;
      e         : entry_t;
      read      : entry_t;
      issued    : stage_t;
      next_s0   : stage_t;
      next_s1   : stage_t;
      next_s2   : stage_t;
      next_w    : write_t;
      next_scan : scan_t;
      hit       : boolean;
      found     : boolean;
      start     : boolean;
      bounce    : boolean;
      freed     : boolean;
      pg        : page_t;
      slot      : store_t;
      k         : key_t;
  begin
    for q : port_t do room_next[q] := !pause_next(q); end;
    next_w := write_bubble();
    next_scan := scan_bubble();
    start := false;
    bounce := false;
    freed := false;

    -- search end
    if scan.op != OP_NOP then
      assert s2.op = OP_NOP "op in the modify stage during a search";
      e := scan.data;
      k := key_of(scan.id);
      found := scan.hit;
      undefine pg;
      for c : store_t do
        if store[c].valid & store[c].id = scan.id then
          if scan.op = OP_LOOKUP then
            if !found then found := true; pg := store[c].page; endif;
          else
            found := true;
            defer(store[c].page);
            undefine store[c];
            store[c].valid := false;
            e.count := e.count - 1;
            freed := true;
          endif;
        endif;
      end;
      if scan.op = OP_LOOKUP then lookup_result(scan.port, scan.id, found, pg); endif;
      result(scan.port, scan.seq);
      reference[k] := e;
      next_w.op := scan.op;
      next_w.id := scan.id;
      next_w.data := e;
      next_w.write := scan.op = OP_CLEAR;
      next_w.take := false;
      next_w.defer := scan.hit;
      if scan.hit then next_w.page := scan.page; endif;

    -- modify
    elsif s2.op != OP_NOP then
      base := forwarded(s2);
      k := key_of(s2.id);
      assert base = reference[k] "forwarded entry differs from the sequential reference";
      hit := base.valid & base.id = s2.id;
      e := base;
      next_w.op := s2.op;
      next_w.id := s2.id;
      next_w.write := s2.op != OP_LOOKUP;
      next_w.take := false;
      next_w.defer := false;

      switch s2.op
      case OP_INSERT:
        if !base.valid then
          e.valid := true; e.id := s2.id; e.page := ih_page;
          ih_state := IH_DONE;
        elsif base.count < CMAX & free_slot_exists() then
          e.count := e.count + 1;
          next_w.take := true;
          next_w.page := ih_page;
          ih_state := IH_DONE;
        else
          bounce := true;
          ih_state := IH_BLOCKED;
        endif;

      case OP_LOOKUP:
        if !hit & base.count > 0 then
          start := true;
        else
          lookup_result(s2.port, s2.id, hit, base.page);
          result(s2.port, s2.seq);
        endif;

      case OP_CLEAR:
        if base.count > 0 then
          start := true;
        else
          if hit then
            e := cleared(base);
            next_w.defer := true;
            next_w.page := base.page;
          endif;
          result(s2.port, s2.seq);
        endif;
      endswitch;

      if start then
        next_scan.op := s2.op;
        next_scan.id := s2.id;
        next_scan.port := s2.port;
        next_scan.seq := s2.seq;
        next_scan.hit := s2.op = OP_CLEAR & hit;
        if next_scan.hit then
          next_scan.data := cleared(base);
          next_scan.page := base.page;
        else
          next_scan.data := base;
        endif;
        next_w := write_bubble();
      else
        reference[k] := e;
        next_w.data := e;
      endif;
    endif;

    -- write stage
    if w.op != OP_NOP then
      if w.defer then defer(w.page); endif;
      if w.take then
        slot := first_free_slot();
        store[slot].valid := true;
        store[slot].id := w.id;
        store[slot].page := w.page;
      endif;
      if w.op = OP_INSERT & ih_state = IH_DONE then
        ih_state := IH_IDLE;
        undefine ih_id;
        undefine ih_page;
      endif;
    endif;

    -- Any free or push lets a refused insert be offered again.
    if ih_state = IH_BLOCKED & !bounce & (freed | (w.op != OP_NOP & w.defer)) then
      ih_state := IH_OFFERED;
    endif;

    -- EBR read, address stage to EBR stage
    next_s2 := s1;
    next_s1 := s0;
    if reads_ram(s0) then
      if rdw_new then read := w.data; else read := mem[key_of(s0.id)]; endif;
      next_s1.data := read;
    endif;

    -- write back
    if w.op != OP_NOP & w.write then mem[key_of(w.id)] := w.data; endif;
    h2 := h1;
    if w.op != OP_NOP then h1 := w.data; else undefine h1; endif;

    -- issue
    issued := bubble();
    if replay_turn() then
      issued := replay[0];
      for r : 0..1 do
        if r + 1 < replay_n then replay[r] := replay[r + 1]; endif;
      end;
      undefine replay[replay_n - 1];
      replay_n := replay_n - 1;
    elsif op != OP_NOP then
      issued.op := op;
      issued.id := i;
      issued.port := p;
      if op = OP_INSERT then
        ih_state := IH_INFLIGHT;
      else
        issued.seq := next_seq[p];
        next_seq[p] := (next_seq[p] + 1) % 2;
        if op = OP_LOOKUP then accepted[p] := (accepted[p] + 1) % SMOD; endif;
      endif;
    endif;
    if issued.op != OP_NOP then
      k := key_of(issued.id);
      issued.forward[1] := same_key(s0, k) & BROKEN != 3;
      issued.forward[2] := same_key(s1, k);
      issued.forward[3] := same_key(s2, k);
      undefine issued.data;
    endif;

    -- The three ops behind a search are cancelled and issued again after it
    -- in their order, with fresh key compares.
    if start then
      assert replay_n = 0 "search starts while ops wait to be issued again";
      if s1.op != OP_NOP then
        replay[replay_n] := s1;
        replay_n := replay_n + 1;
      endif;
      if s0.op != OP_NOP then
        replay[replay_n] := s0;
        replay_n := replay_n + 1;
      endif;
      if issued.op != OP_NOP & BROKEN != 4 then
        replay[replay_n] := issued;
        replay_n := replay_n + 1;
      endif;
      for r : 0..2 do
        if r < replay_n then
          undefine replay[r].forward;
          undefine replay[r].data;
        endif;
      end;
      issued := bubble();
      next_s1 := bubble();
      next_s2 := bubble();
    endif;

    s0 := issued;
    s1 := next_s1;
    s2 := next_s2;
    w := next_w;
    scan := next_scan;
    room := room_next;

    -- drop history words that no op in flight will forward
    if !(s2.op != OP_NOP & !s2.forward[1] & s2.forward[3] & !s2.forward[2] & BROKEN != 1) then
      undefine h2;
    endif;
    if !((s2.op != OP_NOP & !s2.forward[1] & s2.forward[2]) |
         (s1.op != OP_NOP & !s1.forward[1] & !s1.forward[2] & s1.forward[3] & BROKEN != 1)) then
      undefine h1;
    endif;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================
function holders(pg : page_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  if free_page[pg] then n := n + 1; endif;
  if (ih_state = IH_OFFERED | ih_state = IH_INFLIGHT | ih_state = IH_BLOCKED) & ih_page = pg then
    n := n + 1;
  endif;
  for k : key_t do
    if reference[k].valid & reference[k].page = pg then n := n + 1; endif;
  end;
  for c : store_t do
    if store[c].valid & store[c].page = pg then n := n + 1; endif;
  end;
  if w.op != OP_NOP & (w.take | w.defer) & w.page = pg then n := n + 1; endif;
  for d : 0..PAGES-1 do
    if d < deferred_n & deferred[d].page = pg then n := n + 1; endif;
  end;
  return n;
end;

invariant "every page has exactly one holder"
  forall pg : page_t do holders(pg) = 1 end;

invariant "a found lookup keeps its page until it completes"
  forall p : port_t do
    (waiting[p] & wait_found[p]) ->
      ((exists k : key_t do reference[k].valid & reference[k].page = wait_page[p] & reference[k].id = wait_id[p] end) |
       (exists c : store_t do store[c].valid & store[c].page = wait_page[p] & store[c].id = wait_id[p] end) |
       (w.op != OP_NOP & (w.take | w.defer) & w.page = wait_page[p]) |
       (exists d : 0..PAGES-1 do d < deferred_n & deferred[d].page = wait_page[p] end))
  end;

invariant "an idle port holds no deferred page"
  forall p : port_t do (!waiting[p] & !lookup_in_flight(p) & deferred_n > 0) -> released(p) end;

invariant "written entries match the reference when the pipeline is empty"
  (s0.op = OP_NOP & s1.op = OP_NOP & s2.op = OP_NOP & w.op = OP_NOP & scan.op = OP_NOP & replay_n = 0) ->
    forall k : key_t do mem[k] = reference[k] end;

function store_count(k : key_t) : 0..STORE+1;
var n : 0..STORE+1;
begin
  n := 0;
  for c : store_t do
    if store[c].valid & key_of(store[c].id) = k then n := n + 1; endif;
  end;
  if w.op != OP_NOP & w.take & key_of(w.id) = k then n := n + 1; endif;
  return n;
end;

invariant "collision counts match the store"
  forall k : key_t do reference[k].count = store_count(k) end;

liveness "pipeline can drain"
  s0.op = OP_NOP & s1.op = OP_NOP & s2.op = OP_NOP & w.op = OP_NOP & scan.op = OP_NOP &
  replay_n = 0 & ih_state = IH_IDLE & deferred_n = 0 &
  forall p : port_t do !waiting[p] end;
