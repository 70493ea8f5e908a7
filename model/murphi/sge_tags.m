-- ============================================================================
-- sge_tags.m : tag request and response protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TAGS           : 2;
  SLICES         : 2;
  PORTS          : 2;
  ENTRIES        : 3;
  CREDITS        : 2;
  PORT_DEPTH     : 2;
  REQUEST_DEPTH  : 2;

  -- Stale responses held in the port FIFOs at once. Each can enter at any
  -- time, for any tag that has no outstanding request.
  STALE_LIMIT    : 1;

  -- Slice 0 has one credit fewer than slice 1. A response can then wait for a
  -- credit, while slice 1 still has a spare credit that a duplicate could take
  -- but for its stale flag.

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  tag_t          : scalarset(TAGS);
  slice_t        : 0..SLICES-1;
  port_t         : 0..PORTS-1;
  use_t          : 0..1;
  position_t     : 0..ENTRIES-2;
  length_t       : 0..ENTRIES-1;
  credit_t       : 0..CREDITS;
  port_fill_t    : 0..PORT_DEPTH;
  request_fill_t : 0..REQUEST_DEPTH;

  tag_state_t : enum { TAG_FREE, TAG_NEXT, TAG_OPEN, TAG_CLOSED, TAG_TAKEN, TAG_ISSUED };

  -- A nonzero is of the open tag's column or of a new one.
  beat_t : enum { BEAT_NONE, BEAT_MARKER, BEAT_SAME_COLUMN, BEAT_NEW_COLUMN };

  -- A slice's list stands as its waiter count, the tail's position plus one.
  table_word_t : record
    length : array [slice_t] of length_t;
    use    : use_t;
  end;

  open_tag_t : record
    valid  : boolean;
    tag    : tag_t;
    mask   : array [slice_t] of boolean;
    length : array [slice_t] of length_t;
  end;

  pool_t : record
    free       : array [tag_t] of boolean;
    pending    : array [tag_t] of boolean;
    mask       : array [tag_t] of array [slice_t] of boolean;
    next_valid : boolean;
    next_tag   : tag_t;
  end;

  request_fifo_t : record
    entry : array [0..REQUEST_DEPTH-1] of tag_t;
    count : request_fill_t;
  end;

  -- Where a response came from, for the checks only. An answer carries the
  -- element of the request's column, and so does a copy of it that enters in
  -- the same cycle.
  origin_t : enum { FROM_ANSWER, FROM_EXTRA, FROM_EARLIER_USE };

  response_t : record
    tag    : tag_t;
    stale  : boolean;
    origin : origin_t;
  end;

  incoming_t : array [port_t] of record
    valid  : boolean;
    tag    : tag_t;
    answer : boolean;
  end;

  port_fifo_t : record
    entry : array [0..PORT_DEPTH-1] of response_t;
    count : port_fill_t;
  end;

  walk_entry_t : record
    tag    : tag_t;
    use    : use_t;
    length : length_t;
  end;

  tail_read_t : record
    valid : boolean;
    tag   : tag_t;
    use   : use_t;
  end;

  -- Waiters are counted per tag. The pre-allocated index is the one entry
  -- that is neither counted nor read.
  slice_state_t : record
    waiting  : array [tag_t] of length_t;
    queue    : array [0..CREDITS-1] of walk_entry_t;
    queued   : credit_t;
    credits  : credit_t;
    position : position_t;
    tail     : tail_read_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  stream_head : beat_t;
  open        : open_tag_t;
  deal        : slice_t;
  pool        : pool_t;
  table       : array [tag_t] of table_word_t;
  requests    : request_fifo_t;
  outstanding : array [tag_t] of boolean;
  ports       : array [port_t] of port_fifo_t;
  round_robin : port_t;
  slices      : array [slice_t] of slice_state_t;

  -- reference state, not in the design
  tag_state   : array [tag_t] of tag_state_t;
  tag_use     : array [tag_t] of use_t;

-- ----------------------------------------------------------------------------
-- Conditions
-- ----------------------------------------------------------------------------

