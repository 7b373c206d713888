-- ============================================================================
-- link.m : lane link message model
-- ============================================================================

const
  OPERATIONS : 4;
  FENCES     : 3;
  CREDITS    : 2;
  MACROS     : 2;
  TAGS       : 2;
  FIFO_DEPTH : 2;

  -- Tag 0 receives the first-transmission commit and its clear.
  CLEAR_TAG  : 0;

type
  tag_t     : 0..TAGS-1;
  macro_t   : 0..MACROS-1;
  epoch_t   : 0..FENCES;
  fence_t   : 0..FENCES-1;
  count_t   : 0..OPERATIONS;
  fences_t  : 0..FENCES;
  credit_t  : 0..CREDITS;
  link_t    : 0..CREDITS-1;
  slot_t    : 0..FIFO_DEPTH-1;
  depth_t   : 0..FIFO_DEPTH;

  kind_t    : enum { operation, fence };
  clear_t   : enum { none, pending, running, finished };

  -- epoch: fences sent before an operation, or the index of a fence
  -- fresh: operation of the clear tag opened after its clear finished
  entry_t : record
    kind  : kind_t;
    tag   : tag_t;
    macro : macro_t;
    epoch : epoch_t;
    fresh : boolean;
  end;

  queue_t : record
    count   : credit_t;
    entries : array [link_t] of entry_t;
  end;

  fifo_t : record
    count   : depth_t;
    entries : array [slot_t] of entry_t;
  end;

var
  -- top
  credits        : credit_t;
  sent_ops       : count_t;
  sent_fences    : fences_t;
  done_fences    : fences_t;
  open           : boolean;
  open_tag       : tag_t;
  open_fresh     : boolean;
  open_ops       : count_t;
  fence_tag      : array [fence_t] of tag_t;
  clear_state    : clear_t;

  -- links
  write_link     : queue_t;
  credit_link    : credit_t;
  done_link      : fences_t;
  done_ids       : array [fence_t] of fence_t;
  clear_link     : boolean;
  clear_done     : boolean;

  -- lane
  buffer         : queue_t;
  fifos          : array [macro_t] of fifo_t;
  passed         : array [macro_t] of fences_t;
  dones_sent     : fences_t;
  clear_active   : boolean;
  cleared        : array [macro_t] of boolean;

-- ============================================================================
-- Queues
-- ============================================================================

procedure push(var queue : queue_t; entry : entry_t);
begin
  assert queue.count < CREDITS "queue overflow";
  queue.entries[queue.count] := entry;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : queue_t);
