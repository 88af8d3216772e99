======================================
Layouts after release 1.0 (R7 to R12)
======================================

The repairs of runs/run_repairs.rst changed the RTL, so both revisions were
laid out again with ``make final b0 THREADS=8``. Each row below is one
whole layout of both revisions. Slack is that of the layout tool's timer at
SS on its own extraction after the routed repair; the sign-off runs are
``signoff run ... --only`` on the final layouts (runs/README.rst).

The results of the six layouts are listed below.

====== ======== ================== ================== =============== =================================================
Layout Commit   A0 setup core/noc  B0 setup core/noc  Sign-off        Cause found and change made
====== ======== ================== ================== =============== =================================================
R7     b042115  +6.1 / +5.7 ps     +6.3 / +5.7 ps     A8: pt_in_data  the zero detector and the first pass-through
                                                      [24] -8.0 ps;   stage placed at the east end (st1_data[24] at
                                                      B13: -17.5 ps   x = 310 um, its pin at x = 0); an R FIFO gate
                                                                      enable from axi_rvalid -3.5 ps
R8     (R7 and  -13.5 / -19.2 ps   -46.5 / -19.0 ps   not run         west region for u_zero and u_pass.st1_*; the
       region)                                                        R FIFO gate enables still from axi_rvalid, and
                                                                      hold buffers on u_walk paths
R9     f794d55  +14.4 / +37.4 ps   +13.2 / +37.4 ps   stopped         FIFO free entry loads whenever not full; the
                                                                      die came out 2.16 um taller than the frozen
                                                                      outline
R10    07fa8ee  -278.2 / +40.6 ps  -311.2 / +40.6 ps  not run         frozen outline; the region covered the mouth of
                                                                      the volume table's channel, and p3_size[14]
                                                                      sat 285 um from its macro pin
R11    de98e49  +12.7 / +36.5 ps   +13.0 / +36.5 ps   A12, B15: slack region below the channel mouths, 90 um wide;
                                                      pass (+23.1,    electrical failed port_buffers on axi_arready
                                                      +17.3 ps);      and axi_rvalid
                                                      port_buffers
                                                      fail
R12    355fcfe  +12.7 / +7.6 ps    +12.8 / +7.6 ps    A14, B16        the routed repair inserts the missing port
                                                                      buffers
====== ======== ================== ================== =============== =================================================

Every layout had 0 router violations and 0 markers. B0's round on R12 resized
or re-Vt'd 0.178% of the instances and added or moved 0.032%, within the
limits of 5% and 2%. The SLVT share of the cells on R12 is 13.79% (A0) and
13.81% (B0), and the layout carries 14,396 hold buffers. eqcheck proved R7's
final netlists of both revisions equal to the RTL; it was not run on R12 by
hand, and CI runs it on its own layout.

On R12 the worst clk_noc path is axi_arready through its new port buffer,
which drives 15 fF of wire, into the gate enable of the read-address
register (+7.6 ps). The gate's clock arrives 140 ps before the mean register
arrival that the input delay is referred to.

R7 to R10 were each stopped or superseded as soon as their cause was found;
their databases were not kept.
