-- Pair-record read-modify-write pipeline, two banks and the shared read mux, cycle by cycle

-- Pairs 0 and 1 share bank 0 (rows 0 and 1), pair 2 is in bank 1. One rule firing is one core
-- clock edge. A header's age is its cycle number, so its read is the edge ending age 4, its
-- state update the edge ending age 6 and its write-back the edge ending age 7.

const
  PAIRS: 3;
  STAGES: 7;
  LAG_LIMIT: 4;

  -- Core clock edges from a command's acceptance to its last decision, its install edge and
  -- the state update edge of its read-back
  DECISION_AGE: 5;
  INSTALL_AGE: 6;
  READBACK_AGE: 8;

  -- Planted faults, 0 for none: 1 no forwarding, 2 read-back checked against its own bank only,
  -- 3 install cancels nothing, 4 record register kept while idle and no install mark,
  -- 5 no install mark, 6 forwarding compare on the bank only, 7 no held slot
  FAULT: 0;

type
  pair_t: 0..PAIRS-1;
  bit_t: 0..1;
  age_t: 1..STAGES;
  access_t: 0..3;
  lag_t: 0..LAG_LIMIT;

  -- A copy of one record. lag[d] counts the ordered direction-d updates that the copy lacks.
  -- Owner and epoch tag the B and C words and version tags the A word. Installs change both.
  record_t: record
    owner: pair_t;
    epoch: bit_t;
    version: bit_t;
    lag: array[bit_t] of lag_t;
  end;

  entry_t: record
    pair: pair_t;
    direction: bit_t;
    header_error: boolean;
    loaded: boolean;
    data: record_t;
    expect: record_t;
    write_back: boolean;
  end;

  stage_t: record
    busy: boolean;
    entry: entry_t;
  end;

  readback_t: record
    age: 0..STAGES;
    pair: pair_t;
    loaded: boolean;
    data: record_t;
    expect: record_t;
  end;

  command_t: enum { IDLE, INSTALL, READBACK };

var
  phase: bit_t;
  pipe: array[age_t] of stage_t;
  sram: array[pair_t] of record_t;
  epoch: array[pair_t] of bit_t;

  record_loaded: boolean;
  record_valid: boolean;
  record_forward: boolean;
  record_pair: pair_t;
  record_data: record_t;

  command: command_t;
  command_pair: pair_t;
  command_scheduled: boolean;
  command_age: 0..READBACK_AGE;
  hold: boolean;
  readback: readback_t;

function bank(pair: pair_t): bit_t;
begin
  if pair = PAIRS - 1 then
    return 1;
  endif;
  return 0;
end;

function same_record(a: record_t; b: record_t): boolean;
begin
  return a.owner = b.owner
       & a.epoch = b.epoch
       & a.version = b.version
       & a.lag[0] = b.lag[0]
       & a.lag[1] = b.lag[1];
end;

-- The record as ordered so far
function ordered(pair: pair_t): record_t;
var
  result: record_t;
begin
  result.owner := pair;
  result.epoch := epoch[pair];
  result.version := epoch[pair];
  result.lag[0] := 0;
  result.lag[1] := 0;
  return result;
end;

-- Forwarding compare against the record register
function forwards(pair: pair_t): boolean;
begin
  if FAULT = 1 then
    return false;
  endif;
  if FAULT = 4 then
    return record_loaded & record_forward & record_pair = pair;
  endif;
  if FAULT = 6 then
    return record_valid & record_forward & bank(record_pair) = bank(pair);
  endif;
  return record_valid & record_forward & record_pair = pair;
end;

-- B and C from the record register, A from the pass's own read
function merged(own: record_t): record_t;
var
  result: record_t;
begin
  result := record_data;
  result.version := own.version;
  return result;
end;

function matches_ordered(pair: pair_t): boolean;
var
  expect: record_t;
begin
  expect := ordered(pair);
  return same_record(sram[pair], expect);
end;

function read_edge_free(k: age_t): boolean;
begin
  if !pipe[k].busy then
    return true;
  endif;
  if command = INSTALL | FAULT = 2 then
    return bank(pipe[k].entry.pair) != bank(command_pair);
  endif;
  return false;
