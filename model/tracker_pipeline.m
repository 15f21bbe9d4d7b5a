-- Hazard tracker pipeline of mesh_bridge, one rule firing per clk cycle.

const
  -- Rule removed to show what it prevents, 0 for none
  --   1 valid bits copied in L0 instead of read in L1 with the same cycle's retire
  --   2 no retire compare in L1, L2 and at the queue write
  --   3 a new request to a line with a parked entry still takes a lookup
  --   4 new requests ahead of the woken replay at the arbiter
  --   5 a replay may pass an older queue entry of its own line
  --   6 the line match for rule 3 sees the queue but not a park in L2
  --   7 new requests wait only while the queue is full, with no entries kept
  --     for the requests in L1 and L2
  --   8 as 2 for a park on a full set only, the line compare kept
  --   9 no age limit for new requests, so snoops and replays may hold a new
  --     request back
  --  10 no age limit for the replay candidate, so snoops may hold every
  --     replay back
  RULE_OFF : 0;

  -- false restricts the agent to writes, so that a counterexample shows
  -- same-ID writes to one line
  READS : true;

  BANKS : 2;
  WAYS : 2;
  LINES : 4;
  BANK1_LINE : 3;           -- lines 0 to 2 in bank 0, line 3 in bank 1
  DEPTH : 3;                -- replay queue entries
  -- While both streams are active, each may hold at most DEPTH - STREAM_RESERVE
  -- entries. The RTL reserves 2 of at least 8, and the model 1 of 3, so that
  -- each stream keeps an entry at a depth of 2.
  STREAM_RESERVE : 1;
  REQUESTS : 4;             -- agent line requests in one run
  RETIRES : 2;              -- per cycle, one from DAT receive and one from DAT transmit

  -- A new request or the replay candidate that has waited AGE_LIMIT cycles
  -- goes ahead of snoops, and an aged replay goes ahead of an aged new
  -- request. The replay candidate is granted after at most REPLAY_WAIT_LIMIT
  -- cycles. With room in the queue, a read, which may wait for one aged
  -- replay first, is granted after at most READ_WAIT_LIMIT cycles, and a
  -- write, which may also wait for one aged read, after at most
  -- WRITE_WAIT_LIMIT. In the RTL a write can wait one cycle more, when
  -- snoops take its bank and the bank of the replay and the read by turns,
  -- and here snoops go to bank 0 only. The RTL waits 16 cycles. The model
  -- ages a request after 4, which keeps each run under five minutes.
  AGE_LIMIT : 4;
  REPLAY_WAIT_LIMIT : AGE_LIMIT + 1;
  READ_WAIT_LIMIT : AGE_LIMIT + 3;
  WRITE_WAIT_LIMIT : AGE_LIMIT + 5;

  ENTRIES : BANKS * WAYS;
  RETIRE_SETS : 1 << ENTRIES;
  NO_LINE : LINES;
  NO_SLOT : DEPTH;

  -- Line 3 is alone in bank 1 and collides with nothing, so snoops go to
  -- bank 0 only.
  SNOOP_BANK : 0;

type
  bank_t : 0..BANKS-1;
  way_t : 0..WAYS-1;
  line_t : 0..LINES-1;
  req_t : 0..REQUESTS-1;
  count_t : 0..REQUESTS;
  slot_t : 0..DEPTH-1;
  fill_t : 0..DEPTH;
  retire_t : 0..RETIRE_SETS-1;
  wait_t : 0..WRITE_WAIT_LIMIT+1;

  tag_array_t : array [bank_t] of array [way_t] of line_t;
  valid_array_t : array [bank_t] of array [way_t] of boolean;
  holder_array_t : array [bank_t] of array [way_t] of req_t;

  status_t : enum { IDLE, INPUT, LOOKUP, PARKED, ISSUED, RETIRED };

  request_t : record
    status : status_t;
    line : line_t;
    write : boolean;
    ahead : count_t;        -- accepted, unissued requests of the line in front (check only)
  end;

  l1_t : record
    full : boolean;
    req : req_t;
    valid_copy : array [way_t] of boolean;    -- RULE_OFF = 1 only
  end;

  l2_t : record
    full : boolean;
    req : req_t;
    park : boolean;
    on_set : boolean;
    woken : boolean;
  end;

  queue_entry_t : record
    req : req_t;
    woken : boolean;
    in_flight : boolean;    -- replay between L0 and L2, keeps its place
    on_set : boolean;       -- parked on a full set, woken by any retire in the set
  end;

  grant_t : record
    taken : array [bank_t] of boolean;
    snoop : boolean;
    candidate : 0..DEPTH;   -- queue slot of the replay candidate, NO_SLOT for none
    replay : 0..DEPTH;      -- queue slot granted, NO_SLOT for none
    read_lookup : boolean;
    read_park : boolean;
    write_lookup : boolean;
    write_park : boolean;
    room : boolean;         -- the queue has room for one new request
    read_share : boolean;   -- the read stream is within its share
    write_share : boolean;
    read_room : boolean;    -- room for the read, after the write if it went first
    write_room : boolean;   -- room for the write, after the read if it went first
  end;

