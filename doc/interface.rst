==========================
Ojai-VMW interface
==========================

.. Ruled title: ports, formats, ordering and resets seen from outside the block

1 Overview
==========

Ojai-VMW translates host requests (volume, LBA, length in 4 KiB pages) into
64-bit page entries held in a three-level tree in DRAM. Each request page
returns exactly one response, except where section 5 says otherwise. The block
has two clocks: ``clk_core`` (1.08 GHz, revision A0; 1.12 GHz, revision B0)
for requests, responses and pass-through, and ``clk_noc`` (1.25 GHz) for the
AXI4 map-memory port. The clocks are asynchronous to each other.

2 Ports
=======

All ports except clocks and resets are timed to the clock in the table below.
Outputs come straight from registers. A handshake output (``req_ready``,
``rsp_valid``, and the valid and ready outputs of the AXI4 port) also passes one
AND gate with a register of its reset's synchronizer (section 7). Inputs reach a
register, or a FIFO's storage and flags, through a few gates within their
budget.

============== ===== ======= ========= =====================================================
Port           Dir   Width   Clock     Function
============== ===== ======= ========= =====================================================
clk_core       in    1       -         core clock
clk_noc        in    1       -         map-memory clock
rst_core_n     in    1       async     core reset, active low
rst_noc_n      in    1       async     map-memory reset, active low
scan_en        in    1       clk_core  scan shift enable (0 in functional mode)
test_mode      in    1       -         scan test mode, bypasses reset synchronizers (0 in functional mode)
scan_in        in    16      both      scan chain inputs
scan_out       out   16      both      scan chain outputs
req_valid      in    1       clk_core  descriptor valid, free to fall before the handshake (only a descriptor handed over is taken)
req_ready      out   1       clk_core  descriptor accepted when both are high
req_data       in    128     clk_core  descriptor (section 3.1)
pt_in_data     in    512     clk_core  host DMA write data
pt_in_side     in    64      clk_core  write-data sideband (section 3.4)
pt_out_data    out   512     clk_core  ``pt_in_data`` delayed by exactly two cycles
pt_out_side    out   64      clk_core  ``pt_in_side`` delayed by exactly two cycles
rsp_valid      out   1       clk_core  response valid
rsp_ready      in    1       clk_core  response taken when both are high
rsp_data       out   128     clk_core  response (section 3.2)
axi_ar*        -     -       clk_noc   read address: valid, ready, id[6:0], addr[39:0]
axi_r*         -     -       clk_noc   read data: valid, ready, id[6:0], data[255:0], resp[1:0]
axi_aw*        -     -       clk_noc   write address: valid, ready, id[6:0], addr[39:0], len[7:0]
axi_w*         -     -       clk_noc   write data: valid, ready, data[255:0], strb[31:0], last
axi_b*         -     -       clk_noc   write response: valid, ready, id[6:0], resp[1:0]
============== ===== ======= ========= =====================================================

The AXI4 port is a master with 256-bit data. Signals that the function does not
use are not ports, and take their AXI4 defaults at the slave: ARLEN is 0 (one
beat), ARSIZE and AWSIZE are 32 bytes, and bursts are INCR. A response with
``resp[1]`` set (SLVERR or DECERR) is an error. Addresses are byte addresses and
every read is one aligned 32-byte beat. An entry write is also one aligned
32-byte beat, addressed to the beat (``AWADDR[4:0]`` = 0) with the strobes of
the entry's lane.

3 Formats
=========

3.1 Descriptor
--------------

A descriptor is one 128-bit transfer on ``req_data``. Fields not listed are
reserved and ignored, and so is a listed field that the opcode does not use
(for example the target and valid of a READ).

