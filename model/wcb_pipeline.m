-- Whewellite-WCB bank pipeline model
--
-- One bank, one set of two ways and two tags, cycle by cycle from issue (edge b)
-- to write-back (edge b+5): tag SRAM, data and mask SRAMs (one array here, as
-- they share address and timing), both forwards, the full-mask and count-limit
-- seals, eviction, the sweep, release, drain reads, seal FIFO and drain credits.
-- Lines have two bytes, each written byte holds the number of its merge within
-- the line, and the merge limit is 3. One rule is one slot: the top acts, then
-- the issue edge and the write edge follow. Left out: other sets, the queues
-- behind the input and request heads, replays, BIST and the tag clear.

const
  NUM_WAYS: 2;
  NUM_TAGS: 2;
  LINE_BYTES: 2;
  MERGE_LIMIT: 3;
  SEAL_FIFO_DEPTH: 4;
  DRAIN_CREDITS: 3;
  DRAIN_REGISTERS: 2;

  -- Design rules. run_models.sh turns each one off in turn and expects an error.
  FORWARD_WORD: true;
  BYPASS_PREVIOUS: true;
  BYPASS_SWEEP_SEAL: true;
  BASE_FROM_PREVIOUS: true;
  FORWARD_LINE: true;
  SEAL_PASSES_ON: true;
  SKIP_PREVIOUS_WAY: true;
  DRAIN_WAITS_IN_FLIGHT: true;

type
  way_t: 0..NUM_WAYS-1;
  tag_t: scalarset(NUM_TAGS);
  byte_t: scalarset(LINE_BYTES);
  count_t: 0..MERGE_LIMIT;
  state_t: enum { INVALID, OPEN, SEALED };

  byte_r: record
    written: boolean;
    merge: count_t;
  end;

  line_t: array[byte_t] of byte_r;

  way_word_r: record
    state: state_t;
    tag: tag_t;
    count: count_t;
    crc: line_t;
  end;

  word_t: array[way_t] of way_word_r;

  write_r: record
    tag: tag_t;
    enables: array[byte_t] of boolean;
  end;

  kind_t: enum { IDLE, MERGE, SWEEP, DRAIN, RELEASE };
  action_t: enum { NOTHING, HIT, ALLOCATE, SEAL, FREE, READ };
  top_action_t: enum { NO_ACTION, START_SWEEP, POP_AND_READ, RELEASE_LINE };

  op_r: record
    kind: kind_t;
    write: write_r;
    way: way_t;
    action: action_t;
    entry: way_word_r;
    view: word_t;
    read_word: word_t;
    read_line: line_t;
    line: line_t;
    reserved: boolean;
  end;

  held_r: record
    valid: boolean;
    write: write_r;
    waiting: boolean;
    release_seen: boolean;
    evicted: boolean;
  end;

  request_r: record
    valid: boolean;
    release: boolean;
    way: way_t;
  end;

  top_t: enum { NONE, QUEUED, AT_TOP, READING, DRAINED, RELEASING };

  decision_r: record
    state: state_t;
    tag: tag_t;
  end;

  ghost_r: record
    state: state_t;
    tag: tag_t;
    count: count_t;
    line: line_t;
  end;

var
  -- pipeline, ages 1, 3 and 5 between slots
  ops: array[0..2] of op_r;

  -- memories and the registered set word
  tag_ram: word_t;
  data_ram: array[way_t] of line_t;
  written_word: word_t;
  previous_wrote: boolean;

  -- bank inputs and outputs
  input: write_r;
  input_valid: boolean;
  held: held_r;
  sweep_request: boolean;
  sweep_way: way_t;
  request: request_r;
  responses: array[0..DRAIN_REGISTERS-1] of way_t;
  response_count: 0..DRAIN_REGISTERS;
  seal_fifo: array[0..SEAL_FIFO_DEPTH-1] of way_t;
  seal_count: 0..SEAL_FIFO_DEPTH;
  credits: 0..DRAIN_CREDITS;

  -- Top side of each way, and two ghosts: decided follows every allocation,
  -- seal and release in program order, committed is what the SRAMs must hold.
  top: array[way_t] of top_t;
  decided: array[way_t] of decision_r;
  committed: array[way_t] of ghost_r;

-- Queries

