===================================
First routed layouts (R1, R2, R3)
===================================

All three runs start from the synthesis of commit 25d9929 (78,442 cells,
19,137 flops) at 8 threads. Floorplan to detailed route took about 8.5 minutes.

R1 routed with three M4 spacing faults where the two context macros and the
free ring abut the macro row, and hold at -3.0 ps::

    violation type: Metal Spacing
        srcs: net:u_cache._02646_ inst:u_walk.u_ctxmem0.u_macro
        bbox = (186.8400, 72.0480) - (186.8640, 72.0960) on Layer M4

A 2 um gap under the row and a hold margin of 5 ps followed.

R2 is the reference layout:

===================== ============ ============ ============= ==========================
Stage                 clk_core     clk_noc      Hold core/noc Other
===================== ============ ============ ============= ==========================
floorplan             --           --           --            core 388.26 x 154.98 um
placement             -15.2 ps     +119.0 ps    +0.3 / +0.2   67% utilization
clock tree            +1.9 ps      -11.1 ps     +6.9 / +5.0   skew 29 / 24 ps
global route          -8.3 ps      -43.2 ps     +7.1 / +8.3   0 overflow
detailed route        -12.1 ps     +0.5 ps      +4.9 / +1.7   0 violations, 0 antenna
===================== ============ ============ ============= ==========================

The routed block has 108,165 cells, 16.2% of them SLVT, about 13,700 hold
buffers (7,300 on scan inputs) and 1,553,959 um of signal wire on M2 to M7.

R3 rebuilt the clock tree from R2's placement with the same scripts and came
out different: clk_noc -39 ps after the tree, then -438 ps at global route
before repair and a global-route failure (GRT-0232). The cause is not found;
the flow is not yet repeatable from the clock tree on, and R2's databases
were not kept in the repository's build.

Not run on R2: the sign-off command, the clock-tree report, DRC and LVS, IR
drop. The layout picture in this folder is of the placed block, with the units
in colour.
