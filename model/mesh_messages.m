-- Mesh messages of mesh_bridge for one line, with the home and one other cache.

const
  -- false sends CompAck as soon as the ReadUnique completion is in, before
  -- the merge (the window of review finding R4)
  COMPACK_AFTER_MERGE : true;

  -- false leaves out the owner and read checks, so that a run without the
  -- CompAck rule goes on to the merge that loses data
  CHECK_OWNER_AND_READS : true;

  AGENT_REQUESTS : 2;
  BRIDGE_INBOX : 5;
  HOME_INBOX : 5;
  CACHE_INBOX : 3;

  CACHE_VALUE : 3;          -- data written by the other cache

type
  -- 0 before any write, 1 and 2 the bridge's writes, 3 the other cache's
  value_t : 0..3;
  half_t : 0..1;

  -- lo is bytes 0 to 31 (data ID 0) and hi bytes 32 to 63 (data ID 1). A
  -- partial write changes lo only.
  line_t : record
    lo : value_t;
    hi : value_t;
  end;

  agent_t : enum { BRIDGE, CACHE };
  kind_t : enum { READ, FULL_WRITE, PARTIAL_WRITE };
  state_t : enum { I, SC, UD };

  op_t : enum {
    READ_ONCE, READ_UNIQUE, WRITE_UNIQUE_FULL, WRITE_BACK_FULL, READ_SHARED,
    SNP_SHARED, SNP_UNIQUE,
    SNP_RESP, COMP_ACK, COMP, COMP_DBID_RESP,
    COMP_DATA, SNP_RESP_DATA, NON_COPY_BACK_WR_DATA, COPY_BACK_WR_DATA
  };

  -- Bridge flits carry one half, and the other cache's messages the line.
  msg_t : record
    op : op_t;
    src : agent_t;          -- to the home only
    half : half_t;
    data : value_t;
    line : line_t;
    state : state_t;        -- CopyBackWrData: UD or I; CompData to the cache: SC or UD
  end;

  bridge_slot_t : scalarset(BRIDGE_INBOX);
  home_slot_t : scalarset(HOME_INBOX);
  cache_slot_t : scalarset(CACHE_INBOX);

  request_index_t : 0..AGENT_REQUESTS-1;
  request_count_t : 0..AGENT_REQUESTS;

  request_status_t : enum { WAITING, ACTIVE, DONE };

  agent_request_t : record
    kind : kind_t;
    status : request_status_t;
    agent_done : boolean;   -- B or R given to the agent
  end;

  bridge_phase_t : enum {
    RO_WAIT,                -- ReadOnce sent
    WUF_WAIT,               -- WriteUniqueFull sent
    RU_WAIT,                -- ReadUnique sent, completion parts arriving
    MERGE_WAIT,             -- completion in, waiting for the write buffer read port
    MERGED,                 -- merged line written, CompAck not yet sent
    OWNED,                  -- CompAck sent, WriteBackFull not yet sent
    WBF_WAIT                -- WriteBackFull sent
  };

  bridge_t : record
    busy : boolean;
    index : request_index_t;
    phase : bridge_phase_t;
    got_comp : boolean;
    got_half : array [half_t] of boolean;
    line : line_t;
    snooped : boolean;
  end;

  home_phase_t : enum { H_IDLE, H_SNOOP_CACHE, H_SNOOP_BRIDGE, H_ACK_WAIT, H_DATA_WAIT };

  home_t : record
    phase : home_phase_t;
    src : agent_t;
    op : op_t;
    got_half : array [half_t] of boolean;
    buffer : line_t;
    buffer_state : state_t;
  end;

  cache_t : record
    state : state_t;
    line : line_t;
    pending : boolean;
  end;

var
  to_bridge : array [bridge_slot_t] of msg_t;
  to_home : array [home_slot_t] of msg_t;
  to_cache : array [cache_slot_t] of msg_t;

  agent_request : array [request_index_t] of agent_request_t;
  agent_count : request_count_t;

  bridge : bridge_t;
  home : home_t;
  memory : line_t;
  directory : state_t;      -- home's view of the other cache; a shared copy may be gone
  cache : cache_t;

  last_write : line_t;      -- data of the last completed write (check only)

-- MESSAGES

procedure send_bridge(m : msg_t);
begin
  for s : bridge_slot_t do
    if isundefined(to_bridge[s].op) then
      to_bridge[s] := m;
      return;
    end;
  end;
  error "bridge inbox overflow";
