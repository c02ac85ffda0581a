-- ----------------------------------------------------------------------------
-- recovery_pipeline.m
-- History read-modify-write pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

const
  STREAMS : 1;
  MODULUS : 8;
  HISTORY : 2;
  SPAN    : 3;
  COPIES  : 2;

  -- The stated pipeline fails with either switch false
  FULL_BYPASS : true;
  END_STALL   : true;

  ACTIONS : 3 + STREAMS * SPAN;

type
  port_t     : 0..1;
  stream_t   : 0..STREAMS-1;
  seq_t      : 0..MODULUS-1;
  distance_t : -(MODULUS/2)..(MODULUS/2)-1;
  offset_t   : 0..SPAN-1;
  bit_t      : 0..HISTORY-1;
  copies_t   : 0..COPIES;
  count_t    : 0..1;
  action_t   : 0..ACTIONS-1;

  -- word A is the vector, word B the recovery number and take-any
  word_a_t : array [bit_t] of boolean;

  word_b_t : record
    take_any : boolean;
    recovery : seq_t;
  end;

  word_t : record
    a : word_a_t;
    b : word_b_t;
  end;

  verdict_t : enum { ACCEPT, DUPLICATE, ROGUE };

  phase_t : enum { IDLE, WAITING, READING, FORWARD, DROP_DUPLICATE, DROP_ROGUE };

  end_t : enum { NO_END, END_GOOD, END_ERROR };

  port_state_t : record
    phase  : phase_t;
    stream : stream_t;
    seq    : seq_t;
    held   : end_t;
    waited : 0..1;
  end;

  stage_t : record
    valid  : boolean;
    port   : port_t;
    stream : stream_t;
    seq    : seq_t;
    data   : word_t;
  end;

  flight_t : record
    valid  : boolean;
    stream : stream_t;
    seq    : seq_t;
    word   : word_t;
    second : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- history tables
  history_a : array [stream_t] of word_a_t;
  history_b : array [stream_t] of word_b_t;

  -- pipeline
  read_stage   : stage_t;
  decide_stage : stage_t;
  flight       : array [port_t] of flight_t;

  -- ports
  port : array [port_t] of port_state_t;
  sent : array [port_t] of array [stream_t] of array [offset_t] of copies_t;

  -- checks per live sequence number
  intact    : array [stream_t] of array [offset_t] of boolean;
  delivered : array [stream_t] of array [offset_t] of count_t;
  entered   : array [stream_t] of array [offset_t] of boolean;

-- ----------------------------------------------------------------------------
-- Arithmetic and history rules
-- ----------------------------------------------------------------------------

function difference(a : seq_t; b : seq_t) : distance_t;
var
  wrapped : seq_t;
begin
  wrapped := (a + MODULUS - b) % MODULUS;
  if wrapped >= MODULUS / 2 then
    return wrapped - MODULUS;
  endif;
  return wrapped;
end;

-- Numbers of each stream are renamed at every retirement so that its oldest live one is 0
function offset(s : seq_t) : offset_t;
begin
  assert s < SPAN "sequence number outside the live window";
  return s;
end;

function older(s : seq_t) : seq_t;
begin
  return (s + MODULUS - 1) % MODULUS;
end;

function classify(word : word_t; s : seq_t) : verdict_t;
var
  d : distance_t;
begin
  if word.b.take_any then
    return ACCEPT;
  endif;
  d := difference(s, word.b.recovery);
  if d >= HISTORY | d <= -HISTORY then
    return ROGUE;
  endif;
  if d <= 0 then
    if word.a[-d] then
      return DUPLICATE;
    endif;
  endif;
  return ACCEPT;
end;

procedure enter(var word : word_t; s : seq_t);
var
  d : distance_t;
begin
  if word.b.take_any then
    word.b.take_any := false;
    word.b.recovery := s;
    for i : bit_t do
      word.a[i] := false;
    endfor;
    word.a[0] := true;
    return;
  endif;

  d := difference(s, word.b.recovery);
  if d > 0 then
    for j : 0..HISTORY-1 do
      alias i : HISTORY-1-j do
        if i >= d then
          word.a[i] := word.a[i-d];
        else
          word.a[i] := false;
        endif;
      endalias;
    endfor;
    word.a[0] := true;
    word.b.recovery := s;
  elsif d > -HISTORY then
    word.a[-d] := true;
  endif;
end;

function table_word(x : stream_t) : word_t;
var
  word : word_t;
begin
  word.a := history_a[x];
  word.b := history_b[x];
  return word;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.port;
  undefine stage.stream;
  undefine stage.seq;
  undefine stage.data;
end;

procedure clear_flight(var entry : flight_t);
begin
  entry.valid := false;
  undefine entry.stream;
  undefine entry.seq;
  undefine entry.word;
  undefine entry.second;
end;

procedure clear_port(var state : port_state_t);
begin
  state.phase := IDLE;
  undefine state.stream;
  undefine state.seq;
  state.held := NO_END;
  state.waited := 0;
end;

