-- Record order from the three input ports to the slice queues

const
  PACKETS: 2;
  COPIES: 2;
  SLICES: 2;
  STAGE_DEPTH: 2;
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 3;
  STALLED_SLICE: 1;
  QUIET_LIMIT: 4;

  -- exporter back-pressure on the stalled slice
  HOLD: true;

  -- When false, full port stages hand on their newest group, a fault that
  -- the order checks must catch.
  OLDEST_FIRST: true;

  -- When false, the hub has one pipeline per stream, one queue and one
  -- credit counter per stream in each slice, and the older-record launch
  -- rule. The two switches below only act on that hub.
  LOCKSTEP: true;
  STREAM_DEPTH: 1;
  COUNT_LAUNCHING: false;
  TM_FOLLOWS_INGRESS: true;

  QUEUE_SLOTS: (LOCKSTEP ? QUEUE_DEPTH : 3 * STREAM_DEPTH);
  KINDS: COPIES + 2;
  RECORDS: PACKETS * KINDS;

type
  packet_t: 0..PACKETS-1;
  slice_t: 0..SLICES-1;
  stream_t: 0..2;
  kind_t: 0..KINDS-1;
  group_t: 0..RECORDS;
  status_t: enum {IDLE, OFFERED, HELD, APPLIED};

  -- kind 0 ingress, 1 TM, 2 and up the egress copies in the order sent
  slot_t: record
    full: boolean;
    packet: packet_t;
    kind: kind_t;
  end;

  lanes_t: array [stream_t] of slot_t;
  returns_t: array [slice_t] of array [stream_t] of boolean;

var
  -- sources
  slice_of: array [packet_t] of slice_t;
  copies: array [packet_t] of 0..COPIES;
  status: array [packet_t] of array [kind_t] of status_t;
  group: array [packet_t] of array [kind_t] of group_t;
  offer: lanes_t;
  next_group: group_t;
  moved: boolean;
  quiet: 0..QUIET_LIMIT;

  -- lock-step hub
  stage: array [0..STAGE_DEPTH-1] of lanes_t;
  stage_count: 0..STAGE_DEPTH;
  stage_ready: boolean;
  intake: array [0..SKID_DEPTH-1] of lanes_t;
  intake_count: 0..SKID_DEPTH;
  intake_ready: boolean;
  hash: lanes_t;
  launch: lanes_t;
  credit: array [slice_t] of 0..QUEUE_DEPTH;

  -- per-stream hub
  skid: array [stream_t] of array [0..SKID_DEPTH-1] of slot_t;
  skid_count: array [stream_t] of 0..SKID_DEPTH;
  stream_hash: lanes_t;
  stream_launch: lanes_t;
  stream_credit: array [slice_t] of array [stream_t] of 0..STREAM_DEPTH;

  -- slices
  returning: returns_t;
  queue: array [slice_t] of array [0..QUEUE_SLOTS-1] of slot_t;
  queue_count: array [slice_t] of 0..QUEUE_SLOTS;
  issued_1: array [slice_t] of boolean;
  issued_2: array [slice_t] of boolean;

function stream_of(kind: kind_t): stream_t;
begin
  if kind >= 2 then
    return 2;
  endif;
  return kind;
end;

procedure make_empty(var slot: slot_t);
begin
  slot.full := false;
  undefine slot.packet;
  undefine slot.kind;
end;

procedure empty_lanes(var lanes: lanes_t);
begin
  for s: stream_t do
    make_empty(lanes[s]);
  endfor;
end;

function lanes_empty(lanes: lanes_t): boolean;
begin
  return forall s: stream_t do !lanes[s].full endforall;
end;

function target(slot: slot_t): slice_t;
begin
  return slice_of[slot.packet];
end;

-- accepted earlier, or in the same cycle on a lower stream
function older(a: slot_t; b: slot_t): boolean;
var
  group_a: group_t;
  group_b: group_t;
begin
  group_a := group[a.packet][a.kind];
  group_b := group[b.packet][b.kind];
  return group_a < group_b | (group_a = group_b & stream_of(a.kind) < stream_of(b.kind));
end;

function next_egress(packet: packet_t): kind_t;
begin
  for kind: kind_t do
    if kind >= 2 & status[packet][kind] = IDLE then
      return kind;
    endif;
  endfor;
  return 0;
