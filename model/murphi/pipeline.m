-- Cheget-L1D pipeline Q R D C, one rule per clock cycle

-- Two lines share the one way of one set. A line is two words of two byte
-- lanes, one bit each. Every macro of the set is one resource.
const
  SB_DEPTH: 2;
  REPLAY_DEPTH: 5;
  IN_FLIGHT: 3;
  HOLD_CYCLES: 2;

type
  Line: 0..1;
  WordIndex: 0..1;
  Lane: 0..1;
  Bit: 0..1;
  Word: array [Lane] of Bit;
  LineData: array [WordIndex] of Word;
  Mask: array [Lane] of boolean;
  Kind: enum { LOAD, STORE };
  EntryState: enum { OPEN, DRAINING, WRITTEN };
  RmwOp: enum { NO_RMW, DRAIN, CORRECT, FILL_TAG };
  MissPhase: enum { NO_MISS, DRAINS, VICTIM, FILL, TAG_ROW, EVICT_WAIT };
  Input: 0..6;
  Owner: enum { IDLE, RMW_WRITE, CORRECT_READ, EVICT_READ, FILL_WRITE, TAG_READ, DRAIN_READ, REQUEST_READ };

  Request: record
    kind: Kind;
    line: Line;
    word: WordIndex;
    mask: Mask;
    data: Word;
    from_correction: boolean;
    corrected: boolean;
    no_entry: boolean;
  end;

  Slot: record
    full: boolean;
    req: Request;
    hit: boolean;
    read: Word;
    read_error: boolean;
    value: Word;
  end;

  Entry: record
    line: Line;
    word: WordIndex;
    mask: Mask;
    data: Word;
    state: EntryState;
    hold: 0..HOLD_CYCLES;
    applied: boolean;
  end;

var
  -- architectural ghosts
  arch: array [Line] of LineData;
  issued: array [Line] of LineData;

  -- pipeline
  q: Slot;
  r: Slot;
  d: Slot;
  c: Slot;
  replay: array [0..REPLAY_DEPTH-1] of Request;
  replay_count: 0..REPLAY_DEPTH;
  resp_before: boolean;
  resp_replay: boolean;

  -- store buffer, oldest entry first
  sb: array [0..SB_DEPTH-1] of Entry;
  sb_count: 0..SB_DEPTH;
  force_drain: boolean;
  force_wait: boolean;

  -- read-modify-write stage
  rmw_op: RmwOp;
  rmw_step: 0..2;
  rmw_entry: 0..SB_DEPTH-1;
  rmw_word: WordIndex;
  rmw_data: Word;
  rmw_stale: boolean;

  -- correction register
  corr_valid: boolean;
  corr_data: Word;
  corr_word: WordIndex;
  corr_pending: boolean;

  -- the way
  stuck: boolean;
  tag_valid: boolean;
  tag: Line;
  dirty: boolean;
  data: LineData;
  data_error: array [WordIndex] of boolean;

  -- miss
  miss: MissPhase;
  miss_line: Line;
  fill_ready: boolean;
  evict_valid: boolean;
  evict_line: Line;
  evict_data: LineData;

  -- L2
  mem: array [Line] of LineData;


procedure clear_slot(var s: Slot);
begin
  s.full := false;
  undefine s.req;
  undefine s.hit;
  undefine s.read;
  undefine s.read_error;
  undefine s.value;
end;

procedure push_replay(req: Request);
begin
  assert replay_count < REPLAY_DEPTH "replay buffer overflow";
  replay[replay_count] := req;
  replay_count := replay_count + 1;
end;

procedure remove_entry(i: 0..SB_DEPTH-1);
begin
  for j: 0..SB_DEPTH-1 do
    if j >= i & j + 1 < sb_count then
      sb[j] := sb[j+1];
    endif;
  endfor;
  undefine sb[sb_count-1];
  sb_count := sb_count - 1;
  if rmw_op = DRAIN & rmw_entry > i then
    rmw_entry := rmw_entry - 1;
  endif;
end;

