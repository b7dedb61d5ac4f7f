-- ============================================================================
-- reorder.m
-- Front end and bank message protocol
-- ============================================================================

-- Not modelled: keys, payloads, hashing and dropped-build counts. A probe
-- chooses its chain length and every compare outcome freely. Left outer and
-- semi joins stand for inner and anti joins, which send the same messages.
-- A node read and its compare are one step, so the response-room check at
-- issue is exact. Request credits return as the entry leaves the queue,
-- without the crossbar stage. The BIST hold, resets and the register port
-- are left out. The bank view of the oldest sequence number may lag any
-- number of steps, but a number is not handed out again while a bank still
-- sees it as oldest. The RTL can hand a number out again in the cycle it
-- retires, but the new oldest number reaches the banks a cycle ahead of the
-- request that reuses it, so a bank has it before that probe's first node
-- read. Without the rule, the lag would let a young probe take the reserved
-- credits.

-- ============================================================================
-- Sizes
-- ============================================================================
const
  BANKS       : 2;
  SEQS        : 4;
  CREDITS     : 3;
  RESERVED    : 1;
  WALKERS     : 2;
  QUEUE_DEPTH : 2;
  LANE_DEPTH  : 2;
  CHAIN_MAX   : 3;
  PASSES      : 2;
  PASS_TUPLES : 2;
  ORDINALS    : PASSES * (PASS_TUPLES + 1);

type
  bank_t     : 0..BANKS-1;
  seq_t      : 0..SEQS-1;
  count_t    : 0..SEQS;
  credit_t   : 0..CREDITS;
  row_t      : 0..CHAIN_MAX-1;
  rows_t     : 0..CHAIN_MAX;
  length_t   : 1..CHAIN_MAX;
  walker_t   : 0..WALKERS-1;
  slot_t     : 0..QUEUE_DEPTH-1;
  queue_t    : 0..QUEUE_DEPTH;
  place_t    : 0..LANE_DEPTH-1;
  lane_t     : 0..LANE_DEPTH;
  pass_t     : 0..PASSES;
  tuple_t    : 0..PASS_TUPLES;
  ordinal_t  : 0..ORDINALS;
  join_t     : enum { JOIN_LEFT, JOIN_SEMI };
  entry_t    : enum { ENTRY_PROBE, ENTRY_MARKER };
  request_t  : enum { REQ_BUILD, REQ_PROBE };
  response_t : enum { RSP_MATCH, RSP_MATCH_DONE, RSP_DONE, RSP_EOP };

  sequence : record
    kind     : entry_t;
    bank     : bank_t;
    join     : join_t;
    pass     : pass_t;
    ordinal  : ordinal_t;
    done     : boolean;
    done_row : boolean;
    received : rows_t;
    sent     : rows_t;
    buffered : rows_t;
    buffer   : array [row_t] of row_t;
    answered : array [bank_t] of boolean;
  end;

  request : record
    kind   : request_t;
    seq    : seq_t;
    join   : join_t;
    eop    : boolean;
    marker : seq_t;
  end;

  walker : record
    seq  : seq_t;
    join : join_t;
    left : length_t;
    rows : rows_t;
  end;

  message : record
    kind    : response_t;
    seq     : seq_t;
    row     : row_t;
    matched : boolean;
    marker  : seq_t;
  end;

  bank_state : record
    queue   : array [slot_t] of request;
    queued  : queue_t;
    walkers : array [walker_t] of walker;
    free    : credit_t;
    oldest  : seq_t;
    lane    : array [place_t] of message;
    waiting : lane_t;
  end;

var
  pass       : pass_t;
  tuples     : tuple_t;
  pass_join  : join_t;

  seqs       : array [seq_t] of sequence;
  head       : seq_t;
  in_flight  : count_t;
  req_credit : array [bank_t] of queue_t;
  returning  : array [bank_t] of credit_t;

  banks      : array [bank_t] of bank_state;

  next_ordinal : ordinal_t;
  retired      : ordinal_t;
  last_row     : ordinal_t;
  out_pass     : pass_t;

-- ============================================================================
-- Functions
-- ============================================================================
function tail_seq(offset : count_t) : seq_t;
begin
  return (head + in_flight + offset) % SEQS;
end;

function seq_usable(s : seq_t) : boolean;
begin
  for b : bank_t do
    if banks[b].oldest = s & s != head then
      return false;
    endif;
  endfor;
  return true;