var
  request : array [req_t] of request_t;
  arrived : count_t;

  read_in : req_t;          -- undefined when empty
  write_in : req_t;
  snoop_in : boolean;

  read_wait : wait_t;       -- cycles without a grant, undefined when empty
  write_wait : wait_t;
  read_held : boolean;      -- found no room in the queue in one of them
  write_held : boolean;
  aged_read : boolean;      -- registered age flags, at most one set
  aged_write : boolean;
  write_first : boolean;    -- the write is the favoured new request in this cycle
  replay_wait : wait_t;     -- cycles that the replay candidate waited,
                            -- undefined for none or none yet
  held_replay : req_t;      -- the aged replay candidate, undefined for none
  replay_yields : boolean;  -- the next replay in the read's bank leaves it to the read

  issued_last : array [bank_t] of boolean;
  l1 : array [bank_t] of l1_t;
  l2 : array [bank_t] of l2_t;

  valid : valid_array_t;
  tag : tag_array_t;
  holder : holder_array_t;

  queue : array [slot_t] of queue_entry_t;
  queue_fill : fill_t;

  -- Functions of the registers above, kept so that rule guards stay cheap
  grant : grant_t;          -- this cycle's arbiter decision
  retire_ok : array [retire_t] of boolean;   -- sets of issued entries that may retire

-- LINES, RETIRES AND QUEUE SEARCH

function bank_of(l : line_t) : bank_t;
begin
  if l < BANK1_LINE then return 0; else return 1; end;
end;

function retiring(set : retire_t; b : bank_t; w : way_t) : boolean;
begin
  return ((set >> (b * WAYS + w)) & 1) = 1;
end;

-- Tags are those of the start of the cycle, before an allocation into a
-- retiring way overwrites one.
function retire_wakes(set : retire_t; old_tag : tag_array_t;
                      l : line_t; on_set : boolean) : boolean;
begin
  for w : way_t do
    if retiring(set, bank_of(l), w) then
      if on_set | old_tag[bank_of(l)][w] = l then return true; end;
    end;
  end;
  return false;
end;

-- Rule 2, the retire compare between L1 and the queue write
function compare_on_the_way(on_set : boolean) : boolean;
begin
  return RULE_OFF != 2 & !(RULE_OFF = 8 & on_set);
end;

function bits_set(set : retire_t) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : 0..ENTRIES-1 do
    if ((set >> e) & 1) = 1 then n := n + 1; end;
  end;
  return n;
end;

function queue_has_line(l : line_t) : boolean;
begin
  for s : slot_t do
    if s < queue_fill then
      if request[queue[s].req].line = l then return true; end;
    end;
  end;
  return false;
end;

function l2_fresh_park_has_line(l : line_t) : boolean;
begin
  for b : bank_t do
    if l2[b].full then
      if l2[b].park & request[l2[b].req].status = LOOKUP & request[l2[b].req].line = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_entry_of_line(s : slot_t) : boolean;
begin
  for o : slot_t do
    if o < s then
      if request[queue[o].req].line = request[queue[s].req].line then return true; end;
    end;
  end;
  return false;
end;

