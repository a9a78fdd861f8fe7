const
  ITEMS: 4;
  INGRESS_ENTRIES: 4;
  EGRESS_CREDITS: 2;
  BANKS: 2;

  FAULT_FLAG_BEFORE_EVICTIONS: false;
  FAULT_CREDIT_COUNTER_ON_TREE: false;

type
  seq_t: 0..ITEMS-1;
  next_t: 0..ITEMS;
  bank_t: 0..BANKS-1;
  terms_t: array[seq_t] of boolean;

  -- lines a and b share the one set of bank 0, line c is in bank 1
  item_t: enum {ADD_A, ADD_B, ADD_C, FLAG};
  line_address_t: enum {LINE_A, LINE_B, LINE_C};

  line_t: record
    address: line_address_t;
    terms: terms_t;
  end;

  flit_t: record
    is_flag: boolean;
    flag: seq_t;
    line: line_t;
  end;

  flag_state_t: enum {NO_FLAG, FLAG_WAIT, FLAG_SWEEP};

var
  item: array[seq_t] of item_t;
  sent: next_t;

  router_credits: 0..INGRESS_ENTRIES;

  ingress_buffer: array[0..INGRESS_ENTRIES-1] of seq_t;
  ingress_count: 0..INGRESS_ENTRIES;
  credits_after_reset: 0..INGRESS_ENTRIES;

  queue_valid: array[bank_t] of boolean;
  queue: array[bank_t] of seq_t;
  line_valid: array[bank_t] of boolean;
  line: array[bank_t] of line_t;
  evict_valid: array[bank_t] of boolean;
  evict: array[bank_t] of line_t;
  sweep: array[bank_t] of boolean;

  flag_state: flag_state_t;
  flag_seq: seq_t;

  egress_credits: 0..EGRESS_CREDITS;
  egress_wire: array[0..EGRESS_CREDITS-1] of flit_t;
  egress_wire_count: 0..EGRESS_CREDITS;
  egress_credit_wire: 0..EGRESS_CREDITS;
  router_pool: 0..EGRESS_CREDITS;
  router_granted: 0..EGRESS_CREDITS;

  received: terms_t;
  lost: terms_t;
  resets_left: 0..1;
  core_in_reset: boolean;

-- items and lines

function BankOf(a: line_address_t): bank_t;
begin
  if a = LINE_C then
    return 1;
  endif;
  return 0;
end;

function AddressOf(k: item_t): line_address_t;
begin
  switch k
  case ADD_A: return LINE_A;
  case ADD_B: return LINE_B;
  else return LINE_C;
  endswitch;
end;

function Done(s: seq_t): boolean;
begin
  return received[s] | lost[s];
end;

function BlockIdle(): boolean;
begin
  for b: bank_t do
    if queue_valid[b] | line_valid[b] | evict_valid[b] | sweep[b] then
      return false;
    endif;
  endfor;
  return ingress_count = 0 & flag_state = NO_FLAG;
end;

procedure ClearBlock();
begin
  undefine ingress_buffer;
  ingress_count := 0;
  for b: bank_t do
    queue_valid[b] := false;
    line_valid[b] := false;
    evict_valid[b] := false;
    sweep[b] := false;
  endfor;
  undefine queue;
  undefine line;
  undefine evict;
  flag_state := NO_FLAG;
  undefine flag_seq;
  egress_credits := 0;
end;

procedure ClearLinks();
begin
  router_credits := 0;
  undefine egress_wire;
  egress_wire_count := 0;
  egress_credit_wire := 0;
  router_pool := EGRESS_CREDITS;
  router_granted := 0;
  credits_after_reset := INGRESS_ENTRIES;
end;

-- router side checks