end;

function seqs_needed(build : boolean; last : boolean) : count_t;
var n : count_t;
begin
  n := 0;
  if !build then
    n := n + 1;
  endif;
  if last then
    n := n + 1;
  endif;
  return n;
end;

function can_dispatch(b : bank_t; build : boolean; last : boolean) : boolean;
var n : count_t;
begin
  if req_credit[b] = 0 then
    return false;
  endif;
  if last then
    for c : bank_t do
      if req_credit[c] = 0 then
        return false;
      endif;
    endfor;
  endif;
  n := seqs_needed(build, last);
  if in_flight + n > SEQS then
    return false;
  endif;
  for i : count_t do
    if i < n & !seq_usable(tail_seq(i)) then
      return false;
    endif;
  endfor;
  return true;
end;

function lane_credits(b : bank_t) : credit_t;
var n : credit_t;
begin
  n := 0;
  for i : place_t do
    if i < banks[b].waiting then
      if banks[b].lane[i].kind = RSP_MATCH | banks[b].lane[i].kind = RSP_MATCH_DONE then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function buffered_credits(b : bank_t) : credit_t;
var n : credit_t;
begin
  n := 0;
  for s : seq_t do
    if !isundefined(seqs[s].kind) then
      if seqs[s].kind = ENTRY_PROBE & seqs[s].bank = b then
        n := n + seqs[s].buffered;
      endif;
    endif;
  endfor;
  return n;
end;

function done_gives_row(j : join_t; matched : boolean) : boolean;
begin
  if j = JOIN_LEFT then
    return !matched;
  endif;
  return matched;
end;

-- ============================================================================
-- Front end bookkeeping
-- ============================================================================
procedure allocate(kind : entry_t; b : bank_t);
var s : seq_t;
begin
  s := tail_seq(0);
  assert isundefined(seqs[s].kind) "sequence number handed out twice";
  seqs[s].kind := kind;
  seqs[s].pass := pass;
  seqs[s].ordinal := next_ordinal;
  if kind = ENTRY_PROBE then
    seqs[s].bank := b;
    seqs[s].join := pass_join;
    seqs[s].done := false;
    seqs[s].received := 0;
    seqs[s].sent := 0;
    seqs[s].buffered := 0;
  else
    for c : bank_t do
      seqs[s].answered[c] := false;
    endfor;
  endif;
  next_ordinal := next_ordinal + 1;
  in_flight := in_flight + 1;
end;

procedure emit_row(s : seq_t);
begin
  assert seqs[s].pass = out_pass "row of a later pass left before the end-of-pass row";
  if !isundefined(last_row) then
    assert seqs[s].ordinal >= last_row "rows left out of probe order";
  endif;
  last_row := seqs[s].ordinal;
end;

procedure emit_match_row(s : seq_t; r : row_t);
begin
  emit_row(s);
  assert r = seqs[s].sent "rows of one probe left out of chain order";
  seqs[s].sent := seqs[s].sent + 1;
end;

procedure retire(s : seq_t);
begin
  assert s = head "retired a sequence number that is not the oldest";
  assert seqs[s].ordinal = retired "sequence number retired out of order or twice";
  retired := retired + 1;
  undefine seqs[s];
  head := (head + 1) % SEQS;
  in_flight := in_flight - 1;
end;

procedure return_credit(b : bank_t);
begin
  assert returning[b] < CREDITS "more credits returned than exist";
  returning[b] := returning[b] + 1;
end;

-- ============================================================================
-- Bank bookkeeping
-- ============================================================================
procedure push_request(b : bank_t; e : request);
begin
  assert banks[b].queued < QUEUE_DEPTH "request queue overflow";
  assert req_credit[b] > 0 "request sent without a credit";
  banks[b].queue[banks[b].queued] := e;
  banks[b].queued := banks[b].queued + 1;
  req_credit[b] := req_credit[b] - 1;
end;

procedure pop_request(b : bank_t);
begin
  for i : slot_t do
    if i + 1 < banks[b].queued then
      banks[b].queue[i] := banks[b].queue[i + 1];
    endif;
  endfor;
  undefine banks[b].queue[banks[b].queued - 1];
  banks[b].queued := banks[b].queued - 1;
  assert req_credit[b] < QUEUE_DEPTH "more request credits than entries";
  req_credit[b] := req_credit[b] + 1;