-- New requests in L1, which may park, and the parks of new requests in L2
function fresh_in_pipe() : 0..2 * BANKS;
var n : 0..2 * BANKS;
begin
  n := 0;
  for b : bank_t do
    if l1[b].full then
      if request[l1[b].req].status = LOOKUP then n := n + 1; end;
    end;
    if l2[b].full then
      if l2[b].park & request[l2[b].req].status = LOOKUP then n := n + 1; end;
    end;
  end;
  return n;
end;

-- Entries of one stream with its new requests in L1 and L2, counted as the
-- RTL counts a stream's share, with every new request in L2 as a park
function stream_held(w : boolean) : 0..DEPTH + 2 * BANKS;
var n : 0..DEPTH + 2 * BANKS;
begin
  n := 0;
  for s : slot_t do
    if s < queue_fill then
      if request[queue[s].req].write = w then n := n + 1; end;
    end;
  end;
  for b : bank_t do
    if l1[b].full then
      if request[l1[b].req].status = LOOKUP & request[l1[b].req].write = w then n := n + 1; end;
    end;
    if l2[b].full then
      if request[l2[b].req].status = LOOKUP & request[l2[b].req].write = w then n := n + 1; end;
    end;
  end;
  return n;
end;

function queue_slot(r : req_t) : slot_t;
begin
  for s : slot_t do
    if s < queue_fill then
      if queue[s].req = r then return s; end;
    end;
  end;
  error "request not in the replay queue";
end;

-- L0 ARBITER
-- Works on this cycle's registers only, so its result is kept in grant for
-- the rule guard.

function arbitrate() : grant_t;
var
  g : grant_t;
  l : line_t;
  reserved : 0..DEPTH + 2 * BANKS + 2;
  aged_bank : bank_t;
  shares : boolean;
