==============================
Ojai-VMW specification
==============================

1 Design
========

Ojai-VMW is the thin-provisioning volume map walker of the storage-array
controller. It translates host requests into physical page entries through a
three-level tree in DRAM, allocates a page on its first write, and marks
all-zero pages without allocation. The controller places two copies, one per
host complex. The external behaviour is given in the interface document; this
document gives the units, pipeline, memories, floorplan, clocking and power
that implement it. Where it differs from the architecture plan, section 11
lists the difference.

1.1 Units
---------

The RTL has one module per file. The top level ``ojai_vmw`` instantiates the
units below.

================== =================================================================
Unit               Function
================== =================================================================
vmw_front          input register, decode, configuration, volume table, range check,
                   page sequencer, verdict pop, hit and miss decision
vmw_cache          16 cache macros as 4 banks by 4 ways, per-way compare and parity,
                   fill and update queue, sweep
vmw_walk           walk engine: context memory, read issue, return path, completion,
                   cache queue push; contains vmw_match and vmw_alloc
vmw_match          one entry per context in flops: state, key and result; the miss,
                   allocation and return searches
vmw_alloc          free ring, extent grant, AXI write requests
vmw_zero           zero detector and verdict store
vmw_pass           the two pass-through stages
vmw_rsp            response FIFO with two write ports
vmw_axi            clock crossing to the AXI4 port, zero-burst generator, reset handshake
vmw_async_fifo     Gray-pointer asynchronous FIFO
wrappers           vmw_sram_256x128, vmw_sram_128x64, vmw_sram_256x64, vmw_clock_gate,
                   vmw_sync, vmw_reset_sync
================== =================================================================

2 Lookup pipeline
=================

A hit returns five cycles after its descriptor handshake. Cycle numbers count
from the handshake edge (edge 0); edge N ends cycle N - 1.

===== ============================================================================
Cycle Work
===== ============================================================================
0     descriptor register, decode, length check, LBA + length in 33 bits
1     page sequencer drives the volume-table and bank addresses (``lk1_*``)
2     volume table and one bank (4 ways) read; size compare; per-way tag, volume
      and parity compare beside each macro (``lk2_*``)
3     way select and generation compare (``lk3_*``); hit, error or miss decision
4     response register (``vmw_rsp``) and miss register (``vmw_match``); search
      of the match table by the miss
5     response FIFO or output register written at edge 5; ``rsp_valid`` rises
===== ============================================================================

Nothing in cycles 2 to 4 stalls. The sequencer issues a page only when the
response FIFO has room (``rsp_room``), the walk engine has a context for it
(``ctx_room``), and the cache is not claimed by a fill (``fill_claim``).
``rsp_room`` and ``ctx_room`` count every page still in cycles 1 to 4, so a
page that reaches cycle 2 always finds its response slot and, on a miss, its
context.

The range check is the sum of LBA and length in 33 bits, one bit wider than
its operands. It passes when the sum is at most the volume's size, so a sum
that equals the size passes and a sum above 2^32 - 1 fails.

2.1 Hit and miss
----------------

At cycle 3 a cache word hits when it is valid, its parity is good, and its
volume, tag (LBA[31:10]) and generation equal the request's. The decision is:

============ ================================= ===============================
Request      Cache                             Decision
============ ================================= ===============================
READ         hit                               response from the word
READ         miss                              miss
WRITE        hit MAPPED, or ZERO with zero     response from the word
WRITE        hit UNMAPPED, or ZERO not zero    miss with ``mis_cached`` set
WRITE        miss                              miss
error        any                               error response
============ ================================= ===============================

A miss with ``mis_cached`` carries the cached entry and leaf page, so it can
allocate without reading the tree again.

3 Map cache
===========

Bank = LBA[1:0], set = LBA[9:2]. A line is the four pages that share
LBA[31:2]; one 32-byte leaf beat carries it, and it sits in one way of all
four banks.

