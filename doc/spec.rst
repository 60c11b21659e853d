=======================
Mayon-MMU specification
=======================

Mayon-MMU is the second-level translation unit of one server core. It takes
two lookups per cycle from the load-store unit and answers hits in five cycles
from a 2,048-entry TLB or a 512-entry prefetch buffer. Misses go to 16 page
walkers (``NUM_WALKERS``, legal 4 to 16) that read four-level page tables
through the L2 cache of the core. The block is built in ASAP7 and
closes at 1.05 GHz at SS, 0.63 V, 100 C.

The design is flat, one level named ``mayon_mmu``, so no hierarchy is timed
across. Stepping B is the same database after one functional ECO, with a
separate sign-off configuration ``mayon_mmu_b`` against the same limits.

Ports, registers, the page-table format and the L2 protocol are specified in
*Mayon-MMU interface*. This document covers how the block meets them.

Design
======

The block has two clocks and two resets.

========================  ===================================================
item                      name
========================  ===================================================
top module and level      ``mayon_mmu`` (stepping B: ``mayon_mmu_b``)
sizing parameter          ``NUM_WALKERS``, default 16, legal 4 to 16
core clock                ``clk``, 952 ps
control clock             ``clk_axi``, made by the divider clock gate, 1,904 ps
core reset                ``rst_n``, active low
control reset             ``axi_aresetn``, active low
modes                     ``func``, ``shift`` (``clk`` at 10 ns)
========================  ===================================================

All units except the AXI4-Lite slave run on ``clk``. The slave and the
control registers run on ``clk_axi``. The two clocks share a master, so the
paths between them are ordinary synchronous paths.

Units
-----

==================  ==================  ====================================================
unit                instance            contents
==================  ==================  ====================================================
``clock_reset``     ``u_clock_reset``   phase flop, divider clock gate, reset synchronisers, test bypass
``axi_slave``       ``u_axi``           AXI4-Lite slave and control registers (``clk_axi``)
``core_control``    ``u_core_control``  root register, ``root_valid``, init and flush sequencer, sweep counter, command receivers
``event_counters``  ``u_counters``      twelve 32-bit counters
``lookup_unit``     ``u_lookup``        two ``lsu_port``, ``bank_arbiter``, ``req_pipe``, four ``tlb_bank``, ``rsp_select``
``miss_unit``       ``u_miss``          ``miss_queue``, ``walk_table``, walkers, ``walk_cache``, ``l2_port``, four ``fill_arbiter``, ``predictor``
==================  ==================  ====================================================

Inside ``u_lookup`` the instances are ``u_port_0``, ``u_port_1``,
``u_arbiter``, ``u_req_pipe``, ``u_bank_0`` to ``u_bank_3`` and
``u_rsp_select``. A bank contains ``u_tlb_a0``, ``u_tlb_b0``, ``u_tlb_a1`` and
``u_tlb_b1`` (``sram_64x256``) and ``u_pb_tag`` and ``u_pb_data``
(``regfile_128x64``). Inside ``u_miss`` the walkers are
``g_walker[i].u_walker``, the fill arbiters ``g_fill_arb[b].u_fill_arb``, and
the walk cache ``u_walk_cache`` holds ``u_wc_0`` and ``u_wc_1``. Each macro
sits behind a wrapper whose macro instance is named ``u_macro``.

Lookup pipeline
===============

A lookup enters a two-entry queue at its port, because ``lsuN_req_ready`` is a
register. The central bank arbiter then gives each bank one requester per
cycle, chosen from the two port heads and the fill of that bank.

=====  =====  ==========================  ==============================================================
stage  cycle  place                       work
=====  =====  ==========================  ==============================================================
S0     t      north edge                  handshake, request written into the port queue
S1     t+1    north centre, wire to bank  arbiter grants one requester per bank, grant goes to the bank
S2     t+2    bank                        request register drives the SRAM and prefetch-buffer address pins
S3     t+3    bank                        SRAM read, four tag and ASID compares, prefetch-buffer compare,
                                          parity, way select, result register
S4     t+4    bank to north centre        wire back north, 4:1 bank select, response register
S5     t+5    north edge                  response valid on the port
=====  =====  ==========================  ==============================================================

A hit answers in cycle t+5 when the queue is empty and the bank is free. The
arbiter sits next to the lookup ports, so the loop from a queue head through
the grant to the dequeue stays short.

The bank returns only hit, miss and the selected entry. The request itself
(VPN, ASID, port, tag) stays on the north side in ``req_pipe``, a per-port
three-stage shift register (S2 to S4) beside the arbiter, and a copy goes to
the miss queue from S4. No request field travels back along the block.

