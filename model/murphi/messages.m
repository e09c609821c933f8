-- Cheget-L1D core, cache and L2 messages

-- Two lines share the one way of one set, so every change of line is a miss
-- with an eviction. A line holds two words and moves in two beats.
const
  PIPE_DEPTH: 2;
  RESETS: 1;

type
  Line: 0..1;
  Word: 0..1;
  Value: 0..1;
  BeatCount: 0..2;
  Kind: enum { LOAD, STORE };
  LineData: array [Word] of Value;

  Request: record
    kind: Kind;
    line: Line;
    word: Word;
    data: Value;
  end;

var
  -- core
  arch: array [Line] of LineData;
  expect: array [0..PIPE_DEPTH-1] of Value;
  expect_count: 0..PIPE_DEPTH;
  held_valid: boolean;
  held_expect: Value;
  held_data: Value;
  resets_left: 0..RESETS;

  -- cache
  sweep: boolean;
  pipe: array [0..PIPE_DEPTH-1] of Request;
  pipe_count: 0..PIPE_DEPTH;
  replay_owed: boolean;
  tag_valid: boolean;
  tag: Line;
  dirty: boolean;
  data: LineData;
  miss_active: boolean;
  miss_line: Line;
  rd_valid: boolean;
  fill_expected: boolean;
  fill_count: BeatCount;
  fill_data: LineData;
  evict_active: boolean;
  evict_line: Line;
  evict_data: LineData;
  evict_count: BeatCount;

  -- L2
  mem: array [Line] of LineData;
  queued_valid: boolean;
  queued_line: Line;
  queued_data: LineData;
  burst_count: BeatCount;
  burst_line: Line;
  burst_data: LineData;
  read_active: boolean;
  read_data: LineData;
  read_count: BeatCount;


-- L2 view of a line as a read accepted now returns it
function l2_view(l: Line): LineData;
begin
  if queued_valid & queued_line = l then
    return queued_data;
  endif;
  return mem[l];
end;


function l2_matches(l: Line): boolean;
begin
  if queued_valid & queued_line = l then
    return queued_data = arch[l];
  endif;
  return mem[l] = arch[l];
end;


-- core side of a response
procedure finalize_response();
begin
  if held_valid then
    assert held_data = held_expect "load returned a value other than the youngest older store";
    held_valid := false;
    undefine held_expect;
    undefine held_data;
  endif;
end;

procedure core_response(value: Value);
begin
  finalize_response();
  if expect_count = 0 then
    error "response with no load outstanding";
  endif;
  held_valid := true;
  held_expect := expect[0];
  held_data := value;
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < expect_count then
      expect[i] := expect[i+1];
    else
      undefine expect[i];
    endif;
  endfor;
  undefine expect[PIPE_DEPTH-1];
  expect_count := expect_count - 1;
end;

procedure core_replay();
begin
  if !held_valid then
    error "replay that follows no response";
  endif;
  for i := PIPE_DEPTH-1 to 1 by -1 do
    if i <= expect_count then
      expect[i] := expect[i-1];
    endif;
  endfor;
  expect[0] := held_expect;
  expect_count := expect_count + 1;
  held_valid := false;
  undefine held_expect;
  undefine held_data;
end;


procedure retire_head();
begin
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i+1];
    else
      undefine pipe[i];
    endif;
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;


startstate
begin
  for l: Line do
    for w: Word do
      arch[l][w] := 0;
      mem[l][w] := 0;
    endfor;
  endfor;
  undefine expect;
  expect_count := 0;
  held_valid := false;
  undefine held_expect;
  undefine held_data;
  resets_left := RESETS;

  sweep := false;
  undefine pipe;
  pipe_count := 0;
  replay_owed := false;
  tag_valid := false;
  undefine tag;
  dirty := false;
  undefine data;
  miss_active := false;
  undefine miss_line;
  rd_valid := false;
  fill_expected := false;
  fill_count := 0;
  undefine fill_data;
  evict_active := false;
  undefine evict_line;
  undefine evict_data;
  evict_count := 0;

  queued_valid := false;
  undefine queued_line;
  undefine queued_data;
  burst_count := 0;
  undefine burst_line;
  undefine burst_data;
  read_active := false;
  undefine read_data;
  read_count := 0;
end;


-- Request accepted (valid and ready). A store writes the inverse of the
-- value the core last stored, so a stale or lost store shows as a wrong value.
ruleset k: Kind; l: Line; w: Word do
  rule "request"
    !sweep & !miss_active & !replay_owed & pipe_count < PIPE_DEPTH
  ==>
  var r: Request;
  begin
    finalize_response();
    r.kind := k;
    r.line := l;
    r.word := w;
    if k = STORE then
      r.data := 1 - arch[l][w];
      arch[l][w] := r.data;
    else
      undefine r.data;
      expect[expect_count] := arch[l][w];
      expect_count := expect_count + 1;
    endif;
    pipe[pipe_count] := r;
    pipe_count := pipe_count + 1;
  end;
endruleset;


