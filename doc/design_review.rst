=======================
Ojai-VMW design review
=======================

1 Findings
==========

The plan was reviewed twice before design work, by reading only. The table
below gives each finding with its failing case, its severity, the fix as built,
and the test or run that covers it. The result column names the run that gave it:
CI is the continuous-integration run of commit 5859076, R5 the layout of
revision A0, and A3 and A4 the sign-off runs on it (runs/run_signoff.rst).

1.1 First review
----------------

===== ====================================================== ======== ================================================================= ========================================= ==========
Item  Failing case                                           Severity Fix as built                                                      Test or run                               Result
===== ====================================================== ======== ================================================================= ========================================= ==========
R1    a 256-page write sends its data ahead of the           high     verdict store of 512 pages; at most 512 pages and 32 writes of    ``+test=order``: 256-page and 512-page    pass, CI
      descriptor; a small verdict FIFO loses pages 33 on              data ahead (interface 4.4)                                        data ahead, response stall
R2    a fill puts a line into a second way                   high     fill reads the set in all 16 macros and rewrites the way that     ``+test=alloc``; cache unit bench         pass, CI
                                                                      holds the line; owners held 3 cycles after the cache write
R3    a sequential first write into a line answers page      high     each context holds its own entry; a second first write to the     ``+test=alloc``: four first writes to     pass, CI
      p+1 with page p's extent                                        line waits for the first and reads the leaf again                 one line
R4    writes into a missing leaf each create a leaf          high     the directory line is owned from leaf creation to the link's      ``+test=alloc``: 2 and 256 writes into    pass, CI
                                                                      write response; others wait and read again                        one missing leaf
R5    128 contexts exceed the return path                    medium   ``CONTEXTS`` at most 100                                          ``+test=misses``: miss rate and return    pass, 86%,
                                                                                                                                        path share                                A18
R6    a reset of one domain corrupts the asynchronous FIFOs  high     request and acknowledge between domains; both halves cleared      ``+test=reset``; AXI unit bench           pass, CI
                                                                      together; AW issued with its W beat
R7    the 4-bit generation wraps onto cached words           high     the 16th volume write waits for idle and sweeps the cache         ``+test=config``                          pass, CI
R8    the zero detector restarts in mid-page after a reset   medium   beats discarded until the next start of page; ORDER_ERROR         ``+test=reset``                           pass, CI
R9    gated flops miss the synchronous reset                 high     ``vmw_clock_gate`` opens while its reset is asserted              ``+test=reset`` from random start         pass, CI;
                                                                                                                                        states: ``make reset-start`` (poppy,      A5 gatesim
                                                                                                                                        RTL) and the gate-level runs of sign-off
R10   descriptor and error corner cases                      medium   each outcome in interface section 5                               ``+test=range``, ``+test=alloc``          pass, CI
R11   port-register skew binds the port budgets              medium   port registers of each clock on their own balanced branches       clock-tree report per corner              pass, 22.0 ps, A4
R12   thin M6 over the macro row breaks the IR budget        high     M6 strap pairs at most 20 um apart over the row                   sign-off IR drop                          VDD 1.31%, VSS 1.44%, A3
R13   pins on layers that macros obstruct                    medium   north pins on M5; pin script rejects an obstructed pin            pin script failure case                   pass, CI
R14   hold padding on macro inputs                           low      hold buffers on macro inputs counted in the size                  hold buffer count after repair            15,233 in R5, at flops
R15   pass-through slew over the macro row                   medium   repeaters in the channels and row bays                            placed and routed slew on the 576 nets    pass, A3 slew
===== ====================================================== ======== ================================================================= ========================================= ==========

1.2 Second review
-----------------

===== ====================================================== ======== ================================================================= ========================================= ==========
Item  Failing case                                           Severity Fix as built                                                      Test or run                               Result
===== ====================================================== ======== ================================================================= ========================================= ==========
S1    a READ after a write's response hits the old           high     a write's response waits for its cache update                     ``+test=alloc``: read after write         pass, CI
      UNMAPPED word while the update waits in the queue                                                                                 response with the fill queue busy
S2    after ``rst_noc_n`` alone, an old read response        high     the slave is reset with ``rst_noc_n`` and drops what was          bench DRAM model follows the rule;        pass, CI
      answers a new walk with the same ID                             outstanding (interface section 7)                                 ``+test=reset``
S3    a parity error leaves a line in two ways               high     the fill searches all four banks, parity ignored                  cache unit bench with a corrupted word    pass, CI
S4    a write waiting for a context allocates a second time  high     the miss stage never waits: pages are issued only with a          ``+test=alloc``: two first writes to one  pass, CI
                                                                      context reserved; allocation needs ownership of the line          page with all contexts busy
S5    short writes overflow the run FIFO                     high     second limit: at most 32 writes with data ahead                   ``+test=order``: 32 and 33 single-page    pass, CI
                                                                                                                                        writes ahead
===== ====================================================== ======== ================================================================= ========================================= ==========

1.3 Review of revision B0 and the hand-off
------------------------------------------

The third review read the landed design, its sign-off configurations and
run records after revision A0 was signed off. Its findings and their
results are given in the table below. B11 is the whole sign-off run on B0's
final layout that ended in ``SIGNOFF PASS``; B9, on the same layout, was
stopped in its timing audit (runs/run_signoff.rst sections 7 and 8). The
round figures are in runs/run_eco_b0.rst.