end;

procedure behind(var copy: record_t; pair: pair_t; direction: bit_t);
begin
  if copy.owner = pair & copy.epoch = epoch[pair] then
    assert copy.lag[direction] < LAG_LIMIT "lag limit reached";
    copy.lag[direction] := copy.lag[direction] + 1;
  endif;
end;

-- A header update of the pair is ordered, so every current copy of its record lacks one more
procedure advance(pair: pair_t; direction: bit_t);
begin
  behind(sram[pair], pair, direction);
  if record_loaded then
    behind(record_data, pair, direction);
  endif;
  for k: age_t do
    if pipe[k].busy then
      if pipe[k].entry.loaded then
        behind(pipe[k].entry.data, pair, direction);
        behind(pipe[k].entry.expect, pair, direction);
      endif;
    endif;
  endfor;
  if readback.age != 0 then
    if readback.loaded then
      behind(readback.data, pair, direction);
      behind(readback.expect, pair, direction);
    endif;
  endif;
end;

procedure load_record(pair: pair_t; data: record_t);
begin
  record_loaded := true;
  record_valid := true;
  record_forward := true;
  record_pair := pair;
  record_data := data;
end;

procedure clock(accept: boolean; new_pair: pair_t; new_direction: bit_t; new_header_error: boolean;
                start: command_t; start_pair: pair_t);
var
  access: array[bit_t] of access_t;
  mux_reads: access_t;
  base: record_t;
  pair: pair_t;
  direction: bit_t;
begin
  access[0] := 0;
  access[1] := 0;
  mux_reads := 0;

  if command != IDLE then
    assert command_age < READBACK_AGE "command still pending at its last possible edge";
    command_age := command_age + 1;
  endif;

  if phase = 0 then

    -- state update, edge ending cycle 6
    assert !(pipe[6].busy & readback.age = 6) "two passes in the state update";
    if pipe[6].busy then
      pair := pipe[6].entry.pair;
      direction := pipe[6].entry.direction;
      base := pipe[6].entry.data;
      if forwards(pair) then
        base := merged(base);
      endif;
      assert same_record(base, pipe[6].entry.expect) "header update on a stale or foreign record";
      pipe[6].entry.write_back := !pipe[6].entry.header_error;
      if pipe[6].entry.write_back then
        base.lag[direction] := base.lag[direction] - 1;
      endif;
      load_record(pair, base);
      pipe[6].entry.loaded := false;
      undefine pipe[6].entry.data;
      undefine pipe[6].entry.expect;
    elsif readback.age = 6 then
      pair := readback.pair;
      base := readback.data;
      if forwards(pair) then
        base := merged(base);
      endif;
      assert same_record(base, readback.expect) "read-back returned a record out of order";
      assert command_age <= READBACK_AGE "read-back not done within four slots";
      load_record(pair, base);
      readback.age := 0;
      readback.loaded := false;
      undefine readback.pair;
      undefine readback.data;
      undefine readback.expect;
      command := IDLE;
      command_age := 0;
      undefine command_pair;
    elsif FAULT = 4 then
      record_valid := false;
    else
      record_loaded := false;
      record_valid := false;
      record_forward := false;
      undefine record_pair;
      undefine record_data;
    endif;

    -- SRAM read, edge ending cycle 4
    if pipe[4].busy then
      pair := pipe[4].entry.pair;
      direction := pipe[4].entry.direction;
      access[bank(pair)] := access[bank(pair)] + 1;
      mux_reads := mux_reads + 1;
      pipe[4].entry.loaded := true;
      pipe[4].entry.data := sram[pair];
      pipe[4].entry.expect := ordered(pair);
      if !pipe[4].entry.header_error then
        advance(pair, direction);
      endif;
    endif;
    if readback.age = 4 then
      pair := readback.pair;
      access[bank(pair)] := access[bank(pair)] + 1;
      mux_reads := mux_reads + 1;
      readback.loaded := true;
      readback.data := sram[pair];
      readback.expect := ordered(pair);
    endif;
    assert mux_reads <= 1 "two reads into the shared read mux at one edge";

    -- install, at a read edge with no header read in its bank
    if command = INSTALL & command_scheduled then
      assert command_age <= INSTALL_AGE "install not done within three slots";
      pair := command_pair;
      access[bank(pair)] := access[bank(pair)] + 1;
      epoch[pair] := 1 - epoch[pair];
      sram[pair] := ordered(pair);
      if FAULT != 3 then
        if FAULT != 4 & FAULT != 5 & record_valid & record_pair = pair then
          record_forward := false;
        endif;
        if pipe[6].busy & pipe[6].entry.pair = pair then
          pipe[6].entry.write_back := false;
        endif;
      endif;
      command := IDLE;
      command_age := 0;
      command_scheduled := false;
      undefine command_pair;
    endif;

    hold := false;

  else

    -- write-back of B and C, edge ending cycle 7
    if pipe[7].busy then
      if pipe[7].entry.write_back then
        pair := pipe[7].entry.pair;
        assert record_pair = pair "record register lost its record before the write-back";
        access[bank(pair)] := access[bank(pair)] + 1;
        sram[pair] := merged(sram[pair]);
      endif;
    endif;

    -- arbitration over the next two read edges
    if command != IDLE & !command_scheduled & readback.age = 0 then
      assert command_age <= DECISION_AGE "install or read-back not started within two slots";
      if read_edge_free(3) then
        if command = INSTALL then
          command_scheduled := true;
        else
          readback.age := 3;
          readback.pair := command_pair;
          readback.loaded := false;
        endif;
      elsif !read_edge_free(1) & FAULT != 7 then
        assert command_age <= 1 "ingress held for a second slot by one command";
        hold := true;
      endif;
    endif;

  endif;

  assert access[0] <= 1 & access[1] <= 1 "two accesses to one bank at one edge";

  -- command accepted by the core
  if command = IDLE & start != IDLE then
    command := start;
    command_pair := start_pair;
    command_scheduled := false;
    command_age := 0;
  endif;

  -- pipeline advance
  pipe[7] := pipe[6];
  pipe[6] := pipe[5];
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2] := pipe[1];
  undefine pipe[1];
  pipe[1].busy := accept;
  if accept then
    pipe[1].entry.pair := new_pair;
    pipe[1].entry.direction := new_direction;
    pipe[1].entry.header_error := new_header_error;
    pipe[1].entry.loaded := false;
  endif;
  if readback.age != 0 then
    readback.age := readback.age + 1;
  endif;

  phase := 1 - phase;
