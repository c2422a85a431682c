-- SIZES
const
  TAGS: 2;
  MIN_LINES: 2;
  MAX_LINES: 2;
  LINE_INDEXES: 3;    -- line 2 lies outside every window
  RING: 4;            -- staging lines
  WINDOWS: 2;
  CREDITS: 2;
  GENERATIONS: 2;     -- ghost command numbers per tag, modulo

-- RULES UNDER TEST
-- Each is 1 in the specification. The failure runs set one of them to 0.
const
  DESC_READY_FALLS: 1;        -- desc_ready is low in the cycle after a handshake
  LOOKUP_AFTER_ADMISSION: 1;  -- a beat taken after a handshake is looked up after that admission
  ADMISSION_AFTER_LOOKUP: 1;  -- an admission waits for the lookup of every beat taken before it
  DUPLICATE_CHECK: 1;
  ENGINE_WAITS_LATE_BEATS: 1; -- next descriptor of a tag only when no old beat can come
  ENGINE_DISCARDS_STALE: 1;   -- responses to reads from before a core reset are discarded
  ABORT_WAITS_LINES: 1;       -- ABORTED only after every line has arrived

type
  tag_t: scalarset(TAGS);
  line_t: 0..LINE_INDEXES-1;
  length_t: MIN_LINES..MAX_LINES;
  count_t: 0..MAX_LINES;
  slot_t: 0..RING-1;
  generation_t: 0..GENERATIONS-1;
  credit_t: 0..CREDITS;
  status_t: enum { STATUS_OK, STATUS_ABORTED, STATUS_REJECT_TAG };
  engine_state_t: enum { ENGINE_IDLE, ENGINE_PRESENT, ENGINE_ACTIVE };

  beat_t: record
    tag: tag_t;
    line: line_t;
    generation: generation_t;
    stray: boolean;          -- sent for a tag that the engine has no command on
    behind_handshake: boolean;
  end;

  command_t: record
    active: boolean;
    generation: generation_t;
    length: length_t;
    start: slot_t;
    present: array [line_t] of boolean;
    written: count_t;         -- lines gathered, written and acknowledged
    aborted: boolean;
    queued: boolean;         -- completion presented or waiting in the register
  end;

  window_t: record
    tag: tag_t;
    generation: generation_t;
    length: length_t;
    released: boolean;
  end;

  line_owner_t: record
    owned: boolean;
    written: boolean;
  end;

  engine_tag_t: record
    state: engine_state_t;
    generation: generation_t;
    length: length_t;
    unsent: array [line_t] of boolean;
    completed: boolean;
    previous: boolean;       -- completion of the previous command still due
    previous_generation: generation_t;
  end;

var
  -- transport engine
  engine: array [tag_t] of engine_tag_t;
  engine_credits: credit_t;
  stale_valid: boolean;
  stale: beat_t;
  core_reset_left: boolean;

  -- wires
  desc_valid: boolean;
  desc_tag: tag_t;
  desc_length: length_t;
  desc_generation: generation_t;
  credit_wire: credit_t;

  -- core reset
  core_rst_asserted: boolean;
  core_in_reset: boolean;
  grants_left: credit_t;

  -- slice
  desc_ready: boolean;
  hold_valid: boolean;
  hold_tag: tag_t;
  hold_length: length_t;
  hold_generation: generation_t;
  beats: array [0..CREDITS-1] of beat_t;
  beat_count: credit_t;
  command: array [tag_t] of command_t;
  window: array [0..WINDOWS-1] of window_t;
  window_count: 0..WINDOWS;
  ring_tail: slot_t;
  ring_used: 0..RING;
  staging: array [slot_t] of line_owner_t;
  cpl_valid: boolean;
  cpl_tag: tag_t;
  cpl_status: status_t;
  cpl_generation: generation_t;

-- HELPERS
function next_generation(g: generation_t): generation_t;
begin
  if g = GENERATIONS-1 then return 0; else return g+1; endif;
end;

function slot_of(start: slot_t; line: line_t): slot_t;
begin
  return (start + line) % RING;
end;

function all_sent(t: tag_t): boolean;
begin
  return forall l: line_t do !engine[t].unsent[l] endforall;
