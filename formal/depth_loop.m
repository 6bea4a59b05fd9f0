-- Depth-test loop of one camera

const
  LANES : 2;
  ADDRESSES : 2;
  CELLS : 2;
  DEPTHS : 3;
  BANDS : 3;
  BUFFER : 2;
  FORWARD_WORDS : 2;
  HOLD_NEW_PAIRS : true;
  DRAIN_CYCLES : 24;

  -- Lane events: none, a request to another word in bank 0, a request to
  -- the word at the watched address in bank 1, or a request of one depth
  -- to one cell of the watched word
  OTHER_WORDS : ADDRESSES;
  FIRST_OTHER : 1;
  FIRST_WATCHED : FIRST_OTHER + OTHER_WORDS;
  EVENTS : FIRST_WATCHED + CELLS * DEPTHS;

type
  lane_t : 0 .. LANES - 1;
  bank_t : 0 .. 1;
  address_t : 0 .. ADDRESSES - 1;
  cell_t : 0 .. CELLS - 1;
  depth_t : 0 .. DEPTHS;
  word_t : array [cell_t] of depth_t;
  band_t : 0 .. BANDS;
  count_t : 0 .. LANES + 3;
  event_t : 0 .. EVENTS - 1;
  kind_t : enum { EMPTY, UPDATE, FLUSH };
  flush_state_t : enum { F_IDLE, F_READ, F_DRAIN };

  -- Cell and depth are kept for the watched word only
  request_t : record
    valid : boolean;
    bank : bank_t;
    address : address_t;
    cell : cell_t;
    depth : depth_t;
    band : band_t;
  end;

  -- For an update of the watched word, word is the read word in G+1 and
  -- G+2 and the merged word in G+3 and G+4
  stage_t : record
    kind : kind_t;
    bank : bank_t;
    address : address_t;
    cell : cell_t;
    depth : depth_t;
    band : band_t;
    word : word_t;
  end;

var
  -- Watched word in bank 0, its contents, and the minimum of each of its
  -- cells over the requests of the oldest band not flushed and of the next
  watch_address : address_t;
  memory : word_t;
  golden : word_t;
  golden_next : word_t;

  -- Request registers
  request : array [lane_t] of request_t;

  -- Depth unit
  s1 : stage_t;
  s2 : stage_t;
  s3 : stage_t;
  s4 : stage_t;
  round : lane_t;

  -- Dispatcher
  band_bit : boolean;
  pending : boolean;
  inflight : count_t;

  -- Flush engine
  queued : boolean;
  flush_state : flush_state_t;
  flush_address : address_t;
  buffered : 0 .. BUFFER;

  -- Band numbers: closed, flush started, flush done
  opened : band_t;
  started : band_t;
  flushed : band_t;

  -- Kept up to date from the rest of the state, to keep the guards cheap
  grant_next : 0 .. LANES;
  finished : boolean;

procedure ClearWord(var w : word_t);
begin
  for c : cell_t do
    w[c] := DEPTHS;
  end;
end;

procedure ClearStage(var s : stage_t);
begin
  undefine s;
  s.kind := EMPTY;
end;

