-- ============================================================================
-- sge_slice.m : one waiter slice, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENTRIES         : 4;
  RECYCLE_DEPTH   : 1;
  APPEND_DEPTH    : 2;
  WALK_DEPTH      : 2;
  TAGS            : 2;

  -- Cycles after the closing cycle at whose end no walk-queue entry can be
  -- loaded yet. The request transfers at the first edge after the closing
  -- edge at the earliest, and its response at the next. Arbitration and the
  -- tag table read then load the entry at the fourth edge.
  RESPONSE_DELAY  : 3;

  -- Cleared, the crossbar grants every product at once and the walker never
  -- waits on its product registers.
  CROSSBAR_STALLS : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  index_t        : 0..ENTRIES-1;
  fill_t         : 0..ENTRIES;
  count_t        : 0..ENTRIES;
  tag_t          : 0..TAGS-1;
  tag_choice_t   : 0..TAGS;
  use_t          : 0..1;
  position_t     : 0..ENTRIES-2;
  length_t       : 0..ENTRIES-1;
  delay_t        : 0..RESPONSE_DELAY;
  phase_t        : 0..1;
  recycle_fill_t : 0..RECYCLE_DEPTH;
  append_fill_t  : 0..APPEND_DEPTH;
  walk_fill_t    : 0..WALK_DEPTH;

  tag_state_t : enum { TAG_FREE, TAG_OPEN, TAG_CLOSED, TAG_WALK };

  -- Only next is held in the store. The rest names the waiter that the word
  -- holds, for the checks.
  word_t : record
    next     : index_t;
    waiter   : boolean;
    tag      : tag_t;
    use      : use_t;
    position : position_t;
  end;

  append_entry_t : record
    index    : index_t;
    next     : index_t;
    tag      : tag_t;
    use      : use_t;
    position : position_t;
  end;

  list_t : record
    head   : index_t;
    tail   : index_t;
    length : length_t;
  end;

  walk_entry_t : record
    tag  : tag_t;
    use  : use_t;
    list : list_t;
  end;

  walk_read_t : record
    valid    : boolean;
    index    : index_t;
    tag      : tag_t;
    use      : use_t;
    position : position_t;
    tail     : boolean;
  end;

  chain_read_t : record
    valid : boolean;
    index : index_t;
  end;

  slice_state_t : record
    store           : array [index_t] of word_t;

    -- free pool
    prealloc        : index_t;
    fill            : fill_t;
    recycle         : array [0..RECYCLE_DEPTH-1] of index_t;
    recycle_count   : recycle_fill_t;
    chain_head      : index_t;
    chain_tail      : index_t;
    chain_count     : count_t;
    successor_valid : boolean;
    successor       : index_t;
    chain_read      : chain_read_t;
    suffix_first    : index_t;
    suffix_last     : index_t;
    suffix_length   : count_t;
    join_pending    : boolean;

    -- appender
    append          : array [0..APPEND_DEPTH-1] of append_entry_t;
    append_count    : append_fill_t;

    -- walker
    walk            : array [0..WALK_DEPTH-1] of walk_entry_t;
    walk_count      : walk_fill_t;
    started         : boolean;
    link            : index_t;
    position        : position_t;
    walk_read       : walk_read_t;
    waiter_valid    : boolean;
    product_valid   : boolean;
  end;

  -- a tag as this slice sees it, with its part of the tag table word
  tag_info_t : record
    state : tag_state_t;
    delay : delay_t;
    use   : use_t;
    list  : list_t;
  end;

  open_list_t : record
    valid : boolean;
    tag   : tag_t;
    list  : list_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  phase       : phase_t;
  slice       : slice_state_t;
  open        : open_list_t;
  tags        : array [tag_t] of tag_info_t;

  -- Set for one endless column, whose tags close only when this slice is low
  -- on entries.
  long_column : boolean;

-- ----------------------------------------------------------------------------
-- Slice outputs and conditions
-- ----------------------------------------------------------------------------

function can_allocate() : boolean;
begin
  return slice.recycle_count > 0
       | slice.fill < ENTRIES
       | slice.chain_count = 1
       | (slice.chain_count >= 2 & slice.successor_valid);
end;

function accept() : boolean;
begin
  return slice.append_count <= 1 & can_allocate();
