const
  PORT_COUNT: 2;
  TAG_COUNT: 2;                 -- outstanding lookups per port
  WALKER_COUNT: 2;
  PAGE_COUNT: 2;                -- both pages map to the one set
  WAY_COUNT: 2;
  QUEUE_DEPTH: 4;               -- PORT_COUNT * TAG_COUNT, so the queue never needs a guard here
  L2_BUFFERS: 1;                -- one credit

  -- 0 is the protocol as specified. 1 drops the page compare of the merge,
  -- 2 takes an invalid way before the way that holds the page,
  -- 3 frees a walker while its merge list still holds a request.
  MUTATION: 0;

type
  port_t: scalarset(PORT_COUNT);
  tag_t: scalarset(TAG_COUNT);
  walker_t: 0..WALKER_COUNT-1;
  page_t: 0..PAGE_COUNT-1;
  ppn_t: 0..PAGE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  beat_t: 0..1;
  slot_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  credit_t: 0..L2_BUFFERS;

  fault_t: enum {NO_FAULT, ACCESS_FAULT};

  request_t: record
    port: port_t;
    tag: tag_t;
    page: page_t;
  end;

  lookup_t: record
    valid: boolean;
    page: page_t;
  end;

  answer_t: record
    valid: boolean;
    ppn: ppn_t;
    fault: fault_t;
  end;

  merge_t: record
    valid: boolean;
    port: port_t;
    tag: tag_t;
  end;

  walker_state_t: enum {IDLE, READ, WAIT_BEAT0, WAIT_BEAT1, LEAF, FILL_WAIT, HOLD};

  walker_entry_t: record
    busy: boolean;              -- walk table
    page: page_t;
    demand_port: port_t;
    demand_tag: tag_t;
    merge: merge_t;
    state: walker_state_t;      -- walker body
    demand_answered: boolean;
    ppn: ppn_t;
    failed: boolean;
  end;

  l2_state_t: enum {L2_FREE, L2_GRANTED, L2_BUSY};

  l2_buffer_t: record
    state: l2_state_t;
    walker: walker_t;
    page: page_t;
    beat: beat_t;
  end;

  read_message_t: record
    valid: boolean;
    walker: walker_t;
    page: page_t;
  end;

  way_entry_t: record
    valid: boolean;
    page: page_t;
    ppn: ppn_t;
  end;

  fill_state_t: enum {FILL_EMPTY, FILL_READ, FILL_WRITE};

  fill_buffer_t: record
    state: fill_state_t;
    walker: walker_t;
    page: page_t;
    ppn: ppn_t;
    way: way_t;
  end;

var
  -- PORTS
  outstanding: array [port_t] of array [tag_t] of lookup_t;

  -- MISS QUEUE
  queue: array [slot_t] of request_t;
  queue_count: queue_count_t;

  -- WALK TABLE AND WALKERS
  walker: array [walker_t] of walker_entry_t;

  -- L2
  credits: credit_t;
  read_message: read_message_t;
  l2_buffer: l2_buffer_t;

  -- BANK
  way: array [way_t] of way_entry_t;
  round_robin: way_t;
  fill_buffer: fill_buffer_t;
  written_message: array [walker_t] of boolean;

-- PAGE TABLE
function table_ppn(page: page_t): ppn_t;
begin
  return PAGE_COUNT - 1 - page;
end;

-- the beat that carries the PTE of a page
function pte_beat(page: page_t): beat_t;
begin
  return page % 2;
end;

function line_answer(w: walker_t): answer_t;
var result: answer_t;
begin
  result.valid := true;
  if walker[w].failed then
    result.fault := ACCESS_FAULT;
    undefine result.ppn;
  else
    result.fault := NO_FAULT;
    result.ppn := walker[w].ppn;
  end;
  return result;
end;

procedure clear_walker(w: walker_t);
begin
  undefine walker[w];
  walker[w].busy := false;
  walker[w].state := IDLE;
  walker[w].merge.valid := false;
end;

procedure send_response(port: port_t; tag: tag_t; answer: answer_t);
begin
  if !outstanding[port][tag].valid then
    error "response for a tag with no lookup";
  end;
  if answer.fault = NO_FAULT then
    assert answer.ppn = table_ppn(outstanding[port][tag].page) "answer differs from the page table";
  end;
  outstanding[port][tag].valid := false;
  undefine outstanding[port][tag].page;
end;

procedure dequeue();
begin
  for i: slot_t do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- PROPERTY FUNCTIONS
function holders(port: port_t; tag: tag_t): 0..8;
var count: 0..8;
begin
  count := 0;
  for i: slot_t do
    if i < queue_count & queue[i].port = port & queue[i].tag = tag then
      count := count + 1;
    end;
  end;
  for w: walker_t do
    if walker[w].busy then
      if !walker[w].demand_answered & walker[w].demand_port = port & walker[w].demand_tag = tag then
        count := count + 1;
      end;
      if walker[w].merge.valid & walker[w].merge.port = port & walker[w].merge.tag = tag then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function matching_walker_exists(page: page_t): boolean;