end;

-- ownership and order checks on the record a slice issues
procedure apply(slice: slice_t; slot: slot_t);
var
  other: slot_t;
begin
  assert slot.full "slice issued an empty queue entry";
  assert status[slot.packet][slot.kind] = HELD "record applied twice or never accepted";
  assert target(slot) = slice "record applied in a foreign slice";

  for kind: kind_t do
    if kind < slot.kind then
      assert status[slot.packet][kind] = APPLIED "packet order";
    endif;
  endfor;

  other.full := true;
  for packet: packet_t do
    for kind: kind_t do
      if status[packet][kind] = HELD & slice_of[packet] = slice & !(packet = slot.packet & kind = slot.kind) then
        other.packet := packet;
        other.kind := kind;
        if older(other, slot) then
          if group[packet][kind] = group[slot.packet][slot.kind] then
            error "same-cycle order";
          else
            error "slice order";
          endif;
        endif;
      endif;
    endfor;
  endfor;

  status[slot.packet][slot.kind] := APPLIED;
  undefine group[slot.packet][slot.kind];
end;

procedure write_queue(slice: slice_t; slot: slot_t);
var
  same_stream: 0..QUEUE_SLOTS;
begin
  assert queue_count[slice] < QUEUE_SLOTS "slice queue overflow";
  queue[slice][queue_count[slice]] := slot;
  queue_count[slice] := queue_count[slice] + 1;

  if !LOCKSTEP then
    same_stream := 0;
    for i := 0 to QUEUE_SLOTS-1 do
      if i < queue_count[slice] then
        if stream_of(queue[slice][i].kind) = stream_of(slot.kind) then
          same_stream := same_stream + 1;
        endif;
      endif;
    endfor;
    assert same_stream <= STREAM_DEPTH "stream queue overflow";
  endif;
end;

procedure pop_queue(slice: slice_t);
begin
  for i := 0 to QUEUE_SLOTS-2 do
    queue[slice][i] := queue[slice][i+1];
  endfor;
  make_empty(queue[slice][QUEUE_SLOTS-1]);
  queue_count[slice] := queue_count[slice] - 1;
end;

-- Table pipeline issue: the queue head leaves unless the slot is taken by
-- the write of the operation issued two cycles before, or the stalled
-- slice is held by back-pressure.
procedure slice_issue(hold: boolean);
var
  issue: boolean;
  head: slot_t;
begin
  for k: slice_t do
    for s: stream_t do
      returning[k][s] := false;
    endfor;
    issue := queue_count[k] > 0 & !issued_2[k] & !(k = STALLED_SLICE & hold);
    if issue then
      head := queue[k][0];
      apply(k, head);
      moved := true;
      -- The lock-step hub counts returns per slice, so one lane serves and
      -- the states that differ only by stream fold into one.
      returning[k][LOCKSTEP ? 0 : stream_of(head.kind)] := true;
      pop_queue(k);
    endif;
    issued_2[k] := issued_1[k];
    issued_1[k] := issue;
  endfor;
end;

function records_for(lanes: lanes_t; k: slice_t): 0..3;
var
  count: 0..3;
begin
  count := 0;
  for s: stream_t do
    if lanes[s].full then
      if target(lanes[s]) = k then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function group_fits(): boolean;
begin
  return !lanes_empty(hash) & forall k: slice_t do records_for(hash, k) <= credit[k] endforall;
end;

-- The port stages count a group, with or without records, in every cycle
-- in which their ready is high, and hand their oldest group to the intake in
-- every cycle in which the intake's ready is high. The intake keeps only
-- groups with records. Both readies are registers.
procedure lockstep_cycle(accepted: lanes_t; returned: returns_t);
var
  need: array [slice_t] of 0..3;
  fits: boolean;
  gained: 0..3;
  pop: boolean;
  intake_ready_next: boolean;
  handed: lanes_t;
