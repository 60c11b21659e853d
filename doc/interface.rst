===================
Mayon-MMU interface
===================

This is what the load-store unit, the L2 controller, the system AXI4-Lite
master and the chip clock and reset controller see of Mayon-MMU. A testbench
built from this document alone must be able to check each response, register
read and L2 request. The internals are in *Mayon-MMU specification*.

All ports are on ``clk`` (952 ps) except the AXI4-Lite ports, which are on
``clk_axi``, the divided clock (1,904 ps) whose rising edges fall on alternate
rising edges of ``clk``. Numbers are unsigned and little endian unless
stated.

Ports
=====

Clock, reset and test (west edge)
---------------------------------

=================  =====  ===  =====  =========  =============================================================
name               width  dir  edge   clock      meaning
=================  =====  ===  =====  =========  =============================================================
``clk``            1      in   west   (clock)    core clock
``clk_axi_phase``  1      in   west   ``clk``    divider phase. When it is sampled high at a ``clk`` edge, ``clk_axi`` rises at the next edge. It must be high in alternate cycles.
``rst_n``          1      in   west   async      core reset, active low, synchronised inside
``axi_aresetn``    1      in   west   async      control reset, active low, synchronised inside
``scan_en``        1      in   west   ``clk``    scan shift enable, 0 in ``func``
``test_mode``      1      in   west   static     1 in test: ``clk_axi`` follows ``clk``, resets bypass the synchronisers
``scan_in``        16     in   west   ``clk``    scan chain inputs, one per chain
``scan_out``       16     out  west   ``clk``    scan chain outputs, one per chain
=================  =====  ===  =====  =========  =============================================================

Lookup ports (north edge)
-------------------------

There are two identical ports, N = 0 and 1, port 0 west of port 1.

=====================  =====  ===  =====  =======  ===========================================================
name                   width  dir  edge   clock    meaning
=====================  =====  ===  =====  =======  ===========================================================
``lsuN_req_valid``     1      in   north  ``clk``  lookup request
``lsuN_req_vpn``       36     in   north  ``clk``  virtual page number
``lsuN_req_asid``      16     in   north  ``clk``  address-space identifier
``lsuN_req_tag``       8      in   north  ``clk``  request tag, returned with the response
``lsuN_req_ready``     1      out  north  ``clk``  registered, a lookup is accepted in a cycle with valid and ready high
``lsuN_rsp_valid``     1      out  north  ``clk``  one response this cycle, with no ready
``lsuN_rsp_tag``       8      out  north  ``clk``  tag of the lookup answered
``lsuN_rsp_ppn``       40     out  north  ``clk``  physical page number, 0 on a fault
``lsuN_rsp_perm``      7      out  north  ``clk``  [6] R, [5] W, [4] X, [3] U, [2] G, [1] A, [0] D, and 0 on a fault
``lsuN_rsp_fault``     2      out  north  ``clk``  0 none, 1 page fault, 2 access fault (3 is not used)
=====================  =====  ===  =====  =======  ===========================================================

L2 walk reads (south edge)
--------------------------

==================  =====  ===  =====  =======  ==============================================================
name                width  dir  edge   clock    meaning
==================  =====  ===  =====  =======  ==============================================================
``l2_link_up``      1      out  south  ``clk``  registered link state, credits and beats are counted only while it is 1
``l2_req_valid``    1      out  south  ``clk``  one-cycle read request of one 64-byte line, spends one credit
``l2_req_addr``     46     out  south  ``clk``  line address, byte address bits 51:6
``l2_req_id``       4      out  south  ``clk``  walker number, 0 to ``NUM_WALKERS`` - 1
``l2_credit``       1      in   south  ``clk``  one credit per cycle in which it is 1
``l2_rsp_valid``    1      in   south  ``clk``  one response beat this cycle
``l2_rsp_id``       4      in   south  ``clk``  walker number of the beat
``l2_rsp_beat``     1      in   south  ``clk``  0: PTE 0 to 3 of the line, 1: PTE 4 to 7
``l2_rsp_data``     256    in   south  ``clk``  four PTEs, the lowest in bits 63:0
``l2_rsp_error``    1      in   south  ``clk``  the line could not be read
==================  =====  ===  =====  =======  ==============================================================

