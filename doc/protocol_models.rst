Protocol models of miss handling
================================

Miss handling is where the MMU has ordering rules of its own. A miss can merge into a walk
in flight, a walker hands its answers and fills to a lookup pipeline that keeps running, and a
fill rewrites a TLB set that lookups are reading. We checked these rules with two small Murphi
models before the walk table and walker RTL. Both are in ``model/`` and are run by
``make model``, which needs the ``rumur`` package. The generated C is compiled with
``-O2 -mcx16``. Each verifier uses 4 threads and is stopped, as a failure, after five minutes.
``make model-mutants`` runs the broken variants listed below and fails if any of them passes.

Message model
-------------

``model/messages.m`` has two ports with two tags each, two walkers, one bank with a single
two-way set, two pages that both map to that set, a merge list of one and one L2 credit. Every
agent is a separate set of rules, and every step is one message being sent or taken:

- a lookup reads the set and is answered at once, or its miss joins the miss queue
- the walk table takes the queue head, merges it into the walker of the same page or starts the
  lowest free walker, and otherwise leaves it at the head
- the L2 side grants a credit, takes a read and returns beat 0 then beat 1, either of which may
  carry an error
- a walker answers its demand lookup and each merged lookup from its line, offers its fill, and
  is released once the fill has been written
- the bank reads the set for a fill (same page first, then an invalid way, then round-robin) and
  writes it later, with lookups free to run in between

A message that its receiver does not expect in its present state stops the check: a beat for a
walker that has no read, beat 1 before beat 0, a read without a credit, a credit beyond the L2
buffer count, a written notice for a walker with no fill, a start for a walker body that is still
working, and a response for a tag with no lookup.

The properties are:

- every outstanding lookup is held in exactly one place (miss queue, a walker's demand or a merge
  list), and an answered one in none
- at most one busy walker per page
- no page in two ways of the set, and every TLB entry equal to the page table
- every answer equal to the page table, or an access fault
- credits, reads and L2 buffers add up to the L2 buffer count
- from every state a state with no outstanding lookup can be reached (liveness), and no state
  without an enabled rule

Pipeline model
--------------

``model/pipeline.m`` is cycle by cycle. One rule is one clock cycle, and its parameters are the
inputs of that cycle: a lookup or none on each port, and for each walking walker whether its leaf
line arrives. It holds the port queues with registered ready, the S2 to S5 registers of both
ports, the S1 arbiter with its alternating conflict priority, the miss queue and its guard, the
walk table taking two queue heads a cycle, the walk-response drain and staging buffers, the
withheld grant, the bank fill buffers with the read and write slots, and the 16-cycle urgent rule.
Pages 0 and 1 are walked, and page 0 lives in bank 0 and page 1 in bank 1. Port 0 can also look
up a hot page, which is always in the TLB of bank 0 and is never walked. Hot-page lookups have no
limit, so port 0 can be granted in every cycle and keep its S5 slots and bank 0 busy. This is the
traffic against which the withheld grant and the urgent fill slot are needed. A lookup's macro
access is its S2 cycle, and a fill write granted in S1 writes in the next cycle.

It checks that every accepted lookup is held in exactly one place and answered once, that a miss
queue and a port queue never overflow, one busy walker per page, that merged lookups match their
walker's page and that walk answers equal the page table. It also checks that the miss-queue
entries, the lookups in S2 to S4 and the misses in S5 together never exceed the queue depth,
which is the reservation that the guard makes. With at most three walked lookups in flight the
five-entry queue cannot overflow, so the reservation is the check that reaches the guard.

Two limits make up the starvation check. A walk response never finds six S5 slots in a row
taken, because the grant withheld after its first taken slot leaves the fifth slot after it
empty. The specification gives four cycles, and the model allows one more because it lets a
staged response take the slot of the cycle it is staged in, a cycle before the design can.
A fill never waits ``FILL_URGENT + 3`` cycles in the bank buffer, because once urgent it keeps
lookups out of its bank and gets its read in the next cycle and its write slot in the one after.
Both limits are the worst case of the rules. A run outside ``make model`` with either limit
lowered by one finds an error in the model as specified. A deadlock is a state that every input
leaves unchanged.

