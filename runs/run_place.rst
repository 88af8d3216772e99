==============================================================
Synthesis, placement and global route of layout R6
==============================================================

The figures below come from the synthesis, placement and global-route stages
of layout R6 (``make final b0 THREADS=8``; those stages' inputs are as of
commit 713d4df, and no later commit changes them), read from their logs in
the build folder. The timing is that of the layout tool's timer at SS 0.63 V
100 C with 5% OCV and 3% uncertainty, with scan flops and clock gates in.

1 Cells by unit
===============

``make synth`` (``scripts/unit_cells.py`` on the netlist), with ``CONTEXTS``
at 32:

=========== ======== ========
Unit        cells    flops
=========== ======== ========
u_walk      46,932   7,802
u_cache     7,200    2,133
u_zero      6,906    1,512
u_rsp       6,593    2,450
u_axi       6,384    3,331
u_front     2,947    753
u_pass      2,304    1,152
u_rst_core  8        2
u_rst_noc   7        2
(top)       19       0
total       79,300   19,137
=========== ======== ========

2 Placement
===========

After global and detailed placement with timing repair (``make place``), at
ideal clocks: 40,390 um2 of cells, 67% utilization; setup slack +51.0 ps
(clk_core) and +74.6 ps (clk_noc), hold +20.7 and +23.8 ps. The worst path
of each clock (excerpts of ``place.log``)::

    Startpoint: u_pass.pt_out_data[139]$_DFF_P_ (clocked by clk_core)
    Endpoint: pt_out_data[139] (output port clocked by clk_core)
     2  14.0  90.8 102.2 102.2 v u_pass.pt_out_data[139]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     1  12.5  57.3  70.7 172.9 v load_slew29334/Y (BUFx2_ASAP7_75t_SL)
     1  14.8  93.1  62.5 235.4 ^ rebuffer19794/Y (INVx2_ASAP7_75t_SL)
     1  16.5  59.2  52.0 287.5 v rebuffer19795/Y (INVx5_ASAP7_75t_L)
     1   1.9  43.2  50.9 338.4 ^ rebuffer3772/Y (INVx1_ASAP7_75t_SL)
     1   6.2  27.9  44.3 382.7 ^ port_buffer27773/Y (BUFx4_ASAP7_75t_L)
                          384.1   data arrival time
                   -463.0 435.2   output external delay
                           51.0   slack (MET)

    Startpoint: axi_wready (input port clocked by clk_noc)
    Endpoint: u_axi.zero_left[7]$_SDFFE_PP0P_ (clocked by clk_noc)
                   400.0 400.0 ^ input external delay
     1   0.6  11.3  25.8 427.2 ^ port_buffer27155/Y (BUFx4_ASAP7_75t_L)
     3   1.7  14.9  19.8 447.0 ^ u_axi._06303_/Y (OR2x2_ASAP7_75t_SL)
     3   2.2  23.3  35.8 482.8 ^ u_axi._08070_/Y (AND4x2_ASAP7_75t_SL)
     7   4.2  12.7  19.3 502.1 ^ rebuffer33621/Y (BUFx6f_ASAP7_75t_SL)
     7   4.7  78.4  69.8 571.9 ^ u_axi._08338_/Y (AO32x1_ASAP7_75t_R)
     1   1.0  21.0  35.9 607.8 ^ u_axi._08351_/Y (AND3x1_ASAP7_75t_L)
     1   0.5  13.6  40.9 648.7 v u_axi._08352_/Y (XNOR2x2_ASAP7_75t_L)
     1   0.6  10.4  23.1 671.8 v u_axi._08353_/Y (AND2x2_ASAP7_75t_L)
                          671.8   data arrival time
                    -29.5 746.5   library setup time
                           74.6   slack (MET)

Both worst paths are port paths: the pass-through output's 50% budget and
the AXI write-ready input's 50% budget. The clock tree then took clk_core to
+22.2 ps and clk_noc to +0.2 ps (``cts.log``, after its repair).

``runs/layout_placed.png`` is the placed block (``make picture-place``,
``scripts/picture_units.py``), each unit's cells in a colour: walk engine
red, cache green, zero unit yellow, response unit violet, AXI unit blue,
front end cyan, pass-through orange, buffers added by the layout stages
grey, macros white. Cell counts in the picture: u_walk 45,497, u_cache
6,690, u_zero 6,523, u_rsp 6,608, u_axi 6,345, u_front 2,755, u_pass 1,976,
added buffers and ties 20,867, taps 8,905, macros 20.

3 Global route
==============

``make groute``: the first routes overflowed 29,914 tracks on 21,912 gcell
edges; the router's extra passes took that to 0 by the 21st. Its final
congestion report (``groute.log``):

====== ========== ========= ======= ==========
Layer  Resource   Demand    Usage   Overflow
====== ========== ========= ======= ==========
M2     1,156,028  405,428   35.07%  0
M3     1,644,081  537,530   32.69%  0
M4     1,226,900  624,845   50.93%  0
M5     1,992,162  316,481   15.89%  0
M6     1,460,626  746,411   51.10%  0
M7     1,565,414  282,751   18.06%  0
total  9,045,211  2,913,446 32.21%  0
====== ========== ========= ======= ==========

The tightest area, at (256.5, 90.1) um below the macro row, asks for 126% of
what detailed routing can fill, and 17.8% of the die is above 100%; the
wirelength is 1,881,264 um over 108,962 nets. Before the stage's repair,
clk_core stood at -226.3 ps (136 ends) and hold at -88.2 ps (1,031 ends);
after it, +0.3 ps and -14.2 ps (clk_noc, one end), hold +8.1 and +6.6 ps,
at 41,982 um2 (70%). After repair, 18% of the die still asks for more than
detailed routing can fill, up to 140% near (199.5, 55.9) um, with no gcell
edge short of tracks; detailed routing then ended with 0 violations and 0
antenna violations (``route.log``).
