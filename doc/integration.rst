==========================
Ojai-VMW integration notes
==========================

Ojai-VMW is the thin-provisioning volume map walker of the storage-array
controller, a hardened ASAP7 block that translates host requests into physical
page entries through a three-level tree in DRAM. The chip places two copies,
one per host complex. Revision A0 runs ``clk_core`` at 1.08 GHz (925.9 ps),
revision B0 at 1.12 GHz (892.9 ps) on the same outline, pins and power grid.
Both run ``clk_noc`` at 1.25 GHz (800 ps). The hand-off is layout R12
(commit 355fcfe); views/ holds its LEF and Liberty. Revision A0 is signed
off by its release run A21 (``make signoff``). Revision B0 has passed the
whole sign-off run B22 but its release run has not been run, so B0 is not
yet signed off (README sections 2 and 3).
Against release 1.0 (commit d2d7e86), the design handed over before, the
ports differ in two ways: most pins have moved along
their edges, and each reset port now also reaches its domain's handshake
outputs (section 6).

1 Outline and pins
==================

The following table gives the outline from the pin-placed LEF abstract
views/a0/ojai_vmw.lef, which is identical to views/b0/ojai_vmw.lef.

=============== ==================================================================
Item            Value
=============== ==================================================================
class           BLOCK, origin at the lower-left corner, no symmetry stated
die             397.17 x 154.44 um (61,339 um2)
core            395.01 x 152.28 um, 1.08 um inside each die edge
obstruction     M1 to M9 over the whole outline
macros          20 memory macros, 18 of them in a row along the north edge of the core
signal pins     2,125, one per port bit, all on the die edge
=============== ==================================================================

Ports are placed by edge (flow/pins.tcl). The following table gives each
edge's layers with their pin shapes and pin counts.

=================== ================================== ============== =====
Edge                Pin shape (um)                     Pins           Total
=================== ================================== ============== =====
west (x = 0)        M4 0.084 x 0.024, M6 0.069 x 0.032 M4 417, M6 289 706
east (x = 397.17)   M4 0.084 x 0.024, M6 0.069 x 0.032 M4 412, M6 294 706
south (y = 0)       M3 0.018 x 0.037, M5 0.024 x 0.084 M3 417, M5 258 675
north (y = 154.44)  M5 0.024 x 0.5                     M5 38          38
total                                                                 2,125
=================== ================================== ============== =====

The bits of a bus are spread over the edge's two layers in no regular order,
so the top takes each bit's layer from the LEF. The following table gives the
groups of the west and east edges with the span of their pin centres.

====== ==================== ===== ===== ===== ======================
Edge   Group                Dir   M4    M6    y (um)
====== ==================== ===== ===== ===== ======================
west   req_valid            in    1     0     94.57
west   req_ready            out   1     0     111.28
west   req_data[127:0]      in    77    51    69.39 to 111.25
west   pt_in_data[511:0]    in    301   211   2.03 to 40.52
west   pt_in_side[63:0]     in    37    27    23.44 to 43.50
east   rsp_valid            out   1     0     152.36
east   rsp_ready            in    1     0     76.43
east   rsp_data[127:0]      out   73    55    69.39 to 76.33
east   pt_out_data[511:0]   out   300   212   2.03 to 40.46
east   pt_out_side[63:0]    out   37    27    23.82 to 42.73
====== ==================== ===== ===== ===== ======================

The AXI4 map-memory port takes the south edge, as the following table shows
by channel (each signal name begins with ``axi_``).

======= ================================================================= ===== ===== ================
Channel Signals                                                           M3    M5    x (um)
======= ================================================================= ===== ===== ================
AR      araddr[39:0], arid[6:0], arvalid (out), arready (in)              36    13    56.94 to 177.06
AW      awaddr[39:0], awid[6:0], awlen[7:0], awvalid (out), awready (in)  33    24    45.90 to 205.71
W       wdata[255:0], wstrb[31:0], wlast, wvalid (out), wready (in)       176   115   22.98 to 210.32
R       rdata[255:0], rid[6:0], rresp[1:0], rvalid (in), rready (out)     166   101   75.68 to 290.51
B       bid[6:0], bresp[1:0], bvalid (in), bready (out)                   6     5     75.11 to 85.40
======= ================================================================= ===== ===== ================