procedure ReceiveLine(l: line_t);
begin
  for s: seq_t do
    if l.terms[s] then
      assert s < sent "term sent before it arrived";
      assert !lost[s] "term from before the reset sent after it";
      assert !received[s] "term sent twice";
      assert AddressOf(item[s]) = l.address & item[s] != FLAG "term sent under the wrong address";
      for f: seq_t do
        if f < s & item[f] = FLAG then
          assert Done(f) "term sent before an older flag store";
        endif;
      endfor;
    endif;
  endfor;
  for s: seq_t do
    if l.terms[s] then
      received[s] := true;
    endif;
  endfor;
  for s: seq_t do
    if l.terms[s] then
      for u: seq_t do
        if u < s & item[u] != FLAG then
          if AddressOf(item[u]) = l.address then
            assert Done(u) "partial sums of one address out of order";
          endif;
        endif;
      endfor;
    endif;
  endfor;
end;

procedure ReceiveFlag(f: seq_t);
begin
  assert item[f] = FLAG & !lost[f] & !received[f] "flag store that was not pending";
  for s: seq_t do
    if s < f then
      assert Done(s) "flag store sent before an older item";
    endif;
  endfor;
  received[f] := true;
end;

startstate "reset"
begin
  undefine item;
  sent := 0;
  ClearLinks();
  ClearBlock();
  for s: seq_t do
    received[s] := false;
    lost[s] := false;
  endfor;
  resets_left := 1;
  core_in_reset := false;
end;

-- router

-- flit and credit wires of the ingress link carry no state of their own, so they are left out
ruleset k: item_t do
  rule "router sends a flit"
    router_credits > 0 & sent < ITEMS
  ==>
  begin
    assert ingress_count < INGRESS_ENTRIES "ingress flit without a credit";
    item[sent] := k;
    ingress_buffer[ingress_count] := sent;
    ingress_count := ingress_count + 1;
    router_credits := router_credits - 1;
    sent := sent + 1;
  endrule;
endruleset;

rule "router receives an egress flit"
  egress_wire_count > 0
==>
var flit: flit_t;
begin
  flit := egress_wire[0];
  for i: 0..EGRESS_CREDITS-1 do
    if i + 1 < EGRESS_CREDITS then
      egress_wire[i] := egress_wire[i + 1];
    else
      undefine egress_wire[i];
    endif;
  endfor;
  egress_wire_count := egress_wire_count - 1;

  assert router_granted > 0 "egress flit without a credit";
  router_granted := router_granted - 1;
  router_pool := router_pool + 1;
  if flit.is_flag then
    ReceiveFlag(flit.flag);
  else
    ReceiveLine(flit.line);
  endif;
endrule;

rule "router returns an egress credit"
  router_pool > 0
==>
begin
  router_pool := router_pool - 1;
  router_granted := router_granted + 1;
  egress_credit_wire := egress_credit_wire + 1;
endrule;

-- ingress link end

rule "ingress credit after reset"
  credits_after_reset > 0 & !core_in_reset
==>
begin
  credits_after_reset := credits_after_reset - 1;
  router_credits := router_credits + 1;
endrule;

-- decode, held behind a flag store

rule "decode"
  ingress_count > 0 & flag_state = NO_FLAG & !core_in_reset
  & (item[ingress_buffer[0]] = FLAG | !queue_valid[BankOf(AddressOf(item[ingress_buffer[0]]))])
==>
var s: seq_t;
begin
  s := ingress_buffer[0];
  for i: 0..INGRESS_ENTRIES-1 do
    if i + 1 < ingress_count then
      ingress_buffer[i] := ingress_buffer[i + 1];
    else
      undefine ingress_buffer[i];
    endif;
  endfor;
  ingress_count := ingress_count - 1;
  assert router_credits < INGRESS_ENTRIES "ingress credit beyond the buffer size";
  router_credits := router_credits + 1;

  if item[s] = FLAG then
    flag_state := FLAG_WAIT;
    flag_seq := s;
  else
    queue_valid[BankOf(AddressOf(item[s]))] := true;
    queue[BankOf(AddressOf(item[s]))] := s;
  endif;
endrule;

-- banks

