const
  PORT_COUNT: 2;
  PORT_QUEUE_DEPTH: 2;
  PORT_0_LOOKUPS: 2;            -- lookups of walked pages each port keeps in flight
  PORT_1_LOOKUPS: 1;
  WALKER_COUNT: 2;
  PAGE_COUNT: 2;                -- walked pages, page n lives in bank n
  HOT_PAGE: PAGE_COUNT;         -- always in the TLB of bank 0, looked up by port 0 only
  HOLD_CYCLES: 3;               -- walker stays busy after its demand fill is written (8 in the design)
  FILL_URGENT: 2;               -- cycles after which a fill takes the bank slot (16 in the design)

  -- The guard grants a port in every cycle only while the free entries exceed its four
  -- lookups in S2 to S5, so the queue needs five entries for a port to run at full rate.
  MISS_QUEUE_DEPTH: 5;

  -- Once urgent, a fill keeps lookups out of its bank, so its read gets the next cycle and
  -- its write slot the one after, and no fill waits FILL_URGENT + 3 cycles.
  FILL_LIMIT: FILL_URGENT + 3;

  -- The grant withheld after the first taken slot leaves the fifth slot after it empty, so
  -- no walk response finds six slots in a row taken.
  STAGING_LIMIT: 5;

  -- 0 is the pipeline as specified. 1 frees a walker in the cycle a miss merges into it,
  -- 2 counts only three stages in the miss-queue guard, 3 drops the withheld grant,
  -- 4 drops the urgent fill slot.
  MUTATION: 0;

type
  port_t: 0..PORT_COUNT-1;
  walker_t: 0..WALKER_COUNT-1;
  page_t: 0..PAGE_COUNT-1;
  lookup_page_t: 0..HOT_PAGE;
  bank_t: 0..PAGE_COUNT-1;
  queue_slot_t: 0..PORT_QUEUE_DEPTH-1;
  queue_count_t: 0..PORT_QUEUE_DEPTH;
  miss_slot_t: 0..MISS_QUEUE_DEPTH-1;
  miss_count_t: 0..MISS_QUEUE_DEPTH;
  outstanding_t: 0..PORT_0_LOOKUPS;
  hold_t: 0..HOLD_CYCLES;
  fill_wait_t: 0..FILL_LIMIT;
  staging_wait_t: 0..STAGING_LIMIT;

  -- request in S2, result from S3 on
  request_t: record
    valid: boolean;
    page: lookup_page_t;
  end;

  -- A hit answers from the TLB, so a result keeps its page only for a miss.
  result_t: record
    valid: boolean;
    hot: boolean;
    hit: boolean;
    page: page_t;
  end;

  miss_t: record
    port: port_t;
    page: page_t;
  end;

  merge_t: record
    valid: boolean;
    port: port_t;
    page: page_t;               -- page the merged lookup asked for
  end;

  walker_state_t: enum {IDLE, WALK, LEAF};
  fill_state_t: enum {FILL_PENDING, FILL_IN_BANK, FILL_WRITTEN};

  walker_entry_t: record
    state: walker_state_t;
    page: page_t;
    demand_port: port_t;
    demand_pending: boolean;
    merge: merge_t;
    fill: fill_state_t;
    hold: hold_t;
  end;

  staging_t: record
    valid: boolean;
    ppn: page_t;                -- the page table maps page n to ppn n
    page: page_t;
    wait: staging_wait_t;
  end;

  fill_phase_t: enum {FILL_EMPTY, FILL_READ, FILL_WRITE};

  bank_entry_t: record
    phase: fill_phase_t;
    walker: walker_t;
    wait: fill_wait_t;
    write_in_s2: boolean;
    present: boolean;           -- the bank's page is in the TLB
  end;