end;

startstate "after the table clear and installs"
  phase := 0;
  for k: age_t do
    pipe[k].busy := false;
    undefine pipe[k].entry;
  endfor;
  for p: pair_t do
    epoch[p] := 0;
    sram[p] := ordered(p);
  endfor;
  record_loaded := false;
  record_valid := false;
  record_forward := false;
  undefine record_pair;
  undefine record_data;
  command := IDLE;
  undefine command_pair;
  command_scheduled := false;
  command_age := 0;
  hold := false;
  readback.age := 0;
  readback.loaded := false;
  undefine readback.pair;
  undefine readback.data;
  undefine readback.expect;
endstartstate;

-- Commands start at phase-0 edges only. One accepted at a phase-1 edge behaves exactly as one
-- accepted at the next phase-0 edge, one cycle later. A header with an error never uses its
-- direction, so direction 0 stands for both.
ruleset accept: boolean; p: pair_t; d: bit_t; e: boolean; start: command_t; q: pair_t do
  rule "core cycle"
    (accept -> (phase = 0 & !hold))
    & (!accept -> (p = 0 & d = 0 & !e))
    & (start != IDLE -> (command = IDLE & phase = 0))
    & (e -> d = 0)
    & (start = IDLE -> q = 0)
  ==>
    clock(accept, p, d, e, start, q);
  endrule;
endruleset;

invariant "table holds the ordered record when no header of the pair is between read and write-back"
  forall p: pair_t do
    (exists k: age_t do k >= 5 & pipe[k].busy & pipe[k].entry.pair = p endexists)
    | matches_ordered(p)
  endforall;
