==============
Ojai-VMW runs
==============

1 Run table
===========

Each run is named by the commit of its inputs. Slack is at SS 0.63 V 100 C with
5% OCV, measured by the layout tool's timer (setup) on estimated or extracted
parasitics, not by the sign-off command.

====== ======== ============== ============ ============ ============= ========== ========= ===============
Run    Commit   Stage reached  WNS core ps  WNS noc ps   Hold core/noc Overflow   DRC       Cells / util
====== ======== ============== ============ ============ ============= ========== ========= ===============
S96    5eb9396  synthesis      --           --           --            --         --        170,274
S32    ddb3556  synthesis      -143 (est.)  -2 (est.)    --            --         --        77,057
R1     25d9929  detailed route --           --           -3.0 ps       0          3 (M4)    108,165 / 69%
R2     25d9929  detailed route -12.1        +0.5         +4.9 / +1.7   0          0         108,165 / 69%
R3     25d9929  global route   -438 before  --           --            failed     --        --
                               repair                                  (GRT-0232)
R4     f5c795b  repair         +12.9        +11.4        +3.1 / +3.2   0          0         not kept / 70%
R5     5859076  repair (A0)    +5.9         +11.2        +3.7 / +5.8   0          0         122,161 / 70%
B0     5859076  repair at      +5.4         +11.2        +3.6 / +5.8   0          0         not kept / 70%
                1.12 GHz
R6     713d4df  repair (A0),   +5.8         +11.1        +3.7 / +3.6   0          0         122,161 / 70%
                split clock
                leaf
B0     713d4df  repair at      +5.6         +11.1        +3.5 / +3.6   0          0         122,163 / 70%
                1.12 GHz
B0 r1  5ad3807  ECO round 1    +3.5         +11.1        +3.5 / +3.6   0          0         122,161 / 70%
                at 1.12 GHz,
                tree held
R7     b042115  repair (A0)    +6.1         +5.7         +3.3 / +4.2   0          0         outline 2.16 um
                                                                                            too tall
R11    de98e49  repair (A0)    +12.7        +36.5        +3.5 / +6.4   0          0         frozen outline
R12    355fcfe  repair (A0)    +12.7        +7.6         +3.4 / +6.4   0          0         116,052 / 71%
B0     355fcfe  ECO round 1    +12.8        +7.6         +3.4 / +6.4   0          0         116,052 / 71%
                at 1.12 GHz
R13    V9 patch global route   -64.8        +4.2         +0.9 / +7.2   --         438 left  81,417 (synth)
       on       (trial, 4                                                         after
       81102f1  threads)                                                          detailed
                                                                                  route
R14    patch on repair (A0)    -4.4         -8.0         +3.1 / +5.6   0          0         -- / 71%
       4c8df2b  (trial, 8
                threads)
====== ======== ============== ============ ============ ============= ========== ========= ===============

Sign-off runs, each named in runs/run_signoff.rst. Each A run is
``signoff run signoff/ojai_vmw.toml``, each B run
``signoff run signoff/ojai_vmw_b0.toml``, with ``--only`` as listed:

====== ======== ====================================================== =======================================
Run    Layout   Checks                                                 Verdict
====== ======== ====================================================== =======================================
S1     R4 (no   whole run, stopped after 95 minutes in the timing      failed electrical, slack (scan_shift),
       repair)  audit                                                  rtl
A1     R4       all but clocks, sdc, constrained, exceptions;          failed electrical (6 ports)
                stopped before drc and mutants
A2     R5       as A1, without bench, coverage, mutants; stopped by a  the checks that ended passed
                machine restart before routing, drc, ir, rtl, gatesim
B1     R5, B0   layout, logic and timing checks; stopped by the        the checks that ended passed
                restart before routing, drc, goals