begin
  -- launch check on the hash stage
  for k: slice_t do
    need[k] := records_for(hash, k);
  endfor;
  fits := group_fits();

  -- credits
  for k: slice_t do
    gained := 0;
    for s: stream_t do
      if returned[k][s] then
        gained := gained + 1;
      endif;
    endfor;
    assert credit[k] + gained - (fits ? need[k] : 0) <= QUEUE_DEPTH "credit overflow";
    credit[k] := credit[k] + gained - (fits ? need[k] : 0);
  endfor;

  -- steering bus into the slice queues, ingress first
  for s: stream_t do
    if launch[s].full then
      moved := true;
      write_queue(target(launch[s]), launch[s]);
    endif;
  endfor;

  -- advance
  if fits then
    moved := true;
    launch := hash;
  else
    empty_lanes(launch);
  endif;
  pop := (fits | lanes_empty(hash)) & intake_count > 0;
  intake_ready_next := !(intake_count > 0 & !pop & (intake_count = SKID_DEPTH | intake_ready));
  if fits | lanes_empty(hash) then
    if intake_count > 0 then
      moved := true;
      hash := intake[0];
      for i := 0 to SKID_DEPTH-2 do
        intake[i] := intake[i+1];
      endfor;
      empty_lanes(intake[SKID_DEPTH-1]);
      intake_count := intake_count - 1;
    else
      empty_lanes(hash);
    endif;
  endif;

  -- port stages to the intake
  if intake_ready & stage_count > 0 then
    handed := stage[0];
    if !OLDEST_FIRST & stage_count = STAGE_DEPTH then
      handed := stage[STAGE_DEPTH-1];
      stage[STAGE_DEPTH-1] := stage[0];
    endif;
    for i := 0 to STAGE_DEPTH-2 do
      stage[i] := stage[i+1];
    endfor;
    empty_lanes(stage[STAGE_DEPTH-1]);
    stage_count := stage_count - 1;
    if !lanes_empty(handed) then
      assert intake_count < SKID_DEPTH "intake overflow";
      moved := true;
      intake[intake_count] := handed;
      intake_count := intake_count + 1;
    endif;
  endif;
  if stage_ready then
    assert stage_count < STAGE_DEPTH "port stage overflow";
    stage[stage_count] := accepted;
    stage_count := stage_count + 1;
  endif;
  stage_ready := stage_count < STAGE_DEPTH;
  intake_ready := intake_ready_next;
end;

-- A head launches when its slice has a credit for its stream and no older
-- record of another stream for that slice is still in the hub. A head that
-- launches in this cycle is only counted when COUNT_LAUNCHING is set.
procedure stream_cycle(accepted: lanes_t; returned: returns_t);
var
  decided: array [stream_t] of boolean;
  launching: array [stream_t] of boolean;
  pick: 0..3;
  head: slot_t;
  blocked: boolean;
  k: slice_t;
begin
  -- launch decisions, oldest head first
  for s: stream_t do
    decided[s] := !stream_hash[s].full;
    launching[s] := false;
  endfor;
  for round := 0 to 2 do
    pick := 3;
    for s: stream_t do
      if !decided[s] then
        if pick = 3 then
          pick := s;
        elsif older(stream_hash[s], stream_hash[pick]) then
          pick := s;
        endif;
      endif;
    endfor;
    if pick < 3 then
      head := stream_hash[pick];
      k := target(head);
      blocked := false;
      for s: stream_t do
        if s != pick then
          for i := 0 to SKID_DEPTH-1 do
            if i < skid_count[s] then
              if target(skid[s][i]) = k & older(skid[s][i], head) then
                blocked := true;
              endif;
            endif;
          endfor;
          if stream_hash[s].full & (COUNT_LAUNCHING | !launching[s]) then
            if target(stream_hash[s]) = k & older(stream_hash[s], head) then
              blocked := true;
            endif;
          endif;
        endif;
      endfor;
      launching[pick] := !blocked & stream_credit[k][pick] > 0;
      decided[pick] := true;
    endif;
  endfor;

  -- credits
  for k2: slice_t do
    for s: stream_t do
      if launching[s] & target(stream_hash[s]) = k2 then
        stream_credit[k2][s] := stream_credit[k2][s] - 1;
      endif;
      if returned[k2][s] then
        assert stream_credit[k2][s] < STREAM_DEPTH "credit overflow";
        stream_credit[k2][s] := stream_credit[k2][s] + 1;
      endif;
    endfor;
  endfor;

  -- steering buses into the slice queues, ingress first on a tie
  for s: stream_t do
    if stream_launch[s].full then
      moved := true;
      write_queue(target(stream_launch[s]), stream_launch[s]);
    endif;
  endfor;

  -- advance
  for s: stream_t do
    if launching[s] then
      moved := true;
      stream_launch[s] := stream_hash[s];
    else
      make_empty(stream_launch[s]);
    endif;
    if launching[s] | !stream_hash[s].full then
      if skid_count[s] > 0 then
        moved := true;
        stream_hash[s] := skid[s][0];
        for i := 0 to SKID_DEPTH-2 do
          skid[s][i] := skid[s][i+1];
        endfor;
        make_empty(skid[s][SKID_DEPTH-1]);
        skid_count[s] := skid_count[s] - 1;
      else
        make_empty(stream_hash[s]);
      endif;
    endif;
    if accepted[s].full then
      skid[s][skid_count[s]] := accepted[s];
      skid_count[s] := skid_count[s] + 1;
    endif;
  endfor;
