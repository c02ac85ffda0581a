-- ----------------------------------------------------------------------------
-- recovery_protocol.m
-- Sequence recovery of both ports as messages
-- ----------------------------------------------------------------------------

const
  MODULUS : 8;
  HISTORY : 2;
  SPAN    : 3;
  COPIES  : 2;

  -- The literal rules fail with either switch false
  MERGE_AT_END     : true;
  SECOND_COPY_FLAG : true;

type
  port_t     : 0..1;
  seq_t      : 0..MODULUS-1;
  distance_t : -(MODULUS/2)..(MODULUS/2)-1;
  offset_t   : 0..SPAN-1;
  bit_t      : 0..HISTORY-1;
  copies_t   : 0..COPIES;
  count_t    : 0..1;

  history_t : record
    take_any : boolean;
    recovery : seq_t;
    vector   : array [bit_t] of boolean;
  end;

  link_kind_t : enum { HEADER, END_GOOD, END_ERROR };

  link_t : record
    valid : boolean;
    kind  : link_kind_t;
    seq   : seq_t;
  end;

  verdict_t : enum { IDLE, FORWARD, DUPLICATE, ROGUE };

  flight_t : record
    verdict : verdict_t;
    seq     : seq_t;
    word    : history_t;
    second  : boolean;
  end;

  output_kind_t : enum { FIRST, LAST_GOOD, LAST_ERROR };

  host_t : record
    receiving : boolean;
    seq       : seq_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- networks
  sent       : array [port_t] of array [offset_t] of copies_t;
  frame_open : array [port_t] of boolean;
  frame_seq  : array [port_t] of seq_t;
  link       : array [port_t] of link_t;

  -- recovery
  history : history_t;
  flight  : array [port_t] of flight_t;

  -- host
  host : array [port_t] of host_t;

  -- checks per live sequence number
  intact    : array [offset_t] of boolean;
  delivered : array [offset_t] of count_t;
  entered   : array [offset_t] of boolean;

-- ----------------------------------------------------------------------------
-- Arithmetic
-- ----------------------------------------------------------------------------

function signed(value : 0..2*MODULUS-1) : distance_t;
var
  wrapped : seq_t;
begin
  wrapped := value % MODULUS;
  if wrapped >= MODULUS / 2 then
    return wrapped - MODULUS;
  endif;
  return wrapped;
end;

function difference(a : seq_t; b : seq_t) : distance_t;
begin
  return signed(a + MODULUS - b);
end;

-- Numbers are renamed at every retirement so that the oldest live one is 0
function offset(s : seq_t) : offset_t;
begin
  assert s < SPAN "sequence number outside the live window";
  return s;
end;

function live(s : seq_t) : boolean;
begin
  return s < SPAN;
end;

function older(s : seq_t) : seq_t;
begin
  return (s + MODULUS - 1) % MODULUS;
end;

-- ----------------------------------------------------------------------------
-- History rules
-- ----------------------------------------------------------------------------

function classify(word : history_t; s : seq_t) : verdict_t;
var
  d : distance_t;
begin
  if word.take_any then
    return FORWARD;
  endif;
  d := difference(s, word.recovery);
  if d >= HISTORY | d <= -HISTORY then
    return ROGUE;
  endif;
  if d <= 0 then
    if word.vector[-d] then
      return DUPLICATE;
    endif;
  endif;
  return FORWARD;
end;

function recorded(word : history_t; s : seq_t) : boolean;
var
  d : distance_t;
begin
  if word.take_any then
    return false;
  endif;
  d := difference(s, word.recovery);
  if d <= 0 & d > -HISTORY then
    return word.vector[-d];
  endif;
  return false;
end;

procedure enter(var word : history_t; s : seq_t);
var
  d : distance_t;
begin
  if word.take_any then
    word.take_any := false;
    word.recovery := s;
    for i : bit_t do
      word.vector[i] := false;
    endfor;
    word.vector[0] := true;
    return;
  endif;

  d := difference(s, word.recovery);
  if d > 0 then
    for j : 0..HISTORY-1 do
      alias i : HISTORY-1-j do
        if i >= d then
          word.vector[i] := word.vector[i-d];
        else
          word.vector[i] := false;
        endif;
      endalias;
    endfor;
    word.vector[0] := true;
    word.recovery := s;
  elsif d > -HISTORY then
    word.vector[-d] := true;
  endif;
