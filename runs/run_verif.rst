==================================
Coverage and mutants (runs V1, V2)
==================================

Run V1 was ``signoff run signoff/ojai_vmw.toml --only bench,coverage,mutants``
on the RTL of commit 3c0ced6. Run V2 was ``signoff run signoff/ojai_vmw.toml
--only bench,mutants`` on the same RTL, with the restart check below added to
the bench. The draw depends on the RTL alone, and both runs drew the same 30
and 20 mutants.

The figures of both runs are listed below.

============================ ============ ========== ==========
Figure                       V1, before   V1, after  V2
============================ ============ ========== ==========
mutants caught, all          19 of 30     25 of 30   26 of 30
mutants caught, control      14 of 20     19 of 20   19 of 20
line coverage                not measured 98.5%      not run
branch coverage              not measured 98.4%      not run
============================ ============ ========== ==========

Run V1
======

The coverage build failed the workload run with a hit latency of 376 cycles.
The cause was in Verilator's coverage build, which evaluated conditions of the
form ``handle == null && !flag`` wrongly (seen in a ten-line reproducer), so
the request driver dropped four requests. Every handle test now stands in its
own ``if``.

New checks, all in existing runs: extents with varied page-number bits, a core
reset while reads wait 1.5 us, resets in test mode with walks in flight, an
exact walk counter under cached writes and leaf-less walks, writes ending under
a burst of fills each followed by a read of its page, a second write during
leaf creation, 32 leaves created at once, ``req_ready`` low while a volume
write waits, a verdict pattern across the 512-page store, and reads whose
directory entry is invalid.

Run V2: restart beside held walks
=================================

Survivor 29 of V1 inverts LBA bit 22 of the allocation key in the compare that
forms ``al_lose`` (rtl/vmw_match.sv line 613). ``al_lose`` makes a context in
RESTART give way to the miss of the same cycle on its directory line. With the
mutant a restart passes every real meeting of this kind and gives way to a miss
whose directory line differs from its own in bit 22 only. A missed meeting
costs at most one extra walk, because the allocation search still keeps a
second owner from allocating, and no run knows the walk counter exactly in a
race. A false meeting makes the restart wait in RESTART_WAIT for the context
that the miss took.

The alloc run now sends two first writes of one page, so the second attaches
to the first and restarts when the first is released. A READ of 256 pages on
the directory line that differs in bit 22 is presented when the slave gives the
write response of the first write. Its misses then fill the miss register in
every cycle around the restart's search. The slave model holds the root read of
that line (``held`` in tb/vmw_axi_mem.sv) until the second write has returned,
and the check fails if that takes more than 3,000 cycles. Section 4.3 of the
specification lets a restart wait only for owners of its line, directory nodes
of its directory line and a miss of the same cycle on its directory line. The
second write must therefore return while the other line is held.

The alloc run was measured on the RTL and on mutant 29, built from the mutated
netlist of the sign-off run.

====================== =========== ===========
Bench                  RTL         mutant 29
====================== =========== ===========
V1                     BENCH PASS  BENCH PASS
V2                     BENCH PASS  BENCH FAIL
====================== =========== ===========

The mutant fails with::

    [73261.416 ns] CHECK FAILED: restarted write waited for the held walks of another directory line

On the RTL the restart's search came 14 cycles after the first miss of the
stream, and 6 cycles after the last of the two gaps that the cache update of
the first write leaves in the stream. To measure the margin, the READ was delayed by a further 0 to 18 cycles
in a copy of the bench. The mutant failed for delays of 0 to 14 cycles and
passed at 15 and 18. The RTL passed at every delay.

Survivors
=========

The four survivors over all modules and the one of the control draw are
listed below. Each was judged by reading the RTL and the mutated netlist, not
by a proof.

================================ ==================================================
Mutant                           Why no output changes
================================ ==================================================
owner hold ignored (match 278)   a stale miss still reaches the search before the
                                 owner is released; only miss latency moves
inverted clock, AW FIFO entry 3  the word is written half a cycle early with the
                                 same data and read only after its pointer crosses
R FIFO pointer sync reset value  ``rq_full`` can differ for one cycle, while
                                 ``noc_up`` is low and masks it
flush branch, entry load         the flushed context answers MEMORY_ERROR, whose
                                 payload is forced to 0
root branch, entry load          the context answers NO_DIRECTORY, whose payload
(context 22, match 1016)         is forced to 0, and its next miss loads the
                                 entry again
================================ ==================================================

