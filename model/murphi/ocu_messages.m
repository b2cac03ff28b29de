-- sizes
const
  slot_count : 2;
  volume_count : 2;
  slice_count : 2;
  draw_count : 3;
  begin_limit : 3;
  queue_size : 2;
  table_size : 2;
  sequence_count : 4;

type
  slot_t : 0..slot_count - 1;
  volume_t : scalarset(volume_count);
  slice_t : 0..slice_count - 1;
  draw_t : 0..draw_count - 1;
  sequence_t : 0..sequence_count - 1;
  queue_index_t : 0..queue_size - 1;
  table_index_t : 0..table_size - 1;
  mask_t : 0..(1 << slice_count) - 1;
  count_t : 0..7;
  sum_t : 0..15;

  -- front end
  slot_phase_t : enum { slot_free, slot_open, slot_ended };
  draw_phase_t : enum { draw_new, draw_waiting, draw_rendered, draw_held, draw_culled };
  outcome_t : enum { outcome_visible, outcome_hidden, outcome_pending };

  front_slot_t : record
    phase : slot_phase_t;
    volume : volume_t;
    sequence : sequence_t;
    expected : sum_t;
  end;

  front_draw_t : record
    phase : draw_phase_t;
    volume : volume_t;
    inside : array [slot_t] of boolean;
    ideal : outcome_t;
    ideal_slot : slot_t;
    sequence : sequence_t;
  end;

  history_t : record
    last : outcome_t;
    last_slot : slot_t;
  end;

  -- spine
  entry_t : record
    slot : slot_t;
    volume : volume_t;
    sequence : sequence_t;
  end;

  speculation_phase_t : enum { speculation_empty, speculation_waiting, speculation_replay };

  speculation_t : record
    phase : speculation_phase_t;
    draw : draw_t;
    tag : sequence_t;
    verdict_sent : boolean;
  end;

  verdict_kind_t : enum { verdict_render, verdict_cull, verdict_speculative };

  verdict_t : record
    valid : boolean;
    draw : draw_t;
    kind : verdict_kind_t;
    sequence : sequence_t;
  end;

  replay_t : record
    valid : boolean;
    draw : draw_t;
    sequence : sequence_t;
  end;

  result_t : record
    valid : boolean;
    slot : slot_t;
    sum : sum_t;
    sequence : sequence_t;
  end;

  retire_t : record
    busy : boolean;
    slot : slot_t;
    volume : volume_t;
    sequence : sequence_t;
    present : array [slice_t] of boolean;
    count : array [slice_t] of count_t;
  end;

  -- depth-test unit and slice
  beat_t : record
    slot : slot_t;
    count : count_t;
    last : boolean;
  end;

  dtu_phase_t : enum { dtu_idle, dtu_open, dtu_ending };

  dtu_slot_t : record
    phase : dtu_phase_t;
    pending : count_t;
  end;

  counter_t : record
    fresh : boolean;
    ended : boolean;
    count : count_t;
  end;

  slice_state_t : record
    dtu : array [slot_t] of dtu_slot_t;
    stage_valid : boolean;
    stage : beat_t;
    counter : array [slot_t] of counter_t;
    request_valid : boolean;
    request_slot : slot_t;
  end;

var
  front_slot : array [slot_t] of front_slot_t;
  front_draw : array [draw_t] of front_draw_t;
  history : array [volume_t] of history_t;
  begins : 0..begin_limit;
  draws : 0..draw_count;
  waiting : boolean;
  front_sequence : sequence_t;

  open : array [slot_t] of boolean;
  queue : array [queue_index_t] of entry_t;
  queued : 0..queue_size;
  next_sequence : sequence_t;
  visible : array [volume_t] of boolean;
  table : array [table_index_t] of speculation_t;
  verdict : verdict_t;
  replay : replay_t;
  retire : retire_t;
  result : result_t;

  slice : array [slice_t] of slice_state_t;