function busy(slice : slice_t) : 0..ENTRIES;
var
  count : 0..ENTRIES;
begin
  count := (slices[slice].tail.valid ? 1 : 0);
  for tag : tag_t do
    count := count + slices[slice].waiting[tag];
  end;
  return count;
end;

function free_low(slice : slice_t) : boolean;
begin
  return busy(slice) >= ENTRIES - 1;
end;

function credit_limit(slice : slice_t) : credit_t;
begin
  return (slice = 0 ? CREDITS - 1 : CREDITS);
end;

function request_room() : boolean;
begin
  return requests.count < REQUEST_DEPTH;
end;

function port_room(port : port_t) : boolean;
begin
  return ports[port].count < PORT_DEPTH;
end;

function response_present() : boolean;
begin
  return exists port : port_t do ports[port].count > 0 end;
end;

-- Port named by the round-robin pointer when both heads are present
function chosen_port() : port_t;
begin
  if ports[round_robin].count > 0 then
    return round_robin;
  else
    return (round_robin + 1) % PORTS;
  endif;
end;

function chosen_tag() : tag_t;
begin
  return ports[chosen_port()].entry[0].tag;
end;

function chosen_stale() : boolean;
begin
  return ports[chosen_port()].entry[0].stale;
end;

function stale_count() : 0..PORTS*PORT_DEPTH;
var
  count : 0..PORTS*PORT_DEPTH;
begin
  count := 0;
  for port : port_t do
    for slot : 0..PORT_DEPTH-1 do
      if slot < ports[port].count then
        if ports[port].entry[slot].stale then
          count := count + 1;
        endif;
      endif;
    end;
  end;
  return count;
end;

function taken_count(tag : tag_t) : 0..PORTS*PORT_DEPTH;
var
  count : 0..PORTS*PORT_DEPTH;
begin
  count := 0;
  for port : port_t do
    for slot : 0..PORT_DEPTH-1 do
      if slot < ports[port].count then
        if ports[port].entry[slot].tag = tag & !ports[port].entry[slot].stale then
          count := count + 1;
        endif;
      endif;
    end;
  end;
  return count;
end;

function credits_available(tag : tag_t) : boolean;
begin
  return forall slice : slice_t do
    !pool.mask[tag][slice] | slices[slice].credits > 0
  end;
end;

function mask_empty(tag : tag_t) : boolean;
begin
  return forall slice : slice_t do !pool.mask[tag][slice] end;
end;

-- ----------------------------------------------------------------------------
-- Coalescer steps
-- ----------------------------------------------------------------------------

procedure close_tag();
var
  tag : tag_t;
begin
  tag := open.tag;
  assert tag_state[tag] = TAG_OPEN "closing a tag that is not open";
  assert !pool.pending[tag] & mask_empty(tag) "closing a tag that is still in use";

  -- table word, mask and request in one step
  for slice : slice_t do
    if open.mask[slice] then
      table[tag].length[slice] := open.length[slice];
    else
      undefine table[tag].length[slice];
    endif;
  end;
  table[tag].use := tag_use[tag];
  pool.mask[tag]  := open.mask;

  requests.entry[requests.count] := tag;
  requests.count := requests.count + 1;

  tag_state[tag] := TAG_CLOSED;
  undefine open;
  open.valid := false;
end;

procedure open_tag();
var
  tag : tag_t;
begin
  tag := pool.next_tag;
  assert tag_state[tag] = TAG_NEXT "opening a tag that the pool did not hand out";

  pool.next_valid := false;
  undefine pool.next_tag;

  tag_use[tag]   := 1 - tag_use[tag];
  tag_state[tag] := TAG_OPEN;

  for port : port_t do
    for slot : 0..PORT_DEPTH-1 do
      if slot < ports[port].count then
        if ports[port].entry[slot].tag = tag then
          ports[port].entry[slot].origin := FROM_EARLIER_USE;
        endif;
      endif;
    end;
  end;

  undefine open;
  open.valid := true;
  open.tag   := tag;
  for slice : slice_t do
    open.mask[slice] := false;
  end;