begin
  for b : bank_t do g.taken[b] := false; end;
  g.snoop := false;
  g.replay := NO_SLOT;
  g.read_lookup := false;
  g.read_park := false;
  g.write_lookup := false;
  g.write_park := false;
  g.write_room := false;

  -- An aged request keeps snoops off its own bank. An aged new request also
  -- keeps replays off every bank.
  undefine aged_bank;
  if aged_read then aged_bank := bank_of(request[read_in].line); end;
  if aged_write then aged_bank := bank_of(request[write_in].line); end;
  if !isundefined(held_replay) then aged_bank := bank_of(request[held_replay].line); end;

  if snoop_in & !issued_last[SNOOP_BANK]
     & !((aged_read | aged_write | !isundefined(held_replay)) & aged_bank = SNOOP_BANK) then
    g.snoop := true;
    g.taken[SNOOP_BANK] := true;
  end;

  -- oldest woken replay, behind no older entry of its line, or the aged one
  g.candidate := NO_SLOT;
  if !isundefined(held_replay) then
    g.candidate := queue_slot(held_replay);
  else
    for s : slot_t do
      if s < queue_fill & g.candidate = NO_SLOT then
        if queue[s].woken & !queue[s].in_flight then
          if RULE_OFF = 5 | !older_entry_of_line(s) then g.candidate := s; end;
        end;
      end;
    end;
  end;
  -- The RTL keeps a stream to its share while the other stream's input held a
  -- request in the last 16 cycles. The model does so while both inputs hold
  -- one, and lets a stream alone fill the queue.
  shares := !isundefined(read_in) & !isundefined(write_in);
  g.read_share := !shares | stream_held(false) < DEPTH - STREAM_RESERVE;
  g.write_share := !shares | stream_held(true) < DEPTH - STREAM_RESERVE;

  if !aged_read & !aged_write then g.replay := g.candidate; end;

  -- After a replay has taken the bank that the read wanted, the replay
  -- candidate leaves the read's bank to it until the read is granted beside
  -- it. An aged replay does not.
  if replay_yields & isundefined(held_replay) & g.replay != NO_SLOT
     & !isundefined(read_in) & g.read_share then
    if bank_of(request[queue[g.replay].req].line) = bank_of(request[read_in].line) then
      g.replay := NO_SLOT;
    end;
  end;

  if (RULE_OFF != 4 | !isundefined(held_replay)) & g.replay != NO_SLOT then
    l := request[queue[g.replay].req].line;
    if issued_last[bank_of(l)] | g.taken[bank_of(l)] then
      g.replay := NO_SLOT;
    else
      g.taken[bank_of(l)] := true;
    end;
  end;

  -- Every new request accepted keeps a queue entry in reserve until it has
  -- left L2, so a park never finds the queue full.
  reserved := queue_fill;
  if RULE_OFF != 7 then reserved := reserved + fresh_in_pipe(); end;
  g.room := reserved < DEPTH;
  -- The RTL favours the read or the write by its recent grants and parks,
  -- and an aged request is always the favoured one. The model leaves the
  -- order to the environment in every cycle, so its checks hold for any rule
  -- that picks one of the two.
  g.read_room := g.room & g.read_share;
  if write_first then
    g.write_room := g.room & g.write_share;
    if !isundefined(write_in) & g.write_room & !aged_read then
      l := request[write_in].line;
      if RULE_OFF != 3 & (queue_has_line(l) | (RULE_OFF != 6 & l2_fresh_park_has_line(l))) then
        g.write_park := true;
        if RULE_OFF != 7 then reserved := reserved + 1; end;
      elsif !issued_last[bank_of(l)] & !g.taken[bank_of(l)] then
        g.write_lookup := true;
        g.taken[bank_of(l)] := true;
        if RULE_OFF != 7 then reserved := reserved + 1; end;
      end;
    end;
    g.read_room := reserved < DEPTH & g.read_share;
  end;

  if !isundefined(read_in) & g.read_room & !aged_write then
    l := request[read_in].line;
    if RULE_OFF != 3 & (queue_has_line(l) | (RULE_OFF != 6 & l2_fresh_park_has_line(l))
                        | (g.write_park & request[write_in].line = l)) then
      g.read_park := true;
      if RULE_OFF != 7 then reserved := reserved + 1; end;
    elsif !issued_last[bank_of(l)] & !g.taken[bank_of(l)] then
      g.read_lookup := true;
      g.taken[bank_of(l)] := true;
      if RULE_OFF != 7 then reserved := reserved + 1; end;
    end;
  end;

  if !write_first then
    g.write_room := reserved < DEPTH & g.write_share;
    if !isundefined(write_in) & g.write_room & !aged_read then
      l := request[write_in].line;
      if RULE_OFF != 3 & (queue_has_line(l) | (RULE_OFF != 6 & l2_fresh_park_has_line(l))
                          | (g.read_park & request[read_in].line = l)) then
        g.write_park := true;
      elsif !issued_last[bank_of(l)] & !g.taken[bank_of(l)] then
        g.write_lookup := true;
        g.taken[bank_of(l)] := true;
      end;
    end;
  end;

  if RULE_OFF = 4 & isundefined(held_replay) & g.replay != NO_SLOT then
    l := request[queue[g.replay].req].line;
    if issued_last[bank_of(l)] | g.taken[bank_of(l)] then
      g.replay := NO_SLOT;
    else
      g.taken[bank_of(l)] := true;
    end;
  end;

  return g;
end;

procedure update_derived();
var ok : boolean;
begin
  grant := arbitrate();
  for set : retire_t do
    ok := bits_set(set) <= RETIRES;
    for b : bank_t do
      for w : way_t do
        if retiring(set, b, w) then
          if !valid[b][w] then
            ok := false;
          elsif request[holder[b][w]].status != ISSUED then
            ok := false;
          end;
        end;
      end;
    end;
    retire_ok[set] := ok;
  end;
end;

-- QUEUE UPDATES

procedure accept(r : req_t);
var n : count_t;
begin
  n := 0;
  for q : req_t do
    if request[q].status = LOOKUP | request[q].status = PARKED then
      if request[q].line = request[r].line then n := n + 1; end;
    end;
  end;
  request[r].ahead := n;
end;

procedure queue_append(r : req_t; woken : boolean; on_set : boolean);
begin
  assert "replay queue overflow" queue_fill < DEPTH;
  queue[queue_fill].req := r;
  queue[queue_fill].woken := woken;
  queue[queue_fill].in_flight := false;
  queue[queue_fill].on_set := on_set;
  queue_fill := queue_fill + 1;
  request[r].status := PARKED;
end;