-- Oldest request decided in C. A hit with a corrected error presents the
-- unchecked word and owes a replay in the next cycle.
ruleset corrected: boolean do
  rule "retire or cancel"
    pipe_count > 0 & !sweep & !miss_active & !replay_owed
    & tag_valid & tag = pipe[0].line
    & (corrected -> pipe[0].kind = LOAD)
  ==>
  begin
    if pipe[0].kind = STORE then
      finalize_response();
      data[pipe[0].word] := pipe[0].data;
      dirty := true;
      retire_head();
    elsif corrected then
      core_response(1 - data[pipe[0].word]);
      replay_owed := true;
    else
      core_response(data[pipe[0].word]);
      retire_head();
    endif;
  end;
endruleset;

rule "replay"
  replay_owed
==>
begin
  core_replay();
  replay_owed := false;
end;

-- Miss in C. The victim is read whole into the eviction buffer before any
-- fill beat, and the line read goes out at once.
rule "miss"
  pipe_count > 0 & !sweep & !miss_active & !replay_owed
  & !(tag_valid & tag = pipe[0].line)
==>
begin
  finalize_response();
  assert !evict_active "eviction buffer busy at a new miss";
  if tag_valid & dirty then
    evict_active := true;
    evict_line := tag;
    evict_data := data;
    evict_count := 0;
  endif;
  tag_valid := false;
  undefine tag;
  dirty := false;
  undefine data;
  miss_active := true;
  miss_line := pipe[0].line;
  rd_valid := true;
  fill_expected := false;
  fill_count := 0;
end;

-- Missing request reissued only after the fill and the last eviction beat
rule "miss done"
  miss_active & !rd_valid & !fill_expected & fill_count = 2 & !evict_active
==>
begin
  tag_valid := true;
  tag := miss_line;
  dirty := false;
  data := fill_data;
  undefine fill_data;
  fill_count := 0;
  miss_active := false;
  undefine miss_line;
end;


-- l2_rd handshake
rule "l2 read"
  rd_valid & !sweep
==>
begin
  if read_active then
    error "L2 got a line read while a fill is outstanding";
  endif;
  read_active := true;
  read_data := l2_view(miss_line);
  read_count := 0;
  rd_valid := false;
  fill_expected := true;
end;

-- Fill beat handshake (l2_fill_ready is low during the sweep)
rule "fill beat"
  read_active & !sweep
==>
begin
  if !fill_expected then
    error "fill beat the cache does not expect";
  endif;
  fill_data[fill_count] := read_data[read_count];
  fill_count := fill_count + 1;
  if read_count = 1 then
    read_active := false;
    undefine read_data;
    read_count := 0;
    fill_expected := false;
  else
    read_count := read_count + 1;
  endif;
end;

-- Eviction beat handshake. The L2 holds l2_evict_ready low on the last
-- beat while its one queued array write is still pending.
rule "evict beat"
  evict_active & !sweep & !(evict_count = 1 & queued_valid)
==>
begin
  if burst_count > 0 & burst_line != evict_line then
    error "eviction beat of another line inside a burst";
  endif;
  burst_line := evict_line;
  burst_data[evict_count] := evict_data[evict_count];
  burst_count := burst_count + 1;
  if evict_count = 1 then
    queued_valid := true;
    queued_line := burst_line;
    queued_data := burst_data;
    burst_count := 0;
    undefine burst_line;
    undefine burst_data;
    evict_active := false;
    undefine evict_line;
    undefine evict_data;
    evict_count := 0;
  else
    evict_count := evict_count + 1;
  endif;
end;

-- L2 array write, delayed by any amount
rule "l2 array write"
  queued_valid
==>
begin
  mem[queued_line] := queued_data;
  queued_valid := false;
  undefine queued_line;
  undefine queued_data;
end;


-- Core reset. A burst cut by it is dropped at both ends, an eviction whose
-- last beat was accepted stays queued at the L2, and the data of the lines
-- the cache held is lost, so the core then expects what the L2 holds.
rule "rst_n"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  undefine expect;
  expect_count := 0;
  held_valid := false;
  undefine held_expect;
  undefine held_data;

  sweep := true;
  undefine pipe;
  pipe_count := 0;
  replay_owed := false;
  tag_valid := false;
  undefine tag;
  dirty := false;
  undefine data;
  miss_active := false;
  undefine miss_line;
  rd_valid := false;
  fill_expected := false;
  fill_count := 0;
  undefine fill_data;
  evict_active := false;
  undefine evict_line;
  undefine evict_data;
  evict_count := 0;

  burst_count := 0;
  undefine burst_line;
  undefine burst_data;
  read_active := false;
  undefine read_data;
  read_count := 0;

  for l: Line do
    arch[l] := l2_view(l);
  endfor;
end;

rule "sweep done"
  sweep
==>
begin
  sweep := false;
end;


invariant "every load awaiting a response is in the pipeline"
  expect_count <= pipe_count;

invariant "replay owed only right after a response"
  replay_owed -> held_valid;

invariant "at most one line in flight to the L2"
  !(read_active & rd_valid);

invariant "cached data matches the stores"
  (tag_valid & pipe_count = 0 & !held_valid)
  -> data = arch[tag];

invariant "an uncached line matches the stores at the L2"
  forall l: Line do
    (pipe_count = 0 & !(tag_valid & tag = l) & !(evict_active & evict_line = l))
    -> l2_matches(l)
  endforall;

liveness "every load is answered"
  expect_count = 0 & pipe_count = 0 & !replay_owed;