var
  -- PORTS
  port_queue: array [port_t] of array [queue_slot_t] of lookup_page_t;
  port_count: array [port_t] of queue_count_t;
  ready: array [port_t] of boolean;
  outstanding: array [port_t] of outstanding_t;   -- hot pages not counted

  -- PIPELINE
  s2: array [port_t] of request_t;
  s3: array [port_t] of result_t;
  s4: array [port_t] of result_t;
  s5: array [port_t] of result_t;
  port_1_first: boolean;        -- the port that lost the last conflict wins the next
  withhold: array [port_t] of boolean;
  staging: array [port_t] of staging_t;

  -- MISS HANDLING
  miss_queue: array [miss_slot_t] of miss_t;
  miss_count: miss_count_t;
  walker: array [walker_t] of walker_entry_t;

  -- BANKS
  bank: array [bank_t] of bank_entry_t;

procedure clear_walker(w: walker_t);
begin
  undefine walker[w];
  walker[w].state := IDLE;
  walker[w].merge.valid := false;
end;

function bank_of(page: lookup_page_t): bank_t;
begin
  if page = HOT_PAGE then
    return 0;
  end;
  return page;
end;

function walker_has_response(w: walker_t; p: port_t): boolean;
begin
  return walker[w].state = LEAF
    & ((walker[w].demand_pending & walker[w].demand_port = p)
       | (walker[w].merge.valid & walker[w].merge.port = p));
end;

function in_flight(): 0..4 * PORT_COUNT;
var count: 0..4 * PORT_COUNT;
begin
  count := 0;
  for p: port_t do
    if s2[p].valid then count := count + 1; end;
    if s3[p].valid then count := count + 1; end;
    if s4[p].valid then count := count + 1; end;
    if s5[p].valid & MUTATION != 2 then count := count + 1; end;
  end;
  return count;
end;

-- miss-queue entries and the lookups that may still take one
function reserved(): 0..32;
var count: 0..32;
begin
  count := miss_count;
  for p: port_t do
    if s2[p].valid then count := count + 1; end;
    if s3[p].valid then count := count + 1; end;
    if s4[p].valid then count := count + 1; end;
    if s5[p].valid & !s5[p].hit then count := count + 1; end;
  end;
  return count;
end;

function holdings(p: port_t): 0..32;
var count: 0..32;
begin
  count := 0;
  for i: queue_slot_t do
    if i < port_count[p] & port_queue[p][i] != HOT_PAGE then count := count + 1; end;
  end;
  if s2[p].valid & s2[p].page != HOT_PAGE then count := count + 1; end;
  if s3[p].valid & !s3[p].hot then count := count + 1; end;
  if s4[p].valid & !s4[p].hot then count := count + 1; end;
  if s5[p].valid & !s5[p].hot then count := count + 1; end;
  if staging[p].valid then count := count + 1; end;
  for i: miss_slot_t do
    if i < miss_count & miss_queue[i].port = p then count := count + 1; end;
  end;
  for w: walker_t do
    if walker[w].state != IDLE & walker[w].demand_pending & walker[w].demand_port = p then
      count := count + 1;
    end;
    if walker[w].state != IDLE & walker[w].merge.valid & walker[w].merge.port = p then
      count := count + 1;
    end;
  end;
  return count;
end;

startstate
begin
  for p: port_t do
    undefine port_queue[p];
    port_count[p] := 0;
    ready[p] := true;
    outstanding[p] := 0;
    undefine s2[p];
    s2[p].valid := false;
    undefine s3[p];
    s3[p].valid := false;
    undefine s4[p];
    s4[p].valid := false;
    undefine s5[p];
    s5[p].valid := false;
    withhold[p] := false;
    undefine staging[p];
    staging[p].valid := false;
  end;
  port_1_first := false;
  undefine miss_queue;
  miss_count := 0;
  for w: walker_t do
    clear_walker(w);
  end;
  for b: bank_t do
    undefine bank[b];
    bank[b].phase := FILL_EMPTY;
    bank[b].write_in_s2 := false;
    bank[b].present := false;
  end;
end;