AXI4-Lite control (west edge)
-----------------------------

The slave has a 12-bit address and 32-bit data and no PROT signals. Each
port below is on ``clk_axi``.

=================  =====  ===  =====================================================
name               width  dir  meaning
=================  =====  ===  =====================================================
``axi_awvalid``    1      in   write address valid
``axi_awaddr``     12     in   write byte address, bits 1:0 ignored
``axi_awready``    1      out  write address accepted
``axi_wvalid``     1      in   write data valid
``axi_wdata``      32     in   write data
``axi_wstrb``      4      in   ignored, each write is a full-word write
``axi_wready``     1      out  write data accepted
``axi_bvalid``     1      out  write response valid
``axi_bresp``      2      out  always 0 (OKAY)
``axi_bready``     1      in   write response taken
``axi_arvalid``    1      in   read address valid
``axi_araddr``     12     in   read byte address, bits 1:0 ignored
``axi_arready``    1      out  read address accepted
``axi_rvalid``     1      out  read data valid
``axi_rdata``      32     out  read data
``axi_rresp``      2      out  always 0 (OKAY)
``axi_rready``     1      in   read data taken
=================  =====  ===  =====================================================

The slave takes one write and one read at a time. AW and W may arrive in
either order. ``axi_awready`` and ``axi_wready`` rise together one
``clk_axi`` cycle after both valids are seen high, and B follows in a later
cycle. ``axi_arready`` rises one ``clk_axi`` cycle after ``axi_arvalid``, and
R follows in the next cycle or later. The next write (or read) is accepted
only after the B (or R) handshake of the previous one. A write (or read)
offered while B (or R) is pending is seen at the first ``clk_axi`` edge after
that handshake. Unmapped addresses read 0, ignore writes and answer OKAY.

Lookups
=======

The load-store unit may raise and drop ``lsuN_req_valid`` freely. A lookup is
accepted in a cycle in which valid and ready are both high. The tag of an
accepted lookup must not be reused on that port until its response has been
seen.

An accepted lookup gets exactly one response on its port, unless a core
reset intervenes. The response equals what a walk of the page table current
at acceptance would return (see `Page tables`_), or what an earlier walk
returned for the same page and ASID if the table has since changed without a
flush. A walk reads each table line when it reaches that level, so a lookup
whose walk reads a line after a table change may return the new value.
Responses on one port may come in any order and are matched by tag.

A lookup hits in the TLB when a valid entry with good parity has its VPN and
its ASID, or the global bit G set. It hits in the prefetch buffer on the same
rule. A TLB hit wins over a prefetch-buffer hit of the same page. An entry with
a parity failure does not hit. A lookup that hits neither goes to the walkers.

A hit that meets no contention answers 5 cycles after acceptance
(``rsp_valid`` in cycle t+5 for acceptance in cycle t). No contention means
the port queue was empty, the other port did not win the bank in S1, no fill
took the bank slot, and no walk response had been waiting for the port. With
hits on both ports to different banks, two lookups are accepted per cycle.
Misses have no latency bound.

A fault response has ``rsp_ppn`` 0 and ``rsp_perm`` 0. The MMU does not check
the permission, A or D bits against the access. It returns them.

Page tables
===========

The tables have four levels, 0 (root) to 3 (leaf), 512 PTEs of 64 bits per
4 KB table. The table root is the ``root_ppn`` committed through ROOT_LO and
ROOT_HI.

===========  ===============  ==============================
level        index            pointer points to
===========  ===============  ==============================
0 (root)     ``vpn[35:27]``   level-1 table
1            ``vpn[26:18]``   level-2 table
2            ``vpn[17:9]``    level-3 table
3 (leaf)     ``vpn[8:0]``     (no pointers at level 3)
===========  ===============  ==============================