Left out
--------

In the message model a lookup reads the set in the step that sends it, and a response, a credit
or a beat is taken in the step that sends it, because separate channels for them gave more than
160 million states. Beats are still checked against the walker's state when they arrive. The model
also leaves out ASIDs and global pages, the walk cache and the upper table levels
(a walk is one leaf read), superpages and the page faults that come from PTE contents, the
prefetch buffer, harvest and predictor, parity, the core reset with the link going down, flush
and sweep, and all timing. The eight-cycle hold becomes "any time after the fill is written", so
the model also covers a hold that is too short. With two pages and two ways the round-robin
victim is never reached.

The pipeline model leaves out TLB contents beyond one present bit per page, so it does not check
for duplicate entries, which the message model does. Each bank is a single half, so a fill read
needs a cycle without any lookup in its bank (the worst case). The fill arbiter's bus register is
folded into the step from walker to bank buffer. L2 traffic and walker latency are reduced to the
nondeterministic leaf arrival, and faults, walk-cache fills and prefetch-buffer fills are not
modelled. A walk response answers with a ghost copy of its page, which stands for the PPN. A hit
is not compared with the page table, so a result keeps its page only for a miss. Only port 0
sends hot-page lookups, and only to bank 0.

Three rules of the pipeline model differ from the RTL, each on the safe side. The model sees a
taken slot in S5, where the bank arbiter sees it one cycle earlier. The model withholds a grant
until the port next asks for one, where the RTL withholds exactly one cycle's grant. The model's
guard also counts hits in S5, where the RTL counts only the misses there.

A fourth difference is not on the safe side. The model counts the urgent wait of a fill once,
from the cycle the fill enters the buffer over both its read and its write, where the RTL
restarts the count when the read is done. A TLB fill whose read waited can therefore wait about
twice as long in the RTL, and the ``FILL_URGENT + 3`` limit holds only for the model's rule. The
same argument bounds each step of the RTL, but the model does not check that longer wait.

With three walked lookups in flight, cases that need many walks at once, such as a blocked queue
head with both walkers busy, are reached less often than in the earlier form of the model.

The pipeline model did not fit in five minutes at the sizes of the design, so it was cut down:

.. list-table::
   :header-rows: 1

   * - item
     - design
     - pipeline model
   * - walkers
     - 16
     - 2
   * - miss-queue entries
     - 16
     - 5
   * - merge-list entries
     - 8
     - 1
   * - hold after the demand fill
     - 8 cycles
     - 3 cycles
   * - wait before a fill takes the slot
     - 16 cycles
     - 2 cycles
   * - lookups of walked pages in flight
     - tag space
     - 2 on port 0, 1 on port 1
   * - hot-page lookups in flight
     - tag space
     - no limit, port 0 only

A first run of an earlier form of the model, with a four-entry queue, an eight-cycle hold and a
four-cycle urgent wait, passed 29.4 million states without an error before its five minutes ran
out. The guard, the hold and the urgent rule are written in terms of these constants, so their
logic is the same as in the design, but the bounds are only proved for the small sizes. The miss
queue has five entries because the guard counts a port's four lookups in S2 to S5 and grants it in
every cycle only when one more entry is free. With four entries the S5 slots of a port are never
taken for long, and a run with ``MISS_QUEUE_DEPTH`` set to 4 did not find mutant 3 (4,580,085
states in 137 s). The walked lookups are held to three. With one on each port the model has 416,530
states, and with two on each port it had explored 10.49 million states when its five minutes ran
out. The rumur liveness pass did not finish on the pipeline model, so there it is replaced by the
stuttering deadlock check and the two waiting limits.

Decisions
---------

The architecture left the following open, and the models were written with these answers. They
belong in the specification:

- The merge list is part of the walk table, next to the busy bit. A walker body reads it and
  answers every entry from its line, also after the leaf and after a fault.
- A walker is released only in a cycle in which no miss merges into it and its merge list is
  empty. A miss that merges in the release cycle keeps the walker one cycle longer and is answered
  from the line. Without this rule the merge is lost (pipeline mutant 1 and message mutant 3).
- A walk that ends in an access fault still answers its merged lookups with the fault, and is
  released without a fill.