-- Nothing about sequence number s of stream x is still on its way
function settled(x : stream_t; s : seq_t) : boolean;
begin
  for p : port_t do
    if port[p].phase != IDLE then
      if port[p].stream = x & port[p].seq = s then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Clock cycle
-- ----------------------------------------------------------------------------

ruleset action0 : action_t; action1 : action_t do
  rule "clock"
    forall p : port_t do
      (p = 0 ? action0 : action1) = 0
      | ((p = 0 ? action0 : action1) < 3
         & port[p].held = NO_END
         & (port[p].phase = FORWARD | port[p].phase = DROP_DUPLICATE | port[p].phase = DROP_ROGUE))
      | ((p = 0 ? action0 : action1) >= 3
         & port[p].phase = IDLE
         & sent[p][((p = 0 ? action0 : action1) - 3) / SPAN][((p = 0 ? action0 : action1) - 3) % SPAN] < COPIES)
    endforall
  ==>
  var
    action    : array [port_t] of action_t;
    ending    : array [port_t] of end_t;
    writing   : boolean;
    writer    : port_t;
    wrote_seq : seq_t;
    written   : word_t;
    target    : stream_t;
    decided   : word_t;
    verdict   : verdict_t;
    next_read : stage_t;
    granted   : boolean;
  begin
    action[0] := action0;
    action[1] := action1;

    -- Last beats
    for p : port_t do
      ending[p] := NO_END;
      if port[p].held != NO_END then
        ending[p] := port[p].held;
      elsif action[p] = 1 then
        ending[p] := END_GOOD;
      elsif action[p] = 2 then
        ending[p] := END_ERROR;
      endif;
    endfor;

    -- Write-back, port 0 first
    writing := false;
    undefine writer;
    undefine wrote_seq;
    undefine written;
    undefine target;
    for p : port_t do
      if ending[p] = END_GOOD & port[p].phase = FORWARD then
        if !flight[p].second then
          if writing then
            if END_STALL then
              assert port[p].held = NO_END "last beat waits more than one cycle";
              port[p].held := ending[p];
              ending[p] := NO_END;
            else
              error "two history writes in one cycle";
            endif;
          else
            writing := true;
            writer := p;
            wrote_seq := flight[p].seq;
            target := flight[p].stream;
            written := flight[p].word;
            enter(written, flight[p].seq);
          endif;
        endif;
      endif;
    endfor;

    -- Decision
    if decide_stage.valid then
      alias p : decide_stage.port; x : decide_stage.stream; s : decide_stage.seq do
        decided := decide_stage.data;
        if FULL_BYPASS & writing then
          if target = x then
            decided := written;
          endif;
        endif;
        verdict := classify(decided, s);
        assert port[p].phase = READING "decision for a port that is not reading";
        switch verdict
        case ACCEPT:
          assert !flight[p].valid "second in-flight entry on one port";
          port[p].phase := FORWARD;
        case DUPLICATE:
          port[p].phase := DROP_DUPLICATE;
        case ROGUE:
          port[p].phase := DROP_ROGUE;
        endswitch;
      endalias;
    endif;

    -- Frame ends and the other port's in-flight entry
    for p : port_t do
      if ending[p] != NO_END then
        alias x : port[p].stream; s : port[p].seq do
          if ending[p] = END_GOOD & port[p].phase != DROP_ROGUE then
            intact[x][offset(s)] := true;
          endif;
          if port[p].phase = FORWARD & ending[p] = END_GOOD & !flight[p].second then
            if delivered[x][offset(s)] = 1 then
              error "sequence number delivered twice";
            endif;
            delivered[x][offset(s)] := 1;
            assert !entered[x][offset(s)] "history written by a second copy";
            entered[x][offset(s)] := true;
          endif;
        endalias;
        if port[p].phase = FORWARD then
          clear_flight(flight[p]);
        endif;
        clear_port(port[p]);
      endif;
    endfor;

    if writing then
      for q : port_t do
        if q != writer & flight[q].valid then
          if flight[q].stream = target then
            flight[q].word := written;
            if flight[q].seq = wrote_seq then
              flight[q].second := true;
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- In-flight load after the snoop, so a write in the decision cycle is not applied twice
    if decide_stage.valid then
      alias p : decide_stage.port do
        if port[p].phase = FORWARD & !flight[p].valid then
          flight[p].valid := true;
          flight[p].stream := decide_stage.stream;
          flight[p].seq := decide_stage.seq;
          flight[p].word := decided;
          flight[p].second := false;
        endif;
      endalias;
    endif;

    -- Read data register
    if read_stage.valid then
      decide_stage := read_stage;
      if FULL_BYPASS & writing then
        if target = read_stage.stream then
          decide_stage.data := written;
        endif;
      endif;
    else
      clear_stage(decide_stage);
    endif;

    -- Header read request, port 0 first
    granted := false;
    clear_stage(next_read);
    for p : port_t do
      if port[p].phase = WAITING then
        if granted then
          assert port[p].waited = 0 "header waits more than one cycle";
          port[p].waited := 1;
        else
          granted := true;
          port[p].phase := READING;
          port[p].waited := 0;
          next_read.valid := true;
          next_read.port := p;
          next_read.stream := port[p].stream;
          next_read.seq := port[p].seq;
          next_read.data := table_word(port[p].stream);
          -- stated bypass: a write and a read of one stream at the same edge
          if writing then
            if target = port[p].stream then
              next_read.data := written;
            endif;
          endif;
        endif;
      endif;
    endfor;
    read_stage := next_read;

    -- New headers
    for p : port_t do
      if action[p] >= 3 then
        alias x : (action[p] - 3) / SPAN; i : (action[p] - 3) % SPAN do
          sent[p][x][i] := sent[p][x][i] + 1;
          port[p].phase := WAITING;
          port[p].stream := x;
          port[p].seq := i;
        endalias;
      endif;
    endfor;

    -- SRAM write port
    if writing then
      history_a[target] := written.a;
      history_b[target] := written.b;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Live window of each stream