======= ============= ===================================================
Bits    Field         Use
======= ============= ===================================================
0       valid
4:1     generation    volume generation when written
12:5    volume
34:13   tag           LBA[31:10]
98:35   entry         64-bit page entry
126:99  leaf          leaf page number, for allocation from a hit
127     parity        even parity over bits 126:1
======= ============= ===================================================

Fills and allocation updates pass through one ordered queue of eight entries.
Each takes the macros for a read of the set in all 16 macros (edge A), leaves
edge A + 1 free for a lookup, and writes at edge A + 2. The way chosen is the
one in which any bank holds the line (valid, same volume and tag, parity
ignored), else the first way that is invalid in bank 0, else a round-robin
victim. A fill writes the four entries of the line into that way of every
bank. An update writes one entry into the bank of its page, and nothing when
no way holds the line. ``cq_done`` names the context one cycle after the
write edge. A word with a parity error counts, misses, and is rewritten by the
fill that follows.

``fill_claim`` is a register: when it is high in a cycle, the sequencer does
not drive ``lk1_valid`` in that cycle.

4 Walk engine
=============

4.1 Contexts
------------

``CONTEXTS`` (32, accepted 32 to 100; section 8) sets the number of walk
contexts. Each context holds one request page from its miss until its
response. The match table (flops) holds per context:

============== ======= ==========================================================
Field          Bits    Use
============== ======= ==========================================================
state          5       section 4.2
own            1       the context owns its line: searches see it
dirnode        1       the owned key is the directory line (leaf creation)
write, zero    2       WRITE request; its zero verdict
vol, lba       8, 32   key: volume and LBA[31:2] (line); LBA[31:11] (directory line)
gen            4       volume generation at lookup, for the fill
root           28      root page plus LBA[31:27], for a restart from the root
level, node    2, 28   next level to read and its node page; the leaf page after
                       the leaf is known
entry          64      the page entry found; during allocation the new entry;
                       during leaf creation the new leaf page in [29:2]
status         4       response status once known
waitfor        7       the owner that a waiting context follows
wkind          2       AXI write in progress: entry, zero burst or link
hold           2       cycles still to keep an owner after its cache write
============== ======= ==========================================================

The context memory (two fakeram7_128x64, context c in bank c[0], row
c[6:1]) holds the fields needed only at the response: tag and page index. It
is written at edge 5 of the miss and read once at completion. The completion
reads only the bank that the miss does not write in the same cycle.

The requirements place the walk contexts, request and walk state, in the two
128x64 macros. This design keeps the walk state in flops: the fields of the
table above come to 190 bits per context (166 in the per-context registers
of ``g_ctx``, 24 in the state, wait and status arrays of ``vmw_match``), and
the macros hold only 17 bits of each context, in 16 of each macro's 128
rows. A context therefore costs about 1,450 cells ((170,274 - 77,057) /
(96 - 32), from the first syntheses at 96 and 32 contexts, section 8), and
``CONTEXTS`` stands at 32, the bottom of the accepted range. The key (vol,
lba), state, own, dirnode, waitfor and level are compared or decoded for
every context in every cycle by the searches of section 4.3, so they must
stay in flops. root (28 bits), gen (4), entry (64) and status (4), 100 bits
in all, are read or written at one point of the walk each and could move
into the macros' spare rows, at one access a cycle per macro. That change
is not made for release 1.0: it would alter the frozen RTL.

4.2 Context states
------------------

================= ===================================================================
State             Meaning and exits
================= ===================================================================
FREE              unused
WALK_ISSUE        owner with a read to issue at ``level``; the read arbiter sends AR
WALK_WAIT         read outstanding; on its R beat: error: MEMORY_ERROR, DONE. Root:
                  valid: DIR, else NO_DIRECTORY, DONE. Directory: valid: LEAF;
                  invalid: READ gives UNMAPPED, DONE; WRITE goes to CREATE_CHECK.
                  Leaf: takes its entry, pushes the line as a fill, FILL_WAIT; every
                  context waiting for it takes its own entry in the same cycle