=========== ============== =====================================================
Bits        Field          Use
=========== ============== =====================================================
1:0         opcode         0 READ, 1 WRITE, 2 CONFIG_WRITE, 3 CONFIG_READ
3:2         target         configuration target: 0 volume entry, 1 free ring, 2 status counter
15:8        tag            returned in every response of the descriptor
23:16       volume         volume number; counter number for a status read
55:24       lba            first page (READ, WRITE); size in pages (volume write)
64:56       length         pages, 1 to 256 (READ, WRITE)
51:24       extent         physical page pushed onto the free ring (free ring write)
83:56       root           root node page number (volume write)
84          valid          volume valid (volume write)
=========== ============== =====================================================

The configuration packets are:

============================ ==================================================== =============
Packet                       Effect                                               Response
============================ ==================================================== =============
CONFIG_WRITE, target 0       writes valid, size and root of a volume; advances    CONFIG_ACK
                             its generation
CONFIG_WRITE, target 1       pushes ``extent`` onto the free ring, which holds    CONFIG_ACK, or NO_SPACE when the ring is full
                             256 extents
CONFIG_READ, target 0        reads a volume entry                                 CONFIG_ACK with the entry
CONFIG_READ, target 2        reads status counter ``volume``                      CONFIG_ACK with the count
other targets                none                                                 LENGTH_ERROR
============================ ==================================================== =============

3.2 Response
------------

================ ============== ==================================================
Bits             Field          Use
================ ============== ==================================================
7:0              tag            the descriptor's tag
16:8             index          page index within the request, 0 to length - 1; 0 for a configuration packet
20:17            status         section 3.3
24:21            generation     volume generation (volume read), else 0
25               valid          volume valid (volume read), else 0
63:26            reserved       0
127:64           payload        page entry for OK, UNMAPPED and ZERO (READ, WRITE), but 0 for UNMAPPED when the leaf does not exist; size in [95:64] and root in [123:96] (volume read); count (status read); else 0
================ ============== ==================================================

3.3 Status
----------

===== ============== ==============================================================
Code  Name           Meaning
===== ============== ==============================================================
0     OK             page is MAPPED; payload holds the entry
1     UNMAPPED       READ of a page that is not mapped, or whose leaf does not exist
2     ZERO           page is ZERO (all-zero data); payload holds the entry
3     RANGE_ERROR    LBA + length exceeds the volume's size, or the volume is not valid
4     LENGTH_ERROR   length 0 or more than 256, or an unknown configuration target
5     NO_DIRECTORY   the root entry for the page is not valid
6     NO_SPACE       allocation found the free ring empty; or a free-ring push found it full
7     MEMORY_ERROR   an AXI error response, or a map-memory reset, ended the walk
8     ORDER_ERROR    WRITE page whose zero verdict is missing
9     CONFIG_ACK     configuration packet done
===== ============== ==============================================================

3.4 Write-data sideband
-----------------------

One beat carries 64 bytes, so a page is 64 beats.

========= ============ =================================================
Bits      Field        Use
========= ============ =================================================
0         valid        beat valid
1         start        first beat of a page
2         end          last beat of a page
10:3      tag          tag of the WRITE that the page belongs to
19:11     index        page index within that WRITE
63:20     user         carried through, not used
========= ============ =================================================

3.5 Tree
--------

Entries are 64 bits, little-endian, and one 32-byte beat holds four of them.

========== ================ ====================== ==========================================
Level      Index            Node                   Entry
========== ================ ====================== ==========================================
root       LBA[31:18]       32 pages from root     [0] valid, [29:2] directory page
directory  LBA[17:9]        one page               [0] valid, [29:2] leaf page
leaf       LBA[8:0]         one page               [1:0] state, [29:2] physical page
========== ================ ====================== ==========================================

The entry of level L at index I lies at byte address ``page * 4096 + I * 8``.
Bits of root and directory entries other than [0] and [29:2] are ignored.
Leaf states are 0 UNMAPPED, 1 MAPPED and 2 ZERO; state 3 is read as UNMAPPED.
Entries that the block writes have bits [63:30] at 0. Entries that it reads are
returned with all 64 bits as stored.