function mask_bit(mask : mask_t; k : slice_t) : boolean;
begin
  return ((mask >> k) & 1) = 1;
end;

function mask_samples(mask : mask_t) : count_t;
var n : count_t;
begin
  n := 0;
  for k : slice_t do
    if mask_bit(mask, k) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function any_open() : boolean;
begin
  return exists s : slot_t do open[s] endexists;
end;

function table_used() : 0..table_size;
var n : 0..table_size;
begin
  n := 0;
  for e : table_index_t do
    if table[e].phase != speculation_empty then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_entry(e : table_index_t);
begin
  undefine table[e];
  table[e].phase := speculation_empty;
end;

-- a settled draw keeps only what the checks still read
procedure settle(d : draw_t; phase : draw_phase_t);
begin
  front_draw[d].phase := phase;
  undefine front_draw[d].volume;
  undefine front_draw[d].sequence;
  if phase = draw_rendered then
    undefine front_draw[d].ideal;
    undefine front_draw[d].ideal_slot;
  endif;
end;

-- render a draw at every depth-test unit
procedure render(d : draw_t; mask : mask_t; counted : boolean);
begin
  for s : slot_t do
    if front_draw[d].inside[s] then
      front_slot[s].expected := front_slot[s].expected + mask_samples(mask);
    endif;
  endfor;
  if counted then
    for k : slice_t do
      if mask_bit(mask, k) then
        for s : slot_t do
          if slice[k].dtu[s].phase = dtu_open then
            slice[k].dtu[s].pending := slice[k].dtu[s].pending + 1;
          endif;
        endfor;
      endif;
    endfor;
  endif;
end;

-- spine command decode
procedure spine_begin(s : slot_t);
begin
  assert !open[s] "BEGIN of a slot that is open";
  for i : queue_index_t do
    if i < queued then
      assert queue[i].slot != s "BEGIN of a slot that waits to retire";
    endif;
  endfor;
  assert !(retire.busy & retire.slot = s) "BEGIN of a slot that is retiring";
  open[s] := true;
end;

procedure spine_end(s : slot_t; v : volume_t);
begin
  assert open[s] "END of a slot that is not open";
  assert queued < queue_size "END with the retire queue full";
  open[s] := false;
  queue[queued].slot := s;
  queue[queued].volume := v;
  queue[queued].sequence := next_sequence;
  queued := queued + 1;
  next_sequence := (next_sequence + 1) % sequence_count;
end;

procedure spine_draw(d : draw_t; v : volume_t);
var found : boolean;
    tag : sequence_t;
    same : 0..queue_size;
    free : boolean;
    entry : table_index_t;
begin
  assert !verdict.valid "DRAW with the verdict register full";

  -- youngest ended query on the volume
  found := false;
  same := 0;
  for i : queue_index_t do
    if i < queued then
      if queue[i].volume = v then
        found := true;
        tag := queue[i].sequence;
        same := same + 1;
      endif;
    endif;
  endfor;

  verdict.valid := true;
  verdict.draw := d;
  if !found then
    if visible[v] then
      verdict.kind := verdict_render;
    else
      verdict.kind := verdict_cull;
    endif;
    return;
  endif;

  cover "draw matches the younger of two queries on its volume" same = 2;

  free := false;
  for e : table_index_t do
    if !free & table[e].phase = speculation_empty then
      free := true;
      entry := e;
    endif;
  endfor;

  -- the last two are met trivially in a build with one volume or with no more draws than table entries
  cover "draw inside an open query on its own volume matches an ended query"
    exists s : slot_t do open[s] & front_slot[s].volume = v endexists;
  cover "draw inside an open query on another volume matches an ended query"
    volume_count = 1 | exists s : slot_t do open[s] & front_slot[s].volume != v endexists;
  cover "draw rendered because the table is full"
    draw_count <= table_size | (!any_open() & !free);

  if any_open() | !free then
    verdict.kind := verdict_render;
  else
    verdict.kind := verdict_speculative;
    verdict.sequence := tag;
    table[entry].phase := speculation_waiting;
    table[entry].draw := d;
    table[entry].tag := tag;
    table[entry].verdict_sent := false;
  endif;