-- ONE CLOCK CYCLE
-- request: 0 is no request, n + 1 a lookup of page n. leaf: the walker's leaf line arrives.
-- Hot-page lookups have no limit, so port 0 can hold its S5 slots and bank 0 in every cycle.
ruleset request0: 0..HOT_PAGE + 1; request1: 0..PAGE_COUNT; leaf0: boolean; leaf1: boolean do
rule "cycle"
  (request0 = 0 | request0 = HOT_PAGE + 1 | outstanding[0] < PORT_0_LOOKUPS)
  & (request1 = 0 | outstanding[1] < PORT_1_LOOKUPS)
  & (!leaf0 | walker[0].state = WALK)
  & (!leaf1 | walker[1].state = WALK)
==>
var
  request: array [port_t] of 0..HOT_PAGE + 1;
  leaf: array [walker_t] of boolean;
  next_walker: array [walker_t] of walker_entry_t;
  next_bank: array [bank_t] of bank_entry_t;
  next_staging: array [port_t] of staging_t;
  next_withhold: array [port_t] of boolean;
  pushes: array [port_t] of boolean;
  push_page: array [port_t] of page_t;
  merged: array [walker_t] of boolean;
  taken: 0..2;
  stalled: boolean;
  head: miss_t;
  found: boolean;
  chosen: walker_t;
  free: 0..MISS_QUEUE_DEPTH;
  flight: 0..4 * PORT_COUNT;
  grant: array [port_t] of boolean;
  wants: array [port_t] of boolean;
  bank_taken: array [bank_t] of boolean;
  first: port_t;
  second: port_t;
  offered: array [port_t] of boolean;
  offer_walker: array [port_t] of walker_t;
  grants: 0..2;
  next_count: 0..MISS_QUEUE_DEPTH + 2;