A3     R5       all but clocks, sdc, constrained, exceptions           24 passed, SIGNOFF PARTIAL
A4     R5       clocks, sdc, constrained, exceptions                   3 passed, clocks failed (slew at TT)
B2     R5, B0   layout and logic checks; stopped for memory            the checks that ended passed
B3     R5, B0   bench, routing, timing and goals                       11 passed, SIGNOFF PARTIAL
B4     R5, B0   drc                                                    passed
B5     R5, B0   power, ir, gatesim                                     3 passed, SIGNOFF PARTIAL
A5     R6       whole run, with ``--record``                           28 passed, SIGNOFF PASS
B6     R6, B0   all but coverage, mutants, clocks, sdc, constrained,   stopped before routing, drc, gatesim,
                exceptions                                             rtl, goals; 18 checks had passed
B7     R6, B0   lock, design, bench, slack, routing, drc, gatesim,     9 passed, SIGNOFF PARTIAL
                rtl, goals
B8     R6, B0   whole run, with ``--record``; stopped in the timing    24 passed; clocks, sdc, constrained,
                audit                                                  exceptions, goals, record not ended
B0 r0  R6 (A0)  slack, electrical on A0's layout at B0's constraints   failed slack: clk_core -16.8 ps
B0 r1  B0 r1    slack, electrical on ECO round 1 (5ad3807)             2 passed: clk_core +11.2 ps
B9     B0 r1    whole run, with ``--record`` (5ad3807);                25 passed; clocks, sdc, constrained,
                stopped in the timing audit's second pass              exceptions, goals, record not ended
A6     R6       lock, design, bench, placement, goals (d10531a and     5 passed; die area 61,339 um2 (goal
                the restart run)                                       at most 61,339)
B10    B0 r1    lock, design, bench, mutants (4bdfa63)                 4 passed; 26 of 30, 19 of 20 mutants
B11    B0 r1    whole run, with ``--record`` (40866ba), -j 8           30 passed, SIGNOFF PASS, 4 h 39 min
A7     R6       release run: ``make signoff SIGNOFF_REVISIONS=a0``     30 passed, SIGNOFF PASS, 138 min;
                from a clean clone of d2d7e86 (``--release``, -j 8)    own checks passed
B12    B0 r1    release run: the steps of ``make signoff               31 passed, SIGNOFF PASS, 182 min;
                SIGNOFF_REVISIONS=b0`` in a clean clone of d2d7e86     own checks passed
                (``--release``, -j 8)
A8     R7       structure, crossings, electrical, slack (b042115);     structure, crossings, electrical
                clocks, sdc, exceptions stopped in the timing audit    passed; slack failed: pt_in_data[24]
                                                                       -8.0 ps
B13    R7, B0   slack                                                  failed: -17.5 ps, 9 endpoints
A9     --       design, bench, coverage, mutants on the RTL of         design failed (parameter override);
                b042115                                                mutants 25 of 30
A10    --       the same on the RTL of eb8fd2e                         3 passed; mutants 25 of 30 (survivor
                                                                       6, then caught by fc966d0)
A11,   R9       slack, electrical                                      stopped: the outline was too tall
B14
A12,   R11      slack, electrical, clocks; clocks stopped in the       slack passed (+23.1, +17.3 ps);
B15             timing audit                                           electrical failed port_buffers
A14    R12      slack, electrical (355fcfe)                            error: the scan_shift SS timer was
                                                                       killed for memory (exit -9) beside
                                                                       A12 and B15
A15    R12      slack, electrical (355fcfe), again beside B16          2 passed: setup +23.2 / +8.6 ps,
                                                                       hold +3.4 ps
B16    R12, B0  slack, electrical (355fcfe)                            2 passed: setup +19.5 / +8.6 ps,
                                                                       hold +3.4 ps
A16    R12      design, bench, placement, macros, grid, routing,       11 passed; die area 61,339 um2
                structure, crossings, size, goals, rebuilt             (goal at most 61,339)
B17    R12, B0  frozen, placement, routing, rebuilt                    4 passed
A17    R12      whole run (e5da243), --record                          SIGNOFF PASS, 29 checks; setup +23.2 /
                                                                       +8.6 ps, hold +3.4 ps, IR 2.42%