end;

procedure send_home(m : msg_t);
begin
  for s : home_slot_t do
    if isundefined(to_home[s].op) then
      to_home[s] := m;
      return;
    end;
  end;
  error "home inbox overflow";
end;

procedure send_cache(m : msg_t);
begin
  for s : cache_slot_t do
    if isundefined(to_cache[s].op) then
      to_cache[s] := m;
      return;
    end;
  end;
  error "cache inbox overflow";
end;

procedure bridge_to_home(op : op_t);
var m : msg_t;
begin
  undefine m;
  m.op := op;
  m.src := BRIDGE;
  send_home(m);
end;

procedure bridge_flits_to_home(op : op_t; l : line_t; state : state_t);
var m : msg_t;
begin
  for h : half_t do
    undefine m;
    m.op := op;
    m.src := BRIDGE;
    m.half := h;
    if h = 0 then m.data := l.lo; else m.data := l.hi; end;
    if op = COPY_BACK_WR_DATA then m.state := state; end;
    send_home(m);
  end;
end;

procedure home_to_bridge(op : op_t);
var m : msg_t;
begin
  undefine m;
  m.op := op;
  send_bridge(m);
end;

procedure cache_to_home(op : op_t);
var m : msg_t;
begin
  undefine m;
  m.op := op;
  m.src := CACHE;
  send_home(m);
end;

function write_value(k : request_index_t) : value_t;
begin
  return k + 1;
end;

-- BRIDGE STATE

function bridge_owns() : boolean;
begin
  return bridge.busy
       & agent_request[bridge.index].kind = PARTIAL_WRITE
       & (bridge.phase = MERGE_WAIT | bridge.phase = MERGED
          | bridge.phase = OWNED | bridge.phase = WBF_WAIT)
       & !bridge.snooped;
end;

-- B and R keep request order, as both requests carry one AXI ID.
procedure agent_response(k : request_index_t);
begin
  for j : request_index_t do
    if j < k & (agent_request[j].kind = READ) = (agent_request[k].kind = READ) then
      assert "same-ID responses out of order" agent_request[j].agent_done;
    end;
  end;
  agent_request[k].agent_done := true;
end;

procedure bridge_retire();
begin
  agent_request[bridge.index].status := DONE;
  undefine bridge;
  bridge.busy := false;
end;

procedure completion_in();
begin
  if bridge.got_comp & bridge.got_half[0] & bridge.got_half[1] then
    bridge.phase := MERGE_WAIT;
    if !COMPACK_AFTER_MERGE then
      bridge_to_home(COMP_ACK);
      agent_response(bridge.index);
    end;
  end;
end;

-- HOME SERVICE

procedure home_reply();
var m : msg_t;
begin
  undefine home.got_half;
  undefine home.buffer;
  undefine home.buffer_state;

  if home.src = BRIDGE then
    switch home.op
    case READ_ONCE, READ_UNIQUE:
      assert "read served from memory without the last write"
        !CHECK_OWNER_AND_READS | memory = last_write;
      for h : half_t do
        undefine m;
        m.op := COMP_DATA;
        m.half := h;
        if h = 0 then m.data := memory.lo; else m.data := memory.hi; end;
        send_bridge(m);
      end;
      if home.op = READ_UNIQUE then
        home_to_bridge(COMP);
        home.phase := H_ACK_WAIT;
      else
        undefine home;
        home.phase := H_IDLE;
      end;
    case WRITE_UNIQUE_FULL, WRITE_BACK_FULL:
      home_to_bridge(COMP_DBID_RESP);
      home.phase := H_DATA_WAIT;
      home.got_half[0] := false;
      home.got_half[1] := false;
    end;
  else
    assert "read served from memory without the last write"
        !CHECK_OWNER_AND_READS | memory = last_write;
    undefine m;
    m.op := COMP_DATA;
    m.line := memory;
    if home.op = READ_SHARED then m.state := SC; else m.state := UD; end;
    send_cache(m);
    directory := m.state;
    home.phase := H_ACK_WAIT;
  end;
end;

