-- SIZES
const
  TAGS: 2;
  LINES: 2;
  CREDITS: 2;
  VALUES: 3;          -- residue and context contents, modulo
  MEMORIES: 2;        -- 0 residue (gather), 1 context (tweak sequencer)
  CREDIT_BOUND: 5;
  AGE_CAP: 7;

-- RULES UNDER TEST
-- Each is 1 in the specification. The failure runs set one of them to 0.
const
  INGRESS_PRIORITY: 1;      -- the gather reads the bitmap only in a cycle the ingress leaves free
  GATHER_SNOOP: 1;          -- the gather applies ingress writes to the row it holds
  STALE_MASK_AT_READ: 1;    -- a read of a stale row returns zero
  WRITE_BACK_FORWARD: 1;    -- a row read while it sits in the write-back buffer comes from the buffer

type
  tag_t: 0..TAGS-1;
  line_t: 0..LINES-1;
  row_t: array [line_t] of boolean;
  age_t: 0..AGE_CAP;
  value_t: 0..VALUES-1;
  memory_t: 0..MEMORIES-1;
  action_t: enum { ACTION_IDLE, ACTION_BLOCK, ACTION_SWITCH };

  beat_t: record
    tag: tag_t;
    line: line_t;
    age: age_t;              -- cycles since its rsp_valid cycle
  end;

  update_t: record          -- second stage of the bitmap read-modify-write
    valid: boolean;
    tag: tag_t;
    line: line_t;
    age: age_t;
    data: row_t;
  end;

  row_unit_t: record        -- residue or context row pipeline
    current_valid: boolean;
    current_tag: tag_t;
    current_value: value_t;
    dirty: boolean;
    read_valid: boolean;    -- read data arrives in this cycle
    read_value: value_t;
    writeback_valid: boolean;
    writeback_tag: tag_t;
    writeback_value: value_t;
    table: array [tag_t] of value_t;
    last_written: array [tag_t] of value_t;
  end;

var
  engine_credits: 0..CREDITS;
  rsp_credit: boolean;

  -- ingress and bitmap
  beats: array [0..CREDITS-1] of beat_t;
  beat_count: 0..CREDITS;
  update: update_t;
  bitmap: array [tag_t] of row_t;
  stale: array [tag_t] of boolean;
  active: array [tag_t] of boolean;
  present: array [tag_t] of row_t;     -- lines written since admission

  -- gather view of its row
  gather_valid: boolean;
  gather_tag: tag_t;
  gather_wants_read: boolean;
  gather_read_valid: boolean;          -- read data arrives in this cycle
  gather_read_data: row_t;
  gather_row: row_t;

  -- residue and context
  unit: array [memory_t] of row_unit_t;
  context_action: action_t;            -- switch_valid reaches the tweak sequencer a cycle later
  context_target: tag_t;

-- HELPERS
function row_or_zero(t: tag_t): row_t;
var r: row_t;
begin
  for l: line_t do
    r[l] := bitmap[t][l] & !(stale[t] & STALE_MASK_AT_READ = 1);
  endfor;
  return r;
end;

function beat_of_tag_waiting(t: tag_t): boolean;
begin
  return (exists i: 0..CREDITS-1 do i < beat_count & beats[i].tag = t endexists)
         | (update.valid & update.tag = t);
end;

procedure clear_row(var r: row_t);
begin
  for l: line_t do r[l] := false; endfor;
end;

-- One cycle of a residue or context unit. A switch reads the new row and
-- puts a modified row being left into the write-back buffer, which drains
-- in a cycle without a read.
procedure row_unit_cycle(m: memory_t; action: action_t; target: tag_t);
var loaded: value_t;
begin
  alias u: unit[m] do
    if u.read_valid then
      if u.read_value != u.last_written[u.current_tag] then
        error "restored row differs from its last written value";
      endif;
      u.current_value := u.read_value;
      u.read_valid := false;
      undefine u.read_value;
    endif;

    if action = ACTION_BLOCK & u.current_valid then
      u.current_value := (u.current_value + 1) % VALUES;
      u.last_written[u.current_tag] := u.current_value;
      u.dirty := true;
    endif;

    if action = ACTION_SWITCH & !(u.current_valid & u.current_tag = target) then
      if u.current_valid & u.dirty then
        if u.writeback_valid then
          error "write-back buffer full at a command switch";
        endif;
        u.writeback_valid := true;
        u.writeback_tag := u.current_tag;
        u.writeback_value := u.current_value;
      endif;
      if u.writeback_valid & u.writeback_tag = target & WRITE_BACK_FORWARD = 1
         & !(u.current_valid & u.dirty & u.current_tag = target) then
        u.read_value := u.writeback_value;
      else
        u.read_value := u.table[target];
      endif;
      u.read_valid := true;
      u.current_valid := true;
      u.current_tag := target;
      undefine u.current_value;
      u.dirty := false;
    elsif u.writeback_valid then
      u.table[u.writeback_tag] := u.writeback_value;
      u.writeback_valid := false;
      undefine u.writeback_tag;
      undefine u.writeback_value;
    endif;
  endalias;
end;

-- START
startstate "after reset"
begin
  engine_credits := CREDITS;
  rsp_credit := false;
  undefine beats;
  beat_count := 0;
  undefine update;
  update.valid := false;
  for t: tag_t do
    clear_row(bitmap[t]);
    stale[t] := false;
    active[t] := false;
    clear_row(present[t]);
  endfor;
  gather_valid := false;
  undefine gather_tag;
  gather_wants_read := false;
  gather_read_valid := false;
  undefine gather_read_data;
  undefine gather_row;
  for m: memory_t do
    undefine unit[m];
    unit[m].current_valid := false;
    unit[m].dirty := false;
    unit[m].read_valid := false;
    unit[m].writeback_valid := false;
    for t: tag_t do
      unit[m].table[t] := 0;
      unit[m].last_written[t] := 0;
    endfor;
  endfor;
  context_action := ACTION_IDLE;
  context_target := 0;