Two port heads that meet on one bank, or on the last free miss-queue entry,
are served one at a time. A priority bit picks the winner and flips each time
one port loses to the other. After reset port 0 wins first. Lookups have
priority over fills for the bank slot, and a fill takes the slot in any cycle
in which no lookup was granted to its bank. The exception, an urgent fill, is
given under `TLB fills`_.

Response slots
--------------

The S5 slot of a port is its response register, and it belongs to the lookup
granted for that port four cycles earlier. The arbiter holds one grant bit
per port for each of S2, S3 and S4. In S4 the slot counts as taken only when
the lookup hit. A miss is seen through the result register of its bank and
leaves the slot free. Bank conflicts and fills can hold a lookup between S0
and S1, so the slot is taken at the grant and not at acceptance.

A walk response waits in a one-entry staging buffer per port in
``rsp_select`` and is loaded into the response register in any cycle in which
the S4 lookup of that port did not hit. Once per staged response, on the
first cycle that it finds its slot taken, the arbiter withholds one S1 cycle
of that port. The response then leaves at most four cycles after it first
found the slot taken. A port takes at most one walk response every 2 cycles.
The response channel has no ready, and these rules keep two answers from
meeting in one slot.

TLB banks
=========

The bank is ``vpn[1:0]``, the set is ``vpn[8:2]`` and the tag is
``vpn[35:9]``. Each bank has four 64x256 macros with 4 ways per set.

=========  ============  ======================================
macro      sets          ways in a row
=========  ============  ======================================
A0         0 to 63       way 0 in bits 127:0, way 1 in 255:128
B0         0 to 63       way 2 in bits 127:0, way 3 in 255:128
A1         64 to 127     way 0 in bits 127:0, way 1 in 255:128
B1         64 to 127     way 2 in bits 127:0, way 3 in 255:128
=========  ============  ======================================

A lookup reads A and B of one half at row ``set[5:0]``, with ``set[6]``
choosing the half. The other half is free in that cycle for a fill read.

TLB entry
---------

An entry is 128 bits. Parity is even, so the XOR of the covered bits and the
parity bit is 0. An all-zero entry (as written by the sweep) is invalid and
has good parity.

=======  ===========  ====================================================
bits     field        meaning
=======  ===========  ====================================================
127      valid
126:100  tag          ``vpn[35:9]``
99:84    asid         ASID of the demand request
83:44    ppn          physical page number
43:37    perm         R W X U G A D, R in bit 43
36       tag parity   over bits 127:84 (valid, tag, ASID)
35       data parity  over bits 83:37 (PPN, permissions)
34:0     zero
=======  ===========  ====================================================

A way hits when it is valid, both parity bits check, the tag matches, and the
ASID matches or G is set. A way with a parity failure does not hit, is treated
as a miss and is counted as a parity error (see *Mayon-MMU interface*, section
Event counters).

TLB fills
---------

The macros have no write mask, so a TLB fill is a read-modify-write of one
row. The fill waits in the one-entry fill buffer of the bank. Its read goes to
the half that holds its set, in a cycle when no lookup reads that half, so it
costs no lookup slot. The write takes the bank slot, which is the one slot a
fill is given. A prefetch-buffer fill needs no read.

=====  ==============================================  ====================
cycle  TLB fill                                        prefetch-buffer fill
=====  ==============================================  ====================
c      taken into the fill buffer                      taken into the fill buffer
c+1    row read, at the earliest                       slot requested
c+2    victim chosen, row merged, slot requested       written
c+3    written, at the earliest
=====  ==============================================  ====================

The read and the write of a TLB fill each become urgent after waiting 16
cycles, counted from the start of that step, and so does the write of a
prefetch-buffer fill. The arbiter then grants no lookup to that bank, and the
fill takes the next slot, so sustained hits cannot starve the walkers. The
bank reports each write to the walkers one cycle later (``fill_written``).

The read picks the victim in this order:

1. a way that already holds this page, that is, valid with good parity, with
   the same tag, and with the same ASID or the entry global or the fill
   global,
2. the lowest invalid or parity-failed way,
3. the round-robin way of the bank, a 2-bit pointer per bank that advances
   only when it is used. The pointer is 0 after a core reset and is kept by a
   flush.

No fill read starts in a bank while an earlier write there is pending, so a
page is never held twice in one set. A fill that finds its page in a way
overwrites that way.

Prefetch buffer
===============

Each bank has a tag and a data ``fakeregfile_128x64`` (one read port, one
write port), direct-mapped at ``vpn[8:2]``. Both are read in S2 and S3 beside
the TLB. A prefetch-buffer fill is one write to both macros and takes the bank
slot, so no lookup reads that bank in the cycle of the write and a row is
never read and written together. The write mask is tied to all ones. A fill
always replaces whatever the row held.