-- ----------------------------------------------------------------------------

ruleset x : stream_t do
  rule "oldest number retires"
    settled(x, 0) & (history_b[x].take_any | difference(history_b[x].recovery, 0) >= 0)
  ==>
  begin
    assert !intact[x][0] | delivered[x][0] = 1 "intact frame never delivered";

    for i : 0..SPAN-2 do
      for p : port_t do
        sent[p][x][i] := sent[p][x][i+1];
      endfor;
      intact[x][i] := intact[x][i+1];
      delivered[x][i] := delivered[x][i+1];
      entered[x][i] := entered[x][i+1];
    endfor;
    for p : port_t do
      sent[p][x][SPAN-1] := 0;
    endfor;
    intact[x][SPAN-1] := false;
    delivered[x][SPAN-1] := 0;
    entered[x][SPAN-1] := false;

    -- renaming
    history_b[x].recovery := older(history_b[x].recovery);
    if read_stage.valid then
      if read_stage.stream = x then
        read_stage.seq := older(read_stage.seq);
        read_stage.data.b.recovery := older(read_stage.data.b.recovery);
      endif;
    endif;
    if decide_stage.valid then
      if decide_stage.stream = x then
        decide_stage.seq := older(decide_stage.seq);
        decide_stage.data.b.recovery := older(decide_stage.data.b.recovery);
      endif;
    endif;
    for p : port_t do
      if flight[p].valid then
        if flight[p].stream = x then
          flight[p].seq := older(flight[p].seq);
          flight[p].word.b.recovery := older(flight[p].word.b.recovery);
        endif;
      endif;
      if port[p].phase != IDLE then
        if port[p].stream = x then
          port[p].seq := older(port[p].seq);
        endif;
      endif;
    endfor;
  endrule;

  -- Stands for RECOVERY_TIMEOUT after every copy of the oldest number was lost
  rule "recovery times out"
    !history_b[x].take_any
    & difference(history_b[x].recovery, 0) < 0
    & forall p : port_t do sent[p][x][0] = COPIES endforall
    & settled(x, 0)
    & forall p : port_t do
        port[p].phase = IDLE | port[p].stream != x
      endforall
    & forall i : offset_t do delivered[x][i] = 0 endforall
  ==>
  begin
    history_b[x].take_any := true;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Start and invariants
-- ----------------------------------------------------------------------------

startstate
begin
  for x : stream_t do
    for i : bit_t do
      history_a[x][i] := false;
    endfor;
    history_b[x].take_any := true;
    history_b[x].recovery := 0;
    for i : offset_t do
      intact[x][i] := false;
      delivered[x][i] := 0;
      entered[x][i] := false;
      for p : port_t do
        sent[p][x][i] := 0;
      endfor;
    endfor;
  endfor;

  clear_stage(read_stage);
  clear_stage(decide_stage);
  for p : port_t do
    clear_flight(flight[p]);
    clear_port(port[p]);
  endfor;
endstartstate;

invariant "newest number recorded"
  forall x : stream_t do
    history_b[x].take_any | history_a[x][0]
  endforall;

-- The networks never hold a copy so old that its number aliases
invariant "recovery number near the live window"
  forall x : stream_t do
    history_b[x].take_any
    | (difference(history_b[x].recovery, 0) >= -1 & difference(history_b[x].recovery, 0) < SPAN)
  endforall;

invariant "history records only delivered numbers"
  forall x : stream_t do
    history_b[x].take_any
    | forall i : bit_t do
        !history_a[x][i]
        | (history_b[x].recovery + MODULUS - i) % MODULUS >= SPAN
        | entered[x][(history_b[x].recovery + MODULUS - i) % MODULUS]
      endforall
  endforall;

invariant "in-flight word follows the table"
  forall p : port_t do
    !flight[p].valid
    | (flight[p].word.b.take_any = history_b[flight[p].stream].take_any
       & flight[p].word.b.recovery = history_b[flight[p].stream].recovery
       & forall i : bit_t do flight[p].word.a[i] = history_a[flight[p].stream][i] endforall)
  endforall;