-- Requests of the bridge snoop the other cache when the directory shows a
-- copy. Requests of the other cache always snoop the bridge, so that a snoop
-- can reach the bridge in any of its states.
procedure home_start(src : agent_t; op : op_t);
var m : msg_t;
begin
  home.src := src;
  home.op := op;
  if src = BRIDGE & op != WRITE_BACK_FULL
     & (directory = UD | (directory = SC & op != READ_ONCE)) then
    undefine m;
    if op = READ_ONCE then m.op := SNP_SHARED; else m.op := SNP_UNIQUE; end;
    send_cache(m);
    home.phase := H_SNOOP_CACHE;
  elsif src = CACHE then
    if op = READ_SHARED then home_to_bridge(SNP_SHARED); else home_to_bridge(SNP_UNIQUE); end;
    home.phase := H_SNOOP_BRIDGE;
    home.got_half[0] := false;
    home.got_half[1] := false;
  else
    home_reply();
  end;
end;

-- RESET

startstate "reset"
begin
  undefine to_bridge;
  undefine to_home;
  undefine to_cache;
  undefine agent_request;
  agent_count := 0;
  undefine bridge;
  bridge.busy := false;
  undefine home;
  home.phase := H_IDLE;
  memory.lo := 0;
  memory.hi := 0;
  directory := I;
  undefine cache;
  cache.state := I;
  cache.pending := false;
  last_write := memory;
end;

-- AGENT

ruleset kind : kind_t do
rule "agent request"
  agent_count < AGENT_REQUESTS
==>
begin
  if bridge.busy then cover "request arrives behind an outstanding one" true; end;
  agent_request[agent_count].kind := kind;
  agent_request[agent_count].status := WAITING;
  agent_request[agent_count].agent_done := false;
  agent_count := agent_count + 1;
end;
end;

-- BRIDGE

-- The tracker holds a request while an older one of the line is outstanding.
ruleset k : request_index_t do
rule "bridge issues"
  !bridge.busy & k < agent_count & agent_request[k].status = WAITING
  & (forall j : request_index_t do j < k -> agent_request[j].status != WAITING end)
==>
begin
  for j : request_index_t do
    if j < k then
      assert "requests leave out of arrival order" agent_request[j].status = DONE;
    end;
  end;
  if k > 0 then
    if agent_request[k].kind != READ & agent_request[k - 1].kind != READ then
      cover "two writes to the line" true;
    end;
    if agent_request[k].kind = READ & agent_request[k - 1].kind = PARTIAL_WRITE then
      cover "read behind a partial write" true;
    end;
  end;
  agent_request[k].status := ACTIVE;
  undefine bridge;
  bridge.busy := true;
  bridge.index := k;
  switch agent_request[k].kind
  case READ:
    bridge.phase := RO_WAIT;
    bridge.got_half[0] := false;
    bridge.got_half[1] := false;
    bridge_to_home(READ_ONCE);
  case FULL_WRITE:
    bridge.phase := WUF_WAIT;
    bridge_to_home(WRITE_UNIQUE_FULL);
  case PARTIAL_WRITE:
    bridge.phase := RU_WAIT;
    bridge.got_comp := false;
    bridge.got_half[0] := false;
    bridge.got_half[1] := false;
    bridge.snooped := false;
    bridge_to_home(READ_UNIQUE);
  end;
end;
end;

rule "bridge merges"
  bridge.busy & bridge.phase = MERGE_WAIT
==>
begin
  bridge.line.lo := write_value(bridge.index);
  last_write.lo := write_value(bridge.index);
  assert "partial write merged into stale data" bridge.line = last_write;
  if COMPACK_AFTER_MERGE then
    bridge.phase := MERGED;
  else
    bridge.phase := OWNED;
  end;
end;

rule "bridge sends CompAck"
  bridge.busy & bridge.phase = MERGED
==>
begin
  bridge_to_home(COMP_ACK);
  agent_response(bridge.index);
  bridge.phase := OWNED;
end;

rule "bridge sends WriteBackFull"
  bridge.busy & bridge.phase = OWNED
==>
begin
  bridge_to_home(WRITE_BACK_FULL);
  bridge.phase := WBF_WAIT;
end;

ruleset s : bridge_slot_t do
rule "bridge receives"
  !isundefined(to_bridge[s].op)
==>
var
  m : msg_t;
  l : line_t;