The exceptions are ``axi_rresp[0]`` and ``axi_bresp[0]``, which stand at
x = 2.0 um near the south-west corner. No logic reads them
(signoff/ojai_vmw_common.toml lists them as unread inputs).

The north edge holds 38 pins on M5 at a step of 8.352 um, from
``scan_in[0]`` at x = 44.076 um to ``scan_out[15]`` at x = 353.100 um. Each
chain's ``scan_in`` and ``scan_out`` stand side by side, chain 0 at the west
end. The six control pins stand between chains 7 and 8, in the order
``clk_core`` (x = 177.708 um), ``clk_noc``, ``rst_core_n``, ``rst_noc_n``,
``scan_en`` and ``test_mode`` (x = 219.468 um).

2 Power
=======

The block has one supply net pair, VDD and VSS. Its grid runs from M1 rails
through straps on M5 to M9, and its top two layers are the supply pins that
the chip's grid lands on (flow/pdn.tcl). Signals stay on M1 to M7. The
following table gives the supply pins of the LEF abstract.

===== ====== ==================== ========== ================== ========== ====================
Net   Layer  Shapes               Width (um) Extent (um)        Pitch (um) First to last (um)
===== ====== ==================== ========== ================== ========== ====================
VDD   M9     18 vertical stripes  1.6        y 1.071 to 153.369 21.6       x 16.48 to 383.68
VSS   M9     19 vertical stripes  1.6        y 1.071 to 153.369 21.6       x 5.68 to 394.48
VDD   M8     14 horizontal straps 1.6        x 1.08 to 396.09   10.8       y 8.38 to 148.78
VSS   M8     14 horizontal straps 1.6        x 1.08 to 396.09   10.8       y 2.98 to 143.38
===== ====== ==================== ========== ================== ========== ====================

Positions are the lower-left corners of the shapes. On M9 each VSS stripe lies
10.8 um west of a VDD stripe, and on M8 each VSS strap lies 5.4 um below a VDD
strap. The grid beneath the pins is given in the following table, with the
bound on each level's static drop at 0.63 V that doc/floorplan.rst section 4
derives for the logic and for the macro row.

=========== ========== ========== ============ ============
Level       Width (um) Pitch (um) Logic (mV)   Macros (mV)
=========== ========== ========== ============ ============
M1 + M2     0.018      0.54       0.22         0.26
M5          0.120      5.4        1.21         1.45
M6          0.544      10.8       1.74         2.09
M7          0.544      21.6       0.92         1.11
M8          1.600      10.8       0.52         0.63
M9          1.600      21.6       0            0
total                             4.61         5.54
=========== ========== ========== ============ ============

Each pitch holds one VDD and one VSS strap, and the M5 straps join the
macros' M4 supply rails. The static IR drop limit is 2.5% of the supply
(signoff/ojai_vmw.limits.toml), 15.75 mV at 0.63 V, and the sign-off command
measures the block's drop with ideal supplies at the M9 pin shapes. The drops
of the chip's grid and of the block add, so the chip's own drop to the block's
M9 pins must stay within 2.5% less the block's worst. The following table gives
that remainder, computed as 2.5% minus the worse of VDD and VSS, and in
millivolts at 0.63 V.

======== ============================= ====== ====== ================= ================
Revision Run                           VDD    VSS    Block's worst     Left to the chip
======== ============================= ====== ====== ================= ================
A0       A17, layout R12               2.42%  1.62%  2.42% (15.22 mV)  0.08% (0.53 mV)
B0       B22, layout R12               2.48%  1.67%  2.48% (15.62 mV)  0.02% (0.13 mV)
======== ============================= ====== ====== ================= ================

On R12 the block's VDD drop leaves the chip's grid almost nothing (section
9). Each copy draws 164.8 mW at TT with the bench workload in A0 (run A17)
and 167.9 mW in B0 (run B22).

3 Clocks
========

Each clock enters at the north centre and drives its own tree of LVT buffers,
and the two clocks are asynchronous to each other (doc/spec.rst section 9). The
port budgets of section 4 count from the mean clock arrival at the block's
registers, so the top balances its interface registers against that mean. The
following table gives, from the project's clock report with extracted
parasitics on A0's final layout (runs/clock_report_a0.txt), each clock's mean
insertion delay over its registers and the largest distance of its port
registers from that mean (1,482 port registers on ``clk_core``, 2,597 on
``clk_noc``).

