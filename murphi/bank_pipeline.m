const
  SETS: 2;
  TAGS: 2;
  WORDS: 1;
  TERMS: 3;
  QUEUE_DEPTH: 2;
  EVICT_DEPTH: 2;
  OLD: 2;

  FAULT_ROOM_WITHOUT_ISSUER: false;
  FAULT_SWEEP_WITHOUT_RESERVE: false;
  FAULT_NO_OLD_HIT_EVICTION: false;
  FAULT_FLAG_ON_EMPTY_SWEEP: false;

  -- true drops an idle flush start that arrives while a pass runs (the delivered rule, DR-63) instead of
  -- extending the pass
  FAULT_FLUSH_START_DROPPED: false;
  -- true sets the last set of an extended pass to the one before the pointer of the start's cycle, also when
  -- the pointer advances in that cycle
  FAULT_LAST_IGNORES_ADVANCE: false;

  -- true skips a set for any issue rule, which can leave an old line pending for a further pass
  AGING_SKIPS_ON_PORT_AND_ROOM: false;

  -- true lets an idle flush start arrive while a pass runs, false keeps it to a bank at rest; make model runs the
  -- drain check without such starts and such starts without the drain check, each within its time-out
  LATER_FLUSH_STARTS: true;
  DRAIN_CHECK: true;

type
  set_t: 0..SETS-1;
  tag_t: scalarset(TAGS);
  word_t: 0..WORDS-1;
  term_t: 0..TERMS-1;
  count_t: 0..TERMS;
  age_t: 0..OLD;
  terms_t: array[term_t] of boolean;

  line_t: record
    tag: tag_t;
    age: age_t;
    words: array[word_t] of terms_t;
  end;

  kind_t: enum {ADD, FLUSH, AGING};
  source_t: enum {FROM_SRAM, FROM_WB, FROM_SECOND, BLOCKED};

  op_t: record
    valid: boolean;
    kind: kind_t;
    set: set_t;
    tag: tag_t;
    word: word_t;
    term: term_t;
    source: source_t;
    line: line_t;
    evicts: boolean;
    victim: line_t;
  end;

  request_t: record
    set: set_t;
    tag: tag_t;
    word: word_t;
    term: term_t;
  end;

  second_t: record
    valid: boolean;
    set: set_t;
    line: line_t;
  end;

  victim_t: record
    set: set_t;
    line: line_t;
  end;

  closing_t: record
    delay: 0..3;
    terms: terms_t;
  end;

  input_t: enum {NOTHING, ADD_STORE, FLAG_STORE, IDLE_FLUSH};
  flag_t: enum {NO_FLAG, FLAG_WAIT, FLAG_SWEEP, FLAG_READY};