end;

-- CYCLE
-- Inputs of a cycle: a beat (or none), an admission or a completion (or
-- neither) and the gather's action.
ruleset send: 0..TAGS*LINES; control: 0..2*TAGS; action: action_t; target: tag_t do
  rule "core_clk cycle"
    (send = 0 | engine_credits > 0)
    & (action = ACTION_SWITCH | target = 0)
    & (control = 0
       | control <= TAGS & !active[control-1] & !beat_of_tag_waiting(control-1)
       | control > TAGS & active[control-TAGS-1] & !beat_of_tag_waiting(control-TAGS-1)
         & !((gather_valid | gather_wants_read | gather_read_valid) & gather_tag = control-TAGS-1)
         & !(action = ACTION_SWITCH & target = control-TAGS-1))
    & (action != ACTION_SWITCH | active[target])
  ==>
  var port_busy: boolean;
      ingress_read: boolean;
      written_tag: tag_t;
      written_line: line_t;
      writing: boolean;
      next_update: update_t;
  begin
    -- credit reaches the engine at the end of the cycle it is high in
    if rsp_credit then
      if engine_credits = CREDITS then
        error "engine given a third credit";
      endif;
      engine_credits := engine_credits + 1;
    endif;
    rsp_credit := false;

    -- BITMAP PORT
    port_busy := false;
    writing := false;
    undefine written_tag;
    undefine written_line;
    if update.valid then
      port_busy := true;
      if active[update.tag] then
        writing := true;
        written_tag := update.tag;
        written_line := update.line;
        if !update.data[update.line] then
          bitmap[update.tag] := update.data;
          bitmap[update.tag][update.line] := true;
          present[update.tag][update.line] := true;
        else
          bitmap[update.tag] := update.data;
        endif;
        stale[update.tag] := false;
      endif;
      if update.age + 1 > CREDIT_BOUND then
        error "credit later than 5 cycles after its beat";
      endif;
      rsp_credit := true;
    endif;

    -- GATHER VIEW
    if gather_read_valid then
      gather_row := gather_read_data;
      gather_valid := true;
      gather_read_valid := false;
      undefine gather_read_data;
    endif;
    if writing & gather_valid & gather_tag = written_tag & GATHER_SNOOP = 1 then
      gather_row[written_line] := true;
    endif;
    if action = ACTION_SWITCH & !((gather_valid | gather_wants_read | gather_read_valid) & gather_tag = target) then
      gather_tag := target;
      gather_valid := false;
      undefine gather_row;
      gather_wants_read := true;
      gather_read_valid := false;
      undefine gather_read_data;
    endif;

    -- INGRESS READ
    ingress_read := beat_count > 0 & !port_busy & !(INGRESS_PRIORITY = 0 & gather_wants_read);
    undefine next_update;
    next_update.valid := false;
    if ingress_read then
      port_busy := true;
      next_update.valid := true;
      next_update.tag := beats[0].tag;
      next_update.line := beats[0].line;
      next_update.age := beats[0].age;
      next_update.data := row_or_zero(beats[0].tag);
      if beat_count = 2 then beats[0] := beats[1]; endif;
      undefine beats[beat_count-1];
      beat_count := beat_count - 1;
    endif;

    -- GATHER READ
    if gather_wants_read & !port_busy then
      port_busy := true;
      gather_wants_read := false;
      gather_read_valid := true;
      gather_read_data := row_or_zero(gather_tag);
    endif;
    update := next_update;

    -- RESIDUE AND CONTEXT
    row_unit_cycle(0, action, target);
    row_unit_cycle(1, context_action, context_target);
    context_action := action;
    context_target := target;

    -- ADMISSION AND COMPLETION
    -- Admission marks the row stale instead of spending a port cycle on clearing it.
    if control > 0 & control <= TAGS then
      active[control-1] := true;
      stale[control-1] := true;
      clear_row(present[control-1]);
    elsif control > TAGS then
      active[control-TAGS-1] := false;
    endif;

    -- BEAT AGES AND ARRIVAL
    for i: 0..CREDITS-1 do
      if i < beat_count & beats[i].age < AGE_CAP then beats[i].age := beats[i].age + 1; endif;
    endfor;
    if update.valid & update.age < AGE_CAP then update.age := update.age + 1; endif;
    if send > 0 then
      engine_credits := engine_credits - 1;
      if beat_count = CREDITS then
        error "beat arrived with the beat buffer full";
      endif;
      beats[beat_count].tag := (send - 1) / LINES;
      beats[beat_count].line := (send - 1) % LINES;
      beats[beat_count].age := 1;
      beat_count := beat_count + 1;
    endif;
  end;
endruleset;

-- CHECKS
invariant "bitmap row equals the lines written"
  forall t: tag_t do
    active[t] -> forall l: line_t do
      (bitmap[t][l] & !stale[t]) = present[t][l]
    endforall
  endforall;

invariant "gather view equals the true row"
  gather_valid -> forall l: line_t do
    gather_row[l] = (bitmap[gather_tag][l] & !stale[gather_tag])
  endforall;

invariant "credits are conserved"
  engine_credits + beat_count + (update.valid ? 1 : 0) + (rsp_credit ? 1 : 0) = CREDITS;