end;

-- Write-back of a good copy and the second-copy flag of the other port
procedure write_back(p : port_t);
var
  previous : history_t;
  q        : port_t;
begin
  previous := history;
  if MERGE_AT_END then
    enter(history, flight[p].seq);
  else
    history := flight[p].word;
  endif;

  if !previous.take_any then
    assert difference(history.recovery, previous.recovery) >= 0 "recovery number moved backwards";
  endif;

  if live(flight[p].seq) then
    assert !entered[offset(flight[p].seq)] "history written by a second copy";
    entered[offset(flight[p].seq)] := true;
  endif;

  q := 1 - p;
  if SECOND_COPY_FLAG & flight[q].verdict = FORWARD then
    if flight[q].seq = flight[p].seq then
      flight[q].second := true;
    endif;
  endif;
end;

function is_second(p : port_t) : boolean;
begin
  if SECOND_COPY_FLAG then
    return flight[p].second;
  endif;
  return recorded(history, flight[p].seq);
end;

-- Nothing about sequence number s is still on its way
function settled(s : seq_t) : boolean;
begin
  for p : port_t do
    if frame_open[p] then
      if frame_seq[p] = s then
        return false;
      endif;
    endif;
    if link[p].valid then
      if link[p].seq = s then
        return false;
      endif;
    endif;
    if flight[p].verdict != IDLE then
      if flight[p].seq = s then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Host framing and delivery count
procedure deliver(p : port_t; kind : output_kind_t; s : seq_t);
begin
  if kind = FIRST then
    if host[p].receiving then
      error "first beat inside a frame";
    endif;
    host[p].receiving := true;
    host[p].seq := s;
    return;
  endif;

  if !host[p].receiving then
    error "last beat outside a frame";
  endif;
  if host[p].seq != s then
    error "frame ends with another sequence number";
  endif;
  if kind = LAST_GOOD then
    if delivered[offset(s)] = 1 then
      error "sequence number delivered twice";
    endif;
    delivered[offset(s)] := 1;
  endif;
  host[p].receiving := false;
  undefine host[p].seq;
end;

-- ----------------------------------------------------------------------------
-- Networks
-- ----------------------------------------------------------------------------

ruleset p : port_t; i : offset_t do
  rule "network sends header"
    !frame_open[p] & !link[p].valid & sent[p][i] < COPIES
  ==>
  begin
    sent[p][i] := sent[p][i] + 1;
    frame_open[p] := true;
    frame_seq[p] := i;
    link[p].valid := true;
    link[p].kind := HEADER;
    link[p].seq := i;
  endrule;
endruleset;

ruleset p : port_t; good : boolean do
  rule "network ends frame"
    frame_open[p] & !link[p].valid
  ==>
  begin
    link[p].valid := true;
    link[p].kind := good ? END_GOOD : END_ERROR;
    link[p].seq := frame_seq[p];
    frame_open[p] := false;
    undefine frame_seq[p];
  endrule;
endruleset;

rule "oldest number retires"
  settled(0) & (history.take_any | difference(history.recovery, 0) >= 0)
==>
begin
  assert !intact[0] | delivered[0] = 1 "intact frame never delivered";

  for i : 0..SPAN-2 do
    for p : port_t do
      sent[p][i] := sent[p][i+1];
    endfor;
    intact[i] := intact[i+1];
    delivered[i] := delivered[i+1];
    entered[i] := entered[i+1];
  endfor;
  for p : port_t do
    sent[p][SPAN-1] := 0;
  endfor;
  intact[SPAN-1] := false;
  delivered[SPAN-1] := 0;
  entered[SPAN-1] := false;

  -- renaming
  history.recovery := older(history.recovery);
  for p : port_t do
    if frame_open[p] then
      frame_seq[p] := older(frame_seq[p]);
    endif;
    if link[p].valid then
      link[p].seq := older(link[p].seq);
    endif;
    if flight[p].verdict != IDLE then
      flight[p].seq := older(flight[p].seq);
    endif;
    if flight[p].verdict = FORWARD & !MERGE_AT_END then
      flight[p].word.recovery := older(flight[p].word.recovery);
    endif;
    if host[p].receiving then
      host[p].seq := older(host[p].seq);
    endif;
  endfor;