end;

function free_low() : boolean;
begin
  return slice.recycle_count = 0 & slice.fill = ENTRIES & slice.chain_count = 0;
end;

function ready() : boolean;
begin
  return accept() & !free_low();
end;

function free_tag() : tag_choice_t;
begin
  for tag : tag_t do
    if tags[tag].state = TAG_FREE then
      return tag;
    endif;
  end;
  return TAGS;
end;

function walk_wanted() : boolean;
begin
  return slice.walk_count > 0 & !slice.join_pending
       & !(slice.waiter_valid & slice.product_valid);
end;

function chain_read_wanted() : boolean;
begin
  return slice.chain_count >= 2 & !slice.successor_valid & !slice.chain_read.valid;
end;

-- ----------------------------------------------------------------------------
-- Pool placement
-- ----------------------------------------------------------------------------

-- Next link of an entry, taken from the append queue while its write waits
function link_of(index : index_t) : index_t;
begin
  for slot : 0..APPEND_DEPTH-1 do
    if slot < slice.append_count & slice.append[slot].index = index then
      return slice.append[slot].next;
    endif;
  end;
  return slice.store[index].next;
end;

-- Every index is in exactly one of the recycle queue, the unfilled range, the
-- chain, the pre-allocated register, a list or the suffix. Chain, lists and
-- suffix are followed through the store, so a broken link fails here too.
function placement_holds() : boolean;
var
  seen     : array [index_t] of 0..ENTRIES+4;
  index    : index_t;
  steps    : 0..ENTRIES+1;
  start    : index_t;
  has_list : boolean;
begin
  for entry : index_t do
    seen[entry] := 0;
  end;

  -- recycle queue and unfilled range
  for slot : 0..RECYCLE_DEPTH-1 do
    if slot < slice.recycle_count then
      seen[slice.recycle[slot]] := seen[slice.recycle[slot]] + 1;
    endif;
  end;
  for entry : index_t do
    if entry >= slice.fill then
      seen[entry] := seen[entry] + 1;
    endif;
  end;
  seen[slice.prealloc] := seen[slice.prealloc] + 1;

  -- chain
  if slice.chain_count > 0 then
    index := slice.chain_head;
    for step : 1..ENTRIES do
      if step <= slice.chain_count then
        seen[index] := seen[index] + 1;
        if step = slice.chain_count then
          if index != slice.chain_tail then
            return false;
          endif;
        elsif step = 1 & slice.successor_valid then
          index := slice.successor;
        else
          index := slice.store[index].next;
        endif;
      endif;
    end;
  endif;

  -- suffix
  if slice.suffix_length > 0 then
    index := slice.suffix_first;
    for step : 1..ENTRIES do
      if step <= slice.suffix_length then
        seen[index] := seen[index] + 1;
        if step = slice.suffix_length then
          if index != slice.suffix_last then
            return false;
          endif;
        else
          index := slice.store[index].next;
        endif;
      endif;
    end;
  endif;

  -- read in flight, not yet freed
  if slice.walk_read.valid then
    seen[slice.walk_read.index] := seen[slice.walk_read.index] + 1;
  endif;

  -- lists: open, closed, queued and the one being walked
  for list : 0..TAGS+WALK_DEPTH do
    has_list := false;
    if list < TAGS then
      if tags[list].state = TAG_CLOSED then
        has_list := true;
        start    := tags[list].list.head;
        index    := tags[list].list.tail;
      endif;
    elsif list < TAGS + WALK_DEPTH then
      if list - TAGS < slice.walk_count then
        has_list := true;
        start    := slice.walk[list - TAGS].list.head;
        index    := slice.walk[list - TAGS].list.tail;
        if list = TAGS then
          if slice.walk_read.valid & !slice.walk_read.tail then
            start := slice.store[slice.walk_read.index].next;
          elsif slice.started then
            start := slice.link;
          endif;
        endif;
      endif;
    else
      if open.valid then
        has_list := true;
        start    := open.list.head;
        index    := open.list.tail;
      endif;
    endif;

    if has_list then
      steps := 0;
      while start != index & steps <= ENTRIES do
        seen[start] := seen[start] + 1;
        start := link_of(start);
        steps := steps + 1;
      end;
      if steps > ENTRIES then
        return false;
      endif;
      seen[index] := seen[index] + 1;
    endif;
  end;

  for entry : index_t do
    if seen[entry] != 1 then
      return false;
    endif;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One cycle
