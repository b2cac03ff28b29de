-- sizes
const
  slot_count : 2;
  volume_count : 2;
  draw_count : 4;
  begin_limit : 3;
  queue_size : 2;
  table_size : 2;
  sequence_count : 4;

type
  slot_t : 0..slot_count - 1;
  volume_t : scalarset(volume_count);
  draw_t : 0..draw_count - 1;
  sequence_t : 0..sequence_count - 1;
  queue_index_t : 0..queue_size - 1;
  table_index_t : 0..table_size - 1;
  counts_t : enum { counts_absent, counts_zero, counts_nonzero };

  -- front end
  slot_phase_t : enum { slot_free, slot_open, slot_ended };
  draw_phase_t : enum { draw_new, draw_pipeline, draw_rendered, draw_held, draw_culled };
  outcome_t : enum { outcome_visible, outcome_hidden, outcome_pending };

  front_slot_t : record
    phase : slot_phase_t;
    volume : volume_t;
  end;

  front_draw_t : record
    phase : draw_phase_t;
    issued_open : boolean;
    verdict_sent : boolean;
    ideal : outcome_t;
    ideal_slot : slot_t;
  end;

  history_t : record
    last : outcome_t;
    last_slot : slot_t;
  end;

  -- command register and decision stages
  command_kind_t : enum { command_begin, command_end, command_draw };

  command_t : record
    valid : boolean;
    kind : command_kind_t;
    slot : slot_t;
    volume : volume_t;
    draw : draw_t;
  end;

  match_stage_t : record
    valid : boolean;
    draw : draw_t;
    volume : volume_t;
    match : array [queue_index_t] of boolean;
    head : sequence_t;
    any_open : boolean;
    resolved : boolean;
    result : boolean;
  end;

  decision_stage_t : record
    valid : boolean;
    draw : draw_t;
    found : boolean;
    tag : sequence_t;
    visible : boolean;
    any_open : boolean;
    resolved : boolean;
    result : boolean;
  end;

  -- spine tables
  entry_t : record
    valid : boolean;
    slot : slot_t;
    volume : volume_t;
    sequence : sequence_t;
  end;

  speculation_phase_t : enum { speculation_empty, speculation_waiting, speculation_replay };

  speculation_t : record
    phase : speculation_phase_t;
    draw : draw_t;
    tag : sequence_t;
  end;

  verdict_kind_t : enum { verdict_render, verdict_cull };

  verdict_t : record
    valid : boolean;
    draw : draw_t;
    kind : verdict_kind_t;
  end;

  retire_t : record
    valid : boolean;
    sequence : sequence_t;
    slot : slot_t;
    volume : volume_t;
    nonzero : boolean;
  end;

var
  front_slot : array [slot_t] of front_slot_t;
  front_draw : array [draw_t] of front_draw_t;
  history : array [volume_t] of history_t;
  begins : 0..begin_limit;
  draws : 0..draw_count;

  command : command_t;
  match_stage : match_stage_t;
  decision_stage : decision_stage_t;

  queue : array [queue_index_t] of entry_t;
  head : sequence_t;
  queued : 0..queue_size;
  open_count : 0..slot_count;
  visible : array [volume_t] of boolean;
  table : array [table_index_t] of speculation_t;
  verdict : verdict_t;
  retire : retire_t;

function index_of(s : sequence_t) : queue_index_t;
begin
  return s % queue_size;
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

-- the entry's cull verdict still waits in the fe_ verdict register
function unaccepted(e : table_index_t) : boolean;
begin
  return verdict.valid & verdict.draw = table[e].draw;
end;

-- an entry marked for replay whose cull verdict fe_ has taken
function replay_due() : boolean;
begin
  return exists e : table_index_t do table[e].phase = speculation_replay & !unaccepted(e) endexists;
end;

function stalled(ready : boolean) : boolean;
begin
  return decision_stage.valid & verdict.valid & !(ready & !replay_due());
end;

-- fe_ still holds a speculative cull or a replay with this sequence number
function tagged_on_fe(s : sequence_t) : boolean;
begin
  return exists e : table_index_t do
    table[e].phase != speculation_empty & table[e].tag = s &
    (unaccepted(e) | table[e].phase = speculation_replay)
  endexists;
end;

function tagged_waiting(s : sequence_t) : boolean;
begin
  return exists e : table_index_t do table[e].phase = speculation_waiting & table[e].tag = s endexists;
end;

