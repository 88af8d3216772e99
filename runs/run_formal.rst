==============================================================
Range-check proofs (F1) and resets from random starts (T1)
==============================================================

Both runs are on the RTL of commit 3c0ced6 (the frozen RTL), with the
harness and scripts of the commit that adds this record.

1 Range check, run F1
=====================

``make formal`` runs ``formal/range_check.sby``. The harness keeps its own
copy of each request through the descriptor and page stages and asserts that
``pass`` equals ``valid`` and a check by headroom (``lba <= size`` and
``length <= size - lba``), which needs no sum; two more assertions state that
each stage of ``vmw_range`` holds the 33-bit sum of the request in the copy,
which makes the property inductive. Three tasks:

========= =========================== ======== =========
Task      Engine                      Result   Time
========= =========================== ======== =========
prove     smtbmc z3, k-induction      PASS     1 s
pdr       abc pdr, traces by z3       PASS     143 s
cover     smtbmc z3, depth 6          PASS     3 s
========= =========================== ======== =========

The cover task reaches a request that ends exactly at the size and passes,
and one whose LBA plus length runs past 2^32 - 1 and fails.

``make formal-cases`` (``scripts/formal_cases.sh``) puts each bad range
check under tests/cases/range_check in place of ``rtl/vmw_range.sv`` and
requires both proof tasks to fail. Both did:

================== ================================= ===============================
Case               Change                            Result
================== ================================= ===============================
sum_32bit          the sum drops its carry           prove and pdr FAIL (the
                                                     descriptor stage's sum is wrong
                                                     at once)
compare_exclusive  ``<`` in place of ``<=``          prove and pdr FAIL (a request
                                                     that ends at the size)
================== ================================= ===============================

2 Resets from random starts, run T1
===================================

``make reset-start`` (``scripts/reset_start.sh``) runs the bench's reset run
(``+test=reset``: each reset in traffic, the resets at their minimum length
alone and together at varied offsets against the other clock, an access in
the first cycle after each reset) in poppy with the design's state drawn by
``--two-state`` at the start: four random draws (``random:1`` to
``random:4``), all zeros and all ones. All six ended in ``BENCH PASS``.

The bad case ``tests/cases/reset_start/rsp_count_unreset.sed`` removes the
reset of the response FIFO's count. Five of its six starts failed (the
first, at 95 ns: ``rsp_valid with no request in flight``); the all-zero
start passed, since its count starts at the reset value. The script fails
unless each bad case fails at least one start. The whole target took 19 s.
