==================================
Coverage and mutants (run V1)
==================================

``signoff run signoff/ojai_vmw.toml --only bench,coverage,mutants`` on the
bench of this commit and the RTL of commit 3c0ced6.

============================ ============ ==========
Figure                       Before       After
============================ ============ ==========
mutants caught, all          19 of 30     25 of 30
mutants caught, control      14 of 20     19 of 20
line coverage                not measured 98.5%
branch coverage              not measured 98.4%
============================ ============ ==========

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

The five survivors over all modules, each judged by reading the RTL, not by a
proof:

================================ ===============================================================
Mutant                           Why no output changes
================================ ===============================================================
owner hold ignored (match 278)   the latest stale lookup reaches the miss search before the owner
                                 could be released even with no hold
inverted clock, AW FIFO entry 3  the word is written half a cycle early with the same data, and
                                 is read only after the pointer crosses two synchronizer stages
R FIFO pointer sync reset value  the wrong bit exists only in reset and one cycle after, while
                                 nothing is written or read
flush branch, entry load         a flushed context answers MEMORY_ERROR with payload 0
allocation-port LBA bit 22       a missed conflict still lets only one write allocate; a false one
                                 only delays a restart
================================ ===============================================================

Open: the interface says a configuration write waits with ``req_ready`` low;
the RTL does so for volume writes, not for free-ring pushes, and the new check
covers volume writes only.