end;

function all_present(t: tag_t): boolean;
begin
  return forall l: line_t do l >= command[t].length | command[t].present[l] endforall;
end;

function window_offset(w: 0..WINDOWS): 0..RING;
var sum: 0..RING;
begin
  sum := 0;
  for v: 0..WINDOWS-1 do
    if v < w then sum := sum + window[v].length; endif;
  endfor;
  return sum;
end;

function engine_free(t: tag_t): boolean;
begin
  if engine[t].state = ENGINE_IDLE then return true; endif;
  if engine[t].state = ENGINE_PRESENT then return false; endif;
  return all_sent(t) & !engine[t].previous;
end;

function stray_waiting(t: tag_t): boolean;
begin
  return exists i: 0..CREDITS-1 do
    i < beat_count & beats[i].stray & beats[i].tag = t endexists;
end;

procedure clear_engine_tag(t: tag_t);
begin
  engine[t].state := ENGINE_IDLE;
  undefine engine[t].length;
  for l: line_t do engine[t].unsent[l] := false; endfor;
  engine[t].completed := false;
  engine[t].previous := false;
  undefine engine[t].previous_generation;
end;

procedure clear_command(t: tag_t);
begin
  undefine command[t];
  command[t].active := false;
end;

procedure push_beat(t: tag_t; l: line_t; g: generation_t; s: boolean);
begin
  assert engine_credits > 0 "beat sent without a credit";
  if beat_count = CREDITS then
    error "beat arrived with the beat buffer full";
  endif;
  engine_credits := engine_credits - 1;
  beats[beat_count].tag := t;
  beats[beat_count].line := l;
  beats[beat_count].generation := g;
  beats[beat_count].stray := s;
  beats[beat_count].behind_handshake := hold_valid;
  beat_count := beat_count + 1;
end;

-- rsp_credit has no flop on the way to the engine, and the engine ignores
-- it while core_rst_n is asserted, so a pulse sent in the synchroniser's
-- cycles never arrives.
procedure emit_credit();
begin
  if !core_rst_asserted then
    credit_wire := credit_wire + 1;
  endif;
end;

procedure pop_beat();
begin
  if beat_count = 2 then
    beats[0] := beats[1];
  endif;
  undefine beats[beat_count-1];
  beat_count := beat_count - 1;
  emit_credit();
end;

procedure reset_slice_core();
begin
  desc_ready := false;
  hold_valid := false;
  undefine hold_tag;
  undefine hold_length;
  undefine hold_generation;
  undefine beats;
  beat_count := 0;
  for t: tag_t do clear_command(t); endfor;
  undefine window;
  window_count := 0;
  ring_tail := 0;
  ring_used := 0;
  for s: slot_t do
    undefine staging[s];
    staging[s].owned := false;
  endfor;
  cpl_valid := false;
  undefine cpl_tag;
  undefine cpl_status;
  undefine cpl_generation;
  grants_left := CREDITS;
end;

-- START
startstate "power on"
begin
  for t: tag_t do
    clear_engine_tag(t);
    engine[t].generation := 0;
  endfor;
  engine_credits := 0;
  stale_valid := false;
  undefine stale;
  core_reset_left := true;
  desc_valid := false;
  undefine desc_tag;
  undefine desc_length;
  undefine desc_generation;
  credit_wire := 0;
  core_rst_asserted := false;
  core_in_reset := false;
  reset_slice_core();
end;

-- TRANSPORT ENGINE
ruleset t: tag_t; n: length_t do
  rule "engine presents a descriptor"
    !core_rst_asserted & !desc_valid & engine_free(t) & !stray_waiting(t)
  ==>
  begin
    if engine[t].state = ENGINE_ACTIVE & !engine[t].completed then
      engine[t].previous := true;
      engine[t].previous_generation := engine[t].generation;
    endif;
    -- A duplicate still in the network when the tag is presented again
    if ENGINE_WAITS_LATE_BEATS = 0 & !stale_valid & engine[t].state = ENGINE_ACTIVE then
      stale_valid := true;
      stale.tag := t;
      stale.line := 0;
      stale.generation := engine[t].generation;
      stale.stray := false;
      stale.behind_handshake := false;
    endif;
    engine[t].state := ENGINE_PRESENT;
    engine[t].generation := next_generation(engine[t].generation);
    engine[t].length := n;
    for l: line_t do engine[t].unsent[l] := false; endfor;
    engine[t].completed := false;
    desc_valid := true;
    desc_tag := t;
    desc_length := n;
    desc_generation := engine[t].generation;
  end;