end;

-- Only the order of the acceptance groups matters, so they are renumbered
-- from 0 each cycle to keep histories from splitting the state space.
procedure renumber_groups();
var
  present: array [group_t] of boolean;
  rank: array [group_t] of group_t;
  count: group_t;
begin
  for g: group_t do
    present[g] := false;
  endfor;
  for p: packet_t do
    for kind: kind_t do
      if status[p][kind] = HELD then
        present[group[p][kind]] := true;
      endif;
    endfor;
  endfor;
  count := 0;
  for g: group_t do
    rank[g] := count;
    if present[g] then
      count := count + 1;
    endif;
  endfor;
  for p: packet_t do
    for kind: kind_t do
      if status[p][kind] = HELD then
        group[p][kind] := rank[group[p][kind]];
      endif;
    endfor;
  endfor;
  next_group := count;
end;

ruleset mapping: 0..(1 << PACKETS) - 1 do
startstate "reset"
begin
  for p: packet_t do
    slice_of[p] := (mapping >> p) & 1;
    copies[p] := 0;
    for kind: kind_t do
      status[p][kind] := IDLE;
      undefine group[p][kind];
    endfor;
  endfor;
  empty_lanes(offer);
  next_group := 0;
  moved := false;
  quiet := 0;

  for i := 0 to STAGE_DEPTH-1 do
    empty_lanes(stage[i]);
  endfor;
  stage_count := 0;
  stage_ready := LOCKSTEP;
  for i := 0 to SKID_DEPTH-1 do
    empty_lanes(intake[i]);
  endfor;
  intake_count := 0;
  intake_ready := LOCKSTEP;
  empty_lanes(hash);
  empty_lanes(launch);

  for s: stream_t do
    for i := 0 to SKID_DEPTH-1 do
      make_empty(skid[s][i]);
    endfor;
    skid_count[s] := 0;
  endfor;
  empty_lanes(stream_hash);
  empty_lanes(stream_launch);

  for k: slice_t do
    if LOCKSTEP then
      credit[k] := QUEUE_DEPTH;
      undefine stream_credit[k];
    else
      undefine credit[k];
      for s: stream_t do
        stream_credit[k][s] := STREAM_DEPTH;
      endfor;
    endif;
    for s: stream_t do
      returning[k][s] := false;
    endfor;
    for i := 0 to QUEUE_SLOTS-1 do
      make_empty(queue[k][i]);
    endfor;
    queue_count[k] := 0;
    issued_1[k] := false;
    issued_2[k] := false;
  endfor;
end;
endruleset;

-- One clock cycle. Each source may start offering a record that its packet
-- allows: the ingress record first, the TM record once the ingress record
-- has been offered, and each egress copy once the TM record has been offered.
-- An offer is held until the port accepts it. Packets are numbered in the
-- order of their ingress records, which loses no case because every slice
-- mapping is tried. The exporter may hold the stalled slice in any cycle in
-- which it would issue. A hold in another cycle changes nothing.
ruleset ig_choice: 0..PACKETS; tm_choice: 0..PACKETS*COPIES; eg_choice: 0..PACKETS;
        stall: boolean do