function oldest_open(victim_only: boolean; victim: Line): 0..SB_DEPTH;
begin
  for i: 0..SB_DEPTH-1 do
    if i < sb_count then
      if sb[i].state = OPEN & (!victim_only | sb[i].line = victim) then
        return i;
      endif;
    endif;
  endfor;
  return SB_DEPTH;
end;

function victim_entries(victim: Line): boolean;
begin
  for i: 0..SB_DEPTH-1 do
    if i < sb_count then
      if sb[i].line = victim & sb[i].state != WRITTEN then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function input_request(inp: Input): Request;
var req: Request;
begin
  req.from_correction := false;
  req.corrected := false;
  req.no_entry := false;
  if inp <= 3 then
    req.kind := LOAD;
    req.line := (inp = 3 ? 1 : 0);
    req.word := (inp = 2 ? 1 : 0);
    req.mask[0] := true;
    req.mask[1] := true;
    undefine req.data;
  else
    req.kind := STORE;
    req.line := 0;
    req.word := (inp = 6 ? 1 : 0);
    req.mask[0] := true;
    req.mask[1] := inp != 4;
    for k: Lane do
      if req.mask[k] then
        req.data[k] := 1 - issued[req.line][req.word][k];
      else
        undefine req.data[k];
      endif;
    endfor;
  endif;
  return req;
end;

-- Value of a load in D. Stores apply oldest first, so the youngest wins
-- every lane: the retired entries, then the older store in C.
function forward(line: Line; w: WordIndex; read: Word): Word;
var v: Word;
begin
  v := read;
  for i: 0..SB_DEPTH-1 do
    if i < sb_count then
      if sb[i].line = line & sb[i].word = w then
        for k: Lane do
          if sb[i].mask[k] then
            v[k] := sb[i].data[k];
          endif;
        endfor;
      endif;
    endif;
  endfor;
  if c.full then
    if c.req.kind = STORE & c.req.line = line & c.req.word = w then
      for k: Lane do
        if c.req.mask[k] then
          v[k] := c.req.data[k];
        endif;
      endfor;
    endif;
  endif;
  return v;
end;

function in_flight(): 0..REPLAY_DEPTH;
var n: 0..REPLAY_DEPTH;
begin
  n := replay_count;
  if q.full then n := n + 1; endif;
  if r.full then n := n + 1; endif;
  if d.full then n := n + 1; endif;
  if c.full then n := n + 1; endif;
  return n;
end;

function quiescent(): boolean;
begin
  return !q.full & !r.full & !d.full & !c.full & replay_count = 0
         & miss = NO_MISS & sb_count = 0 & rmw_op = NO_RMW
         & !corr_pending & !evict_valid;
end;


ruleset stuck_bit: boolean do
startstate
begin
  for l: Line do
    for w: WordIndex do
      for k: Lane do
        arch[l][w][k] := 0;
        issued[l][w][k] := 0;
        mem[l][w][k] := 0;
      endfor;
    endfor;
  endfor;
  clear_slot(q);
  clear_slot(r);
  clear_slot(d);
  clear_slot(c);
  undefine replay;
  replay_count := 0;
  resp_before := false;
  resp_replay := false;
  undefine sb;
  sb_count := 0;
  force_drain := false;
  force_wait := false;
  rmw_op := NO_RMW;
  rmw_step := 0;
  undefine rmw_entry;
  undefine rmw_word;
  undefine rmw_data;
  rmw_stale := false;
  corr_valid := false;
  undefine corr_data;
  undefine corr_word;
  corr_pending := false;
  stuck := stuck_bit;
  tag_valid := false;
  undefine tag;
  dirty := false;
  undefine data;
  data_error[0] := false;
  data_error[1] := false;
  miss := NO_MISS;
  undefine miss_line;
  fill_ready := false;
  evict_valid := false;
  undefine evict_line;
  undefine evict_data;
end;
endruleset;