end;

-- An entry that also carries the marker stays at the head as a marker-only
-- entry once its request is served.
procedure request_served(b : bank_t);
begin
  if banks[b].queue[0].eop then
    undefine banks[b].queue[0].kind;
    undefine banks[b].queue[0].seq;
    undefine banks[b].queue[0].join;
  else
    pop_request(b);
  endif;
end;

procedure push_response(b : bank_t; m : message);
begin
  assert banks[b].waiting < LANE_DEPTH "response lane overflow";
  banks[b].lane[banks[b].waiting] := m;
  banks[b].waiting := banks[b].waiting + 1;
end;

procedure pop_response(b : bank_t);
begin
  for i : place_t do
    if i + 1 < banks[b].waiting then
      banks[b].lane[i] := banks[b].lane[i + 1];
    endif;
  endfor;
  undefine banks[b].lane[banks[b].waiting - 1];
  banks[b].waiting := banks[b].waiting - 1;
end;

function walkers_idle(b : bank_t) : boolean;
begin
  for w : walker_t do
    if !isundefined(banks[b].walkers[w].seq) then
      return false;
    endif;
  endfor;
  return true;
end;

function first_free_walker(b : bank_t; w : walker_t) : boolean;
begin
  if !isundefined(banks[b].walkers[w].seq) then
    return false;
  endif;
  for v : walker_t do
    if v < w & isundefined(banks[b].walkers[v].seq) then
      return false;
    endif;
  endfor;
  return true;
end;

-- ============================================================================
-- Tuple stream
-- ============================================================================
ruleset b : bank_t; build : boolean; last : boolean; j : join_t do
  rule "tuple dispatched"
    pass < PASSES
    & (tuples = 0 | j = pass_join)
    & (last | tuples + 1 < PASS_TUPLES)
    & can_dispatch(b, build, last)
  ==>
  var e : request;
  var f : request;
  var m : seq_t;
  begin
    if tuples = 0 then
      pass_join := j;
    endif;

    undefine e;
    if build then
      e.kind := REQ_BUILD;
    else
      e.kind := REQ_PROBE;
      e.seq := tail_seq(0);
      e.join := pass_join;
      allocate(ENTRY_PROBE, b);
    endif;

    e.eop := last;
    if last then
      m := tail_seq(0);
      allocate(ENTRY_MARKER, b);
      e.marker := m;
      undefine f;
      f.eop := true;
      f.marker := m;
      for c : bank_t do
        if c != b then
          push_request(c, f);
        endif;
      endfor;
    endif;
    push_request(b, e);

    if last then
      pass := pass + 1;
      tuples := 0;
      undefine pass_join;
    else
      tuples := tuples + 1;
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Bank request queue
-- ============================================================================
ruleset b : bank_t do
  rule "bank serves build"
    banks[b].queued > 0
    & !isundefined(banks[b].queue[0].kind)
    & banks[b].queue[0].kind = REQ_BUILD
  ==>
  begin
    request_served(b);
  endrule;

  rule "bank answers probe of empty bucket"
    banks[b].queued > 0
    & !isundefined(banks[b].queue[0].kind)
    & banks[b].queue[0].kind = REQ_PROBE
    & banks[b].waiting < LANE_DEPTH
  ==>
  var m : message;
  begin
    undefine m;
    m.kind := RSP_DONE;
    m.seq := banks[b].queue[0].seq;
    m.matched := false;
    push_response(b, m);
    request_served(b);
  endrule;

  rule "bank serves marker"
    banks[b].queued > 0
    & isundefined(banks[b].queue[0].kind)
    & walkers_idle(b)
    & banks[b].waiting < LANE_DEPTH
  ==>
  var m : message;
  begin
    assert banks[b].queue[0].eop "empty request entry";
    undefine m;
    m.kind := RSP_EOP;
    m.marker := banks[b].queue[0].marker;
    push_response(b, m);
    pop_request(b);
  endrule;

  rule "oldest number reaches bank"
    banks[b].oldest != head
  ==>
  begin
    banks[b].oldest := head;
  endrule;

  rule "credits reach bank"
    returning[b] > 0
  ==>
  begin
    assert banks[b].free + returning[b] <= CREDITS "credit count above its pool";
    banks[b].free := banks[b].free + returning[b];
    returning[b] := 0;
  endrule;