end;

-- front end
ruleset v : volume_t do
  rule "front end begins a query"
    !waiting & begins < begin_limit &
    exists s : slot_t do front_slot[s].phase = slot_free endexists
  ==>
  var s : slot_t;
      chosen : boolean;
  begin
    -- slots are interchangeable, so the lowest free one is taken
    chosen := false;
    for t : slot_t do
      if !chosen & front_slot[t].phase = slot_free then
        s := t;
        chosen := true;
      endif;
    endfor;

    begins := begins + 1;
    front_slot[s].phase := slot_open;
    front_slot[s].volume := v;
    front_slot[s].expected := 0;
    spine_begin(s);

    for k : slice_t do
      assert slice[k].dtu[s].phase = dtu_idle "BEGIN of a slot whose end beat is not sent";
      assert slice[k].counter[s].fresh & !slice[k].counter[s].ended "BEGIN of a slot that is not read out";
      assert !(slice[k].request_valid & slice[k].request_slot = s) "BEGIN of a slot with a retire request";
      slice[k].dtu[s].phase := dtu_open;
      slice[k].dtu[s].pending := 0;
    endfor;
  end;
endruleset;

ruleset s : slot_t do
  rule "front end ends a query"
    !waiting & front_slot[s].phase = slot_open
  ==>
  var v : volume_t;
  begin
    v := front_slot[s].volume;
    front_slot[s].phase := slot_ended;
    front_slot[s].sequence := front_sequence;
    front_sequence := (front_sequence + 1) % sequence_count;
    history[v].last := outcome_pending;
    history[v].last_slot := s;
    spine_end(s, v);

    for k : slice_t do
      assert slice[k].dtu[s].phase = dtu_open "END of a slot that the depth-test unit has not opened";
      slice[k].dtu[s].phase := dtu_ending;
    endfor;
  end;
endruleset;

ruleset v : volume_t do
  rule "front end issues a predicated draw"
    !waiting & draws < draw_count
  ==>
  var d : draw_t;
  begin
    d := draws;
    draws := draws + 1;
    front_draw[d].phase := draw_waiting;
    front_draw[d].volume := v;
    for s : slot_t do
      front_draw[d].inside[s] := front_slot[s].phase = slot_open;
    endfor;
    front_draw[d].ideal := history[v].last;
    if history[v].last = outcome_pending then
      front_draw[d].ideal_slot := history[v].last_slot;
    endif;
    waiting := true;
    spine_draw(d, v);
  end;
endruleset;

ruleset mask : mask_t do
  rule "front end takes a render verdict"
    verdict.valid & verdict.kind = verdict_render
  ==>
  var d : draw_t;
  begin
    d := verdict.draw;
    assert waiting & d = draws - 1 & front_draw[d].phase = draw_waiting "render verdict for a draw that is not waiting";
    render(d, mask, true);
    settle(d, draw_rendered);
    waiting := false;
    undefine verdict;
    verdict.valid := false;
  end;
endruleset;

rule "front end takes a cull verdict"
  verdict.valid & verdict.kind = verdict_cull
==>
var d : draw_t;
begin
  d := verdict.draw;
  assert waiting & d = draws - 1 & front_draw[d].phase = draw_waiting "cull verdict for a draw that is not waiting";
  settle(d, draw_culled);
  waiting := false;
  undefine verdict;
  verdict.valid := false;
end;

-- the front end knows from its own command order which query the verdict names
rule "front end takes a speculative cull"
  verdict.valid & verdict.kind = verdict_speculative