B18    R12, B0  whole run, -j 4, beside A17                            stopped for memory after 4 minutes
B19    R12, B0  whole run, -j 3, beside A17's audit                    stopped for memory after 26 minutes;
                                                                       the 11 checks that ended passed
B20    R12, B0  clocks, sdc, constrained, exceptions, -j 2             stopped after 35 minutes, before the
                                                                       audit's first port
B21    R12, B0  every check but clocks, sdc, constrained,              26 passed, SIGNOFF PARTIAL; setup
                exceptions; --record                                   +19.5 / +8.6 ps, hold +3.4 ps, IR 2.48%
A18    R12      design, bench (317c0d4, miss rate in steady state),    2 passed, SIGNOFF PARTIAL; miss rate
                --record                                               86%, hit latency 5, 1,000 hits a kcycle
A19    R12      design, bench, coverage, mutants, gatesim, goals       5 passed; goals failed for want of the
                (8938a06), --record                                    placement check's die area; mutants 26
                                                                       of 30 and 19 of 20
A20    R12      bench, placement, goals (8938a06)                      3 passed, SIGNOFF PARTIAL; goals 4 of 4
B22    R12, B0  whole run (317c0d4), --record -j 8                     SIGNOFF PASS, 30 checks; setup +19.5 /
                                                                       +8.6 ps, hold +3.4 ps, IR 2.48%
A21    R12      release run: ``make signoff SIGNOFF_REVISIONS=a0``     SIGNOFF PASS, 30 checks, 188 min;
                from a clean clone of b41f766 (``--release``, -j 8)    own checks passed; setup +23.2 /
                                                                       +8.6 ps, hold +3.4 ps, IR 2.42%
====== ======== ====================================================== =======================================

Bench figures come from run A5: hit_per_kcycle 1000, hit_latency_cycles 5,
miss_rate_pct 88, all ten runs passing, lines 98.5% and branches 98.4%
covered, 26 of 30 and 19 of 20 mutants caught; CI gives the same figures
(``signoff run signoff/ojai_vmw.toml --only lock,design,bench,coverage,mutants``).
A CI trial of commit 73da570 (clean clone, empty HOME, ``.ci/run``) passed
all 19 steps in 53.0 minutes, beside run B8 on the same machine; its repair
stage gave the same slack as the build of layout R6 (clk_core +5.8 ps,
clk_noc +11.1 ps, hold +3.7 and +3.6 ps). A CI trial of commit d10531a, which adds B0's
round 1, its eqcheck and the round-change cases, passed all 22 steps in
56.1 minutes beside run B9, and its round-1 DEF had the same sha256 as the
build's. ``make ci-bench`` in a clean clone of commit f4d2703, with the
restart run, passed in 18.7 minutes: 15 bench items, lines 98.5% and
branches 98.4% covered, 26 of 30 and 19 of 20 mutants. A CI trial of commit
eef8cd0 (clean clone, empty HOME, ``.ci/run``), after run B11, passed all 22
steps in 48.4 minutes (2,905 s) alone on the machine. A CI trial of commit
355fcfe (clean clone, empty HOME, ``.ci/run``), beside runs A14, A15 and B16,
passed all 24 steps in 61.8 minutes (3,706 s), among them ci-bench (15 bench
items, 26 of 30 and 19 of 20 mutants), layout-check and layout-check-b0 (A0
+12.7 / +7.6 ps, B0 +12.8 / +7.6 ps, the same as the build of R12) and
slvt-check. A CI trial of commit 05420f1 (clean clone, empty
HOME, ``.ci/run``), after run A21, passed all 25 steps in 55.3 minutes
(3,315 s) alone on the machine.

2 Records
=========

- run_repairs.rst: the repairs after release 1.0 and their bench cases,
  failing on the RTL of release 1.0 and passing after (V5, V6), and the
  misses with 100 contexts (V7), their profile (V8), trial changes, the
  read path's change V9 and its trial layout R13.