====== ================ ============== =============== ============== ===============
Corner Modes            clk_core mean  clk_core ports  clk_noc mean   clk_noc ports
                        (ps)           within (ps)     (ps)           within (ps)
====== ================ ============== =============== ============== ===============
SS     func, scan_shift 301.8          24.6            263.4          8.4
TT     func, scan_shift 225.3          18.0            197.8          8.4
FF     func, scan_shift 183.4          14.4            161.0          8.2
====== ================ ============== =============== ============== ===============

The shift mode counts 2,596 port registers on ``clk_noc``. B0's report
(runs/clock_report_b0.txt) gives the same figures. The specification holds the
port registers within 30 ps of the mean at every corner (doc/spec.rst section
9), and the clocks check of run A17, with its own mean, found them within
27.2 ps (``clk_core``, at SS) and 10.3 ps (``clk_noc``, at FF). At SS the
``clk_core`` registers arrive between 278.3 and 346.9 ps (347.2 ps in B0), its
20 macro clock pins between 280.8 and 323.5 ps, and the ``clk_noc`` registers
between 256.9 and 271.8 ps.

4 Port budgets
==============

Every port but the clocks and resets is timed against the clock of its
interface, with a share of that clock's period as its input or output delay
(constraints/func.sdc). The file constraints/ojai_vmw_common.sdc sets these
delays relative to the clock arrival at the register nearest the mean arrival
at every corner, which the sign-off command's procedure ``at_mean_arrival``
picks. In the views' SDC of both revisions this reference is
``u_pass.st1_side[20]$_DFF_P_/CLK`` for ``clk_core`` and
``u_axi.u_rq.g_entry[5].word_q[0]$_DFF_P_/CLK`` for ``clk_noc``.

For an input, the table's value is the latest arrival at the block's pin after
the clock edge has reached that register. For an output, it is the time that
the block leaves to the top from its pin to the capturing register, up to the
next edge at the same reference. The minimum delays are 0 ps, so the top holds
each input until the edge has reached the reference register. The following
table gives the maximum delays of the views' SDC of each revision
(ojai_vmw_func.sdc), which equal the share times the period.

========= ================================================== ===== ======== ===== ======== ========
Interface Ports                                              Edge  Clock    Share A0 (ps)  B0 (ps)
========= ================================================== ===== ======== ===== ======== ========
req       req_valid, req_data (in), req_ready (out)          west  clk_core 0.40  370.36   357.16
rsp       rsp_ready (in), rsp_valid, rsp_data (out)          east  clk_core 0.45  416.655  401.805
pt_in     pt_in_data, pt_in_side (in)                        west  clk_core 0.55  509.245  491.095
pt_out    pt_out_data, pt_out_side (out)                     east  clk_core 0.50  462.95   446.45
axi       every axi_* port, in and out                       south clk_noc  0.50  400      400
control   scan_en, test_mode, scan_in[14:0] (in),            north clk_core 0.50  462.95   446.45
          scan_out[14:0] (out)
control   scan_in[15] (in), scan_out[15] (out)               north clk_noc  0.50  400      400
========= ================================================== ===== ======== ===== ======== ========

The tightest port path of both revisions is the input ``axi_arready`` into the
enable of the read-address channel's clock gate (``u_axi.u_ar_gate``), with
+8.6 ps of setup slack at SS (runs A17 and B22), so the top must keep
``axi_arready`` within its 400 ps. In the scan shift mode
(constraints/scan_shift.sdc) both clock ports carry the 100 MHz shift clock
(10,000 ps), and every port has a share of 0.50, or 5,000 ps, in both
revisions.

The resets carry no input delay. Each is bounded by a maximum delay of 800 ps
from its port, without clock latency, and has no hold check. The crossings
between ``clk_core`` and ``clk_noc`` are bounded to 800 ps in each direction
and have no hold check (constraints/ojai_vmw_common.sdc). A flat timing run at
the top needs the same exceptions.

5 Hold margin at FF
===================

Hold is checked at FF with 8 ps of hold uncertainty (constraints/func.sdc). The
following table gives the worst hold slack at FF in the functional mode by
class of path, as scripts/hold_classes.py reads it from the sign-off timer's
endpoint list. A0's figures come from run A17, the whole sign-off run on A0's
final layout, and the register class equals that run's hold slack of +3.4 ps.
B0's figures come from the timing of run B22, the whole sign-off run on B0's
final layout. The endpoint counts are A0's. B0 counts 2,936 input-port and
38,573 register endpoints, because the worst hold paths to
``u_rsp.out_data[8]`` and ``u_rsp.out_data[105]`` start at ``rsp_ready`` in
B0.

