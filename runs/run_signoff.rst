=============================================
Routed layouts and sign-off runs (R4 to R6)
=============================================

1 Layouts
=========

R3 had failed global routing (GRT-0232) at one column of gcells, x = 274.7 um,
y = 1 to 20 um. The congestion report's nets there were pass-through outputs,
response data and walk-engine nets, all running east to west::

    violation type: Horizontal congestion
        srcs: net:clknet_0_u_axi__03348_ ... net:pt_out_data[121] net:pt_out_data[189] ...
        comment: capacity:27 usage:30 congestion:3
        bbox = (274.7400, 13.6800) - (275.3100, 14.2500) on Layer -

The free ring (42 um tall) stood under the macro row at x = 273.7 um, so with
the row it formed a wall from y = 28 um to the north edge, and every wire
between the west and east parts of the south band passed in the 28 um below
it. The ring moved into the row's west end, paired with the volume table
across a channel (doc/floorplan.rst, commit 3a0ec0e). The core became
395.01 x 152.28 um (2.59:1) at 62%.

========================= ============== ==============
Placement estimate        Ring below row Ring in row
========================= ============== ==============
tracks over 115%          9,358          949
die share over 100%       25%            10%
global route              failed         0 overflow
========================= ============== ==============

A trial that clocked the macros 70 ps ahead of the registers, to spare the
hold buffers on their inputs, did not lower the count (8,595 against 8,346
after the tree): the hold buffers sit at flop inputs (8,127 at D, 4,085 at
SI), not at the macros, so the trial was dropped.

R5 (commit 5859076, the layout of revisions A0 and B0) adds a buffer beside
every port but the clocks (2,083), kept out of timing repair, and the repair
stage on the routed layout (flow/eco.tcl). Slack by the layout tool's timer
at SS 0.63 V 100 C with 5% OCV:

=================== ============ ============ ============= ===========================
Stage               clk_core     clk_noc      Hold core/noc Other
=================== ============ ============ ============= ===========================
placement           +51.0 ps     +74.6 ps     +20.7 / +23.8 2,083 port buffers
clock tree          +13.5 ps     +9.4 ps      +5.6 / +5.1   skew 31.6 / 14.4 ps
global route        -2.8 ps      -30.3 ps     +5.8 / +6.5   0 overflow
detailed route      -38.6 ps     +11.1 ps     -2.7 / +2.3   0 violations
repair, round 1     +1.6 ps      +11.2 ps     +3.7 / +5.8   105 cells resized
repair, round 2     +5.9 ps      +11.2 ps     +3.7 / +5.8   12 more
=================== ============ ============ ============= ===========================

(The figures before repair, clock tree to detailed route, are those of R4,
which differs from R5 only in the six port buffers that repair had removed;
R5's own detailed-route figures are in the repair log's round 0.)

Global routing reads the tree very differently from the placement estimate:
before its repair, clk_core was at -242 ps and hold at -118 ps (543 ends),
which the stage's repair closed. This is the jump that broke R3.

Revision B0 repairs R5's A0 layout at clk_core 892.9 ps (make b0):

=================== ============ ============ ===========================
Round               clk_core     Hold core    Changes
=================== ============ ============ ===========================
0 (A0 layout)       -26.1 ps     +3.7 ps      330 ends failing, TNS -2,451 ps
1                   +0.6 ps      +3.6 ps      495 cells resized (221 Vt)
2                   +5.4 ps      +3.6 ps      9 more
3                   +5.4 ps      +3.6 ps      none
=================== ============ ============ ===========================

A0 has 122,161 cells (113,236 placed cells by A3's placement check, 8,905
taps and 20 macros) and 13.4% SLVT. Neither revision has a router marker
after repair.

2 Sign-off runs
===============

S1 was the first whole run, on R4 before the repair stage existed. It was
stopped after 95 minutes in the timing audit, which searches from each of
the 2,125 port bits in turn (about 4.4 s each in the functional mode, two
passes), so it would have reached its 240-minute time-out. Its results up to
then led to the changes of commit f5c795b::

    FAIL  electrical   fail port_buffers: 76 ports meet logic with no buffer or pad between
    OPEN  slack        fail setup/func/SS: -0.016975 ns (at least 0), u_walk.u_match.g_ctx[17].vol_r[5]$_DFF_P_/QN
                       to u_walk.u_match.g_ctx[15].node_r[7]$_DFFE_PP_/D
                       fail setup/scan_shift/SS: -0.12004 ns, rst_core_n to u_walk.u_alloc.aw_addr[17]$_DFFE_PP_/D
                       fail output_setup/scan_shift/SS: -4.7187 ns, rst_noc_n to axi_bready
    FAIL  rtl          fail registers: 3769 of 20386 registers' next states differ from the RTL
    PASS  crossings, equiv, lvs, drc, routing, ir, power, gatesim, coverage, bench

The layout tool had read that functional path at -18.3 ps. In shift mode the
resets pass the synchronizers and reach every register, which the 0.8 ns
crossing bound timed; the shift mode now holds them inactive. eqcheck proves
the final netlist equal to the RTL (exit 0), so the registers that the rtl
check finds different from a matching state are listed under [[retimed]].

A1 ran every check but the four that need the audit (clocks, sdc,
constrained, exceptions) on R4 with the repair stage: all slack items passed
in both modes at SS, TT and FF, and six AXI handshake inputs had no port
buffer, which led to R5.

A2 and B1 ran on R5 (commit 5859076): A2 every check of A1 but bench,
coverage and mutants, B1 the layout, logic and timing checks of B0 (not
gatesim, power, IR drop or rtl). A restart of the machine stopped both
before their routing, drc and goals checks (A2 also before ir, rtl and
gatesim); the checks that had ended all passed. Worst slack by the sign-off
timer, in ps, clk_core and clk_noc, with extracted parasitics and 5% OCV:

============== ============ ============ ============ ============
Corner         A0 setup     A0 hold      B0 setup     B0 hold
============== ============ ============ ============ ============
func SS        +16.2, +3.5  +9.6, +20.5  +8.7, +3.5   +9.6, +20.5
func TT        +127, +95    +8.9, +10.1  +115, +95    +8.9, +10.1
func FF        +172, +146   +3.1, +5.7   +159, +146   +3.2, +5.7
scan_shift SS  +4,289       +9.6, +20.5  +4,301       +9.6, +20.5
============== ============ ============ ============ ============

The crossings' 0.8 ns bound has +78.6 ps on its worst path (a read-FIFO word
into the match table). The sign-off timer reads clk_core about 10 ps better
than the layout tool (+16.2 against +5.9 ps in A0). B0's frozen check found
only resized cells, and equiv proves its netlist equal to the synthesized one.

3 Sign-off runs on the rebuilt R5
=================================

The build folder did not survive the restart, so R5 was rebuilt from commit
5859076 with ``make final b0 THREADS=8``: 15 minutes from the RTL to A0's
GDS. The repair log gave the same figures as before (clk_core +5.9 ps,
clk_noc +11.2 ps, hold +3.7 and +5.8 ps; B0 +5.4 ps), so the flow repeats at
a fixed thread count. The sign-off configuration is that of commit 5859076.

====== ========= ============================================= ========================================
Run    Revision  Checks (``--only``)                           Result
====== ========= ============================================= ========================================
A3     A0        every check but clocks, sdc, constrained and  24 passed, none failed;
                 exceptions, with ``--record``, -j 3           SIGNOFF PARTIAL (runs/signoff_a3.txt)
A4     A0        clocks, sdc, constrained, exceptions, -j 4    3 passed, clocks failed (runs/signoff_a4.txt)
B2     B0        layout and logic checks, -j 2                 stopped; lock, size, design,
                                                               structure, placement, equiv, frozen,
                                                               lvs and grid had passed
B3     B0        lock, design, bench, crossings, routing,      11 passed, none failed; SIGNOFF PARTIAL
                 corners, parasitics, slack, electrical,
                 macros, goals, with ``--record``, -j 2        (runs/signoff_b3.txt)
B4     B0        drc, -j 4                                     passed (runs/signoff_b4.txt)
B5     B0        power, ir, gatesim, -j 4                      3 passed (runs/signoff_b5.txt)
====== ========= ============================================= ========================================

3.1 Run A3
----------

A3 (runs/signoff_a3.txt) passed every check that it ran: lock, design, bench
(14 runs), coverage, mutants, gatesim (20 runs), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack (36 items), electrical (13 items) and goals. It
took 3 hours 2 minutes beside A4 and B2. Its figures, now in
runs/signoff.csv:

=========================== ===========================
Figure                      A3
=========================== ===========================
cells (synthesized)         79,280
cell area                   16,422.7 um2
die area                    61,338.9 um2
wire length                 1.612 m
power (TT, bench workload)  161.83 mW
worst setup slack           +3.5 ps (clk_noc, func SS)
worst hold slack            +3.1 ps (clk_core, func FF)
static IR drop              VDD 1.31%, VSS 1.44%
=========================== ===========================

runs/signoff_a3_paths.txt lists the worst setup and hold path of each path
group in each mode and corner, generated from the run's timing reports by
scripts/signoff_excerpt.py. The tightest are clk_noc's setup from the
``axi_wready`` port to the write-channel clock gate (+3.5 ps at SS) and
clk_core's hold from the cache's entry register to the front end's parity
counter (+3.1 ps at FF).

What its notes leave out, as the command states them:

- drc ran the kit's deck on 128 of the die's 640 windows, and 88,045 markers
  in 14 rules that the kit's stock blocks also break were not judged. The
  memory macros are black boxes.
- lvs traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and no device was extracted.
- rtl: 984 of 59,805 compare points (the macros' write-data pins) rest on
  20,000 random cycles, not on a proof.
- power and IR drop count the macros only as far as their Liberty states,
  and the activity has no glitches.
- Paths through the macros are timed on their typical view only.
- mutants: 26 of 30 and 19 of 20 caught, as in CI. The survivors are a
  stuck compare in the match unit's done flag (rtl/vmw_match.sv line 278),
  an inverted clock at one AXI queue's clock gate (rtl/vmw_clock_gate.sv),
  bit 0 of the read-pointer synchronizer's reset value (rtl/vmw_sync.sv), and
  two inverted constants in the match unit's entry update (lines 951 and
  1016). They have no test that catches them yet.

3.2 Run A4
----------

A4 ran the four checks that need the full timing audit, beside A3. Its
timing sessions took 17 minutes for the functional mode at each corner; the
audit then searched from each port bit, once without and once with the path
exceptions, in both modes at once, and the run ended after 4 hours 26
minutes (15,977 s). sdc (23 items), constrained (19) and exceptions (3)
passed; the command counted 83,830 timed endpoints, 13 exceptions and 3,424
excepted endpoints, and notes that the resets are timed by set_max_delay
alone. clocks passed 14 of 16 items: the tree in both modes, and the port
registers within 21.4 ps (clk_noc, limit 40 ps) and 22.0 ps (clk_core,
limit 46.3 ps) of the mean arrival at every corner. It failed on clock-pin
slew at TT in both modes:

::

    fail slew/func/TT: 65.716 ps (at most 60), u_axi.u_rq.g_entry[3].word_q[133]$_DFF_P_/CLK; 8 of 19137 pins over

The project's clock report had read only SS and FF and judged no slew
without an SDC limit, so it had not seen this. It now reads TT as well and
holds register and macro clock pins to 60 ps there; on the same layouts it
finds the same 8 pins, the worst at 65.9 ps, in A0 and in B0. The failure is
on the pending list until a clock ECO on the routed layout mends the leaf
that drives them.

3.3 Revision B0
---------------

B2 was started beside A3 with two jobs. When free memory fell to 6 GB, with
the timing sessions of both runs open, it was stopped, and started again
once A3's timing had ended. Its second start passed lock, size, design,
structure, placement, equiv, frozen, lvs and grid (runs/signoff_b2.txt), but
its DRC windows would have run two at a time for over three hours, so it was
stopped again and its remaining checks ran as B3 and B4.