- run_layout_r12.rst: the layouts of the repaired design (R7 to R12), their
  causes and changes.
- run_size.rst: the size decision (S96, S32).
- run_route.rst: the first routed layouts (R1, R2, R3).
- run_verif.rst: coverage and mutants (V1, V2, the survivors, mutant 103
  at B0's period with trial V3, and the restart run V4 that catches it).
- run_signoff.rst: the ring in the row, repair on the routed layout, B0, the
  split clock leaf, and the sign-off runs (R4 to R6, S1, A1 to A6, B1 to
  B12; B0 is signed off by B11 in section 8; the release runs A7 and B12
  in sections 9 and 10; run A17 on R12 in section 11, runs B18 to B21
  in section 12, run B22 and runs A18 to A20 in section 13, the release
  run A21 on R12 in section 14).
- signoff_a3.txt to signoff_b12.txt: each run's console
  output; release_a7.txt and release_b12.txt: the end of the release runs'
  ``make signoff`` output (the verdict and the project's own layout checks); signoff_a3_paths.txt, signoff_b3_paths.txt, signoff_a5_paths.txt,
  signoff_b6_paths.txt, signoff_b9_paths.txt, signoff_b11_paths.txt and
  signoff_a7_paths.txt, signoff_b12_paths.txt: the worst path of each group
  per mode and corner; signoff_b11_memory.txt, signoff_a7_memory.txt and
  signoff_b12_memory.txt: the machine's used memory during runs B11, A7
  and B12.
- clock_report_a0.txt, clock_report_b0.txt: the project's clock report on
  the final layouts of R12.
- signoff.csv: the figures written by ``--record``: A0's by run A17 on
  R12, its bench figures by run A18, and B0's by run B22 on R12.
- signoff_a17.txt, signoff_a17_paths.txt: console and worst paths of run
  A17; signoff_b21.txt, signoff_b21_paths.txt: those of run B21;
  signoff_b22.txt, signoff_b22_paths.txt: those of run B22;
  signoff_a18.txt, signoff_a19.txt, signoff_a20.txt: consoles of runs A18
  to A20.
- signoff_a21.txt, signoff_a21_paths.txt, signoff_a21_memory.txt: console,
  worst paths and the machine's used memory of the release run A21;
  release_a21.txt: the end of its ``make signoff`` output (the verdict and
  the project's own layout checks).
- patches/read_path_v9.patch: the read path's change of run V9, not in the
  RTL, which applies at commit 81102f1 (run_repairs.rst section 4).
- patches/input_buffers_region_r14.patch: the pass-through input buffers in
  the input region, the change of trial layout R14, not in the flow, which
  applies at commit 4c8df2b (run_signoff.rst section 13).
- signoff_a15.txt, signoff_a15_paths.txt, signoff_b16.txt,
  signoff_b16_paths.txt: console and worst paths of runs A15 and B16 on R12;
  signoff_a16.txt, signoff_b17.txt: console of runs A16 and B17 on R12.
- run_place.rst: cells by unit, placed worst paths and global-route
  congestion of layout R6.
- run_formal.rst: the proofs of the range check (F1) and the reset run
  from random start states (T1).
- layout_a0.png: the routed block of revision A0 (R12); layout_placed.png:
  the placed block of R6, and layout_a0_units.png the final block of A0
  (R12), each unit in its own colour.
- run_eco_b0.rst: revision B0's ECO rounds (runs B0 r0 and B0 r1), their
  change counts, eqcheck and the worst hold at FF by path class.
- views_manifest.txt: sizes and sha256 of the built views that are not
  committed (GDS, netlist, SPEF, SDC), written by ``make views-manifest``
  in the clean clone of run A7 (commit d2d7e86) after that run; all but the
  two GDS files, which carry their writing time, have the same sha256 as
  the build of commit d10531a.