endruleset;

ruleset b : bank_t; w : walker_t; len : length_t do
  rule "bank starts walk"
    banks[b].queued > 0
    & !isundefined(banks[b].queue[0].kind)
    & banks[b].queue[0].kind = REQ_PROBE
    & first_free_walker(b, w)
  ==>
  begin
    banks[b].walkers[w].seq := banks[b].queue[0].seq;
    banks[b].walkers[w].join := banks[b].queue[0].join;
    banks[b].walkers[w].left := len;
    banks[b].walkers[w].rows := 0;
    request_served(b);
  endrule;
endruleset;

-- ============================================================================
-- Walk step
-- ============================================================================
ruleset b : bank_t; w : walker_t; hit : boolean do
  rule "walker reads node"
    !isundefined(banks[b].walkers[w].seq)
    & banks[b].waiting < LANE_DEPTH
    & (banks[b].free > RESERVED
       | (banks[b].free > 0 & banks[b].walkers[w].seq = banks[b].oldest))
  ==>
  var m : message;
  var last : boolean;
  var first_stop : boolean;
  begin
    alias k : banks[b].walkers[w] do
      banks[b].free := banks[b].free - 1;
      last := k.left = 1;
      first_stop := k.join = JOIN_SEMI;
      undefine m;
      m.seq := k.seq;

      if hit & first_stop then
        banks[b].free := banks[b].free + 1;
        m.kind := RSP_DONE;
        m.matched := true;
        push_response(b, m);
        undefine k;
      elsif hit then
        m.row := k.rows;
        if last then
          m.kind := RSP_MATCH_DONE;
        else
          m.kind := RSP_MATCH;
        endif;
        push_response(b, m);
        if last then
          undefine k;
        else
          k.rows := k.rows + 1;
          k.left := k.left - 1;
        endif;
      else
        banks[b].free := banks[b].free + 1;
        if last then
          m.kind := RSP_DONE;
          m.matched := k.rows > 0;
          push_response(b, m);
          undefine k;
        else
          k.left := k.left - 1;
        endif;
      endif;
    endalias;
  endrule;
endruleset;

-- ============================================================================
-- Front end response input
-- ============================================================================
ruleset b : bank_t do
  rule "match takes direct path"
    banks[b].waiting > 0
    & (banks[b].lane[0].kind = RSP_MATCH | banks[b].lane[0].kind = RSP_MATCH_DONE)
    & in_flight > 0
    & banks[b].lane[0].seq = head
    & seqs[head].kind = ENTRY_PROBE
    & seqs[head].buffered = 0
  ==>
  var s : seq_t;
  begin
    s := head;
    assert !seqs[s].done "match after the probe was done";
    assert seqs[s].bank = b "match from the wrong bank";
    assert banks[b].lane[0].row = seqs[s].received "match arrived out of chain order";
    seqs[s].received := seqs[s].received + 1;
    emit_match_row(s, banks[b].lane[0].row);
    return_credit(b);
    if banks[b].lane[0].kind = RSP_MATCH_DONE then
      retire(s);
    endif;
    pop_response(b);
  endrule;

  rule "match written to buffer"
    banks[b].waiting > 0
    & (banks[b].lane[0].kind = RSP_MATCH | banks[b].lane[0].kind = RSP_MATCH_DONE)
  ==>
  var s : seq_t;
  begin
    s := banks[b].lane[0].seq;
    assert !isundefined(seqs[s].kind) "match for a free sequence number";
    assert seqs[s].kind = ENTRY_PROBE "match for an end-of-pass marker";
    assert !seqs[s].done "match after the probe was done";
    assert seqs[s].bank = b "match from the wrong bank";
    assert seqs[s].join = JOIN_LEFT "match row for a semi join";
    assert banks[b].lane[0].row = seqs[s].received "match arrived out of chain order";
    seqs[s].received := seqs[s].received + 1;
    seqs[s].buffer[seqs[s].buffered] := banks[b].lane[0].row;
    seqs[s].buffered := seqs[s].buffered + 1;
    if banks[b].lane[0].kind = RSP_MATCH_DONE then
      seqs[s].done := true;
      seqs[s].done_row := false;
    endif;
    pop_response(b);
  endrule;

  rule "done message taken"
    banks[b].waiting > 0
    & banks[b].lane[0].kind = RSP_DONE
  ==>
  var s : seq_t;
  begin
    s := banks[b].lane[0].seq;
    assert !isundefined(seqs[s].kind) "done for a free sequence number";
    assert seqs[s].kind = ENTRY_PROBE "done for an end-of-pass marker";
    assert !seqs[s].done "second done for one probe";
    assert seqs[s].bank = b "done from the wrong bank";
    if seqs[s].join = JOIN_LEFT then
      assert banks[b].lane[0].matched = (seqs[s].received > 0) "matched bit disagrees with the rows received";
    endif;
    seqs[s].done := true;
    seqs[s].done_row := done_gives_row(seqs[s].join, banks[b].lane[0].matched);
    pop_response(b);
  endrule;

  rule "end-of-pass answer taken"
    banks[b].waiting > 0
    & banks[b].lane[0].kind = RSP_EOP
  ==>
  var s : seq_t;
  var found : boolean;
  begin
    found := false;
    for i : count_t do
      if !found & i < in_flight then
        s := (head + i) % SEQS;
        if seqs[s].kind = ENTRY_MARKER then
          if !seqs[s].answered[b] then
            found := true;
            assert s = banks[b].lane[0].marker "end-of-pass answer given to the wrong marker";
            seqs[s].answered[b] := true;
          endif;
        endif;
      endif;
    endfor;
    assert found "end-of-pass answer with no marker waiting";
    pop_response(b);
  endrule;