B3 passed lock, design, bench (14 runs at clk_core 0.8929 ns), crossings,
routing, corners, parasitics, slack (36 items), electrical (13 items),
macros and goals, among them B0's own goal, a clk_core period of at most
0.8929 ns. Its figures are in runs/signoff.csv beside A3's;
runs/signoff_b3_paths.txt lists its worst paths. B0's worst setup slack is
+3.5 ps (clk_noc, as in A0) and clk_core's +8.7 ps at SS; its worst hold
slack +3.2 ps at FF. B4 passed drc on the same 128 windows as A3, with
87,990 markers in the 14 rules that are not judged.

B0 keeps A0's RTL and bench, so coverage and mutants, which judge the RTL,
were not run again for it. B5 passed power (165.18 mW at TT, against A0's 161.83), IR drop (VDD 1.34%,
VSS 1.47%) and gate simulation (20 runs) on B0. rtl was not run on B0: equiv proves its netlist equal to the synthesized one (B2).


4 Layout R6: split clock leaf
=============================

A4's slow clock pins all hung on one leaf of clk_noc behind the clock gate of
the AXI read queue's entry 3. Its BUFx12f drove 23 registers spread over
69 um of the south edge (x = 189 to 258 um, y = 1 to 7 um), with 103.8 um of
wire and 22.8 fF of wire load. The slew rose with the distance from the
buffer, to 73.1 ps at SS and 65.9 ps at TT at the east end, while the FF
reading (63.5 ps) showed that the wire's resistance, not the buffer, set it.

The eco stage (flow/eco.tcl, commit 713d4df) now splits each routed leaf
with a register or macro clock pin over 62 ps at SS before its repair
rounds. The leaf buffer is cloned on its own parent net, the loads are split
at the median along the longer side of their box, and each buffer is placed
at the centre of its half. The two buffers are legalized with every other
cell held, and the three nets whose pins changed are routed again. The
threshold at SS keeps TT near 56 ps on such wire-bound leaves. Only this
leaf was over it (11 loads stay, 12 move to the clone). A trial of the
layout tool's repair_clock_tree with a 62 ps slew target on the same routed
layout undid its own round (clk_core setup -57.1 ps) and was dropped.

The table gives the project's clock report (make clock-report, with the
views' SPEF) at the register clock pins, in the functional mode:

=================================== ============ ============
Figure                              R5           R6
=================================== ============ ============
worst clock-pin slew, TT, clk_noc   65.9 ps      41.7 ps
worst clock-pin slew, TT, clk_core  43.3 ps      43.3 ps
register pins over 60 ps at TT      8            0
clk_noc skew at SS                  25.7 ps      21.3 ps
clk_noc port registers at SS,       19.1 ps      14.5 ps
largest distance from the mean
eco result, clk_core / clk_noc      +5.9 / +11.2 +5.8 / +11.1
eco hold, clk_core / clk_noc        +3.7 / +5.8  +3.7 / +3.6
B0 eco result, clk_core             +5.4         +5.6
=================================== ============ ============

Slack is by the layout tool's timer at SS (setup) and FF (hold). R6 has
113,236 placed cells (13.6% SLVT), 8,905 taps and 20 macros in A0, and two
more cells in B0. make clock-report and make clock-report-b0 pass in both
modes at SS, TT and FF (runs/clock_report_a0.txt, runs/clock_report_b0.txt).

5 Whole run A5 and run B6 on R6
===============================

A5 is the first whole sign-off run on a final layout:
``signoff run signoff/ojai_vmw.toml --record -j 4`` on revision A0 (layout
R6, commit 713d4df), in a separate checkout of that commit with copies of
its synthesized netlist, DEF and GDS. It took 4 hours 7 minutes (14,845 s) (runs/signoff_a5.txt).
Its verdict is ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. Revision A0 is
signed off at 1.08 GHz.

The clocks check passed all 16 items. The worst register clock pin sees
43.0 ps of slew at TT (u_axi.u_arq.g_entry[1], limit 60 ps; 65.7 ps in A4),
and the port registers lie within 15.4 ps (clk_noc, limit 40 ps) and
22.0 ps (clk_core, limit 46.3 ps) of the mean arrival at every corner. The
other figures are those of A3 within a few tenths of a percent: power
161.83 mW at TT, IR drop 1.31% on VDD and 1.44% on VSS, 26 of 30 and 19 of
20 mutants caught with the same five survivors, lines 98.5% and branches
98.4% covered, and 88,038 DRC markers in the 14 rules that are not judged,
on 128 windows. ``--record`` wrote the figures to
runs/signoff.csv, whose B0 rows are still those of B3 on R5.

Its worst slack by the sign-off timer, in ps (runs/signoff_a5_paths.txt),
against A3 on R5:

============== ============= ============= ============= =============
Corner         A3 setup      A3 hold       A5 setup      A5 hold
============== ============= ============= ============= =============
func SS        +16.2, +3.5   +9.6, +20.5   +16.2, +3.5   +9.6, +17.8
func TT        +127, +95     +8.9, +10.1   +125, +96     +8.8, +10.1
func FF        +172, +146    +3.1, +5.7    +172, +146    +3.1, +4.6
============== ============= ============= ============= =============

(clk_core first, clk_noc second.) The split leaf brought the read queue's
entry 3 a few picoseconds earlier, so clk_noc's hold from that entry's scan
output into entry 1 fell from +5.7 to +4.6 ps at FF, and its worst hold at SS
(+17.8 ps) now runs from that entry to an ``axi_awaddr`` register. The tightest setup path is still ``axi_wready``
into the write channel's clock gate (+3.5 ps at SS).