function reserved_count(): 0..3;
var n: 0..3;
begin
  n := 0;
  for k := 0 to 2 do
    if ops[k].kind != IDLE & ops[k].reserved then
      n := n + 1;
    end;
  end;
  return n;
end;

function can_reserve(): boolean;
begin
  return seal_count + reserved_count() < SEAL_FIFO_DEPTH & reserved_count() < credits;
end;

function at_top_count(): 0..NUM_WAYS;
var n: 0..NUM_WAYS;
begin
  n := 0;
  for i: way_t do
    if top[i] = AT_TOP then
      n := n + 1;
    end;
  end;
  return n;
end;

function full(line: line_t): boolean;
begin
  return forall i: byte_t do line[i].written endforall;
end;

function same_line(a: line_t; b: line_t): boolean;
begin
  return forall i: byte_t do
    a[i].written = b[i].written & (!a[i].written | a[i].merge = b[i].merge)
  endforall;
end;

function merged(line: line_t; write: write_r; merge: count_t): line_t;
var result: line_t;
begin
  for i: byte_t do
    if write.enables[i] then
      result[i].written := true;
      result[i].merge := merge;
    else
      result[i] := line[i];
    end;
  end;
  return result;
end;

function empty_line(): line_t;
var line: line_t;
begin
  undefine line;
  for i: byte_t do
    line[i].written := false;
  end;
  return line;
end;

function writes_line(op: op_r): boolean;
begin
  return op.kind = MERGE & (op.action = HIT | op.action = ALLOCATE);
end;

function writes_tags(op: op_r): boolean;
begin
  return op.kind != IDLE
       & (op.action = HIT | op.action = ALLOCATE | op.action = SEAL | op.action = FREE);
end;

function drains_in_flight(): 0..2;
var count: 0..2;
begin
  count := 0;
  for k := 0 to 1 do
    if ops[k].kind = DRAIN then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Ghost seal, in program order

procedure decide_seal(i: way_t);
begin
  if decided[i].state = SEALED then
    error "way sealed twice";
  end;
  if decided[i].state != OPEN then
    error "seal of a way that is not OPEN";
  end;
  decided[i].state := SEALED;
end;

-- Compare (edge b+2) of ops[0], with ops[1] one slot ahead

procedure compare();
var view: word_t;
    found: boolean;
    target: way_t;
    has_sealed: boolean;
    tag: tag_t;