FILL_WAIT         on ``cq_done``: WRITE needing an entry write: ALLOC_CHECK; else
                  DONE with ``hold``
WAIT_OWNER        attached to a walking owner: takes its entry at the owner's leaf
                  return (then as an owner at FILL_WAIT, but DONE at once, or
                  RESTART_WAIT for a WRITE needing an entry write); RESTART at the
                  owner's release
RESTART_WAIT      waits for ``waitfor`` to be released, then RESTART
RESTART           the allocation port searches; no blocking owner: own the line and
                  read again (the leaf if known, else the root); else RESTART_WAIT
CREATE_CHECK      the allocation port searches the directory line; clear on the first
                  pass: become the directory node and read the directory entry again
                  (valid now: walk on to the leaf); clear on the second pass: take an
                  extent for the leaf (NO_SPACE, DONE if none) and write the zero
                  burst; else give up ownership and RESTART_WAIT
ALLOC_CHECK       the allocation port searches the line; clear: zero verdict gives a
                  ZERO entry, else take an extent (NO_SPACE, DONE if none); write the
                  entry; else give up ownership and RESTART_WAIT
WRITE_ISSUE       the write arbiter sends AW (and W)
WRITE_WAIT        on B: error: MEMORY_ERROR, DONE. Zero burst: write the link. Link:
                  the new leaf becomes the node, ``dirnode`` clears, ALLOC_CHECK.
                  Entry: UPDATE_ISSUE
UPDATE_ISSUE      the update is pushed into the cache queue
UPDATE_WAIT       on ``cq_done``: DONE with ``hold``
DONE              response pending; picked when ``hold`` is 0 and ``cpl_room``;
                  an owner is released at the pick
================= ===================================================================

4.3 Searches
------------

Three searches run in every cycle.

- Miss search (cycle 4, from the miss register). A READ matches owners of its
  line that are not directory nodes. A WRITE also matches directory nodes of
  its directory line. A match with an owner that is walking attaches the new
  context (WAIT_OWNER); a match with an owner whose leaf beat returns in that
  cycle takes the entry from the beat; a match with an owner past its leaf
  return, or with a directory node, waits for its release (RESTART_WAIT); an
  owner released in that cycle gives RESTART. No match: a READ or uncached
  WRITE becomes the owner of a new walk from the root; a cached WRITE becomes
  the owner of its line at ALLOC_CHECK.
- Allocation search (one context a cycle, round-robin over RESTART,
  CREATE_CHECK and ALLOC_CHECK). It matches any other owner of the same line,
  and any directory node of the same directory line. It also loses to the miss
  search of the same cycle when the two keys meet.
- Return search. The leaf beat of owner o completes every context with
  ``waitfor`` = o in WAIT_OWNER.

``ctx_room`` is high when the free contexts, less the pages issued in the
last three cycles, number at least one, so every miss finds a context.

Releases (the pick of an owner, or an owner giving up) are broadcast by
context number; at most two happen in a cycle.

An owner stays visible for ``HOLD_CYCLES`` (3) cycles after its cache write,
which covers the two cycles from a cache read to the miss search. Because
cycles 2 to 4 never stall, no lookup that read the cache before the write can
reach the search after the owner has gone.

4.4 Free ring and writes
------------------------

The free ring is a 256x64 macro used as a circular buffer of 28-bit extents,
with the head word prefetched into a register so that a grant takes no cycle.
A push with the ring full is refused (NO_SPACE). Entry writes are one beat with
the entry in lane LBA[1:0] of the 32-byte beat and the strobes of that lane.
The zero burst is one AW of 128 beats; the map-memory side generates its data.

5 Zero detector
===============