B6 ran B0's checks on R6 with two jobs, beside A5, after two starts that
its memory guard stopped while both runs had their timing sessions open.
Its command was ``signoff run signoff/ojai_vmw_b0.toml --only`` with every
check but coverage, mutants (which judge the RTL that B0 shares with A0)
and the audit's four. It passed lock, size, design, structure, equiv,
frozen, grid, placement, lvs, crossings, bench, electrical, parasitics,
slack, corners, power, macros and ir (VDD 1.34%, VSS 1.47%), and was then
stopped, once A5 had ended, so that routing, drc, gatesim, rtl and goals
could run with six jobs as run B7 (``--only
lock,design,bench,slack,routing,drc,gatesim,rtl,goals -j 6``, 74 minutes,
runs/signoff_b7.txt). B7 passed all nine: routing, drc (128 windows, 87,975
markers in the 14 rules that are not judged), gatesim (20 runs), rtl (the
same 984 compare points on random cycles as A0) and goals, B0's period goal
of at most 0.8929 ns among them. Its slack figures equal B6's. Its worst slack, in ps
(runs/signoff_b6_paths.txt), against B3 on R5:

============== ============= ============= ============= =============
Corner         B3 setup      B3 hold       B6 setup      B6 hold
============== ============= ============= ============= =============
func SS        +8.7, +3.5    +9.6, +20.5   +9.0, +3.5    +9.6, +17.8
func FF        +159, +146    +3.2, +5.7    +160, +146    +2.9, +4.6
============== ============= ============= ============= =============

6 Run B8: a whole run on revision B0
====================================

B8 is the first whole run on revision B0: ``signoff run
signoff/ojai_vmw_b0.toml --record -j 4`` on layout R6 (commit 1b0d53c,
whose layout inputs are those of 713d4df), in a separate checkout with
copies of the synthesized netlist, A0's and B0's DEF and GDS, and B0's
design.json (runs/signoff_b8.txt). In 3 hours 34 minutes (12,836 s) it
passed 24 checks: lock, placement, size, design, structure, grid, frozen,
lvs, crossings, equiv, bench, parasitics, electrical, slack (36 items, the
same worst paths and slack as B6: clk_core +9.0 ps and clk_noc +3.5 ps at
SS, hold +2.9 ps at FF), corners, coverage, power, macros, ir (VDD 1.34%,
VSS 1.47%), routing, gatesim (20 runs), rtl, drc (128 windows, 87,975
markers in the 14 rules that are not judged) and mutants (26 of 30 and 18
of 20; control mutant 103 survived at B0's period, runs/run_verif.rst).
Rebuilt and antenna had nothing to judge.

The timing audit (clocks, sdc, constrained and exceptions) had not ended
when the run was stopped, 5 hours 5 minutes after its start. It searches
from each port bit in turn, one process per mode. Its first pass had
written 2,070 port entries in each mode; in the second, the functional mode
had written 847 and the scan-shift mode 961. The functional mode's rate had
varied from about 20 entries a minute (345 at 4 h 26 min, 743 at 4 h 46
min) to about 6 (847 at 5 h 3 min), so its end was one to three and a half
hours away, past the time left in the session. B0 is therefore still not
signed off, and goals and
record did not run in B8 (B7 passed goals on the same layout). Every check
that the command makes but the audit's four has now passed on B0's R6
layout in one run.

7 Revision B0 by ECO rounds, and run B9
=======================================

Commit 5ad3807 rebuilt B0 as ECO rounds with the clock tree held and the
specification's 27.8 ps of setup uncertainty in both revisions
(runs/run_eco_b0.rst). A0's synthesized netlist and final DEF kept their
sha256 through the change of constraints/func.sdc. One round closed B0:
by the sign-off timer, ``clk_core`` went from -16.8 ps (46 ends, TNS
-333.0 ps) on A0's layout to +11.2 ps, ``clk_noc`` stayed at +3.5 ps and
hold at FF is +2.9 ps (runs B0 r0 and B0 r1, ``--only slack,electrical``).
``--only lock,frozen`` passed all seven items, the layers M8, V8 and M9 and
the clock tree among them.

The views of that commit had a fault: flow/views.tcl wrote each corner's
SPEF but timed the model on wires without parasitics (STA-9772 in each
views log, hold at SS read as -64.6 ps), so the Liberty models' clock paths
were about 100 ps short. Commit d10531a reads the SPEF back before the model
is written and refuses a model of a corner that fails setup or hold; A0's
SS session then read setup +3.2 ps and hold +9.9 ps, against sign-off's +3.5
and +9.6 ps. The committed Liberty of both revisions was rebuilt, and
``--only lock,rebuilt`` passed 4 of 4 items on each.

Run A6 (``signoff run signoff/ojai_vmw.toml --only
lock,design,bench,placement,goals -j 2``, with the restart run of commit
4bdfa63) passed all five checks: the bench's 15 items and the four goals,
the die area of 61,338.9 um2 against the new goal of at most 61,339 um2
among them.

Run B9 is the whole run on B0's final layout: ``signoff run
signoff/ojai_vmw_b0.toml --record -j 4`` in a separate checkout of commit
5ad3807 with copies of the synthesized netlist, A0's final DEF, B0's final
DEF and GDS, B0's design.json and B0's built LEF and Liberty
(runs/signoff_b9.txt). It started at 18:36 and passed 23 checks in its first
2 hours 22 minutes (8,523 s): lock, rebuilt, placement, size, design, grid,
structure, frozen, lvs, crossings, parasitics, electrical, slack (36
items), corners, bench, coverage, power, equiv, macros, ir, routing,
gatesim (20 runs) and rtl; antenna had nothing to judge.
It then passed drc (128 windows, 87,973 markers in the 14 rules that are
not judged) and mutants (26 of 30 and 18 of 20; its bench predates the
restart run, so control mutant 103 survived, as in B8). Its timing audit
started 51 minutes after the run and ended its first pass, 2,070 port
entries in each mode, 2 hours 38 minutes later; the second pass, with the
path exceptions, had reached 912 entries in the functional mode and 1,130
in the scan-shift mode at 23:20, 4 hours 44 minutes after the start. The
run was stopped five minutes later (17,350 s) to land the session. Clocks, sdc, constrained,
exceptions, goals and record therefore did not end in B9, and B0 is not
signed off. IR drop is
1.34% on VDD and 1.47% on VSS.

The audit's rate varied with the ports: the functional mode's first pass
wrote 889 entries in its first hour, 51 in the next 25 minutes and 775 in
the 31 minutes after that. The second pass ran at about half the first
pass's rate in its first 40 minutes (303 entries), then wrote 366 in the
next five. For comparison, the audit of A0's final layout alone (``--only
clocks -j 2``, stopped after 62 minutes) wrote 1,043 entries of the
functional mode in its first 58 minutes, beside B9, so on this machine
A0's audit runs somewhat faster than B0's but of the same order. A whole run on B0 therefore takes about six
hours or more on this machine, and both revisions' whole runs in one
session would need the machine's memory twice over (each holds about
13 GB in its main process and 4.3 GB in each audit process), so
``make signoff`` can also run one revision a session (``SIGNOFF_REVISIONS``).