begin
  alias op: ops[0]; ahead: ops[1] do
    if op.kind = IDLE then
      return;
    end;

    -- take the word written since the read, then the decision ahead
    if FORWARD_WORD & previous_wrote then
      view := written_word;
    else
      view := op.read_word;
    end;
    undefine op.read_word;
    if BYPASS_PREVIOUS & writes_tags(ahead) & (BYPASS_SWEEP_SEAL | ahead.kind != SWEEP) then
      if ahead.action = FREE then
        undefine view[ahead.way];
        view[ahead.way].state := INVALID;
      else
        view[ahead.way].state := ahead.entry.state;
        view[ahead.way].tag := ahead.entry.tag;
        view[ahead.way].count := ahead.entry.count;
      end;
    end;
    if !BASE_FROM_PREVIOUS then
      op.view := view;
    end;

    switch op.kind
    case MERGE:
      tag := op.write.tag;

      -- find the open line
      found := false;
      for i: way_t do
        if !found & view[i].state = OPEN & view[i].tag = tag then
          found := true;
          target := i;
          if decided[i].state != OPEN | decided[i].tag != tag then
            error "merge into a way that is not the OPEN line of its address";
          end;
          op.action := HIT;
          op.way := i;
          op.entry := view[i];
          undefine op.entry.crc;
          op.entry.count := view[i].count + 1;
        end;
      end;

      -- take the lowest free way
      for i: way_t do
        if !found & view[i].state = INVALID then
          found := true;
          target := i;
          if decided[i].state != INVALID then
            error "allocation of a way that is not INVALID";
          end;
          for j: way_t do
            if decided[j].state = OPEN & decided[j].tag = tag then
              error "second OPEN way for one address";
            end;
          end;
          decided[i].state := OPEN;
          decided[i].tag := tag;
          op.action := ALLOCATE;
          op.way := i;
          undefine op.entry;
          op.entry.state := OPEN;
          op.entry.tag := tag;
          op.entry.count := 1;
        end;
      end;

      if found then
        -- seal at the merge limit
        if op.entry.count = MERGE_LIMIT then
          op.entry.state := SEALED;
          decide_seal(target);
        end;
        if held.valid then
          undefine held;
          held.valid := false;
        end;
      else
        -- hold the merge and evict once, unless the merge ahead wrote that way
        has_sealed := exists i: way_t do view[i].state = SEALED endexists;
        op.action := NOTHING;
        if !held.valid then
          held.valid := true;
          held.write := op.write;
          held.evicted := false;
        end;
        held.waiting := true;
        held.release_seen := false;
        if !held.evicted | !has_sealed then
          for i: way_t do
            if !found & view[i].state = OPEN then
              found := true;
              target := i;
            end;
          end;
          if found then
            if SKIP_PREVIOUS_WAY & writes_line(ahead) & ahead.way = target then
              held.waiting := false;
            else
              decide_seal(target);
              op.action := SEAL;
              op.way := target;
              op.entry := view[target];
              op.entry.state := SEALED;
              held.evicted := true;
            end;
          end;
        end;
      end;

    case SWEEP:
      -- seal the way at the walk pointer if OPEN, unless the merge ahead wrote it
      target := op.way;
      op.action := NOTHING;
      if view[target].state = OPEN then
        if SKIP_PREVIOUS_WAY & writes_line(ahead) & ahead.way = target then
          sweep_request := true;
          sweep_way := target;
        else
          decide_seal(target);
          op.action := SEAL;
          op.way := target;
          op.entry := view[target];
          op.entry.state := SEALED;
        end;
      end;

    case RELEASE:
      if decided[op.way].state != SEALED | top[op.way] != RELEASING then
        error "release of a way that is not SEALED and drained";
      end;
      undefine decided[op.way];
      decided[op.way].state := INVALID;
      op.action := FREE;
      undefine op.entry;
      op.entry.state := INVALID;

    case DRAIN:
      if decided[op.way].state != SEALED | top[op.way] != READING then
        error "drain read of a way that is not SEALED";
      end;
      op.action := READ;
      op.entry := view[op.way];
    endswitch;
  end;
end;

-- Merge (edge b+4) of ops[1], with ops[2] one slot ahead

procedure merge_stage();
var base: line_t;
begin
  alias op: ops[1]; ahead: ops[2] do
    if writes_line(op) then
      if op.action = ALLOCATE then
        base := empty_line();
      elsif FORWARD_LINE & writes_line(ahead) & ahead.way = op.way then
        base := ahead.line;
      else
        base := op.read_line;
      end;
      op.line := merged(base, op.write, op.entry.count);

      -- advance the committed line, in write-back order
      if op.action = ALLOCATE then
        committed[op.way].tag := op.write.tag;
        committed[op.way].count := 1;
        committed[op.way].line := merged(empty_line(), op.write, 1);
      else
        if committed[op.way].count = MERGE_LIMIT then
          error "merge count past the limit";
        end;
        committed[op.way].count := committed[op.way].count + 1;
        committed[op.way].line := merged(committed[op.way].line, op.write,
                                         committed[op.way].count);
      end;
      undefine op.write;
    end;

    -- load the drain output register, or the spare behind it
    if op.kind = DRAIN then
      if response_count = DRAIN_REGISTERS then
        error "drain registers overrun";
      end;
      if !same_line(op.read_line, committed[op.way].line) then
        error "drained line differs from its writes";
      end;
      if !same_line(op.entry.crc, op.read_line) | op.entry.count != committed[op.way].count then
        error "drained CRC or count differs from the line";
      end;
      responses[response_count] := op.way;
      response_count := response_count + 1;
      undefine op.entry;
    end;
    undefine op.read_line;
  end;
end;

-- Write-back (edge b+5) of ops[2], with ops[1] one slot behind

procedure write_back();
var word: word_t;
    seals: boolean;
    passes: boolean;