end;

procedure append();
var
  slice : slice_t;
begin
  slice := deal;
  assert !free_low(slice) "waiter dealt to a slice without two free entries";

  if !open.mask[slice] then
    open.mask[slice]   := true;
    open.length[slice] := 0;
  endif;
  open.length[slice] := open.length[slice] + 1;
  slices[slice].waiting[open.tag] := slices[slice].waiting[open.tag] + 1;
  deal := (deal + 1) % SLICES;
end;

procedure pop_response(port : port_t);
begin
  for slot : 0..PORT_DEPTH-1 do
    if slot + 1 < ports[port].count then
      ports[port].entry[slot] := ports[port].entry[slot + 1];
    endif;
  end;
  ports[port].count := ports[port].count - 1;
  undefine ports[port].entry[ports[port].count];
  round_robin := (port + 1) % PORTS;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  stream_head := BEAT_NONE;

  undefine open;
  open.valid := false;
  deal := 0;

  for tag : tag_t do
    pool.free[tag]    := true;
    pool.pending[tag] := false;
    for slice : slice_t do
      pool.mask[tag][slice] := false;
    end;
    undefine table[tag];
    outstanding[tag] := false;
    tag_state[tag]   := TAG_FREE;
    tag_use[tag]     := 0;
  end;
  pool.next_valid := false;
  undefine pool.next_tag;

  undefine requests.entry;
  requests.count := 0;

  for port : port_t do
    undefine ports[port].entry;
    ports[port].count := 0;
  end;
  round_robin := 0;

  for slice : slice_t do
    undefine slices[slice];
    for tag : tag_t do
      slices[slice].waiting[tag] := 0;
    end;
    slices[slice].queued     := 0;
    slices[slice].credits    := credit_limit(slice);
    slices[slice].position   := 0;
    slices[slice].tail.valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Merged stream
-- ----------------------------------------------------------------------------

rule "stream presents marker"
  stream_head = BEAT_NONE
==>
begin
  stream_head := BEAT_MARKER;
end;

rule "stream presents nonzero of the open column"
  stream_head = BEAT_NONE & open.valid
==>
begin
  stream_head := BEAT_SAME_COLUMN;
end;

rule "stream presents nonzero of a new column"
  stream_head = BEAT_NONE
==>
begin
  stream_head := BEAT_NEW_COLUMN;
end;

-- ----------------------------------------------------------------------------
-- Coalescer
-- ----------------------------------------------------------------------------

rule "marker closes tag"
  stream_head = BEAT_MARKER & open.valid & request_room()
==>
begin
  close_tag();
  stream_head := BEAT_NONE;
end;

rule "marker passes"
  stream_head = BEAT_MARKER & !open.valid
==>
begin
  stream_head := BEAT_NONE;
end;

-- The column goes on in the next tag, so the head is kept as a new column.
rule "due slice low closes tag"
  stream_head = BEAT_SAME_COLUMN & open.valid & free_low(deal) & request_room()
==>
begin
  close_tag();
  stream_head := BEAT_NEW_COLUMN;
end;

rule "nonzero appends to open tag"
  stream_head = BEAT_SAME_COLUMN & open.valid & !free_low(deal)
==>
begin
  append();
  stream_head := BEAT_NONE;
end;

rule "new column closes tag"
  stream_head = BEAT_NEW_COLUMN & open.valid & request_room()
  & !(pool.next_valid & !free_low(deal))
==>
begin
  close_tag();
end;

rule "new column closes tag and opens tag"
  stream_head = BEAT_NEW_COLUMN & open.valid & request_room()
  & pool.next_valid & !free_low(deal)
==>
begin
  close_tag();
  open_tag();
  append();
  stream_head := BEAT_NONE;
end;

rule "nonzero opens tag"
  stream_head = BEAT_NEW_COLUMN & !open.valid
  & pool.next_valid & !free_low(deal)
==>
begin
  open_tag();
  append();
  stream_head := BEAT_NONE;
end;

-- ----------------------------------------------------------------------------
-- Tag pool
-- ----------------------------------------------------------------------------

