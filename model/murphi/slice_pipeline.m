-- Slice table pipeline, cycle by cycle, against records applied one at a time

const
  WAYS: 2;
  COPIES: 2;
  QUEUE_DEPTH: 1;
  OUTPUT_DEPTH: 2;
  SWEEP_FORCE: 4;
  STAMP_RANGE: 4;
  TIMEOUT_LOW: 1;
  TIMEOUT_HIGH: 1;
  QUIET_LIMIT: 4;

  -- false removes the W-to-C forwarding, which the checks must catch
  FORWARD: true;

type
  packet_t: scalarset(3);
  way_t: 0..WAYS-1;
  way_select_t: 0..WAYS;
  age_t: 0..STAMP_RANGE-1;
  count_t: 0..COPIES;
  kind_t: enum {NOOP, SWEEP, INGRESS, TM, EGRESS};

  op_t: record
    kind: kind_t;
    packet: packet_t;
    copies: count_t;
  end;

  -- Ages are kept instead of stamps: the outcome only depends on the
  -- current stamp less the entry's stamp, and this folds the states that
  -- differ by a rotation of the stamp counter.
  entry_t: record
    valid: boolean;
    tag: packet_t;
    ingress: boolean;
    tm: boolean;
    expected: count_t;
    seen: count_t;
    age: age_t;
    ingress_fields: packet_t;
    tm_fields: packet_t;
  end;

  table_t: array [way_t] of entry_t;

  -- fields hold the packet whose record supplied them
  output_t: record
    valid: boolean;
    packet: packet_t;
    reason: 0..4;
    ingress: boolean;
    tm: boolean;
    egress: boolean;
    ingress_fields: packet_t;
    tm_fields: packet_t;
    egress_fields: packet_t;
    expected: count_t;
    seen: count_t;
  end;

  stage_w_t: record
    changed: way_select_t;
    entry: entry_t;
    output: boolean;
  end;

var
  queue: array [0..QUEUE_DEPTH-1] of op_t;
  queue_count: 0..QUEUE_DEPTH;

  stage_c: op_t;
  stage_w: stage_w_t;
  issued_1: boolean;
  issued_2: boolean;
  since_sweep: 0..SWEEP_FORCE;
  output_count: 0..OUTPUT_DEPTH;
  memory: table_t;
  timeout: TIMEOUT_LOW..TIMEOUT_HIGH;

  reference: table_t;
  pending: array [0..QUEUE_DEPTH] of op_t;
  pending_count: 0..QUEUE_DEPTH+1;

  quiet: 0..QUIET_LIMIT;

procedure clear_op(var op: op_t);
begin
  op.kind := NOOP;
  undefine op.packet;
  undefine op.copies;
end;