endruleset;

ruleset t: tag_t; l: line_t do
  rule "engine sends a beat"
    !core_rst_asserted & engine_credits > 0 & engine[t].state = ENGINE_ACTIVE & engine[t].unsent[l]
  ==>
  begin
    engine[t].unsent[l] := false;
    push_beat(t, l, engine[t].generation, false);
  end;

  rule "engine sends a duplicate"
    !core_rst_asserted & engine_credits > 0 & engine[t].state = ENGINE_ACTIVE
    & !engine[t].completed & l < engine[t].length & !engine[t].unsent[l]
  ==>
  begin
    push_beat(t, l, engine[t].generation, false);
  end;

  rule "engine sends a beat outside the window"
    !core_rst_asserted & engine_credits > 0
    & engine[t].state = ENGINE_ACTIVE & !engine[t].completed & l >= engine[t].length
  ==>
  begin
    push_beat(t, l, engine[t].generation, false);
  end;

  rule "engine sends a beat of a tag it has no command on"
    !core_rst_asserted & engine_credits > 0 & l = 0
    & engine[t].state = ENGINE_IDLE & !(desc_valid & desc_tag = t)
  ==>
  begin
    push_beat(t, l, 0, true);
  end;
endruleset;

-- Only the failure runs leave a beat of an older command in the network.
rule "engine sends a stale beat"
  stale_valid & !core_rst_asserted & engine_credits > 0
==>
begin
  push_beat(stale.tag, stale.line, stale.generation, false);
  stale_valid := false;
  undefine stale;
end;

rule "engine counts a credit"
  credit_wire > 0
==>
begin
  credit_wire := credit_wire - 1;
  if !core_rst_asserted then
    if engine_credits = CREDITS then
      error "engine given a third credit";
    endif;
    engine_credits := engine_credits + 1;
  endif;
end;

-- DESCRIPTOR HANDSHAKE AND ADMISSION
rule "descriptor handshake"
  desc_valid & desc_ready & !core_in_reset
==>
begin
  if hold_valid then
    error "descriptor taken with the holding register full";
  endif;
  for i: 0..CREDITS-1 do
    if i < beat_count then beats[i].behind_handshake := false; endif;
  endfor;
  hold_valid := true;
  hold_tag := desc_tag;
  hold_length := desc_length;
  hold_generation := desc_generation;
  if DESC_READY_FALLS = 1 then
    desc_ready := false;
  endif;
  engine[desc_tag].state := ENGINE_ACTIVE;
  for l: line_t do
    engine[desc_tag].unsent[l] := l < desc_length;
  endfor;
  desc_valid := false;
  undefine desc_tag;
  undefine desc_length;
  undefine desc_generation;
end;

rule "desc_ready register"
  !core_in_reset & desc_ready != (grants_left = 0 & !hold_valid & RING - ring_used >= MAX_LINES)
==>
begin
  desc_ready := !desc_ready;
end;

rule "admission"
  !core_in_reset & hold_valid & (!command[hold_tag].active | !cpl_valid)
  & (ADMISSION_AFTER_LOOKUP = 0 | forall i: 0..CREDITS-1 do i >= beat_count | beats[i].behind_handshake endforall)