ruleset tag : tag_t do
  rule "pool loads next tag"
    !pool.next_valid & pool.free[tag]
  ==>
  begin
    assert tag_state[tag] = TAG_FREE "free bit set on a tag in use";
    pool.free[tag]  := false;
    pool.next_valid := true;
    pool.next_tag   := tag;
    tag_state[tag]  := TAG_NEXT;
  end;
end;

-- ----------------------------------------------------------------------------
-- Vector buffer and response ports
-- ----------------------------------------------------------------------------

procedure no_responses(var incoming : incoming_t);
begin
  undefine incoming;
  for port : port_t do
    incoming[port].valid := false;
  end;
end;

-- One edge of the interface. Both entries are tested against the pending
-- bits before the edge, and a transfer sets its tag's bit ahead of a clear.
procedure interface_edge(sent : boolean; incoming : incoming_t);
var
  sent_tag : tag_t;
  stale    : array [port_t] of boolean;
begin
  -- request transfer
  if sent then
    sent_tag := requests.entry[0];
    assert !outstanding[sent_tag] "request for a tag that is still outstanding";
    assert tag_state[sent_tag] = TAG_CLOSED "request for a tag that is not closed";

    for slot : 0..REQUEST_DEPTH-1 do
      if slot + 1 < requests.count then
        requests.entry[slot] := requests.entry[slot + 1];
      endif;
    end;
    requests.count := requests.count - 1;
    undefine requests.entry[requests.count];
  endif;

  -- pending test at entry
  for port : port_t do
    if incoming[port].valid then
      stale[port] := !pool.pending[incoming[port].tag];
    endif;
  end;
  if incoming[0].valid & incoming[1].valid & incoming[0].tag = incoming[1].tag then
    stale[1] := true;
  endif;

  -- port FIFOs
  for port : port_t do
    if incoming[port].valid then
      alias response : incoming[port]; fifo : ports[port] do
        assert port_room(port) "response pushed into a full port";
        if stale[port] then
          assert !response.answer | tag_state[response.tag] = TAG_TAKEN
            "answer to a request dropped";
        else
          assert response.answer "stale response taken as the answer to a request";
          assert tag_state[response.tag] = TAG_CLOSED "second response taken for one request";
          tag_state[response.tag] := TAG_TAKEN;
        endif;
        if response.answer then
          outstanding[response.tag] := false;
        endif;
        pool.pending[response.tag] := false;

        fifo.entry[fifo.count].tag    := response.tag;
        fifo.entry[fifo.count].stale  := stale[port];
        fifo.entry[fifo.count].origin := (response.answer ? FROM_ANSWER : FROM_EXTRA);
        fifo.count := fifo.count + 1;
      end;
    endif;
  end;

  if sent then
    pool.pending[sent_tag] := true;
    outstanding[sent_tag]  := true;
  endif;
end;

rule "request transfers"
  requests.count > 0
==>
var
  incoming : incoming_t;
begin
  no_responses(incoming);
  interface_edge(true, incoming);
end;

ruleset tag : tag_t; port : port_t do
  rule "vector buffer answers request"
    outstanding[tag] & port_room(port)
  ==>
  var
    incoming : incoming_t;
  begin
    no_responses(incoming);
    incoming[port].valid  := true;
    incoming[port].tag    := tag;
    incoming[port].answer := true;
    interface_edge(false, incoming);
  end;
end;

-- A duplicate, a response of an earlier use of the tag, or one for a tag
-- that was never requested
ruleset tag : tag_t; port : port_t do
  rule "vector buffer sends extra response"
    !outstanding[tag] & port_room(port) & stale_count() < STALE_LIMIT
  ==>
  var
    incoming : incoming_t;
  begin
    no_responses(incoming);
    incoming[port].valid  := true;
    incoming[port].tag    := tag;
    incoming[port].answer := false;
    interface_edge(false, incoming);
  end;
end;