The detector watches pass-through stage 1. It ORs each beat in two pipelined
cycles and accumulates a page from start to end. The verdict store holds one
zero bit per page for 512 pages and a FIFO of 32 runs (tag, first index,
count). A page that continues the newest run extends it; any other starts a
run. The front end sees the oldest verdict (tag, index, zero) and pops it,
and each run carries a held flag, so the store also tells the front end whether
any run holds the tag of the WRITE page that waits. After a core reset the
detector discards beats until the next start of page.

6 Responses
===========

The response FIFO holds 16 words and takes a hit word and a completion word in
the same cycle. ``rsp_room`` is high while at most 8 words are held or in
flight, and ``cpl_room`` while at most 10.

7 Map-memory port
=================

Five asynchronous FIFOs cross between the clocks: AR (core to noc), AW and W
(core to noc, written together), R and B (noc to core). Each has Gray
pointers through ``vmw_sync``. An AW is issued only with its W beat, or for a
zero burst with the generator ready. The noc side counts outstanding reads and
writes.

7.1 Reset handshake
-------------------

A reset of one domain reaches the other by a request and acknowledge. The
other domain finishes the bursts that it started, drops the responses that
belong to the reset domain, clears its half of every FIFO, then acknowledges;
the reset domain clears its half while in reset. The port (``axi_up``) comes
up once both requests have dropped. A map-memory reset also gives the core a
one-cycle ``axi_flush``, which ends every walk and write in flight with
MEMORY_ERROR.

====================== =============================== ===============================
Reset                  Minimum assertion               Reason
====================== =============================== ===============================
rst_core_n             64 clk_core cycles              two-flop synchronizer, pipeline
                                                       clear, and the far side's view
rst_noc_n              64 clk_noc cycles               as above
====================== =============================== ===============================

7.2 Resets and clock gates
--------------------------

Each reset is synchronized in its own domain by ``vmw_reset_sync`` and used as
a synchronous reset, so every flop can be a scan flop. In test mode the
synchronizer passes the port reset through. ``vmw_clock_gate`` opens while its
domain's reset is asserted, so every gated flop sees the reset.

The synchronized reset acts two edges late, so ``vmw_reset_sync`` also holds a
second two-stage chain of the kit's flops with asynchronous set and reset
(DFFASRHQNx1). The port reset clears it at once and the clock releases it two
edges after the reset ends. Its output gates the domain's handshake outputs,
which are low at every edge at which the reset port is low. These four flops
are the only ones that stay out of the scan chains.

8 Size
======

The first synthesis at the planned 96 contexts gave 170,274 cells, of which
the walk engine took 137,836 (22,875 flops). Each context costs about 1,450
cells: its 190 bits of walk state in flops (section 4.1), the lane select of
its entry, two key compares and its state machine. At 32 contexts, the bottom of the accepted range, the
block gave 77,057 cells (walk engine 45,123), the nearest to the planned
78,000, so ``CONTEXTS`` is 32. The miss benchmark is normalized to the number
of contexts, so its target does not move. Its bound is ``CONTEXTS`` walks per
round trip. The round trip is the mean, over the walks of the run, of the
memory time of a walk's three reads, each read counted from its AR handshake to
the time at which the map memory has its data, so a beat held back by
``axi_rready`` counts as the block's time. The figure is the walks answered per
``clk_core`` cycle in steady state, times that round trip, divided by
``CONTEXTS``. The walks answered per cycle are counted after the first round
trip of the run: from the response that ends the first quarter of the run
(the 600th of 2,400 responses) to the last response. The bench measures it
with the map memory always ready, in order, at a fixed read latency, and fails
below 85%. With the build's 32 contexts the figure is 86% at a read latency of 100 ns (run V10); with 100 contexts,
the top of the accepted range, it is 86% at 96 ns (120 ``clk_noc`` cycles,
``make bench-contexts``, run V10). At shorter read latencies the block's
own cycles of each walk weigh more, and with 100 contexts the figure is 83%
at 88 ns. The RTL synthesizes to the cells in the following table (layout
R12, commit 355fcfe).