begin
  request[0] := request0;
  request[1] := request1;
  leaf[0] := leaf0;
  leaf[1] := leaf1;
  next_walker := walker;
  next_bank := bank;
  next_staging := staging;
  next_withhold := withhold;

  -- S5 RESPONSE SLOT
  for p: port_t do
    pushes[p] := false;
    if s5[p].valid & s5[p].hit then
      if !s5[p].hot then
        outstanding[p] := outstanding[p] - 1;
      end;
      if staging[p].valid then
        if staging[p].wait = 0 then
          next_withhold[p] := true;
        end;
        if staging[p].wait = STAGING_LIMIT then
          error "walk response starved of a response slot";
        end;
        next_staging[p].wait := staging[p].wait + 1;
      end;
    elsif staging[p].valid then
      assert staging[p].ppn = staging[p].page "walk response differs from the page table";
      outstanding[p] := outstanding[p] - 1;
      undefine next_staging[p];
      next_staging[p].valid := false;
    end;
    if s5[p].valid & !s5[p].hit then
      pushes[p] := true;
      push_page[p] := s5[p].page;
    end;
  end;

  -- WALK TABLE, two queue heads against the table as it stood at the start of the cycle
  for w: walker_t do
    merged[w] := false;
  end;
  taken := 0;
  stalled := false;
  for i: 0..1 do
    if !stalled & i < miss_count then
      head := miss_queue[i];
      found := false;
      for w: walker_t do
        if !found & next_walker[w].state != IDLE & next_walker[w].page = head.page then
          found := true;
          chosen := w;
        end;
      end;
      if found then
        if next_walker[chosen].merge.valid then
          stalled := true;
        else
          next_walker[chosen].merge.valid := true;
          next_walker[chosen].merge.port := head.port;
          next_walker[chosen].merge.page := head.page;
          merged[chosen] := true;
          taken := taken + 1;
        end;
      else
        for w: walker_t do
          if !found & next_walker[w].state = IDLE then
            found := true;
            chosen := w;
          end;
        end;
        if found then
          next_walker[chosen].state := WALK;
          next_walker[chosen].page := head.page;
          next_walker[chosen].demand_port := head.port;
          next_walker[chosen].demand_pending := true;
          next_walker[chosen].merge.valid := false;
          taken := taken + 1;
        else
          stalled := true;
        end;
      end;
    end;
  end;

  -- WALK-RESPONSE DRAIN, one per port into an empty staging buffer
  for p: port_t do
    offered[p] := false;
    for w: walker_t do
      if !offered[p] & walker_has_response(w, p) then
        offered[p] := true;
        offer_walker[p] := w;
      end;
    end;
    if offered[p] & !staging[p].valid then
      chosen := offer_walker[p];
      next_staging[p].valid := true;
      next_staging[p].ppn := walker[chosen].page;
      next_staging[p].wait := 0;
      if walker[chosen].demand_pending & walker[chosen].demand_port = p then
        next_staging[p].page := walker[chosen].page;
        next_walker[chosen].demand_pending := false;
        undefine next_walker[chosen].demand_port;
      else
        next_staging[p].page := walker[chosen].merge.page;
        next_walker[chosen].merge.valid := false;
        undefine next_walker[chosen].merge.port;
        undefine next_walker[chosen].merge.page;
      end;
    end;
  end;

  -- WALKER BODIES
  for w: walker_t do
    if walker[w].state = WALK & leaf[w] then
      next_walker[w].state := LEAF;
      next_walker[w].fill := FILL_PENDING;
      next_walker[w].hold := 0;
    end;
    if walker[w].state = LEAF & walker[w].fill = FILL_WRITTEN & walker[w].hold < HOLD_CYCLES then
      next_walker[w].hold := walker[w].hold + 1;
    end;
    -- A merge written in this cycle keeps the walker, which answers it from its line next cycle.
    if walker[w].state = LEAF & walker[w].fill = FILL_WRITTEN & walker[w].hold = HOLD_CYCLES
       & !walker[w].demand_pending & !walker[w].merge.valid
       & (MUTATION = 1 | !merged[w]) then
      undefine next_walker[w];
      next_walker[w].state := IDLE;
      next_walker[w].merge.valid := false;
    end;
  end;

  -- FILL SLOTS
  for b: bank_t do
    next_bank[b].write_in_s2 := false;
    if bank[b].write_in_s2 then
      next_bank[b].present := true;
      next_walker[bank[b].walker].fill := FILL_WRITTEN;
      undefine next_bank[b].walker;
      undefine next_bank[b].wait;
      next_bank[b].phase := FILL_EMPTY;
    elsif bank[b].phase = FILL_READ & !(s2[0].valid & bank_of(s2[0].page) = b)
          & !(s2[1].valid & bank_of(s2[1].page) = b) then
      next_bank[b].phase := FILL_WRITE;
    end;
    if bank[b].phase != FILL_EMPTY & !bank[b].write_in_s2 then
      if bank[b].wait = FILL_LIMIT then
        error "fill starved of a bank slot";
      end;
      next_bank[b].wait := bank[b].wait + 1;
    end;

    -- fill bus, taken only by an empty buffer
    if bank[b].phase = FILL_EMPTY then
      found := false;
      for w: walker_t do
        if !found & walker[w].state = LEAF & walker[w].fill = FILL_PENDING & walker[w].page = b then
          found := true;
          chosen := w;
        end;
      end;
      if found then
        next_bank[b].phase := FILL_READ;
        next_bank[b].walker := chosen;
        next_bank[b].wait := 0;
        next_walker[chosen].fill := FILL_IN_BANK;
      end;
    end;
  end;

  -- S1 ARBITER
  free := MISS_QUEUE_DEPTH - miss_count;
  flight := in_flight();
  for b: bank_t do
    bank_taken[b] := bank[b].phase != FILL_EMPTY & !bank[b].write_in_s2
      & bank[b].wait >= FILL_URGENT & MUTATION != 4;
  end;
  if port_1_first then
    first := 1;
    second := 0;
  else
    first := 0;
    second := 1;
  end;
  grants := 0;
  for p: port_t do
    grant[p] := false;
    wants[p] := port_count[p] > 0;
  end;
  for p: port_t do
    if wants[p] & withhold[p] & MUTATION != 3 then
      wants[p] := false;
      next_withhold[p] := false;
    end;
  end;
  if wants[first] & !bank_taken[bank_of(port_queue[first][0])] & free >= flight + grants + 1 then
    grant[first] := true;
    grants := grants + 1;
    bank_taken[bank_of(port_queue[first][0])] := true;
  end;
  if wants[second] & !bank_taken[bank_of(port_queue[second][0])] & free >= flight + grants + 1 then
    grant[second] := true;
    grants := grants + 1;
    bank_taken[bank_of(port_queue[second][0])] := true;
  end;
  if wants[first] & wants[second] & (grant[first] != grant[second]) then
    port_1_first := grant[0];
  end;
  for b: bank_t do
    if bank[b].phase = FILL_WRITE & !bank[b].write_in_s2
       & (!bank_taken[b] | (bank[b].wait >= FILL_URGENT & MUTATION != 4)) then
      next_bank[b].write_in_s2 := true;
    end;
  end;

  -- PIPELINE SHIFT
  for p: port_t do
    s5[p] := s4[p];
    s4[p] := s3[p];
    undefine s3[p];
    s3[p].valid := s2[p].valid;
    if s2[p].valid then
      s3[p].hot := s2[p].page = HOT_PAGE;
      s3[p].hit := s3[p].hot | bank[bank_of(s2[p].page)].present;
      if !s3[p].hit then
        s3[p].page := s2[p].page;
      end;
    end;
    s2[p].valid := grant[p];
    if grant[p] then
      s2[p].page := port_queue[p][0];
    else
      undefine s2[p].page;
    end;
  end;

  -- PORT QUEUES, registered ready
  for p: port_t do
    if grant[p] then
      for i: queue_slot_t do
        if i + 1 < port_count[p] then
          port_queue[p][i] := port_queue[p][i + 1];
        end;
      end;
      undefine port_queue[p][port_count[p] - 1];
      port_count[p] := port_count[p] - 1;
    end;
    if request[p] != 0 & ready[p] then
      if port_count[p] = PORT_QUEUE_DEPTH then
        error "port queue overflow";
      end;
      port_queue[p][port_count[p]] := request[p] - 1;
      port_count[p] := port_count[p] + 1;
      if request[p] != HOT_PAGE + 1 then
        outstanding[p] := outstanding[p] + 1;
      end;
    end;
    ready[p] := port_count[p] < PORT_QUEUE_DEPTH;
  end;

  -- MISS QUEUE, pops then pushes with port 0 first
  for i: miss_slot_t do
    if i + taken < miss_count then
      miss_queue[i] := miss_queue[i + taken];
    end;
  end;
  next_count := miss_count - taken;
  for i: miss_slot_t do
    if i >= next_count then
      undefine miss_queue[i];
    end;
  end;
  for p: port_t do
    if pushes[p] then
      if next_count = MISS_QUEUE_DEPTH then
        error "miss queue overflow";
      end;
      miss_queue[next_count].port := p;
      miss_queue[next_count].page := push_page[p];
      next_count := next_count + 1;
    end;
  end;
  miss_count := next_count;

  walker := next_walker;
  bank := next_bank;
  staging := next_staging;
  withhold := next_withhold;
end;
end;

-- PROPERTIES
invariant "every accepted lookup is held in exactly one place"
  forall p: port_t do
    holdings(p) = outstanding[p]
  end;

invariant "every lookup that may still miss has a miss-queue entry"
  reserved() <= MISS_QUEUE_DEPTH;

invariant "one busy walker per page"
  forall a: walker_t do forall b: walker_t do
    (a != b & walker[a].state != IDLE & walker[b].state != IDLE) -> walker[a].page != walker[b].page
  end end;

invariant "merged lookups match their walker"
  forall w: walker_t do
    (walker[w].state != IDLE & walker[w].merge.valid) -> walker[w].merge.page = walker[w].page
  end;