8 Run B11: revision B0 signed off
=================================

Run B11 is the whole run on B0's final layout: ``signoff run
signoff/ojai_vmw_b0.toml --record -j 8`` in a separate checkout of commit
40866ba with copies of the synthesized netlist, A0's final DEF, B0's final
DEF and GDS, B0's design.json (with the restart run) and B0's built LEF and
Liberty, alone on the machine (runs/signoff_b11.txt). The layout is that of
commit 5ad3807, ECO round 1, rebuilt with ``make final b0 THREADS=8``. The
run started at 00:15 and ended in ``SIGNOFF PASS`` after 16,723 s (4 hours
39 minutes): 30 checks passed, and antenna, levels, faults and record had
nothing to judge (record wrote 17 figures to runs/signoff.csv, which now
holds B11's figures for B0 beside A5's for A0).

With 8 cores and nothing beside it, every check but the audit's four had
ended after 4,320 s (mutants last; slack after 1,175 s, against 3,119 s in
B9). The audit process started at 00:35, wrote its first port entry at
about 00:58, ended its first pass at about 02:50 and its second at 04:53;
clocks, sdc, constrained and exceptions then passed within a minute. Used
memory, sampled each minute (runs/signoff_b11_memory.txt), reached 41,334
MiB at 00:32, while the timing sessions were open, and stayed at about
22,000 MiB through the audit; the largest single process held 19.8 GB
(``/usr/bin/time``, 19,789,308 kB).

================ ============================================================
Check            B11 result
================ ============================================================
slack            36 of 36; clk_core +11.2 ps, clk_noc +3.5 ps at SS; hold
                 +2.9 ps at FF (runs/signoff_b11_paths.txt, the same paths
                 and figures as B9's, line for line)
clocks           16 of 16; clock-pin slew at TT 43.0 ps (at most 60); port
                 registers within 22.0 ps (clk_core, at most 44.6) and
                 15.4 ps (clk_noc, at most 40) of the mean at SS
sdc              23 of 23, with clk_core's 27.8 ps of setup uncertainty
constrained      19 of 19; 83,830 timed endpoints; the resets are timed by
                 set_max_delay alone
exceptions       3 of 3; 13 exceptions, 3,424 excepted endpoints
frozen           7 of 7: logic, pins, outline, clock tree, M8, V8, M9
goals            5 of 5: B0's clk_core period of at most 0.8929 ns and the
                 die area of 61,338.9 um2 (at most 61,339) among them
ir               VDD 1.34%, VSS 1.47% (at most 2.5%)
power            165.2 mW at TT on the bench workload
bench, mutants   15 of 15 bench items; 26 of 30 and 19 of 20 mutants caught,
                 control mutant 103 among those caught
drc, lvs         128 of 640 windows, 87,973 markers in the 14 rules that
                 are not judged; metal traced to the cells' pins
rtl, equiv       978 of 59,805 compare points rest on 20,000 random cycles
rebuilt          4 of 4: the committed LEF and Liberty of B0 equal those built
================ ============================================================

The survivors are mutants 1, 3, 13 and 26 of the whole draw and 110 of the
control draw, as in run B10 (runs/run_verif.rst).

9 Run A7: release run of revision A0
====================================

Run A7 is the release run of revision A0: ``make signoff
SIGNOFF_REVISIONS=a0 THREADS=8`` in a clean clone of commit d2d7e86, with
the specification's lock beside it (lock 2 of 2). The target cleaned the
build, built both revisions and their views at 8 threads (10:32 to 10:41
UTC), ran ``signoff run signoff/ojai_vmw.toml --release -j 8`` (10:41 to
12:59, 138 minutes) and then the project's own layout checks (12:59 to
13:02). The sign-off run ended in ``SIGNOFF PASS`` with 30 checks
passed; frozen, antenna, levels and faults had nothing to judge
(runs/signoff_a7.txt). The own checks all passed: xcheck (0 unknown
values in 2,061 core and 2,386 noc samples), scan-sim (16 chains, 19,457
bits, no mismatch), clock-report and clock-report-b0 (6 of 6 each), formal
(k-induction on smtbmc z3 and abc pdr), frozen-check and
eco-changes-cases (runs/release_a7.txt).

The run was alone on the machine until 12:29, when the build of a second
clean clone of the same commit, for B0's release run B12, started beside
its timing audit; that build's synthesized netlist, both final DEFs and the
views compared equal (sha256) with A7's. Used memory reached 32,936 MB at
10:49, while the timing sessions were open (runs/signoff_a7_memory.txt).
Every check but the audit's four had ended after 2,635 s (mutants last);
the audit's checks ended at 8,284 s. On this machine the run took about
half as long as A5 (4 hours 7 minutes with 4 cores beside other work) and
B11; its audit wrote 28 to 37 port entries a minute in its second pass,
against 2 to 25 in runs B8 and B9.

