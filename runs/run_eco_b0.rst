===========================
Ojai-VMW revision B0 rounds
===========================

Revision B0 raises ``clk_core`` from 925.9 to 892.9 ps (1.12 GHz) by timing
ECO rounds on A0's routed layout (R6). The requirements freeze the RTL,
floorplan, macros, pins, power grid and clock tree for the ECO, so a round
may only resize cells, change their threshold voltage, and add or move a
few cells in the data paths. The rounds of this record are from commit
5ad3807.

1 Method
========

Each round is a layout stage of its own (flow/b0_round.tcl, ``make b0``).
Round 1 reads A0's repaired database (build/eco/eco.odb), round N reads
round N-1's, and each writes its own database, DEF and netlist. A round
holds every clock net and every cell that drives one (1,581 nets, 1,579
cells: root, trunk and leaf buffers and the clock gates) with
``set_dont_touch``, runs one round of ``repair_routed_timing`` (setup margin
5 ps, hold margin 3 ps on the layout tool's extraction) and stops with an
error if any tree cell has changed its cell or place. Both revisions use
the specification's 27.8 ps of setup uncertainty on ``clk_core``; 3% of
B0's period would be 26.8 ps.

After each round, scripts/eco_changes.py compares the round's DEF with its
start and fails the stage if resized and re-Vt instances exceed 5% of the
start's instances, if added, moved and removed instances together exceed
2%, or if a macro changed. ``make eco-changes-cases`` requires it to fail on
three spoiled copies of round 1 (cells moved, cells changed to low Vt, one
macro moved by 100 um, the last also in the macros-only comparison of the
final layouts, ``make frozen-check``). Its first version failed that test:
it read no placement from the DEF and so counted no moves. Each round's
netlist is proved equal to the RTL by eqcheck (tools/eqcheck.sh, only exit 0
passes), and its timing is taken from the sign-off command:
``signoff run signoff/ojai_vmw_b0.toml --only slack,electrical -D
b0_def=<round DEF> --out <round folder>``, in B0's functional mode with
B0's constraints. Round 0 is A0's final layout under those constraints.

2 Rounds
========

The table below was written by scripts/eco_round_table.py (``make
b0-rounds``) from those runs. WNS and TNS are each clock's worst and total
negative setup slack at SS over its endpoints in the sign-off timer's
endpoint list; hold is the worst at FF. The changes are counted against the
round's start, with shares of its 122,161 instances (filler and decap left
out).

===== ================================= ================================ ================================ ========================================== =======
Round clk_core setup SS: WNS / TNS (ps) clk_noc setup SS: WNS / TNS (ps) hold FF: clk_core / clk_noc (ps) resized/re-Vt/added/moved/removed (shares) eqcheck
===== ================================= ================================ ================================ ========================================== =======
0     -16.8 / -333.0                    +3.5 / 0.0                       +3.1 / +4.6                      start                                      start
1     +11.2 / 0.0                       +3.5 / 0.0                       +2.9 / +4.6                      298/235/0/55/0 (0.44%, 0.045%)             pass
===== ================================= ================================ ================================ ========================================== =======

At round 0, 46 endpoints of ``clk_core`` fail, the worst by 16.8 ps. Round 1
resized 298 cells and changed the threshold voltage of 235 (0.44% of the
instances, against 5%), moved 55 (0.045%, against 2%), added none and
removed none, and no macro moved. The layout tool's repair reported 555
resize steps, which leave 533 instances on a cell other than their first,
and pin swaps on 73 cells, which ``[frozen] logic`` allows. The flow's own timer read ``clk_core``
at -27.0 ps before and +3.5 ps after the round; the sign-off timer reads
-16.8 and +11.2 ps. One round closes timing, so the ECO is one round
(``B0_ROUNDS = 1``) and round 1 is handed over, with filler and supply
connections added by the final stage. The tightest setup path of B0 is
``axi_wready`` into the write channel's clock gate (clk_noc, +3.5 ps), as
in A0.

The sign-off command's frozen check on B0's final layout against A0's
(``--only lock,frozen``) passed all seven items: logic, pins, outline,
clock_tree, and the layers M8, V8 and M9. It counted 533 resized cells, 55
moved cells and none added or removed, as the project's count did, and
2,483 nets routed again. ``make frozen-check`` found every macro of B0 in
A0's place and orientation. eqcheck proved the round's netlist equal to the
RTL (EQUIVALENT, exit 0).

3 Hold by path class
====================

Chip integration times the two copies of the block flat, where a block's
internal hold can read a few picoseconds worse than the block alone. The
worst hold slack at FF in the functional mode by path class, from the sign-off
timer's endpoint list (scripts/hold_classes.py), is given below. A0's figures
come from the round-0 run (A0's final layout; hold does not depend on the
period), B0's from run B11 on B0's final layout (run B9 gave the same).

============== ========= ========== ========== ===========================================================
Class          Ends      A0 (ps)    B0 (ps)    Worst path (both revisions)
============== ========= ========== ========== ===========================================================
input port     3,094     +9.3       +9.6       ``req_data[69]`` to ``u_front.sk_data[69]``
output port    1,118     +40.0      +40.0      ``u_axi.axi_wdata[125]`` to ``axi_wdata[125]``
macro pins     2,440     +5.9       +5.8       ``u_cache.head[147]`` to a cache macro's ``wd_in[54]``
register       35,261    +3.1       +2.9       ``u_cache.entry_q[1][61]`` to a scan input (``SI``)
============== ========= ========== ========== ===========================================================

The tightest hold paths inside the block are scan-shift paths between
neighbouring flops, which are also timed in the functional mode, and the
write data into the cache macros. The port paths keep more margin.

4 Not done
==========

Rounds 2 and later were not run, since round 1 closed timing. The round
table's timing for round 1 is that of the round's DEF, before filler; B0's
final layout with filler is signed off by run B11 (runs/run_signoff.rst
section 8).