Owner hold ignored. A cache write takes the edge that ends the cycle in which
the cache is in ST_WRITE (cycle X). ``fill_claim`` is high in the READ and
WRITE cycles, so the last lookup that reads the old line drives ``lk1_valid``
in the GAP cycle X-1 and is in the miss register in cycle X+2. The owner sees
``cq_done_valid`` in X+2 and is in DONE from X+3. With no hold it can be picked
in X+3 at the earliest, so ``own_q`` falls at X+4 and ``cp_valid`` releases its
waiters in X+4. The stale miss therefore still matches the owner and goes to
RESTART_WAIT, as it does with the hold. What changes is that the owner's
response and the restart of its waiters come up to three cycles earlier. The
interface fixes the latency of hits only.

Inverted clock on AW FIFO entry 3. ``word_q`` of entry 3 loads at the falling
edge of ``clk_core`` in the cycle in which ``load`` is high. It takes
``wdata`` from core registers that hold through the cycle, so it gets the same
word half a cycle early. ``wgray`` steps at the next rising edge, and the noc
side reads entry 3 only after ``wgray`` has passed ``u_sync_wgray``. The write
side writes entry 3 again only after the synchronized ``rgray`` shows it read.

R FIFO pointer sync reset value. ``u_rq.u_sync_rgray.sync_q`` resets to 0001
instead of 0000. It differs while ``rst_noc`` is asserted and until the first
edge after, where ``sync_meta`` (reset to 0) replaces it. Only the value of
``rq_full`` loaded at that edge can differ. ``noc_up`` is low then, because it
rises only after ``noc_settle`` has counted to 3, so ``axi_rready`` (``~rst_noc
& (~noc_up | ~rq_full)``) is 1 and ``rq_push`` is 0 with either value.