-- one clock cycle
procedure cycle(offer : command_t; ready : boolean; counts : counts_t);
var
  retiring : boolean;
  retiring_sequence : sequence_t;
  stall : boolean;

  -- D2 outputs
  found : boolean;
  tag : sequence_t;
  age : 0..queue_size;
  best : 0..queue_size;
  next_decision : decision_stage_t;

  -- D3 outputs
  resolved : boolean;
  result : boolean;
  new_verdict : verdict_t;
  write_table : boolean;
  free_entry : table_index_t;
  free_found : boolean;

  -- D1 outputs
  next_match : match_stage_t;

  -- fe_ output
  replay_found : boolean;
  replay_entry : table_index_t;
  verdict_leaves : boolean;

  -- R1
  next_retire : retire_t;
  candidate : sequence_t;
  drawn : boolean;
  hold : boolean;
  d : draw_t;
  s : slot_t;
begin
  retiring := retire.valid;
  if retiring then
    retiring_sequence := retire.sequence;
  endif;
  stall := stalled(ready);

  -- D2 youngest match, visibility bit and retire result
  undefine next_decision;
  next_decision.valid := false;
  if match_stage.valid then
    found := false;
    best := 0;
    for i : queue_index_t do
      if match_stage.match[i] then
        age := (i + queue_size - index_of(match_stage.head)) % queue_size;
        if !found | age > best then
          best := age;
        endif;
        found := true;
      endif;
    endfor;
    next_decision.valid := true;
    next_decision.draw := match_stage.draw;
    next_decision.found := found;
    next_decision.any_open := match_stage.any_open;
    next_decision.resolved := match_stage.resolved;
    if match_stage.resolved then
      next_decision.result := match_stage.result;
    endif;
    if found then
      tag := (match_stage.head + best) % sequence_count;
      next_decision.tag := tag;
      if retiring & tag = retiring_sequence & !match_stage.resolved then
        cover "draw in D2 takes the retire result" true;
        next_decision.resolved := true;
        next_decision.result := retire.nonzero;
      endif;
    else
      if retiring & retire.volume = match_stage.volume then
        next_decision.visible := retire.nonzero;
      else
        next_decision.visible := visible[match_stage.volume];
      endif;
    endif;
  endif;

  -- D3 decision
  write_table := false;
  undefine new_verdict;
  new_verdict.valid := false;
  resolved := false;
  if decision_stage.valid then
    resolved := decision_stage.resolved;
    if resolved then
      result := decision_stage.result;
    endif;
    if !resolved & decision_stage.found & retiring then
      if decision_stage.tag = retiring_sequence then
        cover "draw in D3 takes the retire result" true;
        cover "draw stalled in D3 takes the retire result" stall;
        resolved := true;
        result := retire.nonzero;
      endif;
    endif;

    if !stall then
      d := decision_stage.draw;
      new_verdict.valid := true;
      new_verdict.draw := d;
      if resolved then
        new_verdict.kind := result ? verdict_render : verdict_cull;
      elsif !decision_stage.found then
        new_verdict.kind := decision_stage.visible ? verdict_render : verdict_cull;
      elsif decision_stage.any_open | table_used() = table_size then
        cover "draw in D3 rendered because the table is full" !decision_stage.any_open;
        new_verdict.kind := verdict_render;
      else
        new_verdict.kind := verdict_cull;
        write_table := true;
        free_found := false;
        for e : table_index_t do
          if !free_found & table[e].phase = speculation_empty then
            free_found := true;
            free_entry := e;
          endif;
        endfor;
      endif;
    endif;
  endif;

  -- fe_ sends a replay whose verdict has been taken ahead of a waiting verdict
  replay_found := false;
  if ready then
    for e : table_index_t do
      if !replay_found & table[e].phase = speculation_replay & !unaccepted(e) then
        cover "replay ahead of a waiting verdict" verdict.valid;
        replay_found := true;
        replay_entry := e;
      endif;
    endfor;
  endif;
  verdict_leaves := verdict.valid & ready & !replay_found;

  -- D1 command register
  undefine next_match;
  next_match.valid := false;
  if command.valid & !stall & command.kind = command_draw then
    next_match.valid := true;
    next_match.draw := command.draw;
    next_match.volume := command.volume;
    next_match.head := head;
    next_match.any_open := open_count > 0;
    next_match.resolved := false;
    for i : queue_index_t do
      next_match.match[i] := queue[i].valid & queue[i].volume = command.volume;
      -- the entry popped in this cycle is left out, because the table scan for it happens now
      if retiring & i = index_of(retiring_sequence) then
        cover "draw in D1 in the cycle that pops a match" next_match.match[i];
        next_match.match[i] := false;
      endif;
    endfor;
  endif;

  -- R1 takes the next entry whose counts are present
  undefine next_retire;
  next_retire.valid := false;
  if counts != counts_absent then
    if retiring then
      candidate := (retiring_sequence + 1) % sequence_count;
    else
      candidate := head;
    endif;
    if queued > 0 & queue[index_of(candidate)].valid & queue[index_of(candidate)].sequence = candidate then
      -- the commit waits until fe_ has taken every message with the candidate's sequence number, counting
      -- the draw that D3 culls now, because the front end reads a zero result as their release
      drawn := false;
      if write_table then
        drawn := decision_stage.tag = candidate;
      endif;
      hold := tagged_on_fe(candidate) | drawn;
      cover "commit waits for a speculative cull on fe_" tagged_on_fe(candidate);
      cover "commit waits for a draw culled in D3" drawn;

      -- replays leave in retire order
      if counts = counts_nonzero & (tagged_waiting(candidate) | drawn) then
        if (exists e : table_index_t do table[e].phase = speculation_replay endexists) then
          cover "commit waits for the replays of an earlier retire" true;
          hold := true;
        endif;
        if retiring then
          if retire.nonzero & tagged_waiting(retiring_sequence) then
            hold := true;
          endif;
        endif;
      endif;
    else
      hold := true;
    endif;

    if !hold then
      cover "retires in consecutive cycles" retiring;
      next_retire.valid := true;
      next_retire.sequence := candidate;
      next_retire.slot := queue[index_of(candidate)].slot;
      next_retire.volume := queue[index_of(candidate)].volume;
      next_retire.nonzero := counts = counts_nonzero;
    endif;
  endif;

  -- apply fe_ transfer
  if verdict_leaves then
    front_draw[verdict.draw].verdict_sent := true;
    undefine verdict;
    verdict.valid := false;
  endif;
  if replay_found then
    cover "replay on fe_" true;
    d := table[replay_entry].draw;
    assert front_draw[d].phase = draw_held "replay of a draw that is not held";
    assert front_draw[d].verdict_sent "replay ahead of its verdict";
    front_draw[d].phase := draw_rendered;
    clear_entry(replay_entry);
  endif;

  -- apply R2 bit write, pop and table scan
  if retiring then
    assert !tagged_on_fe(retiring_sequence) "retire while fe_ holds a message with its sequence number";
    visible[retire.volume] := retire.nonzero;
    assert queued > 0 & head = retiring_sequence "retire of an entry that is not the head";
    undefine queue[index_of(head)];
    queue[index_of(head)].valid := false;
    head := (head + 1) % sequence_count;
    queued := queued - 1;

    for e : table_index_t do
      if table[e].phase = speculation_waiting then
        if table[e].tag = retiring_sequence then
          d := table[e].draw;
          if retire.nonzero then
            table[e].phase := speculation_replay;
          else
            cover "speculative cull released" true;
            assert front_draw[d].phase = draw_held "release of a draw that is not held";
            front_draw[d].phase := draw_culled;
            clear_entry(e);
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- apply D3 verdict and table write
  if new_verdict.valid then
    d := new_verdict.draw;
    assert !verdict.valid "verdict register overrun";
    verdict := new_verdict;
    if write_table then
      assert !front_draw[d].issued_open "draw inside an open query culled speculatively";
      assert free_found "speculation table overflow";
      table[free_entry].phase := speculation_waiting;
      table[free_entry].draw := d;
      table[free_entry].tag := decision_stage.tag;
      front_draw[d].phase := draw_held;
    elsif new_verdict.kind = verdict_render then
      front_draw[d].phase := draw_rendered;
    else
      front_draw[d].phase := draw_culled;
    endif;
  endif;

  -- apply BEGIN and END
  if command.valid & !stall & command.kind = command_begin then
    open_count := open_count + 1;
  endif;
  if command.valid & !stall & command.kind = command_end then
    open_count := open_count - 1;
    assert queued < queue_size "END with the retire queue full";
    s := command.slot;
    queue[index_of((head + queued) % sequence_count)].valid := true;
    queue[index_of((head + queued) % sequence_count)].slot := s;
    queue[index_of((head + queued) % sequence_count)].volume := command.volume;
    queue[index_of((head + queued) % sequence_count)].sequence := (head + queued) % sequence_count;
    queued := queued + 1;
  endif;

  -- apply stage registers
  if stall then
    if resolved & !decision_stage.resolved then
      decision_stage.resolved := true;
      decision_stage.result := result;
    endif;
    if next_decision.valid then
      if next_decision.resolved & !match_stage.resolved then
        match_stage.resolved := true;
        match_stage.result := next_decision.result;
      endif;
    endif;
  else
    decision_stage := next_decision;
    match_stage := next_match;
    command := offer;
  endif;

  -- front end view of the accepted command
  if offer.valid & !stall then
    switch offer.kind
    case command_begin:
      front_slot[offer.slot].phase := slot_open;
      front_slot[offer.slot].volume := offer.volume;
      begins := begins + 1;
    case command_end:
      front_slot[offer.slot].phase := slot_ended;
      history[offer.volume].last := outcome_pending;
      history[offer.volume].last_slot := offer.slot;
    case command_draw:
      d := offer.draw;
      draws := draws + 1;
      front_draw[d].phase := draw_pipeline;
      front_draw[d].verdict_sent := false;
      front_draw[d].issued_open := exists t : slot_t do front_slot[t].phase = slot_open endexists;
      front_draw[d].ideal := history[offer.volume].last;
      if history[offer.volume].last = outcome_pending then
        front_draw[d].ideal_slot := history[offer.volume].last_slot;
      endif;
    endswitch;
  endif;

  -- query result of the retired slot
  if retiring then
    s := retire.slot;
    for t : draw_t do
      if front_draw[t].phase != draw_new & front_draw[t].ideal = outcome_pending then
        if front_draw[t].ideal_slot = s then
          front_draw[t].ideal := retire.nonzero ? outcome_visible : outcome_hidden;
          undefine front_draw[t].ideal_slot;
        endif;
      endif;
    endfor;
    for w : volume_t do
      if history[w].last = outcome_pending then
        if history[w].last_slot = s then
          history[w].last := retire.nonzero ? outcome_visible : outcome_hidden;
          undefine history[w].last_slot;
        endif;
      endif;
    endfor;
    undefine front_slot[s];
    front_slot[s].phase := slot_free;
  endif;

  retire := next_retire;