Tag word
--------

=====  ========  ================================================
bits   field     meaning
=====  ========  ================================================
63     valid
62:36  vpn       ``vpn[35:9]``
35:20  asid      ASID of the demand request that harvested it
19     G         global, from the PTE
18:15  dist      harvest distance, signed, -7 to +7, never 0
14     parity    even, over bits 63:15
13:0   zero
=====  ========  ================================================

Data word
---------

=====  ========  ================================================
bits   field     meaning
=====  ========  ================================================
63:24  ppn
23:17  perm      R W X U G A D, R in bit 23
16     parity    even, over bits 63:17
15:0   zero
=====  ========  ================================================

An entry hits when the tag word is valid, the parity of both words is good,
the VPN matches, and the ASID matches or the G bit of the tag word is set. A
TLB hit wins over a prefetch-buffer hit of the same page. A
prefetch-buffer hit answers the lookup and reports its distance to the
predictor. The entry stays where it is and is not copied into the TLB.

Miss handling
=============

Miss queue
----------

The miss queue holds 16 misses, each made from the request copy in
``req_pipe`` and the miss bit of the bank. Up to two enter per cycle (port 0
ahead of port 1 in one cycle) and up to two move per cycle to the walk table.

The arbiter counts as in flight the lookups in S2 to S4 of both ports and
the misses being pushed from S5, because any of them may still take an entry
that the free count (``miss_free``) does not yet show. It allows one grant
while the in-flight count is below ``miss_free``, and two while the in-flight
count plus one is below it. When it stops granting, the port queues fill and
ready falls, so no miss is dropped.

Allocation loop
---------------

The walk table keeps, per walker, a busy bit, VPN, ASID and a merge list of
eight (port, tag) pairs. The demand request that started the walk is in
slot 0. It sits in flops together at the block centre. In one cycle it takes up
to two misses from the queue head and:

- compares them with each other and with all busy walkers (VPN and ASID),
- merges a miss that matches a busy walker into its list,
- gives a miss that matches nothing the lowest free walker,
- merges the second of two misses to one new page into the walker just given
  to the first,
- updates the walker entries at the end of the cycle.

The misses of the next cycle see the updated table. This is the one-cycle
allocation loop of the requirements, and restructuring it must keep the port
traces cycle-exact. A miss that finds no free walker, or a full merge list,
stays at the queue head and holds the misses behind it. Lookups stall only
when the queue is full. A list slot frees once its response is loaded into
the output register of the walk table toward the port, so a list is full
when eight responses are unsent.

A walker is released when it reports quiet (see `Walkers`_) and its list is
empty, and the registered retire reaches the walker a cycle later. A merge
that arrives in the release cycle blocks the release, so the merged request
is still answered.

Walker bodies (line buffers and walk state machines) lie between the walk
table and the L2 pins, so the loop does not span them.

Walkers
=======

We build 16 walkers, so up to 16 walks run at once. The count comes from
synthesis of the RTL at commit ef08da7, with the parameter set in a scratch
copy for 4 and 16 (cell counts from the synthesis log). With the local reset
registers added at commit c42f22b, 16 walkers gave 78,475 cells.

===============  ======
``NUM_WALKERS``  cells
===============  ======
4                38,897
12               62,678
16               76,341
===============  ======

The plan sized the block at about 82,000 cells (see `Outline`_), and 16
walkers come nearest to it. Any count from 4 to 16 stays legal.

A walker samples the core-domain root register and ``walk_cache_enable`` when
its walk starts, probes the walk cache, reads the remaining levels from L2 and
keeps the last line read. Each walker has at most one L2 read outstanding,
tagged with its walker number.

The walk runs from the deepest cached pointer:

1. A probe for the level-3 table pointer. A hit leaves only the leaf line to
   read.
2. After a miss, a probe for the level-2 table pointer. A hit leaves the
   level-2 PTE and the leaf line to read.
3. After a second miss, reads of levels 0 to 3 from the root.

Both probes are skipped when ``walk_cache_enable`` was 0 at the start of the
walk. A PTE is a leaf when ``V & (R | (X & !W))``, and ``l2_rsp_error`` on
either beat of a line gives an access fault. The full decode and the fault
rules are given in *Mayon-MMU interface*, section Page tables.

At the leaf the walker queues the responses for its demand request and its
merged requests, the demand TLB fill, walk-cache fills for the pointers it
read from L2, and prefetch-buffer fills for the neighbours chosen.
``prefetch_enable`` is sampled at the leaf, and walk-cache fills are made only
when ``walk_cache_enable`` is 1 at the leaf. The level-2 pointer is filled
before the level-3 pointer. A fault (page fault or access fault) answers all
requests on the list and fills nothing, the walk cache included.