=============== ======== ========
Unit            Cells    Flops
=============== ======== ========
vmw_walk        46,097   7,802
vmw_cache       9,571    3,480
vmw_zero        7,245    1,544
vmw_rsp         6,540    2,450
vmw_axi         6,451    3,527
vmw_front       2,933    753
vmw_pass        2,304    1,152
other           46       8
total           81,187   20,716
=============== ======== ========

9 Clocking and scan
===================

``clk_core`` and ``clk_noc`` enter at the north centre and each has its own
tree. The macros' clock pins hang on the register tree. Port budgets count
from the mean clock arrival at the registers, so the port registers of each
clock must lie within 30 ps of that mean at every corner.

The following table gives the clocks of each revision in the functional
mode. Revision B0 keeps the setup uncertainty of A0, 27.8 ps, although 3% of
its own period would be 26.8 ps, because both revisions are judged under the
same limits. Its clock tree is A0's, unchanged by the ECO.

======== ========= =========== ================= ================
Clock    Revision  Period (ps) Setup uncertainty Hold uncertainty
======== ========= =========== ================= ================
clk_core A0        925.9       27.8 ps           8 ps
clk_core B0        892.9       27.8 ps           8 ps
clk_noc  A0, B0    800.0       24.0 ps           8 ps
======== ========= =========== ================= ================

Every flop but the four output-enable flops of section 7.2 becomes a scan
flop after the floorplan. Sixteen chains are
stitched by location after a first placement: chains 0 to 14 hold the
``clk_core`` flops and chain 15 the ``clk_noc`` flops. ``test_mode`` passes
the port resets around their synchronizers, and ``scan_en`` opens every clock
gate. Both resets must be held inactive while the chains shift, and the
shift mode's constraints assume so.

10 Rules that the reviews added
===============================

- A WRITE's response, and the response of any request that resumed from its
  line, is sent only after the map cache holds the new entry.
- ``rst_noc_n`` also resets the AXI4 slave, which drops every outstanding
  transaction.
- A fill or update searches the set in all four banks, parity ignored, and
  rewrites the way where any bank holds the line.
- The miss stage never waits: a page enters the lookup pipeline only with a
  context counted for it, so a stale cache result cannot outlive the owner's
  hold. An allocation needs ownership of its line, and a context that waited
  for an owner reads the leaf again.
- At most 32 WRITE descriptors, besides at most 512 pages, may have their data
  ahead in the block; the run FIFO is 32 deep.
- A context creates a leaf only from a directory entry that it read while
  owning the directory line.

11 Differences from the plan
============================

=================================== ===================================================
Plan                                Specification
=================================== ===================================================
96 walk contexts, 78,000 cells      32 contexts for 79,300 cells (section 8)
attached contexts resume one per    each waiting context takes its own entry from the
cycle from a held line              returning beat in the same cycle
first writes to one line share one  they are written one after the other
write node
hit and miss searches share one     pages are issued with a context counted for them,
pipeline with stalls                so cycles 2 to 4 never stall
cache fill reads one bank's tags    it reads all four banks (second review)
AXI inputs registered at the edge   inputs reach a register or FIFO through a few gates
free ring under the macro row       free ring in the row's west end, facing the volume
                                    table (doc/floorplan.rst)
=================================== ===================================================

12 Freeze
=========

The RTL was frozen at commit 3c0ced6. It changed after release 1.0 to mend
the faults of doc/design_review.rst section 1.4, each with a failing test; the
last change is commit eb8fd2e. The outline is fixed from the freeze on, as the
following table shows, and the layout keeps it (``core_size`` in
flow/config.tcl). Later RTL changes need a reason from a report, a review or a
failing test.

========== ============================
Item       Value
========== ============================
die        397.17 x 154.44 um
die area   61,339 um2
core       395.01 x 152.28 um, 2.59:1
margin     1.08 um on each side
start      62% utilization (62.9% for the RTL of eb8fd2e)
========== ============================