end;

-- inputs of a cycle are the command offered, fe_ ready and the slice counts
ruleset ready : boolean; counts : counts_t do
  rule "cycle without a command"
    true
  ==>
  var offer : command_t;
  begin
    undefine offer;
    offer.valid := false;
    cycle(offer, ready, counts);
  end;

  ruleset v : volume_t do
    rule "cycle with BEGIN"
      begins < begin_limit & exists s : slot_t do front_slot[s].phase = slot_free endexists &
      !stalled(ready)
    ==>
    var offer : command_t;
        chosen : boolean;
    begin
      undefine offer;
      offer.valid := true;
      offer.kind := command_begin;
      offer.volume := v;
      -- slots are interchangeable, so the lowest free one is taken
      chosen := false;
      for s : slot_t do
        if !chosen & front_slot[s].phase = slot_free then
          offer.slot := s;
          chosen := true;
        endif;
      endfor;
      cycle(offer, ready, counts);
    end;

    rule "cycle with DRAW"
      draws < draw_count & !stalled(ready)
    ==>
    var offer : command_t;
    begin
      undefine offer;
      offer.valid := true;
      offer.kind := command_draw;
      offer.volume := v;
      offer.draw := draws;
      cycle(offer, ready, counts);
    end;
  endruleset;

  ruleset s : slot_t do
    rule "cycle with END"
      front_slot[s].phase = slot_open & !stalled(ready)
    ==>
    var offer : command_t;
    begin
      undefine offer;
      offer.valid := true;
      offer.kind := command_end;
      offer.slot := s;
      offer.volume := front_slot[s].volume;
      cycle(offer, ready, counts);
    end;
  endruleset;