procedure ClearRequest(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure Init();
begin
  ClearWord(memory);
  ClearWord(golden);
  ClearWord(golden_next);
  for n : lane_t do
    ClearRequest(request[n]);
  end;
  ClearStage(s1);
  ClearStage(s2);
  ClearStage(s3);
  ClearStage(s4);
  round := 0;
  band_bit := false;
  pending := false;
  inflight := 0;
  queued := false;
  flush_state := F_IDLE;
  undefine flush_address;
  buffered := 0;
  opened := 0;
  started := 0;
  flushed := 0;
  grant_next := LANES;
  finished := false;
end;

function Done() : boolean;
begin
  if opened != BANDS | pending | queued | flush_state != F_IDLE | buffered != 0 | inflight != 0 then
    return false;
  endif;
  for n : lane_t do
    if request[n].valid then
      return false;
    endif;
  end;
  return s1.kind = EMPTY & s2.kind = EMPTY & s3.kind = EMPTY;
end;

function Watched(b : bank_t; a : address_t) : boolean;
begin
  return b = 0 & a = watch_address;
end;

-- Check that no pair of a band or an earlier one is left anywhere
function BandDrained(band : band_t) : boolean;
begin
  for n : lane_t do
    if request[n].valid then
      if request[n].band <= band then
        return false;
      endif;
    endif;
  end;
  if s1.kind = UPDATE then
    if s1.band <= band then return false; endif;
  endif;
  if s2.kind = UPDATE then
    if s2.band <= band then return false; endif;
  endif;
  if s3.kind = UPDATE then
    if s3.band <= band then return false; endif;
  endif;
  return true;
end;

-- Lane granted in this cycle, LANES for none. A bank that presents a
-- write gets no read, and a flush clear writes both banks.
function Grant() : 0 .. LANES;
var
  candidate : lane_t;
begin
  if s3.kind = FLUSH then
    return LANES;
  endif;
  for k := 0 to LANES - 1 do
    candidate := (round + k) % LANES;
    if request[candidate].valid then
      if s3.kind = UPDATE then
        if s3.bank != request[candidate].bank then
          return candidate;
        endif;
      else
        return candidate;
      endif;
    endif;
  end;
  return LANES;
end;

-- A new pair of the camera waits while its flush is pending
function Allowed(n : lane_t; e : event_t) : boolean;
begin
  return e = 0 | ((!pending | !HOLD_NEW_PAIRS) & opened < BANDS & (!request[n].valid | grant_next = n));
end;

-- One clock cycle of the lanes, the depth unit and the flush engine
procedure Clock(e0 : event_t; e1 : event_t; close : boolean; out_ready : boolean);
var
  event : array [lane_t] of event_t;
  grant : 0 .. LANES;
  grant_flush : boolean;
  reads : 0 .. 2;
  header : boolean;
  flush_done : boolean;
  word : 0 .. OTHER_WORDS - 1;
  choice : 0 .. CELLS * DEPTHS - 1;
  old : word_t;
  merged : word_t;
  next1 : stage_t;
  next3 : stage_t;
  next4 : stage_t;
begin
  event[0] := e0;
  event[1] := e1;

  -- Grant a lane round robin
  grant := grant_next;

  -- Grant the flush engine last, with both banks free and room in the buffer
  reads := 0;
  if s1.kind = FLUSH then reads := reads + 1; endif;
  if s2.kind = FLUSH then reads := reads + 1; endif;
  grant_flush := grant = LANES & flush_state = F_READ & buffered + reads < BUFFER & s3.kind = EMPTY;

  -- Decide header and flush done from the state at the start of the cycle
  header := flush_state = F_IDLE & queued & inflight = 0 & buffered < BUFFER;
  flush_done := flush_state = F_DRAIN & s1.kind != FLUSH & s2.kind != FLUSH & s3.kind != FLUSH;

  -- G: read the granted bank, or both for a flush
  ClearStage(next1);
  if grant < LANES then
    next1.kind := UPDATE;
    next1.bank := request[grant].bank;
    next1.address := request[grant].address;
    next1.band := request[grant].band;
    if Watched(next1.bank, next1.address) then
      next1.cell := request[grant].cell;
      next1.depth := request[grant].depth;
      next1.word := memory;
    endif;
    ClearRequest(request[grant]);
    round := (grant + 1) % LANES;
  elsif grant_flush then
    next1.kind := FLUSH;
    next1.address := flush_address;
    if flush_address = watch_address then
      assert memory = golden "band beat is not the minimum of its band's updates";
      ClearWord(golden);
    endif;
    if flush_address = ADDRESSES - 1 then
      flush_state := F_DRAIN;
      undefine flush_address;
    else
      flush_address := flush_address + 1;
    endif;
  endif;

  -- G+2: forward the younger of the two previous merged words, then merge
  ClearStage(next3);
  if s2.kind = UPDATE then
    next3.kind := UPDATE;
    next3.bank := s2.bank;
    next3.address := s2.address;
    next3.band := s2.band;
    if Watched(s2.bank, s2.address) then
      old := s2.word;
      if FORWARD_WORDS >= 2 & s4.kind = UPDATE then
        if s4.bank = s2.bank & s4.address = s2.address then
          old := s4.word;
        endif;
      endif;
      if s3.kind = UPDATE then
        if s3.bank = s2.bank & s3.address = s2.address then
          old := s3.word;
        endif;
      endif;
      merged := old;
      if s2.depth < old[s2.cell] then
        merged[s2.cell] := s2.depth;
      endif;
      next3.cell := s2.cell;
      next3.depth := s2.depth;
      next3.word := merged;
    endif;
  elsif s2.kind = FLUSH then
    next3.kind := FLUSH;
    next3.address := s2.address;
  endif;

  -- G+3: write the merged word and retire, or write the flush clear
  ClearStage(next4);
  if s3.kind = UPDATE then
    if grant < LANES then
      assert next1.bank != s3.bank "bank read and written in one cycle";
    endif;
    assert !grant_flush "flush read while a bank is written";
    if Watched(s3.bank, s3.address) then
      merged := memory;
      if s3.depth < merged[s3.cell] then
        merged[s3.cell] := s3.depth;
      endif;
      assert s3.word = merged "update did not see an earlier update to its word";
      memory := s3.word;
      next4.word := s3.word;
    endif;
    assert inflight > 0 "retire with no pair in flight";
    inflight := inflight - 1;
    assert s3.band >= started "update written after its band started to flush";
    assert s3.band <= flushed "update written before the previous band had left";
    next4.kind := UPDATE;
    next4.bank := s3.bank;
    next4.address := s3.address;
  elsif s3.kind = FLUSH then
    assert grant = LANES & !grant_flush "bank read while the flush clears it";
    if s3.address = watch_address then
      ClearWord(memory);
    endif;
  endif;

  -- Send one beat, then take a data beat or the header
  if out_ready & buffered > 0 then
    buffered := buffered - 1;
  endif;
  if s2.kind = FLUSH then
    assert buffered < BUFFER "output buffer overflow";
    buffered := buffered + 1;
  endif;
  if header then
    assert s2.kind != FLUSH "header and data beat in one cycle";
    assert buffered < BUFFER "output buffer overflow";
    assert BandDrained(started) "flush started with a pair of its band in flight";
    buffered := buffered + 1;
    started := started + 1;
    flush_state := F_READ;
    flush_address := 0;
  endif;

  -- Report the flush done to the dispatcher
  if flush_done then
    assert pending & queued "flush done with no closure";
    pending := false;
    queued := false;
    flush_state := F_IDLE;
    flushed := flushed + 1;
    golden := golden_next;
    ClearWord(golden_next);
  endif;

  -- Apply the lane events
  for n : lane_t do
    if event[n] >= FIRST_OTHER then
      assert !request[n].valid "request register overrun";
      assert inflight < LANES + 3 "in-flight count overflow";
      inflight := inflight + 1;
      request[n].valid := true;
      request[n].band := opened;
      if event[n] < FIRST_WATCHED then
        word := event[n] - FIRST_OTHER;
        if word = ADDRESSES - 1 then
          request[n].bank := 1;
          request[n].address := watch_address;
        else
          request[n].bank := 0;
          request[n].address := word;
          if word >= watch_address then
            request[n].address := word + 1;
          endif;
        endif;
      else
        choice := event[n] - FIRST_WATCHED;
        request[n].bank := 0;
        request[n].address := watch_address;
        request[n].cell := choice / DEPTHS;
        request[n].depth := choice % DEPTHS;
        if opened = flushed then
          if request[n].depth < golden[request[n].cell] then
            golden[request[n].cell] := request[n].depth;
          endif;
        else
          if request[n].depth < golden_next[request[n].cell] then
            golden_next[request[n].cell] := request[n].depth;
          endif;
        endif;
      endif;
    endif;
  end;

  -- Close the band after the pairs of this cycle
  if close then
    assert !pending & !queued "second closure while a flush is pending";
    band_bit := !band_bit;
    pending := true;
    queued := true;
    opened := opened + 1;
  endif;

  -- Advance the pipeline
  s4 := next4;
  s3 := next3;
  s2 := s1;
  s1 := next1;
  grant_next := Grant();
  finished := Done();
end;

ruleset a : address_t do
  startstate "reset, banks cleared"
  begin
    watch_address := a;
    Init();
  end;
end;

-- One rule per cycle and choice of inputs. A closure waits while the
-- camera's flush is pending. The sink's ready matters only with a beat
-- in the buffer.
ruleset e0 : event_t; e1 : event_t; close : boolean; out_ready : boolean do
  rule "clock"
    !finished & Allowed(0, e0) & Allowed(1, e1) & (!close | (!pending & opened < BANDS))
    & (!out_ready | buffered > 0)
  ==>
  begin
    Clock(e0, e1, close, out_ready);
  end;
end;

function Quiet() : boolean;
begin
  for n : lane_t do
    if request[n].valid then
      return false;
    endif;
  end;
  return s1.kind = EMPTY & s2.kind = EMPTY & s3.kind = EMPTY & !pending & !queued
         & flush_state = F_IDLE & buffered = 0 & inflight = 0;
end;

-- Run the cycles with no new pair and the sink ready from this state on,
-- check that every pair, flush and beat has left, then put the state back
rule "drain"
  !finished & DRAIN_CYCLES > 0
==>
var
  saved_memory : word_t;
  saved_golden : word_t;
  saved_golden_next : word_t;
  saved_request : array [lane_t] of request_t;
  saved_s1 : stage_t;
  saved_s2 : stage_t;
  saved_s3 : stage_t;
  saved_s4 : stage_t;
  saved_round : lane_t;
  saved_band_bit : boolean;
  saved_pending : boolean;
  saved_inflight : count_t;
  saved_queued : boolean;
  saved_flush_state : flush_state_t;
  saved_flush_address : address_t;
  saved_buffered : 0 .. BUFFER;
  saved_opened : band_t;
  saved_started : band_t;
  saved_flushed : band_t;
  saved_grant_next : 0 .. LANES;
  cycles : 0 .. DRAIN_CYCLES;
begin
  saved_memory := memory;
  saved_golden := golden;
  saved_golden_next := golden_next;
  saved_request := request;
  saved_s1 := s1;
  saved_s2 := s2;
  saved_s3 := s3;
  saved_s4 := s4;
  saved_round := round;
  saved_band_bit := band_bit;
  saved_pending := pending;
  saved_inflight := inflight;
  saved_queued := queued;
  saved_flush_state := flush_state;
  if isundefined(flush_address) then
    undefine saved_flush_address;
  else
    saved_flush_address := flush_address;
  endif;
  saved_buffered := buffered;
  saved_opened := opened;
  saved_started := started;
  saved_flushed := flushed;
  saved_grant_next := grant_next;

  cycles := 0;
  while !Quiet() & cycles < DRAIN_CYCLES do
    Clock(0, 0, false, true);
    cycles := cycles + 1;
  end;
  assert Quiet() "work left after the drain cycles";

  memory := saved_memory;
  golden := saved_golden;
  golden_next := saved_golden_next;
  request := saved_request;
  s1 := saved_s1;
  s2 := saved_s2;
  s3 := saved_s3;
  s4 := saved_s4;
  round := saved_round;
  band_bit := saved_band_bit;
  pending := saved_pending;
  inflight := saved_inflight;
  queued := saved_queued;
  flush_state := saved_flush_state;
  if isundefined(saved_flush_address) then
    undefine flush_address;
  else
    flush_address := saved_flush_address;
  endif;
  buffered := saved_buffered;
  opened := saved_opened;
  started := saved_started;
  flushed := saved_flushed;
  grant_next := saved_grant_next;
  finished := false;
end;

-- Start over once every band has left
rule "restart"
  finished
==>
begin
  Init();
end;

invariant "band bit follows closures"
  band_bit = (opened % 2 = 1);

invariant "flush engine busy only while pending"
  flush_state = F_IDLE | pending;

invariant "bands flush in closing order"
  flushed <= started & started <= opened & opened <= flushed + 1;