begin
  return exists w: walker_t do
    walker[w].busy & (MUTATION = 1 | walker[w].page = page)
  end;
end;

function matching_walker(page: page_t): walker_t;
begin
  for w: walker_t do
    if walker[w].busy & (MUTATION = 1 | walker[w].page = page) then
      return w;
    end;
  end;
  error "no matching walker";
end;

function victim(page: page_t): way_t;
begin
  if MUTATION = 2 then
    for i: way_t do
      if !way[i].valid then
        return i;
      end;
    end;
  end;
  for i: way_t do
    if way[i].valid & way[i].page = page then
      return i;
    end;
  end;
  for i: way_t do
    if !way[i].valid then
      return i;
    end;
  end;
  return round_robin;
end;

startstate
begin
  for p: port_t do
    for t: tag_t do
      outstanding[p][t].valid := false;
      undefine outstanding[p][t].page;
    end;
  end;
  undefine queue;
  queue_count := 0;
  for w: walker_t do
    clear_walker(w);
    written_message[w] := false;
  end;
  credits := 0;
  undefine read_message;
  read_message.valid := false;
  undefine l2_buffer;
  l2_buffer.state := L2_FREE;
  for i: way_t do
    undefine way[i];
    way[i].valid := false;
  end;
  round_robin := 0;
  undefine fill_buffer;
  fill_buffer.state := FILL_EMPTY;
end;

-- LOOKUP
-- The port's lookup reads the set in the same step, and a hit is answered at once.
ruleset p: port_t; t: tag_t; v: page_t do
  rule "port sends a lookup"
    !outstanding[p][t].valid
  ==>
  var hit: boolean;
      answer: answer_t;
  begin
    outstanding[p][t].valid := true;
    outstanding[p][t].page := v;
    hit := false;
    for i: way_t do
      if way[i].valid & way[i].page = v then
        if hit then
          error "two ways hit";
        end;
        hit := true;
        answer.valid := true;
        answer.fault := NO_FAULT;
        answer.ppn := way[i].ppn;
      end;
    end;
    if hit then
      send_response(p, t, answer);
    else
      if queue_count = QUEUE_DEPTH then
        error "miss queue overflow";
      end;
      queue[queue_count].port := p;
      queue[queue_count].tag := t;
      queue[queue_count].page := v;
      queue_count := queue_count + 1;
    end;
  end;
end;

-- WALK TABLE
rule "walk table merges the queue head"
  queue_count > 0 & matching_walker_exists(queue[0].page)
  & !walker[matching_walker(queue[0].page)].merge.valid
==>
var w: walker_t;
begin
  w := matching_walker(queue[0].page);
  walker[w].merge.valid := true;
  walker[w].merge.port := queue[0].port;
  walker[w].merge.tag := queue[0].tag;
  dequeue();
end;

rule "walk table starts a walk for the queue head"
  queue_count > 0 & !matching_walker_exists(queue[0].page)
  & exists w: walker_t do !walker[w].busy end
==>
var chosen: walker_t;
    found: boolean;
begin
  found := false;
  for w: walker_t do
    if !found & !walker[w].busy then
      chosen := w;
      found := true;
    end;
  end;
  if walker[chosen].state != IDLE then
    error "start for a walker body that is still working";
  end;
  walker[chosen].busy := true;
  walker[chosen].page := queue[0].page;
  walker[chosen].demand_port := queue[0].port;
  walker[chosen].demand_tag := queue[0].tag;
  walker[chosen].demand_answered := false;
  walker[chosen].merge.valid := false;
  walker[chosen].failed := false;
  walker[chosen].state := READ;
  dequeue();
end;

-- L2 SIDE
rule "L2 grants a credit"
  l2_buffer.state = L2_FREE
==>
begin
  if credits = L2_BUFFERS then
    error "credit beyond the L2 buffer count";
  end;
  l2_buffer.state := L2_GRANTED;
  credits := credits + 1;
end;

rule "L2 takes a read"
  read_message.valid
==>
begin
  if l2_buffer.state != L2_GRANTED then
    error "read without a granted credit";
  end;
  l2_buffer.state := L2_BUSY;
  l2_buffer.walker := read_message.walker;
  l2_buffer.page := read_message.page;
  l2_buffer.beat := 0;
  undefine read_message;
  read_message.valid := false;
end;

ruleset failed: boolean do
  rule "L2 returns a beat"
    l2_buffer.state = L2_BUSY
  ==>
  var w: walker_t;
      beat: beat_t;
  begin
    w := l2_buffer.walker;
    beat := l2_buffer.beat;
    switch walker[w].state
    case WAIT_BEAT0:
      if beat != 0 then
        error "beat 1 before beat 0";
      end;
      walker[w].state := WAIT_BEAT1;
    case WAIT_BEAT1:
      if beat != 1 then
        error "beat 0 twice";
      end;
      walker[w].state := LEAF;
    else
      error "beat for a walker that has no read";
    endswitch;
    if failed then
      walker[w].failed := true;
    end;
    if pte_beat(walker[w].page) = beat then
      walker[w].ppn := table_ppn(l2_buffer.page);
    end;
    if walker[w].state = LEAF & walker[w].failed then
      undefine walker[w].ppn;
    end;
    if beat = 1 then
      undefine l2_buffer;
      l2_buffer.state := L2_FREE;
    else
      l2_buffer.beat := 1;
    end;
  end;