procedure queue_remove(r : req_t);
var found : boolean;
begin
  found := false;
  for s : slot_t do
    if s < queue_fill then
      if found then
        queue[s - 1] := queue[s];
      elsif queue[s].req = r then
        found := true;
      end;
    end;
  end;
  assert "request not in the replay queue" found;
  undefine queue[queue_fill - 1];
  queue_fill := queue_fill - 1;
end;

-- RESET

startstate "reset"
begin
  for r : req_t do
    request[r].status := IDLE;
    undefine request[r].line;
    undefine request[r].write;
    undefine request[r].ahead;
  end;
  arrived := 0;
  undefine read_in;
  undefine write_in;
  snoop_in := false;
  undefine read_wait;
  undefine write_wait;
  undefine read_held;
  undefine write_held;
  aged_read := false;
  aged_write := false;
  write_first := false;
  undefine replay_wait;
  undefine held_replay;
  replay_yields := false;
  for b : bank_t do
    issued_last[b] := false;
    l1[b].full := false;
    undefine l1[b].req;
    undefine l1[b].valid_copy;
    l2[b].full := false;
    undefine l2[b].req;
    undefine l2[b].park;
    undefine l2[b].on_set;
    undefine l2[b].woken;
    for w : way_t do
      valid[b][w] := false;
      undefine tag[b][w];
      undefine holder[b][w];
    end;
  end;
  undefine queue;
  queue_fill := 0;
  update_derived();
end;

-- CLOCK CYCLE

-- In each cycle the environment picks the line of a new read and of a new
-- write (NO_LINE for none), whether a snoop arrives, the issued entries that
-- retire, and which new request the arbiter favours in the next cycle.
ruleset new_read : 0..LINES; new_write : 0..LINES; new_snoop : boolean;
        retire : retire_t; next_write_first : boolean do
-- An input takes a new request when it is empty or hands its request over in
-- this cycle.
rule "cycle"
  (READS | new_read = NO_LINE)
  & (!new_snoop | !snoop_in)
  & retire_ok[retire]
  & (new_read = NO_LINE | (arrived < REQUESTS
                           & (isundefined(read_in) | grant.read_lookup | grant.read_park)))
  & (new_write = NO_LINE | (arrived + (new_read = NO_LINE ? 0 : 1) < REQUESTS
                            & (isundefined(write_in) | grant.write_lookup | grant.write_park)))
==>
var
  g : grant_t;
  next_l2 : array [bank_t] of l2_t;
  alloc : array [bank_t] of array [way_t] of boolean;
  view : array [way_t] of boolean;
  hit : boolean;
  free_way : 0..WAYS;
  s : slot_t;
  r : req_t;
  l : line_t;
  old_tag : tag_array_t;
  old_valid : valid_array_t;
  old_holder : holder_array_t;
  replay : req_t;
  candidate : req_t;
  read_aged : boolean;
  write_aged : boolean;
  replay_aged : boolean;