rule "cycle"
  (ig_choice = PACKETS |
    (!offer[0].full & status[ig_choice][0] = IDLE &
     (ig_choice = 0 | status[ig_choice - 1][0] != IDLE))) &
  (tm_choice = PACKETS*COPIES |
    (!offer[1].full & status[tm_choice / COPIES][1] = IDLE &
     (status[tm_choice / COPIES][0] != IDLE | ig_choice = tm_choice / COPIES))) &
  (eg_choice = PACKETS |
    (!offer[2].full &
     (status[eg_choice][1] != IDLE & next_egress(eg_choice) >= 2 & next_egress(eg_choice) <= copies[eg_choice] + 1 |
      status[eg_choice][1] = IDLE & tm_choice < PACKETS*COPIES & tm_choice / COPIES = eg_choice))) &
  (!stall | HOLD & queue_count[STALLED_SLICE] > 0 & !issued_2[STALLED_SLICE])
==>
var
  ready: array [stream_t] of boolean;
  accepted: lanes_t;
  returned: returns_t;
  packet: packet_t;
begin
  -- offers
  if ig_choice < PACKETS then
    offer[0].full := true;
    offer[0].packet := ig_choice;
    offer[0].kind := 0;
    status[ig_choice][0] := OFFERED;
  endif;
  if tm_choice < PACKETS*COPIES then
    packet := tm_choice / COPIES;
    copies[packet] := tm_choice % COPIES + 1;
    offer[1].full := true;
    offer[1].packet := packet;
    offer[1].kind := 1;
    status[packet][1] := OFFERED;
  endif;
  if eg_choice < PACKETS then
    offer[2].full := true;
    offer[2].packet := eg_choice;
    offer[2].kind := next_egress(eg_choice);
    status[eg_choice][offer[2].kind] := OFFERED;
  endif;

  -- port handshake
  if LOCKSTEP then
    for s: stream_t do
      ready[s] := stage_ready;
    endfor;
  else
    for s: stream_t do
      ready[s] := skid_count[s] < SKID_DEPTH;
    endfor;
    if TM_FOLLOWS_INGRESS then
      ready[1] := ready[1] & ready[0];
    endif;
    ready[2] := ready[2] & ready[1];
  endif;
  empty_lanes(accepted);
  for s: stream_t do
    if offer[s].full & ready[s] then
      accepted[s] := offer[s];
      status[offer[s].packet][offer[s].kind] := HELD;
      group[offer[s].packet][offer[s].kind] := next_group;
      make_empty(offer[s]);
    endif;
  endfor;
  if !lanes_empty(accepted) then
    next_group := next_group + 1;
    moved := true;
  endif;

  -- cases the run must reach
  cover "group waits for credits" !LOCKSTEP | !lanes_empty(hash) & !group_fits();
  cover "group split over both slices"
    !LOCKSTEP | group_fits() & records_for(hash, 0) > 0 & records_for(hash, 1) > 0;
  cover "whole group for one slice"
    !LOCKSTEP | group_fits() & exists k: slice_t do records_for(hash, k) = 3 endexists;
  cover "head waits for a credit"
    LOCKSTEP | exists s: stream_t do
      stream_hash[s].full & stream_credit[target(stream_hash[s])][s] = 0
    endexists;
  cover "stalled slice holds a record" !HOLD | stall;
  cover "full port stages hold a record behind a waiting group"
    !LOCKSTEP | stage_count = STAGE_DEPTH & !lanes_empty(hash) & !group_fits() &
      exists i: 0..STAGE_DEPTH-1 do !lanes_empty(stage[i]) endexists;
  cover "records offered while the port stages are full"
    !LOCKSTEP | !stage_ready & exists s: stream_t do offer[s].full endexists;
  cover "two packets accepted together"
    exists a: stream_t do exists b: stream_t do
      accepted[a].full & accepted[b].full & accepted[a].packet != accepted[b].packet
    endexists endexists;

  -- slices, then the hub
  returned := returning;
  slice_issue(stall);
  if LOCKSTEP then
    lockstep_cycle(accepted, returned);
  else
    stream_cycle(accepted, returned);
  endif;
  renumber_groups();

  -- In cycles without back-pressure, a record in the block or at a port
  -- must move within a few cycles.
  if !stall & !moved & exists p: packet_t do
      exists kind: kind_t do status[p][kind] = OFFERED | status[p][kind] = HELD endexists
    endexists then
    assert quiet < QUIET_LIMIT "deadlock";
    quiet := quiet + 1;
  else
    quiet := 0;
  endif;
  moved := false;
end;
endruleset;