A walker reports quiet when all its fills have been granted and either the
walk faulted or 8 cycles have passed since its demand fill was written. With
the release rule of the walk table, a walker is freed about 9 cycles after the
``fill_written`` pulse of its demand fill. Misses that arrive before the
release merge and are answered at once from the held result. The eight cycles
cover a lookup that read the bank before the fill was written. A miss that
waited longer in the queue can start a second walk for a page already present.
The fill read then finds the page and overwrites that same way.

L2 port
-------

``l2_port`` registers ``l2_credit`` and the ``l2_rsp_*`` inputs first and
masks them with ``l2_link_up``. A credit pulse is counted in the next cycle
and can be spent two cycles after the pulse. The count saturates at 16. The
port sends at most one request per cycle, to a walker chosen round-robin,
while the count is nonzero.

``l2_link_up`` is ``link_enable`` registered. ``core_control`` sets
``link_enable`` when the core reset has been released and no sweep runs, so
the link is down during the core reset and during each sweep (init and
flush). While ``l2_link_up`` is low the credit count is held at 0 and the
inputs are ignored. This holds for a flush sweep just as for a reset, so no
credit granted before a flush survives it. The L2 side drops its reads and
credits when the link falls.

Beats are captured into the line buffer of the walker named by
``l2_rsp_id``. The buffer keeps only the flags and the PPN of each PTE (48 of
64 bits), because the page-table format ignores the other bits. A walker
therefore holds 2 x 192 flops of line, clock-gated per beat half.

Walk cache
==========

The walk cache has 256 entries, 64 sets of four ways, in two 64x256 macros
(``u_wc_0`` holds ways 0 and 1, ``u_wc_1`` ways 2 and 3, the lower way in
bits 127:0). It holds pointers to level-2 and level-3 tables, tagged by ASID,
level and VPN prefix.

======================  =========  ===============  ================
entry kind              level bit  set              prefix compared
======================  =========  ===============  ================
level-3 table pointer   1          ``vpn[14:9]``    ``vpn[35:9]``
level-2 table pointer   0          ``vpn[23:18]``   ``vpn[35:18]``
======================  =========  ===============  ================

=======  ===========  =====================================================
bits     field        meaning
=======  ===========  =====================================================
127      valid
126      level        1: points to a level-3 table, 0: to a level-2 table
125:99   tag          ``vpn[35:9]``, with bits 107:99 written 0 for a level-2
                      pointer
98:83    asid
82:43    ppn          PPN of the table pointed to
42       tag parity   even, over bits 127:83
41       data parity  even, over the PPN (bits 82:43)
40:0     zero
=======  ===========  =====================================================

A way of the set hits when it is valid, both parity bits check, and level,
tag and ASID match. The macros have one access per cycle, given in this
order:

1. the sweep,
2. the write of a fill whose row has been read,
3. a read for the walker picked round-robin among those probing or filling.

A probe answers 3 cycles after its grant, on a result bus that every walker
watches. A fill reads the set and writes the merged row back with the victim
order of the TLB: the same entry, then the lowest invalid or parity-failed
way, then a round-robin pointer shared by all sets, which advances only when
it is used. The pointer is 0 after a core reset and is kept by a flush. No
fill is granted while an earlier fill is between its read and its write, so a
pointer is never held twice. The entries stay in place when
``walk_cache_enable`` is cleared.

Harvest and predictor
=====================

The demand PTE is index ``i = vpn[2:0]`` of the leaf line. A neighbour
``j != i`` maps to ``{vpn[35:3], j}`` at distance ``d = j - i``. A neighbour
is harvested only if a demand walk to its PTE would return a translation
without a fault, and in addition:

- ``prefetch_enable`` is 1,
- the demand leaf was at level 3 and did not fault,
- predictor counter ``d`` is at least 4, or this leaf is a forced harvest.

Invalid PTEs, reserved encodings and pointers are therefore not harvested,
and no prefetch-buffer entry can answer a lookup that a walk would fault.

A neighbour fill goes to the prefetch buffer of bank ``j[1:0]`` at index
``{vpn[8:3], j[2]}``. The demand fill goes to the TLB.

A 4-bit leaf count runs from 0 to 14. It advances on each level-3 demand
leaf that translates without a fault while ``prefetch_enable`` is 1, and the
core reset and ``predictor_reset`` clear it. A leaf that finds it at 0 is a
forced harvest and takes all neighbours that pass the fault rule, whatever
the counters say. One leaf in 15 is forced, so a distance whose counter has
dropped below 4 can train again. A sweep walks the eight pages of a line, and
with a period of 16 the forced leaf of a downward sweep fell on the same page
of every line, whose neighbours were already present (see *Mayon-MMU design
review*, section Findings on the RTL).