============ ========= ======= ======= ================================================================================
Class        Endpoints A0 (ps) B0 (ps) Worst path of both revisions
============ ========= ======= ======= ================================================================================
input port   2,934     +5.6    +5.6    axi_rdata[33] to u_axi.u_rq.g_entry[5].word_q[33] (D)
output port  1,118     +41.1   +41.1   u_axi.axi_wdata[76] (QN) to axi_wdata[76]
macro pins   2,440     +11.2   +11.2   u_front.sq_lba[8] (QN) to u_walk.u_alloc.u_ring.u_macro/wd_in[8]
register     38,575    +3.4    +3.4    u_axi.u_awq.g_entry[1].word_q[14] (QN) to u_axi.u_awq.g_entry[0].word_q[14] (SI)
============ ========= ======= ======= ================================================================================

An input may thus change up to 5.6 ps before the edge reaches the reference
register without a hold fault inside the block, and the outputs have 41.1 ps
of hold margin beyond the minimum output delay of 0 ps. Flat timing at the chip
top can read the block's internal hold a few picoseconds worse than the block
timed alone, so the top should keep the register margin of +3.4 ps in mind.

6 Resets
========

Both resets are active low and asynchronous, are synchronized inside the
block, and need their clocks running while they are asserted (doc/interface.rst
section 7). The following table gives each reset's minimum assertion, also in
nanoseconds at each revision's period (64 times the period), and what it clears.

========== ====================== ======================== ==================================================
Reset      Minimum assertion      In time                  Effect
========== ====================== ======================== ==================================================
rst_core_n 64 ``clk_core`` cycles 59.26 ns (A0),           clears the core logic and unanswered requests,
                                  57.15 ns (B0)            then the volume table and map cache (256 cycles)
rst_noc_n  64 ``clk_noc`` cycles  51.2 ns                  clears the map-memory side, and walks in flight
                                                           end with MEMORY_ERROR
========== ====================== ======================== ==================================================

After a core reset ``req_ready`` rises only when that clearing is done, and
after a map-memory reset the extents taken for the ended walks are lost. The
slave on the AXI4 port must be reset together with ``rst_noc_n`` and drop
every outstanding transaction, because the block reuses read IDs afterwards.
While a reset is asserted, ``req_ready`` and ``rsp_valid`` are low (core reset)
and every AXI valid and ready output is low (map-memory reset), from the edge
at which the reset port falls: a chain of two flops with asynchronous set and
reset in each synchronizer gates them. The reset ports therefore also reach
these outputs, within the same 800 ps bound. The pass-through keeps flowing
during either reset. In test mode each port reset passes around its
synchronizer.

7 Scan
======

Every flop but the four of the output-enable chains (section 6), which have an
asynchronous set or reset, is a scan flop, stitched by location after
placement into 16 chains. Chains 0 to 14 hold the ``clk_core`` flops and chain 15 the ``clk_noc``
flops (flow/config.tcl, doc/spec.rst section 9). No record in runs/ or doc/
gives the chain lengths, so they were traced from A0's final netlist
(build/final/ojai_vmw.v) with the function ``trace_chain`` of
scripts/scan_chains.py. B0's netlist gives the same chains, and the lengths
equal those that the stitching step printed in build/place/place.log. The
following table gives them.

============================== ========= ============== ===========================
Chains                         Clock     Flops          ``scan_out`` gives
============================== ========= ============== ===========================
0 to 3, 5 to 8, 10 to 13       clk_core  1,205 each     their complement
4, 9, 14                       clk_core  1,206 each     the bits shifted in
15                             clk_noc   2,634          the bits shifted in
total                                    20,712
============================== ========= ============== ===========================

With the four flops of the output-enable chains, the netlist holds 20,716
flops, the count after synthesis. The scan flops drive their chains from QN,
so the chains of odd length invert, as the trace's parity shows. Chain 15 sets
the load length at 2,634 shift cycles, which is 26.34 us at the 100 MHz shift
clock (2,634 times 10 ns).