endruleset;

startstate
begin
  for s : slot_t do
    undefine front_slot[s];
    front_slot[s].phase := slot_free;
  endfor;
  for d : draw_t do
    undefine front_draw[d];
    front_draw[d].phase := draw_new;
  endfor;
  for v : volume_t do
    undefine history[v];
    history[v].last := outcome_visible;
    visible[v] := true;
  endfor;
  begins := 0;
  draws := 0;

  undefine command;
  command.valid := false;
  undefine match_stage;
  match_stage.valid := false;
  undefine decision_stage;
  decision_stage.valid := false;

  for i : queue_index_t do
    undefine queue[i];
    queue[i].valid := false;
  endfor;
  head := 0;
  queued := 0;
  open_count := 0;
  for e : table_index_t do
    clear_entry(e);
  endfor;
  undefine verdict;
  verdict.valid := false;
  undefine retire;
  retire.valid := false;
end;

-- properties
invariant "no draw is culled for good whose query retired nonzero"
  forall d : draw_t do
    !(front_draw[d].phase = draw_culled & front_draw[d].ideal = outcome_visible)
  endforall;

invariant "no table entry is tagged with a retired query"
  forall e : table_index_t do
    table[e].phase = speculation_waiting ->
      (queue[index_of(table[e].tag)].valid & queue[index_of(table[e].tag)].sequence = table[e].tag)
  endforall;

liveness "every draw and query can resolve"
  (forall s : slot_t do front_slot[s].phase = slot_free endforall) &
  (forall d : draw_t do
     front_draw[d].phase = draw_new | front_draw[d].phase = draw_rendered | front_draw[d].phase = draw_culled
   endforall) &
  !command.valid & !match_stage.valid & !decision_stage.valid & !verdict.valid & !retire.valid &
  queued = 0 & table_used() = 0;
