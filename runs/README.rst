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
====== ======== ============== ============ ============ ============= ========== ========= ===============

Bench figures come from ``signoff run signoff/ojai_vmw.toml --only design,bench``
at commit 3c0ced6: hit_per_kcycle 1000, hit_latency_cycles 5, miss_rate_pct 88,
all ten runs passing.

2 Records
=========

- run_size.rst: the size decision (S96, S32).
- run_route.rst: the first routed layouts (R1, R2, R3).
- run_verif.rst: coverage and mutants (V1).