================ ============================================================
Check            A7 result
================ ============================================================
slack            36 of 36; clk_core +16.2 ps, clk_noc +3.5 ps at SS; hold
                 +3.1 ps at FF (runs/signoff_a7_paths.txt, the same paths
                 and figures as A5's, line for line)
clocks           16 of 16; clock-pin slew at TT 43.0 ps (at most 60); port
                 registers within 22.0 ps of the mean at SS
sdc              23 of 23
constrained      19 of 19; 83,830 timed endpoints; the resets are timed by
                 set_max_delay alone
exceptions       3 of 3; 13 exceptions, 3,424 excepted endpoints
goals            4 of 4; die area 61,338.9 um2
ir               VDD 1.31%, VSS 1.44% (at most 2.5%)
power            161.83 mW at TT on the bench workload
bench, coverage  15 of 15 bench items; lines 98.5%, branches 98.4%
mutants          26 of 30 and 19 of 20 caught; survivors 1, 3, 13 and 26 of
                 the whole draw and 110 of the control draw, as in B11
drc, lvs         128 of 640 windows, 88,038 markers in the 14 rules that
                 are not judged; metal traced to the cells' pins
rtl, equiv       984 of 59,805 compare points rest on 20,000 random cycles
rebuilt          4 of 4: the committed LEF and Liberty of A0 equal those built
================ ============================================================

10 Run B12: release run of revision B0
======================================

Run B12 is the release run of revision B0, from a second clean clone of
commit d2d7e86 with the specification's lock beside it. It ran the steps
of ``make signoff SIGNOFF_REVISIONS=b0 THREADS=8`` one after another, by
hand, so that its build could overlap A7's timing audit: the build
(``make final b0 views views-b0 THREADS=8``, 12:29 to 12:57 UTC, beside A7;
its netlist, both final DEFs and the views had the same sha256 as A7's),
then, once A7's ``make signoff`` had ended, ``signoff run
signoff/ojai_vmw_b0.toml --release -j 8`` with the recipe's memory
sampler (13:02 to 16:05, 182 minutes), then the same own layout checks
(16:05 to 16:08). The recipe's ``make clean`` was not run; the clone was
new. The sign-off run ended in ``SIGNOFF PASS`` with 31 checks passed;
antenna, levels and faults had nothing to judge (runs/signoff_b12.txt).
The own checks all passed (runs/release_b12.txt). Used memory reached
37,701 MB at 13:10 (runs/signoff_b12_memory.txt). Every check but the
audit's four had ended after 3,021 s (mutants last).

A7 and B12 together took 5 hours 36 minutes from A7's start (10:32) to
B12's end (16:08), in one session.

================ ============================================================
Check            B12 result
================ ============================================================
slack            clk_core +11.2 ps, clk_noc +3.5 ps at SS; hold +2.9 ps at
                 FF (runs/signoff_b12_paths.txt, the same paths and figures
                 as B11's, line for line)
clocks           clock-pin slew at TT 43.0 ps (at most 60); port registers
                 within 22.0 ps of the mean at SS
constrained      83,830 timed endpoints
exceptions       13 exceptions, 3,424 excepted endpoints
frozen           7 of 7: logic, pins, outline, clock tree, M8, V8, M9
goals            5 of 5; die area 61,338.9 um2
ir               VDD 1.34%, VSS 1.47% (at most 2.5%)
power            165.2 mW at TT on the bench workload
bench, coverage  lines 98.5%, branches 98.4%
mutants          26 of 30 and 19 of 20 caught; survivors 1, 3, 13 and 26 of
                 the whole draw and 110 of the control draw, as in B11
drc, lvs         128 of 640 windows, 87,973 markers in the 14 rules that
                 are not judged; metal traced to the cells' pins
rtl, equiv       978 of 59,805 compare points rest on 20,000 random cycles
rebuilt          4 of 4: the committed LEF and Liberty of B0 equal those built
================ ============================================================

11 Run A17: whole run of revision A0 on layout R12
==================================================

Run A17 is ``signoff run signoff/ojai_vmw.toml --record -j 6`` on layout R12
(built from commit 355fcfe), started at commit e5da243, whose later commits
change no input of the sign-off command. It ran from 08:44 to 12:13 UTC and
ended in ``SIGNOFF PASS`` with 29 checks passed; frozen, antenna, levels and
faults had nothing to judge, and record wrote its 17 figures to
runs/signoff.csv (runs/signoff_a17.txt). An earlier start with ``--release``
and ``--record`` together was refused by the command before any check ran.

Every check but the audit's four had ended after 4,470 s (mutants last); the
audit's checks ended at 12,506 s, 3 hours 28 minutes in all. The audit's
functional mode wrote 11 to 19 port entries a minute in its second pass
while B0's runs and a layout build shared the machine, and about 90 a
minute at its end.

================ ============================================================
Check            A17 result
================ ============================================================
slack            39 of 39; clk_core +23.2 ps, clk_noc +8.6 ps at SS; hold
                 +3.4 ps at FF (runs/signoff_a17_paths.txt, the same figures
                 as A15)
clocks           16 of 16; clock-pin slew at TT 51.6 ps (at most 60); port
                 registers within 27.2 ps (clk_core, at most 46.3) and 9.9
                 ps (clk_noc, at most 40) of the mean at SS
constrained      19 of 19; 90,142 timed endpoints; the resets are timed by
                 set_max_delay alone
exceptions       3 of 3; 13 exceptions, 3,440 excepted endpoints
goals            4 of 4; die area 61,338.9 um2, miss rate 88%
ir               VDD 2.42% at an input-port buffer of the west edge, VSS
                 1.62% (at most 2.5%)
power            164.8 mW at TT on the bench workload, 135.3 mW of it in the
                 macros
bench, coverage  15 of 15 bench items; lines 98.5%, branches 97.8%
mutants          26 of 30 and 19 of 20 caught; survivors 1, 3, 14 and 27 of
                 the whole draw and 109 of the control draw
drc, lvs         128 of 640 windows, 0 violations, 95,743 markers in the 14
                 rules that are not judged; metal traced to the cells' pins
rtl, equiv       1,004 of 64,522 compare points rest on 20,000 random cycles
rebuilt          4 of 4: the committed LEF and Liberty of A0 equal those built
================ ============================================================

VDD's drop rose from 1.31% in release 1.0 (A7) to 2.42%, 0.08 points under
the limit. Its worst point is a port buffer at the west edge (x = 1.4 um,
y = 44.6 um), one of the input-port buffers that placement inserts (section
13 gives the cause).

12 Runs B18 to B21: revision B0 on layout R12
=============================================

B0's whole run could not be placed beside A17, since both together passed
the machine's memory. Run B18 (``-j 4``) and run B19 (``-j 3``), each
started beside A17's timing audit, were stopped by a memory watch at 45.5
GB, 4 and 26 minutes in; B19 had passed lock, rebuilt, placement, size,
design, structure, frozen, equiv, lvs, grid and crossings. Run B20, the
audit's four checks alone (``--only clocks,sdc,constrained,exceptions -j
2``), was stopped 35 minutes in, before its search of the first port,
because at the audit's rate of that day it could not have ended within the
session (a first start without ``--record`` had been stopped after 18
minutes to add it). Run B21 is every other check
(``--only`` all but the audit's four, ``--record -j 6``) after A17 had
ended.

Run B21 ran from 12:20 to 13:27 UTC after A17 had ended, beside a layout
build and a CI trial, and ended in ``SIGNOFF PARTIAL`` with 26 checks
passed; clocks, sdc, constrained and exceptions were not run
(runs/signoff_b21.txt, runs/signoff_b21_paths.txt). Its 13 figures were
written to runs/signoff.csv; the audit's figures of B0 there are still
those of B11.

================ ============================================================
Check            B21 result
================ ============================================================
slack            39 of 39; clk_core +19.5 ps, clk_noc +8.6 ps at SS; hold
                 +3.4 ps at FF
frozen           7 of 7: logic, pins, outline, clock tree, M8, V8, M9
goals            5 of 5; die area 61,338.9 um2, clk_core period 0.8929 ns
ir               VDD 2.48% at the same port buffer as A17's, VSS 1.67% (at
                 most 2.5%)
power            167.9 mW at TT on the bench workload
bench, coverage  lines 98.5%, branches 97.8%
mutants          26 of 30 and 19 of 20 caught, the survivors of A17
drc, lvs         128 of 640 windows, 0 violations, 95,740 markers in the 14
                 rules that are not judged; metal traced to the cells' pins
rtl, equiv       1,001 of 64,522 compare points rest on 20,000 random cycles
rebuilt          4 of 4: the committed LEF and Liberty of B0 equal those built
================ ============================================================

13 Run B22: revision B0 signed off on layout R12, and runs A18 and A19
======================================================================

Run B22 is ``signoff run signoff/ojai_vmw_b0.toml --record -j 8`` on layout
R12 (built from commit 355fcfe), started at commit 317c0d4, whose misses run
counts the walk rate in steady state (runs/run_repairs.rst, run V10). It
ran alone on the machine but for a CI trial (15:41 to 16:29 UTC), eqcheck of
both revisions and run A19, from 15:09 to 18:45 UTC, and ended in
``SIGNOFF PASS`` with 30 checks passed; antenna, levels and faults had
nothing to judge, and record wrote its 17 figures to runs/signoff.csv (runs/signoff_b22.txt, runs/signoff_b22_paths.txt). Every
check but the audit's four had ended after 2,815 s (mutants last), and the
audit's checks at 12,915 s, 3 hours 35 minutes in all. The
audit's functional mode wrote about 13 port entries a minute through the
``pt_in_data`` ports and over 70 a minute through the others.

================ ============================================================
Check            B22 result
================ ============================================================
slack            39 of 39; clk_core +19.5 ps, clk_noc +8.6 ps at SS; hold
                 +3.4 ps at FF (the figures of B21)
clocks           16 of 16; clock-pin slew at TT 51.6 ps (at most 60); port
                 registers within 27.1 ps (clk_core, at most 44.6) and 9.9
                 ps (clk_noc, at most 40) of the mean at SS
constrained      19 of 19; 90,142 timed endpoints; the resets are timed by
                 set_max_delay alone
exceptions       3 of 3; 13 exceptions, 3,440 excepted endpoints
goals            5 of 5; die area 61,338.9 um2, clk_core period 0.8929 ns,
                 miss rate 87%
ir               VDD 2.48% at port_buffer29773 (x = 1.4 um, y = 44.6 um),
                 VSS 1.67% (at most 2.5%)
power            167.9 mW at TT on the bench workload
bench, coverage  15 of 15 bench items; lines 98.5%, branches 97.8%
mutants          26 of 30 and 19 of 20 caught, the survivors of A17
drc, lvs         128 of 640 windows, 0 violations, 95,740 markers in the 14
                 rules that are not judged; metal traced to the cells' pins
rtl, equiv       1,001 of 64,522 compare points rest on 20,000 random cycles
frozen           7 of 7: logic, pins, outline, clock tree, M8, V8, M9
rebuilt          4 of 4: the committed LEF and Liberty of B0 equal those built
================ ============================================================

Runs A18 to A20 ran A0's checks that read the testbench again on the same
layout after the misses run came to count in steady state, each with its own
``--out``. A18 (``--only design,bench --record -j 2``) passed both and wrote
A0's four bench figures to runs/signoff.csv (miss rate 86%, hit latency 5,
1,000 hits a kilocycle, 48,002 bench cycles). A19 (``--only
design,bench,coverage,mutants,gatesim,goals --record -j 4``) passed design,
bench, coverage, gatesim (22 of 22) and mutants (26 of 30 and 19 of 20, the
survivors of A17), and failed goals, because its die-area goal reads a
figure of the placement check, which the run left out. A20 (``--only
bench,placement,goals -j 2``) then passed all three, goals 4 of 4 (die area
61,339 um2, miss rate 86%). With A17 they cover every check of A0 on the
present testbench and layout.

``make eqcheck`` and ``make eqcheck-b0`` proved A0's final netlist and
B0's round-1 netlist of R12 equal to the RTL (``EQUIVALENT (exit 0)``, with
``scan_en`` at 0). The project's own checks of ``make signoff`` (xcheck,
scan-sim, clock-report, clock-report-b0, formal, frozen-check,
eco-changes-cases and slvt-check-final) passed again on R12 at commit
4c8df2b, with SLVT shares of 13.79% (A0) and 13.81% (B0). A CI trial of commit 8938a06 (clean clone, empty HOME,
``.ci/run``) passed all 25 steps in 47.8 minutes, among them bench-contexts
(422 s), ci-bench (15 bench items, 26 of 30 and 19 of 20 mutants),
layout-check (A0 +12.7 / +7.6 ps) and layout-check-b0 (B0 +12.8 / +7.6 ps).