The predictor keeps 14 four-bit counters for distances -7 to -1 and +1 to +7.
The core reset and ``predictor_reset`` set them all to 4. The prefetch-buffer
hits of a cycle (at most one per bank) are added to the counters of their
distances. When any sum reaches 15 or more, every sum is halved (shifted right
by one) in the same update. Two hits of one distance on a counter at 14 thus
give 8. Harvest decisions use the counter values at the start of the cycle.

Recovery after a change of direction is partial. Halving every counter when
one saturates keeps the others below 4, so those distances are harvested only
on forced leaves. In ``test=predictor`` (bench, commit
c42f22b) the downward sweep after an upward one gets 34 of the 56 possible
prefetch hits in its last 8 lines, about 4 of the 7 neighbours of a line,
against 0 with a period of 16. ``predictor_reset`` restores every distance at
once.

Fill network
============

Each bank has a fill arbiter that picks, round-robin over the walkers, one
pending TLB or prefetch-buffer fill for that bank and drives a registered
fill bus of about 100 bits (``fill_t``, 109 bits) to the bank. The bank takes
it when its fill buffer is free and reports each write back to the walker.
A fill that enters a bank buffer is always written. A fill to a page already
valid in a way of its set overwrites that way.

The fill arbiters also receive the registered "line held, fills pending" bit
of each walker. The base design counts the cycles with three or more set
(fill-backlog counter), and stepping B reads them.

Control and counters
====================

The AXI4-Lite slave and the control registers (CTRL and the staged ROOT_LO)
run on ``clk_axi``. The root register, ``root_valid``, the sequencer and the
counters run on ``clk``. The register map is in *Mayon-MMU interface*,
section Registers.

Commands from the control domain to the core domain (flush, predictor reset,
ROOT commit, counter clear with a 4-bit index) are toggles. The data they
carry stays in ``clk_axi`` flops while the toggle travels, and
``core_control`` acts once on each toggle change. Both resets clear the
toggles. The core reset also clears the copies held by the receivers, and
during a control reset the copies follow the toggles down while the receivers
ignore every change. So a command in flight when either reset starts is
dropped, and neither reset creates a command.

The slave raises ``awready`` and ``wready`` together one ``clk_axi`` cycle
after it sees both AW and W valid, and ``arready`` one cycle after AR valid.
B and R come from registers. Address bits 1:0 are ignored.

Root and acceptance
-------------------

The ROOT_HI write commits both halves into the root register and sets
``root_valid``. The core reset clears both. The control reset touches
neither. Lookups are accepted only while

``accept_enable = enable & root_valid & init_done & !flush_busy``

and the core is out of reset. So after a core reset no lookup is accepted
until ROOT has been written again, even though ``enable`` survives that reset.

Init and flush
--------------

When the core reset ends, the sequencer sweeps rows 0 to 127 in 128 cycles.
Row ``r`` is written with all-zero words (invalid, with good parity) in all
TLB and walk-cache macros (``r < 64``) and in all prefetch-buffer macros. The
banks and the walk cache register the sweep, so row ``r`` is written one cycle
after ``sweep_row`` is ``r``. Then ``init_done`` is set.

A flush sets ``flush_busy`` and stops acceptance. Ready at the ports and the
idle flags are registered, so a lookup can still enter a few cycles after
acceptance stops. The drain therefore waits at least 8 cycles before it
trusts ``lookup_idle`` and ``miss_idle`` (nothing in the port queues, S1 to
S5, the bank fill buffers, the miss queue or the walkers). It then sweeps the
same 128 rows and clears ``flush_busy``. ``link_enable`` is 0 during both
sweeps.

A flush written while an earlier flush still waits for idle is absorbed by
it. A flush written during a sweep (init or flush) is not served by that
sweep, because the sweep began before the write, so it gets a full drain and
sweep of its own. ``flush_busy`` stays set until that second sweep ends.

A context switch clears ``enable``, waits for STATUS.idle, writes ROOT and
sets ``enable``. Entries are tagged by ASID, so only a reused ASID needs a
flush.

Counters
--------

``event_counters`` adds the registered per-cycle increments of the units into
twelve 32-bit counters. The list and the event definitions are in
*Mayon-MMU interface*, section Event counters.

Clocks and resets
=================

Divider
-------

``clk_axi`` is ``clk`` through a wrapped ICG cell (``clock_gate``). Its enable
is ``phase_q``, the timed input ``clk_axi_phase`` flopped once on ``clk``. When
``clk_axi_phase`` is sampled high at a rising edge of ``clk``, ``clk_axi``
rises at the next one. The clock controller of the chip drives the phase so
that ``clk_axi`` rises on every second edge of ``clk``, in step with the
AXI4-Lite master. The phase flop has no reset, so the divider runs through both
resets.