end;

-- WALKER BODIES
ruleset w: walker_t do
  rule "walker sends its read"
    walker[w].state = READ & credits > 0 & !read_message.valid
  ==>
  begin
    credits := credits - 1;
    read_message.valid := true;
    read_message.walker := w;
    read_message.page := walker[w].page;
    walker[w].state := WAIT_BEAT0;
  end;
end;

ruleset w: walker_t do
  rule "walker answers its demand request"
    (walker[w].state = LEAF | walker[w].state = FILL_WAIT | walker[w].state = HOLD)
    & !walker[w].demand_answered
  ==>
  begin
    send_response(walker[w].demand_port, walker[w].demand_tag, line_answer(w));
    walker[w].demand_answered := true;
  end;

  rule "walker answers a merged request"
    (walker[w].state = LEAF | walker[w].state = FILL_WAIT | walker[w].state = HOLD)
    & walker[w].merge.valid
  ==>
  begin
    send_response(walker[w].merge.port, walker[w].merge.tag, line_answer(w));
    walker[w].merge.valid := false;
    undefine walker[w].merge.port;
    undefine walker[w].merge.tag;
  end;

  rule "walker offers its fill"
    walker[w].state = LEAF & !walker[w].failed & fill_buffer.state = FILL_EMPTY
  ==>
  begin
    fill_buffer.state := FILL_READ;
    fill_buffer.walker := w;
    fill_buffer.page := walker[w].page;
    fill_buffer.ppn := walker[w].ppn;
    walker[w].state := FILL_WAIT;
  end;

  rule "faulted walker skips its fill"
    walker[w].state = LEAF & walker[w].failed
  ==>
  begin
    walker[w].state := HOLD;
  end;

  rule "walker takes the written notice"
    written_message[w]
  ==>
  begin
    if walker[w].state != FILL_WAIT then
      error "written notice for a walker with no fill";
    end;
    walker[w].state := HOLD;
    written_message[w] := false;
  end;

  -- The walk table clears busy only with an empty merge list, in the same step as the compare sees it.
  rule "walker is released"
    walker[w].state = HOLD & walker[w].demand_answered
    & (MUTATION = 3 | !walker[w].merge.valid)
  ==>
  begin
    clear_walker(w);
  end;
end;

-- BANK FILL
rule "bank reads the set for a fill"
  fill_buffer.state = FILL_READ
==>
var page: page_t;
begin
  page := fill_buffer.page;
  fill_buffer.way := victim(page);
  if !(exists i: way_t do !way[i].valid | way[i].page = page end) then
    round_robin := (round_robin + 1) % WAY_COUNT;
  end;
  fill_buffer.state := FILL_WRITE;
end;

rule "bank writes a fill"
  fill_buffer.state = FILL_WRITE
==>
begin
  way[fill_buffer.way].valid := true;
  way[fill_buffer.way].page := fill_buffer.page;
  way[fill_buffer.way].ppn := fill_buffer.ppn;
  if written_message[fill_buffer.walker] then
    error "second written notice";
  end;
  written_message[fill_buffer.walker] := true;
  undefine fill_buffer;
  fill_buffer.state := FILL_EMPTY;
end;

-- PROPERTIES
invariant "every lookup is held in exactly one place"
  forall p: port_t do forall t: tag_t do
    (outstanding[p][t].valid -> holders(p, t) = 1)
    & (!outstanding[p][t].valid -> holders(p, t) = 0)
  end end;

invariant "one busy walker per page"
  forall a: walker_t do forall b: walker_t do
    (a != b & walker[a].busy & walker[b].busy) -> walker[a].page != walker[b].page
  end end;

invariant "walk table and walker body agree"
  forall w: walker_t do
    walker[w].busy = (walker[w].state != IDLE)
  end;

invariant "no page twice in the set"
  forall a: way_t do forall b: way_t do
    (a != b & way[a].valid & way[b].valid) -> way[a].page != way[b].page
  end end;

invariant "TLB entries equal the page table"
  forall i: way_t do
    way[i].valid -> way[i].ppn = table_ppn(way[i].page)
  end;

invariant "credits and reads never exceed the L2 buffers"
  credits + (read_message.valid ? 1 : 0)
  + (l2_buffer.state = L2_BUSY ? 1 : 0) + (l2_buffer.state = L2_FREE ? 1 : 0) = L2_BUFFERS;

liveness "every lookup can be answered"
  forall p: port_t do forall t: tag_t do
    !outstanding[p][t].valid
  end end;