-- ----------------------------------------------------------------------------

-- Every term is taken from the state at the start of the cycle (before), and
-- every update lands at the edge that ends it.
procedure cycle(deal : boolean; close : boolean; respond : tag_choice_t; grant : boolean);
var
  before      : slice_state_t;
  append_slot : boolean;
  allocated   : index_t;
  took_head   : boolean;
  joined      : boolean;
  join_write  : boolean;
  returning   : walk_read_t;
  freed       : index_t;
  read        : walk_read_t;
  moves       : boolean;
  tag         : tag_t;
  new_tag     : tag_choice_t;
  position    : position_t;
  walk_go     : boolean;
  chain_go    : boolean;
begin
  before      := slice;
  walk_go     := walk_wanted();
  chain_go    := chain_read_wanted();
  append_slot := (phase = 1);
  took_head   := false;
  joined      := false;
  join_write  := false;

  -- allocation
  if deal then
    if before.recycle_count > 0 then
      allocated := before.recycle[0];
      for slot : 0..RECYCLE_DEPTH-1 do
        if slot + 1 < before.recycle_count then
          slice.recycle[slot] := before.recycle[slot + 1];
        endif;
      end;
      slice.recycle_count := before.recycle_count - 1;
      undefine slice.recycle[slice.recycle_count];
    elsif before.fill < ENTRIES then
      allocated  := before.fill;
      slice.fill := before.fill + 1;
    elsif before.chain_count = 1 then
      allocated := before.chain_head;
      took_head := true;
      slice.chain_count := 0;
      undefine slice.chain_head;
      undefine slice.chain_tail;
    elsif before.chain_count >= 2 & before.successor_valid then
      allocated := before.chain_head;
      took_head := true;
      slice.chain_head      := before.successor;
      slice.chain_count     := before.chain_count - 1;
      slice.successor_valid := false;
      undefine slice.successor;
    else
      error "waiter dealt with no index to allocate";
    endif;
  endif;

  -- chain join
  if before.join_pending then
    if before.chain_count = 0 | (before.chain_count = 1 & took_head) then
      slice.chain_head      := before.suffix_first;
      slice.chain_tail      := before.suffix_last;
      slice.chain_count     := before.suffix_length;
      slice.successor_valid := false;
      undefine slice.successor;
      joined := true;
    elsif append_slot & before.append_count > 0 then
      cover "join waits behind an append-queue write" true;
    elsif append_slot then
      assert !(before.walk_read.valid & before.walk_read.index = before.chain_tail)
           & !(before.chain_read.valid & before.chain_read.index = before.chain_tail)
        "chain tail written while its read is outstanding";
      slice.store[before.chain_tail].next := before.suffix_first;
      slice.chain_tail  := before.suffix_last;
      slice.chain_count := slice.chain_count + before.suffix_length;
      joined     := true;
      join_write := true;
    endif;
    if joined then
      slice.join_pending  := false;
      slice.suffix_length := 0;
      undefine slice.suffix_first;
      undefine slice.suffix_last;
    endif;
  endif;

  -- chain read data
  if before.chain_read.valid then
    assert before.chain_count >= 2 & !before.successor_valid
           & before.chain_head = before.chain_read.index
      "chain changed under its read";
    slice.successor_valid := true;
    slice.successor       := before.store[before.chain_read.index].next;
  endif;

  -- walk read data
  returning := before.walk_read;
  if returning.valid then
    assert append_slot & !before.join_pending "walk data outside an append slot";
    alias word : before.store[returning.index] do
      assert word.waiter "walk reads an entry before its waiter is written";
      assert word.tag = returning.tag & word.use = returning.use
             & word.position = returning.position
        "walk reads a waiter of another list or out of order";
      if !returning.tail then
        slice.link := word.next;
      endif;
    end;

    -- free the entry
    freed := returning.index;
    undefine slice.store[freed].tag;
    undefine slice.store[freed].use;
    undefine slice.store[freed].position;
    slice.store[freed].waiter := false;
    if before.recycle_count < RECYCLE_DEPTH & before.suffix_length = 0 then
      slice.recycle[slice.recycle_count] := freed;
      slice.recycle_count := slice.recycle_count + 1;
      undefine slice.store[freed].next;
    else
      if before.suffix_length = 0 then
        slice.suffix_first := freed;
      else
        assert before.store[before.suffix_last].next = freed "suffix is not linked";
      endif;
      slice.suffix_last   := freed;
      slice.suffix_length := before.suffix_length + 1;
      if returning.tail then
        undefine slice.store[freed].next;
        slice.join_pending := true;
      endif;
    endif;
  endif;

  -- store access sampled at the end of the cycle
  undefine slice.walk_read;
  slice.walk_read.valid := false;
  undefine slice.chain_read;
  slice.chain_read.valid := false;

  if append_slot then
    if before.append_count > 0 then
      alias entry : before.append[0] do
        assert !(before.walk_read.valid & before.walk_read.index = entry.index)
             & !(before.chain_read.valid & before.chain_read.index = entry.index)
          "entry written while its read is outstanding";
        slice.store[entry.index].next     := entry.next;
        slice.store[entry.index].waiter   := true;
        slice.store[entry.index].tag      := entry.tag;
        slice.store[entry.index].use      := entry.use;
        slice.store[entry.index].position := entry.position;
      end;
      for slot : 0..APPEND_DEPTH-1 do
        if slot + 1 < before.append_count then
          slice.append[slot] := before.append[slot + 1];
        endif;
      end;
      slice.append_count := before.append_count - 1;
      undefine slice.append[slice.append_count];
    elsif !join_write & chain_go then
      slice.chain_read.valid := true;
      slice.chain_read.index := before.chain_head;
    endif;
  else
    assert !before.walk_read.valid "walk data in a walk slot";
    if walk_go then
      alias walk : before.walk[0] do
        read.valid := true;
        if before.started then
          read.index := before.link;
        else
          read.index := walk.list.head;
        endif;
        read.tag      := walk.tag;
        read.use      := walk.use;
        read.position := before.position;
        read.tail     := (read.index = walk.list.tail);

        if read.tail then
          assert before.position = walk.list.length - 1 "walk ends before its last waiter";

          -- pop, credit and walk_done
          for slot : 0..WALK_DEPTH-1 do
            if slot + 1 < before.walk_count then
              slice.walk[slot] := before.walk[slot + 1];
            endif;
          end;
          slice.walk_count := before.walk_count - 1;
          undefine slice.walk[slice.walk_count];
          slice.started  := false;
          slice.position := 0;
          undefine slice.link;
          assert tags[walk.tag].state = TAG_WALK "walk_done for a tag that is not walked";
          tags[walk.tag].state := TAG_FREE;
          undefine tags[walk.tag].list;
        else
          assert before.position < walk.list.length - 1 "walk passes its tail";
          slice.started  := true;
          slice.position := before.position + 1;
        endif;
      end;
      slice.walk_read := read;
    elsif chain_go then
      slice.chain_read.valid := true;
      slice.chain_read.index := before.chain_head;
    endif;
  endif;

  -- waiter and product registers
  moves := before.waiter_valid & (!before.product_valid | grant);
  assert !(returning.valid & before.waiter_valid & !moves) "waiter register overrun";
  slice.product_valid := moves | (before.product_valid & !grant);
  slice.waiter_valid  := returning.valid | (before.waiter_valid & !moves);

  -- response delay
  for other : tag_t do
    if tags[other].state = TAG_CLOSED & tags[other].delay > 0 then
      tags[other].delay := tags[other].delay - 1;
    endif;
  end;

  -- walk-queue entry from the tag table
  if respond < TAGS then
    alias entry : slice.walk[slice.walk_count] do
      entry.tag  := respond;
      entry.use  := tags[respond].use;
      entry.list := tags[respond].list;
    end;
    slice.walk_count := slice.walk_count + 1;
    tags[respond].state := TAG_WALK;
  endif;

  -- coalescer: close, then append or open
  if close then
    tag := open.tag;
    tags[tag].state := TAG_CLOSED;
    tags[tag].delay := RESPONSE_DELAY;
    tags[tag].list  := open.list;
    undefine open;
    open.valid := false;
  endif;

  if deal then
    if !open.valid then
      new_tag := free_tag();
      assert new_tag < TAGS "no free tag";
      tags[new_tag].state := TAG_OPEN;
      tags[new_tag].use   := 1 - tags[new_tag].use;
      open.valid       := true;
      open.tag         := new_tag;
      open.list.head   := before.prealloc;
      open.list.length := 0;
    endif;
    position := open.list.length;
    open.list.tail   := before.prealloc;
    open.list.length := open.list.length + 1;

    alias entry : slice.append[slice.append_count] do
      entry.index    := before.prealloc;
      entry.next     := allocated;
      entry.tag      := open.tag;
      entry.use      := tags[open.tag].use;
      entry.position := position;
    end;
    slice.append_count := slice.append_count + 1;
    slice.prealloc     := allocated;
  endif;

  phase := 1 - phase;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