begin
  alias op: ops[2]; behind: ops[1] do
    if !writes_tags(op) then
      previous_wrote := false;
      if op.kind != IDLE then
        op.reserved := false;
        undefine op.entry;
        undefine op.write;
      end;
      return;
    end;

    -- build the set word on the word written last
    if BASE_FROM_PREVIOUS then
      word := written_word;
    else
      word := op.view;
      undefine op.view;
    end;
    seals := op.action = SEAL;
    switch op.action
    case HIT, ALLOCATE:
      word[op.way] := op.entry;
      word[op.way].crc := op.line;
      seals := op.entry.state = SEALED;

      -- seal a full line unless the next merge takes it
      passes := SEAL_PASSES_ON & writes_line(behind) & behind.action = HIT & behind.way = op.way;
      if full(op.line) & !passes & !seals then
        word[op.way].state := SEALED;
        decide_seal(op.way);
        seals := true;
      end;
    case SEAL:
      word[op.way].state := SEALED;
    case FREE:
      undefine word[op.way];
      word[op.way].state := INVALID;
    endswitch;

    -- update the committed state
    switch op.action
    case HIT, ALLOCATE:
      committed[op.way].state := word[op.way].state;
    case SEAL:
      committed[op.way].state := SEALED;
    case FREE:
      undefine committed[op.way];
      committed[op.way].state := INVALID;
    endswitch;

    -- write the SRAMs
    tag_ram := word;
    written_word := word;
    previous_wrote := true;
    if writes_line(op) then
      data_ram[op.way] := op.line;
      if !same_line(op.line, committed[op.way].line) then
        error "merged line differs from its writes";
      end;
    end;
    if op.action = FREE then
      data_ram[op.way] := empty_line();
      top[op.way] := NONE;
      if held.valid & held.waiting then
        held.release_seen := true;
      end;
    end;

    -- check the whole set word
    for i: way_t do
      if tag_ram[i].state != committed[i].state then
        error "tag word state differs from the operations";
      end;
      if committed[i].state != INVALID then
        if tag_ram[i].tag != committed[i].tag | tag_ram[i].count != committed[i].count
           | !same_line(tag_ram[i].crc, committed[i].line) then
          error "tag word differs from the operations";
        end;
      end;
    end;

    -- send the seal event or give back the reservation
    if seals then
      if top[op.way] != NONE then
        error "second seal event for one way";
      end;
      if !op.reserved then
        error "seal without a reserved FIFO space and credit";
      end;
      seal_fifo[seal_count] := op.way;
      seal_count := seal_count + 1;
      credits := credits - 1;
      top[op.way] := QUEUED;
    end;
    op.reserved := false;
    undefine op.entry;
    undefine op.write;
  end;
end;

-- Issue (edge b), in priority order

procedure issue(drain_allowed: boolean);
var merge_ready: boolean;
begin
  alias op: ops[0] do
    undefine op;
    op.kind := IDLE;
    merge_ready := (held.valid & (!held.waiting | held.release_seen)) | (!held.valid & input_valid);

    if request.valid & request.release then
      op.kind := RELEASE;
      op.way := request.way;
      op.reserved := false;
      undefine request;
      request.valid := false;
    elsif request.valid & drain_allowed then
      op.kind := DRAIN;
      op.way := request.way;
      op.reserved := false;
      undefine request;
      request.valid := false;
    elsif sweep_request & can_reserve() then
      op.kind := SWEEP;
      op.way := sweep_way;
      op.reserved := true;
      sweep_request := false;
      undefine sweep_way;
    elsif merge_ready & can_reserve() then
      op.kind := MERGE;
      op.reserved := true;
      if held.valid then
        op.write := held.write;
        held.waiting := false;
        held.release_seen := false;
      else
        op.write := input;
        undefine input;
        input_valid := false;
      end;
    end;
  end;
end;

-- Clock edges

procedure even_edge();
var drain_allowed: boolean;
begin
  if DRAIN_WAITS_IN_FLIGHT then
    drain_allowed := response_count + drains_in_flight() < DRAIN_REGISTERS;
  else
    drain_allowed := response_count < DRAIN_REGISTERS;
  end;
  compare();
  merge_stage();

  -- retire the oldest, shift and issue
  ops[2] := ops[1];
  ops[1] := ops[0];
  issue(drain_allowed);
end;

procedure odd_edge();
begin
  -- capture the reads issued at the even edge
  if ops[0].kind != IDLE then
    ops[0].read_word := tag_ram;
  end;
  if ops[1].kind = DRAIN | (ops[1].kind = MERGE & ops[1].action = HIT) then
    ops[1].read_line := data_ram[ops[1].way];
  end;

  write_back();
end;

-- Top, once per slot