- The miss-queue guard counts the lookups in S2 to S4 of both ports, the misses being pushed from
  S5 and this cycle's grants. The miss push is registered after S4, so a miss can still add an
  entry in its S5 cycle. Leaving S5 out lets in more lookups than the queue has entries for
  (pipeline mutant 2). In the earlier form of the model, with a two-entry queue, this overflowed
  the queue. The pipeline model counts every lookup in S5, hits included (see Left out).
- When the guard allows only one of two grants, it goes to the port that the alternating conflict
  priority favours.
- The withheld grant is set once, in the first cycle in which a staged walk response finds its S5
  slot taken.
- A fill holds the bank's fill buffer from its read to its write, so ``fill_ready`` stays low over
  the whole read-modify-write. This is how no fill read starts while an earlier write is pending.
- The read and the write of a TLB fill each become urgent after waiting 16 cycles, counted from
  the start of that step. An urgent fill in its read phase keeps lookups out of its bank for one
  grant, so its read gets a cycle, and in its write phase it takes the bank's slot. The pipeline
  model keeps a single count for both steps (see Left out).
- A second walk for a page that is already present is allowed. Its fill read finds the page and
  writes the same way.

Results
-------

These runs were made with ``make model`` and ``make model-mutants`` on 4 threads, pinned with
``taskset -c 12-14`` to three cores of a machine that was running other jobs.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - messages
     - 3,333,542
     - 16,478,951
     - 150 s
     - no error, liveness proved
   * - pipeline
     - 3,815,267
     - 13,724,642
     - 129 s
     - no error

Neither model found an error in the protocol with the decisions above. Before the properties were
trusted, each model was broken on purpose, and the checker had to find the break. The length of
each error trace is given in rules, and in the pipeline model a rule is one cycle:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - found as
     - states
   * - messages 1
     - merge compare ignores the page
     - answer differs from the page table (10 steps)
     - 858
   * - messages 2
     - invalid way taken before the way that holds the page
     - page twice in the set (25 steps)
     - 527,714
   * - messages 3
     - walker released with a request in its merge list
     - lookup held in no place (16 steps)
     - 2,032
   * - pipeline 1
     - walker released in the cycle a miss merges into it
     - lookup held in no place (19 cycles)
     - 1,281,462
   * - pipeline 2
     - guard counts three registers instead of four
     - more reserved lookups than miss-queue entries (6 cycles)
     - 766
   * - pipeline 3
     - no withheld grant
     - walk response finds six S5 slots in a row taken (15 cycles)
     - 665,601
   * - pipeline 4
     - no urgent fill slot
     - fill still waiting after five cycles in the bank buffer (15 cycles)
     - 635,512

All seven mutants are found, and ``make model-mutants`` passes. Pipeline mutants 3 and 4 are found
through the hot-page lookups on port 0 and the five-entry miss queue. The earlier form of the model
had no hot page, three lookups per port and a two-entry queue, and both survived there. Its guard
allowed at most two lookups in S2 to S5 of both ports, so the S5 slots and the banks were never
busy for long. The miss-queue overflow check can no longer fire, since three walked lookups cannot
fill five entries, so pipeline mutant 2 is found by the reservation check instead.

Trace lengths and mutant state counts can differ between runs, because the four threads share
the search.

Testbench scenarios
-------------------

Each counterexample became a directed phase of an existing testbench run. X and Y are two pages
in one TLB set with separate leaf tables, for example VPN ``0x005000400`` and ``0x005000600``
(bank 0, set 0). Every phase checks exactly one response per accepted tag with the value of the
reference model, and the event counters that the scenario implies. Runs are named as in the
design's bench list, and a phase by the label it prints.