endrule;

-- Stands for RECOVERY_TIMEOUT after every copy of the oldest number was lost
rule "recovery times out"
  !history.take_any
  & difference(history.recovery, 0) < 0
  & forall p : port_t do
      sent[p][0] = COPIES & !frame_open[p] & !link[p].valid & flight[p].verdict = IDLE
    endforall
  & forall i : offset_t do delivered[i] = 0 endforall
==>
begin
  history.take_any := true;
endrule;

-- ----------------------------------------------------------------------------
-- Recovery
-- ----------------------------------------------------------------------------

ruleset p : port_t do
  rule "recovery takes message"
    link[p].valid
  ==>
  var
    s : seq_t;
  begin
    s := link[p].seq;

    switch flight[p].verdict
    case IDLE:
      if link[p].kind != HEADER then
        error "frame end without header";
      endif;
      flight[p].verdict := classify(history, s);
      flight[p].seq := s;
      if flight[p].verdict = FORWARD then
        flight[p].second := false;
        if !MERGE_AT_END then
          flight[p].word := history;
          enter(flight[p].word, s);
        endif;
        deliver(p, FIRST, s);
      endif;

    case FORWARD:
      if link[p].kind = HEADER then
        error "second header while a frame is in flight";
      endif;
      if s != flight[p].seq then
        error "frame end of another sequence number";
      endif;
      if link[p].kind = END_GOOD then
        intact[offset(s)] := true;
        if is_second(p) then
          deliver(p, LAST_ERROR, s);
        else
          write_back(p);
          deliver(p, LAST_GOOD, s);
        endif;
      else
        deliver(p, LAST_ERROR, s);
      endif;
      flight[p].verdict := IDLE;
      undefine flight[p].seq;
      undefine flight[p].word;
      undefine flight[p].second;

    case DUPLICATE, ROGUE:
      if link[p].kind = HEADER then
        error "second header while a frame is dropped";
      endif;
      if link[p].kind = END_GOOD & flight[p].verdict = DUPLICATE then
        intact[offset(s)] := true;
      endif;
      flight[p].verdict := IDLE;
      undefine flight[p].seq;
    endswitch;

    link[p].valid := false;
    undefine link[p].kind;
    undefine link[p].seq;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Start and invariants
-- ----------------------------------------------------------------------------

startstate
begin
  for p : port_t do
    for i : offset_t do
      sent[p][i] := 0;
    endfor;
    frame_open[p] := false;
    undefine frame_seq[p];
    link[p].valid := false;
    undefine link[p].kind;
    undefine link[p].seq;
    flight[p].verdict := IDLE;
    undefine flight[p].seq;
    undefine flight[p].word;
    undefine flight[p].second;
    host[p].receiving := false;
    undefine host[p].seq;
  endfor;

  history.take_any := true;
  history.recovery := 0;
  for i : bit_t do
    history.vector[i] := false;
  endfor;

  for i : offset_t do
    intact[i] := false;
    delivered[i] := 0;
    entered[i] := false;
  endfor;
endstartstate;

invariant "newest number recorded"
  history.take_any | history.vector[0];

-- The networks never hold a copy so old that its number aliases
invariant "recovery number near the live window"
  history.take_any
  | (difference(history.recovery, 0) >= -1 & difference(history.recovery, 0) < SPAN);

invariant "history records only delivered numbers"
  history.take_any
  | forall i : bit_t do
      !history.vector[i]
      | !live((history.recovery + MODULUS - i) % MODULUS)
      | entered[offset((history.recovery + MODULUS - i) % MODULUS)]
    endforall;