ruleset column : boolean do
  startstate "reset"
  begin
    phase := 0;

    undefine slice;
    for index : index_t do
      slice.store[index].waiter := false;
    end;
    slice.prealloc         := 0;
    slice.fill             := 1;
    slice.recycle_count    := 0;
    slice.chain_count      := 0;
    slice.successor_valid  := false;
    slice.chain_read.valid := false;
    slice.suffix_length    := 0;
    slice.join_pending     := false;
    slice.append_count     := 0;
    slice.walk_count       := 0;
    slice.started          := false;
    slice.position         := 0;
    slice.walk_read.valid  := false;
    slice.waiter_valid     := false;
    slice.product_valid    := false;

    undefine open;
    open.valid := false;
    for tag : tag_t do
      undefine tags[tag];
      tags[tag].state := TAG_FREE;
      tags[tag].delay := 0;
      tags[tag].use   := 0;
    end;

    long_column := column;
  end;
end;

-- ----------------------------------------------------------------------------
-- Cycle with the choices of the coalescer, the responses and the crossbar
-- ----------------------------------------------------------------------------

ruleset deal : boolean; close : boolean; respond : tag_choice_t; grant : boolean do
  rule "cycle"
    (!deal | (ready() & (open.valid & !close | free_tag() < TAGS)))
    & (!close | (open.valid & (!long_column | (free_low() & !deal))))
    & (respond = TAGS
       | (tags[respond].state = TAG_CLOSED & tags[respond].delay = 0
          & slice.walk_count < WALK_DEPTH))
    & (!grant | slice.product_valid)
    & (CROSSBAR_STALLS | grant = slice.product_valid)
  ==>
  begin
    cycle(deal, close, respond, grant);
  end;