begin
  old_tag := tag;
  old_valid := valid;
  old_holder := holder;
  g := grant;
  undefine replay;
  if g.replay != NO_SLOT then replay := queue[g.replay].req; end;
  undefine candidate;
  if g.candidate != NO_SLOT then candidate := queue[g.candidate].req; end;

  -- COVERAGE OF THE REVIEW WINDOWS
  if g.replay != NO_SLOT then
    if retire_wakes(retire, old_tag, request[replay].line, false) then
      cover "retire of the line in the L0 cycle of a replay" true;
    end;
  end;
  for k : 0..1 do
    if (k = 0 & g.read_lookup) | (k = 1 & g.write_lookup) then
      if k = 0 then r := read_in; else r := write_in; end;
      if retire_wakes(retire, old_tag, request[r].line, false) then
        cover "retire of the line in the L0 cycle of a new lookup" true;
      end;
    end;
    if (k = 0 & g.read_park) | (k = 1 & g.write_park) then
      if k = 0 then r := read_in; else r := write_in; end;
      if queue_has_line(request[r].line) then
        cover "new request parks behind a queue entry" true;
      else
        cover "new request parks behind a park in L2" true;
      end;
    end;
  end;
  for b : bank_t do
    if l1[b].full then
      if retire_wakes(retire, old_tag, request[l1[b].req].line, false) then
        cover "retire of the line in the L1 cycle of a lookup" true;
      end;
    end;
  end;
  if g.taken[0] & g.taken[1] then cover "two lookups in one cycle" true; end;
  if bits_set(retire) = RETIRES then cover "two retires in one cycle" true; end;
  if queue_fill = DEPTH then cover "replay queue full" true; end;
  -- The hold needs more requests in flight than the queue has entries, so
  -- this cover counts every cycle when the sizes cannot reach it.
  cover "new request held for a queue entry"
    DEPTH > REQUESTS - 2
    | (!isundefined(read_in) & !g.read_lookup & !g.read_park
       & queue_fill + fresh_in_pipe() >= DEPTH)
    | (!isundefined(write_in) & !g.write_lookup & !g.write_park
       & queue_fill + fresh_in_pipe() >= DEPTH);
  for q : slot_t do
    if q < queue_fill & g.replay = NO_SLOT then
      if queue[q].woken & !queue[q].in_flight & !older_entry_of_line(q) then
        cover "woken replay waits for its bank" true;
      end;
    end;
  end;
  if (aged_read & (g.read_lookup | g.read_park)) | (aged_write & (g.write_lookup | g.write_park)) then
    cover "aged request granted" true;
  end;
  if (aged_read & !g.read_lookup & !g.read_park) | (aged_write & !g.write_lookup & !g.write_park) then
    cover "aged request waits a second cycle" true;
  end;
  if snoop_in & !issued_last[SNOOP_BANK] & !g.snoop then
    cover "aged request keeps a snoop off its bank" true;
  end;
  if !isundefined(held_replay) then
    if g.replay != NO_SLOT then
      cover "aged replay granted" true;
    else
      cover "aged replay waits a second cycle" true;
    end;
  end;

  -- QUEUE WAKE-UP
  for q : slot_t do
    if q < queue_fill then
      if !queue[q].in_flight then
        if retire_wakes(retire, old_tag, request[queue[q].req].line, queue[q].on_set) then
          if queue[q].on_set then
            cover "queue entry on a full set woken" true;
          else
            cover "queue entry on a busy line woken" true;
          end;
          queue[q].woken := true;
        end;
      end;
    end;
  end;

  -- L2 ISSUE
  for b : bank_t do
    if l2[b].full & !l2[b].park then
      r := l2[b].req;
      l := request[r].line;
      assert "same-line requests leave out of arrival order" request[r].ahead = 0;
      for q : req_t do
        if q != r & request[q].status = ISSUED then
          assert "two requests of one line outstanding" request[q].line != l;
        end;
        if q != r & (request[q].status = LOOKUP | request[q].status = PARKED) then
          if request[q].line = l then request[q].ahead := request[q].ahead - 1; end;
        end;
      end;
      if request[r].status = PARKED then queue_remove(r); end;
      request[r].status := ISSUED;
      undefine request[r].ahead;
    end;
  end;

  -- L2 PARK
  -- A replay goes back to its own entry, and a new request takes the next one.
  for b : bank_t do
    if l2[b].full & l2[b].park then
      r := l2[b].req;
      if retire_wakes(retire, old_tag, request[r].line, l2[b].on_set) then
        if l2[b].on_set then
          cover "retire in the set in the L2 cycle of a full-set park" true;
        else
          cover "retire of the line in the L2 cycle of a park" true;
        end;
      end;
      if compare_on_the_way(l2[b].on_set)
         & retire_wakes(retire, old_tag, request[r].line, l2[b].on_set) then
        l2[b].woken := true;
      end;
      if request[r].status = PARKED then
        cover "replay parks again" true;
        s := queue_slot(r);
        queue[s].in_flight := false;
        queue[s].woken := l2[b].woken;
        queue[s].on_set := l2[b].on_set;
      else
        queue_append(r, l2[b].woken, l2[b].on_set);
      end;
    end;
  end;

  -- L1 VALID BITS, TAG COMPARE, FREE-WAY PICK AND SET WRITE-BACK
  for b : bank_t do
    for w : way_t do alloc[b][w] := false; end;
    next_l2[b].full := false;
    undefine next_l2[b].req;
    undefine next_l2[b].park;
    undefine next_l2[b].on_set;
    undefine next_l2[b].woken;

    if l1[b].full then
      r := l1[b].req;
      l := request[r].line;
      for w : way_t do
        if RULE_OFF = 1 then
          view[w] := l1[b].valid_copy[w];
        else
          view[w] := valid[b][w] & !retiring(retire, b, w);
        end;
      end;
      hit := false;
      free_way := WAYS;
      for w : way_t do
        if view[w] then
          if tag[b][w] = l then hit := true; end;
        elsif free_way = WAYS then
          free_way := w;
        end;
      end;

      next_l2[b].full := true;
      next_l2[b].req := r;
      if hit then
        next_l2[b].park := true;
        next_l2[b].on_set := false;
      elsif free_way != WAYS then
        next_l2[b].park := false;
        alloc[b][free_way] := true;
        tag[b][free_way] := l;
        holder[b][free_way] := r;
      else
        cover "request parks on a full set" true;
        next_l2[b].park := true;
        next_l2[b].on_set := true;
      end;
      if next_l2[b].park then
        next_l2[b].woken := compare_on_the_way(next_l2[b].on_set)
                            & retire_wakes(retire, old_tag, l, next_l2[b].on_set);
      end;
    end;
  end;

  -- VALID FLOPS
  -- An allocation into a way that retires in the same cycle leaves it valid.
  for b : bank_t do
    for w : way_t do
      if retiring(retire, b, w) then
        request[old_holder[b][w]].status := RETIRED;
        undefine request[old_holder[b][w]].line;
        undefine request[old_holder[b][w]].write;
        if !alloc[b][w] then
          valid[b][w] := false;
          undefine holder[b][w];
          -- the stale tag stays readable when valid bits are copied in L0
          if RULE_OFF != 1 then undefine tag[b][w]; end;
        end;
      end;
      if alloc[b][w] then valid[b][w] := true; end;
    end;
  end;

  -- L0 TO L1
  for b : bank_t do
    l2[b] := next_l2[b];
    l1[b].full := false;
    undefine l1[b].req;
    undefine l1[b].valid_copy;
    issued_last[b] := g.taken[b];
  end;

  if g.snoop then snoop_in := false; end;

  if g.replay != NO_SLOT then
    s := queue_slot(replay);
    queue[s].in_flight := true;
    queue[s].woken := false;
    l1[bank_of(request[replay].line)].full := true;
    l1[bank_of(request[replay].line)].req := replay;
  end;

  for k : 0..1 do
    if (k = 0 & g.read_lookup) | (k = 1 & g.write_lookup) then
      if k = 0 then r := read_in; else r := write_in; end;
      l := request[r].line;
      accept(r);
      request[r].status := LOOKUP;
      l1[bank_of(l)].full := true;
      l1[bank_of(l)].req := r;
      if RULE_OFF = 1 then
        for w : way_t do l1[bank_of(l)].valid_copy[w] := old_valid[bank_of(l)][w]; end;
      end;
    end;
  end;

  -- L0 PARK BEHIND A QUEUED ENTRY OF THE LINE
  for k : 0..1 do
    if (k = 0 & g.read_park) | (k = 1 & g.write_park) then
      if k = 0 then r := read_in; else r := write_in; end;
      accept(r);
      queue_append(r, compare_on_the_way(false)
                      & retire_wakes(retire, old_tag, request[r].line, false), false);
    end;
  end;

  -- AGE LIMIT
  -- An age flag of a new request is set only when the queue has room for one
  -- new request. A replay that ages in the same cycle as a new request goes
  -- first, and a read that ages in the same cycle as a write goes first. A
  -- request beyond its stream's share does not age, so that it cannot keep
  -- the other new request from ageing.
  replay_aged := false;
  if g.candidate != NO_SLOT & g.replay = NO_SLOT then
    if isundefined(replay_wait) then replay_wait := 0; end;
    replay_aged := RULE_OFF != 10 & replay_wait >= AGE_LIMIT - 1;
    if replay_wait <= WRITE_WAIT_LIMIT then replay_wait := replay_wait + 1; end;
  else
    undefine replay_wait;
  end;
  undefine held_replay;
  if replay_aged then held_replay := candidate; end;

  -- REPLAY YIELD
  -- Set when a replay takes the bank that the read wanted, cleared when the
  -- read is granted while the replay candidate wants its bank.
  if replay_aged then
    replay_yields := false;
  elsif g.candidate != NO_SLOT & !isundefined(read_in) & g.read_share then
    if bank_of(request[candidate].line) = bank_of(request[read_in].line) then
      if g.read_lookup | g.read_park then
        replay_yields := false;
      elsif g.replay != NO_SLOT then
        replay_yields := true;
      end;
    end;
  end;

  read_aged := false;
  write_aged := false;
  if !isundefined(read_in) & !g.read_lookup & !g.read_park then
    read_aged := read_wait >= AGE_LIMIT - 1 & g.read_share;
    if !g.read_room then read_held := true; end;
    if read_wait <= WRITE_WAIT_LIMIT then read_wait := read_wait + 1; end;
  end;
  if !isundefined(write_in) & !g.write_lookup & !g.write_park then
    write_aged := write_wait >= AGE_LIMIT - 1 & g.write_share & !read_aged;
    if !g.write_room then write_held := true; end;
    if write_wait <= WRITE_WAIT_LIMIT then write_wait := write_wait + 1; end;
  end;
  aged_read := RULE_OFF != 9 & g.room & read_aged & !replay_aged;
  aged_write := RULE_OFF != 9 & g.room & write_aged & !replay_aged;
  if replay_aged & (read_aged | write_aged) then
    cover "replay and new request age in one cycle" true;
  end;

  if g.read_lookup | g.read_park then
    undefine read_in;
    undefine read_wait;
    undefine read_held;
  end;
  if g.write_lookup | g.write_park then
    undefine write_in;
    undefine write_wait;
    undefine write_held;
  end;

  -- ARRIVALS FOR THE NEXT CYCLE
  if new_read != NO_LINE then
    read_in := arrived;
    read_wait := 0;
    read_held := false;
    request[arrived].status := INPUT;
    request[arrived].line := new_read;
    request[arrived].write := false;
    arrived := arrived + 1;
  end;
  if new_write != NO_LINE then
    write_in := arrived;
    write_wait := 0;
    write_held := false;
    request[arrived].status := INPUT;
    request[arrived].line := new_write;
    request[arrived].write := true;
    arrived := arrived + 1;
  end;
  if new_snoop then snoop_in := true; end;

  -- The order matters only with both inputs full, and is kept at false
  -- otherwise, so that equal states compare equal.
  write_first := false;
  if !isundefined(read_in) & !isundefined(write_in) then
    write_first := next_write_first;
  end;

  update_derived();