PTE format
----------

=======  ======  ==========================
bits     field   meaning
=======  ======  ==========================
0        V       valid
1        R       read
2        W       write
3        X       execute
4        U       user
5        G       global
6        A       accessed
7        D       dirty
9:8              ignored
49:10    PPN     40-bit physical page number
63:50            ignored
=======  ======  ==========================

The PTE read at a level is decoded in this order, after a check of the L2
error flag:

==============================================================  ===================================
PTE at level k                                                  outcome
==============================================================  ===================================
L2 error on either beat of any line of the walk                 access fault (2)
V = 0                                                           page fault (1)
V = 1, W = 1, R = 0 (reserved)                                  page fault (1)
V = 1, R = W = X = 0, k < 3                                     pointer, read level k+1 at PPN
V = 1, R = W = X = 0, k = 3                                     page fault (1)
leaf (R = 1 or X = 1), k < 3, PPN bits below 9(3-k) not 0       page fault (1), misaligned superpage
leaf, k < 3                                                     superpage translation
leaf, k = 3                                                     4 KB translation
==============================================================  ===================================

A translation returns ``rsp_perm`` = {R, W, X, U, G, A, D} of the leaf, and
``rsp_ppn`` = PPN for a level-3 leaf. A superpage leaf at level k returns
``{pte.ppn[39:9(3-k)], vpn[9(3-k)-1:0]}``. The G bits of pointers are ignored.
A fault fills nothing.

Read address
------------