==>
var head: slot_t;
begin
  if command[hold_tag].active then
    cpl_valid := true;
    cpl_tag := hold_tag;
    cpl_status := STATUS_REJECT_TAG;
    cpl_generation := hold_generation;
  else
    if RING - ring_used < hold_length then
      error "window admitted without room in the ring";
    endif;
    head := (ring_tail + ring_used) % RING;
    for l: line_t do
      if l < hold_length then
        if staging[slot_of(head, l)].owned then
          error "staging line given to two commands";
        endif;
        staging[slot_of(head, l)].owned := true;
        staging[slot_of(head, l)].written := false;
      endif;
    endfor;
    ring_used := ring_used + hold_length;
    window[window_count].tag := hold_tag;
    window[window_count].generation := hold_generation;
    window[window_count].length := hold_length;
    window[window_count].released := false;
    window_count := window_count + 1;
    command[hold_tag].active := true;
    command[hold_tag].generation := hold_generation;
    command[hold_tag].length := hold_length;
    command[hold_tag].start := head;
    for l: line_t do command[hold_tag].present[l] := false; endfor;
    command[hold_tag].written := 0;
    command[hold_tag].aborted := false;
    command[hold_tag].queued := false;
  endif;
  hold_valid := false;
  undefine hold_tag;
  undefine hold_length;
  undefine hold_generation;
end;

-- INGRESS
rule "ingress takes a beat"
  !core_in_reset & beat_count > 0
  & !(LOOKUP_AFTER_ADMISSION = 1 & beats[0].behind_handshake & hold_valid)
==>
var s: slot_t;
begin
  alias b: beats[0]; c: command[b.tag] do
    if !c.active then
      -- dropped, unknown tag
    elsif b.line >= c.length then
      -- dropped, outside the window
    elsif c.present[b.line] & DUPLICATE_CHECK = 1 then
      -- dropped, duplicate
    else
      s := slot_of(c.start, b.line);
      if b.stray | b.generation != c.generation then
        error "beat written into another command's window";
      endif;
      if !staging[s].owned then
        error "beat written into a free staging line";
      endif;
      if staging[s].written then
        error "staging line written twice";
      endif;
      staging[s].written := true;
      c.present[b.line] := true;
    endif;
  endalias;
  pop_beat();
end;

rule "credit grant after reset"
  !core_in_reset & grants_left > 0
==>
begin
  grants_left := grants_left - 1;
  emit_credit();
end;

-- GATHER, EGRESS AND COMPLETION
ruleset t: tag_t do
  -- Gather read, AXI write and its B response as one step, in line order.
  rule "line gathered and written"
    !core_in_reset & command[t].active & !command[t].aborted
    & command[t].written < command[t].length & command[t].present[command[t].written]
  ==>
  begin
    alias c: command[t]; line: staging[slot_of(command[t].start, command[t].written)] do
      if !line.written | !line.owned then
        error "gather read a line that is not its command's data";
      endif;
    endalias;
    command[t].written := command[t].written + 1;
  end;

  rule "completion presented"
    !core_in_reset & command[t].active & !command[t].queued & !cpl_valid
    & (command[t].aborted & (all_present(t) | ABORT_WAITS_LINES = 0)
       | !command[t].aborted & command[t].written = command[t].length)
  ==>
  begin
    command[t].queued := true;
    cpl_valid := true;
    cpl_tag := t;
    cpl_generation := command[t].generation;
    if command[t].aborted then
      cpl_status := STATUS_ABORTED;
    else
      cpl_status := STATUS_OK;
    endif;
  end;
endruleset;

rule "completion handshake"
  cpl_valid & !core_rst_asserted
==>
var found: boolean;
begin
  alias e: engine[cpl_tag] do
    if cpl_status = STATUS_REJECT_TAG then
      if e.state != ENGINE_ACTIVE | e.generation != cpl_generation | e.completed then
        error "REJECT_TAG that the engine does not expect";
      endif;
      e.completed := true;
      for l: line_t do e.unsent[l] := false; endfor;
    else
      if e.state = ENGINE_ACTIVE & e.generation = cpl_generation & !e.completed then
        if !all_sent(cpl_tag) then
          error "completion while lines of the command can still arrive";
        endif;
        e.completed := true;
      elsif e.previous & e.previous_generation = cpl_generation then
        e.previous := false;
        undefine e.previous_generation;
      else
        error "completion that the engine does not expect";
      endif;

      -- tag is free, window waits for its turn
      found := false;
      for w: 0..WINDOWS-1 do
        if w < window_count & !found then
          if window[w].tag = cpl_tag & window[w].generation = cpl_generation & !window[w].released then
            window[w].released := true;
            found := true;
          endif;
        endif;
      endfor;
      assert found "completed command has no window";
      clear_command(cpl_tag);
    endif;
  endalias;
  cpl_valid := false;
  undefine cpl_tag;
  undefine cpl_status;
  undefine cpl_generation;