begin
  for i : link_t do
    if i < queue.count - 1 then
      queue.entries[i] := queue.entries[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entries[queue.count];
end;

procedure fifo_push(var fifo : fifo_t; entry : entry_t);
begin
  assert fifo.count < FIFO_DEPTH "macro FIFO overflow";
  fifo.entries[fifo.count] := entry;
  fifo.count := fifo.count + 1;
end;

procedure fifo_pop(var fifo : fifo_t);
begin
  for i : slot_t do
    if i < fifo.count - 1 then
      fifo.entries[i] := fifo.entries[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entries[fifo.count];
end;

-- ============================================================================
-- Ghost scans
-- ============================================================================

function matches(entry : entry_t; epoch : epoch_t; tag : tag_t;
                 by_epoch : boolean; macro : macro_t; by_macro : boolean) : boolean;
begin
  if entry.kind != operation then
    return false;
  end;
  if by_epoch then
    return entry.epoch <= epoch;
  end;
  return entry.tag = tag & (!by_macro | entry.macro = macro);
end;

-- Any operation not yet written that matches the filter
function unwritten(epoch : epoch_t; tag : tag_t; by_epoch : boolean;
                   macro : macro_t; by_macro : boolean) : boolean;
begin
  for i : link_t do
    if i < write_link.count &
       matches(write_link.entries[i], epoch, tag, by_epoch, macro, by_macro) then
      return true;
    end;
    if i < buffer.count &
       matches(buffer.entries[i], epoch, tag, by_epoch, macro, by_macro) then
      return true;
    end;
  end;
  for m : macro_t do
    for i : slot_t do
      if i < fifos[m].count &
         matches(fifos[m].entries[i], epoch, tag, by_epoch, macro, by_macro) then
        return true;
      end;
    end;
  end;
  return false;
end;

function older_unwritten(fence : fence_t) : boolean;
begin
  return unwritten(fence, 0, true, 0, false);
end;

function tag_unwritten(tag : tag_t) : boolean;
begin
  return unwritten(0, tag, false, 0, false);
end;

function word_unwritten(tag : tag_t; macro : macro_t) : boolean;
begin
  return unwritten(0, tag, false, macro, true);
end;

-- Subpacket started and its fence done not yet received
function in_flight(tag : tag_t) : boolean;
begin
  if open & open_tag = tag then
    return true;
  end;
  for k : fence_t do
    if k >= done_fences & k < sent_fences & fence_tag[k] = tag then
      return true;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Top
-- ============================================================================

ruleset tag : tag_t do
  rule "top opens subpacket"
    !open & sent_ops < OPERATIONS & sent_fences < FENCES &
    (tag != CLEAR_TAG | (clear_state != pending & clear_state != running))
  ==>
  begin
    open       := true;
    open_tag   := tag;
    open_fresh := tag = CLEAR_TAG & clear_state = finished;
    open_ops   := 0;
  end;
end;

ruleset macro : macro_t do
  rule "top sends operation"
    open & sent_ops < OPERATIONS & credits > 0
  ==>
  var entry : entry_t;
  begin
    entry.kind  := operation;
    entry.tag   := open_tag;
    entry.macro := macro;
    entry.epoch := sent_fences;
    entry.fresh := open_fresh;
    push(write_link, entry);
    credits  := credits - 1;
    sent_ops := sent_ops + 1;
    open_ops := open_ops + 1;
  end;
end;

rule "top sends fence"
  open & open_ops > 0 & credits > 0
==>
var entry : entry_t;
begin
  entry.kind  := fence;
  entry.epoch := sent_fences;
  undefine entry.tag;
  undefine entry.macro;
  undefine entry.fresh;
  push(write_link, entry);
  credits := credits - 1;
  fence_tag[sent_fences] := open_tag;
  sent_fences := sent_fences + 1;
  open := false;
  undefine open_tag;
  undefine open_fresh;
  undefine open_ops;
end;

rule "top commits first transmission"
  clear_state = none
==>
begin
  clear_state := pending;
end;

rule "top sends clear request"
  clear_state = pending & !in_flight(CLEAR_TAG)
==>
begin
  assert !tag_unwritten(CLEAR_TAG) "clear request with operations in flight";
  assert !clear_link "clear link busy";
  clear_link  := true;
  clear_state := running;
end;

rule "top receives credit"
  credit_link > 0
==>
begin
  assert credits < CREDITS "unexpected credit";
  credit_link := credit_link - 1;
  credits := credits + 1;
end;

rule "top receives fence done"
  done_link > 0
==>
begin
  assert done_fences < sent_fences "unexpected fence done";
  assert done_ids[0] = done_fences "fence done out of order";
  assert !older_unwritten(done_ids[0]) "fence done before older writes";
  for k : fence_t do
    if k < done_link - 1 then
      done_ids[k] := done_ids[k + 1];
    end;
  end;
  done_link := done_link - 1;
  undefine done_ids[done_link];
  done_fences := done_fences + 1;
end;

rule "top receives clear done"
  clear_done
==>
begin
  assert clear_state = running "unexpected clear done";
  clear_done  := false;
  clear_state := finished;
end;

-- ============================================================================
-- Lane
-- ============================================================================

rule "lane receives entry"
  write_link.count > 0
==>
var entry : entry_t;
begin
  entry := write_link.entries[0];
  assert buffer.count < CREDITS "link buffer overflow";
  if entry.kind = operation & entry.tag = CLEAR_TAG then
    assert !clear_active "clear tag operation during its clear";
  end;
  pop(write_link);
  push(buffer, entry);
end;

rule "lane dispatches operation"
  buffer.count > 0 & buffer.entries[0].kind = operation &
  fifos[buffer.entries[0].macro].count < FIFO_DEPTH
==>
begin
  fifo_push(fifos[buffer.entries[0].macro], buffer.entries[0]);
  pop(buffer);
  assert credit_link < CREDITS "credit link overflow";
  credit_link := credit_link + 1;
end;

rule "lane dispatches fence"
  buffer.count > 0 & buffer.entries[0].kind = fence &
  forall m : macro_t do fifos[m].count < FIFO_DEPTH end
==>
begin
  for m : macro_t do
    fifo_push(fifos[m], buffer.entries[0]);
  end;
  pop(buffer);
  assert credit_link < CREDITS "credit link overflow";
  credit_link := credit_link + 1;
end;

ruleset macro : macro_t do
  rule "lane writes operation"
    fifos[macro].count > 0 & fifos[macro].entries[0].kind = operation
  ==>
  var entry : entry_t;
  begin
    entry := fifos[macro].entries[0];
    if entry.fresh then
      assert cleared[macro] "operation written before its clear";
    end;
    fifo_pop(fifos[macro]);
  end;

  rule "lane passes fence marker"
    fifos[macro].count > 0 & fifos[macro].entries[0].kind = fence
  ==>
  begin
    assert passed[macro] = fifos[macro].entries[0].epoch "marker out of order";
    passed[macro] := passed[macro] + 1;
    fifo_pop(fifos[macro]);
  end;

  rule "lane writes clear word"
    clear_active & !cleared[macro]
  ==>
  begin
    assert !word_unwritten(CLEAR_TAG, macro) "clear over operation in flight";
    cleared[macro] := true;
  end;
end;

rule "lane sends fence done"
  dones_sent < FENCES &
  forall m : macro_t do passed[m] > dones_sent end
==>
begin
  assert !older_unwritten(dones_sent) "fence done before older writes";
  done_ids[done_link] := dones_sent;
  done_link  := done_link + 1;
  dones_sent := dones_sent + 1;
end;

rule "lane receives clear request"
  clear_link
==>
begin
  assert !clear_active "clear request during clear";
  clear_link   := false;
  clear_active := true;
  for m : macro_t do
    cleared[m] := false;
  end;
end;

rule "lane sends clear done"
  clear_active & forall m : macro_t do cleared[m] end
==>
begin
  assert !clear_done "clear done link busy";
  clear_active := false;
  clear_done   := true;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  credits     := CREDITS;
  sent_ops    := 0;
  sent_fences := 0;
  done_fences := 0;
  open        := false;
  undefine open_tag;
  undefine open_fresh;
  undefine open_ops;
  undefine fence_tag;
  clear_state := none;

  write_link.count := 0;
  undefine write_link.entries;
  credit_link := 0;
  done_link   := 0;
  undefine done_ids;
  clear_link  := false;
  clear_done  := false;

  buffer.count := 0;
  undefine buffer.entries;
  for m : macro_t do
    fifos[m].count := 0;
    undefine fifos[m].entries;
    passed[m] := 0;
    cleared[m] := false;
  end;
  dones_sent   := 0;
  clear_active := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits conserved"
  credits + write_link.count + buffer.count + credit_link = CREDITS;

invariant "fence dones within fences sent"
  done_fences + done_link = dones_sent & dones_sent <= sent_fences;

liveness "quiescence reachable"
  !open & credits = CREDITS & done_fences = sent_fences &
  write_link.count = 0 & buffer.count = 0 &
  (forall m : macro_t do fifos[m].count = 0 end) &
  !clear_link & !clear_done & !clear_active &
  (clear_state = none | clear_state = finished);