==>
var d : draw_t;
begin
  d := verdict.draw;
  assert waiting & d = draws - 1 & front_draw[d].phase = draw_waiting "speculative cull for a draw that is not waiting";
  assert front_draw[d].ideal != outcome_hidden "speculative cull after the zero result of its query";
  if front_draw[d].ideal = outcome_pending then
    assert front_slot[front_draw[d].ideal_slot].sequence = verdict.sequence "speculative cull names the wrong query";
  endif;
  front_draw[d].phase := draw_held;
  front_draw[d].sequence := verdict.sequence;
  waiting := false;
  undefine verdict;
  verdict.valid := false;

  for e : table_index_t do
    if table[e].phase != speculation_empty then
      if table[e].draw = d then
        table[e].verdict_sent := true;
      endif;
    endif;
  endfor;
end;

-- a replay is rendered outside every query, because the draw was culled when no query was open
ruleset mask : mask_t do
  rule "front end takes a replay"
    replay.valid
  ==>
  var d : draw_t;
  begin
    d := replay.draw;
    assert front_draw[d].phase != draw_held | front_draw[d].sequence = replay.sequence "replay under another sequence number";
    assert front_draw[d].phase = draw_held "replay of a draw that is not held";
    render(d, mask, false);
    settle(d, draw_rendered);
    undefine replay;
    replay.valid := false;
  end;
endruleset;

rule "front end takes a query result"
  result.valid
==>
var s : slot_t;
    nonzero : boolean;
begin
  s := result.slot;
  assert front_slot[s].phase = slot_ended "query result for a slot that has not ended";
  assert result.sequence = front_slot[s].sequence "query result with a wrong sequence number";
  assert result.sum = front_slot[s].expected "query sum differs from the samples of its draws";
  nonzero := result.sum != 0;

  for d : draw_t do
    if front_draw[d].inside[s] then
      assert front_draw[d].phase = draw_rendered | front_draw[d].phase = draw_culled
        "query result while a draw inside the query is held";
      front_draw[d].inside[s] := false;
    endif;
  endfor;

  -- a zero sum releases every held draw with its sequence number, whichever query culled it
  if !nonzero then
    for d : draw_t do
      if front_draw[d].phase = draw_held then
        if front_draw[d].sequence = result.sequence then
          cover "held draw released by a query result" true;
          settle(d, draw_culled);
        endif;
      endif;
    endfor;
  endif;

  for d : draw_t do
    if front_draw[d].phase != draw_new & front_draw[d].phase != draw_rendered &
       front_draw[d].ideal = outcome_pending then
      if front_draw[d].ideal_slot = s then
        front_draw[d].ideal := nonzero ? outcome_visible : outcome_hidden;
        undefine front_draw[d].ideal_slot;
      endif;
    endif;
  endfor;

  for v : volume_t do
    if history[v].last = outcome_pending then
      if history[v].last_slot = s then
        history[v].last := nonzero ? outcome_visible : outcome_hidden;
        undefine history[v].last_slot;
      endif;
    endif;
  endfor;

  undefine front_slot[s];
  front_slot[s].phase := slot_free;
  undefine result;
  result.valid := false;
end;

-- depth-test units
ruleset k : slice_t; s : slot_t do
  rule "depth-test unit sends a sample beat"
    slice[k].dtu[s].phase != dtu_idle & slice[k].dtu[s].pending > 0 & !slice[k].stage_valid
  ==>
  begin
    assert !slice[k].counter[s].ended "beat after the end beat of its slot";
    slice[k].stage_valid := true;
    slice[k].stage.slot := s;
    slice[k].stage.count := slice[k].dtu[s].pending;
    slice[k].stage.last := false;
    slice[k].dtu[s].pending := 0;
  end;

  rule "depth-test unit sends the end beat"
    slice[k].dtu[s].phase = dtu_ending & !slice[k].stage_valid
  ==>
  begin
    assert !slice[k].counter[s].ended "beat after the end beat of its slot";
    slice[k].stage_valid := true;
    slice[k].stage.slot := s;
    slice[k].stage.count := slice[k].dtu[s].pending;
    slice[k].stage.last := true;
    undefine slice[k].dtu[s];
    slice[k].dtu[s].phase := dtu_idle;
  end;