A PTE at index ``x`` of the table at ``table_ppn`` has byte address
``{table_ppn, x, 3'b000}`` (52 bits). The request carries
``l2_req_addr = {table_ppn, x[8:3]}``, and the PTE wanted is word ``x[2:0]``
of the line. Beat 0 carries PTEs 0 to 3 (PTE 0 in ``l2_rsp_data[63:0]``) and
beat 1 PTEs 4 to 7.

Prefetch
--------

With ``prefetch_enable`` set, a level-3 leaf line can fill the prefetch buffer
with the other seven PTEs of the line. A neighbour is filled only if a demand
walk to it would return a translation without a fault. Which neighbours are
taken depends on the predictor (see *Mayon-MMU specification*, section Harvest
and predictor). A lookup answered from the prefetch buffer returns the value
that a walk would have returned. A testbench can therefore check each
response against the page table whatever the predictor did, and check the
prefetch-hit counter against a model of the predictor. A prefetch-buffer entry
holds the PTE as its line was read at the harvest, so after a table change
without a flush it can return the old value.

L2 protocol
===========

Credits
-------

The MMU keeps a credit count, 0 after reset. In each cycle with
``l2_link_up`` = 1, ``l2_credit`` = 1 adds one credit. The MMU registers the
pin first, so a credit given in cycle k can be spent from cycle k+2, and the
earliest request it pays for is on the pins in cycle k+3. A request
(``l2_req_valid`` = 1 for one cycle) spends one credit, and at most one
request is sent per cycle. The count saturates at 16, so the L2 side must
never hold more than 16 credits granted and unspent. While ``l2_link_up`` is
0 the count is held at 0 and ``l2_credit`` is ignored.

The L2 side drops its outstanding reads and its credit count when
``l2_link_up`` falls, and grants credits only while it is 1. A credit given in
the first cycle with ``l2_link_up`` = 1 is counted.

Responses
---------

Each request is answered by two beats, beat 0 and then beat 1, each a cycle
with ``l2_rsp_valid`` = 1, the ``l2_rsp_id`` of the request, ``l2_rsp_beat``
and ``l2_rsp_data``. The beats of different lines may interleave, and a line
may be answered in any order relative to other lines. Each walker has at most
one read outstanding. If ``l2_rsp_error`` is 1 on either beat, the walk ends
with an access fault once both beats have arrived. While ``l2_link_up`` is 0
the ``l2_rsp_*`` inputs are ignored.

``l2_link_up`` is 0 during the core reset and during each sweep (the init
sweep after a core reset and the sweep of each flush). It is not affected by
the control reset.

Registers
=========

Offsets are byte offsets and registers are 32 bits. Bits not listed read 0
and ignore writes. The reset column gives the value and the reset that sets
it.

======  =========  ===================  =====  ======  =========  ==========================================================
offset  register   field                bits   access  reset      meaning
======  =========  ===================  =====  ======  =========  ==========================================================
0x00    CTRL       enable               0      RW      0 control  lookups may be accepted
0x00    CTRL       prefetch_enable      1      RW      1 control  harvest neighbours into the prefetch buffer
0x00    CTRL       walk_cache_enable    2      RW      1 control  probe and fill the walk cache
0x00    CTRL       flush                3      W1      0          writing 1 starts a flush, reads 0
0x00    CTRL       fill_threshold       5:4    RO      0          reserved for stepping B, reads 0, writes ignored
0x00    CTRL       predictor_reset      6      W1      0          writing 1 sets all predictor counters to 4 and restarts the forced-harvest count, reads 0
0x04    STATUS     init_done            0      RO      0 core     init sweep finished since the last core reset
0x04    STATUS     flush_busy           1      RO      0 core     a flush is waiting or sweeping
0x04    STATUS     idle                 2      RO      1 core     no lookup, miss, walk or fill in flight
0x04    STATUS     root_valid           3      RO      0 core     a root has been committed since the last core reset
0x04    STATUS     busy_walkers         12:8   RO      0 core     number of busy walkers, 0 to ``NUM_WALKERS``
0x08    ROOT_LO    root_ppn[31:0]       31:0   RW      0 core     write stages the low half, read returns the committed half
0x0C    ROOT_HI    root_ppn[39:32]      7:0    RW      0 core     write commits, read returns the committed half
0x40    counters   count                31:0   RC      0 core     twelve event counters at 0x40 + 4i, see `Event counters`_
======  =========  ===================  =====  ======  =========  ==========================================================

Access W1 means a write of 1 acts once and the field reads 0. RC means a
write of any value clears that counter alone.

CTRL
----

A CTRL write sets enable, prefetch_enable and walk_cache_enable to the
written bits, and issues a flush or a predictor reset for each of bits 3 and
6 that is 1. A flush written while an earlier flush still waits for the block
to drain is absorbed by it. A flush written during a sweep (the init sweep or
the sweep of a flush) gets a full flush of its own, and ``flush_busy`` stays
set until that flush ends.

Changes of ``prefetch_enable`` and ``walk_cache_enable`` apply to harvest
decisions and probes made after the change, and may or may not apply to a
walk already in flight. Clearing ``walk_cache_enable`` keeps the walk-cache
contents.

ROOT
----

A ROOT_LO write stages ``root_ppn[31:0]`` in the control domain and has no
other effect. A ROOT_HI write commits ``{wdata[7:0], staged ROOT_LO}`` to the
root register and sets ``root_valid``. Both halves change together, so no walk
sees a mixed root. The commit is in place before the B response of the
ROOT_HI write, and a read accepted after that response returns the new value.

Reads of ROOT_LO and ROOT_HI return the committed root, so a ROOT_LO write
alone does not change what they read.

Lookups are accepted only while enable, root_valid and init_done are set and
flush_busy is clear. After a core reset no lookup is accepted until ROOT_HI
has been written again.

The context-switch sequence is: clear enable, wait for STATUS.idle, write
ROOT_LO and ROOT_HI, set enable. Entries carry the ASID, so only a reused ASID
needs a flush.

Event counters
--------------

Each counter is 32 bits and wraps at 2^32. The core reset and a write to the
counter clear it. A counter lags its events by at most 4 ``clk`` cycles, so a
testbench compares counters while STATUS.idle is set.

=====  ======  ======================  ================================================================
index  offset  counter                 counts
=====  ======  ======================  ================================================================
0      0x40    lookups                 accepted lookups
1      0x44    TLB hits                lookups answered from the TLB
2      0x48    prefetch hits           lookups answered from the prefetch buffer
3      0x4C    misses                  lookups sent to the walkers
4      0x50    merges                  misses merged into a busy walker, the second of a same-page pair included
5      0x54    walks                   walks started
6      0x58    walk-cache hits         walk-cache probes that hit
7      0x5C    L2 reads                requests sent on ``l2_req_valid``
8      0x60    TLB fills               entries written into the TLB
9      0x64    prefetch fills          entries written into the prefetch buffer
10     0x68    parity errors           lookups that saw a parity failure in any of the four TLB ways read or in either prefetch-buffer word, tag match not required (0 to 2 a cycle)
11     0x6C    fill-backlog cycles     cycles with at least 3 walkers holding lines with fills pending. A walker counts from its leaf until the fill arbiters have taken all of its fills, not until the fills are written.
=====  ======  ======================  ================================================================

Once the block is idle, lookups = TLB hits + prefetch hits + misses, and
misses = walks + merges.

Reset behaviour
===============

The resets are asynchronous at the ports. ``rst_n`` is synchronised on ``clk``
and ``axi_aresetn`` on ``clk_axi``. The minimum lengths are rst_n low for 8
``clk`` cycles and axi_aresetn low for 8 ``clk`` cycles (4 ``clk_axi``
cycles), derived in *Mayon-MMU specification*, section Minimum reset lengths.
The outputs behind a reset take their reset values within 5 ``clk`` cycles of
``rst_n`` falling (7 ``clk`` cycles of ``axi_aresetn`` falling for the
AXI4-Lite outputs) and hold them until the reset ends. In test mode the resets
act directly, without the synchronisers.

=================  ==================================================  ================================================
port group         core reset alone                                    control reset alone
=================  ==================================================  ================================================
lookup ports       ``req_ready`` 0, ``rsp_valid`` 0. Lookups in        ``enable`` clears with the AXI4-Lite outputs,
                   flight are dropped without a response. After the    and ``req_ready`` falls at most 2 ``clk``
                   reset ``req_ready`` stays 0 through the 128-cycle   cycles later. Lookups already accepted are
                   sweep and until ROOT_HI is written and enable is    answered and walks run to the end. Acceptance
                   set.                                                resumes when enable is set again.
L2 port            ``l2_link_up`` 0, ``l2_req_valid`` 0, inputs        no effect
                   ignored. The link rises after the init sweep with
                   a credit count of 0.
AXI4-Lite          no effect. Reads of STATUS, ROOT and the counters   all ready outputs 0, ``bvalid`` and ``rvalid`` 0.
                   return the reset values. Writes to CTRL are kept.   A transfer in progress is abandoned with no
                   Commands (flush, predictor reset, ROOT commit,      response. CTRL and the staged ROOT_LO take
                   counter clear) written during the reset are lost.   their reset values. No command is issued.
``clk_axi_phase``  the divider keeps running                           the divider keeps running
=================  ==================================================  ================================================

The core reset clears the TLB, prefetch buffer and walk cache through the init
sweep, the predictor, the counters, the root register and ``root_valid``. It
keeps CTRL. The control reset keeps the root register, ``root_valid`` and
the walks in flight.

A request offered in the first cycle after a reset ends is not lost. An
AXI4-Lite transfer is held by its valid until ready, and a lookup is held off
by ready.

Where requests meet
===================

Two lookups, one bank
    Two port heads that want one bank in one cycle, or that meet on the last
    free entry of the miss queue, are served one after the other. The port
    that lost the previous such conflict wins, and after reset port 0 wins
    first. Both lookups are answered.

A fill and a lookup in one set
    Lookups have priority for the bank slot. The read and the write of a TLB
    fill each become urgent after waiting 16 cycles, counted from the start of
    that step, and so does the write of a prefetch-buffer fill. An urgent fill
    takes the next slot. A lookup that reads the set before the fill write
    sees the old contents and may miss. It then merges with the walk if the
    walker is still busy, or starts a new walk. Either way its answer equals
    the page table.

Two misses to one page
    Misses to one VPN and ASID merge into one walk, in one cycle or in
    different cycles, while the walker is busy. The walker stays busy for at
    least 8 cycles after its TLB fill is written. A miss that comes later
    starts a second walk, whose fill overwrites the same way, so the TLB never
    holds a page twice in a set. Misses to one global page with different
    ASIDs are separate walks.

A walk response and a hit on one port
    The hit keeps the response slot it was given at its grant. The walk
    response waits and goes out in the next empty slot. Both are delivered, in
    different cycles.

Response order on a port
    Free. Responses are matched by tag. Merged requests of one walk may be
    answered in any order.

A flush in mid-traffic
    ``flush_busy`` is set and acceptance stops within 2 ``clk`` cycles of the
    write handshake. Lookups already accepted are answered, walks end and their
    fills are written before the sweep starts. After the sweep the first
    lookup to each page misses. ``l2_link_up`` is 0 during the sweep, and the credits granted
    before it are gone.

An enable change in mid-traffic
    Clearing enable stops acceptance within 2 ``clk`` cycles of the write
    handshake, so no lookup is accepted after its B response. Lookups already accepted are
    answered. Setting enable resumes acceptance when root_valid and init_done
    are set and no flush runs.

A ROOT write during walks
    Each walk uses the root committed when it started. Walks started before
    the ROOT_HI commit use the old root, later ones the new root. A ROOT_LO
    write alone changes no walk. Translations already in the TLB stay until a
    flush, so software follows the context-switch sequence.

An AXI4-Lite access during either reset
    During the control reset no transfer is accepted. During a core reset
    alone transfers complete normally, and the outcomes are those in the reset
    table above.

ROOT_HI commit during a core reset
    Lost. ``root_valid`` stays 0 after the reset, and ROOT_HI must be written
    again. A commit during the init sweep, after the reset has ended, is kept.
    STATUS.root_valid shows which happened.

A counter clear and an event in one cycle
    The clear wins, and an event that reaches the counter in the cycle of the
    clear is dropped. Events lag by up to 4 cycles, so the events of the last
    few cycles before a clear written in mid-traffic may or may not be
    counted.

A read and a write to one register
    A read accepted after the B response of a write returns the written value.
    A read accepted before that response may return the old or the new value.

Stepping B
==========

Stepping B adds one field to CTRL. Everything else in this document holds
unchanged.

======  =========  ===================  =====  ======  =========  ==========================================================
offset  register   field                bits   access  reset      meaning
======  =========  ===================  =====  ======  =========  ==========================================================
0x00    CTRL       fill_threshold       5:4    RW      3 control  walkers with fills pending at which fills take every bank ahead of lookups
======  =========  ===================  =====  ======  =========  ==========================================================

A CTRL write sets ``fill_threshold`` to bits 5:4 of the written data. While
at least ``fill_threshold`` walkers hold lines with fills pending, a bank that
has a fill waiting writes it in the next cycle, and no lookup is granted to
that bank in that cycle. Lookups to the other banks go on. Fill priority
covers the write slot. The row read of a TLB fill still waits for a cycle in
which no lookup reads its half, or for the urgent rule. A threshold of 0 means
fills always have priority. The count is that of the fill-backlog counter, and
the counter itself still counts cycles with at least 3 such walkers whatever
the threshold. A walker counts from its leaf until the fill arbiters have
taken all of its fills, not until the fills are written. The comparison is
registered to meet the clock, so fill priority follows the count one cycle
later.

The field changes only when each lookup is answered, never the answer, so
every response, fill and counter rule above holds at every threshold.