The two modes hold the test ports static by case analysis. The functional mode
sets ``scan_en`` and ``test_mode`` to 0 (constraints/func.sdc). The shift mode
sets ``scan_en``, ``test_mode``, ``rst_core_n`` and ``rst_noc_n`` to 1
(constraints/scan_shift.sdc). ``scan_en`` opens every clock gate, and
``test_mode`` passes the port resets around their synchronizers. The views
carry no separate capture mode. The sign-off equivalence checks compare the
netlist with ``scan_en`` at 0 only.

8 Files of A0 and B0
====================

The following table lists the hand-off files of each revision. The LEF and
Liberty are committed under views/ (views/README.rst), and the others stay
build products.

================== ====================================== ========================================= =========
File               A0                                     B0                                        Same
================== ====================================== ========================================= =========
GDS                build/views/ojai_vmw.gds               build/b0/views/ojai_vmw.gds               no
LEF abstract       views/a0/ojai_vmw.lef                  views/b0/ojai_vmw.lef                     yes
netlist            build/views/ojai_vmw.v                 build/b0/views/ojai_vmw.v                 no
Liberty            views/a0/ojai_vmw_{SS,TT,FF}.lib       views/b0/ojai_vmw_{SS,TT,FF}.lib          no
SPEF               build/views/ojai_vmw_{SS,TT,FF}.spef   build/b0/views/ojai_vmw_{SS,TT,FF}.spef   no
SDC, func          build/views/ojai_vmw_func.sdc          build/b0/views/ojai_vmw_func.sdc          no
SDC, scan_shift    build/views/ojai_vmw_scan_shift.sdc    build/b0/views/ojai_vmw_scan_shift.sdc    yes
================== ====================================== ========================================= =========

The last column compares the files' MD5 checksums. The functional SDCs differ
only in the ``clk_core`` period and the ``clk_core`` port delays of section 4.
B0 is a timing ECO of one round on A0's routed layout at 892.9 ps. The change
report of that round (scripts/eco_changes.py) counts 131 resized and 91 re-Vt
instances (222 of 124,977), 40 moved, none added or removed, and no macro
changed. eqcheck proves the netlists of both revisions on R12 equal to the
RTL with ``scan_en`` at 0 (``make eqcheck`` and ``make eqcheck-b0``). B0 keeps A0's outline, pins, macros,
power grid and clock tree, so the LEF is the same, and the timing views,
netlist, GDS and SPEF differ.

Each Liberty model is written in a session of its own corner, from the
SPEF of that corner read back into the timer and from the functional SDC
without ``set_driving_cell`` (flow/views.tcl), and the session stops
without a model if the block fails setup or hold at that corner. At SS, for a
rising clock at zero input slew, the models' clock tree paths run from
241.65 to 323.80 ps for ``clk_core`` (324.14 ps in B0) and from 224.05 to
250.36 ps for ``clk_noc``, against the register means of section 3. The
models leave out the path exceptions with ``-through`` or ``-to``, among them
the clock-crossing bounds, so they may be too tight there, and a flat run at
the top with the netlist and SPEF gives the exact figure.

9 Known open items
==================

- The walk state is kept in flops rather than in the context macros, 190 bits
  per context at about 1,450 cells each, so ``CONTEXTS`` stands at 32, the
  bottom of the accepted range (doc/spec.rst section 4.1).
- The static IR drop on VDD is 2.42% (A0, run A17) and 2.48% (B0, run
  B22) on R12, which leaves the chip's grid 0.08% and 0.02% (section 2). The
  drop is local, at the west edge between y = 40 and 50 um, where 386 port
  buffers of ``pt_in_data`` and ``pt_in_side`` stand stacked above the
  region of the zero detector (README section 2).
- With the delivered 32 contexts the miss rate is 86% of its bound at read
  latencies of 96 and 100 ns, 85% at 88 ns and 84% at 80 ns (doc/spec.rst
  section 8, run V10); the target of 85% holds for a DRAM round trip of 88
  ns and more.
- The ``clk_core`` skew over all registers is 68.6 ps at SS on R12, because
  the registers behind clock gates arrive late, while the port registers stay
  within 24.6 ps of the mean (runs/clock_report_a0.txt).
- Four mutants of the whole draw and one of the control draw survive the
  bench (26 of 30 and 19 of 20 caught in runs A19 and B22, above the
  limits), none proved equivalent (README section 2).
- The sign-off DRC ran on 128 of the die's 640 windows, and LVS ran without
  device extraction, since the kit has no LVS deck (runs A17 and B22).