var
  sram: array[set_t] of line_t;
  dirty: array[set_t] of boolean;

  dc_valid: boolean;
  dc: request_t;
  queue: array[0..QUEUE_DEPTH-1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  head_new: boolean;

  rd: op_t;
  a1: op_t;
  a2: op_t;
  wb: op_t;
  second: second_t;

  evict_buffer: array[0..EVICT_DEPTH-1] of victim_t;
  evict_count: 0..EVICT_DEPTH;

  flag: flag_t;
  flag_terms: count_t;
  flags_left: 0..1;
  idle_flush: boolean;
  flush_pointer: set_t;
  flush_last: set_t;
  flush_behind: array[set_t] of boolean;
  aging_pointer: set_t;

  issued: count_t;
  term_set: array[term_t] of set_t;
  term_tag: array[term_t] of tag_t;
  term_word: array[term_t] of word_t;
  evicted: terms_t;
  delivered: terms_t;
  due: terms_t;
  closing: array[0..1] of closing_t;
  egress_stalled: boolean;

-- lines

function LineDirty(l: line_t): boolean;
begin
  for w: word_t do
    for t: term_t do
      if l.words[w][t] then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

procedure ClearLine(var l: line_t);
begin
  undefine l;
  for w: word_t do
    for t: term_t do
      l.words[w][t] := false;
    endfor;
  endfor;
end;

procedure AgeLine(var l: line_t);
begin
  if LineDirty(l) then
    if l.age < OLD then
      l.age := l.age + 1;
    endif;
  endif;
end;

procedure ClearOp(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

-- issue rules

function Source(x: set_t): source_t;
begin
  if rd.valid & rd.set = x then
    return BLOCKED;
  endif;
  if a1.valid & a1.set = x then
    return FROM_WB;
  endif;
  if a2.valid & a2.set = x then
    return FROM_SECOND;
  endif;

  -- a read may not share the edge of a pending write
  if wb.valid & wb.kind = ADD then
    return BLOCKED;
  endif;
  return FROM_SRAM;
end;

-- rd and a1 have not compared tags yet, so both may still evict
function MayEvict(): 0..4;
var n: 0..4;
begin
  n := 0;
  if rd.valid then n := n + 1; endif;
  if a1.valid then n := n + 1; endif;
  if a2.valid & a2.evicts then n := n + 1; endif;
  if wb.valid & wb.evicts then n := n + 1; endif;
  return n;
end;

function AddRoom(): boolean;
begin
  if FAULT_ROOM_WITHOUT_ISSUER then
    return EVICT_DEPTH - evict_count >= MayEvict();
  endif;
  return EVICT_DEPTH - evict_count >= MayEvict() + 1;
end;

function SweepRoom(): boolean;
var reserve: 0..2;
begin
  reserve := 2;
  if FAULT_ROOM_WITHOUT_ISSUER | FAULT_SWEEP_WITHOUT_RESERVE then
    reserve := 1;
  endif;
  return EVICT_DEPTH - evict_count >= MayEvict() + reserve;
end;

function PipelineEmpty(): boolean;
begin
  return !dc_valid & queue_count = 0 & !rd.valid & !a1.valid & !a2.valid & !wb.valid;
end;

function AnyDirty(): boolean;
begin
  for x: set_t do
    if dirty[x] then
      return true;
    endif;
  endfor;
  return false;
end;

function FlagReleasable(): boolean;
begin
  if flag != FLAG_READY then
    return false;
  endif;
  if FAULT_FLAG_ON_EMPTY_SWEEP then
    return true;
  endif;
  return PipelineEmpty() & evict_count = 0 & !AnyDirty();
end;

function AddStoreInPipeline(): boolean;
begin
  return (rd.valid & rd.kind = ADD) | (a1.valid & a1.kind = ADD)
       | (a2.valid & a2.kind = ADD) | (wb.valid & wb.kind = ADD);
end;

-- operand to result

procedure Execute(var op: op_t; operand: line_t);
var was_dirty: boolean;
begin
  was_dirty := LineDirty(operand);
  op.evicts := false;
  undefine op.victim;

  switch op.kind
  case ADD:
    if was_dirty & operand.tag = op.tag & (operand.age < OLD | FAULT_NO_OLD_HIT_EVICTION) then
      op.line := operand;
      for t: term_t do
        if op.line.words[op.word][t] then
          assert t < op.term "terms of one word combined out of arrival order";
        endif;
      endfor;
      op.line.words[op.word][op.term] := true;
    else
      if was_dirty then
        op.evicts := true;
        op.victim := operand;
      endif;
      ClearLine(op.line);
      op.line.tag := op.tag;
      op.line.age := 0;
      op.line.words[op.word][op.term] := true;
    endif;

  case FLUSH:
    if was_dirty then
      op.evicts := true;
      op.victim := operand;
    endif;
    ClearLine(op.line);

  case AGING:
    if was_dirty & operand.age = OLD then
      op.evicts := true;
      op.victim := operand;
      ClearLine(op.line);
    else
      op.line := operand;
    endif;
  endswitch;

  if op.evicts then
    undefine op.victim.age;
  endif;
end;

-- egress checks

procedure SendLine(v: victim_t);
var top: count_t;
begin
  assert LineDirty(v.line) "empty line sent";
  for w: word_t do
    for t: term_t do
      if v.line.words[w][t] then
        assert !delivered[t] "term sent twice";
        assert term_set[t] = v.set & term_tag[t] = v.line.tag & term_word[t] = w "term sent under the wrong address";
        delivered[t] := true;
      endif;
    endfor;

    -- every older term of the address has left before or with this sum
    for t: term_t do
      if v.line.words[w][t] then
        for u: term_t do
          if u < t & term_set[u] = v.set & term_tag[u] = v.line.tag & term_word[u] = w then
            assert delivered[u] "partial sums of one address out of order";
          endif;
        endfor;
      endif;
    endfor;
  endfor;
end;

procedure SendFlag();
begin
  for t: term_t do
    if t < flag_terms then
      assert delivered[t] "flag store sent before an older term";
    endif;
  endfor;
  flag := NO_FLAG;
  undefine flag_terms;
end;

-- one clock cycle

procedure Clock(input: input_t; request: request_t; egress_ready: boolean; advance: boolean);
var
  next_rd: op_t;
  next_a1: op_t;
  next_a2: op_t;
  next_wb: op_t;
  next_second: second_t;
  operand: line_t;
  source: source_t;
  issued_add: boolean;
  issued_sweep: boolean;
  lone: boolean;
  flush_running: boolean;
  flush_advanced: boolean;
  flush_from: set_t;
  flush_again: boolean;
  pass_ends: boolean;
  victim: victim_t;
  visit: boolean;
  placed: boolean;
begin
  -- lines that were old when a pass started must have left once its last visit has decided, three cycles after the pass ends
  for c: 0..1 do
    if closing[c].delay = 1 then
      if !egress_stalled then
        for t: term_t do
          if closing[c].terms[t] then
            assert evicted[t] | (a2.valid & a2.evicts & a2.victim.words[term_word[t]][t])
                   | (wb.valid & wb.evicts & wb.victim.words[term_word[t]][t])
                   "old line still pending after a full aging pass";
          endif;
        endfor;
      endif;
      closing[c].delay := 0;
      undefine closing[c].terms;
    elsif closing[c].delay > 1 then
      closing[c].delay := closing[c].delay - 1;
    endif;
  endfor;

  -- issue
  placed := false;
  ClearOp(next_rd);
  issued_add := false;
  issued_sweep := false;
  lone := queue_count = 1 & head_new & !AddStoreInPipeline() & !egress_stalled;

  if queue_count > 0 then
    source := Source(queue[0].set);
    if source != BLOCKED & AddRoom() then
      next_rd.valid := true;
      next_rd.kind := ADD;
      next_rd.set := queue[0].set;
      next_rd.tag := queue[0].tag;
      next_rd.word := queue[0].word;
      next_rd.term := queue[0].term;
      next_rd.source := source;
      issued_add := true;
    endif;
  endif;

  if lone then
    assert issued_add "lone add-store did not issue in the cycle after its push";
  endif;

  -- flush sweeps wait on a blocked set, aging sweeps skip a set that the previous cycle's operation holds
  flush_running := flag = FLAG_SWEEP | idle_flush;
  flush_advanced := false;
  flush_from := flush_pointer;
  flush_again := false;
  if !issued_add & !dc_valid then
    if flush_running then
      if !dirty[flush_pointer] then
        flush_advanced := true;
      else
        source := Source(flush_pointer);
        if source != BLOCKED & SweepRoom() then
          next_rd.valid := true;
          next_rd.kind := FLUSH;
          next_rd.set := flush_pointer;
          next_rd.source := source;
          issued_sweep := true;
          flush_advanced := true;
        endif;
      endif;
      if flush_advanced then
        flush_behind[flush_from] := false;
        flush_pointer := (flush_pointer + 1) % SETS;
      endif;

    else
      visit := true;
      if dirty[aging_pointer] then
        source := Source(aging_pointer);
        if source != BLOCKED & SweepRoom() then
          next_rd.valid := true;
          next_rd.kind := AGING;
          next_rd.set := aging_pointer;
          next_rd.source := source;
          issued_sweep := true;
        elsif !AGING_SKIPS_ON_PORT_AND_ROOM & !(rd.valid & rd.set = aging_pointer) then
          visit := false;
        endif;
      endif;

      if visit & aging_pointer = SETS - 1 then
        for c: 0..1 do
          if closing[c].delay = 0 & !placed then
            closing[c].delay := 3;
            closing[c].terms := due;
            placed := true;
          endif;
        endfor;
        assert placed "more than two aging passes closing at once";
        for t: term_t do
          due[t] := false;
        endfor;
        for x: set_t do
          if dirty[x] then
            if sram[x].age = OLD then
              for v: word_t do
                for t: term_t do
                  if sram[x].words[v][t] then
                    due[t] := true;
                  endif;
                endfor;
              endfor;
            endif;
          endif;
        endfor;
        aging_pointer := 0;
      elsif visit then
        aging_pointer := aging_pointer + 1;
      endif;
    endif;
  endif;

  -- rd, sram data and dirty bit
  next_a1 := rd;
  if rd.valid & rd.source = FROM_SRAM then
    if dirty[rd.set] then
      next_a1.line := sram[rd.set];
    else
      ClearLine(next_a1.line);
    endif;
  endif;

  -- a1, forward mux and add
  next_a2 := a1;
  if a1.valid then
    switch a1.source
    case FROM_SRAM:
      operand := a1.line;
    case FROM_WB:
      assert wb.valid & wb.set = a1.set "forward from an empty wb register";
      operand := wb.line;
    case FROM_SECOND:
      assert second.valid & second.set = a1.set "forward from an empty second register";
      operand := second.line;
    endswitch;
    Execute(next_a2, operand);
  endif;

  next_wb := a2;

  -- egress
  if egress_ready then
    if FlagReleasable() then
      SendFlag();
    elsif evict_count > 0 then
      SendLine(evict_buffer[0]);
      for i: 0..EVICT_DEPTH-1 do
        if i + 1 < EVICT_DEPTH then
          evict_buffer[i] := evict_buffer[i + 1];
        else
          undefine evict_buffer[i];
        endif;
      endfor;
      evict_count := evict_count - 1;
    endif;
  elsif evict_count > 0 | flag = FLAG_READY then
    egress_stalled := true;
  endif;

  -- wb, sram write, dirty bit and eviction
  undefine next_second;
  next_second.valid := false;
  if wb.valid then
    if wb.kind = ADD then
      sram[wb.set] := wb.line;
      dirty[wb.set] := true;
    else
      dirty[wb.set] := LineDirty(wb.line);
      if dirty[wb.set] then
        assert sram[wb.set] = wb.line "sweep left a line that the sram does not hold";
      else
        undefine sram[wb.set];
      endif;
    endif;

    if wb.evicts then
      assert evict_count < EVICT_DEPTH "eviction buffer overflow";
      victim.set := wb.set;
      victim.line := wb.victim;
      evict_buffer[evict_count] := victim;
      evict_count := evict_count + 1;
      for v: word_t do
        for t: term_t do
          if wb.victim.words[v][t] then
            evicted[t] := true;
          endif;
        endfor;
      endfor;
      flush_behind[wb.set] := false;
    endif;

    next_second.valid := true;
    next_second.set := wb.set;
    next_second.line := wb.line;
  endif;

  -- dc into the bank queue
  if issued_add then
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < QUEUE_DEPTH then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      endif;
    endfor;
    queue_count := queue_count - 1;
  endif;
  head_new := false;
  if dc_valid & queue_count < QUEUE_DEPTH then
    head_new := queue_count = 0;
    queue[queue_count] := dc;
    queue_count := queue_count + 1;
    dc_valid := false;
    undefine dc;
  endif;

  -- ingress
  switch input
  case ADD_STORE:
    if !dc_valid then
      dc_valid := true;
      dc := request;
      dc.term := issued;
      term_set[issued] := request.set;
      term_tag[issued] := request.tag;
      term_word[issued] := request.word;
      issued := issued + 1;
    endif;
  case FLAG_STORE:
    flag := FLAG_WAIT;
    flag_terms := issued;
    flags_left := flags_left - 1;
  case IDLE_FLUSH:
    -- a start from rest runs sets 0 to SETS-1; a later start extends the running pass, which goes on from its
    -- pointer, wraps past set SETS-1 and ends at the set before the one its pointer holds after this cycle
    if !flush_running then
      idle_flush := true;
      flush_pointer := 0;
      flush_last := SETS - 1;
    else
      -- every line dirty after this cycle's write is to leave, or its set to be visited, before the pass ends
      flush_behind := dirty;
      if !FAULT_FLUSH_START_DROPPED then
        flush_again := true;
        if flush_advanced & !FAULT_LAST_IGNORES_ADVANCE then
          flush_last := flush_from;
        else
          flush_last := (flush_from + SETS - 1) % SETS;
        endif;
      endif;
    endif;
  case NOTHING:
  endswitch;

  -- sweep sequencer: the pass ends when it advances from its last set, unless a later start extends it in that cycle
  pass_ends := flush_advanced & flush_from = flush_last & !flush_again;
  if pass_ends then
    for x: set_t do
      assert !flush_behind[x] "line dirty at a later idle flush start still pending when the pass ends";
    endfor;
    if flag = FLAG_SWEEP then
      flag := FLAG_READY;
    endif;
    idle_flush := false;
    flush_pointer := 0;
    flush_last := SETS - 1;
  endif;

  rd := next_rd;
  a1 := next_a1;
  a2 := next_a2;
  wb := next_wb;
  second := next_second;

  if flag = FLAG_WAIT & PipelineEmpty() & !idle_flush then
    flag := FLAG_SWEEP;
    flush_pointer := 0;
    flush_last := SETS - 1;
  endif;

  -- epoch advance ages every copy of every line
  if advance then
    for x: set_t do
      if dirty[x] then
        AgeLine(sram[x]);
      endif;
    endfor;
    if a1.valid & a1.source = FROM_SRAM then AgeLine(a1.line); endif;
    if a2.valid then AgeLine(a2.line); endif;
    if wb.valid then AgeLine(wb.line); endif;
    if second.valid then AgeLine(second.line); endif;
  endif;
end;

startstate "reset"
begin
  undefine sram;
  for x: set_t do
    dirty[x] := false;
  endfor;
  dc_valid := false;
  undefine dc;
  undefine queue;
  queue_count := 0;
  head_new := false;
  ClearOp(rd);
  ClearOp(a1);
  ClearOp(a2);
  ClearOp(wb);
  undefine second;
  second.valid := false;
  undefine evict_buffer;
  evict_count := 0;
  flag := NO_FLAG;
  undefine flag_terms;
  flags_left := 1;
  idle_flush := false;
  flush_pointer := 0;
  flush_last := SETS - 1;
  for x: set_t do
    flush_behind[x] := false;
  endfor;
  aging_pointer := 0;
  issued := 0;
  undefine term_set;
  undefine term_tag;
  undefine term_word;
  for t: term_t do
    evicted[t] := false;
    delivered[t] := false;
    due[t] := false;
  endfor;
  egress_stalled := false;
  for c: 0..1 do
    closing[c].delay := 0;
    undefine closing[c].terms;
  endfor;
end;

ruleset egress_ready: boolean; advance: boolean do

  rule "quiet cycle"
    true
  ==>
  var none: request_t;
  begin
    undefine none;
    Clock(NOTHING, none, egress_ready, advance);
  endrule;

  rule "flag store"
    flag = NO_FLAG & flags_left > 0
  ==>
  var none: request_t;
  begin
    undefine none;
    Clock(FLAG_STORE, none, egress_ready, advance);
  endrule;

  rule "idle flush"
    flag = NO_FLAG & !dc_valid & (!idle_flush | LATER_FLUSH_STARTS)
  ==>
  var none: request_t;
  begin
    undefine none;
    Clock(IDLE_FLUSH, none, egress_ready, advance);
  endrule;

  ruleset s: set_t; g: tag_t; w: word_t do
    rule "add-store"
      flag = NO_FLAG & issued < TERMS
    ==>
    var request: request_t;
    begin
      request.set := s;
      request.tag := g;
      request.word := w;
      undefine request.term;
      Clock(ADD_STORE, request, egress_ready, advance);
    endrule;
  endruleset;

endruleset;

-- terms held nowhere else are either sent, waiting in the eviction buffer or in a dirty line
invariant "every term held exactly once when the pipeline is empty"
  PipelineEmpty() ->
  forall t: term_t do
    t < issued ->
      ((delivered[t] ? 1 : 0)
       + (exists i: 0..EVICT_DEPTH-1 do i < evict_count & evict_buffer[i].line.words[term_word[t]][t] endexists ? 1 : 0)
       + (dirty[term_set[t]] & sram[term_set[t]].words[term_word[t]][t] ? 1 : 0)) = 1
  endforall;

liveness "every term can reach egress and the bank can drain"
  !DRAIN_CHECK | (PipelineEmpty() & flag = NO_FLAG & evict_count = 0 & !AnyDirty());