-- One clock cycle. inp is the core request offered (0 none, 1 to 3 loads of
-- words A0, A1 and B0, 4 a store to lane 0 of A0, 5 and 6 stores to both
-- lanes of A0 and A1), upset flips a bit of word 0, fill_offer and
-- evict_accept are the L2 handshakes.
ruleset inp: Input; upset: 0..1; fill_offer: boolean; evict_accept: boolean do
rule "cycle"
  (upset != 0 -> (tag_valid & miss = NO_MISS & !data_error[0] & !data_error[1]
                  & !(stuck & upset = 1)))
  & (fill_offer -> (!fill_ready & (miss = DRAINS | miss = VICTIM | miss = FILL)))
  & (evict_accept -> evict_valid)
==>
var
  owner: Owner;
  drain_pick: 0..SB_DEPTH;
  cancel: boolean;
  cancel_self: boolean;
  c_resp: boolean;
  c_miss: boolean;
  c_line: Line;
  entering: boolean;
  enter_req: Request;
  from_core: boolean;
  next_c: Slot;
  next_d: Slot;
  next_r: Slot;
  m: 0..SB_DEPTH;
  n: 0..REPLAY_DEPTH;
  front: array [0..REPLAY_DEPTH-1] of Request;
  was_replay: boolean;
  written_now: 0..SB_DEPTH;