===== ====================================================== ======== ================================================================= ========================================= ==========
Item  Failing case                                           Severity Fix as built                                                      Test or run                               Result
===== ====================================================== ======== ================================================================= ========================================= ==========
L1    B0's SDC sets 26.8 ps of setup uncertainty on          high     27.8 ps in both revisions (constraints/func.sdc), stricter than   B0's round 1 repairs against it;          +11.2 ps at
      ``clk_core``, under the limit of 27.8 ps, so the                3% of B0's period; A0's netlist and layout are unchanged by it    sdc check of run B11                      27.8 ps;
      sdc check fails                                                                                                                                                             B11's sdc
                                                                                                                                                                                  passes
L2    the ECO may touch the clock tree, macros and the       high     tree nets and cells held (dont_touch) and checked in each round;  ``--only lock,frozen`` on B0; make        pass, 7 of 7
      supply-only layers, which the requirements freeze               ``clock_tree`` and layers M8, V8, M9 in ``[frozen]``; macros      frozen-check; make eco-changes-cases      items; cases
                                                                      compared by scripts/eco_changes.py                                (moved macro)                             fail
L3    ECO rounds are not counted against their limits,       medium   one stage per round; changes counted against 5% and 2% of the     make b0-rounds (round table);             1 round: 0.44%,
      have no eqcheck and no TNS                                      round's instances, a stage over them deleted; eqcheck and         make eco-changes-cases (three spoiled     0.045%, eqcheck
                                                                      sign-off slack per round                                          copies)                                   pass, +11.2 ps
L4    a whole run on B0 does not end within a session,       medium   B0's whole run started early in a session; make signoff runs      runs B9 and B11; release runs A7 and      A7 138 min,
      and make signoff runs both revisions in turn                    both release runs side by side, or one revision a session         B12 from clean clones, one after the      B12 182 min,
                                                                      (``SIGNOFF_REVISIONS``)                                           other; memory sampled in make signoff     both PASS in
                                                                                                                                                                                  one session;
                                                                                                                                                                                  one call for
                                                                                                                                                                                  both not run
L5    mutant 103 survives at B0's period in Verilator        medium   a new bench run restarts 31 first writes of each of two           ``+test=restart`` in poppy and Verilator  caught at
                                                                      lines at the leaf, with the owner's write response held;          at both periods; mutants of sign-off      both periods;
                                                                      the other runs are unchanged                                      (run V4)                                  26 of 30,
                                                                                                                                                                                  19 of 20
L6    the walk state lives in flops, not in the context      low      none before release 1.0 (frozen RTL); doc/spec.rst section 4.1    --                                        open
      macros: 190 bits and about 1,450 cells a context                gives the cost and the fields that could move
L7    hold slack at FF is +3.1 ps (A0) and +2.9 ps (B0),     low      none (the tree is frozen); worst hold at FF by path class         scripts/hold_classes.py on the sign-off   ports +9.3 ps,
      and flat timing at the top can read it worse                    recorded for integration (doc/integration.rst section 5)          timer's endpoint lists                    macros +5.8 ps,
                                                                                                                                                                                  regs +2.9 ps
===== ====================================================== ======== ================================================================= ========================================= ==========

1.4 Tests of release 1.0 at its ports
-------------------------------------

Top-level tests of the design of release 1.0 (commit d2d7e86), in both
builds that the specification accepts at its ends (``CONTEXTS`` 32 and 100),
found the faults below. Runs V5 to V7 are in runs/run_repairs.rst.

===== ====================================================== ======== ================================================================= ========================================= ==========
Item  Failing case                                           Severity Fix as built                                                      Test or run                               Result
===== ====================================================== ======== ================================================================= ========================================= ==========
P1    a volume write taken right behind a one-page request   high     the drain count restarts on every descriptor taken into the       ``+test=config``: a READ and a WRITE,     pass, V6
      is acknowledged before that request's response; at              sequencer                                                         each followed on the next edge by the
      a generation wrap its fill then lands after the sweep                                                                             16th volume write to its volume
P2    after a core reset cuts a WRITE page, that WRITE       high     each run of the verdict store carries a held flag; another        ``+test=reset``: a whole page after the   pass, V6
      discards the verdict of the next WRITE                          tag's verdict is discarded only while the page's own tag is       cut one; ``+test=order``: tags one bit
                                                                      held                                                              apart
P3    ``req_ready``, ``rsp_valid`` and the AXI valid and     medium   a second chain of two flops with asynchronous set and reset in    edge monitors on both clocks;             pass, V6;
      ready outputs are high at up to three edges with                each reset synchronizer gates the handshake outputs               ``+test=reset``: resets at high           crossings
      their reset port low                                                                                                              handshakes                                pass, A8
P4    with 100 contexts the return path carries about 0.55   medium   read-address crossing FIFO and fill queue of eight entries; a     ``make bench-contexts`` (100 contexts,    pass, 86%,
      reads a cycle, not the one that R5 assumed, and                 fill read starts on the push                                      96 ns, steady state; doc/spec.rst         V10; CI
      misses reach 57% of the bound                                                                                                     section 8)                                trial
P5    CI judges neither B0's last round nor the SLVT share   medium   make layout-check-b0 and make slvt-check in CI, each with bad     bad cases under tests/cases               each fails,
      of the layouts after placement                                  cases; slvt-check-final in make signoff                                                                     CI
===== ====================================================== ======== ================================================================= ========================================= ==========

2 Left open by the review
=========================

A deferred allocation waits in its own context and never blocks the return
path. The miss benchmark counts only walks that issued their own reads. Several
allocations run in parallel on different lines; first writes to one line are
written one after the other.