4 Normal operation
==================

4.1 Reads
---------

A READ of ``length`` pages returns one response per page. A page found in the
map cache returns five ``clk_core`` cycles after the descriptor's handshake when
the block is otherwise idle. A page that misses walks the tree: root entry,
directory entry, then the leaf beat, which also fills the map cache with the
four entries of its line. Responses of one descriptor can return in any order.

4.2 Writes
----------

A WRITE returns one response per page. The write data of each page passes
through the block on ``pt_in``/``pt_out`` before the descriptor, and the zero
detector gives each page a verdict, all-zero or not.

========================== ================ =========================================================
Page state found           Zero verdict     Outcome
========================== ================ =========================================================
MAPPED                     any              OK with the entry; nothing is written
ZERO                       zero             ZERO; nothing is written
ZERO or UNMAPPED           not zero         an extent is taken from the free ring, the entry is written MAPPED; OK
UNMAPPED                   zero             the entry is written ZERO with page 0, no extent is taken; ZERO
no leaf (directory empty)  any              a leaf is created first (section 4.3)
root entry not valid       any              NO_DIRECTORY
========================== ================ =========================================================

The response of a page that writes an entry is sent only after the AXI write
response of that entry and after the map cache holds the new entry.

4.3 Leaf creation
-----------------

A WRITE to a page whose directory entry is not valid takes one extent for the
leaf, writes it with zeros as one 128-beat burst, waits for its write response,
then writes the link into the directory entry and waits again. The page is then
written as in section 4.2. An error response on the zero burst ends the page
with MEMORY_ERROR and the link is not written. A new leaf that takes the last
extent leaves a page that is not all zero with NO_SPACE, and the leaf stays
linked. An all-zero page is written ZERO.

4.4 Write-data order
--------------------

The data of every page precedes its WRITE descriptor, in the order of the
descriptors and, within one WRITE, in index order. The last beat of a page is at
least 8 ``clk_core`` cycles ahead of the descriptor's handshake. At most 512
pages, and at most 32 WRITE descriptors, may have data in the block ahead of
their descriptors. Verdicts beyond either limit are lost. Every WRITE with a
valid length consumes its pages' verdicts, also one that ends in RANGE_ERROR.
The verdicts of a WRITE that returns LENGTH_ERROR stay in the store, and count
against both limits until a later WRITE discards them. A page whose tag and
index differ from the oldest verdict discards older verdicts until it finds its
own, as long as the store holds a verdict of the page's tag. A page whose
verdict is missing returns ORDER_ERROR. A WRITE with no verdict left in the
store, such as one whose data came before a core reset ended, so discards none
of the verdicts of the WRITEs behind it.

5 Errors
========

============================ =============================================================
Case                         Responses
============================ =============================================================
length 0, or 257 to 511      one LENGTH_ERROR, index 0; no verdict is consumed
LBA + length > size          RANGE_ERROR for every page; the sum is formed in 33 bits
volume not valid             RANGE_ERROR for every page
root entry not valid         NO_DIRECTORY for each page of that root entry
AXI error on a read          MEMORY_ERROR for the page whose walk issued the read; the cache is not
                             filled, and other pages that waited for the read walk the tree again
AXI error on a write         MEMORY_ERROR; extents taken for the page are lost
free ring empty              NO_SPACE for the page
free ring full on a push     NO_SPACE for the push; the extent is dropped
============================ =============================================================

The range check passes when LBA + length is at most the size. The sum that
equals the size passes. A sum above 2^32 - 1 fails for every size.

6 Requests that meet
====================

The block gives the outcomes below wherever two requests meet on one page, line
(four pages that share LBA[31:2]), leaf or resource.

==================================== ===============================================================
Case                                 Outcome
==================================== ===============================================================
two reads of one page or line        both return the same entry. A read that comes while the other
                                     walks shares its leaf read, and one that comes once the map
                                     cache holds the line hits. A read that comes between the
                                     other's leaf beat and its cache fill walks the tree again
                                     once the other is answered