begin
  -- macro owner, from the state at the start of the cycle
  owner := IDLE;
  drain_pick := SB_DEPTH;
  if rmw_step = 2 then
    owner := RMW_WRITE;
  elsif corr_pending & rmw_op = NO_RMW then
    owner := CORRECT_READ;
  elsif miss = VICTIM then
    owner := EVICT_READ;
  elsif miss = FILL & fill_ready then
    owner := FILL_WRITE;
  elsif miss = TAG_ROW & rmw_op = NO_RMW then
    owner := TAG_READ;
  else
    if rmw_op = NO_RMW then
      if miss = DRAINS then
        drain_pick := oldest_open(true, tag);
      elsif force_drain | !q.full then
        drain_pick := oldest_open(false, 0);
      endif;
    endif;
    if drain_pick < SB_DEPTH then
      owner := DRAIN_READ;
    elsif q.full & miss = NO_MISS then
      owner := REQUEST_READ;
    endif;
  endif;

  -- request entering Q at the end of the cycle (req_ready from the state)
  entering := false;
  from_core := false;
  undefine enter_req;
  if miss = NO_MISS & (!q.full | owner = REQUEST_READ) then
    if force_wait then
      -- reissue waits for the write of the forced drain
    elsif replay_count > 0 then
      entering := true;
      enter_req := replay[0];
      for i: 0..REPLAY_DEPTH-2 do
        if i + 1 < replay_count then
          replay[i] := replay[i+1];
        endif;
      endfor;
      undefine replay[replay_count-1];
      replay_count := replay_count - 1;
    elsif inp != 0 & in_flight() < IN_FLIGHT then
      entering := true;
      from_core := true;
      enter_req := input_request(inp);
    endif;
  endif;
  -- an offer that is not taken gives the same state as no offer
  assume inp = 0 | from_core;
  if from_core & enter_req.kind = STORE then
    for k: Lane do
      if enter_req.mask[k] then
        issued[enter_req.line][enter_req.word][k] := enter_req.data[k];
      endif;
    endfor;
  endif;

  -- stage D, from the store buffer and C as they stand in this cycle
  if d.full then
    next_c := d;
    if d.req.kind = LOAD & d.hit then
      next_c.value := forward(d.req.line, d.req.word, d.read);
    endif;
  else
    clear_slot(next_c);
  endif;

  -- stage C
  was_replay := resp_replay;
  if was_replay then
    assert resp_before "replay without a response in the cycle before";
  endif;
  cancel := false;
  cancel_self := false;
  c_resp := false;
  c_miss := false;
  if c.full then
    if c.req.kind = LOAD then
      if c.req.from_correction then
        c_resp := true;
        assert corr_valid "reissued load finds no correction register";
        assert corr_data = arch[c.req.line][c.req.word] "corrected load returned stale data";
        corr_valid := false;
        undefine corr_data;
        undefine corr_word;
      elsif !c.hit then
        c_miss := true;
      elsif c.read_error then
        assert !c.req.corrected "a load was replayed twice for one error";
        c_resp := true;
        cancel := true;
        cancel_self := true;
        corr_valid := true;
        corr_data := c.value;
        corr_word := c.req.word;
        corr_pending := true;
        c.req.from_correction := true;
        c.req.corrected := true;
      else
        c_resp := true;
        assert c.value = arch[c.req.line][c.req.word] "load returned stale data";
      endif;
    elsif !c.hit then
      c_miss := true;
    else
      m := SB_DEPTH;
      for i: 0..SB_DEPTH-1 do
        if i < sb_count then
          if sb[i].line = c.req.line & sb[i].word = c.req.word & sb[i].state = OPEN then
            m := i;
          endif;
        endif;
      endfor;
      if m < SB_DEPTH then
        for k: Lane do
          if c.req.mask[k] then
            sb[m].mask[k] := true;
            sb[m].data[k] := c.req.data[k];
          endif;
        endfor;
      elsif sb_count < SB_DEPTH then
        sb[sb_count].line := c.req.line;
        sb[sb_count].word := c.req.word;
        sb[sb_count].mask := c.req.mask;
        sb[sb_count].data := c.req.data;
        sb[sb_count].state := OPEN;
        undefine sb[sb_count].hold;
        sb[sb_count].applied := false;
        sb_count := sb_count + 1;
      else
        assert !c.req.no_entry "a store that forced a drain found no entry again";
        c.req.no_entry := true;
        cancel := true;
        cancel_self := true;
        force_drain := true;
        force_wait := true;
      endif;
      if !cancel then
        for k: Lane do
          if c.req.mask[k] then
            arch[c.req.line][c.req.word][k] := c.req.data[k];
          endif;
        endfor;
      endif;
    endif;
    if c_miss then
      c_line := c.req.line;
      cancel := true;
      cancel_self := true;
    endif;
  endif;
  resp_before := c_resp;
  resp_replay := c_resp & cancel;
  if was_replay then
    assert !c_resp "response in the cycle of a replay";
  endif;

  -- stage R
  if r.full then
    next_d := r;
  else
    clear_slot(next_d);
  endif;

  -- stage Q reads the macros when it owns them
  if owner = REQUEST_READ then
    next_r := q;
    next_r.hit := tag_valid & tag = q.req.line;
    if next_r.hit & q.req.kind = LOAD then
      next_r.read := data[q.req.word];
      next_r.read_error := data_error[q.req.word] | (stuck & q.req.word = 0);
    else
      undefine next_r.read;
      next_r.read_error := false;
    endif;
  else
    clear_slot(next_r);
  endif;

  -- cancellation: C (when it caused its own cancel), D, R, Q and the
  -- request entering Q go back in front of what the replay buffer holds
  if cancel then
    n := 0;
    undefine front;
    if cancel_self then
      front[n] := c.req;
      n := n + 1;
    endif;
    if d.full then
      front[n] := d.req;
      n := n + 1;
    endif;
    if r.full then
      front[n] := r.req;
      n := n + 1;
    endif;
    if q.full then
      front[n] := q.req;
      n := n + 1;
    endif;
    if entering then
      front[n] := enter_req;
      n := n + 1;
    endif;
    assert n + replay_count <= REPLAY_DEPTH "replay buffer overflow";
    for i := REPLAY_DEPTH-1 to 0 by -1 do
      if i < replay_count then
        replay[i + n] := replay[i];
      endif;
    endfor;
    for i: 0..REPLAY_DEPTH-1 do
      if i < n then
        replay[i] := front[i];
      endif;
    endfor;
    replay_count := replay_count + n;
    clear_slot(q);
    clear_slot(c);
    clear_slot(d);
    clear_slot(r);
  else
    if entering then
      q.full := true;
      q.req := enter_req;
      undefine q.hit;
      undefine q.read;
      undefine q.read_error;
      undefine q.value;
    elsif owner = REQUEST_READ then
      clear_slot(q);
    endif;
    c := next_c;
    d := next_d;
    r := next_r;
  endif;

  -- miss found in C: the victim line drains, is read, then the fill
  if c_miss then
    miss_line := c_line;
    if tag_valid then
      miss := DRAINS;
    else
      miss := FILL;
    endif;
  endif;

  -- read-modify-write stage and the other macro operations
  written_now := SB_DEPTH;
  if owner = RMW_WRITE then
    assert !rmw_stale "a read-modify-write wrote a stale copy";
    switch rmw_op
    case DRAIN:
      assert !sb[rmw_entry].applied "a store was applied twice";
      assert tag_valid & tag = sb[rmw_entry].line "drain into another line";
      data[rmw_word] := rmw_data;
      data_error[rmw_word] := false;
      dirty := true;
      sb[rmw_entry].state := WRITTEN;
      sb[rmw_entry].hold := HOLD_CYCLES;
      sb[rmw_entry].applied := true;
      written_now := rmw_entry;
    case CORRECT:
      data[rmw_word] := rmw_data;
      data_error[rmw_word] := false;
    case FILL_TAG:
      tag_valid := true;
      tag := miss_line;
      dirty := false;
      miss := EVICT_WAIT;
    endswitch;
    rmw_op := NO_RMW;
    rmw_step := 0;
    undefine rmw_entry;
    undefine rmw_word;
    undefine rmw_data;
    rmw_stale := false;
  elsif rmw_step = 1 then
    if rmw_op = DRAIN then
      for k: Lane do
        if sb[rmw_entry].mask[k] then
          rmw_data[k] := sb[rmw_entry].data[k];
        endif;
      endfor;
    endif;
    rmw_step := 2;
  endif;
  switch owner
  case CORRECT_READ:
    assert tag_valid "correction of an uncached line";
    rmw_op := CORRECT;
    rmw_step := 1;
    rmw_word := corr_word;
    rmw_data := data[corr_word];
    corr_pending := false;
  case DRAIN_READ:
    assert tag_valid & tag = sb[drain_pick].line "drain of an uncached line";
    rmw_op := DRAIN;
    rmw_step := 1;
    rmw_entry := drain_pick;
    rmw_word := sb[drain_pick].word;
    rmw_data := data[sb[drain_pick].word];
    sb[drain_pick].state := DRAINING;
    force_drain := false;
  case TAG_READ:
    rmw_op := FILL_TAG;
    rmw_step := 1;
  case EVICT_READ:
    if dirty then
      evict_valid := true;
      evict_line := tag;
      evict_data := data;
    endif;
    tag_valid := false;
    undefine tag;
    dirty := false;
    miss := FILL;
  case FILL_WRITE:
    if rmw_op != NO_RMW then
      rmw_stale := true;
    endif;
    data := mem[miss_line];
    data_error[0] := false;
    data_error[1] := false;
    fill_ready := false;
    miss := TAG_ROW;
  endswitch;
  if upset != 0 then
    data_error[upset - 1] := true;
  endif;

  -- entries stay visible to forwarding for HOLD_CYCLES after their write
  for i := SB_DEPTH-1 to 0 by -1 do
    if i < sb_count & i != written_now then
      if sb[i].state = WRITTEN then
        if sb[i].hold = 1 then
          remove_entry(i);
        else
          sb[i].hold := sb[i].hold - 1;
        endif;
      endif;
    endif;
  endfor;

  -- forced drain ends with its write, or at once when no entry can drain
  if force_drain & oldest_open(false, 0) = SB_DEPTH then
    force_drain := false;
  endif;
  if force_wait & !force_drain & rmw_op != DRAIN then
    force_wait := false;
  endif;

  -- miss progress and the L2
  if miss = DRAINS & rmw_op = NO_RMW & !victim_entries(tag) then
    miss := VICTIM;
  endif;
  if fill_offer then
    fill_ready := true;
  endif;
  if evict_accept then
    mem[evict_line] := evict_data;
    evict_valid := false;
    undefine evict_line;
    undefine evict_data;
  endif;
  if miss = EVICT_WAIT & !evict_valid then
    miss := NO_MISS;
    undefine miss_line;
  endif;
end;
endruleset;


invariant "a quiet cache holds every retired store"
  quiescent() ->
  (forall l: Line do
     (tag_valid & tag = l) ? data = arch[l] : mem[l] = arch[l]
   endforall);

invariant "the replay flag never meets a response"
  !(resp_replay & c.full & c.req.kind = LOAD & c.hit);