end;
end;

-- CHECKS

invariant "one valid entry per line"
  forall b : bank_t do forall v : way_t do forall w : way_t do
    (v != w & valid[b][v] & valid[b][w]) -> tag[b][v] != tag[b][w]
  end end end;

invariant "valid entry held by a request in L2 or issued"
  forall b : bank_t do forall w : way_t do
    valid[b][w] -> (request[holder[b][w]].status = ISSUED
                    | (l2[b].full & l2[b].req = holder[b][w] & !l2[b].park))
  end end;

-- With nothing issued and no request in L1 or L2, no retire can come, so a
-- queue without a replay it may start waits forever.
invariant "no lost wake-up"
  ((forall r : req_t do request[r].status != ISSUED end)
   & (forall b : bank_t do !l1[b].full & !l2[b].full end)
   & queue_fill > 0)
  ->
  (exists s : slot_t do
     s < queue_fill & queue[s].woken & (RULE_OFF = 5 | !older_entry_of_line(s))
   end);

-- Snoops to one bank in every other cycle would otherwise hold a new request
-- of that bank back for as long as they last.
invariant "new request granted within its wait limit"
  (!isundefined(read_in) -> (read_held | read_wait <= READ_WAIT_LIMIT))
  & (!isundefined(write_in) -> (write_held | write_wait <= WRITE_WAIT_LIMIT));

-- The same snoops would hold back the oldest woken replay, every entry behind
-- it, and once the queue fills every new request (finding R19).
invariant "replay candidate granted within its wait limit"
  !isundefined(replay_wait) -> replay_wait <= REPLAY_WAIT_LIMIT;

liveness "every request retires"
  forall r : req_t do
    request[r].status = IDLE | request[r].status = RETIRED
  end;