begin
  m := to_bridge[s];
  undefine to_bridge[s];

  switch m.op
  case SNP_SHARED, SNP_UNIQUE:
    if COMPACK_AFTER_MERGE & bridge.busy then
      assert "snoop between the ReadUnique completion and CompAck"
        !(bridge.phase = RU_WAIT & (bridge.got_comp | bridge.got_half[0] | bridge.got_half[1]))
        & bridge.phase != MERGE_WAIT & bridge.phase != MERGED;
    end;
    if bridge_owns() & (bridge.phase = OWNED | bridge.phase = WBF_WAIT) then
      cover "snoop answered with the merged line" true;
      bridge_flits_to_home(SNP_RESP_DATA, bridge.line, I);
      bridge.snooped := true;
    else
      if bridge.busy then
        if bridge.phase = RU_WAIT then
          cover "snoop while the ReadUnique waits at the home" true;
        end;
        if bridge.phase = WBF_WAIT then
          cover "second snoop after the line was given up" true;
        end;
      else
        cover "snoop with no request outstanding" true;
      end;
      bridge_to_home(SNP_RESP);
    end;

  case COMP_DATA:
    if !bridge.busy then error "CompData with no request"; end;
    if bridge.phase != RO_WAIT & bridge.phase != RU_WAIT then
      error "CompData not expected";
    end;
    if bridge.got_half[m.half] then error "CompData half twice"; end;
    bridge.got_half[m.half] := true;
    if m.half = 0 then bridge.line.lo := m.data; else bridge.line.hi := m.data; end;
    if bridge.phase = RO_WAIT then
      if bridge.got_half[0] & bridge.got_half[1] then
        agent_response(bridge.index);
        bridge_retire();
      end;
    else
      completion_in();
    end;

  case COMP:
    if !bridge.busy then error "Comp with no request"; end;
    if bridge.phase != RU_WAIT | bridge.got_comp then error "Comp not expected"; end;
    bridge.got_comp := true;
    completion_in();

  case COMP_DBID_RESP:
    if !bridge.busy then error "CompDBIDResp with no request"; end;
    if bridge.phase = WUF_WAIT then
      agent_response(bridge.index);
      l.lo := write_value(bridge.index);
      l.hi := write_value(bridge.index);
      bridge_flits_to_home(NON_COPY_BACK_WR_DATA, l, I);
      bridge_retire();
    elsif bridge.phase = WBF_WAIT then
      if bridge.snooped then
        cover "CopyBackWrData with state I" true;
        bridge_flits_to_home(COPY_BACK_WR_DATA, bridge.line, I);
      else
        bridge_flits_to_home(COPY_BACK_WR_DATA, bridge.line, UD);
      end;
      bridge_retire();
    else
      error "CompDBIDResp not expected";
    end;

  else
    error "message not expected at the bridge";
  end;
end;
end;

-- HOME

ruleset s : home_slot_t do
rule "home takes request"
  home.phase = H_IDLE & !isundefined(to_home[s].op)
  & (to_home[s].op = READ_ONCE | to_home[s].op = READ_UNIQUE
     | to_home[s].op = WRITE_UNIQUE_FULL | to_home[s].op = WRITE_BACK_FULL
     | to_home[s].op = READ_SHARED)
==>
var m : msg_t;
begin
  m := to_home[s];
  undefine to_home[s];
  if m.src = CACHE & directory = I & last_write.lo != 0 & last_write.lo != CACHE_VALUE then
    cover "other cache reads after a bridge write" true;
  end;
  home_start(m.src, m.op);
end;

rule "home receives response"
  !isundefined(to_home[s].op)
  & to_home[s].op != READ_ONCE & to_home[s].op != READ_UNIQUE
  & to_home[s].op != WRITE_UNIQUE_FULL & to_home[s].op != WRITE_BACK_FULL
  & to_home[s].op != READ_SHARED