endruleset;

-- ============================================================================
-- Output producer
-- ============================================================================
rule "buffered row leaves"
  in_flight > 0
  & seqs[head].kind = ENTRY_PROBE
  & seqs[head].buffered > 0
==>
var s : seq_t;
begin
  s := head;
  emit_match_row(s, seqs[s].buffer[0]);
  for i : row_t do
    if i + 1 < seqs[s].buffered then
      seqs[s].buffer[i] := seqs[s].buffer[i + 1];
    endif;
  endfor;
  undefine seqs[s].buffer[seqs[s].buffered - 1];
  seqs[s].buffered := seqs[s].buffered - 1;
  return_credit(seqs[s].bank);
endrule;

rule "done row leaves"
  in_flight > 0
  & seqs[head].kind = ENTRY_PROBE
  & seqs[head].buffered = 0
  & seqs[head].done
  & seqs[head].done_row
==>
begin
  emit_row(head);
  retire(head);
endrule;

rule "probe retires without row"
  in_flight > 0
  & seqs[head].kind = ENTRY_PROBE
  & seqs[head].buffered = 0
  & seqs[head].done
  & !seqs[head].done_row
==>
begin
  retire(head);
endrule;

rule "end-of-pass row leaves"
  in_flight > 0
  & seqs[head].kind = ENTRY_MARKER
  & forall c : bank_t do seqs[head].answered[c] endforall
==>
begin
  emit_row(head);
  out_pass := out_pass + 1;
  retire(head);
endrule;

rule "stream finished"
  pass = PASSES
  & in_flight = 0
==>
begin
endrule;

-- ============================================================================
-- Start
-- ============================================================================
startstate
begin
  pass := 0;
  tuples := 0;
  undefine pass_join;
  undefine seqs;
  head := 0;
  in_flight := 0;
  next_ordinal := 0;
  retired := 0;
  undefine last_row;
  out_pass := 0;
  for b : bank_t do
    req_credit[b] := QUEUE_DEPTH;
    returning[b] := 0;
    undefine banks[b].queue;
    banks[b].queued := 0;
    undefine banks[b].walkers;
    banks[b].free := CREDITS;
    banks[b].oldest := 0;
    undefine banks[b].lane;
    banks[b].waiting := 0;
  endfor;
endstartstate;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "match credits conserved"
  forall b : bank_t do
    banks[b].free + returning[b] + lane_credits(b) + buffered_credits(b) = CREDITS
  endforall;

invariant "request credits conserved"
  forall b : bank_t do
    req_credit[b] + banks[b].queued = QUEUE_DEPTH
  endforall;

invariant "every sequence number retired at the end"
  (pass = PASSES & in_flight = 0)
  ->
  (retired = next_ordinal
   & forall b : bank_t do
       banks[b].queued = 0 & banks[b].waiting = 0 & walkers_idle(b)
     endforall);