In test ``test_mode`` drives the gate test enable, so all flops see ``clk``.

Synchronisers
-------------

``rst_n`` passes a two-flop synchroniser on ``clk`` and ``axi_aresetn`` one on
``clk_axi``, both at the west end beside the pins. The control reset is
synchronised on ``clk_axi`` because its port is budgeted at 950 ps against
``clk_axi``, the clock of the master that drives it. In synthesis of the RTL
at commit ef08da7 a synchroniser on ``clk`` left 2 ps on that input (see
*Mayon-MMU design review*, section Findings on the RTL).

The synchronised core reset is registered once more beside each unit that
uses it:

- each TLB bank, and the north side of the lookup unit (port queues, bank
  arbiter, request shift registers, response select),
- each walker,
- the walk table region (miss queue, walk table, predictor),
- the walk cache, L2 port and fill arbiters,
- the core control and the counters.

In the same synthesis run one net from the synchroniser to every flop of the
block left -207 ps, and the local copies take that net apart. Every unit sees
the same reset pulse one cycle later. The core control is delayed with the
banks, so the first sweep row still reaches every bank after its own reset has
ended. The command toggles of the AXI slave are cleared by the synchronised
core reset directly, at ``clk_axi`` edges.

The synchroniser stages, the local reset registers and the phase flop have no
reset of their own. The first synchroniser stages are not scanned. All other
flops have a synchronous reset, and the clock gates are forced open while
their reset is active so that gated flops see it. A gate latch passes the
forced enable in the low phase of the clock, so gated flops are reset at the
same edge as the others.

In test mode the synchronisers are bypassed and the ports drive the internal
resets directly. The local registers stay in the path.

Reset of one domain
-------------------

The core reset clears the lookup pipeline, miss queue, walk table, walkers,
walk-cache control, fill network, counters, predictor, root register and
``root_valid``, and drops ``l2_link_up``. It leaves the control registers and
the divider alone. After it the init sweep runs.

The control reset clears the AXI slave and the control registers, including
``enable`` and the staged ROOT_LO. It leaves the root register, ``root_valid``
and every walk alone. Lookups already accepted are answered. Clearing
``enable`` stops new ones.

A port is not ready while the logic behind it is in reset. The behaviour at
each port is given in *Mayon-MMU interface*, section Reset behaviour.

Minimum reset lengths
---------------------

For the core reset, a pulse of L cycles on ``rst_n`` gives a synchronised
reset of at least L-1 cycles, because the first stage can miss the first low
sample. The local registers delay it by one cycle without shortening it. The
unit flops are reset at the fourth ``clk`` edge after ``rst_n`` falls, or the
fifth when the first sample is missed, so the outputs take their reset values
within 5 ``clk`` cycles. Release reaches the units three or four cycles after
``rst_n`` rises, and the init sweep starts then.

The synchronised core reset must contain:

=========================================================  ==========
what must clear                                            clk cycles
=========================================================  ==========
reset edge for all core flops, gated or not                1
a ``clk_axi`` edge, which clears the command toggles       2
=========================================================  ==========

Two cycles always contain one ``clk_axi`` edge, so the second row covers the
first. With the cycle the synchroniser can lose, ``rst_n`` needs 3 cycles.
The handshakes behind it clear in those cycles. The lookup pipeline and the
miss side are flops, the L2 side sees ``l2_link_up`` low for the whole sweep
(at least 128 cycles), and the command receivers are cleared. We specify
**rst_n low for at least 8 clk cycles**, the length of the control reset, so
one reset controller can release both after the same count. The other 5
cycles are margin.

The control reset is sampled only at ``clk_axi`` edges, one in two ``clk``
edges. The divider keeps running through the reset, so those edges are always
there. A pulse of L ``clk`` cycles on ``axi_aresetn`` covers at least
floor(L/2) ``clk_axi`` edges. The first stage can miss the first of them, so
the synchronised control reset is low for at least floor(L/2) - 1 ``clk_axi``
edges. The control flops are reset at the third ``clk_axi`` edge after
``axi_aresetn`` falls, or the fourth when the first sample is missed, which is
about 6 ``clk`` cycles at most. The control domain has no clock gates of its
own. The synchronised control reset must contain:

=========================================================  =============
what must clear                                            clk_axi edges
=========================================================  =============
reset edge for all control flops, the toggles included     1
cleared toggles copied, AXI4-Lite outputs seen low         1
=========================================================  =============