-- Both copies carry the answer, and the one on port 1 must be dropped.
ruleset tag : tag_t do
  rule "answer enters on both ports in one cycle"
    outstanding[tag] & port_room(0) & port_room(1) & stale_count() < STALE_LIMIT
  ==>
  var
    incoming : incoming_t;
  begin
    for port : port_t do
      incoming[port].valid  := true;
      incoming[port].tag    := tag;
      incoming[port].answer := true;
    end;
    interface_edge(false, incoming);
    cover "answer enters on both ports in one cycle" true;
  end;
end;

ruleset port : port_t do
  rule "extra response enters as its request transfers"
    requests.count > 0 & port_room(port) & stale_count() < STALE_LIMIT
  ==>
  var
    incoming : incoming_t;
  begin
    no_responses(incoming);
    incoming[port].valid  := true;
    incoming[port].tag    := requests.entry[0];
    incoming[port].answer := false;
    interface_edge(true, incoming);
  end;
end;

-- ----------------------------------------------------------------------------
-- Response arbitration and tag table read
-- ----------------------------------------------------------------------------

rule "response dropped"
  response_present() & chosen_stale()
==>
begin
  pop_response(chosen_port());
end;

-- The table read of cycle 1 is folded into the issue, because nothing can
-- change the word of an issued tag before its walks end.
rule "response issued"
  response_present() & !chosen_stale()
  & credits_available(chosen_tag())
==>
var
  port     : port_t;
  response : response_t;
  tag      : tag_t;
begin
  port     := chosen_port();
  response := ports[port].entry[0];
  tag      := response.tag;
  assert tag_state[tag] = TAG_TAKEN & response.origin = FROM_ANSWER
    "response issued without a request";
  assert table[tag].use = tag_use[tag] "table word of another use read";

  tag_state[tag] := TAG_ISSUED;

  for slice : slice_t do
    if pool.mask[tag][slice] then
      alias slice_state : slices[slice] do
        assert slice_state.credits > 0 & slice_state.queued < credit_limit(slice)
          "walk queue entry without a credit";
        slice_state.credits := slice_state.credits - 1;
        slice_state.queue[slice_state.queued].tag  := tag;
        slice_state.queue[slice_state.queued].use  := table[tag].use;
        slice_state.queue[slice_state.queued].length := table[tag].length[slice];
        slice_state.queued := slice_state.queued + 1;
      end;
    endif;
  end;

  pop_response(port);
end;

-- ----------------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------------

-- A read that is not the tail frees its entry before the walker can go on,
-- so it is one step. The tail read ends the walk a cycle before its data
-- returns and frees the entry, and that return is a step of its own.
ruleset slice : slice_t do
  rule "walk read"
    slices[slice].queued > 0 & !slices[slice].tail.valid
  ==>
  var
    tag : tag_t;
  begin
    alias slice_state : slices[slice]; walk : slices[slice].queue[0] do
      tag := walk.tag;
      assert walk.use = tag_use[tag] & tag_state[tag] = TAG_ISSUED
        "walk of a tag that is not issued";
      assert slice_state.waiting[tag] > 0 "walk reads a waiter that was never appended";
      slice_state.waiting[tag] := slice_state.waiting[tag] - 1;

      if slice_state.position = walk.length - 1 then
        assert slice_state.waiting[tag] = 0 "walk ends before its last waiter";
        slice_state.tail.valid := true;
        slice_state.tail.tag   := tag;
        slice_state.tail.use   := walk.use;

        -- pop, credit, walk_done
        for slot : 0..CREDITS-1 do
          if slot + 1 < slice_state.queued then
            slice_state.queue[slot] := slice_state.queue[slot + 1];
          endif;
        end;
        slice_state.queued := slice_state.queued - 1;
        undefine slice_state.queue[slice_state.queued];
        slice_state.credits  := slice_state.credits + 1;
        slice_state.position := 0;

        assert pool.mask[tag][slice] "walk_done from a slice outside the mask";
        pool.mask[tag][slice] := false;
        if mask_empty(tag) then
          assert !pool.pending[tag] "tag freed while pending";
          pool.free[tag] := true;
          tag_state[tag] := TAG_FREE;
        endif;
      else
        slice_state.position := slice_state.position + 1;
      endif;
    end;
  end;

  rule "tail data returns"
    slices[slice].tail.valid
  ==>
  begin
    undefine slices[slice].tail;
    slices[slice].tail.valid := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "tag state matches the pool"
  forall tag : tag_t do
    pool.free[tag] = (tag_state[tag] = TAG_FREE)
    & (pool.next_valid & pool.next_tag = tag) = (tag_state[tag] = TAG_NEXT)
    & (open.valid & open.tag = tag) = (tag_state[tag] = TAG_OPEN)
    & pool.pending[tag] = outstanding[tag]
    & !mask_empty(tag) = (tag_state[tag] = TAG_CLOSED | tag_state[tag] = TAG_TAKEN
                          | tag_state[tag] = TAG_ISSUED)
  end;