procedure clear_entry(var entry: entry_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_output(var output: output_t);
begin
  undefine output;
  output.valid := false;
end;

procedure partial_record(entry: entry_t; reason: 0..4; var output: output_t);
begin
  output.valid := true;
  output.packet := entry.tag;
  output.reason := reason;
  output.ingress := entry.ingress;
  output.tm := entry.tm;
  output.egress := false;
  if entry.ingress then
    output.ingress_fields := entry.ingress_fields;
  endif;
  if entry.tm then
    output.tm_fields := entry.tm_fields;
    output.expected := entry.expected;
  else
    output.expected := 0;
  endif;
  output.seen := entry.seen;
end;

-- oldest way (lowest-numbered on equal ages), among the expired ones only
-- when expired_only is set; WAYS when there is none
function oldest_way(table: table_t; expired_only: boolean): way_select_t;
var
  pick: way_select_t;
begin
  pick := WAYS;
  for w: way_t do
    if table[w].valid & (!expired_only | table[w].age > timeout) then
      if pick = WAYS then
        pick := w;
      elsif table[w].age > table[pick].age then
        pick := w;
      endif;
    endif;
  endfor;
  return pick;
end;

-- One table operation as the specification's operations table gives it.
-- changed is the way that must be written back, or WAYS.
procedure operate(var table: table_t; op: op_t; var output: output_t; var changed: way_select_t);
var
  hit: way_select_t;
  way: way_select_t;
begin
  clear_output(output);
  changed := WAYS;

  hit := WAYS;
  if op.kind = INGRESS | op.kind = TM | op.kind = EGRESS then
    for w: way_t do
      if table[w].valid then
        if table[w].tag = op.packet then
          hit := w;
        endif;
      endif;
    endfor;
  endif;

  switch op.kind
  case NOOP:

  case SWEEP:
    way := oldest_way(table, true);
    if way < WAYS then
      partial_record(table[way], 3, output);
      clear_entry(table[way]);
      changed := way;
    endif;

  case INGRESS, TM:
    if hit < WAYS then
      if op.kind = INGRESS & !table[hit].ingress then
        table[hit].ingress := true;
        table[hit].ingress_fields := op.packet;
        changed := hit;
      elsif op.kind = TM & !table[hit].tm then
        table[hit].tm := true;
        table[hit].tm_fields := op.packet;
        table[hit].expected := op.copies;
        changed := hit;
      endif;
    else
      way := WAYS;
      for w: way_t do
        if way = WAYS & !table[w].valid then
          way := w;
        endif;
      endfor;
      if way = WAYS then
        way := oldest_way(table, false);
        partial_record(table[way], 2, output);
      endif;
      clear_entry(table[way]);
      table[way].valid := true;
      table[way].tag := op.packet;
      table[way].age := 0;
      table[way].seen := 0;
      table[way].ingress := op.kind = INGRESS;
      table[way].tm := op.kind = TM;
      if op.kind = INGRESS then
        table[way].ingress_fields := op.packet;
        table[way].expected := 0;
      else
        table[way].tm_fields := op.packet;
        table[way].expected := op.copies;
      endif;
      changed := way;
    endif;

  case EGRESS:
    output.valid := true;
    output.packet := op.packet;
    output.egress := true;
    output.egress_fields := op.packet;
    output.tm := false;
    output.ingress := false;
    output.expected := 0;
    output.seen := 0;
    if hit = WAYS then
      output.reason := 1;
    elsif table[hit].tm then
      output.reason := 0;
      output.ingress := table[hit].ingress;
      if table[hit].ingress then
        output.ingress_fields := table[hit].ingress_fields;
      endif;
      output.tm := true;
      output.tm_fields := table[hit].tm_fields;
      output.expected := table[hit].expected;
      output.seen := table[hit].seen + 1;
      if table[hit].seen + 1 = table[hit].expected then
        clear_entry(table[hit]);
      else
        table[hit].seen := table[hit].seen + 1;
      endif;
      changed := hit;
    else
      output.reason := 4;
      output.ingress := table[hit].ingress;
      if table[hit].ingress then
        output.ingress_fields := table[hit].ingress_fields;
      endif;
      output.seen := table[hit].seen;
    endif;
  endswitch;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if !a.valid | !b.valid then
    return a.valid = b.valid;
  endif;
  return a.tag = b.tag & a.ingress = b.ingress & a.tm = b.tm & a.age = b.age &
    a.expected = b.expected & a.seen = b.seen &
    (!a.ingress | a.ingress_fields = b.ingress_fields) &
    (!a.tm | a.tm_fields = b.tm_fields);
end;

function same_output(a: output_t; b: output_t): boolean;
begin
  if !a.valid | !b.valid then
    return a.valid = b.valid;
  endif;
  return a.packet = b.packet & a.reason = b.reason &
    a.ingress = b.ingress & a.tm = b.tm & a.egress = b.egress &
    a.expected = b.expected & a.seen = b.seen &
    (!a.ingress | a.ingress_fields = b.ingress_fields) &
    (!a.tm | a.tm_fields = b.tm_fields) &
    (!a.egress | a.egress_fields = b.egress_fields);
end;

procedure age_entry(var entry: entry_t);
begin
  if entry.valid then
    entry.age := (entry.age + 1) % STAMP_RANGE;
  endif;
end;

-- An operation issues unless the write stage holds the macro port, or the
-- output buffer lacks room for every operation in flight and this one, so
-- that no later stage ever has to stall.
function may_issue(): boolean;
var
  claimed: 0..OUTPUT_DEPTH+3;
begin
  claimed := output_count + 1;
  if stage_w.output then
    claimed := claimed + 1;
  endif;
  if stage_c.kind != NOOP then
    claimed := claimed + 1;
  endif;
  return !issued_2 & claimed <= OUTPUT_DEPTH;
end;

function head_issues(): boolean;
begin
  return may_issue() & since_sweep < SWEEP_FORCE & queue_count > 0;
end;

-- One clock cycle. incoming is the record the hub writes into the queue at
-- the end of the cycle (NOOP for none), tick advances the stamp counter at
-- the end of the cycle and drain is the exporter taking one record.
procedure cycle(incoming: op_t; tick: boolean; drain: boolean);
var
  view: table_t;
  result: table_t;
  output: output_t;
  expected: output_t;
  changed: way_select_t;
  reference_changed: way_select_t;
  issue: op_t;
  allowed: boolean;
  moved: boolean;
begin
  moved := false;
  allowed := may_issue();

  -- compare stage: the way in the write stage is forwarded
  view := memory;
  if FORWARD & stage_w.changed < WAYS then
    view[stage_w.changed] := stage_w.entry;
  endif;
  result := view;
  operate(result, stage_c, output, changed);
  for w: way_t do
    if w != changed then
      assert same_entry(result[w], view[w]) "operation changed two ways";
    endif;
  endfor;

  -- reference: the next record in queue order, or the same sweep step
  if stage_c.kind = SWEEP then
    operate(reference, stage_c, expected, reference_changed);
  elsif stage_c.kind != NOOP then
    assert pending_count > 0 "record issued that the queue never held";
    assert pending[0].kind = stage_c.kind & pending[0].packet = stage_c.packet "queue order";
    operate(reference, pending[0], expected, reference_changed);
    for i := 0 to QUEUE_DEPTH-1 do
      pending[i] := pending[i+1];
    endfor;
    clear_op(pending[QUEUE_DEPTH]);
    pending_count := pending_count - 1;
  else
    clear_output(expected);
  endif;
  assert same_output(output, expected) "output record differs from the reference";

  -- cases the run must reach
  cover "forwarded way" stage_c.kind != NOOP & stage_w.changed < WAYS;
  cover "copy right behind a copy" stage_c.kind = EGRESS & stage_w.changed < WAYS &
    stage_w.entry.valid & stage_w.entry.tag = stage_c.packet & stage_w.entry.seen = 1;
  cover "entry freed behind a copy" stage_c.kind = EGRESS & stage_w.changed < WAYS &
    !stage_w.entry.valid & output.reason = 1;
  cover "sweep behind a write" stage_c.kind = SWEEP & stage_w.changed < WAYS & output.valid;
  cover "stitched" output.valid & output.reason = 0 & output.seen = 2;
  cover "orphan" output.valid & output.reason = 1;
  cover "evicted" output.valid & output.reason = 2;
  cover "timed out" output.valid & output.reason = 3;
  cover "egress before TM" output.valid & output.reason = 4;
  cover "duplicate" (stage_c.kind = INGRESS | stage_c.kind = TM) & changed = WAYS;

  -- write stage and output buffer
  if stage_w.changed < WAYS then
    memory[stage_w.changed] := stage_w.entry;
  endif;
  if drain & output_count > 0 then
    output_count := output_count - 1;
    moved := true;
  endif;
  if stage_w.output then
    assert output_count < OUTPUT_DEPTH "output buffer overflow";
    output_count := output_count + 1;
  endif;

  -- issue stage
  cover "issue held for output room" queue_count > 0 & !issued_2 & !allowed;
  cover "forced sweep ahead of a record" queue_count > 0 & allowed & since_sweep = SWEEP_FORCE;
  clear_op(issue);
  if allowed then
    if since_sweep = SWEEP_FORCE then
      issue.kind := SWEEP;
    elsif queue_count > 0 then
      issue := queue[0];
      for i := 0 to QUEUE_DEPTH-1 do
        if i < QUEUE_DEPTH-1 then
          queue[i] := queue[i+1];
        endif;
      endfor;
      clear_op(queue[QUEUE_DEPTH-1]);
      queue_count := queue_count - 1;
      moved := true;
    else
      issue.kind := SWEEP;
    endif;
  endif;

  -- advance
  stage_w.changed := changed;
  stage_w.output := output.valid;
  if changed < WAYS then
    stage_w.entry := result[changed];
  else
    clear_entry(stage_w.entry);
  endif;
  stage_c := issue;
  issued_2 := issued_1;
  issued_1 := issue.kind != NOOP;
  if issue.kind = SWEEP then
    since_sweep := 0;
  elsif since_sweep < SWEEP_FORCE then
    since_sweep := since_sweep + 1;
  endif;

  -- queue write from the steering bus
  if incoming.kind != NOOP then
    assert queue_count < QUEUE_DEPTH "queue overflow";
    queue[queue_count] := incoming;
    queue_count := queue_count + 1;
    pending[pending_count] := incoming;
    pending_count := pending_count + 1;
  endif;

  -- stamp tick
  if tick then
    for w: way_t do
      age_entry(memory[w]);
      age_entry(reference[w]);
    endfor;
    age_entry(stage_w.entry);
  endif;

  -- table against the reference once the write stage has landed
  for w: way_t do
    if stage_w.changed = w then
      assert same_entry(stage_w.entry, reference[w]) "table differs from the reference";
    else
      assert same_entry(memory[w], reference[w]) "table differs from the reference";
    endif;
  endfor;

  -- While the exporter takes records, queued records must keep issuing.
  if drain & !moved & (queue_count > 0 | output_count > 0) then
    assert quiet < QUIET_LIMIT "deadlock";
    quiet := quiet + 1;
  else
    quiet := 0;
  endif;
end;

ruleset limit: TIMEOUT_LOW..TIMEOUT_HIGH do
startstate "cleared"
begin
  timeout := limit;
  for i := 0 to QUEUE_DEPTH-1 do
    clear_op(queue[i]);
  endfor;
  queue_count := 0;
  clear_op(stage_c);
  stage_w.changed := WAYS;
  stage_w.output := false;
  clear_entry(stage_w.entry);
  issued_1 := false;
  issued_2 := false;
  since_sweep := 0;
  output_count := 0;
  for w: way_t do
    clear_entry(memory[w]);
    clear_entry(reference[w]);
  endfor;
  for i := 0 to QUEUE_DEPTH do
    clear_op(pending[i]);
  endfor;
  pending_count := 0;
  quiet := 0;
end;
endruleset;

-- Environment: the hub writes at most one record a cycle when the queue
-- has room after this cycle's issue, the stamp may tick in any cycle, and
-- the exporter may hold off in any cycle.
ruleset tick: boolean; drain: boolean do
  rule "idle"
    true
  ==>
  var
    none: op_t;
  begin
    clear_op(none);
    cycle(none, tick, drain);
  end;

  ruleset packet: packet_t do
    rule "ingress"
      (queue_count < QUEUE_DEPTH | head_issues())
    ==>
    var
      arrival: op_t;
    begin
      arrival.kind := INGRESS;
      arrival.packet := packet;
      undefine arrival.copies;
      cycle(arrival, tick, drain);
    end;

    rule "egress"
      (queue_count < QUEUE_DEPTH | head_issues())
    ==>
    var
      arrival: op_t;
    begin
      arrival.kind := EGRESS;
      arrival.packet := packet;
      undefine arrival.copies;
      cycle(arrival, tick, drain);
    end;

    ruleset copies: 1..COPIES do
      rule "tm"
        (queue_count < QUEUE_DEPTH | head_issues())
      ==>
      var
        arrival: op_t;
      begin
        arrival.kind := TM;
        arrival.packet := packet;
        arrival.copies := copies;
        cycle(arrival, tick, drain);
      end;
    endruleset;
  endruleset;
endruleset;