The VDD drop of both revisions is local. Within 12 um of the west edge and
between y = 40 and 50 um it averages 11.6 mV in A17 (2 to 3 mV elsewhere on
that edge), and the worst node is there. A17's power report puts 1.17 mW in
that strip, against 0.2 mW or less in each other 10 um of the edge's first
12 um, from 420 port buffers (BUFx4), 386 of them on ``pt_in_data`` and
``pt_in_side``. Those pins lie between y = 2 and 44 um, beside the region
of the zero detector and first pass-through stage (x = 1.1 to 91.1 um, y =
1.1 to 39.8 um, flow/floorplan.tcl). flow/place.tcl inserts the port
buffers after the region is made, so they are not its members and placement
keeps them out of it, stacked above its top edge. The IR report's current
file shows as many grid vias per 10 um there as along the rest of the edge.
Adding those buffers to the region would change the layout of both
revisions, so it was tried only in a scratch worktree (layout R14).

Layout R14 is ``make final THREADS=8`` with
runs/patches/input_buffers_region_r14.patch, which applies at commit
4c8df2b and makes each ``pt_in_*`` port buffer a member of the input region
as it is inserted (flow/place.tcl). Its routing ended with no violation,
and ``signoff run signoff/ojai_vmw.toml --only power,ir,slack -j 8`` on it,
in the worktree with its own build folder, gave:

================ =================== =====================================
Figure           R12 (A17)           R14 (trial)
================ =================== =====================================
VDD drop         2.42%, 16.9 mV at   1.93%, 13.5 mV at a clock leaf buffer
                 port_buffer29773    (x = 1.7 um, y = 40.2 um)
VSS drop         1.62%               1.44%
power at TT      164.8 mW            163.7 mW
setup, clk_core  +23.2 ps            +6.5 ps (sign-off), -4.4 ps at the
                                     repair stage
setup, clk_noc   +8.6 ps             -10.9 ps, axi_arready to the
                                     read-address clock gate's enable
hold at FF       +3.4 ps             +2.7 ps
================ =================== =====================================

The drop at the west edge falls from 11.6 mV to 4.6 mV on average between
y = 40 and 50 um, and its worst is now at the region's top edge, where the
clock leaf buffers stand. The changed placement moved the AXI input
``axi_arready``, whose path was already the tightest port path of R12 at
+8.6 ps, to a miss of 10.9 ps, so R14 is not a layout that can be handed
over. The patch stays outside the flow for the next layout of both
revisions.


14 Run A21: release run of revision A0 on layout R12
====================================================

Run A21 is ``make signoff SIGNOFF_REVISIONS=a0 THREADS=8`` in a clean clone
of commit b41f766 with the specification's lock beside it (lock 2 of 2),
alone on the machine. The target cleaned the build and built both
revisions and their views at 8 threads (20:46 to 21:05 UTC); the
synthesized netlist and both final DEFs had the same sha256 as those of
layout R12 in the working build, both GDS files differed from those only
in the dates of their library and structure headers (compared with those
dates blanked), and rebuilt found the committed LEF and Liberty equal to
those built. It then ran ``signoff run
signoff/ojai_vmw.toml --release -j 8`` (21:05 to 00:13, 188 minutes),
which ended in ``SIGNOFF PASS`` with 30 checks passed; frozen, antenna,
levels and faults had nothing to judge (runs/signoff_a21.txt). The
project's own checks then all passed (00:13 to 00:16): xcheck (0 unknown
values in 2,061 core and 2,386 noc samples), scan-sim (16 chains, 21,032
bits, no mismatch), clock-report and clock-report-b0 (6 of 6 each), formal
(smtbmc z3 k-induction and abc pdr), frozen-check, eco-changes-cases and
slvt-check-final (13.79% and 13.81%), and the target printed ``signoff: all
passed`` (runs/release_a21.txt).

Every check but the audit's four had ended after 2,451 s (mutants last);
the audit's checks ended at 11,302 s. Used memory reached 35,461 MB at
21:10, while the timing sessions were open, and held at about 18,800 MB
through the audit; at 21:48 its main process held 10.0 GB and each of the
two audit processes 4.3 GB (runs/signoff_a21_memory.txt).

================ ============================================================
Check            A21 result
================ ============================================================
slack            39 of 39; clk_core +23.2 ps, clk_noc +8.6 ps at SS; hold
                 +3.4 ps at FF (runs/signoff_a21_paths.txt, the same paths
                 and figures as A17's, line for line)
clocks           16 of 16; clock-pin slew at TT 51.6 ps (at most 60); port
                 registers within 27.2 ps (clk_core, at most 46.3) and 9.9
                 ps (clk_noc, at most 40) of the mean at SS
constrained      19 of 19; 90,142 timed endpoints
exceptions       3 of 3; 13 exceptions, 3,440 excepted endpoints
goals            4 of 4; die area 61,339 um2, miss rate 86%, hit latency 5
                 cycles, 1,000 hits a kilocycle
ir               VDD 2.42% at port_buffer29773 (x = 1.4 um, y = 44.6 um),
                 VSS 1.62% (at most 2.5%)
power            164.8 mW at TT on the bench workload, 135.3 mW of it in the
                 macros
bench, coverage  15 of 15 bench items; lines 98.5%, branches 97.8%
mutants          26 of 30 and 19 of 20 caught; survivors 1, 3, 14 and 27 of
                 the whole draw and 109 of the control draw
drc, lvs         128 of 640 windows, 0 violations, 95,743 markers in the 14
                 rules that are not judged; metal traced to the cells' pins
rtl, equiv       1,004 of 64,522 compare points rest on 20,000 random cycles
rebuilt          4 of 4: the committed LEF and Liberty of A0 equal those built
================ ============================================================

Revision B0's release run (``make signoff SIGNOFF_REVISIONS=b0``) has not
been run on R12. Started after A21, it would end about 3.5 hours later,
after the session's time, and the two runs do not fit side by side in the
machine's memory (runs B18 and B19, section 12).