invariant "requests are for closed tags"
  (forall slot : 0..REQUEST_DEPTH-1 do
     slot >= requests.count
     | (tag_state[requests.entry[slot]] = TAG_CLOSED & !outstanding[requests.entry[slot]])
   end)
  & (forall tag : tag_t do
       !outstanding[tag] | tag_state[tag] = TAG_CLOSED
     end);

invariant "one response taken for each answered request"
  forall tag : tag_t do
    taken_count(tag) = (tag_state[tag] = TAG_TAKEN ? 1 : 0)
  end
  & forall port : port_t do
      forall slot : 0..PORT_DEPTH-1 do
        slot >= ports[port].count
        | ports[port].entry[slot].stale
        | ports[port].entry[slot].origin = FROM_ANSWER
      end
    end;

invariant "walks belong to issued tags"
  forall slice : slice_t do
    forall slot : 0..CREDITS-1 do
      slot >= slices[slice].queued
      | (tag_state[slices[slice].queue[slot].tag] = TAG_ISSUED
         & slices[slice].queue[slot].use = tag_use[slices[slice].queue[slot].tag]
         & pool.mask[slices[slice].queue[slot].tag][slice])
    end
  end;

invariant "waiters belong to a closed or open tag"
  forall slice : slice_t do
    forall tag : tag_t do
      slices[slice].waiting[tag] = 0
      | tag_state[tag] = TAG_OPEN
      | tag_state[tag] = TAG_CLOSED
      | tag_state[tag] = TAG_TAKEN
      | tag_state[tag] = TAG_ISSUED
    end
  end;

invariant "credits are conserved"
  forall slice : slice_t do
    slices[slice].credits + slices[slice].queued = credit_limit(slice)
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "every request answered and every tag freed"
  !open.valid & requests.count = 0
  & (forall tag : tag_t do
       tag_state[tag] = TAG_FREE | tag_state[tag] = TAG_NEXT
     end)
  & (forall slice : slice_t do !slices[slice].tail.valid end);

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "stale response at the head while its tag is walked"
  exists port : port_t do
    ports[port].count > 0 & ports[port].entry[0].stale
    & tag_state[ports[port].entry[0].tag] = TAG_ISSUED
  end;

cover "response of an earlier use waits while its tag is requested again"
  exists port : port_t do
    exists slot : 0..PORT_DEPTH-1 do
      slot < ports[port].count
      & ports[port].entry[slot].origin = FROM_EARLIER_USE
      & outstanding[ports[port].entry[slot].tag]
    end
  end;

cover "answer waits for a credit"
  response_present() & !chosen_stale()
  & !credits_available(chosen_tag());

cover "due slice low with the column still open"
  stream_head = BEAT_SAME_COLUMN & free_low(deal);

cover "tag walked by both slices"
  exists tag : tag_t do
    tag_state[tag] = TAG_ISSUED
    & forall slice : slice_t do pool.mask[tag][slice] end
  end;

cover "tag reopened while its last tail read is in flight"
  exists slice : slice_t do
    slices[slice].tail.valid
    & tag_state[slices[slice].tail.tag] = TAG_OPEN
  end;

cover "both tags outstanding"
  forall tag : tag_t do outstanding[tag] end;