The first edge sets the AXI4-Lite outputs low, clears ``enable`` and the
toggles, and abandons a transfer in progress. The receivers copy the cleared
toggles one ``clk`` cycle later while they still ignore changes, and the
reset must still be low then, or the change of a toggle would be taken as a
command. The master samples on
``clk_axi``, so the second edge is also the one at which it sees the outputs
low before the release.

Two edges need floor(L/2) - 1 >= 2, so L >= 6 ``clk`` cycles. The AXI4-Lite
master counts its reset in whole ``clk_axi`` cycles, and we specify
**axi_aresetn low for at least 8 clk cycles (4 clk_axi cycles)**. The
synchronised control reset is then low for at least 3 ``clk_axi`` edges, one
more than needed.

Floorplan
=========

Outline
-------

The outline is a 5:1 rectangle between the load-store unit (north) and the
L2 controller (south). Utilization is placed standard-cell area plus macro
area over core area, and the target is 62%.

==========================  =====  ================  ============
macro                       count  size (um)         area (um2)
==========================  =====  ================  ============
``fakeram7_64x256``         18     33.25 x 46.8      28,009.8
``fakeregfile_128x64``      8      8.36 x 33.6       2,247.2
total                       26                       30,257.0
==========================  =====  ================  ============

The 64x256 count is 16 TLB macros and 2 walk-cache macros. At about
10,000 um2 of standard cells (82,000 cells, estimate) the core area is
(30,257 + 10,000) / 0.62 = 64,900 um2, and a 5:1 aspect gives about 570 x
114 um. A 600 x 120 um outline would give 56%. The outline is fixed at RTL freeze
from the area of the scan netlist.

West to east
------------

============  ====================================================================
region        contents
============  ====================================================================
west end      AXI slave, control registers, counters, divider, reset synchronisers
bank 0        four 64x256 macros, two 128x64 macros, bank logic
bank 1        as bank 0
centre        walk-cache macros, walk table and miss queue at mid-height, walker
              bodies, L2 request arbiter, response capture and fill arbiters toward
              the south edge
bank 2        as bank 0
bank 3        as bank 0
============  ====================================================================

A TLB bank is a 2-by-2 block of 64x256 macros, placed R0 and MY so that their
pins face a central channel that holds the bank logic and the two
prefetch-buffer macros. The two macros of a column are stacked with a gap of a
few microns for taps. Halos are about 2 um. A stack is 2 x 46.8 = 93.6 um of
the 114 um height, which leaves strips of about 10 um above and below.

Pins
----

- North: the lookup pins, centred, port 0 west of port 1. The port queues,
  bank arbiter, request shift registers and response selects sit below them.
- South: the L2 pins, centred.
- West: AXI4-Lite, ``clk``, ``clk_axi_phase``, both resets, ``scan_en``,
  ``test_mode`` and the scan chains. ``clk`` enters at mid-height.
- East: no pins.

Routing
-------

Signals route on M1 to M7. The macros block M1 to M4, and over the stacks M6
is the only horizontal layer (M5 and M7 are vertical). The east-west buses
therefore run on M6 over the stacks and on M2, M4 and M6 in the strips.

At the cut beside the centre the buses for two banks (request, result and
fill buses plus control) are about 480 bits. M6 has a 64 nm pitch, which gives
93.6 / 0.064 = 1,462 tracks over a stack. About 950 of them are usable after
the M5-to-M7 via stacks of the grid, so the buses take about half. Returning
only hit, miss and the entry from the banks is what brought the cut down from
about 630 bits. M6 power straps stay off the stacks. The floorplan is
global-routed with these buses before RTL freeze.

Power grid and IR
=================

The grid has:

- M1 and M2 rails on the standard-cell rows,
- M5 straps over the whole core, which meet the M4 supply pins of the macros,
- M6 straps outside the macro stacks only, with M5 joined to M7 by via stacks
  over the stacks,
- M7 straps that carry the supply pins of the block.

The register files are 8.36 um wide and can fall between two M7 straps of one
net, and each draws about 11 mA on a rail in the sign-off power run. Over them
the grid is heavier:

- the M7 straps of both nets run at half pitch (5.38 um) and 1.36 um wide, for
  the core's full height, so the chip's M8 straps feed them too,
- each M5 strap over a macro is tied to the nearest M7 straps of its net by M6
  bars, twice per 10.75 um.

The IR analysis feeds the grid only where the M8 straps of the chip cross M7,
not along each strap. The limit is 3% per rail, which the sign-off analysis
takes of the nominal 0.7 V (21 mV). The design is flat, so all of it belongs
to this level.

=========================  =====  ==============  ==========
macro                      count  mW each         mW
=========================  =====  ==============  ==========
``fakeram7_64x256``        18     3.5 (estimate)  63
``fakeregfile_128x64``     8      2.0 (estimate)  16
total                                             79
=========================  =====  ==============  ==========