==>
var m : msg_t;
begin
  m := to_home[s];
  undefine to_home[s];

  switch m.op
  case SNP_RESP:
    if m.src = CACHE & home.phase = H_SNOOP_CACHE then
      if home.op = READ_ONCE then directory := SC; else directory := I; end;
      home_reply();
    elsif m.src = BRIDGE & home.phase = H_SNOOP_BRIDGE & !home.got_half[0] & !home.got_half[1] then
      home_reply();
    else
      error "SnpResp not expected";
    end;

  case SNP_RESP_DATA:
    if m.src = CACHE & home.phase = H_SNOOP_CACHE then
      memory := m.line;
      if home.op = READ_ONCE then directory := SC; else directory := I; end;
      home_reply();
    elsif m.src = BRIDGE & home.phase = H_SNOOP_BRIDGE then
      if home.got_half[m.half] then error "SnpRespData half twice"; end;
      home.got_half[m.half] := true;
      if m.half = 0 then home.buffer.lo := m.data; else home.buffer.hi := m.data; end;
      if home.got_half[0] & home.got_half[1] then
        memory := home.buffer;
        home_reply();
      end;
    else
      error "SnpRespData not expected";
    end;

  case COMP_ACK:
    if home.phase != H_ACK_WAIT | home.src != m.src then error "CompAck not expected"; end;
    undefine home;
    home.phase := H_IDLE;

  case NON_COPY_BACK_WR_DATA, COPY_BACK_WR_DATA:
    if m.src != BRIDGE | home.phase != H_DATA_WAIT then error "write data not expected"; end;
    if (m.op = NON_COPY_BACK_WR_DATA) != (home.op = WRITE_UNIQUE_FULL) then
      error "write data of the wrong kind";
    end;
    if home.got_half[m.half] then error "write data half twice"; end;
    home.got_half[m.half] := true;
    if m.half = 0 then home.buffer.lo := m.data; else home.buffer.hi := m.data; end;
    if m.op = COPY_BACK_WR_DATA then
      if isundefined(home.buffer_state) then
        home.buffer_state := m.state;
      elsif home.buffer_state != m.state then
        error "CopyBackWrData halves disagree on state";
      end;
    end;
    if home.got_half[0] & home.got_half[1] then
      if m.op = NON_COPY_BACK_WR_DATA then
        memory := home.buffer;
        last_write := home.buffer;
      elsif home.buffer_state = UD then
        memory := home.buffer;
      end;
      undefine home;
      home.phase := H_IDLE;
    end;

  else
    error "message not expected at the home";
  end;
end;
end;

-- OTHER CACHE

rule "cache reads shared"
  cache.state = I & !cache.pending
==>
begin
  cache_to_home(READ_SHARED);
  cache.pending := true;
end;

rule "cache reads unique"
  cache.state != UD & !cache.pending
==>
begin
  cache_to_home(READ_UNIQUE);
  cache.pending := true;
end;

rule "cache drops shared copy"
  cache.state = SC & !cache.pending
==>
begin
  cache.state := I;
  undefine cache.line;
end;

rule "cache writes"
  cache.state = UD & (cache.line.lo != CACHE_VALUE | cache.line.hi != CACHE_VALUE)
==>
begin
  cache.line.lo := CACHE_VALUE;
  cache.line.hi := CACHE_VALUE;
  last_write := cache.line;
end;

ruleset s : cache_slot_t do
rule "cache receives"
  !isundefined(to_cache[s].op)
==>
var
  m : msg_t;
  r : msg_t;
begin
  m := to_cache[s];
  undefine to_cache[s];
  undefine r;
  r.src := CACHE;

  switch m.op
  case SNP_SHARED, SNP_UNIQUE:
    if cache.state = UD then
      r.op := SNP_RESP_DATA;
      r.line := cache.line;
    else
      r.op := SNP_RESP;
    end;
    send_home(r);
    if m.op = SNP_SHARED & cache.state != I then
      cache.state := SC;
    else
      cache.state := I;
      undefine cache.line;
    end;

  case COMP_DATA:
    if !cache.pending then error "CompData not expected at the cache"; end;
    assert "cache read missed the last write" !CHECK_OWNER_AND_READS | m.line = last_write;
    cache.state := m.state;
    cache.line := m.line;
    cache.pending := false;
    r.op := COMP_ACK;
    send_home(r);

  else
    error "message not expected at the cache";
  end;
end;
end;

-- CHECKS

invariant "single owner"
  CHECK_OWNER_AND_READS -> !(bridge_owns() & cache.state = UD);

invariant "cache copy holds the last write"
  (CHECK_OWNER_AND_READS & cache.state != I) -> cache.line = last_write;

invariant "merged line holds the last write"
  (CHECK_OWNER_AND_READS & bridge_owns() & bridge.phase != MERGE_WAIT)
  -> bridge.line = last_write;

invariant "memory holds the last write when idle"
  (home.phase = H_IDLE & !bridge.busy & cache.state != UD
   & (forall s : bridge_slot_t do isundefined(to_bridge[s].op) end)
   & (forall s : home_slot_t do isundefined(to_home[s].op) end)
   & (forall s : cache_slot_t do isundefined(to_cache[s].op) end))
  -> memory = last_write;

liveness "agent requests complete"
  agent_count < AGENT_REQUESTS
  | (forall k : request_index_t do agent_request[k].status = DONE end);

liveness "cache request completes"
  !cache.pending;