endruleset;

-- slices
ruleset k : slice_t do
  rule "slice writes a beat"
    slice[k].stage_valid
  ==>
  var s : slot_t;
  begin
    s := slice[k].stage.slot;
    if slice[k].counter[s].fresh then
      slice[k].counter[s].count := slice[k].stage.count;
    else
      slice[k].counter[s].count := slice[k].counter[s].count + slice[k].stage.count;
    endif;
    slice[k].counter[s].fresh := false;
    if slice[k].stage.last then
      slice[k].counter[s].ended := true;
    endif;
    undefine slice[k].stage;
    slice[k].stage_valid := false;
  end;

  rule "slice answers a retire request"
    slice[k].request_valid &
    slice[k].counter[slice[k].request_slot].ended &
    !(slice[k].stage_valid & slice[k].stage.slot = slice[k].request_slot)
  ==>
  var s : slot_t;
  begin
    s := slice[k].request_slot;
    assert retire.busy & retire.slot = s & !retire.present[k] "slice count without a retire request";
    retire.present[k] := true;
    if slice[k].counter[s].fresh then
      retire.count[k] := 0;
    else
      retire.count[k] := slice[k].counter[s].count;
    endif;
    undefine slice[k].counter[s];
    slice[k].counter[s].fresh := true;
    slice[k].counter[s].ended := false;
    undefine slice[k].request_slot;
    slice[k].request_valid := false;
  end;
endruleset;

-- spine retire
rule "spine requests the counts of the queue head"
  !retire.busy & queued > 0
==>
begin
  retire.busy := true;
  retire.slot := queue[0].slot;
  retire.volume := queue[0].volume;
  retire.sequence := queue[0].sequence;
  for k : slice_t do
    assert !slice[k].request_valid "retire request while one is pending";
    retire.present[k] := false;
    slice[k].request_valid := true;
    slice[k].request_slot := queue[0].slot;
  endfor;
end;

function retire_sum() : sum_t;
var sum : sum_t;
begin
  sum := 0;
  for k : slice_t do
    sum := sum + retire.count[k];
  endfor;
  return sum;
end;

function retire_ready() : boolean;
begin
  return retire.busy & !result.valid & forall k : slice_t do retire.present[k] endforall;
end;

-- fe_ still holds a message with the head's sequence number
function culls_on_fe() : boolean;
begin
  return exists e : table_index_t do
    table[e].phase != speculation_empty & table[e].tag = retire.sequence & !table[e].verdict_sent
  endexists;
end;

function replays_on_fe() : boolean;
begin
  return (exists e : table_index_t do
            table[e].phase = speculation_replay & table[e].tag = retire.sequence
          endexists) |
         (replay.valid & replay.sequence = retire.sequence);
end;

-- replays leave in retire order
function earlier_replays_waiting() : boolean;
begin
  return retire_sum() != 0 &
    (exists e : table_index_t do
       table[e].phase = speculation_waiting & table[e].tag = retire.sequence
     endexists) &
    (exists e : table_index_t do table[e].phase = speculation_replay endexists);
end;

-- the retire waits until fe_ has taken every message with its sequence number, because the front end
-- reads a zero result as the release of every held draw with that number
rule "spine retires the queue head"
  retire_ready() &
  !culls_on_fe() & !replays_on_fe() & !earlier_replays_waiting()