The macro figures are estimates at full activity. The sign-off power run
takes the macros' own views instead, which give about 6.5 mW for a
``fakeram7_64x256`` and 7.8 mW for a ``fakeregfile_128x64``. The
standard-cell power comes from the activity of the sustained workload run.

Clock distribution
==================

``clk`` enters at mid-height on the west edge and runs on a trunk along the
long axis with taps per region. SRAM clock pins hang on the register tree with
the flops that drive them. The divider gate sits at the west end, and
``clk_axi`` feeds only the control block beside it.

The insertion delay target is 380 ps on ``clk`` and 450 ps through the
divider gate. The far banks are about 530 um from the clock pin, and the trunk
is the closure risk. The estimate to the far banks is 350 to 370 ps.
Registers at the ports sit near the mean arrival.

Timing budget
=============

A stage gets about 750 ps of logic and wire at SS.

========================================================  ==========
item                                                      ps
========================================================  ==========
period                                                    952
setup uncertainty                                         -29
scan flop clock to QN, its inverter and setup, at SS      -115
5% OCV on the remaining 808 ps of data path               -38
5% OCV on the clock branches below the common trunk       -19
stage budget                                              about 750
========================================================  ==========

The SRAM views are typical-only, so their delays get a 10% derate and any
figure that rests on them is an estimate. The 218 ps read becomes 240 ps,
which leaves about 510 ps in S3 for the compares, parity, way select and the
wire to the result register. Placed timing must be within 5% of the period
(48 ps) before routing starts. SLVT stays at or below 28% of cells. Hold is
checked at SS and FF with 8 ps uncertainty.

Port budgets
------------

The external delays count from the mean clock arrival, which the port
registers sit near. Only the OCV share of the insertion delay (5%) comes out
of the budget, not the whole insertion. The internal shares below are
estimates from the figures above, with 90 ps clock to output and 25 ps setup.

======================  ===========  ==============  ============  =============
ports                   clock        external delay  input share   output share
======================  ===========  ==============  ============  =============
``lsu0_*``, ``lsu1_*``  ``clk``      380 ps          about 500 ps  about 435 ps
``l2_*``                ``clk``      430 ps          about 450 ps  about 385 ps
``axi_*``               ``clk_axi``  950 ps          about 875 ps  about 810 ps
other ports, func       ``clk``      40% of period
every port, shift       ``clk``      30% of 10 ns
======================  ===========  ==============  ============  =============

Modes and scan
==============

``func`` has ``test_mode`` and ``scan_en`` low. ``shift`` has both high and
``clk`` at 10 ns. In test mode ``clk_axi`` equals ``clk`` and the resets come
straight from the ports.

Full scan uses 16 balanced chains, ``scan_in[i]`` to ``scan_out[i]``, stitched
by the flow. ``scan_out`` is tied to 0 in the RTL. The first stages of the
reset synchronisers are not scanned. The clock gates inside the units
(line buffers per beat half, walker state, counters and pipeline registers)
take ``scan_en`` as test enable.

Stepping B
==========

When ``fill_threshold`` or more walkers (CTRL[5:4], default 3) hold lines with
fills pending, each bank gives its slot to fills ahead of lookups and the
arbiter holds off lookups to that bank. A threshold of 0 gives fills priority
at all times.

The change is a comparator on the registered pending bits, the per-bank
priority muxes and two new flops on an existing ``clk_axi`` leaf and scan
chain. Spare gates lie near the arbiter and the control registers. The ECO is
a script on the routed database, with its RTL as a patch in eco/. It is proved
equal to the patched RTL and held to at most 300 added and 1,500 moved cells,
with macros, pins and clock tree frozen.

Protocol model findings
=======================

Two Murphi models cover miss handling. The message model has two ports, two
walkers, one bank with a two-way set, two pages, a merge list of one and one
credit, and treats any message that a state does not expect as an error. The
pipeline model steps S1 to S5, the miss queue, the walk table and the fill
slots cycle by cycle with the stalls and bypasses stated above. Both check
that a walker has one owner, that each answer equals the page table, that no
page is held twice in a TLB set, and that the design cannot deadlock, fill
starvation and response-slot starvation included.

Neither model finds an error in the rules of this specification, and each
finds every mutant of its rules that ``make model-mutants`` builds, the
withheld grant and the urgent fill slot among them (*Protocol models of miss
handling*, Results). The pipeline model gives a staged walk response one
more taken slot than the four cycles above, because it lets a response take
the slot of the cycle in which it is staged. It also counts the urgent wait
of a TLB fill once over its read and write, where the design restarts the
count for the write.