read and first write of one page     a read accepted after the write's response returns the new
                                     entry; a read accepted before it returns either entry
two first writes of one page         one extent is taken; both return OK with that extent
two first writes of one line         one extent each, written one after the other
two first writes into a missing leaf one leaf is created, with one extent for it
write meeting a walk on its line     the write waits until the walk's cache fill is done, then
                                     reads the leaf entry again and decides
volume write, traffic                the packet waits until every earlier request has returned,
                                     with ``req_ready`` low, then takes effect. Returned means that
                                     the responses are written to the response FIFO, so they leave
                                     ahead of the CONFIG_ACK even while ``rsp_ready`` is low
free-ring push, traffic              the push takes effect at once, without waiting; an earlier
                                     write still in flight may take the pushed extent or may
                                     already have found the ring empty (the order is free)
generation wrap                      the 16th volume write to a volume waits as above, then clears
                                     the map cache (256 cycles)
write data ahead of descriptors      up to 512 pages and 32 descriptors (section 4.4)
full free ring, empty free ring      section 5
response back-pressure               ``rsp_ready`` low stops the response FIFO; new descriptors are
                                     held once it is full; pass-through does not stop
==================================== ===============================================================

7 Resets
========

Both resets are asynchronous inputs, synchronized inside the block, and the
clocks must run while they are asserted. At power-up both must be asserted,
each for at least its minimum, in either order or together. The block is ready
when ``req_ready`` rises.

============ ============================= ============================================================
Reset        Minimum assertion             Effect
============ ============================= ============================================================
rst_core_n   64 ``clk_core`` cycles        clears the core logic and drops unanswered requests; the
                                           map-memory side finishes the bursts that it started and drops
                                           their responses; the volume table and map cache are cleared
                                           (256 cycles); ``req_ready`` rises only after that
rst_noc_n    64 ``clk_noc`` cycles         clears the map-memory side. At most 9 ``clk_core`` cycles
                                           after ``rst_noc_n`` falls (11 if the synchronizers resolve
                                           late), every page with a map-memory read or write queued
                                           or outstanding ends with MEMORY_ERROR, and extents taken
                                           for it are lost. Every other page, also one accepted
                                           later, waits until the port is back and finishes normally
============ ============================= ============================================================

While a reset is asserted, no port behind it accepts a transfer: ``req_ready``
and ``rsp_valid`` are low during a core reset, and every AXI valid and ready
output is low during a map-memory reset. Each of these outputs falls as its
reset input falls, so it is low at every clock edge at which that input is low,
and rises no earlier than two edges of its clock after the reset ends.

The slave on the AXI4 port must be reset together with ``rst_noc_n`` and drop
every transaction that was outstanding, because the block reuses read IDs
afterwards.

The pass-through keeps flowing during either reset. After a core reset the zero
detector discards beats until the next start of page, so a WRITE whose data
began before the reset ended returns ORDER_ERROR for that page. A page whose
first beat comes after the first ``clk_core`` edge that follows the rise of
``rst_core_n`` gets its verdict.

8 Status counters
=================

The counters are 32 bits, wrap, and clear on a core reset.

====== ================ ==================================================
Number Counter          Counts
====== ================ ==================================================
0      hits             pages answered from the map cache
1      walks            walks started, one for each context that begins to read the tree,
                        after its miss or again at a restart. A page that attaches to a
                        walk in flight and takes its entry starts none, and counts in
                        neither counter 0 nor counter 1
2      allocations      extents taken from the free ring
3      parity errors    cache words found with bad parity
4      zero pages       WRITE pages with an all-zero verdict that pass the range and verdict checks
5      free extents     extents in the free ring (a level, not a count)
====== ================ ==================================================

A status read of counter 6 to 255 returns CONFIG_ACK with 0.