==>
var sum : sum_t;
begin
  sum := retire_sum();
  result.valid := true;
  result.slot := retire.slot;
  result.sum := sum;
  result.sequence := retire.sequence;
  visible[retire.volume] := sum != 0;

  -- pop
  assert queued > 0 & queue[0].sequence = retire.sequence "retire of an entry that is not the head";
  for i := 0 to queue_size - 2 do
    queue[i] := queue[i + 1];
  endfor;
  undefine queue[queue_size - 1];
  queued := queued - 1;

  -- resolve only the draws tagged with this sequence number
  for e : table_index_t do
    if table[e].phase = speculation_waiting then
      if table[e].tag = retire.sequence then
        if sum = 0 then
          cover "speculative cull released" true;
          clear_entry(e);
        else
          cover "speculative cull replayed" true;
          table[e].phase := speculation_replay;
        endif;
      endif;
    endif;
  endfor;

  undefine retire;
  retire.busy := false;
end;

ruleset e : table_index_t do
  rule "spine offers a replay on fe_"
    table[e].phase = speculation_replay & table[e].verdict_sent & !replay.valid
  ==>
  begin
    replay.valid := true;
    replay.draw := table[e].draw;
    replay.sequence := table[e].tag;
    clear_entry(e);
  end;
endruleset;

rule "every draw and query resolved"
  !waiting &
  (forall s : slot_t do front_slot[s].phase = slot_free endforall) &
  (forall d : draw_t do
     front_draw[d].phase = draw_new | front_draw[d].phase = draw_rendered | front_draw[d].phase = draw_culled
   endforall) &
  !verdict.valid & !replay.valid & !result.valid & !retire.busy & queued = 0 & table_used() = 0
==>
begin
end;

startstate
begin
  for s : slot_t do
    undefine front_slot[s];
    front_slot[s].phase := slot_free;
    open[s] := false;
  endfor;
  for d : draw_t do
    undefine front_draw[d];
    front_draw[d].phase := draw_new;
    for s : slot_t do
      front_draw[d].inside[s] := false;
    endfor;
  endfor;
  for v : volume_t do
    undefine history[v];
    history[v].last := outcome_visible;
    visible[v] := true;
  endfor;
  begins := 0;
  draws := 0;
  waiting := false;
  front_sequence := 0;

  undefine queue;
  queued := 0;
  next_sequence := 0;
  for e : table_index_t do
    clear_entry(e);
  endfor;
  undefine verdict;
  verdict.valid := false;
  undefine replay;
  replay.valid := false;
  undefine retire;
  retire.busy := false;
  undefine result;
  result.valid := false;

  for k : slice_t do
    undefine slice[k];
    for s : slot_t do
      slice[k].dtu[s].phase := dtu_idle;
      slice[k].counter[s].fresh := true;
      slice[k].counter[s].ended := false;
    endfor;
    slice[k].stage_valid := false;
    slice[k].request_valid := false;
  endfor;
end;

-- properties
invariant "no draw is culled for good whose query retired nonzero"
  forall d : draw_t do
    !(front_draw[d].phase = draw_culled & front_draw[d].ideal = outcome_visible)
  endforall;

invariant "the table never holds an entry tagged with a retired query"
  forall e : table_index_t do
    table[e].phase = speculation_waiting ->
      exists i : queue_index_t do i < queued & queue[i].sequence = table[e].tag endexists
  endforall;

invariant "a held draw is in the table, on fe_ or released on qr_"
  forall d : draw_t do
    front_draw[d].phase = draw_held ->
      ((exists e : table_index_t do table[e].phase != speculation_empty & table[e].draw = d endexists) |
       (replay.valid & replay.draw = d) |
       (result.valid & result.sum = 0 & result.sequence = front_draw[d].sequence))
  endforall;

-- the last two are met trivially in a build whose sequence numbers never repeat, or with one volume or fewer
-- than three draws
cover "retire waits for a speculative cull of its sequence number on fe_"
  retire_ready() & culls_on_fe();

cover "retire waits for a replay of its sequence number on fe_"
  begin_limit <= sequence_count | (retire_ready() & replays_on_fe());

cover "retire waits for the replays of an earlier retire"
  volume_count = 1 | draw_count < 3 | (retire_ready() & earlier_replays_waiting());