.. list-table::
   :header-rows: 1

   * - scenario
     - model
     - run and phase
     - status
   * - ``merge_same_set``
     - messages 1
     - ``test=walkers,seed=4``, merge same set
     - covered by
   * - ``second_walk_present``
     - messages 2
     - ``test=duplicate,seed=11``, second walk and duplicate
     - covered by
   * - ``merge_after_fault``
     - messages 3
     - ``test=faults,seed=8``, merge after fault
     - covered by
   * - ``merge_at_release``
     - pipeline 1
     - ``test=walkers,seed=4``, merge at release
     - covered by
   * - ``miss_queue_full``
     - pipeline 2
     - ``test=walkers,seed=4``, miss queue full
     - covered by
   * - ``walk_response_slot``
     - pipeline 3
     - ``test=conflict,seed=3``, response slot
     - covered by
   * - ``fill_under_hits``
     - pipeline 4
     - ``test=conflict,seed=3``, fill under hits
     - partly covered by, the 16-cycle wait is bounded from the response only

``merge_same_set``
  Port 1 looks up X and misses. Port 0 looks up X one cycle later and Y one cycle after that,
  while the L2 model holds X's leaf line for 300 cycles. We check 2 walks, 1 merge, 3 misses and
  2 TLB fills, and that Y is answered with Y's PTE before X's line returns.

``second_walk_present``
  P takes one walker, fifteen slow walks hold the others, a sixteenth miss waits at the queue
  head for a free walker and a second miss to P waits behind it. P's walk ends fast, and its
  walker goes to the waiting miss, so the second P miss starts a new walk later while P is in
  the TLB. P's PTE is changed after the first walk read it, and the second answer must be the new
  PTE. We check 18 walks, 0 merges and 18 TLB fills. Three more pages then fill the set, and
  three rounds over all four pages must give 12 TLB hits and no miss, which fails if P is held
  in two ways.

``merge_after_fault``
  Port 1 and port 0 look up X in consecutive cycles. The leaf line carries ``l2_rsp_error`` on
  beat 1. Both tags must get fault 2 with PPN 0 and perm 0, with 1 walk, 1 merge and no TLB or
  prefetch fill.

``merge_at_release``
  In the design a lone miss cannot reach the walk table in the release cycle, because the
  walker stays busy 8 cycles after its fill and a lookup that read the bank before the fill
  reaches the table about 5 cycles after its read. Moving one lookup through 24 offsets, as
  the model did, therefore never meets the release. Instead port 0 misses on X, port 1 sends
  nine misses to M and then one to X. M's list fills, the ninth M miss stops at the queue head
  and the X miss waits behind it until M's line returns. M's line latency grows by one cycle in
  each of 24 sub-runs. Every sub-run must answer both X tags with X's translation and show
  11 misses as 2 walks and 9 merges or as 3 walks and 8 merges. The sub-runs must go from the
  first to the second exactly once, so one of them puts the X miss in the release cycle. The
  release cycle itself is bracketed in this way and is not seen at the ports.

``miss_queue_full``
  The L2 model holds every line. Both ports send twelve rounds of misses to one page per walker,
  eight pages per port in separate banks. Acceptance must stop at exactly 148 lookups (16 lists
  of 8, 16 queue entries and two lookups in each port queue), with ``lsu0_req_ready`` and
  ``lsu1_req_ready`` low, and the counters must read 148 lookups, 16 walks and 112 merges. Once
  the lines are returned all 192 lookups are answered.

``walk_response_slot``
  Four walks with port 0 idle give the cycles from the last beat of the leaf line to the
  response, which must be the same for all four. Port 0 then hits every cycle on one page while
  eight walks of its own misses end. Each of these responses may take at most 4 cycles more,
  the specification's limit after a staged response first finds its slot taken, and at least
  one must take longer than idle. We check 360 TLB hits, 8 walks and 0 merges. The staging buffer
  is not seen at the ports, so the model's limit of five taken slots is checked through this bound.

``fill_under_hits``
  Both ports look up pages of bank 0 in every cycle, in the half of the bank that holds W's set,
  and port 0 misses on W. The fill buffer entry is not seen at the ports. We therefore count from
  W's response and require, while the lookups still run, that 48 cycles later STATUS shows no
  busy walker and the TLB-fill counter reads 1. The 48 cycles hold two 16-cycle waits, since the
  read and the write each become urgent, then the hold after the write, the release and the
  STATUS path. We check that every other lookup hit (TLB or prefetch buffer), 1 walk, 0 merges
  and 1 TLB fill, and that W then hits once. On the design STATUS first shows the walker free 45
  cycles after W's response, so a fill that waited 4 cycles longer would fail the check.