function top_choice(take: boolean; grant: boolean; action: top_action_t; way: way_t): boolean;
begin
  if (take & seal_count = 0) | (grant & response_count = 0) then
    return false;
  end;
  switch action
  case NO_ACTION:
    return way = 0;
  case START_SWEEP:
    return !sweep_request & decided[way].state = OPEN;
  case POP_AND_READ:
    return !request.valid & top[way] = AT_TOP;
  case RELEASE_LINE:
    return !request.valid & top[way] = DRAINED;
  endswitch;
  return false;
end;

procedure top_acts(take: boolean; grant: boolean; action: top_action_t; way: way_t);
begin
  -- take the head seal event
  if take then
    top[seal_fifo[0]] := AT_TOP;
    for k := 1 to SEAL_FIFO_DEPTH - 1 do
      if k < seal_count then
        seal_fifo[k - 1] := seal_fifo[k];
      end;
    end;
    undefine seal_fifo[seal_count - 1];
    seal_count := seal_count - 1;
  end;

  -- take the oldest drain response, and move the spare up
  if grant then
    top[responses[0]] := DRAINED;
    for k := 0 to DRAIN_REGISTERS - 1 do
      if k + 1 < response_count then
        responses[k] := responses[k + 1];
      end;
    end;
    undefine responses[response_count - 1];
    response_count := response_count - 1;
  end;

  -- start a sweep step, pop with a drain read, or release
  switch action
  case START_SWEEP:
    sweep_request := true;
    sweep_way := way;

  case POP_AND_READ:
    credits := credits + 1;
    top[way] := READING;
    request.valid := true;
    request.release := false;
    request.way := way;

  case RELEASE_LINE:
    top[way] := RELEASING;
    request.valid := true;
    request.release := true;
    request.way := way;
  endswitch;
end;

startstate
begin
  for k := 0 to 2 do
    undefine ops[k];
    ops[k].kind := IDLE;
  end;
  undefine tag_ram;
  undefine written_word;
  for i: way_t do
    tag_ram[i].state := INVALID;
    written_word[i].state := INVALID;
    data_ram[i] := empty_line();
    top[i] := NONE;
    undefine decided[i];
    decided[i].state := INVALID;
    undefine committed[i];
    committed[i].state := INVALID;
  end;
  previous_wrote := false;
  undefine input;
  input_valid := false;
  undefine held;
  held.valid := false;
  sweep_request := false;
  undefine sweep_way;
  undefine request;
  request.valid := false;
  undefine responses;
  response_count := 0;
  undefine seal_fifo;
  seal_count := 0;
  credits := DRAIN_CREDITS;
end;

-- Slots

ruleset take: boolean; grant: boolean; action: top_action_t; way: way_t do

  rule "slot"
    top_choice(take, grant, action, way)
  ==>
  begin
    top_acts(take, grant, action, way);
    even_edge();
    odd_edge();
  end;

  ruleset tag: tag_t do
    rule "slot with a full-line write"
      !input_valid & top_choice(take, grant, action, way)
    ==>
    begin
      top_acts(take, grant, action, way);
      input.tag := tag;
      for i: byte_t do
        input.enables[i] := true;
      end;
      input_valid := true;
      even_edge();
      odd_edge();
    end;

    ruleset b: byte_t do
      rule "slot with a one-byte write"
        !input_valid & top_choice(take, grant, action, way)
      ==>
      begin
        top_acts(take, grant, action, way);
        input.tag := tag;
        for i: byte_t do
          input.enables[i] := i = b;
        end;
        input_valid := true;
        even_edge();
        odd_edge();
      end;
    end;
  end;
end;

-- Properties

invariant "at most one OPEN way per address"
  forall i: way_t do
    forall j: way_t do
      (i != j & tag_ram[i].state = OPEN & tag_ram[j].state = OPEN) -> tag_ram[i].tag != tag_ram[j].tag
    endforall
  endforall;

invariant "every SEALED way has exactly one seal event"
  forall i: way_t do
    (committed[i].state = SEALED) = (top[i] != NONE)
  endforall;

invariant "seal FIFO spaces conserved"
  seal_count + reserved_count() <= SEAL_FIFO_DEPTH;

invariant "drain credits conserved"
  reserved_count() <= credits & credits + seal_count + at_top_count() = DRAIN_CREDITS;