end;

-- ----------------------------------------------------------------------------
-- Ownership and data
-- ----------------------------------------------------------------------------

invariant "every index in exactly one place"
  placement_holds();

invariant "chain successor matches the head's link"
  !slice.successor_valid
  | (slice.chain_count >= 2 & slice.successor = slice.store[slice.chain_head].next);

invariant "join pending only with a suffix"
  !slice.join_pending | slice.suffix_length > 0;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "slice takes a waiter again"
  ready();

liveness "slice drains"
  long_column
  | (!open.valid & slice.append_count = 0 & slice.walk_count = 0
     & !slice.walk_read.valid & slice.suffix_length = 0
     & (forall tag : tag_t do tags[tag].state = TAG_FREE end));

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "join onto an empty chain"
  slice.join_pending & slice.chain_count = 0;

cover "join onto a one-entry chain"
  slice.join_pending & slice.chain_count = 1;

cover "join write in an append slot"
  slice.join_pending & slice.chain_count >= 1 & phase = 1;

cover "chain read in flight"
  slice.chain_read.valid;

cover "chain head allocated with its successor known"
  slice.successor_valid & ready();

cover "walker stalled by a pending join"
  slice.join_pending & slice.walk_count > 0;

cover "walk waits behind a join onto a nonempty chain"
  ENTRIES < 5 | (slice.join_pending & slice.chain_count >= 1 & slice.walk_count > 0);

cover "column longer than the pool closes its tag"
  long_column & open.valid & free_low();

cover "waiter register full and product held"
  !CROSSBAR_STALLS | (slice.waiter_valid & slice.product_valid);

cover "both append queue entries waiting"
  slice.append_count = 2;

cover "walk queue full"
  slice.walk_count = WALK_DEPTH;