ruleset b: bank_t do
  rule "bank takes its queue head"
    queue_valid[b] & !core_in_reset
    & (!line_valid[b] | line[b].address = AddressOf(item[queue[b]]) | !evict_valid[b])
  ==>
  var s: seq_t;
  begin
    s := queue[b];
    queue_valid[b] := false;
    undefine queue[b];

    if line_valid[b] & line[b].address != AddressOf(item[s]) then
      evict_valid[b] := true;
      evict[b] := line[b];
      line_valid[b] := false;
    endif;

    if !line_valid[b] then
      line_valid[b] := true;
      line[b].address := AddressOf(item[s]);
      for u: seq_t do
        line[b].terms[u] := false;
      endfor;
    endif;
    line[b].terms[s] := true;
  endrule;

  rule "bank sweeps its line"
    sweep[b] & !core_in_reset & !queue_valid[b] & (!line_valid[b] | !evict_valid[b])
  ==>
  begin
    if line_valid[b] then
      evict_valid[b] := true;
      evict[b] := line[b];
      line_valid[b] := false;
      undefine line[b];
    endif;
    sweep[b] := false;
  endrule;
endruleset;

-- flush sequencer

rule "flag store starts its sweep"
  flag_state = FLAG_WAIT & !core_in_reset & forall b: bank_t do !queue_valid[b] endforall
==>
begin
  flag_state := FLAG_SWEEP;
  for b: bank_t do
    sweep[b] := true;
  endfor;
endrule;

rule "idle flush"
  ingress_count = 0 & !core_in_reset
  & exists b: bank_t do line_valid[b] & !sweep[b] endexists
==>
begin
  for b: bank_t do
    sweep[b] := true;
  endfor;
endrule;

-- egress

function FlagReleasable(): boolean;
begin
  if flag_state != FLAG_SWEEP then
    return false;
  endif;
  for b: bank_t do
    if sweep[b] | queue_valid[b] | line_valid[b] then
      return false;
    endif;
    if evict_valid[b] & !FAULT_FLAG_BEFORE_EVICTIONS then
      return false;
    endif;
  endfor;
  return true;
end;

procedure SendFlit(flit: flit_t);
begin
  egress_wire[egress_wire_count] := flit;
  egress_wire_count := egress_wire_count + 1;
  egress_credits := egress_credits - 1;
end;

ruleset b: bank_t do
  rule "egress sends an evicted line"
    evict_valid[b] & egress_credits > 0 & !core_in_reset
  ==>
  var flit: flit_t;
  begin
    undefine flit;
    flit.is_flag := false;
    flit.line := evict[b];
    SendFlit(flit);
    evict_valid[b] := false;
    undefine evict[b];
  endrule;
endruleset;

rule "egress sends the flag store"
  FlagReleasable() & egress_credits > 0 & !core_in_reset
==>
var flit: flit_t;
begin
  undefine flit;
  flit.is_flag := true;
  flit.flag := flag_seq;
  SendFlit(flit);
  flag_state := NO_FLAG;
  undefine flag_seq;
endrule;

-- a credit that meets a counter still held by the reset tree is lost
rule "egress credit arrives"
  egress_credit_wire > 0
==>
begin
  egress_credit_wire := egress_credit_wire - 1;
  if !(core_in_reset & FAULT_CREDIT_COUNTER_ON_TREE) then
    assert egress_credits < EGRESS_CREDITS "egress credit beyond the router's buffer";
    egress_credits := egress_credits + 1;
  endif;
endrule;

-- reset of both link ends together

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for s: seq_t do
    if s < sent & !received[s] then
      lost[s] := true;
    endif;
  endfor;
  ClearLinks();
  ClearBlock();
  core_in_reset := true;
endrule;

rule "reset tree releases the core"
  core_in_reset
==>
begin
  core_in_reset := false;
endrule;

invariant "flag store holds every newer item out of the banks"
  flag_state != NO_FLAG ->
  forall b: bank_t do queue_valid[b] -> queue[b] < flag_seq endforall;

liveness "every item reaches egress or is lost to a reset"
  sent = ITEMS & BlockIdle() & egress_wire_count = 0
  & forall s: seq_t do Done(s) endforall;