end;

rule "oldest window freed"
  !core_in_reset & window_count > 0 & window[0].released
==>
begin
  for l: line_t do
    if l < window[0].length then
      undefine staging[slot_of(ring_tail, l)];
      staging[slot_of(ring_tail, l)].owned := false;
    endif;
  endfor;
  ring_tail := (ring_tail + window[0].length) % RING;
  ring_used := ring_used - window[0].length;
  for w: 0..WINDOWS-2 do
    window[w] := window[w+1];
  endfor;
  undefine window[WINDOWS-1];
  window_count := window_count - 1;
end;

-- RESETS
rule "noc_rst_n alone"
  !core_in_reset & exists t: tag_t do command[t].active & !command[t].queued & !command[t].aborted endexists
==>
begin
  for t: tag_t do
    if command[t].active & !command[t].queued then
      command[t].aborted := true;
    endif;
  endfor;
end;

-- The engine sees the pin, the slice logic sees it two cycles later.
rule "core_rst_n asserted"
  core_reset_left & !core_rst_asserted & !core_in_reset
==>
begin
  core_reset_left := false;
  core_rst_asserted := true;
  engine_credits := 0;
  credit_wire := 0;
  desc_valid := false;
  undefine desc_tag;
  undefine desc_length;
  undefine desc_generation;
  for t: tag_t do
    if ENGINE_DISCARDS_STALE = 0 & !stale_valid & engine[t].state = ENGINE_ACTIVE then
      for l: line_t do
        if engine[t].unsent[l] & !stale_valid then
          stale_valid := true;
          stale.tag := t;
          stale.line := l;
          stale.generation := engine[t].generation;
          stale.stray := false;
          stale.behind_handshake := false;
        endif;
      endfor;
    endif;
    clear_engine_tag(t);
  endfor;
end;

rule "core reset reaches the slice logic"
  core_rst_asserted & !core_in_reset
==>
begin
  core_in_reset := true;
  reset_slice_core();
end;

rule "core_rst_n released"
  core_rst_asserted & core_in_reset
==>
begin
  core_rst_asserted := false;
end;

rule "core reset release reaches the slice logic"
  !core_rst_asserted & core_in_reset
==>
begin
  core_in_reset := false;
end;

-- CHECKS
invariant "credits are conserved"
  !core_rst_asserted & !core_in_reset
  -> engine_credits + credit_wire + beat_count + grants_left = CREDITS;

invariant "no credit while the slice is in reset"
  core_in_reset -> engine_credits = 0 & beat_count = 0;

invariant "after quiescence the engine holds both credits"
  !core_rst_asserted & !core_in_reset & beat_count = 0 & credit_wire = 0 & grants_left = 0
  -> engine_credits = CREDITS;

invariant "staging lines of one command only"
  forall t: tag_t do
    command[t].active ->
      forall l: line_t do
        l >= command[t].length |
        staging[slot_of(command[t].start, l)].owned
      endforall
  endforall;

invariant "a present line holds its own data"
  forall t: tag_t do
    command[t].active ->
      forall l: line_t do
        l >= command[t].length |
        command[t].present[l] = staging[slot_of(command[t].start, l)].written
      endforall
  endforall;

invariant "windows in admission order"
  forall w: 0..WINDOWS-1 do
    w < window_count ->
      window_offset(w) + window[w].length <= ring_used
      & (!window[w].released & command[window[w].tag].active
         -> command[window[w].tag].start = (ring_tail + window_offset(w)) % RING)
  endforall
  & ring_used = window_offset(window_count);

invariant "no completion before all lines"
  forall t: tag_t do command[t].active & command[t].queued -> all_present(t) endforall;

liveness "the slice can drain"
  !core_rst_asserted & !core_in_reset & window_count = 0 & beat_count = 0 & !hold_valid & !cpl_valid;