Flush branch, entry load. The mutant sets ``ent_ld_leaf`` in the flush branch.
A context whose work gate is open in the flush cycle (its R beat or B response
arrives then) then keeps ``{ext_page, 2'b00}`` in ``entry_q`` in place of its
old entry. The flush puts the context in DONE with ST_MEMORY_ERROR, and from
DONE the entry is read only by the completion. vmw_walk forms the payload as
``cp_status <= ST_ZERO ? cp_entry : 0``, so the response carries payload 0 with
either entry. The next miss that takes the context loads ``entry_q`` again. No
AXI write and no cache update selects a flushed context: the flush clears
``aw_a_valid`` and ``aw_stage``, and a context in UPDATE_ISSUE or UPDATE_WAIT is
not flushed.

Root branch, entry load. In the mutated netlist the inverted constant is the
0 that ``ent_ld_zero`` keeps in the ROOT branch of context 22 alone, not
``LVL_ROOT`` in the comparison. When that context's root read finds no valid
root entry, the mutant clears ``entry_q`` to 0 in place of keeping it, on a
READ or a WRITE, and the context ends in DONE with ST_NO_DIRECTORY. From
there the entry is read only by the completion, whose payload is 0 for that
status, and every later state of the context follows a new miss, which loads
the entry from the return beat. The update and write fields read the entry
only in their own states. A private copy of the bench kept a signature of
every output port in every cycle, valid or not, and added a run in which all
32 contexts, context 22 among them, end NO_DIRECTORY holding a non-zero
entry. The mutant fired in that run (context 22 held its old entry for 8
cycles on the RTL and for none on the mutant), and the signatures of all 11
runs were equal on the RTL and on the mutant. A mutant that compares the
level with LVL_DIR instead, which the description also fits, is caught by
the range run, whose walks that find no directory or no leaf follow a
mapped walk on the same context; the scoreboard then sees the stale payload::

    CHECK FAILED: response tag 43 index 0 UNMAPPED payload 0000000002af0001 ... READ vol 6 lba 00000200 zero 0, allowed: UNMAPPED 0000000000000000

The probe bench was not committed, because it catches no mutant.

The bench checks that a volume write waits with ``req_ready`` low until
every earlier request has returned. A free-ring push takes effect at once,
as the interface's table of meeting requests states, and the mixed-traffic
phases push extents while writes are in flight.

Run B8: a control mutant at B0's period
=======================================

Run B8 (the whole run on revision B0, runs/run_signoff.rst section 6) drew
the same mutants as A5 and caught 26 of 30 and 18 of 20. The new survivor
is control mutant 103::

    survivor 103 (control): rtl/vmw_match.sv:1067: 'level_q[c] != LVL_LEAF'
    stuck at 1 in 'if (al_clear) begin', in the logic of u_walk.u_match.node_d

The condition is stuck in the node register's logic only, so a context that
restarts at the leaf level keeps its level but loads the root node: it then
reads its leaf entry from the root page, and a WRITE writes the new extent
there. A5 caught it at A0's period, and so did the CI trial of commit
73da570 (in the reset run); B8, at B0's period (``+period_ns=0.8929``), did
not. The mutant is not equivalent: in
poppy, from four-state start values, the alloc run fails on it at both
periods (``write of 0000000000000002 at 0010000110, outside every directory
and leaf``, at 24.8 us at B0's period). A probe in a copy of the RTL (not
committed) showed that run restarting four contexts at the leaf level by
25.5 us at B0's period in poppy. The sign-off command runs the bench in
Verilator with random start values (``+verilator+rand+reset+1``), where the
restarts that follow depend on the clock ratio and on those values.

Trial V3 added a directed case to the alloc run: four cached lines, then
twelve first writes, three to each line back to back. In poppy it made eight
leaf-level restarts at both periods. ``signoff run signoff/ojai_vmw_b0.toml
--only lock,design,bench,mutants`` then caught mutant 103, but at 76.5 us,
in later writes of the same run, not in the new case, and mutant 25
(``'idx == 7'(c)' stuck at 1`` in ``done_hot``), caught before, survived, so
25 of 30 were caught, below the 26 required. The case was not committed.
Mutant 103 stays open: the bench has no case that restarts a context at the
leaf level in every simulator and at both periods.

Run V4: restarts at the leaf level
==================================

A new run, ``+test=restart``, leaves the traffic of the other ten runs as
it was. It reads one page of a line, so that the line is cached, then sends
32 first writes of the line's four pages, eight to each. The first becomes
the owner. The slave holds that owner's write response (``held_write`` in
tb/vmw_axi_mem.sv) until all 32 writes have been accepted, its entry write
has gone out and 300 more cycles have passed, so the other 31 wait for the
owner at any clock ratio. Then they restart from the leaf one after the
other. While the response is
held, the run checks that there is one entry write, no read and no response.
After the writes drain, it checks that each page's leaf entry is MAPPED and
equal to the payload of all eight writes of that page, that the root pages
are unchanged, that four extents were taken, that every read after the
release was of the leaf beat, and that a READ of the line returns the new
entries. The count of leaf reads is printed, and the run fails on a count
below one. The run does this for two lines of volume 18, at LBA 0x104 and
0x1f0. The owner of the first line is the first context freed, and the read
that caches the second line takes it, so the second line has another owner
and every context waits and restarts in one of the two lines.

Each line gave 31 leaf-level restarts in poppy at both periods, from
four-state, random, all-zero and all-one starts, and in Verilator with
``+verilator+rand+reset+1`` and seeds 1 to 3. The run takes 0.6 s in
Verilator. Mutant 103 was applied by hand in a copy of the RTL, once in
every context and once in each context alone (a plusarg chose the context in
the Verilator build). Every version failed the run at both periods in poppy
and in Verilator on a write of the new extent into the root page, for
example with context 16 alone::

    CHECK FAILED: write of 0000000010fdaeb9 at 0010000820, outside every directory and leaf

The version with no context mutated passed. Then ``signoff run CONFIG
--only lock,design,bench,mutants -j 4`` was run with both configurations.

======================= ================ ================
Figure                  A0 (0.9259 ns)   B0 (0.8929 ns)
======================= ================ ================
bench                   11 runs pass     11 runs pass
mutants caught, all     26 of 30         26 of 30
mutants caught, control 19 of 20         19 of 20
mutant 103              caught, restart  caught, restart
mutant 25               caught, alloc    caught, alloc
wall time               985 s            922 s
======================= ================ ================

The survivors are those of A5: 1, 3, 13 and 26 of the whole draw and 110 of
the control draw. Mutant 103 failed at 5234.573 ns (A0) and 5123.373 ns
(B0), the times at which the copy with only context 16 mutated fails, so the
sign-off command's mutant changes that context alone. Both runs ended in
SIGNOFF FAIL on the lock check alone, since they ran on a checkout whose
limits file predated the die-area goal of the specification; the bench and
mutants checks passed. The run was then given an explicit failure if the
writes are not all accepted within 4,000 cycles, a branch that these runs
did not take.

Run B10 repeated the check on commit 4bdfa63, which holds the restart run
with that failure branch: ``signoff run signoff/ojai_vmw_b0.toml --only
lock,design,bench,mutants -j 3`` passed all four checks in 30 minutes. The
bench passed its 15 items (11 runs), and 26 of 30 and 19 of 20 mutants
were caught, with the same five survivors (1, 3, 13, 26 and 110) and
mutant 103 caught.
